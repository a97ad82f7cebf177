# Sign-off from a clean checkout

SIGNOFF_OUT := build/signoff/pointer_agc
# --record renews runs/signoff.csv from the run of record
SIGNOFF_ARGS ?=

.PHONY: signoff own-checks

# The project's own checks: what the sign-off command does not measure. The strict antenna
# deck runs beside the others, because it takes about half an hour.
own-checks: gds
	@echo "signoff: own checks"
	@status=0; \
	mkdir -p $(ANTENNA_DIR); \
	$(MAKE) --no-print-directory antenna-strict > $(ANTENNA_DIR)/own_check.log 2>&1 & antenna=$$!; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory unit || status=1; \
	$(MAKE) --no-print-directory fault-tests || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory reports-final || status=1; \
	$(MAKE) --no-print-directory clock-wiring || status=1; \
	$(MAKE) --no-print-directory mutant-proofs || status=1; \
	python3 $(FLOW_SRC)/spef_opens.py --check $(F)/6_final.spef || status=1; \
	$(OPENROAD) -python $(FLOW_SRC)/check_floorplan.py $(F)/3_3_place.odb || status=1; \
	wait $$antenna || status=1; \
	cat $(ANTENNA_DIR)/own_check.log; \
	if [ $$status -ne 0 ]; then echo "signoff: own checks: FAIL"; else echo "signoff: own checks: PASS"; fi; \
	exit $$status

# The sign-off command runs even when the views or an own check fail, and the target fails if any
# does. The power table reads the sign-off run's workload activity, so it comes last.
signoff: gds
	@status=0; \
	$(MAKE) --no-print-directory views || { status=1; echo "signoff: make views failed"; }; \
	$(MAKE) --no-print-directory own-checks || { status=1; echo "signoff: an own check failed"; }; \
	echo "signoff: running the sign-off command on every check"; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	echo "signoff: own power table on the sign-off run's workload"; \
	$(MAKE) --no-print-directory power-table || { status=1; echo "signoff: the power table failed"; }; \
	exit $$status
