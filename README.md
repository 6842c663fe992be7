# Hornbill-OCC

Hornbill-OCC is the tri-plane occupancy decoder of the perception NPU. Each
voxel query samples the top, front and side feature planes bilinearly, sums
the samples into a 16-channel INT8 feature, runs a 16-16-16 MLP on 32 INT8
MAC lanes and returns the class with the highest logit. It is one flat ASAP7
hard macro with nine SRAM macros (eight 256 x 128 tile banks in two
ping-pong buffers, one 64 x 256 weight memory), in two speed grades that
fit the same slot: `hornbill_occ` at 1.125 GHz (889 ps) and
`hornbill_occ_1250` at 1.25 GHz (800 ps), built from the same RTL,
testbench, floorplan, die, macro places and pins.

![Routed layout, 1.125 GHz](doc/layout_routed.png)

The routed layout of the 1.125 GHz design: the eight tile banks stand along
the north edge as facing pairs, with the packet front end and loader in the
middle channel, and the weight memory sits in the south-east corner. The
1.25 GHz grade ([picture](doc/layout_routed_1250.png)) has the same
floorplan.

## Release 1.3.1

Release 1.3.1 is commit a9bd989. It keeps release 1.3's five
configurations, their RTL, limits and layouts, and corrects three things
that reading release 1.3 found. `make signoff` from a clean checkout of
that commit, with an empty build folder and an empty `HOME`, rebuilt all
five configurations to the GDS and the hand-off views, ran each whole
sign-off once with the release bars, the project's own checks, the power
split and the SRAM input paths, packed each hand-off, and exited 0 after
132 minutes on 15 cores (run `release_1.3.1`,
[runs/release.rst](runs/release.rst)). All five final DEFs are equal byte
for byte to release 1.3's. Earlier records:
[release 1.3](runs/release_1.3.rst),
[release 1.2.1](runs/release_1.2.1.rst), [release 1.2](runs/release_1.2.rst),
[release 1.1](runs/release_1.1.rst), [release 1.0](runs/release_1.0.rst).

| Configuration | Status | Hand-off package |
|---|---|---|
| `hornbill_occ`, 1.125 GHz | **signed off**: SIGNOFF PASS with the release bars (30 passed), own checks pass | `build/handoff/hornbill_occ_1.3.1` |
| `hornbill_occ_1250`, 1.25 GHz | **signed off**: SIGNOFF PASS with the release bars (30 passed), own checks pass | `build/1250/handoff/hornbill_occ_1250_1.3.1` |
| `hornbill_occ_eco1`, 1.125 GHz with the tie flag | **signed off**: SIGNOFF PASS with the release bars (32 passed, six tie faults caught), own checks pass | `build/eco1/handoff/hornbill_occ_eco1_1.3.1` |
| `hornbill_occ_1250_eco1`, 1.25 GHz with the tie flag | **signed off**: SIGNOFF PASS with the release bars (32 passed, six tie faults caught), own checks pass | `build/1250/eco1/handoff/hornbill_occ_1250_eco1_1.3.1` |
| `hornbill_occ_compact`, 1.125 GHz with the tie flag, die 28,549.9 um2, 6,981.6 um2 (19.6%) less than release 1.0's | **signed off**: SIGNOFF PASS with the release bars (30 passed), own checks pass; setup +35.3 ps, hold +10.9 ps | `build/compact/handoff/hornbill_occ_compact_1.3.1` |

Changed since release 1.3 (commit dc93d99, with its records up to
5b53a24):

- **Shift mode in the sign-off.** The signed-off shift-mode SDC files
  (`constraints/hornbill_occ_shift.sdc`,
  `constraints/1250/hornbill_occ_1250_shift.sdc`) no longer hold `scan_en`
  at 1 by case analysis. Under it OpenSTA passed no rising edge through the
  42 clock gates, and the project's shift coverage count found 3,333 of
  8,449 registers (3,314 of 8,456 in the derivative) and `scan_en` untimed
  at SS and FF, in the grade `scan_in[4]` too. With `scan_en` free and its
  5 ns budget, the count finds 0 registers and 0 of 17 scan ports untimed
  in all five configurations, and `make project_checks` runs it on the
  signed-off constraints. The sign-off's shift-mode setup is now
  `scan_en` into a clock gate's SE pin: +4.617 ns at SS in `hornbill_occ`
  (+4.727 ns before), +4.418 ns in the grade (+4.723 ns); shift hold and
  the function mode are unchanged. The hand-off shift-mode files follow
  from the signed-off ones, and every port slack equals the signed-off one
  (522 ports, 524 with ECO 1 and in the derivative). The layout flow does
  not read these files ([runs/handoff_sdc.rst](runs/handoff_sdc.rst),
  Signed-off shift mode).
- **Utilization by what it divides by.** The sign-off's utilization
  divides by its `core_area_um2`, the rows' bounding box, which in the
  derivative leaves out the 18.9 um strip east of the last row where two
  macros reach the core's edge. Each package's `SUMMARY.rst` now gives
  that figure with its area and the routed utilization over the
  floorplan's core: 82.34% over 24,552.6 um2 and 74.66% over 27,078.6 um2
  in the derivative, 59.90% both ways in release 1.0's outline
  ([runs/compact.rst](runs/compact.rst), Utilization: what each figure
  divides by).
- **The derivative's clock tree on record.** Its 28.0 ps register skew
  comes from gated registers whose subtrees span the split channels (the
  latest, bias word 11 of layer 1, at 256.5 ps) against a free flop of the
  packet receiver at 228.5 ps; its SRAM lead of up to 34.3 ps against the
  30 ps aim comes from the order of the tree script's steps, which sets the
  aim from the register mean and then moves the tile-bank gates onto the
  trunk, delaying every register by 8.1 ps. No setting misses the aim, so
  the layout is unchanged ([runs/compact.rst](runs/compact.rst), Clock
  tree: skew and SRAM lead). `scripts/clock_report.tcl` now names the
  sinks that set the skew and the lead, with the tree above each.

Release 1.3 (commit dc93d99) added the compact derivative beside release
1.2.1's four configurations; its `make signoff` from a clean checkout
exited 0 after 137 minutes (run `release_1.3`,
[runs/release_1.3.rst](runs/release_1.3.rst)).

Each package holds the GDS, LEF, SS and FF timing models, netlist, SPEF,
the SDC of each mode and corner, the interface and integration notes, a
summary written by the run that built it (`SUMMARY.rst`), that run's
sign-off report and project checks, the shift-mode timing coverage, the
`scan_en` settle time and the comparison of the timing models with flat
timing, with a checksum list. The integration notes, with what differs for
the 1.25 GHz grade, what changes with ECO 1 and what differs for the
compact derivative, are in [doc/integration.rst](doc/integration.rst).

Release 1.2.1 (commit 09c3830) changed, since release 1.2: the shift-mode hand-off SDC
files no longer hold `scan_en` by case analysis, under which OpenSTA passed
no rising edge through the clock gates and left 3,333 registers untimed in
a flat top; `make views` compares each timing model, timed in a wrapper as
a top would, with flat timing at every port; the integration notes give
the `scan_en` settle time and the top's derate rule for the models; the
ECO configurations plant six tie mutants at every sign-off; and `make
signoff` runs one whole sign-off with the release bars per configuration
(run `handoff_1.2.1`, [runs/handoff_sdc.rst](runs/handoff_sdc.rst)).

## Functional ECO 1 (release 1.2)

Release 1.2 adds functional ECO 1 on both signed-off layouts: bit 36 of
`res_data`, zero until now, becomes `tie`, which is 1 when another class
has exactly the winning logit (doc/interface.rst, Argmax and Result). The
ECO is a script on each grade's routed database, as make rebuilds it, so
either grade keeps its slot with the same function. The released RTL,
testbench, model and vectors stay as they are; the changes are patches in
`eco/`, which make applies to a copy in `build/eco1/src`.

| Configuration | Start layout | Build |
|---|---|---|
| `hornbill_occ_eco1`, 1.125 GHz | release 1.0's final database | `make ECO=eco1 ...`, in `build/eco1` |
| `hornbill_occ_1250_eco1`, 1.25 GHz | release 1.1's grade | `make GRADE=1250 ECO=eco1 ...`, in `build/1250/eco1` |

Each compare node of the argmax flags equal operands from the group
propagates of its own prefix tree, so the new logic is 200 cells (230 in
the grade) and 7 scan flops, where 32-bit equality detectors took 868 and
failed timing by loading start nets (specification, Functional ECO 1: tie
flag; [runs/eco1.rst](runs/eco1.rst)).

| Figure (run `release_1.2`) | 1.125 GHz ECO | 1.25 GHz ECO |
|---|---|---|
| Setup at SS, hold at FF | +33.8 ps (new `arg_tie` path), +12.7 ps | +23.8 ps (new `arg_tie` path), +12.2 ps |
| Cells added, removed, moved, resized | 207, 0, 0, 0 | 237, 0, 0, 0 |
| Nets routed again | 653 | 733 |
| Placed cells | 50,318 | 54,372 |
| Power at TT (estimate) | 62.25 mW | 68.63 mW |
| Static IR drop (estimate) | 1.93% on VSS | 2.29% on VSS |
| SLVT share of the final netlist | 6.43% | 15.07% |
| Scan chain lengths | 1049 to 1054 | 1049 to 1055 |

## Compact derivative (release 1.3)

`hornbill_occ_compact` is the 1.125 GHz design with the tie flag, laid out
anew from a full synthesis of the patched RTL at 70% utilization at the
floorplan: a die of 206.928 x 137.970 um (28,549.9 um2), 19.6% or
6,981.6 um2 smaller than release 1.0's, within the goal of 28,700 um2. It
keeps release 1.0's data flow (bank row along the north edge in facing
pairs, front ends in an 18.4 um middle channel, weight macro in the
south-east corner under the east bank column) and its pins' edges and
order, at new positions. The plan is the specification's section on the
derivative, its review DR-17 to DR-21, and the runs that decided it are in
[runs/compact.rst](runs/compact.rst): ten floorplans judged at global
route, and a power grid redrawn so that the east column joins the rest
through the 2.83 um gap between the macros.

![Routed layout, compact derivative](doc/compact_layout.png)

| Figure (runs `compact_signoff` and `release_1.3`, same final DEF) | `hornbill_occ_eco1` | `hornbill_occ_compact` |
|---|---|---|
| Die | 35,531.5 um2 | 28,549.9 um2 (-19.6%) |
| Utilization at floorplan, synthesized cells and macros over the floorplan's core | 56.0% | 70.1% |
| Utilization routed, cells, taps and macros over the floorplan's core | 59.90% of 33,878.5 um2 | 74.66% of 27,078.6 um2 |
| Utilization routed by the sign-off, over its `core_area_um2` (the rows' bounding box) | 59.90% of 33,878.5 um2 | 82.34% of 24,552.6 um2 |
| Setup at SS, hold at FF | +33.8 ps, +12.7 ps | +35.3 ps, +10.9 ps |
| Cells of the final netlist | 50,318 | 49,207 |
| SLVT share | 6.43% | 4.58% |
| Power at TT (estimate) | 62.25 mW | 62.53 mW |
| Static IR drop, VDD / VSS (estimate) | 1.28% / 1.93% | 0.94% / 0.90% |
| Clock skew at the registers, SS (`scripts/clock_report.tcl`) | 21.6 ps | 28.0 ps: gated subtrees across the split channels |
| SRAM clock lead on the register mean, SS (aim 30 ps; `scripts/clock_report.tcl`) | tile banks 11.6 to 17.6 ps, weight SRAM 29.7 ps (release 1.0's layout) | tile banks 28.5 to 34.3 ps, weight SRAM 27.7 ps: the tile gates load the trunk after the aim is set |

Run `release_1.3`, from a clean checkout, rebuilt it to the same final DEF
as the working folder and gave SIGNOFF PASS with the release bars (30
passed) and passing project checks (scan shift through every chain, the
four-state reset check on the RTL and the final netlist, SLVT share, and
the floorplan check holding its utilization, core ratio, pin edges and
order, macro orientations, chains and layers). `make VARIANT=compact ...`
builds it in `build/compact`. CI runs its flow through detailed placement,
the equivalence proof of its placed netlist, its early sign-off and its
floorplan check. Open for it, as for the other
configurations: power and drop are estimates on the SRAMs' typical-only
views, and no top has read its views; its timing models read up to 15.2 ps
less slack than flat timing at inputs (within the correlation check's
bound).

## Targets and results

Every figure comes from run `release_1.1` (the sign-off command's report of
each configuration, or the project's check or script named) unless another
run is named. Its 1.125 GHz figures equal those of run `release_1.0`, and
its 1.25 GHz figures those of the working-folder run `grade_signoff`, since
the final DEFs are the same. Run `release_1.2` rebuilt both final DEFs
byte for byte and gave the same sign-off figures.

| Target | Required | 1.125 GHz | 1.25 GHz |
|---|---|---|---|
| Clock, function mode | 889 or 800 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | setup +40.1 ps, TNS 0 | setup +46.7 ps, TNS 0 |
| Hold | SS and FF, 8 ps uncertainty | +34.6 ps at SS, +12.7 ps at FF | +35.5 ps at SS, +15.0 ps at FF |
| Scan shift mode | 100 MHz | register setup +4.6169 ns (`scan_en` into a clock gate's SE pin), output setup +4.711 ns at SS, every register timed (run `shift_signoff_1.3.1`) | register setup +4.418 ns, output setup +4.7318 ns at SS, every register timed (run `shift_signoff_1.3.1`) |
| Query interval | ceil(512/LANES) = 16 cycles at 32 lanes | 16 cycles | 16 cycles |
| Workload length | at least 2,000 queries | 2,048 | 2,048 |
| LANES | 24 to 32, nearest 50,000 placed cells | 32 (`runs/sizing.rst`) | 32 |
| Placed cells | about 50,000 | 50,111 | 54,135 |
| SLVT share of the final netlist | at most 32% of cells | 6.27% (16.6% after synthesis) | 14.91% (21.4% after synthesis) |
| Utilization at floorplan | 56% | 56.0% of the core for the synthesized cells and macros, 56.4% with the tap cells (the floorplan check's count) | the same core: 56.3% and 56.6% (the grade's synthesized cells take 6,268 um2 against 6,171.5) |
| Outline | rectangle about 1.6:1, long side east-west; die area at most 35,532 um2 | die 237.114 x 149.850 um (1.58:1), 35,531.5 um2 | the same die, macro places and pins |
| Routing | signals M1 to M7, supply M8 and M9 | 0 router violations, 0 overflow | 0 router violations, 0 overflow |
| Static IR drop | 3% per rail | 1.28% on VDD, 1.93% on VSS (estimate) | 1.73% on VDD, 2.29% on VSS (estimate) |
| Clock | skew, port registers near the mean | skew 22.6 ps, port registers within 11.3 ps of the mean | skew 17.5 ps, port registers within 8.1 ps of the mean |
| DRC and LVS | no error class beyond a stock block's | pass | pass |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | the same bench: 100%, 99.6% |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Hand-off views | rebuilt views equal the committed ones | LEF, SS and FF models and four SDC files equal | the same, and the LEF's size and pins equal 1.0's |

The clock row gives the sign-off's `clock_skew_ns` and `port_skew_ns`
figures. The scan shift row gives the sign-off's `setup/shift/SS` and
`output_setup/shift/SS` items. Up to release 1.3 the signed-off shift mode
held `scan_en` at 1 and the register setup read +4.7273 ns (+4.7227 ns in
the grade), with 3,333 registers behind the clock gates untimed; release
1.3.1 leaves `scan_en` free ([runs/handoff_sdc.rst](runs/handoff_sdc.rst),
Signed-off shift mode). The two utilization figures count different things:
the floorplan stage divides the synthesized cells and macros by the core
area, and the floorplan check adds the tap cells.

Other figures:

| Figure | 1.125 GHz | 1.25 GHz | Source |
|---|---|---|---|
| Result latency, `res_ready` high, no configuration in flight | 64 cycles into an empty block, 63 to 127 in all, 127 in a sustained stream | the same in cycles | interface document, Latency; checked by the bench |
| Power at TT on the workload | 62.2 mW (estimate), 35.9 mW of it in the SRAM macros | 68.6 mW (estimate), 37.8 mW in the SRAM macros | [runs/power.rst](runs/power.rst), [runs/grade_1250.rst](runs/grade_1250.rst) |
| Standard-cell leakage at TT | 0.059 mW | 0.095 mW, of which SLVT 0.080 mW | `make power_by_unit` |
| Worst SRAM input, setup at SS and hold at FF | +158.8 ps, +14.4 ps (estimate) | +92.9 ps, +23.2 ps (estimate) | `make sram_paths` |
| Lane glitch activity | 1.45 times the zero-delay toggles (accumulators 1.51), not in the power figure | not measured | `make glitch`, [runs/power.rst](runs/power.rst) |
| Hand-off SDC | 520 port slacks in function mode and 522 in shift mode (`scan_en` included) equal the signed-off constraints'; every register and scan port is timed at SS and FF | the same: 520 and 522 | `make views`, [runs/handoff_sdc.rst](runs/handoff_sdc.rst) (run `shift_signoff_1.3.1`) |
| `scan_en` settle and hold at its 8,440 SE pins, SS | 97.1 ps before a clock edge, 154.1 ps after one | 309.5 ps, 79.1 ps | `make scan_en_settle` (run `handoff_1.2.1`), integration notes, Test |
| Timing models against flat timing, worst port | outputs within 0.8 ps; inputs up to 16.9 ps pessimistic | outputs within 0.6 ps; inputs up to 17.8 ps pessimistic | `make views` (run `handoff_1.2.1`) |

Power and the IR drop rest on the macros' typical-only Liberty views and
their fixed powers, and the SRAM timing on the typical view with a 10%
derate, so those figures are estimates.

The RTL was frozen at commit a872eb0 and serves both grades. One assertion
(`a_single_pending`, design review G-1) was added since, and synthesis
gives the same netlist byte for byte. The outline that 56% utilization gave
is fixed in `flow/settings.tcl` and is a goal of both locked limits:

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 237.114 | 149.850 | 35,531.5 |
| Core | 232.794 | 145.530 | 33,878.5 |

## The 1.25 GHz grade

The grade is `signoff/hornbill_occ_1250.toml`, which includes the locked
`signoff/hornbill_occ_1250.limits.toml` (the 1.125 GHz limits with the
function period at 0.800 ns). Its mode SDC files are in `constraints/1250`
(only the period differs; the stream budgets are the same in ps), its
settings by stage in `flow/settings_1250.tcl`, read after
`flow/settings.tcl`, and its build in `build/1250`. The closure plan is in
the specification (Speed grade at 1.25 GHz), the review findings DR-9 to
DR-11 in [doc/design_review.rst](doc/design_review.rst), and the runs that
decided it in [runs/grade_1250.rst](runs/grade_1250.rst). In short: the
repair's price of speed rises to 20, `scan_en` gets the whole period in the
flow SDC, the floorplan takes release 1.0's pins, the read-mux cells stay
in their channels, the SRAM launch flops are LVT, every hold buffer on an
SRAM input path is the smallest SLVT buffer, and the ECO's hold floor is
10 ps.

## Closed and open

Closed for both configurations: timing, layout, IR drop, crossings and
function sign-off in both modes; the outline goal; self-contained hand-off
constraints; views under the sign-off's rebuilt check; the result latency
in the interface and the bench; the power record. Closed for the grade
besides: the same slot as release 1.0 (size and every pin, checked by
`scripts/compare_lef_pins.py`, which fails on a moved pin in
`tests/cases/lef_pin_moved.sh`).

Equivalence: the final netlist of each configuration is proved equal to its
synthesized netlist (the `equiv` check). Against the RTL (the `rtl` check)
the proof is not complete: 663 (1.125 GHz) and 664 (1.25 GHz) of 26,657
compare points, the blend's products, rest on 20,000 random cycles in each
of 64 runs with no difference, not on a proof. Equivalence with the RTL is
therefore not listed as closed.

Left open or noted:

- The locked limits plan 100,000 cells for the size check, twice the
  50,000 that the requirements give as the estimate. It passes and is not
  listed as pending, since nothing fails under it.
- The grade has 54,135 placed cells, 8% over the estimate of about 50,000;
  1,968 of them are the hold buffers of its ECO.
- The mutant at `rtl/hb_mlp.sv:209` survives. It changes only clock gating
  and hidden-register loads in idle slots, and no test at the ports can show
  it ([runs/mutants.rst](runs/mutants.rst)). The RTL's own assertion catches
  it, but the mutants check leaves assertions out. The mutants were drawn
  with the default seed only.
- The same-word merge of the gather can never fire (design review G-1). It
  is kept as the requirements describe it, and an assertion watches the
  condition in every bench run.
- The timing models read up to 17.8 ps less slack than flat timing at 25
  to 36 inputs (`qry_data` bits, `res_ready`, `tex_valid`), because the
  router, which writes them, times the packet skid buffer's cells with two
  inputs on one net differently from OpenSTA. They are never more than
  0.8 ps optimistic. `make views` allows that pessimism up to 20 ps and
  fails beyond it, or beyond 1.0 ps of optimism ([runs/handoff_sdc.rst](runs/handoff_sdc.rst)).
  The models' clock-to-output arcs hold no OCV derate and their checks do,
  so a top derates the block's cell delays and not its checks
  (integration notes, Views).
- The sign-off command's DRC ran on 72 of its 360 windows. The flow's own
  `make lvs` was not used.
- The four-state simulator warns "unique case: no item matches" in
  `hb_tex_rx` at the first two edges, before reset; no check fires.
- The lanes' glitch power is estimated at about 1.3 mW at 1.125 GHz from
  the toggle ratio and was not run through the power analysis; the grade's
  was not measured.
- No top has read the views or the hand-off SDC of any configuration. Run
  `handoff_1.2.1` read each timing model in a wrapper that stands for a
  top, under the hand-off SDC files.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests; then, for the 1.125 GHz design, the
sign-off command's function checks (lock, design, bench, coverage and
mutants) beside synthesis, the layout flow through detailed placement, an
equivalence proof of the placed netlist against the RTL, the early
sign-off of the placed design (constraints and taps in both modes and every
corner) and the floorplan check with a case that must fail; then four
parts side by side: the 1.25 GHz grade's synthesis, flow through detailed
placement, equivalence proof of its placed netlist and early sign-off; the
function checks on the patched sources for each ECO 1 configuration (and
the patched model's tests), which also serve the compact derivative; and
the compact derivative's flow through detailed placement, equivalence
proof of its placed netlist, early sign-off and floorplan check with its
failing cases. Each part's output is shown
when it ends; CI fails if any part failed. In a clean clone of commit
f81bb86 it took 446 s (run `ci_1.3_equiv`), and in one of a9bd989, beside a
`make signoff` run, 650 s (run `ci_1.3.1`).

Every target takes `GRADE=1250` to work on the 1.25 GHz grade in
`build/1250`; without it a target works on the 1.125 GHz design in
`build`. `ECO=eco1` works on functional ECO 1 of that grade, in its
`eco1/` build folder. `VARIANT=compact` works on the compact derivative in
`build/compact`. `make final` continues through the clock tree, routing, the ECO
stage and the finish to `build/flow/6_final.def` and the merged GDS.
`make views` builds the hand-off views and checks the hand-off SDC (and,
for the grade, compares its abstract with release 1.0's). `make signoff`
rebuilds all five configurations from a clean checkout, one after the
other, the compact derivative last, checks that each layout comes out byte
for byte as released (`runs/release_defs.sha256`,
`runs/release_eco_defs.sha256`, `runs/release_compact_defs.sha256`), and for
each configuration runs the
whole sign-off with the release bars (`signoff run --release`, which runs
every check and allows nothing open), the project's own checks (scan shift
through every chain, the four-state reset check on the RTL and on the final
netlist, the SLVT share, the floorplan check, the views' and hand-off
constraints' failure cases, clock skew and insertion delay), the power by
unit and the SRAM input paths, and packs the hand-off with a summary of
that run. `make glitch` runs the timed netlist
simulation of the power record (1.125 GHz only). Each stage keeps a
database in the build folder and reruns only when the content of its
inputs changes.

The tools needed are the installed sign-off command (`signoff`), the
synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), and the open tools Verilator, Yosys,
OpenROAD, OpenSTA and KLayout, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hb_pkg` sets `LANES` |
| `eco/` | Patches of functional ECO 1 to the RTL, testbench, model and vectors |
| `tb/` | The self-checking testbench, the reset, scan and timed-netlist benches, macro and clock-gate models |
| `model/`, `tests/` | The Python reference model, its tests and the generated vectors |
| `constraints/` | SDC for the `func` and `shift` modes and for the layout flow; `1250/` holds the grade's; `handoff/` holds the generated hand-off SDC (`handoff/1250/` the grade's) |
| `flow/`, `scripts/` | One script per layout stage, the settings by stage (`settings_1250.tcl` for the grade), the checks, reports and pictures |
| `tools/` | Tool commands, the synthesis script, the tools' versions and the committed views (`views/1250/` the grade's) |
| `signoff/` | Sign-off configurations of both grades and of ECO 1 on each, the locked limits and open items |
| `doc/` | Specification, interface, clocking, design review and integration notes |
| `runs/` | Run table and records |
