# Pointer-AGC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Machine and tools
THREADS ?= 8
PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2
OPENROAD = openroad -no_init -exit -threads $(THREADS)

# Design
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_INCS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON) 2>/dev/null)
RTL_PARAMS ?=
SDC_FUNC := constraints/pointer_agc_func.sdc
SDC_SHIFT := constraints/pointer_agc_shift.sdc

# Floorplan and placement settings
CORE_UTILIZATION ?= 0.54
# Core and north band of the floorplan frozen at release 1.1 (doc/floorplan.rst, Core size)
CORE_SIZE ?= 1943.04 1217.16
NORTH_BAND ?= 366.66
MACRO_HALO ?= 10
PLACE_DENSITY ?= 0.60
GPL_TIMING_DRIVEN ?= 1
GPL_ROUTABILITY_DRIVEN ?= 1

# Clock tree: masters of the leaf buffers and of the subtree buffers above them, and the
# largest half-perimeter of a leaf's sinks in um (doc/floorplan.rst, Clock tree)
CTS_LEAF_BUFFER ?= sg13g2_buf_4
CTS_TREE_BUFFER ?= sg13g2_buf_8
CTS_LEAF_SPAN ?= 160

FLOW_DIR ?= build/flow
FLOW_SRC := flow
F := $(FLOW_DIR)
export THREADS PLATFORM_DIR RTL_FILES RTL_INCS RTL_PARAMS SDC_FUNC SDC_SHIFT
export CTS_LEAF_BUFFER CTS_TREE_BUFFER CTS_LEAF_SPAN CORE_UTILIZATION CORE_SIZE NORTH_BAND MACRO_HALO PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN FLOW_DIR FLOW_SRC

.PHONY: synth floorplan place ci-flow clean FORCE

synth: $(F)/1_synth.v
floorplan: $(F)/2_5_pdn.odb
place: $(F)/3_3_place.odb
	$(OPENROAD) -python $(FLOW_SRC)/check_floorplan.py $(F)/3_3_place.odb 2>&1 | tee $(F)/logs/check_floorplan.log
	$(OPENROAD) -python $(FLOW_SRC)/region_density.py $(F)/3_3_place.odb 2>&1 | tee $(F)/reports/region_density.txt
ci-flow: $(F)/3_1_gpl.odb
	$(OPENROAD) -python $(FLOW_SRC)/check_floorplan.py $(F)/3_1_gpl.odb 2>&1 | tee $(F)/logs/check_floorplan.log

$(F)/logs $(F)/reports:
	mkdir -p $@

# Each stage has a stamp of its inputs' content, rewritten only when that changes.
# Arguments: stage, input files, settings, command.
define stage
$(F)/$(1).stamp: $(2) FORCE | $(F)/logs $(F)/reports
	@$(FLOW_SRC)/stamp.sh $$@ $$(filter-out FORCE,$$^) $(3)
$(F)/$(1).$(if $(findstring 1_synth,$(1)),v,odb): $(F)/$(1).stamp
	@echo "flow: stage $(1)"
	@rm -f $$@
	@start=$$$$(date +%s); $(4) 2>&1 | tee $(F)/logs/$(1).log || exit 1; \
	    echo "flow: stage $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call stage,1_synth,$(RTL_FILES) $(FLOW_SRC)/synth.tcl $(FLOW_SRC)/abc_area.script,RTL_PARAMS="$(RTL_PARAMS)",\
    test -n "$(RTL_FILES)" && yosys -c $(FLOW_SRC)/synth.tcl))
$(eval $(call stage,2_1_netlist,$(F)/1_synth.v $(FLOW_SRC)/netlist.tcl $(FLOW_SRC)/load.tcl,,\
    $(OPENROAD) $(FLOW_SRC)/netlist.tcl))
$(eval $(call stage,2_2_scan,$(F)/2_1_netlist.odb $(FLOW_SRC)/scan_replace.py,,\
    $(OPENROAD) -python $(FLOW_SRC)/scan_replace.py))
$(eval $(call stage,2_3_floorplan,$(F)/2_2_scan.odb $(F)/1_synth_units.txt $(FLOW_SRC)/floorplan.py,CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_SIZE="$(CORE_SIZE)" NORTH_BAND=$(NORTH_BAND) MACRO_HALO=$(MACRO_HALO),\
    $(OPENROAD) -python $(FLOW_SRC)/floorplan.py))
$(eval $(call stage,2_4_pins,$(F)/2_3_floorplan.odb $(FLOW_SRC)/pins.py,MACRO_HALO=$(MACRO_HALO),\
    $(OPENROAD) -python $(FLOW_SRC)/pins.py))
$(eval $(call stage,2_5_pdn,$(F)/2_4_pins.odb $(FLOW_SRC)/pdn.tcl $(FLOW_SRC)/load.tcl,,\
    $(OPENROAD) $(FLOW_SRC)/pdn.tcl))
$(eval $(call stage,3_1_gpl,$(F)/2_5_pdn.odb $(FLOW_SRC)/global_place.tcl $(FLOW_SRC)/load.tcl $(FLOW_SRC)/timing.tcl $(SDC_FUNC),\
    PLACE_DENSITY=$(PLACE_DENSITY) GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) GPL_ROUTABILITY_DRIVEN=$(GPL_ROUTABILITY_DRIVEN),\
    $(OPENROAD) $(FLOW_SRC)/global_place.tcl))
$(eval $(call stage,3_2_resize,$(F)/3_1_gpl.odb $(FLOW_SRC)/resize.tcl $(FLOW_SRC)/load.tcl $(FLOW_SRC)/timing.tcl $(SDC_FUNC),,\
    $(OPENROAD) $(FLOW_SRC)/resize.tcl))
$(eval $(call stage,3_3_place,$(F)/3_2_resize.odb $(FLOW_SRC)/detail_place.tcl $(FLOW_SRC)/report_timing.tcl $(FLOW_SRC)/load.tcl $(FLOW_SRC)/timing.tcl $(SDC_FUNC),,\
    $(OPENROAD) $(FLOW_SRC)/detail_place.tcl))

clean:
	rm -rf $(F)/logs $(F)/reports $(F)/[0-9]_* $(F)/abc.constr

-include mk/*.mk
