Protocol models
===============

The order in which results and reads meet in the bypasses, the register
cache, the write buffer and the main file is the main job of Pompeii-RF, so we
check it with two small Murphi models before the RTL is written. The
visibility model follows the values of one register through every place that
can hold it. The pipeline model follows groups and their misses cycle by cycle
through SEL, CR, the lanes, the arbiter, the read path and O1 to O8, with the
stall and its holds. Both follow the rules of the Pompeii-RF interface
specification at the sizes at which requests first collide.

``make -C model`` generates C with rumur, compiles it with ``cc -O2 -mcx16``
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
number of operands still to come, and a request or return holds the stage of
its group, which stands for the four-bit group number.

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

The model holds the stall rules of the specification as written. These are
the excess-miss stall with the O1 misses sent in the stall cycle, the
deadline flip-flop, the discarded CR of a stall cycle, and SEL and O1 to O7
holding while O8 takes a bubble. It checks the following:

* Every operation reaches O8 with all its operands and is driven on
  ``opnd_*`` exactly once.
* No waiting request or return loses its group, and every return finds an
  operand still to come.
* A lane gets at most one grant a cycle, so it carries at most one return a
  cycle.
* No request misses its deadline, and no lane queue overflows.
* Every state has a successor, and a stall cycle with the deadline flip-flop
  set grants a request with slack 0. Slack falls only in cycles with
  ``stall`` low, so a deadline stall ends once the requests with slack 0 are
  granted, and an excess-miss stall lasts one cycle. Issue therefore always
  proceeds again.

What it leaves out:

* The groups of cluster 0, the second slice, idle issue slots, which behave
  as groups that hit.
* The write-buffer high-water stall and the liveness form of the deadlock
  check, to stay within five minutes. We ran the model once with both (the
  high-water request as a free choice each cycle, the liveness property that
  ``stall`` can always fall again), see the results below.
* Core reset, cluster disable and grants to a disabled slice.

Results
-------

Every run used four threads.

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
     - 68 s
     - no error
   * - pipeline
     - 5,355,199
     - 31,408,615
     - 171 s
     - no error
   * - pipeline with high-water stall and liveness (not in ``make model``)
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

Checking the checks
-------------------

Each check was seen to fail once on a copy of a model with a fault planted in
it. No faulty copy is kept.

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

The ``make model`` target itself was seen to fail on a model with a planted
fault and on a run cut short by its time limit.
