read_db $env(BLOCK_LEF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set name [$block getName]
set die [$block getDieArea]

proc microns {value} {
  global dbu
  return [regsub {\.?0+$} [format %.4f [expr {double($value) / $dbu}]] ""]
}
proc rect {xl yl xh yh} {
  return "RECT [microns $xl] [microns $yl] [microns $xh] [microns $yh] ;"
}

# highest routing layer that the block routes on, or that holds its straps or pins
set top_level [$block getMaxRoutingLayer]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}

# obstructions by layer, and the areas blocked on every routing layer, such as the notch
# Those areas lie outside the block's outline, so they are left out of the obstructions.
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer
  }
}
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cutouts {}
set first_layer [[lindex $routing_layers 0] getName]
foreach box [expr {[dict exists $obstructions $first_layer] ? [dict get $obstructions $first_layer] : {}}] {
  set everywhere 1
  foreach layer $routing_layers {
    if {![dict exists $obstructions [$layer getName]] || $box ni [dict get $obstructions [$layer getName]]} {
      set everywhere 0
    }
  }
  if {$everywhere} {
    lappend cutouts $box
  }
}

# the block's own area: the die less those cut-outs
proc subtract {box cover} {
  lassign $box xl yl xh yh
  lassign $cover cxl cyl cxh cyh
  if {$cxl >= $xh || $cxh <= $xl || $cyl >= $yh || $cyh <= $yl} {
    return [list $box]
  }
  set pieces {}
  if {$yl < $cyl} { lappend pieces [list $xl $yl $xh $cyl] }
  if {$cyh < $yh} { lappend pieces [list $xl $cyh $xh $yh] }
  set low [expr {max($yl, $cyl)}]
  set high [expr {min($yh, $cyh)}]
  if {$xl < $cxl} { lappend pieces [list $xl $low $cxl $high] }
  if {$cxh < $xh} { lappend pieces [list $cxh $low $xh $high] }
  return $pieces
}
set area [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach cutout $cutouts {
  set next {}
  foreach piece $area {
    lappend next {*}[subtract $piece $cutout]
  }
  set area $next
}

set file [open $env(BLOCK_LEF_FILE) w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $file "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $name 0 0 ;"
puts $file "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

# pins
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set use [$bterm getSigType]
  puts $file "  PIN [$bterm getName]\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;"
  foreach bpin [$bterm getBPins] {
    puts $file "    PORT"
    foreach box [$bpin getBoxes] {
      puts $file "      LAYER [[$box getTechLayer] getName] ;"
      puts $file "        [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
    puts $file "    END"
  }
  puts $file "  END [$bterm getName]"
}

# obstructions
puts $file "  OBS"
foreach layer $routing_layers {
  set boxes {}
  if {[dict exists $obstructions [$layer getName]]} {
    foreach box [dict get $obstructions [$layer getName]] {
      if {$box ni $cutouts} {
        lappend boxes $box
      }
    }
  }
  if {[$layer getRoutingLevel] <= $top_level} {
    lappend boxes {*}$area
  }
  if {[llength $boxes]} {
    puts $file "    LAYER [$layer getName] ;"
    foreach box [lsort -unique $boxes] {
      puts $file "      [rect {*}$box]"
    }
  }
}

# outline of a rectilinear block
# The overlap shapes come last, because OpenROAD drops the rest of the OBS statement after them
# when its technology has no OVERLAP layer.
if {[llength $cutouts]} {
  puts $file "    LAYER OVERLAP ;"
  foreach box $area {
    puts $file "      [rect {*}$box]"
  }
}
puts $file "  END\nEND $name\n\nEND LIBRARY"
close $file
puts "$name: pins and supply pins as placed, routing layers to level $top_level obstructed over [llength $area] rectangles, outline of [llength $area] rectangles without [llength $cutouts] cut-outs"
