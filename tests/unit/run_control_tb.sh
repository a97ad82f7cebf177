#!/usr/bin/env bash
# Register port, report FIFO and memory BIST unit tests
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/unit/control}
rtl=${2:-rtl}
jobs=${JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros=(
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
gate=("$rtl/agc_clock_gate.sv" tests/models/sg13g2_slgcp_1.v)
register=(tests/unit/reg_port_tb.sv "$rtl/agc_reg_port.sv" "$rtl/agc_reg_file.sv" "$rtl/agc_sync.sv"
  "$rtl/agc_reset_sync.sv" "${gate[@]}")
fifo=(tests/unit/report_fifo_tb.sv "$rtl/agc_report_fifo.sv" "${gate[@]}")
failed=()
mkdir -p "$out"
echo "run_control_tb: RTL from $rtl, results in $out"

# Record a bench whose last line is not BENCH PASS, and go on with the others
verdict() {
  local name=$1
  local log=$2
  if [ "$(tail -1 "$log")" != "BENCH PASS" ]; then
    echo "run_control_tb: $name FAILED"
    failed+=("$name")
  fi
}

# Build and run one testbench under Verilator
run() {
  local name=$1
  local top=$2
  shift 2
  echo "run_control_tb: building $name"
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j "$jobs" \
    --top-module "$top" -Mdir "$out/obj_$name" "$@" > "$out/${name}_build.log" 2>&1 \
    || { tail -20 "$out/${name}_build.log"; exit 1; }
  echo "run_control_tb: running $name"
  "$out/obj_$name/V$top" | grep -v '^- ' | tee "$out/$name.log" || true
  verdict "$name" "$out/$name.log"
}

# Run one testbench under Icarus, in four-state logic where an unknown word would show
run_icarus() {
  local name=$1
  shift
  echo "run_control_tb: running $name under Icarus"
  iverilog -g2012 -o "$out/$name.vvp" "$@"
  vvp -n "$out/$name.vvp" | grep -v 'finish called' | tee "$out/${name}_icarus.log" || true
  verdict "${name} under Icarus" "$out/${name}_icarus.log"
}

for channels in 1 2 3; do
  run "reg_port_tb_$channels" reg_port_tb -GCHANNELS="$channels" "${register[@]}"
done
run report_fifo_tb report_fifo_tb "${fifo[@]}"
run bist_tb bist_tb tests/unit/bist_tb.sv "$rtl/agc_bist.sv" "$rtl/agc_ram_2p.sv" "${macros[@]}"
run_icarus reg_port_tb "${register[@]}"
run_icarus report_fifo_tb "${fifo[@]}"

if [ ${#failed[@]} -gt 0 ]; then
  echo "run_control_tb: ${#failed[@]} failed: ${failed[*]}"
  exit 1
fi
echo "run_control_tb: done"
