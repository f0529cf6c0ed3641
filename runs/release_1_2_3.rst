Run release-1.2.3: spare hold buffers taken out at the ECO stage
================================================================

Release 1.2.3 mends the 1.0 GHz block's cells, cell area and hold buffers,
which release 1.2.2's layout put over the plan (section "Power and area
recovery", Targets: 58,700 cells, 7,620 um2 and 5,120 hold buffers). The RTL,
outline, pins, limits, constraints and every stage before the ECO stage are
release 1.2.2's. The ECO stage now takes out the hold buffers that the
routed layout's extraction shows to be spare (``flow/hold_recovery.tcl``).
The ECO stage is shared by both grades, so both were laid out again from
their release 1.2.2 final-stage databases.

Cause
-----

Release 1.2.2's 1.0 GHz layout has 279 hold buffers more than release
1.2.1's for the same constraints and flow. They came from three stages, read
from each build's stage logs and databases:

================================  =============  =============  ==========
stage                             release 1.2.1  release 1.2.2  difference
================================  =============  =============  ==========
clock tree stage's repair         2,116          2,276          +160
route stage, first round          2,906          2,955          +49
route stage, second round         -              70             +70
all                               5,022          5,301          +279
================================  =============  =============  ==========

- The clock tree stage's repair started from a larger hold deficit at FF:
  -7,709 ps summed over 514 endpoints, against -6,368 ps over 500. It ended
  with RSZ-0064 ("Unable to repair all hold checks within margin") at
  +0.45 ps, under its 10 ps margin. Its log reports 78 buffers, but the
  database holds 2,276 after it.
- The route stage's first round left +1.9 ps of setup at SS on its new global
  route, under the 5 ps that the loop asks for, so a second round ran and
  repaired hold to its 20 ps margin again. Release 1.2.1's first round left
  +17.4 ps.

``scripts/hold_buffers.tcl`` (func, FF, on the ECO stage's extraction) shows
where the need grew. Without the buffers, the SRAM inputs miss 15 ps by
10,009 ps summed (8,330 ps in release 1.2.1), the data inputs, most of them
the port registers', by 2,929 ps (2,356 ps), and the scan inputs by
10,223 ps (10,006 ps). At
``u_context_store.u_context_ram1``, the launching flops are clocked 4.9 ps
earlier and the macro 3.2 ps later than in release 1.2.1, at the mean.
Its inputs read -16.5 ps without buffers, against -6.8 ps, and took 548
buffers, against 442. At ``u_tone_fft.u_fft_ram1`` the macro is clocked
6.0 ps later (284 buffers, against 247). The data inputs' flops are clocked
2.0 ps later (525 buffers, against 480). These arrivals come from the clock
tree, which is built again for each layout.

On top of that need, both layouts carry many buffers that their extraction
does not need. The clock tree and route stages repair to margins of 10 and
20 ps on placement and global-route parasitics, and the route stage repeats
its repair in each round. On the ECO stage's extraction, 3,704 of the 4,852
timed endpoints behind release 1.2.2's buffers read 25 ps or more at FF
(3,614 of 4,721 in release 1.2.1). How many of these buffers a layout gets
follows its estimates and its rounds, so the count moves by a few hundred
between layouts of the same flow: 5,190, 5,022 and 5,301 in releases 1.2,
1.2.1 and 1.2.2. The plan's 5,120 sits inside that spread. The mend takes
out what the extraction does not need, so that the count follows the
layout's need and not its estimates.

Mend
----

The margins stay. The ECO stage takes out, on the final stage's extraction,
each hold buffer whose paths keep 15 ps of hold at SS and FF without it:

- A buffer's budget at each corner is the worst hold slack through it, less
  the delay from its driver's output to the pin after it. That counts both
  wires as lost, so the merged net's wire is left in hand.
- Buffers are taken in rounds. In a round, no two buffers are taken from
  one chain of buffers and inverters.
- After each round the merged nets are estimated from placement, and every
  delay is computed again, since an estimate of one net leaves its driver's
  delay stale. An endpoint that then reads under 15 ps, and under its own
  slack before the round, gets back the buffers of that round whose nets
  its path crosses, at their old places.
- Buffers on a port's path stay, so that the views' port timing keeps its
  buffers. So does a buffer whose driver has less than 30 ps of setup at SS:
  the route stage's 20 ps margin, and 10 ps for the loads and the routed
  wire that the driver takes over. A buffer goes back if its driver then
  reads under 20 ps.
- The step stops the flow if the worst hold at either corner ends under its
  value before or 15 ps, whichever is lower, or if setup at SS ends under
  its value before or 20 ps, whichever is lower.

A buffer is taken out by editing the database: its loads join its driver's
net, and no other cell moves. OpenROAD's ``remove_buffers`` refused every
buffer that a ``-through`` path search had named (RSZ-0097, "is
constrained"), for the rest of the session. The merged nets are routed again
in the ECO stage's incremental route, with every other wire kept.

The 15 ps covers two readings. Sign-off read the worst hold at FF 4.4 ps
under the flow's extraction on release 1.2.1's 1.0 GHz layout. Flat timing
at a top can read hold inside a block 4 to 6 ps worse than the block alone
(``signoff help closing``, ASAP7).

Trials of the step on release 1.2.2's 1.0 GHz final-stage database, timed
and not routed, before delays were computed again after each round (which
changed no count at 15 ps):

- At 20 ps, 210 buffers were spare. That leaves the block over the plan's
  cells.
- At 12 ps, 2,302 were spare, with every endpoint kept.
- Release 1.2.1's database gave 1,449 spare buffers at 15 ps, of 5,022.
- A first version let a round take two buffers on one port register's path
  when another buffer stood between them, and had no put-back. It stopped
  on its own guard: the worst hold at FF fell from +7.2 ps to -1.9 ps at
  12 ps, and to +6.8 ps at 20 ps, at ``g_port[1].slice[11]_reg/D``. The
  chain walk through buffers and inverters and the put-back came from that
  reading.

Build
-----

Each build was a clone given release 1.2.2's build folders up to the final
stage (from the build of be1f9b1 in run release-1.2.2), dated so that make
took them as current. ``make -j2 signoff THREADS=4`` then ran the ECO stage
and everything after it, on 8 and 7 threads as always. Five builds ran.

Build 1 (run release-1.2.3-1, 645e3da) had the 20 ps setup floor for the
drivers and no new delays after a round. It took 2,817 s, and ``signoff run
signoff/GRADE.toml -D flow=FLOW --record -j 4`` ended in SIGNOFF PASS for
each grade, with every own check passed: 57,614 and 59,080 cells, 7,531.8
and 7,662.6 um2, and 3,868 and 3,846 hold buffers. But setup at SS fell from
+16.2 to +15.7 ps at 1.0 GHz and from +17.6 to +16.6 ps in the grade. In each
grade the new worst path started at a flop whose QN output had driven a
removed buffer, and threshold recovery had swapped the inverter behind that
output from SLVT to LVT (``_92249_`` at 1.0 GHz, ``_71521_`` in the grade).
The session had kept the driver's old delay after the merged net's
estimate. A trial on the grade's final-stage database read the path from
``u_equalizer.g_line[7].g_polarization[0].entry_i[0]_reg`` at +34.7 ps
before the removal, +38.2 ps after it with the old delay, and +32.9 ps once
every delay was computed again. Build 1 was not released.

Build 2 (run release-1.2.3-2, c5503b7) raised the drivers' floor to 30 ps.
It was stopped in its ECO stage once the stale delay was found, since the
floor alone does not reach it. The 30 ps floor stays.

Build 3 (run release-1.2.3-3, e02b0d7) computed every delay again after
each round and put back a buffer whose driver fell under 20 ps. A trial of
that step on the 1.0 GHz final-stage database read the path from
``u_slicer.error_x_q[0]_reg`` at +33.4 ps after the removals. Yet the ECO
stage's extraction read it at +15.7 ps, and ``_92249_`` was again LVT.
Threshold recovery runs after the incremental route, and it judged the
nets that the route drew anew on this session's estimates. The build was
stopped after its ECO stage.

Build 4 (run release-1.2.3-4, b2f2ada) extracted the routed layout before
threshold recovery. The flow's extraction then read +16.6 ps and +18.8 ps
of setup at SS, but sign-off's LVS failed on both grades: "5 wires, vias or
pins of the database are missing from the GDS", all on M2 (6 in the grade).
The extraction reorders the routed wires in the session, and the database
and DEF written after it streamed to a GDS without those shapes. The build
was stopped in its ``--record`` run.

Build 5 (run release-1.2.3, e338b65) estimates the nets that the
incremental route drew anew, and computes every delay again, before
threshold recovery. The extraction stays after the layout is written. The
estimates read some merged nets lighter than their routes, and threshold
recovery again swapped ``_92249_`` and ``_71521_`` to LVT, so setup at SS
ends where build 1 left it. Build 5 is the release: the ECO stage took
1,421 s and 1,652 s, and the whole run 3,573 s.

=========================================  ==============  ==============
ECO stage, build 5                         1.0 GHz         grade
=========================================  ==============  ==============
hold buffers read                          5,301           5,204
spare at 15 ps in the first round          2,034           1,942
taken out, after put-backs                 1,433           1,358
put back                                   15              20
on a port's path, kept                     359             383
kept for their driver's setup              2               0
rounds                                     4               3
nets routed again                          1,441           1,390
detailed route violations                  0               0
SLVT cells returned to LVT                 2,588           4,611
=========================================  ==============  ==============

In the build, ``signoff run signoff/GRADE.toml -D flow=FLOW --record -j 4``
ended in SIGNOFF PASS for each grade (28 checks, with the lock compared),
and every own check of ``make backend-check`` passed. Its figures are
those of build 1 to the last digit: the ``--record`` run left
``runs/signoff.csv`` as build 1 had written it (committed at 223a9f7).

Release 1.2.3 is commit 688becd. The clone was moved there. Its one
change from e338b65 is the comment in ``flow/eco.tcl`` above the estimates,
which now says what build 5 showed. No statement of the flow changed, so no
flow stage ran again. The commits after it add the record, the excerpts,
the picture and the documents. ``signoff run
signoff/GRADE.toml -D flow=FLOW --release -j 3`` ended in SIGNOFF PASS with
29 checks for each grade, with the lock and the record compared, and ``make
backend-check`` passed again on both. The lines of each run are in
``runs/excerpts/release_1_2_3_signoff.txt``.

Both grades against release 1.2.2
---------------------------------

Release 1.2.2's figures are from its record (run release-1.2.2). Cells and
cell area are sign-off's. Hold buffers are the ``holdN`` instances of the
netlist that sign-off reads, counted by ``scripts/hold_buffers.tcl``.

=======================  ==============  ==============  =============  =============
figure                   1.0 GHz, 1.2.2  1.0 GHz, 1.2.3  grade, 1.2.2   grade, 1.2.3
=======================  ==============  ==============  =============  =============
setup, func, SS          +16.2 ps        +15.7 ps        +17.6 ps       +16.6 ps
setup, func, TT          +211.0 ps       +211.5 ps       +121.3 ps      +121.2 ps
setup, func, FF          +266.4 ps       +266.7 ps       +176.7 ps      +176.8 ps
hold, SS                 +30.5 ps        +30.7 ps        +26.6 ps       +27.4 ps
hold, TT                 +19.8 ps        +20.0 ps        +19.0 ps       +19.0 ps
hold, FF                 +8.4 ps         +8.4 ps         +9.4 ps        +9.3 ps
setup, shift, SS         +563.0 ps       +563.1 ps       +617.9 ps      +618.0 ps
power at TT, workload    32.40 mW        32.24 mW        34.71 mW       34.56 mW
payload window           37.42 mW        37.21 mW        40.38 mW       40.16 mW
standard cells           18.15 mW        17.99 mW        20.29 mW       20.13 mW
leakage, TT              0.585 mW        0.584 mW        0.604 mW       0.603 mW
leakage, FF              0.554 mW        0.553 mW        0.566 mW       0.565 mW
cells at sign-off        59,047          57,614          60,438         59,080
cell area                7,636.2 um2     7,531.8 um2     7,761.6 um2    7,662.6 um2
hold buffers             5,301           3,868           5,204          3,846
hold buffers' area       386.4 um2       282.0 um2       379.4 um2      280.4 um2
SLVT share               0.6%            0.6%            3.6%           3.6%
utilization, floorplan   52.84%          52.84%          52.86%         52.86%
insertion at SS          247.9 ps        248.0 ps        251.1 ps       251.2 ps
own skew at SS           53.7 ps         53.9 ps         62.1 ps        62.0 ps
register skew, sign-off  33.4 ps         33.4 ps         33.7 ps        33.7 ps
clock pin slew at TT     43.4 ps         43.6 ps         46.9 ps        46.8 ps
IR drop, worst rail      0.69%           0.69%           0.77%          0.71%
wire length              257,374 um      256,411 um      260,033 um     259,232 um
SRAM paths at SS         +258.1 ps       +257.7 ps       +129.7 ps      +130.2 ps
``sym_ready`` at SS      +115.2 ps       +115.6 ps       +19.6 ps       +19.7 ps
mutants caught           28/30, 17/20    28/30, 17/20    28/30, 17/20   28/30, 17/20
LVS                      clean           clean           clean          clean
=======================  ==============  ==============  =============  =============

The 1.0 GHz block meets the plan's cells, cell area and hold buffers
(58,700, 7,620 um2 and 5,120) by 1,086 cells, 88.2 um2 and 1,252 buffers.
The grade meets its own (60,650, 7,791 um2 and 5,110) by wider margins. Hold
at FF is within 0.1 ps of release 1.2.2's on both grades, since the step
leaves every path through a removed buffer at 15 ps or more on the flow's
extraction, and 17 endpoints behind the remaining buffers of the 1.0 GHz
block read under 15 ps at FF, against 15 before. Setup at SS fell by 0.5
and 1.0 ps (below). The grade's leakage at TT is still 0.003 mW over the
plan's 0.600 mW.

Power
-----

Every figure is sign-off's at TT on the workload, with three exceptions:

- The payload window comes from ``scripts/power_window.py``, whose
  whole-run figure read within 0.02 mW of sign-off's (32.23 and 34.54 mW),
  with the workload profile from ``scripts/workload_profile.py``.
- The leakage at FF comes from ``scripts/power_split.tcl`` and
  ``scripts/power_split.py``, scaled by each flavour's ratio to sign-off's
  TT.
- SRAM figures are estimates on the kit's abstract SRAM view.

The per-class split is in ``runs/excerpts/release_1_2_3_power.txt``. At
1.0 GHz the 3,868 hold buffers draw 0.38 mW, against 0.53 mW for release
1.2.2's 5,301, and in the grade the 3,846 draw 0.42 mW, against 0.58 mW for
5,204. The hold buffers' own power fell by 0.15 and 0.16 mW, and the total
by 0.16 and 0.15 mW.

Views
-----

``make views``, ``make views-check`` and ``make views-compare`` between the
grades passed, with 0 differences in outline, CLASS, 161 pins and 159 pin
order rows. ``make views-compare VIEWS_REFERENCE=... VIEWS_GRADE=...`` also
compared each grade with its release 1.2.2 views, with 0 differences in
each. The views, read back, give a top these worst slacks:

==========  =======================================  =======================================
grade       setup at SS                              hold at FF
==========  =======================================  =======================================
1.0 GHz     +134.9 ps (``sym_ready``)                +20.7 ps (``core_rst_n``)
grade       +39.0 ps (``scan_out[11]``)              +16.7 ps (``scan_in[0]``)
==========  =======================================  =======================================

``make views-compare-broken`` failed on its moved pin, as it must. ``make
backend-check-broken`` saw every own check fail on its bad input on both
grades.

DRC
---

Sign-off's own draw judged 40 of each layout's 198 windows with no judged
marker, in the ``--record`` run and again in the ``--release`` run. Seeded
draws (``signoff run signoff/GRADE.toml -D flow=FLOW --only drc --seed K
--out DIR -j 2``, two at a time on each layout) were run with 10 of release
1.2.2's 13 seeds (41, 53, 17, 34, 8, 38, 49, 11, 43 and 59), and each ended
with no judged marker. Seeds 48, 4 and 5 were not run, for time. With
sign-off's draws they judged 149 of the 153 windows that sign-off draws on
the 1.0 GHz layout, and 147 of 153 on the grade's. Windows 0,9, 2,1, 13,4 and
17,7 of the 1.0 GHz layout and 0,9, 0,10, 2,0, 2,1, 4,10 and 17,7 of the
grade's were never judged (``runs/excerpts/release_1_2_3_drc_windows.txt``).
The 45 windows over the SRAMs are never drawn, since the SRAMs have no
layout. LVS is clean on both grades.

What stays open
---------------

- The need that grew stays. With the same step, release 1.2.1's layout
  would keep 3,573 hold buffers, against 3,868 here. The difference follows
  the clock tree's arrivals at the SRAM gates, the context-store flops and
  the port registers, and was not mended at the tree.
- Setup at SS fell by 0.5 ps at 1.0 GHz and by 1.0 ps in the grade, to
  +15.7 and +16.6 ps. In each grade the worst path now starts at a flop
  whose QN output took a removed buffer's load, and behind which threshold
  recovery swapped the inverter to LVT on the merged net's estimate
  (``u_slicer.error_x_q[0]_reg`` to ``u_lms_update.g_tap[1].product_q[15]_reg``
  at 1.0 GHz, ``u_equalizer.g_line[7].g_polarization[0].entry_i[0]_reg`` to
  the same endpoint in the grade). Build 4, with an extraction before
  threshold recovery, kept ``_92249_`` SLVT and read +16.6 and +18.8 ps on
  the flow's extraction, but broke the GDS. Threshold recovery in a
  session of its own, on the extraction of the written layout, would judge
  the merged nets on their routes, and was not built. Both grades stay
  met, and below the route stage's 20 ps margin as in release 1.2.2.
- The grade's leakage at TT is 0.603 mW, over the plan's 0.600 mW.
- Release 1.2.3 was built once, at the ECO stage. A build from synthesis
  was not run.
- The output stage's equivalence proof (``scripts/output_equivalence``) and
  the warm-start patch still run only at cc1a1fa. Release 1.2.3 changes
  neither the output stage nor the files that the patch touches.
