source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_3_pins.odb

# the halo in y is only four rows, so the strip under the lane row keeps rows for the pcs
# port buffers
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 \
  -halo_width_y 1.08

# the rows along the SRAMs' edges take no cells, so their taps and end caps go too
set block [ord::get_db_block]
set areas [lmap blockage [$block getBlockages] {$blockage getBBox}]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_L"} {
    continue
  }
  set box [$inst getBBox]
  foreach area $areas {
    if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax]
        && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "removed $removed taps and end caps under placement blockages"

# A row that runs on under a blockage loses the taps there, and the stretch of it beside the
# blockage, such as an SRAM pin channel's rows just under the band, may then have no tap within
# reach. Each stretch of a row outside the blockages gets a tap within 26 um of every point, as
# tapcell's own pattern gives (taps 50 um apart in each row).
set master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_width [$master getWidth]
set reach 26000
set step 500
set tap_x [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
    set box [$inst getBBox]
    dict lappend tap_x [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
proc sar_blocked {areas x0 x1 y0 y1} {
  foreach area $areas {
    if {$x1 > [$area xMin] && $x0 < [$area xMax] && $y1 > [$area yMin] && $y0 < [$area yMax]} {
      return 1
    }
  }
  return 0
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set site [[$row getSite] getWidth]
  set xs [expr {[dict exists $tap_x $y0] ? [dict get $tap_x $y0] : {}}]
  for {set x [$box xMin]} {$x + $tap_width <= [$box xMax]} {incr x $step} {
    if {[sar_blocked $areas $x [expr {$x + $step}] $y0 $y1]} {
      continue
    }
    set covered 0
    foreach tx $xs {
      if {abs($tx - $x) <= $reach} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    # the first free site at or after this point, so that the tap also covers the stretch ahead
    set placed 0
    for {set p [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]} {$p + $tap_width <= [$box xMax] && $p <= $x + $reach} {incr p $site} {
      set clash [sar_blocked $areas $p [expr {$p + $tap_width}] $y0 $y1]
      foreach tx $xs {
        if {abs($tx - ($p + $tap_width / 2)) < $tap_width} {
          set clash 1
        }
      }
      if {!$clash} {
        set inst [odb::dbInst_create $block $master "TAP_STRETCH_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $p $y0
        $inst setPlacementStatus LOCKED
        lappend xs [expr {$p + $tap_width / 2}]
        incr added
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "no site for a tap in [$row getName] near [expr {$x / 1000.0}] um"
    }
  }
}
puts "added $added taps where a row's stretch beside a blockage had none within 26 um"

write_db $build/2_4_taps.odb
