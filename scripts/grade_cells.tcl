# Cells that timing repair added or swapped, each with its worst setup path
source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set database_file [setting CELLS_DB $flow_dir/7_eco.odb]
set spef_file [setting CELLS_SPEF [file rootname $database_file].spef]
set output_file [setting CELLS_OUT $report_dir/grade_cells.tsv]
puts "grade_cells: $database_file at SS, core_clk at $core_period ps"
foreach file [list $database_file $spef_file] {
  if {![file exists $file]} {
    puts "grade_cells: FAIL, $file is missing"
    exit 1
  }
}

# Read the layout at the slow corner
read_db $database_file
suppress_message STA 1212
foreach library [concat $slow_libraries $macro_libraries] {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
read_spef $spef_file

# Sort the cells: SLVT swaps, setup buffers and copies, hold buffers
set counts {}
set rows {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[regexp {^(clkbuf|delaybuf)} $name]} continue
  if {[regexp {^hold\d} $name]} {
    set kind hold
  } elseif {[regexp {^(rebuffer|split|clone|place|input|output|wire|max_length|fanout)\d} $name]} {
    set kind [expr {[string match *_SL $master] ? "buffer_slvt" : "buffer"}]
  } elseif {[string match *_SL $master]} {
    set kind slvt
  } else {
    continue
  }
  dict incr counts $kind
  if {$kind eq "hold"} continue
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_pin $pin
    }
  }
  if {$worst eq ""} {
    lappend rows [list $name $master $kind "" "untimed"]
    continue
  }
  set path_end [lindex [find_timing_paths -through $worst_pin -path_delay max -group_path_count 1] 0]
  set end [expr {$path_end eq "" ? "none" : [get_full_name [get_property $path_end endpoint]]}]
  lappend rows [list $name $master $kind [format %.1f $worst] $end]
}

# Write one line a cell, worst slack first
set handle [open $output_file w]
puts $handle "# instance\tmaster\tkind\tslack_ps\tendpoint of the worst path through it, core_clk $core_period ps, SS, $database_file"
foreach row [lsort -real -index 3 [lsearch -all -inline -not -exact -index 3 $rows ""]] {
  puts $handle [join $row \t]
}
foreach row [lsearch -all -inline -exact -index 3 $rows ""] {
  puts $handle [join $row \t]
}
close $handle
foreach kind {slvt buffer buffer_slvt hold} {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set tight 0
  foreach row $rows {
    if {[lindex $row 2] eq $kind && [lindex $row 3] ne "" && [lindex $row 3] < 50.0} {
      incr tight
    }
  }
  puts [format "grade_cells: %-12s %6d cells, %6d on a path with less than 50 ps" $kind $count $tight]
}
puts "grade_cells: wrote $output_file"
