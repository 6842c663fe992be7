# Hornbill-OCC

Hornbill-OCC is the tri-plane occupancy decoder of the perception NPU. Each
voxel query samples the top, front and side feature planes bilinearly, sums
the samples into a 16-channel INT8 feature, runs a 16-16-16 MLP on 32 INT8
MAC lanes and returns the class with the highest logit. It is one flat ASAP7
hard macro at 1.125 GHz with nine SRAM macros (eight 256 x 128 tile banks in
two ping-pong buffers, one 64 x 256 weight memory).

![Routed layout](doc/layout_routed.png)

The routed layout: the eight tile banks stand along the north edge as
facing pairs, with the packet front end and loader in the middle channel,
and the weight memory sits in the south-east corner.

## Release 1.0

Status: **signed off.** Release 1.0 is commit 937bf4f. `make signoff`
from a clean checkout of that commit rebuilt the design to the GDS and the
hand-off views and gave SIGNOFF PASS in both modes at SS, TT and FF, the
release bars (`signoff run --release`) passed too, and the project's own
checks passed (run `release_1.0`, [runs/release.rst](runs/release.rst)).
The hand-off package is `build/handoff/hornbill_occ_1.0`, which
`make signoff` fills with the GDS, LEF, SS and FF timing models, netlist,
SPEF, the SDC of each mode and corner, the interface and integration notes
and the sign-off record, with a checksum list. The integration notes are in
[doc/integration.rst](doc/integration.rst).

## Targets and results

Every figure comes from run `release_1.0` unless another run is named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, function mode | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | setup WNS +40.1 ps, TNS 0 | `release_1.0` |
| Hold | SS and FF, 8 ps uncertainty | +34.6 ps at SS, +12.7 ps at FF | `release_1.0` |
| Scan shift mode | 100 MHz | setup +4.71 ns at SS, hold as in function mode | `release_1.0` |
| Query interval | ceil(512/LANES) = 16 cycles at 32 lanes | 16.00 cycles | bench `+test=workload` |
| Workload length | at least 2,000 queries | 2,048 | bench `+test=workload` |
| LANES | 24 to 32, nearest 50,000 placed cells | 32 | `runs/sizing.rst` |
| Placed cells | about 50,000 | 50,111 | `release_1.0` |
| SLVT share | at most 32% of cells | 6.3% of the final netlist (16.6% after synthesis) | `release_1.0` |
| Utilization at floorplan | 56% | 56.0% (59.9% routed) | `release_1.0` |
| Outline | rectangle about 1.6:1, long side east-west; die area at most 35,532 um2 | die 237.114 x 149.850 um (1.58:1), 35,531.5 um2 | `release_1.0` |
| Routing | signals M1 to M7, supply M8 and M9 | 0 router violations, 0 overflow | `release_1.0` |
| Static IR drop | 3% per rail | 1.28% on VDD, 1.93% on VSS (estimate) | `release_1.0` |
| Clock | skew, port registers near the mean | skew 22.6 ps, port registers within 11.3 ps of the mean | `release_1.0` |
| DRC and LVS | no error class beyond a stock block's | pass | `release_1.0` |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | `release_1.0` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `release_1.0` |
| Hand-off views | rebuilt views equal the committed ones | LEF, SS and FF models and four SDC files equal | `release_1.0` |

Other figures of the release:

| Figure | Value | Source |
|---|---|---|
| Result latency, `res_ready` high, no configuration in flight | 64 cycles into an empty block, 63 to 127 in all, 127 in a sustained stream | interface document, Latency; checked by the bench |
| Power at TT on the workload | 62.2 mW (estimate), 35.9 mW of it in the SRAM macros | [runs/power.rst](runs/power.rst) |
| Lane glitch activity | 1.45 times the zero-delay toggles (accumulators 1.51), not in the power figure | `make glitch`, [runs/power.rst](runs/power.rst) |
| Hand-off SDC | 520 port slacks in each mode and corner equal to the signed-off constraints' | `make views`, [runs/handoff_sdc.rst](runs/handoff_sdc.rst) |

Power and the IR drop rest on the macros' typical-only Liberty views and
their fixed powers, and the SRAM timing on the typical view with a 10%
derate, so those figures are estimates.

The RTL was frozen at commit a872eb0. One assertion (`a_single_pending`,
design review G-1) was added since, and synthesis gives the same netlist
byte for byte. The outline that 56% utilization gave is fixed in
`flow/settings.tcl` and is a goal of the locked limits:

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 237.114 | 149.850 | 35,531.5 |
| Core | 232.794 | 145.530 | 33,878.5 |

## Closed and open

Closed in this release: timing, layout, IR drop, equivalence, crossings and
function sign-off in both modes; the outline goal; self-contained hand-off
constraints; views under the sign-off's rebuilt check; the result latency
in the interface and the bench; the power record.

Left open or noted:

- The locked limits plan 100,000 cells for the size check, twice the
  50,000 that the requirements give as the estimate. It passes and is not
  listed as pending, since nothing fails under it.
- The mutant at `rtl/hb_mlp.sv:209` survives. It changes only clock gating
  and hidden-register loads in idle slots, and no test at the ports can show
  it ([runs/mutants.rst](runs/mutants.rst)). The RTL's own assertion catches
  it, but the mutants check leaves assertions out. The mutants were drawn
  with the default seed only.
- The same-word merge of the gather can never fire (design review G-1). It
  is kept as the requirements describe it, and an assertion now watches the
  condition in every bench run.
- The timing models keep the block's 5% OCV derate in their arcs, so a top
  that derates every cell must leave this block out.
- The sign-off command's DRC ran on 72 of its 360 windows. The flow's own
  `make lvs` was not used.
- The four-state simulator warns "unique case: no item matches" in
  `hb_tex_rx` at the first two edges, before reset; no check fires.
- The lanes' glitch power is estimated at about 1.3 mW from the toggle
  ratio and was not run through the power analysis.
- No top has read the views or the hand-off SDC.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off command's function checks
(lock, design, bench, coverage and mutants), synthesis, the layout flow
through detailed placement, an equivalence proof of the placed netlist
against the RTL, the early sign-off of the placed design (constraints and
taps in both modes and every corner), and the floorplan check with a case
that must fail.

`make final` continues through the clock tree, routing, the ECO stage and
the finish to `build/flow/6_final.def` and the merged GDS. `make views`
builds the hand-off views and checks the hand-off SDC. `make signoff`
rebuilds everything from a clean checkout, runs the whole sign-off and the
project's own checks (scan shift through every chain, the four-state reset
check, the SLVT share, utilization, clock skew and insertion delay), prints
the power by unit and packs the hand-off. `make glitch` runs the timed
netlist simulation of the power record. Each stage keeps a database in
`build/flow` and reruns only when the content of its inputs changes.

The tools needed are the installed sign-off command (`signoff`), the
synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), and the open tools Verilator, Yosys,
OpenROAD, OpenSTA and KLayout, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hb_pkg` sets `LANES` |
| `tb/` | The self-checking testbench, the reset, scan and timed-netlist benches, macro and clock-gate models |
| `model/`, `tests/` | The Python reference model, its tests and the generated vectors |
| `constraints/` | SDC for the `func` and `shift` modes and for the layout flow; `handoff/` holds the generated hand-off SDC |
| `flow/`, `scripts/` | One script per layout stage, the checks, reports and pictures |
| `tools/` | Tool commands, the synthesis script, the tools' versions and the committed views |
| `signoff/` | Sign-off configuration, the locked limits and open items |
| `doc/` | Specification, interface, clocking, design review and integration notes |
| `runs/` | Run table and records |
