# SLVT cells that could return to LVT
source flow/settings.tcl
set_thread_count 1

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc fail {message} {
  puts "vt_recovery_study: FAIL, $message"
  exit 1
}
set database_file [setting VT_DB $flow_dir/7_eco.odb]
set slow_spef [setting VT_SPEF_SLOW ""]
set fast_spef [setting VT_SPEF_FAST ""]
set output_dir [setting VT_OUT ""]
set cell_limit [setting VT_LIMIT 0]
set swap_file [setting VT_SWAPS ""]
set part [setting VT_PART ""]
set survey_files [setting VT_CELLS ""]
if {$output_dir eq ""} {
  fail "VT_OUT names no output folder"
}
file mkdir $output_dir

proc leakage {corner} {
  set report_file $::output_dir/${::grade}_power_$corner.txt
  report_power -scene $corner -digits 8 > $report_file
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text - internal switching leak total]} {
    fail "no total in report_power at $corner"
  }
  return $leak
}

# Given the swaps of a finished study, read only the leakage at TT before
# and after them
if {$swap_file ne ""} {
  if {![file exists $swap_file] || ![file exists $database_file]} {
    fail "$swap_file or $database_file is missing"
  }
  set channel [open $swap_file]
  set swaps {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lappend swaps {*}[split $line \t]
  }
  close $channel
  if {![llength $swaps]} {
    fail "no swaps in $swap_file"
  }
  read_db $database_file
  suppress_message STA 1212
  define_corners typical
  foreach library [concat [string map {_SS_ _TT_} $slow_libraries] $macro_libraries] {
    if {![file exists $library]} {
      fail "$library is missing"
    }
    read_liberty -corner typical $library
  }
  set before [leakage typical]
  foreach {name twin} $swaps {
    if {[get_cells -quiet $name] eq ""} {
      fail "no cell $name"
    }
    replace_cell $name $twin
  }
  set after [leakage typical]
  set handle [open $output_dir/${grade}_leakage_typical.tsv w]
  puts $handle "swaps\t[expr {[llength $swaps] / 2}]\nleakage_typical_before_w\t$before\nleakage_typical_after_w\t$after"
  close $handle
  puts [format "vt_recovery_study: %d swaps take the leakage at TT from %.4g to %.4g W" [expr {[llength $swaps] / 2}] $before $after]
  exit 0
}

foreach file [list $database_file $slow_spef $fast_spef flow/route.tcl flow/eco.tcl constraints/brx_func.sdc] {
  if {$file eq "" || ![file exists $file]} {
    fail "'$file' is missing"
  }
}
set start [clock seconds]

# Take the setup margins of the route and ECO stages from their scripts
proc stage_margin {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {\nset setup_margin_ps (\d+)} $text - margin]} {
    fail "no setup_margin_ps in $file"
  }
  return $margin
}
set route_margin [stage_margin flow/route.tcl]
set eco_margin [stage_margin flow/eco.tcl]
puts "vt_recovery_study: $database_file, core_clk at $core_period ps, route setup margin $route_margin ps, ECO $eco_margin ps"

# Read the layout at SS and FF with sign-off's extraction
read_db $database_file
suppress_message STA 1212
set fast_libraries [string map {_SS_ _FF_} $slow_libraries]
foreach library [concat $fast_libraries $slow_libraries $macro_libraries] {
  if {![file exists $library]} {
    fail "$library is missing"
  }
}
# A part of the survey reads setup alone, so it reads SS alone
set corners [expr {$part eq "" ? {slow fast} : {slow}}]
define_corners {*}$corners
foreach {corner libraries spef} [list slow $slow_libraries $slow_spef fast $fast_libraries $fast_spef] {
  if {$corner ni $corners} continue
  foreach library [concat $libraries $macro_libraries] {
    read_liberty -corner $corner $library
  }
}
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
foreach {corner spef} [list slow $slow_spef fast $fast_spef] {
  if {$corner in $corners} {
    read_spef -corner $corner $spef
  }
}
set block [ord::get_db_block]

proc worst {corner delay} {
  set worst inf
  foreach path_end [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}
set setup_before [worst slow max]
if {$part eq ""} {
  set hold_before [worst fast min]
  set leakage_before [dict create fast [leakage fast]]
  puts [format "vt_recovery_study: worst setup %.2f ps at SS, worst hold %.2f ps at FF, leakage %.4g W at FF" \
    $setup_before $hold_before [dict get $leakage_before fast]]
} else {
  puts [format "vt_recovery_study: worst setup %.2f ps at SS" $setup_before]
}

# Collect the SLVT cells that have an LVT twin
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  set twin [string range $master 0 end-2]L
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    puts "vt_recovery_study: [$inst getName] ($master) has no LVT twin"
    continue
  }
  lappend cells [list [$inst getName] $master $twin]
}
if {![llength $cells]} {
  fail "no SLVT cells in $database_file"
}
if {$cell_limit > 0} {
  set cells [lrange $cells 0 [expr {$cell_limit - 1}]]
}
if {$part ne ""} {
  if {![regexp {^(\d+)/(\d+)$} $part - index parts] || $index < 1 || $index > $parts} {
    fail "VT_PART '$part' is not k/n"
  }
  set size [expr {([llength $cells] + $parts - 1) / $parts}]
  set cells [lrange $cells [expr {($index - 1) * $size}] [expr {$index * $size - 1}]]
}
puts "vt_recovery_study: [llength $cells] SLVT cells with an LVT twin"

# Worst setup and hold slack of the paths through a cell. A pin's slack is
# the worst over both corners, so setup reads SS and hold reads whichever
# corner is lower.
proc cell_slack {name delay} {
  set worst inf
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_$delay]
    if {$slack ne "" && abs($slack) < 1e20} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Take the survey from finished parts, if given
set rows {}
if {$survey_files ne ""} {
  set names {}
  foreach cell $cells {
    dict set names [lindex $cell 0] 1
  }
  foreach file [split $survey_files ,] {
    if {![file exists $file]} {
      fail "$file is missing"
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {$line eq "" || [string match #* $line]} continue
      lappend rows [split $line \t]
    }
    close $channel
  }
  set surveyed [lsort -unique [lmap row $rows {lindex $row 0}]]
  if {[llength $surveyed] != [llength $rows] || [llength $rows] != [dict size $names]} {
    fail "the parts hold [llength $rows] rows for [dict size $names] SLVT cells"
  }
  foreach name $surveyed {
    if {![dict exists $names $name]} {
      fail "$name in the parts is not an SLVT cell"
    }
  }
  set cells {}
  puts "vt_recovery_study: [llength $rows] cells read from $survey_files"
}

# Swap each cell alone, read its paths' setup and swap it back
set count 0
foreach cell $cells {
  lassign $cell name master twin
  set setup_kept [cell_slack $name max]
  replace_cell $name $twin
  set setup_swapped [cell_slack $name max]
  replace_cell $name $master
  lappend rows [list $name $master $setup_kept $setup_swapped]
  if {[incr count] % 500 == 0} {
    puts "vt_recovery_study: $count of [llength $cells] cells swapped and restored, [expr {[clock seconds] - $start}] s"
  }
}
set setup_restored [worst slow max]
if {abs($setup_restored - $setup_before) > 0.01} {
  fail [format "worst setup %.2f ps after restoring every cell, %.2f ps before" $setup_restored $setup_before]
}
set cells_file $output_dir/${grade}_cells[expr {$part eq "" ? "" : "_part[lindex [split $part /] 0]"}].tsv
if {$survey_files ne ""} {
  set cells_file $output_dir/${grade}_cells.tsv
}
set handle [open $cells_file w]
puts $handle "# instance\tmaster\tsetup_kept_ps\tsetup_swapped_ps\tcore_clk $core_period ps, func, SS, $database_file"
foreach row $rows {
  puts $handle [join [lmap value $row {expr {[string is double -strict $value] ? [format %.2f $value] : $value}}] \t]
}
close $handle
puts "vt_recovery_study: wrote $cells_file, [expr {[clock seconds] - $start}] s"
if {$part ne ""} {
  exit 0
}

# Return cells to LVT together, highest swapped slack first, where the
# paths through each keep the route stage's setup margin and hold stays met.
# A cell whose own swap already leaves less than the margin is not tried,
# since the swaps kept before it can only slow its paths further.
set kept_swaps {}
set tried 0
foreach row [lsort -real -decreasing -index 3 $rows] {
  lassign $row name master setup_kept setup_swapped
  if {$setup_swapped < $route_margin} continue
  incr tried
  set twin [string range $master 0 end-2]L
  replace_cell $name $twin
  if {[cell_slack $name max] >= $route_margin && [cell_slack $name min] >= 0} {
    lappend kept_swaps $name $twin
  } else {
    replace_cell $name $master
  }
}
set setup_after [worst slow max]
set hold_after [worst fast min]
set leakage_after [dict create fast [leakage fast]]
set handle [open $output_dir/${grade}_greedy.tsv w]
puts $handle "# instance\tlvt_master\tkept by the greedy pass, $database_file"
foreach {name twin} $kept_swaps {
  puts $handle "$name\t$twin"
}
close $handle
set handle [open $output_dir/${grade}_summary.tsv w]
puts $handle "cells\t[llength $rows]\ntried\t$tried\nswapped\t[expr {[llength $kept_swaps] / 2}]\nroute_margin\t$route_margin\neco_margin\t$eco_margin"
puts $handle "setup_before\t$setup_before\nhold_before\t$hold_before\nsetup_after\t$setup_after\nhold_after\t$hold_after"
puts $handle "leakage_fast_before_w\t[dict get $leakage_before fast]\nleakage_fast_after_w\t[dict get $leakage_after fast]"
puts $handle "seconds\t[expr {[clock seconds] - $start}]"
close $handle
puts [format "vt_recovery_study: %d of %d cells back to LVT, worst setup %.2f ps at SS, worst hold %.2f ps at FF, leakage at FF %.4g to %.4g W" \
  [expr {[llength $kept_swaps] / 2}] [llength $rows] $setup_after $hold_after \
  [dict get $leakage_before fast] [dict get $leakage_after fast]]
