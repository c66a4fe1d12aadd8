set check_name scan_enable_proof
source scripts/flat_design.tcl

if {$mode ne "scan_shift"} {
  problem "the scan enable holds only in scan_shift, not in $mode"
}

# case analysis at the source
set source_pin [sta::get_port_pin [get_ports scan_en]]
set source_case [sta::pin_case_logic_value $source_pin]
puts "scan_en case analysis: $source_case"
if {$source_case ne "1"} {
  problem "scan_en carries no case analysis of 1 in $mode"
}

# scan enable pins by level
set scan_cells [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]
set enable_pins [get_pins -quiet -of_objects $scan_cells -filter "lib_pin_name == SE"]
if {![llength $scan_cells]} {
  problem "no scan flop (SDFH*) in the flat design"
}
if {[llength $enable_pins] != [llength $scan_cells]} {
  problem "[llength $scan_cells] scan flops but [llength $enable_pins] SE pins"
}

set levels [list top {*}$env(CHECK_LANES)]
foreach level $levels {
  set total($level) 0
  set high($level) 0
}
set misses 0
foreach pin $enable_pins {
  set name [get_full_name $pin]
  set level [lindex [split $name /] 0]
  if {![info exists total($level)]} {
    set level top
  }
  incr total($level)
  set value [sta::pin_sim_logic_value $pin]
  if {$value eq "1"} {
    incr high($level)
    continue
  }
  incr misses
  if {$misses <= 20} {
    problem "SE pin $name is $value, not constant 1"
  }
}
if {$misses > 20} {
  problem "[expr {$misses - 20}] more SE pins are not constant 1"
}

set lane_total 0
set lane_high 0
foreach level $levels {
  puts [format "scan_enable_proof %s %s %-8s %6d of %6d SE pins at constant 1" $mode $corner $level $high($level) $total($level)]
  if {!$total($level)} {
    problem "$level has no scan flop"
  }
  if {$level ne "top"} {
    incr lane_total $total($level)
    incr lane_high $high($level)
  }
}

finish [format "%d of %d SE pins at constant 1 (top %d of %d, lanes %d of %d)" \
  [expr {$high(top) + $lane_high}] [llength $enable_pins] $high(top) $total(top) $lane_high $lane_total]
