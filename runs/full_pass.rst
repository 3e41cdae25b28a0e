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

Detailed routing on eight threads is slow. The first pass took 36 minutes and
left 17,973 violations, the second 3,940.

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
