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

The picture below was taken from this run.

.. image:: ../doc/pompeii_rf_placed.png
