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

![Routed design of the 1.0 GHz block, release 1.2](runs/release_1_2.png)

## Release 1.2

Release 1.2 takes power and area out of both grades with the same function,
outline, pins and limits as release 1.1: each SRAM's clock is gated by its
own enable, SLVT cells go back to LVT on the routed database where their
paths keep the route stage's 20 ps margin, the clock tree stage no longer
mirrors cells, so that it repeats between builds, and the pins are placed
from a table frozen from release 1.1, so that a netlist change cannot move
them. Every SRAM figure is an estimate on the kit's abstract SRAM view, which
charges every clock edge whatever the enable is, and the saving rests on it.

Release 1.2 is commit 59eeba7 for both grades, signed off by the project's
rule: on a clean clone built through placement at b2d7b3b, whose sources up to
that stage are 59eeba7's, and then moved to 59eeba7, whose changes begin at
the clock tree stage, `make -j2 signoff THREADS=4` rebuilt both grades from
that stage and ended in SIGNOFF PASS for each, with every own check of `make
backend-check` passing. `signoff run ... --release` passed for each with the
lock compared, and `make views-compare` found both grades' views equal to
release 1.1's, and to each other's, in outline, pins and pin order. At TT on
the sign-off workload `brx` draws 32.47 mW against 41.62 mW in release 1.1,
22.0% less, and `brx_1100` 34.95 mW against 45.15 mW, 22.6% less. The earlier
build of the 1.0 GHz block at 8b6ae92, also signed off, is replaced: its clock
tree stage had hung the slicer's tag gate on a late register leaf, and its own
skew read 75.9 ps, where 59eeba7's reads 62.1 ps. The record is
`runs/release_1_2.rst`, and every figure below comes from it.

The release was specified from a measurement of release 1.1
(`runs/power_baseline.rst`) in the plan's section "Power and area recovery",
whose review is in `doc/design_review.rst` ("Power recovery review", P1 to
P7). The build's one stage that does not repeat, the detailed router on 8
threads, is described in `runs/repeat_1000.rst`.

Release 1.1 (commit 41e02c9, `runs/release_1_1.rst`) added the 1.1 GHz grade
`brx_1100`, whose `core_clk` runs at 909 ps, as a drop-in for the 1.0 GHz
block. Release 1.0.1 (commit bfb9106, `runs/release_1_0_1.rst`) was the
1.0 GHz block alone. The warm start once proposed for release 1.1 is
withdrawn, because its review (W1) showed that it cannot shorten the PLL's
pull-in, and is kept as a record in `doc/plan.rst` and `eco/warm_start`.

## Targets

Both grades are held to the same limits but the period (`signoff/brx.limits.toml`
and `signoff/brx_1100.limits.toml`, both locked). The 1.0 GHz column is the
release 1.2 layout, and so is the grade's (run release-1.2, build 5). Figures
in parentheses are release 1.1's (`runs/release_1_1.rst`).

| target | specification | `brx`, 1.0 GHz, release 1.2 | `brx_1100`, 1.1 GHz, release 1.2 | from |
|---|---|---|---|---|
| power at TT, workload | plan: 20% under release 1.1 (33.30 and 36.12 mW), estimate | 32.47 mW (release 1.1: 41.62) | 34.95 mW (release 1.1: 45.15) | sign-off |
| power, payload window | plan: 37.7 and 41.1 mW | 37.47 mW (48.40) | 40.73 mW (52.93) | own window run |
| standard cells' power | plan: 18.40 and 20.82 mW | 18.22 mW (18.34) | 20.53 mW (20.80) | sign-off |
| leakage at TT, FF | plan: 0.585 and 0.554 mW; grade 0.600 and 0.570 mW | 0.585, 0.553 mW (0.604, 0.566) | 0.610, 0.570 mW (0.656, 0.600) | sign-off, own leakage session |
| setup, `func` | slack >= 0 at 1,000 or 909 ps | +18.2 ps SS, +207.9 TT, +264.5 FF | +19.9 ps SS, +141.4 TT, +194.6 FF | sign-off |
| setup, `shift` | slack >= 0 at 100 MHz | +639.1 ps SS | +624.1 ps SS | sign-off |
| hold, both modes | slack >= 0, SRAM inputs 10 ps more | +25.2 ps SS, +19.6 TT, +7.9 FF | +9.9 ps SS, +9.1 TT, +5.4 FF | sign-off |
| `sym_ready` | 0.50 ns budget | +97.0 ps | +44.4 ps | own path classes at SS |
| SRAM paths | grade: 25 ps beyond the derate | +266.1 ps | +210.0 ps | own path classes at SS |
| cells | about 50,000 placed | 58,796 at sign-off (58,162) | 60,937 at sign-off (60,116) | sign-off |
| cell area | plan: 7,620 and 7,791 um2 | 7,621.0 um2 (7,577.4) | 7,806.6 um2 (7,748.2) | sign-off |
| hold buffers | plan: 5,120 and 5,110 | 5,190 (4,589) | 5,315 (4,576) | sign-off's instances |
| utilization | 53% (grade: reported) | 52.77% of the outline at the floorplan | 52.78% of the outline at the floorplan | floorplan check |
| outline and pins | fixed at freeze, the same for both | core 170.208 x 106.380 um, die 172.368 x 108.540 um (18,708.8 um2); pins from the frozen table | the same outline; pins and pin order equal (`make views-compare`) | floorplan check, `make views-compare` |
| SLVT share | at most 28% of cells | 0.5% (4.6%) | 4.3% (12.9%) | own target check |
| gated flops | at least 85%, stall among the enables | 89.4% of 4,222 flops | 89.4% of 4,222 flops | own target check |
| insertion delay | at most 350 ps at SS | 256.5 ps | 252.5 ps | own clock report |
| skew | within 80 ps over flops, gates and SRAM pins; grade aimed at 75 ps | 62.1 ps (72.6); sign-off 38.3 ps, ports 18.2 ps | 62.3 ps (76.4); sign-off 37.2 ps, ports 20.4 ps | own clock report, sign-off |
| clock pin slew | at most 60 ps at TT | 42.1 ps core_clk, 42.9 ps ring_clk | 41.1 ps core_clk, 35.4 ps ring_clk | own clock report |
| IR drop | 3% per rail | 0.69% (1.12%) | 0.71% (1.19%) | sign-off |
| wire length | - | 256,523 um | 261,794 um | sign-off |
| routing | no overflow, M1 to M7 | no overflow, 0 violations, no net above M7 | no overflow, 0 violations, no net above M7 | flow, sign-off |
| DRC, LVS | no error beyond a stock block's | 0 judged markers in 152 of the 153 drawn windows (sign-off's draw and 13 seeded draws); LVS clean | 0 judged markers in 151 of the 153 drawn windows (sign-off's draw and 12 seeded draws); LVS clean | sign-off |
| throughput | 1 symbol per cycle | 1.0 | 1.0 | sign-off bench |
| acquisition hold | at most 1,400 cycles | 1,093 | 1,093 | sign-off bench |
| payload symbol errors | 0 at offsets to 1/8 of the symbol rate | 0 | 0 | sign-off bench |
| PLL and LMS loop latency | at most 12 and 10 cycles | 9 and 7 | 9 and 7 | plan, model test |
| coverage | 90% of lines and branches | 99.1%, 98.8% | 99.1%, 98.8% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | sign-off |
| scan shift | every chain | 16 chains, 4,222 flops | 16 chains, 4,222 flops | own scan shift |
| four-state reset | no control output unknown | none, RTL and netlist | none, RTL and netlist | own four-state simulation |

`runs/runs.rst` lists every run, and `runs/signoff.csv` holds the figures
that the release runs recorded.

## Open

- Hold buffers are over the plan: 5,190 at 1.0 GHz against 5,120 and
  5,315 in the grade against 5,110 (release 1.1: 4,589 and 4,576). The SRAM
  clock pins now trail their gates, and the SRAM inputs took more hold
  buffers. With them, the cells (58,796 and 60,937) and the cell area
  (7,621.0 and 7,806.6 um2) are over the plan's 58,700 and 60,650 cells and
  7,620 and 7,791 um2. The grade's leakage at TT is 0.610 mW against the
  planned 0.600 mW, since its route left fewer paths with room for threshold
  recovery. No second attempt was made at any of these.
- Release 1.2 was built on a clone that had been built through placement at
  b2d7b3b and moved to 59eeba7, whose changes begin at the clock tree stage;
  a clean clone of 59eeba7 alone was not run.
- Every power figure rests on the kit's abstract SRAM view, whose clock
  energy does not depend on the enable. With a macro whose clock energy
  followed its enable, the SRAM clock gates would save nothing, and the
  block would stay near release 1.1's power.
- Hold buffers are fixed at their cause only where the plan found one to
  fix. Of release 1.1's 4,589, only 1,171 sat in chains that sign-off would
  fail without them; the rest answer the clock tree and route stages' hold
  margins on estimated parasitics (`runs/power_baseline.rst`).
- The detailed router does not repeat exactly between builds on 8 threads
  (`runs/repeat_1000.rst`), so a rebuild can differ from the release by a few
  nets and a few tenths of a picosecond. Two builds of the 1.0 GHz block in
  release 1.2 (builds 3 and 4) did repeat exactly.
- DRC judges windows of 10 um. On the release layouts, sign-off's draw and
  the seeded draws judged 152 of the 153 drawable windows at 1.0 GHz (13
  seeds) and 151 in the grade (12 seeds; seed 5 was not run), each with no
  judged marker. The 45 windows over the four SRAMs are never drawn, since
  the SRAMs have no layout.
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
A clean-clone trial of `.ci/run` at 8b6ae92 passed in 13.4 minutes at 2
threads, beside the release build.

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
| `scripts/output_equivalence` | proves the output stage equal, register for register, to the one before the ready select. It runs at cc1a1fa (release 1.2's sources), or on that revision's stage given as the candidate: release 1.2.1 added the branch-stage input that lowers `sym_valid` one edge early in a core reset, which the proof cannot match |
| `scripts/path_slack.tcl`, `scripts/path_classes.py` | setup slack of every endpoint at one corner, and its table by path class and unit |
| `scripts/grade_cells.tcl` | every SLVT cell and repair buffer of a layout, with the worst setup path through it |
| `make eco-warm-model`, `make eco-warm-review` | the withdrawn warm start's model, cases and figures, and its review's runs, on a patched copy in `build/eco/warm_start`; run them on a checkout of cc1a1fa, the sources that the patch applies to |
| `$PYTHON_EXE scripts/drc_windows.py build/signoff/brx build/signoff/drc_seedK ...` | the windows that each DRC draw judged, their union and the windows never judged |
| `scripts/workload_profile.py`, `scripts/power_window.py` | the workload's mix and every clock gate's enable share from an RTL run; gate-level activity of a final netlist and its power for the whole run and a payload window |
| `scripts/power_split.py`, `scripts/power_split.tcl` | sign-off's power by group, unit and repair class, and leakage by threshold at one corner |
| `scripts/hold_buffers.tcl`, `scripts/vt_recovery_study.tcl` | hold buffers by endpoint class with the slack without them; each SLVT cell's slack with its LVT twin |

Tools the project needs: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only a `signoff`
run that ends in SIGNOFF PASS signs a grade off.

`build/` holds every product of the flow and is not committed.

