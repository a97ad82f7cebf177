# Unit testbenches

UNIT_DIR := build/unit
UNIT_BEFORE_DIR ?= build/unit_before

.PHONY: unit unit-before

# Run the control and decision benches on an RTL folder. Both runners go on after a failing
# bench, so that one run shows every failure, and the target fails if any bench failed.
define unit_run
	@start=$$(date +%s); status=0; \
	tests/unit/run_control_tb.sh $(2)/control $(1) || status=1; \
	tests/unit/run_decision_tb.sh $(2)/decision $(1) || status=1; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then echo "unit: every bench passed on $(1) in $$seconds s"; \
	else echo "unit: a bench failed on $(1), after $$seconds s"; fi; \
	exit $$status
endef

unit:
	$(call unit_run,rtl,$(UNIT_DIR))

# Run the same benches on another RTL folder, such as a copy of an earlier release
# (make unit-before UNIT_RTL=folder)
unit-before:
	@test -d "$(UNIT_RTL)" || { echo "unit-before: give UNIT_RTL, a folder of RTL files"; exit 1; }
	$(call unit_run,$(UNIT_RTL),$(UNIT_BEFORE_DIR))
