SAR_CONFIG_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
export SAR_ROOT ?= $(realpath $(SAR_CONFIG_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = sicuani_sar
export DESIGN_NICKNAME = sicuani_sar

# top rtl without the lane, which is a hard macro
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(SAR_ROOT)/rtl/sar_pkg.sv \
  $(filter-out $(SAR_ROOT)/rtl/sar_pkg.sv $(wildcard $(SAR_ROOT)/rtl/sar_lane*.sv) $(SAR_ROOT)/rtl/sar_tx_clock_mux.sv, \
    $(sort $(wildcard $(SAR_ROOT)/rtl/*.sv))) \
  $(SAR_LANE_STUB) $(SAR_EXTRA_RTL)
export SYNTH_BLACKBOXES = sar_lane
export SDC_FILE = $(SAR_ROOT)/sdc/sicuani_sar/func_50G.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# macros
export SAR_RAMS = fakeram7_64x256 fakeram7_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach ram,$(SAR_RAMS),$(PLATFORM_DIR)/lef/$(ram).lef) $(SAR_LANE_LEF)
export ADDITIONAL_LIBS = $(foreach ram,$(SAR_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# mapping at the slow corner, flops and clock buffers in lvt
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
