# Setup slack by pipeline stage

# Print the verdict and stop
proc finish {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] stage_slack: $text"
  exit [expr {!$ok}]
}

# Check the inputs
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ""}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [list $def_file $sdc_file $spef_file] {
  if {$file eq "" || ![file isfile $file]} {
    finish 0 "missing input '$file' (CHECK_DEF '$def_file', CHECK_SDC '$sdc_file', CHECK_SPEF '$spef_file')"
  }
}

# Load the kit with the SS libraries
puts "stage_slack: reading $def_file"
source [file join [file dirname [info script]] kit.tcl]
read_kit_lefs
read_kit_libraries SS

# Read the layout
set message [read_layout_quietly $def_file]
if {$message ne ""} {
  finish 0 "cannot read $def_file: $message"
}

# Read the parasitics before the constraints
# The port budgets count from the mean clock arrival, which the constraints measure on the built tree as they are
# read.
puts "stage_slack: reading $spef_file"
if {[catch {read_spef $spef_file} message]} {
  finish 0 "cannot read $spef_file: $message"
}
puts "stage_slack: reading $sdc_file"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  finish 0 "cannot read $sdc_file: $message"
}
if {[llength [get_clocks -quiet dpd_clk]] != 1} {
  finish 0 "$sdc_file defines no clock dpd_clk"
}
set_propagated_clock [get_clocks dpd_clk]

# Stage of each register, clock gate and macro in each grade
# Names are matched without the suffix of synthesis ($_DFF_P_ and the like). In a pattern, * is any text, ? one
# character and # the stage number that the name carries, and #+3 that number plus three. The first column of
# stages is the 1228.8 MHz grade's, which the register-file derivative shares, and the second the 1474.56 MHz
# grade's, whose deep pipeline keeps the names of the other grade, and - marks a register that the grade does not
# have. The gates of the register files' clocks pass the edge at which their macro reads or writes. The delay taps
# of the basis unit count in the stage of the terms that they hold, although a sample enters them only as it leaves
# that stage.
set stage_table {
  accept_r                                   0       0
  config_r                                   0       0
  frame_r                                    0       0
  valid_r[#]                                 #       #
  x_?_r[#][*]                                #       #
  u_reset_sync.*                             0       0
  tag_r                                      1       1
  armed_r                                    1       1
  return_armed_r                             1       1
  bypass_r                                   1       1
  sample_r[#]                                #       #
  header_r[#]                                #       #
  slot_tag_r[#]                              #       #
  slot_bypass_r[#]                           #       #

  u_magnitude.rows_r[*]                      1       1
  u_magnitude.pair_r[*]                      2       2
  u_magnitude.square_r[*]                    3       3
  u_magnitude.state_r[#][*]                  #       #
  u_magnitude.radicand_r[#][*]               #       #
  u_magnitude.clip_r[#]                      #       #
  u_magnitude.index_r[*]                     10      13
  u_magnitude.frac_r[*]                      10      13

  u_basis.i_plus_q_r[*]                      7       10
  u_basis.i_minus_q_r[*]                     7       10
  u_basis.square_rows_r[*]                   8       11
  u_basis.square_?_r[*]                      9       12
  u_basis.previous_?_r[*]                    10      13
  u_basis.cubic_rows_r[*]                    10      13
  u_basis.cubic_?_sum_r[*]                   11      14
  u_basis.cubic_?_r[*]                       12      15
  u_basis.delay_?_r[*]                       12      15

  u_config.open_r                            11      14
  u_config.have_first_r                      11      14
  u_config.target_r[*]                       11      14
  u_config.addr_r[*]                         11      14
  u_config.first_word_r[*]                   11      14
  u_config.u_clock_gate.*                    11      14

  u_tables.ce_r[*]                           11      14
  u_tables.we_r[*]                           11      14
  u_tables.addr_r[*]                         11      14
  u_tables.wdata_r[*]                        11      14
  u_tables.*.u_macro                         12      15
  u_tables.*.u_read_gate.*                   12      -
  u_tables.*.u_write_gate.*                  12      -
  u_tables.static_word_r[*]                  13      16
  u_tables.kernel_word_r[*]                  13      16

  u_select.bank_r[*]                         13      15
  u_select.last_tag_r                        13      15
  u_select.select_r[*]                       -       15
  u_select.on_r[*]                           -       15
  u_select.active#_r[*]                      #       #+3

  u_static.pair_r[*]                         11      14
  u_static.fx_?_r[#][*]                      #       #+3
  u_static.u_*_mul.rows_r[*]                 14      17
  u_static.u_*_mul.pair_r[*]                 15      18
  u_static.u_*_mul.product_?_r[*]            16      19

  gen_lane[*].u_lane.u_clock_gate.*          13      16
  gen_lane[*].u_lane.term_?_r[*]             13      16
  gen_lane[*].u_lane.u_cmul.rows_r[*]        14      17
  gen_lane[*].u_lane.u_cmul.pair_r[*]        15      18
  gen_lane[*].u_lane.u_cmul.product_?_r[*]   16      19

  u_output.rows_r[*]                         -       20
  u_output.tree_?_r[*]                       17      21
  u_output.sample_r[#]                       #       #+3
  u_output.sum_?_r[*]                        18      22
  u_output.out_valid_r                       19      23
  u_output.out_?_r[*]                        19      23
}

# Take the table and the last stage of the grade
set grade [expr {[info exists ::env(DPD_GRADE)] ? $::env(DPD_GRADE) : "1228"}]
if {$grade eq "1474"} {
  set column 1
  set last_stage 23
  set macro_stage 15
} elseif {$grade in {1228 rf}} {
  set column 0
  set last_stage 19
  set macro_stage 12
} else {
  finish 0 "unknown grade '$grade' in DPD_GRADE"
}
puts "stage_slack: stages of the $grade grade, 0 to $last_stage"

# Turn the patterns into expressions
set expressions {}
foreach {pattern stage deep_stage} $stage_table {
  if {$column} {
    set stage $deep_stage
  }
  if {$stage eq "-"} {
    continue
  }
  set escaped [string map {. \\. [ \\[ ] \\]} $pattern]
  lappend expressions "^[string map {* .* ? . # (\\d+)} $escaped]\$" $stage
}

# Find the stages that a name matches
proc match_stages {name} {
  global expressions
  set name [regsub {\$.*} [string map {\\ ""} $name] ""]
  set stages {}
  foreach {expression stage} $expressions {
    if {[regexp $expression $name -> number]} {
      if {[regexp {^#(\+\d+)?$} $stage -> offset]} {
        set stage [expr {$number + ($offset eq "" ? 0 : $offset)}]
      }
      lappend stages $stage
    }
  }
  return [lsort -unique -integer $stages]
}

# Shorten a pin or an instance to the name of the RTL
proc short_name {name} {
  regsub {\$_[A-Z0-9_]+_} [string map {\\ ""} $name] "" name
  return [regsub {/(CLK|QN|D)$} $name ""]
}

# Keep the worst path of a row and count its endpoints
# A path is read at once, because the next search for paths frees it.
proc add_path {row end} {
  global rows
  set slack [get_property $end slack]
  set count 0
  set worst {}
  if {[dict exists $rows $row]} {
    lassign [dict get $rows $row] count worst
  }
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set endpoint [short_name [get_full_name [get_property $end endpoint]]]
    set startpoint [short_name [get_full_name [get_property $end startpoint]]]
    set worst [list $slack [sta::time_sta_ui [$end data_arrival_time]] $endpoint $startpoint]
  }
  dict set rows $row [list [incr count] $worst]
}

# Time every endpoint once, by its worst path
puts "stage_slack: timing at SS"
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $ends]} {
  finish 0 "no timed path"
}

# Sort the endpoints into rows
# Scan inputs and scan_out are timed in this mode too, but carry no pipeline stage, so they share one row.
set rows {}
set units {}
set macros {}
set stages {}
foreach end $ends {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    add_path [expr {[string match out_* $name] ? "$last_stage output ports" : "scan chains"}] $end
    continue
  }
  set instance [get_full_name [$pin instance]]
  if {[string match spare_* $instance]} {
    add_path "spare flops" $end
    continue
  }
  if {![dict exists $stages $instance]} {
    dict set stages $instance [match_stages $instance]
  }
  set stage [dict get $stages $instance]
  if {[get_property $pin lib_pin_name] eq "SI"} {
    add_path "scan chains" $end
    continue
  }
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    dict set macros $instance [$pin instance]
    add_path "$macro_stage macro inputs" $end
  } else {
    add_path $stage $end
  }
  if {[llength $stage] == 1} {
    set unit [expr {[string match gen_lane* $instance] ? "lanes" : "top"}]
    regexp {^u_([^.]+)\.} $instance -> unit
    set slack [get_property $end slack]
    if {![dict exists $units $unit $stage] || $slack < [dict get $units $unit $stage]} {
      dict set units $unit $stage $slack
    }
  }
}

# Check that the table places every register once
# Spare flops hold no stage of the pipeline, so they are counted apart.
set spares 0
foreach cell [all_registers -cells] {
  set instance [get_full_name $cell]
  if {[string match spare_* $instance]} {
    incr spares
    continue
  }
  if {![dict exists $stages $instance]} {
    dict set stages $instance [match_stages $instance]
  }
}
set unmatched {}
set ambiguous {}
dict for {instance stage} $stages {
  if {[llength $stage] == 0} {
    lappend unmatched [short_name $instance]
  } elseif {[llength $stage] > 1} {
    lappend ambiguous "[short_name $instance] ([join $stage ", "])"
  }
}
puts "stage_slack: [llength $ends] endpoints on [dict size $stages] registers, clock gates and macros, and $spares spare flops"
if {[llength $unmatched] || [llength $ambiguous]} {
  foreach instance [lrange [lsort $unmatched] 0 9] {
    puts "stage_slack: no stage for $instance"
  }
  foreach instance [lrange [lsort $ambiguous] 0 9] {
    puts "stage_slack: more than one stage for $instance"
  }
  finish 0 "[llength $unmatched] instances match no pattern and [llength $ambiguous] match more than one stage"
}

# Take the paths from the macro outputs apart
if {[dict size $macros]} {
  set ends [find_timing_paths -from [dict values $macros] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    add_path "[expr {$macro_stage + 1}] from macros" $end
  }
}

# Report the worst path of each row
set order {}
for {set stage 0} {$stage <= $last_stage} {incr stage} {
  lappend order $stage
  if {$stage == $macro_stage} {
    lappend order "$stage macro inputs"
  } elseif {$stage == $macro_stage + 1} {
    lappend order "$stage from macros"
  } elseif {$stage == $last_stage} {
    lappend order "$stage output ports"
  }
}
lappend order "scan chains"
puts [format "%-16s %9s %10s %12s  %-42s %s" Stage Endpoints "Slack (ps)" "Arrival (ps)" Endpoint Startpoint]
set empty {}
set worst {}
foreach row $order {
  if {![dict exists $rows $row]} {
    lappend empty $row
    continue
  }
  lassign [dict get $rows $row] count path
  lassign $path slack arrival endpoint startpoint
  puts [format "%-16s %9d %+10.1f %12.1f  %-42s %s" $row $count $slack $arrival $endpoint $startpoint]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack $row $endpoint $startpoint]
  }
}

# Report the worst slack of each unit and stage
set columns {top reset_sync magnitude basis config tables select static lanes output}
set layout "%-6s[string repeat " %10s" [llength $columns]]"
puts ""
puts [format $layout Stage {*}$columns]
for {set stage 0} {$stage <= $last_stage} {incr stage} {
  set cells {}
  foreach unit $columns {
    if {[dict exists $units $unit $stage]} {
      lappend cells [format %+.1f [dict get $units $unit $stage]]
    } else {
      lappend cells ""
    }
  }
  puts [string trimright [format $layout $stage {*}$cells]]
}
puts ""

# Judge the table
if {[llength $empty]} {
  finish 0 "no endpoint in [join $empty ", "]"
}
lassign $worst slack row endpoint startpoint
finish 1 [format "every register in one of stages 0 to %d, worst setup slack %+.1f ps at SS in row %s, %s to %s" \
  $last_stage $slack $row $startpoint $endpoint]
