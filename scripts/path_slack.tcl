# Setup slack of every endpoint at one corner
source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set database_file [setting SLACK_DB $flow_dir/7_eco.odb]
set spef_file [setting SLACK_SPEF [file rootname $database_file].spef]
set corner [setting SLACK_CORNER slow]
set output_file [setting SLACK_OUT $report_dir/path_slack_$corner.tsv]
file mkdir [file dirname $output_file]
puts "path_slack: $database_file with $spef_file at the $corner corner, core_clk at $core_period ps"

foreach file [list $database_file $spef_file] {
  if {![file exists $file]} {
    puts "path_slack: FAIL, $file is missing"
    exit 1
  }
}
switch $corner {
  slow { set libraries $slow_libraries }
  typical { set libraries [string map {_SS_ _TT_} $slow_libraries] }
  fast { set libraries [string map {_SS_ _FF_} $slow_libraries] }
  default {
    puts "path_slack: FAIL, unknown corner '$corner'"
    exit 1
  }
}

# Read the layout, one corner, its parasitics and the functional constraints
read_db $database_file
suppress_message STA 1212
foreach library [concat $libraries $macro_libraries] {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
read_spef $spef_file

# Write one line for each endpoint: its worst path's slack and both ends
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100000]
if {![llength $path_ends]} {
  puts "path_slack: FAIL, no timing paths"
  exit 1
}
set handle [open $output_file w]
puts $handle "# endpoint\tstartpoint\tslack_ps\tcore_clk $core_period ps, $corner, $database_file"
foreach path_end $path_ends {
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property [get_property $path_end startpoint] full_name]
  set slack [get_property $path_end slack]
  puts $handle [format "%s\t%s\t%.1f" [get_full_name $end_pin] $start_pin $slack]
}
close $handle
puts "path_slack: wrote [llength $path_ends] endpoints to $output_file"

# Write the worst path through the stall root buffer to each of its endpoints
set stall_pins [get_pins -quiet u_stall_buffer.u_buffer/Y]
if {![llength $stall_pins]} {
  puts "path_slack: FAIL, no stall root buffer u_stall_buffer.u_buffer"
  exit 1
}
set stall_file [file rootname $output_file]_stall.tsv
set stall_ends [find_timing_paths -through $stall_pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100000]
set handle [open $stall_file w]
puts $handle "# endpoint\tstartpoint\tslack_ps\tthrough the stall root, core_clk $core_period ps, $corner, $database_file"
foreach path_end $stall_ends {
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property [get_property $path_end startpoint] full_name]
  puts $handle [format "%s\t%s\t%.1f" [get_full_name $end_pin] $start_pin [get_property $path_end slack]]
}
close $handle
puts "path_slack: wrote [llength $stall_ends] endpoints through the stall to $stall_file"

# Report the worst path through the stall and from sym_ready in full
set path_report [file rootname $output_file].rpt
report_checks -through $stall_pins -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $path_report
report_checks -from [get_ports sym_ready] -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $path_report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $path_report
puts "path_slack: wrote the worst stall, sym_ready and overall paths to $path_report"
