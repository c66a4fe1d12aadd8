# cells resized by hand on the routed database, for misses that only flat timing sees
# The ECO rounds time the top with the lanes' Liberty views, and those views hold no derate inside
# the lane (write_timing_model sets the derates aside), so a path into a lane reads better there
# than flat. In top-route-25, after the slew stage, make flat-timing missed setup at SS by 2.9 ps on
# one endpoint in func_50G and func_25G, u_egress.g_lane[7].u_playout.answer_read to
# u_lane7/u_fill.held[0][263] through the lane's egr_data[221], which the views' timing met by
# +28.6 ps: the view's setup at egr_data[221] is 260.8 ps, where flat the lane's own part takes
# 402.6 ps of data and 24.7 ps of setup against 135.0 ps of its clock, 292.3 ps in all, and 5% of
# that data and clock time, about 27 ps, is what the late and early derates add. The top's part
# of the path ends in two weak gates that drive a bus into lane 7: _062801_ (BUFx2, 10 loads,
# 50.0 ps) and _062822_ (AND2x2, 57.5 ps). Each is given the next stronger cell of its kind; only
# they move, and their nets are routed again by the ECO stage's route session.
set resizes {
  _062801_ BUFx4f_ASAP7_75t_R
  _062822_ AND2x4_ASAP7_75t_R
}

set flow_dir [file normalize [file join [file dirname [info script]] ../../flow/sicuani_sar]]
source $flow_dir/setup.tcl
set eco_script $flow_dir/5_4_eco.tcl
read_db $build/$::env(SAR_RESIZE_IN).odb
set block [ord::get_db_block]
set out $::env(SAR_RESIZE_OUT)

remove_fillers
set guides_in [open $build/$::env(SAR_RESIZE_GUIDE).guide]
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
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

set changed {}
set moved {}
foreach {name master} $resizes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the database"
  }
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} {
    error "no cell $master"
  }
  puts "$name: [[$inst getMaster] getName] to $master"
  $inst swapMaster $new
  lappend moved $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[llength $moved] cells resized, [dict size $changed] nets changed"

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
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/${out}_congestion.rpt
set route_db $build/${out}_unrouted.odb
set route_guide $build/$out.guide
write_guides $route_guide
write_db $route_db
file mkdir $build/logs
exec env SAR_ECO_ROUTE_DB=$route_db SAR_ECO_ROUTE_GUIDE=$route_guide SAR_ECO_OUT=$out \
  openroad -no_init -no_splash -exit $eco_script |& tee $build/logs/${out}_route.log >@ stdout
file delete $route_db
