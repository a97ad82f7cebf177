# Fault tests

FAULTS_DIR := build/faults
FAULTS_JOBS ?= 4
FAULTS_SRC ?= rtl
FAULTS_TIMEOUT ?= 300
FAULTS_RTL = $(notdir $(RTL_FILES))
FAULTS_CASES := first_bin_blocker crest_saturation
FAULTS_CASE_FILES := config.hex stim.hex writes.hex ready.hex gain.hex reports.hex run.hex
FAULTS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FAULTS_MODELS := tests/models/sg13g2_slgcp_1.v \
	$(FAULTS_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(FAULTS_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(FAULTS_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v

# Blocker search that never checks bin 0
SEARCH_FAULT_FILE ?= agc_blocker_search.sv
SEARCH_FAULT_LINE ?= 101
SEARCH_FAULT_OLD ?= check_valid <= search_data_valid & (word_count >= 10'd2);
SEARCH_FAULT_NEW ?= check_valid <= search_data_valid & (word_count > 10'd2);
SEARCH_FAULT_CASE := first_bin_blocker
SEARCH_FAULT_BENCH := BENCH FAIL: notches in cycle
SEARCH_FAULT_UNIT := : first bin

# Crest factor that saturates only when the divider also overflows
CREST_FAULT_FILE ?= agc_decision.sv
CREST_FAULT_LINE ?= 465
CREST_FAULT_OLD ?= crest_factor <= (divide_overflow || divide_quotient[23:16] != 8'd0) ? '1 : divide_quotient[15:0];
CREST_FAULT_NEW ?= crest_factor <= (divide_overflow && divide_quotient[23:16] != 8'd0) ? '1 : divide_quotient[15:0];
CREST_FAULT_CASE := crest_saturation
CREST_FAULT_BENCH := (word 2 of its report)
CREST_FAULT_UNIT := : crest saturation

# Replace one line, keeping its indent, only when it holds the old text (from OLD and NEW in
# the environment, so that quotes and operators in the RTL need no escaping)
FAULTS_EDIT_AWK = NR == line { seen = 1; indent = $$0; sub(/[^ \t].*$$/, "", indent); \
	text = substr($$0, length(indent) + 1); sub(/[ \t\r]+$$/, "", text); \
	if (text != ENVIRON["OLD"]) { print "line " line " holds: " text > "/dev/stderr"; bad = 1 } \
	else $$0 = indent ENVIRON["NEW"] } \
	{ print } \
	END { if (!seen) print "the file has no line " line > "/dev/stderr"; if (bad || !seen) exit 3 }

.PHONY: fault-tests

# Copy the RTL and make one fault's edit. Arguments: copy name, variable prefix.
define fault_edit
	@echo "fault-tests: $(1): copying $(FAULTS_SRC) and editing line $($(2)_FAULT_LINE) of $($(2)_FAULT_FILE)"
	@mkdir -p $(FAULTS_DIR)/$(1)/rtl
	@cp $(FAULTS_SRC)/*.sv $(FAULTS_DIR)/$(1)/rtl/
	@OLD="$($(2)_FAULT_OLD)" NEW="$($(2)_FAULT_NEW)" awk -v line=$($(2)_FAULT_LINE) '$(FAULTS_EDIT_AWK)' \
		$(FAULTS_SRC)/$($(2)_FAULT_FILE) > $(FAULTS_DIR)/$(1)/rtl/$($(2)_FAULT_FILE) \
		|| { rm -rf $(FAULTS_DIR)/$(1); \
			echo "fault-tests: $(1): line $($(2)_FAULT_LINE) of $(FAULTS_SRC)/$($(2)_FAULT_FILE) does not hold the expected text, no copy made"; exit 1; }
	@if cmp -s $(FAULTS_SRC)/$($(2)_FAULT_FILE) $(FAULTS_DIR)/$(1)/rtl/$($(2)_FAULT_FILE); then \
		echo "fault-tests: $(1): the edit leaves $($(2)_FAULT_FILE) unchanged"; exit 1; fi
	@diff $(FAULTS_SRC)/$($(2)_FAULT_FILE) $(FAULTS_DIR)/$(1)/rtl/$($(2)_FAULT_FILE) | sed 's/^/    /' || true
endef

# Build the top-level testbench and run the new cases, then the decision unit bench.
# Each run leaves PASS, FAIL (a check failed) or ERROR (a crash, a time-out or no verdict
# in the log) in a file.
# Arguments: copy name, RTL folder.
define fault_run
	@echo "fault-tests: $(1): building the testbench on $(2)"
	@mkdir -p $(FAULTS_DIR)/$(1)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
		--timescale 1ns/1ps -DFUNCTIONAL --top-module pointer_agc_tb \
		-Mdir $(FAULTS_DIR)/$(1)/obj -j $(FAULTS_JOBS) \
		$(FAULTS_MODELS) $(addprefix $(2)/,$(FAULTS_RTL)) tb/pointer_agc_tb.sv > $(FAULTS_DIR)/$(1)/build.log 2>&1 \
		|| { tail -n 20 $(FAULTS_DIR)/$(1)/build.log; echo "fault-tests: $(1): build failed"; exit 1; }
	@for test in $(FAULTS_CASES); do \
		log=$(FAULTS_DIR)/$(1)/$$test.log; \
		start=$$(date +%s.%N); \
		timeout $(FAULTS_TIMEOUT) $(FAULTS_DIR)/$(1)/obj/Vpointer_agc_tb +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) "BEGIN { print end - start }"); \
		if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			verdict=PASS; \
		elif [ $$status -lt 128 ] && grep -q "^BENCH FAIL" $$log; then \
			verdict=FAIL; \
		else \
			verdict=ERROR; \
		fi; \
		echo $$verdict > $(FAULTS_DIR)/$(1)/$$test.verdict; \
		printf "fault-tests: %s: %-18s %-5s %5.2f s (exit %d)\n" $(1) $$test $$verdict $$seconds $$status; \
		grep -m 2 "^MISMATCH\|^BENCH FAIL" $$log | sed 's/^/    /' || true; \
	done
	@echo "fault-tests: $(1): running the decision unit bench"
	@timeout $(FAULTS_TIMEOUT) tests/unit/run_decision_tb.sh $(FAULTS_DIR)/$(1)/unit $(2) > $(FAULTS_DIR)/$(1)/unit.out 2>&1; \
	status=$$?; \
	log=$(FAULTS_DIR)/$(1)/unit/decision_tb.log; \
	last=$$(tail -n 1 $$log 2>/dev/null); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=PASS; \
	elif [ "$$last" = "BENCH FAIL" ]; then verdict=FAIL; \
	else verdict=ERROR; tail -n 20 $(FAULTS_DIR)/$(1)/unit.out | sed 's/^/    /'; fi; \
	echo $$verdict > $(FAULTS_DIR)/$(1)/unit.verdict; \
	echo "fault-tests: $(1): decision_tb $$verdict (exit $$status)"; \
	grep -s "^FAIL cycle" $$log | sed 's/^/    /' || true
endef

# Record whether one result is as required. A faulty copy must fail with the given line in
# its log, so that a run that fails for another reason does not count as a catch.
# Arguments: copy name, test, verdict, line the log must hold, log.
define fault_expect
	@verdict=$$(cat $(FAULTS_DIR)/$(1)/$(2).verdict 2>/dev/null); \
	if [ "$$verdict" = "$(3)" ] && { [ -z "$(4)" ] || grep -q -F -- "$(4)" $(5); }; then \
		echo "fault-tests: $(1) $(2): $$verdict as required"; echo ok >> $(FAULTS_DIR)/expect.txt; \
	else \
		echo "fault-tests: $(1) $(2): $${verdict:-no result}, required $(3)$(if $(4), with '$(4)' in $(5))"; \
		echo miss >> $(FAULTS_DIR)/expect.txt; \
	fi
endef

fault-tests:
	@echo "fault-tests: results in $(FAULTS_DIR)"
	@rm -rf $(FAULTS_DIR)/clean $(FAULTS_DIR)/search $(FAULTS_DIR)/crest $(FAULTS_DIR)/expect.txt
	@mkdir -p $(FAULTS_DIR) && date +%s > $(FAULTS_DIR)/start.txt

# Check the inputs
	@test -n "$(FAULTS_RTL)" || { echo "fault-tests: no RTL files listed in $(DESIGN_JSON)"; exit 1; }
	@missing=0; \
	for file in tb/pointer_agc_tb.sv tests/unit/decision_tb.sv tests/unit/run_decision_tb.sh $(FAULTS_MODELS) \
		$(addprefix $(FAULTS_SRC)/,$(FAULTS_RTL)) \
		$(foreach case,$(FAULTS_CASES),$(addprefix tests/cases/$(case)/seg0/,$(FAULTS_CASE_FILES))); do \
		test -f $$file || { echo "fault-tests: missing $$file"; missing=1; }; \
	done; \
	exit $$missing

	$(call fault_edit,search,SEARCH)
	$(call fault_edit,crest,CREST)

	$(call fault_run,clean,$(FAULTS_SRC))
	$(call fault_run,search,$(FAULTS_DIR)/search/rtl)
	$(call fault_run,crest,$(FAULTS_DIR)/crest/rtl)

	@echo "fault-tests: judging"
	$(call fault_expect,clean,first_bin_blocker,PASS)
	$(call fault_expect,clean,crest_saturation,PASS)
	$(call fault_expect,clean,unit,PASS)
	$(call fault_expect,search,$(SEARCH_FAULT_CASE),FAIL,$(SEARCH_FAULT_BENCH),$(FAULTS_DIR)/search/$(SEARCH_FAULT_CASE).log)
	$(call fault_expect,search,unit,FAIL,$(SEARCH_FAULT_UNIT),$(FAULTS_DIR)/search/unit/decision_tb.log)
	$(call fault_expect,crest,$(CREST_FAULT_CASE),FAIL,$(CREST_FAULT_BENCH),$(FAULTS_DIR)/crest/$(CREST_FAULT_CASE).log)
	$(call fault_expect,crest,unit,FAIL,$(CREST_FAULT_UNIT),$(FAULTS_DIR)/crest/unit/decision_tb.log)

# Fail on any unmet expectation, and on a run whose verdict could not be read
	@seconds=$$(( $$(date +%s) - $$(cat $(FAULTS_DIR)/start.txt) )); \
	errors=$$(cat $(FAULTS_DIR)/clean/*.verdict $(FAULTS_DIR)/search/*.verdict $(FAULTS_DIR)/crest/*.verdict | grep -c -v "^PASS$$\|^FAIL$$"); \
	misses=$$(grep -c miss $(FAULTS_DIR)/expect.txt); \
	checked=$$(grep -c . $(FAULTS_DIR)/expect.txt); \
	if [ $$errors -eq 0 ] && [ $$misses -eq 0 ] && [ $$checked -eq 7 ]; then \
		echo "fault-tests: PASS, the clean RTL passes and each faulty copy fails its test, in $$seconds s"; \
	else \
		echo "fault-tests: FAIL, $$misses of $$checked results not as required, $$errors runs without a verdict, after $$seconds s"; \
		exit 1; \
	fi
