# write_timing_model sets the derates aside, so the figures are taken without them too
unset_timing_derate

set figures [open $env(HANDOFF_FIGURES) w]
sta::worst_slack_cmd max
sta::worst_slack_cmd min
proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# clocks and their ports
foreach clock [all_clocks] {
  set sources [lsort [lmap source [get_property $clock sources] {get_full_name $source}]]
  set waveform {}
  foreach edge [$clock waveform] {
    lappend waveform [ps $edge]
  }
  puts $figures [list clock [get_name $clock] [get_property $clock period] $waveform $sources]
}

# ports
foreach port [get_ports * -filter "direction == input || direction == output"] {
  puts $figures [list port [get_full_name $port] [get_property $port direction]]
}

# clock insertion: the early and late arrival of each clock's rising edge at its registers' clock
# pins, which a hardened block's view extends by its own tree
set block_cells {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set early {}
  set late {}
  set through_block 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "NULL"} {
      set cell_name [$cell name]
      if {![dict exists $block_cells $cell_name]} {
        set roles [lmap arc_set [$cell timing_arc_sets] {$arc_set role}]
        dict set block_cells $cell_name [expr {"max clock tree path" in $roles}]
      }
      if {[dict get $block_cells $cell_name]} {
        set through_block 1
      }
    }
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> tag_clock] || $tag_clock ne $name} {
          continue
        }
        set arrival [$path arrival]
        if {$side eq "min" && ($early eq "" || $arrival < $early)} {
          set early $arrival
        }
        if {$side eq "max" && ($late eq "" || $arrival > $late)} {
          set late $arrival
        }
      }
      $paths finish
    }
  }
  if {$through_block} {
    puts $figures [list insertion $name block]
  } elseif {$early ne ""} {
    puts $figures [list insertion $name [ps $early] [ps $late]]
  }
}

# outputs, with the load that the constraints give them
foreach port [get_ports * -filter "direction == output"] {
  set name [get_full_name $port]
  puts $figures [list load $name [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  foreach min_max {max min} {
    set path [sta::vertex_worst_arrival_path $vertex $min_max]
    if {$path ne "NULL" && [regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock]} {
      puts $figures [list output $name $clock $min_max [ps [$path arrival]]]
    }
  }
}

# inputs: setup and hold as write_timing_model counts them, the data delay from the port against
# the capturing clock's latency, plus the register's own margin
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach rise_fall {rise fall} {
    set worst {}
    foreach end [find_timing_paths -${rise_fall}_from $port -path_delay min_max \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set clock [$end target_clk]
      set key [list [expr {$clock eq "NULL" ? "none" : [get_name $clock]}] [$end min_max]]
      if {[$end is_path_delay]} {
        dict set worst $key exception
        continue
      }
      if {![$end is_check]} {
        continue
      }
      set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      if {[$end min_max] eq "max"} {
        set margin [expr {$delay - [$end target_clk_delay] + [$end margin]}]
      } else {
        set margin [expr {[$end target_clk_delay] - $delay + [$end margin]}]
      }
      if {![dict exists $worst $key] || ([dict get $worst $key] ne "exception" && $margin > [dict get $worst $key])} {
        dict set worst $key $margin
      }
    }
    dict for {key margin} $worst {
      lassign $key clock min_max
      if {$margin ne "exception"} {
        set margin [ps $margin]
      }
      puts $figures [list input $name $clock $rise_fall $min_max $margin]
    }
  }
}
close $figures
