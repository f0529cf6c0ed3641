# brx: burst receiver engine

`brx` is one burst receiver engine of a coherent PON OLT DSP, hardened as a
flat ASAP7 block at 1.0 GHz. It takes one upstream burst at a time, finds the
burst's carrier tone with a 256-point FFT, locks a carrier PLL to it, trains a
2x2 LMS equalizer on the preamble and streams equalized dual-polarization soft
symbols to the demapper. A configuration ring on its own 250 MHz clock sets
the loop gains, step sizes, search window and initial taps, and a context
store keeps each ONU's taps and PLL state between bursts. The top module is
`brx_engine`, with N = 2 taps per FIR.

![Routed design, release 1.0](runs/release_1_0.png)

## Release 1.0

Release 1.0 is commit 013ef2b. The block is signed off by the project's
rule: on a clean clone of that commit, `make signoff THREADS=8` ended in
SIGNOFF PASS, with the lock compared, and every own check of
`make backend-check` passed. `signoff run signoff/brx.toml --release` on the
same layout also ended in SIGNOFF PASS (29 checks passed, `record` among
them). Sign-off's DRC judges a draw of 40 of the die's 198 windows, and a
later draw found one DRC marker in the release layout (see the open items),
so the layout is signed off but not free of DRC errors, and the DRC target
is missed there. The record is `runs/release_1_0.rst`, and every figure
below comes from that run unless the table names another. The commits after
013ef2b add records and documents, one fix to the target check's damaged
copy (commit 9d6ecf4), which `make signoff` does not run, the ECO
stage's move of one clock gate for the DRC marker below, which has not been
through a whole sign-off, and 15 more lone tap writes in the ring case.
Release 1.0's ring case wrote a tap's real part alone for tap 3 only, so a
write that leaks from one part of another tap into its other part was not
seen. The ring case now writes each part of each of the 8 taps alone, 16
writes (listed in `tests/cases/README.rst`), and the generator fails unless
the output changes when any one of them also lands in the other part of its
tap.

The RTL was frozen at commit 7208117 and changed once since, for the
gated-flop requirement (the configuration crossing and the stall root
buffer, with the reason in `runs/final_4.rst`). The block is one flat level,
so the flat timing check across a hierarchy does not apply.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| setup, `func` | slack >= 0 at 1.0 GHz | +9.5 ps SS, +168.2 ps TT, +210.7 ps FF | sign-off |
| setup, `shift` | slack >= 0 at 100 MHz | +674.4 ps SS, +757.9 ps TT, +800.9 ps FF | sign-off |
| hold, both modes | slack >= 0 | +18.0 ps SS, +13.9 ps TT, +6.7 ps FF | sign-off |
| placed cells | about 50,000 | 52,733 and 1,979 taps after placement, 57,892 at sign-off | placement report, sign-off |
| utilization | 53% | 52.48% of the fixed outline as planned, 52.6% after placement repair | floorplan check, placement report |
| outline | 1.6:1, fixed at freeze | core 170.208 x 106.380 um at (1.08, 1.08), die 172.368 x 108.540 um (18,708.8 um2) | floorplan check, sign-off goal |
| SLVT share | at most 28% of cells | 5.0% of 57,892 | own target check |
| gated flops | at least 85%, stall among the enables | 89.4% of 4,222 flops | own target check |
| clock-gated flop share report | a report | `build/flow/reports/gated_flops.txt`, excerpt in `runs/excerpts/release_1_0_gated_flops.txt` | own target check |
| insertion delay | at most 350 ps at SS | 253.7 ps at the latest pin; 215.8 ps mean at the port registers | own clock report, sign-off |
| skew | within 80 ps over flops, gates and SRAM pins | 60.0 ps (193.7 to 253.7 ps); sign-off's register skew 37.2 ps, port skew 20.0 ps | own clock report, sign-off |
| clock pin slew | at most 60 ps at TT | 49.6 ps `core_clk`, 35.2 ps `ring_clk` | own clock report |
| routing | no overflow, M1 to M7 | no overflow, 0 router violations, no net above M7 | flow, own target check |
| DRC, LVS | no error beyond a stock block's | 0 judged markers in the 40 of 198 windows that sign-off drew; one V1.S.2 marker in a later draw (see below); LVS clean | sign-off, `--only drc` draws |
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

Closed in this release:

- Setup at SS, which final-4 missed by 0.3 ps: the route stage now repeats
  its repair on each new global route at a 20 ps margin (`runs/final_5.rst`).
- The own skew over flops, gates and SRAM pins, 91.1 ps in final-5: the
  clock tree stage moves clock pins off trunk nets (`runs/final_5.rst`).
- The gated-flop share, 79.6% in final-3, now 89.4% (`runs/final_4.rst`).
- scan_en is built and mended in the flow, and the ECO stage found nothing to
  split or swap.
- Mutant survivors 4 and 94 are killed by case changes.

Open, each with its best figure and cause:

- DRC is sampled, and the release layout has at least one DRC error. Each
  sign-off run draws 40 of the die's 198 windows. Twelve more draws on the
  release layout (`--seed` 2 to 13) brought the windows checked to 141 of
  198, and seed 5 found one marker of V1.S.2 (corner-to-corner spacing of
  two V1 vias, 23 nm) at (163.36, 57.95), at the east end of clock gate
  `u_output.u_gate_skid.u_icg`. Final-3 had one of the same rule at another
  clock gate's pin, which its ECO mended by moving the gate one site. The
  router does not know this rule. Seed 13 found the same marker, the other
  draws passed, and 57 windows were never drawn. The ECO stage now moves
  that gate one site west. On a copy of the release layout the move routed
  with 0 violations, and the draws of seeds 5 and 1, LVS and slack passed
  (setup +9.5 ps, hold +6.7 ps). It waits for a whole sign-off, so `make
  signoff` on this checkout gives a layout that is not release 1.0's.
- The SPEF comes from the flow's one extraction rule set, the same for every
  corner, and the SRAMs have a typical view only. Paths through an SRAM at
  SS and FF, in sign-off and in the timing models, rest on that view with a
  10% derate, so they are estimates.
- Hold at FF is +6.7 ps at worst, from a context stage flop to the context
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
| `signoff/` | sign-off configuration; `brx.limits.toml` is the specification's and is locked |
| `runs/` | run table, run records, layout picture and report excerpts |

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

Tools the project needs: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only a `signoff`
run that ends in SIGNOFF PASS signs the block off.

`build/` holds every product of the flow and is not committed.

