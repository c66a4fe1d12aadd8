source flow/common/open.tcl
read_db $env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

proc finish {} {
  if {[llength $::misses]} {
    puts "check_floorplan: [llength $::misses] misses"
    exit 1
  }
  puts "check_floorplan: pass"
  exit 0
}

proc layer_number {tech name} {
  return [[$tech findLayer $name] getRoutingLevel]
}

# the top's floorplan: macro orientations, and the edge, span and count of each pin group
if {[$block getName] eq "sicuani_sar"} {
  set die [$block getDieArea]

  # the notch is the area obstructed on every routing layer
  set routing_layers 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      incr routing_layers
    }
  }
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict incr obstructed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set notch {}
  dict for {box layers} $obstructed {
    if {$layers == $routing_layers} {
      set notch $box
    }
  }
  if {![llength $notch]} {
    miss "no area is obstructed on every routing layer, so the notch cannot be found"
    finish
  }
  lassign $notch notch_x notch_y

  # macros
  set macro_targets {
    u_lane*             {R0 8}
    g_buf*.u_egr_buf.*  {MY 8}
    g_buf*.u_ing_buf.*  {R0 8}
    u_ing_desc.*        {R0 1}
    u_egr_desc.*        {MY 1}
  }
  set macros {}
  set lanes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set group ""
    dict for {pattern target} $macro_targets {
      if {[string match $pattern $name]} {
        set group $pattern
        break
      }
    }
    if {$group eq ""} {
      miss "macro $name has no place in the floorplan"
      continue
    }
    dict incr macros $group
    set orientation [lindex [dict get $macro_targets $group] 0]
    if {[$inst getOrient] ne $orientation} {
      miss "macro $name is placed [$inst getOrient], the floorplan needs $orientation"
    }
    if {[regexp {^u_lane(\d)$} $name -> lane]} {
      dict set lanes $lane [$inst getBBox]
    }
  }
  dict for {group target} $macro_targets {
    lassign $target orientation count
    set found [expr {[dict exists $macros $group] ? [dict get $macros $group] : 0}]
    puts "macros $group: $found, $orientation"
    if {$found != $count} {
      miss "$found macros match $group, the floorplan has $count"
    }
  }
  if {[dict size $lanes] != 8} {
    finish
  }

  # pin groups: edge, span along it and count
  # Each lane's pins lie under its own span of the south edge, the transmit clocks in the channel
  # between lanes 3 and 4, each fabric port on its half of the north edge west of the notch,
  # clk_core on the notch's west edge, and the control pins above and the test pins below the
  # notch's floor on the west edge.
  set lane_chains 24
  set pin_targets {}
  dict for {lane box} $lanes {
    dict set pin_targets lane$lane [list south [$box xMin] [$box xMax] 185]
  }
  dict set pin_targets transmit_clocks [list south [[dict get $lanes 3] xMax] [[dict get $lanes 4] xMin] 2]
  dict set pin_targets port0 [list north 0 [expr {$notch_x / 2}] 649]
  dict set pin_targets port1 [list north [expr {$notch_x / 2}] $notch_x 649]
  dict set pin_targets core_clock [list notch_west $notch_y [$die yMax] 1]
  dict set pin_targets control [list west $notch_y [$die yMax] 96]
  dict set pin_targets test [list west [$die yMin] $notch_y 131]

  proc pin_group {name} {
    if {[regexp {^(?:pcs_(?:rx|tx)|clk_rx|rst_(?:rx|tx))(\d)} $name -> lane]} {
      return lane$lane
    }
    if {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> bit]} {
      return [expr {$bit < 8 * $::lane_chains ? "lane[expr {$bit / $::lane_chains}]" : "test"}]
    }
    if {[regexp {^fab_(?:ing|egr)(\d)_} $name -> port]} {
      return port$port
    }
    if {$name in {clk_tx50 clk_tx25}} {
      return transmit_clocks
    }
    if {$name eq "clk_core"} {
      return core_clock
    }
    if {[string match ahb_* $name] || $name in {clk_ctl rst_core_n rst_ctl_n}} {
      return control
    }
    if {$name in {clk_scan test_mode scan_en}} {
      return test
    }
    return ""
  }

  # edge of the L that a pin shape touches, and its place along that edge
  proc pin_edge {box} {
    global die notch_x notch_y
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] == [$die yMin]} {
      return [list south $x]
    } elseif {[$box yMax] == [$die yMax] && [$box xMax] <= $notch_x} {
      return [list north $x]
    } elseif {[$box xMin] == [$die xMin]} {
      return [list west $y]
    } elseif {[$box xMax] == [$die xMax] && [$box yMax] <= $notch_y} {
      return [list east $y]
    } elseif {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
      return [list notch_west $y]
    } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
      return [list notch_south $x]
    }
    return [list inside $x]
  }

  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set group [pin_group $name]
    if {$group eq ""} {
      miss "pin $name belongs to no pin group of the floorplan"
      continue
    }
    dict incr pins $group
    set boxes {}
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    if {![llength $boxes]} {
      miss "pin $name is not placed"
      continue
    }
    lassign [dict get $pin_targets $group] edge from to
    lassign [pin_edge [lindex $boxes 0]] side along
    if {$side ne $edge} {
      miss "pin $name is on the $side edge, the floorplan puts $group on the $edge edge"
    } elseif {$along < $from || $along > $to} {
      miss [format "pin %s lies at %.3f um along the %s edge, outside %s's span of %.3f to %.3f um" \
        $name [expr {double($along) / $dbu}] $edge $group [expr {double($from) / $dbu}] [expr {double($to) / $dbu}]]
    }
  }
  dict for {group target} $pin_targets {
    lassign $target edge from to count
    set found [expr {[dict exists $pins $group] ? [dict get $pins $group] : 0}]
    puts [format "pins %-15s %4d, %s edge from %.3f to %.3f um" $group $found $edge \
      [expr {double($from) / $dbu}] [expr {double($to) / $dbu}]]
    if {$found != $count} {
      miss "$group has $found pins, the floorplan has $count"
    }
  }
  finish
}

set settings [read_config $env(LANE_CONFIG)]

# flow settings
foreach {name value} {CORE_SIZE {74.358 77.490} CORE_UTILIZATION 58 CORE_ASPECT {74 77} MAX_ROUTING_LAYER M6 SUPPLY_PIN_LAYER M6} {
  if {[dict get $settings $name] ne $value} {
    miss "setting $name is [dict get $settings $name], the floorplan needs $value"
  }
}
if {[dict get $settings SCAN_MAX_FLOPS] > 250} {
  miss "setting SCAN_MAX_FLOPS is [dict get $settings SCAN_MAX_FLOPS], chains hold at most 250 flops"
}
set top_layer [layer_number $tech [dict get $settings MAX_ROUTING_LAYER]]

# size and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
set target [dict get $settings CORE_UTILIZATION]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% of a %.2f x %.2f um core, die %.2f x %.2f um" $utilization \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
if {$utilization < $target - 2 || $utilization > $target + 8} {
  miss [format "utilization %.1f%% is outside %d%% less 2 to plus 8 points" $utilization $target]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect / (74.0 / 77.0) - 1) > 0.05} {
  miss [format "core aspect %.3f is more than 5%% from 74:77" $aspect]
}

# keep-outs
if {$outside} {
  miss "$outside cells lie outside the core, in the margin kept for the edge pins"
}
set depth [expr {round([dict get $settings EDGE_KEEPOUT] * $dbu)}]
set edges {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax] && [$box getDY] >= $depth} {
    if {[$box yMin] == [$core yMin]} {
      lappend edges south
    } elseif {[$box yMax] == [$core yMax]} {
      lappend edges north
    }
  }
}
foreach edge {south north} {
  if {$edge ni $edges} {
    miss "no soft keep-out along the $edge edge of the core"
  }
}

# pins
set south {clk_core clk_rx rst_core_n rst_rx_n rst_tx_n pcs_rx_* pcs_tx_* test_mode scan_en scan_in* scan_out*}
set north {clk_tx50 clk_tx25 ing_* egr_* cfg_* sts_*}
set pin_layer [dict get $settings PIN_LAYER]
set supply_layer [dict get $settings SUPPLY_PIN_LAYER]
set corner_keepout [expr {2 * $dbu}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {![llength $boxes]} {
    miss "pin $name is not placed"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        miss "supply pin $name has a shape on [[$box getTechLayer] getName], not $supply_layer"
        break
      }
    }
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ne $pin_layer} {
    miss "pin $name is on $layer, not $pin_layer"
  }
  set side ""
  foreach pattern $south {
    if {[string match $pattern $name]} {
      set side south
    }
  }
  foreach pattern $north {
    if {[string match $pattern $name]} {
      set side north
    }
  }
  if {$side eq "south" && [$box yMin] != [$die yMin]} {
    miss "pin $name is not on the south edge"
  } elseif {$side eq "north" && [$box yMax] != [$die yMax]} {
    miss "pin $name is not on the north edge"
  } elseif {$side eq ""} {
    miss "pin $name has no edge in the floorplan"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x - [$die xMin] < $corner_keepout || [$die xMax] - $x < $corner_keepout} {
    miss "pin $name lies within 2 um of a corner"
  }
  if {$name in {clk_tx50 clk_tx25} && abs($x - $middle) > 2 * $dbu} {
    miss "pin $name is more than 2 um from the middle of the north edge"
  }
}

# routing layers
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_layer} {
        miss "supply net [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_layer} {
        miss "net [$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# scan chains
# a chain is followed from its scan_in port through SI and QN pins, across any buffers and inverters
proc through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [$iterm getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "none" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

set limit [dict get $settings SCAN_MAX_FLOPS]
set sync_first [dict get $settings SCAN_SYNC_FIRST]
set stitched {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^scan_in\[(\d+)\]$} $port -> chain]} continue
  set flops {}
  set next [through_buffers [$bterm getNet]]
  while {[llength $next] == 1 && [string match *dbInst* [lindex $next 0]]} {
    set flop [lindex $next 0]
    if {[dict exists $stitched [$flop getName]]} {
      miss "chain $chain runs into [$flop getName] twice"
      break
    }
    dict set stitched [$flop getName] $chain
    lappend flops $flop
    set next [through_buffers [[$flop findITerm QN] getNet]]
  }
  if {$next ne [list "scan_out\[$chain\]"]} {
    miss "chain $chain stops after [llength $flops] flops at [llength $next] loads, not at scan_out\[$chain\]"
  }
  set sources [lsort -unique [lmap flop $flops {clock_source $flop}]]
  puts [format "chain %2d %3d flops, clock %s" $chain [llength $flops] [join $sources ", "]]
  if {[llength $flops] > $limit} {
    miss "chain $chain holds [llength $flops] flops, more than $limit"
  }
  if {[llength $sources] > 1} {
    miss "chain $chain mixes clocks [join $sources {, }]"
  }
  foreach pattern $sync_first {
    if {[llength $flops] && [string match $pattern [[lindex $flops end] getName]]} {
      miss "chain $chain ends on the synchronizer flop [[lindex $flops end] getName] ($pattern)"
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
    miss "scan flop [$inst getName] is on no chain"
  }
}

finish
