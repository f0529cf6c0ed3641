Run release-1.2.1: three RTL faults fixed, both grades laid out again
=====================================================================

Release 1.2.1 fixes three faults of release 1.2's RTL (design review,
section "Faults found after release 1.2", F1 to F3):

- F1: ``burst_ready`` and ``sym_valid`` are now cleared from the core
  reset's second stage, so both fall after the third edge that samples
  ``core_rst_n`` low and nothing is taken at the fourth, where the units
  reset.
- F2: the save of a burst whose own snapshot invalidated its context no
  longer sets the context's valid bit. The context store keeps a flag for
  it, set at the snapshot and cleared at the next FFT entry.
- F3: the assertion ``request_at_entry`` accepts a request still high from
  an attempt that a ring reset left undecided.

F3 is an assertion and changes no netlist. F1 and F2 add one flop
(``u_context_store.save_cancelled_reg``, 4,223 flops in all) and 21 cells
at synthesis (53,229). The outline, pins, limits and flow are release
1.2's. The bench gained a test for each fault, and each fails on release
1.2's RTL (below).

Build
-----

A clean clone of c9a091f, whose RTL is the release's, was built from
synthesis with ``make -j2 signoff THREADS=4``, both grades side by side.

=============  ==============  ===============
stage          1.0 GHz         grade
=============  ==============  ===============
synthesis      44 s            44 s
floorplan      34 s            34 s
placement      286 s           302 s
clock tree     154 s           288 s
route          2,238 s         3,247 s
final          56 s            57 s
ECO            963 s           399 s
=============  ==============  ===============

The 1.0 GHz route stage needed one round of repair (+17.4 ps of setup at SS
on the new global route), the grade's two (-2.3 ps, then +8.8 ps). The ECO
stage split no net in either grade and changed no routing. Threshold
recovery returned 2,334 of 2,594 SLVT cells at 1.0 GHz and 4,801 of 7,354
in the grade, and left +12.5 ps and +13.2 ps of setup at SS and +5.5 ps and
+8.5 ps of hold at FF on the flow's extraction.

The first sign-off runs, at c9a091f, failed ``crossings`` on both grades:

.. code-block:: text

   func  u_config.g_pending[0].slice[0]_reg  ring_clk  u_context_store.save_cancelled_reg  core_clk  UNLISTED

The new flag loads from the pending invalidates under the take, as the
valid bits do, and the qualified crossing now lists it (81b0012). The other
checks of those runs that had ended had passed. The runs were stopped and
the clone moved to 81b0012, whose further changes are the bench, the cases,
the documents and the sign-off configurations, so no flow stage ran again.
There each grade ended in SIGNOFF PASS with ``signoff run signoff/GRADE.toml
-D flow=FLOW --record -j 4`` (27 checks, the lock N/A in the clone), every
own check of ``make backend-check`` passed, and ``signoff run ...
--release``, with the lock beside the clone, ended in SIGNOFF PASS with 29
checks. Those runs left mutant 28 alive in the grade (below), and the bench
gained a test for it.

Release 1.2.1 is commit df8cfa7, the clone moved once more. Its changes from
81b0012 are the bench, the ring case and the documents. ``signoff run
signoff/GRADE.toml -D flow=FLOW --release -j 3`` ended in SIGNOFF PASS with
29 checks for each grade, the lock and the record of 81b0012 compared, and
``make backend-check`` passed again on both. The lines of each run are in
``runs/excerpts/release_1_2_1_signoff.txt``.

Function
--------

The bench passed on the RTL and, in sign-off's ``gatesim``, on the
synthesized and the final netlists of both grades, from three random starts
and from all ones, and ``equiv`` proved each final netlist equal to its
synthesis (4,227 registers' next states). Each new test failed on release
1.2's RTL (cc1a1fa) with the bench of 81b0012 and passed on release 1.2.1's:

=====  ==========================  ===============================================
fault  run                         failure on release 1.2's RTL
=====  ==========================  ===============================================
F1     ``resets``, seeds 3 to 6    "burst_ready is not low during core reset",
                                   "a beat is taken at e4 of the core reset",
                                   "a symbol is taken at e4 of the core reset"
F2     ``backtoback``              "burst 2 symbol 0: got b8de15e11b, expected
                                   b8de16e11c", burst 2 loading burst 1's save
F3     ``backpressure``            "Assertion failed in
                                   brx_tb.dut.u_config.request_at_entry"
=====  ==========================  ===============================================

``ring`` and ``ringstall`` also fail there, since the ring case's expected
output follows the new invalidate rule. All twelve runs together take about
3.4 s, against 3.0 s before.

The first sign-off runs at 81b0012 left mutant 28 alive in the grade
(``rtl/brx_config.sv``: ``acknowledge && request_sync`` stuck at 0 in
``held``), which ``ringstall`` caught only at 1.0 GHz. With the mutant an
invalidate taken after the core's copy and before the release is written
straight into the pending bits and lost at the release. In ``ringstall`` at
1.0 GHz burst 10's invalidate of context 11 landed there, and at 909 ps it
fell on the release edge, where a new set wins anyway. A register write
cannot show the mutant, because the core copies the registers 1.84 to
3.0 ns after the grant, before the next ``ring_clk`` edge. The ring case now
sends burst 1's invalidate of context 10 with byte 3 at the fifth
``ring_clk`` edge after burst 0's FFT entry, inside the hold at both
periods, and the bench checks that placement. Losing it lets burst 1 load
burst 0's save, and 38 of its 40 symbols change. The mutant now fails
``ring`` and ``ringstall`` at both periods ("burst 1 symbol 0: got
9ede161e1b, expected 9edf151f1a" in ``ring`` at 1.0 GHz), and sign-off's
mutant check catches 28 of 30 and 17 of 20 on both grades.

Both grades against release 1.2
-------------------------------

Release 1.2's figures are from its record (run release-1.2, build 5). The
own clock report gives the insertion and the spread over every flop, gate
and SRAM clock pin at SS, and sign-off the register skew.

=======================  ============  ==============  ===========  =============
figure                   1.0 GHz, 1.2  1.0 GHz, 1.2.1  grade, 1.2   grade, 1.2.1
=======================  ============  ==============  ===========  =============
setup, func, SS          +18.2 ps      +12.5 ps        +19.9 ps     +13.2 ps
setup, func, TT          +207.9 ps     +222.0 ps       +141.4 ps    +142.6 ps
setup, func, FF          +264.5 ps     +275.2 ps       +194.6 ps    +195.8 ps
hold, SS                 +25.2 ps      +6.6 ps         +9.9 ps      +16.0 ps
hold, TT                 +19.6 ps      +4.6 ps         +9.1 ps      +15.5 ps
hold, FF                 +7.9 ps       +1.1 ps         +5.4 ps      +8.5 ps
setup, shift, SS         +639.1 ps     +613.5 ps       +624.1 ps    +618.3 ps
power at TT, workload    32.47 mW      32.37 mW        34.95 mW     35.05 mW
payload window           37.47 mW      37.37 mW        40.73 mW     40.83 mW
standard cells           18.22 mW      18.12 mW        20.53 mW     20.63 mW
leakage, TT              0.585 mW      0.584 mW        0.610 mW     0.610 mW
leakage, FF              0.553 mW      0.553 mW        0.570 mW     0.570 mW
cells at sign-off        58,796        58,637          60,937       60,994
cell area                7,621.0 um2   7,612.0 um2     7,806.6 um2  7,825.3 um2
hold buffers             5,190         5,022           5,315        5,252
SLVT share               0.5%          0.4%            4.3%         4.2%
utilization, floorplan   52.77%        52.81%          52.78%       52.82%
insertion at SS          256.5 ps      255.6 ps        252.5 ps     257.9 ps
own skew at SS           62.1 ps       60.8 ps         62.3 ps      65.8 ps
register skew, sign-off  38.3 ps       37.6 ps         37.2 ps      42.1 ps
clock pin slew at TT     42.1 ps       48.2 ps         41.1 ps      56.8 ps
gated flops              89.4% of      89.3% of        89.4% of     89.3% of
                         4,222         4,223           4,222        4,223
IR drop, worst rail      0.69%         0.69%           0.71%        0.76%
wire length              256,523 um    256,462 um      261,794 um   259,694 um
SRAM paths at SS         +266.1 ps     +294.6 ps       +210.0 ps    +175.4 ps
``sym_ready`` at SS      +97.0 ps      +119.3 ps       +44.4 ps     +48.4 ps
LVS                      clean         clean           clean        clean
=======================  ============  ==============  ===========  =============

The layouts are new, so every figure moves a little. Setup at SS sits
further below the route stage's 20 ps margin than in release 1.2, and the
1.0 GHz block's worst hold at FF is +1.1 ps, both still met with
sign-off's uncertainty and derates. The grade's clock pin slew at TT reads
56.8 ps, against the limit of 60 ps, on the leaf of ``u_equalizer``'s
``g_product[7].ii`` flops. Its cells and cell area remain over the plan's
60,650 and 7,791 um2, and its leakage at TT over the planned 0.600 mW. The
1.0 GHz block now meets the plan's cells, cell area and hold buffers
(58,700, 7,620 um2 and 5,120).

Power
-----

Every figure is sign-off's at TT on the workload, except the payload window
(``scripts/power_window.py``, whose whole-run figure read within 0.02 mW
of sign-off's, with the workload profile from ``scripts/workload_profile.py``,
which now takes each SRAM's enable from the macro's own probe, since release
1.2's SRAM wrappers also hold a clock gate) and the leakage at FF (``scripts/power_split.tcl`` and
``scripts/power_split.py``, scaled by each flavour's ratio to sign-off's
TT). SRAM figures are estimates on the kit's abstract SRAM view. The
per-class split that run power-baseline made on release 1.1 now exists for
these layouts (``runs/excerpts/release_1_2_1_power.txt``): at 1.0 GHz the
scan flops draw 3.77 mW, the clock tree buffers 2.01 mW, the clock gates
1.32 mW, placement's repair 1.42 mW and the 5,022 hold buffers 0.51 mW, of
20.37 mW in the standard cells and SRAMs without the fixed SRAM power.

Views
-----

``make views``, ``make views-check`` and ``make views-compare`` between the
grades passed: 0 differences in outline, CLASS, 161 pins and 159 pin order
rows. The views read back give a top +145.4 ps of setup at SS
(``sym_ready``) and +2.9 ps of hold at FF (``scan_in[0]``) at 1.0 GHz, and
+32.3 ps (``scan_out[11]``) and +13.1 ps (``scan_in[8]``) in the grade.
``make views-compare-broken`` failed on its moved pin, and ``make
backend-check-broken`` saw every own check fail on its bad input on both
grades, the scan description writer's guard among them. Release 1.2's views
were not kept on this machine, so the views were not compared with them. The
pins come from the same frozen table (``flow/pins.tcl``), and the flow and
constraints are unchanged since 59eeba7.

DRC
---

Sign-off's own draw judged 40 of each layout's 198 windows with no judged
marker, in the ``--record`` run and again in the ``--release`` run. Seeded
draws (``signoff run signoff/GRADE.toml -D flow=FLOW --only drc --seed K
--out DIR -j 2``, six at a time) were run with the 13 seeds of release 1.2
on both layouts, and each ended with no judged marker. With sign-off's draws
they judged 151 of the 153 windows that sign-off draws on each layout.
Windows 0,9 and 0,10 of the 1.0 GHz layout and 0,10 and 17,7 of the grade's
were never judged. ``scripts/drc_windows.py`` lists the windows of each
draw, their union and the windows never judged
(``runs/excerpts/release_1_2_1_drc_windows.txt``). The 45 windows over the
SRAMs are never drawn, since the SRAMs have no layout.

What was not run
----------------

- ``make views-compare`` against release 1.2's views (above).
- A second build of release 1.2.1. The detailed router's differences between
  builds (run repeat-1000) are not measured on it.
- Hold buffers were not fixed at their cause beyond the SRAM gates' share
  (plan, "Hold buffers at their cause"), and no second attempt was made at
  the grade's cells, cell area and leakage over the plan.
