# Power table of the final database on the workload of a sign-off run

POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_CLOCK_LIMIT ?= 15.0

.PHONY: power-table

# Read the sign-off run's database, typical parasitics, port loads and pin activity, and
# judge the clock network's own total against its limit
power-table: | $(F)/reports $(F)/logs
	@test -f $(POWER_SIGNOFF)/layout/final.odb || { echo "power_table: no sign-off run in $(POWER_SIGNOFF)"; exit 1; }
	$(OPENROAD) -python $(FLOW_SRC)/wire_lengths.py $(POWER_SIGNOFF)/layout/final.odb $(F)/reports/power_wires.tsv
	POWER_ODB=$(POWER_SIGNOFF)/layout/final.odb POWER_SPEF=$(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	    POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl POWER_PORTS=$(POWER_SIGNOFF)/power/ports.sdc \
	    POWER_WIRES=$(F)/reports/power_wires.tsv POWER_OUT=$(F)/reports/power_table.txt \
	    POWER_CLOCK_LIMIT=$(POWER_CLOCK_LIMIT) $(OPENROAD) $(FLOW_SRC)/power_table.tcl > $(F)/logs/power_table.log 2>&1 \
	    || { tail -n 5 $(F)/logs/power_table.log; echo "power_table: FAIL, see $(F)/logs/power_table.log"; exit 1; }
	@grep "^power_table: clock network\|^power_table: PASS\|^power_table: FAIL" $(F)/logs/power_table.log
	@grep -q "^power_table: PASS" $(F)/logs/power_table.log
