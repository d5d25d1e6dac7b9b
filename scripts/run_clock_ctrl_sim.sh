#!/usr/bin/env bash
set -euo pipefail

cells="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
build="${BUILD_DIR:-build/clock_ctrl_sim}"

mkdir -p "$build"

verilator --binary --timing -j 4 \
  -Wno-fatal -Wno-lint -Wno-style \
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

"$build/obj/Vclock_ctrl_tb"
