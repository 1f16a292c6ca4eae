# Downsizing after repair

source [file join [file dirname [info script]] recovery.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set margin $::env(DPD_DOWNSIZE_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set load_limit $::env(DPD_RECOVERY_LOAD_SHARE)

# Sizes of each function in each flavour, smallest first
# Cells that the platform bars (the fractional sizes) stay out. The flow sources this file inside a procedure,
# so the table that the procedures below read is global.
set sizes {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[regexp {^([A-Z][A-Za-z0-9]*?)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> base drive fast flavour]} {
      dict lappend sizes "$base$fast/$flavour" [list [expr {[$master getWidth] * [$master getHeight]}] $name]
    }
  }
}
set ::size_table {}
dict for {family list} $sizes {
  dict set ::size_table $family [lmap entry [lsort -integer -index 0 $list] {lindex $entry 1}]
}

# Next smaller master of the same function and flavour, or NULL
proc size_smaller {master} {
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x[0-9]+(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base fast flavour]} {
    return "NULL"
  }
  set list [dict get $::size_table "$base$fast/$flavour"]
  set at [lsearch -exact $list [$master getName]]
  if {$at <= 0} {
    return "NULL"
  }
  return [[ord::get_db] findMaster [lindex $list [expr {$at - 1}]]]
}

# Collect the cells that may shrink
# The clock tree, the spares, the port and scan_en buffers, the hold buffers and everything under dont_touch
# keep their size.
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE" ||
      [regexp {^(clkbuf|clkload|spare_|hold[0-9]|input[0-9]|output[0-9]|scan_)} $name]} {
    continue
  }
  if {[size_smaller [$inst getMaster]] ne "NULL"} {
    lappend candidates $inst
  }
}
puts "downsize: [llength $candidates] cells may shrink, setup margin $margin ps, load share $load_limit"

# Shrink in rounds of falling slack
# Each round takes every cell one size down whose setup slack is above its threshold and whose hold slack is
# above the hold margin, unless that puts its nets above the load share. Then it takes back every move that
# left a path below a margin, until none does.
set shrunk {}
foreach threshold {200 120 80 60 45} {
  set moved {}
  foreach inst $candidates {
    set smaller [size_smaller [$inst getMaster]]
    if {$smaller eq "NULL"} {
      continue
    }
    lassign [recovery_slacks [$inst getName]] setup hold
    if {$setup ne "" && $setup > $threshold && ($hold eq "" || $hold > $hold_margin)} {
      set master [$inst getMaster]
      $inst swapMaster $smaller
      if {[load_share [$inst getName]] > $load_limit} {
        $inst swapMaster $master
      } else {
        dict set moved [$inst getName] [list $inst $master]
      }
    }
  }
  set count [dict size $moved]
  set undone 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set back {}
    dict for {name entry} $moved {
      lassign [recovery_slacks $name] setup hold
      if {($setup ne "" && $setup < $margin) || ($hold ne "" && $hold < $hold_margin)} {
        lappend back $name
      }
    }
    foreach name [lsort -unique $back] {
      lassign [dict get $moved $name] inst master
      $inst swapMaster $master
      dict unset moved $name
      incr undone
    }
    if {![llength $back]} {
      break
    }
  }
  dict for {name entry} $moved {
    dict set shrunk $name 1
  }
  puts [format "downsize: above %d ps shrank %d cells, took %d back, worst slack %.1f ps" \
    $threshold $count $undone [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
puts "downsize: [dict size $shrunk] cells shrank"
