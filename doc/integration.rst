Integration notes
=================

``brx`` is one flat ASAP7 block, top module ``brx_engine``, that you place in
a top as a hard macro. It runs its core on ``core_clk`` and its
configuration ring on ``ring_clk`` at 250 MHz, asynchronous to each other.
It comes in two speed grades, built from the same sources: ``brx`` with
``core_clk`` at 1.0 GHz and ``brx_1100`` at 1.1 GHz (909 ps). The grades have
the same outline, pins and pin order, so you can place either in the same
spot of the same floorplan. Every figure below names the run that made it,
and ``runs/`` holds the record of that run. ``make views`` writes the hand-off
views of the 1.0 GHz block from its signed-off layout into
``build/flow/views``, ``make grade-1100 TARGET=views`` those of the grade into
``build/flow_1100/views``, and ``make views-check`` reads them back under a
one-instance top.

Choosing a grade
----------------

The grade changes the netlist, the layout and the timing inside the block,
not its footprint. Take the whole view set of the grade that you place: its
GDS, LEF, Liberty models, netlist, SPEF, integration SDC and scan chain order
all differ from the 1.0 GHz block's, because SLVT swaps and timing repair
changed cells and chains. With the grade, the top's whole ``core_clk``
domain moves to 909 ps, the burst store and the demapper included, since the
ports are registered on ``core_clk`` at both ends. The port budgets stay in
nanoseconds (0.45 ns for ``burst_*``, 0.50 ns for ``sym_*`` and the test
ports, 1.6 ns for ``ring_*``), so the neighbours' paths keep the same time
while the period shrinks. ``make views-compare`` found the grade's outline,
every pin's name, direction, layer and shape, and the pin order equal to the
1.0 GHz block's in release 1.1, and equal to the views rebuilt from release
1.0.1's commit too. Both grades of release 1.2 have views equal to release
1.1's in the same way, and their pins are placed from a table frozen from
them. Releases 1.2.1 to 1.2.4 place them from the same table, and release
1.2.4's views of each grade are equal to the other grade's.

Views
-----

==========================  ====================================================
file                        contents
==========================  ====================================================
``brx_engine.gds``          layout, cells and SRAMs merged
``brx_engine.lef``          abstract, with pins and blockages up to M7
``brx_engine_pins.txt``     pin order by edge, with layer and centre
``brx_engine_scan.txt``     scan chains in shift order, flop by flop
``brx_engine_slow.lib``     timing model at SS
``brx_engine_typical.lib``  timing model at TT
``brx_engine_fast.lib``     timing model at FF
``brx_engine.v``            netlist of the signed-off layout
``brx_engine.spef``         parasitics of the signed-off layout
``brx_engine.sdc``          integration SDC, with the port budgets as numbers
``brx_engine_model.sdc``    the SDC that the timing models were written from
``README.txt``              what each file is and where it is an estimate
==========================  ====================================================

Each timing model was written by ``write_timing_model`` in an OpenROAD
session of its own, with only that corner's libraries loaded. With several
corners in one session the fast model takes the slow clock-to-output, which
would hide hold misses at the top. The models were written from the
functional SDC without its ``set_driving_cell``, since the tool would
otherwise count the clock port's driver into every arc. The SPEF comes from
the flow's one extraction rule set and is the same for every corner. The
SRAMs have a typical view only, so each model reads it at every corner with a
10% derate on the SRAM cells, and paths through an SRAM arc at SS and FF are
estimates.

Outline and pins
----------------

=========================  ==============================================
quantity                   value
=========================  ==============================================
die                        172.368 x 108.540 um, 18,708.8 um2
core                       170.208 x 106.380 um at (1.080, 1.080)
routing layers             M1 to M7, signals on M2 to M7
power pins                 M7 straps, ``VDD`` and ``VSS``
=========================  ==============================================

Pins sit on all four edges, grouped by interface. ``brx_engine_pins.txt``
lists each pin in order along its edge, west and east from south to north,
north and south from west to east.

=====  ==============================================  ========  =====
edge   interface                                       layer     pins
=====  ==============================================  ========  =====
west   burst input (``burst_*``), above the FFT RAMs   M4        58
east   symbol output (``sym_*``), above the context    M4        42
       RAMs
north  configuration ring (``ring_*``), east half      M5        24
south  ``core_clk``, ``core_rst_n``, ``scan_*``        M5        35
=====  ==============================================  ========  =====

Place the block so that the burst store feeds its west edge, the demapper
takes its east edge and the ring passes along its north edge. Route over the
block on M8 and M9 only.

Port budgets
------------

Each budget is the share of the clock period that the top may use outside
the block, from the mean arrival of the clock at the block's port registers.
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF
in the block's constraints.

============  ========  =========  ===========
ports         input     output     clock
============  ========  =========  ===========
``burst_*``   0.45 ns   0.45 ns    ``core_clk``
``sym_*``     0.50 ns   0.50 ns    ``core_clk``
``ring_*``    1.6 ns    1.6 ns     ``ring_clk``
others        0.50 ns   0.50 ns    ``core_clk``
============  ========  =========  ===========

In scan shift both clocks run at 100 MHz and every port has 3.0 ns.
``brx_engine.sdc`` names register clock pins inside the block as the
reference of each budget. A top that reads the timing models cannot see
those pins, so add the block's clock insertion (the models'
``min_clock_tree_path`` and ``max_clock_tree_path``) to each budget, as
``scripts/read_views.tcl`` does.

``make views-check`` read the views back under a one-instance
top (``scripts/read_views.tcl``), one corner a session, both grades' of
release 1.2.4, with the budgets moved by the models' insertion (at FF, 110.8
to 155.7 ps for the 1.0 GHz block and 110.5 to 149.2 ps for the grade, from
the earliest port register to the latest). It checks that the grade's
integration SDC clocks ``core_clk`` at 909 ps.

=======  =======  ==============  =================  =================  ========================  ================
grade    corner   ``sym_valid``   ``burst_valid``    ``burst_valid``    worst setup at top        worst hold
                  clock to out    setup              hold                                         at top
=======  =======  ==============  =================  =================  ========================  ================
1.0 GHz  SS       428.4 ps        -90.3 ps           122.4 ps           131.4 ps, ``scan_out``    12.2 ps
1.0 GHz  TT       312.5 ps        -79.2 ps           106.0 ps           220.1 ps, ``scan_out``    8.3 ps
1.0 GHz  FF       245.5 ps        -71.7 ps           94.9 ps            269.0 ps, ``scan_out``    3.6 ps
1.1 GHz  SS       381.5 ps        -64.9 ps           97.2 ps            53.8 ps, ``scan_out``     23.8 ps
1.1 GHz  TT       284.4 ps        -62.1 ps           88.6 ps            146.8 ps, ``scan_out``    22.7 ps
1.1 GHz  FF       228.9 ps        -58.8 ps           82.2 ps            197.4 ps, ``scan_out``    16.7 ps
=======  =======  ==============  =================  =================  ========================  ================

The worst hold at the top ends at ``scan_in[14]`` at SS and TT and at
``scan_in[0]`` at FF in the 1.0 GHz block, and at ``scan_in[6]`` and
``scan_in[0]`` in the grade. The worst setup at the top ends at
``scan_out[11]`` in both grades. The 1.0 GHz block's scan inputs keep
3.6 ps of hold at FF at the top, with the integration SDC's minimum input
delay of 0.

A negative setup means that the data may arrive after the clock edge at the
block's pin. The figures at SS and FF for paths through an SRAM are
estimates.

Clocks
------

``core_clk`` enters on the south edge and drives a buffered tree on M4 to
M7, with every clock gate next to its flops. From release 1.2 each SRAM's
clock pin sits behind a clock gate of its own, enabled by the SRAM's own
enable and by ``scan_en``, so an idle SRAM sees no clock edge. In function
the two context RAMs are clocked only when a context is read or written, and
the FFT RAMs only during the tone search. Sign-off read these arrivals and
skews, and the project's clock report the spread of the arrival at SS over
every flop, clock gate and SRAM clock pin, on both grades of release 1.2.4:

=======================================  ===================  ===================
figure                                   1.0 GHz, 1.2.4       1.1 GHz grade, 1.2.4
=======================================  ===================  ===================
mean arrival at port registers, SS       224.9 ps             213.5 ps
mean arrival at port registers, TT       173.2 ps             164.9 ps
mean arrival at port registers, FF       144.7 ps             137.9 ps
register skew at SS                      42.5 ps              41.1 ps
skew among the port registers            22.0 ps              16.4 ps
arrival spread at SS                     199.3 to 262.7 ps    190.2 to 250.6 ps
=======================================  ===================  ===================

Balance the top's tree to the insertion of the grade that you place, and
leave its spread in your skew budget.

``ring_clk`` is asynchronous to ``core_clk``. The block carries its own
crossing: a four-phase request and acknowledge with ``taken``, each through a
two-flop synchronizer, bounded to one ``core_clk`` cycle of the grade (1,000
or 909 ps) by ``set_max_delay``. You need no constraint between the two clocks at the top
beyond treating them as asynchronous.

Resets
------

Both resets are active low and synchronous to their own clock. Each is
registered at the port and acts three cycles later, at both its edges.

==================  ==========  =================================================
reset               minimum     clears
==================  ==========  =================================================
``core_rst_n``      16 cycles   burst control, tags, FIFO, skid buffer, valid
                                bits, active configuration, core handshake
``ring_rst_n``      8 cycles    ring node, configuration registers, pending
                                invalidates, write queue, ring handshake
both                16 and 8    everything above, in any order
==================  ==========  =================================================

Either reset may be asserted alone at any time. A core reset loses the burst
in flight and leaves every context invalid, and the configuration is the
reset default until the next burst's snapshot. A ring reset sets the
configuration registers to their defaults, and the burst in flight keeps the
configuration it has. ``burst_ready`` and ``sym_valid`` fall after the third
edge that samples ``core_rst_n`` low, so that no beat or symbol is taken while
the core reset acts, and the first beat can be taken at the fifth edge after
``core_rst_n`` rises.

Scan
----

The block has 16 scan chains of scan flops (``SDFH``), stitched by placement.
Chains 0 to 14 hold the ``core_clk`` flops, 257 or 258 each, and chain 15
holds the 363 ``ring_clk`` flops (both grades). ``scan_in[15]`` and ``scan_out[15]`` count
from ``ring_clk``. Shift runs at 100 MHz on both clocks with ``scan_en`` high.
In function ``scan_en`` must be held low, and the block is timed with it at 0.
Every clock gate takes ``scan_en`` on its test enable, so shift clocks every
flop. After shift, assert both resets before function.

Power
-----

The block's supply pins are its M7 straps (0.544 um wide every 10.8 um),
``VDD`` and ``VSS``. M8 and M9 belong to the top: drop your straps onto the
M7 pins over the whole block. The grid has M1 and M2 rails on every row and
M5 and M6 straps, and every SRAM's supply pins are joined by M5 straps over
the macro. The four SRAMs draw from the same ``VDD`` and ``VSS`` and are
counted in the block's power and drop. For the 1.0 GHz block of release
1.2.4, sign-off read a static drop of 0.69% on ``VDD`` and 0.66% on ``VSS``,
with the M7 straps fed at 80 points, and 32.2 mW at TT on the workload run,
14.3 mW of it in the SRAMs, of which 12 mW is the limits' fixed SRAM power
(release 1.1: 41.6 mW). The grade draws 34.8 mW, 14.4 mW of it in the SRAMs
(release 1.1: 45.1 mW), with a drop of 0.71% and 0.68%. The workload is
mostly acquisition and training with short payloads. A window of payload
alone draws 37.2 mW at 1.0 GHz and 40.4 mW in the grade, and no
SRAM is clocked in it. Leave the rest of the 3% drop budget to the levels
above.

Hold margin for flat timing
---------------------------

Sign-off read the worst hold slack as +10.6 ps at SS, +9.7 ps at TT and
+8.0 ps at FF for the 1.0 GHz block of release 1.2.4, on a scan input's
path, and +19.2, +17.0 and +6.8 ps for the grade. The ECO stage takes out a hold buffer only where
every path through it keeps 15 ps of hold at SS and FF on the flow's
extraction, to leave room for this. Both hold the SRAM inputs 10 ps beyond the SRAM's own hold,
because the SRAMs have a typical view only. Flat timing of a top with the block's netlist and SPEF has read hold
inside a block a few picoseconds worse than the block timed alone, so keep
the block's own hold margin in mind when you time the top flat.

What is estimated
-----------------

- Paths through an SRAM at SS and FF rest on the SRAMs' typical view with a
  10% derate.
- The SRAMs' power rests on the kit's abstract view, which charges every
  clock edge whatever the enable is, and on the limits' fixed 12 mW. The
  SRAM clock gates' saving (about 9 mW) rests on that view.
- The SPEF is one extraction for every corner.
- The static IR drop is the block's own, with its M7 straps fed at the
  pitch the sign-off configuration gives, and not a top's bumps.

DRC coverage
------------

Sign-off's DRC judges a draw of 40 of the die's 198 windows of 10 um. On the
release 1.2.4 layouts, sign-off's draws and 13 seeded draws judged 151 of the
153 windows that sign-off draws on the 1.0 GHz block and 149 on the grade,
with no judged marker. On the release 1.0.1
layout, the release run's draw and 13 seeded draws judged every
window that sign-off draws, 153 in all, with no judged marker. The 45
windows over the four SRAMs are never drawn, since the SRAMs have no layout.
Release 1.0 had one V1.S.2 marker at a clock gate, which release 1.0.1 has
mended in the flow (the router now keeps 23 nm between V1 corners). Run the
kit's deck over the whole block in your top all the same.
