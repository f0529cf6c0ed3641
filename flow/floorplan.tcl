# Floorplan of brx
source flow/settings.tcl
set_thread_count $thread_count

# Give the router the kit's V1 corner rule in a run-time copy of the
# technology file. The deck wants 23 nm between the corners of two V1 cuts
# (V1.S.2), but the file gives only 18 nm of spacing, so pin access in
# final-3 and release 1.0 put a cut onto the M1 stub of a clock gate's CLK
# pin 18 to 21 nm from the cell's own V1. The table keeps 18 nm between
# cuts that overlap in x or y, and asks 23 nm between corners.
set handle [open $tech_lef]
set tech_text [read $handle]
close $handle
set v1_end " WIDTH 0.018 ;\nEND V1\n"
set v1_at [string first $v1_end $tech_text]
if {$v1_at < 0 || $v1_at != [string last $v1_end $tech_text]} {
  error "floorplan: no single end of LAYER V1 in $tech_lef"
}
set v1_rules [join {
  " WIDTH 0.018 ;"
  " PROPERTY LEF58_CUTCLASS \"CUTCLASS VA WIDTH 0.018 ;\" ;"
  " PROPERTY LEF58_SPACINGTABLE \"SPACINGTABLE DEFAULT 0.018 PRL 0.0 CUTCLASS VA VA 0.023 0.018 ;\" ;"
  "END V1"
  ""
} \n]
set tech_text [string replace $tech_text $v1_at [expr {$v1_at + [string length $v1_end] - 1}] $v1_rules]
set router_tech_lef $flow_dir/asap7_tech_router.lef
set handle [open $router_tech_lef w]
puts -nonewline $handle $tech_text
close $handle

# Read the libraries and the netlist
read_lef $router_tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source flow/read_libraries.tcl
read_verilog $flow_dir/1_synth.v
link_design $design_top
set block [ord::get_db_block]
set database [ord::get_db]

# Measure the cells with their scan twins
set cell_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [$database findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
    incr flop_count
  }
}

# Find the SRAMs by master
set macros {}
set fft_rams {}
set context_rams {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend fft_rams $inst }
    fakeram7_64x256 { lappend context_rams $inst }
  }
}
if {[llength $fft_rams] != 2 || [llength $context_rams] != 2} {
  error "floorplan: expected two fakeram7_128x64 and two fakeram7_64x256, found [llength $fft_rams] and [llength $context_rams]"
}
set macro_room 0.0
foreach macro $macros {
  set master [$macro getMaster]
  set width [expr {[$master getWidth] / 1e3 + 2 * $macro_halo}]
  set height [expr {[$master getHeight] / 1e3 + 2 * $macro_halo}]
  set macro_room [expr {$macro_room + $width * $height}]
}
set standard_area [expr {$cell_area + $scan_area}]
puts [format "floorplan: %d cells, %.1f um2 with scan (%d flops), macros with halos %.1f um2" \
  [llength [$block getInsts]] $standard_area $flop_count $macro_room]

# Lay out the fixed core, with the margin for the pins around it
lassign $core_size core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Stack the FFT RAMs in the south-west, mirrored so their pins face east
set y [expr {$core_bottom + $macro_halo}]
foreach ram $fft_rams {
  place_macro -macro_name [$ram getName] -location [list [expr {$core_left + $macro_halo}] $y] -orientation MY
  set y [expr {[[$ram getBBox] yMax] / 1e3 + 2 * $macro_halo}]
}

# Put the context RAMs on the south edge, east half, pins facing west,
# with the pin room between them
lassign $context_rams ram0 ram1
set context_width [expr {[[$ram1 getMaster] getWidth] / 1e3}]
set x [expr {$core_right - $macro_halo - $context_width}]
place_macro -macro_name [$ram1 getName] -location [list $x [expr {$core_bottom + $macro_halo}]] -orientation R0
set x [expr {[[$ram1 getBBox] xMin] / 1e3 - 2 * $macro_halo - $pin_room - $context_width}]
place_macro -macro_name [$ram0 getName] -location [list $x [expr {$core_bottom + $macro_halo}]] -orientation R0

# Cut the rows around the macros and add taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set tap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}

# Utilization of the fixed outline
set utilization [expr {($standard_area + $tap_area) / ($core_width * $core_height - $macro_room)}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

# Keep the halos clear of cells
set halo_dbu [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach macro $macros {
  odb::dbBox_create $macro $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  $macro setPlacementStatus FIRM
}

# Leave room in front of each pin edge, lightly filled, for pin escape,
# the SRAM input hold buffers and the first register stage
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MY"} {
    set left [expr {[$box xMax] / 1e3 + $macro_halo}]
  } else {
    set left [expr {[$box xMin] / 1e3 - $macro_halo - $pin_room}]
  }
  create_blockage -region [list $left [expr {[$box yMin] / 1e3}] [expr {$left + $pin_room}] [expr {[$box yMax] / 1e3}]] \
    -max_density $pin_room_density
}

# Place the pins from the frozen table. The pin placer chose these places
# by edge, clear of the macros, up to release 1.1. It weighs the netlist, and
# release 1.2's SRAM clock gates moved 35 south pins under it, so the block
# keeps the table to stay a drop-in for the top.
source flow/pins.tcl
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: no place in flow/pins.tcl for [join $unplaced {, }]"
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Keep the stall's root buffer through every repair, since the gated-flop
# check traces each clock gate's enable back to it. A cell that may not be
# touched takes no new supply connection, so this follows global_connect.
set stall_root [$block findInst u_stall_buffer.u_buffer]
if {$stall_root eq "NULL"} {
  error "floorplan: no stall root buffer u_stall_buffer.u_buffer"
}
$stall_root setDoNotTouch 1

# Core grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's pins
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 80 nm apart: the deck wants 45 nm between them, more
# than the 34 nm of the LEF that pdngen follows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM grid: M5 straps across the M4 supply pins of each macro
define_pdn_grid -name sram -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# Swap the flops for their scan twins, and connect their supplies
source flow/scan_swap.tcl
global_connect

# Refuse a name in either mode's constraints that matches nothing
source flow/check_constraints.tcl
read_constraints constraints/brx_shift.sdc
read_constraints constraints/brx_func.sdc

# Refuse an illegal macro placement or an unconnected supply
source flow/check_physical.tcl
check_macro_placement $block $macro_halo
check_supplies $block

# Report
set report [open $report_dir/floorplan.txt w]
puts $report [format "core %.3f x %.3f um at (%.3f %.3f), die %.3f x %.3f um" \
  $core_width $core_height $core_margin $core_margin $die_width $die_height]
puts $report [format "cells %.1f um2 with scan twins, taps %.1f um2, macros with halos %.1f um2" \
  $standard_area $tap_area $macro_room]
puts $report [format "utilization %.2f%% of the core less macros and halos" [expr {100 * $utilization}]]
foreach macro $macros {
  set box [$macro getBBox]
  puts $report [format "%-36s %-16s %-3s (%.3f %.3f) (%.3f %.3f)" [$macro getName] \
    [[$macro getMaster] getName] [$macro getOrient] \
    [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
}
close $report

write_db $flow_dir/2_floorplan.odb
