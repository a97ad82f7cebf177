# Top-level testbench

BENCH_DIR := build/bench
BENCH_OBJ := $(BENCH_DIR)/obj
BENCH_BIN := $(BENCH_OBJ)/Vpointer_agc_tb
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 8.138
BENCH_TESTS := workload gain_steps+write_at_start dwell_n1+first_bin_blocker dwell_n16 burst+crest_saturation end_clip split_frame gaps backpressure smp_reset handshake bist

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := tests/models/sg13g2_slgcp_1.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v

# Packages go first, because the parser needs them before their users
BENCH_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) tb/pointer_agc_tb.sv mk/bench.mk
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building with Verilator into $(BENCH_OBJ)"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
		--timescale 1ns/1ps -DFUNCTIONAL --top-module pointer_agc_tb \
		-Mdir $(BENCH_OBJ) -j $(BENCH_JOBS) \
		$(BENCH_MODELS) $(BENCH_RTL) tb/pointer_agc_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 40 $(BENCH_DIR)/build.log; echo "bench: build failed, see $(BENCH_DIR)/build.log"; exit 1; }

# Run every test and print each verdict with its wall time. The simulator's own
# closing lines start with "- " and are skipped when the last line is read.
bench: $(BENCH_BIN)
	@failed=0; total_start=$$(date +%s.%N); \
	for test in $(BENCH_TESTS); do \
		start=$$(date +%s.%N); \
		$(BENCH_BIN) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$test.log; then \
			verdict=PASS; \
		else \
			verdict=FAIL; failed=$$((failed + 1)); \
		fi; \
		printf "bench: %-26s %s %6.2f s\n" $$test $$verdict $$seconds; \
		if [ $$verdict = FAIL ]; then grep -m 3 "BENCH FAIL\|MISMATCH" $(BENCH_DIR)/$$test.log | sed 's/^/    /'; fi; \
		grep "^FIGURE" $(BENCH_DIR)/$$test.log | sed 's/^/    /'; \
	done; \
	printf "bench: %d of %d tests failed, %.1f s in all\n" $$failed $(words $(BENCH_TESTS)) \
		$$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	test $$failed -eq 0

# Run one test with its full log: make bench-one TEST=handshake
bench-one: $(BENCH_BIN)
	@test -n "$(TEST)" || { echo "bench-one: give TEST=name, one of $(BENCH_TESTS)"; exit 1; }
	@$(BENCH_BIN) +test=$(TEST) +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(BENCH_DIR)/$(TEST).log; \
	test "$$(grep -v '^- ' $(BENCH_DIR)/$(TEST).log | tail -n 1)" = "BENCH PASS"

.PHONY: bench bench-one
