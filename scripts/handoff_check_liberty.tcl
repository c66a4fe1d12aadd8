set cell $env(HANDOFF_CELL)
set liberty $env(HANDOFF_LIBERTY)

# the sign-off command's tolerance for a rebuilt Liberty figure
set tolerance_percent 1.0
set tolerance_ps 0.5

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# routed figures
set file [open $env(HANDOFF_FIGURES)]
set lines [split [string trim [read $file]] "\n"]
close $file
set clocks {}
set buses {}
set loads {}
set insertions {}
set routed {}
foreach line $lines {
  switch [lindex $line 0] {
    clock {
      lassign $line kind name period waveform sources
      dict set clocks $name [list $period $waveform $sources]
    }
    port {
      lassign $line kind name direction
      if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        set base $name
        set index ""
      }
      dict lappend buses $base [list $index $direction]
    }
    load {
      dict set loads [lindex $line 1] [lindex $line 2]
    }
    insertion {
      dict set insertions [lindex $line 1] [lrange $line 2 end]
    }
    input -
    output {
      lappend routed $line
    }
  }
}
if {![dict size $clocks] || ![dict size $buses] || ![llength $routed]} {
  puts "liberty $liberty: $env(HANDOFF_FIGURES) has no clocks, ports or figures"
  exit 1
}

# the view in a netlist of its own
set wrapper [file rootname $env(HANDOFF_FIGURES)].v
set file [open $wrapper w]
set declarations {}
set connections {}
dict for {base bits} $buses {
  set direction [lindex $bits 0 1]
  set indices [lmap bit $bits {lindex $bit 0}]
  if {[lindex $indices 0] eq ""} {
    lappend declarations "  $direction $base;"
  } else {
    set indices [lsort -integer $indices]
    lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $base;"
  }
  lappend connections ".$base\($base\)"
}
puts $file "module ${cell}_view ([join [dict keys $buses] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $cell view ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_liberty $liberty
read_verilog $wrapper
link_design ${cell}_view

dict for {name clock} $clocks {
  lassign $clock period waveform sources
  create_clock -name $name -period $period -waveform $waveform [get_ports $sources]
}
set_propagated_clock [all_clocks]
dict for {name load} $loads {
  set_load $load [get_ports $name]
}
foreach line $routed {
  if {[lindex $line 0] eq "input" && [lindex $line end] ne "exception"} {
    set_input_delay 0 -add_delay -clock [lindex $line 2] [get_ports [lindex $line 1]]
  }
}
sta::worst_slack_cmd max

# compare
set compared 0
set failed 0
set exceptions {}
set worst_difference 0.0
set worst_figure ""
set early_gap 0.0
set early_port ""
foreach line $routed {
  set view ""
  if {[lindex $line 0] eq "output"} {
    lassign $line kind name clock min_max figure
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
      set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $min_max]
      if {$path ne "NULL"} {
        set view [ps [$path arrival]]
      }
    }

    # write_timing_model gives an output one clock-to-output table, from the late arrival, so the
    # early arrival is only reported
    if {$min_max eq "min" && $view ne ""} {
      if {$view - $figure > $early_gap} {
        set early_gap [expr {$view - $figure}]
        set early_port $name
      }
      continue
    }
  } else {
    lassign $line kind name clock rise_fall min_max figure
    if {$figure eq "exception"} {
      lappend exceptions "$name/$clock/$min_max"
      continue
    }
    foreach end [find_timing_paths -${rise_fall}_from [get_ports $name] -path_delay $min_max \
                   -group_path_count 1000 -endpoint_path_count 1] {
      if {![$end is_check] || [get_name [$end target_clk]] ne $clock} {
        continue
      }
      set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      if {$min_max eq "max"} {
        set margin [ps [expr {$delay - [$end target_clk_delay] + [$end margin]}]]
      } else {
        set margin [ps [expr {[$end target_clk_delay] - $delay + [$end margin]}]]
      }
      if {$view eq "" || $margin > $view} {
        set view $margin
      }
    }
  }
  incr compared
  set label [lrange $line 0 end-1]
  if {$view eq ""} {
    puts "missing: $label, routed [format %.2f $figure] ps"
    incr failed
    continue
  }
  set difference [expr {abs($view - $figure)}]
  if {$difference > $worst_difference} {
    set worst_difference $difference
    set worst_figure "$label: view [format %.2f $view] ps, routed [format %.2f $figure] ps"
  }
  if {$difference > max($tolerance_ps, $tolerance_percent / 100.0 * abs($figure))} {
    puts "differs: $label: view [format %.2f $view] ps, routed [format %.2f $figure] ps"
    incr failed
  }
}

# a check of the view at an input that the routed database does not time
set timed_inputs {}
foreach line $routed {
  if {[lindex $line 0] eq "input"} {
    dict set timed_inputs [lindex $line 1] 1
  }
}
set untimed {}
foreach arc_set [[sta::find_liberty_cell $cell] timing_arc_sets] {
  set port [[$arc_set to] name]
  if {[$arc_set role] in {setup hold} && ![dict exists $timed_inputs $port] && $port ni $untimed} {
    lappend untimed $port
  }
}
if {[llength $untimed]} {
  puts "extra: the view has checks at [llength $untimed] inputs that the routed database does not time ([lrange $untimed 0 5])"
  incr failed
}

# clock insertion, as the clock tree paths of each clock pin
set file [open $liberty]
set text [read $file]
close $file
dict for {name clock} $clocks {
  foreach source [lindex $clock 2] {
    set found {}
    set begin [string first "pin(\"$source\")" $text]
    if {$begin < 0} {
      set begin [string first "pin($source)" $text]
    }
    if {$begin >= 0} {
      set end [expr {$begin + 2000}]
      foreach group {pin bus} {
        set next [string first "\n    $group\(" $text [expr {$begin + 1}]]
        if {$next >= 0 && $next < $end} {
          set end $next
        }
      }
      set body [string range $text $begin $end]
      foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
        if {[regexp $pattern $body -> value]} {
          lappend found $value
        }
      }
    }
    if {![llength $found] && ![dict exists $insertions $name]} {
      puts "insertion at $source: no register on $name in the view or the routed block"
      continue
    }
    if {[llength $found] != 2} {
      puts "missing: clock tree paths of $source"
      incr failed
      continue
    }
    set view [format "%.1f to %.1f ps" {*}$found]
    if {![dict exists $insertions $name]} {
      puts "missing: routed insertion of $name"
      incr failed
    } elseif {[dict get $insertions $name] eq "block"} {
      puts "insertion at $source: view $view, not compared, because the clock reaches a hardened block"
    } else {
      set routed_view [format "%.1f to %.1f ps" {*}[dict get $insertions $name]]
      set status "agrees"
      foreach value $found figure [dict get $insertions $name] {
        if {abs($value - $figure) > max($tolerance_ps, $tolerance_percent / 100.0 * abs($figure))} {
          set status "differs"
          incr failed
        }
      }
      puts "insertion at $source: view $view, routed $routed_view, $status"
    }
  }
}
puts "liberty [file tail $liberty]: $compared figures compared, $failed failures"
puts "worst difference [format %.2f $worst_difference] ps ($worst_figure)"
puts "not compared: early output arrival, which the view puts up to [format %.2f $early_gap] ps later than routed ($early_port)"
if {[llength $exceptions]} {
  set exceptions [lsort -unique $exceptions]
  puts "not compared, under a path delay exception: [llength $exceptions] ([lrange $exceptions 0 5] ...)"
}
if {$failed} {
  exit 1
}
