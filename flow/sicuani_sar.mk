SAR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SAR_BUILD := $(SAR_ROOT)/build/sicuani_sar
SAR_FLOW := $(SAR_ROOT)/flow/sicuani_sar
SAR_SDC := $(SAR_ROOT)/sdc/sicuani_sar

# lane abstract and timing view from the lane flow
SAR_LANE_LEF ?= $(SAR_ROOT)/build/sar_lane/sar_lane.lef
SAR_LANE_LIB ?= $(SAR_ROOT)/build/sar_lane/sar_lane_func_50G_SS.lib
SAR_LANE_STUB ?= $(SAR_BUILD)/sar_lane_stub.sv
export SAR_BUILD SAR_LANE_LEF SAR_LANE_LIB

SAR_RTL := $(SAR_ROOT)/rtl/sar_pkg.sv \
  $(filter-out $(SAR_ROOT)/rtl/sar_pkg.sv $(wildcard $(SAR_ROOT)/rtl/sar_lane*.sv) $(SAR_ROOT)/rtl/sar_tx_clock_mux.sv, \
    $(sort $(wildcard $(SAR_ROOT)/rtl/*.sv)))
SAR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SAR_OPENROAD := openroad -no_init -no_splash -threads 4 -exit

# a stage reruns when the hash of its command and input files changes, not on dates
define sar_stage
	@mkdir -p $(SAR_BUILD)/logs
	@hash=$$( { echo '$(3)'; cat $(2); } | sha256sum | cut -c1-32 ); \
	if [ -f $(SAR_BUILD)/$(1) ] && [ "$$hash" = "$$(cat $(SAR_BUILD)/$(1).hash 2>/dev/null)" ]; then \
	  echo "sicuani_sar: $(1) is up to date"; \
	else \
	  rm -f $(SAR_BUILD)/$(1).hash; \
	  echo "sicuani_sar: making $(1)"; \
	  $(3) && echo "$$hash" > $(SAR_BUILD)/$(1).hash; \
	fi
endef

# lane black box, its ports from the lane rtl
SAR_CELL_LIBS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*))
SAR_STUB_RTL := $(SAR_ROOT)/rtl/sar_pkg.sv $(filter-out %/sar_pkg.sv %/sicuani_sar.sv,$(sort $(wildcard $(SAR_ROOT)/rtl/*.sv)))

.PHONY: sicuani_sar-stub
sicuani_sar-stub:
	$(call sar_stage,sar_lane_stub.sv,$(SAR_STUB_RTL), \
	  yosys -q -p "read_liberty -lib $(SAR_CELL_LIBS); read_slang $(SAR_STUB_RTL) --top sar_lane; \
	    blackbox sar_lane; delete =*_ASAP7_75t_*; write_verilog -blackboxes $(SAR_BUILD)/sar_lane_stub.sv")

# synthesis
SAR_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SAR_FLOW)/config.mk WORK_HOME=$(SAR_BUILD)/orfs NUM_CORES=4 \
  SAR_LANE_STUB=$(SAR_LANE_STUB) SAR_LANE_LEF=$(SAR_LANE_LEF) DONT_USE_CELLS="$(SAR_DONT_USE)"
SAR_SYNTH_RESULT := $(SAR_BUILD)/orfs/results/asap7/sicuani_sar/base/1_2_yosys.v

.PHONY: sicuani_sar-synth sicuani_sar-floorplan sicuani_sar-place
sicuani_sar-synth: sicuani_sar-stub
	$(call sar_stage,synth.v,$(SAR_RTL) $(SAR_LANE_STUB) $(SAR_FLOW)/config.mk $(SAR_SDC)/*.sdc, \
	  $(SAR_ORFS) clean_synth >/dev/null && $(SAR_ORFS) $(SAR_SYNTH_RESULT) && cp $(SAR_SYNTH_RESULT) $(SAR_BUILD)/synth.v)

# floorplan stages
SAR_VIEWS := $(SAR_LANE_LEF) $(SAR_LANE_LIB) $(subst _SS.lib,_FF.lib,$(SAR_LANE_LIB)) $(SAR_FLOW)/setup.tcl $(SAR_SDC)/*.sdc
define sar_openroad_stage
	$(call sar_stage,$(1).odb,$(SAR_BUILD)/$(2) $(SAR_FLOW)/$(1).tcl $(SAR_VIEWS), \
	  $(SAR_OPENROAD) $(SAR_FLOW)/$(1).tcl > $(SAR_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(SAR_BUILD)/logs/$(1).log; false; })
endef

sicuani_sar-floorplan: sicuani_sar-synth
	$(call sar_openroad_stage,2_1_floorplan,synth.v)
	$(call sar_openroad_stage,2_2_macros,2_1_floorplan.odb)
	$(call sar_openroad_stage,2_3_pins,2_2_macros.odb)
	$(call sar_openroad_stage,2_4_taps,2_3_pins.odb)
	$(call sar_openroad_stage,2_5_pdn,2_4_taps.odb)
	$(call sar_openroad_stage,2_6_scan_swap,2_5_pdn.odb)

# the floorplan, macro and pin stages once more for the floorplan check, in a folder of their own,
# on an abstract of the placed lane and without the lane's Liberty, so that CI needs no routed lane
# Routing leaves the lane's outline and pins as placed, and none of the three stages times a path.
SAR_CHECK_BUILD := $(SAR_ROOT)/build/checks/sicuani_sar_floorplan
SAR_CHECK_OPENROAD := SAR_BUILD=$(SAR_CHECK_BUILD) SAR_LANE_LEF=$(SAR_CHECK_BUILD)/sar_lane.lef SAR_LANE_LIB= $(SAR_OPENROAD)
SAR_CHECK_DB := $(SAR_CHECK_BUILD)/2_3_pins.odb

.PHONY: sicuani_sar-floorplan-for-check sicuani_sar-check-floorplan sicuani_sar-check-floorplan-fails
sicuani_sar-floorplan-for-check: sar_lane-place sicuani_sar-synth
	rm -rf $(SAR_CHECK_BUILD)
	mkdir -p $(SAR_CHECK_BUILD)
	ln -s $(SAR_ROOT)/build/sar_lane/3_3_place_dp.odb $(SAR_CHECK_BUILD)/3_3_place_dp.odb
	ln -s $(SAR_BUILD)/synth.v $(SAR_CHECK_BUILD)/synth.v
	LANE_BUILD=$(SAR_CHECK_BUILD) LANE_VIEW_STAGE=3_3_place_dp $(SAR_OPENROAD) $(SAR_ROOT)/flow/sar_lane/abstract.tcl \
	  > $(SAR_CHECK_BUILD)/abstract.log 2>&1
	$(foreach stage,2_1_floorplan 2_2_macros 2_3_pins,$(SAR_CHECK_OPENROAD) $(SAR_FLOW)/$(stage).tcl \
	  > $(SAR_CHECK_BUILD)/$(stage).log 2>&1 || { tail -20 $(SAR_CHECK_BUILD)/$(stage).log; false; } &&) true

sicuani_sar-check-floorplan: sicuani_sar-floorplan-for-check
	FLOORPLAN_DB=$(SAR_CHECK_DB) $(SAR_OPENROAD) $(SAR_ROOT)/scripts/check_floorplan.tcl

# the check must fail on a floorplan with lane 3's egress buffer turned to R0, one with clk_core
# moved onto the south edge and one without port 1's last credit pin
sicuani_sar-check-floorplan-fails: sicuani_sar-floorplan-for-check
	FLOORPLAN_DB=$(SAR_CHECK_DB) FLOORPLAN_MACRO='g_buf[3].u_egr_buf.u_ram' FLOORPLAN_BAD_DB=$(SAR_CHECK_BUILD)/flipped_macro.odb \
	  $(SAR_OPENROAD) $(SAR_ROOT)/tests/cases/flip_macro.tcl > $(SAR_CHECK_BUILD)/flip_macro.log 2>&1
	! FLOORPLAN_DB=$(SAR_CHECK_BUILD)/flipped_macro.odb $(SAR_OPENROAD) $(SAR_ROOT)/scripts/check_floorplan.tcl \
	  > $(SAR_CHECK_BUILD)/flipped_macro.log 2>&1
	grep -E '^MISS macro g_buf\[3\]\.u_egr_buf\.u_ram is placed R0, the floorplan needs MY' $(SAR_CHECK_BUILD)/flipped_macro.log
	FLOORPLAN_DB=$(SAR_CHECK_DB) FLOORPLAN_PIN=clk_core FLOORPLAN_BAD_DB=$(SAR_CHECK_BUILD)/moved_pin.odb \
	  $(SAR_OPENROAD) $(SAR_ROOT)/tests/cases/move_pin.tcl > $(SAR_CHECK_BUILD)/move_pin.log 2>&1
	! FLOORPLAN_DB=$(SAR_CHECK_BUILD)/moved_pin.odb $(SAR_OPENROAD) $(SAR_ROOT)/scripts/check_floorplan.tcl \
	  > $(SAR_CHECK_BUILD)/moved_pin.log 2>&1
	grep -E '^MISS pin clk_core is on the south edge, the floorplan puts core_clock on the notch_west edge' $(SAR_CHECK_BUILD)/moved_pin.log
	FLOORPLAN_DB=$(SAR_CHECK_DB) FLOORPLAN_PIN='fab_egr1_credit[3]' FLOORPLAN_BAD_DB=$(SAR_CHECK_BUILD)/removed_pin.odb \
	  $(SAR_OPENROAD) $(SAR_ROOT)/tests/cases/remove_pin.tcl > $(SAR_CHECK_BUILD)/remove_pin.log 2>&1
	! FLOORPLAN_DB=$(SAR_CHECK_BUILD)/removed_pin.odb $(SAR_OPENROAD) $(SAR_ROOT)/scripts/check_floorplan.tcl \
	  > $(SAR_CHECK_BUILD)/removed_pin.log 2>&1
	grep -E '^MISS port1 has 648 pins, the floorplan has 649' $(SAR_CHECK_BUILD)/removed_pin.log

sicuani_sar-place: sicuani_sar-floorplan
	$(call sar_openroad_stage,3_1_global_place,2_6_scan_swap.odb)
	$(call sar_openroad_stage,3_2_scan_stitch,3_1_global_place.odb)
	$(call sar_openroad_stage,3_3_detail_place,3_2_scan_stitch.odb)
	$(foreach mode,func_50G func_25G scan_shift,$(call sar_report,$(mode)))

# slack by clock, cells and utilization after placement, one report a mode
define sar_report
	@mkdir -p $(SAR_BUILD)/reports
	$(call sar_stage,reports/place_$(1).txt,$(SAR_BUILD)/3_3_detail_place.odb $(SAR_FLOW)/report.tcl $(SAR_VIEWS), \
	  SAR_MODE=$(1) $(SAR_OPENROAD) $(SAR_FLOW)/report.tcl > $(SAR_BUILD)/logs/report_$(1).log 2>&1)

endef

# clock trees, routing and the final database
# SAR_GRT_ALLOW_CONGESTION=1 lets detailed routing start on a global route that still overflows
SAR_GRT_ALLOW_CONGESTION ?= 0
SAR_ROUTE_THREADS ?= 8
export SAR_ROUTE_THREADS
.PHONY: sicuani_sar-cts sicuani_sar-route sicuani_sar-final sicuani_sar-gds
# shift hold is repaired against the lanes' scan_shift views, which the ECO's scan_shift pass reads too
sicuani_sar-cts: sicuani_sar-place
	$(call sar_openroad_stage,4_1_cts,3_3_detail_place.odb)
	$(call sar_stage,4_2_scan_hold.odb,$(SAR_BUILD)/4_1_cts.odb $(SAR_FLOW)/4_2_scan_hold.tcl $(SAR_VIEWS) \
	    $(subst func_50G,scan_shift,$(SAR_LANE_LIB) $(subst _SS.lib,_FF.lib,$(SAR_LANE_LIB))), \
	  SAR_LANE_LIB=$(subst func_50G,scan_shift,$(SAR_LANE_LIB)) $(SAR_OPENROAD) $(SAR_FLOW)/4_2_scan_hold.tcl \
	    > $(SAR_BUILD)/logs/4_2_scan_hold.log 2>&1 || { tail -20 $(SAR_BUILD)/logs/4_2_scan_hold.log; false; })

sicuani_sar-route: sicuani_sar-cts
	$(call sar_stage,5_1_global_route.odb,$(SAR_BUILD)/4_2_scan_hold.odb $(SAR_FLOW)/5_1_global_route.tcl $(SAR_VIEWS), \
	  SAR_GRT_ALLOW_CONGESTION=$(SAR_GRT_ALLOW_CONGESTION) $(SAR_OPENROAD) $(SAR_FLOW)/5_1_global_route.tcl \
	    > $(SAR_BUILD)/logs/5_1_global_route.log 2>&1 || { tail -20 $(SAR_BUILD)/logs/5_1_global_route.log; false; })
	$(call sar_openroad_stage,5_2_detail_route,5_1_global_route.odb)
	$(call sar_openroad_stage,5_3_detail_route_repair,5_2_detail_route.odb)

# loads that the ECO rounds leave over the slew limit, on buffers halfway along their nets
.PHONY: sicuani_sar-slew
sicuani_sar-slew: sicuani_sar-eco
	$(call sar_stage,5_5_slew.odb,$(SAR_BUILD)/$(SAR_ECO_LAST).odb $(SAR_BUILD)/$(SAR_ECO_LAST).guide $(SAR_FLOW)/5_5_slew.tcl \
	    $(SAR_FLOW)/5_4_eco.tcl $(SAR_FLOW)/extract.tcl $(SAR_VIEWS), \
	  SAR_SLEW_IN=$(SAR_ECO_LAST) SAR_SLEW_OUT=5_5_slew SAR_SLEW_GUIDE=$(SAR_ECO_LAST) $(SAR_OPENROAD) $(SAR_FLOW)/5_5_slew.tcl \
	    > $(SAR_BUILD)/logs/5_5_slew.log 2>&1 || { tail -20 $(SAR_BUILD)/logs/5_5_slew.log; false; })

sicuani_sar-final: sicuani_sar-slew
	$(call sar_stage,6_final.odb,$(SAR_BUILD)/5_5_slew.odb $(SAR_FLOW)/6_final.tcl $(SAR_VIEWS), \
	  SAR_FINAL_IN=5_5_slew $(SAR_OPENROAD) $(SAR_FLOW)/6_final.tcl > $(SAR_BUILD)/logs/6_final.log 2>&1 \
	    || { tail -20 $(SAR_BUILD)/logs/6_final.log; false; })

# gds with the lanes' own and the platform's cell layouts; the fakerams have an abstract only
SAR_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram7_64x256 fakeram7_128x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef) \
  $(SAR_LANE_LEF)
SAR_GDS_CELLS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(SAR_ROOT)/build/sar_lane/final.gds

# streamed again only when the final database or a cell layout changes, since each stream
# writes new time stamps
sicuani_sar-gds: sicuani_sar-final sar_lane-gds
	$(call sar_stage,final.gds,$(SAR_BUILD)/final.odb $(SAR_LEFS) $(SAR_GDS_CELLS), \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(SAR_BUILD)/klayout.lyt --lef-files $(SAR_LEFS) --reference-dir $(SAR_BUILD) && \
	  GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=sicuani_sar -rd in_def=$(SAR_BUILD)/final.def \
	    -rd in_files="$(SAR_GDS_CELLS)" -rd seal_file="" -rd out_file=$(SAR_BUILD)/final.gds \
	    -rd tech_file=$(SAR_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(SAR_BUILD)/logs/gds.log 2>&1 || { tail $(SAR_BUILD)/logs/gds.log; false; })

# timing views and abstract of the routed top, one mode and corner a session
# Each session also writes the mode's constraints as the timer read them and the port figures that
# the hand-off check compares the view with.
.PHONY: sicuani_sar-views
sicuani_sar-views: sicuani_sar-final
	@mkdir -p $(SAR_BUILD)/views
	$(foreach mode,func_50G func_25G scan_shift,$(foreach corner,SS FF,$(call sar_view,$(mode),$(corner))))
	$(call sar_stage,views/sicuani_sar.lef,$(SAR_BUILD)/final.odb $(SAR_ROOT)/flow/sicuani_sar/block_lef.tcl, \
	  BLOCK_LEF_DB=$(SAR_BUILD)/final.odb BLOCK_LEF_FILE=$(SAR_BUILD)/views/sicuani_sar.lef \
	    $(SAR_OPENROAD) $(SAR_ROOT)/flow/sicuani_sar/block_lef.tcl > $(SAR_BUILD)/logs/abstract.log 2>&1)

define sar_view
	$(call sar_stage,views/sicuani_sar_$(1)_$(2).lib,$(SAR_BUILD)/final.odb $(SAR_BUILD)/final.spef $(SAR_FLOW)/views.tcl \
	    $(SAR_ROOT)/scripts/handoff_port_timing.tcl $(SAR_VIEWS) $(subst func_50G,$(1),$(subst _SS.lib,_$(2).lib,$(SAR_LANE_LIB))), \
	  SAR_MODE=$(1) SAR_CORNER=$(2) $(SAR_OPENROAD) $(SAR_FLOW)/views.tcl > $(SAR_BUILD)/logs/views_$(1)_$(2).log 2>&1)

endef

# netlist and placement-estimated parasitics after the tree, for make flat-estimate
.PHONY: sicuani_sar-estimate
sicuani_sar-estimate: sicuani_sar-cts
	$(call sar_stage,estimate/sicuani_sar.spef,$(SAR_BUILD)/4_2_scan_hold.odb $(SAR_FLOW)/estimate.tcl $(SAR_VIEWS), \
	  $(SAR_OPENROAD) $(SAR_FLOW)/estimate.tcl > $(SAR_BUILD)/logs/estimate.log 2>&1 || { tail -20 $(SAR_BUILD)/logs/estimate.log; false; })

# repair passes on the routed database, one mode a session with that mode's lane views, each at
# the slow and the fast corner, and a last func_50G pass that routes the changed nets. A pass times
# the nets that an earlier pass changed by their placement estimate, which the route does not keep
# (run records, "Run top-route-21" and "Run top-route-24"), so each round starts from the routed
# database and guides of the round before, where every net has its extracted figures.
# SAR_ECO_ROUNDS gives the number of rounds (3 by default, 1 or 2 stop earlier); the slew stage
# reads the last one's database. A pass whose database meets setup, hold, slew and capacitance at
# both corners with no clock or tie edit repairs nothing, and a round that changes no net after a
# round whose route left no violation routes nothing. The rounds keep their databases' names, so
# that adding one leaves the earlier rounds' stages up to date.
SAR_ECO_ROUNDS ?= 3
SAR_ECO_LAST := $(if $(filter 1,$(SAR_ECO_ROUNDS)),5_4_eco_1,$(if $(filter 2,$(SAR_ECO_ROUNDS)),5_4_eco,5_4_eco_3))
.PHONY: sicuani_sar-eco
sicuani_sar-eco: sicuani_sar-route
	$(call sar_eco_pass,func_50G,5_3_detail_route_repair,5_4_eco_1_func_50G,0,5_1_global_route)
	$(call sar_eco_pass,func_25G,5_4_eco_1_func_50G,5_4_eco_1_func_25G,0,5_1_global_route)
	$(call sar_eco_pass,scan_shift,5_4_eco_1_func_25G,5_4_eco_1_scan_shift,0,5_1_global_route)
	$(call sar_eco_pass,func_50G,5_4_eco_1_scan_shift,5_4_eco_1,1,5_1_global_route)
ifneq ($(SAR_ECO_LAST),5_4_eco_1)
	$(call sar_eco_pass,func_50G,5_4_eco_1,5_4_eco_2_func_50G,0,5_4_eco_1)
	$(call sar_eco_pass,func_25G,5_4_eco_2_func_50G,5_4_eco_2_func_25G,0,5_4_eco_1)
	$(call sar_eco_pass,scan_shift,5_4_eco_2_func_25G,5_4_eco_2_scan_shift,0,5_4_eco_1)
	$(call sar_eco_pass,func_50G,5_4_eco_2_scan_shift,5_4_eco,1,5_4_eco_1)
endif
ifeq ($(SAR_ECO_LAST),5_4_eco_3)
	$(call sar_eco_pass,func_50G,5_4_eco,5_4_eco_3_func_50G,0,5_4_eco)
	$(call sar_eco_pass,func_25G,5_4_eco_3_func_50G,5_4_eco_3_func_25G,0,5_4_eco)
	$(call sar_eco_pass,scan_shift,5_4_eco_3_func_25G,5_4_eco_3_scan_shift,0,5_4_eco)
	$(call sar_eco_pass,func_50G,5_4_eco_3_scan_shift,5_4_eco_3,1,5_4_eco)
endif

define sar_eco_pass
	$(call sar_stage,$(3).odb,$(SAR_BUILD)/$(2).odb $(SAR_BUILD)/$(5).guide $(SAR_FLOW)/5_4_eco.tcl $(SAR_FLOW)/extract.tcl $(SAR_VIEWS) \
	    $(subst func_50G,$(1),$(SAR_LANE_LIB) $(subst _SS.lib,_FF.lib,$(SAR_LANE_LIB))), \
	  SAR_MODE=$(1) SAR_ECO_IN=$(2) SAR_ECO_OUT=$(3) SAR_ECO_ROUTE=$(4) SAR_ECO_GUIDE=$(5) SAR_LANE_LIB=$(subst func_50G,$(1),$(SAR_LANE_LIB)) \
	    $(SAR_OPENROAD) $(SAR_FLOW)/5_4_eco.tcl > $(SAR_BUILD)/logs/$(3).log 2>&1 || { tail -20 $(SAR_BUILD)/logs/$(3).log; false; })

endef

# placement estimate against extracted parasitics on a routed database (scripts/route_correlation.tcl),
# func_50G at SS; CORRELATION_DB names the database, 5_3_detail_route_repair unless given
CORRELATION_DB ?= 5_3_detail_route_repair
CORRELATION_PATHS ?= 30
.PHONY: sicuani_sar-correlation
sicuani_sar-correlation:
	@mkdir -p $(SAR_BUILD)/correlation
	SAR_EXTRACT_DB=$(SAR_BUILD)/$(CORRELATION_DB).odb SAR_EXTRACT_SPEF=$(SAR_BUILD)/correlation/$(CORRELATION_DB).spef \
	  $(SAR_OPENROAD) $(SAR_FLOW)/extract.tcl > $(SAR_BUILD)/correlation/$(CORRELATION_DB)_extract.log 2>&1
	CORRELATION_DB=$(CORRELATION_DB) CORRELATION_SPEF=$(SAR_BUILD)/correlation/$(CORRELATION_DB).spef \
	  CORRELATION_PATHS=$(CORRELATION_PATHS) $(SAR_OPENROAD) $(SAR_ROOT)/scripts/route_correlation.tcl \
	  > $(SAR_BUILD)/correlation/$(CORRELATION_DB).txt 2>&1
	grep -E '^(placement|extracted|mean|nets|estimated)' $(SAR_BUILD)/correlation/$(CORRELATION_DB).txt
