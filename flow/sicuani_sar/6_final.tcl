source [file join [file dirname [info script]] setup.tcl]
read_db $build/$::env(SAR_FINAL_IN).odb

# every signal net with two pins or more is routed
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no wires, first [lrange $unrouted 0 4]"
}

# nets named as cells
# Yosys stops on a netlist where a wire and a cell share a name, and a SPEF reader takes such a
# net's inner nodes for pins of the cell (top-route-22: the ECO stage's clk_tx25 delay stages).
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "net $name renamed ${name}_net"
  }
}

# names that start with a digit
# write_verilog writes them unescaped, and Yosys, Icarus and Verilator then read a time literal
# (top-route-25's slew stage named its buffers after the stage, 5_5_slew_buffer_0 and so on, and
# every netlist reader of its first sign-off run stopped on them). Such cells and nets get a prefix.
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regexp {^[0-9]} $name]} {
    $object rename eco_$name
    puts "$name renamed eco_$name"
  }
}

# database and def first, because extraction drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# the stage's own name marks it as built
file delete $build/6_final.odb
file link -symbolic $build/6_final.odb final.odb
