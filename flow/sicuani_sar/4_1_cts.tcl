set both_corners 1
source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_3_detail_place.odb
source $build/geometry.tcl
read_sdc $sdc_dir/drive.sdc
read_sdc $sdc_dir/func_50G.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]

# clock wires are routed on M5 to M7, so the tree is built against M5's resistance
set_wire_rc -clock -layer M5

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
proc new_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  place_at $buffer $x $y
  return $net
}
proc delay_chain {name count input_net x y step} {
  for {set index $count} {$index > 0} {incr index -1} {
    set input_net [new_buffer BUFx4_ASAP7_75t_L ${name}_$index [expr {$x + $step * $index}] $y $input_net]
    lappend ::trunk_nets $input_net
  }
  return $input_net
}

# clk_core root at the inner corner of the L, next to its pin and the timing unit
# the test mux drives two strong buffers beside it, one for the register tree and one for the lane trunk
# The register tree starts five buffers later than the lane trunk (about 150 ps), since the
# lanes' flops and the ingress writers sit a trunk and a lane tree below their pins. With two
# buffers the flat estimate put the register tree at 420 to 500 ps and the lanes and writers at
# 520 to 582 ps (top-route-12).
set lane_top [expr {$lane_y + $lane_height}]
set between [expr {$margin_x + 4 * $lane_pitch - $channel / 2}]
set core_mux [$block findInst u_test_mux_core.u_clock_or]
place_at $core_mux [expr {$notch_x - 3.0}] [expr {$notch_y + 1.08}]
place_at [$block findInst u_test_mux_core.u_select_inv] [expr {$notch_x - 5.0}] [expr {$notch_y + 1.08}]
set core_source [[$core_mux findITerm Y] getNet]
set core_loads [lmap iterm [$core_source getITerms] {expr {[$iterm getInst] eq $core_mux ? [continue] : $iterm}}]
set register_delay $core_source
foreach index {0 1 2 3 4} {
  set register_delay [new_buffer BUFx4_ASAP7_75t_L core_register_delay_$index [expr {$notch_x - 12.0 - 2.0 * $index}] [expr {$notch_y + 1.08}] $register_delay]
}
set register_root [new_buffer BUFx24_ASAP7_75t_L core_register_root [expr {$notch_x - 9.0}] [expr {$notch_y + 1.08}] $register_delay]
set lane_root [new_buffer BUFx24_ASAP7_75t_L core_lane_root [expr {$notch_x - 9.0}] [expr {$notch_y + 1.35}] $core_source]
foreach iterm $core_loads {
  $iterm disconnect
  if {[string match u_lane* [[$iterm getInst] getName]]} continue
  $iterm connect $register_root
}

# lane trunk
# from the inner corner down the channel between lanes 3 and 4 into the south margin, with a
# repeater halfway, then an H: a repeater and a buffer toward the middle of each half of the row,
# one buffer between each pair of lanes, and the pair's two pins 44 um either side of it.
# Every lane pin is then the same number of buffers and the same length of wire from the root, and
# each buffer by a pair gives the lanes' own tree a sharp edge. The four delay buffers that held
# the lane pins back in top-route-7 to top-route-10 are gone: flat, they put the lanes' flops 250 ps
# after the top's registers, because each lane's own insertion from its pin is about 195 ps there,
# not the 120 to 160 ps of its view, behind a half-row wire to four pins.
set trunk_nets {}
set margin_row [expr {$row_margin + 1.08}]
set riser [new_buffer BUFx16f_ASAP7_75t_L core_lane_riser $between [expr {($notch_y + $margin_row) / 2.0}] $lane_root]
set trunk [new_buffer BUFx24_ASAP7_75t_L core_lane_trunk $between $margin_row $riser]
lappend trunk_nets $lane_root $riser $trunk
foreach index {0 1 2 3 4} {
  lappend trunk_nets [$block findNet core_register_delay_${index}_out]
}
foreach side {-1 1} lanes {{0 1 2 3} {4 5 6 7}} {
  set x [expr {$between + $side * 2 * $lane_pitch}]
  set name [expr {$side < 0 ? "west" : "east"}]
  set repeater [new_buffer BUFx16f_ASAP7_75t_L core_lane_repeater_$name [expr {$between + $side * $lane_pitch}] $margin_row $trunk]
  set half [new_buffer BUFx24_ASAP7_75t_L core_lane_half_$name $x $margin_row $repeater]
  lappend trunk_nets $repeater $half
  foreach pair [list [lrange $lanes 0 1] [lrange $lanes 2 3]] {
    set pins [lmap lane $pair {[$block findInst u_lane$lane] findITerm clk_core}]
    set pair_x [expr {([lindex [pin_center [lindex $pins 0]] 0] + [lindex [pin_center [lindex $pins 1]] 0]) / 2.0}]
    set quarter [new_buffer BUFx12f_ASAP7_75t_L core_lane_pair_[join $pair _] $pair_x $margin_row $half]
    lappend trunk_nets $quarter
    foreach iterm $pins {
      $iterm connect $quarter
    }
  }
}
# ingress writers on the lane trunk
# Each writer sits over its lane, up to 360 um from the register root, and the tree builder
# clocked lane 0's writer 150 ps after the rest of the register tree (top-route-12 estimate).
# Its buffer hangs on the trunk buffer of its lane pair, so that every writer is clocked from
# the same point as its lane and the tree builder makes only its local subtree.
# The pair buffer sits in the south margin and its writers 110 um further up, past the lanes, so
# their branches were the longest wires of the pair's net, and their delay differed by pair: 116.8 ps
# for lane 0's writer and 203.0 ps for lane 4's (top-route-16, placement estimate), which clocked the
# writers of lanes 4 to 7 up to 138 ps after the lane flops that feed them and took about 1,000 hold
# buffers into each of lanes 4 and 6's pin channels. A feed buffer at the top of the channel between
# the pair's lanes now drives the pair's two writers, each the same 44 um away.
set writer_feeds {}
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
  set pins [lmap lane $pair {[$block findInst u_lane$lane] findITerm clk_core}]
  set pair_x [expr {([lindex [pin_center [lindex $pins 0]] 0] + [lindex [pin_center [lindex $pins 1]] 0]) / 2.0}]
  set feed [new_buffer BUFx12f_ASAP7_75t_L core_writer_feed_[join $pair _] $pair_x [expr {$lane_top + 2.16}] \
    [[lindex $pins 0] getNet]]
  foreach lane $pair {
    dict set writer_feeds $lane $feed
  }
  lappend trunk_nets $feed
}
set writer_nets {}
foreach lane {0 1 2 3 4 5 6 7} {
  set pair_net [dict get $writer_feeds $lane]
  set clock_pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]
        && [string match "u_ingress.g_lane\\\[$lane\\\].u_writer.*" [string map {\\ {}} [$inst getName]]]} {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL"} {
        error "[$inst getName] has no CLK pin"
      }
      lappend clock_pins $clock_pin
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x / 1000.0}]
      set sum_y [expr {$sum_y + $y / 1000.0}]
    }
  }
  if {![llength $clock_pins]} {
    error "no writer flops found for lane $lane"
  }
  set count [llength $clock_pins]
  set writer_net [new_buffer BUFx12f_ASAP7_75t_L core_writer_$lane [expr {$sum_x / $count}] [expr {$sum_y / $count}] $pair_net]
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $writer_net
  }
  lappend writer_nets $writer_net
  puts "lane $lane writer: $count flops on the lane trunk"
}

foreach lane {0 1 2 3 4 5 6 7} {
  if {[[[$block findInst u_lane$lane] findITerm clk_core] getNet] eq "NULL"} {
    error "u_lane$lane/clk_core is not on the lane trunk"
  }
}

# receive test muxes under their lanes' clk_rx pins
# Global placement decides where these cells go, and in top-route-31's first placement it put
# lane 0's mux 56 um east of the lane's pin, beside lane 1. The detour took the worst receive
# input hold before repair from -125.5 ps (top-route-30) to -232.3 ps, and the hold buffers on
# lane 0's pcs_rx_block nets overflowed the global route there for 27 iterations.
set receive_muxes 0
foreach inst [$block getInsts] {
  if {![regexp {^g_rx_mux\\?\[(\d)\\?\]\.u_test_mux_rx\.(u_clock_or|u_select_inv)$} [$inst getName] -> lane cell]} continue
  lassign [pin_center [[$block findInst u_lane$lane] findITerm clk_rx]] x
  place_at $inst [expr {$cell eq "u_clock_or" ? $x : $x - 2.0}] $margin_row
  incr receive_muxes
}
if {$receive_muxes != 16} {
  error "$receive_muxes receive test mux cells found, 16 expected"
}

# rams leave the tree builder, which would put them on its macro tree ahead of the registers,
# and join the register tree's nearest leaf once it is built
set ram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $rams} {
    set clock_pin [$inst findITerm clk]
    lappend ram_clocks $clock_pin [$clock_pin getNet]
    $clock_pin disconnect
  }
}

# transmit trunks
# Each transmit clock's test mux sits by its pin in the south margin between lanes 3 and 4, and a
# riser takes it up that channel to a root above the lane row. The root drives one buffer in the
# middle of each half of the row, and each of those a buffer over each of its four lanes' pins.
# Both clocks get the same cells at places mirrored about the channel, so that a lane sees equal
# delay on its two mux inputs. The trunk nets are kept from repair, which would buffer them as
# long wires.
set channel_row [expr {$lane_top + 2.16}]
foreach clock {tx50 tx25} side {-1 1} {
  set mux [$block findInst u_test_mux_$clock.u_clock_or]
  place_at $mux [expr {$between + $side * 2.0}] $margin_row
  place_at [$block findInst u_test_mux_$clock.u_select_inv] [expr {$between + $side * 4.0}] $margin_row
  set source [[$mux findITerm Y] getNet]
  set lane_pins {}
  foreach iterm [$source getITerms] {
    if {[[$iterm getInst] getName] ne [$mux getName] && ![$iterm isOutputSignal]} {
      if {![string match u_lane* [[$iterm getInst] getName]]} {
        error "[[$iterm getInst] getName] is on the $clock trunk, which serves only lane pins"
      }
      lappend lane_pins $iterm
    }
  }
  foreach iterm $lane_pins {
    $iterm disconnect
  }
  set riser [new_buffer BUFx16f_ASAP7_75t_L ${clock}_riser [expr {$between + $side * 2.0}] [expr {$margin_row + 0.27}] $source]
  set root [new_buffer BUFx16f_ASAP7_75t_L ${clock}_root [expr {$between + $side * 2.0}] $channel_row $riser]
  lappend trunk_nets $source $riser $root
  foreach half {west east} direction {-1 1} {
    set half_x [expr {$between + $direction * 2 * $lane_pitch + $side * 1.0}]
    set half_net [new_buffer BUFx16f_ASAP7_75t_L ${clock}_half_$half $half_x $channel_row $root]
    lappend trunk_nets $half_net
    foreach iterm $lane_pins {
      set lane [[$iterm getInst] getName]
      regexp {(\d+)} $lane -> index
      if {($index < 4) != ($half eq "west")} continue
      lassign [pin_center $iterm] x y
      set branch [new_buffer BUFx4_ASAP7_75t_L ${clock}_branch_$lane [expr {$x + $side * 0.6}] [expr {$y + 1.08}] $half_net]
      $iterm connect $branch
      lappend trunk_nets $branch
    }
  }
  puts "transmit trunk $clock: [llength $lane_pins] lane pins"
}

# clk_scan tree to the twelve test muxes
# clk_scan runs from its pin at the foot of the west edge to a hub in the south margin between
# lanes 3 and 4. The hub feeds a branch buffer for each half of the receive muxes, one beside the
# transmit muxes and one for the muxes of clk_core and clk_ctl.
set scan_port_buffer ""
foreach iterm [[[$block findBTerm clk_scan] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set scan_port_buffer [$iterm getInst]
  }
}
set scan_muxes {}
set old_buffers {}
set pending [list [[$scan_port_buffer findITerm Y] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match *u_test_mux*.u_clock_or [$inst getName]]} {
      lappend scan_muxes $iterm
    } else {
      error "[$inst getName] is on clk_scan, which serves only the test muxes"
    }
  }
}
if {[llength $scan_muxes] != 12} {
  error "clk_scan reaches [llength $scan_muxes] test muxes, not 12"
}
foreach iterm $scan_muxes {
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set scan_net [[$scan_port_buffer findITerm Y] getNet]
$scan_net setSigType CLOCK
foreach {x y} [list 2.0 $margin_row 120.0 $margin_row 240.0 $margin_row] index {0 1 2} {
  set scan_net [new_buffer BUFx16f_ASAP7_75t_L clk_scan_trunk_$index $x $y $scan_net]
  lappend trunk_nets $scan_net
}
set scan_hub [new_buffer BUFx16f_ASAP7_75t_L clk_scan_hub $between $margin_row $scan_net]
set scan_west [new_buffer BUFx12f_ASAP7_75t_L clk_scan_branch_west [expr {$between - 2 * $lane_pitch}] $margin_row $scan_hub]
set scan_east [new_buffer BUFx12f_ASAP7_75t_L clk_scan_branch_east [expr {$between + 2 * $lane_pitch}] $margin_row $scan_hub]
set scan_north [new_buffer BUFx12f_ASAP7_75t_L clk_scan_branch_north [expr {$between - 4.0}] [expr {$ram_y + $ram_height + 4.0}] $scan_hub]

# shift delay ahead of the early muxes
# Below the muxes the clk_core tree is far deeper than the others, and clk_ctl's registers must see
# clk_scan with the register tree. Each early mux therefore takes clk_scan through BUFx4 stages 2 um
# apart (14.7 ps at FF, 25.3 ps at SS). The transmit count and clk_ctl's match the FF gaps in mid
# arrival on top-route-17's tree at placement estimates: transmit pins 74 to 89 ps ahead of clk_core,
# clk_ctl's registers 221 ps ahead of the register tree.
# The receive pins launch the lanes' scan_out (clk_rx arcs in the lane's scan_shift views) into the
# top's scan flops and capture pcs_rx_block, pcs_rx_valid and scan_in from their ports. With 11 to
# 13 stages, top-route-19's tree at placement estimates gave the first +60.7 to +72.5 ps at FF
# (+104.4 to +105.8 ps at SS) and the second -51.5 to -62.7 ps at FF (-58.5 to -70.3 ps at SS), so
# three stages fewer put both sides near the middle of that window.
set scan_middle [new_buffer BUFx12f_ASAP7_75t_L clk_scan_branch_middle $between [expr {$margin_row + 0.27}] \
  [delay_chain clk_scan_delay_tx 5 $scan_hub $between [expr {$margin_row + 0.54}] 2.0]]
set receive_stages {8 9 10 9 8 9 10 9}
foreach iterm $scan_muxes {
  set name [[$iterm getInst] getName]
  lassign [pin_center $iterm] x y
  if {[regexp {rx_mux\\?\[(\d)\\?\]} $name -> lane]} {
    set branch_x [expr {$between + ($lane < 4 ? -2 : 2) * $lane_pitch}]
    set step [expr {$branch_x < $x ? -2.0 : 2.0}]
    $iterm connect [delay_chain clk_scan_delay_rx$lane [lindex $receive_stages $lane] \
      [expr {$lane < 4 ? $scan_west : $scan_east}] $x $y $step]
  } elseif {[string match *tx* $name]} {
    $iterm connect $scan_middle
  } elseif {[string match *ctl* $name]} {
    set step [expr {$between - 4.0 < $x ? -2.0 : 2.0}]
    $iterm connect [delay_chain clk_scan_delay_ctl 15 $scan_north $x $y $step]
  } else {
    $iterm connect $scan_north
  }
}
lappend trunk_nets $scan_hub $scan_west $scan_east $scan_middle $scan_north

# The hand-built trunks stay as built, since repair would buffer them again as long wires. The
# tree builder's own clock net repair stops on a dont_touch net, so it is left off, and its
# trees keep their wires short by the buffer distance.
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# trees of the other clocks, each from its test mux
set tree_roots {}
foreach inst [$block getInsts] {
  if {[string match u_test_mux_*.u_clock_or [$inst getName]] && ![string match *tx* [$inst getName]]
      && ![string match *core* [$inst getName]]} {
    lappend tree_roots [[[$inst findITerm Y] getNet] getName]
  }
}
lappend tree_roots [$register_root getName]
foreach net $writer_nets {
  lappend tree_roots [$net getName]
}
detailed_placement
clock_tree_synthesis -clk_nets $tree_roots -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -dont_use_dummy_load \
  -distance_between_buffers 80 -sink_clustering_size 24 -sink_clustering_max_diameter 50

# leaves in the band
# The register tree's lowest buffers sit north of the SRAM band, and its leaves in the band and in
# the channel below it hung on branches of 60 to 190 um. Behind their repeaters they were the latest
# sinks (clkbuf_leaf_335 at 665.8 ps at SS in top-route-21's placement estimate). Each writer root
# in the band drives its net at about 460 ps, when the register tree reaches the inputs of its last
# branch buffers, so a leaf more than 60 um from its driver moves to a feed buffer beside the
# nearest writer root, if that root is nearer. The SRAM clock buffers then follow their leaves. The
# span is shorter than the repeaters' because the channel's leaves on 70 to 85 um branches stayed at
# 590 to 596 ps. Leaf nets wider than 60 um get a BUFx12f, which clocks the far end of a 97 um leaf
# 15 ps sooner. On top-route-21's placement the feeds took the estimate from 678.3 to 588.9 ps of
# insertion and from 163.1 to 73.7 ps of skew at SS, and the wide leaves to 582.0 and 66.8 ps
# (378.5 and 72.1 ps at FF, from 427.1 and 120.6 ps).
set band_span 60.0
set root_places {}
foreach net $writer_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend root_places [pin_center $iterm]
    }
  }
}
set band_feeds {}
set wide_leaves 0
set pending [list $register_root]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set leaf 1
    foreach load [$output getITerms] {
      if {![$load isOutputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {!$leaf} {
      lappend pending $output
      continue
    }

    # wide leaf net
    set box [$output getTermBBox]
    if {max([$box dx], [$box dy]) / 1000.0 > 60.0 && [[$inst getMaster] getName] eq "BUFx8_ASAP7_75t_L"} {
      $inst swapMaster [$db findMaster BUFx12f_ASAP7_75t_L]
      incr wide_leaves
    }

    # long branch to a band feed
    lassign [pin_center $driver] x0 y0
    lassign [pin_center $iterm] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $band_span} continue
    set best $distance
    set nearest ""
    foreach place $root_places lane {0 1 2 3 4 5 6 7} {
      lassign $place x2 y2
      set span [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
      if {$span < $best} {
        set best $span
        set nearest $lane
      }
    }
    if {$nearest eq ""} continue
    if {![dict exists $band_feeds $nearest]} {
      lassign [lindex $root_places $nearest] x2 y2
      dict set band_feeds $nearest [new_buffer BUFx12f_ASAP7_75t_L core_band_feed_$nearest [expr {$x2 + 2.0}] $y2 \
        [lindex $writer_nets $nearest]]
    }
    $iterm disconnect
    $iterm connect [dict get $band_feeds $nearest]
    puts [format "%s on band feed %d, %.1f um from it instead of %.1f um" [$inst getName] $nearest $best $distance]
  }
}
set band_feed_nets [dict values $band_feeds]
puts "register tree: [llength $band_feed_nets] band feeds, $wide_leaves wide leaves on a BUFx12f"

# repeaters on the register tree's long branches
# The tree builder left branches of up to 166 um without a buffer (clkbuf_5_21_0 to
# clkbuf_leaf_321 in top-route-13), and such a leaf then took 279 ps. Six repeaters took the flat
# estimate from 754.0 to 705.8 ps of insertion and 255.6 to 207.4 ps of skew (top-trial-j).
set repeater_span 90.0
set repeaters 0
set pending [list $register_root]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    lappend pending [[$inst findITerm Y] getNet]
    if {$driver eq ""} continue
    lassign [pin_center $driver] x0 y0
    lassign [pin_center $iterm] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil($distance / $repeater_span)) - 1}]
    if {$count < 1} continue
    set input $net
    $iterm disconnect
    for {set step 1} {$step <= $count} {incr step} {
      set fraction [expr {double($step) / ($count + 1)}]
      set x [expr {$x0 + ($x1 - $x0) * $fraction}]
      set y [expr {$y0 + ($y1 - $y0) * $fraction}]
      if {$x > $notch_x - 1.0 && $y > $notch_y - 1.0} {
        set y [expr {$notch_y - 2.0}]
      }
      set input [new_buffer BUFx12f_ASAP7_75t_L core_repeater_$repeaters $x $y $input]
      incr repeaters
    }
    $iterm connect $input
  }
}
puts "register tree: $repeaters repeaters on long branches"

# rams behind a buffer of their own on the net that drives the leaf buffer of the nearest clk_core
# register of their own tree
# The SRAMs' inputs need 50 ps of hold. Clocked ahead of the registers around them by the
# difference between a loaded leaf buffer and their own, they meet it without hold buffers on
# every write data bit, and their reads gain the same time. Their own buffer keeps their pins'
# load off the net above the leaves, which otherwise delays every register below it.
# An ingress SRAM is written only by its lane's writer, so it joins that writer's tree. On the
# register tree it was clocked about 130 ps after the writer, and 1,254 write data pins missed
# hold by up to 128.6 ps before repair (top-trial-a2).
# A band feed hangs on a writer root but carries register tree leaves, so a writer's walk stops at
# its band feed: walked through it, top-route-32's lane 5 ingress SRAM took a band feed leaf's flop
# 3.8 um away as its writer's nearest, was clocked from the feed, and needed 845 hold buffers in the
# 19.5 um channel beside it, where 667 of the detailed route's 891 violations were left.
set band_feed_names {}
foreach net $band_feed_nets {
  dict set band_feed_names [$net getName] 1
}
set core_flops {}
set pending [list $register_root register]
foreach net $band_feed_nets {
  lappend pending $net register
}
foreach lane {0 1 2 3 4 5 6 7} {
  lappend pending [lindex $writer_nets $lane] writer$lane
}
while {[llength $pending]} {
  set pending [lassign $pending net tree]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} continue
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$tree ne "register" && [dict exists $band_feed_names [$output getName]]} continue
      lappend pending $output $tree
    } elseif {[regexp {^(SDFH|DFF)} $master]} {
      lassign [$inst getLocation] x y
      lappend core_flops [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $net $tree]
    }
  }
}
foreach {clock_pin net} $ram_clocks {
  lassign [pin_center $clock_pin] ram_x ram_y
  set ram [$clock_pin getInst]
  set own_tree register
  if {[regexp {g_buf\\?\[(\d)\\?\]\.u_ing_buf} [$ram getName] -> lane]} {
    set own_tree writer$lane
  }
  set best 1e9
  foreach flop $core_flops {
    lassign $flop x y leaf tree
    if {$tree ne $own_tree} continue
    set distance [expr {abs($x - $ram_x) + abs($y - $ram_y)}]
    if {$distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$best == 1e9} {
    error "no $own_tree flop found for [$ram getName]"
  }
  set parent $nearest
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if {$parent eq $nearest} {
    error "leaf [$nearest getName] has no driving buffer"
  }
  set ram_buffer [new_buffer BUFx8_ASAP7_75t_L ram_clock_[string map {\\ {} . _ [ _ ] _} [$ram getName]] \
    [expr {$ram_x - 1.0}] $ram_y $parent]
  $clock_pin connect $ram_buffer
  puts [format "ram %s clock from %s on the %s tree, ahead of %s %.1f um away" [$ram getName] [$parent getName] \
    $own_tree [$nearest getName] $best]
}
detailed_placement

# constraints again with the tree built, so port budgets take the mean arrival from the tree
set ::clock_tree_built 1
read_sdc $sdc_dir/drive.sdc
read_sdc $sdc_dir/func_50G.sdc

# scan_en and the chain inputs are left free in the flow, so that they get buffer trees and the
# shift paths get hold repair; the sign-off modes hold them by case analysis
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]

# lanes' scan enable from the south-west corner
# The lanes take scan_en on their south edges, and its port is on the west edge above lane 0.
# Repair buffers a net along its Steiner tree, which crosses the row of lanes: in top-route-31 it
# put a BUFx24 north of lane 0 to drive all eight lane pins, and the global route overflowed 140
# cells over lane 0 with that one net. The lane pins therefore get a buffer of their own in the
# south-west corner, so that the net reaches them along the west and south margins.
set lane_enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sar_lane"} {
    lappend lane_enables [$inst findITerm scan_en]
  }
}
set enable_source [[lindex $lane_enables 0] getNet]
foreach iterm $lane_enables {
  if {[$iterm getNet] ne $enable_source} {
    error "the lanes' scan_en pins are on more than one net before repair"
  }
  $iterm disconnect
}
set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_enable_lanes]
set enable_net [odb::dbNet_create $block scan_enable_lanes_out]
[$enable_buffer findITerm A] connect $enable_source
[$enable_buffer findITerm Y] connect $enable_net
foreach iterm $lane_enables {
  $iterm connect $enable_net
}
lassign [[[$block findInst u_lane0] getBBox] xMin] lane_west
place_at $enable_buffer [expr {$lane_west / 1000.0 - 3.0}] $margin_row
detailed_placement

# The receive inputs are repaired for hold here too. The constraints take each receive port's
# budget from the mean arrival of its clock at the top's registers, and the lanes, as blocks, are
# no such register, so the budget stands at the port: data leaves the port at the clock's edge and
# must reach a lane's pcs_rx_block pin after the clock that reaches its clk_rx pin through the test
# mux (82.1 ps at SS) and the lane view's hold time there (38.1 ps). top-route-20's global route,
# without this repair, gave func_50G hold -83.3 ps at SS on lane 0's pcs_rx_block with 44.9 ps of
# data delay. In top-route-19 the shift hold stage's buffers on the same inputs (948) had covered
# it; with three receive clk_scan stages fewer that stage pads them less. Flat timing, which takes
# the reference among the lanes' registers, checks these paths in full.
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# repair at both corners
# hold gets a margin, because the lanes' views are timed apart from the top
# Slew and setup get wide margins because routing lengthens the long data nets beyond their
# placement estimate. On top-route-30's routed database the worst paths ran through AO21x1
# gates of the port 1 read mux, estimated at 11 to 16 fF and 240 ps of slew and extracted at 15 to
# 29 fF and up to 451 ps, and extraction gave setup -161.6 ps where the placement estimate of the
# same wires gave +5.3 ps. A 40% margin takes such drivers below 192 ps of estimated slew.
# Setup and slew are repaired against the scaled signal wire capacitance of setup.tcl (top-route-33's
# extraction), hold on the platform's own figures.
set_signal_wire_rc $signal_wire_cap_scale
estimate_parasitics -placement
report_worst_slack -max
repair_design -slew_margin 40 -cap_margin 40
repair_timing -setup -setup_margin 20 -skip_pin_swap
estimate_parasitics -placement
report_worst_slack -max
report_tns
set_signal_wire_rc 1
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement -max_displacement {2800 560}
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/4_1_cts.odb
