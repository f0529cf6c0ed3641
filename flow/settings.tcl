# Flow settings for brx

set design_top brx_engine
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir $flow_dir/reports

# Speed grade and its core_clk period, which the SDC reads from the same
# variable
set grade [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : "brx"}]
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}]
set grade_periods {brx 1000 brx_1100 909}
if {![dict exists $grade_periods $grade] || [dict get $grade_periods $grade] != $core_period} {
  error "settings: grade $grade with a core_clk period of $core_period ps is not one of $grade_periods"
}

# Threads per run
set thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Threshold flavours, the main one first. LVT replaces the platform's RVT
# as the main flavour, and SLVT is allowed on at most 28% of the cells.
set vt_tags {L SL}
set vt_names {LVT SLVT}

# Standard cell views at the slow corner, which sets the timing. The
# platform's default corner is the fast one.
set slow_libraries {}
foreach vt $vt_names {
  lappend slow_libraries \
    $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_library $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# SRAM macros, typical view only
set macro_masters {fakeram7_128x64 fakeram7_64x256}
set macro_libraries {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libraries $library_dir/$master.lib
  lappend macro_lefs $platform_dir/lef/$master.lef
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells kept out of mapping and repair. The platform bars the small xp and
# x1p sizes for congestion. Flops without a scan twin and the scan flops
# themselves are barred so that every flop maps to DFFHQNx*, which the scan
# swap turns into SDFHx*.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN*
  DHL* DLL*
}

# Tie and buffer cells
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set site_name asap7sc7p5t

# Floorplan. The outline was sized for 53% utilization at 1.6:1 from the
# frozen RTL's synthesis and is now fixed, as the plan derives it: the core
# is 3,152 sites wide and 394 rows high. The halo is the plan's 2 um,
# against the platform's 10 um placement halo. The pin rooms are filled to
# at most 30% in global placement, which leaves room for hold buffers and
# the first register stage. The core sits four rows in from the die for
# the pins.
set core_size {170.208 106.380}
set macro_halo 2.0
set pin_room 14.0
set pin_room_density 30
set core_margin 1.08

# Global placement density, above the platform's 0.60: the pin rooms and
# halos leave the cells about 64% of the free rows
set place_density 0.70

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set clock_wire_layer M5

# Scan chains, the last one for ring_clk
set scan_chain_count 16
