# The last pass's detailed route runs in a session of its own, with this file as its script (see
# the route at the end): a session that reads only the database and the guides, routes, and writes
# the stage's database.
if {[info exists ::env(SAR_ECO_ROUTE_DB)]} {
  read_db $::env(SAR_ECO_ROUTE_DB)
  read_guides $::env(SAR_ECO_ROUTE_GUIDE)
  set_thread_count $::env(SAR_ROUTE_THREADS)
  set_routing_layers -signal M2-M7
  detailed_route -output_drc $::env(SAR_BUILD)/reports/5_4_eco_route_drc.rpt -droute_end_iter 6 -verbose 1
  write_db $::env(SAR_BUILD)/$::env(SAR_ECO_OUT).odb
  exit
}
set eco_script [file normalize [info script]]

set both_corners 1
source [file join [file dirname [info script]] setup.tcl]
read_db $build/$::env(SAR_ECO_IN).odb
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set mode $::env(SAR_MODE)
set route $::env(SAR_ECO_ROUTE)

proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $label $::mode $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  puts "$label $::mode: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Fillers go before the parasitics are read: removing cells afterwards leaves the estimator with
# invalidated nets, and repair_design then stops with EST-0104 (top-route-17's first pass).
remove_fillers

# An earlier pass of this stage leaves the nets it changed without wires. The incremental global
# route takes up only nets that change in its own session, and a net that an earlier pass created
# gets no guide from it even with a pin reconnected (4,889 such nets of top-route-17 stayed
# unrouted), so each net without wires is made again under its own name after the route starts.
if {$route} {
  set_global_routing_layer_adjustment M2-M3 0.3
  set_global_routing_layer_adjustment M4-M7 0.15
  read_guides $build/5_1_global_route.guide
  global_route -start_incremental
  set renewed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] < 2 || ![llength $iterms]} continue
    set name [$net getName]
    set type [$net getSigType]
    $net rename ${name}_unrouted
    set fresh [odb::dbNet_create $block $name]
    $fresh setSigType $type
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm $bterms {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    incr renewed
  }
  puts "$renewed nets without wires made again for the route"
}

# parasitics
# Routed nets take their extracted values. Nets that an earlier pass left without wires are not
# in the SPEF, so they keep the placement estimate.
# The extraction runs in a session of its own, because it drops the router's patch shapes from the
# database that it works on. With the extraction in this session, the routed database's 158,949
# patches were down to 3,062 after one pass, and the route pass met 4.4 million violations in its
# first iteration (top-route-17).
estimate_parasitics -placement
set spef $build/$::env(SAR_ECO_OUT).spef
set ::env(SAR_EXTRACT_DB) $build/$::env(SAR_ECO_IN).odb
set ::env(SAR_EXTRACT_SPEF) $spef
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
read_spef -corner slow $spef
read_spef -corner fast $spef
# Nets that repair changes are estimated from placement. Without this source the resizer stops
# with EST-0104 after the estimate above, and without both it counts no wire on new nets
# (EST-0027), which took 1,679 hold buffers on the first pass against 231 and left more hold
# to repair.
est::set_parasitics_src placement

set ::clock_tree_built 1
read_sdc $sdc_dir/drive.sdc
read_sdc $sdc_dir/$mode.sdc

report_corners before

# cells before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# slew and capacitance
# test_mode is held by case analysis in every mode, which keeps repair off its net, so the case
# is lifted while the net gets its buffers. Length alone adds no buffer (the default limit is
# 151 um), so that routed nets which meet their limits keep their wires.
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length 1000
set_case_analysis [expr {$mode eq "scan_shift"}] [get_ports test_mode]

# timing
# Pin swaps, gate cloning and buffer removal are left out, since they change a net's pins
# without adding or resizing a cell, and the wires to destroy are found from the cells.
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 10
report_corners repaired

# placement
# only new and resized cells move, so the rest keep their wires
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of changed nets
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $changed] nets changed in $mode"

if {$route} {
  set fill_cells {}
  foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  file mkdir $build/reports
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_4_eco_congestion.rpt
  # The router reads the whole top again, however few nets changed, and needs about as much
  # memory as the first detailed route. A run on 4 threads, beside other runs, was killed for memory
  # at 33 GB.
  # The router can stop with DRT-1231 on a pin that it finds without an access point, on a net that
  # no pass touched (top-route-19: a counter flop's SE pin, 11 minutes into the first iteration).
  # The wires of each named pin's net are then destroyed and the route runs again, at most three
  # times. A second route in the same session started from the first one's leftovers (top-route-19:
  # 8,506 violations at 10% of the first iteration against 963, and 7,574 left after four
  # iterations, 4,601 of them shorts), so every route runs in a fresh session that reads this
  # session's database and guides.
  set route_db $build/$::env(SAR_ECO_OUT)_unrouted.odb
  set route_guide $build/$::env(SAR_ECO_OUT).guide
  write_guides $route_guide
  file mkdir $build/logs
  set attempt 0
  while 1 {
    incr attempt
    write_db $route_db
    set route_log $build/logs/$::env(SAR_ECO_OUT)_route_$attempt.log
    set failed [catch {exec env SAR_ECO_ROUTE_DB=$route_db SAR_ECO_ROUTE_GUIDE=$route_guide \
      openroad -no_init -no_splash -exit $eco_script |& tee $route_log >@ stdout} message]
    if {!$failed} break
    set log [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
    close $log
    if {![llength $pins] || $attempt > 3} {
      error "detailed route attempt $attempt: $message"
    }
    set destroyed 0
    foreach {- pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, whose instance is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "route attempt $attempt stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins: wires of $destroyed nets destroyed, routing again"
  }
  file delete $route_db
} else {
  write_db $build/$::env(SAR_ECO_OUT).odb
}
