Runs
====

``signoff.csv`` holds the sign-off figures of each level's last recorded
run. The sign-off command writes it with ``--record``, and its record check
holds later runs to it.

Commits of this pass's last runs: R9 was made at 3918696. T6 was routed
and finished at 67a9e43. T7 was finished with the flow of 71ade9f, signed
off at d0f09b1, and its final report made again at 6dc2baa. T8 ran at
a420669, T9 at df37032. T10 was synthesized at 5739dea, taken from its tree
on with the flow of 26495d6, and signed off with the committed tree of
7fb5470 and the pending list of the commit that records it. R11 was built
to global route at 4bfbe7e, routed, finished and given its final ECO and
sign-off run with the flow of 5836c5c. T11 ran with the flow of 5836c5c.
R12a, R12b, R12, R13 and T12 ran with the RTL and flow of 779fd43 (R12a and
R12b on the intermediate states that ``closure.rst`` describes, T12 with the
chain-end patterns of 652902c). T13 ran with the flow of 3c3ed28 and the pin
order of 57f9665 (the same pins). R14a ran at dc845fb, R14b at edfd0e9 and
R14 and T14 at 2d57527. R15 ran with the flow of 50526dc (its second try;
the first, stopped at its tree, at 30355dd), and T15 with the top's flow of
30355dd against R14's global-route views; T15 was finished with R15's views
and both had whole sign-off runs and the own checks at cf96bdb (the top's scan-shift
check with the lane trace of 8567cb1). R16 ran with the flow of 794ce8c. R17 is R16's routed partition given the ECO
and grid edit of df03a84, with its whole sign-off run at that commit. T16
ran with the flow of df03a84 (its global route with the hook of d41b0c5) against R17's views.
After the build machine was replaced, R18 and T17 ran with the flow of 84227db; R18's sign-off
run, its own checks and the top's tree against R18's final views ran at 091b9e2; R19's ECO, sign-off run and own checks at 275fe79. R21 and T18 ran with the RTL and layout flow of 89ab899 (unchanged at
09b062a, where they were started); R21's first and third (recorded) whole sign-off runs read the constraints of 09b062a, and its second the shift
SDC of c3d8713, which 981548e reverts. T19 ran with the flow of 922fea7 (89ab899's,
with no gate cloning in the top's repair on the global route) against R21's final views;
its first whole sign-off run and its own checks read the pending rows of f1406e4, and
its second, recorded, those of e76d42c, with the same design and constraints. T20 ran from its
floorplan with the flow of 5df6a86 (T19's synthesis, whose inputs changed only in comments)
against R21's final views; its routed database was given flow/retired/grid_edge_eco.tcl (at
5c03f0a) and flow/retired/grid_m9_eco.tcl (at 40dc6af) before its finish, and its whole
sign-off run (not recorded) and own checks read the pending rows of 5664254 and the
constraints of that commit. The
eco2 probe of R21 ran at 5df6a86. R22's ECO and its recorded sign-off run ran with the flow of
e5163bd, and R23's with that of dfe9331. T21 is T20's finished database given
``flow/retired/grid_via8_eco.tcl`` at e5163bd and the top's ECO with the flow of the commit
that records it; its whole sign-off run, recorded, read the pending rows of 5781ab7 (whose
texts were then given the run's figures). T22 is T21's finished database given the top's
repeater ECO with the flow of 0e69d00 (``RF_ECO_MODE=repeat RF_ECO_ROUTE_ALL=1``, detailed route
on 14 threads); its whole sign-off run, recorded, read the pending rows of 274ba29.
R24 was built from the RTL with the flow of 774d86d (synthesis to the final stage, unchanged
since R21), and its ECO, views and whole sign-off run (recorded) ran with the flow of 4d156a2.
T23 was synthesized, placed and clocked against R24's views with the flow of 4d156a2; its
global route was stopped when the session ended. The T23 probe is the top placed and clocked
against R24's global-route views with three threads, in a folder of its own, for the
scan-enable probe and the stall cone's check.
README's figures name these runs.

One row per run that decided something. Slacks are in ps at the slow corner
(setup) and the fast corner (hold), from the flow's own timer unless the row
says signoff. Placement rows use ideal clocks and estimated parasitics, so
their hold figure is before any hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R1
     - rf_cluster
     - placement
     - -277.1
     - -553.9
     - -26.9
     - not run
     - not run
     - 5,651 cells, 112.3 x 112.3 die
     - trial_netlist.rst
   * - R2
     - rf_cluster
     - synthesis only
     - not run
     - not run
     - not run
     - not run
     - not run
     - 5,533 (12 entries), 6,829 (24 entries)
     - trial_netlist.rst
   * - R3
     - rf_cluster
     - placement
     - +1.2
     - 0.0
     - -28.7
     - not run
     - not run
     - 5,087 cells at synthesis, 112.3 x 112.3 die
     - trial_netlist.rst
   * - T1
     - pompeii_rf
     - placement
     - +13.3
     - 0.0
     - -12.1
     - checked after placement, see record
     - not run
     - 18,079 own cells, 316.2 x 288.6 die
     - top_trial.rst
   * - R4
     - rf_cluster
     - global route
     - -13.7
     - -177.6
     - +10.0
     - see record
     - not run
     - scan flops, clock tree, 112.32 x 112.32 die
     - partition_back_end.rst
   * - R5
     - rf_cluster
     - floorplan (CI)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 5,503 cells with scan flops, 111.51 x 111.51 die
     - partition_back_end.rst
   * - T2
     - pompeii_rf
     - placement
     - -312.6
     - -2,302
     - +0.09
     - 203,483 at the post-placement global route
     - not run
     - 30,180 placed cells, 368.1 x 324.8 die
     - top_trial.rst
   * - R6
     - rf_cluster
     - GDS and views
     - -36.2
     - -4,836.8
     - +1.8
     - 0 at global route
     - 0 router violations after five passes
     - 39,946 cells, 5,911.7 um2 of cells, 53.0%
     - full_pass.rst
   * - T3
     - pompeii_rf
     - clock tree, global route
     - -366.1 (root-gate enables)
     - -3,041.0
     - +9.9
     - 0 before the routed partition's obstructions were added
     - not run
     - 25,786 cells at synthesis
     - full_pass.rst
   * - R7
     - rf_cluster
     - ECO edits; reroute lost with the build machine
     - +11.2 (probe, flow's timer)
     - 0.0 (probe)
     - +8.2 (probe)
     - not run
     - 1,766 router violations in the third pass when lost
     - 1,177 changed instances
     - full_pass.rst
   * - T4
     - pompeii_rf
     - first detailed-routing pass
     - not run
     - not run
     - not run
     - 0 at global route (T3)
     - 31,530 router violations after the first pass
     - 1,540,017 um of wire, 690,650 vias
     - full_pass.rst
   * - R8
     - rf_cluster
     - GDS and views (R6 rebuilt)
     - -36.2
     - -4,836.8
     - +1.8
     - 0 at global route
     - 0 router violations
     - 39,946 cells, as R6
     - full_pass.rst
   * - T5
     - pompeii_rf
     - global route, first detailed-routing pass
     - -441.7 (root-gate enables)
     - -43,474.7
     - -55.5
     - 0 against the routing envelope
     - 31,524 router violations after the first pass; no routed database
     - 1,652,046 um at global route
     - full_pass.rst
   * - R9
     - rf_cluster
     - threshold-swap ECO on R8, GDS, signoff
     - -0.12 (signoff)
     - -0.12 (signoff)
     - +2.2 (signoff)
     - unchanged from R8
     - 0 router violations; wires of all 40,885 signal nets kept
     - 39,946 cells, SLVT 6.1%
     - full_pass.rst
   * - T6
     - pompeii_rf
     - detailed route (first pass), finish, GDS, signoff
     - -455.5 (signoff, root-gate enables)
     - -72,470 (signoff)
     - -72.7 (signoff)
     - 0 at global route (T5)
     - 31,524 router violations; 1,061 shorts and 2,104 deck violations (245 of 1,221 windows) in signoff
     - 37,942 cells, 5,521 um2, 68.6% with the partitions
     - full_pass.rst
   * - T7
     - pompeii_rf
     - T6 finished again with R9's views, signoff (OPEN)
     - -455.5 (signoff)
     - -71,980 (signoff)
     - -72.7 (signoff)
     - as T6
     - as T6
     - as T6; power 206.0 mW with the copies
     - full_pass.rst
   * - T8
     - pompeii_rf
     - ECO (slew, capacitance, hold) on T6, stopped in the incremental global route
     - -391.0 (flow timer, before routing)
     - -28,019.1
     - +8.0 (flow timer, before routing)
     - not reached
     - not reached
     - 2,855 + 1,166 buffers, 546 resized; no database
     - full_pass.rst
   * - T9
     - pompeii_rf
     - global route, with the notch row and ICGx4 root gates
     - -378.6 (-257.8 after the tree)
     - -77,313.3
     - -52.0
     - 0
     - not run
     - 38,386 cells, SLVT 2.0%; 1,650,028 um
     - full_pass.rst
   * - T10
     - pompeii_rf
     - from synthesis (registered root-gate enable, gates at the clock pins, slew repair after global routing) to GDS; signoff (FAIL: two new items, then pending)
     - -265.8 (signoff; -219.5 after the tree)
     - -89,460 (signoff)
     - -49.7 (signoff; -60.4 at SS)
     - 0
     - 2,365 on 245 of 1,221 windows; 1,159 shorts
     - 38,418 cells, SLVT 1.4%; 1,540,040 um; power 207.0 mW
     - full_pass.rst
   * - R10
     - rf_cluster
     - from synthesis on DR-19's RTL, threshold swaps on the routed database, views; signoff (FAIL on three items of the new RTL, corrected after the run)
     - +2.0 (signoff; -41.9 in the flow's timer before the swaps)
     - 0 (signoff)
     - +1.7 (signoff)
     - 0
     - 0 router violations; DRC and LVS pass
     - 40,124 cells, SLVT 18.3%; 410,499 um; power 29.3 mW
     - full_pass.rst
   * - T10 with R10
     - pompeii_rf
     - T10's routed database, GDS merged again with R10's partition; signoff started, no verdict (the machine was replaced during the run)
     - not reached
     - not reached
     - not reached
     - 0
     - as T10
     - as T10
     - full_pass.rst
   * - R11
     - rf_cluster
     - from synthesis (ring reset budget, slew margin), threshold swaps steered by the functional mode, views; signoff OPEN (slew, IR)
     - +6.0 (signoff; -49.2 in the flow's timer before the swaps)
     - 0 (signoff)
     - +2.5 (signoff)
     - 0
     - 0 router violations; DRC and LVS pass
     - 40,305 cells, SLVT 6.6%; 407,271 um; power 28.7 mW
     - full_pass.rst
   * - T11
     - pompeii_rf
     - from synthesis against R11's global-route views, tree without sink clustering, hold repair after global routing, first-pass route, finish with R11's final views; signoff (FAIL: the ring reset's new crossing and stale pending rows, then corrected)
     - -252.8 (signoff; -210.9 after global routing, -38.5 after the tree)
     - -63,680 (signoff)
     - -16.7 (signoff, FF; SS and TT pass)
     - 0
     - 20 of 23 deck rules broken on 245 of 1,221 windows; 1,161 shorts
     - 39,101 cells at global routing, SLVT 1.4%; 1,538,939 um
     - full_pass.rst
   * - R12a
     - rf_cluster
     - from synthesis to the repair after global routing, with the capture's first structure; stopped
     - -43 (after global routing, during repair)
     - not recorded
     - +10.0 (after the tree)
     - 0
     - not run
     - 46,017 cells at synthesis, 120.15 x 120.15 die
     - closure.rst
   * - R12b
     - rf_cluster
     - R12a with the column feedthrough, to global routing
     - -17.0 (after the tree)
     - not recorded
     - +10.0 (after the tree)
     - 3,194 (2,964 on M5)
     - not run
     - 4,007 pins on 2,426 slots per edge
     - closure.rst
   * - R12
     - rf_cluster
     - from synthesis to global routing, restructured capture and feedthrough
     - -46.0
     - -21,813.3
     - +9.0
     - 0
     - not run
     - 46,642 cells at synthesis; 687,384 um at global routing
     - closure.rst
   * - R13
     - rf_cluster
     - R12 with the bypass compare kept as a module, to global routing, then detailed routing
     - -2.4
     - -7.1
     - +6.9
     - 0
     - see closure.rst
     - 703,306 um at global routing
     - closure.rst
   * - T12
     - pompeii_rf
     - from synthesis to global routing against R12's global-route views, column feedthrough; stopped in the repair after global routing
     - -132.7 (after the tree)
     - -2,875.7 (after the tree)
     - +10.0 (after the tree)
     - 0
     - not run
     - 33,758 cells after the tree; 1,217,326 um at global routing
     - closure.rst
   * - T13
     - pompeii_rf
     - from synthesis to global routing against R13's global-route views; stopped by three one-track overflows after the repair's incremental route
     - -128.8 (after the tree)
     - -14,495.7 (after the tree)
     - -15.9 (after the repair at global routing, SS)
     - 0 at global routing, 3 after the repair
     - not run
     - 1,215,891 um at global routing
     - closure.rst
   * - R14a
     - rf_cluster
     - R13 with the lane and select budgets, to global routing
     - -194.4
     - -36,580.6
     - +10.0
     - 0
     - not run
     - lanes left as bare wires
     - closure.rst
   * - R14b
     - rf_cluster
     - one buffer in each lane, to global routing
     - -93.1
     - -29,261.9
     - +10.0
     - 0
     - not run
     - 50,815 cells at global routing (R14a)
     - closure.rst
   * - R14
     - rf_cluster
     - a buffer at each end of every lane, to global routing, then detailed routing
     - -87.3
     - -18,730.8
     - +10.0
     - 0
     - see closure.rst
     - 52,259 cells, 713,724 um at global routing
     - closure.rst
   * - T14
     - pompeii_rf
     - from synthesis against R14's global-route views
     - -78.1 (after the tree)
     - -2,534.1 (after the tree)
     - +31.4 (after the tree, SS)
     - see closure.rst
     - not run
     - see closure.rst
     - closure.rst
   * - R15
     - rf_cluster
     - three buffers in every lane, resistance-aware global route, detailed route, threshold-swap ECO
     - -57.0 (global route); -80.5 after the ECO, extracted
     - -17,375.4 (global route); -22,143.3 after the ECO
     - +10.0 (global route); +6.8 after the ECO
     - 0
     - 0 router violations after 15 passes
     - 52,863 cells, 712,474 um at global routing; 610,321 um routed
     - closure.rst
   * - R16
     - rf_cluster
     - R15's placement and tree, grid rebuilt with three more strap pairs before global routing, detailed route, threshold-swap ECO, whole sign-off run
     - -57.0 (global route); signoff -77.4 (lanes), -29.7 (idle register)
     - -23,537.4 (global route); -22,540.5 after the ECO
     - +10.1 (global route); signoff +8.2 (FF)
     - 0
     - 0 router violations after 13 passes; signoff: DRC, LVS, routing pass, IR 0.45% and 0.43%
     - 711,792 um at global routing; 609,847 um routed
     - closure.rst
   * - R17
     - rf_cluster
     - R16's routed database, threshold-swap ECO with the north M6 pair made one VSS strap under the top's VSS M8, views, whole sign-off run
     - signoff -77.4 (lanes), -29.7 (idle register)
     - signoff -22,140 (lanes)
     - signoff +8.2 (FF)
     - 0
     - signoff: DRC, LVS, routing pass, IR 0.59% VDD and 0.42% VSS
     - 609,847 um routed
     - closure.rst
   * - T15
     - pompeii_rf
     - T14 with setup repair on the global route, detailed route, finished with R15's views, whole sign-off run
     - -187.4 (global route, after repair); signoff -198.7
     - -9,043.9 (global route, after repair); signoff -14,430
     - -13.0 (global route, FF); signoff -33.0 (FF)
     - 0
     - 0 router violations after 9 passes; signoff: LVS and routing pass, V8.AUX.1 at 23 markers
     - 1,071,768 um routed
     - closure.rst
   * - T16
     - pompeii_rf
     - from synthesis against R17's final views, the 44 narrow V8 vias of the first channel replaced by the grid script, repair on the global route keeping its buffers, detailed route on 12 threads, finish, sign-off run of slack, electrical, clocks, IR, LVS and routing only
     - -234.0 (global route, after repair); -249.7 (final); signoff -249.7
     - -10,894.1 (global route, after repair)
     - -7.8 (global route, FF); -8.2 (final, FF); signoff -23.1 (SS), -17.6 (FF)
     - 0
     - 0 router violations; signoff: LVS and routing pass, IR 2.31% and 2.80%, slew at 39 pins; DRC not run
     - 1,226,608 um at global routing; 1,084,300 um routed
     - closure.rst
   * - R18
     - rf_cluster
     - rebuilt partition's tree (equal to R16's), north VDD and VSS M6 straps under the top's M8 before global routing, detailed route on 12 threads, threshold-swap ECO, views, whole sign-off run
     - -57.0 (global route); -75.5 (final); signoff -75.5 (lanes), -9.3 (stage clock-gate enable)
     - -17,615.6 (global route); -22,220.3 (final)
     - +10.0 (global route); +6.9 (final, FF); signoff +6.9 (FF)
     - 0
     - 0 router violations after 14 passes (2 h 44 min); signoff: DRC, LVS, routing pass, IR 0.48% and 0.42%
     - 711,912 um at global routing; 610,297 um routed
     - closure.rst
   * - T17
     - pompeii_rf
     - from synthesis against R18's global-route views, via stacks up to eight cuts wide, to global route; clock leaf probe on its tree
     - -140.3 (tree); -234.7 (global route, after repair)
     - -2,064.1 (tree); -7,477.5 (global route, after repair)
     - +9.8 (tree); -10.0 (global route, FF)
     - 0
     - not routed in detail
     - 1,221,611 um at global routing (M7 2.00%)
     - closure.rst
   * - R19
     - rf_cluster
     - R18's routed database, threshold-swap ECO with every clock gate in LVT ahead of the resizer, views, whole sign-off run
     - -75.5 (final); signoff -75.5 (lanes), -2.9 (operand-stage register)
     - -22,114.8 (final)
     - +6.9 (final, FF); signoff +6.9 (FF)
     - 0
     - signoff: DRC, LVS, routing pass, IR 0.48% and 0.42%
     - 610,297 um routed
     - closure.rst
   * - T18
     - pompeii_rf
     - from synthesis against R21's global-route views, on the RTL and constraints of the ring-crossing change, to the repair on the global route, where the stage stopped with signal 11 in the router's pin access; no database
     - -61.9 (tree); -377.8 (global route, before repair); -239.4 (repair's last pass)
     - -2,173.9 (tree); -9,793.7 (repair's last pass)
     - +9.9 (tree, FF)
     - 0 (before repair)
     - not routed in detail
     - 1,188,176 um at global routing (M7 2.22%)
     - closure.rst
   * - R21
     - rf_cluster
     - from synthesis on the RTL and constraints of the ring-crossing change, R18's flow and R19's ECO, detailed route on 12 threads, views, three whole sign-off runs (the second with ``scan_en`` timed against each endpoint's clock in shift, which sign-off's crossing check rejects; the third, recorded, on the first's constraints)
     - -56.1 (global route); -76.7 (final); signoff -76.7 (lanes), -10.1 (operand-stage register), shift -3,455.9 (``scan_en`` into the ring chain)
     - -17,534.5 (global route); -22,092.7 (final)
     - +10.0 (global route); +6.0 (final, FF); signoff +7.7 (FF)
     - 0
     - 0 router violations after 16 passes (2 h 49 min); signoff: DRC, LVS, routing pass, IR 0.47% and 0.42%
     - 713,555 um at global routing; 612,161 um routed
     - closure.rst
   * - T19
     - pompeii_rf
     - from synthesis against R21's final views, on the RTL and constraints of the ring-crossing change, with no gate cloning in the repair on the global route; detailed route on 12 threads, finish, two whole sign-off runs (the second, recorded, after the pending rows were renewed from the first)
     - -107.6 (tree); -381.8 (global route, before repair); -324.9 (global route); -307.6 (final); signoff -307.6 (``stall``), shift -4,984.5 (``scan_en`` into the ring chains)
     - -3,405.3 (tree); -8,442.3 (global route); -10,336.0 (final); signoff -12,380
     - +10.0 (tree, FF); -11.1 (global route, FF); -6.0 (final, FF); signoff -6.0 (FF, 10 endpoints)
     - 0
     - 0 router violations after 9 passes (2 h 00 min); signoff: LVS and routing pass, DRC M7.W.2 at 364 markers, IR 1.84% and 2.42%
     - 1,242,374 um at global routing (M7 2.26%); 1,095,204 um routed
     - closure.rst
   * - T20
     - pompeii_rf
     - from its floorplan against R21's final views: the partitions' clock roots on one trunk, the stall cone at the band's middle, partition stacks two cuts wide spread four to a crossing, hold margin 20 ps on the global route; detailed route on 14 threads; two grid ECOs on the routed database (stack copies off the M6 straps removed, M8-to-M9 vias added), finish, one whole sign-off run
     - -106.3 (tree); -226.4 (global route, before repair); -170.6 (global route); -147.6 (final); signoff -166.5 (``res_valid`` into a broadcast gate), shift -6,820.2 (``scan_en`` into the ring chains)
     - -2,692.2 (tree); -3,818.8 (global route); -6,648.9 (final); signoff -9,676
     - +9.3 (tree, FF); -15.2 (global route, FF); -4.2 (final, FF); signoff -4.2 (FF, 3 endpoints)
     - 0
     - 0 router violations after 20 passes (2 h 03 min); signoff: LVS and routing pass, DRC 45 markers at the partition stacks on the partitions' edges (M7.W.2 gone), IR VDD 1.79% (passes), VSS 2.10%
     - 1,163,967 um at global routing (M7 2.86%); 1,070,385 um routed
     - closure.rst
   * - R22
     - rf_cluster
     - R21's routed database with the threshold-swap ECO of e5163bd (lane buffers in SLVT, the gated trees of the operand-stage groups and write-buffer entries that ``stall`` and ``res_valid`` missed into in RVT, the resizer's swaps, then the list from sign-off's timing); views; one whole sign-off run, recorded
     - -59.7 (ECO, lanes); signoff -59.7 (lanes), -2.8 (``sel_valid[0]`` into the idle register), shift -3,463.9 (``scan_en`` into the ring chain)
     - -16,383.9 (ECO)
     - +6.0 (ECO, FF); signoff +8.6 (FF)
     - 0
     - R21's wires, every one kept; signoff: DRC, LVS, routing pass, IR 0.56% and 0.42%
     - 612,161 um routed
     - closure.rst
   * - R23
     - rf_cluster
     - R22's ECO with the lanes' output buffers left in LVT (flow of dfe9331); views; one whole sign-off run, recorded
     - -67.0 (ECO, lanes); signoff -67.0 (lanes), -2.8 (``sel_valid[0]`` into the idle register), shift -3,463.9
     - -18,691.5 (ECO)
     - +6.0 (ECO, FF); signoff +8.6 (FF)
     - 0
     - R21's wires, every one kept; signoff: DRC, LVS, routing pass, IR 0.47% and 0.42%
     - 612,161 um routed
     - closure.rst
   * - T21
     - pompeii_rf
     - T20's finished database with ``flow/retired/grid_via8_eco.tcl`` and the top's threshold-swap ECO against R23's views (hold flip-flops to RVT, slew drivers to SLVT, the resizer's swaps); a first ECO in reroute mode stopped twice in its detailed route (DRT-1231); one whole sign-off run, recorded
     - -129.8 (ECO, before); signoff -164.7 (``res_valid`` into a broadcast gate), shift -6,770.9 (``scan_en`` into the ring chains)
     - -4,787.4 (ECO, before); signoff -2,240
     - +6.4 (ECO, FF); signoff +1.8 (SS), +6.4 (FF)
     - 0
     - T20's wires, every one kept; signoff: LVS, routing and DRC pass (DRC on 266 of 1,326 windows), IR VDD 1.82%, VSS 2.14%
     - 1,070,385 um routed
     - closure.rst
   * - R24
     - rf_cluster
     - the partition rebuilt from the RTL by ``make rf_cluster-views``, R21's layout repeated exactly, and R23's ECO with the 25 buffers that carry ``scan_en`` to the ring in SLVT; views; one whole sign-off run, recorded
     - -67.0 (ECO, lanes); signoff -67.0 (lanes), -2.8 (``sel_valid[0]`` into the idle register), shift -3,399.5
     - -18,691.5 (ECO)
     - +6.0 (ECO, FF); signoff +8.6 (FF)
     - 0
     - 0 router violations after 16 passes, the counts of R21's passes (3 h 34 min on 12 threads, beside the top's probes and a CI run); signoff: DRC, LVS, routing pass, IR 0.47% and 0.42%
     - 612,162 um routed
     - closure.rst
   * - T22
     - pompeii_rf
     - T21's finished database with the top's repeater ECO (28 BUFx12f in SLVT, one halfway along each net with a pin over 300 ps at SS) and a detailed route of every net from the global routes (the first try, keeping the other wires, stopped with DRT-1231 at the scan pin where T21's reroute ECO had stopped); one whole sign-off run, recorded
     - -176.6 (ECO, before), -176.1 (flow, final); signoff -166.3 (``res_valid`` into a broadcast gate), shift -6,810.3 (``scan_en`` into the ring chains)
     - -3,440.5 (ECO, after the repeaters); signoff -2,326
     - +6.5 (flow, FF); signoff +6.4 (SS), +6.5 (FF)
     - 0
     - 0 router violations after 20 passes (1 h 46 min on 14 threads); signoff: LVS, routing and DRC pass (DRC on 266 of 1,326 windows), slew passes, IR VDD 1.82%, VSS 2.14%
     - 1,068,820 um routed
     - closure.rst
   * - T23
     - pompeii_rf
     - the top from synthesis against R24's views with the flow of 4d156a2 (the stall logic's step removes only its own buffers, a buffer of its own for each partition's ``scan_en`` pin, the grid script as mended after T20); placed and clocked, its global route stopped when the session ended
     - -110.9 (tree, ``res_tag`` through u_cluster0's lanes into u_cluster3)
     - -6,241.5 (tree)
     - +10.0 (tree, FF)
     - not run
     - not run
     - 2,773 port buffers kept at placement
     - closure.rst
