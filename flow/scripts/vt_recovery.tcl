# Threshold recovery

# Master one flavour up: SLVT to LVT, LVT to RVT
proc vt_higher {db master} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *_ASAP7_75t$from [$master getName]]} {
      return [$db findMaster [string range [$master getName] 0 end-[string length $from]]$to]
    }
  }
  return "NULL"
}

source [file join [file dirname [info script]] recovery.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set margin $::env(DPD_VT_RECOVERY_MARGIN)
set load_limit $::env(DPD_RECOVERY_LOAD_SHARE)

# Collect the cells that may move up
# The clock tree, the spares and everything under dont_touch keep their flavour, because their delays are
# balanced or frozen.
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isDoNotTouch] || [string match clkbuf* $name] || [string match clkload* $name] ||
      [string match spare_* $name] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[vt_higher $db [$inst getMaster]] ne "NULL"} {
    lappend candidates $inst
  }
}
puts "vt_recovery: [llength $candidates] cells below RVT may move up, setup margin $margin ps"

# Worst setup slack in ps
proc vt_worst {} {
  expr {[sta::worst_slack_cmd max] * 1e12}
}

# Move cells up in rounds of falling slack
# Each round moves every cell with more slack than its threshold one flavour up, unless that puts its nets above
# the load share. Then every moved cell that now lies on a path below the margin goes back, until none does.
# Cells on paths that started below the margin keep their flavour, though the input load of a moved cell beside
# them can still slow such a path a little.
set moved {}
foreach threshold {300 200 150 110 80 60 45 40} {
  set count 0
  foreach inst $candidates {
    set higher [vt_higher $db [$inst getMaster]]
    if {$higher eq "NULL"} {
      continue
    }
    set slack [lindex [recovery_slacks [$inst getName]] 0]
    if {$slack ne "" && $slack > $threshold} {
      set master [$inst getMaster]
      $inst swapMaster $higher
      if {[load_share [$inst getName]] > $load_limit} {
        $inst swapMaster $master
        continue
      }
      if {![dict exists $moved [$inst getName]]} {
        dict set moved [$inst getName] [list $inst $master]
      }
      incr count
    }
  }
  set undone 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set back 0
    dict for {name entry} $moved {
      lassign $entry inst master
      set slack [lindex [recovery_slacks $name] 0]
      if {$slack ne "" && $slack < $margin} {
        $inst swapMaster $master
        dict unset moved $name
        incr back
      }
    }
    incr undone $back
    if {$back == 0} {
      break
    }
  }
  puts [format "vt_recovery: above %d ps moved %d cells up, took %d back, worst slack %.1f ps" \
    $threshold $count $undone [vt_worst]]
}
puts "vt_recovery: [dict size $moved] cells moved up"
