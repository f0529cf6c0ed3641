# Hand-off views of brx from the signed-off layout, one corner a session
#
# VIEW_CORNER is slow, typical or fast. With several corners loaded, a
# timing model takes the slow clock-to-output at the fast corner too, which
# would hide hold misses at the top, so each corner has a session of its own.
# The slow session also writes the abstract LEF, the pin order, the README
# and the flattened SDC.
source flow/settings.tcl
set_thread_count $thread_count

if {![info exists ::env(VIEW_CORNER)]} {
  error "views: set VIEW_CORNER to slow, typical or fast"
}
set corner $::env(VIEW_CORNER)
set tags {slow SS typical TT fast FF}
if {![dict exists $tags $corner]} {
  error "views: unknown corner '$corner'"
}
set tag [dict get $tags $corner]
set view_dir $flow_dir/views
if {[info exists ::env(VIEWS_OUT)]} {
  set view_dir $::env(VIEWS_OUT)
}
file mkdir $view_dir

suppress_message STA 1212
foreach library [string map [list _SS_ _${tag}_] $slow_libraries] {
  if {![file exists $library]} {
    error "views: no $corner view $library"
  }
  read_liberty $library
}
foreach library $macro_libraries {
  read_liberty $library
}
read_db $flow_dir/7_eco.odb
read_spef $flow_dir/7_eco.spef
set ::clock_tree_built 1

# The timing model is written from the functional SDC without its driving
# cells: with them, every arc of the model would also count the clock
# port's driver, and the top would read hold about 25 ps better than flat
# timing does.
set handle [open constraints/brx_func.sdc]
set sdc_text [read $handle]
close $handle
set model_sdc $view_dir/brx_engine_model.sdc
set handle [open $model_sdc w]
set dropped 0
foreach line [split $sdc_text \n] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $handle $line
}
close $handle
if {$dropped != 1} {
  error "views: expected one set_driving_cell line in constraints/brx_func.sdc, found $dropped"
}
read_sdc $model_sdc
write_timing_model -library_name brx_engine_$corner $view_dir/brx_engine_$corner.lib
puts "views: wrote $view_dir/brx_engine_$corner.lib"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/brx_engine.lef
  puts "views: wrote $view_dir/brx_engine.lef"

  # Write the scan chains in shift order, traced from each scan_in port
  # through buffers to SI and from QN to the next SI or the scan_out port
  set block [ord::get_db_block]
  set scan_file $view_dir/${design_top}_scan.txt

  # VIEWS_BREAK=scan_chain cuts scan_out[3] from its chain in this session,
  # on which the trace must fail
  if {[info exists ::env(VIEWS_BREAK)] && $::env(VIEWS_BREAK) eq "scan_chain"} {
    [$block findBTerm "scan_out\[3\]"] disconnect
    puts "views: scan_out\[3\] cut from its chain on purpose"
  }
  set handle [open $scan_file w]
  puts $handle "# chain position flop, from scan_in to scan_out; SDFH flops pass QN, so every stage inverts"
  set scan_flops 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    set ended 0
    while {!$ended} {
      set next ""
      set pending [list $net]
      while {$next eq "" && [llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$current getBTerms] {
          if {[$bterm getName] eq "scan_out\[$chain\]"} {
            set ended 1
          }
        }
        foreach term [$current getITerms] {
          if {![$term isInputSignal]} continue
          set inst [$term getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
            set next $inst
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
              }
            }
          }
        }
      }
      if {$next eq ""} break
      puts $handle [format "%-3d %4d %s" $chain $position [$next getName]]
      incr position
      incr scan_flops
      set net [[$next findITerm QN] getNet]
    }
    if {!$ended || $position == 0} {
      error "views: scan chain $chain does not reach scan_out\[$chain\] from scan_in\[$chain\]"
    }
  }
  close $handle
  puts "views: wrote $scan_file, $scan_chain_count chains, $scan_flops flops"

  # Write the pin order, edge by edge
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pin_rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set gaps [list \
          west [expr {[$box xMin] - [$die xMin]}] \
          east [expr {[$die xMax] - [$box xMax]}] \
          south [expr {[$box yMin] - [$die yMin]}] \
          north [expr {[$die yMax] - [$box yMax]}]]
        set edge west
        dict for {side gap} $gaps {
          if {$gap < [dict get $gaps $edge]} {
            set edge $side
          }
        }
        set along [expr {$edge in {west east} ? $y : $x}]
        lappend pin_rows [list [lsearch {north east south west} $edge] $along \
          [$bterm getName] [string tolower [$bterm getIoType]] $edge \
          [[$box getTechLayer] getName] [expr {$x / $units}] [expr {$y / $units}]]
      }
    }
  }
  if {![llength $pin_rows]} {
    error "views: no signal pins in $flow_dir/7_eco.odb"
  }
  set pin_file $view_dir/${design_top}_pins.txt
  set handle [open $pin_file w]
  puts $handle [format "# %-22s %-9s %-5s %-5s %10s %10s   %s from %s" \
    pin direction edge layer x_um y_um $design_top $flow_dir/7_eco.odb]
  set ordered [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $pin_rows]]]
  foreach row $ordered {
    lassign $row rank along name direction edge layer x y
    puts $handle [format "%-24s %-9s %-5s %-5s %10.3f %10.3f" $name $direction $edge $layer $x $y]
  }
  close $handle
  puts "views: wrote $pin_file, [llength $pin_rows] pins"

  # Write the README, with the SRAM models' operating conditions as read
  set macro_conditions {}
  foreach library $macro_libraries {
    set handle [open $library]
    set text [read $handle]
    close $handle
    if {![regexp {default_operating_conditions\s*:\s*"?([^";\s]+)} $text -> conditions]} {
      error "views: no default_operating_conditions in $library"
    }
    lappend macro_conditions "[file rootname [file tail $library]] ($conditions)"
  }
  set readme_file $view_dir/README.txt
  set handle [open $readme_file w]
  puts $handle "Hand-off views of $design_top, written by flow/views.tcl from $flow_dir/7_eco.odb.

brx_engine.gds           layout
brx_engine.lef           abstract LEF, pins and blockages
brx_engine_pins.txt      pin order by edge, with layer and centre in um
brx_engine_scan.txt      scan chains in shift order, flop by flop
brx_engine_slow.lib      timing model at SS
brx_engine_typical.lib   timing model at TT
brx_engine_fast.lib      timing model at FF
brx_engine.v             netlist
brx_engine.spef          parasitics of the signed-off layout
brx_engine.sdc           integration SDC, port budgets resolved to numbers
brx_engine_model.sdc     SDC the timing models were written from

The SPEF comes from one OpenRCX extraction with the platform's single rule
set (rcx_patterns.rules). It is not per corner: every corner, and every
timing model above, uses the same parasitics.

The SRAMs have only a typical timing view: [join $macro_conditions {, }].
Each timing model reads these at every corner, with a 10% derate on the
SRAM cells, so figures of paths through SRAM arcs at SS and FF are
estimates.

The port budgets of brx_engine.sdc count from the clock arrival at a
register inside the block (set_input_delay -reference_pin). A top that
instantiates the block as a timing model cannot see that pin, so it must
add the block's clock insertion (min_clock_tree_path and
max_clock_tree_path of the clock pins in the models) to the budgets."
  close $handle
  puts "views: wrote $readme_file"

  # The integration SDC, with the port budgets resolved to numbers
  read_sdc constraints/brx_func.sdc
  write_sdc $view_dir/brx_engine.sdc
  puts "views: wrote $view_dir/brx_engine.sdc"
}
