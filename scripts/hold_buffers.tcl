# Hold buffers and the endpoints they pad
source flow/settings.tcl
set_thread_count 1

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc fail {message} {
  puts "hold_buffers: FAIL, $message"
  exit 1
}
set database_file [setting HOLD_DB $flow_dir/7_eco.odb]
set corner [setting HOLD_CORNER fast]
set mode [setting HOLD_MODE func]
set spef_file [setting HOLD_SPEF ""]
set output_dir [setting HOLD_OUT ""]
if {$output_dir eq ""} {
  fail "HOLD_OUT names no output folder"
}
if {$spef_file eq ""} {
  fail "HOLD_SPEF names no parasitics"
}
foreach file [list $database_file $spef_file constraints/brx_$mode.sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
switch $corner {
  slow { set libraries $slow_libraries }
  typical { set libraries [string map {_SS_ _TT_} $slow_libraries] }
  fast { set libraries [string map {_SS_ _FF_} $slow_libraries] }
  default { fail "unknown corner '$corner'" }
}
foreach library [concat $libraries $macro_libraries] {
  if {![file exists $library]} {
    fail "$library is missing"
  }
}
file mkdir $output_dir
set tag ${grade}_${mode}_$corner
set start [clock seconds]
puts "hold_buffers: $database_file, $mode mode at the $corner corner with $spef_file, core_clk at $core_period ps"

# Read the layout, one corner, its constraints and parasitics
read_db $database_file
suppress_message STA 1212
foreach library [concat $libraries $macro_libraries] {
  read_liberty $library
}
set ::clock_tree_built 1

# Leave scan_en free in shift. The kit's clock gate views time GCLK under
# a condition on ENA and SE, and with scan_en held at 1 OpenSTA propagated
# no clock through the gates, which left most scan inputs untimed. Free,
# it gives the same clocks, and the flops' checks carry no condition. The
# case is skipped while the SDC is read, so that its port budgets count
# from the gated registers' clocks too, and paths from scan_en are cut,
# since it stays at 1 throughout shift.
if {$mode eq "shift"} {
  rename set_case_analysis sdc_set_case_analysis
  proc set_case_analysis {args} {
    puts "hold_buffers: skipped set_case_analysis $args"
  }
  read_sdc constraints/brx_$mode.sdc
  rename set_case_analysis {}
  rename sdc_set_case_analysis set_case_analysis
  set_false_path -from [get_ports scan_en]
} else {
  read_sdc constraints/brx_$mode.sdc
}
source $platform_dir/setRC.tcl

# Estimate every net first, so that the nets changed below can be
# estimated one at a time, then annotate the extraction over the estimates.
# The estimator crashed on a single net without this first pass.
estimate_parasitics -placement
read_spef $spef_file
set block [ord::get_db_block]

proc worst {delay} {
  set worst inf
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1] {
    if {[get_property $path_end slack] < $worst} {
      set worst [get_property $path_end slack]
      set ::worst_endpoint($delay) [get_full_name [get_property $path_end endpoint]]
    }
  }
  return $worst
}
set setup_before [worst max]
set hold_before [worst min]
puts [format "hold_buffers: worst setup %.2f ps at %s, worst hold %.2f ps at %s with the hold buffers" \
  $setup_before $worst_endpoint(max) $hold_before $worst_endpoint(min)]

# Count the hold buffers each repair reported
set logged 0
foreach log {4_cts 5_route 7_eco} {
  set log_file $flow_dir/logs/$log.log
  if {![file exists $log_file]} {
    fail "$log_file is missing"
  }
  set channel [open $log_file]
  set text [read $channel]
  close $channel
  set count 0
  foreach {- inserted} [regexp -all -inline {RSZ-0032\] Inserted (\d+) hold buffers} $text] {
    incr count $inserted
  }
  puts "hold_buffers: $log reports $count hold buffers"
  incr logged $count
}

# Collect the hold buffers, which repair names holdN
set hold_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    dict set hold_insts [$inst getName] $inst
  }
}
if {![dict size $hold_insts]} {
  fail "no hold buffers in $database_file"
}
puts "hold_buffers: [dict size $hold_insts] hold buffers in the database, $logged in the logs"

# Classify a load pin or port
proc endpoint_class {term} {
  if {[string match *BTerm* $term]} {
    return output
  }
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [[$term getMTerm] getName]
  if {[$master isBlock]} {
    return sram
  }
  set name [$master getName]
  if {[regexp {^(SDF|DFF)} $name]} {
    switch $pin {
      SI { return scan_in }
      D { return data }
      SE { return scan_enable }
    }
    return flop_other
  }
  if {[string match ICG* $name] && $pin in {ENA SE}} {
    return clock_gate
  }
  return logic
}
proc term_name {term} {
  if {[string match *BTerm* $term]} {
    return [$term getName]
  }
  return [$term getName /]
}

# Trace each buffer forward through buffers and inverters to the pins it
# feeds. The inverters are the Q side of the QN-only flops.
set endpoint_class {}
set endpoint_buffers {}
set buffer_ends {}
dict for {name inst} $hold_insts {
  set frontier [list [[$inst findITerm Y] getNet]]
  set ends {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend frontier [[$load findITerm Y] getNet]
        continue
      }
      lappend ends $term
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        lappend ends $term
      }
    }
  }
  if {![llength $ends]} {
    fail "$name feeds no endpoint"
  }
  set names {}
  foreach term $ends {
    set pin_name [term_name $term]
    dict set endpoint_class $pin_name [endpoint_class $term]
    dict lappend endpoint_buffers $pin_name $name
    lappend names $pin_name
  }
  dict set buffer_ends $name [lsort -unique $names]
}
puts "hold_buffers: [dict size $endpoint_class] endpoints behind the hold buffers"

# Find the driver ahead of each chain of hold buffers
set chain_drivers {}
dict for {name inst} $hold_insts {
  set driver_inst $inst
  while {1} {
    set net [[$driver_inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {![llength $ports]} {
        fail "the input of [$driver_inst getName] has no driver"
      }
      set driver_name [[lindex $ports 0] getName]
      break
    }
    set driver_inst [$driver getInst]
    if {![dict exists $hold_insts [$driver_inst getName]]} {
      set driver_name [$driver getName /]
      break
    }
  }
  dict set chain_drivers $name $driver_name
}
set root_drivers [lsort -unique [dict values $chain_drivers]]
puts "hold_buffers: [llength $root_drivers] chains"

# Return the timing object of a pin or port name
proc timing_pin {name} {
  if {[string first / $name] < 0} {
    set object [get_ports -quiet $name]
  } else {
    set object [get_pins -quiet $name]
  }
  if {$object eq ""} {
    fail "no pin or port $name"
  }
  return $object
}

# Read the hold slack of each endpoint, and its worst path's clock arrivals
proc hold_state {endpoint_class} {
  set state {}
  dict for {name class} $endpoint_class {
    set pin [timing_pin $name]
    # Logic inputs are read by their pin slack alone. A path search
    # through each took minutes.
    if {$class eq "logic"} {
      set path_end ""
    } else {
      set path_end [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    }
    if {$path_end in {NULL ""}} {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || abs($slack) > 1e20} {
        dict set state $name [list untimed "" "" "" ""]
        continue
      }
      dict set state $name [list [format %.2f $slack] through "" "" ""]
      continue
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set launch [get_property [lindex [get_property $path_end points] 0] arrival]
    set capture [expr {[$path_end target_clk_delay] * 1e12}]
    set requirement [expr {[$path_end margin] * 1e12}]
    dict set state $name [list [format %.2f [get_property $path_end slack]] $start \
      [format %.2f $launch] [format %.2f $capture] [format %.2f $requirement]]
  }
  return $state
}
set before [hold_state $endpoint_class]

# Keep a reference slack away from the hold buffers
set reference {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path_end endpoint]]
  if {![dict exists $endpoint_class $name]} {
    dict set reference $name [get_property $path_end slack]
  }
}

# Write each buffer once
set handle [open $output_dir/${tag}_buffers.tsv w]
puts $handle "# buffer\tmaster\tarea_um2\tchain_driver\tendpoints\tclasses\t$mode $corner, $database_file"
set units [$block getDbUnitsPerMicron]
dict for {name inst} $hold_insts {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set classes [lsort -unique [lmap end [dict get $buffer_ends $name] {dict get $endpoint_class $end}]]
  puts $handle [join [list $name [$master getName] [format %.5f $area] [dict get $chain_drivers $name] \
    [join [dict get $buffer_ends $name] ,] [join $classes ,]] \t]
}
close $handle

# Remove the chains. An empty or unmatched list makes remove_buffers strip
# every buffer, the clock tree's too, so the names are passed one by one
# and checked against the database first. Passed as one list, they matched
# nothing and every buffer went.
set clock_buffers_before [llength [get_cells -quiet {clkbuf* delaybuf*}]]
set cells_before [llength [$block getInsts]]
set names [dict keys $hold_insts]
set found [get_cells -quiet $names]
if {![llength $names] || [llength $found] != [llength $names]} {
  fail "found [llength $found] of [llength $names] hold buffers to remove"
}
remove_buffers {*}$names
set left [llength [get_cells -quiet hold*]]
set cells_after [llength [$block getInsts]]
set clock_buffers_after [llength [get_cells -quiet {clkbuf* delaybuf*}]]
puts "hold_buffers: removed [expr {$cells_before - $cells_after}] cells, $left hold buffers left, clock buffers $clock_buffers_before before and $clock_buffers_after after"
if {$cells_before - $cells_after != [dict size $hold_insts] || $clock_buffers_after != $clock_buffers_before} {
  fail "remove_buffers removed [expr {$cells_before - $cells_after}] cells, not the [dict size $hold_insts] hold buffers alone"
}

# Estimate the nets that now join each chain's driver to its loads. The
# other nets keep the extraction.
set changed_nets {}
foreach driver $root_drivers {
  if {[string first / $driver] < 0} {
    set net [get_nets -quiet $driver]
  } else {
    set net [get_nets -quiet -of_objects [timing_pin $driver]]
  }
  if {$net eq ""} {
    fail "no net on $driver after removal"
  }
  dict set changed_nets [get_full_name $net] $net
}
dict for {name net} $changed_nets {
  est::estimate_parasitic_net $net
}
puts "hold_buffers: [dict size $changed_nets] nets estimated from placement"
report_parasitic_annotation

set after [hold_state $endpoint_class]

# Check that the endpoints away from the buffers kept their slack. Those
# on a chain driver's other loads see its lighter load.
proc crosses_changed {pin changed_nets} {
  foreach path_end [find_timing_paths -to $pin -path_delay min -group_path_count 1] {
    if {$path_end in {NULL ""}} continue
    foreach point [get_property $path_end points] {
      set point_pin [get_property $point pin]
      if {$point_pin in {NULL ""}} continue
      set net [get_nets -quiet -of_objects $point_pin]
      if {$net ni {NULL ""} && [dict exists $changed_nets [get_full_name $net]]} {
        return 1
      }
    }
  }
  return 0
}
set shifted 0
set most_shift 0.0
set unexplained 0
dict for {name slack} $reference {
  set pin [timing_pin $name]
  set now [get_property $pin slack_min]
  if {$now eq "" || abs($now) > 1e20} {
    incr unexplained
    continue
  }
  set shift [expr {abs($now - $slack)}]
  if {$shift > 0.01} {
    incr shifted
    set most_shift [expr {max($most_shift, $shift)}]
    if {![crosses_changed $pin $changed_nets]} {
      incr unexplained
      puts [format "hold_buffers: %s moved %.2f ps without crossing a changed net" $name $shift]
    }
  }
}
puts [format "hold_buffers: %d of %d reference endpoints away from the buffers moved, by up to %.2f ps, %d of them off the changed nets" \
  $shifted [dict size $reference] $most_shift $unexplained]
set setup_after [worst max]
set hold_after [worst min]
puts [format "hold_buffers: worst setup %.2f ps at %s, worst hold %.2f ps at %s without the hold buffers" \
  $setup_after $worst_endpoint(max) $hold_after $worst_endpoint(min)]

# Write each endpoint with its slack before and after
set handle [open $output_dir/${tag}_endpoints.tsv w]
puts $handle "# endpoint\tclass\tbuffers\tslack_with_ps\tslack_without_ps\tstartpoint\tlaunch_clock_ps\tcapture_clock_ps\thold_requirement_ps\t$mode $corner, $database_file"
dict for {name class} $endpoint_class {
  lassign [dict get $before $name] slack_with
  lassign [dict get $after $name] slack_without start_point launch capture requirement
  puts $handle [join [list $name $class [llength [lsort -unique [dict get $endpoint_buffers $name]]] \
    $slack_with $slack_without $start_point $launch $capture $requirement] \t]
}
close $handle
set handle [open $output_dir/${tag}_summary.tsv w]
puts $handle "setup_with\t$setup_before\nhold_with\t$hold_before\nsetup_without\t$setup_after\nhold_without\t$hold_after"
puts $handle "reference_moved\t$shifted\nreference_most_shift\t$most_shift\nreference_unexplained\t$unexplained"
puts $handle "buffers\t[dict size $hold_insts]\nlogged\t$logged\nendpoints\t[dict size $endpoint_class]\nchains\t[llength $root_drivers]"
puts $handle "seconds\t[expr {[clock seconds] - $start}]"
close $handle
puts "hold_buffers: wrote $output_dir/${tag}_endpoints.tsv in [expr {[clock seconds] - $start}] s"
