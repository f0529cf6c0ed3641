# Floorplan and scan check for brx
source flow/settings.tcl
set floorplan_db $flow_dir/2_floorplan.odb
set placed_db $flow_dir/3_place.odb
set damage [expr {[info exists ::env(CHECK_BREAK)] ? $::env(CHECK_BREAK) : ""}]

# Targets of the floorplan
set target_utilization 53.0
set utilization_tolerance 1.0
set frozen_core {170.208 106.380}
set frozen_margin 1.08
set least_halo 2.0
set least_pin_room 14.0
set most_room_density 50.0
set target_chains 16
set top_layer M7

set failures {}
proc verdict {name problems {detail ""}} {
  global failures
  if {[llength $problems]} {
    puts "FAIL $name: [lindex $problems 0][expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]"
    foreach problem $problems {
      lappend failures "$name: $problem"
    }
  } else {
    puts "PASS $name$detail"
  }
}

foreach path [list $floorplan_db $placed_db] {
  if {![file exists $path]} {
    puts "FAIL files: $path is missing"
    exit 1
  }
}

# Flow settings against the targets
set problems {}
if {$core_size ne $frozen_core || $core_margin != $frozen_margin} {
  lappend problems "core_size is $core_size with a margin of $core_margin um"
}
if {$macro_halo < $least_halo} {
  lappend problems "macro_halo is $macro_halo um"
}
if {$pin_room < $least_pin_room} {
  lappend problems "pin_room is $pin_room um"
}
if {$max_routing_layer ne $top_layer} {
  lappend problems "max_routing_layer is $max_routing_layer"
}
if {$scan_chain_count != $target_chains} {
  lappend problems "scan_chain_count is $scan_chain_count"
}
verdict settings $problems

# Utilization as planned: cells with scan flops and taps, before the tree
# and repair, over the core less the macros and their halos
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_room 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  if {[$master isBlock]} {
    set macro_room [expr {$macro_room + ($width + 2 * $least_halo) * ($height + 2 * $least_halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
  if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    incr plain_flops
  }
}
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
set utilization [expr {100 * $cell_area / ($core_width * $core_height - $macro_room)}]
set problems {}
# The outline is fixed for every grade, so a faster grade's utilization is
# reported beside the 1.0 GHz block's and not held to its band
set utilization_held [expr {$grade eq "brx"}]
if {$utilization_held && abs($utilization - $target_utilization) > $utilization_tolerance} {
  lappend problems [format "utilization %.2f%%, wanted %.1f%% +- %.1f" $utilization $target_utilization $utilization_tolerance]
}
if {$plain_flops} {
  lappend problems "$plain_flops flops are not scan flops"
}
verdict utilization $problems [format " (%.2f%% of %.1f um2%s)" $utilization [expr {$core_width * $core_height - $macro_room}] \
  [expr {$utilization_held ? "" : ", reported for $grade, not held to $target_utilization%"}]]

# Outline as frozen, the core at its offset in the die
set aspect [expr {$core_width / $core_height}]
set die [$block getDieArea]
if {$damage eq "outline"} {
  set wider [odb::Rect]
  $wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]
  $block setDieArea $wider
  set die [$block getDieArea]
  puts "check_floorplan: die widened by one site on purpose"
}
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
lassign $frozen_core frozen_width frozen_height
set problems {}
if {abs($core_width - $frozen_width) > 1e-6 || abs($core_height - $frozen_height) > 1e-6} {
  lappend problems [format "core is %.3f x %.3f um" $core_width $core_height]
}
if {abs(double([$core xMin]) / $units - $frozen_margin) > 1e-6 || abs(double([$core yMin]) / $units - $frozen_margin) > 1e-6} {
  lappend problems [format "core starts at (%.3f %.3f)" [expr {double([$core xMin]) / $units}] [expr {double([$core yMin]) / $units}]]
}
if {abs($die_width - $frozen_width - 2 * $frozen_margin) > 1e-6 || abs($die_height - $frozen_height - 2 * $frozen_margin) > 1e-6} {
  lappend problems [format "die is %.3f x %.3f um" $die_width $die_height]
}
verdict outline $problems [format " (core %.3f x %.3f um, %.3f:1, die %.3f x %.3f um, %.1f um2)" \
  $core_width $core_height $aspect $die_width $die_height [expr {$die_width * $die_height}]]

# The rest is held on the placed design
read_db $placed_db
set block [ord::get_db_block]
set database [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]

# Damage the design on request, to see the check fail
switch $damage {
  "" - outline {}
  macro {
    set victim [$block findInst u_context_store.u_context_ram0.u_ram]
    $victim setPlacementStatus PLACED
    $victim setOrient MY
    puts "check_floorplan: u_context_store.u_context_ram0.u_ram turned to MY on purpose"
  }
  pin {
    set victim [$block findBTerm burst_valid]
    foreach pin [$victim getBPins] {
      set box [lindex [$pin getBoxes] 0]
      set layer [$box getTechLayer]
      set depth [expr {[$box xMax] - [$box xMin]}]
      set bottom [$box yMin]
      set top [$box yMax]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer [expr {[$die xMax] - $depth}] $bottom [$die xMax] $top
    }
    puts "check_floorplan: burst_valid moved to the east edge on purpose"
  }
  chain {
    set scan_names {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_names [$inst getName]
      }
    }
    set victim [lindex [lsort $scan_names] 100]
    [[$block findInst $victim] findITerm SI] disconnect
    puts "check_floorplan: SI of $victim cut on purpose"
  }
  default {
    puts "FAIL damage: unknown kind '$damage'"
    exit 1
  }
}

# Macros by master, their orientation and place
set fft_rams {}
set context_rams {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend fft_rams $inst }
    fakeram7_64x256 { lappend context_rams $inst }
  }
}

# The side that a macro's pins face, from its pins and its orientation
proc pin_side {macro} {
  set box [$macro getBBox]
  set counts {west 0 east 0 south 0 north 0}
  foreach term [$macro getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$term getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    dict incr counts [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  }
  return [lindex [lsort -integer -stride 2 -index 1 -decreasing $counts] 0]
}

set problems {}
if {[llength $fft_rams] != 2 || [llength $context_rams] != 2} {
  lappend problems "found [llength $fft_rams] fakeram7_128x64 and [llength $context_rams] fakeram7_64x256, wanted two of each"
}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set slack [expr {round(($least_halo + 1.0) * [$block getDbUnitsPerMicron])}]
foreach ram $fft_rams {
  set box [$ram getBBox]
  set side [pin_side $ram]
  if {$side ne "east"} {
    lappend problems "[$ram getName] has its pins facing $side, wanted east"
  }
  if {[$box xMin] - [$core xMin] > $slack || [$box yMin] > $core_centre_y} {
    lappend problems "[$ram getName] is not against the west edge in the south-west"
  }
}
if {[llength $fft_rams] == 2} {
  lassign [lsort -integer -index 1 [lmap ram $fft_rams {list $ram [[$ram getBBox] yMin]}]] lower upper
  set lower_box [[lindex $lower 0] getBBox]
  set upper_box [[lindex $upper 0] getBBox]
  if {[$lower_box yMin] - [$core yMin] > $slack} {
    lappend problems "the FFT RAMs do not reach the south edge"
  }
  if {[$upper_box yMin] - [$lower_box yMax] > 2 * $slack} {
    lappend problems "the FFT RAMs are not stacked"
  }
}
foreach ram $context_rams {
  set box [$ram getBBox]
  set side [pin_side $ram]
  if {$side ne "west"} {
    lappend problems "[$ram getName] has its pins facing $side, wanted west"
  }
  if {[$box yMin] - [$core yMin] > $slack || ([$box xMin] + [$box xMax]) / 2 < $core_middle} {
    lappend problems "[$ram getName] is not on the south edge in the east half"
  }
}
if {[llength $context_rams] == 2 &&
    [$core xMax] - [tcl::mathfunc::max {*}[lmap ram $context_rams {[$ram getBBox] xMax}]] > $slack} {
  lappend problems "the context RAMs do not reach the east edge"
}
verdict macros $problems " (FFT RAMs south-west facing east, context RAMs south-east facing west)"

# Halos: each macro keeps one, and no cell lies inside it
set halo_dbu [expr {round($least_halo * [$block getDbUnitsPerMicron])}]
set problems {}
foreach macro $macros {
  set halo [$macro getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $halo_dbu || [$halo yMin] < $halo_dbu || [$halo xMax] < $halo_dbu || [$halo yMax] < $halo_dbu} {
    lappend problems "[$macro getName] has no halo of $least_halo um"
  }
}
set keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 3} {
        lappend problems "[$inst getName] lies in a macro halo"
      }
    }
  }
}
verdict halos $problems " ($least_halo um, no cell inside)"

# Pin rooms: a partial blockage at least 14 um deep along each pin edge,
# with rows to place on and a light fill
set room_dbu [expr {round($least_pin_room * [$block getDbUnitsPerMicron])}]
set problems {}
set densities {}
foreach macro $macros {
  set box [$macro getBBox]
  set side [pin_side $macro]
  switch $side {
    east { set room [list [expr {[$box xMax] + $halo_dbu}] [$box yMin] [expr {[$box xMax] + $halo_dbu + $room_dbu}] [$box yMax]] }
    west { set room [list [expr {[$box xMin] - $halo_dbu - $room_dbu}] [$box yMin] [expr {[$box xMin] - $halo_dbu}] [$box yMax]] }
    default {
      lappend problems "[$macro getName] has its pins facing $side, with no room checked"
      continue
    }
  }
  lassign $room x0 y0 x1 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage getMaxDensity] >= 100} continue
    if {[$area xMin] <= $x0 && [$area xMax] >= $x1 && [$area yMin] <= $y0 && [$area yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "[$macro getName] has no partial blockage $least_pin_room um deep in front of its $side pins"
  }
  set sites 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set overlap [expr {min([$row_box xMax], $x1) - max([$row_box xMin], $x0)}]
    if {$overlap > 0 && [$row_box yMin] >= $y0 && [$row_box yMax] <= $y1} {
      incr sites $overlap
    }
  }
  if {$sites == 0} {
    lappend problems "[$macro getName] has no rows in front of its pins"
  }
  set filled 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    set width [expr {min([$cell xMax], $x1) - max([$cell xMin], $x0)}]
    set height [expr {min([$cell yMax], $y1) - max([$cell yMin], $y0)}]
    if {$width > 0 && $height > 0} {
      set filled [expr {$filled + double($width) * $height}]
    }
  }
  set density [expr {100 * $filled / (double($x1 - $x0) * ($y1 - $y0))}]
  lappend densities [format "%s %.0f%%" [$macro getName] $density]
  if {$density > $most_room_density} {
    lappend problems [format "the room in front of [$macro getName] is %.0f%% full, more than %.0f%%" $density $most_room_density]
  }
}
verdict keep_outs $problems " ([join $densities {, }])"

# Pins by edge
set edges {burst_* west sym_* east ring_* north core_clk south core_rst_n south scan_* south}
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {pattern side} $edges {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    lappend problems "$name has no edge in the plan"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name is not placed"
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    if {$sides ne [list $wanted]} {
      lappend problems "$name is on [expr {[llength $sides] ? [join $sides /] : {no edge}}], wanted $wanted"
    }
  }
}
verdict pins $problems " (burst_* west, sym_* east, ring_* north, clock, reset and scan south)"

# Layers: no signal pin or wire above M7, supply pins on M7 alone
set top_level [[[$database getTech] findLayer $top_layer] getRoutingLevel]
set problems {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $top_layer} {
          lappend problems "supply pin [$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend problems "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend problems "[$net getName] has a strap on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] is routed on [$layer getName]"
    }
  }
}
verdict layers $problems " (signals and supplies up to $top_layer)"

# Scan chains: trace scan_in through SI and QN to scan_out, across
# buffers and inverters, and hold each chain to one clock
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}
proc clock_port {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* - INV* - CKINV* - HB* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}
# The scan inputs and outputs reached from a net through buffers and inverters
proc scan_reach {net} {
  set found {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}
set problems {}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set wanted_clock [expr {$chain == $target_chains - 1 ? "ring_clk" : "core_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] drives nothing"
    continue
  }
  set reached [scan_reach [$port getNet]]
  set length 0
  set last ""
  while 1 {
    if {[llength $reached] != 1} {
      lappend problems "chain $chain branches or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]: [llength $reached] ends"
      break
    }
    set next [lindex $reached 0]
    if {$next eq "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_out* $next]} {
      lappend problems "chain $chain ends on $next"
      break
    }
    if {![dict exists $scan_flops $next] || [dict get $scan_flops $next]} {
      lappend problems "chain $chain meets [$next getName] twice or off the scan flops"
      break
    }
    dict set scan_flops $next 1
    set clock [clock_port [$next findITerm CLK]]
    if {$clock ne $wanted_clock} {
      lappend problems "chain $chain holds [$next getName] on '$clock', wanted $wanted_clock"
    }
    incr length
    set last $next
    set reached [scan_reach [[$next findITerm QN] getNet]]
  }
  lappend lengths $length
  if {$last ne "" && [string match *_sync.stage1* [$last getName]]} {
    lappend problems "chain $chain ends on the synchronizer first stage [$last getName]"
  }
}
set loose 0
dict for {inst used} $scan_flops {
  if {!$used} {
    incr loose
  }
}
if {$loose} {
  lappend problems "$loose scan flops are on no chain"
}
verdict chains $problems " ($target_chains chains of [join $lengths {, }] flops)"

if {[llength $failures]} {
  puts "check_floorplan: FAIL, [llength $failures] problems"
  exit 1
}
puts "check_floorplan: PASS"
