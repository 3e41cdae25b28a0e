Trial netlist of rf_cluster
===========================

The first three runs of the partition sized the register cache, removed the
one failing placed path and showed that the die had to shrink.

R1: first placement at 16 entries
---------------------------------

Synthesis gave 40,345 cells (6,027 flip-flops behind 103 clock gates) and
5,495 um2 of cells, against a planned 26,000. After placement and setup
repair at the slow corner only two endpoints failed:

.. code-block:: text

   setup WNS (slow)   -277.1 ps
   setup TNS (slow)   -553.9 ps
   hold WNS (fast)    -26.9 ps, ideal clocks
   rst_n -> opnd_valid[1]    -277.1 ps, 4 cells

The operand valid bits were ANDed with the reset input, a combinational path
from an input pin to an output pin that cannot fit the port budgets. The O8
valid bits are cleared by the synchronous reset anyway, so the AND was
removed.

R2: cache size
--------------

The cache size is the parameter that the architects left open between 12 and
24 entries. We synthesized the other two sizes with the same settings.

=======  ======  ==========
Entries  Cells   Area (um2)
=======  ======  ==========
12       37,529  5,533
16       40,345  5,495 (earlier RTL snapshot)
24       46,969  6,829
=======  ======  ==========

No size comes near the planned 26,000. The operand pipeline (O1 to O8 of four
64-bit sources with return merge), the write buffer and the broadcast compare
are most of the area, not the cache. We took 12 entries, the accepted size
nearest the plan, and corrected the planned size in the specification rather
than cutting function. The bench's random run gives a hit rate of 0.724 with
12 entries against 0.728 with 16.

R3: placement at 12 entries
---------------------------

With the reset path removed and 12 entries the partition places with positive
slack. The worst endpoints are the late first-level bypass tags into O1 and
the miss lanes, as expected:

.. code-block:: text

   setup WNS (slow)   1.2 ps
   setup TNS (slow)   0.0 ps
   hold WNS (fast)    -28.7 ps, ideal clocks
      1.2     15  res_tag[2]       u_operand_pipe.g_stage[0].g_source[0].data_q[21]
      3.3     14  bcast_in_tag[9]  u_operand_pipe.g_stage[0].g_source[2].data_q[1]
      3.4     15  res_tag[9]       u_select.miss_tag[5]
   standard cells     37248
   LVT RVT SLVT       16108 21120 20
   utilization        46.4 %

The floorplan check then failed, as it should:

.. code-block:: text

   FAIL utilization: 45.8 % at the floorplan, the target is 50 % within 3 points

The die was still sized for R1. At 5,087 um2 of cells and 468 um2 of macros
the core at 50% is 105.57 um square (391 rows), so the die is now
107.73 x 107.73 um.

Not checked in these runs: clock tree, routing, hold repair, scan insertion
and every sign-off check past placement.
