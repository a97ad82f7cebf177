# Equivalence proofs of surviving mutants

FORMAL_DIR := build/formal
FORMAL_TIMEOUT ?= 600

# Each run is mutant:task:expected status. A broken task proves a copy that carries a second
# change, which the miter must catch, so it must fail.
FORMAL_RUNS := 28:prove:PASS 28:broken:FAIL 28:cover:PASS 100:prove:PASS 100:broken:FAIL 100:cover:PASS \
	27:prove:PASS 27:broken:FAIL 27:cover:PASS 90:prove:PASS 90:broken:FAIL 90:cover:PASS \
	32:prove:PASS 32:broken:FAIL 32:cover:PASS

# Run every proof in turn and print its status and wall time. A status other than the expected
# one, a missing status file and a time-out all fail the target.
mutant-proofs:
	@mkdir -p $(FORMAL_DIR)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(FORMAL_RUNS); do \
		IFS=: read -r mutant task expected <<< "$$run"; \
		variant=$$mutant; \
		if [ $$task = broken ]; then variant=$${mutant}_broken; fi; \
		copies=$(FORMAL_DIR)/copies/$$variant; \
		work=$(FORMAL_DIR)/$${mutant}_$$task; \
		rm -rf $$copies $$work; \
		if ! python3 tests/formal/make_mutant.py $$variant $$copies > $$work.copy.log 2>&1; then \
			printf "mutant-proofs: %-4s %-7s no mutant copy, see %s\n" $$mutant $$task $$work.copy.log; \
			failed=$$((failed + 1)); continue; \
		fi; \
		start=$$(date +%s.%N); \
		MUTANT_DIR=$$copies timeout --kill-after=30 $(FORMAL_TIMEOUT) \
			sby -f -d $$work tests/formal/mutant_$$mutant.sby $$task > $$work.log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		status=$$(cut -d ' ' -f 1 $$work/status 2>/dev/null); \
		if [ $$code -eq 124 ] || [ $$code -eq 137 ]; then status=TIMEOUT; fi; \
		if [ -z "$$status" ]; then status=NONE; fi; \
		if [ "$$status" = "$$expected" ]; then verdict=ok; else verdict=WRONG; failed=$$((failed + 1)); fi; \
		printf "mutant-proofs: %-4s %-7s %-8s expected %-5s %-5s %7.1f s\n" $$mutant $$task $$status $$expected \
			$$verdict $$seconds; \
		grep -m 2 "failed assertion\|reached cover\|successful proof\|returned PASS\|ERROR" $$work.log | sed 's/^/    /'; \
	done; \
	printf "mutant-proofs: %d of %d runs wrong, %.1f s in all\n" $$failed $(words $(FORMAL_RUNS)) \
		$$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	test $$failed -eq 0

.PHONY: mutant-proofs
