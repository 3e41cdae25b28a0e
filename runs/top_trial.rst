Trial placement of pompeii_rf
=============================

The top was floorplanned and placed before the partition had views of its
own, against stand-in partition abstracts of the planned 95 um size. The run
shows the L outline, the notch blockage, the partition slots, the pin edges
and the grid, and gives the top's own placed timing. It does not give the
timing between the levels.

.. code-block:: text

   synthesis          18,085 cells (six partition instances included)
   floorplan          Effective utilization: 0.624 (core less partitions and notch)
   placement          worst slack max 13.27   tns max 0.00
                      worst slack min -12.11  (ideal clocks, before hold repair)

The top's own logic is 18,079 cells against a plan of 15,000. The lane queues
of six entries and the twelve full 64-bit 12:1 return selects are the
difference, and the specification's planned size is corrected to that figure.

Open after this run:

* The measured partition is 111.51 um square with its scan flops (run R5),
  so the slots, the outline (about 366 x 323 um) and the pin positions have
  to be derived again before the top is routed.
* The top's clock tree, routing, IR drop and the flat timing of both levels
  were not run.


T2: placement with the partition's early views
----------------------------------------------

The top was then placed with the real RTL against early views written from
the placed partition (the 112.32 um die of R4). The die grew to 368.064 x
324.81 um: three 112.32 um columns on a 122.688 um pitch (10.368 um channels,
multiples of the 1.728 um lattice of site width and M3, M5 and M7 pitches),
rows 124.2 um apart (a whole number of the partition's 5.4 um supply period,
11.88 um channel), a 50.22 um band and the 95.04 x 29.97 um notch.

.. code-block:: text

   setup WNS (slow)   -312.6 ps   TNS -2302 ps, 54 endpoints (-667 ps before repair)
   hold WHS (fast)    +0.09 ps, ideal clocks
   placed cells       30,180 without taps
   global route       total overflow 203,483 (M3 165,035 at 60%, M5 22,465, M7 15,605)

Two groups of paths fail, both set by setup times in the partition's view:

* ``scan_en`` into each partition (-313 to -78 ps). The flow leaves
  ``scan_en`` free so that shift paths get hold repair, and the view asks for
  670 ps of setup. Sign-off holds ``scan_en`` at 0 in the functional mode, so
  these paths are not timed there, but they dominate the flow's figures.
* The broadcast through the north row's feedthrough into the south row
  (``u_broadcast.gen_result[5].tag_q[0]`` to ``u_cluster0/bcast_in_tag``,
  -125 ps). The partition asks for 752 ps of setup on ``bcast_in``, which
  leaves 458 ps for the register, about 160 ps of band wire and the
  feedthrough.

The overflow lies over the partitions, 96% of it in global-route cells with
no capacity, and its cause is not found yet. Reaching 1,397 M3 edge pins per
partition through the abstract's full-area M3 obstruction is the first
suspect.

Open after T2: the partition's broadcast budget (duplicate the broadcast
register per column, or shorten the partition's path from ``bcast_in`` to
O1), a shift-only pass for ``scan_en``, the congestion over the partitions,
and a floorplan derived from the partition's final size (111.51 um in R5).

The picture was taken from T2.

.. image:: ../doc/pompeii_rf_placed.png
