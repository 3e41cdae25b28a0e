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
       reset, both levels take the synchronized fields into their copies at
       the fourth ``clk`` edge after a core reset ends, and core logic reads
       only its own copies.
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
     - serious
     - First left to the core's architects. After the first full pass a
       second capture of both bypass levels was added for sources with hint
       2'b10 (specification, section Late bypass capture), and a chain now
       issues every two cycles in one cluster.
     - ``bypass_distance`` (outside the sign-off bench), pipeline model
   * - DR-16
     - A disabled partition misses configuration updates, and toggle parity
       can hide the miss after re-enable.
     - serious
     - On every re-enable ``rc_flush`` invalidates the cache and reloads the
       copies from the synchronized fields at the fourth ``clk`` edge after
       it, once the synchronizers hold fields sampled after the restart.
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
       loaded an old snapshot.
     - moderate
     - The top and the partitions share one handshake. Its core side takes
       the ring reset, through a two-flop synchronizer of its own in the
       core clock (``u_ring_reset_sync``), in place of the core reset, and
       its acknowledge toggles only on a take with the core out of reset.
       Through a core reset the core side follows the request toggle and
       takes no snapshot, so a capture pending at a core reset is dropped
       at both levels. The ring side loads only while its capture is
       pending. The request synchronizer takes no reset, since the request
       toggle is 0 through a ring reset. The crossing is listed for
       sign-off as a synchronizer.
     - the last part of the ``core_reset`` run (a third capture, then a
       capture in a core reset), which fails on the RTL before the fix:
       partitions 1 to 5 change their ring bits; the ``ring_reset`` run
       checks the case after a ring reset

Late bypass capture
-------------------

The capture was first planned at a fixed cycle S+8 counted in real cycles.
A review of that plan raised DR-20 to DR-24, and a second review of the
changed specification, by a reviewer who had no part in it and read only the
requirements and the specification, worked concrete cases through it and
raised RV-1 to RV-13. The specification carries every fix below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - A stall after the producer has left pushes a bypass reader past its
       bypass cycle. P (cluster 0) leaves in 109 and its result arrives in
       110. D (cluster 1, hinted, accepted in 103) is due in 111, but a
       stall in 110 holds D, so it reaches its operand stage when the
       broadcast register holds the results of 111.
     - serious
     - The capture runs from a tag pipeline whose last stages never hold,
       and writes into whichever stage holds the group.
     - ``bypass_distance`` (outside the sign-off bench) with stalls of each cause after the producer
       has left; pipeline model
   * - DR-21
     - With CR deciding hits seven cycles before the operand stage, a
       reader that sees a result on the first-level bypass in CR counts a
       hit, the predictor does not insert it, and a later stage finds
       nothing. A reader whose CR hits the previous allocation's entry finds
       it invalidated before its operand stage.
     - serious
     - CR and its data path stay as they were, so every value seen in CR is
       carried in O1 to O7. Only hinted sources take the capture.
     - ``reuse``, the CR bypass runs, ``bypass_distance`` (outside the sign-off bench)
   * - DR-22
     - Result wires into broadcast registers in a south strip: copy 0 takes
       clusters 2 and 5 from at least 132 um away, and 888 nets run
       lengthwise past each column boundary, about 24 um of M4 and M6 at
       full use and about 40 um at 60%.
     - serious
     - Two structures, chosen and derived in the specification's section
       Result wires.
     - top global route without overflow, placed-top floorplan check,
       setup at SS on the result paths
   * - DR-23
     - Moving the read to the end frees no operand register, because a
       main-file return merges into whichever stage holds its group, and
       the change adds logic. At 50% the partition needs a larger die.
     - moderate
     - The capture's cells are counted at synthesis (R12: 46,642 cells
       against 37,490 without it) and the outline is derived again.
     - synthesis cell count, utilization check, ``die_area_um2`` goal
   * - DR-24
     - Clearing ``rc_enable`` between a reader's CR and a late cache read
       loses a cache hit that raised no main-file read.
     - moderate
     - No late cache read. The cache is read only in CR.
     - ``enable`` with a ring update that clears ``rc_enable`` in
       mid-traffic
   * - RV-1
     - A stall after acceptance delays the result but not a capture at a
       fixed S+8. A one-cycle producer P is accepted in 10 (result due in
       20) and a hinted reader R in 12. R's own excess misses stall cycle
       14, P holds in O3, and its result arrives in 21, while the capture
       runs in 20 and finds nothing. No scheduler can keep the rule, since
       the stall follows acceptance.
     - serious
     - The tag pipeline holds with the pipeline while the group is in SEL
       to O5 (own slice) or SEL to O4 (other slice), which is exactly the
       time a one-cycle producer two or three groups ahead is held too, and
       runs in real cycles after that (DR-20). A producer of longer latency
       can still be missed by a stall in its last cycles, and the
       specification makes the scheduler replay that reader.
     - ``bypass_distance`` (outside the sign-off bench) with stalls of each cause in every cycle of the
       window; pipeline model
   * - RV-2
     - R2 counted from a fixed capture let a new allocation's result arrive
       while a reader that lost its hint in a long stall still had its CR
       ahead, so it read the new value.
     - serious
     - The capture now runs while the group is in O5 to O7 at the latest,
       so no group is in SEL at its capture and no hint is lost. R2 counts
       from the capture cycle C, which follows the stalls.
     - ``reuse`` and ``bypass_distance`` (outside the sign-off bench) with a new allocation in C+1
   * - RV-3
     - Two allocations of one register one cycle apart, and a stall that
       holds only the second producer: the second reader's fixed capture
       found the first value in the broadcast.
     - serious
     - Covered by the fix of RV-1: the second reader's capture is held by
       the same stall as its producer.
     - ``bypass_distance`` (outside the sign-off bench)
   * - RV-4
     - The rule for a refused select treated the reader as late, but the
       same stall holds a producer that is still in the pipeline. Following
       the text could put a reader of another cluster in the R7 window. The
       producing cluster's unhinted service starts at S - T = -1, not 0.
     - moderate
     - The specification plans a refused reader again from the producer's
       actual position, and the table gives -1.
     - ``bypass_distance`` (outside the sign-off bench) with a refused hinted select
   * - RV-5
     - No timing budget was stated for the capture path from ``res_*``.
       The extra write input on O1 lengthened the requirements' one-cycle
       path into O1.
     - moderate
     - A budget row for ``res_*`` to O8. The capture writes only O5 to O8,
       so the path into O1 is unchanged.
     - partition sign-off timing at SS
   * - RV-6
     - The capture's area was not counted. By estimate the partition
       would start at about 55% utilization.
     - moderate
     - Counted at synthesis, and the outline derived again at 50%
       (specification, Main sizes).
     - utilization check, ``die_area_um2`` goal
   * - RV-7
     - "O8 without a stall in S+8" sent a group held by a stall in S+2 to
       O8, where it is in O7.
     - minor
     - The text names O8 only when no stall came after acceptance.
     - ``bypass_distance`` (outside the sign-off bench)
   * - RV-8
     - Three cells of the distance table were wrong or missing (S - T = -8
       in another cluster, -9 or less, and the served value after a lost
       hint).
     - minor
     - Table corrected and extended.
     - ``bypass_distance`` (outside the sign-off bench)
   * - RV-9
     - Capture and counting of a hinted source with ``sel_src_valid`` low,
       and of a source that lost its hint, were not stated.
     - minor
     - Only valid sources are captured and counted. No hint is lost.
     - ``bypass_distance`` (outside the sign-off bench, hinted sources with ``sel_src_valid``
       low), ``enable`` (counters read back)
   * - RV-10
     - "Capture" named both the bypass capture and the ring's counter
       capture.
     - minor
     - The new mechanism is the bypass capture where both could be meant.
     - none needed
   * - RV-11
     - A result of a stopped cluster was presented as normal traffic,
       though only a broken R6 allows it.
     - minor
     - The sentence was removed. R6 gives the outcome.
     - none needed
   * - RV-12
     - The group number that the tag pipeline takes at acceptance was not
       defined, since a group gets its number in O1.
     - minor
     - The specification defines the number recorded at acceptance.
     - ``bypass_distance`` (outside the sign-off bench)
   * - RV-13
     - The second-level priority was stated only for the capture, not for
       CR.
     - minor
     - One order for both: the highest result number wins.
     - ``bypass_distance`` (outside the sign-off bench)

