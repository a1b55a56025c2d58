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

.PHONY: synth floorplan pdn scan place early check clean FORCE
.SECONDARY:

synth: $(NETLIST)
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
scan: $(FLOW)/scan_swap.odb
place: $(FLOW)/detail_place.odb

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
	$(call stamp,$(FLOW)/scan_swap.odb flow/global_place.tcl flow/settings.tcl $(FUNC_SDC))

$(STAMPS)/scan_stitch.md5: $(FLOW)/global_place.odb FORCE
	$(call stamp,$(FLOW)/global_place.odb flow/scan_stitch.tcl flow/settings.tcl)

$(STAMPS)/detail_place.md5: $(FLOW)/scan_stitch.odb FORCE
	$(call stamp,$(FLOW)/scan_stitch.odb flow/detail_place.tcl flow/settings.tcl $(FUNC_SDC))

$(FLOW)/%.odb: $(STAMPS)/%.md5
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/$*.tcl > $(LOGS)/$*.log 2>&1

$(PLACED_DEF): $(FLOW)/detail_place.odb

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

check: $(PLACED_DEF)
	CHECK_INPUT=$(PLACED_DEF) $(PNR_RUN) flow/check_placement.tcl

clean:
	rm -rf $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.v $(STAMPS) $(LOGS) $(FLOW)/reports
