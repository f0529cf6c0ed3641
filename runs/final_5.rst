Final-5: setup at the route stage, one clean ECO stage
=======================================================

Run final-5 is ``make signoff THREADS=8`` on a clean clone of commit
440b0fd, with the default thread counts (4 to placement, 8 for the back end
and for sign-off). It took 76 minutes. The netlist is final-4's. The one
change against final-4 is in the route stage, where final-4 left setup at SS
0.3 ps short.

The command ended in ``SIGNOFF PASS``, and the ECO stage found nothing to
do. Two own checks failed, so the block is not signed off by this run: the
clock skew over flops, gates and SRAM pins (91.1 ps against 80) and the
four-state simulation, which had stopped in Yosys before simulating. Both
are fixed in later commits (see below), and the release run rebuilds from
them.

Setup at the route stage
------------------------

Final-4's route stage repaired setup on global route parasitics to +9.9 ps
at SS, then added 2,984 hold buffers, legalized and routed globally again
from scratch. The new route read -23.8 ps on 5 endpoints, and detailed
routing made up all but 0.3 ps of it. The stage now repeats repair, hold
repair, legalization and a new global route, at a setup margin of 20 ps,
until the new route leaves at least 5 ps at SS, at most three times.

A trial from final-4's tree database at the old 10 ps margin showed why the
margin had to grow. Each new route moved the worst endpoint again, by up to
34 ps after the round with the hold buffers and by about 10 ps after later
rounds:

====================  ==========  ==========  ==========
setup at SS           round 1     round 2     round 3
====================  ==========  ==========  ==========
trial, after repair   +9.9 ps     +10.2 ps    +10.0 ps
trial, new route      -23.8 ps    +1.9 ps     -0.3 ps
final-5, after repair +20.0 ps    +20.1 ps    -
final-5, new route    -19.1 ps    +13.0 ps    -
====================  ==========  ==========  ==========

The trial's third route, detailed and extracted, read +2.9 ps at the final
stage. Final-5's second route read +16.5 ps there, and sign-off read
+16.5 ps as well.

Stages
------

==========================  ===========  ===========  ==============================================
stage                       setup, SS    hold, FF     other
==========================  ===========  ===========  ==============================================
placement (ideal clocks)    +2.2 ps      -            52,733 cells, 1,979 taps, 52.6% after repair
clock tree, repaired        +1.9 ps      +6.0 ps      scan_en 79 ps at worst
global route, estimated     -58.9 ps     +2.2 ps      no overflow
global route, repaired      +13.0 ps     +9.3 ps      two rounds, scan_en 87 ps at worst
detailed route              -            -            0 violations, 22 minutes on 8 threads
final, flow's extraction    +16.5 ps     +10.4 ps
ECO                         +16.5 ps     +10.4 ps     no scan_en split, no swap, routing kept
sign-off                    +16.5 ps     +10.4 ps     hold is the worst over corners and modes
==========================  ===========  ===========  ==============================================

Everything up to the clock tree repeats final-4 exactly, as the thread
counts are pinned.

Sign-off
--------

``SIGNOFF PASS brx: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``. The clone has no lock beside it, so the
lock was not compared in this run, and ``record`` wrote the figures without
comparing them.

=================================  =========================================
figure                             value
=================================  =========================================
setup, func, SS / TT / FF          +16.5 / +173.5 / +228.4 ps
hold, func, SS / TT / FF           +14.4 / +14.7 / +10.4 ps
setup, shift, SS / TT / FF         +672.4 / +755.5 / +798.6 ps
cell area, placed cells            7,551.4 um2, 57,943 cells
clock arrival, skew at SS          216.1 ps, 58.7 ps (flops)
port skew, clock slew              36.5 ps, 51.2 ps at TT
IR drop                            1.12% (VDD), static
power at TT                        41.7 mW, 0.61 mW leakage
wire                               256,251 um
DRC                                0 judged markers in 40 of 198 windows
coverage                           99.1% lines, 98.8% branches
mutants                            28 of 30, control 16 of 20
=================================  =========================================

Mutant survivor 94 (tap 3's apply address bit 0 held at 1 in the condition
of its imaginary part's write) survived sign-off's draw, although the ring
case was changed for it after final-4. That change killed a stuck write
select, not this mutant, so the earlier note that 94 was killed was wrong.

Own checks
----------

``make backend-check`` on the ECO stage's layout:

::

    clock_report: FAIL core_clk skew 91.1 ps, from 162.5 at u_tone_fft.g_sum[0].u_gate_sum.u_icg/CLK (gate), limit 80
    PASS clock typical (core_clk clock pin slew 51.2 ps ..., limit 60)
    scan_shift: PASS, 16 chains and 4222 flops shift, 48 s
    xprop: FAIL, Yosys did not convert the RTL
    PASS gated_flops (89.4% of 4222 flops behind a gate with the stall, 383 behind a gate without it, 66 ungated)
    PASS slvt (4.9% of 57943 cells, limit 28%)

The skew requirement holds for every flop, clock gate and SRAM clock pin.
The flops alone spread from 192.3 to 253.6 ps and the gates from 162.5 to
221.6 ps, but only one pin lay outside 80 ps: the tree builder had hung
clock gate ``u_tone_fft.g_sum[0].u_gate_sum.u_icg`` on a third-level net
(``clknet_3_0_0_core_clk``, beside seven tree buffers), 30 ps ahead of
every other pin. Final-4 had the same gate there (91.3 ps), which its record
missed, since its own checks did not run on a clean layout. The clock tree
stage now moves every clock pin on a trunk net to its nearest leaf. On
final-5's placement that moved this one gate, and the skew by placement
estimates read 54.0 ps.

The four-state simulation had stopped since the crossing's assertions went
into the RTL, because Yosys's SystemVerilog reader refused them. It now
reads the RTL past them, as synthesis does, and also runs on the final
netlist (step ``xprop_netlist``).

Not run or not checked
----------------------

- The lock was not compared, and ``--release`` was not run on this layout.
- Views were not written from it.
- DRC ran on 40 of the die's 198 windows.
