include tools/tools.mk

FLOW ?= build/flow
TOP ?= ula
AES_UNITS ?= 2
RTL_FILES ?= rtl/ula_pkg.sv $(filter-out rtl/ula_pkg.sv,$(sort $(wildcard rtl/*.sv)))
KEEP_MODULES ?= ula_aligner ula_keystream
MACROS := fakeram_256x128 fakeregfile_128x64 fakeram7_64x256 fakeram_256x64
FUNC_SDC := constraints/ula_func.sdc
SIGNOFF_CONFIG ?= signoff/ula.toml

NETLIST := $(FLOW)/synth.v
PLACED_DEF := $(FLOW)/ula_placed.def
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
EQUIV_NETLIST := $(FLOW)/equiv/$(TOP).v
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants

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

.PHONY: synth floorplan pdn scan place early check equiv ci ci-signoff clean FORCE
.SECONDARY:

synth: $(NETLIST)
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
scan: $(FLOW)/scan_swap.odb
place: $(FLOW)/detail_place.odb
cts: $(FLOW)/cts.odb
route: $(FLOW)/final.odb
gds: $(FLOW)/final.gds
eco: $(FLOW)/eco.gds
picture: $(FLOW)/layout.png

# a stage reruns only when the content of its inputs or settings changes: each stamp holds their
# md5 sums and keeps its date while they stay the same
define stamp
	@mkdir -p $(STAMPS)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.md5: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC),$(TOP) $(AES_UNITS) $(KEEP_MODULES) $(MACROS))

$(NETLIST): $(STAMPS)/synth.md5
	@mkdir -p $(LOGS)
	$(SYNTH_RUN) > $(LOGS)/synth.log 2>&1
	@cat $(FLOW)/reports/synth_area.txt

$(STAMPS)/floorplan.md5: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl flow/settings.tcl $(FUNC_SDC))

$(STAMPS)/pdn.md5: $(FLOW)/floorplan.odb FORCE
	$(call stamp,$(FLOW)/floorplan.odb flow/pdn.tcl flow/settings.tcl)

$(STAMPS)/scan_swap.md5: $(FLOW)/pdn.odb FORCE
	$(call stamp,$(FLOW)/pdn.odb flow/scan_swap.tcl flow/settings.tcl)

$(STAMPS)/global_place.md5: $(FLOW)/scan_swap.odb FORCE
	$(call stamp,$(FLOW)/scan_swap.odb flow/global_place.tcl flow/checks.tcl flow/settings.tcl $(FUNC_SDC))

$(STAMPS)/scan_stitch.md5: $(FLOW)/global_place.odb FORCE
	$(call stamp,$(FLOW)/global_place.odb flow/scan_stitch.tcl flow/settings.tcl)

$(STAMPS)/detail_place.md5: $(FLOW)/scan_stitch.odb FORCE
	$(call stamp,$(FLOW)/scan_stitch.odb flow/detail_place.tcl flow/settings.tcl $(FUNC_SDC))

$(STAMPS)/cts.md5: $(FLOW)/detail_place.odb FORCE
	$(call stamp,$(FLOW)/detail_place.odb flow/cts.tcl flow/clock_schedule.tcl flow/reports.tcl flow/settings.tcl $(FUNC_SDC),$(PNR_CTS_OPTIONS))

$(STAMPS)/route.md5: $(FLOW)/cts.odb FORCE
	$(call stamp,$(FLOW)/cts.odb flow/route.tcl flow/reports.tcl flow/settings.tcl $(FUNC_SDC))

$(STAMPS)/eco.md5: $(FLOW)/final.odb FORCE
	$(call stamp,$(FLOW)/final.odb flow/eco.tcl flow/reports.tcl flow/settings.tcl $(FUNC_SDC))

$(FLOW)/%.odb: $(STAMPS)/%.md5
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/$*.tcl > $(LOGS)/$*.log 2>&1

# the routed database keeps the name that sign-off reads
$(FLOW)/final.odb: $(STAMPS)/route.md5
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/route.tcl > $(LOGS)/route.log 2>&1

$(FLOW)/final.def: $(FLOW)/final.odb
$(FLOW)/eco.def: $(FLOW)/eco.odb

# GDS from the routed DEF, with the cells' layouts merged; the memories have no layout of their own
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW)/%.gds: $(FLOW)/%.def flow/def_to_gds.py
	klayout -zz -r flow/def_to_gds.py -rd design=$< -rd gds=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -rd allow_empty='fake(ram|regfile).*' > $(LOGS)/$*_gds.log 2>&1

$(FLOW)/layout.png: $(FLOW)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

$(PLACED_DEF): $(FLOW)/detail_place.odb

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

check: $(PLACED_DEF)
	CHECK_INPUT=$(PLACED_DEF) $(PNR_RUN) flow/check_placement.tcl

# the placed, stitched netlist against the RTL, with scan_en held at 0 and the scan outputs left
# out of both
$(EQUIV_NETLIST): $(FLOW)/detail_place.odb flow/equiv_netlist.tcl
	@mkdir -p $(@D) $(LOGS)
	EQUIV_INPUT=$< EQUIV_NETLIST=$@ $(PNR_RUN) flow/equiv_netlist.tcl > $(LOGS)/equiv_netlist.log 2>&1

equiv: $(EQUIV_NETLIST) $(NETLIST)
	$(EQUIV_CHECK) $(FLOW) $(notdir $(EQUIV_NETLIST))

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS)

# every step runs and the run fails if any of them failed; without a placed design the steps
# after the flow are not tried
ci:
	@failed=""; \
	for step in ci-signoff place equiv early check; do \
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
	rm -rf $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.v $(FLOW)/*.gds $(FLOW)/*.spef $(FLOW)/layout.png $(STAMPS) $(LOGS) $(FLOW)/reports $(FLOW)/stages $(FLOW)/equiv
