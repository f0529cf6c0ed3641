# Synthesis of brx
yosys -import
source flow/settings.tcl

set rtl_files $::env(RTL_FILES)
set netlist $flow_dir/1_synth.v
file mkdir $report_dir

# Read cells and macros as black boxes
foreach library [concat $slow_libraries $macro_libraries] {
  read_liberty -overwrite -setattr liberty_cell -lib $library
}

# Read the RTL
set blackboxes {}
foreach master $macro_masters {
  lappend blackboxes --blackboxed-module $master
}
read_slang --top $design_top --keep-hierarchy --ignore-assertions -D SYNTHESIS \
  {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# Keep every SRAM, even one whose read data nothing uses at this TAPS
setattr -mod -set keep 1 brx_sram_*
setattr -set keep 1 t:fakeram7_*

# Coarse synthesis, one module at a time. Multipliers become Booth
# encoded with compressor trees, and chains of adds become trees, which
# took about 140 ps off the longest multiply paths.
synth -top $design_top -run :fine -booth -arith_tree
opt -purge

# Fine synthesis with Kogge-Stone carry lookahead in place of the ripple
# default. The generic ABC pass is skipped and no adder map is used,
# unlike the platform's flow: ASAP7's FAx1 and HAxp5 are slow, and the
# liberty mapping below gives faster arithmetic on its own.
synth -top $design_top -run fine: -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete {t:$print}

# Name every flop after the register it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Map flops to DFFHQNx*
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_library {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the clock period, at the slow corner, where the
# platform maps at the fast one. ABC buffers and sizes against the
# platform's load of four BUFx2 inputs.
set constraint_file $flow_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach library $slow_libraries {
  lappend liberty_args -liberty $library
}
# Map for 75% of the period (750 ps at 1000 ps): ABC sees neither the clock
# to output and setup times nor the 30 ps uncertainty and the 5% derate, and
# at the full period it traded away the slack that these need.
set abc_delay [expr {round(0.75 * $core_period)}]
abc -D $abc_delay -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Count cells by unit before flattening
set stat_libraries {}
foreach library [concat $slow_libraries $macro_libraries] {
  lappend stat_libraries -liberty $library
}
tee -q -o $report_dir/synth_stat_hier.json stat -json -top $design_top {*}$stat_libraries
tee -q -o $report_dir/synth_stat_hier.txt stat -top $design_top

# Flatten and finish
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell

# Buffer ports that share a net, such as the tied scan outputs
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
tee -q -o $report_dir/synth_check.txt check -assert -mapped
tee -q -o $report_dir/synth_stat.txt stat
write_verilog -noattr -noexpr -nohex -nodec $netlist
