Design review
=============

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits and mode changes, and the area, pin, timing,
clock and power budgets. Each finding below was shown with its failing case,
and the specification now carries its fix. A second review of the fixed plan
raised three more cases.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A group with three or four misses moves to O1 while the next group
       enters SEL. The stall comes a cycle later, so the unsent misses have no
       lane and O8 leaves without them. A held CR that evaluates again finds
       the excess again and stops issue for good.
     - serious
     - O1 keeps a requested bit per source. The registered ``stall_req``
       makes the next cycle a stall, in which the lanes carry the remaining
       misses. A CR evaluation in a stall cycle is discarded.
     - ``excess_misses``, pipeline model
   * - DR-2
     - Arbitration per slice gives one cluster up to six grants in a cycle
       against two return paths, and values are lost at the crossbar.
     - serious
     - Each lane owns one return path and one queue. Only its oldest request
       competes, so a lane gets at most one grant a cycle.
     - ``hot_slice``, with an assertion of one return per lane and cycle
   * - DR-3
     - A register is reallocated in cluster 1 and its result arrives in cycle
       T while cluster 0 caches its old value. A cluster 0 reader with CR in
       T misses both bypass levels and hits the stale entry, which is
       invalidated only at E(T+1).
     - serious
     - Rule R3 puts the CR of a reader in another cluster in T+1 or later.
       The testbench asserts it, and the interface states the outcome when it
       is broken.
     - ``reuse`` at the shortest legal distance, testbench assertion
   * - DR-4
     - With random miss targets, three clusters missing twice into one slice
       get a third of their reads served, so issue cannot stall for excess
       misses alone.
     - serious
     - Throughput is measured on full load as the requirements define it.
       Port-contention stalls are the one stated departure, measured and
       reported apart.
     - ``workload`` (12 issues, 24 reads a cycle), ``random``
   * - DR-5
     - Forwarding compared in MFO misses the entry that drained into the
       macro at the read's address edge, and the read returns the macro's
       undefined same-address data.
     - serious
     - The compare runs in MFR against every entry, the draining one
       included, and is registered.
     - ``wb_burst`` with a read on the drain edge, visibility model
   * - DR-6
     - Holding O8 during a stall delivers one operation twice.
     - minor
     - O1 to O7 hold and O8 loads an empty group.
     - scoreboard in ``excess_misses``, ``hot_slice`` and ``wb_burst``
   * - DR-7
     - One drain a cycle against an average of one result a cycle is a random
       walk, and random traffic reaches the high-water mark within a few
       hundred cycles.
     - minor
     - Burst limit B = 8 (rule R4) and the high-water margin derived in the
       specification. High-water stalls are counted.
     - ``wb_burst`` at and beyond the limit
   * - DR-8
     - Disabling a quiet cluster still freezes accepted groups in SEL to O8
       and a granted read of its slice. O8 repeats its operation and a zero
       is merged as an operand.
     - serious
     - The root gate closes only when the disable is seen, the registered
       ``idle`` flag is set and no read to or from the slice is in flight.
     - ``enable`` with traffic in flight
   * - DR-9
     - Scan flip-flops have no reset pin, so a synchronous core reset cannot
       clear a gated partition. At power-up the gate enables are unknown, and
       the partitions and ``stall`` stay unknown.
     - serious
     - The synchronized core reset is ORed into every gate enable, the core
       copies of the enables reset to enabled, and the top drives
       ``rc_flush`` after a re-enable.
     - ``core_reset`` with clusters disabled, four-state reset simulation
   * - DR-10
     - After a ring reset alone the core keeps or drops its configuration
       depending on the parity of earlier update toggles.
     - serious
     - The ring issues an update on the first ``cfg_clk`` cycle after its
       reset, the partitions reload when the core reset ends, and core logic
       reads only its own copies.
     - ``ring_reset`` after one and after two updates, in mid-traffic
   * - DR-11
     - With the broadcast split over the east and west partition edges, each
       10 um channel carries 888 nets lengthwise against about 640 vertical
       tracks.
     - serious
     - The broadcast enters at the north edge and passes through each
       partition to south-edge pins.
     - top global route
   * - DR-12
     - The column under the notch has about 10 um to reach the top region for
       1,100 to 1,500 nets, and a 30 um top region carries about 1,700
       horizontal nets through one cut, 1.5 times its M4 and M6 tracks.
     - serious
     - A full-width top band about 50 um tall below the notch line, with the
       crossbar at its middle.
     - floorplan check in CI, top global route
   * - DR-13
     - From the units and ASAP7 cell areas an 88 x 88 um partition starts at
       about 57%, not 50%, and the cell tables left out repeaters.
     - serious
     - Partitions sized from summed area (95 x 95 um), outline about
       315 x 285 um, repeaters in the tables.
     - floorplan check in CI

The first review found no fault in the timing budgets of the one-cycle path,
the select, operand and stall ports and the macro path, in the IR split, or
in the idle power ratio.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - A cluster is disabled while an operation or a result of it is still on
       its way. The interlock sees only the current cycle, and the operation
       is held in the stopped partition until re-enable.
     - serious
     - Rule R6. The scheduler stops selecting the cluster and receives its
       last result before it writes the disable, and selects it again only
       after readback shows it enabled. The interlock also closes the gate
       only in a cycle without an accepted select and with the idle flag of
       the last edge, so an accepted operation is never held.
     - rule R6 asserted by the testbench; ``enable`` keeps selecting a
       cluster after its disable is written and checks every operation is
       delivered once
   * - DR-15
     - Bypass sits in CR ahead of seven waiting stages, so a dependent
       operation in the same cluster can be selected only about nine cycles
       after its producer.
     - open question
     - None in this design. The plan places the requirements' one-cycle
       path from the select register in front of O1. The cost is stated in the specification and
       left to the core's architects.
     - no test
   * - DR-16
     - A disabled partition misses configuration updates, and toggle parity
       can hide the miss after re-enable.
     - serious
     - On every re-enable the partition reloads all held fields from its
       shadow registers. ``rc_flush`` invalidates the cache and reloads.
     - ``enable`` with updates while disabled

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - Every cluster misses four times into slice 0 in cycles 1, 3 and 5.
       Lane 11 loses every slack tie, and held requests keep their slack, so
       its queue of four reaches six by E6 and overflows.
     - serious
     - Queues of six, which the derivation in the specification and the
       pipeline model show to be enough.
     - ``hot_slice``, pipeline model

Found in the first full pass of the flow
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - A root gate must be clocked the partition's own tree latency (258 ps at
       SS) ahead of the partition's registers, while its enable depends in
       the same cycle on ``sel_valid`` and ``res_valid``, which arrive 550
       and 500 ps after the top's registers. With the registers of both
       levels aligned, the enable path misses by about 370 ps at SS.
     - serious
     - The interlock decides in one cycle whether the gate is open in the
       next, and a register drives each root gate's enable. The gate now
       closes a cycle later, and an operation selected in a cycle in which
       the gate is closed, which rule R6 forbids, is lost; the
       specification's cluster enable section and rule R6 say so. The
       visibility model lets the gate close at the edge of any cycle
       without a select, which includes every closing of the new interlock
       in which the scheduler keeps rule R6.
     - run T3, flow timing after the clock tree; ``enable``, ``core_reset``
       and ``ring_reset`` runs
   * - DR-19
     - A partition's core reset clears its capture acknowledge toggle
       (``cluster_ring.sv``). After an odd number of captures since the last
       ring reset, that looks like an acknowledge to the ring side, so a
       capture pending at a core reset is answered with the old snapshot
       instead of being dropped, as the specification's configuration ring
       section says. Seen in a scratch run of the bench with a capture issued
       during a core reset after one earlier capture: all six partitions
       loaded an old snapshot. The top's segment has no core reset on that
       side and compares the acknowledge with the request.
     - moderate
     - The core side of the handshake takes the ring reset, through a
       two-flop synchronizer of its own in the core clock
       (``u_ring_reset_sync``), in place of the core reset. A core reset
       no longer touches the acknowledge: through it the core side follows
       the request toggle and takes no snapshot, so a capture pending at a
       core reset is dropped. Its request synchronizer takes no reset, since
       the request toggle is 0 through a ring reset. The crossing is listed
       for sign-off as a synchroniser.
     - the last part of the ``core_reset`` run (a third capture, then a
       capture in a core reset), which fails on the RTL before the fix:
       partitions 1 to 5 change their ring bits; the ``ring_reset`` run
       checks the case after a ring reset
