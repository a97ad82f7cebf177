#!/usr/bin/env bash
# Decision unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/unit/decision}
rtl=${2:-rtl}
jobs=${JOBS:-4}
decision=(tests/unit/decision_tb.sv "$rtl/agc_decision.sv" "$rtl/agc_dwell_schedule.sv" "$rtl/agc_divider.sv"
  "$rtl/agc_blocker_search.sv" "$rtl/agc_report_builder.sv" "$rtl/agc_clock_gate.sv" tests/models/sg13g2_slgcp_1.v)
mkdir -p "$out"
echo "run_decision_tb: RTL from $rtl, results in $out"

# Build under Verilator
echo "run_decision_tb: building decision_tb"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j "$jobs" \
  --top-module decision_tb -Mdir "$out/obj_decision_tb" "${decision[@]}" > "$out/decision_tb_build.log" 2>&1 \
  || { tail -20 "$out/decision_tb_build.log"; exit 1; }

# Run; the last line must be BENCH PASS
echo "run_decision_tb: running decision_tb"
"$out/obj_decision_tb/Vdecision_tb" | grep -v '^- ' | tee "$out/decision_tb.log" || true
if [ "$(tail -1 "$out/decision_tb.log")" != "BENCH PASS" ]; then
  echo "run_decision_tb: decision_tb FAILED"
  exit 1
fi
echo "run_decision_tb: done"
