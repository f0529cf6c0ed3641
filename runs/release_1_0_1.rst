Release 1.0.1
=============

The release run is ``make signoff THREADS=8`` on a clean clone of commit
bfb9106, with the default thread counts (4 to placement, 8 for the back end
and for sign-off), followed in the same clone by ``signoff run
signoff/brx.toml -D flow=build/flow --release``, ``make views`` and ``make
views-check``. The clone sat beside the locked limits, so both sign-off runs
compared the lock. ``make signoff`` took 80 minutes and ended with exit 0.

Against release 1.0, the floorplan stage gives the router the kit's V1
corner rule, the ECO stage names no cell to move, and the ring case writes
each part of each tap alone. The RTL and the netlist are release 1.0's.

The block is signed off by the project's rule. ``make signoff`` ended in
``SIGNOFF PASS`` and every own check passed.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 150 s
    PASS  bench        16 of 16 items passed, 198 s
    PASS  lvs          7 of 7 items passed, 241 s
    PASS  clocks       16 of 16 items passed, 335 s
    PASS  routing      6 of 6 items passed, 623 s
    PASS  ir           2 of 2 items passed, 724 s
    PASS  drc          3 of 3 items passed, 794 s
            note: the deck ran on 40 of the die's 198 windows; --seed draws others
            note: 14171 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 881 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS brx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/excerpts/release_1_0_1_signoff.txt`` holds every check's line and
note, and the own checks' verdicts. ``runs/signoff.csv`` holds the figures
that this run recorded.

The release run, with the release bars applied, ended the same way in 11
minutes, and its ``record`` check compared the figures with the ones that
``make signoff`` had just recorded:

::

    PASS  drc          3 of 3 items passed, 588 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/excerpts/release_1_0_1_release.txt`` holds its lines.

The V1.S.2 markers
------------------

The deck's rule V1.S.2 asks 23 nm between the corners of two V1 cuts that
both have a 5 nm M2 end-cap, where the cuts do not overlap in x or y. The
technology LEF that the router reads gives V1 a single spacing of 18 nm, edge
to edge, so the router accepts a cut 18 to 23 nm from another one corner to
corner.

Both known markers sit at a clock gate (``ICGx8DC_ASAP7_75t_L``), and both
are the router's pin-access cut on the M1 stub of the gate's CLK pin beside
the pin's own V1. The CLK pin has an M2 bar across the cell with six V1 cuts
to its M1 shapes, and at each end an M1 stub (x 0.248 to 0.317 um at the west
end and 2.281 to 2.350 um at the east end, y 0.171 to 0.189 um) next to the
end cut (y 0.144 to 0.162 um). Pin access dropped a V1 onto the stub from
the M2 track above, at y 0.180 to 0.198 um:

===========  ====================================  =================  ==============  ==============
layout       clock gate                            router cut, x um   pin cut, x um   corner gap
===========  ====================================  =================  ==============  ==============
final-3      ``u_lms_update.g_tap[5].u_tap_gate``  0.270 to 0.288     0.248 to 0.266  4 by 18 nm,
                                                                                      18.4 nm
release 1.0  ``u_output.u_gate_skid``              2.304 to 2.322     2.332 to 2.350  10 by 18 nm,
                                                                                      20.6 nm
===========  ====================================  =================  ==============  ==============

The x figures are in the cell's frame. The places were read from each
layout's DEF, after the flow deck's V1 rules had been run over the whole
die as a diagnosis outside sign-off. That was done on final-3's layout
before its ECO, and on release 1.0's final stage rebuilt from a clean clone
of ace0389 with the release's thread counts, which gave the release's
marker at (163.36, 57.95) again. Neither layout has another V1.S.2 marker.

The cause is therefore the rule that the router is given, not the placement
or the via's shape. The floorplan stage now reads a run-time copy of the
technology LEF whose V1 layer adds a LEF58 cut class and spacing table: 23 nm
between cuts without parallel run, 18 nm with it. The table goes into the
database, so that pin access, detailed routing and the ECO's incremental
route all keep the corner spacing, and no move that names a place is left
in the ECO stage. On release 1.0's rebuilt global route, a trial detailed
route with the rule ended with 0 violations in 31 minutes on 7 threads,
against 23 minutes without it on 8, and the V1 rules over the whole die
found no V1.S.2 marker. Placement and global route do not change with the
rule: the release 1.0.1 run's timing at global route equals that of the
rebuilt release 1.0 to the tenth of a ps (-58.9 ps before repair, +12.9 ps
after the second round). Its detailed route took 22 minutes on 8 threads
(7,266 violations after the first pass, 0 after the fifth), and the V1 rules
over its whole die, again outside sign-off, find no V1.S.2 marker. The
floorplan stage stops unless the technology file has exactly one end of
its V1 layer to add the rule to, and it was seen to stop on a copy whose
V1 layer was renamed.

DRC windows
-----------

Sign-off's drc check judges a draw of 40 of the die's 198 windows of 10 um,
and ``--seed`` draws others. To judge every window in few draws, the seeds
were chosen from the windows that they draw. The default draw and seeds 1 to
60 were each started with ``signoff run --only drc`` on a copy of release
1.0's layout with its gate moved, and stopped once they had written their
window clips, before the deck ran. Those 61 draws chose only among 153
windows: none chose one of the 45 windows over the four SRAMs, which have no
layout. A draw does not depend on the layout: the release run's own draw and
every seeded draw below chose exactly the windows that the same seed chose
there. Twelve seeds and the default draw cover the 153 windows, and seed 5,
which found release 1.0's marker, was added.

Each seeded draw ran on the release 1.0.1 layout in the release clone as
``signoff run signoff/brx.toml -D flow=build/flow --only drc --seed K --out
build/signoff/drc_seedK -j 2``, three at a time beside the sign-off and
release runs.
``scripts/drc_windows.py`` places each clip in the grid of windows (column
and row from the die's lower left, 18 by 11) by the centre of its V1 shapes,
and prints each draw's windows, their union and the windows that no draw
judged (``runs/excerpts/release_1_0_1_drc_windows.txt``). The script stops
on a draw without clips, as it did on a copy of one draw with its clips
removed.

============  ====  ==============  ===========  ==============  =======
draw          drc   judged markers  new windows  windows so far  seconds
============  ====  ==============  ===========  ==============  =======
sign-off run  PASS  0               40           40              794
seed 41       PASS  0               35           75              957
seed 17       PASS  0               23           98              982
seed 53       PASS  0               16           114             982
seed 34       PASS  0               10           124             739
seed 38       PASS  0               7            131             754
seed 8        PASS  0               5            136             731
seed 49       PASS  0               4            140             684
seed 11       PASS  0               4            144             690
seed 43       PASS  0               3            147             692
seed 59       PASS  0               2            149             677
seed 48       PASS  0               2            151             636
seed 4        PASS  0               2            153             650
seed 5        PASS  0               0            153             668
============  ====  ==============  ===========  ==============  =======

The draws judged 153 of the 198 windows, every window that sign-off draws,
with no judged marker in any draw. Seed 5 drew release 1.0's marker window
(column 17, row 5) and passed. The 45 windows never judged are columns 0
and 1, 9 to 11 and 14 to 17 of rows 0 to 4, the four SRAMs and their halos.
The seeded draws took 11 to 16 minutes each on 2 threads.

Before and after
----------------

Release 1.0's figures are from its record, and release 1.0.1's from this
run.

=================================  ========================  ========================
figure                             release 1.0               release 1.0.1
=================================  ========================  ========================
setup, func, SS / TT / FF          +9.5 / +168.2 / +210.7    +9.5 / +168.9 / +210.7
                                   ps                        ps
setup, shift, SS / TT / FF         +674.4 / +757.9 / +800.9  +675.4 / +758.9 / +802.6
                                   ps                        ps
hold, func and shift, SS / TT /    +18.0 / +13.9 / +6.7 ps   +17.5 / +14.3 / +6.6 ps
FF
cells after placement              52,733 and 1,979 taps     52,733 and 1,979 taps
cells at sign-off                  57,892                    57,892
cell area at sign-off              7,547.8 um2               7,547.8 um2
utilization                        52.48%, 52.6% after       52.48%, 52.6% after
                                   repair                    repair
gated flops                        89.4% of 4,222            89.4% of 4,222
SLVT share                         5.0%                      5.0%
insertion at SS, latest pin        253.7 ps                  253.8 ps
own skew over flops, gates, SRAMs  60.0 ps                   60.1 ps
sign-off skew / port skew          37.2 / 20.0 ps            37.3 / 20.0 ps
clock pin slew at TT               49.6 ps                   49.6 ps
IR drop, VDD / VSS                 1.12% / 1.04%             1.12% / 1.04%
wire                               256,373 um                256,390 um
power at TT                        41.7 mW                   41.7 mW
router violations                  0                         0
detailed route                     23 min                    22 min
DRC windows judged                 141 of 198 in 13 draws    153 of 198 in 14 draws,
                                                             every window drawn
DRC judged markers                 1 (V1.S.2, seeds 5 and    0 in every draw
                                   13)
=================================  ========================  ========================

The layout differs from release 1.0's only where the detailed router chose
other access points or wires near the V1 corners. That added 17 um of wire
and moved the worst slacks by 1.7 ps at most (shift setup at FF). The worst setup path at SS is the
same, from ``u_equalizer.g_line[7].g_polarization[0].entry_i[1]_reg`` to
``u_lms_update.g_tap[1].product_i[16]_reg/D``, and the worst hold at FF runs,
as before, from a context stage flop to the context RAM's write data.

The ring case
-------------

The ring case now writes each part of each of the 8 taps alone, in the
groups of bursts 1, 2, 3, 4, 5, 7 and 10, which load the initial taps. The
generator fails unless the output changes without each of the 16 writes and
when it also lands in the other part of its tap. It was seen to fail on a
copy with one write removed and one write set to the other part's value. In
this run the bench passed, coverage was 99.1% of lines and 98.8% of
branches, and 28 of 30 mutants and 17 of 20 control mutants were killed, the
same five surviving as in release 1.0 (10, 14, 96, 107 and 108).

Views
-----

``make views`` wrote the hand-off views from the ECO stage's layout, each
corner's Liberty model in a session of its own, and ``make views-check``
read them back under a one-instance top, with the budgets moved by the
models' insertion (159.7 to 213.0 ps at SS, 111.1 to 146.3 ps at FF). Both
ended with exit 0 (``runs/excerpts/release_1_0_1_views_check.txt``).

=======  ==============  =================  =================  =============  =============
corner   ``sym_valid``   ``burst_valid``    ``burst_valid``    worst setup    worst hold
         clock to out    setup              hold               slack at top   slack at top
=======  ==============  =================  =================  =============  =============
SS       371.8 ps        -43.1 ps           74.9 ps            91.1 ps        19.2 ps
TT       274.1 ps        -46.0 ps           72.8 ps            186.8 ps       15.6 ps
FF       218.2 ps        -46.1 ps           69.6 ps            224.2 ps       11.6 ps
=======  ==============  =================  =================  =============  =============

Release 1.0's views read 90.5, 186.6 and 224.1 ps of setup and 19.5, 15.6 and
11.6 ps of hold at the top. Paths through an SRAM at SS and FF rest on its
typical view, so those figures are estimates.

Not run or open
---------------

- The windows over the four SRAMs are never drawn, so the deck has judged
  no shape there. The SRAMs are black boxes checked as their LEF pins.
- The diagnosis of the V1.S.2 markers ran the flow deck's V1 rules over the
  whole die outside sign-off, on final-3's layout, on the rebuilt release
  1.0 layout and on this one. It is not a sign-off result.
- The trial detailed route with the rule started from release 1.0's global
  route written as a DEF, in a database read from the technology copy and
  the cell LEFs, not from the flow's own database.
