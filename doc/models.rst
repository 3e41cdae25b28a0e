Protocol models
===============

The order in which results and reads meet in the bypasses, the register
cache, the write buffer and the main file is the main job of Pompeii-RF, so we
check it with two small Murphi models before the RTL is written. The
visibility model follows the values of one register through every place that
can hold it. The pipeline model follows groups and their misses cycle by cycle
through SEL, CR, the lanes, the arbiter, the read path and O1 to O8, with the
stall and its holds, and the late bypass capture of hinted sources. Both
follow the rules of the Pompeii-RF interface specification at the sizes at
which requests first collide.

``make -C model`` generates C with rumur, compiles it with ``cc -O3 -mcx16``
into ``build/model/`` and runs both verifiers with four threads. A run passes
only when the verifier exits with status 0 within five minutes and reports no
error. rumur is the Debian package ``rumur``.

Visibility model
----------------

Cluster 0 owns slice 0 and writes its registers P5 and P9 with units 0 and 1.
Both clusters read P5, whose values we follow. A reader in cluster 0 finds P5
in its first-level bypass, the broadcast register or the main file, and a
reader in cluster 1 in the broadcast register, its cache or the main file.
Each cycle the model chooses the results of both units, the CR evaluations of
both clusters, the grants, the use predictor's marks, the cache victim and
one configuration change of cluster 1 (``rc_enable`` toggled, root gate closed
or opened). The scheduler and unit rules R1 to R6 are guards on these
choices.

A value is held as its age, the number of newer P5 results, so states that
differ only in absolute values are one state. Because R2 forbids a new P5
result while a read of P5 is in flight, and R3 forbids a cluster 1 reader in
the cycle of the result, every read must return age 0.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Block
   * - Clusters
     - 2
     - 6
   * - Registers
     - P5 (followed) and P9 in slice 0
     - 384
   * - Results a cycle
     - 2 (units 0 and 1)
     - 12
   * - Cache entries
     - 2 (cluster 1)
     - 16 per partition
   * - Write-buffer entries
     - 5 (slice 0)
     - 16 per slice
   * - Reads of P5 in flight
     - 1 per cluster
     - any

Five buffer entries is the least depth at which a read meets two P5 entries.
A read captures its address at E3 at the earliest, four edges after the result
entered the buffer, so it finds its own entry draining only when three older
entries were ahead of it, and an older entry of the same register as well only
when four were ahead.

The model checks data, ownership, order and deadlock:

* Every bypass hit, cache hit and main-file read returns age 0.
* A cache holds at most one entry per register, and a cached P5 is the newest
  value or is replaced or invalidated at the coming edge.
* The newest P5 is in the write buffer or, when the buffer holds none, in the
  macro.
* P5 entries stay in result order in the buffer, and every macro write of P5
  is newer than the macro's content.
* Every read completes (a liveness property), and every state has a
  successor.

A message that a unit does not expect stops the run: a CR while the cluster's
read is in flight, an address capture without a grant, a drain of an empty
buffer, an enqueue into a full one, a second insertion without a victim, two
cache hits, or a main-file read of a register never written.

What it leaves out:

* Cluster 0 keeps ``rc_enable`` low, so only the cache of cluster 1 is
  modelled. It sees the same broadcast as the producing cluster's cache.
* Cluster 1 writes no register. With at most two insertion candidates a
  cycle, the order of insertion never matters.
* Use counts are not followed. Any valid entry may be the victim, which covers
  every outcome of the use-count rule. The predictor's marks are free choices.
* A read waits at most two cycles for its grant. Stall cycles only lengthen
  the wait, during which no P5 result can arrive (R2) and older entries drain.
* Core reset, the ring, the counters and the write-buffer high-water stall.
  The results keep within the five entries.

Pipeline model
--------------

Each cycle the CR evaluation of each cluster decides how many of its four
sources miss. The bypasses and the cache only decide whether a source misses,
so the count is a free choice, and the first misses are taken as the lowest
sources. The scheduler issues in every cycle in which it may. Both clusters
read one slice, because a request waits only for the requests that compete
for its own slice. Cluster 1 holds lanes 2 and 3, the lowest priority, and its
groups are followed from SEL to O8. Cluster 0 has the same rules and is
followed up to the arbiter, as the competition of cluster 1. A group holds the
number of operands still to come, and a request, return or capture holds the
stage of its group, which stands for the four-bit group number.

The late bypass capture is modelled as the specification now gives it. A tag
pipeline of eight entries takes a hinted source at acceptance. An entry holds
with the operand stages while its group is in SEL to O5 (a near source, which
reads the own slice) or SEL to O4 (a far source, another slice), and moves at
every edge after that. The capture runs when an entry reaches the end and
writes the stage that holds its group after the edge. In hint, burst and
mixed traffic every group of cluster 1 has one hinted source, once its
producer is in flight.

The producer is followed as a group. A near source reads the result of the
group two ahead in cluster 1, and a far source that of a group three ahead in
another cluster. Every cluster accepts in the same cycles and holds on the
same ``stall``, so that group moves exactly as the group of cluster 1 three
ahead, and the model takes the result of the latter for it. Every producer is
a one-cycle unit: its result arrives in the cycle after it left O8 and is in
the broadcast register one cycle later. A result holds the distance of its
producer in accepted groups, so a capture can tell its own producer's result
from that of a neighbour. The model carries no values.

The model starts from one state for each kind of traffic and, in hint and
burst traffic, for each kind of hinted source. Mixed traffic lets every group
choose near or far, so that entries of both kinds share the tag pipeline, and
has no misses. With that choice in burst traffic the model took 3,329,626
states and 280 s on two threads.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Hinted sources
     - Misses a cycle, cluster 0
     - Write-buffer stall
     - Core reset
     - States
   * - miss
     - none
     - 0 to 4
     - never
     - never
     - 5,355,199
   * - hint, near
     - near, every group of cluster 1
     - 0 or 1
     - never
     - in any cycle
     - 136,007
   * - hint, far
     - far, every group of cluster 1
     - 0 or 1
     - never
     - in any cycle
     - 177,617
   * - burst, near
     - near, every group of cluster 1
     - none
     - at any edge
     - in any cycle
     - 14,805
   * - burst, far
     - far, every group of cluster 1
     - none
     - at any edge
     - in any cycle
     - 17,705
   * - mixed
     - near or far, every group of cluster 1
     - none (cluster 1 none either)
     - at any edge
     - in any cycle
     - 6,081

In hint traffic a group of cluster 1 takes at most three misses in CR, which
still raises the excess-miss stall, and the one miss a cycle of cluster 0
still makes requests wait for a port and set the deadline flip-flop.

Burst traffic breaks the burst limit (R4), whose outcome the specification
gives as the high-water stall. Two results in and one drained raise the
write buffer by one entry and none in lowers it by one, so once it holds nine
or ten entries its stall request can take any value at any edge. The model
makes it a free choice at every edge from the start, which only adds
patterns. Burst and mixed traffic therefore reach every pattern of ``stall``
between acceptance and capture, eight stall cycles in SEL included.

A core reset, in hint, burst and mixed traffic, empties every register of the
model, the tag pipeline, the results in flight and the write buffer included,
so a capture in flight is dropped with its group and its producer. Miss
traffic has no reset, because the reset would always offer a successor and
hide the check that every state has one.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Block
   * - Clusters
     - 2
     - 6
   * - Sources per cluster
     - 4
     - 4
   * - Lanes
     - 4
     - 12
   * - Slices
     - 1 (2 ports)
     - 6
   * - Lane queue
     - 6 requests
     - 6, as in the specification (see below)
   * - Stages
     - SEL, O1 to O8
     - SEL, O1 to O8
   * - Grant to merge
     - 4 cycles
     - 4 cycles
   * - Starting slack
     - 2
     - 2
   * - Capture tag pipeline
     - 8 entries, held up to O5 (near) or O4 (far)
     - the same, one per source
   * - Hinted sources
     - 1 per group of cluster 1 (hint, burst and mixed traffic)
     - up to 4 per group
   * - Producers
     - one-cycle, two ahead (near) or three ahead (far)
     - any latency
   * - Write-buffer stall
     - free at every edge (burst and mixed traffic)
     - 10 of 16 entries

The model holds the stall rules of the specification as written. These are
the excess-miss stall with the O1 misses sent in the stall cycle, the
deadline flip-flop, the write-buffer stall request, the core reset, the
discarded CR of a stall cycle, and SEL and O1 to O7 holding while O8 takes a
bubble. It checks the following:

* Every operation reaches O8 with all its operands and is driven on
  ``opnd_*`` exactly once. The number of operations accepted and not yet
  driven always equals the number of groups in SEL and O1 to O8, so none is
  lost or doubled, unless a core reset drops it.
* No waiting request or return loses its group, and every return finds an
  operand still to come.
* A lane gets at most one grant a cycle, so it carries at most one return a
  cycle.
* No request misses its deadline, and no lane queue overflows.
* Every state of miss traffic has a successor, and a stall cycle with the
  deadline flip-flop set grants a request with slack 0. Slack falls only in
  cycles with ``stall`` low, so a deadline stall ends once the requests with
  slack 0 are granted, and an excess-miss stall lasts one cycle. Issue
  therefore always proceeds again.
* Every entry of the tag pipeline has a waiting group of its own, and every
  waiting group exactly one entry. The entry is level with its group up to
  its hold stage and may run ahead of it only beyond that stage, also after a
  core reset. No two entries meet in one tag stage.
* No group is in SEL or O1 to O4 in its capture cycle.
* A hinted reader finds its producer's result in its capture cycle C, on the
  first level for a near source and on the second level for a far source.
* The capture writes the stage that holds its group after the edge, which is
  O5 to O8, and never a group that is not waiting or has its own capture still
  to come.
* No operation leaves O8 with its hinted source not yet captured.

Seven covers make the run fail unless each is reached: a stall for excess
misses, for a deadline and for the write buffer with a capture in flight, an
entry held with its producer in a stall cycle, a capture into O8, a near
capture into O6 and a far capture into O5 under a stall.

What it leaves out:

* Values, tags, the priority among results, and hinted readers outside the
  distances of rule R7. A near reader at S - T = -7, whose producer is three
  groups ahead in its own cluster, is not served after a stall while it is in
  O5, and the scheduler replays it. The model does not follow such readers.
* Producers of two or more cycles, whose readers the scheduler replays.
* A second result to the register after the capture (R2 counted from C). The
  model writes no register again.
* The groups of cluster 0, the second slice, idle issue slots, which behave
  as groups that hit.
* More than one hinted source in a group, and near and far sources in one run
  of hint or burst traffic. Only mixed traffic, which has no misses, lets the
  two kinds share the tag pipeline.
* The level of the write buffer and dropped results. No traffic has every
  stall cause at once: hint traffic has no write-buffer stall, burst traffic
  no competing misses.
* Cluster disable and grants to a disabled slice.
* The liveness form of the deadlock check, which the earlier model passed
  once with the write-buffer stall (see the results below).

Results
-------

Every run used four threads. The last run of ``make model`` took 3 min 5 s
in all and shared the machine with other work (load average 22 to 23).
Compiling with ``-O3`` instead of ``-O2`` took the miss traffic alone from
153 s to 115 s.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - visibility
     - 831,370
     - 4,161,106
     - 37 s
     - no error
   * - pipeline
     - 5,707,414
     - 33,767,936
     - 145 s
     - no error, every cover reached
   * - pipeline before the capture, with high-water stall and liveness (not
       in ``make model``)
     - 9,072,009
     - 73,577,394
     - 716 s
     - no error

What the models found
---------------------

Lane queue depth
   A lane queue of four overflows with two clusters, and so does a queue of
   five (case P1 below). The model passes with six. Six is enough at any
   number of clusters. The oldest request of a lane waits through at most two
   cycles with ``stall`` low, because its slack would reach 0 and every cycle
   with a waiting request of slack 0 is a stall cycle. While it waits the lane
   takes at most one CR miss in each of those two cycles, and one O1 miss in
   the stall cycle after each of them and after the cycle that sent the oldest
   request. That is five requests behind the oldest, so each lane needs a queue
   of six, which the specification now gives.

Two results to one register in one cycle
   The interface specification says which of them is newer only in its
   section on main-file writes and forwarding.
   We decided that the result of unit 2c+1 wins the first-level bypass and the
   broadcast, and that the result of unit 2c is no candidate for cache
   insertion. If both are inserted, two entries of one register hit (case V3),
   and a broadcast that prefers unit 2c returns the older value (case V4).

Invalidation with ``rc_enable`` low
   A cache with ``rc_enable`` low must go on invalidating. A ring update that
   sets ``rc_enable`` again does not flush the cache, so an entry kept through
   a reallocation would hit with the old value (case V6).

Flush after re-enable
   The model flushes at the first clocked edge after the gate opens and
   inserts nothing at that edge. A flush one cycle later is also safe, because
   R6 keeps cluster c unselected until the ring reads it back as enabled. The
   order is free. Without the flush the cache keeps entries that missed the
   broadcasts of the gated cycles (case V7).

Forwarding
   Forwarding must compare the entry draining at the capture edge (DR-5, case
   V1), take the newest of two matching entries (case V2), and the buffer must
   drain oldest first (case V8).

Too early a reader
   The model shows that a reader too early in another cluster can also receive
   the previous allocation from the broadcast, when that allocation was
   written in the cycle before (case V5). The specification's outcome of R3
   now reads "an older value of the register".

Returns never reach O8
   A request has slack 0 only in stall cycles, so when it is granted with
   slack 0 its group has not advanced in that cycle, and every return merges
   in O7 at the latest. With returns to O8 dropped the model still passes with the same
   state count. The cost is one stall cycle for every request that waits two
   cycles. A deadline flip-flop set only for a request of slack 0 that cannot
   be granted in the next cycle would save it, and would use the merge into
   O8.

Eight stall cycles after an acceptance
   At the model's size ``stall`` is never high in more than three cycles in a
   row while the results keep the burst limit. A copy of the model with the
   first capture design and that bound as an invariant passed over miss and
   hint traffic (5,955,729 states). In the block, under the rules, it can be
   high in all of S+1 to S+8. A copy of that model with five clusters that
   miss into one slice found it after 83,481 states (case P8). One
   excess-miss stall leaves 15 requests that reach slack 0 together, and the
   two ports take eight deadline stall cycles to grant them. A hinted reader
   accepted just before is still in SEL at S+8, so the capture must wait for
   it. The current capture does, because every one of those cycles also holds
   the producer, and burst traffic reaches the same pattern with the
   write-buffer stall.

Capture in real cycles
   The first design captured at S+8 in real cycles and dropped the hint of a
   group still in SEL. Its model found three faults. A stall in S+1 to S+6 of
   a hinted reader holds its producer and moves the result past the capture
   (case P9). A reader that lost its hint had its CR after the point at which
   R2 allowed the next result to its register (case P10). The specification
   wrote the capture into O8 whenever ``stall`` was low in S+8, although after
   an earlier stall the group is lower (case P11). The capture now holds with
   the producer, no hint is lost, R2 counts from C, and the capture writes
   whichever stage holds the group.

Deadline from the heads
   The oldest request of a lane has the lowest slack, so the deadline
   flip-flop can be set from the lane heads alone.

Bench cases
-----------

Cycles count from T. P5 and the filler registers 9 to 14 are in slice 0, and
unit 0 and unit 1 belong to cluster 0. A reader in cluster 1 uses slot 2,
source j = 4. Unless a case says otherwise, partition 1 has ``rc_enable`` low
(cleared over the ring before the case), P5 was written long before with the
value OLD and drained, and no other traffic runs. Each case names the value
that ``opnd_data`` of the reader must carry and the value a faulty design
returns.

V1, drain at the capture edge
   .. list-table::
      :header-rows: 1

      * - Cycle
        - Stimulus
        - Write buffer after the edge
      * - T
        - ``res_tag`` 9 (unit 0), 10 (unit 1)
        - 9, 10
      * - T+1
        - ``res_tag`` 11, 12
        - 10, 11, 12
      * - T+2
        - ``res_tag`` 13 (unit 0), 5 = NEW (unit 1)
        - 11, 12, 13, 5
      * - T+3
        - ``sel_valid[2]``, ``sel_src_valid[4]``, ``sel_src_tag[4]`` = 5
        - 12, 13, 5
      * - T+4
        - CR misses, request on lane 2
        - 13, 5
      * - T+5
        - grant
        - 5
      * - T+6
        - macro captures address 5 as entry 5 drains
        - empty

   ``opnd_valid[2]`` rises in T+12 with ``opnd_data[4]`` = NEW. A compare
   that skips the draining entry returns OLD (X in a four-state run if P5 was
   never written before).

V2, newest of two matching entries
   Units 0 and 1 deliver fillers 9 and 10 in T, 11 and 12 in T+1, 13 and 14 in
   T+2, and P5 = A (unit 0) with P5 = B (unit 1) in T+3. The buffer then holds
   12, 13, 14, A, B. Cluster 1 selects a read of P5 in T+4, its CR misses in
   T+5, and the macro captures at the end of T+7, as entry A drains without a
   macro write and B waits. ``opnd_data[4]`` = B in T+13. Taking the oldest
   match returns A.

V3, two insertions of one register
   Partition 1 has ``rc_enable`` high and its predictor counters at reset.
   Unit 0 delivers P5 = A and unit 1 P5 = B in T. Cluster 1 reads P5 with CR
   in T+2 and again in T+3, both hits. Each read must return B. A cache that
   inserts both results holds two entries for P5.

V4, broadcast priority
   Unit 0 delivers P5 = A and unit 1 P5 = B in T. Cluster 1 reads P5 with CR
   in T+1 (``sel_*`` in T) and cluster 0 with CR in T (``sel_*`` in T-1). Both
   must return B.

V5, reader at the shortest legal distance
   Unit 1 delivers P5 = A in T-1 and P5 = B in T, with no reader of A.
   Cluster 1 reads P5 with CR in T+1 and must return B. With CR in T (which
   breaks R3, and which the bench flags) the model returns A from the
   broadcast.

V6, invalidation with ``rc_enable`` low
   Partition 1 starts with ``rc_enable`` high. Unit 1 delivers P5 = A, and
   cluster 1 reads P5 once from its cache after T+2. The ring clears
   ``rc_enable`` of partition 1. Unit 1 delivers P5 = B. The ring sets
   ``rc_enable`` again, and cluster 1 reads P5, which must return B.

V7, flush after re-enable
   As V6, but cluster 1 is disabled instead (R6) while P5 = B is written, and
   read after the ring shows it enabled again. The read must return B.

V8, drain order
   Unit 0 delivers P5 = A and unit 1 P5 = B in T. After at least three
   cycles without results, cluster 1 reads P5 from the main file, which must
   return B.

P1, lane queue overflow
   Clusters 0 and 1 read registers of one slice that no bypass or cache holds
   (``rc_enable`` low in partitions 0 and 1). The table gives the number of
   valid sources of each cluster's group in its CR cycle, and all of them
   miss. The group selected in T+3 has its CR in T+5, after the stall of T+4,
   and the scheduler presents the group of T+4 again in T+5.

   .. list-table::
      :header-rows: 1

      * - CR cycle
        - Misses, cluster 0
        - Misses, cluster 1
        - ``stall``
        - Requests in lane 3 after the edge
      * - T+1
        - 1
        - 2
        - 0
        - 1
      * - T+2
        - 2
        - 2
        - 0
        - 2
      * - T+3
        - 4
        - 4
        - 0
        - 2
      * - T+4
        -
        -
        - 1 (excess)
        - 3
      * - T+5
        - 0
        - 2
        - 0
        - 3
      * - T+6
        - 0
        - 4
        - 0
        - 4
      * - T+7
        -
        -
        - 1 (excess and deadline)
        - 5

   In T+7 lanes 1 and 2 win the two ports on a slack tie, and lane 3 takes the
   O1 miss of cluster 1 as its fifth request. Every operation must still
   deliver the values of its sources. The model reaches six requests in one
   lane with a longer sequence of the same kind.

P2, bubble into O8
   Any stall with a valid group in O8. ``opnd_valid`` of that slot must be
   high in exactly one cycle for the operation. Holding O8 drives it twice
   (DR-6).

P3, misses left in O1
   Cluster 1 selects a group whose four sources miss. Lanes 2 and 3 carry
   sources 0 and 1 at E1 and sources 2 and 3 at the end of the stall cycle.
   All four values must arrive. Without the requested bits the last two never
   leave (DR-1).

P4, slack before lane number
   Cluster 0 misses once a cycle on lane 0, and cluster 1 twice in T and once
   a cycle after, all in one slice, with CR cycles from T. The request sent on
   lane 3 at the end of T loses the tie in T+1 and must win in T+2 with the
   lowest slack. An arbiter by lane number alone lets it reach slack 0 and
   keeps ``stall`` high until lanes 0 and 2 are empty.

P5, deadline during a stall
   As P1 up to T+7. The request of lane 3 that waits with slack 0 in T+7 must
   keep ``stall`` high in T+8. A deadline flip-flop that is only set in cycles
   with ``stall`` low lets it miss its deadline.

P6, one grant per lane
   A lane with two waiting requests for one slice and no competition. Only the
   older is granted in a cycle.

P7, returns follow their group
   Cluster 1 misses once, and the return must be written into the stage that
   holds the group after the merge edge (O6 without contention), also when
   stall cycles hold the group between the grant and the merge.

P8, eight stall cycles after an acceptance
   Clusters 0 to 4 read registers of one slice that no bypass or cache holds
   (``rc_enable`` low in partitions 0 to 4), and cluster 5 is idle. The table
   gives the misses of each group in its CR cycle. Each group of clusters 0
   to 3 misses the same number of times, and each group of cluster 4 has one
   source with hint 2'b10 besides its misses. The scheduler presents the
   group refused in T+3 again in T+4.

   .. list-table::
      :header-rows: 1

      * - CR cycle
        - Misses, clusters 0 to 3 (each)
        - Misses, cluster 4
        - ``stall``
        - Requests in lanes 0 to 9 after the edge
      * - T+1
        - 1
        - 0
        - 0
        - 1 0 1 0 1 0 1 0 0 0
      * - T+2
        - 4
        - 3
        - 0
        - 1 1 1 1 2 1 2 1 1 1
      * - T+3
        -
        -
        - 1 (excess)
        - 2 2 2 2 2 2 2 2 2 1
      * - T+4
        - 0
        - 0
        - 0
        - 1 1 2 2 2 2 2 2 2 1
      * - T+5
        - 0
        - 0
        - 0
        - 0 0 2 2 2 2 2 2 2 1
      * - T+6
        -
        -
        - 1 (deadline)
        - 0 0 1 1 2 2 2 2 2 1
      * - T+7
        -
        -
        - 1 (deadline)
        - 0 0 0 0 2 2 2 2 2 1
      * - T+8
        -
        -
        - 1 (deadline)
        - 0 0 0 0 1 1 2 2 2 1
      * - T+9
        -
        -
        - 1 (deadline)
        - 0 0 0 0 0 0 2 2 2 1
      * - T+10
        -
        -
        - 1 (deadline)
        - 0 0 0 0 0 0 1 1 2 1
      * - T+11
        -
        -
        - 1 (deadline)
        - 0 0 0 0 0 0 0 0 2 1
      * - T+12
        -
        -
        - 1 (deadline)
        - 0 0 0 0 0 0 0 0 1 0
      * - T+13
        -
        -
        - 1 (deadline)
        - 0 0 0 0 0 0 0 0 0 0
      * - T+14
        - 0
        - 0
        - 0
        - 0 0 0 0 0 0 0 0 0 0

   The reader R is the operation of cluster 4 selected in T+5. Its hinted
   source reads a register of slice 4 that P, the operation of cluster 4
   selected in T+2, writes through unit 8 with one cycle of latency. P leaves
   on ``opnd_*`` in T+20 and its result arrives in T+21. R is in SEL through
   all eight stall cycles, so its capture runs in T+21 = S+8+8 and takes the
   result from the first level. ``opnd_valid`` for R rises in T+22 with that
   value. A capture in real cycles, in T+13, finds R in SEL and no result.

Checking the checks
-------------------

Each check was seen to fail once on a copy of a model with a fault planted in
it. No faulty copy is kept. Every check of the late bypass capture failed on
a copy of the last ten rows of the table, the covers included. Where an
earlier check stopped the run first, the copy left that check out or ran one
kind of traffic, as the table says.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Check that failed
     - Case
   * - forwarding skips the draining entry
     - main-file read of a register never written, or of a stale value
     - V1
   * - forwarding takes the oldest match
     - stale main-file read
     - V2
   * - both results of one register inserted
     - one cache entry per register
     - V3
   * - broadcast prefers unit 2c
     - stale bypass value
     - V4
   * - cluster 1 CR allowed in the result cycle
     - stale bypass value
     - V5
   * - invalidation only with ``rc_enable`` high
     - cache holds the newest P5
     - V6
   * - no flush when the gate opens
     - cache holds the newest P5
     - V7
   * - newest buffer entry drains first
     - main file holds the newest P5
     - V8
   * - lane queue of four or five
     - miss sent to a full lane queue
     - P1
   * - O8 holds during a stall
     - operation driven twice
     - P2
   * - O1 misses not sent in the stall cycle
     - operation reaches O8 without all its operands
     - P3
   * - arbitration by lane number only
     - deadline stall without a grant of slack 0
     - P4
   * - deadline flip-flop set only with ``stall`` low
     - request missed its deadline
     - P5
   * - a lane competes on both ports
     - two grants on one lane
     - P6
   * - returns keep the stage of their grant
     - return for a group that waits for no operand
     - P7
   * - returns into O8 dropped
     - none, see "Returns never reach O8"
     -
   * - tag pipeline never holds, the first design
     - capture follows its group
     -
   * - the same, without that check, near hint traffic
     - hinted reader finds its result
     - P9
   * - the same, with only the stage check, mixed traffic
     - no capture in SEL or O1 to O4
     -
   * - near entries held through O6
     - two entries in one tag stage (mixed traffic), hinted reader finds its
       result (near hint traffic)
     -
   * - near entries held only up to O4, as far ones
     - hinted reader finds its result
     -
   * - capture one cycle late (tag pipeline of nine)
     - operation leaves with its hinted source unserved
     -
   * - capture written into the stage that held the group before the edge
     - capture written into another group
     - P11
   * - core reset leaves the tag pipeline
     - capture follows its group
     -
   * - a stall edge also empties O7
     - operations are neither lost nor doubled
     -
   * - no write-buffer stall, burst traffic
     - covers not reached: write-buffer and deadline stall, near capture into
       O6, far capture into O5
     -

The ``make model`` target itself was seen to fail on a model with a planted
fault and on a run cut short by its time limit.

Mutant equivalence
------------------

Three mutants survive the mutant check of the sign-off command: partition
13, a clock gate's test enable stuck at 1 (12 in an earlier draw), and top
103 and 106 (106 is the write buffer's ``rst_n`` stuck at 1 in
``accept_second``, 107 in an earlier draw). We show them equivalent with
SymbiYosys, together with mutant 92 of an earlier draw (the acknowledge
synchronizer of the capture handshake inverted), whose proof stays in the
set. ``make mutant-equivalence`` reruns the proofs
into ``build/formal``. The compared designs are written from ``rtl/`` at every
run by ``tests/formal/make_sources.py``, which also applies each mutation to
its copy. In these copies every clock gate becomes an enable of its flops,
``scan_en`` is held at 0 and every register starts at zero. Data bits never
steer control, so one free bit lane stands for the 64 of a word and the other
lanes are held at zero. The engine is ``abc pdr``, except for mutant 12. The
tasks run one after another, and a task passes only when it ends with PASS,
so a timeout (900 s) or an undecided engine fails the target.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Compared
     - Assumptions
     - Result
     - Run time
   * - 92, ``rtl/rf_sync.sv:14``, ``u_ring.u_capture.u_ack_sync.meta_q``
       inverted
     - ring segment against its mutant with both clocks free, every output
     - both resets at the start, inputs change only at edges of their own
       clock, exclusive ring operations, no shift within three ``cfg_clk``
       edges of a capture, no ring operation on the first edge after a ring
       reset
     - equivalent, and a cover run reaches ``capture_take`` and ``cfg_out``
       (2 s)
     - 26 s
   * - 107 (now 106), ``rtl/cluster_write_buffer.sv:47``, ``rst_n`` stuck at 1 in
       ``accept_second``
     - write buffer and slice read stage against the mutant: write enable
       (with its address and data), slice data, read enables, high water and
       empty
     - none
     - equivalent
     - 282 s
   * - 12 (now 13), test enable of the gate of ``u_reg_cache.g_copy[9]`` stuck at 1
     - properties of the original register cache, by k-induction of depth 4
     - none
     - both properties hold, and a cover run reaches a fill from copy 9 on
       port 1 (3 s)
     - 2 s

The full comparison of the register cache against mutant 12 did not finish
in 40 minutes, so we prove two properties of the original instead. Copy 9
feeds a fill only after an edge at which its own gate was open, and an entry
takes a fill only while that fill is valid. The mutant loads copy 9 at more
edges, but every value it uses was loaded at the same edge in both designs.
Lookups see a fill only through its valid bit by construction
(``fill_live``).

``make mutant-equivalence-bad`` runs each setup on a planted change that is
not equivalent, and it passes only when every task ends with FAIL.

.. list-table::
   :header-rows: 1

   * - Setup
     - Planted change
     - Result
     - Run time
   * - 92
     - a capture on the first edge after a ring reset, as forbidden in the
       Pompeii-RF interface (section Configuration ring)
     - ``cfg_out`` differs at step 5
     - 2 s
   * - 107
     - the mutant with a drain that ignores the superseded bit
     - write enable differs at step 1
     - 6 s
   * - 12
     - the first property follows copy 8's gate
     - fails at step 1
     - 3 s
   * - 12
     - entry 3's gate held open
     - second property fails at step 0
     - 2 s

Mutant 103 (``rtl/top_lane_queue.sv:63``, slack of lane 7 entry 5 stuck at 2)
reloads entry 5's slack to 2 in every cycle without a pop. Whenever entry 5
holds a request its slack is already 2, so the reload changes nothing. A
request's slack counts down only in cycles with ``stall`` low, and cluster 3
adds to lane 7 at most one request in such a cycle and one deferred O1 miss
in the stall cycle after it. Four requests behind the head therefore mean
that the head has waited two cycles with ``stall`` low and is at slack 0, and
from then on the lane's own deadline flip-flop holds ``stall`` high until the
head is granted. Entries 4 and 5 are thus written and held only in stall
cycles.

``tests/formal/m103.sby`` proves this by PDR (complete, not bounded) on lane
7's queue against a copy mutated by Yosys's ``mutate``, every output compared
in every cycle, with the clock gates modelled as the kit's latch. The
environment is cluster 3's lane register and deferred miss as in
``cluster_select``, with free miss counts, and the lane's deadline flip-flop
feeding ``stall``. Every other stall reason, the other eleven lanes among
them, and the core reset are a free input, since they can only add stall
cycles. The grant takes only a valid head. The proof rests on this reading of
the RTL, which is not itself proven, and on the cluster's clock gate closing
only when its lanes, deferred misses and ``stall_req`` are empty. A cover run
reaches six waiting entries (slacks 2, 2, 1, 1, 0, 0 from entry 5 down).

=======================  ==========================================  ==================
Task                     Planted change or goal                      Result
=======================  ==========================================  ==================
prove                    none                                        PASS, 13 s
cover                    six entries waiting, no grant               reached at step 13
bad                      the same stuck bit on entry 3               outputs differ at
                                                                     step 17
no_deadline              the lane's deadline left out of ``stall``   outputs differ at
                                                                     step 25
=======================  ==========================================  ==================
