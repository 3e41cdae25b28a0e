Pompeii-RF interface
====================

Pompeii-RF delivers the source operands of the twelve issue slots of a
six-cluster core. This note gives what is seen at the ports and at the
registers of both levels, the top ``pompeii_rf`` and the cluster partition
``rf_cluster``, fully enough to build a testbench from. Cycle numbers count
core clock cycles, and "edge E(n)" is the rising edge of ``clk`` at the end of
cycle S+n, where S is the cycle in which the scheduler drives ``sel_*``.

Numbering
---------

We number everything from zero.

* Cluster c (0 to 5) owns issue slots 2c and 2c+1, execution units 2c and
  2c+1, miss lanes 2c and 2c+1, and main-file slice c.
* Source j = 2s + k (k is 0 or 1) is operand k of slot s. Inside a cluster the
  four sources are numbered q = 2(s mod 2) + k.
* A register number (tag) has 9 bits. Register p lives in slice p[8:6] at
  address p[5:0]. Numbers 384 to 511 do not exist.
* Vectors are packed with element 0 in the low bits. Source j of
  ``sel_src_tag`` is bits [9j+8:9j], of ``sel_src_hint`` bits [2j+1:2j], and of
  ``opnd_data`` bits [64j+63:64j]. Result r of ``res_tag`` is bits
  [9r+8:9r] and of ``res_data`` bits [64r+63:64r].

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a
       two-flop synchronizer
   * - ``sel_valid``
     - in
     - 12
     - clk
     - slot s issues an operation this cycle
   * - ``sel_src_valid``
     - in
     - 24
     - clk
     - source j reads a register
   * - ``sel_src_tag``
     - in
     - 216
     - clk
     - register number of source j
   * - ``sel_src_hint``
     - in
     - 48
     - clk
     - use hint of source j (see below)
   * - ``stall``
     - out
     - 1
     - clk
     - the ``sel_*`` inputs of this cycle are not accepted
   * - ``res_valid``
     - in
     - 12
     - clk
     - execution unit r delivers a result this cycle
   * - ``res_tag``
     - in
     - 108
     - clk
     - destination register of result r
   * - ``res_data``
     - in
     - 768
     - clk
     - value of result r
   * - ``opnd_valid``
     - out
     - 12
     - clk
     - slot s delivers its operands this cycle
   * - ``opnd_data``
     - out
     - 1536
     - clk
     - value of source j
   * - ``cfg_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, asserted asynchronously, released through a
       two-flop synchronizer
   * - ``cfg_shift``
     - in
     - 1
     - cfg_clk
     - shift the ring by one bit
   * - ``cfg_update``
     - in
     - 1
     - cfg_clk
     - copy the ring into the held configuration
   * - ``cfg_capture``
     - in
     - 1
     - cfg_clk
     - load status and counters into the ring
   * - ``cfg_in``
     - in
     - 1
     - cfg_clk
     - ring input
   * - ``cfg_out``
     - out
     - 1
     - cfg_clk
     - ring output
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable
   * - ``scan_in``
     - in
     - 14
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 14
     -
     - scan chain outputs

Scan chain 0 is the top's core-clock chain and chain 1 its ring chain. Chains
2+2c and 3+2c are the core and ring chains of partition c. Scan is inserted
after synthesis. In the RTL ``scan_out`` is tied low, ``scan_in`` is unused,
and ``scan_en`` drives the test enable of every clock gate. Functional
simulation holds ``scan_en`` low.

Use hints
---------

.. list-table::
   :header-rows: 1

   * - ``sel_src_hint``
     - Meaning
   * - 2'b00
     - no hint
   * - 2'b01
     - last read of this value by this cluster
   * - 2'b10
     - from bypass: the source takes its value from the late bypass capture
       (section Late bypass capture) and raises no miss in CR
   * - 2'b11
     - the value will be read again by this cluster

Codes 2'b01 and 2'b11 steer cache replacement and train the use predictor,
and never change an operand value. Code 2'b10 neither trains the predictor
nor changes a cache entry's use count (it counts as no hint there). It
changes where the source's value comes from, as the section Late bypass
capture states.

Operation flow
--------------

An operation is accepted in cycle S when ``sel_valid[s]`` is high and
``stall`` is low. The block then delivers ``opnd_valid[s]`` high exactly once
for it, with both sources in ``opnd_data``, in cycle S+9+H, where H is the
number of cycles from S+1 to S+8+H in which ``stall`` is high. Operations of
one slot leave in the order they were accepted. A source with
``sel_src_valid`` low delivers zero. In a cycle with ``stall`` high every
``sel_*`` input is ignored, and the scheduler presents the same operations
again in a later cycle.

A pipeline model that gives the exact output cycle: the block holds nine
stages, SEL and O1 to O8. At each edge with ``stall`` low in the cycle before
it, O8 takes O7, O7 takes O6 and so on, O1 takes SEL and SEL takes the
accepted operations. At each edge with ``stall`` high, SEL and O1 to O7 keep
their contents and O8 takes an empty group. ``opnd_*`` shows O8.

The operand value of a source without hint 2'b10 (an unhinted source)
reading register p is the value of the last result with tag p that is
visible to the reading cluster in the cycle in which its CR stage is
evaluated. CR is evaluated in the first cycle after acceptance with
``stall`` low (cycle S+1 without stalls). The value of a source with hint
2'b10 (a hinted source) is given in the section Late bypass capture.

* A result of unit r, with ``res_valid[r]`` high in cycle T, is visible to
  cluster r/2 from cycle T on (first-level bypass) and to every cluster from
  cycle T+1 on (second-level bypass, then the cache or the main file).
* Priority among the places that hold a value: first-level bypass, then
  second-level bypass (the results of cycle T-1), then the register cache,
  then the main file. Among the twelve broadcast results the highest result
  number wins.

Rules for the scheduler and the execution units
-----------------------------------------------

The block gives correct operands only while these rules hold. The outcome of
breaking each is stated, and the testbench asserts each rule of its own
traffic.

.. list-table::
   :header-rows: 1

   * - Rule
     - Outcome when broken
   * - R1. A result of unit r names a register of slice r/2.
     - The result is written into slice r/2 at address tag[5:0], and the
       broadcast carries the full tag.
   * - R2. A register is written at most once per allocation, and is
       reallocated (written again) only after every reader of its old value
       has received its operand. An unhinted reader has received it when
       its operand leaves on ``opnd_*``, and a hinted reader at the end of
       its capture cycle C (section Late bypass capture), so the next result
       with that tag arrives in cycle C+1 or later.
     - A reader may receive either value.
   * - R3. An unhinted reader in cluster c of a result of another cluster
       that arrived in cycle T has its CR in cycle T+1 or later. An
       unhinted reader in the producing cluster has its CR in cycle T or
       later.
     - A reader too early receives the older value, which may belong to
       the previous allocation, where its CR finds a bypass level or its
       cache, and either value where it reads the main file.
   * - R7. A hinted reader of a result that arrives in cycle T has its
       capture in cycle T (producing cluster) or T+1 (any cluster). For a
       one-cycle producer that is acceptance while the producer is in O1
       (producing cluster) or O2 (other cluster), whatever stalls follow.
       No reader is accepted in the window between the two kinds of
       service: with no stall after acceptance, S from T-6 to T-2 in the
       producing cluster and from T-6 to T-1 in another cluster. Hint 2'b10
       is used only at the capture distances.
     - A hinted reader whose capture misses its result keeps what its CR
       found in the bypass levels or the cache, and zero where CR found
       none. It never reads the main file. An unhinted reader in the window
       has its CR before the result is visible, which R3 forbids, and
       receives what R3 states.
   * - R4. The results of one slice keep the burst limit: at most n + 8
       results in any n consecutive cycles (B = 8).
     - The write buffer may reach its high-water mark, which raises
       ``stall`` (see below). A result that finds the buffer full is dropped
       without a count, and its register keeps its old main-file value: a
       main-file read of it returns the older result, while the bypass
       levels and the register caches take the dropped result as any other.
   * - R5. Only registers that have been written since the block was powered
       are read, and no register is read whose result was still in a write
       buffer at a core reset.
     - The operand is the macro's content, which is unknown.
   * - R6. To disable cluster c, the scheduler stops selecting it and waits
       until it has received the last result of cluster c's operations and
       the operands of its last operation, and only then writes the enable
       bit to 0. It selects cluster c again only after the ring reads back
       cluster c as enabled. Registers of slice c are not read while it is
       disabled.
     - An operation selected after the disable is written is delivered
       while the gate is open. The gate closes only in the cycle after one
       with the partition idle and no accepted select, and an operation
       selected in a cycle in which the gate is closed is lost (see Cluster
       enable). A result that arrives in a cycle in which the gate is closed
       is not written into the slice. A read of a disabled slice returns
       zero.

Late bypass capture
-------------------

A source with hint 2'b10 (a hinted source) takes its value from a second
capture of both bypass levels, the bypass capture, near the end of the
pipeline. CR treats a hinted source as it treats any source (tag compare
against both bypass levels and the cache, the value carried in O1 to O7),
except that it raises no miss. A source with ``sel_src_valid`` low is never
captured and delivers zero.

The bypass capture is aligned with a producer that leaves ``opnd_*`` one
cycle before its result arrives (a one-cycle unit), and it follows that
producer through stalls. The producer stands two groups ahead of the reader
in the same cluster, and three groups ahead in the same position of another
cluster's pipeline, so the two hold together while the producer is in O7 or
earlier. The capture of a hinted source of a group accepted in cycle S
therefore runs in cycle

  C = S + 8 + H_c,

where H_c is the number of cycles with ``stall`` high among those in which
the group is in SEL to O5 (the register belongs to the reader's own slice,
``tag[8:6]`` equal to the cluster number) or in SEL to O4 (another slice).
Stalls after that do not move the capture, because the producer has then
left. Without stalls C = S + 8. The capture compares the source's tag with the
cluster's own results arriving in cycle C (first level, unit 2c+1 before unit
2c) and with the registered broadcast in cycle C, which holds the results of
cycle C-1 (second level, highest result number first, the same order as in
CR). On a match the value is written, at the edge that ends cycle C, into the
operand stage that holds the group after that edge. That stage is O8 when
``stall`` was low in every cycle from S+1 to C, and otherwise O5, O6 or O7. A
held group keeps the captured value until it leaves. Without a match the
source keeps what CR found: the first-level bypass, the second-level bypass
or the cache, in that order, and zero where CR found none.

Each group gets its number (the one ``miss_group`` carries) at the edge at
which it enters O1. The capture records at acceptance the number that the
group will take, which is the number of the group in SEL plus one when SEL
holds a group and that number otherwise, and finds the group by it.

Distances for a result of cluster c that arrives in cycle T and a reader
accepted in cycle S, with no stall after the reader's acceptance (a stall in
the capture's window moves the capture and a one-cycle producer alike, and a
stall before CR only makes an unhinted reader's CR later):

.. list-table::
   :header-rows: 1

   * - S - T
     - Unhinted reader, cluster c
     - Unhinted reader, other cluster
     - Hinted reader, cluster c
     - Hinted reader, other cluster
   * - -9 or less
     - previous allocation (R2)
     - previous allocation (R2)
     - previous allocation (R2)
     - previous allocation (R2)
   * - -8
     - not served (R3)
     - not served (R3)
     - served, first level at the capture
     - not served (R7), keeps CR's value
   * - -7
     - not served (R3)
     - not served (R3)
     - served, second level at the capture, if no stall comes while the
       group is in O5
     - served, second level at the capture
   * - -6 to -2
     - not served (R7 window)
     - not served (R7 window)
     - not served (R7 window)
     - not served (R7 window)
   * - -1
     - served, first level in CR
     - not served (R7 window)
     - outside R7, first level in CR
     - not served (R7 window)
   * - 0
     - served, second level in CR
     - served, second level in CR
     - outside R7, second level in CR
     - outside R7, second level in CR
   * - 1 or more
     - served, cache or main file
     - served, cache or main file
     - outside R7, cache, else zero
     - outside R7, cache, else zero

"Keeps CR's value" and "outside R7" mean that the capture finds nothing and
the source keeps what CR found, which can be the previous allocation's value
or zero.

For a producer with L cycles from leaving ``opnd_*`` to its result (L of 2 or
more), the scheduler accepts the hinted reader so that S + 8 = T
(producing cluster) or S + 8 = T + 1 (other cluster) with T counted from the
producer's actual departure. A stall in the last L - 1 cycles of the
capture's window then holds the reader but not the producer, which breaks
R7, and the scheduler must replay that reader. A hinted reader in the producing cluster at S - T = -7 has its producer three
groups ahead, while the capture of an own-slice register follows a producer
two groups ahead, so a stall while the reader is in O5 moves the capture past
the second level. The scheduler uses -8 in the producing cluster and replays
a -7 reader after such a stall. A select refused by ``stall``
is not an acceptance. The scheduler plans the reader again from the
producer's actual position, since the stall that refused the select also
held a producer that was in O7 or earlier.

A dependent chain issues every two cycles in one cluster with one-cycle
units: an operation accepted in S leaves on ``opnd_*`` in S+9, its result
arrives in S+10, and a hinted reader in the same cluster is accepted in S+2
(in S+3 in another cluster), whatever stalls follow.

What the resets and a disable do to a capture in flight:

* A core reset empties SEL, O1 to O8 and the capture's tag pipelines, so a
  group in flight is dropped with its capture, as every group is.
* A ring reset alone does not touch the core-domain pipeline or the bypass
  capture.
* A cluster's gate closes only in a cycle after one in which its ``idle``
  flag is set and no select is accepted. A capture runs before its group
  leaves O8, so no capture is in flight when the gate closes.
* ``rc_enable`` and ``pred_enable`` do not affect the bypass capture, which
  never reads the cache.

Stall
-----

``stall`` is the OR of registered requests: each partition's ``stall_req``
flip-flop, the arbiter's deadline flip-flop and the core reset synchronizer.
It rises for exactly these reasons:

* Excess misses. A cluster's CR stage, evaluated in a cycle with ``stall``
  low, finds more misses than its two miss lanes carry. ``stall`` is then high
  in the next cycle, and in that cycle the lanes carry the remaining misses.
* Port contention. A queued main-file read would miss its deadline (see
  Arbitration). Counted by the top's contention counter.
* Write-buffer high-water mark. A partition's write buffer holds 10 or more
  entries after an edge. ``stall`` is high in the next cycle. From an edge
  that leaves 10 entries, the buffer takes five more cycles of two results
  each; in a sixth such cycle it drops a result (see Main-file writes and
  forwarding).
* Core reset. ``stall`` is high while the core reset synchronizer holds the
  core in reset, and low from the first cycle after the core reset ends
  unless another reason holds.

A CR evaluation in a cycle with ``stall`` high is discarded and raises
nothing.

Miss lanes and arbitration
--------------------------

A source that misses the bypasses and the cache needs a main-file read. In its
CR cycle the cluster sends its misses in source order q, the first on lane
2c and the second on lane 2c+1. Misses beyond two are sent from O1 in the
stall cycle that follows, again first on lane 2c and second on lane 2c+1.

Each lane keeps its waiting requests in a queue of six, in order. Only the
oldest request of a lane competes. Each slice has two read ports (port 0
reads copy A, port 1 copy B). In each cycle, for each slice, the arbiter
grants up to two of the competing requests for that slice: lowest slack
first, then lowest lane number. The first grant takes port 0 and the second
port 1. A lane gets at most one grant a cycle.

A request starts with slack 2 in its first arbitration cycle, which is the
cycle after it was sent. Its slack falls by one in each cycle with ``stall``
low in which it is not granted. Its return is merged into its operation four
cycles after the grant, so a request granted with any slack reaches O8 in
time. The deadline flip-flop is set at an edge when a request that is still
waiting would have slack 0 in the next cycle, so every cycle in which a
request with slack 0 waits is a stall cycle. A lane never holds more than
six requests. Its oldest request waits through at most two cycles with
``stall`` low, and while it waits the lane receives at most one CR miss in
each of those cycles and one O1 miss in the stall cycle after each of them
and after the cycle that sent the oldest request.

A request to a disabled slice is granted at once without a port and returns
zero.

Read timing without contention, for a miss in CR cycle S+1: the request
leaves the partition at E1, is granted at E2, the macro captures the address
at E3, the slice output register takes the value at E4, the return crossbar
register at E5, and the value enters the operation's operand stage at E6.
A read waiting w cycles returns at E(6+w). Each cluster receives at most two
returns a cycle, one per lane.

Main-file writes and forwarding
-------------------------------

A result of the cluster's own units enters its write buffer at the edge that
ends its arrival cycle. The buffer has 16 entries and drains one entry a
cycle, oldest first, into both macros of the slice. The entry that drains at
an edge keeps its place until that edge and is not refilled there, so the
results of an edge take only the entries that were free before it, that of
unit 2c first: a buffer that holds 15 entries before an edge takes one result
at that edge and drops the second, and no buffer holds more than 15 entries
after an edge. An entry whose register
has a newer entry in the buffer is drained without a macro write. A read
compares its address with every buffer entry, the one draining at the same
edge included, at the edge where the macro captures its address, and takes
the newest matching entry in place of the macro data. When two results of one
cluster name the same register in one cycle (which breaks rule R2), the
result of unit 2c+1 is the newer, in the write buffer and in both bypass
levels.

Register cache
--------------

Each partition holds ``RC_ENTRIES`` entries (12) of tag, value, valid bit and
a two-bit use count.

* Lookup. In CR every source compares its tag with every valid entry. A
  source hits an entry whose tag it matches, whatever level supplies its
  value. The lowest-numbered hitting source sets the count (hint 2'b11 to 3,
  hint 2'b01 to 0), and hints 2'b00 and 2'b10 leave the count unchanged.
* Insertion. In cycle T+1 the cache may insert two of the twelve results of
  cycle T, taken from the broadcast. These are results that the use
  predictor marks as used by this cluster, the cluster's own two results
  first (unit 2c, then 2c+1), then the others in result order. Inserted
  entries get use count 2. The victim of each insertion is an invalid entry
  (lowest index), else the entry with the lowest use count (lowest index on a
  tie). Both victims are chosen from the use counts before the edge, the
  second among the entries that the first does not take.
* Ageing. An edge with one or two insertions lowers every other valid
  entry's count by one, saturating at 0, except an entry whose count a hit
  sets at that edge.
* Invalidation. Every broadcast result invalidates each entry with the same
  tag that it does not replace.
* ``rc_flush`` invalidates every entry and cancels the insertions of its
  cycle. It also reloads the partition's configuration copies from the
  synchronized fields at the fourth ``clk`` edge after it. A core reset
  invalidates every entry too.
* With the configuration bit ``rc_enable`` low the cache neither hits nor
  inserts. Invalidation by the broadcast goes on, so no stale entry is seen
  when the bit is set again.

Use predictor
-------------

Each partition holds 64 two-bit saturating counters, indexed by
idx(p) = p[5:0] XOR {p[8:6], 3'b000}. A counter of 2 or 3 marks a register as
used. In each CR cycle with ``stall`` low, a valid source with hint 2'b11
increments the counter of its tag and one with hint 2'b01 decrements it. The
lowest-numbered of the sources with hint 2'b01 or 2'b11 wins when two of them
name the same counter. Counters reset to 2. With the configuration bit
``pred_enable`` low every broadcast result counts as used.

Configuration ring
------------------

The ring runs ``cfg_in``, the top segment, partition 0 to partition 5,
``cfg_out``. Each segment is a shift register sr[N-1:0] clocked by
``cfg_clk``. With ``cfg_shift`` high the serial input enters sr[N-1], every
bit moves one place toward sr[0], and sr[0] feeds the next segment. ``cfg_out``
is partition 5's sr[0]. The ring is 22 + 6 x 64 = 406 bits long.
``cfg_shift``, ``cfg_update`` and ``cfg_capture`` are exclusive.

.. list-table::
   :header-rows: 1

   * - Segment
     - Bits
     - Update (write)
     - Capture (read)
   * - top
     - sr[5:0]
     - cluster enables, default 6'b111111
     - enabled status (a partition's clock runs)
   * - top
     - sr[21:6]
     - none
     - contention stall cycles, 16 bits
   * - partition
     - sr[0]
     - ``rc_enable``, default 1
     - cache hits, bits [15:0] in sr[15:0]
   * - partition
     - sr[1]
     - ``pred_enable``, default 1
     - (as above)
   * - partition
     - sr[31:16]
     - none
     - bypass hits, 16 bits
   * - partition
     - sr[47:32]
     - none
     - misses, 16 bits
   * - partition
     - sr[63:48]
     - none
     - cycles with ``stall_req`` set, 16 bits

``cfg_update`` copies the write fields into shadow registers and toggles the
segment's update toggle. Every shadow field and the toggle reach the core
clock through a two-flop synchronizer per bit, and the core domain copies the
synchronized fields into its own copies when it sees the toggle change. Every
change of an update toggle is an update, including its return to 0 at a ring
reset. A partition takes its synchronized shadow fields into its copies at
the fourth rising edge of its ``clk`` after the ``cfg_clk`` edge that changes
the toggle. The top takes the synchronized enables into its copy at the
fourth ``clk`` edge, and its gate decision uses them from the fifth. Each
count grows by one when the two edges nearly coincide. The enables act only
through that copy. Updates must be at least two ``cfg_clk`` cycles apart.

``cfg_capture`` toggles a capture request and sets a pending flag on the ring
side. The core domain sees the request through a synchronizer, takes a
snapshot of its counters and status, and toggles an acknowledge, which the
ring sees through a synchronizer. While the capture is pending, the ring then
loads the snapshot into the shift register. A shift ends a pending capture.
``cfg_shift``, ``cfg_update`` and ``cfg_capture`` stay low for four
``cfg_clk`` cycles after ``cfg_capture``. A disabled partition takes no
snapshot, so its segment keeps the bits that were shifted into it, and
software captures only after reading back every partition it wants to read
as enabled.

The top and the partitions use the same handshake. The acknowledge toggles
only on a take with the core out of reset. During a core reset the core side
follows the request toggle without answering it, so a capture pending at a
core reset is dropped and must be issued again. Only a ring reset clears the
core side, through a two-flop synchronizer of the core clock, and a core reset
leaves the acknowledge as it is. The first ring operation after a ring reset
ends must wait four ``cfg_clk`` cycles, for the ring's own update.

Counters are 16 bits, count core cycles or sources, wrap, and are cleared by a
core reset. A source counts as a cache hit, a bypass hit or a miss once, in
the CR cycle with ``stall`` low that decides it. A valid hinted source
counts as a bypass hit there, whatever CR and its capture find, since it
raises no miss.

Cluster enable
--------------

The top decides in each cycle whether a partition's root clock gate is open
in the next cycle. It closes the gate for the next cycle when, in the current
cycle, the top's copy of the partition's enable is low, its registered
``idle`` flag is set, no ``sel_valid`` of the cluster is accepted, no
``res_valid`` of the cluster is high, and no read to or from slice c is queued
or in the read path. The decision is registered because the root gate is clocked the
partition's own tree latency ahead of the top's registers, too early for the
select and result inputs of the same cycle (Pompeii-RF design review, DR-18).
A slice counts as disabled for reads in every cycle in which its gate is
closed, and a request to it is granted once it is its lane's oldest. A read of
a register number from 384 to 511 is answered with zero in the same way. The
top opens the gate again from the cycle after the one in which that copy is
high, or in which a select or result of the cluster arrives. In the first
clocked cycle after it opens, the top drives ``rc_flush`` for one cycle, which
invalidates the cache and reloads the partition's configuration copies from
the synchronized fields at the fourth ``clk`` edge after it, so updates
written while the partition was stopped take effect. The enabled status reads
1 from the cycle in which the gate opens.

Because the ``idle`` flag shows the state after the last edge and the
accepted selects of the cycle before are part of the condition, an operation
selected while the gate is open is never held in a stopped partition. An
operation selected in a cycle in which the gate is closed, which rule R6
forbids, is lost: the gate opens for the cycle after it, but the operation is
not captured. After the disable is written, the gate can close only once the
partition has been idle for a cycle with no select, so a scheduler that
selects the cluster again before its last operation has left the operand
stages and its write buffer has drained keeps it running. A result
of the cluster that arrives in a cycle in which the gate is closed is
broadcast to the other clusters but is not written into the stopped slice.

Resets
------

Core reset (``rst_n`` low) alone:

* clears every valid bit, pointer, queue, counter and the write buffer, so
  operations not yet delivered and results not yet drained are lost;
* holds ``stall`` high and drives ``opnd_valid`` low;
* forces every clock gate open, the partitions' root gates included;
* returns the core copies of the enables to 1 and of the partition fields to
  their defaults, and restarts the field synchronizers from their reset
  values, so that both levels take the synchronized fields into their copies
  once, at the fourth ``clk`` edge after it ends;
* leaves the macros' contents, the ring's shift registers and shadow
  registers as they are.

Results that arrive while the core is in reset are not accepted. The first
cycle after the reset ends accepts ``sel_*`` and ``res_*``.

Ring reset (``cfg_rst_n`` low) alone:

* clears the shift registers, returns the shadow registers and toggles to
  their defaults, and holds ``cfg_out`` low;
* ignores ``cfg_shift``, ``cfg_update`` and ``cfg_capture``;
* issues one update on the first ``cfg_clk`` cycle after it ends, so the core
  copies take the defaults (every cluster enabled, both partition bits 1);
* leaves core traffic running.

Partition ports
---------------

Each partition ``rf_cluster`` (instances ``u_cluster0`` to ``u_cluster5``) has
these ports. Timing is given at the partition pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - north
     - core clock from the top's root gate for this partition
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronized core reset, active low, sampled synchronously
   * - ``cluster_id``
     - in
     - 3
     - north
     - constant cluster number c
   * - ``stall``
     - in
     - 1
     - north
     - hold SEL, CR and O1 to O7; O8 takes an empty group
   * - ``sel_valid``, ``sel_src_valid``, ``sel_src_tag``, ``sel_src_hint``
     - in
     - 2, 4, 36, 8
     - north
     - the cluster's slice of the top's ``sel_*``
   * - ``res_valid``, ``res_tag``, ``res_data``
     - in
     - 2, 18, 128
     - south
     - results of units 2c and 2c+1, in their arrival cycle
   * - ``bcast_in_valid``, ``bcast_in_tag``, ``bcast_in_data``
     - in
     - 12, 108, 768
     - north
     - the registered broadcast of the previous cycle's twelve results
   * - ``bcast_out_valid``, ``bcast_out_tag``, ``bcast_out_data``
     - out
     - 12, 108, 768
     - south
     - ``bcast_in_*`` passed through, for the partition below
   * - ``feed_north_in``
     - in
     - 461
     - south
     - top wires passed straight through, out equal to in within the cycle
   * - ``feed_north_out``
     - out
     - 461
     - north
     - top wires passed straight through, out equal to in within the cycle
   * - ``feed_south_in``
     - in
     - 258
     - north
     - top wires passed straight through, out equal to in within the cycle
   * - ``feed_south_out``
     - out
     - 258
     - south
     - top wires passed straight through, out equal to in within the cycle
   * - ``opnd_valid``, ``opnd_data``
     - out
     - 2, 256
     - south
     - O8 of the cluster's two slots
   * - ``miss_valid``, ``miss_tag``, ``miss_group``, ``miss_src``
     - out
     - 2, 18, 8, 4
     - north
     - one request per lane: register, operation group, source q
   * - ``grant_valid``, ``grant_addr``
     - in
     - 2, 12
     - north
     - read of this slice on port 0 and port 1
   * - ``slice_data``
     - out
     - 128
     - north
     - slice output register of port 0 and port 1
   * - ``ret_valid``, ``ret_group``, ``ret_src``, ``ret_data``
     - in
     - 2, 8, 4, 128
     - north
     - returns on the cluster's two lanes
   * - ``stall_req``
     - out
     - 1
     - north
     - registered stall request (excess misses, write-buffer high water)
   * - ``idle``
     - out
     - 1
     - north
     - registered: SEL, O1 to O8, lanes, ``stall_req`` and write buffer
       empty after the last edge
   * - ``rc_flush``
     - in
     - 1
     - north
     - invalidate the cache, cancel the cycle's insertions and reload the
       configuration copies from the synchronized fields
   * - ``cfg_clk``, ``cfg_rst_n``, ``cfg_shift``, ``cfg_update``,
       ``cfg_capture``, ``cfg_in``
     - in
     - 1 each
     - north
     - ring, with ``cfg_rst_n`` already synchronized to ``cfg_clk``
   * - ``cfg_out``
     - out
     - 1
     - north
     - ring output, sr[0]
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - north
     - scan chain 0 (core) and 1 (ring)

Partition timing:

* ``miss_*`` leave registers loaded at E1 (or at the end of the stall cycle
  for later misses). ``miss_group`` names the operation group, a four-bit
  number that the partition gives each group entering O1, and ``miss_src``
  the source q.
* ``grant_*`` come from the top's grant register (E2) and reach the macros'
  read address pins and the forwarding compare within the same cycle.
* ``slice_data`` leaves the slice output register (E4).
* ``ret_*`` come from the top's crossbar register (E5). The partition writes
  ``ret_data`` into the operand stage that holds the group after the edge.
* ``res_*`` arrive in the cycle of the top's pins, and the first-level bypass
  takes them into O1 in the same cycle.
* ``stall`` holds the partition pipeline in the same cycle.

Main-file macro
---------------

Each slice holds two ``fakeregfile_64x64`` macros (64 words of 64 bits, one
read and one write port), copy A for read port 0 and copy B for read port 1,
written together. Both ports are clocked by the partition's ``clk``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
   * - ``rclk``, ``ren_in``, ``raddr_in[5:0]``
     - read: at a rising edge with ``ren_in`` high the word at ``raddr_in``
       appears on ``rdata_out`` after the clock-to-output delay
   * - ``rdata_out[63:0]``
     - read data, held until the next read
   * - ``wclk``, ``wen_in``, ``waddr_in[5:0]``, ``wdata_in[63:0]``,
       ``wmask_in[63:0]``
     - write: at a rising edge with ``wen_in`` high, each bit with its mask
       bit high is written
   * - ``VDD``, ``VSS``
     - supply

A read and a write of one address at the same edge return the old word. The
design never relies on it, because forwarding covers that case.
