SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci bench bench-lane bench-top early early-lane early-top depths model signoff clean

all: sar_lane-place sicuani_sar-place

include flow/sar_lane.mk
include flow/sicuani_sar.mk
include model/model.mk

SIGNOFF_CHECKS := lock,design,bench,mutants

# the top places the lanes by their abstract
sicuani_sar-floorplan: sar_lane-abstract sar_lane-views

# testbench, design files and mutants at both levels
bench: bench-lane bench-top

bench-lane:
	signoff run signoff/sar_lane.toml --only $(SIGNOFF_CHECKS)

bench-top:
	signoff run signoff/sicuani_sar.toml --only $(SIGNOFF_CHECKS)

# constraints and taps before routing
early: early-lane early-top

early-lane: sar_lane-place
	signoff run signoff/sar_lane.toml --early build/sar_lane/3_3_place_dp.odb

early-top: sicuani_sar-synth
	signoff run signoff/sicuani_sar.toml --early build/sicuani_sar/synth.v

# throughput at three fifo depths
depths:
	tb/run_depths.sh

ci: bench early sar_lane-check-floorplan sar_lane-check-floorplan-fails

clean:
	rm -rf build/sar_lane build/sicuani_sar build/signoff
