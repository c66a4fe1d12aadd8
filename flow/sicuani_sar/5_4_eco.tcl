# The last pass's detailed route runs in a session of its own, with this file as its script (see
# the route at the end): a session that reads only the database and the guides, routes, and writes
# the stage's database.
if {[info exists ::env(SAR_ECO_ROUTE_DB)]} {
  read_db $::env(SAR_ECO_ROUTE_DB)
  read_guides $::env(SAR_ECO_ROUTE_GUIDE)
  set_thread_count $::env(SAR_ROUTE_THREADS)
  set_routing_layers -signal M2-M7
  # Keep-out strips along the notch's two inner edges while the router runs. The notch's
  # obstruction is wide metal, which needs 72 nm to a wire, and top-route-21's route pass left
  # three wires of repaired nets 13 to 61 nm from its west edge on M2 and M4 after six iterations.
  # With a strip beside it the router keeps its wires the strip's width plus its own spacing away;
  # the strips go again before the database is written, so the abstract keeps the notch as it was
  # drawn. M6 and M7 get none, since the core clock's pin sits on the west edge on M6. top-route-22
  # used 0.1 um strips, and its two route passes ended with 77 and 38 router markers, every one on
  # a strip (wires that the strip covers, up to 172 nm from the notch, are a violation only while
  # it stands). A 0.06 um strip plus the minimum spacing (18 nm on M2 and M3, 24 nm on M4 and M5)
  # still keeps a new wire at least 78 nm from the notch, past the 72 nm that the wide metal needs,
  # and covers less of what was routed before.
  source $::env(SAR_BUILD)/geometry.tcl
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strip 0.06
  set strips {}
  foreach layer {M2 M3 M4 M5} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    foreach {x0 y0 x1 y1} [list \
        [expr {$notch_x - $strip}] [expr {$notch_y - $strip}] $notch_x $die_height \
        $notch_x [expr {$notch_y - $strip}] $die_width $notch_y] {
      lappend strips [odb::dbObstruction_create $block $tech_layer \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
  }
  detailed_route -output_drc $::env(SAR_BUILD)/reports/$::env(SAR_ECO_OUT)_route_drc.rpt -droute_end_iter 6 -verbose 1
  foreach obstruction $strips {
    odb::dbObstruction_destroy $obstruction
  }
  write_db $::env(SAR_BUILD)/$::env(SAR_ECO_OUT).odb
  exit
}
set eco_script [file normalize [info script]]

set both_corners 1
source [file join [file dirname [info script]] setup.tcl]
read_db $build/$::env(SAR_ECO_IN).odb
source $platform/setRC.tcl
set_dont_use $dont_use
# The nets that this pass changes are timed on the scaled signal wire capacitance of setup.tcl
# (top-route-33's extraction), for hold as well, since the estimate of a changed net can't be set
# again once the routed nets have their extracted values. The hold margin covers the difference,
# which on these short new nets is a small part of it.
set_signal_wire_rc $signal_wire_cap_scale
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

# cells before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Nets that lose pins without a change to their cells get new wires too.
set edited_nets {}

# tie cells
# repair_design leaves tie nets alone, and one TIELO cell of top-route-21 drove 81 buffer inputs
# over 40 um with a 0.64 ns slew. Each load gets a tie cell of its own. This runs before the
# parasitics are read, since the estimator stops later passes with EST-0104 on nets changed
# outside the resizer.
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] > 2} {
      lappend tie_nets [$net getName]
    }
  }
}
# repair_tie_fanout replaces every tie cell, even one with a single load, so it runs only while
# some tie net has more than one.
if {[llength $tie_nets]} {
  foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
  }
}
foreach name $tie_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set edited_nets $name $net
  }
}
puts "[llength $tie_nets] tie nets with more than one load"

# An earlier pass of this stage leaves the nets it changed without wires. The incremental global
# route takes up only nets that change in its own session, and a net that an earlier pass created
# gets no guide from it even with a pin reconnected (4,889 such nets of top-route-17 stayed
# unrouted), so each net without wires is made again under its own name after the route starts.
if {$route} {
  set_global_routing_layer_adjustment M2-M3 0.3
  set_global_routing_layer_adjustment M4-M7 0.15
  # the guides of the global route, or of the round before
  # Tie repair removes nets, and the global router stops on a guide of a net that is gone (GRT-0234),
  # so only the guides of nets in the database are read.
  set guides_in [open $build/$::env(SAR_ECO_GUIDE).guide]
  set guides_kept $build/$::env(SAR_ECO_OUT)_kept.guide
  set guides_out [open $guides_kept w]
  set keep 1
  set dropped 0
  while {[gets $guides_in line] >= 0} {
    if {$line ne "(" && $line ne ")" && [regexp {^\S+$} $line]} {
      set keep [expr {[$block findNet $line] ne "NULL"}]
      if {!$keep} {
        incr dropped
      }
    }
    if {$keep} {
      puts $guides_out $line
    }
  }
  close $guides_in
  close $guides_out
  puts "guides of $dropped nets that are gone left out"
  read_guides $guides_kept
  global_route -start_incremental
  set renewed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] < 2 || ![llength $iterms]} continue
    set name [$net getName]
    set type [$net getSigType]
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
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
    $fresh setDoNotTouch $touch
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
# A pass whose database already meets setup and hold at both corners, with no pin over its slew or
# capacitance limit, repairs nothing unless it edits the clocks or ties below; the figures are the
# extracted ones wherever the nets have wires, so from a round's first pass on they are the
# routed database's own. A round whose four passes change nothing routes nothing (see the route
# below), which saves the 36 to 70 minutes of a whole-die route pass.
set met 1
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
    set met 0
  }
}
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  set met 0
}

# clock edits
set edits_before [dict size $edited_nets]
proc latest_arrival {pin clock scene} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $scene \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# port registers near the mean arrival
# Sign-off holds the clk_core registers on port paths within 50 ps of the mean arrival of all the
# top's registers. top-route-21 had two of lane 0's egress level flops 62.3 ps late, on a leaf
# behind a branch repeater. A port register more than 40 ps off the mean at either corner moves to
# the leaf whose registers within 50 um of it are nearest the mean.
if {$mode eq "func_50G"} {
  lassign [::clock_arrival::measure clk_core] - latencies means
  set port_cells {}
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[regexp {^(test_mode|scan_en|scan_in.*)$} [get_full_name $port]]} continue
    lappend data_inputs $port
  }
  foreach cell [concat [get_fanout -from $data_inputs -flat -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
  }
  set leaves {}
  set leaf_nets {}
  dict for {pin corners} $latencies {
    set net [$pin net]
    if {$net eq "NULL"} continue
    dict set leaf_nets [sta::get_full_name $net] [sta::sta_to_db_net $net]
    set offset 0.0
    dict for {corner time} $corners {
      set offset [expr {max($offset, abs($time - [dict get $means $corner]))}]
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    dict lappend leaves [sta::get_full_name $net] [list $offset $x $y]
  }
  set moved 0
  dict for {pin corners} $latencies {
    set cell [sta::get_full_name [$pin instance]]
    if {![dict exists $port_cells $cell]} continue
    set offset 0.0
    dict for {corner time} $corners {
      set offset [expr {max($offset, abs($time - [dict get $means $corner]))}]
    }
    if {$offset <= 40e-12} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    set own [sta::get_full_name [$pin net]]
    set best ""
    set best_offset $offset
    dict for {leaf sinks} $leaves {
      if {$leaf eq $own} continue
      set near 0
      set sum 0.0
      foreach sink $sinks {
        lassign $sink sink_offset sink_x sink_y
        if {abs($sink_x - $x) + abs($sink_y - $y) > 50000} continue
        incr near
        set sum [expr {$sum + $sink_offset}]
      }
      if {$near < 2} continue
      set leaf_offset [expr {$sum / $near}]
      if {$leaf_offset < $best_offset - 10e-12} {
        set best $leaf
        set best_offset $leaf_offset
      }
    }
    if {$best eq ""} {
      puts [format "port register %s: %.1f ps off the mean, no nearer leaf" $cell [expr {$offset * 1e12}]]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set old_net [$iterm getNet]
    set old_name [$old_net getName]
    set new_net [dict get $leaf_nets $best]
    $iterm disconnect
    $iterm connect $new_net
    dict set edited_nets [$new_net getName] $new_net
    incr moved
    puts [format "port register %s: %.1f ps off the mean, moved from %s to %s (%.1f ps)" $cell \
      [expr {$offset * 1e12}] $old_name $best [expr {$best_offset * 1e12}]]

    # A clock buffer left without loads goes, and so on up the tree, since the router stops on a
    # pin that no guide reaches (DRT-0222 on clkbuf_leaf_419 after lane 0's two egress level flops
    # had left it).
    set net $old_net
    while 1 {
      set name [$net getName]
      set drivers {}
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        } else {
          lappend loads $other
        }
      }
      if {[llength $loads] || [llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
        dict set edited_nets $name $net
        break
      }
      set buffer [lindex $drivers 0]
      set feed [[$buffer findITerm A] getNet]
      puts "clock buffer [$buffer getName] removed without loads"
      dict unset edited_nets $name
      dict unset leaf_nets $name
      dict unset leaves $name
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $feed
    }
  }
  puts "$moved port registers moved to other leaves"
}

# transmit pins under clk_scan
# The lanes' transmit clock mux flops see each trunk's early and late derates below the test
# muxes, and at FF the flat timing of top-route-21 missed shift hold by 24.8 ps from clk_tx25 into
# clk_tx50 flops of lane 4, with the two pins 8.4 ps apart. Each lane's clk_tx25 pin therefore
# gets BUFx4 stages (about 14.7 ps at FF) to bring it near 30 ps behind its clk_tx50 pin at FF. The paths
# the other way keep their margin, because the lane clocks its clk_tx50 flops about 78 ps after
# its clk_tx25 flops.
if {$mode eq "scan_shift"} {
  foreach lane [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] && [string match u_lane* [$inst getName]] ? [$inst getName] : [continue]}}]] {
    set gap [expr {[latest_arrival $lane/clk_tx50 clk_scan fast] - [latest_arrival $lane/clk_tx25 clk_scan fast]}]
    set stages [expr {min(4, max(0, int(round(($gap + 30.0) / 14.7))))}]
    puts [format "%s: clk_tx25 %.1f ps ahead of clk_tx50 at FF, %d stages" $lane $gap $stages]
    if {!$stages} continue
    set iterm [[$block findInst $lane] findITerm clk_tx25]
    set net [$iterm getNet]
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    set x [[$iterm getBBox] xMin]
    set y [[$iterm getBBox] yMin]
    set input $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set name ${lane}_tx25_shift_delay_$::env(SAR_ECO_OUT)_$stage
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
      # the net gets a name of its own: a net named as a cell stops yosys and the SPEF reader on
      # the final netlist (top-route-22's delay nets, renamed there by the final stage)
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {$x + 2000 * $stage}] [expr {$y + 2160}]
      $buffer setPlacementStatus PLACED
      set input $output
    }
    $iterm disconnect
    $iterm connect $input
    $net setDoNotTouch $touch
    dict set edited_nets [$net getName] $net
  }
}

# The edits leave the estimator with invalid nets, and repair stops on them with EST-0104, so the
# parasitics are read again.
if {[dict size $edited_nets] > $edits_before} {
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  est::set_parasitics_src placement
  report_corners edited
}

# slew and capacitance
# test_mode is held by case analysis in every mode, which keeps repair off its net, so the case
# is lifted while the net gets its buffers. Length alone adds no buffer (the default limit is
# 151 um), so that routed nets which meet their limits keep their wires. The margins cover nets
# that are timed by their placement estimate until the route, which gave top-route-21 47 pins over
# the slew limit where the passes had counted 12.
set repair [expr {!$met || [dict size $edited_nets]}]
if {!$repair} {
  puts "$mode met before repair, with no clock or tie edit: nothing repaired"
}
if {$repair} {
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length 1000 -slew_margin 10 -cap_margin 10
set_case_analysis [expr {$mode eq "scan_shift"}] [get_ports test_mode]

# timing
# Pin swaps, gate cloning and buffer removal are left out, since they change a net's pins
# without adding or resizing a cell, and the wires to destroy are found from the cells. The
# margins are for the same estimates: top-route-21 went from +0.4 ps by the passes to -87.2 ps
# routed; top-route-22's second round, with every net extracted but those that it changed, went from
# setup +11.0 ps to -14.7 ps at sign-off (25.7 ps), and its first round from hold +10.0 ps to
# -4.6 ps at FF once routed (14.6 ps). The margins were 10 ps for both until then.
repair_timing -setup -setup_margin 25 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 15
report_corners repaired
report_check_types -max_slew -max_capacitance -violators
}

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
set changed [dict merge $changed $edited_nets]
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
}
# The route is left out only when the round before left no router violation, since the route's
# iterations are what repairs them. The round before is the one whose guides this round reads; the
# detailed route stage's guides are the global route's, and its database always has some left.
set last_markers -1
set last_report $build/reports/$::env(SAR_ECO_GUIDE)_route_drc.rpt
if {$route && [file exists $last_report]} {
  set report [open $last_report]
  set last_markers [regexp -all -line {violation type} [read $report]]
  close $report
  puts "$last_markers router violations left by $::env(SAR_ECO_GUIDE)"
}
if {$route && !$renewed && ![dict size $changed] && $last_markers == 0} {
  # every net keeps the wires of the round before, whose guides and router report stay this round's
  file copy -force $guides_kept $build/$::env(SAR_ECO_OUT).guide
  file copy -force $last_report $build/reports/$::env(SAR_ECO_OUT)_route_drc.rpt
  write_db $build/$::env(SAR_ECO_OUT).odb
  puts "no net changed in this round and none left to repair: nothing routed"
} elseif {$route} {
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
