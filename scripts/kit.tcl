# ASAP7 views for the checks

set kit_platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, the cells and the table macro's abstract
proc read_kit_lefs {} {
  global kit_platform
  read_lef $kit_platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $kit_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro [kit_macros] {
    read_lef $kit_platform/lef/$macro.lef
  }
}

# Name the design's table macros, which the build gives in DPD_MACROS
proc kit_macros {} {
  if {![info exists ::env(DPD_MACROS)] || [llength $::env(DPD_MACROS)] == 0} {
    error "kit: DPD_MACROS names no macro"
  }
  return $::env(DPD_MACROS)
}

# Read one corner's cell and table macro libraries
# kit_corner is SS, TT or FF; further words go to read_liberty, for example -corner slow.
proc read_kit_libraries {kit_corner args} {
  global kit_platform
  suppress_message STA 1111
  suppress_message STA 1212
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty {*}$args [glob $kit_platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${date}.lib*]
    }
  }
  foreach macro [kit_macros] {
    read_liberty {*}$args $kit_platform/lib/NLDM/$macro.lib
  }
}

# Read the exported settings of the flow's configuration
# A value continued on the next line with a backslash is joined. Returns a dict of name and value.
proc read_flow_settings {config_file} {
  set settings {}
  set file [open $config_file]
  foreach line [split [regsub -all {\\\n} [read $file] " "] "\n"] {
    if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

# Read a layout quietly
# Reading a DEF lists hundreds of library cells as lacking a LEF view. Returns the reader's error, or nothing.
proc read_layout_quietly {def_file} {
  utl::redirectStringBegin
  set failed [catch {read_def $def_file} message]
  utl::redirectStringEnd
  if {$failed} {
    return $message
  }
  return ""
}

# Print one verdict and count it in the global passed and failed
proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}
