# slew repair on the last ECO round's routed database, with every net extracted
# The ECO rounds' repair_design leaves some loads over the slew limit on routed nets: after it,
# the func_50G passes of top-route-24's second round and of top-route-25's third round each still
# counted the same three pins (_066471_/B, wire8647/A and wire8655/A, 324 to 346 ps at SS), each
# the far end of a routed net of 90 to 110 um, driven by an AND2x2 and two BUFx16f. Its
# rebuffering plans each net on the placement estimate, which sees no miss there, and leaves it as
# it is. On top-route-24's final database (7 pins over the limit at SS by the sign-off command), a
# trial of this stage up to the route put the 7 loads on 7 buffers, and the timer, with the new
# nets on their placement estimates, then counted no slew miss, and setup TNS at SS went from
# -243.7 to -150.6 ps. So this stage reads the extracted figures, takes each load that is still
# over the limit and hangs it, with the other such loads of its net, on a buffer placed halfway
# between the driver and those loads, which cuts the wire's own delay and slew to about a quarter.
# Only the new buffers move; the changed nets are routed with the last round's guides, by the ECO
# stage's own route session.
set both_corners 1
source [file join [file dirname [info script]] setup.tcl]
set eco_script [file join [file dirname [info script]] 5_4_eco.tcl]
read_db $build/$::env(SAR_SLEW_IN).odb
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set out $::env(SAR_SLEW_OUT)

remove_fillers

set spef $build/$out.spef
set ::env(SAR_EXTRACT_DB) $build/$::env(SAR_SLEW_IN).odb
set ::env(SAR_EXTRACT_SPEF) $spef
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
read_spef -corner slow $spef
read_spef -corner fast $spef
est::set_parasitics_src placement

set ::clock_tree_built 1
read_sdc $sdc_dir/drive.sdc
read_sdc $sdc_dir/func_50G.sdc

proc report_state {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  puts "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
report_state before

# loads over the limit, by net
with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
puts $slew_report
set loads_by_net {}
set sta_nets {}
set skipped 0
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    puts "$name: not a cell input, left to the report"
    incr skipped
    continue
  }
  # the database's names keep the escapes that the timer's drop
  set key [[[sta::sta_to_db_pin $pin] getNet] getName]
  dict lappend loads_by_net $key $pin
  dict set sta_nets $key [get_nets -of_objects $pin]
}
puts "[dict size $loads_by_net] nets with loads over the slew limit, $skipped other pins"

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

if {[dict size $loads_by_net]} {
  set guides_in [open $build/$::env(SAR_SLEW_GUIDE).guide]
  set guides_kept $build/${out}_kept.guide
  set guides_out [open $guides_kept w]
  set keep 1
  while {[gets $guides_in line] >= 0} {
    if {$line ne "(" && $line ne ")" && [regexp {^\S+$} $line]} {
      set keep [expr {[$block findNet $line] ne "NULL"}]
    }
    if {$keep} {
      puts $guides_out $line
    }
  }
  close $guides_in
  close $guides_out
  read_guides $guides_kept
  set_global_routing_layer_adjustment M2-M3 0.3
  set_global_routing_layer_adjustment M4-M7 0.15
  global_route -start_incremental
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
set changed {}
dict for {net_name load_pins} $loads_by_net {
  set db_net [$block findNet $net_name]
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "$net_name: driven by a port, left to the report"
    continue
  }
  lassign [pin_location $driver] driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $load_pins {
    lassign [pin_location [sta::sta_to_db_pin $pin]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $load_pins]
  set x [expr {($driver_x + $sum_x / $count) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / $count) / 2.0 / $dbu}]
  set name ${out}_buffer_$index
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [dict get $sta_nets $net_name] -load_pins $load_pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_out
  incr index
  dict set changed $net_name 1
  puts [format "%s: %d loads over the limit on a buffer at (%.1f, %.1f) um, halfway from %s" $net_name $count $x $y \
    [[$driver getInst] getName]]
}

if {$index} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # every net of a new buffer, and the nets that lost loads, get new wires
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$index buffers, [dict size $changed] nets changed"
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  est::set_parasitics_src placement
  report_state repaired
  report_check_types -max_slew -violators
}

set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

if {!$index} {
  write_db $build/$out.odb
  exit
}

file mkdir $build/reports
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/${out}_congestion.rpt
# the ECO stage's route session, with its keep-out strips and its retry on DRT-1231
set route_db $build/${out}_unrouted.odb
set route_guide $build/$out.guide
write_guides $route_guide
file mkdir $build/logs
set attempt 0
while 1 {
  incr attempt
  write_db $route_db
  set route_log $build/logs/${out}_route_$attempt.log
  set failed [catch {exec env SAR_ECO_ROUTE_DB=$route_db SAR_ECO_ROUTE_GUIDE=$route_guide SAR_ECO_OUT=$out \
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
