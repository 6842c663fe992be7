# Hornbill-OCC

Hornbill-OCC is the tri-plane occupancy decoder of the perception NPU. Each
voxel query samples the top, front and side feature planes bilinearly, sums
the samples into a 16-channel INT8 feature, runs a 16-16-16 MLP on 32 INT8
MAC lanes and returns the class with the highest logit. It is one flat ASAP7
hard macro at 1.125 GHz with nine SRAM macros (eight 256 x 128 tile banks in
two ping-pong buffers, one 64 x 256 weight memory). Five configurations are
built from it: the 1.125 GHz design, a 1.25 GHz grade in the same
slot, functional ECO 1 (a tie flag in the result) on each of those two
layouts, and a compact derivative of the 1.125 GHz design with the tie flag
in a die 19.6% smaller. The ECO configurations and the derivative apply
ECO 1's patch to a copy of the RTL.

<img src="doc/layout_routed.png" alt="Routed layout, 1.125 GHz" width="480">

The routed 1.125 GHz layout. The eight tile banks stand along the north edge
as facing pairs, with the packet front end and loader in the middle channel,
and the weight memory sits in the south-east corner.

## Targets and results

All five configurations are signed off. Every figure in this file comes
from run `release_1.3.1` unless another run is named. That run was `make
signoff` in a clean checkout of commit a9bd989 (release 1.3.1) with an
empty build folder ([runs/release.rst](runs/release.rst)), and each figure
is read from the sign-off command's report of the configuration or from
the project's check that the row names. The grade's targets equal the
1.125 GHz ones except its 800 ps period, and the derivative's except its
70% utilization and its die goal of 28,700 um2.

| Target | Required | 1.125 GHz | 1.25 GHz | 1.125 GHz ECO 1 | 1.25 GHz ECO 1 | Compact |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS with the release bars | PASS, 30 passed | PASS, 30 passed | PASS, 32 passed | PASS, 32 passed | PASS, 30 passed |
| Setup, function mode | 889 ps (800 ps) at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | +40.1 ps | +46.7 ps | +33.8 ps | +23.8 ps | +35.3 ps |
| Hold at SS | 8 ps uncertainty | +34.6 ps | +35.5 ps | +34.7 ps | +31.7 ps | +35.3 ps |
| Hold at FF | 8 ps uncertainty | +12.7 ps | +15.0 ps | +12.7 ps | +12.2 ps | +10.9 ps |
| Scan shift | 100 MHz on the core clock | +4,616.9 ps | +4,418.0 ps | +4,616.7 ps | +4,417.6 ps | +4,629.3 ps |
| Shift coverage (`make project_checks`) | every register and scan port timed at SS and FF | 0 untimed | 0 untimed | 0 untimed | 0 untimed | 0 untimed |
| Query interval | ceil(512/LANES) cycles over at least 2,000 queries | 16 cycles, 2,048 queries | 16, 2,048 | 16, 2,048 | 16, 2,048 | 16, 2,048 |
| LANES | 24 to 32 | 32 | 32 | 32 | 32 | 32 |
| Placed cells | about 50,000 | 50,111 | 54,135 | 50,318 | 54,372 | 49,207 |
| SLVT share (`make project_checks`) | at most 32% of cells | 6.27% | 14.91% | 6.43% | 15.07% | 4.58% |
| Utilization at floorplan (floorplan stage, then floorplan check with taps) | 56% (derivative 70%) | 56.0%, 56.4% | 56.3%, 56.6% | base's, 56.4% | base's, 56.6% | 70.1%, 70.5% |
| Outline | about 1.6:1, long side east-west | 237.114 x 149.850 um (1.58:1) | same die | same die | same die | 206.928 x 137.970 um, core ratio 1.516 |
| Die area | at most 35,532 um2 | 35,531.5 um2 | 35,531.5 um2 | 35,531.5 um2 | 35,531.5 um2 | 28,549.9 um2 |
| Layers | signals M1 to M7, supply M8 and M9 | pass | pass | pass | pass | pass |
| Static IR drop, VDD / VSS (estimate) | 3% per rail | 1.28% / 1.93% | 1.73% / 2.29% | 1.28% / 1.93% | 1.73% / 2.29% | 0.94% / 0.90% |
| Clock skew, then port registers off the mean | the sign-off's limit at the port registers | 22.6 ps, 11.3 ps | 17.5 ps, 8.1 ps | 22.4 ps, 11.3 ps | 17.2 ps, 8.1 ps | 27.1 ps, 10.6 ps |
| Scan and reset (`make project_checks`) | full scan, shift through every chain, no control output unknown after reset | 8 chains of 1049 to 1050 flops, pass | 8 of 1049 to 1050, pass | 8 of 1049 to 1054, pass | 8 of 1049 to 1055, pass | 8 of 1050 to 1051, pass |
| DRC and LVS | no error class beyond a stock block's | pass | pass | pass | pass | pass |
| Coverage, lines and branches | 90% | 100%, 99.6% | 100%, 99.6% | 100%, 99.6% | 100%, 99.6% | 100%, 99.6% |
| Mutants, all and control | 85% and 70% | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |

The scan shift row gives the worst register setup at SS, which is
`scan_en` into a clock gate's SE pin. Hold is the same in both modes. The
layers row is the sign-off's routing check (0 signal nets above M7, none
above M9, 0 violations, shorts or opens) with the floorplan check's strap
layers. The ECO configurations keep their base's floorplan. The port
budgets (texel input delay 445 ps, query input delay 355 ps, result output
delay 400 ps) are set in the function-mode SDC and timed in the setup and
hold rows.

| Other figure (estimates marked) | 1.125 GHz | 1.25 GHz | 1.125 GHz ECO 1 | 1.25 GHz ECO 1 | Compact |
|---|---|---|---|---|---|
| Power at TT on the workload (estimate) | 62.20 mW | 68.57 mW | 62.25 mW | 68.63 mW | 62.53 mW |
| Worst SRAM input, setup at SS and hold at FF (estimate, `make sram_paths`) | +158.8, +14.4 ps | +92.9, +23.2 ps | +157.7, +14.4 ps | +92.9, +23.2 ps | +119.5, +16.3 ps |
| `scan_en` settle and hold at its SE pins, SS (`make scan_en_settle`) | 97.1, 154.1 ps | 309.5, 79.1 ps | 97.1, 154.2 ps | 309.6, 79.9 ps | 83.4, 170.0 ps |
| Timing models less flat timing, worst input and output (`make views`) | -16.94, -0.79 ps | -17.83, -0.59 ps | -16.94, -0.78 ps | -17.83, -0.59 ps | -15.18, -0.55 ps |

Under the conditions of the interface document's Latency section
(`res_ready` high, no WEIGHT, BIAS or SHIFT packet in flight, the query's
tile set closed, and no packet ahead of it waiting for a tile set or for
room in the geometry queue), a result comes 64 cycles after its query into
an empty block, 63 to 127 cycles in all, and 127 cycles in a sustained
stream. The bench checks it. Power and the IR drop rest on the macros'
typical-only Liberty views and their fixed powers, and the SRAM timing on
the typical view with a 10% derate, so those figures are estimates
([runs/power.rst](runs/power.rst)).

## Configurations

| Configuration | Status | Purpose | Sign-off configuration | Build folder | Hand-off package |
|---|---|---|---|---|---|
| `hornbill_occ` | signed off | the design at 1.125 GHz | `signoff/hornbill_occ.toml` | `build` | `build/handoff/hornbill_occ_1.3.1` |
| `hornbill_occ_1250` | signed off | a 1.25 GHz grade in the same slot | `signoff/hornbill_occ_1250.toml` | `build/1250` | `build/1250/handoff/hornbill_occ_1250_1.3.1` |
| `hornbill_occ_eco1` | signed off | the tie flag by ECO on the 1.125 GHz layout | `signoff/hornbill_occ_eco1.toml` | `build/eco1` | `build/eco1/handoff/hornbill_occ_eco1_1.3.1` |
| `hornbill_occ_1250_eco1` | signed off | the tie flag by ECO on the grade's layout | `signoff/hornbill_occ_1250_eco1.toml` | `build/1250/eco1` | `build/1250/eco1/handoff/hornbill_occ_1250_eco1_1.3.1` |
| `hornbill_occ_compact` | signed off | 1.125 GHz with the tie flag in a smaller die | `signoff/hornbill_occ_compact.toml` | `build/compact` | `build/compact/handoff/hornbill_occ_compact_1.3.1` |

Each package holds the GDS, LEF, SS and FF timing models, netlist, SPEF,
the SDC of each mode and corner, the interface and integration notes, a
summary written by the run that built it (`SUMMARY.rst`), that run's
sign-off report and project checks, and a checksum list. The integration
notes are in [doc/integration.rst](doc/integration.rst), and what changed in
each release is in [doc/release_notes.rst](doc/release_notes.rst).

## Closed and open

Closed for all five configurations:

- timing in both modes, layout, IR drop, crossings and function sign-off, and the outline goals ([runs/release.rst](runs/release.rst))
- self-contained hand-off constraints whose port slacks equal the signed-off ones (520 in function mode and 522 in shift mode, 522 and 524 with ECO 1 and in the derivative), and views under the sign-off's rebuilt check ([runs/handoff_sdc.rst](runs/handoff_sdc.rst))
- the result latency in the interface and the bench, and the power record ([runs/power.rst](runs/power.rst))
- for the grade, release 1.0's size and every pin, held by `scripts/compare_lef_pins.py` ([runs/grade_1250.rst](runs/grade_1250.rst))

Open or noted:

- **RTL equivalence is partial.** Each final netlist is proved equal to its synthesized netlist, but against the RTL 663 or 664 compare points of 26,657 (26,678 with ECO 1), the blend's products, rest on 20,000 random cycles in each of 64 runs, not on a proof ([runs/release.rst](runs/release.rst), Figures by configuration; [runs/release_1.1.rst](runs/release_1.1.rst)). Equivalence with the RTL is therefore not listed as closed.
- **Cell ceiling.** The locked limits plan 100,000 cells for the size check, twice the estimate of 50,000. It passes, so it is not listed as pending.
- **The grade's cell count.** The grade has 54,135 placed cells, 8% over the estimate, and 1,968 of them are the hold buffers of its ECO ([runs/grade_1250.rst](runs/grade_1250.rst)).
- **One mutant survives.** The mutant at `rtl/hb_mlp.sv:209` changes only clock gating and hidden-register loads in idle slots, and no test at the ports can show it. The RTL's own assertion catches it, but the mutants check leaves assertions out, and the mutants were drawn with the default seed only ([runs/mutants.rst](runs/mutants.rst)).
- **The same-word merge never fires.** The gather's merge is kept as the requirements describe it, and an assertion watches the condition in every bench run (design review G-1, [doc/design_review.rst](doc/design_review.rst)).
- **Model pessimism.** The timing models read up to 17.8 ps less slack than flat timing at 25 to 36 inputs (`qry_data` bits, `res_ready`, `tex_valid`), because the router, which writes them, times the packet skid buffer's cells with two inputs on one net differently from OpenSTA. They are never more than 0.8 ps optimistic, and `make views` fails beyond 20 ps of pessimism or 1.0 ps of optimism ([runs/handoff_sdc.rst](runs/handoff_sdc.rst)). The models' clock-to-output arcs hold no OCV derate and their checks do, so a top derates the block's cell delays and not its checks (integration notes, Views).
- **DRC coverage.** The sign-off command's DRC ran on 72 of its 360 windows. The flow's own `make lvs` was not used.
- **Four-state warning.** The four-state simulator warns "unique case: no item matches" in `hb_tex_rx` at the first two edges, before reset. No check fires.
- **Glitch power.** The lanes' glitch power is estimated at about 1.3 mW at 1.125 GHz from the toggle ratios of 1.45 in the lanes and 1.51 in the accumulators that `make glitch` measured on release 1.0's layout, and was not run through the power analysis. The grade's was not measured ([runs/power.rst](runs/power.rst), Glitch activity in the lanes).
- **No top has read the views.** No top has read the views or the hand-off SDC of any configuration. Run `handoff_1.2.1` read each timing model in a wrapper that stands for a top.
- **Estimates.** Power, IR drop and the SRAM input timing of every configuration rest on the SRAMs' typical-only views.
- **A bench that does not start.** The sign-off command's mutants check writes its bench scripts and starts about a dozen of them within a second or two, and a start can fail with "the bench did not start: prlimit: failed to execute .../test=config,seed=2.sh: Text file busy", which means that some process still held the script open for writing. CI met it twice: in the mutants check of `hornbill_occ_1250_eco1` in its run of commit 4c01083, and in that of `hornbill_occ` in its run of b330cda; both commits passed `.ci/run` in clean clones on this machine (runs `ci_before_order` and `ci_order_final`). The cause lies in the command, and the project's files play no part in it. In such a run the mutants check judges nothing, so `scripts/run_signoff.py` runs a function or whole sign-off again, up to three runs in all, when every failed item in its report is such a start and nothing else failed; it keeps each such report beside the run's folder (`function.try1.json`). Any other failure, a missing or unreadable report, or a third such run still fails, and only a run that exits 0 counts. No pending row is listed: the mutants check has passed whenever it ran, and a row would let a run that met the fault end with exit 0 and its mutants never run ([runs/compact.rst](runs/compact.rst), CI).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests and makes the patched sources of ECO 1
once. Then the sign-off command's function checks (lock, design, bench,
coverage and mutants) of the 1.125 GHz design and of the grade's ECO 1
configuration run beside the 1.125 GHz design's synthesis, layout flow
through detailed placement, equivalence proof of the placed netlist against
the RTL, early sign-off in both modes and every corner, and floorplan check
with a case that must fail. When that flow ends, three parts start side by
side: the grade's synthesis, flow through detailed placement, equivalence
proof and early sign-off; the function checks of the 1.125 GHz design's
ECO 1 configuration, with the patched model's tests; and the derivative's
flow through detailed placement, equivalence proof, early sign-off and
floorplan check with its failing cases. The ECO configurations' function
checks also serve the derivative, which reads the same patched sources.
A function check that fails only because the sign-off command could not
start a bench runs again (Open or noted, A bench that does not start).
CI fails if any part fails. In a clean clone of commit b79d74c on an
otherwise idle machine it took 763 s (run `ci_retry`, [runs/compact.rst](runs/compact.rst), CI).

| Target | Does |
|---|---|
| `make place` | synthesis and the flow through detailed placement |
| `make final` | the clock tree, routing, the ECO stage, the finish and the merged GDS |
| `make views` | the hand-off views, with the hand-off SDC and timing model checks |
| `make project_checks` | scan shift through every chain, the four-state reset check on the RTL and the final netlist, SLVT share, the floorplan check, the views' failing cases, shift coverage and the clock reports |
| `make signoff` | rebuilds all five configurations, checks each final DEF against its checksum, and runs the whole sign-off with the release bars, the project's checks, the power by unit and the SRAM paths before packing each hand-off |
| `make glitch` | the timed netlist simulation of the power record (1.125 GHz only) |

`GRADE=1250` selects the 1.25 GHz grade, `ECO=eco1` functional ECO 1 of
the selected grade, and `VARIANT=compact` the compact derivative. Each
stage keeps a database in its build folder and reruns only when the content
of its inputs changes. The tools needed are the installed sign-off command
(`signoff`), the synthesis, layout, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst), and Verilator, Yosys,
OpenROAD, OpenSTA and KLayout, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hb_pkg` sets `LANES` |
| `eco/` | Patches of functional ECO 1 to the RTL, testbench, model and vectors |
| `tb/` | The self-checking testbench, the reset, scan and timed-netlist benches, macro and clock-gate models |
| `model/`, `tests/` | The Python reference model, its tests, the generated vectors and the checks' failing cases |
| `constraints/` | SDC of the `func` and `shift` modes and of the layout flow; `1250/` holds the grade's; `handoff/` the generated hand-off SDC, with `1250/`, `eco1/`, `1250/eco1/` and `compact/` |
| `flow/`, `scripts/` | One script per layout stage, the settings by stage (`settings_1250.tcl`, `settings_eco1.tcl`, `settings_compact.tcl`), the ECO scripts, the checks, reports and pictures |
| `tools/` | Tool commands, the synthesis script, the tools' versions and the committed views of each configuration |
| `signoff/` | The five sign-off configurations and their locked limits |
| `doc/` | Specification, interface, clocking, design review, integration notes and release notes |
| `runs/` | Run table, sign-off figures, layout checksums and run records |
