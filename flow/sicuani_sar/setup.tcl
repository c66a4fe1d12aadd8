set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(SAR_BUILD)
set sdc_dir [file normalize [file join [file dirname [info script]] ../../sdc/sicuani_sar]]
set rams {fakeram7_64x256 fakeram7_128x64 fakeram_256x64}

source $platform/liberty_suppressions.tcl

# slow corner views, and the fast corner too for the clock tree and later stages
if {![info exists both_corners]} {
  set both_corners 0
}
if {$both_corners} {
  define_corners slow fast
  set corner_views {slow SS fast FF}
} else {
  set corner_views {"" SS}
}
foreach {corner tag} $corner_views {
  set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      read_liberty {*}$corner_option $lib
    }
  }
  foreach ram $rams {
    read_liberty {*}$corner_option $platform/lib/NLDM/$ram.lib
  }
  if {$::env(SAR_LANE_LIB) ne ""} {
    read_liberty {*}$corner_option [string map [list _SS.lib _$tag.lib] $::env(SAR_LANE_LIB)]
  }
}

# physical views, only for a session that starts from the netlist
if {![info exists from_netlist]} {
  set from_netlist 0
}
if {$from_netlist} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach ram $rams {
    read_lef $platform/lef/$ram.lef
  }
  read_lef $::env(SAR_LANE_LEF)
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Signal wires for repair: the platform's resistance and capacitance a micron for signal wires, with
# the capacitance scaled. On top-route-33's routed database the extraction gave 1.112 times the
# placement estimate's wire capacitance over all nets, 1.151 on the nets estimated at 10 to 20 fF
# and 1.138 on those at 2 to 5 fF, and the worst path's data delay (gather enable to the ingress far
# route) came out 12.6% longer than estimated: setup went from +18.3 ps estimated to -93.8 ps
# extracted. The stages that repair setup before the route, and the ECO passes for the nets that
# they change, use 1.15; hold, which gave +11.8 ps estimated and +13.1 ps extracted there, is
# repaired on the platform's own figures (scale 1).
set signal_wire_cap_scale 1.15
proc set_signal_wire_rc {scale} {
  set rc_file [open $::platform/setRC.tcl]
  set rc_text [read $rc_file]
  close $rc_file
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> resistance capacitance]} {
    error "no set_wire_rc -signal line in $::platform/setRC.tcl"
  }
  set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
}
