Release 1.0
===========

The release run is ``make signoff THREADS=8`` on a clean clone of commit
013ef2b, with the default thread counts (4 to placement, 8 for the back end
and for sign-off), followed by ``signoff run signoff/brx.toml -D
flow=build/flow --release`` in the same clone. The clone sat beside the
locked limits, so both runs compared the lock. ``make signoff`` took 83.5
minutes and ended with exit 0.

Against final-5, the clock tree stage now moves every clock pin that the
tree builder leaves on a trunk net to its nearest leaf, the four-state
simulation reads the RTL past its assertions and also runs on the final
netlist, and the ring case writes tap 3's real part alone. The netlist is
final-4's.

The block is signed off by the project's rule. ``make signoff`` ended in
``SIGNOFF PASS`` and every own check passed.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 120 s
    PASS  clocks       16 of 16 items passed, 389 s
    PASS  lvs          7 of 7 items passed, 194 s
    PASS  drc          3 of 3 items passed, 633 s
            note: the deck ran on 40 of the die's 198 windows; --seed draws others
            note: 14166 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 698 s
    PASS  mutants      2 of 2 items passed, 762 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS brx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/excerpts/release_1_0_signoff.txt`` holds every check's line and
note. ``runs/signoff.csv`` holds the figures that this run recorded.

The release run, with the release bars applied, ended the same way, and its
``record`` check compared the figures with the ones that ``make signoff``
had just recorded:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/excerpts/release_1_0_release.txt`` holds its lines.

=================================  =========================================
figure                             value
=================================  =========================================
setup, func, SS / TT / FF          +9.5 / +168.2 / +210.7 ps
hold, func, SS / TT / FF           +18.0 / +13.9 / +6.7 ps
setup, shift, SS / TT / FF         +674.4 / +757.9 / +800.9 ps
hold, shift                        the same as func
worst setup path at SS             ``u_equalizer.g_line[7].g_polarization[0].entry_i[1]_reg`` to
                                   ``u_lms_update.g_tap[1].product_i[16]_reg/D``
worst hold path at FF              ``u_context_store.g_stage[6].slice[18]_reg`` to the context
                                   RAM's ``wd_in[82]``
cells in synthesis                 52,799
placed cells                       57,892, taps and repair included
cell area                          7,547.8 um2
clock arrival at SS / TT / FF      215.8 / 166.2 / 138.6 ps
skew, port skew at SS              37.2 ps, 20.0 ps
clock slew at TT                   49.6 ps
IR drop                            1.12% (VDD), 1.04% (VSS), static
power at TT                        41.7 mW, 0.61 mW leakage, 23.3 mW in the SRAMs
wire                               256,373 um, 544,230 vias
DRC                                0 judged markers in 40 of 198 windows;
                                   later draws found one (see below)
LVS                                clean
coverage                           99.1% lines, 98.8% branches
mutants                            28 of 30, control 17 of 20 (one more proved equivalent)
=================================  =========================================

Stages
------

==========================  ===========  ===========  ==============================================
stage                       setup, SS    hold, FF     other
==========================  ===========  ===========  ==============================================
synthesis                   -            -            52,799 cells (sign-off count), 4,222 flops
floorplan                   -            -            fixed outline, utilization 52.48%
placement (ideal clocks)    +2.2 ps      -            52,733 cells, 1,979 taps, 52.6% after repair
clock tree, repaired        +1.9 ps      +6.0 ps      one gate moved from a trunk net to a leaf
global route, estimated     -58.9 ps     +4.7 ps      no overflow
global route, repaired      +12.9 ps     +12.8 ps     two rounds (-19.1, then +12.9 ps at SS)
detailed route              -            -            0 violations, 23 minutes on 8 threads
final, flow's extraction    +9.5 ps      +5.1 ps
ECO                         +9.5 ps      +5.1 ps      no scan_en split, no swap, routing kept
==========================  ===========  ===========  ==============================================

Own checks
----------

``make backend-check`` on the ECO stage's layout, as part of
``make signoff``:

::

    clock_report: PASS core_clk insertion 253.7 ps at u_tone_fft.operand_im[3]_reg/CLK (flop), limit 350
    clock_report: PASS core_clk skew 60.0 ps, from 193.7 at u_tone_fft.u_gate_write_low.u_icg_copy1/CLK (gate), limit 80
    clock_report: PASS core_clk clock pin slew 49.6 ps at u_config.g_active[0].slice[15]_reg/CLK, limit 60
    clock_report: PASS ring_clk clock pin slew 35.2 ps at u_config.g_pending[0].slice[21]_reg/CLK, limit 60
    scan_shift: PASS, 16 chains and 4222 flops shift, 52 s
    xprop: PASS
    xprop: PASS, build/flow/7_eco.v after both resets, 159 s
    PASS floorplan outline (core 170.208 x 106.380 um, 1.600:1, die 172.368 x 108.540 um, 18708.8 um2)
    PASS slvt (5.0% of 57892 cells, limit 28%)
    PASS gated_flops (89.4% of 4222 flops behind a gate with the stall, 383 behind a gate without it, 66 ungated)
    PASS stall_gates (every gate without the stall is an allowed one)
    PASS routing_layers (58355 routed nets, none above M7)
    check_targets: PASS

The own skew covers every flop, clock gate and SRAM clock pin, from 193.7
to 253.7 ps at SS. Sign-off's 37.2 ps is the spread it measures at the
registers. ``runs/excerpts/release_1_0_gated_flops.txt`` holds the gated-flop
report. ``make backend-check-broken`` then ran each own check on a damaged
input in the same clone. The clock report (limit of 1 ps), scan shift (chain
3 cut), and the four-state simulation of the RTL and of the final netlist
(no core reset) each failed as they must. The target check's SLVT damage
stopped with an error instead (ODB-0368, a master change on the dont_touch
stall root buffer), so the target stopped there and the stall-cut case did
not run. The damage now leaves dont_touch cells alone (commit 9d6ecf4, after
the release commit, in the check's damage only). From the working checkout
on this layout, the SLVT damage then read 53.2% against 28% and failed, and
the stall-cut damage failed on ``g_fifo[0].u_gate_entry_high.u_icg``.

Views
-----

``make views`` wrote the hand-off views from the ECO stage's layout in the
same clone, each timing model in a session of its own, and ``make
views-check`` read them back under a one-instance top, with the port budgets
moved by the models' clock insertion:

=======  ==============  ==============  ==============  ===========  ===========
corner   ``sym_valid``   ``burst_valid`` ``burst_valid`` setup slack  hold slack
         clock to out    setup           hold            at the top   at the top
=======  ==============  ==============  ==============  ===========  ===========
SS       371.8 ps        -43.1 ps        75.0 ps         90.5 ps      19.5 ps
TT       274.1 ps        -46.0 ps        72.8 ps         186.6 ps     15.6 ps
FF       218.2 ps        -46.1 ps        69.6 ps         224.1 ps     11.6 ps
=======  ==============  ==============  ==============  ===========  ===========

The worst setup at the top ends at ``sym_ready`` and the worst hold at
``scan_in[11]``. Paths through an SRAM at SS and FF rest on the SRAMs'
typical view with a 10% derate, so those figures are estimates.

DRC beyond the sampled windows
------------------------------

Each sign-off run draws 40 of the die's 198 windows for the DRC deck. After
the release run, ``signoff run --only drc --seed K`` drew others on the same
layout, seeds 2 to 13, each with its own ``--out``
(``runs/excerpts/release_1_0_drc_draws.txt``). The thirteen draws
together covered 141 of the 198 windows, counted from the locations of
the window clips that each draw wrote.

Seed 5 found a marker of a rule that stock blocks do not
break:

::

    FAIL  drc          3 of 4 items passed, 958 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (163.36, 57.95) in brx_engine; stock blocks have none

The marker lies at the east end of clock gate ``u_output.u_gate_skid.u_icg``,
beside its flop ``u_output.skid_first[39]_reg`` and the cell ``_91039_``.
Final-3 had one marker of the same rule at another clock gate's clock pin,
where the router's via stood 18 nm corner to corner from the cell's own V1,
and its ECO stage moved that gate by one site. The router does not know
this rule. This marker was not opened in the layout, and no ECO was tried
on it, since any change would need a new sign-off of the release layout.
So the release layout is not free of DRC errors: it passed the draw that
sign-off made, and has at least this one marker outside it.

Seed 13 drew the same window and found the same marker, and the other
eleven draws passed. The other 57 windows were never drawn.

After the release, the ECO stage was given the move of this gate by one site
(``drc_moves`` in ``flow/eco.tcl``, committed after the release) and run on
a copy of the release's final stage. No site east of the gate was free, so
it moved one site west. The incremental route ended with 0 violations, and
on that layout sign-off's ``--only drc`` passed with seeds 5 and 1, and
``--only lvs,slack`` passed, with setup +9.5 ps at SS and hold +6.7 ps at
FF. That layout had no whole sign-off and is not release 1.0.

Before and after
----------------

=================================  ================  ================  ================
figure                             final-3           final-4           release 1.0
=================================  ================  ================  ================
setup, func, SS                    +10.4 ps          -0.301 ps         +9.5 ps
setup, func, TT / FF               +130.4 / +179.5   +185.2 / +240.3   +168.2 / +210.7
hold, SS / TT / FF                 +10.8 / +7.9 /    +3.7 / +5.5 /     +18.0 / +13.9 /
                                   +4.3 ps           +3.8 ps           +6.7 ps
setup, shift, SS                   +640.3 ps         +678.4 ps         +674.4 ps
placed cells, taps apart           52,923            52,733            52,733
cell area                          7,647 um2         7,539 um2         7,548 um2
utilization, planned               52.99%            52.48%            52.48%
gated flops                        79.6%             89.4%             89.4%
clock arrival, skew at SS          218.7, 52.3 ps    216.7, 57.1 ps    215.8, 37.2 ps
own skew (flops, gates, SRAMs)     63.1 ps           91.3 ps           60.0 ps
IR drop, VDD / VSS                 1.12% / 1.04%     1.12% / 1.04%     1.12% / 1.04%
wire                               259,380 um        256,440 um        256,373 um
power at TT                        41.7 mW           41.6 mW           41.7 mW
=================================  ================  ================  ================

Final-3's column is its ECO layout, final-4's its final stage before any
ECO, and this run's its ECO stage, which changed nothing.

Not run or not checked
----------------------

- DRC ran on a sample of windows (see above), not the whole die.
- The SPEF is one extraction for every corner, and the SRAMs have a
  typical view only.
- Flat timing of the block inside a top was not run, since the block is the
  only level here.
