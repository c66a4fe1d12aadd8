proc read_config {paths} {
  set settings {}
  foreach path $paths {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
      }
    }
    close $file
  }
  return $settings
}

proc asap7_libraries {corner vts} {
  set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt $vts {
    set tag [string map {VT ""} $vt]
    lappend files {*}[lsort [glob $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                                   $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                                   $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                                   $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                                   $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]]
  }
  return $files
}

# slow corner first, so that reports without -corner show it
proc open_stage {db config_paths {sdc ""}} {
  set settings [read_config $config_paths]
  suppress_message STA 1212
  read_db $db
  define_corners slow fast
  foreach lib [asap7_libraries SS [dict get $settings ASAP7_USE_VT]] {
    read_liberty -corner slow $lib
  }
  foreach lib [asap7_libraries FF [dict get $settings ASAP7_USE_VT]] {
    read_liberty -corner fast $lib
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDF* DFFLQx4*}
  if {$sdc ne ""} {
    read_sdc $sdc
  }
  return $settings
}
