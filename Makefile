include tools/tools.mk

# the speed grade, 1066 (configuration ula) or 1200 (ula_1200): each has its own settings file,
# build folder and sign-off configuration
GRADE ?= 1066
GRADE_SETTINGS := flow/grade_$(GRADE).tcl
CONFIG := $(if $(filter 1066,$(GRADE)),ula,ula_$(GRADE))
GRADE_SUFFIX := $(if $(filter 1066,$(GRADE)),,_$(GRADE))
CORE_CLK_PERIOD := $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 }' $(GRADE_SETTINGS) 2>/dev/null)
ifeq ($(CORE_CLK_PERIOD),)
$(error $(GRADE_SETTINGS) sets no core_period)
endif
export GRADE_SETTINGS CORE_CLK_PERIOD
SETTINGS := flow/settings.tcl $(GRADE_SETTINGS)

FLOW ?= build/flow$(GRADE_SUFFIX)
TOP ?= ula
AES_UNITS ?= 2
RTL_FILES ?= rtl/ula_pkg.sv $(filter-out rtl/ula_pkg.sv,$(sort $(wildcard rtl/*.sv)))
KEEP_MODULES ?= ula_aligner ula_keystream
MACROS := fakeram_256x128 fakeregfile_128x64 fakeram7_64x256 fakeram_256x64
FUNC_SDC := constraints/ula_func.sdc
SHIFT_SDC := constraints/ula_shift.sdc
SIGNOFF_CONFIG ?= signoff/$(CONFIG).toml
GRADES := 1066 1200

NETLIST := $(FLOW)/synth.v
PLACED_DEF := $(FLOW)/ula_placed.def
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
EQUIV_NETLIST := $(FLOW)/equiv/$(TOP).v
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
FINAL_DEF := $(FLOW)/eco.def
FINAL_GDS := $(FLOW)/eco.gds
HANDOFF ?= build/handoff$(GRADE_SUFFIX)
VIEW_SDC := $(FLOW)/views.sdc
# the hand-off views come from the grade's final database; HANDOFF_FLOW and HANDOFF_STAGE name another
HANDOFF_FLOW ?= $(FLOW)
HANDOFF_STAGE ?= eco
HANDOFF_DB = $(HANDOFF_FLOW)/$(HANDOFF_STAGE).odb
HANDOFF_DEF = $(HANDOFF_FLOW)/$(HANDOFF_STAGE).def
HANDOFF_GDS = $(HANDOFF_FLOW)/$(HANDOFF_STAGE).gds
HANDOFF_STAMPS = $(HANDOFF)/stamps
VIEW_CORNERS := SS TT FF

export FLOW_OUT := $(FLOW)
export NETLIST
export SYNTH_TOP := $(TOP)
export SYNTH_NETLIST := $(NETLIST)
export SYNTH_REPORTS := $(FLOW)/reports
export SYNTH_MACROS := $(MACROS)
export SYNTH_KEEP_MODULES := $(KEEP_MODULES)
export SYNTH_PARAMETERS := AES_UNITS=$(AES_UNITS)
export SYNTH_INCLUDE := rtl
export SYNTH_FILES := $(RTL_FILES)
export SYNTH_SDC := $(FUNC_SDC)
export SYNTH_STAGES := $(FLOW)/stages
export EQUIV_CLOCKS := core_clk reg_clk
export EQUIV_CONSTANTS := scan_en=0
export EQUIV_REMOVED_PORTS := scan_out

.PHONY: hold-padding ci-signoff-1200 path-classes-placed model-check synth floorplan pdn scan place cts route eco gds picture handoff signoff early check equiv ci ci-signoff hold-classes path-classes proof-walker check-placement plant-fault \
  clean FORCE
.SECONDARY:

synth: $(NETLIST)
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
scan: $(FLOW)/scan_swap.odb
place: $(FLOW)/detail_place.odb
cts: $(FLOW)/cts.odb
route: $(FLOW)/final.odb
eco: $(FLOW)/eco.odb $(FLOW)/reports/eco_check_func.txt $(FLOW)/reports/eco_check_shift.txt
gds: $(FINAL_GDS)
picture: $(FLOW)/layout.png

# a stage reruns only when the content of its inputs or settings changes: each stamp holds their
# md5 sums and keeps its date while they stay the same
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.md5: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(GRADE_SETTINGS),$(TOP) $(AES_UNITS) $(KEEP_MODULES) $(MACROS) $(CORE_CLK_PERIOD))

$(NETLIST): $(STAMPS)/synth.md5
	@mkdir -p $(LOGS)
	$(SYNTH_RUN) > $(LOGS)/synth.log 2>&1
	@cat $(FLOW)/reports/synth_area.txt

$(STAMPS)/floorplan.md5: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl $(SETTINGS) $(FUNC_SDC))

$(STAMPS)/pdn.md5: $(FLOW)/floorplan.odb FORCE
	$(call stamp,$(FLOW)/floorplan.odb flow/pdn.tcl $(SETTINGS))

$(STAMPS)/scan_swap.md5: $(FLOW)/pdn.odb FORCE
	$(call stamp,$(FLOW)/pdn.odb flow/scan_swap.tcl $(SETTINGS))

$(STAMPS)/global_place.md5: $(FLOW)/scan_swap.odb FORCE
	$(call stamp,$(FLOW)/scan_swap.odb flow/global_place.tcl flow/checks.tcl $(SETTINGS) $(FUNC_SDC))

$(STAMPS)/spares.md5: $(FLOW)/global_place.odb FORCE
	$(call stamp,$(FLOW)/global_place.odb flow/spares.tcl $(SETTINGS))

$(STAMPS)/scan_stitch.md5: $(FLOW)/spares.odb FORCE
	$(call stamp,$(FLOW)/spares.odb flow/scan_stitch.tcl $(SETTINGS))

$(STAMPS)/detail_place.md5: $(FLOW)/scan_stitch.odb FORCE
	$(call stamp,$(FLOW)/scan_stitch.odb flow/detail_place.tcl $(SETTINGS) $(FUNC_SDC))

$(STAMPS)/cts.md5: $(FLOW)/detail_place.odb FORCE
	$(call stamp,$(FLOW)/detail_place.odb flow/cts.tcl flow/reports.tcl $(SETTINGS) $(FUNC_SDC),$(PNR_CTS_OPTIONS))

$(STAMPS)/scan_order.md5: $(FLOW)/cts.odb FORCE
	$(call stamp,$(FLOW)/cts.odb flow/scan_order.tcl flow/reports.tcl $(SETTINGS) $(FUNC_SDC),$(PNR_PORT_REPAIR_OPTIONS))

$(STAMPS)/shift_hold.md5: $(FLOW)/scan_order.odb FORCE
	$(call stamp,$(FLOW)/scan_order.odb flow/shift_hold.tcl flow/reports.tcl $(SETTINGS) $(SHIFT_SDC))

$(STAMPS)/route.md5: $(FLOW)/shift_hold.odb FORCE
	$(call stamp,$(FLOW)/shift_hold.odb flow/route.tcl flow/reports.tcl $(SETTINGS) $(FUNC_SDC))

$(STAMPS)/eco_func.md5: $(FLOW)/final.odb FORCE
	$(call stamp,$(FLOW)/final.odb flow/eco.tcl flow/reports.tcl $(SETTINGS) $(FUNC_SDC))

$(STAMPS)/eco.md5: $(FLOW)/eco_func.odb FORCE
	$(call stamp,$(FLOW)/eco_func.odb flow/eco.tcl flow/reports.tcl $(SETTINGS) $(SHIFT_SDC))

$(STAMPS)/eco_check_%.md5: $(FLOW)/eco.odb FORCE
	$(call stamp,$(FLOW)/eco.odb flow/mode_report.tcl flow/reports.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC))

$(STAMPS)/gds.md5: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) flow/def_to_gds.py,$(KIT_LEFS) $(KIT_GDS))

$(STAMPS)/picture.md5: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) flow/picture.tcl $(SETTINGS))

$(HANDOFF_STAMPS)/views_%.md5: $(HANDOFF_DB) $(VIEW_SDC) $(HANDOFF)/$(TOP)_%.spef FORCE
	$(call stamp,$(HANDOFF_DB) $(VIEW_SDC) $(HANDOFF)/$(TOP)_$*.spef flow/views.tcl $(SETTINGS))

$(HANDOFF_STAMPS)/abstract.md5: $(HANDOFF_DB) FORCE
	$(call stamp,$(HANDOFF_DB) flow/abstract.tcl $(SETTINGS))

$(FLOW)/%.odb: $(STAMPS)/%.md5
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/$*.tcl > $(LOGS)/$*.log 2>&1

# the routed database keeps the name that sign-off reads
$(FLOW)/final.odb: $(STAMPS)/route.md5
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/route.tcl > $(LOGS)/route.log 2>&1

$(FLOW)/final.def: $(FLOW)/final.odb

# the ECO has a round in each mode, func first, and the last database is then reported in both
$(FLOW)/eco_func.odb: $(STAMPS)/eco_func.md5
	@mkdir -p $(LOGS)
	ECO_MODE=func ECO_INPUT=final ECO_OUTPUT=eco_func $(PNR_RUN) flow/eco.tcl > $(LOGS)/eco_func.log 2>&1

$(FLOW)/eco.odb: $(STAMPS)/eco.md5
	@mkdir -p $(LOGS)
	ECO_MODE=shift ECO_INPUT=eco_func ECO_OUTPUT=eco $(PNR_RUN) flow/eco.tcl > $(LOGS)/eco.log 2>&1

$(FLOW)/eco.def: $(FLOW)/eco.odb

$(FLOW)/reports/eco_check_%.txt: $(STAMPS)/eco_check_%.md5
	@mkdir -p $(LOGS)
	REPORT_STAGE=eco REPORT_MODE=$* $(PNR_RUN) flow/mode_report.tcl > $(LOGS)/eco_check_$*.log 2>&1
	@cat $@

# GDS from the routed DEF, with the cells' layouts merged; the memories have no layout of their own
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_GDS): $(STAMPS)/gds.md5
	klayout -zz -r flow/def_to_gds.py -rd design=$(FINAL_DEF) -rd gds=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -rd allow_empty='fake(ram|regfile).*' > $(LOGS)/gds.log 2>&1

$(FLOW)/layout.png: $(STAMPS)/picture.md5
	PICTURE_INPUT=$(FINAL_DEF) PICTURE_OUTPUT=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
	  > $(LOGS)/picture.log 2>&1

# hand-off views of the final layout; the parasitics come from OpenROAD's extraction of the routed
# DEF, as sign-off's do, and each corner's timing view from a session of its own, with the func
# constraints less their driving cells
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_FILES := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef)) $(HANDOFF_SDCS)

handoff: $(HANDOFF_FILES)

$(VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@.new
	@if grep -q '^[^#]*set_driving_cell' $@.new; then echo "views: set_driving_cell left in $@.new"; exit 1; fi
	@mv $@.new $@

HANDOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)

$(HANDOFF_STAMPS)/handoff_spef.md5: $(HANDOFF_DEF) FORCE
	$(call stamp,$(HANDOFF_DEF) flow/handoff_spef.tcl $(SETTINGS))

$(HANDOFF_SPEFS) &: $(HANDOFF_STAMPS)/handoff_spef.md5
	@mkdir -p $(HANDOFF)/logs
	FLOW_OUT=$(HANDOFF_FLOW) VIEW_STAGE=$(HANDOFF_STAGE) VIEW_CORNERS="$(VIEW_CORNERS)" HANDOFF_DIR=$(HANDOFF) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/handoff_spef.tcl > $(HANDOFF)/logs/handoff_spef.log 2>&1

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF_STAMPS)/views_%.md5 $(HANDOFF)/$(TOP)_%.spef
	@mkdir -p $(@D)/logs
	FLOW_OUT=$(HANDOFF_FLOW) VIEW_CORNER=$* VIEW_STAGE=$(HANDOFF_STAGE) VIEW_SDC=$(VIEW_SDC) HANDOFF_DIR=$(HANDOFF) \
	  $(PNR_RUN) flow/views.tcl > $(HANDOFF)/logs/views_$*.log 2>&1

$(HANDOFF)/$(TOP).lef: $(HANDOFF_STAMPS)/abstract.md5
	@mkdir -p $(@D)/logs
	FLOW_OUT=$(HANDOFF_FLOW) VIEW_STAGE=$(HANDOFF_STAGE) HANDOFF_DIR=$(HANDOFF) $(PNR_RUN) flow/abstract.tcl \
	  > $(HANDOFF)/logs/abstract.log 2>&1

$(HANDOFF)/$(TOP).v: $(HANDOFF)/$(TOP).lef ;

$(HANDOFF)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# each mode's constraints with the reference pins of this layout written in, so that they read
# without sign-off's port procedures. Sign-off resolves the pins in an OpenROAD session a corner,
# so each file holds one mode at one corner (ula_func_SS.sdc for func at SS), resolved the same
# way from the routed DEF, with the grade's period written in as well
HANDOFF_SDC_STAMPS := $(patsubst $(HANDOFF)/$(TOP)_%.sdc,$(HANDOFF_STAMPS)/handoff_sdc_%.md5,$(HANDOFF_SDCS))
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))

$(HANDOFF_SDC_STAMPS): $(HANDOFF_STAMPS)/handoff_sdc_%.md5: $(HANDOFF_DEF) $(HANDOFF_SPEFS) FORCE
	$(call stamp,$(HANDOFF_DEF) $(HANDOFF)/$(TOP)_$(call handoff_corner,$*).spef constraints/$(TOP)_$(call handoff_mode,$*).sdc \
	  flow/handoff_sdc.tcl $(SETTINGS),$(CORE_CLK_PERIOD))

$(HANDOFF_SDCS): $(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF_STAMPS)/handoff_sdc_%.md5
	@mkdir -p $(@D)/logs
	FLOW_OUT=$(HANDOFF_FLOW) HANDOFF_INPUT=constraints/$(TOP)_$(call handoff_mode,$*).sdc HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_OUTPUT=$@ HANDOFF_DIR=$(HANDOFF) VIEW_STAGE=$(HANDOFF_STAGE) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl > $(HANDOFF)/logs/handoff_sdc_$*.log 2>&1 || { tail -1 $(HANDOFF)/logs/handoff_sdc_$*.log; exit 1; }

# the hand-off views read back as the chip would read them: flat timing in each mode and corner
# against sign-off's report, the timing model against flat timing at the ports, and the abstract
# against the routed DEF. Like the own checks, they have no prerequisites, so that no stage reruns.
HANDOFF_CHECK ?= build/handoff_check$(GRADE_SUFFIX)
SIGNOFF_TIMING ?= build/signoff/$(CONFIG)/timing
STA_RUN = sta -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_TIMING_CHECKS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),handoff-timing-$(mode)-$(corner)))
HANDOFF_MODEL_CHECKS := $(foreach corner,$(VIEW_CORNERS),handoff-model-$(corner))
HANDOFF_CHECKS := $(HANDOFF_TIMING_CHECKS) $(HANDOFF_MODEL_CHECKS) handoff-abstract
HANDOFF_CHECK_ENV = HANDOFF_DIR=$(HANDOFF) CHECK_DIR=$(HANDOFF_CHECK) SIGNOFF_TIMING=$(SIGNOFF_TIMING)

.PHONY: handoff-check handoff-compare $(HANDOFF_CHECKS)

$(HANDOFF_TIMING_CHECKS): handoff-timing-%:
	@mkdir -p $(HANDOFF_CHECK)
	@$(HANDOFF_CHECK_ENV) CHECK_PART=timing CHECK_MODE=$(firstword $(subst -, ,$*)) CHECK_CORNER=$(lastword $(subst -, ,$*)) \
	  $(STA_RUN) flow/handoff_check.tcl > $(HANDOFF_CHECK)/timing_$*.log 2>&1; $(call verdict,$(HANDOFF_CHECK)/timing_$*.log)

# flat timing at the ports and the model each take a session of their own
$(HANDOFF_MODEL_CHECKS): handoff-model-%:
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_CHECK)/ports_$*.tsv
	@$(HANDOFF_CHECK_ENV) CHECK_PART=ports CHECK_CORNER=$* $(STA_RUN) flow/handoff_check.tcl \
	  > $(HANDOFF_CHECK)/ports_$*.log 2>&1; $(call verdict,$(HANDOFF_CHECK)/ports_$*.log)
	@$(HANDOFF_CHECK_ENV) CHECK_PART=model CHECK_CORNER=$* $(STA_RUN) flow/handoff_check.tcl \
	  > $(HANDOFF_CHECK)/model_$*.log 2>&1; $(call verdict,$(HANDOFF_CHECK)/model_$*.log)

handoff-abstract:
	@mkdir -p $(HANDOFF_CHECK)
	@klayout -zz -r flow/handoff_abstract.py -rd abstract=$(HANDOFF)/$(TOP).lef -rd design=$(HANDOFF_DEF) -rd lefs="$(KIT_LEFS)" \
	  > $(HANDOFF_CHECK)/abstract.log 2>&1; $(call verdict,$(HANDOFF_CHECK)/abstract.log)

# release 1.2's views, built at its commit in a worktree of their own, beside this grade's: outline
# and pins must be equal, and the timing models are compared arc by arc
RELEASE_1_2 := 17a8ee0
RELEASE_1_2_TREE ?= build/release-1.2
handoff-compare: handoff
	@test -d $(RELEASE_1_2_TREE) || git worktree add --detach $(RELEASE_1_2_TREE) $(RELEASE_1_2)
	$(MAKE) --no-print-directory -C $(RELEASE_1_2_TREE) handoff > $(HANDOFF)/release-1.2.log 2>&1 \
	  || { tail -5 $(HANDOFF)/release-1.2.log; exit 1; }
	python3 flow/compare_views.py --before $(RELEASE_1_2_TREE)/build/handoff --after $(HANDOFF) > $(HANDOFF)/compare.log 2>&1; \
	  status=$$?; cat $(HANDOFF)/compare.log; exit $$status

# the pin plan of flow/floorplan.tcl: release 1.2's signal pins, written from its routed DEF, built
# at its commit in the same worktree as above
.PHONY: pin-plan
pin-plan:
	@test -d $(RELEASE_1_2_TREE) || git worktree add --detach $(RELEASE_1_2_TREE) $(RELEASE_1_2)
	$(MAKE) --no-print-directory -C $(RELEASE_1_2_TREE) build/eco/poll.def > $(RELEASE_1_2_TREE)/pin-plan.log 2>&1 \
	  || { tail -5 $(RELEASE_1_2_TREE)/pin-plan.log; exit 1; }
	python3 flow/pin_plan.py $(RELEASE_1_2_TREE)/build/eco/poll.def $(RELEASE_1_2) > flow/pin_plan.tcl.new
	mv flow/pin_plan.tcl.new flow/pin_plan.tcl

# every check runs, and the target fails if any of them failed
handoff-check: handoff
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off checks failed:$$failed"; exit 1; fi; \
	echo "hand-off checks: all passed"

# every result from the RTL to the final GDS in each grade, then sign-off and the own checks on each
# layout; each configuration must name its grade's files, or sign-off would judge another layout
.PHONY: signoff-grade
signoff:
	@rm -f build/signoff.failed
	@for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade || echo "grade $$grade" >> build/signoff.failed; \
	done
	@if [ -e build/signoff.failed ]; then echo "signoff: failed:"; cat build/signoff.failed; exit 1; fi
	@echo "signoff: every grade passed"

signoff-grade: bench-source $(NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	@grep -q '"$(FINAL_DEF)"' $(SIGNOFF_CONFIG) && grep -q '"$(FINAL_GDS)"' $(SIGNOFF_CONFIG) \
	  || { echo "signoff: $(SIGNOFF_CONFIG) does not name $(FINAL_DEF) and $(FINAL_GDS)"; exit 1; }
	@rm -f $(FLOW)/signoff.failed
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || echo $(SIGNOFF_CONFIG) >> $(FLOW)/signoff.failed
	$(MAKE) --no-print-directory own-checks || echo "own checks of $(FLOW)/eco.odb" >> $(FLOW)/signoff.failed
	@if [ -e $(FLOW)/signoff.failed ]; then echo "signoff: failed:"; cat $(FLOW)/signoff.failed; exit 1; fi

# a planted fault's edit of the routed database (the faults in signoff/ula.toml); it runs in the
# project's copy that the fault check makes
plant-fault:
	$(PNR_RUN) $(FAULT)

# the surviving walker mutant proved equivalent to the RTL by k-induction
proof-walker:
	python3 tests/proofs/walker_mutant.py rtl/ula_walker.sv --work build/proofs/walker

# hold buffers of the routed database by the class of endpoint they delay
hold-classes:
	@mkdir -p $(LOGS)
	HOLD_STAGE=eco $(PNR_RUN) flow/hold_report.tcl > $(LOGS)/hold_classes.log 2>&1
	@cat $(FLOW)/reports/hold_classes_eco.txt

# hold buffers that the routed database could do without, estimated by zero delays (runs/hold-2.0.rst);
# shift mode runs first, and func starts from what it spared
hold-padding:
	@mkdir -p $(LOGS)
	PADDING_MODE=shift PADDING_OUT=$(FLOW)/reports/hold_padding $(PNR_RUN) flow/hold_padding.tcl > $(LOGS)/hold_padding_shift.log 2>&1
	PADDING_MODE=func PADDING_OUT=$(FLOW)/reports/hold_padding $(PNR_RUN) flow/hold_padding.tcl > $(LOGS)/hold_padding_func.log 2>&1
	@cat $(FLOW)/reports/hold_padding/hold_padding.txt

# worst slack of each memory path class and loop; the parasitics may be sign-off's own
CLASS_SLOW_SPEF ?= $(FLOW)/eco.spef
CLASS_FAST_SPEF ?= $(FLOW)/eco.spef
path-classes:
	@mkdir -p $(LOGS)
	CLASS_SLOW_SPEF=$(CLASS_SLOW_SPEF) CLASS_FAST_SPEF=$(CLASS_FAST_SPEF) CLASS_REPORT=$(FLOW)/reports/path_classes.txt \
	  $(PNR_RUN) flow/path_classes.tcl > $(LOGS)/path_classes.log 2>&1
	@cat $(FLOW)/reports/path_classes.txt

# the same on the placed database, with placement estimates and ideal clocks
path-classes-placed:
	@mkdir -p $(LOGS)
	CLASS_STAGE=detail_place CLASS_SLOW_SPEF= CLASS_FAST_SPEF= CLASS_REPORT=$(FLOW)/reports/path_classes_placed.txt \
	  $(PNR_RUN) flow/path_classes.tcl > $(LOGS)/path_classes_placed.log 2>&1
	@cat $(FLOW)/reports/path_classes_placed.txt

$(PLACED_DEF): $(FLOW)/detail_place.odb

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

check: $(PLACED_DEF)
	@$(MAKE) --no-print-directory check-placement

# the same on the placed DEF as it stands, with no stage as a prerequisite
check-placement:
	CHECK_INPUT=$(PLACED_DEF) $(PNR_RUN) flow/check_placement.tcl

# the placed, stitched netlist against the RTL, with scan_en held at 0 and the scan outputs left
# out of both
$(EQUIV_NETLIST): $(FLOW)/detail_place.odb flow/equiv_netlist.tcl
	@mkdir -p $(@D) $(LOGS)
	EQUIV_INPUT=$< EQUIV_NETLIST=$@ $(PNR_RUN) flow/equiv_netlist.tcl > $(LOGS)/equiv_netlist.log 2>&1

equiv: $(EQUIV_NETLIST) $(NETLIST)
	$(EQUIV_CHECK) $(FLOW) $(notdir $(EQUIV_NETLIST))

# the testbench: tb/ as locked, with the project's later tests and the ID of the head's RTL patched in
# on a copy that the sign-off configurations run
BENCH_SRC := build/bench
BENCH_PATCH := tests/ula_tb.patch
.PHONY: bench-source
bench-source: $(BENCH_SRC)/source.md5

$(BENCH_SRC)/source.md5: FORCE
	@mkdir -p $(BENCH_SRC)
	@md5sum tb/*.sv tb/macros/*.v tb/cells/*.v $(BENCH_PATCH) > $@.new
	@if cmp -s $@.new $@ && [ -d $(BENCH_SRC)/tb ]; then rm $@.new; else \
	  rm -rf $(BENCH_SRC)/tb && cp -r tb $(BENCH_SRC)/ && patch -s -p1 -d $(BENCH_SRC) < $(BENCH_PATCH) && \
	  mv $@.new $@; fi

ci-signoff: bench-source
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS)

# the fast grade's bench and design in CI; its layout is built by make signoff only
CI_FAST_CHECKS ?= lock,design,bench
ci-signoff-1200: bench-source
	signoff run signoff/ula_1200.toml --only $(CI_FAST_CHECKS) --out build/signoff/ula_1200_ci

# every step runs and the run fails if any of them failed; without a placed design the steps
# after the flow are not tried
ci:
	@failed=""; \
	for step in ci-signoff ci-signoff-1200 check-error-order place equiv early check; do \
	  case "$$failed" in *place*) echo "ci: $$step not run"; failed="$$failed $$step"; continue;; esac; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; failed="$$failed $$step"; fi; \
	  echo "ci: $$step $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	if [ -n "$$failed" ]; then \
	  grep -h "FLOW CHECK FAIL" $(LOGS)/*.log 2>/dev/null || true; \
	  echo "ci: failed:$$failed"; \
	  exit 1; \
	fi; \
	echo "ci: all passed"

clean:
	rm -rf $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.v $(FLOW)/*.gds $(FLOW)/*.spef $(FLOW)/*.sdc $(FLOW)/layout.png $(STAMPS) $(LOGS) $(FLOW)/reports $(FLOW)/stages $(FLOW)/equiv

# own checks on the routed database; they only read the flow folder, so none of its files is a
# prerequisite here, which would let make rebuild a stage
CHECKS ?= build/checks$(GRADE_SUFFIX)
CHECK_LOGS ?= $(CHECKS)/logs
CHECK_DB ?= $(FLOW)/eco.odb
CHECK_SPEF ?= $(FLOW)/eco.spef
CHECK_NETLIST ?= $(CHECKS)/$(TOP)_routed.v
CELL_MODELS := $(CHECKS)/cells/models.f
KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
# the kit's clock gates are named again by tb/cells, which comes last so that its model stands
NETSIM_FILES = $(CHECK_NETLIST) -f $(CELL_MODELS) $(wildcard tb/cells/*.v) $(wildcard tb/macros/*.v)
SCAN_REPORT ?= $(FLOW)/reports/scan_order.txt
SCAN_SHIFT_ARGS = $(shell awk '$$1 ~ /^[0-9]+$$/ { printf "+length%s=%s ", $$1, $$3 }' $(SCAN_REPORT)) \
  +flops=$(shell awk '/^ *SDF/ { open = 1; spare = ($$2 ~ /^spare_/) } open && /[.]SI[^A-Za-z_]/ { open = 0; if (!(spare && /[.]SI.spare_[0-9_]*low/)) flops++ } END { print flops + 0 }' $(CHECK_NETLIST))
OWN_CHECKS := check-scan-shift check-reset-x check-clock check-area check-pins check-layers check-key-store \
  check-error-order

# the verdict line of a check's log; a run without one fails
verdict = status=$$?; grep -E '^(PASS|FAIL) ' $(1) || echo "FAIL no verdict in $(1)"; grep '^miss ' $(1); \
  [ $$status -eq 0 ] && grep -q '^PASS ' $(1)

.PHONY: own-checks routed-netlist $(OWN_CHECKS)

# the kit models its RVT cells only, so the LVT and SLVT names come from renamed copies
$(CELL_MODELS): $(KIT_MODELS)
	@mkdir -p $(@D)
	@rm -f $@.new
	@for vt in L R SL; do \
	  for model in $(KIT_MODELS); do \
	    copy=$(@D)/$${vt}_$$(basename $$model); \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@mv $@.new $@

routed-netlist:
	@mkdir -p $(CHECK_LOGS) $(dir $(CHECK_NETLIST))
	@CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$(CHECK_NETLIST) $(PNR_RUN) flow/sim_netlist.tcl > $(CHECK_LOGS)/netlist.log 2>&1 \
	  || { echo "FAIL no netlist from $(CHECK_DB), see $(CHECK_LOGS)/netlist.log"; exit 2; }

check-scan-shift: routed-netlist $(CELL_MODELS)
	@$(NETSIM_RUN) --top scan_shift_tb tests/scan_shift_tb.sv $(NETSIM_FILES) $(SCAN_SHIFT_ARGS) \
	  > $(CHECK_LOGS)/scan_shift.log 2>&1; $(call verdict,$(CHECK_LOGS)/scan_shift.log)

check-reset-x: routed-netlist $(CELL_MODELS)
	@$(NETSIM_RUN) --top reset_x_tb tests/reset_x_tb.sv $(NETSIM_FILES) \
	  > $(CHECK_LOGS)/reset_x.log 2>&1; $(call verdict,$(CHECK_LOGS)/reset_x.log)

check-clock check-area check-pins check-layers:
	@mkdir -p $(CHECK_LOGS)
	@CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) $(PNR_RUN) flow/$(subst -,_,$@).tcl \
	  > $(CHECK_LOGS)/$(@:check-%=%).log 2>&1; $(call verdict,$(CHECK_LOGS)/$(@:check-%=%).log)

# the key store alone, under traffic that fills it, with commits and core resets. It reads only
# the RTL, so it needs no layout.
KEY_STORE_FILES := rtl/ula_pkg.sv rtl/ula_key_store.sv tests/key_store_tb.sv

check-key-store:
	@mkdir -p $(CHECK_LOGS)
	@$(SIM_RUN) --threads 1 $(KEY_STORE_FILES) --top key_store_tb \
	  > $(CHECK_LOGS)/key_store.log 2>&1; $(call verdict,$(CHECK_LOGS)/key_store.log)

# the order of error causes for one descriptor, through the ports of the whole block. The RTL runs
# with the memory macro and clock gate models, so it needs no layout either.
ERROR_ORDER_FILES = $(RTL_FILES) $(wildcard tb/macros/*.v) $(wildcard tb/cells/*.v) tests/error_order_tb.sv

check-error-order:
	@mkdir -p $(CHECK_LOGS)
	@$(SIM_RUN) --threads 1 $(ERROR_ORDER_FILES) --top error_order_tb \
	  > $(CHECK_LOGS)/error_order.log 2>&1; $(call verdict,$(CHECK_LOGS)/error_order.log)

# every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# reference model against the FIPS-197 and TS 33.401 vectors, in both simulators, since the
# testbench also runs verilated
MODEL_FILES := model/ula_model.sv model/ula_model_check.sv
MODEL_BUILD := build/model
MODEL_ARGS ?=

model-check:
	@mkdir -p $(MODEL_BUILD)
	$(SIM_RUN) $(MODEL_FILES) --top ula_model_check $(MODEL_ARGS) > $(MODEL_BUILD)/check_sim.log 2>&1 || { grep -v '^PASS' $(MODEL_BUILD)/check_sim.log; exit 1; }
	@tail -1 $(MODEL_BUILD)/check_sim.log
	verilator --binary --timing -j 1 --top-module ula_model_check --Mdir $(MODEL_BUILD)/verilator $(MODEL_FILES) > $(MODEL_BUILD)/verilator_build.log 2>&1 || { tail -20 $(MODEL_BUILD)/verilator_build.log; exit 1; }
	$(MODEL_BUILD)/verilator/Vula_model_check $(MODEL_ARGS) > $(MODEL_BUILD)/check_verilator.log 2>&1 || { grep -v '^PASS' $(MODEL_BUILD)/check_verilator.log; exit 1; }
	@grep '^MODEL PASS' $(MODEL_BUILD)/check_verilator.log
