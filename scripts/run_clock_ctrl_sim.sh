#!/usr/bin/env bash
set -euo pipefail

cells="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
build="${BUILD_DIR:-build/clock_ctrl_sim}"
seed="${SEED:-1}"

mkdir -p "$build"

# registers start from random values rather than zero
verilator --binary --timing -j 4 \
  -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module clock_ctrl_tb \
  -Mdir "$build/obj" \
  "$cells/primitives.v" \
  "$cells/sky130_fd_sc_hd.v" \
  rtl/sync_2ff.sv \
  rtl/clock_gate.sv \
  rtl/clock_ctrl.sv \
  tb/clock_ctrl_tb.sv \
  > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; exit 1; }

"$build/obj/Vclock_ctrl_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" | tee "$build/sweep.log"
grep -qx 'clock_ctrl sweep PASSED' "$build/sweep.log"
