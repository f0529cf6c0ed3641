Final-3: clean rebuild, ECO and whole sign-off
==============================================

Run final-3 is ``make signoff THREADS=8`` on a clean clone of the repository,
with the default thread counts (4 for the stages to placement, 8 for the back
end). It rebuilt the frozen RTL from synthesis to GDS, ran the ECO stage, the
whole ``signoff run`` with ``--record``, and the project's own checks. The
sign-off run was repeated in the working checkout on the same layout, so that
the lock is compared as well (the clone has no lock to compare against).

Stages
------

==========================  ===========  ===========  ==================================
stage                       setup, SS    hold, FF     other
==========================  ===========  ===========  ==================================
placement (ideal clocks)    +8.8 ps      -            52,923 cells, 1,979 taps, 53.2%
clock tree, before repair   -39.1 ps     -38.7 ps
clock tree, repaired        +2.7 ps      +7.4 ps
global route, estimated     -42.4 ps     -3.2 ps      no overflow, 18.7% of resources
global route, repaired      -0.4 ps      +10.9 ps     one endpoint failing
detailed route              -            -            0 violations
final, flow's extraction    +9.7 ps      +0.6 ps
ECO, flow's extraction      +10.4 ps     +8.6 ps      0 violations
==========================  ===========  ===========  ==================================

Placement and the clock tree match run final-1 to the tenth of a picosecond
where both report. The route stage took 42 minutes on 8 threads.

ECO
---

A whole sign-off run on the final-2 layout failed two checks, which the ECO
stage (``flow/eco.tcl``) now repairs on the routed database:

- ``electrical``: the scan_en tree broke the 320 ps slew limit at 16 to 21
  clock gate SE pins per corner (worst 367 ps at FF). The tree was buffered
  in the clock tree stage on placement estimates, and later repair leaves it
  alone, since the functional SDC holds scan_en constant. The ECO measures
  each scan_en net on the final stage's extraction and splits any net with
  more than 240 ps at a load among new BUFx8 buffers at the centres of its
  loads. On final-3 that was 3 of 80 nets and 16 buffers; the worst load
  slew after the change is 235.1 ps by the flow's extraction.
- ``drc``: one V1.S.2 marker (corner-to-corner spacing of two V1 cuts) at
  (135.11, 54.71), on final-2 and again on final-3. The router reached the
  CLK pin of the clock gate ``u_lms_update.g_tap[5].u_tap_gate.u_icg`` with
  a via 18 nm corner to corner from the cell's own V1. The ECO moves that
  gate by one site, which gives the pin another offset to the M1 tracks.

It also repairs any setup or hold path within 5 ps of its limit on the
extracted parasitics: on final-3 one hold buffer went in, which took hold at
FF from +0.6 to +8.6 ps by the flow's extraction. The changed nets (21 on
final-3) lose their wires and are routed again incrementally.

Three trials of the ECO on final-2 failed and led to the present script. In
the first, a list of escaped pin names lost its escapes, and some buffers
went in without loads: the ECO now looks up each pin alone and stops if a
buffer takes no load. In the second, the stage extracted the layout in its
own session before the edits, and the detailed router then found over
500,000 violations (the first trial had extracted too): the ECO now reads
the final stage's SPEF. In the third, the router stopped with DRT-1231 at a
scan input on a net that the ECO had not touched: new cells now keep a free
site on each side while they are legalized, and a route that stops at a pin
without access points drops that cell's wires and routes again. A fourth
run, on final-3, routed clean and then stopped on a report path that Tcl had
not substituted (ODB-0269); it was run again with that fixed.

Sign-off
--------

``signoff run signoff/brx.toml`` ended in SIGNOFF PASS in the clone (27
checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not
applicable). Figures from that run:

=================================  =========================================
figure                             value
=================================  =========================================
die                                172.37 x 108.54 um, 18,709 um2
core                               170.21 x 106.38 um, 18,107 um2
placed cells (taps and fill out)   58,381; 7,647 um2 of cells
setup, func, SS / TT / FF          +10.4 / +130.4 / +179.5 ps
hold, func, SS / TT / FF           +10.8 / +7.9 / +4.3 ps
setup, shift, SS / TT / FF         +640.3 / +729.0 / +773.6 ps
hold, shift, SS / TT / FF          +10.8 / +7.9 / +4.3 ps
clock latency, skew at SS          218.7 ps, 52.3 ps
port skew                          31.9 ps
clock slew                         51.5 ps
IR drop                            1.12% (VDD), static
power at TT                        41.7 mW, 0.60 mW leakage
wire                               259,380 um, 551,573 vias
DRC                                0 judged markers in 40 of 198 windows
coverage                           99.5% lines, 99.6% branches
mutants                            90% (27 of 30), control 85% (17 of 20)
=================================  =========================================

The DRC runs on a draw of 40 of the die's 198 windows of 10 um. The marker
fixed by the ECO showed in the default draw; three more draws on the final-3
GDS before the ECO (seeds 21, 22, 23) found none, and two draws on the ECO
layout (seeds 31 and 32) passed as well. Windows outside these draws have not
been through the deck.

Hand-off views
--------------

``make views`` wrote the views from the ECO layout in 2 minutes: GDS,
abstract LEF (172.368 x 108.54 um, 161 pins), Liberty timing models at SS,
TT and FF, each from a session with only that corner's cells loaded,
netlist, SPEF and the integration SDC with the port budgets resolved. The
clock-to-output of ``sym_valid`` at the smallest load reads 351.8 ps at SS,
261.8 ps at TT and 210.2 ps at FF.

Own checks
----------

``make backend-check`` on the ECO layout:

- Clock, from the routed design at SS: core_clk insertion at most 257.1 ps
  (limit 350), skew 63.1 ps over every flop, clock gate and SRAM clock pin
  (limit 80). At TT, clock pin slew at most 51.5 ps on core_clk and 41.9 ps
  on ring_clk (limit 60).
- Scan shift: 16 chains, 4,461 flops, every pattern seen at ``scan_out``.
- Four-state simulation: no control output unknown after reset.
- Targets: utilization 52.99%, outline 1.600:1, macros, halos, keep-outs,
  pin edges and chains as planned, SLVT 4.0% of 58,381 cells, no wire above
  M7. The gated-flop target fails: 79.6% of 4,461 flops sit behind a gate
  whose enable holds the stall (92.0% of the 3,858 core_clk flops, 98.6%
  behind any gate), against 85%.

``make backend-check-broken`` on the same layout: each own check failed on
its damaged input (a 1 ps skew limit, chain 3 cut in a netlist copy, the
four-state run without its core reset, a copy turned 53.2% SLVT).
