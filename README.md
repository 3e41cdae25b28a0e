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

![Top level after placement with early partition views, run T2](doc/pompeii_rf_placed.png)

**Status: not signed off.** Both levels have been placed at full size and the
partition has been taken through the clock tree and global routing. No whole
`signoff run` has passed at either level, and the power ratios, the IR drop
and the flat timing are not measured yet. The open items are listed in
`signoff/pending`.

## Targets and measured results

Figures name the run that made them (see `runs/README.rst`). Bench figures
come from `signoff run --only bench` on the commit that carries this README.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Issues per cycle, full load | 12 | 12.0 | bench `workload` |
| Operand reads per cycle, full load | 24 | 24.0 | bench `workload` |
| Hit rate, random traffic | none | 0.728 (cache alone 0.355) | bench `random` |
| Stall rate, random traffic | none | 0.158, contention alone 0.010 | bench `random` |
| Core clock, partition | 1.25 ns, 40 ps uncertainty, 5% OCV | WNS -13.7 ps, TNS -177.6 ps at SS after global route | R4 |
| Core clock, top | as above | WNS -312.6 ps at SS after placement with early partition views (scan enable and broadcast paths) | T2 |
| Hold at FF | no violation | partition +10.0 ps after global route | R4 |
| Partition cells | 26,000 planned, 52,000 limit | 37,490 at synthesis | R3 |
| Top cells, own logic | 15,000 planned, 30,000 limit | 18,079 at synthesis | T1 |
| SLVT share | at most 25% of cells | 0.1% of the partition after placement | R3 |
| Partition utilization at floorplan | 50% | 49.2% with scan flops on a 112.32 um die | R5 sizing, die kept at 112.32 um |
| Flip-flops behind clock gates | at least 90% | 99.0% partition, 96.4% top (RTL count) | RTL |
| Mutants caught | 26 of 30, 14 of 20 control | partition 29 and 19, top 29 and 17 | bench |
| Line and branch coverage | 90% | 100% | bench |
| Idle power ratio | at most 15% of full load | not measured | open |
| Two-cluster power ratio | at most 45% of full load | not measured | open |
| Static IR drop | 3% at 1.25 times full load | not measured | open |
| Channels between partitions | at most 12 um | 10.37 um between columns, 11.88 um between rows | T2 |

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

Other targets: `make model` (both Murphi models, about four minutes),
`make rf_cluster-place`, `make rf_cluster-route`, `make rf_cluster-views`,
`make pompeii_rf-place`.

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
