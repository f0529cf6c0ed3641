# Cell and leakage exports for the power split
source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc fail {message} {
  puts "power_split: FAIL, $message"
  exit 1
}
set database_file [setting POWER_DB $flow_dir/7_eco.odb]
set mode [setting POWER_MODE cells]
set output_dir [setting POWER_OUT ""]
set thread_count [setting POWER_THREADS 1]
if {$output_dir eq ""} {
  fail "POWER_OUT names no output folder"
}
if {![file exists $database_file]} {
  fail "$database_file is missing"
}
if {$mode ni {cells leakage}} {
  fail "POWER_MODE is $mode, not cells or leakage"
}
file mkdir $output_dir
set_thread_count $thread_count
set stage [file rootname [file tail $database_file]]

# Read the layout
read_db $database_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database_file holds no block"
}
set units [$block getDbUnitsPerMicron]

if {$mode eq "cells"} {
  # Write each instance with its master and area
  set channel [open $output_dir/$stage.cells.tsv w]
  puts $channel "instance\tmaster\tarea_um2\tstatus"
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    puts $channel [join [list [$inst getName] [$master getName] [format %.6f $area] [$inst getPlacementStatus]] \t]
    incr count
  }
  close $channel
  puts "power_split: $stage has $count instances"

  # Write every connected pin with its direction and net
  set channel [open $output_dir/$stage.pins.tsv w]
  puts $channel "instance\tpin\tdirection\tnet"
  set pins 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      puts $channel [join [list [$inst getName] [[$term getMTerm] getName] [$term getIoType] [$net getName]] \t]
      incr pins
    }
  }
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $channel [join [list PORT [$port getName] [$port getIoType] [$net getName]] \t]
    incr pins
  }
  close $channel
  puts "power_split: $stage has $pins connected pins and ports"
  exit 0
}

# Read one corner's views of all three threshold flavours and the SRAMs.
# The SRAMs have a typical view only, so their leakage is the same at
# every corner.
set corner [setting POWER_CORNER FF]
if {$corner ni {SS TT FF}} {
  fail "POWER_CORNER is $corner, not SS, TT or FF"
}
suppress_message STA 1212
set libraries {}
foreach library $slow_libraries {
  if {![string match *_LVT_* $library]} continue
  foreach vt {LVT SLVT RVT} {
    # Two maps, because one map would take the underscore that _LVT_ and
    # _SS_ share and leave the corner unchanged
    lappend libraries [string map [list _SS_ _${corner}_] [string map [list _LVT_ _${vt}_] $library]]
  }
}
foreach library [concat $libraries $macro_libraries] {
  if {![file exists $library]} {
    fail "$library is missing"
  }
  read_liberty $library
}

# Leakage depends on the pin states, so the input duty is set. The
# figures differ from sign-off's workload states by up to 10% at TT.
# An input activity needs a clock to refer to.
create_clock -name core_clk -period [expr {$core_period / 1000.0}] [get_ports core_clk]
create_clock -name ring_clk -period 4.0 [get_ports ring_clk]
set_power_activity -input -activity 0.1 -duty 0.5

set channel [open $output_dir/leakage_$corner.tsv w]
puts $channel "instance\tmaster\tleakage_w"
set count 0
set missing 0
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      incr missing
      puts "power_split: no $corner view of $master"
    }
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $channel [join [list [string map {\\ {}} [get_full_name $inst]] $master [lindex $power 2]] \t]
  incr count
}
close $channel
if {$missing} {
  fail "$missing instances have no $corner view"
}
puts "power_split: $count instances with $corner leakage"
