# Hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC

VIEW_CORNERS := slow typ fast

.PHONY: views

$(F)/views/pointer_agc_%.lib: $(F)/6_final.odb $(FLOW_SRC)/views.tcl $(FLOW_SRC)/spef_corners.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@echo "views: corner $*"
	VIEW_CORNER=$* $(OPENROAD) $(FLOW_SRC)/views.tcl 2>&1 | tee $(F)/logs/views_$*.log | grep "^views:"

views: gds $(foreach corner,$(VIEW_CORNERS),$(F)/views/pointer_agc_$(corner).lib)
	cp $(F)/6_final.gds $(F)/views/pointer_agc.gds
	@ls -l $(F)/views
