Runs grade-1100-1 and brx-1000-1: closing the 1.1 GHz grade
==============================================================

After run grade-1100-baseline, three runs decided how the grade closes. Each
ran on a clone of ``main`` at 8 threads for the 1.0 GHz back end and 7 for
the grade's, with 4 for placement.

============  =========  ==================================================
run           commit     what ran
============  =========  ==================================================
grade-1100-0  3401e57    release 1.0.1's RTL through the flow at 909 ps,
                         stopped at global route
grade-1100-1  9ba070d    the grade with the new output stage and the SRAM
                         hold margin, to GDS, then ``make signoff-1100``
brx-1000-1    9ba070d    the 1.0 GHz block with the same RTL, to GDS, then
                         ``make signoff-1000``; its ECO stage again at
                         41e02c9
============  =========  ==================================================

Run grade-1100-0
----------------

Release 1.0.1's RTL went through the unchanged flow with ``core_clk`` at 909
ps. After the tree's repair it read -0.3 ps at SS on 2 endpoints, with 6.2%
SLVT cells. The route stage's first round read -3.7 ps on its new global
route, and the second round's repair reached +6.6 ps. It was stopped before detailed routing. It showed that SLVT swaps and
placement, the first two sources of the plan's budget, are enough for every
class but ``sym_ready``, so no copy or retiming went into the RTL beyond the
output stage.

Run grade-1100-1
----------------

The flow took the grade as it took the 1.0 GHz block, with only the period
changed. Placement read -4.2 ps at SS, the tree's repair -1.8 ps, and the
route stage's two rounds of repair on global route -11.6 ps and then +9.0 ps.
Its first round swapped 2,667 cells to SLVT, upsized 302, inserted 101
buffers and cloned 9 cells, the second swapped 1,630 and inserted 133.
Detailed routing ended with 0 violations, the final stage read +18.5 ps at
SS and +10.1 ps of hold at FF, and the ECO stage had nothing to do.

``make signoff-1100`` ended in SIGNOFF PASS (27 checks) and every own check
passed::

    SIGNOFF PASS brx_1100: 27 passed; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults, record
    PASS clock slow (core_clk insertion 253.3 ps ..., limit 350; core_clk skew
      76.3 ps, from 176.9 at u_equalizer.g_copy[1].u_gate.u_icg_copy3/CLK (gate), limit 80)
    PASS slvt (12.9% of 60116 cells, limit 28%)
    PASS gated_flops (89.4% of 4222 flops behind a gate with the stall, ...)

The lock was not applicable in the clone, which has no lock folder beside
it. The own skew of 76.3 ps is 3.7 ps inside its limit.

The class table of the final layout at SS (``backend-check``'s
``reports/path_classes_slow.txt``) against the baseline:

==============================  ==========  ==========
class                           1.0.1 at    grade-1100-1
                                909 ps
==============================  ==========  ==========
S1 derotation products          -11.6       +43.3
S4 tap products                 -29.0       +33.0
S5 adder trees                  -35.2       +47.7
S6 phase error                  -58.6       +34.5
S7 loop filter                  -47.1       +37.4
S7 LMS update products          -81.5       +18.5
S8 coefficient accumulators     -55.2       +30.5
feed-forward                    -48.5       +42.2
through an SRAM                 +134.7      +165.2
clock gate enables              -4.1        +41.3
stall root to gate enables      +46.3       +53.9
``sym_ready``                   -20.8       +67.4
ports                           +99.3       +86.1
all                             -81.5       +18.5
==============================  ==========  ==========

Every class closed within its budget from SLVT and placement, and
``sym_ready`` gained 88 ps with the output stage. The PLL loop's summed
stage slack rose from +537.2 to +966.4 ps and the LMS loop's from +452.1 to
+826.0 ps. The stall needed nothing beyond the flow's own tree: its worst
path has +53.9 ps against the 725 ps budget.

Run brx-1000-1
--------------

The 1.0 GHz block with the new output stage read +25.5 ps at SS after the ECO
stage, against release 1.0.1's +9.5 ps. ``make signoff-1000`` failed one
check::

    FAIL  electrical   11 of 13 items passed
      fail slew/func/FF: 4 pins over; worst _81678_/B2 0.3213 ns (at most 0.32),
        _81676_/A1 0.3207 ns (at most 0.32)

All four pins hang on one net, ``net2970``: a BUFx10 that repair put in
placement drives 45 loads of the LMS step amount, and its load slew at FF
was 321.3 ps on the flow's own extraction too. The route stage repairs slew
on global-route parasitics, which read it below the limit. Every other
check and every own check passed.

The fix is in the ECO stage on the routed database (commit 41e02c9): every
signal net with a load slew above 300 ps at either corner is split by load
clusters with buffers, as the stage already does for ``scan_en``. On
brx-1000-1's database it split ``net2970`` with 4 buffers, routed 5 nets with
0 violations, and setup at SS rose to +32.2 ps. ``signoff run --only
electrical,slack,routing,lvs,drc,placement`` then passed electrical (13 of
13), slack, routing, placement and LVS.

What was not run
----------------

Run grade-1100-0 was not routed or signed off. The runs here are not the
release: release 1.1 rebuilds both grades from a clean clone (run
release-1.1).
