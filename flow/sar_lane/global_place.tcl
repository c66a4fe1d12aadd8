source flow/common/open.tcl
set settings [open_stage $env(LANE_BUILD)/2_5_pdn.odb $env(LANE_CONFIG) sdc/sar_lane/func_50G.sdc]
set block [ord::get_db_block]

set_routing_layers -signal [dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER] \
  -clock M4-[dict get $settings MAX_ROUTING_LAYER]
global_placement -timing_driven -routability_driven -density [dict get $settings PLACE_DENSITY]
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

# constraints cover every endpoint and clock every register
# asynchronous inputs have no input delay, because set_max_delay alone bounds them
set report $env(LANE_BUILD)/3_1_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set file [open $report]
set warnings [regexp -all -line {^Warning: .*$} [read $file]]
close $file
if {$warnings} {
  error "check_setup found $warnings kinds of unconstrained or ambiguous timing, listed in $report"
}

# every supply pin is on its net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are not connected"
}

write_db $env(LANE_BUILD)/3_1_place_gp.odb
