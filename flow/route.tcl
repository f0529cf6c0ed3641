# Routing of brx
source flow/settings.tcl
set_thread_count $thread_count

read_db $flow_dir/4_cts.odb
source flow/corners.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
source $platform_dir/setRC.tcl
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}

# Route signals on M2 to M7 and the clock on M4 to M7, with the
# platform's quarter of each layer held back for the detailed router
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Global route. It stops with an error while any overflow remains, and
# leaves its congestion map for the viewer.
pin_access
global_route -congestion_report_file $report_dir/5_congestion.rpt -congestion_iterations 100 -verbose

# Repair on global route parasitics, then route again from scratch. An
# incremental route after repair stopped with GRT-0228 (an edge usage of
# 65535), and a full global route takes under a minute. The margins keep
# slack in hand for extraction, which took 10 ps of hold at the fast corner
# from a margin of 10, and left 4 ps of setup failing without a margin.
estimate_parasitics -global_routing
file delete $report_dir/5_route_timing.txt
report_corner_slack global $report_dir/5_route_timing.txt
repair_design
estimate_parasitics -global_routing

# Mend the scan_en tree for shift on these parasitics. They read the loads
# of run final-3 up to 67 ps under the flow's extraction, so a target of
# 150 ps leaves room under the ECO's 240 ps.
source flow/scan_enable.tcl

proc worst_setup {corner} {
  set worst inf
  foreach path_end [find_timing_paths -scenes $corner -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Setup, then hold, then a new global route, measured on that route. In
# final-4 one such round reached +9.9 ps of setup at SS, but the hold
# buffers (2,984) and the new route left 5 endpoints failing by up to
# 23.8 ps, and sign-off then read -0.3 ps on one. On a trial from final-4's
# tree database, each new route after a repair at a 10 ps margin moved the
# worst slack again: -23.8, +1.9 and -0.3 ps in three rounds, and the last
# route read +2.9 ps once detailed and extracted. So the margin is 20 ps,
# and the round is repeated on the new route's parasitics, which detailed
# routing follows, until setup at SS keeps 5 ps, at most three times. Run
# final-5 needed two rounds (-19.1, then +13.0 ps) and read +16.5 ps at the
# final stage.
set setup_margin_ps 20
set round_limit 3
for {set round 1} {$round <= $round_limit} {incr round} {
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin_ps
  report_corner_slack "setup $round" $report_dir/5_route_timing.txt
  repair_timing -hold -hold_margin 20 -max_buffer_percent 20
  report_corner_slack "hold $round" $report_dir/5_route_timing.txt
  repair_scan_enable $block route 150

  detailed_placement
  tee -variable placement_log {check_placement -verbose}
  if {[regexp {DPL-0\d+} $placement_log]} {
    error "route: the placement is not legal:\n$placement_log"
  }
  global_connect
  global_route -congestion_report_file $report_dir/5_congestion_repair.rpt -congestion_iterations 100
  estimate_parasitics -global_routing
  report_corner_slack "routed $round" $report_dir/5_route_timing.txt
  set worst [worst_setup slow]
  puts [format "route: round %d leaves %.1f ps of setup at SS on the new global route" $round $worst]
  if {$worst >= 5.0} break
}
report_scan_enable $block rerouted
write_guides $flow_dir/5_route.guide
write_db $flow_dir/5_1_global.odb

# The kit's technology file has no antenna rules, so repair_antennas has
# nothing to act on. The check runs all the same and stops the flow on a
# violation.
tee -variable antenna_log {check_antennas -report_file $report_dir/5_antennas.txt}
if {![regexp {ANT-0002} $antenna_log] && ![regexp {Found 0 net violations} $antenna_log]} {
  error "route: antenna check did not report its count:\n$antenna_log"
}
if {[regexp {Found ([1-9]\d*) net violations} $antenna_log]} {
  error "route: antenna violations:\n$antenna_log"
}

# Detailed route
set_thread_count [expr {min($thread_count, 8)}]
detailed_route -output_drc $report_dir/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
  error "route: some nets are not routed"
}
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
write_db $flow_dir/5_route.odb
if {$violations} {
  error "route: $violations violations remain, see $report_dir/5_route_drc.rpt"
}
