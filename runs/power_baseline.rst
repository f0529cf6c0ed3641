Run power-baseline: where release 1.1's power goes
==================================================

Before any change for power, release 1.1's databases were measured as they
are. They were rebuilt on a clean clone of commit 41e02c9 (``make -j2 signoff
THREADS=4``, run release-1.1), and only STA, power analysis and simulation ran
on them. Nothing was repaired or written back. Every power figure is at TT on
the sign-off workload (``+test=workload +case=workload``, 163,258 ns at
1.0 GHz), with the extracted TT parasitics of sign-off. Every SRAM figure is
an estimate, because it rests on the kit's abstract SRAM Liberty, which has a
typical view only, and on the limits' fixed 12 mW.

The scripts are ``scripts/workload_profile.py`` (the workload's mix and every
enable's share, from an RTL run of the bench with a bound probe),
``scripts/power_window.py`` and ``scripts/power_window.tcl`` (a gate-level
run of the final netlist with per-net activity, and power for the whole run
and for a window), ``scripts/power_split.py`` and ``scripts/power_split.tcl``
(sign-off's per-instance power sorted by group, unit, repair class and
threshold, and leakage at each corner), ``scripts/hold_buffers.tcl`` and
``scripts/vt_recovery_study.tcl``. The excerpt is
``runs/excerpts/power_baseline_split.txt``.

The workload
------------

The workload is 48 bursts, six ONUs of the workload case in eight passes. The
mix is counted on the state that the burst controller holds before each
``core_clk`` edge. Acquisition is the tone search and carrier preset
(COLLECT, FFT and LOAD).

=====================  ================  ================
phase                  1.0 GHz cycles    share
=====================  ================  ================
acquisition            58,512            35.8%
preamble training      92,160            56.5%
payload                11,680            7.2%
drain and save         432               0.3%
idle                   474               0.3%
all                    163,258           100%
=====================  ================  ================

The stall is set in 425 cycles (0.26%), all of them idle, before the first
burst and in the bench's tail. The bench holds ``sym_ready`` high and the input
FIFO never runs dry inside a burst, so no burst stalls. A burst takes 3,368 to
3,408 cycles from collect to save (median 3,393), with 220 to 260 payload
symbols (median 245) and 2,268 to 2,308 beats. The grade's run has the same
bursts and shares within 0.02%. The workload is therefore mostly training:
it measures a block that acquires and trains on every burst and delivers
short payloads, which is the heavy case for the datapath and the light case
for the output.

Power of the whole run and of a payload window
----------------------------------------------

The gate-level run of ``power_window.py`` reads sign-off's total to 0.03% on
both layouts (41.61 against 41.62 mW, 45.15 against 45.15 mW), with activity
on 99.2% of pins. The payload window is burst 0's 260 payload cycles, the
longest span, measured as the difference of two runs stopped at its ends. No
SRAM is enabled and no cycle stalls in it. The union of all 48 payload spans
was not measured.

===========================  ========  ==========  ========  ==========
group (mW)                   1.0 GHz   payload     grade     payload
===========================  ========  ==========  ========  ==========
registers                    3.76      5.01        4.12      5.48
combinational logic          11.11     16.38       12.95     19.07
clock network                3.47      3.74        3.73      4.02
SRAMs, kit's Liberty         11.28     11.28       12.35     12.35
SRAMs, limits' fixed power   12.00     12.00       12.00     12.00
total                        41.62     48.40       45.15     52.93
===========================  ========  ==========  ========  ==========

The payload window draws 16 to 17% more than the run's average, all of it in
the datapath's registers and logic, whose gates are open in every payload
cycle but in 64% of the run. The SRAM rows do not change although no SRAM is
enabled in the window, because the kit's view charges every clock edge.

Power by group
--------------

The per-instance sums of ``power/instances.tsv`` give sign-off's groups to
0.1 uW. The fixed SRAM power is 4 mW for each 64x256 and 2 mW for each 128x64,
added by sign-off and split no further.

==============================  ========  =========  =======  ======  ========  =========  =======  ======
group (mW)                      1.0 GHz   switching  leakage  total   grade     switching  leakage  total
                                internal                              internal
==============================  ========  =========  =======  ======  ========  =========  =======  ======
SRAMs, kit's Liberty            10.760    0.008      0.516    11.284  11.824    0.009      0.516    12.349
SRAMs, fixed                                                  12.000                                12.000
combinational logic             5.563     5.471      0.073    11.107  6.650     6.177      0.125    12.953
registers (4,222 scan flops)    3.253     0.496      0.012    3.761   3.575     0.531      0.012    4.118
clock tree buffers              1.003     1.110      0.001    2.114   1.102     1.182      0.001    2.284
clock gates                     0.655     0.697      0.003    1.355   0.683     0.759      0.002    1.444
total                           21.234    7.783      0.604    41.620  23.834    8.658      0.656    45.148
==============================  ========  =========  =======  ======  ========  =========  =======  ======

The table in the release's record of power agrees in every figure to two
decimals. The clock network (sign-off's ``clock_power_mw``) is the tree
buffers and the gates, with the switching of the leaf nets into the flop and
SRAM clock pins. The internal energy of those pins is booked on the flops and
on the SRAMs.

The SRAM figure is made as follows. The ``clk`` pin of both macros has one
internal power group with no ``when`` condition, 1.345 pJ on each edge, so a
macro takes 2 x 1.345 pJ x 1.0 GHz = 2.690 mW whether it is enabled or not
(2.956 mW at the grade's workload period of 0.91 ns). The data pins add
0.013 pJ a transition and each macro leaks 128.9 uW. The four macros take
10.76 mW (grade 11.82 mW) on their clock pins, and those pins hang on leaf
nets of the tree without a gate. ``ce_in`` is high in 33.93% and 30.11% of
cycles for the two FFT RAMs and in 0.06% for each context RAM, and in none of
the payload window's.

Power by unit
-------------

A cell takes the unit of its own name where it has one, else of its output
net, else of the named registers that it drives, nearest first. The last rule
places 89% of the cells but only 36% of the power, and is an estimate where
logic feeds two units. The SRAMs' fixed 12 mW is left out.

==================  ========  ========  ===========
unit (mW)           1.0 GHz   grade     SRAM share
==================  ========  ========  ===========
tone FFT            6.83      7.49      5.65, 6.18
context store       5.69      6.23      5.64, 6.17
LMS update          5.50      6.64
equalizer           4.94      5.45
derotator           2.28      2.51
clock tree          2.11      2.28
top level           0.72      0.79
slicer, NCO         0.94      1.06
carrier PLL         0.32      0.37
the rest            0.30      0.32
==================  ========  ========  ===========

Power by what repair added
--------------------------

Each final cell was matched by name to the synthesis netlist and to each
stage's database. Synthesis maps against the LVT and SLVT views, so
4,153 and 5,274 of its cells are SLVT, about 2,150 of them buffers that
placement removes.

===============================  =======  =====  =====  =====  =====  =====
class                            cells    area   power  cells  area   power
                                 1.0 GHz  um2    mW     grade  um2    mW
===============================  =======  =====  =====  =====  =====  =====
SLVT swaps, L to SL              491      56.4   0.158  3,772  460.1  1.147
resized cells                    123      11.6   0.055  387    42.0   0.154
placement buffers (``place*``)   2,176    186.5  1.401  3,896  335.4  2.132
other repair buffers and clones  121      14.9   0.054  383    38.8   0.152
port buffers                     156      11.4   0.037  156    11.4   0.039
hold buffers, clock tree stage   1,581    115.3  0.184  1,588  115.8  0.202
hold buffers, route stage        3,008    219.3  0.313  2,988  217.8  0.342
ECO split buffers                4        0.7    0.007  0      0      0
``scan_en`` tree                 200      68.3   0.002  204    69.8   0.002
clock tree buffers (BUFx24)      105      45.9   2.114  102    44.6   2.284
clock gates and their copies     293      205.1  1.355  281    196.7  1.444
===============================  =======  =====  =====  =====  =====  =====

The ECO stage added no hold buffer and swapped no threshold on either grade.

Leakage by threshold
--------------------

TT is sign-off's leakage on the workload. FF and SS come from sessions with
the kit's views at those corners and default activity, scaled by each
flavour's ratio to sign-off's TT. The kit characterizes FF at 0.77 V and 0 C
and SS at 0.63 V and 100 C, so FF leaks less than TT and SS leaks most. No
RVT cell is used.

=========  =========  ======  ========  ========  ========
grade      flavour    cells   TT mW     FF mW     SS mW
=========  =========  ======  ========  ========  ========
1.0 GHz    LVT        55,512  0.064     0.035     0.617
1.0 GHz    SLVT       2,650   0.025     0.016     0.147
1.0 GHz    SRAMs      4       0.516     0.516     0.516
grade      LVT        52,370  0.061     0.033     0.587
grade      SLVT       7,746   0.080     0.051     0.485
grade      SRAMs      4       0.516     0.516     0.516
=========  =========  ======  ========  ========  ========

In the grade, SLVT is 12.9% of the cells and 57% of the standard-cell
leakage at TT. The SRAMs' 0.516 mW is the same at every corner only because
the kit has no other SRAM view.

Hold buffers
------------

Hold repair names its buffers ``holdN``: 1,581 at the clock tree stage and
3,008 at the route stage for the 1.0 GHz block (grade 1,588 and 2,988), all
BUFx2, 334.5 um2 and 0.50 mW (grade 0.54 mW). Each buffer was traced forward
to the pins that it feeds, and in a scratch session every chain was removed
(the driver's net joined to its loads, the joined nets estimated from
placement, every other net on sign-off's extraction), so that each endpoint's
hold slack without its buffers could be read at each corner and mode. No hold
buffer feeds a clock gate's enable or an output port. A buffer that feeds
two classes counts in both.

=================  =======  =========  ========  ===========  ===========  ========
class              buffers  endpoints  with ps   without, FF  without, TT  failing
                                                                           at FF
=================  =======  =========  ========  ===========  ===========  ========
SRAM inputs        873      303        +8.6      -17.7        -1.3         121
scan inputs (SI)   3,672    2,781      +8.0      -28.7        -28.7        137
port register D    485      205        +17.4     -33.9        -36.9        57
other logic        814      1,012      +19.3     -3.9         -0.7         2
=================  =======  =========  ========  ===========  ===========  ========

These are the 1.0 GHz block's figures in ``func``; ``shift`` reads the same
for the scan, port and logic classes, and the SRAM inputs' worst is -7.7 ps
at FF there. At SS only the scan inputs (34) and the port registers (57)
would fail. The grade is alike: 712, 3,705, 492 and 711 buffers, with 74,
118, 57 and 14 endpoints failing at FF without them.

Only 1,171 of the 4,589 buffers (grade 934) sit in chains whose endpoints
would fail without them. 2,028 sit in chains that would keep 10 to 20 ps
and 1,276 in chains that would keep 0 to 10 ps: the route stage repairs
hold to 20 ps on global-route parasitics and the clock tree stage to 10 ps on
placement estimates, because extraction took up to 10 ps of hold at FF from
those estimates. The causes by class, at FF:

- SRAM inputs. Both macros' views have a flat 50 ps hold on every input,
  which the early derate does not scale, and the SDC gives their clock pins
  18 ps of hold uncertainty. Their clock pins sit on leaf nets about 23 ps
  ahead of the launching flops, but a context-store stage flop reaches
  ``wd_in`` in about 35 ps against a requirement of about 45 ps.
- Scan inputs, 80% of the buffers. 130 of the 137 failing inputs are fed
  from their chain neighbour's QN, a hop of about 10 ps with clock-to-QN
  against a hold time of about 6.5 ps and the 8 ps uncertainty. The worst
  twelve also have 10 to 30 ps of skew between the two flops' branches
  (``u_output.skid_second[33]_reg`` into ``u_slicer.tag6[5]_reg``, launched
  at 157.3 ps and captured at 173.7 ps, -28.7 ps).
- Port registers. Every failing D pin is a ``g_port`` slice fed from a
  ``burst_*`` input, whose minimum input delay of 0 counts from the mean
  clock arrival (127.0 ps at FF), while the port registers are clocked at
  about 157 ps, so the path must cover about 30 ps of skew.
- Other logic: inputs of gates behind a hold buffer, failing by at most
  3.9 ps without it, so these buffers answer the margins.

SLVT cells
----------

Each SLVT cell was swapped alone to its LVT twin and back in one session
(func, SS, the flow's libraries on sign-off's extraction), and the worst setup
slack through it read both ways.

==================  =======  ========  =======  ========
worst setup at SS   1.0 GHz  with LVT  grade    with LVT
                    as SLVT            as SLVT
==================  =======  ========  =======  ========
below 0             0        0         0        0
0 to 20 ps          0        4         42       143
20 to 50 ps         335      547       2,692    3,433
over 50 ps          2,315    2,099     5,012    4,170
==================  =======  ========  =======  ========

All but 4 (grade 143) keep the route stage's 20 ps margin when swapped
alone. Swapped together one at a time (``scripts/vt_recovery_study.tcl``),
from the most slack down and kept where the cell's worst path keeps 20 ps:

=======  ===============  ====================  ==============  ==============
grade    back to LVT      worst setup at SS     leakage saved   leakage saved
                                                at TT           at FF
=======  ===============  ====================  ==============  ==============
1.0 GHz  2,434 of 2,650   +27.2 to +20.0 ps     18.4 uW         12.1 uW
grade    5,725 of 7,746   +18.3 to +18.9 ps     46.8 uW         30.7 uW
=======  ===============  ====================  ==============  ==============

Hold at FF did not move. The grade's worst paths were already under 20 ps, so
their SLVT cells stay.

The clock tree
--------------

Every tree buffer is a BUFx24 and every gate an ICGx8DC, with no inverter on
either tree. The ``core_clk`` tree of the 1.0 GHz block has 81 buffers in six
levels (2, 3, 9, 61, 2 and 4) and 241 gates, most of them on level 5, over
3,829 flops. Thirty flops and the four SRAM clock pins sit on leaf nets
without a gate. Level 4 takes 1.56 mW and the gates 1.34 mW. The ``ring_clk``
tree has 24 buffers and 52 gates over 327 flops, with 36 flops on the tree,
and its gated clocks never toggle in the workload. The grade's trees are the
same within a few cells. In all, 4,156 of 4,222 flops are behind a gate, with
1 to 32 flops a gate (mean 14.2).

The share of workload cycles with each gate's enable high, by group:

======================================================  =====  =============  =======
gates                                                   count  share          payload
======================================================  =====  =============  =======
tags, delay line, copies, burst control, NCO frequency  16     99.75%         100%
input FIFO entries and port slices                      10     67.4 to 67.6%  100%
derotator, equalizer, slicer, LMS, NCO phase, PLL loop  55     63.6 to 63.7%  100%
slicer sequence                                         1      56.5%          2.1%
FFT reads, operands, products, twiddles, writes         11     31.5 to 32.1%  0%
FFT low halves, sums, spare                             5      15.8%          0%
output skid and offered symbol                          2      7.2%           97.5%
FFT control, NCO base, context store, active settings   23     0.04 to 0.25%  0%
``ring_clk`` configuration gates                        13     0.03 to 0.16%  0%
======================================================  =====  =============  =======

These are the 136 gates of the RTL, before the clock tree stage copies them.

What was not measured
---------------------

- Glitch power: the gate-level runs are zero-delay, as sign-off's are.
- The flops' own clock pin energy apart from the rest of their power, since
  sign-off gives one figure an instance.
- The power of the scan flop swap, since no unswapped flop is left to compare.
- The union of all payload spans, and a payload with back-pressure stalls.
- The unit split is an estimate for the 89% of cells placed by their loads.
