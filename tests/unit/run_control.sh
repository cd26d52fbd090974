#!/usr/bin/env bash
# usage: tests/unit/run_control.sh [output folder, default build/unit]
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/unit}
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

declare -A sources
sources[update_fifo_tb]="rtl/clock_gate.sv rtl/update_fifo.sv tests/models/sg13g2_slgcp_1.v tests/unit/update_fifo_tb.sv"
sources[block_crossing_tb]="rtl/sync_2ff.sv rtl/clock_gate.sv rtl/sram_2p_256x32.sv
  rtl/sample_capture.sv rtl/block_crossing.sv tests/models/sg13g2_slgcp_1.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  tests/unit/block_crossing_tb.sv"

passed=0
failed=0
for bench in update_fifo_tb block_crossing_tb; do
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
       --top-module "$bench" -Mdir "$out/$bench" ${sources[$bench]} > "$out/$bench.build.log" 2>&1 \
     && "$out/$bench/V$bench" > "$out/$bench.log" 2>&1; then
    passed=$((passed + 1))
    echo "$bench: pass"
  else
    failed=$((failed + 1))
    echo "$bench: FAIL (see $out/$bench.log)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
