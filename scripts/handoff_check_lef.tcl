lassign $argv lef_path def_path supply_layer feed_layer
if {$feed_layer eq ""} {
  puts "lef check: usage: handoff_check_lef.tcl LEF DEF SUPPLY_LAYER FEED_LAYER"
  exit 1
}
set failures 0
proc fail {message} {
  global failures
  puts "fails: $message"
  incr failures
}

# lef
set file [open $lef_path]
set lef_size {}
set lef_pins {}
set lef_uses {}
set obstructions {}
set section ""
set dbu 1000
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set lef_size [list [expr {round([lindex $words 1] * $dbu)}] [expr {round([lindex $words 3] * $dbu)}]]
    }
    PIN {
      set section pin
      set pin [lindex $words 1]
    }
    USE {
      if {$section eq "pin"} {
        dict set lef_uses $pin [string trimright [lindex $words 1] ";"]
      }
    }
    OBS {
      set section obs
    }
    LAYER {
      set layer [string trimright [lindex $words 1] ";"]
    }
    RECT {
      set box [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
      if {$section eq "pin"} {
        dict lappend lef_pins $pin [list $layer {*}$box]
      } elseif {$section eq "obs"} {
        dict lappend obstructions $layer $box
      }
    }
    END {
      if {$section eq "obs"} {
        set section ""
      }
    }
  }
}
close $file
if {![llength $lef_size] || ![dict size $lef_pins]} {
  puts "lef check: $lef_path has no SIZE or no PIN"
  exit 1
}

# outline: the overlap shapes of a rectilinear block, else the SIZE box
set outline [list [list 0 0 {*}$lef_size]]
if {[dict exists $obstructions OVERLAP]} {
  set outline [dict get $obstructions OVERLAP]
  dict unset obstructions OVERLAP
}

# def: die, pins, blockages and routing, which is kept as the centre line of each segment
set file [open $def_path]
set def_pins {}
set def_uses {}
set blockages {}
set segments {}
set section ""
set statement ""
set die {}
set tracks {}
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set first [lindex $words 0]
  if {$first in {PINS BLOCKAGES NETS SPECIALNETS}} {
    set section $first
    continue
  }
  if {$first eq "END"} {
    set section ""
    continue
  }
  if {$first eq "TRACKS"} {
    dict set tracks [lindex $words end-1] 1
    continue
  }
  if {$first eq "DIEAREA"} {
    set numbers [regexp -all -inline -- {-?\d+} $line]
    set die [list [lindex $numbers 2] [lindex $numbers 3]]
    continue
  }
  switch $section {
    PINS {
      append statement " $line"
      if {[string index [string trimright $line] end] ne ";"} {
        continue
      }
      set words [regexp -all -inline {\S+} $statement]
      set statement ""
      set name [lindex $words 1]

      # each port's shapes come before its placement
      set shapes {}
      for {set i 0} {$i < [llength $words]} {incr i} {
        switch -- [lindex $words $i] {
          USE {
            dict set def_uses $name [lindex $words [incr i]]
          }
          LAYER {
            lappend shapes [list [lindex $words $i+1] [lindex $words $i+3] [lindex $words $i+4] [lindex $words $i+7] [lindex $words $i+8]]
          }
          PLACED -
          FIXED {
            set x [lindex $words $i+2]
            set y [lindex $words $i+3]
            if {[lindex $words $i+5] ne "N"} {
              fail "pin $name has orientation [lindex $words $i+5], which this check does not turn"
            }
            foreach shape $shapes {
              lassign $shape layer xl yl xh yh
              dict lappend def_pins $name [list $layer [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]]
            }
            set shapes {}
          }
        }
      }
    }
    BLOCKAGES {
      if {[regexp {LAYER (\S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer xl yl xh yh]} {
        dict lappend blockages $layer [list $xl $yl $xh $yh]
      }
    }
    NETS -
    SPECIALNETS {
      set tokens [regexp -all -inline {\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)|[^\s()]+} $line]
      foreach token $tokens {
        if {[string index $token 0] eq "("} {
          lassign [string trim $token "( )"] x y
          if {$x eq "*"} {
            set x [lindex $last 0]
          }
          if {$y eq "*"} {
            set y [lindex $last 1]
          }
          if {$route_layer ne "" && [llength $last]} {
            lassign $last x0 y0
            dict lappend segments $route_layer [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x0, $x)}] [expr {max($y0, $y)}]]
          }
          set last [list $x $y]
        } elseif {$token in {ROUTED FIXED COVER NEW}} {
          set expect_layer 1
          set last {}
        } elseif {[info exists expect_layer] && $expect_layer} {
          set route_layer $token
          set expect_layer 0
        } elseif {$token in {RECT VIRTUAL}} {
          set route_layer ""
        } elseif {$token eq "-"} {
          set route_layer ""
          set last {}
        }
      }
    }
  }
}
close $file
if {![llength $die] || ![dict size $def_pins]} {
  puts "lef check: $def_path has no DIEAREA or no PINS"
  exit 1
}

# size
if {$lef_size ne $die} {
  fail "SIZE $lef_size against the die $die"
}

# pins, shape for shape
dict for {name shapes} $def_pins {
  if {![dict exists $lef_pins $name]} {
    fail "pin $name is missing"
    continue
  }
  if {[lsort [dict get $lef_pins $name]] ne [lsort $shapes]} {
    fail "pin $name: [lrange [lsort [dict get $lef_pins $name]] 0 1] against the DEF's [lrange [lsort $shapes] 0 1]"
  }
}
dict for {name shapes} $lef_pins {
  if {![dict exists $def_pins $name]} {
    fail "pin $name is not in the DEF"
  }
}
set supply_pins 0
dict for {name use} $def_uses {
  if {$use in {POWER GROUND}} {
    incr supply_pins
    if {[dict exists $lef_uses $name] && [dict get $lef_uses $name] ne $use} {
      fail "pin $name has USE [dict get $lef_uses $name], the DEF $use"
    }
    foreach shape [dict get $def_pins $name] {
      if {[lindex $shape 0] ne $supply_layer} {
        fail "supply pin $name has a shape on [lindex $shape 0]"
        break
      }
    }
  }
}
if {!$supply_pins} {
  fail "no supply pin"
}

# rectangles as [xl xh) by [yl yh); a centre line gets 1 nm, and obstructions and pins 1 nm more on
# their upper edges, so that a wire ending on an edge is covered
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
proc uncovered {box covers} {
  set rest [list $box]
  foreach cover $covers {
    set next {}
    foreach piece $rest {
      lappend next {*}[subtract $piece $cover]
    }
    set rest $next
    if {![llength $rest]} {
      break
    }
  }
  return $rest
}
proc grow {boxes} {
  lmap box $boxes {lassign $box xl yl xh yh; list $xl $yl [expr {$xh + 1}] [expr {$yh + 1}]}
}

set pin_shapes {}
dict for {name shapes} $lef_pins {
  foreach shape $shapes {
    dict lappend pin_shapes [lindex $shape 0] [lrange $shape 1 end]
  }
}

proc inside {box covers} {
  return [uncovered $box [uncovered $box $covers]]
}

# outline against the DEF: the die less the areas that the DEF blocks on every routing layer
set routing_layers [dict keys $tracks]
set cutouts {}
set first_layer [lindex $routing_layers 0]
foreach box [expr {[dict exists $blockages $first_layer] ? [dict get $blockages $first_layer] : {}}] {
  set everywhere 1
  foreach layer $routing_layers {
    if {![dict exists $blockages $layer] || $box ni [dict get $blockages $layer]} {
      set everywhere 0
    }
  }
  if {$everywhere} {
    lappend cutouts $box
  }
}
set def_outline [uncovered [list 0 0 {*}$die] $cutouts]
foreach box $outline {
  if {[llength [uncovered $box $def_outline]]} {
    fail "outline rectangle $box reaches beyond the DEF's die less its [llength $cutouts] cut-outs"
  }
}
foreach box $def_outline {
  if {[llength [uncovered $box $outline]]} {
    fail "the DEF's area $box is not inside the outline"
  }
}

# every blockage of the DEF is obstructed on its layer inside the outline, and nothing is
# obstructed outside it
dict for {layer boxes} $blockages {
  set covers [expr {[dict exists $obstructions $layer] ? [grow [dict get $obstructions $layer]] : {}}]
  foreach box $boxes {
    foreach piece [inside $box $outline] {
      if {[llength [uncovered $piece $covers]]} {
        fail "blockage $box on $layer is not obstructed"
        break
      }
    }
  }
}
dict for {layer boxes} $obstructions {
  foreach box $boxes {
    if {[llength [uncovered $box $outline]]} {
      fail "obstruction $box on $layer reaches outside the outline"
    }
  }
}

# every routed segment lies under an obstruction or a pin of its layer
set checked 0
dict for {layer boxes} $segments {
  set covers [expr {[dict exists $obstructions $layer] ? [grow [dict get $obstructions $layer]] : {}}]
  set pins [expr {[dict exists $pin_shapes $layer] ? [grow [dict get $pin_shapes $layer]] : {}}]
  set open 0
  foreach box $boxes {
    lassign $box xl yl xh yh
    set rest [uncovered [list $xl $yl [expr {$xh + 1}] [expr {$yh + 1}]] $covers]
    if {[llength $rest]} {
      foreach piece $rest {
        if {[llength [uncovered $piece $pins]]} {
          if {!$open} {
            fail "segment $box on $layer is neither obstructed nor a pin"
          }
          incr open
          break
        }
      }
    }
    incr checked
  }
  if {$open > 1} {
    fail "and [expr {$open - 1}] more segments on $layer"
  }
}

# a routing layer that the block does not use is obstructed only where the DEF blocks it
foreach layer [dict keys $tracks] {
  if {[dict exists $segments $layer] || ![dict exists $obstructions $layer]} {
    continue
  }
  set covers [expr {[dict exists $blockages $layer] ? [grow [dict get $blockages $layer]] : {}}]
  foreach box [dict get $obstructions $layer] {
    if {[llength [uncovered $box $covers]]} {
      fail "obstruction $box on $layer, which the block does not route on, reaches beyond the DEF's blockages"
    }
  }
}

# every pin can be reached from outside the outline
# A signal pin lies on an edge of the outline, notch edges included, and its layer is free just
# outside that edge. A supply pin is fed from the layer above, which must leave each of its shapes
# partly free. Obstructions may cover a pin's own shape, as those of write_abstract_lef do.
proc from_outside {box covers} {
  lassign $box xl yl xh yh
  foreach strip [list [list [expr {$xl - 1}] $yl $xl $yh] [list $xh $yl [expr {$xh + 1}] $yh] \
                      [list $xl [expr {$yl - 1}] $xh $yl] [list $xl $yh $xh [expr {$yh + 1}]]] {
    if {[llength [uncovered $strip $covers]]} {
      return 1
    }
  }
  return 0
}
set feeds [expr {[dict exists $obstructions $feed_layer] ? [dict get $obstructions $feed_layer] : {}}]
set outside {}
set unreached {}
set reached_signals 0
dict for {name shapes} $lef_pins {
  set supply [expr {[dict exists $lef_uses $name] && [dict get $lef_uses $name] in {POWER GROUND}}]
  set reached [expr {$supply}]
  foreach shape $shapes {
    set layer [lindex $shape 0]
    set box [lrange $shape 1 end]
    if {[llength [uncovered $box $outline]] && $name ni $outside} {
      lappend outside $name
    }
    if {$supply} {
      if {![llength [uncovered $box $feeds]]} {
        set reached 0
      }
    } else {
      set covers [concat $outline [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]]
      if {[from_outside $box $covers]} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    lappend unreached $name
  } elseif {!$supply} {
    incr reached_signals
  }
}
foreach {names text} [list $outside "has a shape outside the outline" $unreached "cannot be reached from outside the outline"] {
  foreach name [lrange $names 0 4] {
    fail "pin $name $text"
  }
  if {[llength $names] > 5} {
    fail "and [expr {[llength $names] - 5}] more pins"
  }
}

set layers [lsort [dict keys $obstructions]]
puts "lef [file tail $lef_path]: [dict size $lef_pins] pins, $supply_pins supply pins on $supply_layer, obstructions on $layers, outline of [llength $outline] rectangles"
puts "pins: $reached_signals signal pins reached across the outline on their own layers, supply pins fed from $feed_layer"
puts "def [file tail $def_path]: $checked routed segments on [lsort [dict keys $segments]], blockages on [lsort [dict keys $blockages]]"
if {$failures} {
  puts "lef check: $failures failures"
  exit 1
}
puts "lef check: pins, size, outline and obstructions agree with the DEF, and every pin can be reached"
