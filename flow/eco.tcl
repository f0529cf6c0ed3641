# ECO on the routed and filled database of brx
#
# Sign-off's extraction of the final layout found the scan_en tree over the
# library's 320 ps slew limit at some clock gate copies' SE pins (worst
# 367 ps at FF). The clock tree and route stages now build and mend the
# tree for shift, well under that limit. This stage measures the tree on
# the flow's own extraction and splits the load of any net still over its
# share of the limit among new buffers near the loads, which should find
# none. It also mends any path left within a few ps of its setup or hold
# limit by threshold swaps, which keep each cell in place, and routes the
# changed nets incrementally.
source flow/settings.tcl
set_thread_count [expr {min($thread_count, 8)}]

read_db $flow_dir/6_final.odb
source flow/corners.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
source $platform_dir/setRC.tcl
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# A net of the tree is split when the slew at one of its loads exceeds
# three quarters of the 320 ps limit, which leaves room for the change in
# wiring that the incremental route brings to its neighbours.
set split_slew_ps 240.0
set most_loads 16
set most_span 30.0
set buffer_cell BUFx8_ASAP7_75t_L

# Pins without an access point, from earlier sessions of this stage
# (flow/eco.sh)
set access_file $flow_dir/7_eco_access.txt

# Timing repair margins on the extracted parasitics, in ps
set setup_margin_ps 5
set hold_margin_ps 5

# The final stage's extraction of the routed layout. Extraction in this
# session would drop the router's patches from the wires that the
# incremental route keeps, and the router then found over 500,000
# violations on a trial.
# The nets that the hold buffer recovery below merges are estimated from
# placement one at a time, which needs every net estimated first: the
# estimator crashed on a single net without it. The extraction then
# replaces every estimate.
estimate_parasitics -placement
read_spef -corner slow $flow_dir/6_final.spef
read_spef -corner fast $flow_dir/6_final.spef
file delete $report_dir/7_eco_timing.txt
report_corner_slack before $report_dir/7_eco_timing.txt

source flow/scan_enable.tcl

# Halve a list of {term x y} along the longer side until each part has
# at most most_pins loads within most_span of half perimeter
proc split_loads {loads most_pins most_span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $most_pins && $width + $height <= $most_span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $most_pins $most_span] \
    [split_loads [lrange $sorted $half end] $most_pins $most_span]]
}

# The slews are read with scan_en free, as in shift, where it switches
unset_case_analysis [get_ports scan_en]
set tree [scan_enable_tree $block]
set over {}
foreach net $tree {
  set slew [worst_load_slew $net]
  if {$slew > $split_slew_ps} {
    lappend over $net
    puts [format "eco: %s has %.1f ps at a load, over %.0f ps" [$net getName] $slew $split_slew_ps]
  }
}
puts "eco: [llength $over] of [llength $tree] scan_en nets to split"

# Split the other signal nets the same way where a load comes within 6% of
# the 320 ps limit. The route stage repairs slew on global-route
# parasitics, and a 45-load broadcast of the step amount then read 321 ps at
# FF once routed.
set split_signal_slew_ps 300.0
set signal_over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getITerms]] < 8} continue
  if {[lsearch -exact $tree $net] >= 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} continue
  set slew [worst_load_slew $net]
  if {$slew > $split_signal_slew_ps} {
    lappend signal_over $net
    puts [format "eco: %s has %.1f ps at a load, over %.0f ps" [$net getName] $slew $split_signal_slew_ps]
  }
}
puts "eco: [llength $signal_over] other signal nets to split"
set over [concat $over $signal_over]

# Edit under incremental global routing
remove_fillers
global_route -start_incremental
set old_insts {}
foreach inst [$block getInsts] {
  lappend old_insts $inst [$inst getPlacementStatus]
}
set touched {}
set added 0
foreach net $over {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x y
    lappend loads [list [$term getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  lappend touched [$net getName]
  set index 0
  foreach cluster [split_loads $loads $most_loads $most_span] {
    set xs [lmap load $cluster {lindex $load 1}]
    set ys [lmap load $cluster {lindex $load 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set name "eco_[$net getName]_$index"
    # One pin at a time: a list of escaped names loses its escapes
    set pins {}
    foreach load $cluster {
      set pin [get_pins [lindex $load 0]]
      if {$pin eq ""} {
        error "eco: no pin [lindex $load 0]"
      }
      lappend pins $pin
    }
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name $name -net_name ${name}_out
    set first [$block findITerm [lindex $cluster 0 0]]
    set driver [[$first getNet] getName]
    if {$driver eq [$net getName]} {
      error "eco: no buffer was put ahead of [lindex $cluster 0 0]"
    }
    lappend touched $driver
    if {!$added} {
      set buffer [[[$block findNet $driver] getFirstOutput] getInst]
      lassign [$buffer getLocation] bx by
      puts [format "eco: first buffer %s at %.2f %.2f um, cluster centre %.2f %.2f um" \
        [$buffer getName] [expr {double($bx) / $units}] [expr {double($by) / $units}] $x $y]
    }
    incr added
    incr index
  }
}
puts "eco: [llength $over] nets split, $added buffers added"

# Repair what the extracted timing leaves within its margins, with scan_en
# held again as in func. The margins are smaller than the route stage's,
# since these parasitics are the extracted ones.
set_case_analysis 0 [get_ports scan_en]
set masters {}
foreach {inst status} $old_insts {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# Swap threshold flavors first. A cell's L and SL flavors share their
# footprint, so a swapped cell stays where it is. The nets of these few
# swaps are routed again, as they have been since final-4, whose wires left
# in place missed 12 pins after a swap and a resize. The kit's LEF gives
# both flavors the same pin shapes, and the threshold recovery below keeps
# its wires. On final-4 the incremental route after a
# resize and a hold buffer, which move cells, ended with 26 violations. Setup takes the SL flavor of the slowest L cell on each path
# within its margin, and hold the L flavor of an SL cell on a path within
# its margin where setup keeps its own.
proc flavor_twin {inst from to} {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_$from $name]} {
    return ""
  }
  set twin [string range $name 0 end-[string length $from]]$to
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [$inst isDoNotTouch]} {
    return ""
  }
  return $twin
}
proc path_cells {path_end} {
  set cells {}
  set previous_arrival ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_property $pin direction] eq "output"} {
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {$inst ne "NULL" && ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] && $previous_arrival ne ""} {
        lappend cells [list $inst [expr {$arrival - $previous_arrival}]]
      }
    }
    set previous_arrival $arrival
  }
  return $cells
}
proc worst_slack {corner delay} {
  set worst inf
  foreach path_end [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}
set swaps {}
for {set round 1} {$round <= 20} {incr round} {
  set ends [find_timing_paths -scenes slow -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $setup_margin_ps]
  if {![llength $ends]} break
  foreach path_end $ends {
    set best ""
    foreach cell [lsort -real -decreasing -index 1 [path_cells $path_end]] {
      set twin [flavor_twin [lindex $cell 0] L SL]
      if {$twin ne ""} {
        set best [list [lindex $cell 0] $twin]
        break
      }
    }
    if {$best eq ""} continue
    lassign $best inst twin
    replace_cell [$inst getName] $twin
    lappend swaps [$inst getName] $twin
  }
}
foreach corner {slow fast} {
  set ends [find_timing_paths -scenes $corner -path_delay min -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $hold_margin_ps]
  foreach path_end $ends {
    foreach cell [path_cells $path_end] {
      set inst [lindex $cell 0]
      set twin [flavor_twin $inst SL L]
      if {$twin eq ""} continue
      set before [[$inst getMaster] getName]
      replace_cell [$inst getName] $twin
      if {[worst_slack slow max] < $setup_margin_ps} {
        replace_cell [$inst getName] $before
      } else {
        lappend swaps [$inst getName] $twin
      }
    }
  }
}
puts "eco: [expr {[llength $swaps] / 2}] threshold swaps: [join [lmap {name twin} $swaps {format %s=%s $name $twin}] {, }]"
foreach {check delay} {setup max hold min} {
  foreach corner {slow fast} {
    set margin [expr {$check eq "setup" ? $setup_margin_ps : $hold_margin_ps}]
    foreach path_end [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 20 \
      -endpoint_path_count 1 -slack_max $margin] {
      puts [format "eco: %s at %s still within %d ps: %.1f ps at %s" $check $corner $margin \
        [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    }
  }
}

# Take out the hold buffers that the extracted timing shows to be spare
# (flow/hold_recovery.tcl). The margin covers sign-off's reading of the
# worst hold at FF, which was 4.4 ps under the flow's extraction on release
# 1.2.1's 1.0 GHz layout, and the 4 to 6 ps by which flat timing at a top
# can read hold inside a block worse than the block alone (signoff help
# closing, ASAP7). A driver keeps its buffers where its setup at SS is
# under 30 ps: the route stage's 20 ps margin, and 10 ps for the buffer's
# loads and the routed merged net that the driver takes. A buffer goes
# back if its driver then has less than the 20 ps. The step stops if setup
# at SS ends under its value before or the 20 ps, whichever is lower, on
# its own estimates.
source flow/hold_recovery.tcl
set hold_recovery_margin_ps 15
set hold_recovery_setup_floor_ps 20
set hold_recovery_driver_setup_ps 30
set hold_merged [recover_hold_buffers $hold_recovery_margin_ps $hold_recovery_setup_floor_ps \
  $hold_recovery_driver_setup_ps 10]
lappend touched {*}$hold_merged
puts "eco: hold buffer recovery changed [llength $hold_merged] nets"

# Nothing is resized or buffered here. Sign-off's extraction of final-4's
# final stage read hold at +3.7 ps where the flow's read -0.6 ps (a scan
# input at SS), so what stays within a margin above is left to sign-off's
# judgement.

# Nets of the cells that repair added or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  if {[string match eco_net* $name]} continue
  incr changed
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
      lappend touched [[$term getNet] getName]
    }
  }
}
# and the nets that gained or lost pins, where a buffer was removed
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
    lappend touched $name
  }
}
# A pin that an earlier session of this stage found without an access
# point (below): every net of its cell is drawn anew with the changed nets
set access_pins {}
if {[file exists $access_file]} {
  set handle [open $access_file]
  set access_pins [lsort -unique [split [string trim [read $handle]] \n]]
  close $handle
}
foreach pin_name $access_pins {
  set term [$block findITerm $pin_name]
  if {$term eq "NULL"} {
    error "eco: no pin $pin_name, named in $access_file"
  }
  foreach cell_term [[$term getInst] getITerms] {
    set net [$cell_term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend touched [$net getName]
    puts "eco: [$net getName] drawn anew for $pin_name"
  }
}
set touched [lsort -unique $touched]
puts "eco: timing repair added, resized or removed $changed cells; [llength $touched] nets to route again"

# Route again only where nets changed
if {![llength $touched]} {
  global_route -end_incremental
  puts "eco: no net changed, the routing stands"
} else {
  # Legalize the new, resized and moved cells only: everything else stays
  # put. New cells keep a site free on each side, to leave the router room
  # at their neighbours' pins.
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      lappend new_cells [$inst getName]
    }
  }
  if {[llength $new_cells]} {
    set_placement_padding -left 1 -right 1 -instances [get_cells $new_cells]
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set kept [expr {[dict exists $masters $name] && ([dict get $masters $name] eq [[$inst getMaster] getName] || [dict exists $swaps $name])}]
    if {[$inst getPlacementStatus] eq "PLACED" && $kept} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  if {[llength $new_cells]} {
    set_placement_padding -left 0 -right 0 -instances [get_cells $new_cells]
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  tee -variable placement_log {check_placement -verbose}
  if {[regexp {DPL-0\d+} $placement_log]} {
    error "eco: the placement is not legal:\n$placement_log"
  }

  # Drop the wiring of the split and repaired nets, so that the router draws
  # them anew
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt

  # Detailed route of the change. Where the router rips up a net that the
  # ECO did not touch, it can find a pin with no access point among the kept
  # wires (DRT-1231). A second detailed route in the same session, with
  # that cell's wires dropped, kept 365 violations through 64 iterations
  # on a build of the 1.0 GHz block, where the first had found 365 before
  # it stopped. So the session adds the pin to the access file and stops
  # with exit code 3, and flow/eco.sh runs the stage again in a new
  # session, which draws every net of that pin's cell anew (above).
  # The router routes again every net that carries a non-default rule,
  # whether the ECO touched it or not. On release 1.2's grade build it so
  # redrew the clock tree's twelve double-spaced root nets, set their new
  # access vias too close to the rails, and left 31 spacing markers after
  # 64 iterations. A detailed route of every net from the guides ended
  # with none, but it moved clock wires from M4 to M2 and took the own
  # clock skew at SS from within the limit to 109.4 ps. Those nets keep
  # their wires here, drawn to the rule by the route stage: the rule is
  # lifted for the route and set again after it. The router may still
  # move a few of their segments to make room for the changed nets: each
  # such net is listed, and the own clock report judges the tree.
  # A wire's drawn path: layers, points and vias, without the rule that
  # the router marks on each segment (the rules' widths are the layers'
  # own, so the mark changes no shape)
  proc wire_path {wire} {
    if {$wire eq "NULL"} {
      return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set path {}
    while {1} {
      switch -- [$decoder next] {
        0 - 1 - 2 - 3 { lappend path [[$decoder getLayer] getName] }
        4 { lappend path [$decoder getPoint] }
        5 { lappend path [$decoder getPoint_ext] }
        6 { lappend path [[$decoder getVia] getName] }
        7 { lappend path [[$decoder getTechVia] getName] }
        8 { lappend path rect }
        12 { break }
      }
    }
    return $path
  }
  set rule_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [lsearch -exact $touched [$net getName]] >= 0} continue
    set wire [$net getWire]
    lappend rule_nets $net $rule [wire_path $wire]
    $net setNonDefaultRule NULL
  }
  puts "eco: [expr {[llength $rule_nets] / 3}] nets keep their wires with their non-default rule lifted for the route"
  set failed [catch {
    tee -variable route_log [list detailed_route -output_drc $report_dir/7_eco_drc.rpt \
      -drc_report_iter_step 10 -verbose 1]
  } message]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![string match *DRT-1231* $message] || ![llength $pins]} {
      error "eco: detailed route failed: $message"
    }
    set handle [open $access_file a]
    foreach {- pin} $pins {
      puts $handle $pin
      puts "eco: $pin has no access point, added to $access_file"
    }
    close $handle
    exit 3
  }
  set redrawn 0
  foreach {net rule path} $rule_nets {
    $net setNonDefaultRule $rule
    if {[wire_path [$net getWire]] ne $path} {
      puts "eco: [$net getName] was redrawn"
      incr redrawn
    }
  }
  puts "eco: $redrawn of [expr {[llength $rule_nets] / 3}] nets with a non-default rule were redrawn"
  if {![design_is_routed]} {
    error "eco: some nets are not routed"
  }
  set violations [detailed_route_num_drvs]
  puts "eco: $violations violations after detailed routing"
  if {$violations} {
    write_db $flow_dir/7_eco_failed.odb
    error "eco: $violations violations remain, see $report_dir/7_eco_drc.rpt"
  }
}

# Estimate the nets that the route above drew anew, and compute every
# delay again, before threshold recovery judges the paths through them.
# The estimates read some merged nets lighter than their routes: in each
# grade threshold recovery still swaps the inverter behind one merged
# net's driver to LVT (_92249_ at 1.0 GHz, _71521_ in the grade), and the
# extraction then reads that path as the worst setup at SS, under release
# 1.2.2's worst. An extraction here would judge them on their routes, but
# it reorders the routed wires, and the GDS streamed from them missed 5 of
# the database's M2 shapes in a build that tried it.
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    estimate_net $block $name
  }
}
sta::delays_invalid

# Return SLVT cells to LVT where their paths keep the route stage's setup
# margin, once the routing is complete. The recovered cells keep their
# wires. Swapped inside the incremental route above, they had their nets
# ripped up by it, and 6,721 nets were left open.
source flow/vt_recovery.tcl
set recovery_margin_ps 20
set hold_before [expr {min([worst_slack slow min], [worst_slack fast min])}]
set recovered [recover_thresholds $recovery_margin_ps [list 100 60 40 30 25 $recovery_margin_ps]]
set hold_after [expr {min([worst_slack slow min], [worst_slack fast min])}]
if {$hold_after < min($hold_before, $hold_margin_ps)} {
  error [format "eco: threshold recovery took hold from %.1f to %.1f ps" $hold_before $hold_after]
}
set recovered_cells {}
foreach name $recovered {
  dict set recovered_cells $name 1
}
foreach {check delay} {setup max hold min} {
  foreach corner {slow fast} {
    puts [format "eco: worst %s at %s after threshold recovery %.1f ps" $check $corner [worst_slack $corner $delay]]
  }
}

# Fill the rows again, as the final stage does
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
tee -variable placement_log {check_placement -verbose}
if {[regexp {DPL-0\d+} $placement_log]} {
  error "eco: the placement is not legal after fill:\n$placement_log"
}

write_db $flow_dir/7_eco.odb
write_def $flow_dir/7_eco.def
write_verilog -remove_cells [concat $tap_cell $fillers] $flow_dir/7_eco.v

# Time and measure the changed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/7_eco.spef
read_spef -corner slow $flow_dir/7_eco.spef
read_spef -corner fast $flow_dir/7_eco.spef
set_case_analysis 0 [get_ports scan_en]
report_corner_slack after $report_dir/7_eco_timing.txt
unset_case_analysis [get_ports scan_en]
set worst 0.0
foreach net [scan_enable_tree $block] {
  set worst [expr {max($worst, [worst_load_slew $net])}]
}
puts [format "eco: worst scan_en load slew %.1f ps after the change" $worst]
if {$worst > $split_slew_ps} {
  error [format "eco: the scan_en tree still has %.1f ps at a load" $worst]
}
