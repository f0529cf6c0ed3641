# Read-back of the hand-off views at one corner
source flow/settings.tcl
set_thread_count $thread_count

if {![info exists ::env(VIEW_CORNER)]} {
  error "views-check: set VIEW_CORNER to slow, typical or fast"
}
set corner $::env(VIEW_CORNER)
set tags {slow SS typical TT fast FF}
if {![dict exists $tags $corner]} {
  error "views-check: unknown corner '$corner'"
}
set tag [dict get $tags $corner]
set damage [expr {[info exists ::env(VIEWS_BREAK)] ? $::env(VIEWS_BREAK) : ""}]
if {$damage ni {"" sym_valid}} {
  error "views-check: unknown VIEWS_BREAK '$damage', only sym_valid is known"
}
set view_dir $flow_dir/views
set check_dir $view_dir/check
file mkdir $check_dir
set top brx_top
set instance_name u_brx

# Check that every view is there
foreach file [list $design_top.gds $design_top.lef ${design_top}_pins.txt \
    ${design_top}_slow.lib ${design_top}_typical.lib ${design_top}_fast.lib \
    $design_top.v $design_top.spef $design_top.sdc README.txt] {
  if {![file exists $view_dir/$file] || [file size $view_dir/$file] == 0} {
    error "views-check: FAIL, no view $view_dir/$file"
  }
}
puts "views-check: $corner, every view present in $view_dir"

# Delete the sym_valid arc from a Liberty copy when asked
set block_library $view_dir/${design_top}_$corner.lib
set handle [open $block_library]
set library_text [read $handle]
close $handle
if {$damage eq "sym_valid"} {
  set pin_start [string first {pin("sym_valid")} $library_text]
  set group_start [string first "timing()" $library_text $pin_start]
  if {$pin_start < 0 || $group_start < 0} {
    error "views-check: no sym_valid timing group to delete in $block_library"
  }
  set depth 0
  for {set index [string first "\{" $library_text $group_start]} {$index < [string length $library_text]} {incr index} {
    switch -- [string index $library_text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} break }
    }
  }
  set library_text [string replace $library_text $group_start $index]
  set block_library $check_dir/${design_top}_${corner}_broken.lib
  set handle [open $block_library w]
  puts -nonewline $handle $library_text
  close $handle
  puts "views-check: VIEWS_BREAK=sym_valid, reading $block_library without the sym_valid arc"
}

# Read the kit, the block's abstract and its timing model
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $view_dir/$design_top.lef
read_liberty $block_library
suppress_message STA 1212
foreach library [string map [list _SS_ _${tag}_] $slow_libraries] {
  if {![file exists $library]} {
    error "views-check: FAIL, no $corner cell library $library"
  }
  read_liberty $library
}

# Compare the abstract's pins with the model's
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  error "views-check: FAIL, no macro $design_top in $design_top.lef"
}
set model [get_lib_cells -quiet */$design_top]
if {[llength $model] != 1} {
  error "views-check: FAIL, [llength $model] cells $design_top in the Liberty views read"
}
set model_pins [lmap pin [get_lib_pins -of_objects $model] {get_name $pin}]
set lef_pins [lmap mterm [$master getMTerms] {$mterm getName}]
foreach name $lef_pins {
  if {$name ni $model_pins} {
    error "views-check: FAIL, pin $name of $design_top.lef is not in [file tail $block_library]"
  }
}
foreach name $model_pins {
  if {[lsearch -glob $model_pins "$name\\\[*"] >= 0} continue
  if {$name ni $lef_pins} {
    error "views-check: FAIL, pin $name of [file tail $block_library] is not in $design_top.lef"
  }
}

# Write the one-instance top, its ports named as the block's
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set index -1
  regexp {^(\w+)\[(\d+)\]$} $name -> name index
  dict set directions $name [string tolower [$mterm getIoType]]
  dict set widths $name [expr {max($index + 1, [dict exists $widths $name] ? [dict get $widths $name] : 0)}]
}
set port_names [lsort [dict keys $directions]]
set top_file $check_dir/$top.v
set handle [open $top_file w]
puts $handle "// One-instance top for the read-back of the $design_top views, written by scripts/read_views.tcl"
puts $handle "module $top ([join $port_names {, }]);"
foreach name $port_names {
  set width [dict get $widths $name]
  puts $handle [format "  %s %s%s;" [dict get $directions $name] \
    [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}] $name]
}
puts $handle "  $design_top $instance_name ("
puts $handle "    [join [lmap name $port_names {format ".%s(%s)" $name $name}] ",\n    "]"
puts $handle "  );"
puts $handle "endmodule"
close $handle
puts "views-check: wrote $top_file, [llength $port_names] ports"

# Link the top
read_verilog $top_file
link_design $top
set instance [get_cells -quiet $instance_name]
if {![llength $instance] || ![llength [get_lib_cells -quiet -of_objects $instance]]} {
  error "views-check: FAIL, $instance_name does not link to a Liberty cell $design_top"
}
set db_instance [[ord::get_db_block] findInst $instance_name]
if {$db_instance eq "NULL" || [[$db_instance getMaster] getName] ne $design_top} {
  error "views-check: FAIL, $instance_name does not link to the LEF macro $design_top"
}
puts "views-check: linked $top with $instance_name to [get_full_name [get_lib_cells -of_objects $instance]]"

# Read the block's clock insertion from its model
proc clock_tree_path {text clock kind} {
  set start [string first "pin(\"$clock\")" $text]
  set end [string first "pin(" $text [expr {$start + 4}]]
  set group [string range $text $start $end]
  set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
  if {$start < 0 || ![regexp $kind$pattern $group -> value]} {
    error "views-check: FAIL, no ${kind}_clock_tree_path on $clock in the model"
  }
  return $value
}
set insertion {}
foreach clock {core_clk ring_clk} {
  foreach kind {min max} {
    dict set insertion $clock $kind [clock_tree_path $library_text $clock $kind]
  }
}

# Adapt the integration SDC to the top.
# The port budgets count from the clock at a register inside the block
# (-reference_pin), which the top cannot see. Each budget is moved by the
# model's clock insertion instead, the latest or earliest one as makes it
# tighter, so the top is pessimistic by the insertion spread. Exceptions
# inside the block and the derates are left out because the model was
# written with them. The clock ports lose their driving cell to match the
# model, which was written without one.
set handle [open $view_dir/$design_top.sdc]
set sdc_text [read $handle]
close $handle
set commands {}
set command ""
foreach line [split $sdc_text \n] {
  if {$command eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} continue
  append command [string trimright $line "\\"] " "
  if {[string index $line end] ne "\\"} {
    lappend commands [string trim $command]
    set command ""
  }
}
set kept {}
set counts {moved 0 internal 0 derates 0 clock_drivers 0 design 0}
foreach command $commands {
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{[^\}]*\}\] (\[get_ports .*\])$} \
      $command -> kind value clock bound middle ports]} {
    if {$kind eq "set_input_delay"} {
      set value [expr {$value + [dict get $insertion $clock $bound]}]
    } else {
      set value [expr {$value - [dict get $insertion $clock [expr {$bound eq "max" ? "min" : "max"}]]}]
    }
    lappend kept [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s%s" $kind $value $clock $bound $middle $ports]
    dict incr counts moved
  } elseif {[regexp {^current_design } $command]} {
    dict incr counts design
  } elseif {[regexp {^set_timing_derate } $command]} {
    dict incr counts derates
  } elseif {[regexp {^set_driving_cell .*\[get_ports \{(core_clk|ring_clk)\}\]$} $command]} {
    dict incr counts clock_drivers
  } elseif {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_clock_uncertainty) } $command]
      && [regexp {get_cells|get_pins} $command]} {
    dict incr counts internal
  } elseif {[regexp {get_cells|get_pins|get_nets|get_lib_cells|reference_pin} $command]} {
    error "views-check: FAIL, cannot adapt to the top: [string range $command 0 120]"
  } else {
    lappend kept $command
  }
}
if {[dict get $counts moved] == 0} {
  error "views-check: FAIL, no port budget with -reference_pin in $design_top.sdc"
}
set top_sdc $check_dir/${top}_$corner.sdc
set handle [open $top_sdc w]
puts $handle "# Integration SDC of $design_top adapted to $top at $corner by scripts/read_views.tcl"
puts $handle [join $kept \n]
close $handle
puts "views-check: $design_top.sdc has [llength $commands] commands, [expr {[dict get $counts moved] + [dict get $counts internal]}] of them name pins or cells inside the block"
puts "views-check: [dict get $counts moved] port budgets moved by the clock insertion ([format %.1f [dict get $insertion core_clk min]] to [format %.1f [dict get $insertion core_clk max]] ps on core_clk), [dict get $counts internal] internal exceptions, [dict get $counts derates] derates and [dict get $counts clock_drivers] clock drivers left out"
read_sdc $top_sdc
set sdc_period [get_property [get_clocks core_clk] period]
if {abs($sdc_period - $core_period) > 0.5} {
  error "views-check: FAIL, $design_top.sdc clocks core_clk at $sdc_period ps, the grade $grade at $core_period ps"
}
puts "views-check: core_clk at $sdc_period ps"

# Check the wanted arcs of the model
proc arc_roles {from to} {
  set roles {}
  foreach edge [get_timing_edges -from [get_pins $from] -to [get_pins $to]] {
    lappend roles [lrange [split [get_property $edge full_name]] 3 end]
  }
  return $roles
}
set clock_pin $instance_name/core_clk
if {![llength [arc_roles $clock_pin $instance_name/sym_valid]]} {
  error "views-check: FAIL, no arc from core_clk to sym_valid in [file tail $block_library]"
}
set burst_roles [arc_roles $clock_pin $instance_name/burst_valid]
foreach role {setup hold} {
  if {$role ni $burst_roles} {
    error "views-check: FAIL, no $role arc from core_clk to burst_valid in [file tail $block_library]"
  }
}

# Time the top
set report_file $check_dir/$corner.rpt
report_checks -to [get_ports sym_valid] -path_delay min_max -format full_clock_expanded > $report_file
report_checks -to [get_pins $instance_name/burst_valid] -path_delay min_max -format full_clock_expanded >> $report_file
report_checks -path_delay min_max -group_path_count 3 >> $report_file

proc clock_to_output {delay} {
  global instance_name
  set path_end [lindex [find_timing_paths -to [get_ports sym_valid] -path_delay $delay] 0]
  foreach point [get_property $path_end points] {
    set arrival([get_full_name [get_property $point pin]]) [get_property $point arrival]
  }
  return [expr {$arrival($instance_name/sym_valid) - [sta::time_sta_ui [$path_end source_clk_latency]]}]
}
proc check_margin {delay} {
  global instance_name
  set path_end [lindex [find_timing_paths -to [get_pins $instance_name/burst_valid] -path_delay $delay] 0]
  return [sta::time_sta_ui [$path_end margin]]
}
proc worst_end {delay} {
  set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1] 0]
  return [list [sta::time_sta_ui [$path_end slack]] [get_full_name [get_property $path_end endpoint]]]
}
set output_max [clock_to_output max]
set output_min [clock_to_output min]
set setup [check_margin max]
set hold [check_margin min]
lassign [worst_end max] setup_slack setup_end
lassign [worst_end min] hold_slack hold_end

# Write this corner's row and the table so far
set row [format "%-8s %8.1f %8.1f %11.1f %10.1f %11.1f  %-16s %10.1f  %s" $corner \
  $output_max $output_min $setup $hold $setup_slack $setup_end $hold_slack $hold_end]
set handle [open $check_dir/$corner.row w]
puts $handle $row
close $handle
set handle [open $check_dir/summary.txt w]
puts $handle "Read-back of the $design_top views in $view_dir on $top, all figures in ps"
puts $handle [format "%-8s %8s %8s %11s %10s %11s  %-16s %10s  %s" corner \
  sym_max sym_min burst_setup burst_hold setup_slack setup_end hold_slack hold_end]
foreach name {slow typical fast} {
  if {[file exists $check_dir/$name.row]} {
    set row_handle [open $check_dir/$name.row]
    puts -nonewline $handle [read $row_handle]
    close $row_handle
  }
}
puts $handle "sym_max and sym_min are the core_clk to sym_valid delays of the worst late and early paths at 10 fF."
puts $handle "burst_setup and burst_hold are the model's checks of burst_valid against core_clk at the block's pin."
close $handle
puts "views-check: $row"
puts "views-check: PASS $corner, table in $check_dir/summary.txt"
