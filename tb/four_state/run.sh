#!/bin/sh
# usage: tb/four_state/run.sh [--broken] [--netlist TOP_NETLIST LANE_NETLIST] BUILD_DIR

set -u

usage() {
  echo "usage: $0 [--broken] [--netlist TOP_NETLIST LANE_NETLIST] BUILD_DIR" >&2
  exit 2
}

broken=0
top_netlist=""
lane_netlist=""
while [ $# -gt 1 ]; do
  case "$1" in
    --broken)
      broken=1
      shift
      ;;
    --netlist)
      [ $# -ge 4 ] || usage
      top_netlist=$2
      lane_netlist=$3
      shift 3
      ;;
    *)
      usage
      ;;
  esac
done
[ $# -eq 1 ] || usage

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
libs=$flow_home/platforms/asap7/lib/NLDM

# a check that cannot run exits with 2, which --broken never takes for a catch
cannot_run() {
  echo "four-state: cannot run: $*" >&2
  exit 2
}

for tool in yosys iverilog vvp python3 gawk timeout; do
  command -v $tool >/dev/null 2>&1 || cannot_run "$tool is not on PATH"
done
[ -d "$cells" ] || cannot_run "no ASAP7 cell models in $cells"

rm -rf "$build"
mkdir -p "$build" || cannot_run "cannot create $build"

cell_models=$(ls "$cells"/asap7sc7p5t_*_RVT_*.v)
srams="$root/rtl/models/fakeram7_128x64.sv $root/rtl/models/fakeram7_64x256.sv $root/rtl/models/fakeram_256x64.sv"

if [ -z "$top_netlist" ]; then
  mkdir -p "$build/rtl"

  # rtl copy, with the broken input made here
  sources=$(cd "$root" && python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))') \
    || cannot_run "cannot read design.json"
  for file in $sources; do
    cp "$root/$file" "$build/rtl/" || cannot_run "cannot copy $file"
  done

  # the broken copy loses the reset of the owed-credit counter, so fab_egrP_credit stays unknown
  if [ $broken -eq 1 ]; then
    sed -i "/^ *owed <= '0;$/d" "$build/rtl/sar_egr_credit.sv"
    if cmp -s "$root/rtl/sar_egr_credit.sv" "$build/rtl/sar_egr_credit.sv"; then
      cannot_run "the owed-credit reset was not found in sar_egr_credit.sv"
    fi
  fi

  # Icarus cannot read the RTL's SystemVerilog, so Yosys writes it out as plain Verilog with the
  # processes kept as always blocks and the hierarchy kept. Library cells stay as instances and
  # take their models from the platform.
  rtl_files=""
  for file in $sources; do
    rtl_files="$rtl_files $build/rtl/$(basename "$file")"
  done

  timeout 120 yosys -q -l "$build/yosys.log" -p "
    read_liberty -lib $libs/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
    read_liberty -lib $libs/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
    read_liberty -lib $libs/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
    read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    read_slang --keep-hierarchy $rtl_files $srams --top sicuani_sar
    hierarchy -top sicuani_sar
    proc
    bwmuxmap
    opt_clean
    write_verilog -noattr $build/sicuani_sar.v
  " >/dev/null 2>&1 || cannot_run "yosys failed, see $build/yosys.log"

  design="$build/sicuani_sar.v $cell_models"
  defines=""
  limit=120
else
  [ -r "$top_netlist" ] || cannot_run "top netlist $top_netlist is missing"
  [ -r "$lane_netlist" ] || cannot_run "lane netlist $lane_netlist is missing"

  # the platform models cover RVT only, so the LVT and SLVT cells take copies of them under their own names
  for vt in L SL; do
    for file in $cell_models; do
      sed -e '/^primitive/,/^endprimitive/d' -e "s/^\(module [A-Za-z0-9_]*_ASAP7_75t_\)R /\1$vt /" "$file"
    done > "$build/cells_$vt.v"
  done

  # Flops that synthesis made from registers without a reset (names ending in $_DFF_P_ or $_DFFE_PP_,
  # for example) hold two-state values, random at the start and for an unknown input. Their gates would
  # otherwise spread unknowns that the logic does not: the ingress writer's hec gates pass hec_sum on at
  # word 0 although the result does not depend on it. Flops with a reset, the transmit clock mux flops and
  # the SRAM contents start unknown.
  sed -E 's/^( *)(SDFHx1_ASAP7_75t_[A-Z]+) (\\\S+\$_DFFE?_[PN]{1,2}_ )/\1\2_two_state \3/' "$lane_netlist" > "$build/sar_lane.v"
  sed -E 's/^( *)(SDFHx1_ASAP7_75t_[A-Z]+) (\\\S+\$_DFFE?_[PN]{1,2}_ )/\1\2_two_state \3/' "$top_netlist" > "$build/sicuani_sar.v"
  unreset=$(grep -ch '_two_state ' "$build/sar_lane.v" "$build/sicuani_sar.v" | paste -sd ' ')
  others=$(grep -hE '^ *[A-Za-z0-9_]+ +\\\S+\$_DFFE?_[PN]{1,2}_ ' "$build/sar_lane.v" "$build/sicuani_sar.v" | grep -vc '_two_state ')
  [ "$others" -eq 0 ] || cannot_run "$others flops without a reset are not SDFHx1 and have no two-state model"
  echo "four-state: two-state flops without a reset, lane and top: $unreset"

  for vt in R L SL; do
    cat <<EOF
module SDFHx1_ASAP7_75t_${vt}_two_state (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  reg next;

  initial QN = \$random;

  always @(posedge CLK) begin
    next = ~(SE ? SI : D);
    QN <= (next === 1'b0 || next === 1'b1) ? next : \$random;
  end

endmodule
EOF
  done > "$build/cells_two_state.v"

  # the broken copy feeds the low flop of lane 0's owed-credit counter from its own output, so that it
  # keeps its unknown start value as it would without its reset
  if [ $broken -eq 1 ]; then
    mv "$build/sicuani_sar.v" "$build/sicuani_sar_good.v"
    gawk -v RS=';' -v ORS=';' '/u_egress\.g_lane\[0\]\.u_credit\.owed\[0\]/ && match($0, /\.QN\(([^)]+)\)/, net) {
      sub(/\.D\([^)]+\)/, ".D(" net[1] ")") } { print }' "$build/sicuani_sar_good.v" | head -c -1 > "$build/sicuani_sar.v"
    if cmp -s "$build/sicuani_sar_good.v" "$build/sicuani_sar.v"; then
      cannot_run "the owed-credit flop of lane 0 was not found in $top_netlist"
    fi
  fi

  design="$build/sicuani_sar.v $build/sar_lane.v $cell_models $build/cells_L.v $build/cells_SL.v $build/cells_two_state.v $srams"
  defines="-DNETLIST"
  limit=1800
fi

timeout $limit iverilog -g2012 $defines -o "$build/sim.vvp" -s sar_four_state_tb \
  "$root/tb/four_state/sar_four_state_tb.sv" $design \
  >"$build/iverilog.log" 2>&1 || cannot_run "iverilog failed, see $build/iverilog.log"

started=$(date +%s)
timeout $limit vvp -n "$build/sim.vvp" >"$build/sim.log" 2>&1
status=$?
grep "FOUR-STATE\|ingress cells" "$build/sim.log"
echo "four-state: simulation took $(( $(date +%s) - started )) s"
[ $status -eq 0 ] || cannot_run "vvp ended with status $status, see $build/sim.log"

last=$(grep "FOUR-STATE PASS\|FOUR-STATE FAIL" "$build/sim.log" | tail -n 1)
if [ $broken -eq 1 ]; then
  if grep -q "FOUR-STATE FAIL unknown control output" "$build/sim.log"; then
    echo "four-state: the broken input was caught"
    exit 0
  fi
  echo "four-state: the broken input was not caught" >&2
  exit 1
fi
case "$last" in
  "FOUR-STATE PASS") exit 0 ;;
  "FOUR-STATE FAIL"*) exit 1 ;;
  *) cannot_run "no verdict in $build/sim.log" ;;
esac
