Back end of the frozen RTL
==========================

Run final-1 took the frozen RTL (N = 2) through synthesis, placement, the
clock tree, global route, timing repair and detailed route, with 6 threads.
Synthesis now maps for 750 ps in ABC, and the FFT and loop filter paths start
from registers.

=========================  ===========  ==============  ===============
stage                      setup, SS    hold, FF        other
=========================  ===========  ==============  ===============
placement (ideal clocks)   +8.8 ps      -               TNS 0, 52,923 cells
clock tree, before repair  -39.1 ps     -39.1 ps        insertion 124 to 274 ps
clock tree, repaired       +3.2 ps      +7.1 ps
global route, estimated    -45.2 ps     -2.4 ps         no overflow
global route, repaired     -9.5 ps      +13.7 ps        28 endpoints failing
detailed route             -            -               0 violations
=========================  ===========  ==============  ===============

The global route used 18.8% of the routing resources on M2 to M7, with no
overflow on any layer. Detailed routing cleared its 6,303 first-pass
violations in 31 minutes.

The clock tree reached every register with 124 to 274 ps of insertion delay
at SS, estimated before routing. The spread of 151 ps misses the 80 ps skew
bound: the registers of the reset tree sit close to the root and the
equalizer's product registers far from it. Repair met setup and hold across
that spread, so the skew target, not timing, is what stays open.

The run did not end. The route script was edited while the run was reading
it, and Tcl stopped at line 69 after detailed routing, before the database was
written, so the routed design was lost:

::

    route: 0 violations after detailed routing
    Error: route.tcl, 69 invalid command name "ations"

Run final-2 routes again from the same clock tree database, from a copy of
the script kept beside the run, so that an edit of the flow can no longer
reach a running stage. Its script repairs with a setup margin of 10 ps and a
hold margin of 20 ps, and routes globally again from scratch after repair,
since an incremental route after repair had stopped with GRT-0228 on a trial.

========================  ===========  ==============
final-2                   setup, SS    hold, FF
========================  ===========  ==============
global route, repaired    -1.4 ps      +13.7 ps
========================  ===========  ==============

Two endpoints fail by at most 1.4 ps after repair, against 28 and 9.5 ps in
final-1. Detailed routing then ended with 0 violations, 260,673 um of wire
and 552,382 vias, in 49 minutes for the whole route stage on 9 threads. The
final stage filled every row site, kept the 1,979 taps and timed the routed
design with the flow's own extraction:

=====================  ===========  ===========
final-2, routed        SS           FF
=====================  ===========  ===========
setup                  +2.9 ps      +215.5 ps
hold                   +18.2 ps     +9.1 ps
=====================  ===========  ===========

The GDS was streamed with KLayout from the final DEF (125 cells, 15 of them
vias). No sign-off check has been run on the routed design or the GDS yet,
so these figures are the flow's, not sign-off's, and the SRAM timing rests on
their typical-only view.

Not run yet on this design: the final database, GDS, and every sign-off check
after placement.

A whole sign-off run on the final-2 layout later failed two checks,
``electrical`` (scan_en slew at clock gate SE pins, worst 367 ps against
320 ps at FF) and ``drc`` (one V1.S.2 marker), and passed every other. The
ECO stage that mends both, and the clean rebuild that was signed off, are in
`Final-3 <final_3.rst>`_.
