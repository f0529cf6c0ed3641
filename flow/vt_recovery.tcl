# Threshold recovery on the routed database
#
# Each SLVT cell goes back to its LVT twin where every path through it
# keeps the route stage's setup margin at SS. The twins have the same
# footprint and the same pin shapes in the kit's LEF, so the cell stays
# where it is and its wires stand: on release 1.1's 1.0 GHz database, with
# 2,387 cells swapped and no net routed again, sign-off's routing check
# found no open. Cells are swapped in batches, from the
# most slack down. After each batch the swapped cells whose paths fell
# under the margin go back to SLVT, until none is left under it. Each batch
# is judged on a full timing update, which is far quicker than timing one
# swap at a time at this size.

proc output_slack {inst} {
  set worst inf
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$term getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack ne "inf"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# The buffers, inverters and gates of both clock trees. A slower clock
# cell would move its branch and the hold of every path into it, so they
# keep their flavor.
proc clock_cells {block} {
  set cells {}
  set seen {}
  set frontier [lmap port {core_clk ring_clk} {[$block findBTerm $port] getNet}]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $cells
}

proc recover_thresholds {margin_ps thresholds_ps} {
  set block [ord::get_db_block]
  set clock [clock_cells $block]
  puts "vt_recovery: [dict size $clock] clock tree cells keep their flavor"
  set twins {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} continue
    if {[[$inst getMaster] getType] ne "CORE" || [dict exists $clock [$inst getName]]} continue
    set twin [string range $name 0 end-2]L
    if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
    dict set twins [$inst getName] [list $inst $name $twin]
  }
  set slvt_count [dict size $twins]
  if {!$slvt_count} {
    puts "vt_recovery: no SLVT cell to recover"
    return {}
  }
  puts "vt_recovery: $slvt_count SLVT cells, margin $margin_ps ps at SS"

  set recovered {}
  foreach threshold $thresholds_ps {
    # Swap every remaining SLVT cell with this much slack
    set batch {}
    dict for {name entry} $twins {
      if {[dict exists $recovered $name]} continue
      lassign $entry inst slvt lvt
      if {[output_slack $inst] >= $threshold} {
        replace_cell $name $lvt
        dict set batch $name $entry
      }
    }
    set swapped [dict size $batch]

    # Put back the cells whose paths fell under the margin
    set reverted 0
    for {set round 1} {$round <= 10} {incr round} {
      set under {}
      dict for {name entry} $batch {
        if {[output_slack [lindex $entry 0]] < $margin_ps} {
          lappend under $name
        }
      }
      if {![llength $under]} break
      foreach name $under {
        replace_cell $name [lindex [dict get $batch $name] 1]
        dict unset batch $name
        incr reverted
      }
    }
    if {$round > 10} {
      error "vt_recovery: the batch at $threshold ps did not settle in 10 rounds"
    }
    set recovered [dict merge $recovered $batch]
    puts [format "vt_recovery: at %s ps, %d swapped, %d put back, %d recovered in all" \
      $threshold $swapped $reverted [dict size $recovered]]
  }
  return [dict keys $recovered]
}
