#!/bin/sh
set -u
cd "$(dirname "$0")/.."

rtl="rtl/sar_pkg.sv $(ls rtl/*.sv rtl/models/*.sv | grep -v '^rtl/sar_pkg.sv$')"
cells=""
for library in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
  cells="$cells -v $library"
done
bench="tb/sar_tb_pkg.sv tb/sar_ref_model.sv tb/sar_tb_pcs_source.sv tb/sar_tb_pcs_sink.sv
  tb/sar_tb_fabric.sv tb/sar_tb_ahb_master.sv tb/sicuani_sar_tb.sv"

status=0
for depth in 8 16 24; do
  work=build/depths/$depth
  mkdir -p "$work"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 \
      --top-module sicuani_sar_tb -DSAR_LANE_FIFO_DEPTH=$depth \
      --Mdir "$work/obj" -o sim $rtl $cells $bench > "$work/build.log" 2>&1; then
    echo "depth $depth: build failed, see $work/build.log"
    status=1
    continue
  fi

  for test in workload ppm bursts; do
    "$work/obj/sim" +test=$test +period_ns=1.0 > "$work/$test.log" 2>&1
    if grep -q "BENCH FAIL" "$work/$test.log" || ! grep -q "^BENCH PASS$" "$work/$test.log"; then
      echo "depth $depth: $test FAIL"
      status=1
    else
      echo "depth $depth: $test PASS $(grep '^FIGURE' "$work/$test.log" | tr '\n' ' ')"
    fi
  done
done
exit $status
