source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_6_scan_swap.odb
source $build/geometry.tcl
read_sdc $sdc_dir/drive.sdc
read_sdc $sdc_dir/func_50G.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ingress writer flops in their SRAM pair's pin channel, beside the ingress SRAM's pins
# Without them the placer pulls each writer toward the port logic that reads its descriptor, so
# the lane's words travel hundreds of microns to the writer and back to the SRAM. Held over the
# lane's middle 60 um below the band instead, the writer's 256-bit words crossed the lower
# channel sideways into the pin channel, and the first global route overflowed 41,727 units
# against 17,270 here (top-cts-7, top-trial-bw). The flops are held fixed through global
# placement, which then places the writer's gates around them, and detailed placement
# legalizes them with the rest.
# The egress playout stays free. Held beside the egress SRAM, lane 7's playout was 450 um from
# the egress writer and the descriptor SRAM that it exchanges requests with every cycle, and
# setup after the tree started at -411.4 ps (top-route-13, stopped).
set row_height 0.27
set ram_width 33.25
set pin_channel [expr {$lane_pitch - 2 * $ram_width - 2.16}]
set held {}
foreach lane {0 1 2 3 4 5 6 7} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]
        && [string match "u_ingress.g_lane\\\[$lane\\\].u_writer.*" [string map {\\ {}} [$inst getName]]]} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    error "no writer flops found for lane $lane"
  }
  set center [expr {$margin_x + $lane * $lane_pitch + $lane_width / 2}]
  set left [expr {$center + 0.5}]
  set width [expr {$pin_channel / 2 - 3.0}]
  set bottom [expr {$ram_y + 1.0}]
  set rows [expr {int(($ram_height - 2.0) / $row_height)}]
  set per_row [expr {int(ceil([llength $flops] / double($rows)))}]
  set step [expr {$width / $per_row}]
  set index 0
  foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    set x [expr {$left + ($index % $per_row) * $step}]
    set y [expr {$bottom + ($index / $per_row) * $row_height}]
    $inst setLocation [expr {round($x / 0.054) * 54}] [expr {round($y / $row_height) * 270}]
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr index
  }
  puts "lane $lane writer: [llength $flops] flops held over x [format %.1f $left] to [format %.1f [expr {$left + $width}]]"
}

# fabric port registers under their own pins
# Left free, port 1's egress input registers went to the upper channel east of the notch's corner
# (x 252 to 518 um) and its ingress port-end registers into the band, so its 320-bit buses crossed
# the inner corner twice and most of top-trial-bw's overflow lay there. Each register that a
# fabric pin reaches directly or through one buffer or inverter is held in 16 rows under the
# north edge, in the order of its pin.
set port_rows 16
foreach port {0 1} {
  set pairs {}
  foreach bterm [$block getBTerms] {
    if {![string match "fab_*${port}_*" [$bterm getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set nets [list [$bterm getNet]]
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] && [regexp {^(BUF|INV)} [$master getName]]} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne [$bterm getNet]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] isSequential] && ![info exists seen($inst)]} {
          lappend pairs [list $pin_x $inst]
          set seen($inst) 1
        }
      }
    }
  }
  if {![llength $pairs]} {
    error "no fabric registers found for port $port"
  }
  set pairs [lsort -real -index 0 $pairs]
  set left [lindex $pairs 0 0]
  set width [expr {[lindex $pairs end 0] - $left}]
  set columns [expr {int(ceil([llength $pairs] / double($port_rows)))}]
  set step [expr {$width / max(1, $columns - 1)}]
  set top [expr {$die_height - $row_margin - $row_height}]
  set index 0
  foreach pair $pairs {
    set inst [lindex $pair 1]
    set x [expr {$left + ($index / $port_rows) * $step}]
    set y [expr {$top - ($index % $port_rows) * $row_height}]
    $inst setLocation [expr {round($x / 0.054) * 54}] [expr {round($y / $row_height) * 270}]
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr index
  }
  puts "port $port: [llength $pairs] registers held over x [format %.1f $left] to [format %.1f [expr {$left + $width}]]"
}

# notch's inner corner free of cells
# Port 1's buses turn there between the north-west quarter and the band. With 577 cells within
# 15 um of the corner, 7,554 of the first route's 18,110 overflow units lay there (top-route-13),
# and 1,407 with these soft blockages (top-trial-f). The repair stages may still put buffers in them.
set band_top [expr {$ram_y + $ram_height}]
foreach {left bottom right top} [list [expr {$notch_x - 25.0}] $band_top $notch_x [expr {$notch_y + 20.0}] \
                                     $notch_x $band_top [expr {$notch_x + 40.0}] $notch_y] {
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}

# the top holds few cells for its area, and a moderate density keeps each unit's logic near
# its pins and rams instead of spreading it over the free area
global_placement -density 0.45 -pad_left 1 -pad_right 1 -skip_io -timing_driven

foreach inst $held {
  $inst setPlacementStatus PLACED
}

write_db $build/3_1_global_place.odb
