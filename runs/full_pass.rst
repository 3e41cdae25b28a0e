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

Not done in this pass
---------------------

* The top's detailed routing, finish, GDS and whole sign-off run.
* The ECO stages for the partition's setup and slew misses.
* A denser grid over the partition's macros for its drop.
* DR-18, which needs a change to the interlock.
