# Functional mode of brx

# Clocks. The 1.1 GHz grade runs core_clk at 909 ps, so its flow and its
# sign-off set CORE_PERIOD_PS.
set core_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is off in function, so the scan muxes pass D and the clock
# gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they take 10 percent
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# The derate does not scale an SRAM's own 50 ps hold, so its inputs keep
# 10 ps more hold, a fifth of it. An uncertainty set on a pin takes the
# place of the clock's for both checks, so the pins keep the clock's 30 ps
# of setup as well.
set sram_clock_pins [get_pins {u_tone_fft.u_fft_ram0.u_ram/clk u_tone_fft.u_fft_ram1.u_ram/clk
  u_context_store.u_context_ram0.u_ram/clk u_context_store.u_context_ram1.u_ram/clk}]
set_clock_uncertainty -setup 30 $sram_clock_pins
set_clock_uncertainty -hold 18 $sram_clock_pins

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]

# Burst input, west edge
set burst_inputs [get_ports -filter "direction == input" burst_*]
set_input_delay {*}$core_arrival -max 450 $burst_inputs
set_input_delay {*}$core_arrival -min 0 $burst_inputs
set_output_delay {*}$core_arrival -max 450 [get_ports burst_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports burst_ready]

# Symbol output, east edge
set symbol_outputs [get_ports -filter "direction == output" sym_*]
set_input_delay {*}$core_arrival -max 500 [get_ports sym_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports sym_ready]
set_output_delay {*}$core_arrival -max 500 $symbol_outputs
set_output_delay {*}$core_arrival -min 0 $symbol_outputs

# Configuration ring, north edge, with the static node address
set ring_inputs [get_ports -filter "direction == input" {ring_rst_n ring_in_* ring_node_id*}]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$ring_arrival -max 1600 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 1600 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# Reset and scan, south edge. Chain 15 holds the ring_clk flops, so its
# ports count from ring_clk.
set core_test_inputs [get_ports {core_rst_n scan_en}]
set core_test_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_test_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_test_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_arrival -max 500 $core_test_inputs
set_input_delay {*}$core_arrival -min 0 $core_test_inputs
set_output_delay {*}$core_arrival -max 500 $core_test_outputs
set_output_delay {*}$core_arrival -min 0 $core_test_outputs
set_input_delay {*}$ring_arrival -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_arrival -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[15]}]

# Crossings between the clocks. Each is bounded to one core cycle, and at
# most 1000 ps.
set crossing_bound [expr {min(1000, $core_period)}]

# The snapshot request reaches ring_clk through a two-flop synchronizer.
# Bound it to one core cycle, so that the handshake takes the cycles it was
# designed for at either grade.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins *u_request_sync.stage1_reg/D]
# The request arrives at no fixed phase of ring_clk, so hold does not apply
set_false_path -hold -from [get_clocks core_clk] -to [get_pins *u_request_sync.stage1_reg/D]

# The acknowledge returns to core_clk through a two-flop synchronizer,
# bounded to one core cycle like the request
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins *u_acknowledge_sync.stage1_reg/D]
# The acknowledge arrives at no fixed phase of core_clk, so hold does not apply
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins *u_acknowledge_sync.stage1_reg/D]

# The taken flag reaches ring_clk through its own two-flop synchronizer,
# bounded like the request. It rises two core cycles ahead of the request's
# fall, so the ring side sees it by the time it sees the request fall.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins *u_taken_sync.stage1_reg/D]
# The taken flag arrives at no fixed phase of ring_clk, so hold does not apply
set_false_path -hold -from [get_clocks core_clk] -to [get_pins *u_taken_sync.stage1_reg/D]

# The ring side registers and pending invalidates stay still from the grant
# until the ring side sees the request fall, and the core copies them into
# its active configuration and valid bits only under the synchronized
# acknowledge. Bound their paths into core_clk to one core cycle, well inside
# the two synchronizer cycles.
set ring_configuration [get_cells {*u_config.settings*_reg *u_config.g_tap*_reg *u_config.g_pending*_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_configuration -to [get_clocks core_clk]
# They change only after the falling request has crossed to ring_clk, at
# least two core cycles after the edge that copies them, so hold does not
# apply
set_false_path -hold -from $ring_configuration -to [get_clocks core_clk]
