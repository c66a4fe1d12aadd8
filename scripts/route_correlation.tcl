# Estimated against extracted parasitics on one routed database of the top, func_50G at SS.
# The session times the routed database with the placement estimate of every net (the estimate
# that the tree stage's repair and each ECO pass use for the nets they change), then with the
# extracted SPEF, then with the estimate again. For the worst extracted endpoints it prints, under
# both, the slack, the launch and capture clock network delays and the data arrival, so that a gap
# between the two timings can be put down to the clock tree or to the data paths; and it prints the
# ratio of extracted to estimated wire capacitance over all nets and by estimated capacitance, with
# each worst path's nets, so that a data path gap can be put down to the model (every net a little)
# or to routes (a few nets a lot).
# Environment: SAR_BUILD, SAR_LANE_LIB, CORRELATION_DB (database in SAR_BUILD, without .odb),
# CORRELATION_SPEF (extracted SPEF of that database), CORRELATION_PATHS (endpoints compared).
# A figure that cannot be read stops the session with an error.
source [file join [file dirname [info script]] ../flow/sicuani_sar/setup.tcl]
read_db $build/$::env(CORRELATION_DB).odb
set ::clock_tree_built 1
read_sdc $sdc_dir/drive.sdc
read_sdc $sdc_dir/func_50G.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set scene [sta::cmd_scene]
set paths $::env(CORRELATION_PATHS)

proc slack_line {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $label $setup \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  return $setup
}

# wire capacitance of every net with at least two pins, in fF
proc wire_caps {} {
  set caps {}
  foreach net [get_nets -hierarchical *] {
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    dict set caps [get_full_name $net] [expr {[$net wire_capacitance $::scene max] * 1e15}]
  }
  return $caps
}

# slack, launch and capture clock network delay and data arrival of the worst path to a pin
proc path_figures {pin} {
  sta::redirect_string_begin
  report_checks -path_delay max -to $pin -digits 1
  set text [sta::redirect_string_end]
  # a path from an input port has no launch clock line, and one to an output port no capture line
  set clocks [lmap {line delay} [regexp -all -inline -line {^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $text] {set delay}]
  if {![regexp -line {^\s+(-?[\d.]+)\s+data arrival time} $text -> arrival]
      || ![regexp -line {^\s+(-?[\d.]+)\s+slack} $text -> slack] || [llength $clocks] > 2} {
    error "path to $pin: report not read\n$text"
  }
  set launch -
  set capture -
  if {[llength $clocks] == 2} {
    lassign $clocks launch capture
  } elseif {[llength $clocks] == 1} {
    if {[regexp {Startpoint: \S+ \(input port} $text]} {
      set capture [lindex $clocks 0]
    } elseif {[regexp {Endpoint: \S+ \(output port} $text]} {
      set launch [lindex $clocks 0]
    } else {
      error "path to $pin: one clock line, neither end a port\n$text"
    }
  }
  return [list $slack $launch $capture $arrival]
}

estimate_parasitics -placement
set first [slack_line "placement estimate"]
set estimated [wire_caps]

read_spef $::env(CORRELATION_SPEF)
report_parasitic_annotation
slack_line "extracted"
set extracted [wire_caps]
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set nets {}
  foreach pin [[$path_end path] pins] {
    set net [$pin net]
    if {$net ne "NULL" && $net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} {
      lappend nets [get_full_name $net]
    }
  }
  lappend worst [list [get_full_name [[$path_end path] pin]] $nets]
}
if {![llength $worst]} {
  error "no path found"
}
# the reports come after the search, since a report ends the path objects that it found
set worst [lmap entry $worst {list {*}$entry [path_figures [lindex $entry 0]]}]
report_checks -path_delay max -fields {fanout cap slew} -digits 1

estimate_parasitics -placement
set again [slack_line "placement estimate again"]
if {abs($again - $first) > 0.05} {
  error "the estimate did not replace the extracted parasitics ($first ps, then $again ps)"
}
puts "the worst extracted path's endpoint with the placement estimate:"
report_checks -path_delay max -to [lindex $worst 0 0] -fields {fanout cap slew} -digits 1

puts "endpoint: slack, launch clock, capture clock, data arrival (ps), extracted / estimated"
set sums {0 0 0 0}
set n 0
foreach entry $worst {
  lassign $entry endpoint nets ext
  set est [path_figures $endpoint]
  puts [format "%-60s slack %7s / %7s  launch %6s / %6s  capture %6s / %6s  arrival %7s / %7s" $endpoint \
    [lindex $ext 0] [lindex $est 0] [lindex $ext 1] [lindex $est 1] [lindex $ext 2] [lindex $est 2] [lindex $ext 3] [lindex $est 3]]
  if {"-" in $ext || "-" in $est} continue
  set sums [lmap sum $sums a $ext b $est {expr {$sum + $a - $b}}]
  incr n
}
if {!$n} {
  error "no endpoint between two registers among the worst $paths"
}
puts [format "mean over %d endpoints between registers, extracted less estimated: slack %.1f ps, launch clock %.1f ps, capture clock %.1f ps, data arrival %.1f ps" \
  $n {*}[lmap sum $sums {expr {$sum / $n}}]]

# whole-design ratio, and ratio by estimated wire capacitance
set bins {0 2 5 10 20 50 1e9}
set total_est 0.0
set total_ext 0.0
set missing 0
foreach low [lrange $bins 0 end-1] {
  dict set sum_est $low 0.0
  dict set sum_ext $low 0.0
  dict set count $low 0
}
dict for {name est} $estimated {
  if {![dict exists $extracted $name]} {
    incr missing
    continue
  }
  set ext [dict get $extracted $name]
  set total_est [expr {$total_est + $est}]
  set total_ext [expr {$total_ext + $ext}]
  foreach low [lrange $bins 0 end-1] high [lrange $bins 1 end] {
    if {$est >= $low && $est < $high} {
      dict set sum_est $low [expr {[dict get $sum_est $low] + $est}]
      dict set sum_ext $low [expr {[dict get $sum_ext $low] + $ext}]
      dict incr count $low
    }
  }
}
if {$total_est <= 0} {
  error "no estimated wire capacitance"
}
puts [format "nets %d, not in both %d; wire capacitance estimated %.1f pF, extracted %.1f pF, ratio %.3f" \
  [dict size $estimated] $missing [expr {$total_est / 1000}] [expr {$total_ext / 1000}] [expr {$total_ext / $total_est}]]
foreach low [lrange $bins 0 end-1] high [lrange $bins 1 end] {
  set est [dict get $sum_est $low]
  puts [format "estimated %s to %s fF: %6d nets, estimated %9.1f fF, extracted %9.1f fF, ratio %s" $low $high \
    [dict get $count $low] $est [dict get $sum_ext $low] [expr {$est > 0 ? [format %.3f [expr {[dict get $sum_ext $low] / $est}]] : "-"}]]
}

foreach entry [lrange $worst 0 9] {
  lassign $entry endpoint nets ext
  puts [format "nets of the path to %s (extracted slack %.1f ps), wire capacitance estimated / extracted:" $endpoint [lindex $ext 0]]
  foreach net $nets {
    set est [expr {[dict exists $estimated $net] ? [format %.1f [dict get $estimated $net]] : "-"}]
    set ext_cap [expr {[dict exists $extracted $net] ? [format %.1f [dict get $extracted $net]] : "-"}]
    puts [format "  %-70s %7s / %7s fF" $net $est $ext_cap]
  }
}
