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

![Top T22 (T20's placement and tree with T21's swaps, 28 repeaters and a new detailed route), with the six partitions as abstracts](doc/pompeii_rf_t22_routed.png)

The routed partition R21, built from the present RTL, is in `doc/rf_cluster_r21_routed.png`; R23, and R24 as `make signoff` builds it now, keep its cells and wires and change only threshold flavours. T21, the same placement with T20's wires, is in `doc/pompeii_rf_t21_routed.png`, and T20 before its ECOs looks as T21 does (`doc/pompeii_rf_t20_routed.png`). The top T19, the previous layout on the present RTL, is in `doc/pompeii_rf_t19_routed.png`, and T15, on the earlier RTL and finished with R15's views, in `doc/pompeii_rf_routed.png` (R15 in `doc/rf_cluster_r15_routed.png`).

**Status: not signed off.** Neither level passes its sign-off run, and no
release is declared. The partition's last whole sign-off run, R24, is
the partition as `make signoff` builds it from the present RTL and
constraints: the flow repeats R21's routed layout exactly (the first built
after the ring-crossing change under RTL freeze below), and its
threshold-swap ECO leaves every cell and wire in place: the lanes'
input and middle buffers in SLVT, the gated trees of the operand-stage and write-buffer
registers that `stall` and `res_valid` reach clocked later by their
buffers in RVT, swaps on the paths that sign-off still found short, and
the buffers that carry `scan_en` to the ring in SLVT. It
reads SIGNOFF OPEN: 27 checks pass, IR drop among them (0.47% VDD and 0.42%
VSS against 0.6%), and only
slack is open: on the feedthrough lanes (-67.0 ps at SS against their 70 ps
budget), at one endpoint, `sel_valid[0]`
into the idle register (-2.8 ps), and in shift mode, where `scan_en`, timed
at 10 ns as an input of the core clock, reaches the ring chain and the
ring's clock gates under the one-core-period bound between the clocks
(-3,399.5 ps at SS at 75 endpoints, with no hold check there; R23
-3,463.9 ps). The limits
give no bound that a port enabling registers of both clocks can meet, and
sign-off rejects the false paths between the clocks that would time such a
port against each endpoint's own clock (with them, shift read +379.1 ps
setup and +7.7 ps hold on R21); `signoff/pending` gives the figures.

The top, T22, is T20's placement and clock tree, built against R21's final
views on the present RTL and constraints (the six partitions' clock roots
on one trunk, the `stall` logic at the middle of the band, partition via
stacks whose M7 pads stay under M7's maximum width, hold repaired with
20 ps of margin on the global route), given two ECOs. T21's keeps every
wire: the M8-to-M9 vias that T20's two grid ECOs had left beside pdngen's
arrays are removed, the three flip-flops that launched T20's hold misses
are in RVT, the drivers of the nets over the slew target in SLVT, and the
resizer's swaps follow, all against R23's views. T22's own ECO puts one
buffer halfway along each of the 28 nets with a pin over 300 ps at SS and
routes every net again from the global routes (0 violations after 20
passes). Its whole sign-off run, recorded, reads SIGNOFF OPEN: 24 checks
pass, LVS, DRC, routing, grid, power, hold and gate-level simulation among
them, and slew and capacitance pass at every corner; these are open: slack
(setup -166.3 ps at SS at 89 endpoints, 2.33 ns in all, on the result
valids into the broadcast copies' clock-gate enables through two
partitions' lanes; in shift, `scan_en` into the ring chains of `cfg_clk`,
-6,810.3 ps, the partition's conflict between the limits again), 2,461
ports without a buffer, clock slew (112.4 ps at TT against 60 ps at 55
pins), IR drop at full load (1.82% on VDD, 2.14% on VSS against 1.8%; T20
1.79% and 2.10%, T19 1.84% and 2.42%) and the partition's own run.

`make signoff` no longer builds T22. T22 rests on T20's routed database,
which three grid ECOs now outside the build mended (`flow/retired/`), and on
a placement step whose buffer removal took every buffer of the top. The
flow now removes only the `stall` logic's buffers, gives each partition's
`scan_en` pin a buffer of its own and builds the grid right from the
floorplan; the top that it builds from R24's views, T23, has been placed
and clocked (setup -110.9 ps at SS at the tree, TNS -6,241.5 ps, in the
flow's timer) and not yet routed, finished or signed off. Its first global
route was stopped in the hold repair: the router had taken clock nets in
the crowded middle of the band on detours, which made u_cluster2's clock
106 ps late at FF. Routed with the router's weighing of layer resistance,
a probe of the same tree read the partitions' clock pins within 12 ps of
each other and setup at -101.5 ps before repair, but the stage run so then
stopped in the hook's slew repair with an error of the router (GRT-0183,
heap underflow), and the option stays off; the top's global route is open
(run records, T23's global route).

Against the figures listed before the ring-crossing change (R19, T15):
the top's setup at SS misses by less and at fewer endpoints (-166.3 ps at
89 against -198.7 ps at 381), TT passes (T15 -10.0 ps), flat timing setup
is better (-138.1 ps against -207.2 ps), DRC passes (T15 23 markers), the
partition's registers miss at one endpoint by 2.8 ps (R19 -2.9 ps at 9)
and its lanes by 67.0 ps (R19 75.5 ps). Against T19 and R21, hold, slew,
clock slew and the partition's IR drop are as good or better (the top's
slew passes, T19 67 pins over), and the top's drop is better than T19's
(1.82% and 2.14% against 1.84% and 2.42%).

This pass reopened the RTL for three changes (see RTL freeze below): the
late bypass capture, which lets a dependent operation issue two cycles after
its producer in the same cluster, a column feedthrough in every partition,
so that no top wire crosses a partition without repeaters, and the
configuration ring's crossings, which failing tests asked for. The first two
are specified, reviewed, modelled and simulated, the third is tested at both
levels and by a unit testbench of the crossings, and the bench's twelve sign-off
runs pass with hinted traffic.

The main open item is the lanes. A 117 um lane with a buffer at each pin and
one in the middle takes up to 137 ps at SS with its input and middle
buffers in SLVT (R23), so the 70 ps budget of the partition's share cannot
be met by the lanes as built, and the top's paths through them miss too
(the broadcast copies' enables and data, the north row's results). No repair of either level shortens a lane; a change of
the lanes or a pipeline stage on those paths is the next step.

`signoff/pending` lists every open item with its figure and cause, and
`runs/closure.rst` holds this pass's records.

## Targets and measured results

Figures name the run that made them (see `runs/README.rst`, which gives each
run's commit). Bench figures come from the sign-off runs of R24 and T22.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Issues per cycle, full load | 12, with issue stalling only for excess misses (port-contention stalls, which occur when misses of at most two per cluster crowd one slice, are the specification's accepted departure) | 12.0, with the misses spread so that each slice serves two reads a cycle | bench `workload` |
| Operand reads per cycle, full load | 24 | 24.0, with the misses spread so that each slice serves two reads a cycle | bench `workload` |
| Hit rate, random traffic | none | 0.722 (cache alone 0.357) | bench `random` |
| Stall rate, random traffic | none | 0.164, contention alone 0.008 | bench `random` |
| Core clock, partition | 1.25 ns, 40 ps uncertainty, 5% OCV | sign-off: setup -2.8 ps at SS at 1 of 12,631 endpoints (`sel_valid[0]` into the idle register; R21 -10.1 ps at 75, R19, on the earlier RTL, -2.9 ps at 9); outputs -67.0 ps at SS, -41.5 ps at TT, -26.9 ps at FF on the feedthrough lanes against their 70 ps budget (348 of 2,030 endpoints at SS; R21 -76.7 ps, R19 -75.5 ps); hold passes (+8.6 ps at FF) | R24 |
| Core clock, top | as above | sign-off with R23's views: setup -166.3 ps at SS (89 of 18,577 endpoints, 2.33 ns in all, the result valids into the broadcast copies' clock-gate enables; T21 -164.7 ps at 94, T20 -166.5 ps at 396, T15 -198.7 ps at 381), TT and FF pass; flat timing -138.1 ps at SS (T21 -137.7 ps, T20 -110.6 ps, T15 -207.2 ps) | T22 |
| Hold | no violation | partition passes at every corner in both modes (R24, as R23: +8.6 ps at FF; in shift, `scan_en`'s paths into the ring chain have no hold check); top passes (T22: +6.4 ps at SS, +6.5 ps at FF; T21 +1.8 and +6.4 ps; T20 -4.2 ps at FF at 3); flat -4.8 ps at SS and -2.6 ps at FF (a select-hint port into u_cluster4's select register, result-data ports into u_cluster0's operand stage; T21 -11.1 and -0.6 ps, T20 -12.3 and -4.2 ps) | R24, T22 |
| Partition routing and DRC | no violation | 0 router violations after 16 passes on 12 threads, 612,161 um (R24, which repeats R21's route pass for pass); DRC (on the 36 of 169 windows that sign-off draws), LVS by tracing and routing pass at sign-off | R24 |
| Top routing and DRC | no overflow, no violation | 0 overflow (T20); 0 router violations after 20 passes (1 h 46 min on 14 threads), 1,068,820 um, every net routed again from T20's global routes and the ECO's; LVS by tracing, routing and DRC pass at sign-off (DRC on the 266 of 1,326 windows drawn; T20 45 markers at the partition stacks, T15 23) | T22 |
| Partition cells | 26,000 planned, 52,000 limit | 48,477 at synthesis; 53,486 at global routing and in the final netlist, with the lane buffers | R21 |
| Partition outline | at most 14,500 um2 at 50% starting utilization | 120.15 x 120.15 um, 14,436 um2, 50% at the floorplan | R15 |
| Top bounding box | at most 132,000 um2 | 389.718 x 338.04 um, 131,740 um2 | T22 |
| SLVT share | at most 25% of cells | partition 8.4% (R24), top 4.0% (T22), on the final netlists | R24, T22 |
| Flip-flops behind clock gates | at least 90% | partition 98.3% (R24), top 96.8% (T22), on the final netlists | R24, T22 |
| Mutants caught | 26 of 30, 14 of 20 control | pass at both levels (`--only mutants` on the RTL of this pass); survivors partition 13, top 103 and 106, each answered by a proof in the own checks (13 only in part) | CI |
| Line and branch coverage | 90% | passes at both levels' sign-off runs | R24, T22 |
| Partition power, full load | none | 35.87 mW at sign-off (R23 35.86 mW, R21 35.19 mW), with the macros' stated figure (estimate) | R24 |
| Top power, full load | none | sign-off 245.7 mW with each copy at R23's 35.86 mW (T20 241.4 mW with R21's 35.19 mW); standard cells of both levels at SS 164.84 mW (own check, estimate on the abstract macro model) | T22 |
| Idle power ratio | at most 15% of full load | 0.099 (16.24 of 164.84 mW; T20 with R21 0.080) with invalid result ports holding their data, as the integration notes ask; the SLVT cells of R23 and T21 leak more; estimate on the abstract macro model (T22 the same to the hundredth of a mW) | own check on T22 and R23 |
| Two-cluster power ratio | at most 45% of full load | 0.341 (56.15 of 164.84 mW; T20 with R21 0.326); estimate on the abstract macro model | own check on T22 and R23 |
| Static IR drop | 3% at 1.25 times full load (partition 0.6%, top 1.8%, at full load) | partition passes: 0.47% VDD, 0.42% VSS (R24, as R23 and R21); top 1.82% VDD, 2.14% VSS (T22, as T21; T20 1.79% and 2.10%, T19 1.84% and 2.42%); summed at 1.25 times full load 3.27% (R23 with T22, as with T21; R21 with T20 3.22%, with T19 3.62%) | R23, T22 |
| Channels between partitions | at most 12 um | 9.45 um between columns, 9.45 um between rows | T22 |

Sign-off slack by mode and corner, worst slack in ps (R24 for the partition,
on the present RTL and constraints, whose shift mode times `scan_en` as an input of the core clock;
T22 with R23's views for the top, on the same RTL and constraints):

| Level | Mode | Corner | Setup | Hold | Outputs (setup) |
| --- | --- | --- | --- | --- | --- |
| rf_cluster | func | SS | -2.8 (1 endpoint) | +25.3 | -67.0 (348 lanes) |
| rf_cluster | func | TT | +70.3 | +15.0 | -41.5 (347 lanes) |
| rf_cluster | func | FF | +110.1 | +8.6 | -26.9 (347 lanes) |
| rf_cluster | shift | SS | -3,399.5 (75 `scan_en` paths into the ring; others +379.1) | +25.3 | +1,754 |
| rf_cluster | shift | TT | -3,233.8 (the same 75; others +460.1) | +15.0 | +1,806 |
| rf_cluster | shift | FF | -3,141.5 (the same 75; others +506.7) | +8.6 | +1,830 |
| pompeii_rf | func | SS | -166.3 (89, 2.33 ns in all) | +6.4 | +93.2 |
| pompeii_rf | func | TT | +12.7 | +9.7 | +221.8 |
| pompeii_rf | func | FF | +113.7 | +6.5 | +295.3 |
| pompeii_rf | shift | SS | -6,810.3 (43 `scan_en` paths into the ring chains; others +725.7) | +6.4 | +5,031 |
| pompeii_rf | shift | TT | -5,797.4 (the same 43) | +9.7 | +5,250 |
| pompeii_rf | shift | FF | -5,228.6 (the same 43) | +6.5 | +5,384 |

The top's figures time each partition by its Liberty view; flat timing is in
the own checks below.

## Own checks

These are the project's checks beside the sign-off command. Each has a bad
case that it must reject (`make own-checks-bad`).

| Check | Target | Result | Netlist |
| --- | --- | --- | --- |
| Scan shift through every chain | `rf_cluster-scan-sim`, `pompeii_rf-scan-sim` | top: all 14 chains (5,404 and 35 top flops, 6,099 and 73 in each copy) shift intact, the trace following the lanes of the partitions that a chain crosses (T22 with R23); partition alone: chains of 6,099 and 73 flops shift intact (R24) | T22, R24 |
| No unknown control output after reset (Icarus, four-state) | `four-state` | 0 unknown outputs on both RTLs (736 and 768 cycles) and on R24's routed partition netlist (736 cycles) | R24 |
| Clock-gate coverage, at least 90% | `clock-gate-coverage` | partition 98.3% (6,069 of 6,172 flops, R24), top 96.8% (5,269 of 5,443 flops, T22) | R24, T22 |
| SLVT share, at most 25% | `slvt-share` | partition 8.4% (4,499 of 53,486 cells, R24; R23 4,474), top 4.0% (1,635 of 41,096 cells, T22) | R24, T22 |
| Flat timing of both levels in sta | `flat-timing` | fails: setup -138.1 ps at SS (`res_valid[7]` into gen_broadcast[2]'s result 7 clock-gate enable; T21 -137.7 ps, T20 -110.6 ps, T15 -207.2 ps), hold -4.8 ps at SS and -2.6 ps at FF (a select-hint port into u_cluster4's select register at SS, result-data ports into u_cluster0's operand stage at FF; T21 -11.1 and -0.6 ps), shift setup -6,887.2 ps at SS (`scan_en` into the partitions' ring clock gates) | T22, R23 |
| Power ratios from the testbench's activity | `power-ratios` | passes: idle 0.099 (limit 0.15), two clusters 0.341 (limit 0.45), every pin annotated | T22, R23 |
| Summed static IR drop against 3% | `ir-total` | fails: 3.27% at 1.25 times full load (partition 0.59%, top 2.68%; R23 with T21 the same); R21 with T20 3.22%, with T19 3.62%; R16 with T15 4.21% | R23, T22 |
| Surviving mutants against the original (sby) | `mutant-equivalence` | passes: top 106 (write buffer, 327 s against the 1,800 s time-out; 1,752 s in an earlier run beside a 12-thread detailed route), partition 13's two properties (4 s), top 103 (10 s, PDR on lane 7's queue in a modelled environment of cluster 3 and the lane's deadline stall, which is not itself proven), and the ring's acknowledge synchronizer inverted (92 of an earlier draw, 37 s); each setup fails on a planted change (`mutant-equivalence-bad`). Partition 13 (a clock gate forced open) is shown only to leave the extra loads unused, not by a full comparison | RTL of this pass |
| Ring fields cross only through synchronizers (Icarus unit testbench of the partition's ring and the top's enables) | `ring-crossing` | passes: 1,047 cases, the end of a core reset swept across an update in 1/16 core cycles with the fields 0 to 3/4 of a cycle behind the toggle, and seven restarts of a stopped partition with one or two updates; the bad case rejects an early reload (96 cases fail) and a flush without reload (4 fail) | RTL of this pass |
| Placed pins against the pin-order files | `rf_cluster-pin-check`, `pompeii_rf-pin-check` | passes on the final databases: 4,007 pins (R24), 2,775 (T22) | R24, T22 |
| Floorplan: utilization, channels, pin sides, density | `rf_cluster-checks` | passes in CI on the placed partition | CI |
| Partition views hold the finished partition's GDS | `pompeii_rf-views-check` | passes: R24's views against R24's final GDS | R24 |
| Finished partition within the routing envelope that the top was routed against | `pompeii_rf-envelope-check` | passes: R23's LEF against the envelope of R23's final views, the views that T21's and T22's ECOs read; R23 keeps R21's cells and wires, and T20 was routed against R21's final views, so here it compares the views with themselves (R15's LEF against R14's global-route views passed for T15) | R23 |
| The `stall` logic's placement step removes only its own buffers | `pompeii_rf-stall-cone-check`, `pompeii_rf-stall-cone-check-bad` | passes: 3 buffers removed on T23's database before global placement (as on the earlier probe placed against R24's global-route views); the bad case, which gives the removal instance objects in place of names, stops with FLW-0154 after 2,593 buffers went | T23 |

## Known weaknesses and open work of this pass

* The bench has no producer of two or more cycles, and so not the replay
  that the specification asks of the scheduler for them.
* The pipeline model checks one hinted source per group, two clusters and
  one slice, and no single traffic has every stall cause at once.
* The write buffer holds five cycles of two results above its high-water
  mark: the entry that drains at an edge is not refilled at that edge, so
  no edge leaves more than 15 of the 16 entries, and in a sixth cycle at
  the peak the result of unit 2c+1 is dropped. The bench run `wb_burst`
  drives three such cycles into slice 0 and reads the dropped results'
  registers from the main file.
* The partition's fast feedthrough lanes cross in up to 137 ps at SS
  against their 70 ps budget (R23: -67.0 ps, with each lane's input and
  middle buffers in SLVT; R21 -76.7 ps in LVT), and lanes whose pins lie
  over a macro have their buffers about 10 um from the pin. The output
  buffers stay in LVT: in SLVT they took the lanes to -59.7 ps (R22) but
  raised the drop on VDD, which peaks at the north edge among them, from
  0.47% to 0.56%.
* The top's paths through the lanes miss (T22: the result valids into the
  broadcast copies' clock-gate enables -166.3 ps at SS at sign-off, 89
  endpoints; T21 -164.7 ps at 94, T20 -166.5 ps at 396, T15 -198.7 ps at
  381). No repair of the top can shorten a lane. Since T20 the six
  partitions' clock roots share one trunk, so a path between partitions
  sees the 5% derate on the two branches alone, and `stall`, whose logic
  sits at the middle of the band, no longer leads. Flat timing reads the
  same path at -138.1 ps (T22; T21 -137.7 ps), worse than T20's flat
  -110.6 ps (-91.8 ps on this path): T21's swap ECO put 56 of the top's
  clock buffers in SLVT, among them the ten delay buffers in front of
  gen_broadcast[2]'s gates, so the gate's clock arrives 65 ps earlier in
  flat timing, while the partition register whose clock the port budget
  counts from keeps its arrival. With the 56 back in LVT, a probe with
  sign-off's parasitics of T21 read setup -166.2 ps at 259 endpoints
  (6.14 ns in all) against -164.7 ps at 94, so they stay in SLVT.
* The partition misses setup by 2.8 ps at one endpoint, `sel_valid[0]`
  into the idle register, whose path is SLVT but for its flip-flop (R24, as
  R23; R21 -10.1 ps at 75, R19, on the earlier RTL, -2.9 ps at 9). R23 reached
  this by threshold swaps alone: the registers that `stall` and
  `res_valid` missed into are clocked later through their gated trees'
  buffers in RVT, and a list written from sign-off's own timing
  (`flow/rf_cluster/post_swaps.tcl`) speeds the paths that the resizer,
  steering by the flow's timer, had left. The selects' and `stall`'s
  distribution inside the partition would need larger buffers, which only a
  new placement and route can give.
* In shift mode `scan_en` is timed as an input of the core clock, so its
  paths to the ring chain's 73 scan flops and the ring's two clock gates,
  which `cfg_clk` clocks, miss the one-core-period bound between the clocks
  by 3,399.5 ps at SS (R24, whose ECO puts the 25 buffers that carry
  `scan_en` to those pins in SLVT; R23 3,463.9 ps) and have no hold check;
  at the top, the same paths through each partition's `scan_en` pin and
  into the top's own ring miss by 6,810.3 ps at SS at 43 endpoints (T22;
  T19 4,984.5 ps). T22 was placed with a step that moved the `stall`
  logic and removed its buffers, and that call removed every buffer of
  the top after global placement, the scan-enable tree and the port
  buffers among them; the placer's repair then drove `scan_en` through a
  chain of 48 buffers (3.0 ns from the port to u_cluster5). The flow now
  removes only the `stall` logic's buffers and stops if any other goes,
  gives each partition's `scan_en` pin a buffer of its own at the pin, and
  puts the buffers on those paths in SLVT in its ECO; on the placed top
  against the global-route views, the path from the port to u_cluster5's
  pin took 375 ps at placement parasitics, against 2,278 ps with the old
  removal. No top has been routed with these changes. Timing
  these paths against `cfg_clk` needs false paths between the clocks, which
  sign-off rejects.
* The top's global route of T18 stopped with signal 11 in the router's pin
  access after its setup repair had cloned a gate whose input the router
  could not restore from the guides. T19's repair clones no gates and ran
  to its end; the router's fault itself was not investigated.
* The hold repair of the top's global-route hook has no bound on its
  iterations. In probes of T23's tree it reached its best figure within
  about 600 iterations and then added one buffer an iteration without
  changing its worst or total slack, until it was stopped; T23's own stage
  did the same (2,285 buffers by its 1,600th iteration). Such buffers stay
  in the layout.
* R18 places the north M6 straps before global routing, each under the
  top's M8 of its own net (VDD at 116.44 um, VSS at 118.44 um). R17 had
  removed R16's VDD strap there in its ECO (VDD drop 0.59%); R18 reads
  0.48%.
* The top passes hold by 6.4 ps at SS and 6.5 ps at FF (T22; T21 +1.8 ps
  at SS, a select-hint port into u_cluster4). T20 missed by 4.2 ps at FF at
  3 endpoints in the arbiter's lane 10 queue, where one gated clock net had
  grown 19 ps in the route after the hold repair; T21 mends them by their
  three launching flip-flops in RVT, which T22 keeps.
* The ECO's detailed router stops with DRT-1231 (a pin without an access
  point) when the wires of the unchanged nets are kept: at the same scan
  flip-flop's SE pin (u_arbiter lane 8, queue entry 3, request bit 9) in
  T21's reroute ECO and in T22's first route, whose edits lay elsewhere
  (T21's second try stopped at another's SI pin). Its cause in the router
  was not found. T22 was routed with every net's wires taken, from the
  global routes, which takes as long as the route stage (1 h 46 min on 14
  threads).
* The top's clock slew misses lie at gated leaves in the band, whose
  global routes run two to four times their half-perimeter (T22, T20's
  tree routed again: 55 clock pins over 60 ps at sign-off, 112.4 ps at TT;
  T21 63 pins, 112.9 ps; T19 95 pins, 168.0 ps). A wire-length repair of the clock nets
  and clock routing from M2 made it worse in a probe; the band's congestion
  and the spread of each gated group are the causes left to treat.
* The grid's stacks from the top's M9 straps to the partitions' M6 straps
  are two cuts wide and spread four to a crossing, so every M7 pad is about
  0.40 um wide against M7's 0.64 um maximum (T19's eight-cut stacks drew
  2.88 um pads, M7.W.2 at 364 markers). T20 was routed with a grid script
  that spread the stacks also at the partitions' edges, where copies
  reached nothing, and spread the M8-to-M9 via with none of them (the
  drop read 15.6% and 21.8% until it was mended); two scripts in
  `flow/retired/` mended its routed database, and the grid script now does
  both right from the floorplan. No top has been built from the floorplan
  with the mended grid script. T20's DRC found 45 markers (V8 spacing and
  width, M8 length and area) at the stacks on the partitions' east and west
  edges, where the mending ECO had put M8-to-M9 vias beside pdngen's
  arrays; a third script (`flow/retired/grid_via8_eco.tcl`) removed them,
  and T21's and T22's DRC passes on the 266 of 1,326 windows that sign-off draws
  (T15: V8.AUX.1 at 23; T19: M7.W.2 at 364). The script's own check finds
  no pair of V8 cuts closer than 0.045 um anywhere on the die.
* The top's drop misses at full load (T22 and T21: 1.82% on VDD, 2.14% on VSS
  against 1.8%, at u_cluster1; T20 1.79% and 2.10%, T19 1.84% and 2.42%).
  R23's partitions draw 35.86 mW each against R21's 35.19 mW, which takes
  VDD just past the limit. Most of the drop lies in the M8 and M9 mesh
  between the 50 um bumps.
* The top's slew passes at every corner (T22; T21 78 pins over 0.32 ns at
  SS, T19 67): the 28 nets with a pin over 300 ps at SS each have a
  repeater halfway to their far pins. The sign-off run lists 2,461 ports
  wired to partition pins or logic with no buffer between (open).
* `make handoff` built every view of both levels from T22's and R23's
  final databases. Its pin check (4,007 and 2,775 pins against the GDS
  labels and the placed order) and its read check (the top's netlist linked
  against the partition's LEF and Liberty at three corners) pass. Its timing
  check fails: against flat timing, the partition's Liberty model reads
  setup up to 259.8 ps optimistic at SS (at `cfg_rst_n` and the lanes'
  pins) and hold from -63.1 to +101.4 ps, against its 10 ps margin (T19 and
  R21: 269.9 ps, -84.9 to +100.7 ps; T15 and R15: 276.8 ps, -91.8 to +59.0
  ps), since OpenROAD's timing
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
partition's routing envelope and GDS, finished, and given its threshold-swap
ECO (`pompeii_rf-eco`, about 20 minutes with its report and GDS for T21)
and then its repeater ECO (`pompeii_rf-eco-repeat`, which routes every net
again: 1 h 46 min on fourteen threads for T22, with
`POMPEII_RF_ROUTE_THREADS=14`; the default is twelve), whose result
sign-off judges. Run in sequence, the two
levels take longer than a working day on this machine: the partition's
detailed route took 2 h 49 min on twelve threads (R21), and the top from its
floorplan to its finish about 5 hours (T20: to the tree 25 minutes, the
global route with its repair 2 h 25 min on four threads, of which the hold
repair about 50 minutes, the detailed route 2 h 03 min on fourteen). `make pompeii_rf-route` alone, with its
default views, runs the top against the partition's global-route views
(`make rf_cluster-grt-views`), which a trial of the top can use while the
partition is routed (T15's recipe).

`make handoff` builds the hand-off views of both levels (GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF, SDC by mode) from the final databases and
runs their checks (`make handoff-checks-bad` shows each check rejecting its
bad case). It was last run on T22 and R23: its pin and read checks pass and
its timing check fails (see the weaknesses above); both levels' views and
the checks took about 21 minutes.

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
| `flow/retired/` | scripts of earlier ECOs that the present flow no longer runs, kept out of the build and CI: `grid_eco.tcl`, R17's edit of the partition's routed grid (the north M6 pair made one VSS strap), which runs at commit 64ecbe9 and is not needed since R18 places the north straps before global routing; `grid_edge_eco.tcl`, T20's removal of the partition stack vias off the partitions' M6 straps from its routed database, which runs at commit 5c03f0a on T20's `5_route.odb` (flow of 5df6a86), for stacks that the grid script now leaves as pdngen makes them at the edges; `grid_m9_eco.tcl`, T20's addition of the M8-to-M9 vias that its spread stacks lacked, which runs at commit 40dc6af on the output of the first, for stacks whose M8-to-M9 via the grid script now spreads too; `grid_via8_eco.tcl`, the removal of the M8-to-M9 vias that those two left beside pdngen's arrays, on lone M8 pads and with jogs in M8, with its own check of the V8 cut spacing, which runs at commit e5163bd on T20's finished `6_final.odb` (after the other two) and gives T21's ECO its input. Run on T23's floorplan, which the present grid script built, the second finds no stack via to remove, the fourth no via to remove or replace and no two of the 21,657 M8-to-M9 vias closer than 0.045 um, and the third two VDD stacks at x 6.3 um on the north edges of u_cluster0 and u_cluster3 whose M7-to-M8 via no M8-to-M9 via covers; whether the finished top needs any of them is for T23's sign-off run, not yet made |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, models, integration notes |
| `runs/` | the table of runs and their records |
| `tests/cases/` | inputs written for the project's own checks |
