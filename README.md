# Pompeii-RF

Pompeii-RF is the operand delivery block of a wide out-of-order core. It
delivers the 24 source operands of twelve issue slots every cycle from six
cluster partitions (`rf_cluster`), each with a 12-entry register cache, a use
predictor, the first-level bypass, a write buffer and a 64-register slice of
the 384-entry main file in two `fakeregfile_64x64` macros. The top level
(`pompeii_rf`) holds the miss arbitration, the return crossbar and the
registered result broadcast that forms the second bypass level. The block is
built in ASAP7 at 800 MHz with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![Partition after routing, run R6](doc/rf_cluster_routed.png)

**Status: not signed off.** The partition is routed with no router violation,
has its GDS and views, and has had a whole `signoff run` after a
threshold-swap ECO on its routed database (run R9). It misses setup at SS by
0.12 ps on one endpoint, the slew limit on the scan-enable leaves and its IR
drop share, which `signoff/pending` lists with their figures. The top (run
T5) is placed, has its clock tree and a global route with no overflow, and
the first pass of its detailed routing left 31,524 violations; the run was
stopped in its second pass without a routed database. It has no GDS and no
whole `signoff run` yet, and neither have the flat timing, the power ratios
on final netlists and the summed IR drop, which need the top's final netlist.
The root gates' enable path (DR-18 in the review table) misses by about 440
ps at SS after global routing and needs an architecture change; hold at FF
misses by 55 ps into the return crossbar and waits for an ECO after routing.

## Targets and measured results

Figures name the run that made them (see `runs/README.rst`). Bench figures
come from `signoff run --only bench` on the commit that carries this README.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Issues per cycle, full load | 12 | 12.0 | bench `workload` |
| Operand reads per cycle, full load | 24 | 24.0 | bench `workload` |
| Hit rate, random traffic | none | 0.728 (cache alone 0.355) | bench `random` |
| Stall rate, random traffic | none | 0.158, contention alone 0.010 | bench `random` |
| Core clock, partition | 1.25 ns, 40 ps uncertainty, 5% OCV | sign-off: setup -0.12 ps at SS (1 endpoint, `stall` into an operand stage's clock-gate enable) after threshold swaps; outputs met; before the swaps -29.5 ps (390 endpoints) and -36.2 ps on the feedthrough | R9, R6 |
| Core clock, top | as above | WNS -441.7 ps at SS after global routing, on the root gates' enables (DR-18); -366.1 ps after the clock tree | T5, T3 |
| Hold at FF | no violation | partition +2.2 ps at sign-off (R9); top -55.5 ps after global routing (return crossbar), +9.9 ps after the clock tree | R6, T5, T3 |
| Partition routing and DRC | no violation | 0 router violations, 395,540 um of wire; DRC clean on the 36 of 144 windows that sign-off ran; LVS by tracing clean | R6 |
| Top global route | no overflow | 0 overflow, 1,652,046 um, against the partitions' routing envelope; first detailed-routing pass 31,524 violations | T5 |
| Partition cells | 26,000 planned, 52,000 limit | 39,946 after routing, 5,911.7 um2, 53.0% utilization | R6 |
| Top cells, own logic | 15,000 planned, 30,000 limit | 25,786 at synthesis (one broadcast register a column) | T3 |
| SLVT share | at most 25% of cells | partition 6.1% after the swaps (3.7% before); top 0% at synthesis | R9, T3 |
| Flip-flops behind clock gates | at least 90% | partition 98.9% on the routed netlist; top 97.1% at synthesis | R6, T3 |
| Mutants caught | 26 of 30, 14 of 20 control | partition 29 and 19, top 29 and 17 | bench |
| Line and branch coverage | 90% | 100% | bench |
| Partition power, full load, SS | none | 28.6 mW, 14.0 mW of it the macros' stated figure (estimate) | R9 |
| Idle power ratio | at most 15% of full load | 0.084 on synthesized netlists without parasitics (trial, not the check's figure) | own check, trial |
| Two-cluster power ratio | at most 45% of full load | 0.364 on synthesized netlists without parasitics (trial) | own check, trial |
| Static IR drop | 3% at 1.25 times full load (partition 0.6% at full load) | partition 1.37% at full load, at a main-file macro; top not measured | R6 |
| Channels between partitions | at most 12 um | 10.37 um between columns, 11.88 um between rows | T2, T3 |

## Own checks

These are the project's checks beside the sign-off command. Each has a bad
case that it must reject (`make own-checks-bad`).

| Check | Target | Result | Netlist |
| --- | --- | --- | --- |
| Scan shift through every chain | `rf_cluster-scan-sim`, `pompeii_rf-scan-sim` | partition: chains of 5,642 and 73 flops shift intact; top: not run on a final netlist | R9 |
| No unknown control output after reset (Icarus, four-state) | `four-state` | 0 unknown outputs on the RTL of both levels and on the routed partition netlist after the swaps | R9 |
| Clock-gate coverage, at least 90% | `clock-gate-coverage` | partition 98.9%, top 97.1% (synthesis) | R9, T3 |
| SLVT share, at most 25% | `slvt-share` | partition 6.1%, top 0% (synthesis) | R9, T3 |
| Flat timing of both levels in sta | `flat-timing` | not run: the top has no final netlist | open |
| Power ratios from the testbench's activity | `power-ratios` | not run on final netlists; a trial on estimated parasitics gave an idle ratio of 0.183 (over the limit) | open |
| Summed static IR drop against 3% | `ir-total` | not run: the top has no sign-off report | open |
| Floorplan: utilization, channels, pin sides, density | `rf_cluster-checks` | passes in CI on the placed partition | CI |
| Finished partition within the routing envelope that the top was routed against | `pompeii_rf-envelope-check` | passes: the obstructions of R8's LEF (0.313 to 111.773 um in x, M1 to M6) lie within the 112.32 um outline | R8 |

## RTL freeze

The RTL is frozen from this commit. The last change was the per-column
broadcast register, for a 125 ps miss into the south row in T2. Later RTL changes need a reason from a report, a review or a
failing test. DR-18 is such a reason: the root gates' enable path cannot close
without a change to the interlock.

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off, whose verdict alone counts), OpenROAD-flow-
scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, OpenROAD, KLayout and Python 3. `make model` also
needs the Debian package `rumur`, which it installs when it is missing.

The test command, which CI runs, is:

    make ci

It runs three streams side by side: `signoff run --only
lock,design,bench,coverage,mutants` on each level, and the partition flow
through placement with its checks, followed by `signoff run --early` on the
placed partition, the floorplan check on a known bad floorplan, early views of
the placed partition, the top's synthesis against them and `signoff run
--early` on the top's netlist.

`make signoff` rebuilds both levels from the RTL to GDS, runs `signoff run`
on both levels and then every own check and its bad case. The partition runs
to its global route and writes views of it; the top then runs to its detailed
route against those views and the partition's routing envelope (the whole
outline on every layer the partition routes) while the partition is routed,
finished, given its threshold-swap ECO and its final views; the top's finish
reads the final views after checking that their obstructions lie within the
envelope. It takes most of a working day on this machine: about an hour to
the partition's global route, then about three hours of detailed routing at
each level side by side.

Other targets: `make model` (both Murphi models, about four minutes),
`make rf_cluster-route`, `make rf_cluster-views`, `make pompeii_rf-route`,
`make pompeii_rf-finish`, and the own checks in the table above.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro's simulation model |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the visibility protocol and of the read pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hooks of both levels |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, models, integration notes |
| `runs/` | the table of runs and their records |
| `tests/cases/` | inputs written for the project's own checks |
