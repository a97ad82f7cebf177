# Hand-off views: GDS, LEF, Liberty for each mode and corner, netlist, SPEF and SDC

VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
V := $(F)/views
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(V)/pointer_agc_$(corner).lib)
VIEW_SHIFT_LIBS := $(foreach corner,$(VIEW_CORNERS),$(V)/pointer_agc_shift_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(V)/pointer_agc_$(mode).sdc)
# Committed in views/ and compared with the rebuild by sign-off
VIEW_COMMITTED := $(V)/pointer_agc.lef $(VIEW_LIBS) $(VIEW_SHIFT_LIBS) $(VIEW_SDCS)
VIEW_BUILT := $(V)/pointer_agc.gds $(V)/pointer_agc.v $(V)/pointer_agc_slow.spef $(V)/pointer_agc_fast.spef
CLOCK_REFERENCE_HELPER := /opt/signoff/sdc.tcl

.PHONY: views views-update

$(V):
	mkdir -p $@

# The final stage writes the typical SPEF beside the slow and fast ones
$(F)/6_final_typ.spef: $(F)/6_final.odb ;

# Functional Liberty, one session for each corner, with the port timing beside it
$(VIEW_LIBS:=.stamp): $(V)/pointer_agc_%.lib.stamp: $(F)/6_final.odb $(F)/6_final_%.spef $(FLOW_SRC)/views.tcl \
    $(SDC_FUNC) $(CLOCK_REFERENCE_HELPER) FORCE | $(V) $(F)/logs
	@$(FLOW_SRC)/stamp.sh $@ $(filter-out FORCE,$^)
$(VIEW_LIBS): $(V)/pointer_agc_%.lib: $(V)/pointer_agc_%.lib.stamp
	@echo "views: Liberty at the $* corner"
	@rm -f $@ $(@:.lib=.ports)
	VIEW=lib VIEW_MODE=func VIEW_CORNER=$* $(OPENROAD) $(FLOW_SRC)/views.tcl 2>&1 | tee $(F)/logs/views_lib_$*.log | grep "^views:"
	@test -s $@ && test -s $(@:.lib=.ports)

# Shift-mode Liberty, one session for each corner, with the port timing beside it
$(VIEW_SHIFT_LIBS:=.stamp): $(V)/pointer_agc_shift_%.lib.stamp: $(F)/6_final.odb $(F)/6_final_%.spef $(FLOW_SRC)/views.tcl \
    $(SDC_SHIFT) $(CLOCK_REFERENCE_HELPER) FORCE | $(V) $(F)/logs
	@$(FLOW_SRC)/stamp.sh $@ $(filter-out FORCE,$^)
$(VIEW_SHIFT_LIBS): $(V)/pointer_agc_shift_%.lib: $(V)/pointer_agc_shift_%.lib.stamp
	@echo "views: shift-mode Liberty at the $* corner"
	@rm -f $@ $(@:.lib=.ports)
	VIEW=lib VIEW_MODE=shift VIEW_CORNER=$* $(OPENROAD) $(FLOW_SRC)/views.tcl 2>&1 | tee $(F)/logs/views_lib_shift_$*.log | grep "^views:"
	@test -s $@ && test -s $(@:.lib=.ports)

# LEF abstract
$(V)/pointer_agc.lef.stamp: $(F)/6_final.odb $(FLOW_SRC)/views.tcl FORCE | $(V) $(F)/logs
	@$(FLOW_SRC)/stamp.sh $@ $(filter-out FORCE,$^)
$(V)/pointer_agc.lef: $(V)/pointer_agc.lef.stamp
	@echo "views: LEF abstract"
	@rm -f $@
	VIEW=lef $(OPENROAD) $(FLOW_SRC)/views.tcl 2>&1 | tee $(F)/logs/views_lef.log | grep "^views:"
	@test -s $@

# Hand-off SDC of each mode, with the clock reference resolved on all three corners
$(VIEW_SDCS:=.stamp): $(V)/pointer_agc_%.sdc.stamp: $(F)/6_final.odb $(foreach corner,$(VIEW_CORNERS),$(F)/6_final_$(corner).spef) \
    $(FLOW_SRC)/views.tcl $(SDC_FUNC) $(SDC_SHIFT) $(CLOCK_REFERENCE_HELPER) FORCE | $(V) $(F)/logs
	@$(FLOW_SRC)/stamp.sh $@ $(filter-out FORCE,$^)
$(VIEW_SDCS): $(V)/pointer_agc_%.sdc: $(V)/pointer_agc_%.sdc.stamp
	@echo "views: SDC of the $* mode"
	@rm -f $@
	VIEW=sdc VIEW_MODE=$* $(OPENROAD) $(FLOW_SRC)/views.tcl 2>&1 | tee $(F)/logs/views_sdc_$*.log | grep "^views:"
	@test -s $@

# Layout, netlist and parasitics as the final stage wrote them
$(V)/pointer_agc.gds: $(F)/6_final.gds | $(V)
	cp $< $@
$(V)/pointer_agc.v: $(F)/6_final.v | $(V)
	cp $< $@
$(V)/pointer_agc_%.spef: $(F)/6_final_%.spef | $(V)
	cp $< $@

# Check pins, outline and timing arcs against the floorplan, the die and the port budgets
views: $(VIEW_COMMITTED) $(VIEW_BUILT) | $(F)/reports
	python3 $(FLOW_SRC)/check_views.py --views $(V) --def $(F)/6_final.def --netlist $(V)/pointer_agc.v \
	    --sdc $(SDC_FUNC) --shift-sdc $(SDC_SHIFT) --floorplan doc/floorplan.rst 2>&1 | tee $(F)/reports/check_views.txt
	@ls -l $(V)

# Copy the committed views from the build, after a run that signs them off
views-update: views
	mkdir -p views
	cp $(VIEW_COMMITTED) views/
