source flow/common/open.tcl
set settings [open_stage $env(LANE_BUILD)/1_synth.odb $env(LANE_CONFIG)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_buffers

# synthesized area, with every flop that scan will swap counted at its scan twin's size
set excluded [dict get $settings SCAN_EXCLUDE]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set name [$inst getName]
    if {![llength [lmap pattern $excluded {if {[string match $pattern $name]} {set pattern} else continue}]]} {
      set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

lassign [dict get $settings CORE_SIZE] core_width core_height
set margin [dict get $settings CORE_MARGIN]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "lane cell area %.1f um2, %.1f%% of the core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}] $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# edge keep-outs
# about 550 pins crowd the north edge and 190 the south one, so global placement leaves the rows under
# them free for their wires to spread. the blockages are soft, because the detailed placer treats any
# other kind as hard and would then find the endcaps there illegal
set depth [dict get $settings EDGE_KEEPOUT]
set core [$block getCoreArea]
foreach {y1 y2} [list [$core yMin] [expr {[$core yMin] + round($depth * $dbu)}] \
                      [expr {[$core yMax] - round($depth * $dbu)}] [$core yMax]] {
  set keepout [odb::dbBlockage_create $block [$core xMin] $y1 [$core xMax] $y2]
  $keepout setSoft
}

write_db $env(LANE_BUILD)/2_1_floorplan.odb
