Pompeii-RF specification
========================

Pompeii-RF delivers the source operands for the twelve issue slots of a
six-cluster out-of-order core. Each cluster has two issue slots, two execution
units and one partition ``rf_cluster``. The partition contains a 12-entry
register cache with four read ports, a use predictor that decides which
results the cache takes, the first-level bypass, a write buffer, and a slice
of 64 registers of the 384-entry main file. The slice is stored twice, in two
``fakeregfile_64x64`` macros, to give two read ports. The top level
``pompeii_rf`` contains miss arbitration, the return crossbar and the
registered result broadcast, which forms the second bypass level.

Every operation passes through the main-file read stages whether its sources
hit or not, as in the organisation described in "Evaluation of a Register
Cache System in a Multithreaded Processor" (IPSJ SIG Technical Report),
sections 4.1 and 4.2. A cache miss therefore costs a main-file read port and
not a pipeline bubble. Issue stalls when a cluster misses more than twice in a
cycle and, as the one departure from the requirements that we accept, when
reads crowd one slice.

The block is built as six copies of one hardened partition under the top, in
ASAP7 at 800 MHz. What is seen at the ports and registers of both levels is
specified in Pompeii-RF interface, and we use its numbering throughout.

=====================  ========================================================
Item                   Name
=====================  ========================================================
Top level              ``pompeii_rf``
Partition              ``rf_cluster``, instances ``u_cluster0`` to ``u_cluster5``
Core clock and reset   ``clk`` (1.25 ns), ``rst_n``
Ring clock and reset   ``cfg_clk`` (10 ns, asynchronous to ``clk``), ``cfg_rst_n``
Modes                  ``func`` and ``shift``
Cache size             ``RC_ENTRIES``, 12 (the architects accept 12 to 24)
Main-file macro        ``fakeregfile_64x64``, 64 words of 64 bits, 1R1W
=====================  ========================================================

Pipeline
--------

Cycle S is the cycle in which the scheduler drives ``sel_*``, and E(n) is the
edge at the end of cycle S+n. Without stalls an operation reaches its operand
register nine edges after select.

=====  =====  =========  ======================================================
Edge   Stage  Level      Work
=====  =====  =========  ======================================================
E0     SEL    partition  select register takes tags, hints and valids at the
                         pins
E1     CR     partition  tag compare, both bypass levels and cache read into
                         O1, at most two misses sent
E2     ARB    top        grant register, two reads per slice and one grant per
                         lane
E3     MFR    partition  macro takes the read address, write-buffer compare is
                         registered
E4     MFO    partition  slice output register takes the forwarded value or
                         the macro data
E5     XBR    top        return crossbar register of the lane
E6     merge  partition  returned value written into the group's operand stage
E8     O8     partition  operand register, driven on ``opnd_*`` in cycle S+9;
                         bypass capture of hinted sources (cycle S+8 without
                         stalls) into the stage that holds the group
=====  =====  =========  ======================================================

The hit path from SEL to O1 is the one-cycle path that the requirements fix.
There are 24 copies of it, one per source.

Operands leave at a fixed latency, because an operand that came late on a
slot's port would collide with the next operation's. O1 to O8 carry each
group's values for seven cycles, and a main-file value can join its group at
any edge up to E8. Without contention it joins at E6, which leaves two cycles
for port contention.

The source of an operand is chosen once, in CR, with this priority:
first-level bypass, second-level bypass, register cache, main file. A later
merge only fills the sources that CR sent as misses.

Each cluster has two miss lanes, and each lane owns one return path of the
crossbar. A lane keeps its waiting requests in order and only its oldest
request competes, so a cluster receives at most two values a cycle. The read
path in the top and in the slices does not hold. Every request carries its
lane, its group number and its source, so the return finds the operand stage
that holds the group when it arrives.

Stall protocol
--------------

``stall`` is the OR, in the top, of registered requests: the ``stall_req``
flip-flop of each partition, the arbiter's deadline flip-flop and the core
reset synchronizer. Only the OR stands between those flip-flops, the pin and
the hold inputs of the partitions.

In a cycle with ``stall`` high the block ignores ``sel_*`` and the scheduler
presents the same operations again. SEL, CR and O1 to O7 of all partitions
hold in lockstep, and O8 loads an empty group, so ``opnd_valid`` is high once
for each accepted operation. The miss lanes, the read path and the result side
(result capture, broadcast, cache insertion and invalidation, write buffer and
main-file writes) do not hold.

===================  ============================  ============================
Reason               Raised by                     Stall cycle
===================  ============================  ============================
excess misses        partition ``stall_req``       the cycle after CR
port contention      arbiter deadline flip-flop    each cycle in which a read
                                                   waits with slack 0
write-buffer level   partition ``stall_req``       the cycle after an edge
                                                   that leaves 10 entries or
                                                   more
core reset           reset synchronizer            while the core is in reset
===================  ============================  ============================

The exact conditions are in Pompeii-RF interface, section Stall.

When CR finds three or four misses, the group moves to O1 with a requested bit
per source and two misses go out on the lanes. The registered ``stall_req``
guarantees a stall in the next cycle, in which the lanes carry the remaining
misses from O1. A CR evaluation made in a stall cycle is discarded and raises
nothing. Without that rule the held group would find its excess misses again
and stop issue for good.

Port contention is the one departure from the requirement that issue stalls
only for excess misses. Twelve single-read macros cannot serve all patterns.
For example, three clusters that each miss twice into one slice get a third of
their reads served in a cycle. We measure its rate apart (the top's contention
counter and the random run). Throughput is measured on full load as the
requirements define it, where the misses are spread so that each macro reads
and writes in each cycle.

The write-buffer stall is reached only by results that break the burst limit.

Visibility rule
---------------

A result that arrives in cycle T is visible to the producing cluster from
cycle T through the first-level bypass, and to all clusters from cycle T+1
through the second-level bypass and then the cache or the main file.

Other clusters must wait one cycle because of the cache. When a register is
reallocated, another cluster's cache may still hold its previous value, and
the broadcast invalidates that entry only at E(T+1). A reader in another
cluster with its CR in cycle T would miss both bypass levels and hit the stale
entry. Rule R3 keeps the scheduler from putting such a reader in CR before
T+1. In T+1 the second-level bypass has the new value, and from T+2 the stale
entry is gone.

The main file cannot race the result either. The result enters its write
buffer at E(T), and the earliest read of it from the main file follows a miss
in CR at T+2 and captures its address at E(T+4). The testbench asserts the
rule, and the outcome when it is broken is in Pompeii-RF interface, section
Rules for the scheduler and the execution units.

Write buffer and forwarding
---------------------------

The results of a cluster's two units enter its write buffer at the edge that
ends their arrival cycle, two at most. The buffer has 16 entries and drains
one entry a cycle, oldest first, into both macros. An entry whose register has
a newer entry in the buffer drains without a macro write, which saves macro
power.

A read compares its address with all 16 entries and with the entry draining at
the same edge, at the edge where the macro captures the address (MFR). The
match is registered, and the newest matching value replaces the macro data in
the slice output register at MFO. Because the draining entry is part of the
compare, the design does not rely on the macro's behaviour for a read and a
write of one address at one edge.

Burst limit and high-water mark
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The results of one slice average one a cycle, which matches the drain. We
bound bursts with rule R4, which allows at most n + B results in any n
consecutive cycles, with B = 8. The high-water mark and the limit are
derived together.

* Start from an edge after which the buffer is empty. In the next n cycles it
  receives at most n + B results. It drains nothing in the first of those
  cycles and, while it is not empty, one entry in each of the other n − 1.
* The occupancy after any edge is therefore at most (n + B) − (n − 1) = B + 1
  = 9 entries. A buffer that empties in between starts the argument again.
* The high-water mark is 10 entries, the first level that legal traffic cannot
  reach. Legal traffic does not raise the write-buffer stall.
* Traffic that breaks the limit grows the buffer by at most one entry a cycle
  (two in, one out), so the first edge above the bound shows 10 entries and 6
  are free.
* The entry that drains at an edge is not refilled at that edge, because a
  read that compares its address at that edge may still select it. The
  results of an edge therefore take only the entries free before it, and no
  edge leaves more than 15 entries: of the 6 free entries, 5 can fill.
* After ``stall`` rises, no operation leaves O8, but the operations already
  delivered still produce results. The buffer holds five cycles of them at
  the peak of two results a cycle, and any number at one a cycle or less
  because the drain keeps pace. In a sixth cycle at the peak it takes the
  result of unit 2c and drops that of unit 2c+1 (the ``wb_burst`` run drives
  three such cycles).
* B = 8 is the largest limit that keeps B + 1 below the mark. The 9 legal
  entries, the mark at 10 and the 6 above it make up the 16.

A result that finds the buffer full is dropped, as rule R4 states. The ring
has no field that counts such drops.

Arbitration, slack and deadline
-------------------------------

Each slice has two read ports, port 0 on copy A and port 1 on copy B. In each
cycle the arbiter takes the oldest request of each lane and grants up to two
per slice, lowest slack first and then lowest lane number. A lane gets at most
one grant a cycle. A request to a disabled slice is granted at once without a
port and returns zero.

A grant at edge G is followed by the address at the macro at G+1 (MFR), the
slice output register at G+2, the crossbar register at G+3 and the merge at
G+4. The slack of 2 and this grant-to-merge time of four cycles meet O8:

* A miss in CR at S+1 is sent at E1 and arbitrates first in cycle S+2. A grant
  at E2 merges at E6.
* The group enters O8 at E8, so the merge can come at E8 at the latest and the
  grant at E4. The request can wait two cycles, which is its starting slack.
* In a cycle with ``stall`` low in which the request is not granted, the
  earliest merge moves one edge later and the group's O8 edge does not, so the
  slack falls by one.
* In a stall cycle the group holds, so its O8 edge moves with the earliest
  merge and the slack stays. A request with slack of zero or more is in time.
* A miss sent from O1 in a stall cycle arbitrates first one cycle later, but
  its group was held one cycle by that stall, so it also starts with slack 2.

The deadline flip-flop is registered, so it decides one cycle ahead. It is set
at an edge when a request that is still waiting would have slack 0 in the next
cycle, so each cycle in which a slack-0 request waits is a stall cycle. That
stall keeps the waiting read in time:

* In the stall cycle the group holds, so the request keeps slack 0 and
  competes ahead of the requests with more slack.
* Granted in that cycle, it merges four edges later, one edge before its group
  enters O8, because the stall has moved the O8 edge by one.
* Not granted, it waits into a further stall cycle with the same slack.
* No CR evaluation adds requests during stall cycles, and only the remaining
  misses of an excess-miss group can join. Each stall cycle grants up to two
  waiting reads of each contended slice, so the deadline stall ends.

A lane's queue needs six entries. With every cluster missing four times into
slice 0 in cycles 1, 3 and 5, lane 11 loses every slack tie to the lower
lanes, and its queue reaches six by E6. Six is also enough. The oldest
request of a lane waits through at most two cycles with ``stall`` low, because
its slack would reach 0. While it waits, the lane receives at most one CR miss
in each of those two cycles, and one O1 miss in the stall cycle after each of
them and after the cycle that sent the oldest request, which is five requests
behind the oldest. The pipeline model confirms that four and five overflow and
six does not.

The pipeline model checks these rules cycle by cycle.

Register cache
--------------

Each partition holds ``RC_ENTRIES`` entries (12) of tag, value, valid bit and
a two-bit use count. In CR the four sources compare their tags with all
valid entries and with the 14 bypass values (the cluster's two results and the
twelve broadcast results), which is 4 x (12 + 14) compares per partition.

* Insertion. In cycle T+1 the cache can take two of the twelve results of
  cycle T from the broadcast register, those that the use predictor marks as
  used by this cluster, the cluster's two results first. Insertion from the
  registered broadcast keeps it off the one-cycle path.
* Replacement. An invalid entry is taken first, then the entry with the lowest
  use count. Hits set the use count from the hint, and each insertion ages
  the other entries.
* Invalidation. Every broadcast result invalidates each entry with the same
  tag that it does not replace. With rule R3 kept, a reallocated register does
  not hit its old value.
* ``rc_flush`` and a core reset invalidate all entries. With the configuration
  bit ``rc_enable`` low the cache neither hits nor inserts.

The exact rules are in Pompeii-RF interface, section Register cache. The
cache size is the parameter that moves the area most. The first synthesis
gave 40,345 cells at 16 entries and 37,529 at 12, against a plan of 26,000,
so we take ``RC_ENTRIES`` = 12, the accepted size nearest the plan, and correct
the planned partition size instead of cutting function. The run record of the
trial netlist gives the counts, and the random run gives the hit rate and stall
rate at this size.

Use predictor and hint code
---------------------------

The scheduler sends a two-bit use hint with each source. It tells the cluster
that the value will be read again by this cluster, that this is its last read
here, or nothing. The code is in Pompeii-RF interface, section Use hints.
Hints steer the cache's replacement and train the predictor, and they do not
change an operand value.

Each partition holds 64 two-bit saturating counters. The index folds the
slice number into the register address (the XOR of p[5:0] with p[8:6] shifted
up by three), so registers of different slices at one address mostly use
different counters. A counter of 2 or more marks the register as used, and
the counters reset to 2, so the cache takes all results after a reset until
hints say otherwise. In each CR cycle with ``stall`` low a "read again" hint
increments the counter and a "last read" hint decrements it. With
``pred_enable`` low all results count as used. The exact rules are in
Pompeii-RF interface, section Use predictor.

Configuration ring
------------------

The ring runs from ``cfg_in`` through the top segment and the segments of
partitions 0 to 5 back to ``cfg_out``, all on ``cfg_clk``. The ring clock is
not gated, so a disabled partition's segment still shifts.

=========  =====  ================================  ===============================
Segment    Bits   Written on update                 Loaded on capture
=========  =====  ================================  ===============================
top        22     six cluster enables               enabled status, contention
                                                    counter
partition  64     ``rc_enable``, ``pred_enable``    hit, bypass, miss and
                                                    ``stall_req`` counters
ring       406    22 + 6 x 64
=========  =====  ================================  ===============================

The bit map is in Pompeii-RF interface, section Configuration ring.

* Update. ``cfg_update`` copies the write fields into shadow registers and
  flips the segment's update toggle. At both levels every shadow field and
  the toggle cross into the core clock through a two-flop synchronizer per
  bit. The core takes the synchronized fields into its copies one cycle after
  it sees the toggle change, because a field written at the same ring edge
  may leave its synchronizer a cycle after the toggle. Every change of the
  toggle is an update, its return to 0 at a ring reset included. Updates are
  at least two ``cfg_clk`` cycles apart, so each update is copied before the
  next one changes the fields.
* Capture. ``cfg_capture`` flips a capture request and marks the capture
  pending on the ring side. The core sees the request through a synchronizer,
  takes a snapshot of its counters and status and flips an acknowledge, which
  the ring sees through a synchronizer before it loads the snapshot. The core
  side takes well under one ``cfg_clk`` cycle, the acknowledge takes two and
  the load one. ``cfg_shift``, ``cfg_update`` and ``cfg_capture`` stay low for
  four ``cfg_clk`` cycles after ``cfg_capture``, because the load can come in
  any of them and overwrites the write fields that an update copies. The top
  and the partitions use the same handshake, so a capture pending at a core
  reset is dropped at both levels (DR-19).
* Core logic reads only the core copies, and no core flip-flop samples a
  shadow register.
* Reload. At the fourth ``clk`` edge after a core reset ends, both levels
  take the synchronized fields into their copies once. A partition does the
  same at the fourth edge after ``rc_flush``, because its synchronizers hold
  old fields while its clock is stopped.

Cluster enable and disable
--------------------------

The six cluster enables live in the top segment. Each partition's root clock
gate sits in the top beside the partition's clock pin. A register drives its
enable: the top closes the gate for the next cycle only when all of these hold
in the current one:

* the top's copy of the enable is low,
* the partition's registered ``idle`` flag is set (SEL, O1 to O8, the lanes,
  ``stall_req`` and the write buffer empty),
* no ``sel_valid`` or ``res_valid`` of the cluster is high in the cycle,
* no read to or from the slice is queued or in the read path.

The gate is clocked the partition's tree latency ahead of the top's registers,
so an enable computed in the same cycle from the select and result inputs,
which arrive 550 and 500 ps after the top's registers, cannot reach it in time
(DR-18). The gate opens from the cycle after that copy is high again. In the
first clocked cycle after it opens the top drives ``rc_flush`` for one cycle,
and the enabled status reads 1 from the cycle in which the gate opens. A slice
counts as disabled in every cycle in which its gate is closed, and a read of a
disabled slice returns zero.

The second review of the plan added two rules (Design review, section Second
review).

* Disable (rule R6). The interlock sees only the partition and the current
  cycle. A result still in an execution unit, or an operation selected while
  the disable is applied, could find the partition stopped and be held there
  until re-enable. The scheduler therefore stops selecting the cluster and
  receives its last result and the operands of its last operation before it
  writes the enable bit to 0.
  It selects the cluster again only after the ring reads it back as enabled,
  and it reads no register of the slice while the cluster is disabled.
* Re-enable. A stopped partition does not see update toggles, and two updates
  during a disable look like none. On each re-enable ``rc_flush`` invalidates
  the cache and reloads the partition's copies from the synchronized fields
  at the fourth ``clk`` edge after it.

Resets
------

Each reset is synchronized in its own domain by plain flip-flops, asserted
asynchronously and released after two edges, because the ASAP7 scan
flip-flops have no asynchronous reset. The rest of the logic resets
synchronously. The synchronized core reset is ORed into all clock-gate
enables, the partition root gates included, so a reset reaches a stopped
partition. No port accepts a transfer while the logic behind it is in reset.

Core reset alone:

* clears valids, pointers, queues, counters and the write buffer, so
  operations not yet delivered and results not yet drained are lost,
* holds ``stall`` high and ``opnd_valid`` low, and accepts no result,
* opens all clock gates and returns the core copies of the enables to 1 and
  the partition fields to their defaults,
* leaves the macros and the whole ring as they are,
* takes the synchronized ring fields into the core copies of both levels at
  the fourth ``clk`` edge after it ends, and accepts ``sel_*`` and ``res_*``
  from the first cycle after it ends.

The macros keep their contents but may miss results that were still in a
write buffer, which is why rule R5 bars reads of such registers.

Ring reset alone:

* clears the shift registers to 0, returns the shadow registers to their
  defaults (every cluster enabled, both partition bits 1) and the toggles to
  0, and holds ``cfg_out`` low,
* ignores ``cfg_shift``, ``cfg_update`` and ``cfg_capture``,
* issues one update on the first ``cfg_clk`` cycle after it ends, so the core
  copies take the defaults through the ordinary update path,
* leaves core traffic running.

An enable that the ring reset raises passes the same interlock as any other,
so a stopped cluster restarts with ``rc_flush``. The full list is in
Pompeii-RF interface, section Resets. The ``core_reset`` and ``ring_reset``
runs apply each reset alone in mid-traffic and access the block in the first
cycle after it ends.

Clock gating and power targets
------------------------------

=========  ====================================  ==============================
Gate       Where                                 Enable
=========  ====================================  ==============================
root       top, beside each partition's clock    enable and interlock, forced
           pin                                   open by core reset
stage      each pipeline stage and slot          group valid
entry      each cache and write-buffer entry     insertion or enqueue
counter    each counter group                    count event
=========  ====================================  ==============================

At least 90% of flip-flops must sit behind clock gates. The root gates do
nothing for the idle case, where all clusters are enabled, so the stage,
entry and counter gates carry the idle figure. The project's clock-gate
script counts the coverage on the netlist. Every gate takes ``scan_en`` on its
test enable.

The stage gates of SEL and O1 sit in the clock path of the one-cycle path.
We place them together and let their launch and capture branches share the
tree down to the gates, so the two branches differ only after the gates. The
macros' clock pins are taken off the tree during clock tree synthesis and
hung on the register tree afterwards, to avoid a separate macro tree whose
arrival differs from the registers'.

At the top the partitions' registers lie their own tree's latency behind the
partition clock pin (258 ps at SS in the partition's globally routed views).
Each root gate (ICGx4) sits just north of its partition's clock pin, which lies
in the middle of the partition's north edge, so the gated clock runs a few
micrometres. The six gates share one trunk: after the top's tree is built,
a hub buffer in the band, above the middle of the six clock pins, drives
them, and each gate gets a branch of its own from the hub through the
channels, with clock buffers every 60 um (about 260 um to each south pin and
at most 130 um to each north one). The shorter branches get delay buffers
at the hub until every clock pin lies near the latest, and delay buffers
between the clock port and the hub then bring the partitions' registers to
the mean arrival of the top's registers (where the partitions are later than
that mean already, the top's tree moves behind delay buffers at its root
instead). Everything ahead of the hub is common to any two partitions, so
timing removes the 5% derate from it by path pessimism removal, and a path
from one partition to another (``stall``) sees the derate on the two
branches alone.

The partition's views record the latency, so the trunk's delay follows each new set
of views. In T9, with the gates where the placer put them (in the band, about
280 um up), the south row's gated clock crossed 135 um of channels and reached
``u_cluster2/clk`` with 298 ps of slew at FF.

Macro read enables rise only for granted reads, and write enables only for
drains that write.

=============  ===============================================  ===============
Case           Traffic                                          Limit
=============  ===============================================  ===============
full load      every slot issuing, two misses per cluster,      reference
               every write buffer draining
idle           no issue, ring shifting, all clusters enabled    15%
two clusters   clusters 0 and 1 at full load, the rest          45%
               disabled
=============  ===============================================  ===============

The limits apply to standard-cell power as a share of full load, from the
testbench's own activity. Figures that rest on the abstract macros are
estimates. In the idle and two-cluster runs a result port whose valid is low
holds its tag and data, as an idle execution unit's output register does; the
other runs drive random words there, so that the checks see invalid data
ignored. With random words on the invalid result ports the idle case measured
0.203 of full load on T10 with R9, half of its 25.8 mW in the top's buffers
on the result wires; the integration notes ask for held result data.

Scan
----

Scan is full scan with muxed flip-flops, inserted after synthesis. Each level
has one chain per clock domain, which gives 14 chains numbered as in
Pompeii-RF interface, section Top-level ports.

* No chain crosses a clock domain.
* No chain ends on a synchronizer's first stage, because that stage can go
  metastable and would then drive the chain's output.
* The reset synchronizers are plain flip-flops with an asynchronous reset and
  are not on a chain.
* In ``shift`` mode both clocks run at 10 ns, and each port, ``scan_en``
  included, has 40% of the shift period.

The core chain of a partition is about 5,000 flip-flops long and its ring
chain about 70 (estimates).

Clocking
--------

==========  ========  ============  ============  =============================
Mode        ``clk``   ``cfg_clk``   ``scan_en``   Use
==========  ========  ============  ============  =============================
``func``    1.25 ns   10 ns         held at 0     operation, clocks asynchronous
``shift``   10 ns     10 ns         4 ns budget   scan shift
==========  ========  ============  ============  =============================

Setup is checked at SS, 0.63 V and 100 C with 5% OCV, and hold at SS and FF.
The setup uncertainty is 40 ps and the hold uncertainty 10 ps. The macro has a
typical view only, so its delays are derated by 10% and each figure that
rests on it is an estimate.

In ``func`` the sign-off holds ``scan_en`` at 0. In ``shift`` it leaves
``scan_en`` free with the mode's input budget of 4.0 ns, at both levels and
in the hand-off SDC, as an input of the core clock. Its paths to the scan
enables and clock-gate test enables that ``clk`` clocks are therefore checked
for setup and hold at 10 ns, at SS and FF. Its paths to the ring chains and
the ring's clock gates, which ``cfg_clk`` clocks, fall under the bound
between the clocks (one core period, with no hold check), which a 4.0 ns
input budget cannot meet: the limits give no bound for a port that enables
registers of both clocks, and that miss is listed as open. The top's implementation flow leaves ``scan_en`` free in
``func`` as well, so that those paths also get hold repair, and times their
setup with eight core periods (10 ns). The partitions' scan flops ask about
670 ps of setup on ``scan_en``, which one core period cannot give. The
relaxation is safe because ``scan_en`` is static in operation, and ``shift``
mode times its paths into the core clock at their real period.

The two domains meet only at two-flop synchronizers and at the counter
snapshots. Every ring field, the update and capture toggles and the capture
acknowledge cross on synchronizers, and at both levels the ring reset reaches
the core side of the capture handshake through a synchronizer of its own
(DR-19). A snapshot is loaded into the ring only after its acknowledge has
passed its synchronizer. Those paths are held to one core period (1.25 ns)
by a maximum-delay constraint, which in the partition also covers the ring
reset port into that synchronizer's first stage. The partition's ``clk`` pin
receives the core clock from its root gate in the top, and its ``cfg_clk`` is
not gated.

Main sizes
----------

The first synthesis and floorplan of the partition (runs R1 to R3 in the run
table) replace the estimates below, which are kept for comparison.

* The partition synthesizes to 37,490 cells with 12 cache entries (5,715
  flip-flops behind 99 clock gates), 5,087 um2 of cells and 468 um2 of macros.
  The planned 26,000 cells undercounted the operand pipeline, the write
  buffer and the broadcast compare.
* Scan flops are swapped in at the floorplan, which brings the cells to
  5,503 um2. At 50% starting utilization the core needs (5,503 + 468) / 0.5 =
  11,942 um2, a square of 109.35 um. We keep the 112.32 um die of run R4
  instead (a 110.16 um core, 49.2% at the floorplan). It is a whole number
  of the 1.728 um lattice on which the top's slots are laid, and the top
  floorplan of run T2 was derived from it, so the top needs no new
  derivation.

With the late bypass capture (run R12) the partition synthesizes to 46,642
cells, 6,099 um2 of cells and 468 um2 of macros. Without the capture it had
37,490 cells and 5,087 um2, so the capture adds about 9,150 cells against the
5,000 planned, because its four 14:1 selects, the tag pipelines and the held
value select took more than the estimate. ``RC_ENTRIES`` stays at 12, the
lower end of its range and the value nearest the planned cell count. Scan
flops add about 450 um2, so at 50% starting utilization the core needs about
(6,550 + 468) / 0.5 = 14,036 um2. The die is 120.15 um square (a 117.99 um
core, 445 rows, 14,436 um2 against the goal of 14,500 um2), and the floorplan
of R12 reports 7,023 um2 of cells and macros at 50% utilization. The die is no
longer a multiple of the 1.728 um lattice of the first top floorplan, so the
top derives its slots again from it.

The estimates made before synthesis follow.

Cells per partition with ``RC_ENTRIES`` = 16:

============================================  =========
Unit                                          Cells
============================================  =========
select and CR control, miss lanes             2,500
register cache                                7,000
CR read mux                                   4,500
operand pipeline O1 to O8, return merge       5,000
write buffer with forwarding                  3,500
main-file slice wrappers and enables          800
use predictor                                 1,200
ring segment and event counters               1,500
broadcast feedthrough, port and hold buffers  1,000
total                                         27,000
============================================  =========

Without the last line the total matches the requirements' figure of about
26,000. The top's logic adds up to about 14,000 cells (broadcast register
1,500, arbitration 3,000, crossbar 5,500, stall, ring, interlock and reset
logic 1,200, port buffers 2,800), within the requirements' 15,000. Placement
adds about 3,000 repeaters on the die-crossing nets, which brings the block to
about 179,000 cells against the requirements' estimate of 171,000.

Partition area:

* Stored state gives about 5,100 flip-flops: 2,200 in O1 to O8 (four 64-bit
  operands in each of eight stages), 1,200 in the cache, 1,150 in the write
  buffer, 130 each in the slice output register and the predictor, and the
  rest in SEL, the lanes and the ring.
* Cell area is about 5,100 x 0.36 um2 for scan flip-flops (SDFHx1) plus
  21,900 x 0.10 um2 for logic, an assumed mean between a NAND2 (0.058 um2)
  and an AO22 (0.131 um2). That gives 4,050 um2.
* The two macros take 2 x 8.36 x 28.0 = 468 um2.
* At 50% starting utilization the partition needs (4,050 + 468) / 0.5 = 9,040
  um2, a square of 95 x 95 um.

Die size:

* Width: three columns and two 10 um channels take 305 um, and 5 um of rows
  at each side give 315 um.
* Height: a 5 um south strip, two rows of 95 um, a 10 um channel, a 50 um top
  band and the 30 um arm above it give 285 um.
* The notch of 95 x 30 um takes the northeast corner, so the die covers
  315 x 285 − 95 x 30 = 86,925 um2 (0.087 mm2).
* The top's cells (about 2,800 flip-flops and 14,200 other cells, 2,400 um2)
  fill only about 7% of the 32,800 um2 outside the partitions. The top band is
  sized by routing, not by cells.

Floorplan
---------

The outline is an L. The integer scheduler fills the notch at the northeast,
which is a hard placement blockage with routing obstructions on every layer.
The six partitions stand in three columns and two rows with 9.45 um channels
(the requirements allow 12). Cluster c (0 to 2) is in column c of the south
row and cluster c+3 above it. The partitions are not mirrored, so the south
edge of each copy faces south.

The table gives the floorplan as built for this pass, whose partition size
comes from section Main sizes (the derivation above is the first pass's).

==========  ===============  =================  ===========================
Region      Instance         Lower left         Size (um)
==========  ===============  =================  ===========================
C0          ``u_cluster0``   (5.184, 8.1)       120.15 x 120.15
C1          ``u_cluster1``   (134.784, 8.1)     120.15 x 120.15
C2          ``u_cluster2``   (264.384, 8.1)     120.15 x 120.15
C3          ``u_cluster3``   (5.184, 137.7)     120.15 x 120.15
C4          ``u_cluster4``   (134.784, 137.7)   120.15 x 120.15
C5          ``u_cluster5``   (264.384, 137.7)   120.15 x 120.15
top band                     (0, 257.85)        389.718 x 50.22
west arm                     (0, 308.07)        294.678 x 29.97
notch                        (294.678, 308.07)  95.04 x 29.97, blocked
==========  ===============  =================  ===========================

* The top band spans the full width above the north row and below the notch
  line, so each north-row partition has top area right above it. It holds
  the arbiter and the crossbar at its middle, and one copy of the broadcast
  register above each column. A single copy for the band missed the south
  row's ``bcast_in`` budget by 125 ps in run T2, because its nets spanned all
  three columns before they reached the north row's feedthrough. The copies
  add about 1,800 flip-flops.
* The west arm holds the ring, the enables and the reset logic.
* Strips of rows along the south edge and the notch edges hold the port
  buffers.
* Each partition's two macros sit at its north edge with their pin edges
  facing the slice logic, with a halo for the hold buffers on their inputs.

Top pins:

=========================  ===========================  =====  ================
Edge                       Ports                        Pins   Density
=========================  ===========================  =====  ================
south, 315 um              ``res_*``, ``opnd_*``        2,436  8.5 per um under
                                                               each column
notch south and west,      ``sel_*``, ``stall``         301    2.4 per um
125 um
west, 285 um               ``cfg_*``, ``scan_*``        36     low
north of the west arm      ``clk``, ``rst_n``           2      low
=========================  ===========================  =====  ================

The results and operands of clusters c and c+3 (2 x 406 pins) sit below
column c, which is 812 pins on 95 um or about nine per micron. At nine pins
per micron the south edge needs 271 um, so the three columns with their
channels (305 um) set the die width rather than the pins.

Partition pins:

======  ==========================================================  =====  ======
Edge    Ports                                                       Pins   Per um
======  ==========================================================  =====  ======
south   ``res_*`` (148), ``opnd_*`` (258), ``bcast_out_*`` (888)    1,294  13.6
north   ``bcast_in_*`` (888), the rest (387)                        1,275  13.4
======  ==========================================================  =====  ======

The partition pins are on M3 and M5, which give 27.8 + 20.8 = 48.6 vertical
tracks per micron, so either edge uses about 28% of them.

The broadcast enters each partition at its north edge and passes straight
through to the south-edge pin at the same x, on M3 and M5. It uses about 19%
of those tracks over the partition. The north row takes the broadcast from
the band and hands it across the channel to the south row, so no channel
carries it lengthwise. A vertical channel offers only about 640 tracks on M3,
M5 and M7, against 888 broadcast nets.

The top routes over the partitions on M7, which the partitions leave free
(they route to M6). A partition is 95 um wide, which gives about 1,480 M7
tracks.

* Over a south-row partition run the north-row results and operands on their
  way to the south edge (406) and the south-row results on their way to the
  broadcast register (148), about 550 nets or 37%.
* Over a north-row partition run the north-edge nets of the partition below
  (387) and the results of both clusters of the column (296), about 680 nets
  or 46%.

The north row's results therefore reach their first-level bypass over about
100 um more wire than the south row's, and the partition's ``res_`` budget is
set for the north-row copy. The band's busiest vertical cut, beside the
crossbar, carries the 888 broadcast nets, about 630 crossbar and arbiter nets
of one column and the select inputs, about 1,700 in all. The band and the arm
offer about 2,900 M4 and M6 tracks at that cut (60%). These figures are
estimates, and the top global route checks them.

Power grid and IR drop
----------------------

* Partition: M1 and M2 rails, M5 and M6 straps, with the M6 straps as block
  pins. One more M5 pair runs next to the row ends beside each main-file
  macro, and one more M6 strap along the north edge, since rows there were
  fed from one side only (R15: 1.14% of drop there; R16 with the pairs:
  0.45%). R16 had an M6 pair there, whose VDD strap lay under the top's VSS
  M8; R17 kept R16's route and removed that strap in its ECO, moving the VSS
  strap under the top's VSS M8. From R18 the grid has one strap of each net
  there before global routing, each under the top's M8 of its own net:
  VDD at 116.44 um (the top's VDD M8 covers 115.79 to 117.39 um) and VSS at
  118.44 um (VSS M8 from 118.39 um).
* Top: the same rails and straps in its own rows, an M8 and M9 mesh over the
  whole outline except the notch, and via stacks from M9 through M7 onto each
  partition M6 strap: four stacks two cuts wide across each M9 strap, so that
  every M7 pad stays under M7's 0.64 um maximum width. Apart from those
  stacks, M7 carries top signals only.
* Bumps: VDD and VSS on a 50 um grid over the outline in a checkerboard, 54
  sites on the 389.718 x 338.04 um die (27 of each). Each bump feeds the M9
  straps under its pad at a group of points.

The limit is 3% static drop per rail at 1.25 times full-load power. Static
drop is linear in current, so this equals 2.4% at full load. The drops of the
two levels add, because a partition's current passes through the top's mesh
before it reaches the partition grid. We split the budget as follows.

=========  ==============  =====================  ==================
Level      At full load    At 1.25 x full load    Full load, 0.63 V
=========  ==============  =====================  ==================
partition  0.6%            0.75%                  3.8 mV
top        1.8%            2.25%                  11.3 mV
total      2.4%            3.0%                   15.1 mV
=========  ==============  =====================  ==================

The top gets three quarters because its mesh carries the current of the whole
block from the bumps, while a partition grid carries only the partition's
current over 95 um. Full-load power is about 120 mW, an estimate before
synthesis. The twelve macros draw 30 mW of it (2.5 mW each with a read and a
write in each cycle). Over 0.087 mm2 that is about 1.4 W/mm2, and the top's
share needs wide M8 and M9 straps.

Timing budgets
--------------

All budgets are at SS with 40 ps setup uncertainty.

======================  =================================  ====================
Path                    Budget                             Note
======================  =================================  ====================
one-cycle, SEL to O1    1,250 − 40 − about 60 OCV,         24 paths under the
                        about 1,150 ps                     SLVT cap
``res_*`` to O1         500 ps input delay and up to       tag compare drives
                        130 ps of top wire, about 580 ps   only the last mux
                        left                               level into O1
``res_*`` to O8         500 ps input delay and up to       bypass capture, the
                        130 ps of top wire, about 580 ps   own-result compare
                        left                               drives the last mux
                                                           level into O5 to O8
``sel_*`` to SEL        550 ps input delay and up to       SEL sits at the
                        350 ps of top wire to C0, with     partition pins;
                        the north partition's lanes,       minimum 80 ps at
                        about 310 ps left                  the partition pin
O8 to ``opnd_*``        1,250 − 40 − 450 = 760 ps          through the top's
                                                           south strip
``stall``               1,250 − 40 − 500 = 710 ps from     OR of flip-flops
                        the farthest partition to the
                        notch
top to partition        one cycle, register to register    each end within a
                                                           few gates of the
                                                           boundary
ring ports              40% of 10 ns outside (4 ns)        also each port in
                                                           ``shift``
``cfg_rst_n``           600 ps outside, from the top's     also a crossing
                        ring reset synchronizer            into ``clk``
domain crossings        1.25 ns maximum delay              see Clocking
======================  =================================  ====================

* The same ``stall`` net reaches the hold inputs of all partitions within the
  cycle.
* Between levels, ``miss_*``, ``slice_data``, ``stall_req`` and ``idle`` leave
  partition registers, and ``grant_*``, ``ret_*`` and ``rc_flush`` come from
  top registers across up to about 250 um of top wire. The exceptions are
  ``sel_*``, ``res_*``, ``stall`` and the broadcast feedthrough.
* The broadcast feedthrough is buffered wire without logic. The south row sees
  the broadcast later than the north row by its delay, so the partition's
  ``bcast_in`` budget is set for the south-row copy.
* The main-file read path runs from the top's grant register to the macro
  address and the forwarding compare in one cycle, and from the macro output
  (218 ps typical, before the derate) to the slice output register in the
  next.

Verification
------------

The specification and a reference model come before the RTL, and the
reference model serves as the testbench's scoreboard. Ordering results and
reads through bypass, cache, write buffer and main file is the block's main
job, so two small Murphi models check it first. The visibility model follows
the messages and checks data, order and deadlock. The pipeline model follows
the pipeline cycle by cycle with its stall and merge rules. What each model
leaves out is recorded with the models.

The top-level testbench is self-checking and tests the partitions where they
stand. Its twelve runs should take under 40 s together, so that CI can run
them on every landing.

======================  =======================================================
Run                     Traffic and result
======================  =======================================================
``workload``            full load, prints ``FIGURE issues_per_cycle`` (goal 12) and
                        ``FIGURE reads_per_cycle`` (goal 24), activity for power
``idle``                no issue, ring shifting, idle power ratio
``two_clusters``        clusters 0 and 1 at full load, power ratio
``random``              random traffic with reuse, hit rate, stall rate and
                        contention stalls apart
``excess_misses``       each cluster misses four times in consecutive cycles
``hot_slice``           misses crowd one slice, deadline stalls
``reuse``               reallocation at the shortest legal distance
``wb_burst``            results at and beyond the burst limit, reads on the drain
                        edge, results dropped at a full buffer and main-file
                        reads of their registers
``core_reset``          core reset alone in mid-traffic, with clusters disabled;
                        a capture in a core reset after an odd number of
                        captures is dropped (DR-19)
``ring_reset``          ring reset alone after one and after two updates
``enable``              disable and re-enable with traffic in flight and updates
                        while disabled
``readback``            counters and status over the ring
======================  =======================================================

The late bypass capture changed three runs and added ``bypass_distance``
(dependent chains at the shortest hinted distance, every arrival-to-acceptance
distance with stalls of each cause in the capture's window, hinted selects
refused by ``stall``), which the sign-off command's limit of twelve runs
leaves outside the sign-off bench (``+test=bypass_distance``). The bench
replays a reader in the producing cluster at S - T = -7 after a stall while
it is in O5, as the specification asks of the scheduler, and opens its chain
window only after 16 cycles without a stall. Around every stall event its
readers at S - T = 0 and later alternate between their own slice and the
others, so that every stall bin fills whatever the seed.
``workload`` gives a quarter of its sources hint 2'b10 at the
capture distance and still issues 12 operations and reads 24 sources a cycle.
``enable`` clears ``rc_enable`` by a ring update in mid-traffic (DR-24), and
``core_reset`` carries hinted traffic across the reset, with a hinted group
in flight two cycles before it whose group number the first group after the
reset reuses. ``enable`` disables cluster 1 with captures open there and in
the other clusters while its gate closes, and ``ring_reset`` runs hinted
traffic through a ring reset. Random hinted traffic sometimes gives hint
2'b10 to a source that its capture does not serve, whose outcome the
interface defines (it keeps what CR found). A snapshot read over the ring
must match the counters within one ``cfg_clk`` period of the edge that takes
the capture request.

Result wires
------------

Run T11 missed setup at SS by 252.8 ps, and slew at 1,337 pins, on result
wires that ran about 290 um from the south-edge ports over the partitions into
the broadcast registers in the band. The top can place no repeater over a
partition, so we now require a repeater site at least every 100 um on every
top wire that crosses a partition or runs along a channel.

A partition is 120.15 um tall, so every top wire that crosses one needs a
repeater inside it, whatever the broadcast registers' place. That is true of
the north row's ``res_*`` and ``opnd_*``, which reach the south edge over the
south row, and of the south row's band-side pins (``sel_*``, ``grant_*``,
``ret_*``, ``miss_*``, ``slice_data``, control, ring and scan), which reach
the band over the north row. Scan enable is the exception. It is held at 0 in
operation, has 4 ns in scan shift and runs down the channels, whose rows give
it repeater sites. Each partition therefore has two feedthrough buses,
``feed_north_*`` (461 lanes, south edge to north edge) and
``feed_south_*`` (258 lanes, north edge to south edge), which the partition
passes straight through and its flow buffers. The top decides which of its
wires use them. Each partition's ``scan_en`` pin has a buffer of its own
beside the pin, on the net of the port's buffer, and is not a leaf of the
tree that distributes ``scan_en`` to the top's own scan flops and clock
gates.

We compared the two places for the broadcast registers:

* A south strip keeps the result wires short, but each copy takes all twelve
  results, so 888 nets run lengthwise past each column boundary. M4 and M6
  give 36.4 horizontal tracks per micron, which needs about 24 um of strip at
  full use and about 40 um at 60%. The die grows by about 40 um in height, to
  about 392 x 381 um or 149,000 um2 against the goal of 132,000 um2, and the
  feedthrough is still needed for the wires above.
* A column feedthrough keeps the registers in the band. The results of both
  clusters of a column (296 nets) climb through the south and the north
  partition into the band above the column, and run along the band to the
  other two copies. That is the same lengthwise demand as the strip, but in
  the band, where run T11 already carried it with no overflow at global
  routing. The die stays at the band's height, about 392 x 341 um or
  133,300 um2.

We chose the column feedthrough, because the strip's 40 um does not fit the
goal and the feedthrough is needed in both. The north cluster's own results
reach its first-level bypass through the south partition.

A lane's crossing is budgeted in the partition's SDC as a path from its input
to its output port. Most lanes get half a cycle on either side, which leaves
210 ps for the crossing. The lanes that lie on a path into a partition's
``sel_*``, ``stall`` or ``res_*`` inputs get 70 ps: northbound the results'
data, valids and tags, southbound the selects and ``stall``. The result lanes
are also given the 40 fF that they drive, into the north partition's input
and on into the band. Without these budgets, T13 after the tree missed setup
by 110 ps on the south row's selects (about 420 um from the notch, 102 ps of
it in the north partition's lanes) and by 91 ps on the north row's result
tags (101 ps in the lanes, with a 281 ps slew at the north partition's pin).

Each lane has three buffers, which the partition's flow places after global
placement and keeps from the repair: a BUFx12f at the input pin, a BUFx12f in
the middle of the crossing and a BUFx16f at the output pin, which drives the
top's load. With the two end buffers only (R14) the lanes crossed in up to
184 ps at sign-off, most of it in the 117 um wire between them, whose delay
grows with the square of its length. The middle buffers are staggered over
four bands 2.16 um apart by lane number, so that they do not crowd one strip of
rows; the output buffers stay at their pins. The global router gives the
critical nets the least resistive layers. Lanes whose pins lie over a
main-file macro (``feed_north`` lanes 63, 127, 191 and 255 over copy B, for
example) have their end buffers about 10 um from the pin, beside the macro,
and are the slowest.

The select inputs are the only ones whose top wire is long for every copy.
Their minimum input delay at the partition is therefore 80 ps in place of 0,
so that the partition no longer pads them for hold (about 95 ps at SS in R13).
The shortest select path of the top, into the north-east copy, had 40 ps of
wire at FF in T13, and the top pads that path where its own hold check asks
for it. The maximum grows from 850 to 900 ps, which gives the top 350 ps for
the select wire.

Top paths and their lengths on the floorplan, with the worst setup slack at
SS of each in the whole sign-off run of T20 (routed against R21's final
views, the partitions timed by their Liberty views), beside T19's:

==========================================  =========  ===============================  ==========  ==========
Path                                        Length     Repeater sites                   T20, SS     T19, SS
==========================================  =========  ===============================  ==========  ==========
result port to broadcast register           up to      two partitions' feedthroughs,    -103.8 ps   -57.1 ps
(column 0 to the copy above column 2)       510 um     the band every 100 um
result valid to a broadcast copy's clock    up to      as above                         -166.4 ps   -217.1 ps
gate enable                                 510 um
broadcast register to the farthest CR and   about      north partition's broadcast      -35.9 ps    -29.7 ps
capture (south row)                         190 um     feedthrough
north row ``res_*`` (first level)           about      south partition's feedthrough    -84.6 ps    -114.9 ps
                                            135 um
south row ``res_*``                         not        port buffers                     +22.9 ps    -16.6 ps
                                            measured
north row ``opnd_*``                        about      south partition's feedthrough    +470.2 ps   +438.3 ps
                                            135 um
south row miss lanes into the arbiter       up to      north partition's feedthrough,   +14.8 ps    -1.8 ps
                                            330 um     the band
north row miss lanes into the arbiter       not        the band                         -52.8 ps    -47.3 ps
                                            measured
crossbar to the south row's lanes           up to      band, north partition's          -15.0 ps    -29.5 ps
                                            330 um     feedthrough
crossbar to the north row                   not        the band                         +48.9 ps    +79.2 ps
                                            measured
``stall_req`` to ``stall`` (south row)      not        both partitions' feedthroughs,   -34.3 ps    -307.6 ps
                                            measured   the band
selects into the south row                  about      north partition's feedthrough    -107.7 ps   -122.3 ps
                                            420 um
==========================================  =========  ===============================  ==========  ==========

Most paths that miss cross one or more partition lanes, each of which
takes 120 to 140 ps at SS in the partition's views (see Result wires); the
north row's miss lanes cross none, and their path was not read further;
the broadcast copies' clock-gate enables also need their value ahead of the
clock edge. T20's classes are read from its sign-off run's endpoint table by
startpoint and endpoint (for example ``res_valid*`` into the broadcast
copies' gate enables).

Partition edges carry 2,013 pins (south) and 1,994 (north) on 118 um of
core, about 17 per micron, on 2,426 pin slots per edge (every other M3 and M5
track outside the macros and straps), which is 83% of the slots.

RTL freeze
----------

The RTL of both levels was frozen after the first full pass of the flow, with
the partition's capture acknowledge (DR-19) as its last change. The freeze
was reopened for three changes, each with its reason. The late bypass
capture (below) answers review case DR-15, the dependent issue distance. The
result inputs given repeater sites (section Result wires) answer the sign-off
timing report of run T11: setup at SS missed by 252.8 ps, and slew at 1,337
pins, on result wires that ran about 290 um over the partitions into the
broadcast registers. The shared capture handshake and field synchronizers of
the configuration ring (section Configuration ring) answer failing tests: the
top's segment answered a capture issued during a core reset, and a field
written at the end of a core reset could be copied unsynchronized and then
hidden by the toggle's reset value. After these, an RTL change again needs a
reason from a report, a review or a failing test.

Late bypass capture (DR-15)
---------------------------

With both bypass levels only in CR, ahead of seven stages that wait for
main-file reads, a dependent operation in the producing cluster could be
selected only about nine cycles after its producer (review case DR-15 in
Pompeii-RF design review). The review of the change (RV-1 to RV-13 there)
moved the capture from a fixed eighth cycle to one aligned with the
producer. A second capture of both bypass levels at the end
of the pipeline serves sources that the scheduler marks with hint 2'b10
("from bypass"). CR stays as it was: tag compare, cache read, both bypass
levels into O1, misses onto the lanes, the value carried in O1 to O7. A
hinted source raises no miss.

* A tag pipeline of eight stages per source takes the hinted tag and the
  group number at acceptance. Its first stages hold with the pipeline while
  the group is in SEL to O5 (a register of the own slice) or SEL to O4
  (another slice), and the rest run in real cycles. A one-cycle producer
  stands two groups ahead in the own cluster and three in another, so this
  is exactly the time during which a stall holds the producer too. The
  capture therefore meets the result whatever stalls follow acceptance:
  stalls while the producer is held move both (review case RV-1), and
  stalls after it has left move neither (DR-20).
* The capture compares the four hinted tags with the two own results of its
  cycle and the twelve broadcast results of the registered broadcast, 56
  compares, and selects one of 14 values per source. Its structure is CR's:
  the broadcast compare and select settle early, and the own-result compare
  drives only the last mux level.
* The value is written like a main-file return, into whichever operand
  stage holds the group after the edge: O8 without a stall, so the
  one-cycle path runs from the tag pipeline through the tag compare and the
  first-level bypass into the register that drives ``opnd_*``. Otherwise the
  group is in O5, O6 or O7, so only those stages and O8 take the capture as
  one more write input, and the SEL to O1 path is unchanged.

The exact distances at which hinted and unhinted readers are served, the
window in which the scheduler accepts no reader (rule R7), rule R2 counted
from the capture for hinted sources, the replay a producer of longer latency
can need, and what resets and a disable do to a capture in flight are in
Pompeii-RF interface, section Late bypass capture.
A dependent chain in one cluster now issues every two cycles with a
one-cycle execution unit, and every three cycles across clusters.

Retention of cache entries, a second cache read and changes to ``stall``,
the lanes, arbitration and the return are not needed, and none were made.
The cache is read only in CR, so clearing ``rc_enable`` between a reader's
CR and its capture changes nothing (DR-24). Moving the read to the end frees
no operand register, because a main-file return still merges into whichever
stage holds its group (DR-23).
