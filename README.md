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

![Routed design of the 1.0 GHz block, release 1.2.4](runs/release_1_2_4.png)

## Release 1.2.4

Release 1.2.4 gives the four SRAM clock pins the clock's 30 ps of setup
uncertainty beside their 18 ps of hold uncertainty (`constraints/brx_func.sdc`).
An uncertainty set on a pin takes the place of the clock's for both checks,
so the SRAM clock pins carry both values. The RTL, outline, pins, limits and
every other constraint are release 1.2.3's. Both grades were laid out again
from synthesis. The ECO stage runs again in a new session when its
incremental route finds a pin without an access point (`flow/eco.sh`). The
builds are in `runs/release_1_2_4.rst`.

Release 1.2.4 is commit 336e530 for both grades, signed off by the
project's rule. Each grade was built from synthesis with `make signoff`, on
8 and 7 threads, and recorded with `--record`. The 1.0 GHz block's ECO stage
ran again, with the new session, in a second clone given the first's folder
up to the final stage (run release-1.2.4). At 336e530, which adds only the
record to the flow's commit, `signoff run ... --release` ended in SIGNOFF
PASS for each grade, with the lock and the record compared, and every own
check of `make backend-check` passed. The 1.0 GHz block has 57,708 cells,
7,534.6 um2 of cell area and 3,904 hold buffers, against the plan's 58,700,
7,620 um2 and 5,120; the grade has 59,448, 7,704.1 um2 and 4,100, against
60,650, 7,791 um2 and 5,110. At TT on the sign-off workload `brx` draws
32.18 mW and `brx_1100` 34.76 mW. Setup at SS is +15.1 and +13.0 ps. Every
figure below comes from the record.

Release 1.2.3 (commit 688becd, `runs/release_1_2_3.rst`) took out, at the
ECO stage, each hold buffer whose paths keep 15 ps of hold at SS and FF
without it (`flow/hold_recovery.tcl`, plan section "Hold buffers at their
cause"), which brought the 1.0 GHz block back under the plan's cells, cell
area and hold buffers.

Release 1.2.2 (commit d0d43f5, `runs/release_1_2_2.rst`) fixed one fault
of release 1.2.1's RTL: a burst that entered the FFT while a late grant
closed ran without a snapshot, with the configuration from before a ring
reset. Such an entry now leaves the raise pending, and the request rises
once the acknowledge has fallen (`doc/design_review.rst`, section "Faults
found after release 1.2.1").

Release 1.2.1 (commit df8cfa7, `runs/release_1_2_1.rst`) fixed three faults
of release 1.2's RTL: `burst_ready` and `sym_valid` fall before the core
reset acts, an invalidate that a burst's own snapshot applies keeps that
burst's save from marking the context valid, and `request_at_entry` allows a
ring reset held over two FFT entries.

Release 1.2 (commit 59eeba7, `runs/release_1_2.rst`) took power and area out
of both grades with release 1.1's function: each SRAM's clock is gated by its
own enable, SLVT cells go back to LVT on the routed database where their
paths keep the route stage's 20 ps margin, the clock tree stage no longer
mirrors cells, so that it repeats between builds, and the pins are placed
from a table frozen from release 1.1, so that a netlist change cannot move
them. Every SRAM figure is an estimate on the kit's abstract SRAM view, which
charges every clock edge whatever the enable is, and the saving rests on it.
It was specified from a measurement of release 1.1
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
and `signoff/brx_1100.limits.toml`, both locked). Both columns are the
release 1.2.4 layouts (run release-1.2.4). Figures in parentheses are release
1.2.3's (`runs/release_1_2_3.rst`).

| target | specification | `brx`, 1.0 GHz, release 1.2.4 | `brx_1100`, 1.1 GHz, release 1.2.4 | from |
|---|---|---|---|---|
| power at TT, workload | plan: 20% under release 1.1 (33.30 and 36.12 mW), estimate | 32.18 mW (32.24; release 1.1: 41.62) | 34.76 mW (34.56; release 1.1: 45.15) | sign-off |
| power, payload window | plan: 37.7 and 41.1 mW | 37.16 mW (37.21) | 40.40 mW (40.16) | own window run |
| standard cells' power | plan: 18.40 and 20.82 mW | 17.93 mW (17.99) | 20.34 mW (20.13) | sign-off |
| leakage at TT, FF | plan: 0.585 and 0.554 mW; grade 0.600 and 0.570 mW | 0.584, 0.553 mW (0.584, 0.553) | 0.605, 0.566 mW (0.603, 0.565) | sign-off, own leakage session |
| setup, `func` | slack >= 0 at 1,000 or 909 ps, 30 ps uncertainty at every capture, SRAM clock pins included | +15.1 ps SS, +232.0 TT, +281.4 FF (+15.7 SS) | +13.0 ps SS, +149.2 TT, +197.5 FF (+16.6 SS) | sign-off |
| setup, `shift` | slack >= 0 at 100 MHz | +565.2 ps SS | +635.3 ps SS | sign-off |
| hold, both modes | slack >= 0, SRAM inputs 10 ps more | +10.6 ps SS, +9.7 TT, +8.0 FF (+8.4 FF) | +19.2 ps SS, +17.0 TT, +6.8 FF (+9.3 FF) | sign-off |
| `sym_ready` | 0.50 ns budget | +137.9 ps (+115.6) | +57.7 ps (+19.7) | own path classes at SS |
| SRAM paths | grade: 25 ps beyond the derate | +261.5 ps (+257.7), an SRAM input | +162.7 ps (+130.2), an SRAM input | own path classes at SS |
| cells | about 50,000 placed | 57,708 at sign-off (57,614) | 59,448 at sign-off (59,080) | sign-off |
| cell area | plan: 7,620 and 7,791 um2 | 7,534.6 um2 (7,531.8) | 7,704.1 um2 (7,662.6) | sign-off |
| hold buffers | plan: 5,120 and 5,110 | 3,904 (3,868) | 4,100 (3,846) | sign-off's netlist, own count |
| utilization | 53% (grade: reported) | 52.84% of the outline at the floorplan | 52.86% of the outline at the floorplan | floorplan check |
| outline and pins | fixed at freeze, the same for both | core 170.208 x 106.380 um, die 172.368 x 108.540 um (18,708.8 um2); pins from the frozen table | the same outline; pins and pin order equal to the 1.0 GHz block's (`make views-compare`) | floorplan check, `make views-compare` |
| SLVT share | at most 28% of cells | 0.6% (0.6%) | 3.8% (3.6%) | own target check |
| gated flops | at least 85%, stall among the enables | 89.3% of 4,224 flops | 89.3% of 4,224 flops | own target check |
| insertion delay | at most 350 ps at SS | 262.7 ps (248.0) | 250.6 ps (251.2) | own clock report |
| skew | within 80 ps over flops, gates and SRAM pins; grade aimed at 75 ps | 63.4 ps (53.9); sign-off 42.5 ps, ports 22.0 ps | 60.4 ps (62.0); sign-off 41.1 ps, ports 16.4 ps | own clock report, sign-off |
| clock pin slew | at most 60 ps at TT | 45.9 ps core_clk, 30.8 ps ring_clk | 48.9 ps core_clk, 38.2 ps ring_clk | own clock report |
| IR drop | 3% per rail | 0.69% | 0.71% | sign-off |
| wire length | - | 257,451 um | 260,216 um | sign-off |
| routing | no overflow, M1 to M7 | no overflow, 0 violations, no net above M7 | no overflow, 0 violations, no net above M7 | flow, sign-off |
| DRC, LVS | no error beyond a stock block's | 0 judged markers in 151 of the 153 drawn windows (sign-off's draws and 13 seeded draws); LVS clean | 0 judged markers in 149 of the 153 drawn windows (the same draws); LVS clean | sign-off |
| throughput | 1 symbol per cycle | 1.0 | 1.0 | sign-off bench |
| acquisition hold | at most 1,400 cycles | 1,093 | 1,093 | sign-off bench |
| payload symbol errors | 0 at offsets to 1/8 of the symbol rate | 0 | 0 | sign-off bench |
| PLL and LMS loop latency | at most 12 and 10 cycles | 9 and 7 | 9 and 7 | plan, model test |
| coverage | 90% of lines and branches | 99.1%, 98.9% | 99.1%, 98.9% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | sign-off |
| scan shift | every chain | 16 chains, 4,224 flops | 16 chains, 4,224 flops | own scan shift |
| four-state reset | no control output unknown | none, RTL and netlist | none, RTL and netlist | own four-state simulation |

`runs/runs.rst` lists every run, and `runs/signoff.csv` holds the figures
that the release runs recorded.

## Open

- Setup at SS is +15.1 ps at 1.0 GHz and +13.0 ps in the grade, on LMS
  update products, below the route stage's 20 ps margin as in releases
  1.2.2 and 1.2.3. Both are met.
- The 1.0 GHz block's worst hold is the scan input path from `scan_in[14]`
  to its chain's first flop: +10.6 ps at SS, +9.7 ps at TT and +8.0 ps at
  FF. Read back from the views under a one-instance top, the worst hold at
  FF is +3.6 ps, at `scan_in[0]`.
- The grade's leakage at TT is 0.605 mW, over the plan's 0.600 mW.
- Every power figure rests on the kit's abstract SRAM view, whose clock
  energy does not depend on the enable. With a macro whose clock energy
  followed its enable, the SRAM clock gates would save nothing, and the
  block would stay near release 1.1's power.
- The ECO stage takes out the hold buffers that the extraction shows to be
  spare. The rest answer the SRAM inputs' 50 ps hold, the scan inputs' hop
  and skew, and the port registers' budget (plan, "Hold buffers at their
  cause"), which are not mended at the tree. How many stay follows each
  layout's tree: 3,868 and 3,904 at 1.0 GHz in releases 1.2.3 and 1.2.4,
  3,846 and 4,100 in the grade.
- The detailed router does not repeat exactly between builds on 8 threads
  (`runs/repeat_1000.rst`), so a rebuild can differ from the release by a few
  nets and a few tenths of a picosecond. Two builds of the 1.0 GHz block in
  release 1.2 (builds 3 and 4) did repeat exactly. Release 1.2.4 was built
  from synthesis. Its grade keeps the layout that the ECO stage made before
  the stage gained its new session; the stage's path for that layout, with
  no pin without access, is the same.
- The 1.0 GHz block's ECO stage met a pin without an access point
  (`u_slicer.sequence_x[1]_reg/SE`) in both of its builds. The second
  session routes it clean, at the cost of one more run of the stage, about
  30 minutes.
- DRC judges windows of 10 um. On the release layouts, sign-off's draws and
  13 seeded draws judged 151 of the 153 drawable windows of the 1.0 GHz
  block and 149 of the grade's, each with no judged marker. The 45 windows over the four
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
- The late-grant test of the resets case places each release by a fixed
  number of `ring_clk` periods before the FFT entry. The window in which the
  grant closes at the entry follows the clock ratio and the synchronizers'
  depth, which the generator cannot see, so a change to either can move the
  window away from the four releases. On release 1.2.1's RTL the release
  5 periods before the entry passed at 1.0 GHz on two of the four seeds.
  The timed beat-127 offers of the `ring` and `ringstall` runs can wait one
  edge more than asked while `burst_ready` alternates, and are checked only
  for coming late.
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
A clean-clone trial of `.ci/run` at release 1.2.4's commit (336e530)
passed in 18.0 minutes at 4 threads, beside the release's DRC draws.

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

