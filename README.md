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

![Top T15 finished, with the six partitions R15 as abstracts](doc/pompeii_rf_routed.png)

The routed partition R21, built from the present RTL, is in `doc/rf_cluster_r21_routed.png` (R15, whose views the top T15 was finished with, in `doc/rf_cluster_r15_routed.png`).

**Status: not signed off.** Neither level passes its sign-off run, and no
release is declared. The partition's last whole sign-off run, R21, is the
first built from the present RTL and constraints (the ring-crossing change
under RTL freeze below). It reads SIGNOFF OPEN: 27 checks pass, IR drop
among them (0.47% VDD and 0.42% VSS against 0.6%), and only slack is open:
on the feedthrough lanes (-76.7 ps at SS against their 70 ps budget), at 75
endpoints from `stall` into operand-stage registers (-10.1 ps; R19, on the
earlier RTL, -2.9 ps at 9), and in shift mode, where `scan_en`, now timed at
10 ns as an input of the core clock, reaches the ring chain and the ring's
clock gates under the one-core-period bound between the clocks (-3,455.9 ps
at SS at 75 endpoints, with no hold check there). The limits give no bound
that a port enabling registers of both clocks can meet, and sign-off rejects
the false paths between the clocks that would time such a port against each
endpoint's own clock (with them, shift read +379.1 ps setup and +7.7 ps
hold); `signoff/pending` gives the figures.

The top has not been laid out from the present RTL and constraints. Its
last whole sign-off run (T15, finished with R15's views, on the earlier
RTL) ends SIGNOFF FAIL on setup (-198.7 ps at SS), hold (-33.0 ps at FF),
slew, clock slew, IR drop (2.34% and 2.91% against 1.8%) and 23 DRC markers
of one kind. T16 (against R17's final views) and T17 (against R18's
global-route views) came nearer on some items and are recorded in
`runs/closure.rst`. T18, the top from the present RTL against R21's
global-route views, reached its repair on the global route (setup -239.4 ps
at SS) and stopped there when the router's pin access crashed (signal 11),
leaving no database. The next run is the top from synthesis against R21's
final views (`make signoff` does this after the partition); the two levels
in sequence take longer than one working session on this machine.

This pass reopened the RTL for three changes (see RTL freeze below): the
late bypass capture, which lets a dependent operation issue two cycles after
its producer in the same cluster, a column feedthrough in every partition,
so that no top wire crosses a partition without repeaters, and the
configuration ring's crossings, which failing tests asked for. The first two
are specified, reviewed, modelled and simulated, the third is tested at both
levels and by a unit testbench of the crossings, and the bench's twelve sign-off
runs pass with hinted traffic.

The main open item is the lanes. A 117 um lane with a buffer at each pin and
one in the middle takes up to 150 ps at SS; the three buffers alone take
about 95 ps, so the 70 ps budget of the partition's share cannot be met by
the lanes as built, and the top's paths through them miss too (the broadcast
copies' enables and data, the north row's results, `stall`). No repair of
either level shortens a lane; a change of the lanes or a pipeline stage on
those paths is the next step.

`signoff/pending` lists every open item with its figure and cause, and
`runs/closure.rst` holds this pass's records.

## Targets and measured results

Figures name the run that made them (see `runs/README.rst`, which gives each
run's commit). Bench figures come from the sign-off runs of R16 and T15.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Issues per cycle, full load | 12, with issue stalling only for excess misses (port-contention stalls, which occur when misses of at most two per cluster crowd one slice, are the specification's accepted departure) | 12.0, with the misses spread so that each slice serves two reads a cycle | bench `workload` |
| Operand reads per cycle, full load | 24 | 24.0, with the misses spread so that each slice serves two reads a cycle | bench `workload` |
| Hit rate, random traffic | none | 0.722 (cache alone 0.357) | bench `random` |
| Stall rate, random traffic | none | 0.164, contention alone 0.008 | bench `random` |
| Core clock, partition | 1.25 ns, 40 ps uncertainty, 5% OCV | sign-off: setup -10.1 ps at SS at 75 of 12,631 endpoints (`stall` into operand-stage registers; R19, on the earlier RTL, -2.9 ps at 9); outputs -76.7 ps at SS, -47.4 ps at TT, -30.1 ps at FF on the feedthrough lanes against their 70 ps budget (348 of 2,030 endpoints at SS; R19 -75.5 ps); hold passes (+7.7 ps at FF) | R21 |
| Core clock, top | as above | sign-off with R15's views: setup -198.7 ps at SS (381 of 18,567 endpoints), -10.0 ps at TT, +97.9 ps at FF; flat timing -207.2 ps at SS | T15 |
| Hold | no violation | partition passes at every corner in both modes (R21: +7.7 ps at FF; in shift, `scan_en`'s paths into the ring chain have no hold check); top -33.0 ps at FF (149 endpoints, partition slice outputs into the return crossbar), -15.0 ps at TT, -9.9 ps at SS; flat -47.3 ps at FF | R21, T15 |
| Partition routing and DRC | no violation | 0 router violations after 16 passes (2 h 49 min on 12 threads), 612,161 um; DRC (on the 36 of 169 windows that sign-off draws), LVS by tracing and routing pass at sign-off | R21 |
| Top routing and DRC | no overflow, no violation | 0 overflow; 0 router violations after nine passes (2 h 39 min on 7 threads), 1,071,768 um; LVS by tracing and routing pass at sign-off; DRC: V8.AUX.1 at 23 markers in one channel on the 266 windows drawn | T15 |
| Partition cells | 26,000 planned, 52,000 limit | 48,477 at synthesis; 53,486 at global routing and in the final netlist, with the lane buffers | R21 |
| Partition outline | at most 14,500 um2 at 50% starting utilization | 120.15 x 120.15 um, 14,436 um2, 50% at the floorplan | R15 |
| Top bounding box | at most 132,000 um2 | 389.718 x 338.04 um, 131,740 um2 | T15 |
| SLVT share | at most 25% of cells | partition 6.8% (R21), top 2.5% (T15), on the final netlists | R21, T15 |
| Flip-flops behind clock gates | at least 90% | partition 98.3% (R21), top 96.9% (T15), on the final netlists | R21, T15 |
| Mutants caught | 26 of 30, 14 of 20 control | pass at both levels (`--only mutants` on the RTL of this pass); survivors partition 13, top 103 and 106, each answered by a proof in the own checks (13 only in part) | CI |
| Line and branch coverage | 90% | passes at both levels' sign-off runs | R15, T15 |
| Partition power, full load | none | 35.19 mW at sign-off (R19 35.17 mW), with the macros' stated figure (estimate) | R21 |
| Top power, full load | none | sign-off 239.8 mW with each copy at R15's 34.98 mW; standard cells of both levels at SS 158.84 mW (own check, estimate on the abstract macro model) | T15 |
| Idle power ratio | at most 15% of full load | 0.077 (12.24 of 158.84 mW) with invalid result ports holding their data, as the integration notes ask; estimate on the abstract macro model | own check on T15 and R15 |
| Two-cluster power ratio | at most 45% of full load | 0.326 (51.85 of 158.84 mW); estimate on the abstract macro model | own check on T15 and R15 |
| Static IR drop | 3% at 1.25 times full load (partition 0.6%, top 1.8%, at full load) | partition passes: 0.47% VDD, 0.42% VSS (R21; R19 0.48% VDD, 0.42% VSS); top 2.34% VDD, 2.91% VSS (T15); summed at 1.25 times full load 4.21% (R16 with T15) | R21, R16, T15 |
| Channels between partitions | at most 12 um | 9.45 um between columns, 9.45 um between rows | T15 |

Sign-off slack by mode and corner, worst slack in ps (R21 for the partition,
on the present RTL and constraints, whose shift mode times `scan_en`;
T15 with R15's views for the top, on the earlier RTL, whose shift mode held
`scan_en` at 1):

| Level | Mode | Corner | Setup | Hold | Outputs (setup) |
| --- | --- | --- | --- | --- | --- |
| rf_cluster | func | SS | -10.1 (75 endpoints) | +22.4 | -76.7 (348 lanes) |
| rf_cluster | func | TT | +74.1 | +16.7 | -47.4 (347 lanes) |
| rf_cluster | func | FF | +112.8 | +7.7 | -30.1 (347 lanes) |
| rf_cluster | shift | SS | -3,455.9 (75 `scan_en` paths into the ring; others +379.1) | +22.4 | +1,754 |
| rf_cluster | shift | TT | -3,263.4 (the same 75; others +460.1) | +16.7 | +1,806 |
| rf_cluster | shift | FF | -3,157.6 (the same 75; others +506.7) | +7.7 | +1,830 |
| pompeii_rf | func | SS | -198.7 (381, TNS -14.43 ns) | -9.9 (6) | +61.3 |
| pompeii_rf | func | TT | -10.0 (1) | -15.0 (39) | +194.9 |
| pompeii_rf | func | FF | +97.9 | -33.0 (149) | +273.2 |
| pompeii_rf | shift | SS | +718.3 | -9.9 (6) | +5,000 |
| pompeii_rf | shift | TT | +846.7 | -15.0 (39) | +5,228 |
| pompeii_rf | shift | FF | +919.5 | -33.0 (149) | +5,368 |

The top's figures time each partition by its Liberty view; flat timing is in
the own checks below.

## Own checks

These are the project's checks beside the sign-off command. Each has a bad
case that it must reject (`make own-checks-bad`).

| Check | Target | Result | Netlist |
| --- | --- | --- | --- |
| Scan shift through every chain | `rf_cluster-scan-sim`, `pompeii_rf-scan-sim` | top: all 14 chains (5,400 and 34 top flops, 6,092 and 73 in each copy) shift intact, the trace following the lanes of the partitions that a chain crosses (T15 with R15); partition alone: chains of 6,099 and 73 flops shift intact (R21) | T15, R21 |
| No unknown control output after reset (Icarus, four-state) | `four-state` | 0 unknown outputs on both RTLs and on R21's routed partition netlist (736 cycles) | R21 |
| Clock-gate coverage, at least 90% | `clock-gate-coverage` | partition 98.3% (R21), top 96.9% (T15) | R21, T15 |
| SLVT share, at most 25% | `slvt-share` | partition 6.8% (R21), top 2.5% (T15) | R21, T15 |
| Flat timing of both levels in sta | `flat-timing` | fails: setup -207.2 ps at SS (the core reset synchronizer into a partition's register-cache clock-gate enables), hold -39.2 ps at SS and -47.3 ps at FF (partition miss and slice outputs into the arbiter and the return crossbar) | T15, R15 |
| Power ratios from the testbench's activity | `power-ratios` | passes: idle 0.077 (limit 0.15), two clusters 0.326 (limit 0.45), every pin annotated | T15, R15 |
| Summed static IR drop against 3% | `ir-total` | fails: 4.21% at 1.25 times full load (partition 0.57%, top 3.64%); with R15 5.06% | R16, T15 |
| Surviving mutants against the original (sby) | `mutant-equivalence` | passes: top 106 (write buffer, 1,752 s beside a 12-thread detailed route, against the 1,800 s time-out), partition 13's two properties (3 s), top 103 (17 s, PDR on lane 7's queue in a modelled environment of cluster 3 and the lane's deadline stall, which is not itself proven), and the ring's acknowledge synchronizer inverted (92 of an earlier draw, 88 s); each setup fails on a planted change (`mutant-equivalence-bad`). Partition 13 (a clock gate forced open) is shown only to leave the extra loads unused, not by a full comparison | RTL of this pass |
| Ring fields cross only through synchronizers (Icarus unit testbench of the partition's ring and the top's enables) | `ring-crossing` | passes: 1,047 cases, the end of a core reset swept across an update in 1/16 core cycles with the fields 0 to 3/4 of a cycle behind the toggle, and seven restarts of a stopped partition with one or two updates; the bad case rejects an early reload (96 cases fail) and a flush without reload (4 fail) | RTL of this pass |
| Placed pins against the pin-order files | `rf_cluster-pin-check`, `pompeii_rf-pin-check` | passes on the final databases: 4,007 pins (R21), 2,775 (T15) | R21, T15 |
| Floorplan: utilization, channels, pin sides, density | `rf_cluster-checks` | passes in CI on the placed partition | CI |
| Partition views hold the finished partition's GDS | `pompeii_rf-views-check` | passed for R15's views before T15's finish | R15 |
| Finished partition within the routing envelope that the top was routed against | `pompeii_rf-envelope-check` | passes: R15's LEF against the envelope of R14's global-route views | R15 |

## Known weaknesses and open work of this pass

* The bench has no producer of two or more cycles, and so not the replay
  that the specification asks of the scheduler for them.
* The pipeline model checks one hinted source per group, two clusters and
  one slice, and no single traffic has every stall cause at once.
* The partition's fast feedthrough lanes cross in up to 150 ps at SS
  against their 70 ps budget (R21: -76.7 ps); three buffers take about 95 ps
  of that, and lanes whose pins lie over a macro have their buffers about
  10 um from the pin.
* The top's paths through the lanes miss (T15: the broadcast copies'
  clock-gate enables -198.7 ps at sign-off; at global route the broadcast
  data -119.5 ps, the north row's results -101.7 ps, `stall` -91.6 ps). No
  repair of the top can shorten a lane.
* The partition misses setup by 10.1 ps at 75 endpoints (R21; R19, on the
  earlier RTL and R18's route, 2.9 ps at 9), from `stall` and the selects,
  which arrive at 750 and 900 ps of the cycle, into operand-stage registers
  behind their clock gates.
* In shift mode `scan_en` is timed as an input of the core clock, so its
  paths to the ring chain's 73 scan flops and the ring's two clock gates,
  which `cfg_clk` clocks, miss the one-core-period bound between the clocks
  by 3,455.9 ps at SS (R21) and have no hold check. Timing them against
  `cfg_clk` needs false paths between the clocks, which sign-off rejects.
* The top's global route of T18 stopped with signal 11 in the router's pin
  access after its setup repair; whether the top's next build against R21's
  final views meets the same crash is not known.
* R18 places the north M6 straps before global routing, each under the
  top's M8 of its own net (VDD at 116.44 um, VSS at 118.44 um). R17 had
  removed R16's VDD strap there in its ECO (VDD drop 0.59%); R18 reads
  0.48%.
* The top's tree and hold repair in T15 were balanced to R14's global-route
  views; with R15's final views T15 misses hold by 33.0 ps at FF. T16 was
  built against R17's final views from synthesis on, which `make signoff`
  now does. With R18's global-route views the top's tree reads -140.3 ps at
  SS (T17), with R18's final views -67.7 ps.
* The top's clock slew misses lie at gated leaves in the band, whose
  global routes run two to four times their half-perimeter (T17: 118 clock
  pins over 60 ps at global route). A wire-length repair of the clock nets
  and clock routing from M2 made it worse in a probe; the band's congestion
  and the spread of each gated group are the causes left to treat.
* T15's grid left 0.04 um wide M8-to-M9 via arrays where the channel's M8
  straps meet an M9 strap (V8.AUX.1). The grid script now carries the M8
  straps over the partitions out to those pieces and replaces such vias (44
  at T16's floorplan, 46 at T17's, and its check finds none left). No DRC
  run has seen a routed top with this grid yet.
* The top's drop is 2.34% and 2.91% against 1.8% (T15). The flow's own drop
  analysis on T16's floorplan shows that wider via stacks onto the
  partitions remove at most a sixth of it (eight cuts, now in the flow; T17's
  global route used M7 at 2.00% with them), so most of the drop lies in the
  M8 and M9 mesh between the 50 um bumps.
* `make handoff` built every view of both levels from T15 and R15's final
  databases. Its pin check (4,007 and 2,775 pins against the GDS labels and
  the placed order) and its read check (the top's netlist linked against the
  partition's LEF and Liberty at three corners) pass. Its timing check
  fails: against flat timing, the partition's Liberty model reads setup up
  to 276.8 ps optimistic at SS (at `cfg_rst_n` and the lanes' pins) and hold
  from -91.8 to +59.0 ps, against its 10 ps margin, since OpenROAD's timing
  model keeps one delay per arc and scalar setup and hold at the ports. The
  top's sign-off with the Liberty views is therefore no substitute for
  flat timing, which the own checks run.

## RTL freeze

The RTL was frozen after the first full pass and reopened for three
changes, each with its reason (the specification's RTL freeze section):

* The late bypass capture answers review case DR-15: with both bypass levels
  only in CR, a dependent operation in the producing cluster could be
  selected only about nine cycles after its producer. Sources with hint
  2'b10 now take their value from a second capture aligned with a one-cycle
  producer, and a dependent chain issues every two cycles in one cluster and
  every three across clusters. The specification was changed first and
  reviewed by a reviewer who had no part in it (RV-1 to RV-13 in the design
  review). That review found the first plan, a capture at a fixed eighth
  cycle, wrong under stalls, and the capture now follows the producer.
* The column feedthrough answers T11's sign-off timing report: setup at SS
  missed by 252.8 ps, and slew at 1,337 pins, on result wires that ran about
  290 um over the partitions, where the top can place no repeater. Each
  partition now passes 461 lanes north and 258 south, and every top wire that
  crosses a partition runs through them (the specification's Result wires
  section gives the choice against a south strip).
* The configuration ring's crossings answer failing tests. The top's
  segment answered a capture issued during a core reset with its core
  side's reset state, and a partition could copy a field written at the end
  of a core reset without a synchronizer and then miss the update, since
  the toggle's new value was its synchronizer's reset value (the top's
  enables had the same gap without the metastability). Both levels now share
  one capture handshake (`rf_ring_capture`) and one field crossing
  (`rf_ring_copy`), in which every field passes a two-flop synchronizer and
  the copies reload at the fourth edge after a core reset or a partition's
  flush. The `core_reset` and `ring_reset` runs read the top segment back
  after such captures, and `make ring-crossing` sweeps the end of a core
  reset across an update with the fields up to 3/4 of a core cycle behind
  the toggle; both fail on the RTL before the change.

One more change followed from a report: the capture's fallback to the held
value was moved ahead of the own-result compare, because in R12a a late match
bit drove 256 mux selects per source (-43 ps at SS at global route). Later RTL changes again need a reason from a report, a
review or a failing test.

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
on both levels and then every own check and its bad case. The partition is
built first, to its threshold-swap ECO and its final views; the top is then
built from synthesis against those views (T16's recipe), checked against the
partition's routing envelope and GDS, and finished. Run in sequence, the two
levels take longer than a working day on this machine: the partition's
detailed route took 2 h 27 min on twelve threads (R16) and the top's global
route with its repair 82 minutes on four (T16), ahead of a detailed route
of over two hours on twelve. `make pompeii_rf-route` alone, with its
default views, runs the top against the partition's global-route views
(`make rf_cluster-grt-views`), which a trial of the top can use while the
partition is routed (T15's recipe).

`make handoff` builds the hand-off views of both levels (GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF, SDC by mode) from the final databases and
runs their checks (`make handoff-checks-bad` shows each check rejecting its
bad case). On T15 and R15 its pin and read checks pass and its timing check
fails (see the weaknesses above). On the new build machine the partition's views were
built from R18 (seven minutes on three sessions of four threads) and its pin
check passes alone (`make handoff-check-pins-rf_cluster`: 4,007 signal and
2 supply pins, 4,009 GDS labels); the top's views and the read and timing
checks wait for a finished top.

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
| `flow/retired/` | scripts of earlier ECOs that the present flow no longer runs, kept out of the build and CI: `grid_eco.tcl`, R17's edit of the partition's routed grid (the north M6 pair made one VSS strap), which runs at commit 64ecbe9 and is not needed since R18 places the north straps before global routing |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, models, integration notes |
| `runs/` | the table of runs and their records |
| `tests/cases/` | inputs written for the project's own checks |
