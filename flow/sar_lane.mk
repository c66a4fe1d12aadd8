LANE_BUILD := build/sar_lane
LANE_FLOW := flow/sar_lane
LANE_CONFIG := $(LANE_FLOW)/config.mk
LANE_SDC := $(wildcard sdc/sar_lane/*.sdc)
LANE_COMMON := $(LANE_CONFIG) $(wildcard flow/common/*.tcl)
LANE_RTL = rtl/sar_pkg.sv rtl/sar_lane.sv $(filter-out rtl/sar_lane.sv,$(sort $(wildcard rtl/sar_lane_*.sv))) \
           rtl/sar_tx_clock_mux.sv rtl/sar_sync.sv rtl/sar_reset_sync.sv

# the platform overwrites DONT_USE_CELLS, so it is given on the command line
# DFFHQx4 has no scan twin
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath $(LANE_CONFIG)) \
            WORK_HOME=$(abspath $(LANE_BUILD))/orfs \
            NUM_CORES=4 \
            DONT_USE_CELLS="$(LANE_DONT_USE)"
LANE_ORFS_RESULTS := $(LANE_BUILD)/orfs/results/asap7/sar_lane/base

LANE_OPENROAD = LANE_BUILD=$(LANE_BUILD) LANE_CONFIG=$(LANE_CONFIG) \
                openroad -exit -no_init -no_splash -threads 4

# stages after placement also read the clock tree, routing and fill settings
LANE_BACKEND := $(LANE_FLOW)/backend.mk
LANE_OPENROAD_BACKEND = LANE_BUILD=$(LANE_BUILD) LANE_CONFIG="$(LANE_CONFIG) $(LANE_BACKEND)" \
                        openroad -exit -no_init -no_splash -threads 8

# A stage runs again only when its command or the content of its inputs changes. Its stamp
# holds a hash of both, the previous stage's stamp among the inputs.
define lane_stage
	@mkdir -p $(LANE_BUILD)
	@hash=$$( { echo '$(3)'; cat $(2); } | sha256sum | cut -c1-16); \
	if [ -f $(LANE_BUILD)/$(1).odb ] && [ "$$(cat $(LANE_BUILD)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "sar_lane $(1): inputs unchanged"; \
	else \
	  rm -f $(LANE_BUILD)/$(1).hash; \
	  echo "sar_lane $(1)"; \
	  ( $(3) ) > $(LANE_BUILD)/$(1).log 2>&1 || { tail -20 $(LANE_BUILD)/$(1).log; exit 1; }; \
	  echo $$hash > $(LANE_BUILD)/$(1).hash; \
	fi
endef

# the same for a stage whose product is not a database, such as the GDS or the abstract: streaming
# again writes new time stamps into the GDS, so that the top's sign-off run would see another
# file than the lane's own run did
define lane_file_stage
	@hash=$$( { echo '$(3)'; cat $(2); } | sha256sum | cut -c1-16); \
	if [ -f $(LANE_BUILD)/$(1) ] && [ "$$(cat $(LANE_BUILD)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "sar_lane $(1): inputs unchanged"; \
	else \
	  rm -f $(LANE_BUILD)/$(1).hash; \
	  echo "sar_lane $(1)"; \
	  { $(3); } && echo $$hash > $(LANE_BUILD)/$(1).hash; \
	fi
endef

lane_script = $(LANE_OPENROAD) $(LANE_FLOW)/$(1).tcl
lane_backend_script = $(LANE_OPENROAD_BACKEND) $(LANE_FLOW)/$(1).tcl

.PHONY: sar_lane-synth sar_lane-floorplan sar_lane-place-global sar_lane-place sar_lane-abstract sar_lane-views \
        sar_lane-cts sar_lane-route sar_lane-final sar_lane-gds \
        sar_lane-check-floorplan sar_lane-check-floorplan-fails sar_lane-timing

sar_lane-synth:
	$(call lane_stage,1_synth,$(LANE_RTL) $(LANE_SDC) $(LANE_CONFIG),\
	  rm -rf $(LANE_BUILD)/orfs && $(LANE_ORFS) synth && \
	  cp $(LANE_ORFS_RESULTS)/1_synth.odb $(LANE_ORFS_RESULTS)/1_2_yosys.v $(LANE_BUILD)/ && \
	  mv $(LANE_BUILD)/1_2_yosys.v $(LANE_BUILD)/synth.v && \
	  cp $(LANE_BUILD)/orfs/reports/asap7/sar_lane/base/synth_stat.txt $(LANE_BUILD)/1_synth_stat.txt)

sar_lane-floorplan: sar_lane-synth
	$(call lane_stage,2_1_floorplan,$(LANE_BUILD)/1_synth.hash $(LANE_COMMON) $(LANE_FLOW)/floorplan.tcl,$(call lane_script,floorplan))
	$(call lane_stage,2_2_pins,$(LANE_BUILD)/2_1_floorplan.hash $(LANE_COMMON) $(LANE_FLOW)/pins.tcl,$(call lane_script,pins))
	$(call lane_stage,2_3_scan_swap,$(LANE_BUILD)/2_2_pins.hash $(LANE_COMMON) $(LANE_FLOW)/scan_swap.tcl,$(call lane_script,scan_swap))
	$(call lane_stage,2_4_taps,$(LANE_BUILD)/2_3_scan_swap.hash $(LANE_COMMON) $(LANE_FLOW)/taps.tcl,$(call lane_script,taps))
	$(call lane_stage,2_5_pdn,$(LANE_BUILD)/2_4_taps.hash $(LANE_COMMON) $(LANE_FLOW)/pdn.tcl,$(call lane_script,pdn))

sar_lane-place-global: sar_lane-floorplan
	$(call lane_stage,3_1_place_gp,$(LANE_BUILD)/2_5_pdn.hash $(LANE_COMMON) $(LANE_SDC) $(LANE_FLOW)/global_place.tcl,$(call lane_script,global_place))
	@! grep -E "WARNING STA-[0-9]+\] ([a-z]+ '.*' not found|no valid objects)" $(LANE_BUILD)/3_1_place_gp.log

sar_lane-place: sar_lane-place-global
	$(call lane_stage,3_2_scan_stitch,$(LANE_BUILD)/3_1_place_gp.hash $(LANE_COMMON) $(LANE_FLOW)/scan_stitch.tcl,$(call lane_script,scan_stitch))
	$(call lane_stage,3_3_place_dp,$(LANE_BUILD)/3_2_scan_stitch.hash $(LANE_COMMON) $(LANE_SDC) $(LANE_FLOW)/detail_place.tcl,$(call lane_script,detail_place))

# views for the top and for hand-off, from the routed lane unless LANE_VIEW_STAGE names the placed one
LANE_VIEW_STAGE ?= final
LANE_VIEW_TARGET := $(if $(filter final,$(LANE_VIEW_STAGE)),sar_lane-final,sar_lane-place)
LANE_MODES := func_50G func_25G scan_shift

sar_lane-abstract: $(LANE_VIEW_TARGET)
	$(call lane_file_stage,sar_lane.lef,$(LANE_BUILD)/$(LANE_VIEW_STAGE).hash $(LANE_FLOW)/abstract.tcl,\
	  LANE_VIEW_STAGE=$(LANE_VIEW_STAGE) $(LANE_OPENROAD) $(LANE_FLOW)/abstract.tcl > $(LANE_BUILD)/abstract.log 2>&1 || { tail $(LANE_BUILD)/abstract.log; exit 1; })

# timing views, one mode and corner a session; the link to the source database marks each as built
sar_lane-views: $(LANE_VIEW_TARGET)
	$(foreach mode,$(LANE_MODES),$(foreach corner,SS TT FF,$(call lane_view,$(mode),$(corner))))

define lane_view
	$(call lane_stage,views_$(1)_$(2),$(LANE_BUILD)/$(LANE_VIEW_STAGE).hash $(LANE_SDC) $(LANE_FLOW)/views.tcl,\
	  LANE_CORNER=$(2) LANE_MODE=$(1) LANE_VIEW_STAGE=$(LANE_VIEW_STAGE) $(call lane_script,views) && \
	  ln -sf $(LANE_VIEW_STAGE).odb $(LANE_BUILD)/views_$(1)_$(2).odb)

endef

sar_lane-timing: sar_lane-place
	for mode in func_50G func_25G scan_shift; do \
	  LANE_MODE=$$mode $(LANE_OPENROAD) $(LANE_FLOW)/report_timing.tcl > $(LANE_BUILD)/timing_$$mode.log 2>&1 || exit 1; \
	done
	grep -h "^lane " $(LANE_BUILD)/timing_*.log

sar_lane-check-floorplan: sar_lane-place
	FLOORPLAN_DB=$(LANE_BUILD)/3_3_place_dp.odb $(LANE_OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a database with a moved pin and on a configuration at 70%
sar_lane-check-floorplan-fails: sar_lane-place
	FLOORPLAN_DB=$(LANE_BUILD)/3_3_place_dp.odb FLOORPLAN_PIN=egr_valid FLOORPLAN_BAD_DB=$(LANE_BUILD)/moved_pin.odb \
	  $(LANE_OPENROAD) tests/cases/move_pin.tcl
	! FLOORPLAN_DB=$(LANE_BUILD)/moved_pin.odb $(LANE_OPENROAD) scripts/check_floorplan.tcl
	! FLOORPLAN_DB=$(LANE_BUILD)/3_3_place_dp.odb LANE_CONFIG="$(LANE_CONFIG) tests/cases/floorplan_util70.mk" \
	  openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl

# clock tree, routing and fill
sar_lane-cts: sar_lane-place
	$(call lane_stage,4_1_cts,$(LANE_BUILD)/3_3_place_dp.hash $(LANE_COMMON) $(LANE_BACKEND) $(LANE_SDC) $(LANE_FLOW)/clock_tree.tcl,$(call lane_backend_script,clock_tree))

sar_lane-route: sar_lane-cts
	$(call lane_stage,4_2_scan_hold,$(LANE_BUILD)/4_1_cts.hash $(LANE_COMMON) $(LANE_BACKEND) $(LANE_SDC) $(LANE_FLOW)/scan_hold.tcl,$(call lane_backend_script,scan_hold))
	$(call lane_stage,5_1_global_route,$(LANE_BUILD)/4_2_scan_hold.hash $(LANE_COMMON) $(LANE_BACKEND) $(LANE_SDC) $(LANE_FLOW)/global_route.tcl,$(call lane_backend_script,global_route))
	$(call lane_stage,5_2_detail_route,$(LANE_BUILD)/5_1_global_route.hash $(LANE_COMMON) $(LANE_BACKEND) $(LANE_FLOW)/detail_route.tcl,$(call lane_backend_script,detail_route))

sar_lane-final: sar_lane-route
	$(call lane_stage,final,$(LANE_BUILD)/5_2_detail_route.hash $(LANE_COMMON) $(LANE_BACKEND) $(LANE_FLOW)/final.tcl,$(call lane_backend_script,final))

# gds from the final def, with the platform's cell layouts
LANE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_GDS_CELLS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

sar_lane-gds: sar_lane-final
	$(call lane_file_stage,final.gds,$(LANE_BUILD)/final.hash $(LANE_LEFS) $(LANE_GDS_CELLS),\
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(LANE_BUILD)/klayout.lyt --lef-files $(LANE_LEFS) --reference-dir $(LANE_BUILD) && \
	klayout -zz -rd design_name=sar_lane -rd in_def=$(LANE_BUILD)/final.def -rd in_files="$(LANE_GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$(LANE_BUILD)/final.gds -rd tech_file=$(LANE_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LANE_BUILD)/gds.log 2>&1 || { tail $(LANE_BUILD)/gds.log; exit 1; })
