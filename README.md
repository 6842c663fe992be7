# Hornbill-OCC

Hornbill-OCC is the tri-plane occupancy decoder of the perception NPU. Each
voxel query samples the top, front and side feature planes bilinearly, sums
the samples into a 16-channel INT8 feature, runs a 16-16-16 MLP on 32 INT8
MAC lanes and returns the class with the highest logit. It is one flat ASAP7
hard macro at 1.125 GHz with nine SRAM macros (eight 256 x 128 tile banks in
two ping-pong buffers, one 64 x 256 weight memory).

![Routed layout](doc/layout_routed.png)

The routed layout (run `chain_4`): the eight tile banks stand along the north
edge as facing pairs, with the packet front end and loader in the middle
channel, and the weight memory sits in the south-east corner.

## Targets and results

Status: **signed off.** `make signoff` from a clean checkout of commit
8cf6c0b gave SIGNOFF PASS in both modes at SS, TT and FF, and the project's
own checks passed (run `release` in `runs/`). Every figure below comes from
that layout, which is the layout of run `signoff_pass`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, function mode | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | setup WNS +40.1 ps, TNS 0 | `signoff_pass` |
| Hold | SS and FF, 8 ps uncertainty | +34.6 ps at SS, +12.7 ps at FF | `signoff_pass` |
| Scan shift mode | 100 MHz | setup +4.71 ns, hold as in function mode | `signoff_pass` |
| Query interval | ceil(512/LANES) = 16 cycles at 32 lanes | 16.00 cycles | bench `+test=workload` |
| Workload length | at least 2,000 queries | 2,048 | bench `+test=workload` |
| LANES | 24 to 32, nearest 50,000 placed cells | 32 | `runs/sizing.rst` |
| Placed cells | about 50,000 | 50,111 | `signoff_pass` |
| SLVT share | at most 32% of cells | 6.3% of the final netlist (16.6% after synthesis) | `signoff_pass`, `make synth` |
| Utilization at floorplan | 56% | 56.0% (59.9% routed) | `signoff_pass` |
| Outline | rectangle about 1.6:1, long side east-west | die 237.114 x 149.850 um (1.58:1) | `signoff_pass` |
| Routing | signals M1 to M7, supply M8 and M9 | 0 router violations, 0 overflow | `scan_out_fix` |
| Static IR drop | 3% per rail | 1.28% on VDD, 1.93% on VSS (estimate) | `signoff_pass` |
| Clock | skew, port registers near the mean | skew 22.6 ps, port registers within 11.3 ps of the mean, slew 30.0 ps | `signoff_pass` |
| DRC and LVS | no error class beyond a stock block's | pass | `signoff_pass` |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | `signoff_pass` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `release` |

Power (62.2 mW at TT on the workload) and the IR drop rest on the macros'
typical-only Liberty views and their fixed powers, and the SRAM timing on
the typical view with a 10% derate, so those figures are estimates.

The RTL is frozen at commit a872eb0 ("RTL assertions judge only states
reached after a reset"). The outline that 56% utilization gave for it is
fixed in `flow/settings.tcl`:

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 237.114 | 149.850 | 35,531.5 |
| Core | 232.794 | 145.530 | 33,878.5 |

Standard cells and taps take 6,301 um2 of the core at floorplan and the nine macros
12,792 um2. The locked limits plan 100,000 cells for the size check, twice
the 50,000 that the requirements give as the estimate.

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
the finish to `build/flow/6_final.def` and the merged GDS. `make signoff`
rebuilds everything from a clean checkout and runs the whole sign-off and
the project's own checks (scan shift through every chain, the four-state
reset check, the SLVT share, utilization, clock skew and insertion delay).
Each stage keeps a database in `build/flow` and reruns only when the content
of its inputs changes.

The tools needed are the installed sign-off command (`signoff`), the
synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), and the open tools Verilator, Yosys,
OpenROAD, OpenSTA and KLayout, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hb_pkg` sets `LANES` |
| `tb/` | The self-checking testbench, the reset and scan benches, macro and clock-gate models |
| `model/`, `tests/` | The Python reference model, its tests and the generated vectors |
| `constraints/` | SDC for the `func` and `shift` modes and for the layout flow |
| `flow/`, `scripts/` | One script per layout stage, the checks and pictures |
| `tools/` | Tool commands, the synthesis script and the tools' versions |
| `signoff/` | Sign-off configuration, the locked limits and open items |
| `doc/` | Specification, interface, clocking and design review |
| `runs/` | Run table and records |
