#!/bin/bash
# Builds and runs the ring smoke test from a random start, for a few seeds
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/ring/unit
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -j 4 \
  --x-assign unique --x-initial unique -Wno-fatal \
  --top-module ring_tb -Mdir "$out/obj" \
  "$root/rtl/rxp_pkg.sv" \
  "$root/rtl/rxp_sync.sv" \
  "$root/rtl/rxp_reset_sync.sv" \
  "$root/model/ICGx4_ASAP7_75t_R.sv" \
  "$root/rtl/rxp_clock_gate.sv" \
  "$root/rtl/rxp_clock_control.sv" \
  "$root/rtl/rxp_ring_node.sv" \
  "$root/rtl/rxp_counters.sv" \
  "$root/rtl/rxp_registers.sv" \
  "$root/tests/unit/ring/ring_tb.sv" > "$out/build.log" 2>&1

status=0
for seed in 1 2 3; do
  "$out/obj/Vring_tb" +verilator+rand+reset+2 +verilator+seed+$seed | tee "$out/run_$seed.log"
  grep -q " 0 failed" "$out/run_$seed.log" || status=1
done
exit $status
