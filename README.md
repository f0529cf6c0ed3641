# brx: burst receiver engine

`brx` is one burst receiver engine of a coherent PON OLT DSP, hardened as a
flat ASAP7 block at 1.0 GHz. It takes one upstream burst at a time, finds the
burst's carrier tone with a 256-point FFT, locks a carrier PLL to it, trains a
2x2 LMS equalizer on the preamble and streams equalized dual-polarization soft
symbols to the demapper. A configuration ring on its own 250 MHz clock sets
the loop gains, step sizes, search window and initial taps, and a context
store keeps each ONU's taps and PLL state between bursts. The top module is
`brx_engine`, with N = 2 taps per FIR.

![Routed design, release 1.0.1](runs/release_1_0_1.png)

## Release 1.0.1

Release 1.0.1 is commit bfb9106. It mends release 1.0's one known DRC error
at its cause and changes no RTL. The block is signed off by the project's
rule: on a clean clone of that commit, `make signoff THREADS=8` ended in
SIGNOFF PASS (28 checks passed, the lock compared) and every own check of
`make backend-check` passed, and `signoff run signoff/brx.toml --release`
on the same layout ended in SIGNOFF PASS too. The record is
`runs/release_1_0_1.rst`, and every figure below comes from that run unless
the table names another.

Release 1.0 (commit 013ef2b, `runs/release_1_0.rst`) carried a V1.S.2
marker (corner-to-corner spacing of two V1 cuts, 23 nm) at a clock gate,
found by a DRC draw after the release. Its cause was the rule that the router
is given: the technology LEF gives V1 only 18 nm of spacing, so pin access put
a cut on the M1 stub of a clock gate's CLK pin 18 to 21 nm from the pin's own
V1, in final-3 and in release 1.0 alike. The floorplan stage now gives the
router the corner rule in a run-time copy of the technology LEF, the ECO stage
names no cell to move, and the rebuilt layout has no such marker.

Sign-off judges a draw of 40 of the die's 198 windows of 10 um. On the
release 1.0.1 layout, the release run's own draw and 13 more (`--seed` 4, 5,
8, 11, 17, 34, 38, 41, 43, 48, 49, 53 and 59) judged all 153 windows that
sign-off ever draws, with 0 judged markers in each. The other 45 windows lie
over the four SRAMs, which have no layout, and none of 61 draws (the default
and seeds 1 to 60) chose one of them. The draws, their windows and how the
seeds were chosen are in `runs/release_1_0_1.rst`.

The commits after bfb9106 add records, documents, the script that lists the
DRC windows of each draw, and the proposed warm start of release 1.1 (below)
with its make targets, none of which `make signoff` runs or changes.

The RTL was frozen at commit 7208117 and changed once since, for the
gated-flop requirement (the configuration crossing and the stall root
buffer, with the reason in `runs/final_4.rst`). The block is one flat level,
so the flat timing check across a hierarchy does not apply.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| setup, `func` | slack >= 0 at 1.0 GHz | +9.5 ps SS, +168.9 ps TT, +210.7 ps FF | sign-off |
| setup, `shift` | slack >= 0 at 100 MHz | +675.4 ps SS, +758.9 ps TT, +802.6 ps FF | sign-off |
| hold, both modes | slack >= 0 | +17.5 ps SS, +14.3 ps TT, +6.6 ps FF | sign-off |
| placed cells | about 50,000 | 52,733 and 1,979 taps after placement, 57,892 at sign-off | placement report, sign-off |
| utilization | 53% | 52.48% of the fixed outline as planned, 52.6% after placement repair | floorplan check, placement report |
| outline | 1.6:1, fixed at freeze | core 170.208 x 106.380 um at (1.08, 1.08), die 172.368 x 108.540 um (18,708.8 um2) | floorplan check, sign-off goal |
| SLVT share | at most 28% of cells | 5.0% of 57,892 | own target check |
| gated flops | at least 85%, stall among the enables | 89.4% of 4,222 flops | own target check |
| clock-gated flop share report | a report | `build/flow/reports/gated_flops.txt`, copy in `runs/excerpts/release_1_0_1_gated_flops.txt` | own target check |
| insertion delay | at most 350 ps at SS | 253.8 ps at the latest pin; 215.8 ps mean at the port registers | own clock report, sign-off |
| skew | within 80 ps over flops, gates and SRAM pins | 60.1 ps (193.6 to 253.8 ps); sign-off's register skew 37.3 ps, port skew 20.0 ps | own clock report, sign-off |
| clock pin slew | at most 60 ps at TT | 49.6 ps `core_clk`, 35.1 ps `ring_clk` | own clock report |
| routing | no overflow, M1 to M7 | no overflow, 0 router violations, no net above M7 | flow, own target check |
| DRC, LVS | no error beyond a stock block's | 0 judged markers in each of 14 draws, which judged all 153 windows that sign-off draws (45 windows over the SRAMs are never drawn); LVS clean | sign-off, `--only drc` draws |
| IR drop | 3% per rail | 1.12% VDD, 1.04% VSS, static | sign-off |
| power | - | 41.7 mW at TT on the workload run, 0.61 mW leakage | sign-off |
| throughput | 1 symbol per cycle | 1.0 | sign-off bench, workload run |
| randomized backpressure | output equal to the unstalled run | equal, bit for bit (`backpressure` and `ringstall` runs) | sign-off bench |
| acquisition hold | at most 1,400 cycles | 1,093 | sign-off bench, workload run |
| payload symbol errors | 0 at offsets to 1/8 of the symbol rate | 0 | sign-off bench, workload run |
| PLL loop latency | at most 12 cycles | 9 | plan, model test |
| LMS loop latency | at most 10 cycles | 7 | plan, model test |
| coverage | 90% of lines and branches | 99.1% of lines, 98.8% of branches | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | sign-off |
| scan shift | every chain | 16 chains, 4,222 flops, on the final netlist | own scan shift |
| four-state reset | no control output unknown | none, on the RTL and on the final netlist | own four-state simulation |

`runs/runs.rst` lists every run, and `runs/signoff.csv` holds the figures
that the release run recorded.

## Closed and open

Closed in release 1.0.1:

- The V1.S.2 marker of release 1.0: the router is given the corner rule,
  and 14 draws judged every window that sign-off draws on the new layout
  (`runs/release_1_0_1.rst`).
- The ring case writes each part of each of the 8 taps alone (16 writes,
  listed in `tests/cases/README.rst`), and the generator fails unless the
  output changes without each write and when it also lands in the other part
  of its tap. Release 1.0's case did this for tap 3's real part only.

Closed in release 1.0 (`runs/release_1_0.rst`): setup at SS and the own skew
(`runs/final_5.rst`), the gated-flop share (`runs/final_4.rst`), the scan_en
tree, and mutant survivors 4 and 94.

Not built: the warm start proposed for release 1.1, which would start a
returning ONU's carrier loop at its saved frequency. Its review (the section
"Warm start review" of `doc/design_review.rst`) showed that a returning ONU's
lock time is the pull-in of each burst's random carrier phase, 230 symbols
cold, 240 warm and 236 from the exact frequency, so the change cannot shorten
it. The proposal's specification is kept in `doc/plan.rst`, and its model,
cases and review runs in `eco/warm_start` (`make eco-warm-model`,
`make eco-warm-review`).

Open, each with its best figure and cause:

- DRC judges windows of 10 um, and the 45 windows over the four SRAMs are
  never drawn. The SRAMs have no layout and are checked as their LEF pins.
- The SPEF comes from the flow's one extraction rule set, the same for every
  corner, and the SRAMs have a typical view only. Paths through an SRAM at
  SS and FF, in sign-off and in the timing models, rest on that view with a
  10% derate, so they are estimates.
- Hold at FF is +6.6 ps at worst, from a context stage flop to the context
  RAM's write data. A flat timing run at a top may read hold inside a block
  a few ps worse than the block alone (see `doc/integration.rst`).
- The bench checks the crossing's internal rules by assertions in the RTL.
  Which snapshot a write at the third or fourth ring edge after the FFT
  entry joins is not seen at the ports, the write queue's second entry is
  never filled, and the edge-4 grant does not occur in a zero-delay
  simulation.
- The tone is searched on the X polarization only, as the requirements say.
  A polarization state that turns the preamble's head entirely into Y hides
  the tone, so acquisition fails there. The channel model keeps at least a
  quarter of the tone power on X.
- Mutant survivors that no port can show:
  - 10 and 14: the saved frequency estimate and integrator are stored for
    each ONU but never loaded back (a staging gate's enable and a write data
    bit). The warm start would have read them, and is not built.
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
| `signoff/` | sign-off configuration; `brx.limits.toml` is the specification's and is locked |
| `runs/` | run table, run records, layout picture and report excerpts |
| `eco/` | changes kept as patches on a copy of the sources: `warm_start`, the proposed warm start, with its model and review runs |

## Use

The test command is `make test`. It runs the model test and the sign-off
tool's lock, design, bench, coverage and mutant checks. `.ci/run` installs the
Python packages, runs it, takes the flow through placement with its own checks
(`make flow-ci`) and runs `signoff run --early` on the placed database
(`make early`).

| command | what it does |
|---|---|
| `make test` | model test, then sign-off bench, coverage and mutants |
| `make sim RUN="+test=gaps +case=workload +seed=2"` | one bench run in Verilator |
| `make cases`, `make tables` | regenerate the test cases and the RTL tables |
| `make synth`, `make floorplan`, `make place` | the flow's stages into `build/flow` |
| `make flow-ci` | placement, the floorplan and scan check, and the checks on damaged copies |
| `make early` | sign-off's early checks on the placed database |
| `make cts`, `make route`, `make final`, `make eco`, `make gds` | the back end's stages into `build/flow`; `make gds` streams the ECO stage's layout |
| `make views` | hand-off views in `build/flow/views`: GDS, abstract LEF, pin order, Liberty timing models at SS, TT and FF (one session each), netlist, SPEF, integration SDC, a note of what is estimated |
| `make views-check` | reads the LEF and each Liberty model back under a one-instance top and times it against the integration SDC |
| `make signoff` | rebuilds to GDS, runs the whole sign-off with `--record`, then `make backend-check` |
| `signoff run signoff/brx.toml -D flow=build/flow --release` | the release bars on the built layout, after `make signoff` |
| `make backend-check` | the own checks of the final layout: clock insertion, skew and slew, scan shift, four-state simulation, targets, and the gated-flop share report |
| `make backend-check-broken` | each own check on a damaged input, where it must fail |
| `make eco-warm-model`, `make eco-warm-review` | the proposed warm start's model, cases and figures, and its review's runs, on a patched copy in `build/eco/warm_start` |
| `$PYTHON_EXE scripts/drc_windows.py build/signoff/brx build/signoff/drc_seedK ...` | the windows that each DRC draw judged, their union and the windows never judged |

Tools the project needs: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only a `signoff`
run that ends in SIGNOFF PASS signs the block off.

`build/` holds every product of the flow and is not committed.

