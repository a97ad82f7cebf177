# Sign-off from a clean checkout

SIGNOFF_OUT := build/signoff/pointer_agc
# --record renews runs/signoff.csv from the run of record
SIGNOFF_ARGS ?=

.PHONY: signoff own-checks

# The project's own checks: what the sign-off command does not measure
own-checks: gds
	@echo "signoff: own checks"
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory reports-final
	$(OPENROAD) -python $(FLOW_SRC)/check_floorplan.py $(F)/3_3_place.odb

signoff: gds own-checks
	@echo "signoff: running the sign-off command on every check"
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
