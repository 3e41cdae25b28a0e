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

![Partition after routing, run R11](doc/rf_cluster_routed.png)

![Top after routing, run T11](doc/pompeii_rf_routed.png)

**Status: not signed off.** Neither level has a sign-off run on the RTL of
this pass. This pass reopened the RTL for two changes (see RTL freeze below):
the late bypass capture, which lets a dependent operation issue two cycles
after its producer in the same cluster, and a column feedthrough in every
partition, so that no top wire crosses a partition without repeaters. Both
are specified, reviewed, modelled and simulated, and the bench's twelve
sign-off runs pass with hinted traffic.

The partition of this pass is R15 (120.15 um square, 14,436 um2 against the
goal of 14,500): every feedthrough lane has a buffer at each pin and one in
the middle, and the global router gives critical nets the least resistive
layers. It was routed to 0 violations (15 passes, 610,321 um) and given the
threshold-swap ECO (1,081 swaps). A sign-off run of its slack items only
(`signoff run --only slack,ir`, not a whole run) reads setup -10.9 ps at SS
at 2 endpoints (select valid into the idle register; R14 before its ECO:
-43.9 ps at 813), hold passing in both modes, and the lanes -80.5 ps at SS
against their 70 ps budget (R14: -113.9 ps): the three buffers alone take
about 95 ps, so the budget cannot be met by the lanes as built. R14, the
last partition with a whole sign-off run, passes bench, coverage, mutants,
gate-level simulation, equivalence, DRC, LVS by tracing, routing, power and
slew, and its routed netlist passes the four-state and scan-shift checks;
IR drop (R15, sign-off ir run) is 1.03% (VDD) and 1.14% (VSS) against 0.6%, beside main-file copy
B, where the core's M5 straps leave a gap of about 6.7 um before the macro's grid.
The top T15 (against R14's global-route views) misses setup by 187.4 ps at
SS after its repair on the global route, on paths that cross the lanes (the
broadcast copies' clock-gate enables, the north row's results, `stall`), and
its detailed route converged to 0 violations in nine passes, the first top
route of this design to do so; it was not finished or signed off.
`signoff/pending` lists every open item with its figure, and
`runs/closure.rst` holds this pass's records. The sign-off tables below are
R11's and T11's where no newer run exists.

## Targets and measured results

Figures name the run that made them (see `runs/README.rst`). Bench figures
come from `signoff run --only bench` on the commit that carries this README.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Issues per cycle, full load | 12 | 12.0 | bench `workload` |
| Operand reads per cycle, full load | 24 | 24.0 | bench `workload` |
| Hit rate, random traffic | none | 0.728 (cache alone 0.355) | bench `random` |
| Stall rate, random traffic | none | 0.158, contention alone 0.010 | bench `random` |
| Core clock, partition | 1.25 ns, 40 ps uncertainty, 5% OCV | after the threshold-swap ECO (sign-off slack run, not a whole run): setup -10.9 ps at SS at 2 of 12,617 endpoints, outputs -80.5 ps at SS on the feedthrough lanes against their 70 ps budget (348 endpoints), hold passes; R14 before any ECO -43.9 ps; R11 (old RTL) +7.6 ps after its ECO | R15, R14, R11 |
| Core clock, top | as above | sign-off: setup -265.8 ps at SS, 1,609 of 18,567 endpoints, on the result wires into the broadcast registers and the partitions' miss outputs into the arbiter; -110.0 ps at TT, -9.4 ps at FF; stall output -14.6 ps at SS; flat timing -238.4 ps at SS (T7: -455.5 ps on the root gates' enables, which DR-18's change removed) | T10 |
| Hold at FF | no violation | partition +2.5 ps at sign-off (R11); top -49.7 ps at sign-off (241 endpoints, into and between the broadcast registers; -60.4 ps at SS), -78.3 ps flat; no flat hold miss into the partitions | R11, T10 |
| Partition routing and DRC | no violation | 0 router violations after 15 passes (2 h 56 min on 8 threads), 610,321 um of wire (R15); DRC and LVS by tracing pass at sign-off (R14) | R15, R14 |
| Top routing and DRC | no overflow, no violation | 0 overflow at global route; detailed route converged to 0 violations in nine passes (2 h 39 min on 7 threads), 1,071,768 um (T15, not finished or signed off); sign-off of T10 (first router pass only) traced 1,159 shorts | T15, T10 |
| Partition cells | 26,000 planned, 52,000 limit | 46,642 at synthesis with the late bypass capture; 52,259 at global routing with the lane buffers | R13, R14 |
| Partition outline | at most 14,500 um2 at 50% starting utilization | 120.15 x 120.15 um, 14,436 um2, 50% at the floorplan | R12 to R14 |
| Top bounding box | at most 132,000 um2 | 389.718 x 338.04 um, 131,740 um2 | T12 to T14 |
| Top cells, own logic | 15,000 planned, 30,000 limit | 25,918 at synthesis, 38,418 after routing (5,831.6 um2), 68.8% utilization with the partitions | T10 |
| SLVT share | at most 25% of cells | partition 6.6% after the swaps (1.7% at global route); top 1.4% after routing | R11, T10 |
| Flip-flops behind clock gates | at least 90% | partition 98.9%, top 96.9%, both on routed netlists | R11, T10 |
| Mutants caught | 26 of 30, 14 of 20 control | partition 29 and 19, top 30 and 18 (28 and 32 are now caught by the kept-value and snapshot-timing checks). `make mutant-equivalence` proves partition 92 equivalent under the ring rules and top 107 equivalent (sby, `abc pdr`, clock gates as enables, `scan_en` low), and for partition 12 (a clock gate forced open) that the extra loads are never used, not the full comparison; top 103 is unproven, since it rests on the stall feedback of all twelve lanes | bench, own check |
| Line and branch coverage | 90% | 100% | bench |
| Partition power, full load, SS | none | 28.7 mW at sign-off, with the macros' stated figure (estimate) | R11 |
| Top power, full load | none | sign-off 207.0 mW with the six copies at their own runs' 28.6 mW (35.4 mW the top's own cells); standard cells of both levels at SS 128.84 mW (own check, estimate) | T10 |
| Idle power ratio | at most 15% of full load | 0.072 (9.24 of 128.84 mW) with invalid result ports holding their data, as the integration notes ask; 0.203 (26.14 mW) with random words on them, from the block's buffers on the result wires, since it does not isolate them; estimate on the abstract macro model | own check on T10 and R9 |
| Two-cluster power ratio | at most 45% of full load | 0.330 (42.55 of 128.84 mW) with invalid result ports holding; 0.441 with random words on them; estimate on the abstract macro model | own check on T10 and R9 |
| Static IR drop | 3% at 1.25 times full load (partition 0.6% at full load) | 5.42% summed at 1.25 times full load: partition 1.37% at a main-file macro, top 2.97% on VSS (east strip) and 2.28% on VDD at full load against its 1.8% (T7: 16.3% on the rail along the notch, since ended) | R9, T10 |
| Channels between partitions | at most 12 um | 10.37 um between columns, 11.88 um between rows | T2, T3 |

Sign-off slack by mode and corner, WNS / TNS in ps with the failing
endpoints (R11 for the partition, T10 for the top):

| Level | Mode | Corner | Setup | Hold |
| --- | --- | --- | --- | --- |
| rf_cluster | func | SS | +5.97 / 0 | +6.75 / 0 |
| rf_cluster | func | TT | +51.36 / 0 | +5.78 / 0 |
| rf_cluster | func | FF | +76.45 / 0 | +2.53 / 0 |
| rf_cluster | shift | SS | +387.0 / 0 | +6.75 / 0 |
| rf_cluster | shift | TT | +464.4 / 0 | +5.78 / 0 |
| rf_cluster | shift | FF | +508.3 / 0 | +2.53 / 0 |
| pompeii_rf | func | SS | -265.83 / -89,460 (1,609) | -60.40 / -1,708 (78) |
| pompeii_rf | func | TT | -109.94 / -390.2 (13) | -46.16 / -2,295 (164) |
| pompeii_rf | func | FF | -9.37 / -9.4 (1) | -49.72 / -4,307 (241) |
| pompeii_rf | shift | SS | +1066.4 / 0 | -60.40 / -1,708 (78) |
| pompeii_rf | shift | TT | +1126.6 / 0 | -46.16 / -2,295 (164) |
| pompeii_rf | shift | FF | +1159.3 / 0 | -49.72 / -4,307 (241) |

The top's figures time each partition by its Liberty view; flat timing is in
the own checks below.

## Own checks

These are the project's checks beside the sign-off command. Each has a bad
case that it must reject (`make own-checks-bad`).

| Check | Target | Result | Netlist |
| --- | --- | --- | --- |
| Scan shift through every chain | `rf_cluster-scan-sim`, `pompeii_rf-scan-sim` | partition: chains of 5,644 and 73 flops shift intact (R11); top: all 14 chains (5,400 and 34 top flops, 5,642 and 73 in each copy) shift intact (T10 with R9; not run again with R11) | R11, T10 |
| No unknown control output after reset (Icarus, four-state) | `four-state` | 0 unknown outputs on the RTL of both levels; fails on R11's routed partition netlist: `scan_out[0]` is unknown in 78 of 736 cycles, since the stitching by location ended chain 0 on `u_select.lane_group_q[1]`, which has no reset (R10's netlist passed). The stitching now ends every chain on a named register that reset clears (`stall_req` and the ring's ready flag in the partition, the arbiter's deadline flag and the ring's update flag in the top); no netlist of this pass has been checked yet | R11 |
| Clock-gate coverage, at least 90% | `clock-gate-coverage` | partition 98.9%, top 96.9% | R11, T10 |
| SLVT share, at most 25% | `slvt-share` | partition 6.6%, top 1.4% | R11, T10 |
| Flat timing of both levels in sta | `flat-timing` | fails: setup -238.4 ps at SS (a partition's miss register into the arbiter), hold -117.7 ps at SS and -78.3 ps at FF into the broadcast registers, within the top; no hold miss into the partitions (T6: -47.3 ps) | T10, R9 |
| Power ratios from the testbench's activity | `power-ratios` | passes: idle 0.072 (limit 0.15), two clusters 0.330 (limit 0.45), every pin annotated, with the idle and two-cluster runs holding invalid result data (before that bench change: idle 0.203, failed) | T10, R9 |
| Summed static IR drop against 3% | `ir-total` | fails: 5.42% at 1.25 times full load (partition 1.71%, top 3.71%) | R9, T10 |
| Surviving mutants against the original (sby) | `mutant-equivalence` | passes: 92 (26 s), 107 (282 s), 12's two properties (2 s); each setup fails on a planted change (`mutant-equivalence-bad`) | RTL |
| Placed pins against the pin-order files | `rf_cluster-pin-check`, `pompeii_rf-pin-check` | passes on both floorplans (4,007 and 2,775 pins); not yet run on final databases | floorplans |
| Floorplan: utilization, channels, pin sides, density | `rf_cluster-checks` | passes in CI on the placed partition | CI |
| Partition views hold the finished partition's GDS | `pompeii_rf-views-check` | rejected T6's views, written from an earlier ECO attempt; rerun after `rf_cluster-views` | T6 |
| Finished partition within the routing envelope that the top was routed against | `pompeii_rf-envelope-check` | passes: the obstructions of R8's LEF (0.313 to 111.773 um in x, M1 to M6) lie within the 112.32 um outline | R8 |

## Known weaknesses and open work of this pass

* The bench has no producer of two or more cycles, and so not the replay
  that the specification asks of the scheduler for them.
* The pipeline model checks one hinted source per group, two clusters and
  one slice, and no single traffic has every stall cause at once.
* The partition's fast feedthrough lanes cross in up to 150 ps at SS
  against their 70 ps budget (R15, slack run after the ECO: -80.5 ps); three
  buffers take about 95 ps of that, and lanes whose pins lie over a macro
  have their buffers about 10 um from the pin.
* The top's paths through the lanes miss at T15's global route: the
  broadcast copies' clock-gate enables -187.4 ps, the north row's results
  -101.7 ps, `stall` into the south row -91.6 ps (doc/plan.rst, top path
  table). No repair of the top can shorten a lane.
* `make handoff` (`flow/handoff.mk`) has been run only on a small stand-in
  hierarchy and on R12's globally routed partition, not on final databases.
  On the stand-in its check of the top timed with the partition's Liberty
  against flat timing fails at its 10 ps margin (up to 38.6 ps at SS), since
  OpenROAD's timing model keeps one delay per arc and scalar setup and hold
  at the ports.
* The scan-enable tree, the chain ends and the denser M5 straps over the
  macros are in the flow, but no routed netlist of this pass has been
  checked for the slew, four-state and IR items they address.

## RTL freeze

The RTL was frozen after the first full pass and reopened for exactly two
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
on both levels and then every own check and its bad case. The partition runs
to its global route and writes views of it; the top then runs to its detailed
route against those views and the partition's routing envelope (the whole
outline on every layer the partition routes) while the partition is routed,
finished, given its threshold-swap ECO and its final views; the top's finish
reads the final views after checking that their obstructions lie within the
envelope and that their GDS is the finished partition's, and gives the six
copies the finished partition's abstract. It takes most of a working day on this machine: about an hour to
the partition's global route, then about three hours of detailed routing at
each level side by side. The top's detailed routing takes seven threads
there; on a machine that has nothing else to do, `POMPEII_RF_ROUTE_THREADS=13`
took an hour for the same route (T6).

`make handoff` builds the hand-off views of both levels (GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF, SDC by mode) from the final databases and
runs their checks (`make handoff-checks-bad` shows each check rejecting its
bad case); it has run only on a stand-in hierarchy and on R12's globally
routed partition so far.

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
