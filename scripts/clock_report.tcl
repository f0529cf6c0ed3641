# Clock insertion, skew and slew
source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set database_file [setting CLOCK_DB $flow_dir/7_eco.odb]
set corner [setting CLOCK_CORNER slow]
set insertion_limit [setting CLOCK_INSERTION_PS 350]
set skew_limit [setting CLOCK_SKEW_PS 80]
set slew_limit [setting CLOCK_SLEW_PS 60]
set work_dir [setting CLOCK_WORK build/backend/clock_report]
set report_file [setting CLOCK_REPORT $report_dir/clock_$corner.txt]
set limited_clock core_clk
file mkdir $work_dir [file dirname $report_file]
puts "clock_report: $database_file at the $corner corner"

if {![file exists $database_file]} {
  puts "clock_report: FAIL, $database_file is missing"
  exit 1
}
switch $corner {
  slow { set libraries $slow_libraries }
  typical { set libraries [string map {_SS_ _TT_} $slow_libraries] }
  default {
    puts "clock_report: FAIL, unknown corner '$corner'"
    exit 1
  }
}

# Read the layout, one corner and the functional constraints with the tree
read_db $database_file
set block [ord::get_db_block]
suppress_message STA 1212
foreach library [concat $libraries $macro_libraries] {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc

# Extract a routed layout once for both corners. A layout without wires
# gets placement estimates, with the clock on M5.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef_file $work_dir/[string map {/ _} [file rootname $database_file]].spef
  if {![file exists $spef_file] || [file mtime $spef_file] < [file mtime $database_file]} {
    puts "clock_report: extracting parasitics"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
  }
  read_spef $spef_file
  set parasitics "extracted"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Gather the clock pins of flops, clock gates and SRAMs
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind sram
    set pin_name clk
  } elseif {[string match ICG* $name]} {
    set kind gate
    set pin_name CLK
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    set kind flop
    set pin_name CLK
  } else {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/$pin_name"]
  if {$pin eq ""} {
    puts "clock_report: FAIL, no pin $pin_name on [$inst getName]"
    exit 1
  }
  lappend sinks [list $kind $pin]
}

# Measure each pin's late rising arrival and its worst slew
proc in_ps {value} {
  return [expr {double([sta::time_sta_ui $value])}]
}
set rows {}
set unclocked {}
foreach sink $sinks {
  lassign $sink kind pin
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked "[get_full_name $pin] (no arrival)"
    continue
  }
  lappend rows [list $clock $kind [get_full_name $pin] $arrival $slew]
}
if {[llength $unclocked]} {
  puts "clock_report: FAIL, [llength $unclocked] clock pins have no single clock, first [lindex $unclocked 0]"
  exit 1
}
if {![llength $rows]} {
  puts "clock_report: FAIL, no clock pin found"
  exit 1
}

# Summarize each clock and group
set report [open $report_file w]
puts $report "# clock_report.tcl on $database_file, $corner corner, parasitics $parasitics"
puts $report "# late rising arrival at each clock pin with the SDC's derates, in ps"
set failures {}
proc verdict {line ok} {
  global report failures
  set line "[expr {$ok ? "PASS" : "FAIL"}] $line"
  puts $report $line
  puts "clock_report: $line"
  if {!$ok} {
    lappend failures $line
  }
}
foreach clock [lsort -unique [lmap row $rows {lindex $row 0}]] {
  set pins [lsearch -all -inline -index 0 $rows $clock]
  set ranked [lsort -real -index 3 $pins]
  lassign [lindex $ranked 0] - early_kind early_pin earliest
  lassign [lindex $ranked end] - late_kind late_pin latest
  set mean [expr {[tcl::mathop::+ {*}[lmap row $pins {lindex $row 3}]] / [llength $pins]}]
  foreach kind {flop gate sram} {
    set group [lsearch -all -inline -index 1 $pins $kind]
    if {![llength $group]} continue
    set times [lmap row $group {lindex $row 3}]
    puts $report [format "%-9s %-5s %5d pins  arrival %6.1f to %6.1f" $clock $kind [llength $group] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set worst_slew [lindex [lsort -real -index 4 $pins] end]
  if {$corner eq "slow" && $clock eq $limited_clock} {
    verdict [format "%s insertion %.1f ps at %s (%s), limit %s" $clock $latest $late_pin $late_kind $insertion_limit] \
      [expr {$latest <= $insertion_limit}]
    verdict [format "%s skew %.1f ps, from %.1f at %s (%s), limit %s" $clock [expr {$latest - $earliest}] \
      $earliest $early_pin $early_kind $skew_limit] [expr {$latest - $earliest <= $skew_limit}]
  } else {
    puts $report [format "%s insertion %.1f ps, skew %.1f ps, mean %.1f ps" $clock $latest [expr {$latest - $earliest}] $mean]
  }
  if {$corner eq "typical"} {
    verdict [format "%s clock pin slew %.1f ps at %s, limit %s" $clock [lindex $worst_slew 4] [lindex $worst_slew 2] $slew_limit] \
      [expr {[lindex $worst_slew 4] <= $slew_limit}]
  } else {
    puts $report [format "%s clock pin slew %.1f ps at %s" $clock [lindex $worst_slew 4] [lindex $worst_slew 2]]
  }
}

# List every pin, latest first
puts $report ""
puts $report [format "%-9s %-5s %8s %8s  %s" clock kind arrival slew pin]
foreach row [lsort -real -decreasing -index 3 $rows] {
  lassign $row clock kind pin arrival slew
  puts $report [format "%-9s %-5s %8.1f %8.1f  %s" $clock $kind $arrival $slew $pin]
}
close $report

if {[llength $failures]} {
  puts "clock_report: FAIL, [llength $failures] limits missed, see $report_file"
  exit 1
}
puts "clock_report: PASS, see $report_file"
