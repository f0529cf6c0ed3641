# brx: burst receiver engine

`brx` is one burst receiver engine of a coherent PON OLT DSP, hardened as a
flat ASAP7 block in two speed grades, `brx` at 1.0 GHz and `brx_1100` at
1.1 GHz. It takes one upstream burst at a time, finds the
burst's carrier tone with a 256-point FFT, locks a carrier PLL to it, trains a
2x2 LMS equalizer on the preamble and streams equalized dual-polarization soft
symbols to the demapper. A configuration ring on its own 250 MHz clock sets
the loop gains, step sizes, search window and initial taps, and a context
store keeps each ONU's taps and PLL state between bursts. The top module is
`brx_engine`, with N = 2 taps per FIR.

![Routed design of the 1.1 GHz grade, release 1.1](runs/release_1_1.png)

## Release 1.1

Release 1.1 is commit 41e02c9. It adds a second speed grade, `brx_1100`, whose
`core_clk` runs at 909 ps (1.1 GHz), built from the same sources as the
1.0 GHz block `brx`. The grade is a drop-in for the 1.0 GHz block at the top:
the same die outline, pin positions, layers and order, and the same macro
placement, which `make views-compare` holds to the 1.0 GHz views. Its
function is cycle exact to release 1.0.1, with the PLL loop at 9 cycles and
the LMS loop at 7. Both grades are signed off by the project's rule: on a
clean clone of that commit, `make -j2 signoff THREADS=4` ended in SIGNOFF
PASS for `brx` and for `brx_1100`, with every own check of `make
backend-check` passing on both layouts, and `signoff run ... --release` passed
for both. The record is `runs/release_1_1.rst`, and every figure below comes
from that run unless the table names another. The commits after 41e02c9 add
the records and, at 15c977c, a scan description to the views, which changes
no layout; the views were rebuilt with it on the release clone.

The grade was specified from a measurement of release 1.0.1 at 909 ps
(`runs/grade_1100_baseline.rst`): it missed setup at SS by up to 81.5 ps on
394 endpoints. The plan's section "Speed grade at 1.1 GHz" writes each
class's shortfall as a sum of SLVT, placement, copies and retiming, and its
review is in `doc/design_review.rst` ("Speed grade review", G1 to G5 and S1
to S9). One RTL change came with it: the output stage computes both next
states ahead, so that `sym_ready` drives only the last 2:1 selects
(`runs/grade_1100_closure.rst`). The 1.0 GHz block takes the same RTL, so it
was signed off again, with its figures beside release 1.0.1's in the record.
The grade closed at the first attempt from SLVT swaps and placement, with no
copy or retiming register.

Release 1.0.1 (commit bfb9106, `runs/release_1_0_1.rst`) was the 1.0 GHz
block alone. The warm start that was once proposed for release 1.1 is
withdrawn, because its review (W1) showed that it cannot shorten the PLL's
pull-in. Its specification and patch are kept as a record in `doc/plan.rst`
and `eco/warm_start`.

## Targets

Both grades are held to the same limits but the period (`signoff/brx.limits.toml`
and `signoff/brx_1100.limits.toml`, both locked). Release 1.0.1's figures
are in `runs/release_1_0_1.rst`, beside this release's in `runs/release_1_1.rst`.

| target | specification | `brx`, 1.0 GHz | `brx_1100`, 1.1 GHz | from |
|---|---|---|---|---|
| setup, `func` | slack >= 0 at 1,000 or 909 ps | +27.2 ps SS, +199.4 TT, +257.4 FF | +18.3 ps SS, +145.4 TT, +189.0 FF | sign-off |
| setup, `shift` | slack >= 0 at 100 MHz | +568.5 ps SS, +700.5 TT, +764.7 FF | +697.9 ps SS, +777.0 TT, +818.5 FF | sign-off |
| hold, both modes | slack >= 0, SRAM inputs 10 ps more | +12.8 ps SS, +12.5 TT, +8.2 FF | +24.5 ps SS, +13.9 TT, +9.9 FF | sign-off |
| `sym_ready` | 0.50 ns budget | +84.4 ps | +67.4 ps | own path classes at SS |
| SRAM paths | grade: 25 ps beyond the derate | +275.7 ps | +165.3 ps | own path classes at SS |
| cells | about 50,000 placed | 53,013 and 1,979 taps after placement, 58,162 at sign-off | 54,749 and 1,979 taps after placement, 60,116 at sign-off | placement report, sign-off |
| utilization | 53% (grade: reported) | 52.76% of the outline at the floorplan | 52.78% of the outline at the floorplan | floorplan check |
| outline and pins | fixed at freeze, the same for both | core 170.208 x 106.380 um, die 172.368 x 108.540 um (18,708.8 um2) | the same outline; pins and pin order equal (`make views-compare`) | floorplan check, `make views-compare` |
| SLVT share | at most 28% of cells | 4.6% of 58,162 | 12.9% of 60,116 | own target check |
| gated flops | at least 85%, stall among the enables | 89.4% of 4,222 flops | 89.4% of 4,222 flops | own target check |
| insertion delay | at most 350 ps at SS | 268.7 ps | 253.3 ps | own clock report |
| skew | within 80 ps over flops, gates and SRAM pins | 72.6 ps (from 196.1); sign-off 53.2 ps, ports 15.4 ps | 76.4 ps (from 176.9); sign-off 54.0 ps, ports 29.1 ps | own clock report, sign-off |
| clock pin slew | at most 60 ps at TT | 52.9 ps core_clk, 35.7 ps ring_clk | 47.9 ps core_clk, 36.5 ps ring_clk | own clock report |
| routing | no overflow, M1 to M7 | no overflow, 0 violations, no net above M7 | no overflow, 0 violations, no net above M7 | flow, sign-off |
| DRC, LVS | no error beyond a stock block's | 0 judged markers in the 40 windows of sign-off's draw; LVS clean | 0 judged markers in the 40 windows of sign-off's draw; LVS clean | sign-off |
| IR drop | 3% per rail | 1.12% VDD, 1.04% VSS | 1.19% VDD, 1.10% VSS | sign-off |
| power | - | 41.6 mW, 0.60 mW leakage | 45.1 mW, 0.66 mW leakage | sign-off, workload run at TT |
| wire length | - | 255,924 um | 257,262 um | sign-off |
| throughput | 1 symbol per cycle | 1.0 | 1.0 | sign-off bench |
| acquisition hold | at most 1,400 cycles | 1,093 | 1,093 | sign-off bench |
| payload symbol errors | 0 at offsets to 1/8 of the symbol rate | 0 | 0 | sign-off bench |
| PLL and LMS loop latency | at most 12 and 10 cycles | 9 and 7 | 9 and 7 | plan, model test |
| coverage | 90% of lines and branches | 99.1%, 98.8% | 99.1%, 98.8% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | sign-off |
| scan shift | every chain | 16 chains, 4,222 flops | 16 chains, 4,222 flops | own scan shift |
| four-state reset | no control output unknown | none, RTL and netlist | none, RTL and netlist | own four-state simulation |

`runs/runs.rst` lists every run, and `runs/signoff.csv` holds the figures
that the release run recorded for both grades.

## Open

- The grade's own skew is 76.4 ps against the 80 ps limit, the closest of
  its targets. The tree is the 1.0 GHz block's, and a top that balances to
  the grade's insertion must leave that spread in its skew budget.
- On the layout of run grade-1100-1, which the release rebuilt from the same
  inputs, the grade carries 7,071 SLVT cells, and 4,697 of them sit on paths
  with more than 50 ps at SS. Repair swapped them on paths that failed at
  one of its steps and does not swap them back. The leakage at TT is 0.66 mW
  against the 1.0 GHz block's 0.60 mW (`runs/release_1_1.rst`).
- DRC judges windows of 10 um. This release judged the windows of sign-off's
  own draw on each layout; the 13 seeded draws that covered every drawable
  window of release 1.0.1 were not repeated. The 45 windows over the four
  SRAMs are never drawn, since the SRAMs have no layout.
- The SPEF comes from one extraction rule set for every corner, and the SRAMs
  have a typical view only, so paths through an SRAM at SS and FF are
  estimates. The grade holds 25 ps of setup beyond the 10% derate on them,
  and both grades 10 ps of hold beyond the SRAM's own.
- The bench checks the crossing's internal rules by assertions in the RTL.
  Which snapshot a write at the third or fourth ring edge after the FFT
  entry joins is not seen at the ports, the write queue's second entry is
  never filled, and the edge-4 grant does not occur in a zero-delay
  simulation.
- The tone is searched on the X polarization only, as the requirements say.
  A polarization state that turns the preamble's head entirely into Y hides
  the tone. The channel model keeps at least a quarter of the tone power on
  X.
- Mutant survivors that no port can show. The output stage's change moved
  the draw, so the staging gate mutant is now number 11:
  - 11 and 14: the saved frequency estimate and integrator are stored for
    each ONU but never loaded back (a staging gate's enable and a write data
    bit).
  - 96: the context load strobe's stall term, since the stall is low from the
    FFT entry through the load.
  - 108: the context read strobe, whose extra reads are masked.
  - 107: the reset value of the peak search's candidate flag, which the
    first candidate always replaces.
- The four-state simulation of the netlist builds its cell models from
  Liberty functions. A multiplexer cell's function would be pessimistic with
  an unknown select, and the netlist has none today.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface and registers (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file; `brx_tables_pkg.sv` is generated by `model/tables.py` |
| `model/` | bit-exact Python model, channel model, case generator and model test |
| `tb/` | self-checking testbench, macro models, the project's own clock gate model |
| `tests/cases/` | bench inputs and expected outputs, generated by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configurations, `brx.toml` and `brx_1100.toml`; the limits files are the specification's and are locked |
| `runs/` | run table, run records, layout picture and report excerpts |
| `designs/` | the design file of the 1.1 GHz grade (`brx_1100.json`); the 1.0 GHz block's is `design.json` |
| `eco/` | changes kept as patches on a copy of the sources: `warm_start`, a withdrawn proposal kept as a record, with its model and review runs |

## Use

The test command is `make test`. It runs the model test, the sign-off
tool's lock, design, bench, coverage and mutant checks on the 1.0 GHz block,
and its lock, design and bench checks on the 1.1 GHz grade. `.ci/run` installs
the Python packages, runs it, takes the 1.0 GHz block through placement with
its own checks (`make flow-ci`) and runs `signoff run --early` on the placed
database (`make early`). The grade's placement, floorplan check and early
sign-off (`make grade-1100 TARGET=flow-check` and `TARGET=early`) are not in
CI: with them, a trial of `.ci/run` on a clean clone took 21.9 minutes at 8
threads, over the 20 minutes that CI aims at. They run in `make signoff-1100`.

Each grade builds into its own folder: the 1.0 GHz block into `build/flow`,
the grade into `build/flow_1100`. Any flow target runs for the grade as
`make grade-1100 TARGET=<target>`.

| command | what it does |
|---|---|
| `make test` | model test, then sign-off bench, coverage and mutants |
| `make sim RUN="+test=gaps +case=workload +seed=2"` | one bench run in Verilator |
| `make cases`, `make tables` | regenerate the test cases and the RTL tables |
| `make synth`, `make floorplan`, `make place` | the flow's stages into `build/flow` |
| `make flow-ci` | placement, the floorplan and scan check, and the checks on damaged copies |
| `make early` | sign-off's early checks on the placed database |
| `make cts`, `make route`, `make final`, `make eco`, `make gds` | the back end's stages into `build/flow`; `make gds` streams the ECO stage's layout |
| `make views` | hand-off views in `build/flow/views`: GDS, abstract LEF, pin order, scan chains, Liberty timing models at SS, TT and FF (one session each), netlist, SPEF, integration SDC, a note of what is estimated |
| `make views-check` | reads the LEF and each Liberty model back under a one-instance top and times it against the integration SDC |
| `make views-compare` | holds the grade's outline, pins and pin order to the 1.0 GHz block's views (`VIEWS_REFERENCE` names another folder); `make views-compare-broken` moves a pin, where it must fail |
| `make signoff` | rebuilds both grades to GDS, runs the whole sign-off of each with `--record`, then `make backend-check` of each; `make -j2 signoff THREADS=4` runs them side by side |
| `make signoff-1000`, `make signoff-1100` | the same for one grade |
| `make grade-1100 TARGET=<target>` | any flow target for the grade, in `build/flow_1100` |
| `signoff run signoff/brx.toml -D flow=build/flow --release` | the release bars on the built layout, after `make signoff`; `signoff/brx_1100.toml -D flow=build/flow_1100` for the grade |
| `make backend-check` | the own checks of the final layout: clock insertion, skew and slew, scan shift, four-state simulation, path classes and SRAM margin, targets, and the gated-flop share report |
| `make backend-check-broken` | each own check on a damaged input, where it must fail |
| `scripts/output_equivalence` | proves the output stage equal, register for register, to the one before the ready select |
| `scripts/path_slack.tcl`, `scripts/path_classes.py` | setup slack of every endpoint at one corner, and its table by path class and unit |
| `scripts/grade_cells.tcl` | every SLVT cell and repair buffer of a layout, with the worst setup path through it |
| `make eco-warm-model`, `make eco-warm-review` | the withdrawn warm start's model, cases and figures, and its review's runs, on a patched copy in `build/eco/warm_start` |
| `$PYTHON_EXE scripts/drc_windows.py build/signoff/brx build/signoff/drc_seedK ...` | the windows that each DRC draw judged, their union and the windows never judged |

Tools the project needs: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only a `signoff`
run that ends in SIGNOFF PASS signs a grade off.

`build/` holds every product of the flow and is not committed.

