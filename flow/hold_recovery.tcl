# Hold buffer recovery on the routed database
#
# The clock tree and route stages repair hold at margins of 10 and 20 ps
# on placement and global-route parasitics, which stand in for the error
# of those estimates against extraction, and the route stage repeats its
# repair on each new global route. On the extracted layout most of the
# endpoints behind hold buffers keep far more than any margin: on release
# 1.2.2's 1.0 GHz layout, 3,704 of the 4,852 timed endpoints behind its
# 5,301 hold buffers read 25 ps or more at FF on the flow's extraction.
# This step takes out the buffers that the extracted timing shows to be
# spare, and leaves every path through them with at least the margin at
# both corners.
#
# A buffer is spare when, at each corner, the worst hold slack through it
# less the delay from its driver's output to the first pin after it stays
# at the margin or above. That delay counts the wires on both sides as
# lost, so the merged net's own wire, which the removal keeps, is left in
# hand. Buffers are taken in rounds, and in each round no buffer is taken
# together with another hold buffer that lies ahead of it through buffers
# and inverters, so that no endpoint of such a chain loses two delays on
# one reading. After each round the merged nets are estimated from
# placement and every delay is computed again: the estimate of one net
# does not set its driver's delay stale, and in a build without the new
# delays, threshold recovery later swapped cells on paths whose slack the
# removals only seemed to add. Any endpoint that then reads under the
# margin, and under its own slack before the round, gets back the buffers
# of that round whose merged nets its path crosses, at the places they
# had, and so does each buffer whose driver now has less than
# setup_floor_ps of setup at SS, until none is left. The buffers on a path from or to a port
# stay, since they set the port budgets that the views carry, and so do
# those whose driver has less than driver_setup_ps of setup at SS, since
# the driver then takes the buffer's loads and their wire.
#
# The buffers are taken out by editing the database, which the timer
# follows. OpenROAD's remove_buffers refuses every pin that a path search
# with -through has named (RSZ-0097, "is constrained"), for the rest of the
# session.

proc hold_buffer_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# The worst hold slack through a buffer at one corner and the delay from
# its driver's output to the pin after it on that path, in ps, or "" where
# the corner times no path through it
proc hold_budget {name corner} {
  set output [get_pins -quiet $name/Y]
  if {$output eq ""} {
    error "hold_recovery: no pin $name/Y"
  }
  set path_end [lindex [find_timing_paths -through $output -scenes $corner -path_delay min \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end in {NULL ""}} {
    return ""
  }
  set points [get_property $path_end points]
  set input_name $name/A
  for {set index 0} {$index < [llength $points]} {incr index} {
    if {[get_full_name [get_property [lindex $points $index] pin]] eq $input_name} break
  }
  if {$index < 1 || $index + 2 >= [llength $points]} {
    error "hold_recovery: the path through $name has no pin before $input_name or after $name/Y"
  }
  set before [get_property [lindex $points [expr {$index - 1}]] arrival]
  set after [get_property [lindex $points [expr {$index + 2}]] arrival]
  return [list [get_property $path_end slack] [expr {$after - $before}]]
}

# A buffer's score: the least, over both corners, of its slack less its
# delay, or -inf where a corner times no path through it
proc hold_score {name} {
  set score inf
  foreach corner {slow fast} {
    set budget [hold_budget $name $corner]
    if {$budget eq ""} {
      return -inf
    }
    lassign $budget slack delay
    set score [expr {min($score, $slack - $delay)}]
  }
  return $score
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Walk back from a buffer's input through buffers and inverters. Returns
# whether a port drives the chain, and the hold buffers ahead of it.
proc chain_ahead {block name} {
  set ahead {}
  set net [[[$block findInst $name] findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [expr {[llength [$net getBTerms]] > 0}] $ahead]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list 0 $ahead]
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend ahead [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Whether a buffer's output reaches a port through buffers and inverters
proc reaches_port {block name} {
  set frontier [list [[[$block findInst $name] findITerm Y] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || ![is_repeater [$term getInst]]} continue
      lappend frontier [[[$term getInst] findITerm Y] getNet]
    }
  }
  return 0
}

proc worst_slack_of {corner delay} {
  set worst inf
  foreach path_end [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# The endpoints under a slack at one corner, with their slack
proc ends_under {corner slack_ps} {
  set ends {}
  foreach path_end [find_timing_paths -scenes $corner -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slack_ps] {
    dict set ends [get_full_name [get_property $path_end endpoint]] [list [get_property $path_end slack] $path_end]
  }
  return $ends
}

proc estimate_net {block net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "hold_recovery: no net $net_name to estimate"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "hold_recovery: $net_name has no driver"
  }
  set sta_net [get_nets -quiet -of_objects [get_pins [$driver getName /]]]
  if {$sta_net eq ""} {
    error "hold_recovery: the timer has no net for $net_name"
  }
  est::estimate_parasitic_net $sta_net
}

# Take a buffer out: its loads join its input net, and the buffer and its
# output net go. Returns what puts it back.
proc take_out_buffer {block name} {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  set terms {}
  foreach term [$output getITerms] {
    if {[$term getInst] eq $inst} continue
    lappend terms $term
    lappend loads [list [[$term getInst] getName] [[$term getMTerm] getName]]
  }
  set driver [$input getFirstOutput]
  if {$driver eq "NULL"} {
    error "hold_recovery: the input of $name has no driver"
  }
  lassign [$inst getLocation] x y
  set record [dict create name $name master [[$inst getMaster] getName] x $x y $y \
    orient [$inst getOrient] input [$input getName] output [$output getName] loads $loads \
    driver [$driver getName /]]
  foreach term $terms {
    $term disconnect
    $term connect $input
  }
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] || [llength [$output getBTerms]]} {
    error "hold_recovery: [$output getName] still has pins after $name went"
  }
  odb::dbNet_destroy $output
  return $record
}

proc put_back_buffer {block record} {
  set master [[ord::get_db] findMaster [dict get $record master]]
  set input [$block findNet [dict get $record input]]
  if {$master eq "NULL" || $input eq "NULL"} {
    error "hold_recovery: cannot put back [dict get $record name]"
  }
  set inst [odb::dbInst_create $block $master [dict get $record name]]
  $inst setOrient [dict get $record orient]
  $inst setLocation [dict get $record x] [dict get $record y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block [dict get $record output]]
  foreach load [dict get $record loads] {
    lassign $load inst_name pin_name
    set term [[$block findInst $inst_name] findITerm $pin_name]
    $term disconnect
    $term connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}

# Take out spare hold buffers, at most round_limit rounds. Returns the
# names of the nets that the removals changed, for the router.
proc recover_hold_buffers {margin_ps setup_floor_ps driver_setup_ps round_limit} {
  set block [ord::get_db_block]
  set before {}
  foreach corner {slow fast} {
    dict set before $corner [worst_slack_of $corner min]
  }
  set setup_before [worst_slack_of slow max]
  set touched {}
  set removed 0
  set restored 0
  set names [hold_buffer_names $block]
  set start_count [llength $names]
  set kept_for_port 0
  set kept_for_setup 0
  for {set round 1} {$round <= $round_limit} {incr round} {
    set candidates {}
    set ahead_of {}
    foreach name $names {
      lassign [chain_ahead $block $name] from_port ahead
      if {$from_port || [reaches_port $block $name]} {
        incr kept_for_port
        continue
      }
      set driver [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
      set setup [get_property [get_pins [$driver getName /]] slack_max]
      if {![string is double -strict $setup]} {
        error "hold_recovery: the driver of $name reads '$setup' for setup"
      }
      if {$setup < $driver_setup_ps} {
        incr kept_for_setup
        continue
      }
      set score [hold_score $name]
      if {$score >= $margin_ps} {
        lappend candidates [list $name $score]
        dict set ahead_of $name $ahead
      }
    }

    # A candidate is taken unless a buffer already taken lies ahead of it
    # or behind it on its chain
    set taken {}
    set behind {}
    set clashed {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      set name [lindex $candidate 0]
      set ahead [dict get $ahead_of $name]
      set clash [dict exists $behind $name]
      foreach other $ahead {
        if {[dict exists $taken $other]} {
          set clash 1
        }
      }
      if {$clash} {
        lappend clashed $name
        continue
      }
      dict set taken $name 1
      foreach other $ahead {
        dict set behind $other 1
      }
    }
    set batch [dict keys $taken]
    puts [format "hold_recovery: round %d, %d buffers read, %d spare at %.0f ps, %d taken" \
      $round [llength $names] [llength $candidates] $margin_ps [llength $batch]]
    if {![llength $batch]} break

    # The endpoints already under the margin, which may keep their slack
    set low {}
    foreach corner {slow fast} {
      dict set low $corner [ends_under $corner $margin_ps]
    }
    set out {}
    set by_net {}
    foreach name $batch {
      set record [take_out_buffer $block $name]
      dict set out $name $record
      dict lappend by_net [string map {\\ {}} [dict get $record input]] $name
      dict set touched [dict get $record input] 1
      dict set touched [dict get $record output] 1
    }
    foreach name $batch {
      estimate_net $block [dict get $out $name input]
    }
    sta::delays_invalid

    # Put back what an endpoint under the margin needs. The timer names
    # nets without the database's escapes.
    set round_restored 0
    for {set check 1} {$check <= 10} {incr check} {
      set back {}
      foreach corner {slow fast} {
        dict for {endpoint entry} [ends_under $corner $margin_ps] {
          lassign $entry slack path_end
          if {[dict exists $low $corner $endpoint]
              && $slack >= [lindex [dict get $low $corner $endpoint] 0] - 0.05} continue
          set found 0
          foreach point [get_property $path_end points] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            if {$net eq ""} continue
            set net_name [get_full_name $net]
            if {![dict exists $by_net $net_name]} continue
            foreach name [dict get $by_net $net_name] {
              if {[dict exists $out $name]} {
                dict set back $name 1
                set found 1
              }
            }
          }
          if {!$found} {
            error [format "hold_recovery: %s at %s reads %.1f ps, and no buffer taken in round %d lies on its path" \
              $endpoint $corner $slack $round]
          }
        }
      }
      # and each driver that fell under the setup floor
      dict for {name record} $out {
        set setup [get_property [get_pins [dict get $record driver]] slack_max]
        if {![string is double -strict $setup]} {
          error "hold_recovery: [dict get $record driver] reads '$setup' for setup"
        }
        if {$setup < $setup_floor_ps} {
          dict set back $name 1
        }
      }
      if {![dict size $back]} break
      set nets {}
      foreach name [dict keys $back] {
        set record [dict get $out $name]
        put_back_buffer $block $record
        dict unset out $name
        dict set nets [dict get $record input] 1
        dict set nets [dict get $record output] 1
        incr round_restored
      }
      foreach net_name [dict keys $nets] {
        estimate_net $block $net_name
      }
      sta::delays_invalid
    }
    if {$check > 10} {
      error "hold_recovery: round $round still has endpoints under the margin after 10 checks"
    }
    incr removed [expr {[llength $batch] - $round_restored}]
    incr restored $round_restored
    if {$round_restored} {
      puts "hold_recovery: round $round put back $round_restored buffers"
    }

    # Only the candidates that a clash held back can still be spare: the
    # others lose slack, or keep it, as buffers on their paths go
    set names $clashed
    if {![llength $names]} break
  }
  if {$round > $round_limit} {
    puts "hold_recovery: stopped after $round_limit rounds with [llength $names] candidates unread"
  }
  set left [llength [hold_buffer_names $block]]
  puts "hold_recovery: $removed of $start_count hold buffers removed, $restored put back, $left left; $kept_for_port on a port's path, $kept_for_setup kept for their driver's setup"
  if {$start_count - $left != $removed} {
    error "hold_recovery: $start_count hold buffers less $removed removed is not $left"
  }

  # No corner may end under its worst hold before or the margin, whichever
  # is lower, nor setup at SS under its worst before or setup_floor_ps
  foreach corner {slow fast} {
    set worst [worst_slack_of $corner min]
    set floor [expr {min([dict get $before $corner], $margin_ps)}]
    puts [format "hold_recovery: worst hold at %s %.1f ps, %.1f ps before" $corner $worst [dict get $before $corner]]
    if {$worst < $floor - 0.05} {
      error [format "hold_recovery: hold at %s fell to %.1f ps, under %.1f ps" $corner $worst $floor]
    }
  }
  set setup_after [worst_slack_of slow max]
  puts [format "hold_recovery: worst setup at slow %.1f ps, %.1f ps before" $setup_after $setup_before]
  if {$setup_after < min($setup_before, $setup_floor_ps) - 0.05} {
    error [format "hold_recovery: setup at slow fell to %.1f ps" $setup_after]
  }
  set nets {}
  foreach net_name [dict keys $touched] {
    if {[$block findNet $net_name] ne "NULL"} {
      lappend nets $net_name
    }
  }
  return $nets
}
