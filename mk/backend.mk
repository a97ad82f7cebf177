# Back end: scan, clock tree, routing, fill and GDS

KLAYOUT ?= klayout
REPORT_SCRIPTS := clock_report freeze_report sram_path_report
REPORT_SOURCES := $(FLOW_SRC)/clock_spread.tcl $(FLOW_SRC)/spef_corners.tcl $(FLOW_SRC)/report_setup.tcl $(FLOW_SRC)/corners.tcl $(FLOW_SRC)/load.tcl \
    $(FLOW_SRC)/timing.tcl $(FLOW_SRC)/backend_timing.tcl $(SDC_FUNC)

.PHONY: scan-stitch cts route route-repair route-eco gds reports-cts reports-final scan-sim clock-wiring

scan-stitch: $(F)/3_4_scan_stitch.odb
cts: $(F)/4_2_cts_repair.odb
route: $(F)/5_2_route.odb
route-repair: $(F)/5_3_route_repair.odb
route-eco: $(F)/5_4_route_eco.odb
gds: $(F)/6_final.gds

$(eval $(call stage,3_4_scan_stitch,$(F)/3_3_place.odb $(FLOW_SRC)/scan_stitch.py $(FLOW_SRC)/load.tcl $(FLOW_SRC)/timing.tcl $(SDC_FUNC),,\
    $(OPENROAD) -python $(FLOW_SRC)/scan_stitch.py))
$(eval $(call stage,4_1_cts,$(F)/3_4_scan_stitch.odb $(FLOW_SRC)/cts.tcl $(FLOW_SRC)/clock_gates.tcl $(FLOW_SRC)/clock_balance.tcl $(FLOW_SRC)/clock_spread.tcl $(FLOW_SRC)/corners.tcl $(FLOW_SRC)/timing.tcl $(FLOW_SRC)/backend_timing.tcl $(SDC_FUNC),CTS_LEAF_BUFFER=$(CTS_LEAF_BUFFER) CTS_TREE_BUFFER=$(CTS_TREE_BUFFER) CTS_LEAF_SPAN=$(CTS_LEAF_SPAN),\
    $(OPENROAD) $(FLOW_SRC)/cts.tcl))
$(eval $(call stage,4_2_cts_repair,$(F)/4_1_cts.odb $(FLOW_SRC)/cts_repair.tcl $(FLOW_SRC)/clock_spread.tcl $(FLOW_SRC)/corners.tcl $(FLOW_SRC)/timing.tcl $(FLOW_SRC)/backend_timing.tcl $(FLOW_SRC)/slack_table.tcl $(FLOW_SRC)/rebuffer_strings.tcl $(SDC_FUNC),,\
    $(OPENROAD) $(FLOW_SRC)/cts_repair.tcl))
$(eval $(call stage,5_1_grt,$(F)/4_2_cts_repair.odb $(FLOW_SRC)/global_route.tcl $(FLOW_SRC)/clock_spread.tcl $(FLOW_SRC)/corners.tcl $(FLOW_SRC)/timing.tcl $(FLOW_SRC)/backend_timing.tcl $(FLOW_SRC)/slack_table.tcl $(SDC_FUNC),,\
    $(OPENROAD) $(FLOW_SRC)/global_route.tcl))
$(eval $(call stage,5_2_route,$(F)/5_1_grt.odb $(FLOW_SRC)/detail_route.tcl $(FLOW_SRC)/load.tcl,,\
    $(OPENROAD) $(FLOW_SRC)/detail_route.tcl))
$(eval $(call stage,5_3_route_repair,$(F)/5_2_route.odb $(FLOW_SRC)/route_repair.tcl $(FLOW_SRC)/clock_hold.tcl $(FLOW_SRC)/held_route.tcl $(FLOW_SRC)/buffer_loaded_nets.tcl $(FLOW_SRC)/extract_spef.tcl $(FLOW_SRC)/spef_corners.tcl $(FLOW_SRC)/corners.tcl $(FLOW_SRC)/timing.tcl $(FLOW_SRC)/backend_timing.tcl $(FLOW_SRC)/slack_table.tcl $(SDC_FUNC) $(FLOW_SRC)/clock_spread.tcl,,\
    $(OPENROAD) $(FLOW_SRC)/route_repair.tcl))
$(eval $(call stage,5_4_route_eco,$(F)/5_3_route_repair.odb $(FLOW_SRC)/route_eco.tcl $(FLOW_SRC)/clock_hold.tcl $(FLOW_SRC)/held_route.tcl $(FLOW_SRC)/buffer_loaded_nets.tcl $(FLOW_SRC)/spef_opens.py $(FLOW_SRC)/extract_spef.tcl $(FLOW_SRC)/spef_corners.tcl $(FLOW_SRC)/corners.tcl $(FLOW_SRC)/timing.tcl $(FLOW_SRC)/backend_timing.tcl $(FLOW_SRC)/slack_table.tcl $(SDC_FUNC) $(FLOW_SRC)/clock_spread.tcl,,\
    $(OPENROAD) $(FLOW_SRC)/route_eco.tcl))
$(eval $(call stage,6_final,$(F)/5_4_route_eco.odb $(FLOW_SRC)/finish.tcl $(FLOW_SRC)/clock_spread.tcl $(FLOW_SRC)/spef_corners.tcl $(FLOW_SRC)/corners.tcl $(FLOW_SRC)/timing.tcl $(FLOW_SRC)/backend_timing.tcl $(FLOW_SRC)/slack_table.tcl $(SDC_FUNC),,\
    $(OPENROAD) $(FLOW_SRC)/finish.tcl))

# The final stage also writes the DEF, the netlist and the parasitics
$(F)/6_final.def $(F)/6_final.v $(F)/6_final.spef $(F)/6_final_slow.spef $(F)/6_final_fast.spef: $(F)/6_final.odb ;

# Stream the layout from the DEF with the kit's cell and SRAM layouts
$(F)/6_final_gds.stamp: $(F)/6_final.def $(FLOW_SRC)/stream_gds.py FORCE | $(F)/logs
	@$(FLOW_SRC)/stamp.sh $@ $(filter-out FORCE,$^)
$(F)/6_final.gds: $(F)/6_final_gds.stamp
	@echo "flow: stage 6_final.gds"
	@rm -f $@
	$(KLAYOUT) -zz -rd def_file=$(F)/6_final.def -rd gds_file=$@ -rd png_file=$(F)/6_final.png \
	    -r $(FLOW_SRC)/stream_gds.py 2>&1 | tee $(F)/logs/6_final_gds.log

# Own measurements after the clock tree, with estimated parasitics, and on the final
# database with extracted ones
reports-cts: $(F)/4_2_cts_repair.odb
	@status=0; for script in $(REPORT_SCRIPTS); do \
	    REPORT_STAGE=4_2_cts_repair $(OPENROAD) $(FLOW_SRC)/$$script.tcl 2>&1 \
	        | tee $(F)/reports/4_2_$$script.txt | grep "^$$script:" || status=1; \
	done; exit $$status
reports-final: $(F)/6_final.odb $(F)/6_final_slow.spef $(F)/6_final_fast.spef
	@status=0; for script in $(REPORT_SCRIPTS); do \
	    REPORT_STAGE=6_final $(OPENROAD) $(FLOW_SRC)/$$script.tcl 2>&1 \
	        | tee $(F)/reports/6_$$script.txt | grep "^$$script:" || status=1; \
	done; exit $$status

# Clock wiring of every stage after detailed routing against the routed stage
CLOCK_WIRING_STAGES := 5_2_route 5_3_route_repair 5_4_route_eco 6_final
clock-wiring: $(foreach stage,$(CLOCK_WIRING_STAGES),$(F)/$(stage).odb) | $(F)/reports
	$(OPENROAD) -python $(FLOW_SRC)/clock_wiring.py --flow-dir $(F) 2>&1 | tee $(F)/reports/clock_wiring.txt | grep "^clock_wiring:"

# Shift a pattern through every scan chain of the final netlist
scan-sim: $(F)/6_final.v
	python3 $(FLOW_SRC)/scan_shift_sim.py $(F)/6_final.v $(F)/scan_sim
