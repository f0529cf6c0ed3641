# Hand-off views of brx from the signed-off layout, one corner a session
#
# VIEW_CORNER is slow, typical or fast. With several corners loaded, a
# timing model takes the slow clock-to-output at the fast corner too, which
# would hide hold misses at the top, so each corner has a session of its own.
# The slow session also writes the abstract LEF and the flattened SDC.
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
  # The integration SDC, with the port budgets resolved to numbers
  read_sdc constraints/brx_func.sdc
  write_sdc $view_dir/brx_engine.sdc
  puts "views: wrote $view_dir/brx_engine.sdc"
}
