source [file join [file dirname [info script]] netlist_sim.tcl]

set options [dict create -work "" -lane_netlist "" -top_netlist "" -seed 1 -compile_seconds 5400 -run_seconds 1800]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr "unknown option $name"
    exit 2
  }
  dict set options $name $value
}
set ::verdict rate_switch_sim
set work [file normalize [dict get $options -work]]
file mkdir $work
set lane_netlist [dict get $options -lane_netlist]
set top_netlist [dict get $options -top_netlist]
require_file $lane_netlist "lane netlist"
require_file $top_netlist "top netlist"

# transmit clock net of each lane, the output of its mux's OR gate
set text [read_text $lane_netlist]
if {![regexp {\\u_tx_clock_mux\.u_clock_or\s+\(([^;]*)\)\s*;} $text -> pins] ||
    ![regexp {\.Y\(\s*(\\\S+ |[\w$]+)\s*\)} $pins -> net]} {
  fail "no u_tx_clock_mux.u_clock_or output in $lane_netlist"
}
set text [read_text $top_netlist]
set probe ""
for {set lane 0} {$lane < 8} {incr lane} {
  if {![regexp "\\ysar_lane\\s+u_lane$lane\\s*\\(" $text]} {
    fail "no sar_lane u_lane$lane in $top_netlist"
  }
  append probe "assign tx_clk\[$lane\] = bench.dut.u_lane$lane.$net;\n"
}
set file [open $work/tx_clock_probe.svh w]
puts -nonewline $file $probe
close $file

# build and run the bench's rate switch test
set netlists [list $top_netlist $lane_netlist]
set bench {}
foreach name {sar_tb_pkg sar_ref_model sar_tb_ahb_master sar_tb_fabric sar_tb_pcs_sink sar_tb_pcs_source sicuani_sar_tb} {
  lappend bench $::repo/tb/$name.sv
}
set sources [concat [cell_models $work $netlists] [list $::repo/rtl/sar_pkg.sv] $netlists $bench \
               [list $::bench_dir/rate_switch_tb.sv]]
verilate $work rate_switch_tb $sources [list +incdir+$work] [dict get $options -compile_seconds]
set started [clock seconds]
set output [simulate $work [list +test=rate_switch +seed=[dict get $options -seed]] [dict get $options -run_seconds]]

# a lane named in a bench failure fails too, though only the first failures are printed
set bench_result ""
set result ""
set lane_errors [dict create]
set lane_lines {}
foreach line [split $output "\n"] {
  if {[regexp {BENCH FAIL .*\y(?:lane |pcs_(?:tx|rx))([0-7])\y} $line -> lane]} {
    dict incr lane_errors $lane
  }
  if {[regexp {^lane [0-7]: } $line]} {
    lappend lane_lines $line
  } elseif {[regexp {^(BENCH |lane \d+)|BENCH FAIL} $line]} {
    puts $line
  }
  if {[string match "BENCH *" $line]} {
    set bench_result $line
  }
  if {[string match "$::verdict: *" $line]} {
    set result $line
  }
}
if {$result eq "" || $bench_result eq "" || [llength $lane_lines] != 8} {
  fail "the simulation printed no verdict"
}
foreach line $lane_lines {
  regexp {^lane ([0-7]):} $line -> lane
  if {[dict exists $lane_errors $lane]} {
    regsub {, (PASS|FAIL)$} $line ", [dict get $lane_errors $lane] bench failures name the lane, FAIL" line
  }
  puts $line
}
puts "$result, [expr {[clock seconds] - $started}] s"
if {$bench_result ne "BENCH PASS" || ![string match "*, PASS" $result]} {
  exit 1
}
