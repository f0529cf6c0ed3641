Run release-1.2.2: late-grant request fixed, both grades laid out again
=======================================================================

Release 1.2.2 fixes one fault of release 1.2.1's RTL (design review,
section "Faults found after release 1.2.1", F4). A request held high through
a ring reset is granted after the reset. If that burst is already past FFT
stage 6, the core gives the attempt up, and the acknowledge stays high until
the handshake closes. A burst that entered the FFT in that time could not
raise its request (``raise = fft_entry && !acknowledge_sync && !taken``).
Nothing raised it later, so the burst took no snapshot and ran with the
configuration from before the reset. Its pending invalidates waited for the
burst after it.

An entry whose raise is blocked now sets a flag, ``raise_pending``. The flag
raises the request at the first edge that sees the acknowledge and ``taken``
low, while the burst is still in FFT stages 0 to 6, and clears at stage 7.
Four assertions follow the mended function:

- ``request_at_entry`` accepts a burst without a request only when the raise
  is pending. Release 1.2.1's term for a request that falls at an entry whose
  edge sees the grant is gone, because that term hid the fault.
- ``request_only_at_entry`` also accepts a rise at a pending raise.
- ``raise_in_window`` is new. It fails a pending raise that is still unserved
  at stage 7.
- ``decided_before_release`` now fails only an attempt that was already
  waiting at the edge that cleared the acknowledge. It used to fire on a
  legal new request raised just after the acknowledge synchronizer fell.

The mend adds one flop (``u_config.raise_pending_reg``, 4,224 in all) and
33 cells at synthesis (53,151 in the flow's unit count, 53,262 in
sign-off's). The outline, pins, limits, constraints and flow are release
1.2.1's.

Build
-----

A clean clone of be1f9b1, whose RTL is the release's, was built from
synthesis with ``make -j2 signoff THREADS=4``, both grades side by side. The
whole run took 4,789 s.

=============  ==============  ===============
stage          1.0 GHz         grade
=============  ==============  ===============
synthesis      42 s            42 s
floorplan      33 s            33 s
placement      258 s           270 s
clock tree     144 s           187 s
route          2,252 s         2,509 s
final          62 s            56 s
ECO            246 s           310 s
=============  ==============  ===============

Each grade's route stage needed two rounds of repair. At SS, the 1.0 GHz
block went from +1.9 ps to +17.8 ps on the new global route, and the grade
from -3.4 ps to +8.8 ps. The ECO stage split no net in either grade and
changed no routing. Threshold recovery returned 2,585 of 2,945 SLVT cells at
1.0 GHz and 4,600 of 6,752 in the grade. On the flow's extraction that left
+16.2 ps and +18.5 ps of setup at SS, and +7.2 ps and +9.2 ps of hold at FF.

In the build, ``signoff run signoff/GRADE.toml -D flow=FLOW --record -j 4``
ended in SIGNOFF PASS for each grade (28 checks, with the lock compared),
and every own check of ``make backend-check`` passed. The record's figures
are in ``runs/signoff.csv`` (d0d43f5).

Release 1.2.2 is commit d0d43f5. The clone was moved there. Its
changes from be1f9b1 are the bench, the resets case, the documents and the
record, so no flow stage ran again. ``signoff run signoff/GRADE.toml -D
flow=FLOW --release -j 3`` ended in SIGNOFF PASS with 29 checks
for each grade, with the lock and the record compared. ``make
backend-check`` passed again on both grades. The lines of each run are in
``runs/excerpts/release_1_2_2_signoff.txt``.

Function
--------

The bench passed on the RTL. In sign-off's ``gatesim`` it also passed on the
synthesized and final netlists of both grades, from three random starts and
from all ones. ``equiv`` proved each final netlist equal to its synthesis.
Sign-off's mutant check caught 28 of 30 mutants, and 17 of 20 in control, on
both grades. The survivors are release 1.2.1's (11, 14, 96, 107 and 108),
and no drawn mutant touches the new flag.

The resets case gained a test of the fault. Bit 14 of a ring reset event is a
new long form (``tests/cases/README.rst``). It holds ``ring_rst_n`` low from
the burst's collect, and releases it a given number of ``ring_clk`` periods
before the FFT entry of the burst after. That burst's beat 127 is offered
alone, so that its pop is the entry. Bursts 10 to 21 form four groups. Each
group has a burst that takes gains, step sizes, a 48-bin window and three
taps other than the reset values, a burst under the reset, and a burst of
2,064 beats on a fresh context. Releases fall 5, 6, 7 and 8 periods before
the entry. With the configuration from before the reset, all 16 symbols of
the third burst change, and the generator fails a case that loses this. On
release 1.2.1's RTL, all four ``resets`` runs fail at both periods. Each run
stops at its first failure:

===========  ========================================  ========================================
period       seeds 3 and 4                             seeds 5 and 6
===========  ========================================  ========================================
1.0 ns       "Assertion failed in                      "burst 12 symbol 0: got b303e0e89b,
             brx_tb.dut.u_config.request_at_entry"     expected b322e1dde6" (seed 5)
0.909 ns     "burst 12 symbol 0: got 9d03e0e89b,       the same, burst 12
             expected 9d22e1dde6" (seed 3)
===========  ========================================  ========================================

A copy of the bench with the error limit raised was run to see every group,
on each seed at both periods. The groups released 6 and 7 periods before the
entry failed on wrong symbols in all 8 runs. The group at 5 passed at
1.0 ns for seeds 3 and 4, where the entry came 20.6 and 21.1 ns after the
release. The group at 8 showed only ``decided_before_release`` in 3 of the 8
runs, which is the old assertion's false fire on a new request, with its
symbols right. A sweep from 13 periods before the entry to 3 after, over 24
clock phases, failed the old RTL only at 5 to 8 periods and passed the new
RTL in all 136 runs. The twelve runs together take about 2.8 s, against
2.4 s before. The resets runs grew from about 40,000 to about 64,000 cycles.
The generator's case size limit went from 24,000 to 32,000 beats, since the
resets case now holds 30,276.

Both grades against release 1.2.1
---------------------------------

Release 1.2.1's figures are from its record (run release-1.2.1). The own
clock report gives the insertion and the spread over every flop, gate and
SRAM clock pin at SS. Sign-off gives the register skew.

=======================  ==============  ==============  =============  =============
figure                   1.0 GHz, 1.2.1  1.0 GHz, 1.2.2  grade, 1.2.1   grade, 1.2.2
=======================  ==============  ==============  =============  =============
setup, func, SS          +12.5 ps        +16.2 ps        +13.2 ps       +17.6 ps
setup, func, TT          +222.0 ps       +211.0 ps       +142.6 ps      +121.3 ps
setup, func, FF          +275.2 ps       +266.4 ps       +195.8 ps      +176.7 ps
hold, SS                 +6.6 ps         +30.5 ps        +16.0 ps       +26.6 ps
hold, TT                 +4.6 ps         +19.8 ps        +15.5 ps       +19.0 ps
hold, FF                 +1.1 ps         +8.4 ps         +8.5 ps        +9.4 ps
setup, shift, SS         +613.5 ps       +563.0 ps       +618.3 ps      +617.9 ps
power at TT, workload    32.37 mW        32.40 mW        35.05 mW       34.71 mW
payload window           37.37 mW        37.42 mW        40.83 mW       40.38 mW
standard cells           18.12 mW        18.15 mW        20.63 mW       20.29 mW
leakage, TT              0.584 mW        0.585 mW        0.610 mW       0.604 mW
leakage, FF              0.553 mW        0.554 mW        0.570 mW       0.566 mW
cells at sign-off        58,637          59,047          60,994         60,438
cell area                7,612.0 um2     7,636.2 um2     7,825.3 um2    7,761.6 um2
hold buffers             5,022           5,301           5,252          5,204
SLVT share               0.4%            0.6%            4.2%           3.6%
utilization, floorplan   52.81%          52.84%          52.82%         52.86%
insertion at SS          255.6 ps        247.9 ps        257.9 ps       251.1 ps
own skew at SS           60.8 ps         53.7 ps         65.8 ps        62.1 ps
register skew, sign-off  37.6 ps         33.4 ps         42.1 ps        33.7 ps
clock pin slew at TT     48.2 ps         43.4 ps         56.8 ps        46.9 ps
gated flops              89.3% of        89.3% of        89.3% of       89.3% of
                         4,223           4,224           4,223          4,224
IR drop, worst rail      0.69%           0.69%           0.76%          0.77%
wire length              256,462 um      257,374 um      259,694 um     260,033 um
SRAM paths at SS         +294.6 ps       +258.1 ps       +175.4 ps      +129.7 ps
``sym_ready`` at SS      +119.3 ps       +115.2 ps       +48.4 ps       +19.6 ps
LVS                      clean           clean           clean          clean
=======================  ==============  ==============  =============  =============

The layouts are new, so every figure moves a little. Setup at SS is still
below the route stage's 20 ps margin, by 3.8 ps and 2.4 ps. The 1.0 GHz
block's worst hold at FF rose from +1.1 ps to +8.4 ps, and the grade's clock
pin slew fell from 56.8 ps to 46.9 ps. The grade's ``sym_ready`` path has
+19.6 ps against its 0.50 ns budget, down from +48.4 ps. The grade now meets
the plan's cells, cell area and leakage at FF (60,650, 7,791 um2 and
0.570 mW), and stays over it in hold buffers (5,110) and in leakage at TT
(0.600 mW). The 1.0 GHz block meets the plan's leakage at both corners, and
is now over its cells, cell area and hold buffers (58,700, 7,620 um2 and
5,120), by 347 cells, 16.2 um2 and 181 buffers.

Power
-----

Every figure is sign-off's at TT on the workload, with three exceptions:

- The payload window comes from ``scripts/power_window.py``, whose
  whole-run figure read within 0.02 mW of sign-off's (32.38 and 34.70 mW),
  with the workload profile from ``scripts/workload_profile.py``.
- The leakage at FF comes from ``scripts/power_split.tcl`` and
  ``scripts/power_split.py``, scaled by each flavour's ratio to sign-off's
  TT.
- SRAM figures are estimates on the kit's abstract SRAM view.

The per-class split is in ``runs/excerpts/release_1_2_2_power.txt``. At
1.0 GHz the scan flops draw 3.77 mW, the clock tree buffers 1.97 mW, the
clock gates 1.32 mW, placement's repair 1.48 mW and the 5,301 hold buffers
0.53 mW, of 20.40 mW in the standard cells and SRAMs without the fixed SRAM
power.

Views
-----

``make views``, ``make views-check`` and ``make views-compare`` between the
grades passed, with 0 differences in outline, CLASS, 161 pins and 159 pin
order rows. Release 1.2.1's views were still on the build machine, so
``make views-compare VIEWS_REFERENCE=... VIEWS_GRADE=...`` also compared each
grade with its release 1.2.1 views, with 0 differences in each. The views,
read back, give a top these worst slacks:

==========  =======================================  =======================================
grade       setup at SS                              hold at FF
==========  =======================================  =======================================
1.0 GHz     +134.2 ps (``sym_ready``)                +20.7 ps (``core_rst_n``)
grade       +38.9 ps (``scan_out[11]``)              +16.7 ps (``scan_in[0]``)
==========  =======================================  =======================================

``make views-compare-broken`` failed on its moved pin, as it must. ``make
backend-check-broken`` saw every own check fail on its bad input on both
grades.

DRC
---

Sign-off's own draw judged 40 of each layout's 198 windows with no judged
marker, in the ``--record`` run and again in the ``--release`` run. Seeded
draws (``signoff run signoff/GRADE.toml -D flow=FLOW --only drc --seed K
--out DIR -j 2``, three at a time on each layout) were run with the 13 seeds of release
1.2.1 on both layouts, and each ended with no judged marker. With sign-off's
draws they judged 152 of the 153 windows that sign-off draws on the 1.0 GHz
layout, and 149 of 153 on the grade's. Window 0,9 of the 1.0 GHz layout and
windows 0,9, 0,10, 2,0 and 17,7 of the grade's were never judged. The same
seeds draw slightly different windows on each layout.
``scripts/drc_windows.py`` lists the windows of each draw, their union and
the windows never judged (``runs/excerpts/release_1_2_2_drc_windows.txt``).
The 45 windows over the SRAMs are never drawn, since the SRAMs have no
layout. LVS is clean on both grades.

What was not run
----------------

- A second build of release 1.2.2. The detailed router's differences
  between builds (run repeat-1000) are not measured on it.
- The output stage's equivalence proof (``scripts/output_equivalence``) and
  the warm-start patch still run only at cc1a1fa. Release 1.2.2 changes
  neither the output stage nor the files that the patch touches.
- Hold buffers were not fixed at their cause beyond the SRAM gates' share,
  and no attempt was made at the 1.0 GHz block's cells, cell area and hold
  buffers over the plan, or at the grade's hold buffers and leakage at TT.
