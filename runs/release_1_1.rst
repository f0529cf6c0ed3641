Run release-1.1: both grades from a clean clone
===============================================

Release 1.1 is commit 41e02c9. On a clean clone of it, ``make -j2 signoff
THREADS=4`` rebuilt both grades side by side (4 threads for placement, 8 for
the 1.0 GHz block's back end and 7 for the grade's) and ran the whole
sign-off of each with ``--record``, then ``make backend-check`` of each.
``signoff run ... --release`` then ran on both layouts, ``make views`` and
``make views-check`` on both, ``make views-compare`` against the 1.0 GHz
views and against release 1.0.1's, ``make views-compare-broken``, and
``make backend-check-broken`` on both. The lines of each run are in
``runs/excerpts/release_1_1_signoff.txt``.

=========================================  ========================  ========================
step                                       ``brx``, 1.0 GHz          ``brx_1100``, 909 ps
=========================================  ========================  ========================
``make signoff``, sign-off with --record   SIGNOFF PASS, 27 checks   SIGNOFF PASS, 27 checks
``make backend-check``                     every own check passes    every own check passes
``signoff run ... --release``              SIGNOFF PASS, 29 checks   SIGNOFF PASS, 29 checks
``make backend-check-broken``              every check fails on its  every check fails on its
                                           damaged input             damaged input
=========================================  ========================  ========================

The clone had no lock folder beside it during ``make signoff``, so its lock
check was not applicable there. The lock was linked in before the
``--release`` runs, which compared it (``lock`` passed in both) and held the
figures to the recorded ``runs/signoff.csv`` (``record`` passed in both). The
flows took 112 minutes side by side, sign-off and the own checks included.

Both grades against release 1.0.1
---------------------------------

The 1.0 GHz block takes the grade's RTL (the output stage), so it was signed
off again. Release 1.0.1's figures are from its own record.

=====================  ======================  ======================  ======================
figure                 release 1.0.1, 1.0 GHz  1.0 GHz at 41e02c9      grade at 41e02c9
=====================  ======================  ======================  ======================
period                 1,000 ps                1,000 ps                909 ps
setup, func, SS        +9.5 ps                 +27.2 ps                +18.3 ps
setup, func, TT        +168.9 ps               +199.4 ps               +145.4 ps
setup, func, FF        +210.7 ps               +257.4 ps               +189.0 ps
hold, SS               +17.5 ps                +12.8 ps                +24.5 ps
hold, TT               +14.3 ps                +12.5 ps                +13.9 ps
hold, FF               +6.6 ps                 +8.2 ps                 +9.9 ps
setup, shift, SS       +675.4 ps               +568.5 ps               +697.9 ps
cells after placement  52,733 + 1,979 taps     53,013 + 1,979 taps     54,749 + 1,979 taps
cells at sign-off      57,892                  58,162                  60,116
cell area              7,547.8 um2             7,577.4 um2             7,748.2 um2
utilization            52.48%                  52.76%                  52.78%
SLVT                   5.0%                    4.6%                    12.9%
insertion, SS          253.8 ps                268.7 ps                253.3 ps
own skew, SS           60.1 ps                 72.6 ps                 76.4 ps
sign-off skew          37.3 ps                 53.2 ps                 54.0 ps
gated flops            89.4% of 4,222          89.4% of 4,222          89.4% of 4,222
IR drop, VDD and VSS   1.12%, 1.04%            1.12%, 1.04%            1.19%, 1.10%
power, TT workload     41.7 mW                 41.6 mW                 45.1 mW
leakage, TT            0.61 mW                 0.60 mW                 0.66 mW
wire                   256,390 um              255,924 um              257,262 um
DRC windows judged     153 (14 draws), 0       40 (one draw), 0        40 (one draw), 0
                       markers                 markers                 markers
LVS                    clean                   clean                   clean
=====================  ======================  ======================  ======================

Setup and hold are sign-off's, at SS, TT and FF. Cells are the placed
standard cells and taps after placement, then sign-off's count of placed
cells. The skew is the project's own clock report over every flop, gate and
SRAM clock pin at SS. DRC counts the windows of 10 um that were judged and
the markers in them. The SRAM paths of both layouts rest on the typical view
with its derate, so their figures at SS and FF are estimates.

What closed each class
----------------------

The grade closed at its first attempt. Release 1.0.1 timed at 909 ps missed
by up to 81.5 ps (run grade-1100-baseline), and the flow, given the grade's
period and nothing else, repaired every class at SS with SLVT swaps, sizing
and buffers: 2,667 swaps, 302 upsized cells and 101 buffers in the route
stage's first round of repair, 1,630 swaps and 133 buffers in its second.
The multiplier classes (LMS update products, coefficient accumulators, tap
products, adder trees, derotation and FFT products) and the loop filter and
phase error closed this way, within the SLVT cap at 12.9% of cells. No
regional copy and no retiming register was needed, so the reserves of the
plan's budget were not taken.

``sym_ready`` closed by the output stage's redesign: every one of its 123
endpoints is now one 2:1 select behind the port's buffer tree, and its worst
path at SS went from -20.8 to +67.4 ps. The stall kept its one decode and
root buffer, and its worst path to a gate enable has +54.0 ps against the
725 ps budget. Every path through an SRAM keeps +165.3 or more ps at SS, more than
the 25 ps beyond the derate that the grade asks for.

The 1.0 GHz block with the new output stage had one slew miss at FF (a
45-load broadcast of the LMS step amount at 321.3 ps, run brx-1000-1). The
ECO stage now splits any signal net with a load slew over 300 ps, and in this
release it split that one net with 4 buffers on the 1.0 GHz layout and
routed it with 0 violations. The grade's layout had no net over 300 ps, and
its ECO stage changed nothing.

Cells that the grade adds
-------------------------

``scripts/grade_cells.tcl`` lists every SLVT cell and repair buffer of a
layout with the worst setup path through it and that path's endpoint. On the
layouts of runs grade-1100-1 and brx-1000-1, which the release rebuilt from
the same inputs:

===================  =========  ==========  ===========================
kind                 1.0 GHz    1.1 GHz     of the grade's, on a path
                                            with less than 50 ps at SS
===================  =========  ==========  ===========================
SLVT cells           2,545      7,071       2,374
repair buffers, LVT  2,403      3,825       523
repair buffers, SLVT 104        668         337
hold buffers         4,589      4,576       (hold, not setup)
===================  =========  ==========  ===========================

Against the 1.0 GHz block, the grade adds 4,526 SLVT cells and 1,986 repair
buffers, and each is listed with its path in the list that the script
writes. Of the grade's SLVT cells, 2,941 sit on
paths with 50 to 100 ps and 1,756 on paths with more. Repair swapped them on
paths that failed at one of its steps, and a later swap or buffer on the same
path left them with room. They cost leakage (0.66 mW at TT against
0.60 mW), and no step swaps them back.

Views
-----

The views of the release run had no scan description. Commit 15c977c adds
it (``brx_engine_scan.txt``, every chain flop by flop, traced on the final
database), and on the same clone, advanced to that commit with the layouts
untouched, ``make views`` wrote 16 chains of 4,222 flops for each grade and
``make views-check`` and ``make views-compare`` passed again with the same
figures. Both view sets were written and read back under a one-instance top at SS,
TT and FF (``make views-check``), the grade's with its SDC clocking
``core_clk`` at 909 ps. At SS the worst setup at the top is 98.8 ps
(``sym_ready``) for the 1.0 GHz block and 38.8 ps (``scan_out[13]``) for the
grade, and the worst hold at FF 11.9 and 10.1 ps. ``make views-compare``
compared the grade's LEF and pin order with the 1.0 GHz block's views and with
the views rebuilt from release 1.0.1's commit (bfb9106): outline, CLASS,
161 pins and 159 pin order rows, 0 differences in both. ``make
views-compare-broken`` moved ``ring_in_data[0]`` by 0.144 um and the
comparison failed on it, as it should::

    FAIL pin ring_in_data[0] shape only in the reference: M5 RECT 86.208 108.456 86.232 108.54
    FAIL pin ring_in_data[0] shape only in the grade: M5 RECT 86.352 108.456 86.376 108.54

DRC windows
-----------

Each layout's sign-off run judged the 40 windows of its default draw, with 0
judged markers (``scripts/drc_windows.py`` on both runs). The two draws
differ in one window and together judge 41 of the 198 windows.

What was not run
----------------

- The seeded DRC draws that release 1.0.1 used to judge every drawable window
  were not repeated for either layout. The 45 windows over the SRAMs are
  never drawn.
- The top was not built. The views were read back under a one-instance top
  only.
- The grade's cells list was made on the layouts of grade-1100-1 and
  brx-1000-1, not on the release's, because it takes about 20 minutes a
  layout. The release rebuilt the grade's layout from the same inputs at the
  same thread counts.
