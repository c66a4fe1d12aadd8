source flow/common/open.tcl
set settings [read_config $env(LANE_CONFIG)]
read_db $env(LANE_BUILD)/3_1_place_gp.odb
set block [ord::get_db_block]

# the port or the first gate that a clock pin is driven from, through buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
}

proc ports_by_x {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lassign [$bterm getFirstPinLocation] status x y
      lappend found [list $x [$bterm getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}

# chains per domain
# each domain gets the fewest chains that hold it, and spare ports then go to the domain with the longest chains
set limit [dict get $settings SCAN_MAX_FLOPS]
set scan_inputs [ports_by_x $block {scan_in\[*\]}]
set chains {}
dict for {domain flops} $domains {
  dict set chains $domain [expr {([llength $flops] + $limit - 1) / $limit}]
  puts "lane scan domain $domain: [llength $flops] flops, at least [dict get $chains $domain] chains"
}
set needed [tcl::mathop::+ {*}[dict values $chains]]
if {$needed > [llength $scan_inputs]} {
  error "scan needs $needed chains and the lane has [llength $scan_inputs] scan_in ports"
}
for {set spare [expr {[llength $scan_inputs] - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  dict for {domain count} $chains {
    set length [expr {double([llength [dict get $domains $domain]]) / $count}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains $longest
}

# order by location
# a domain is cut into upright strips, one a chain, and each chain climbs the west half of its strip
# and comes back down the east half, so that both its ends lie near the scan ports on the south edge
set strips {}
dict for {domain count} $chains {
  set flops [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $domains $domain]]
  set size [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $flops [expr {$index * $size / $count}] [expr {($index + 1) * $size / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} [lrange $strip $half end]]
    set order [concat $up $down]

    # neither a synchronizer's first stage nor the source count of an event synchronizer may drive
    # scan_out (SCAN_SYNC_FIRST is a list of name patterns)
    set sync_first [dict get $settings SCAN_SYNC_FIRST]
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [llength [lmap pattern $sync_first {expr {[string match $pattern [[lindex $order $last] getName]] ? 1 : [continue]}}]]} {
      incr last -1
    }
    set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]

    set center [[lindex $strip $half] getBBox]
    lappend strips [list [$center xMin] $domain $order]
  }
}

# stitch
# strips and port pairs are matched west to east, and each SI leaves the D net it shared since the swap
set tie_nets {}
set chain_list [open $env(LANE_BUILD)/scan_chains.csv w]
puts $chain_list "chain,domain,flops,first,last"
foreach strip [lsort -integer -index 0 $strips] scan_in $scan_inputs {
  lassign $strip x domain order
  set chain [string range $scan_in 8 end-1]
  set previous [[$block findBTerm $scan_in] getNet]
  foreach flop $order {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set shift_out [$flop findITerm QN]
    set previous [$shift_out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$flop getName]"]
      $shift_out connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    lappend tie_nets $tie_net
  }
  $scan_out connect $previous
  puts [format "lane scan chain %2d %-10s %3d flops, %s to %s" $chain $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $chain_list "$chain,$domain,[llength $order],[[lindex $order 0] getName],[[lindex $order end] getName]"
}
close $chain_list

# tie cells left without loads
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

write_db $env(LANE_BUILD)/3_2_scan_stitch.odb
