Run release-1.2.4: setup uncertainty at the SRAM clock pins
===========================================================

Release 1.2.4 gives the four SRAM clock pins the clock's 30 ps of setup
uncertainty beside their 18 ps of hold uncertainty, in the functional SDC
of both grades. The RTL, outline, pins, limits and every other constraint
are release 1.2.3's. Both grades were built again from synthesis, and the
ECO stage gained a new session for a pin that its route finds without an
access point.

Constraints
-----------

``constraints/brx_func.sdc`` now sets, on the clock pins of
``u_tone_fft.u_fft_ram0``, ``u_tone_fft.u_fft_ram1``,
``u_context_store.u_context_ram0`` and ``u_context_store.u_context_ram1``::

    set_clock_uncertainty -setup 30 $sram_clock_pins
    set_clock_uncertainty -hold 18 $sram_clock_pins

OpenSTA lets an uncertainty set on a pin replace the clock's for both
checks. With the hold line alone, the SRAM inputs were timed for setup with
no uncertainty at all. On the floorplan database (ideal clocks, SS), the path
into ``u_context_store.u_context_ram1``'s ``wd_in[82]`` reads 850.7 ps of
setup slack with the hold line alone and 820.7 ps with both lines, with
``clock uncertainty -30.0`` in its report; its hold check keeps its 18 ps
either way. No other line of either SDC sets an uncertainty on a pin.

The change moves every timing-driven stage, so both grades were laid out
again from synthesis.

Build
-----

Build 1 (run release-1.2.4-1) was a clean clone of 3bffa52, the SDC change,
built from synthesis with ``make -j2 signoff THREADS=4``, both grades side by
side, on 8 and 7 threads.

=============  ==============  ===============
stage          1.0 GHz         grade
=============  ==============  ===============
synthesis      55 s            53 s
floorplan      39 s            41 s
placement      332 s           351 s
clock tree     180 s           282 s
route          2,949 s         3,470 s
final          88 s            80 s
ECO            1,784 s,        1,897 s
               stopped
=============  ==============  ===============

The grade's route stage needed two rounds of repair (+0.4 ps, then
+17.4 ps of setup at SS on the new global route), and the 1.0 GHz block's
one (+14.4 ps). The grade went on to ``signoff run signoff/brx_1100.toml
-D flow=build/flow_1100 --record -j 4``, which ended in SIGNOFF PASS with 28
checks, and every own check of ``make backend-check`` passed.

The 1.0 GHz block's ECO stage stopped. Its incremental detailed route
stopped at 40% of its first iteration with DRT-1231 ("Pin
u_slicer.sequence_x[1]_reg/SE does not have access point"). The stage then dropped that cell's wires and
routed again in the same session, as it was written to. That route went
from 1,184 violations to 365 in three iterations and held 365 through
iteration 64: 160 shorts, 156 end-of-line keep-outs, 25 metal spacings,
17 end-of-line spacings, 6 cut spacings and 1 cut short, spread over the
die, on 327 nets. The first route had also counted 365 violations when it
stopped. Of those nets, many lost a hold buffer to the ECO stage and many
did not, clock leaves among them.

The ECO stage now stops a session whose route finds a pin without an
access point, with exit code 3, after it writes the pin into
``7_eco_access.txt`` in the flow folder. ``flow/eco.sh`` then runs the stage
again in a new session, at most three in all, and that session draws every
net of the listed pin's cell anew with the changed nets. The file is
cleared at the start of each run of the stage.

Build 2 (run release-1.2.4) was a clone of 06207ee, given build 1's 1.0 GHz
folder up to the final stage and dated so that make took it as current.
``make signoff-1000 THREADS=4`` ran the ECO stage and everything after it.
The first session stopped again at ``u_slicer.sequence_x[1]_reg/SE``, and
the second drew the five nets of that cell anew with the changed nets,
1,447 in all (1,443 in the first session: one of the five was among
them). Its route went from 819 violations to 17, 2 and 0. The stage took 2,405 s for
both sessions. ``signoff run signoff/brx.toml -D flow=build/flow --record
-j 4`` ended in SIGNOFF PASS with 28 checks, and every own check of ``make
backend-check`` passed.

The grade keeps build 1's layout. Its ECO stage found every pin's access
point, and on that path the new stage does what the old one did: the access
file is absent, so no net is added and the route runs once. Its products
were dated after the new scripts, so that make took them as current.

=========================================  ==============  ==============
ECO stage                                  1.0 GHz         grade
=========================================  ==============  ==============
hold buffers read                          5,377           5,615
spare at 15 ps in the first round          2,153           2,324
taken out, after put-backs                 1,473           1,515
put back                                   6               9
on a port's path, kept                     349             356
kept for their driver's setup              2               4
rounds                                     3               3
nets routed again                          1,447           1,443
sessions                                   2               1
detailed route violations                  0               0
SLVT cells returned to LVT                 2,417 of 2,746  4,481 of 6,714
=========================================  ==============  ==============

The sign-off record of both grades is committed at 336e530, from the two
``--record`` runs. Release 1.2.4 is that commit. Each clone was moved
there, which changes only ``runs/signoff.csv``, and ``signoff run
signoff/GRADE.toml -D flow=FLOW --release -j 3`` ran on each grade.
Both ended in SIGNOFF PASS with 29 checks, with the lock and the record
compared. The lines of each run, and the own checks', are in
``runs/excerpts/release_1_2_4_signoff.txt``.

Both grades against release 1.2.3
---------------------------------

Release 1.2.3's figures are from its record (run release-1.2.3). Hold
buffers are the ``holdN`` instances of the netlist that sign-off reads,
counted by ``scripts/hold_buffers.tcl``.

=======================  ==============  ==============  =============  =============
figure                   1.0 GHz, 1.2.3  1.0 GHz, 1.2.4  grade, 1.2.3   grade, 1.2.4
=======================  ==============  ==============  =============  =============
setup, func, SS          +15.7 ps        +15.1 ps        +16.6 ps       +13.0 ps
setup, func, TT          +211.5 ps       +232.0 ps       +121.2 ps      +149.2 ps
setup, func, FF          +266.7 ps       +281.4 ps       +176.8 ps      +197.5 ps
hold, SS                 +30.7 ps        +10.6 ps        +27.4 ps       +19.2 ps
hold, TT                 +20.0 ps        +9.7 ps         +19.0 ps       +17.0 ps
hold, FF                 +8.4 ps         +8.0 ps         +9.3 ps        +6.8 ps
setup, shift, SS         +563.1 ps       +565.2 ps       +618.0 ps      +635.3 ps
power at TT, workload    32.24 mW        32.18 mW        34.56 mW       34.76 mW
payload window           37.21 mW        37.16 mW        40.16 mW       40.40 mW
standard cells           17.99 mW        17.93 mW        20.13 mW       20.34 mW
leakage, TT              0.584 mW        0.584 mW        0.603 mW       0.605 mW
leakage, FF              0.553 mW        0.553 mW        0.565 mW       0.566 mW
cells at sign-off        57,614          57,708          59,080         59,448
cell area                7,531.8 um2     7,534.6 um2     7,662.6 um2    7,704.1 um2
hold buffers             3,868           3,904           3,846          4,100
SLVT share               0.6%            0.6%            3.6%           3.8%
utilization, floorplan   52.84%          52.84%          52.86%         52.86%
insertion at SS          248.0 ps        262.7 ps        251.2 ps       250.6 ps
own skew at SS           53.9 ps         63.4 ps         62.0 ps        60.4 ps
register skew, sign-off  33.4 ps         42.5 ps         33.7 ps        41.1 ps
port register skew       17.4 ps         22.0 ps         15.5 ps        16.4 ps
clock pin slew at TT     43.6 ps         45.9 ps         46.8 ps        48.9 ps
IR drop, worst rail      0.69%           0.69%           0.71%          0.71%
wire length              256,411 um      257,451 um      259,232 um     260,216 um
SRAM paths at SS         +257.7 ps       +261.5 ps       +130.2 ps      +162.7 ps
``sym_ready`` at SS      +115.6 ps       +137.9 ps       +19.7 ps       +57.7 ps
mutants caught           28/30, 17/20    28/30, 17/20    28/30, 17/20   28/30, 17/20
LVS                      clean           clean           clean          clean
=======================  ==============  ==============  =============  =============

Both grades stay under the plan's cells, cell area and hold buffers
(58,700, 7,620 um2 and 5,120 at 1.0 GHz; 60,650, 7,791 um2 and 5,110 in the
grade). Every figure moved, since the layouts were built again. The moves
are of the size seen between the layouts of releases 1.2 to 1.2.2, whose
1.0 GHz block had 5,190, 5,022 and 5,301 hold buffers and +18.2, +12.5 and
+16.2 ps of setup at SS.

- The worst SRAM path of each grade is now an SRAM input, with the 30 ps in
  it: ``u_tone_fft.u_fft_ram0``'s ``wd_in[15]`` at +261.5 ps and
  ``wd_in[14]`` at +162.7 ps in the grade, against the grade's 25 ps.
- The worst setup at SS is an LMS update product in both grades
  (``u_lms_update.g_tap[4].product_i[16]_reg`` from
  ``u_equalizer.g_line[6].g_polarization[0].entry_q[1]_reg`` at 1.0 GHz,
  ``u_lms_update.g_tap[4].product_q[16]_reg`` from
  ``u_equalizer.g_line[6].g_polarization[0].entry_i[6]_reg`` in the grade).
  Both sit under the route stage's 20 ps margin, as in releases 1.2.2 and
  1.2.3. The grade's fell by 3.6 ps.
- Hold at SS and TT fell at 1.0 GHz, to +10.6 and +9.7 ps. At every
  corner the worst hold is now the scan input path from ``scan_in[14]`` to
  its chain's first flop, ``u_equalizer.g_product[3].ii[9]_reg/SI``, whose
  budget counts from the mean clock arrival, so its slack changes little
  between corners (+8.0 ps at FF). The ECO stage keeps the buffers on a
  port's path.
- The grade's leakage at TT is 0.605 mW, over the plan's 0.600 mW, as
  release 1.2.3's was.

Power
-----

Every figure is sign-off's at TT on the workload, with three exceptions:

- The payload window comes from ``scripts/power_window.py``, whose
  whole-run figure read within 0.02 mW of sign-off's (32.17 and 34.75 mW),
  with the workload profile from ``scripts/workload_profile.py`` at each
  grade's period.
- The leakage at FF comes from ``scripts/power_split.tcl`` and
  ``scripts/power_split.py``, scaled by each flavour's ratio to sign-off's
  TT.
- SRAM figures are estimates on the kit's abstract SRAM view.

The per-class split is in ``runs/excerpts/release_1_2_4_power.txt``. At
1.0 GHz the 3,904 hold buffers draw 0.39 mW (release 1.2.3: 0.38 mW for
3,868), and in the grade the 4,100 draw 0.46 mW (0.42 mW for 3,846). The
clock tree's power fell by 0.06 mW at 1.0 GHz and rose by 0.14 mW in the
grade. Both grades meet the plan's workload, payload window and standard
cell figures; the grade's leakage at TT stays 0.005 mW over its 0.600 mW.

Views
-----

``make views`` and ``make views-check`` passed on both grades, and ``make
views-compare`` between the grades found 0 differences in outline, CLASS,
161 pins and 159 pin order rows. Release 1.2.3's views were not kept on
this machine, so the views were not compared with them; the pins are
placed from the frozen table, as in releases 1.2 to 1.2.3. The views, read
back, give a top these worst slacks:

==========  =======================================  =======================================
grade       setup at SS                              hold at FF
==========  =======================================  =======================================
1.0 GHz     +131.4 ps (``scan_out[11]``)             +3.6 ps (``scan_in[0]``)
grade       +53.8 ps (``scan_out[11]``)              +16.7 ps (``scan_in[0]``)
==========  =======================================  =======================================

The 1.0 GHz block's +3.6 ps at the top (release 1.2.3: +20.7 ps at
``core_rst_n``) is a scan input's path, whose buffers the ECO stage keeps.
On the block alone, sign-off reads its worst hold at FF on a scan input's
path too, from ``scan_in[14]``, at +8.0 ps.
``make views-compare-broken`` failed on its moved pin, as it must, and
``make backend-check-broken`` saw every own check fail on its bad input on
both grades.

DRC
---

Sign-off's own draw judged 40 of each layout's 198 windows with no judged
marker, in the ``--record`` run and again in the ``--release`` run. Seeded
draws (``signoff run signoff/GRADE.toml -D flow=FLOW --only drc --seed K
--out DIR -j 2``, two or three at a time on each layout) were run with
release 1.2.2's 13 seeds (41, 53, 17, 34, 8, 38, 49, 11, 43, 59, 48, 4 and
5), and each ended with no judged marker. With sign-off's draws they judged
151 of the 153 windows that sign-off draws on the 1.0 GHz layout, and 149
of 153 on the grade's. Windows 0,9 and 17,7 of the 1.0 GHz layout and 0,9,
0,10, 2,0 and 17,7 of the grade's were never judged
(``runs/excerpts/release_1_2_4_drc_windows.txt``). The 45 windows over the
SRAMs are never drawn, since the SRAMs have no layout. LVS is clean on both
grades.

What stays open
---------------

- Setup at SS is +15.1 ps at 1.0 GHz and +13.0 ps in the grade, under the
  route stage's 20 ps margin, on LMS update products.
- The 1.0 GHz block's worst hold is a scan input's path at every corner
  (+10.6, +9.7 and +8.0 ps at SS, TT and FF), and read back from the views
  under a one-instance top it is +3.6 ps at FF (``scan_in[0]``), against
  +20.7 ps in release 1.2.3.
- The grade's leakage at TT is 0.605 mW, over the plan's 0.600 mW.
- Hold buffers stay at the clock tree's arrivals. The ECO stage takes out
  the spare ones; the need that the tree's arrivals at the SRAM gates, the
  context-store flops and the port registers make was not mended there.
- The 1.0 GHz block's ECO stage met a pin without an access point in both
  builds, at the same cell. The second session routes it clean, at the
  cost of one more run of the stage (about 30 minutes).
- The grade's layout is build 1's, made by the ECO stage before the new
  session was added; its path through the stage is the same.
- The output stage's equivalence proof (``scripts/output_equivalence``) and
  the warm-start patch still run only at cc1a1fa. Release 1.2.4 changes
  neither the output stage nor the files that the patch touches.
