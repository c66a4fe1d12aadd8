FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECK_WORK ?= build/checks
CHECK_TOP_NETLIST ?= build/sicuani_sar/final.v
CHECK_LANE_NETLIST ?= build/sar_lane/final.v
CHECK_TOP_SPEF ?= build/sicuani_sar/final.spef
CHECK_LANE_SPEF ?= build/sar_lane/final.spef
CHECK_TOP_DB ?= build/sicuani_sar/final.odb
CHECK_LANE_DB ?= build/sar_lane/final.odb
CHECK_SDC_DIR ?= sdc/sicuani_sar
CHECK_LANES ?= u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7
export CHECK_WORK CHECK_TOP_NETLIST CHECK_LANE_NETLIST CHECK_TOP_SPEF CHECK_LANE_SPEF CHECK_TOP_DB CHECK_LANE_DB \
       CHECK_SDC_DIR CHECK_LANES

CHECK_FAILS := $(CHECK_WORK)/fails
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads 4

.PHONY: flat-estimate flat-timing flat-timing-fails clock-targets clock-targets-fails cell-targets cell-targets-fails drop-map \
        unit-cells scan-enable-proof scan-enable-proof-fails

# flat timing of the top with all eight lanes, every mode at both corners
flat-timing:
	scripts/run_sessions.sh flat_timing func_50G/slow func_50G/fast func_25G/slow func_25G/fast \
	  scan_shift/slow scan_shift/fast

# every scan flop's SE pin held at 1 by the scan_shift case analysis, flat, which the hold
# exception on the scan flops' D pins rests on
scan-enable-proof:
	scripts/run_sessions.sh scan_enable_proof scan_shift/slow

# clk_core and lane transmit insertion and skew, flat
clock-targets:
	scripts/run_sessions.sh clock_targets func_50G/slow func_50G/fast func_25G/slow func_25G/fast

# the same two checks, func_50G at the slow corner, on the top after its tree with placement-estimated
# parasitics and the routed lanes: a judgement of the tree and placement before routing, not a sign-off figure
flat-estimate: sicuani_sar-estimate
	CHECK_WORK=$(CHECK_WORK)/estimate CHECK_TOP_NETLIST=build/sicuani_sar/estimate/sicuani_sar.v \
	  CHECK_TOP_SPEF=build/sicuani_sar/estimate/sicuani_sar.spef scripts/run_sessions.sh flat_timing func_50G/slow; \
	  timing=$$?; \
	CHECK_WORK=$(CHECK_WORK)/estimate CHECK_TOP_NETLIST=build/sicuani_sar/estimate/sicuani_sar.v \
	  CHECK_TOP_SPEF=build/sicuani_sar/estimate/sicuani_sar.spef scripts/run_sessions.sh clock_targets func_50G/slow; \
	  clocks=$$?; \
	test $$timing = 0 && test $$clocks = 0

# SLVT share, lane utilization, cell counts and die area
cell-targets:
	$(CHECK_OPENROAD) scripts/cell_targets.tcl

# the top's cells and flops by unit, from a synthesis that keeps the hierarchy
# It reads the lane's files too, because slang resolves the lane's modules even with the lane a black box.
unit-cells:
	mkdir -p $(CHECK_WORK)/unit_cells
	UNIT_CELLS_DIR=$(CHECK_WORK)/unit_cells UNIT_CELLS_DONT_USE="$(SAR_DONT_USE)" \
	  UNIT_CELLS_RTL="rtl/sar_pkg.sv $(filter-out rtl/sar_pkg.sv,$(sort $(wildcard rtl/*.sv)))" \
	  yosys -q -l $(CHECK_WORK)/unit_cells/yosys.log -c scripts/unit_cells.tcl
	cat $(CHECK_WORK)/unit_cells/unit_cells.rst

# each check must fail on a bad input, and for the reason that the input breaks

# clk_core at 800 ps
flat-timing-fails:
	rm -rf $(CHECK_FAILS)/sdc_800ps && mkdir -p $(CHECK_FAILS)/sdc_800ps
	cp $(CHECK_SDC_DIR)/*.sdc $(CHECK_FAILS)/sdc_800ps/
	sed -i 's/-name clk_core -period 1000 /-name clk_core -period 800 /' $(CHECK_FAILS)/sdc_800ps/functional.sdc
	grep -q -- '-name clk_core -period 800 ' $(CHECK_FAILS)/sdc_800ps/functional.sdc
	! CHECK_WORK=$(CHECK_FAILS)/sdc_800ps CHECK_SDC_DIR=$(CHECK_FAILS)/sdc_800ps \
	  scripts/run_sessions.sh flat_timing func_50G/slow
	grep -E '^flat_timing func_50G slow setup +clk_core +worst +-' $(CHECK_FAILS)/sdc_800ps/flat_timing/func_50G_slow.log

# 300 ps of source latency on clk_core, and a top netlist whose u_lane5 is renamed, so
# that the lane's parasitics have no instance to go to
clock-targets-fails:
	rm -rf $(CHECK_FAILS)/core_latency && mkdir -p $(CHECK_FAILS)/core_latency
	cp $(CHECK_SDC_DIR)/*.sdc $(CHECK_FAILS)/core_latency/
	echo 'set_clock_latency -source 300 [get_clocks clk_core]' >> $(CHECK_FAILS)/core_latency/func_50G.sdc
	! CHECK_WORK=$(CHECK_FAILS)/core_latency CHECK_SDC_DIR=$(CHECK_FAILS)/core_latency \
	  scripts/run_sessions.sh clock_targets func_50G/slow
	grep -E '^problem: clk_core insertion .* exceeds 600 ps' $(CHECK_FAILS)/core_latency/clock_targets/func_50G_slow.log
	rm -rf $(CHECK_FAILS)/renamed_lane && mkdir -p $(CHECK_FAILS)/renamed_lane
	sed 's/^\( *sar_lane \)u_lane5 /\1u_lane5_spare /' $(CHECK_TOP_NETLIST) > $(CHECK_FAILS)/renamed_lane/sicuani_sar.v
	grep -q 'sar_lane u_lane5_spare ' $(CHECK_FAILS)/renamed_lane/sicuani_sar.v
	! CHECK_WORK=$(CHECK_FAILS)/renamed_lane CHECK_TOP_NETLIST=$(CHECK_FAILS)/renamed_lane/sicuani_sar.v \
	  scripts/run_sessions.sh clock_targets func_50G/slow
	grep -E '^problem: lane instances in the netlist' $(CHECK_FAILS)/renamed_lane/clock_targets/func_50G_slow.log

# a top netlist whose first scan flop takes SE from its own D net
scan-enable-proof-fails:
	rm -rf $(CHECK_FAILS)/enable_from_data && mkdir -p $(CHECK_FAILS)/enable_from_data
	awk '/^ *SDFH/ && !done { held = 1 } \
	  held { statement = statement $$0 "\n"; if ($$0 !~ /;[ \t]*$$/) next; \
	    match(statement, /\.D\([^)]*\)/); data = substr(statement, RSTART + 3, RLENGTH - 4); \
	    match(statement, /\.SE\([^)]*\)/); \
	    printf "%s.SE(%s)%s", substr(statement, 1, RSTART - 1), data, substr(statement, RSTART + RLENGTH); \
	    held = 0; done = 1; next } \
	  { print }' $(CHECK_TOP_NETLIST) > $(CHECK_FAILS)/enable_from_data/sicuani_sar.v
	test "$$(diff $(CHECK_TOP_NETLIST) $(CHECK_FAILS)/enable_from_data/sicuani_sar.v | grep -c '^> *\.SE(')" = 1
	! CHECK_WORK=$(CHECK_FAILS)/enable_from_data CHECK_TOP_NETLIST=$(CHECK_FAILS)/enable_from_data/sicuani_sar.v \
	  scripts/run_sessions.sh scan_enable_proof scan_shift/slow
	grep -E '^problem: SE pin [^/ ]+/SE is X, not constant 1' $(CHECK_FAILS)/enable_from_data/scan_enable_proof/scan_shift_slow.log
	grep -E '^scan_enable_proof scan_shift slow: FAIL' $(CHECK_FAILS)/enable_from_data/scan_enable_proof/scan_shift_slow.log

# a lane database with 40% SLVT cells
cell-targets-fails:
	mkdir -p $(CHECK_FAILS)
	CHECK_SWAPPED_DB=$(CHECK_FAILS)/slvt_lane.odb $(CHECK_OPENROAD) tests/cases/swap_slvt.tcl
	! CHECK_LANE_DB=$(CHECK_FAILS)/slvt_lane.odb $(CHECK_OPENROAD) scripts/cell_targets.tcl \
	  > $(CHECK_FAILS)/slvt_lane.log 2>&1
	cat $(CHECK_FAILS)/slvt_lane.log
	grep -E '^problem: SLVT is [0-9.]+% of the cells of sar_lane' $(CHECK_FAILS)/slvt_lane.log

# static drop map of the top from the sign-off run's ir output
DROP_MAP_CSV ?= build/signoff/sicuani_sar/ir/VDD.voltage.csv
DROP_MAP_IMAGE ?= runs/images/sicuani_sar_ir_vdd.png
DROP_MAP_TITLE ?= VDD static drop
drop-map:
	mkdir -p $(CHECK_WORK)/drop_map
	echo 'read_db $(CHECK_TOP_DB); foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] isBlock]} { set box [$$inst getBBox]; puts "MACRO [$$inst getName] [expr {[$$box xMin] / 1000.0}] [expr {[$$box yMin] / 1000.0}] [expr {[$$box xMax] / 1000.0}] [expr {[$$box yMax] / 1000.0}]" } }' | \
	  $(CHECK_OPENROAD) | sed -n 's/^MACRO //p' > $(CHECK_WORK)/drop_map/macros.txt
	test -s $(CHECK_WORK)/drop_map/macros.txt
	$(PYTHON_EXE) scripts/drop_map.py $(DROP_MAP_CSV) 0.7 70 $(CHECK_WORK)/drop_map/macros.txt $(DROP_MAP_IMAGE) "$(DROP_MAP_TITLE)"
