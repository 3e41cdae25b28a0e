Partition back end: scan, clock tree and global route
=====================================================

R4 continues the partition from its placement at 12 entries, with scan
inserted and the clock tree built. It was started on the 112.32 um die of R1
(45.8% effective utilization at the floorplan), before the resize of R3
reached its configuration.

Scan
----

Every one of the 5,715 flip-flops is swapped to ``SDFHx1`` before placement,
so that placement and repair see its size and timing, and two chains are
stitched by location after global placement. ``SDFHx1`` has only an inverted
output, so each chain inverts at every stage.

.. code-block:: text

   Scan chain 0 clock clk in scan_in[0] out scan_out[0] length 5642 inversions 5642 wire 21885 um
   Scan chain 1 clock cfg_clk in scan_in[1] out scan_out[1] length 73 inversions 73 wire 105 um

Clock tree
----------

The macros' clock pins are taken off the net while the tree is built and
hung on the register tree afterwards. Clock wires are estimated on M5. Timing
is repaired after the SDC has been read again on the built tree:

.. code-block:: text

   setup slow WNS     -0.7 ps  TNS       -1.3 ps
   hold  slow WNS     14.9 ps  TNS        0.0 ps
   setup fast WNS     83.8 ps  TNS        0.0 ps
   hold  fast WNS      9.9 ps  TNS        0.0 ps

Global route
------------

Global routing finds no overflow, with M3 the fullest layer at 59%:

.. code-block:: text

   M2   298923  156561  52.38%  0 / 0 / 0
   M3   418480  247238  59.08%  0 / 0 / 0
   M5   314577  164841  52.40%  0 / 0 / 0
   Total wirelength: 467357 um
   setup slow WNS    -13.7 ps  TNS     -177.6 ps
   hold  fast WNS     10.0 ps  TNS        0.0 ps

The setup loss from the tree to global route comes from routed wire on the
late first-level bypass paths into O1 and the miss lanes, the same endpoints
that limit placement. The repair after global route started from 1,990
endpoints with setup violations and stopped at the figures above, and it
inserted 146 hold buffers.

Not finished in this session: detailed routing was started with zero overflow
and about 14 ps of setup to recover; the GDS, the partition's final views,
the scan shift simulation of the final netlist and the whole sign-off run
were not reached.

R5: die size with scan flops
----------------------------

The clean CI run after R4 failed the floorplan check, as it should:

.. code-block:: text

   utilization 53.6 % (cells 5503 um2, macros 468 um2, core 105.6 x 105.6 um)
   FAIL utilization: 53.6 % at the floorplan, the target is 50 % within 3 points
   FAIL scan: idle$_DFF_P_ is a SDFHx1_ASAP7_75t_L, which has no scan twin

The die of R3 (107.73 um) was sized before the scan swap moved to the
floorplan. The
partition is now sized with its scan flops: (5,503 + 468) / 0.5 = 11,942 um2,
a 109.35 um core of 405 rows and a 111.51 um die. The check also counted the
swapped flops as flops without a scan twin, and now accepts SDFH and SDFL. R4
was run on the 112.32 um die and is not repeated on the new one yet.
