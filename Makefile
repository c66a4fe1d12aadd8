SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci bench bench-lane bench-top early early-lane early-top depths model signoff handoff images clean

all: sar_lane-place sicuani_sar-place

include flow/sar_lane.mk
include flow/sicuani_sar.mk
include model/model.mk
include tb/four_state/four_state.mk
include tb/netlist/netlist.mk
include scripts/checks.mk

SIGNOFF_CHECKS := lock,design,bench,mutants,coverage

# the top places the lanes by their abstract
sicuani_sar-floorplan: sar_lane-abstract sar_lane-views

# testbench, design files, mutants and coverage at both levels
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

ci: bench early sar_lane-check-floorplan sar_lane-check-floorplan-fails sicuani_sar-check-floorplan \
  sicuani_sar-check-floorplan-fails

# hand-off views of both levels from the routed databases, each read back once
# A level's folder holds its GDS, LEF, Liberty at SS and FF by mode, netlist, SPEF by corner, SDC by
# mode and pin order, and checks.txt with what the read-back checks printed.
HANDOFF := build/handoff
HANDOFF_MODES := func_50G func_25G scan_shift
HANDOFF_CORNERS := SS FF
HANDOFF_STA := sta -no_init -no_splash -exit
.PHONY: sar_lane-handoff sicuani_sar-handoff handoff-check-fails
handoff: sar_lane-handoff sicuani_sar-handoff

define HANDOFF_NOTES
Both SPEF files of a level come from one extraction with the platform's rules, which hold a single
set of resistances and capacitances, so the SS and FF files are the same. The sign-off command
extracts once for every corner as well.

Each Liberty view was written by write_timing_model in a session with one corner loaded, from the
mode's constraints without a driving cell. The views hold no on-chip variation derate, because
write_timing_model sets the derates aside, and each output has one clock-to-output table, from the
late arrival. The clock edge at each clock pin is taken as ideal, so the transition that the chip's
tree gives a pin adds to its clock-to-output arcs. The functional views of the top keep arcs from
the receive clocks to scan_out ports that its functional constraints declare false. The SDC files
were written by the timer from each mode's constraints at SS, as read for the views.

The top's LEF gives its bounding box as SIZE and its L as OVERLAP shapes, so the chip's technology
LEF must define a layer of type OVERLAP. Without one, OpenROAD reads the LEF with one warning
(ODB-0176) and takes the block as its bounding box, with every pin and obstruction.

checks.txt gives what the read-back checks printed.
endef
export HANDOFF_NOTES

# handoff_files,level,build folder,lef,Liberty folder,constraints folder
define handoff_files
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(3) $(HANDOFF)/$(1)/$(1).lef
	cp $(2)/final.v $(HANDOFF)/$(1)/$(1).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(2)/final.spef $(HANDOFF)/$(1)/$(1)_$(corner).spef &&) true
	$(foreach mode,$(HANDOFF_MODES),cp $(5)/$(1)_$(mode)_SS.sdc $(HANDOFF)/$(1)/$(1)_$(mode).sdc && \
	  $(foreach corner,$(HANDOFF_CORNERS),cp $(4)/$(1)_$(mode)_$(corner).lib $(HANDOFF)/$(1)/ &&)) true
	PIN_ORDER_DB=$(2)/final.odb PIN_ORDER_FILE=$(HANDOFF)/$(1)/$(1)_pins.csv \
	  openroad -exit -no_init -no_splash flow/common/pin_order.tcl > $(2)/pin_order.log
	echo "$$HANDOFF_NOTES" > $(HANDOFF)/$(1)/notes.txt
endef

# handoff_checks,level,build folder,supply layer and the layer that feeds it,figures folder
# Every check runs, and the target fails after them if one of them failed.
define handoff_checks
	status=0; \
	tclsh scripts/handoff_check_lef.tcl $(HANDOFF)/$(1)/$(1).lef $(2)/final.def $(3) > $(HANDOFF)/$(1)/checks.txt || status=1; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  HANDOFF_CELL=$(1) HANDOFF_LIBERTY=$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).lib HANDOFF_FIGURES=$(4)/$(1)_$(mode)_$(corner).figures \
	    $(HANDOFF_STA) scripts/handoff_check_liberty.tcl >> $(HANDOFF)/$(1)/checks.txt 2>&1 || status=1;)) \
	cat $(HANDOFF)/$(1)/checks.txt; \
	exit $$status
endef

# the lane's views are built for the top's flow, so its constraints and port figures come from
# sessions of their own
LANE_HANDOFF_WORK := build/sar_lane/handoff
sar_lane-handoff: sar_lane-gds sar_lane-abstract sar_lane-views
	mkdir -p $(LANE_HANDOFF_WORK)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  LANE_BUILD=build/sar_lane LANE_CONFIG=flow/sar_lane/config.mk LANE_MODE=$(mode) LANE_CORNER=$(corner) \
	    HANDOFF_WORK=$(LANE_HANDOFF_WORK) openroad -exit -no_init -no_splash -threads 4 scripts/handoff_lane_timing.tcl \
	    > $(LANE_HANDOFF_WORK)/timing_$(mode)_$(corner).log 2>&1 &&)) true
	$(call handoff_files,sar_lane,build/sar_lane,build/sar_lane/sar_lane.lef,build/sar_lane,$(LANE_HANDOFF_WORK))
	$(call handoff_checks,sar_lane,build/sar_lane,M6 M7,$(LANE_HANDOFF_WORK))

sicuani_sar-handoff: sicuani_sar-gds sicuani_sar-views
	$(call handoff_files,sicuani_sar,build/sicuani_sar,build/sicuani_sar/views/sicuani_sar.lef,build/sicuani_sar/views,build/sicuani_sar/views)
	$(call handoff_checks,sicuani_sar,build/sicuani_sar,M7 M8,build/sicuani_sar/views)

# each read-back check must fail on a copy with a moved pin, clk_core behind an obstruction that
# reaches into the notch, a missing obstruction, a missing pin, a scaled clock-to-output arc and an
# empty figures file
HANDOFF_BAD := build/handoff/bad
handoff-check-fails: handoff
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	awk '/^  PIN /{pin=$$2} pin=="clk_core" && $$1=="RECT" && !done {$$2+=0.5; $$4+=0.5; done=1} {print}' \
	  $(HANDOFF)/sicuani_sar/sicuani_sar.lef > $(HANDOFF_BAD)/moved_pin.lef
	! tclsh scripts/handoff_check_lef.tcl $(HANDOFF_BAD)/moved_pin.lef build/sicuani_sar/final.def M7 M8
	awk '/^  PIN /{pin=$$2} pin=="clk_core" && $$1=="RECT" {box=$$2 " " $$3 " " $$4+1 " " $$5} \
	    /^  OBS/{obs=1} {print} obs && $$1=="LAYER" && $$2=="M6" {print "      RECT " box " ;"}' \
	  $(HANDOFF)/sicuani_sar/sicuani_sar.lef > $(HANDOFF_BAD)/covered_clk_core.lef
	! tclsh scripts/handoff_check_lef.tcl $(HANDOFF_BAD)/covered_clk_core.lef build/sicuani_sar/final.def M7 M8 \
	  > $(HANDOFF_BAD)/covered_clk_core.txt
	grep -E '^fails: pin clk_core cannot be reached from outside the outline' $(HANDOFF_BAD)/covered_clk_core.txt
	awk '/^  OBS/{obs=1} obs && /LAYER/{skip=($$2=="M3")} !skip {print}' \
	  $(HANDOFF)/sar_lane/sar_lane.lef > $(HANDOFF_BAD)/no_m3.lef
	! tclsh scripts/handoff_check_lef.tcl $(HANDOFF_BAD)/no_m3.lef build/sar_lane/final.def M6 M7
	awk '/^  PIN /{pin=$$2} pin!="ing_valid" {print}' \
	  $(HANDOFF)/sar_lane/sar_lane.lef > $(HANDOFF_BAD)/missing_pin.lef
	! tclsh scripts/handoff_check_lef.tcl $(HANDOFF_BAD)/missing_pin.lef build/sar_lane/final.def M6 M7
	awk '/^ *(timing|pin)\(/ {inside=0} /timing_type : rising_edge/ {arcs++; inside=1} \
	    inside && arcs==1 && /values\(/ {match($$0, /"[^"]*"/); n=split(substr($$0, RSTART+1, RLENGTH-2), v, ","); \
	      s=""; for (i=1; i<=n; i++) s=s (i>1 ? "," : "") sprintf("%.5f", v[i]*1.1); \
	      $$0=substr($$0, 1, RSTART) s substr($$0, RSTART+RLENGTH-1)} {print}' \
	  $(HANDOFF)/sar_lane/sar_lane_func_50G_SS.lib > $(HANDOFF_BAD)/scaled_arc.lib
	! HANDOFF_CELL=sar_lane HANDOFF_LIBERTY=$(HANDOFF_BAD)/scaled_arc.lib HANDOFF_FIGURES=$(LANE_HANDOFF_WORK)/sar_lane_func_50G_SS.figures \
	  $(HANDOFF_STA) scripts/handoff_check_liberty.tcl
	touch $(HANDOFF_BAD)/empty.figures
	! HANDOFF_CELL=sar_lane HANDOFF_LIBERTY=$(HANDOFF)/sar_lane/sar_lane_func_50G_SS.lib HANDOFF_FIGURES=$(HANDOFF_BAD)/empty.figures \
	  $(HANDOFF_STA) scripts/handoff_check_liberty.tcl

# every level to gds, the sign-off command on each and the project's own checks
# A global route that still overflows stops the top's build, so no sign-off build routes in detail
# on one.

signoff: sar_lane-gds sar_lane-abstract sar_lane-views sicuani_sar-gds
	scripts/signoff.sh

clean:
	rm -rf build/sar_lane build/sicuani_sar build/signoff

# layout pictures of the routed levels for runs/images, metal layers only
IMAGE_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
images: sar_lane-gds sicuani_sar-gds
	IMAGE_GDS=build/sar_lane/final.gds IMAGE_LAYERS=$(IMAGE_LAYERS) IMAGE_FILE=runs/images/sar_lane_routed.png IMAGE_WIDTH=600 \
	  klayout -zz -r flow/common/image.py
	IMAGE_GDS=build/sicuani_sar/final.gds IMAGE_LAYERS=$(IMAGE_LAYERS) IMAGE_FILE=runs/images/sicuani_sar_routed.png IMAGE_WIDTH=1400 \
	  klayout -zz -r flow/common/image.py
