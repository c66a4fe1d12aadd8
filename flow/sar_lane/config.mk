export DESIGN_NAME = sar_lane
export DESIGN_NICKNAME = sar_lane
export PLATFORM = asap7

export VERILOG_FILES = rtl/sar_pkg.sv \
                       rtl/sar_lane.sv \
                       $(filter-out rtl/sar_lane.sv,$(sort $(wildcard rtl/sar_lane_*.sv))) \
                       rtl/sar_tx_clock_mux.sv \
                       rtl/sar_sync.sv \
                       rtl/sar_reset_sync.sv
export SDC_FILE = sdc/sar_lane/func_50G.sdc
export SYNTH_HDL_FRONTEND = slang

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
# The core is fixed at the size that the RTL at its freeze gave at 58% utilization and a 74 to 77
# aspect, so that the top's row of lanes keeps its width. Later RTL changes move the utilization
# instead, which the floorplan check holds near 58%.
export CORE_SIZE = 74.358 77.490
export CORE_UTILIZATION = 58
export CORE_ASPECT = 74 77
export CORE_MARGIN = 1.08
export EDGE_KEEPOUT = 1.08

# pins and routing
export PIN_LAYER = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SUPPLY_PIN_LAYER = M6

# taps
export TAP_DISTANCE = 25

# scan
export SCAN_MAX_FLOPS = 250
export SCAN_EXCLUDE = *reset_sync* *tx_clock_mux*
export SCAN_SYNC_FIRST = *.stage1* *_sync.gray*

# placement
export PLACE_DENSITY = 0.66
