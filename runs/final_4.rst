Final-4: two copies of the configuration, fixed outline, scan_en in the flow
=============================================================================

Run final-4 is ``make THREADS=8 build/flow/7_eco.gds`` on a clean clone of
commit 548a88f, with the default thread counts (4 to placement, 8 for the
back end). Against final-3 it changed the RTL in one place for the gated-flop
requirement: the configuration is held twice (the ring side registers and the
core's active copy), where final-3 also kept a ring side hold copy, and the
stall leaves one named root buffer. The floorplan takes the frozen outline as
its input, the clock tree and route stages build and mend the scan_en tree
for shift, and the gated-flop check reads each gate's enable cone.

The block is not signed off by this run. The final stage's layout misses
setup at SS by 0.3 ps on one endpoint in sign-off's own timing, and three
ECO attempts to mend it did not give a clean layout (see ECO below). Every
other sign-off check that ran on the final stage's layout passed.

Stages
------

==========================  ===========  ===========  ==============================================
stage                       setup, SS    hold, FF     other
==========================  ===========  ===========  ==============================================
synthesis                   -            -            52,697 cells, 4,222 flops (4,461 in final-3)
floorplan                   -            -            fixed outline, utilization 52.48% (52.99%)
placement (ideal clocks)    +2.2 ps      -            52,733 cells, 1,979 taps, 52.6% after repair
clock tree, before repair   -42.6 ps     -36.7 ps
clock tree, repaired        +1.9 ps      +6.0 ps      scan_en: 203 nets, 202 buffers, 79 ps at worst
global route, estimated     -58.9 ps     +2.2 ps      no overflow
global route, repaired      -23.8 ps     +12.4 ps     5 endpoints failing; scan_en 81 ps at worst
detailed route              -            -            0 violations, 43 minutes on 8 threads
final, flow's extraction    -0.3 ps      +0.2 ps      hold at SS -0.6 ps (a scan input)
final, sign-off             -0.301 ps    +3.7 ps      the worst hold over every corner and mode
==========================  ===========  ===========  ==============================================

The route stage's repair left five endpoints failing on global route
parasitics, as final-3 left one, and detailed routing made up all but
0.3 ps of it. The endpoint that misses is
``u_lms_update.g_tap[2].product_i[16]_reg/D``, from
``u_slicer.error_x_i[4]_reg``, in the LMS update's product, a path that
placement already held to +2.2 ps. The cause is the route stage's setup
margin (10 ps on global route parasitics), which was too small for this
netlist. It is not fixed in this run.

The scan_en tree now stays under 90 ps at every load by the flow's
estimates, against 240 ps, so the ECO stage found no net to split (0 of 203),
where final-3 split 3 of 80.

ECO
---

The final stage left one setup endpoint at -0.3 ps and, by the flow's
extraction, one hold endpoint at -0.6 ps at SS (the SI pin of chain 11's
first flop, from ``scan_in[11]``). Sign-off's extraction read that hold at
no worse than +3.7 ps, so only setup needed mending.

================================================  ==============================================
attempt                                           outcome
================================================  ==============================================
resize and one hold buffer, routed incrementally  detailed route stopped at a pin without access
                                                  points (DRT-1231) on an untouched clock gate
                                                  copy, ``u_config.g_tap[5].u_gate_tap.u_icg_copy8``;
                                                  after its cell's wires were dropped, 26
                                                  violations remained
four threshold swaps (L to SL), wires kept        setup +6.4 ps by the flow, but sign-off's LVS
                                                  found 12 nets open: the flavors share a
                                                  footprint, not their pin shapes
the same swaps, their 12 nets routed again        the same DRT-1231 on the same clock gate copy;
                                                  29 violations remained
================================================  ==============================================

A fourth attempt, from a copy of the script that keeps the clock nets'
wires when it drops a cell's wiring after DRT-1231, ended with 29 violations
as well. Of these, 10 are spacing between clock root nets
(``delaynet_0_core_clk``, ``delaynet_1_ring_clk``, ``clknet_0_core_clk_regs``,
``ring_clk_regs``) and the supply straps, on nets that no attempt touched, and
shorts on ``net3007`` near the swapped cells. That change is not committed.
The ECO stage as committed therefore stops on final-4's layout, so
``make signoff`` does not reach sign-off on this netlist.

The stage products up to the final stage were kept between the attempts.
The commits after 548a88f changed only the ECO script, assertions in the
RTL, the bench and the case files: synthesis of the later RTL gave a
netlist identical to final-4's (``cmp``), so the products' dates were moved
forward for make instead of being rebuilt.

Sign-off of the final stage's layout
------------------------------------

``signoff run signoff/brx.toml -D layout=6_final`` in the working checkout,
with the lock compared:

``SIGNOFF FAIL``: 27 checks passed; slack and record failed; frozen,
antenna, rebuilt, levels and faults were not applicable. ``record`` compares
with the figures recorded from final-3, which this netlist changes (timed
endpoints 18,404 against 19,444, exceptions 18 against 14).

::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.000301 ns (at least 0),
            u_slicer.error_x_i[4]_reg/QN to u_lms_update.g_tap[2].product_i[16]_reg/D;
            1 of 9135 endpoints miss, by 0.000301 ns in all
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 40 of the die's 198 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed

=================================  =========================================
figure                             value
=================================  =========================================
die                                172.368 x 108.540 um, 18,708.8 um2
cells in synthesis                 52,799 (sign-off's count)
cell area                          7,539.2 um2
setup, func, SS / TT / FF          -0.3 / +185.2 / +240.3 ps
hold, func, SS / TT / FF           +3.7 / +5.5 / +3.8 ps
setup, shift, SS / TT / FF         +678.4 / +763.4 / +807.7 ps
hold, shift                        the same as func
clock arrival, skew at SS          216.7 ps, 57.1 ps
port skew, clock slew              36.7 ps, 46.5 ps at TT
IR drop                            1.12% (VDD), 1.04% (VSS), static
power at TT                        41.6 mW, 0.60 mW leakage
wire                               256,440 um
DRC                                0 judged markers in 40 of 198 windows
LVS                                0 opens, 0 shorts
coverage                           99.1% lines, 98.8% branches
mutants                            28 of 30, control 16 of 20
=================================  =========================================

Mutant survivor 94 of this run (the write select of tap 3's two halves held
at 1) was killed afterwards by raising tap 3's initial values in the ring
case to 96 and -64: 6 and -4, written first, round to 0 for filtering. A
copy with the select held at 0 or 1 fails the ``ring`` run; sign-off's
mutant check has not run on that case yet. (Final-5's sign-off showed that
this change did not kill mutant 94, whose fault is in the imaginary part's
write condition. A later ring case change killed it, see ``final_5.rst``
and ``release_1_0.rst``.)

Gated flops
-----------

``scripts/check_targets`` on the placed database of final-4 (the clock gates
and flops do not change after placement) gives 89.4% of 4,222 flops behind a
gate whose enable cone holds the stall root buffer, against 79.6% of 4,461
in final-3. The report is ``build/flow/reports/gated_flops.txt``, and
``runs/excerpts/final_4_gated_flops.txt`` holds its table.

==============================  ================  ================
figure                          final-3           final-4
==============================  ================  ================
flops                           4,461             4,222
ring_clk flops                  603               363
behind a gate with the stall    79.6% (3,551)     89.4% (3,773)
input FIFO (224 flops)          not seen          seen through pop
==============================  ================  ================

The FIFO's 224 flops count now because the stall reaches their gates only
through the root buffer, which synthesis cannot see through. The other 15
points come from the hold copy's 285 flops, which are gone, less the write
queue (42 flops) and the ``taken`` synchronizer and its neighbours (4).

Before and after
----------------

=================================  ======================  ======================
figure                             final-3                 final-4
=================================  ======================  ======================
setup, func, SS                    +10.4 ps (after ECO)    -0.301 ps (final stage)
hold, worst                        +4.3 ps (FF)            +3.7 ps
placed cells, taps apart           52,923                  52,733
utilization, planned               52.99%                  52.48%, fixed outline
gated flops                        79.6%                   89.4%
scan_en nets split by the ECO      3 of 80                 0 of 203
=================================  ======================  ======================

The rest, from sign-off on both layouts:

=================================  ======================  ======================
figure                             final-3                 final-4
=================================  ======================  ======================
setup, func, TT / FF               +130.4 / +179.5 ps      +185.2 / +240.3 ps
setup, shift, SS                   +640.3 ps               +678.4 ps
hold, SS / TT / FF                 +10.8 / +7.9 / +4.3 ps  +3.7 / +5.5 / +3.8 ps
cell area                          7,647 um2               7,539 um2
clock arrival, skew at SS          218.7 ps, 52.3 ps       216.7 ps, 57.1 ps
IR drop, VDD / VSS                 1.12% / 1.04%           1.12% / 1.04%
wire                               259,380 um              256,440 um
power at TT                        41.7 mW                 41.6 mW
=================================  ======================  ======================

The final-3 column is its signed ECO layout, and the final-4 column the final
stage's layout before any ECO.

Not run or not checked
----------------------

- The whole ``make signoff`` on a layout of this netlist: the ECO stage
  stopped, so the recorded sign-off, ``make backend-check`` and the views
  of final-4 were not made.
- Own clock report, scan shift and four-state simulation on final-4's final
  netlist.
