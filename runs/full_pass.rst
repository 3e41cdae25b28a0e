First full pass: routing, GDS and sign-off
==========================================

R6 takes the partition of R4 through detailed routing, finish and its views.
T3 takes the top from synthesis through routing against views of the
globally routed partition, and finishes it against the routed partition's
views. Both levels then go through a whole ``signoff run``.

Partition die
-------------

R5 had sized the partition to 111.51 um. We keep the 112.32 um die of R4
instead. It gives 49.2% at the floorplan, within the check's three points of
50%, it is a whole number of the 1.728 um lattice of the top's slots, and the
top floorplan of T2 was derived from it. R4's placement, tree and global
route therefore stand, and R6 starts from R4's global route.

R6: partition detailed routing
------------------------------

Global routes are pushed off M2 (adjustments 0.7, 0.35, 0.15, 0.25 and 0.1
on M2 to M6), which leaves no overflow:

.. code-block:: text

   M2   103465   66779   64.54%   0 / 0 / 0
   M3   348918  223796   64.14%   0 / 0 / 0
   M4   358882  166291   46.34%   0 / 0 / 0
   M5   314577  192427   61.17%   0 / 0 / 0
   M6   264240   34046   12.88%   0 / 0 / 0

Detailed routing on eight threads took 3 h 21 min. The first three passes
took 36 to 68 minutes each and left 17,973, 3,940 and 3,453 violations, most
of them M2 end-of-line rules in the southern third, where the operand and
result pins meet the densest logic. The fourth pass left 5 and the sixth none.

Finish, views and the flow's own final report:

.. code-block:: text

   setup slow WNS    -36.2 ps  TNS    -4836.8 ps
   hold  slow WNS      8.7 ps  TNS        0.0 ps
   setup fast WNS     81.0 ps  TNS        0.0 ps
   hold  fast WNS      1.8 ps  TNS        0.0 ps
   standard cells 39,946, cell area 5,911.7 um2, utilization 53.0 %
   SLVT share 3.7 %, flip-flops behind gates 98.9 %

The views were written one corner a session. The registers' mean clock
latency is 251.1 ps at SS, 185.3 ps at TT and 147.3 ps at FF, against 257.9
ps at SS in the views of the global route. The routed partition obstructs
0.313 to 111.773 um in x on M1 to M6, wider than the 1.08 to 111.24 um of the
earlier views, because routing reaches into the die's margins.

.. image:: ../doc/rf_cluster_routed.png

Sign-off of the partition
-------------------------

A whole ``signoff run`` on the routed partition (58 minutes on four threads)
ended in SIGNOFF FAIL with 24 checks passed and four failed:

.. code-block:: text

   FAIL  slack       setup/func/SS -0.029535 ns, bcast_in_tag[18] to u_reg_cache.entry_use_q[22]; 390 of 11685 endpoints miss
                     output_setup/func/SS -0.036196 ns, bcast_in_data[330] to bcast_out_data[330]; 162 of 1311 endpoints miss
   FAIL  electrical  slew/func/SS 401 pins over; worst u_reg_cache.g_copy[2].payload_q[60]/SE 0.7291 ns (at most 0.32)
   FAIL  ir          drop/VDD 1.3711 % (at most 0.6), 8.64 mV at u_main_slice.u_copy_b
                     drop/VSS 1.2754 % (at most 0.6), 8.04 mV at u_main_slice.u_copy_b
   ERROR record      runs/signoff.csv has no row for rf_cluster

Hold is met at every corner (+2.2 ps at FF). Routing, DRC (36 of 144
windows), LVS by tracing, equivalence with the synthesized netlist, the RTL
check, crossings, gate-level simulation of all twelve runs from four starts,
mutants, coverage and power passed. Power at full load is 28.4 mW, of which
14.0 mW is the two macros' stated figure. The misses are listed in the
pending file with their causes. A second run of the checks that give the main
figures, with ``--record``, wrote them to ``runs/signoff.csv`` and repeated
the slack and drop figures exactly. The setup misses are two budget questions
(the bcast_in compare and the feedthrough), the slew misses lie on leaf nets
of the scan-enable tree with up to 181 pins (``net9138`` feeds the cache
copies), and the drop sits at the main-file macros.

Own checks on the routed partition:

.. code-block:: text

   chain 0: length 5642, 5706 bits checked, 0 wrong
   chain 1: length 73, 137 bits checked, 0 wrong
   SCAN SHIFT PASS
   four_state rf_cluster netlist 0 unknown outputs (736 cycles checked)
   clock_gate_coverage rf_cluster 0.989 (5653 of 5715 flops)
   slvt_share rf_cluster 0.037 (1477 of 39946 standard cells)

T3: top level
-------------

Three changes came out of T2 before T3 was run.

* The broadcast register is one copy a column. A single copy missed the south
  row's ``bcast_in`` budget by 125 ps in T2. The module keeps its hierarchy,
  because Yosys merges equal registers. The top has 25,786 cells at synthesis.
* ``scan_en`` is timed in the flow at the shift period (eight core periods,
  and 10 ns into the ring domain). Sign-off holds it at 0 in ``func`` and
  times it in ``shift``. This removes the 670 ps setup paths of T2.
* The top is scanned like the partition. Flops are swapped at the floorplan
  and chains 0 and 1 are stitched after global placement (5,388 flops on
  ``clk``, 34 on ``cfg_clk``). The four flops of the reset synchronizers keep
  their asynchronous reset and stay off the chains.

The overflow over the partitions in T2 came from the global router, which
blocks the layer above each obstruction of a macro. The partition's M6
obstruction therefore also took M7, the top's only routing layer over the
partitions. In a trial route on the placed top (two congestion iterations):

.. code-block:: text

   partition LEF as written            M3 317,693   M5 67,781   M7 28,834
   M6 obstruction as a top obstruction M3 151       M5 113      M7 685

The flow now reads the partition's LEF without its M6 obstruction and puts
the same rectangle back as an obstruction of the top. Sign-off reads the LEF
as written.

The top was placed at a target density of 0.35 (0.55 in T2), so that the
crossbar and arbiter spread along the band. With the globally routed
partition's views, placement ended at WNS +0.7 ps.

The partition views carry the registers' own tree latency (258 ps at SS).
The tree builder met it by delaying the top's registers to a mean of 772 ps,
behind a chain of about twenty delay buffers. The root gates were then moved
along the tree so that each partition's registers land within 50 ps of that
mean:

.. code-block:: text

   u_cluster0: clock pin at 515 ps (was 490), registers at 773 ps against the top's mean of 772 ps
   u_cluster1: clock pin at 534 ps (was 476), registers at 792 ps against the top's mean of 772 ps
   u_cluster2: clock pin at 527 ps (was 494), registers at 785 ps against the top's mean of 772 ps
   u_cluster3: clock pin at 506 ps (was 457), registers at 764 ps against the top's mean of 772 ps
   u_cluster4: clock pin at 512 ps (was 439), registers at 770 ps against the top's mean of 772 ps
   u_cluster5: clock pin at 564 ps (was 455), registers at 822 ps against the top's mean of 772 ps

A trial without the insertion delay (``-no_insertion_delay``) gave a mean of
356 ps, but the gated branches to the partitions then put their registers
150 to 300 ps late, so it was dropped.

The top after its clock tree (T3):

.. image:: ../doc/pompeii_rf_cts.png

After the tree, setup fails only into the root gates' enables:

.. code-block:: text

   setup slow WNS   -366.1 ps  TNS    -3041.0 ps
   hold  slow WNS     12.9 ps  TNS        0.0 ps
   setup fast WNS     33.3 ps  TNS        0.0 ps
   hold  fast WNS      9.9 ps  TNS        0.0 ps

   res_valid[7]  -> u_enable.gen_root[3].u_root_gate.u_icg  -366.07
   res_valid[1]  -> u_enable.gen_root[0].u_root_gate.u_icg  -340.33
   res_valid[4]  -> u_enable.gen_root[2].u_root_gate.u_icg  -335.46

A root gate must be clocked the partition's latency ahead of the partition's
registers, while its enable depends on ``sel_valid`` and ``res_valid`` of the
same cycle. This is an architecture miss, not a placement one, and is listed
as DR-18 in the review table.

T3 was first routed globally with the views of the partition's global route,
with no overflow after 30 congestion iterations (1,665,489 um). The routed
partition's wider obstruction then had to be added as obstructions of the top
before global routing, which was run again with the same result: no overflow
on any layer.

.. code-block:: text

   M2   1113806   384065   34.48%   0 / 0 / 0
   M3   1472084   583636   39.65%   0 / 0 / 0
   M4   1106003   418865   37.87%   0 / 0 / 0
   M5   1091706   345315   31.63%   0 / 0 / 0
   M6    757757   261397   34.50%   0 / 0 / 0
   M7   2805436   695726   24.80%   0 / 0 / 0

The repair that the flow runs after global routing stalled for over 20
minutes on one net with 10,019 nets to go in the first attempt, so it is left
out, and timing is to be closed by ECO after routing.

Detailed routing of the top on ten threads reached 20% of its first pass
(4,559 violations) in 25 minutes and was stopped at the end of the session.
The top has no GDS, no final views-based report and no ``signoff run`` yet,
and the flat timing, the power ratios on final netlists, the summed IR drop
and the top's scan shift on a final netlist wait for it.

R7: ECO on the routed partition
-------------------------------

The partition's setup and slew misses of R6 are repaired on the routed
database by a scripted stage, ``flow/common/eco.tcl``, in a flow variant of
its own (``eco``): the base flow's final database and extraction are read, slew
is repaired against 0.30 ns (the sign-off limit is 0.32 ns), setup at the slow
corner with a 15 ps margin and hold at the fast corner with an 8 ps margin,
only the new and resized cells are legalized, and the nets on changed cells
lose their wires and are routed again. The stock final report and GDS stages
then run in that variant, and the views, the sign-off files and the own
checks read it.

A probe of the edits without routing, with the flow's own timer:

.. code-block:: text

   ECO before  setup slow    -36.2 ps TNS    -4836.8 ps, hold fast     1.8 ps, slew misses 474
   ECO design  setup slow    -36.2 ps TNS    -4117.8 ps, hold fast     1.8 ps, slew misses 0
   ECO setup   setup slow     11.2 ps TNS        0.0 ps, hold fast     1.8 ps, slew misses 0
   ECO hold    setup slow     11.2 ps TNS        0.0 ps, hold fast     8.2 ps, slew misses 0
   ECO: 1177 new, resized or moved instances (0 moved), 2657 nets to reroute

The slew repair buffered 13 nets (the scan-enable leaves). The setup repair
swapped 1,109 cells to a faster threshold, upsized 98, cloned 8 and swapped
pins on 35. The hold repair added 23 buffers. A first probe with a fanout
limit of 32 buffered 241 nets, most of them on the ``bcast_in`` compare, and
took setup to -392 ps, so the repair keys on slew alone.

The detailed router treats the ECO as a new route of the whole partition:
its first pass took as long as R6's and left 11,051 violations, against
17,973 in R6, and its third pass had reached 10% with 1,766 violations when
the build machine was replaced. The run and every build result of R6 and T3
were lost with it, so R7 has no routed database. Its edits are kept as the
``reroute`` mode of the ECO stage, for a run with the time for a full route.

T4: top detailed routing
------------------------

T4 continues T3 from its global route. With eight threads, the first pass of
the detailed router took 2 h 13 min and left 31,530 violations, most of them
on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    589      0    406      0     46      0     54      0
   EOL                  0   2162      0    539      0    382      0     40      0     10      0     32
   Metal Spacing       13    924      0   1398      0   1009      0    274      0    199      0     63
   Recheck              6   1652      0   1271      0    908      0    245      0     64      0     27
   Short                0   3483    173    890     20    943     56    197      3    116      4      3
   eolKeepOut           0   9504      0   1741      0   1786      0    162      0     29      0    107

   Total wire length = 1540017 um, 690,650 vias

The second pass ran at about 10% in ten minutes, so the route could not have
converged within the session, and the run was stopped. A second attempt,
bounded to the first pass (``DETAILED_ROUTE_END_ITERATION=1``) on ten
threads, had reached 90% of that pass with 25,116 violations when the build
machine was replaced, and was lost with it.

R8 and T5: both levels again, side by side
------------------------------------------

The build machine was replaced after R7 and T4, and every build result was
rebuilt from the committed files. Two changes shorten the path to a routed
top.

* The top no longer waits for the partition's detailed routing. It is
  synthesized, placed, clocked and routed against the views of the globally
  routed partition, as T3 was, and global routing obstructs the partition's
  routing envelope: on every layer that the partition routes (M1 to M6), the
  whole 112.32 um outline, written by ``scripts/envelope_lef.py`` from the
  partition's LEF. The partition's router stays inside its die, so the routed
  partition obstructs no more than that; the same script checks this on the
  finished partition's LEF before the top's finish, which reads the finished
  partition's views. Against R6's routed obstruction (0.313 to 111.773 um in
  x) the envelope takes 0.31 um more of each channel on M1 to M6.
* The ECO stage makes threshold swaps only by default. In the kit's LEF the
  three threshold flavours of a cell differ only in their threshold-implant
  obstruction, so a swap moves no pin and the routed database needs no
  routing. The stage stops with an error if any edit is not such a swap. On
  the partition's global route, as a trial with the flow's estimated
  parasitics, the swaps alone took setup from -28.1 to -24.8 ps and the
  violating endpoints from 1,118 to 397.

The top's detailed routing is bounded to its first pass in the flow
configuration (see T4), and antennas are repaired after global routing only.

R8 repeats R6 exactly: 39,946 cells after the tree, no overflow at global
route (477,237 um), detailed routing on eight threads in 3 h 17 min with
17,973 violations after the first pass and none at the end, 395,540 um of
wire, and the same final report (setup at SS -36.2 ps, TNS -4,836.8 ps, hold
at FF +1.8 ps). The finished partition's LEF obstructs 0.313 to 111.773 um
in x on M1 to M6, as R6's did, and lies within the envelope:

.. code-block:: text

   ENVELOPE PASS: 6 routing-layer obstructions of build/rf_cluster/views/rf_cluster.lef
   lie within build/rf_cluster/grt_views/rf_cluster_envelope.lef, pins and SIZE equal

A whole ``signoff run`` on R8 (27 minutes on ten threads) repeated R6's
figures exactly and ended in SIGNOFF FAIL with 24 checks passed, the
slack, electrical and drop misses open on the pending list, and one check
failed:

.. code-block:: text

   OPEN  electrical   slew/func/SS 401 pins over; worst u_reg_cache.g_copy[2].payload_q[60]/SE 0.7291 ns (at most 0.32)
   OPEN  slack        setup/func/SS -0.029535 ns, bcast_in_tag[18] to u_reg_cache.entry_use_q[22]; 390 of 11685 endpoints miss
                      output_setup/func/SS -0.036196 ns, bcast_in_data[330] to bcast_out_data[330]; 162 of 1311 endpoints miss
   OPEN  ir           drop/VDD 1.3711 % (at most 0.6), drop/VSS 1.2754 %, at u_main_slice.u_copy_b
   FAIL  record       19 figures are not in runs/signoff.csv (--record writes them): bench_cache_hit_rate, ...

The record held every figure that R6 had written; the nineteen it lacked are
the bench's, which R6's recording run had left out. A second whole run with
``--record`` writes them.

The threshold-swap ECO on R8's final database, with the flow's own final
report on the result:

.. code-block:: text

   ECO before  setup slow    -36.2 ps TNS    -4836.8 ps, hold fast     1.8 ps
   ECO swap    setup slow    -27.8 ps TNS     -686.8 ps, hold fast     1.8 ps
   ECO: 974 threshold swaps, no new, moved or resized instance, no net to reroute
   ECO: 974 swaps applied to the routed database, 40885 signal nets keep their wires

   final report (6_report of the eco variant)
   setup slow WNS    -27.8 ps  TNS     -686.8 ps
   hold  slow WNS      8.7 ps  TNS        0.0 ps
   setup fast WNS     82.0 ps  TNS        0.0 ps
   hold  fast WNS      1.8 ps  TNS        0.0 ps
   SLVT share 6.1 % (2,451 of 39,946 standard cells), utilization 53.0 %

The swaps gain 8.4 ps of setup at SS and six sevenths of its TNS, and leave
hold as it was. They do not reach the worst paths (the ``bcast_in`` compare
and the feedthrough), which R7's upsizing and cloning did.

Two faults of the stage were found on the way. Without the global router in
incremental mode, the first swap crashed in the router's callback (signal 11
in ``GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``). With it, the
touched nets lost their detailed wires: the second attempt's database had
2,280 signal nets without wires, and its final report, read on those
unrouted nets, showed hold misses of 19 to 24 ps at both corners that were
not the swaps' doing. The stage now finds the swaps with the resizer and
applies them to a fresh copy of the routed database, outside the router and
the timer, and stops if any signal net is left without wires; the third
attempt above kept all 40,885.

Sign-off's timer, in a run of the timing and electrical checks alone on the
swapped partition, found setup at SS within 0.12 ps of closing and the
feedthrough met:

.. code-block:: text

   FAIL  slack   setup/func/SS -0.000119 ns, stall to u_operand_pipe.g_stage[6].g_source[1].u_gate.u_icg/ENA;
                 1 of 11685 endpoints miss
                 pending/output_setup/func/SS: nothing fails under the pending row: remove the row

The swapped partition (R9) therefore replaces the base database in the
chain: the views, the sign-off files (the ``layout`` entry of the partition's
configuration) and the own checks read the ``eco`` variant. A whole
``signoff run`` on R9 with ``--record`` (21 minutes on fourteen
threads) wrote its figures, the bench's among them, to ``runs/signoff.csv``,
and ended in SIGNOFF FAIL with 24 checks passed:

.. code-block:: text

   FAIL  slack        setup/func/SS -0.000119 ns, stall to u_operand_pipe.g_stage[6].g_source[1].u_gate.u_icg/ENA;
                      1 of 11685 endpoints miss
                      pending/output_setup/func/SS: nothing fails under the pending row: remove the row
   OPEN  electrical   slew/func/SS 401 pins over (scan-enable leaves, as R6)
   OPEN  ir           drop/VDD 1.3711 %, drop/VSS 1.2754 % (as R6)
   hold slack 2.2 ps, power 28.59 mW, wire 395,541 um

The slack check failed on the stale pending row of the feedthrough, which the
swaps closed; the row is removed, so the slack miss that remains is the one
endpoint, on the pending list. The own checks on R9's netlist: the scan shift
passes on both chains, the four-state simulation finds no unknown output in
736 cycles, clock-gate coverage is 98.9% and the SLVT share 6.1%.

T5 is the top of T3 rebuilt. Its placement and tree repeat T3's (the six
partition clock pins at 515 to 564 ps, the registers at 764 to 822 ps), and
its global route against the envelope took 38 minutes with 30 congestion
iterations and ended with no overflow and no antenna violation:

.. code-block:: text

   M2   1097070   382049   34.82%   0 / 0 / 0
   M3   1450414   576231   39.73%   0 / 0 / 0
   M4   1091999   420888   38.54%   0 / 0 / 0
   M5   1076734   337662   31.36%   0 / 0 / 0
   M6    748297   259069   34.62%   0 / 0 / 0
   M7   2805436   696636   24.83%   0 / 0 / 0
   Total wirelength: 1,652,046 um

   setup slow WNS   -441.7 ps  TNS   -43474.7 ps
   hold  slow WNS    -12.6 ps  TNS      -40.4 ps
   setup fast WNS    -67.1 ps  TNS     -157.6 ps
   hold  fast WNS    -55.5 ps  TNS    -3951.0 ps

The worst setup paths are still the root gates' enables (DR-18, from
``sel_valid[7]`` into ``u_enable.gen_root[3].u_root_gate.u_icg``). Hold at
FF misses from the partitions into the return crossbar's registers: the
worst path leaves ``u_cluster4``, whose clock pin the root gate reaches at
255 ps, takes 220 ps to ``slice_data[78]`` and 49 ps more to
``u_return_xbar.gen_lane[8].data_q[14]``, whose clock arrives at 562 ps. The
tree was balanced at SS, where the top's chain of delay buffers and the
partition's own tree scale differently, and the flow's repair after global
routing is left out (see T3), so these misses wait for an ECO after routing. The first pass of the
detailed router, on seven threads beside the partition's routing, took
2 h 00 min and left 31,524 violations (1,530,864 um of wire, 679,444 vias),
close to T4's:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    564      0    420      0     77      0     70      0
   EOL                  0   2164      0    530      0    365      0     56      0     16      0     56
   Metal Spacing        8    896      0   1411      0   1073      0    249      0    248      0     86
   Recheck              8   1448      0   1166      0    824      0    212      0     47      0     18
   Short                0   3449    140    853     18    983     55    223      3    163      2      5
   eolKeepOut           0   9687      0   1823      0   1684      0    213      0     39      0    172

The bound of 1 then began a second pass, since the router counts its passes
from 0. That pass and the top's finish would not have ended within the
working session (T4's second pass ran at about 10% in ten minutes), so the
run was stopped without a routed database, and the bound is now 0. The top has no routed database, no
GDS and no ``signoff run`` from T5.

T6: the top routed, finished and signed off
-------------------------------------------

T6 routes T5's global route (the same database) with the router bounded to
its first pass, on thirteen threads with the machine to itself
(``POMPEII_RF_ROUTE_THREADS=13``). The pass took 1 h 04 min and gave T5's
result exactly: 31,524 violations, 1,530,864 um of wire and 679,444 vias, as
on seven threads, so the thread count does not change the route. Finish
(fill, GDS merge with the partition's GDS, final report) took 10 minutes.
The layout (``doc/pompeii_rf_routed.png``, from ``make pompeii_rf-picture
POMPEII_RF_PICTURE_STAGE=6_final``) shows the top's logic in the strip above
the partitions, M7 over the partitions and the channels, and the notch
empty.

Two faults in the chain showed up on the way and are mended in the flow:

* Finish began the whole top flow again: synthesis lists the partition's
  Liberty among its inputs, and the final views are newer than the early
  ones that the top was routed against. Finish now holds the routed stage as
  made (``-o``) and writes the flow LEF of the final views itself, which the
  chain had never written.
* Sign-off's macro check found that the six copies kept the abstract of the
  globally routed partition (obstructions from 1.08 um of the edge, no M6),
  not the finished LEF's (0.313 um, M1 to M6). The final report's hook now
  swaps the copies to the finished LEF in place; a trial on T6's database
  kept every place and every wire (44,008 signal nets).

The flow's final report (views of the partition as then in
``build/rf_cluster/views``, see below):

.. code-block:: text

   setup slow WNS   -432.1 ps  TNS   -59396.4 ps
   hold  slow WNS    -31.7 ps  TNS     -173.5 ps
   setup fast WNS    -90.5 ps  TNS     -496.5 ps
   hold  fast WNS    -72.7 ps  TNS    -3222.0 ps

A whole ``signoff run`` on T6 with ``--record`` (eight threads, 79 minutes;
the deck's check ended last, at 4,719 s, and the mutants at 3,272 s) ended in SIGNOFF FAIL with 20 checks
passed (among them design, grid, crossings, equiv, parasitics, corners,
bench, coverage, mutants, power, gatesim, exceptions, sdc) and nine failed:

.. code-block:: text

   FAIL  macros       lef/rf_cluster: 12 differences from the LEF that the layout was made with
   FAIL  electrical   slew/func/SS: 5294 pins over; worst gen_broadcast[0].u_broadcast/gen_result[5].data_q[48]/D 1.054 ns (at most 0.32)
                      capacitance/func/SS: 3 pins over; worst _20636_/Y 60 fF (at most 46.08)
   FAIL  slack        setup/func/SS: -0.45546 ns, sel_valid[6] to u_enable.gen_root[3].u_root_gate.u_icg/ENA; 1302 of 18543 endpoints miss
                      setup/func/TT: -0.19971 ns, res_data[732] to gen_broadcast[0].u_broadcast/gen_result[11].data_q[28]/D
                      setup/func/FF: -0.10524 ns, the same path
                      hold/func/FF: -0.072662 ns, u_cluster4/slice_data[78] to u_return_xbar.gen_lane[8].data_q[14]/D; 191 of 18542 endpoints miss
                      hold/func/SS -0.0317 ns (10 endpoints), hold/func/TT -0.0596 ns (72), the same in shift
   FAIL  clocks       slew/func/TT: 204.44 ps (at most 60), gen_broadcast[2].u_broadcast/gen_result[8].data_q[27]/CLK; 76 of 5426 pins over
   FAIL  ir           drop/VDD: 2.4468 % (at most 1.8), 15.4 mV at (334.665, 294.57)
                      drop/VSS: 16.23 % (at most 1.8), 102 mV at (334.206, 294.84)
   FAIL  lvs          shorts: 1061 shorts (VDD to VSS among them), traced in the GDS; rf_cluster not checked inside
   FAIL  routing      36 of 40 rules, e.g. Lef58EolKeepOut/M2 9666, Lef58CutSpacingTable/V3 560, Cut_Short/V2 129
   FAIL  drc          18 of 21 rules on 245 of 1221 windows, 2104 violations, e.g. M4.S.2 666, M4.AUX.3 504, M4.S.1 404
   FAIL  levels       rf_cluster: no run of its own has judged this GDS
   figures: 37,942 cells (5,521 um2), 68.6% utilization, power 34.5 mW (the top's own cells),
            wire 1,530,864 um

Causes, as read from the reports:

* Setup at SS is DR-18's root-gate enable path, as after the tree. At TT and
  FF the worst paths are the broadcast registers' inputs from the
  partitions' result ports, whose slews reach 1 ns: the flow's repair after
  global routing is left out (T3), and nothing repaired the slew of the long
  result wires since the tree.
* Hold misses from the partitions' read ports into the return crossbar, as
  after global routing.
* The clock slew misses are the leaves of the broadcast registers' gated
  clocks.
* The drop on VSS is one rail: the top rail of the last full row below the
  notch runs along the notch's lower edge, where the notch's obstruction
  stops every strap short of it, and east of the notch's corner the cells'
  ground pins were fed through 95 um of their own M1 from the west (the drop
  rises from 5 mV at x = 260 um to 102 mV at the east edge). The VDD drop
  is at the same place. The floorplan now ends that row at the notch; T6
  was made before that change.
* Shorts, routing and deck violations are the first pass's unrepaired
  violations.
* The levels check is right: the views that the top was finished with were
  not the finished partition's. They had been written from an earlier
  attempt of the partition's swap ECO (the one whose touched nets lost their
  wires, see R9), and not again after the attempt that stands. The flow now
  checks that the views' GDS is the finished partition's before the top's
  finish and ECO; on T6's views that check failed:

  .. code-block:: text

     build/rf_cluster/views/rf_cluster.gds build/rf_cluster/results/asap7/rf_cluster/eco/6_final.gds differ: byte 18, line 1
     build/rf_cluster/views does not hold the finished partition's GDS: make rf_cluster-views

  The own checks below read the finished partition's netlist and SPEF, not
  the views, and are not affected; the top's timing in the flow and in
  sign-off used the stale views' Liberty.

The own checks on T6's final netlist with R9's:

.. code-block:: text

   scan shift      SCAN SHIFT PASS: 14 chains (5,388 and 34 flops of the top, 5,642 and 73 of each copy), 0 wrong bits
   clock gates     pompeii_rf 0.971 (5269 of 5426 flops), rf_cluster 0.989
   SLVT share      pompeii_rf 0.022 (851 of 37942 standard cells), rf_cluster 0.061

   flat timing (277,630 leaf instances, every loaded net annotated)
   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
   func   SS         -446.6    -865594.1      -47.3      -1587.2
   func   FF         -101.0      -1804.0      -80.2     -16196.1
   shift  SS         1050.8          0.0      -47.3      -1260.0
   shift  FF         1153.8          0.0      -80.2      -4899.6

   power ratios (standard cells at SS, the bench's activity, 100% of pins annotated)
   full_load_power_mw 127.84 (standard cells, SS, estimate, abstract macro model)
   idle_power_ratio 0.202 (limit 0.15) FAIL, 25.84 mW
   two_clusters_power_ratio 0.440 (limit 0.45) pass, 56.25 mW

Flat timing finds what the views hide: hold at SS misses by 47.3 ps from the
top's broadcast registers into the partitions' cache payload flops (for
example ``gen_broadcast[2].u_broadcast/gen_result[4].data_q[61]`` to
``u_cluster5/u_reg_cache.g_copy[4].payload_q[61]``), where sign-off, timing
the partition by its Liberty view, reads the top's worst hold at SS as 31.7
ps into the return crossbar. Its setup TNS at SS (-865.6 ns, against
sign-off's -72.5 ns) includes endpoints inside the copies, which the views do
not time; it has not been broken down. In the idle case the flops hardly switch (4.6 uW of sequential
switching power) while combinational switching is 10.9 mW of the 25.8: the
idle case's inputs still toggle into combinational logic. The bench drives a
random tag and random data on every result port whose valid bit is low
(``core_cycle`` in ``tb/pompeii_rf_tb.sv``), so in the idle case 876 input
bits change every cycle into the top's input buffers and result wires. That
is the likely source, read in the bench and not yet measured net by net.
Isolating the result data by its valid bit at the ports (an RTL change) or a
bench that holds invalid results still would remove it; the specification's
idle case does not say which the block may assume.

T7: T6 finished again with the finished partition's views
---------------------------------------------------------

The partition's views were written again from R9 (``make rf_cluster-views``,
each corner in a session of its own; the clock latencies stayed at 251.1,
147.3 and 185.3 ps), after which the views check passes. T7 is T6's routed
database finished again with them: the six copies take the finished
partition's abstract in the final report's hook (``FLW-0082: 6 partition
copies take the abstract of build/rf_cluster/views/rf_cluster.lef``) and
the GDS merges R9's GDS. The netlist is T6's byte for byte and the SPEF
differs only in its date line, so the own checks above hold for T7 as they
stand. The flow's final report moved only in its totals:

.. code-block:: text

   setup slow WNS   -432.1 ps  TNS   -58987.2 ps
   hold  slow WNS    -31.7 ps  TNS     -173.5 ps
   setup fast WNS    -90.5 ps  TNS     -496.5 ps
   hold  fast WNS    -72.7 ps  TNS    -3236.8 ps

A whole ``signoff run`` on T7 with ``--record`` (ten threads, 66 minutes,
after R9's run again below) ended in SIGNOFF OPEN: 20 checks passed, and
every failed item is on the pending list. Against T6, the levels check now
finds the partition's own run on the GDS in the views (open, since that run
is open), and power counts each copy with its own run's power:

.. code-block:: text

   level       mode   corner  setup WNS / TNS (endpoints)      hold WNS / TNS (endpoints)
   pompeii_rf  func   SS      -455.46 / -71,980.0 ps (1290)    -31.70 / -173.5 ps (10)
   pompeii_rf  func   TT      -199.71 / -4,198.0 ps (57)       -59.63 / -930.3 ps (72)
   pompeii_rf  func   FF      -105.24 / -763.8 ps (22)         -72.66 / -2,968.0 ps (192)
   pompeii_rf  shift  SS/TT/FF  +1061.9 / +1122.3 / +1156.1 ps   as func
   OPEN  macros  lef/rf_cluster: 12 differences from the LEF that the layout was made with
   OPEN  levels  rf_cluster: build/signoff/rf_cluster/report.json says OPEN
   OPEN  ir      drop/VDD 2.6656 %, drop/VSS 16.325 % (the notch rail)
   figures: power 206.0 mW (the top's cells and six copies at 28.6 mW), drop 16.3%,
            2,104 deck violations, 1,061 shorts, 37,942 cells, 68.6% utilization

The macro check still failed: the copies had the finished abstract, but
the early master stayed in the database under the same name, and sign-off
compares the first master of that name that it finds. The hook now removes
the early master and stops if another remains; the final report of T7 was
made again with it, and the macro check alone on the result
(``signoff run --only macros``, its own output folder) passes that item:

.. code-block:: text

   FAIL  macros       7 of 8 items passed, 251 s
         fail pending/lef/rf_cluster: nothing fails under the pending row pompeii_rf:macros:lef/rf_cluster: remove the row

and the row is removed. The whole run above was made on the database
before this; the layout and GDS are the same.

The summed drop (``make ir-total``) on the two sign-off reports:

.. code-block:: text

   level       full load      mV   x 1.25  ir check
   partition      1.371%    8.64   1.714%  open
   top           16.325%  102.85  20.406%  open
   total                          22.120%  limit 3.00%
   ir total: FAIL, 22.120% exceeds 3.00% by 19.120%

The flat hold misses into the partitions come from the root gates. The
flat path at SS from ``gen_broadcast[2].u_broadcast/gen_result[4].data_q[61]``
to ``u_cluster5/u_reg_cache.g_copy[4].payload_q[61]`` shows the capture
clock leaving ``u_enable.gen_root[5].u_root_gate.u_icg`` (ICGx1, 31.7 fF of
load) with 502 ps of slew and 289 ps of delay, and the partition's first
clock buffer then taking 148 ps for that slew; the partition's views take
the clock pin's arrival but not the slow edge behind it. A probe on T7's
database and parasitics (``replace_cell`` of the six root gates, timing
only):

.. code-block:: text

   u_cluster5/clk  ICGx1: slew 516.5 ps, arrival 585.0 ps   ICGx4: slew 187.1 ps, arrival 446.1 ps
   u_cluster0/clk  ICGx1: slew 245.5 ps, arrival 500.1 ps   ICGx4: slew 245.5 ps, arrival 495.8 ps
   worst path from u_cluster5 into a root gate's enable: -357.7 ps with ICGx1, -222.3 ps with ICGx4

At u_cluster0 the gate sees 1.7 fF, and the slew at the pin comes from the
wire (81.6 ps of wire delay), which a larger gate does not change; that wire
has not yet been examined. The floorplan now makes the six root gates ICGx4;
the top has not been rebuilt with it.

T8: an ECO on the routed top, stopped before routing
----------------------------------------------------

The ECO stage's ``design_hold`` mode (slew and capacitance repair, then hold
repair, then routing of the touched nets; no setup repair, since the worst
setup path needs DR-18's change) was run on T6's final database with the
stale views:

.. code-block:: text

   ECO before  setup slow   -432.1 ps TNS   -59396.4 ps, hold fast   -72.7 ps TNS   -3222.0 ps, slew misses 7818
   ECO design  setup slow   -391.0 ps TNS   -28178.6 ps, hold fast   -76.9 ps TNS   -3755.4 ps, slew misses 1640
   ECO hold    setup slow   -391.0 ps TNS   -28019.1 ps, hold fast     8.0 ps TNS       0.0 ps, slew misses 1640
   ECO: 4567 new, resized or moved instances (0 moved), 7719 nets to reroute

(2,855 buffers in 2,497 nets and 546 resized cells for slew, 1,166 hold
buffers; slew is counted against 0.30 ns, 20 ps inside the limit.) The
repairs would take setup at SS from -432 to -391 ps and halve its TNS,
and close hold at FF in the flow's timer. The global router's incremental
update of the 7,719 nets then ran for about 75 minutes on one thread in its maze
routing without reaching the detailed router, and the run was stopped so
that the session could land; T8 has no database. A top ECO needs either a
bounded incremental global route or a first probe of its cost.

R9's whole ``signoff run`` again (eight threads, 30 minutes, without
``--record``), now that the stale pending row is gone: SIGNOFF OPEN, 25
checks passed, the record check held all 30 figures to R9's, and the three
open checks are the pending rows (setup -0.12 ps at SS on one endpoint,
slew on 401 to 429 scan-enable pins, drop 1.37% and 1.28%). The top's levels
check needs this run on the GDS in the views.

T9: the top's floorplan, placement, tree and global route again with both floorplan fixes
----------------------------------------------------------------------------------------

T9 runs the top from T5's synthesized netlist through its clock tree with
the committed flow (four threads, in a work area of its own, so that the
build area keeps T7): the row along the notch ends at the notch, and the six
root gates are ICGx4. Against T3/T5 after the tree:

.. code-block:: text

                      T9 (ICGx4)              T3 and T5 (ICGx1)
   setup slow WNS     -257.8 ps  TNS -1606.5   -366.1 ps  TNS -3041.0
   hold  slow WNS      +22.8 ps                 +12.9 ps
   setup fast WNS      +92.9 ps                 +33.3 ps
   hold  fast WNS      +10.0 ps                  +9.9 ps
   partition clock pins  434 to 490 ps          506 to 564 ps
   top registers' mean   693 ps                 772 ps
   standard cells        38,386 (SLVT 2.0%)     37,942 (SLVT 2.2%)

The worst path is still DR-18's, now from ``res_valid[4]`` into
``u_enable.gen_root[2].u_root_gate.u_icg``, 108 ps shorter than before.

T9's global route (31 minutes, four threads) has no overflow either
(1,650,028 um, against T5's 1,652,046). Its timing in the flow's timer,
against T5's at the same stage:

.. code-block:: text

                      T9                          T5
   setup slow WNS     -378.6 ps  TNS -77313.3     -441.7 ps  TNS -43474.7
   hold  slow WNS       -5.9 ps  TNS    -12.5      -12.6 ps  TNS    -40.4
   setup fast WNS     -108.5 ps  TNS   -408.9      -67.1 ps  TNS   -157.6
   hold  fast WNS      -52.0 ps  TNS  -7796.8      -55.5 ps  TNS  -3951.0

The worst setup path gains 63 ps (from ``u_cluster0`` into a root gate's
enable), but setup TNS at SS, setup at FF and hold TNS at FF are worse than
T5's; the paths behind those totals have not yet been read. T9 stops after
global routing: its detailed routing, finish and sign-off are for the next
session, and the build area still holds T7.

Probes on T9's global route and T7's idle power
-----------------------------------------------

On T9's global-route database, ``repair_design`` with global-route
parasitics (slew and capacitance margins of 10%), legalization and an
incremental global route, in one session of four threads:

.. code-block:: text

                       after global route   after repair_design   after the incremental route
   slew and cap misses      3963                  9                      9
   setup slow WNS        -378.6 ps TNS -77313   -355.5 ps TNS -53773   -357.7 ps TNS -53531
   setup fast WNS        -108.5 ps              +38.2 ps               +65.1 ps
   hold  fast WNS         -52.0 ps TNS  -7797    -57.1 ps TNS  -7845    -57.4 ps TNS  -7829

The repair took six minutes and the incremental route 19 seconds, so the top's
hook after global routing now runs it. T9's worst hold path at FF
(``res_data[257]`` into ``u_cluster2``) ends at a partition clock pin with 298
ps of slew, which makes the partition's hold time 93 ps: the root gates were
placed in the band, about 280 um above the south row's clock pins, and the
gated clock crossed 135 um of channels to reach them.

On the final netlists of T6 and R9 and the idle activity of the power check's
run on them, the power check's own STA script,
with a report of every top-level instance, splits the idle standard-cell power
of 25.8 mW as: the top's placement, wire and port buffers on its input wires
12.9 mW (7,149, 1,484 and 1,105 cells), the six partitions' cells 10.9 mW, and
the top's registers, broadcast, arbiter and crossbar logic under 1 mW. The
bench drives random tag and data on result ports whose valid is low.

Surviving mutants
-----------------

The mutation check passes on both levels but named five surviving control
mutants. One got a better test: the top's survivor 94 (a partition's capture
acknowledge reset to 1) is now caught by ``ring_reset``, which holds the core
in reset across a ring reset and issues a capture on the first free edge. For
the other four, reading the RTL and the specification finds no case that the
ports can show under the specification's rules; this is reasoning and one
probe run, not a proof:

* Top 103 (``top_lane_queue.sv`` line 63, entry 5 of lane 7 always given the
  new-request slack): entry 5 can hold a slack below 2 only if the sixth
  request arrives while the head has waited less than two non-stall cycles,
  which the lane's bound rules out (specification, Arbitration, slack and
  deadline). A probe over all twelve runs saw lane 7 full 84 times in
  ``hot_slice`` and never with entry 5 below slack 2.
* Top 107 (``cluster_write_buffer.sv`` line 47, the second result written in
  a reset cycle): the entry written is never valid, since the reset clears
  the valid bits, and forwarding and drains read valid entries only. A scratch
  run driving two results of every cluster in every reset cycle passed on the
  mutant.
* Partition 10 (the clock gate of cache copy register 9 held open): the copy
  register is read only in the cycle after a fill that opens the real gate.
* Partition 92 (``rf_sync.sv`` line 14, the ring-side acknowledge
  synchronizer's first stage inverted): a change is detected the same way;
  the one false change falls on the third ``cfg_clk`` edge after a ring
  reset, when the specification bars a capture.

The probe that found survivor 94's case also found DR-19 (design review), a
defect of the present RTL: ``make bench-known-misses`` shows it.

T10: the top with the registered root-gate enable, gates at the clock pins and slew repair after global routing
------------------------------------------------------------------------------------------------------------

T10 runs the top from synthesis with three changes (four threads up to global
routing, in a work area of its own): the root gates' enable comes from a
register (DR-18); each root gate moves to its partition's clock pin after
global placement, and after the tree the wire from the chosen tree net to the
gate gets BUFx12 clock buffers every 60 um along the channels; and the hook
after global routing repairs slew and capacitance.

The first attempt at the tree balanced the partitions while the gates not yet
handled hung on the clock port's net with their long wires, which slowed the
whole tree. Its hook reported the partitions' registers within 15 ps of the
top's mean, but a fresh session on its database found the clock pins at 332
to 379 ps against the 443 to 468 ps it had reported, so the partitions were 75
to 120 ps early; setup at SS after the tree was -295.9 ps. The gates now stay
unconnected until their own pass, and the hook reports the alignment once all
six are in place. The second attempt, whose tree T10 keeps:

.. code-block:: text

                      T10                       T9
   setup slow WNS     -219.5 ps  TNS -1219.7    -257.8 ps  TNS -1606.5
   hold  slow WNS      +23.9 ps                  +22.8 ps
   setup fast WNS      +76.4 ps                  +92.9 ps
   hold  fast WNS       +9.8 ps                  +10.0 ps
   partitions' registers  695 to 715 ps against the top's mean of 710 ps
   standard cells     37,154 (SLVT 1.5%), 5,472.1 um2, utilization 68.5%

No root-gate enable path is among the worst any more. The worst path is
``res_valid[9]`` from the south edge into ``u_cluster4``, a north-row
partition, whose view asks 190 ps of setup on that pin; the top's wire there
takes 362 ps.

T10's global route has no overflow (1,666,342 um; 52 minutes, 21 of the
router's extra iterations against T9's 14). The hook after it then found
1,210 slew violations and inserted 1,264 buffers in 1,122 nets (20 minutes;
the incremental route and legalization took under a minute). In the flow's
timer after the hook:

.. code-block:: text

                      T10                         T9 (no repair after global route)
   setup slow WNS     -214.3 ps  TNS -75007.4     -378.6 ps  TNS -77313.3
   hold  slow WNS      -64.8 ps  TNS  -2519.3       -5.9 ps  TNS    -12.5
   setup fast WNS      +96.9 ps                   -108.5 ps
   hold  fast WNS      -48.6 ps  TNS  -5134.4      -52.0 ps  TNS  -7796.8
   standard cells     38,418 (SLVT 1.4%), 5,831.6 um2, utilization 68.8%

The worst setup paths run from ``u_cluster3``'s miss outputs through the
arbiter's ranking into a lane entry's clock-gate enable (about a dozen gates
after a 446 ps clock-to-output of the partition's view), then the result
wires into the broadcast registers (-178.1 ps). The hold misses at SS include
the ring's ``auto_update_q`` into the enable shadow registers (-28 ps), which
the tree met. The flow's repair after global routing covers slew and
capacitance only, so these wait for an ECO on the routed database.

T10's detailed route (first pass only, 13 threads, 79 minutes) left 32,694
violations and 1,540,040 um of wire (T6: 31,524 and 1,530,864 um). Finish
with R9's final views took 10 minutes; its report in the flow's timer: setup
-262.3 ps at SS and -3.7 ps at FF, hold -64.0 ps at SS and -49.7 ps at FF.

T10's whole ``signoff run`` (eleven threads, 57 minutes, with ``--record``):
SIGNOFF FAIL, 21 checks passed. Two failed items were new and not yet on the
pending list, so the run fails rather than stays open: setup of the stall
output at SS (-14.6 ps, ``u_cluster2``'s ``stall_req``) and the clock skew of
the port registers (120.4 ps at SS against 62.5 ps, 678 of 2,692, the
broadcast registers' gated leaves). Both are now pending rows, and a run of the
slack and clocks groups alone on the same database (``--only slack,clocks``,
eight threads, 21 minutes) says OPEN for both: every failed item is pending.

.. code-block:: text

                      T10 (sign-off)                          T7 (sign-off)
   setup func SS      -265.8 ps  TNS -89,460 (1,609 ends)     -455.5 ps  TNS -71,980 (1,290)
   setup func TT      -109.9 ps  TNS    -390 (13)             -199.7 ps
   setup func FF        -9.4 ps  (1)                          -105.2 ps
   hold SS / TT / FF   -60.4 / -46.2 / -49.7 ps (78/164/241)  -31.7 / -59.6 / -72.7 ps
   slew over 0.32 ns   1,267 pins at SS (worst 0.535 ns)      5,294 (worst 1.054 ns)
   capacitance         passes                                 3 pins over
   clock slew TT       131.0 ps at 46 pins (return crossbar)  204 ps at 76 (broadcast)
   port skew           120.4 ps at SS, 678 registers          passed
   IR drop VSS / VDD   2.97% / 2.28% at full load             16.3% / 2.67%
   LVS shorts          1,159                                  1,061
   routing rules       36 of 40 broken, 26,376 listed         36 of 40
   DRC                 2,365 on 245 of 1,221 windows          2,104
   power               207.0 mW (35.4 mW the top's cells)     206.0 mW
   cells               38,418, 5,831.6 um2, 68.8%             37,942, 5,521 um2, 68.6%

The root gates' enables, T7's worst paths, are met. The worst setup paths are
the result wires from the south edge into the broadcast registers and the
partitions' miss outputs through the arbiter's ranking into its clock-gate
enables; the worst hold paths run from ``res_data`` into the middle column's
broadcast registers and between broadcast registers along the scan chain,
where the gated leaves arrive up to 121 ps after the registers' mean (the
port-skew item). Why those leaves are late has not been read yet.

Own checks on T10's and R9's final netlists:

* flat timing fails: setup -238.4 ps at SS (``u_cluster2``'s miss register
  into the arbiter's slice clock-gate enable), hold -117.7 ps at SS and -78.3
  ps at FF from ``res_data`` into the broadcast registers, all inside the top.
  The hold misses into the partitions that T6 showed (-47.3 ps at SS) are gone.
* scan shift passes on all 14 chains (5,400 and 34 top flops, 5,642 and 73 in
  each copy);
* clock gates cover 96.9% of the top's flops; SLVT is 1.4% of its cells;
* the power ratios: full load 128.84 mW of standard cells at SS, idle 0.203
  (fails), two clusters 0.441 (passes), every pin annotated, estimates on the
  abstract macro model;
* the summed IR drop is 5.42% at 1.25 times full load (top 3.71%, partition
  1.71%), against 22.12% with T7.

Not done in this pass
---------------------

* A converged detailed route of the top: the router runs its first pass only
  (79 minutes on thirteen threads in T10), so the top's GDS carries that
  pass's shorts and spacing violations.
* An ECO on the routed top for setup (result wires, arbiter), hold (broadcast
  registers), slew and the broadcast registers' late gated leaves; T8 showed
  that the incremental global route of thousands of nets does not fit a
  session.
* An ECO for the partition's slew misses and its last setup miss that keeps
  its routing, and a denser grid over its macros for its drop.
* DR-19, whose fix is in the partition's RTL.
* The idle power ratio: isolation of invalid result data at the ports, or a
  ruling on the idle case's inputs.
