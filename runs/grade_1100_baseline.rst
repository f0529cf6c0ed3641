Run grade-1100-baseline: release 1.0.1 timed at 909 ps
=======================================================

Before any change for the 1.1 GHz grade, the routed database of release 1.0.1
was timed with ``core_clk`` at 909 ps. The database was rebuilt from a clean
clone of commit bfb9106 (``make build/flow/7_eco.odb`` with 8 threads for
placement and 8 for the back end). Its ECO stage ended as release 1.0.1's did,
with +9.5 ps of setup at SS and nothing to repair. Only timing ran, with no
change to the netlist, placement or wires:

- ``signoff run signoff/brx_1100.toml -D flow=<that flow folder> --only
  timing``, which extracts the layout afresh and times both modes at SS, TT
  and FF.
- ``scripts/path_slack.tcl`` at each corner on the flow's own extraction
  (``7_eco.spef``), which writes the worst path to every endpoint and every
  endpoint behind the stall root buffer, and ``scripts/path_classes.py``,
  which sorts them by path class and unit. Its worst endpoint at SS (-81.5
  ps, 386 endpoints below 0) agrees with sign-off's (-81.5 ps, 394 of 9,135).

The excerpts are ``runs/excerpts/grade_1100_baseline_signoff.txt`` (sign-off's
lines), ``grade_1100_baseline_classes.txt`` (the class and unit tables at all
three corners) and ``grade_1100_baseline_paths.txt`` (the worst stall,
``sym_ready`` and overall paths at SS in full).

Sign-off at 909 ps
------------------

Only setup in ``func`` at SS fails. Every ``core_clk`` path loses exactly
91 ps against 1.0 GHz, because the port budgets stay in nanoseconds, and the
crossings keep their 1.0 ns bound.

=========  =============  ========  =========
mode       corner         setup ps  hold ps
=========  =============  ========  =========
func       SS             -81.5     +17.5
func       TT             +77.9     +14.3
func       FF             +119.7    +6.6
shift      SS             +675.4    +17.5
shift      TT             +758.9    +14.3
shift      FF             +802.6    +6.6
=========  =============  ========  =========

The worst setup path at TT and FF is ``sym_ready`` into ``u_output``. Hold
and shift do not depend on the ``core_clk`` period and read as in release
1.0.1.

Shortfall by path class at SS
-----------------------------

An endpoint's class is set by its register, as the pipeline names it, and by
the two ends of its worst path (a port, an SRAM pin, a clock gate's enable).
The stall rows count the worst path through the root buffer
``u_stall_buffer`` to each endpoint that it reaches.

=====================================  =====  =======  ====  =====  =====  =====
class                                  ends   worst    <0    <-30   <-60   <-91
=====================================  =====  =======  ====  =====  =====  =====
S1 derotation products                 512    -11.6    4     0      0      0
S2 derotation sums                     128    +236.2   0     0      0      0
S3 equalizer delay line                639    +371.5   0     0      0      0
S4 tap products                        1,021  -29.0    17    0      0      0
S5 adder trees                         120    -35.2    10    2      0      0
S6 soft symbols and errors             128    +222.4   0     0      0      0
S6 phase error                         22     -58.6    4     4      0      0
S7 loop filter (PLL)                   72     -47.1    34    14     0      0
S8 NCO phase and frequency             82     +52.2    0     0      0      0
S9 sine and cosine                     80     +58.8    0     0      0      0
S7 LMS update products                 544    -81.5    76    48     6      0
S8 coefficient accumulators            382    -55.2    164   142    0      0
S9 rounded taps                        256    +430.6   0     0      0      0
feed-forward (FFT, FIFO, control)      3,624  -48.5    41    14     0      0
through an SRAM                        406    +134.7   0     0      0      0
stall root to gate enables             239    +46.3    0     0      0      0
stall root to other endpoints          723    +63.5    0     0      0      0
clock gate enables, all sources        241    -4.1     1     0      0      0
``sym_ready``                          123    -20.8    35    0      0      0
ports                                  465    +99.3    0     0      0      0
crossings (1.0 ns bound)               644    +464.2   0     0      0      0
=====================================  =====  =======  ====  =====  =====  =====

No endpoint is below -91 ps, so no class needs more than the 91 ps that the
period takes away, and the failing classes need between 4 and 82 ps. The
feed-forward failures are the FFT butterfly products (``u_tone_fft``, -48.5
ps) and one context staging register (``u_context_store.g_stage[0]``, -1.4
ps, from the burst's context index). The one failing gate enable is the FFT
peak gate, from the peak search's candidate register, not from the stall.

Loops
-----

Retiming moves slack between the stages of a loop but cannot shorten the
loop, so a loop can close at 909 ps by retiming alone only if the sum of its
stages' worst slack is at least 0. Both sums are large.

=========  ======  ===============================================  =======
loop       stages  worst slack of each stage, ps                    sum, ps
=========  ======  ===============================================  =======
PLL        9       S1 -11.6, S2 +236.2, S3 +371.5, S4 -29.0,         +537.2
                   S5 -35.2, S6 -58.6, S7 -47.1, S8 +52.2, S9 +58.8
LMS        6       S4 -29.0, S5 -35.2, S6 +222.4, S7 -81.5,          +452.1
                   S8 -55.2, S9 +430.6
=========  ======  ===============================================  =======

The LMS row counts the six registers of the update loop (tap products to
rounded taps). Its seven cycles are counted from the delay line, which feeds
the loop and is not part of it. The slack sits in the derotation sums, the
delay line, the errors and the rounded taps, next to the failing stages.

Endpoints by unit at SS
-----------------------

================  =====  =======  ====  =====  =====  =====
unit              ends   worst    <0    <-30   <-60   <-91
================  =====  =======  ====  =====  =====  =====
``u_lms_update``  1,258  -81.5    240   190    6      0
``u_slicer``      247    -58.6    4     4      0      0
``u_tone_fft``    1,677  -48.5    41    14     0      0
``u_carrier_pll`` 74     -47.1    34    14     0      0
``u_equalizer``   1,908  -35.2    27    2      0      0
``u_output``      252    -20.8    35    0      0      0
``u_derotator``   702    -11.6    4     0      0      0
``u_context_store`` 959  -1.4     1     0      0      0
other units       2,412  +35.0    0     0      0      0
all               9,489  -81.5    386   224    6      0
================  =====  =======  ====  =====  =====  =====

Three paths
-----------

The worst path (-81.5 ps) runs from a delay-line entry of the equalizer to
an LMS update product. The entry drives 36 loads through one BUFx5, and the
first gate of the product sees the broadcast as 121 ps, about 80 ps of it
wire and input slew. The rest is 18 more gates of the multiplier, 13 of the
19 LVT.

``sym_ready`` (-20.8 ps) arrives 500 ps after the mean clock arrival, then
passes a buffer, the ``offer_free`` OR2, a placement buffer, a NOR2, a BUFx5
with 40 loads and an OAI21 into ``u_output.skid_first[6]_reg``, 331 ps in
all.

The worst stall path (+46.3 ps) runs from ``u_output.skid_count[0]_reg``
through the decode (AND2, AO21), the root buffer and five cells of the tree
and the gate's enable logic to a copy of the NCO phase gate. The launch to the gate's enable takes
679 ps. The gate is clocked 60 ps ahead of the flops, and its enable setup at
SS is 93.7 ps with the 150 ps slew that the last NAND2 gives it.

SRAM paths
----------

The worst path through an SRAM has +134.7 ps at SS (the FFT RAM's address,
from the input FIFO count), with the SRAMs' 10% derate on the typical view.
The worst read path from an SRAM's clock pin has more. Every SRAM path keeps
more than the 25 ps beyond the derate that the grade asks for.

What was not run
----------------

Only timing ran. The layout is release 1.0.1's, so DRC, LVS, power and the
bench were not repeated. The flow's own extraction and sign-off's agree at
the worst endpoint, and the class tables come from the flow's extraction.
