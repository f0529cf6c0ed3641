Run release-1.2: power and area recovery of both grades
=======================================================

Release 1.2 gates each SRAM's clock with its own enable, returns SLVT cells
to LVT on the routed database where their paths keep the route stage's
margin, leaves mirroring out of the clock tree stage so that the stage
repeats, and places the pins from a table frozen from release 1.1 (plan,
section "Power and area recovery", reviewed as P1 to P7). The function,
outline, pins and limits are release 1.1's.

The 1.0 GHz block is signed off at commit 8b6ae92. The grade's layout of that
commit is not signed off: its ECO stage failed (below), and a further
detailed route over its markers left them all, so release 1.1's grade
(41e02c9) stays the grade to place.

Builds
------

The release took three builds.

1. A clean clone of 21d36d3, ``make -j2 signoff THREADS=4``. The 1.0 GHz
   block failed ``lvs``, ``routing`` and ``parasitics`` on 6,721 open nets:
   threshold recovery had swapped cells inside the ECO stage's incremental
   route, which ripped up their nets without routing them again. The
   recovery was moved after that route (d35fd4f), and the ECO stage and what
   follows ran again on the clone for both grades.
2. That clone at d35fd4f. Both grades ended in SIGNOFF PASS, with and without
   ``--release``, and every own check passed. ``make views-compare`` against
   release 1.1's views then failed on 35 south pins: the pin placer weighs
   the netlist, and with the SRAM clock gates it moved ``core_clk`` by 29 um
   and the scan and reset pins by one or more tracks. The pins are now placed
   from a table frozen from release 1.1's views (``flow/pins.tcl``, written
   by ``scripts/pin_table.py``), whose floorplan reproduced all 191 pin
   shapes of release 1.1's layout (8b6ae92).
3. A clean clone of 8b6ae92, ``make -j2 signoff THREADS=4``. The 1.0 GHz
   block ended in SIGNOFF PASS, every own check of ``make backend-check``
   passed, and ``signoff run signoff/brx.toml -D flow=build/flow --release``
   ended in SIGNOFF PASS with 29 checks, the lock and the record compared.
   ``make views``, ``make views-check`` and ``make views-compare`` against
   release 1.1's views (0 differences in outline, CLASS, 161 pins and 159
   pin order rows) passed. The grade's ECO stage stopped: a net at
   316.9 ps of slew was split, the router then found a pin without access
   (DRT-1231) on a context-store flop, and the second route, with that
   cell's wires dropped, ended with 31 markers (27 metal spacing, 3
   end-of-line, 1 short). A further ``detailed_route`` over them, up to
   twice, was tried at 33b6887 on the same clone from the final stage's
   database: its first pass left all 31 markers, so it was stopped and taken
   out of the stage again.

The lines of each run are in ``runs/excerpts/release_1_2_signoff.txt``, and
the power split before and after in ``runs/excerpts/release_1_2_power.txt``.

Power
-----

Every power figure is sign-off's at TT on the workload, or, for the payload
window and the leakage at FF, the project's own runs
(``scripts/power_window.py``, whose whole-run figure read 32.46 mW against
sign-off's 32.48 mW, and ``scripts/power_split.tcl``, scaled as in run
power-baseline). Every SRAM figure is an estimate on the kit's abstract SRAM
view. The grade's column is build 2's layout, whose pins moved, so it shows
the grade's power but is not the grade's release.

=================================  ========  ========  ========  ============
figure (mW)                        1.0 GHz   1.0 GHz   grade     grade 1.2,
                                   1.1       1.2       1.1       build 2
=================================  ========  ========  ========  ============
total                              41.62     32.48     45.15     34.98
payload window                     48.40     37.48     52.93     40.76
SRAMs, kit's view                  11.28     2.25      12.35     2.42
SRAMs, limits' fixed power         12.00     12.00     12.00     12.00
combinational logic                11.11     11.06     12.95     12.77
registers                          3.76      3.76      4.12      4.11
clock network                      3.47      3.41      3.73      3.68
standard cells together            18.34     18.23     20.80     20.56
internal                           21.23     12.16     23.83     13.75
switching                          7.78      7.73      8.66      8.63
leakage at TT                      0.604     0.585     0.656     0.609
leakage at FF                      0.566     0.553     0.600     0.569
=================================  ========  ========  ========  ============

The 1.0 GHz block draws 22.0% less than release 1.1, against the aim of 20%
(33.30 mW), and its payload window 22.6% less. The grade's build 2 drew 22.5%
less (aim 36.12 mW).

What each source gave
---------------------

The SRAM clock gates gave what the plan costed. The macros' clock energy fell
from 10.76 to 1.73 mW at 1.0 GHz (11.82 to 1.91 mW in the grade's build 2),
and in the payload window, where no SRAM is enabled, the macros draw only
their leakage. The gates' enables keep +241.9 ps of setup at SS on the routed
1.0 GHz layout (+208.8 ps in the grade's build 2), against the planned 270
and 179 ps on placement parasitics. The SRAM clock pins now trail their
gates, and the SRAM inputs took more hold buffers: 5,274 in all at 1.0 GHz,
against 4,589 in release 1.1 and the planned 5,120 (5,039 in the grade's
build 2, against 4,576 and 5,110). The 1.0 GHz block's count is 154 over the
plan. Its clock tree stage inserted 2,197 hold buffers against the trial's
2,111, with the pins back in release 1.1's places and no mirroring.

Threshold recovery returned 2,307 of the 1.0 GHz block's 2,576 SLVT cells,
leaving its 391 clock tree cells alone (3,934 of 6,427 in the grade's build
2). The worst setup at SS is +20.2 ps, at the route stage's 20 ps margin, and
hold at FF is +9.8 ps. The SLVT share is 0.5%, as planned (4.1% in the grade's
build 2, against the planned 4.3%). The grade's build 2 returned fewer cells
than on release 1.1's database (5,165 of 7,746), because its route left fewer
paths with room over the margin, so its leakage at TT was 0.609 mW against
the planned 0.600 mW.

The standard cells of the 1.0 GHz block draw 18.23 mW against the planned
18.40 mW.

The 1.0 GHz block against release 1.1
-------------------------------------

Release 1.1's figures are from its own record. The own clock report gives
the insertion and the spread over every flop, gate and SRAM clock pin at SS,
and sign-off the register skew.

========================  ===========  ===========
figure                    release 1.1  release 1.2
========================  ===========  ===========
setup, func, SS           +27.2 ps     +20.2 ps
setup, func, TT           +199.4 ps    +192.8 ps
setup, func, FF           +257.4 ps    +251.7 ps
hold, SS                  +12.8 ps     +17.0 ps
hold, TT                  +12.5 ps     +14.2 ps
hold, FF                  +8.2 ps      +9.8 ps
setup, shift, SS          +568.5 ps    +609.0 ps
cells at sign-off         58,162       58,885
cell area                 7,577.4 um2  7,628.1 um2
hold buffers              4,589        5,274
SLVT share                4.6%         0.5%
utilization, floorplan    52.76%       52.77%
insertion at SS           268.7 ps     269.9 ps
own skew at SS            72.6 ps      75.9 ps
register skew, sign-off   53.2 ps      55.4 ps
clock pin slew at TT      52.9 ps      42.0 ps
gated flops               89.4%        89.4%
IR drop, worst rail       1.12%        0.69%
wire length               255,924 um   256,968 um
SRAM paths at SS          +275.7 ps    +267.3 ps
``sym_ready`` at SS       +84.4 ps     +82.4 ps
LVS                       clean        clean
========================  ===========  ===========

The outline, pins, pin order and macro placement are release 1.1's
(``views-compare``), and the function is: the locked bench passed on RTL and
on the final netlist, and sign-off's equivalence passed. The views read back
by ``make views-check`` give the top +91.1 ps of setup at SS (``sym_ready``)
and +10.2 ps of hold at FF (``scan_in[14]``).

Cells that repair left
----------------------

``scripts/grade_cells.tcl`` on the 1.0 GHz release layout lists 253 SLVT
cells, 2,540 LVT and 16 SLVT repair buffers and 5,274 hold buffers, and every
SLVT cell left sits on a path with less than 50 ps at SS. In release 1.1's
grade, on its exploratory layout, 4,697 of 7,071 SLVT cells sat on paths with
more.

DRC
---

Sign-off's own draw judged 40 of the 1.0 GHz layout's 198 windows with no
judged marker, in the ``--record`` run and again in the ``--release`` run.
Seeded draws (``signoff run signoff/brx.toml -D flow=build/flow --only drc
--seed K --out build/signoff/drc_seedK -j 2``, two at a time beside the
other runs) were started with the 13 seeds that covered every drawable
window of release 1.0.1. Six of them ended before this record, seeds 41,
17, 53, 34, 38 and 8, each with no judged marker, and with sign-off's own
draw they judged 137 of the 198 windows. The other seven were stopped, so 16
of the 153 drawable windows went unjudged on this layout, and no seeded draw
ran on a signed-off grade layout of release 1.2. ``scripts/drc_windows.py`` lists the
windows of each draw, their union and the windows never judged
(``runs/excerpts/release_1_2_drc_windows.txt``). The 45 windows over the SRAMs
are never drawn, since the SRAMs have no layout.

What was not run
----------------

- The grade's release 1.2: its ECO stage, sign-off, ``--release`` run, views
  and ``views-compare``, which wait for a way through its ECO route.
- ``make backend-check-broken`` and ``make views-compare-broken`` on the
  release layouts. They ran on build 2's layouts, where every check failed on
  its bad input, the scan description writer's guard among them.
- Seven of the 13 seeded DRC draws on the 1.0 GHz layout, and every draw on
  the grade's (above).
- The per-class power split of run power-baseline (by unit and repair
  class) on the new layouts.
- The build was not repeated on this commit, so the detailed router's
  differences between builds (run repeat-1000) are not measured here.
- Hold buffers were not fixed at their cause beyond the SRAM gates' share
  (plan, "Hold buffers at their cause").
