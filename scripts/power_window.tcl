# Power at TT from a gate-level activity file
source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "power_window: FAIL, $text"
  exit 1
}

set database_file [setting POWER_DB $flow_dir/7_eco.odb]
set spef_file [setting POWER_SPEF ""]
set saif_file [setting POWER_SAIF ""]
set scope [setting POWER_SCOPE brx_tb/dut]
set least_share [setting POWER_LEAST_SHARE 0.95]
set pin_file [setting POWER_PINS ""]
puts "power_window: $database_file with $spef_file and $saif_file, core_clk at $core_period ps"
foreach file [list $database_file $spef_file $saif_file] {
  if {$file eq "" || ![file exists $file]} {
    fail "activity, parasitics or database file '$file' is missing"
  }
}

# Read the typical views, the layout and sign-off's extraction
read_db $database_file
suppress_message STA 1212
foreach library [concat [string map {_SS_ _TT_} $slow_libraries] $macro_libraries] {
  if {![file exists $library]} {
    fail "$library is missing"
  }
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
read_spef $spef_file

# Refuse a connected cell without a timing view, and pass fillers and taps
set unmodelled 0
set physical 0
foreach instance [get_cells *] {
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  set connected 0
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
      set connected 1
    }
  }
  if {$connected} {
    puts "power_window: no Liberty view for [get_full_name $instance] ([get_property $instance ref_name])"
    incr unmodelled
  } else {
    incr physical
  }
}
puts "power_window: $physical physical cells without signal pins"
if {$unmodelled} {
  fail "$unmodelled connected instances have no Liberty view"
}

# Annotate the simulated activity
read_saif -scope $scope $saif_file

# Count the pins that took their activity from the file
set pins 0
set annotated 0
set missing {}
set origins {}
foreach instance [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin eq "saif"} {
      incr annotated
    } else {
      lappend missing [get_full_name $pin]
    }
  }
}
if {$pin_file ne ""} {
  set handle [open $pin_file w]
  puts $handle [join $missing \n]
  close $handle
}
puts "power_window: activity origins [lsort -stride 2 -index 0 $origins]"
puts "power_window: activity from the file on $annotated of $pins pins"
if {$pins == 0 || $annotated < $least_share * $pins} {
  fail "activity found for $annotated of $pins pins, fewer than [expr {100.0 * $least_share}]%"
}

report_power -digits 6
puts "power_window: report done"
