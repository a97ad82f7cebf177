# Continuous integration

SIGNOFF_CONFIG := signoff/pointer_agc.toml
CI_DIR := build/ci

.PHONY: ci ci-function ci-early

# Unit benches and fault tests, then lock, design, bench, coverage and mutants on the RTL
ci-function:
	@echo "ci: unit benches"
	$(MAKE) --no-print-directory unit
	@echo "ci: fault tests"
	$(MAKE) --no-print-directory fault-tests
	@echo "ci: signoff on lock, design, bench, coverage and mutants"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/function

# Constraints and taps on the globally placed database
ci-early: ci-flow
	@echo "ci: early signoff on the placed database"
	signoff run $(SIGNOFF_CONFIG) --early $(F)/3_1_gpl.odb -j $(THREADS) --out $(CI_DIR)/early

ci: ci-function ci-early
	@echo "ci: all steps passed"
