Integration notes
=================

Pompeii-RF is handed over as one hardened block, ``pompeii_rf``, which
contains six hardened copies of ``rf_cluster``. The die is 389.718 x 338.04
um, with the core from (0.432, 0.54) to (389.286, 337.5). The outline is an
L, because the integer scheduler takes a notch of 95.04 x 29.97 um at the
northeast corner, from (294.678, 308.07) to the corner of the die. No pin,
cell, wire or supply shape of the block lies in the notch.

The partitions are 120.15 um squares in three columns and two rows, placed
129.6 um apart in both directions with ``u_cluster0`` at (5.184, 8.1).
Clusters 0 to 2 form the south row from west to east, and cluster c+3 stands
above cluster c. The top's logic sits in a 50.22 um band above the north row
and in the west arm beside the notch. The execution units are expected along
the south edge and the scheduler in the notch.

=====================================  ========================================
Edge                                   Ports
=====================================  ========================================
south                                  ``res_*`` and ``opnd_*``, each cluster's
                                       below its column
west and south edges of the notch      ``sel_*`` and ``stall``
west                                   ``cfg_*`` beside the arm, ``scan_*``
                                       beside the band
north edge of the west arm             ``clk`` and ``rst_n``
=====================================  ========================================

The design is described in Pompeii-RF specification, and the ports and their
behaviour in Pompeii-RF interface.

Deliverables
------------

``make handoff`` builds the views of both levels from their final databases
and checks them, as described in section Hand-off views.

=============  ===============  ===============================================
View           Levels           Content
=============  ===============  ===============================================
GDS            top, partition   layout, the top's with the partition's cell in
                                place
LEF            top, partition   abstract with signal pins, supply pins and
                                obstructions, the notch left unobstructed
Liberty        top, partition   timing model at SS, TT and FF
netlist        top, partition   Verilog after routing, without physical cells
SPEF           top, partition   extracted parasitics for each corner
SDC            top, partition   constraints of modes ``func`` and ``shift``, as
                                sign-off reads them
latency        partition        mean clock latency of the partition's
                                registers at each corner, for the top's flow
README         both             views that rest on the typical-only
                                register-file model
=============  ===============  ===============================================

The partition netlist instantiates ``fakeregfile_64x64``, whose views come
with the ASAP7 platform and are not part of the hand-off. That macro has a
typical timing view only, so timing and power figures that include it are
estimates.

Clocks, resets and scan
-----------------------

==========================  ===================================================
Pin                         Use
==========================  ===================================================
``clk``                     core clock, 800 MHz (1.25 ns)
``cfg_clk``                 ring clock, 100 MHz (10 ns), asynchronous to
                            ``clk``
``rst_n``                   core reset, active low
``cfg_rst_n``               ring reset, active low
``scan_en``                 low in operation, high in scan shift
``scan_in``, ``scan_out``   14 chains, even chains on ``clk`` and odd chains
                            on ``cfg_clk`` (chains 0 and 1 in the top, 2+2c
                            and 3+2c in partition c)
==========================  ===================================================

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its clock. The logic behind the synchronizers resets
synchronously, so a reset takes effect only while its clock runs. The two
resets are independent, and either can be applied alone while the other
domain keeps running (Pompeii-RF interface, section Resets).

At power-up we expect this sequence:

1. Start both clocks with ``rst_n`` and ``cfg_rst_n`` low.
2. Release the two resets in either order. ``clk`` must run through the ring
   reset and its release, because the top and each partition clear the core
   side of their capture handshake from the ring reset through a synchronizer
   of the core clock.
3. The scheduler waits for ``stall`` to fall. ``stall`` is high while the
   core is in reset and falls in the first cycle after the synchronizer
   releases the core, two ``clk`` edges after ``rst_n`` rises, unless another
   stall reason holds. That cycle accepts ``sel_*`` and ``res_*``.
4. The first ring operation waits four ``cfg_clk`` cycles after ``cfg_rst_n``
   rises. The ring spends them in its synchronizer and on an update that it
   issues itself, which sets the cluster enables, ``rc_enable`` and
   ``pred_enable`` to 1.

A core reset in operation does the following:

* It drops the operations not yet delivered and the results not yet
  drained into the main file, holds ``stall`` high and ``opnd_valid`` low,
  and accepts no result.
* It forces all clock gates open and returns the core copies of the enables
  and of the partition fields to their defaults. At the fourth ``clk`` edge
  after it ends, the top and the partitions take the synchronized ring fields
  into their copies.
* It leaves the main-file contents and the ring as they are. A register whose
  result was still in a write buffer must not be read afterwards (R5).
* It drops a pending ring capture at every segment, and the capture must be
  issued again.

A ring reset in operation leaves core traffic running. The update that
follows it enables all clusters, so a disabled cluster starts again with
``rc_flush``, and the scheduler selects it only after reading it back as
enabled (R6).

In scan shift both clocks run at 10 ns with ``scan_en`` high. In operation
``scan_en`` is held low.

Port timing budgets
-------------------

The top's SDC gives each port the share of the cycle that the chip takes
outside the block. Delays are in ps and count from the mean clock arrival at
the block's registers. All inputs, the clocks included, are driven by a
``BUFx4_ASAP7_75t_R`` and all outputs drive 4 fF. The minimum input and
output delay is 0 ps at all ports, so the block meets hold with inputs that
change at the clock edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Dir
     - ``func``, maximum
     - ``shift``, maximum
   * - ``sel_*``
     - clk
     - in
     - 550
     - 4000
   * - ``res_*``
     - clk
     - in
     - 500
     - 4000
   * - ``rst_n``
     - clk
     - in
     - 500
     - 4000
   * - ``opnd_*``
     - clk
     - out
     - 450
     - 4000
   * - ``stall``
     - clk
     - out
     - 500
     - 4000
   * - ``cfg_rst_n``, ``cfg_shift``, ``cfg_update``, ``cfg_capture``,
       ``cfg_in``
     - cfg_clk
     - in
     - 4000
     - 4000
   * - ``cfg_out``
     - cfg_clk
     - out
     - 4000
     - 4000
   * - ``scan_en``
     - clk
     - in
     - held at 0
     - 4000
   * - ``scan_in`` of even chains
     - clk
     - in
     - 500
     - 4000
   * - ``scan_in`` of odd chains
     - cfg_clk
     - in
     - 4000
     - 4000
   * - ``scan_out`` of even chains
     - clk
     - out
     - 500
     - 4000
   * - ``scan_out`` of odd chains
     - cfg_clk
     - out
     - 4000
     - 4000

Both modes use 40 ps of setup and 10 ps of hold uncertainty and derate
delays by 5% either way. Paths between ``clk`` and ``cfg_clk`` are held to
1,250 ps in both directions with no hold check.

Sign-off and the hand-off SDC hold ``scan_en`` at 0 in ``func``. In
``shift`` they leave it free with the mode's 4,000 ps input budget, as an
input of ``clk``. Its paths to the scan enables and clock-gate test enables
that ``clk`` clocks are checked for setup and hold at 10 ns, at SS and FF.
Its paths to those that ``cfg_clk`` clocks are not (specification, section
Clocking). The top's implementation flow does not hold ``scan_en`` at 0 in
``func``. It gives the port a 500 ps input delay on ``clk`` with eight
cycles of setup and a 10 ns bound into ``cfg_clk``, so that shift paths also
get hold repair.

For the chip's timing, the top's Liberty models these ports at each corner
with the block's clock tree included. Section The Liberty files, under
Hand-off views, says how it was written and which of its limits the chip
must allow for.

Scheduler and execution units
-----------------------------

An operation of slot s is accepted in cycle S when ``sel_valid[s]`` is high
and ``stall`` is low. Its operands leave on ``opnd_*`` in cycle S+9+H, where
H counts the cycles with ``stall`` high from S+1 to S+8+H. A cycle with
``stall`` high ignores every ``sel_*`` input, and the scheduler presents the
same operations again. The result side does not stall, so the execution units
deliver results whatever ``stall`` shows. A result of unit r that arrives in
cycle T is visible to cluster r/2 from T on and to every cluster from T+1 on
(Pompeii-RF interface, section Operation flow).

Each source carries a use hint:

==========  ===================================================================
Hint        Meaning
==========  ===================================================================
2'b00       no hint
2'b01       last read of this value by this cluster
2'b10       from bypass, the value comes from the late bypass capture and the
            source raises no miss
2'b11       the value will be read again by this cluster
==========  ===================================================================

Codes 2'b01 and 2'b11 steer the register cache and train the use predictor
and never change an operand value. A source with hint 2'b10 is a hinted
source, and any other is unhinted.

The block gives correct operands only while the scheduler and the execution
units keep these rules. The outcome of breaking each is given in Pompeii-RF
interface, section Rules for the scheduler and the execution units.

.. list-table::
   :header-rows: 1

   * - Rule
     - What the scheduler and the execution units keep
   * - R1
     - A result of unit r names a register of slice r/2.
   * - R2
     - A register is written at most once per allocation, and is reallocated
       only after every reader of its old value has received it. An unhinted
       reader has received it when its operand leaves on ``opnd_*``, and a
       hinted reader at the end of its capture cycle C, so the next result
       with that tag arrives in C+1 or later.
   * - R3
     - An unhinted reader of a result that arrived in cycle T has its CR in T
       or later in the producing cluster and in T+1 or later in any other
       cluster.
   * - R4
     - The results of one slice number at most n + 8 in any n consecutive
       cycles. Results that break it raise the write-buffer stall at 10
       entries; the buffer then takes five more cycles of two results, and
       in a sixth it drops the result of unit 2c+1.
   * - R5
     - Only registers written since power-up are read, and none whose result
       was still in a write buffer at a core reset.
   * - R6
     - A cluster is disabled and enabled only by the sequences in section
       Ring programming.
   * - R7
     - A hinted reader of a result that arrives in cycle T has its capture in
       T (producing cluster) or T+1 (any cluster). No reader is accepted in
       the window between the two kinds of service, and hint 2'b10 is used
       only at the capture distances.

Late bypass capture
~~~~~~~~~~~~~~~~~~~

A hinted source takes its value from a second capture of both bypass levels
near the end of the pipeline. For a group accepted in cycle S the capture
runs in cycle C = S + 8 + H_c. H_c counts the cycles with ``stall`` high
while the group is in SEL to O5 (a register of the reader's own slice) or in
SEL to O4 (another slice). The value goes into O8 when no stall came, and
otherwise into O5, O6 or O7. With a one-cycle producer, which leaves
``opnd_*`` one cycle before its result arrives, the capture distances mean
accepting the hinted reader while the producer is in O1 (producing cluster)
or O2 (other cluster).

The table gives the service of a reader accepted in cycle S for a result of
cluster c that arrives in cycle T, with no stall after the reader's
acceptance. The scheduler accepts no reader in the rows marked window.

.. list-table::
   :header-rows: 1

   * - S - T
     - Unhinted, cluster c
     - Unhinted, other cluster
     - Hinted, cluster c
     - Hinted, other cluster
   * - -9 or less
     - previous allocation (R2)
     - previous allocation (R2)
     - previous allocation (R2)
     - previous allocation (R2)
   * - -8
     - not served (R3)
     - not served (R3)
     - served, first level at the capture
     - not served (R7)
   * - -7
     - not served (R3)
     - not served (R3)
     - served, second level at the capture, if no stall comes while the
       group is in O5
     - served, second level at the capture
   * - -6 to -2
     - window (R7)
     - window (R7)
     - window (R7)
     - window (R7)
   * - -1
     - served, first level in CR
     - window (R7)
     - outside R7
     - window (R7)
   * - 0
     - served, second level in CR
     - served, second level in CR
     - outside R7
     - outside R7
   * - 1 or more
     - served, cache or main file
     - served, cache or main file
     - outside R7
     - outside R7

A hinted source that its capture does not serve keeps what CR found in the
bypass levels or the cache, and zero where CR found none, because it never
reads the main file. Hint 2'b10 is therefore not used at the distances marked
outside R7.

Stalls and replays:

* A stall while the group is in SEL to O5 (own slice) or SEL to O4 (another
  slice) moves the capture and a one-cycle producer alike, and later stalls
  move neither, so the distances hold whatever stalls follow.
* A hinted reader at -7 in the producing cluster has its producer three
  groups ahead, while the capture follows a producer two groups ahead. A
  stall while the reader is in O5 moves the capture past the second level.
  The scheduler uses -8 in the producing cluster and replays a -7 reader
  after such a stall.
* For a producer with L cycles from leaving ``opnd_*`` to its result (L of 2
  or more), the scheduler accepts the hinted reader so that S + 8 = T in the
  producing cluster or S + 8 = T + 1 in another, with T counted from the
  producer's actual departure. A stall in the last L - 1 cycles of the
  capture's window holds the reader but not the producer, and the scheduler
  replays that reader.
* A select refused by ``stall`` is not an acceptance. The scheduler plans the
  reader again from the producer's actual position, because the stall that
  refused the select also held a producer that was in O7 or earlier.

With one-cycle units a dependent chain issues every two cycles in one cluster
and every three cycles across clusters.

================================  =============================================
Event                             Capture in flight
================================  =============================================
core reset                        dropped with its group, since the reset
                                  empties SEL, O1 to O8 and the capture's tag
                                  pipelines
ring reset alone                  unaffected
cluster disable                   none is in flight, since the gate closes
                                  only after a cycle with the partition idle
                                  and no select accepted, and a capture runs
                                  before its group leaves O8
``rc_enable``, ``pred_enable``    unaffected, since the capture never reads
                                  the cache
================================  =============================================

The exact rules are in Pompeii-RF interface, section Late bypass capture.

Ring programming
----------------

The ring runs on ``cfg_clk`` from ``cfg_in`` through the top segment (22
bits) and the segments of partitions 0 to 5 (64 bits each) to ``cfg_out``,
406 bits in all. The bit map is in Pompeii-RF interface, section
Configuration ring. ``cfg_shift``, ``cfg_update`` and ``cfg_capture`` are
never high together, and two updates are at least two ``cfg_clk`` cycles
apart. The segment of a disabled partition still shifts, because a disable
stops only the partition's core clock.

Configuration:

1. Shift 406 bits with ``cfg_shift`` high, one bit a cycle. The first bit
   ends in sr[0] of partition 5 and the last in sr[21] of the top, so the
   stream runs from partition 5 down to partition 0 and then the top, each
   segment from sr[0] upward.
2. Raise ``cfg_update`` for one cycle. The update takes the write fields of
   all segments, so the stream carries the current value of each field that
   is not meant to change.

Readback:

1. Raise ``cfg_capture`` for one cycle.
2. Keep ``cfg_shift``, ``cfg_update`` and ``cfg_capture`` low for the next
   four ``cfg_clk`` cycles.
3. Shift 406 bits. ``cfg_out`` shows sr[0] of partition 5 first, in the order
   of the configuration stream, so one pass can read the counters and shift
   in the next configuration.

A disabled partition takes no snapshot and returns the bits last shifted into
its segment, so we capture only after each partition to be read has been
read back as enabled. The counters are 16 bits wide, wrap, and are cleared by
a core reset.

To disable cluster c:

1. The scheduler stops selecting cluster c.
2. It waits until it has received the last result of cluster c's operations
   and the operands of its last operation.
3. The ring writes enable bit c to 0 with the other fields unchanged.

While the cluster is disabled no register of slice c is read.

To enable cluster c:

1. The ring writes enable bit c to 1.
2. The ring captures and reads back until the enabled status of cluster c
   shows 1.
3. Only then does the scheduler select cluster c again.

When a partition restarts, ``rc_flush`` reloads its copies from the
synchronized ring fields at the fourth ``clk`` edge after it, so updates
written while the partition was stopped take effect.

Power and bumps
---------------

The block has two supplies, VDD and VSS. The top's signals route up to M7,
and the M8 and M9 mesh covers the outline except the notch, so chip routing
does not cross the block.

=========  =======  ==========  ===============  ==============================
Level      Layer    Width (um)  Pitch per net    Use
                                (um)
=========  =======  ==========  ===============  ==============================
partition  M1, M2   0.018       rows             rails
partition  M5       0.12        5.4              straps
partition  M6       0.288       5.4              straps, the partition's
                                                 supply pins; from R18 one
                                                 more strap of each net along
                                                 the north edge (VDD at
                                                 116.44 um, VSS at 118.44 um)
top        M1, M2   0.018       rows             rails in the top's own rows
top        M5       0.12        10.8             straps from the rails to M8
top        M8       1.6         5.4              mesh, also across the
                                                 partitions
top        M9       2.88        8.0              mesh, VDD and VSS straps
                                                 alternating, bumps land here
=========  =======  ==========  ===============  ==============================

The partitions connect only through the top. The M8 pitch is the period of
the partitions' M6 straps, and the M8 straps lie in the gaps between them.
At each crossing of an M9 strap with a partition M6 strap of its net, a via
stack runs from M9 through M8 and M7 to M6 without meeting M8 of the other
net. Each stack is at most two cuts wide, which leaves most M7 tracks over
the partitions to the top's signals.

VDD and VSS bumps sit on a 50 um grid whose first site is 25 um from the
south and west edges of the die. They alternate in a checkerboard, with VDD
where the column and row numbers (counted from 0) add up to an even number.
The pads are 16 um square, and sites whose pad would leave the die or
overlap the notch are left out. Each bump lands on the M9 straps of its net
under its pad. The sign-off drop analysis takes its bump list from the
floorplan (``make pompeii_rf-bumps``), with a feed point every 2 um along
each of those straps.

The limit is 3% static drop per rail at 1.25 times full-load power, measured
from the bumps. Static drop is linear in current, so the limit is 2.4% at
full load. The partition's drop adds to the top's, because a partition's
current passes through the top's mesh first. We split the budget as follows.

=========  =============  ===================  =================
Level      Full load      1.25 x full load     Full load, 0.63 V
=========  =============  ===================  =================
partition  0.6%           0.75%                3.8 mV
top        1.8%           2.25%                11.3 mV
total      2.4%           3.0%                 15.1 mV
=========  =============  ===================  =================

Drop in the package and in the chip's grid outside the block comes on top.
The split was made for a full-load estimate of about 120 mW (Pompeii-RF
specification, section Power grid and IR drop).

The idle and two-cluster power figures assume that an execution unit whose
result port is not valid holds ``res_tag`` and ``res_data`` as they were, as
an idle unit's output register does. The block does not isolate those inputs.
Random words on every invalid result port drive the top's buffers on the
result wires and take the idle figure from under 15% to about 20% of full
load (0.203 on T10 with R9).

Pin order
---------

Each level's pin order is kept in a file that the floorplan reads to place
the pins, ``flow/pompeii_rf/pin_order.txt`` for the top and
``flow/rf_cluster/pin_order.txt`` for the partition. A file names the edges,
the layers, the order and the spacing of every signal port, and the tables
below are written from the two files. A port that the file does not place
stops the floorplan. Make does not see a change to the files, so after one
the level's floorplan results must be removed and the floorplan run again.

The top
~~~~~~~

A row of the top's file spreads its pins evenly over a span of one edge and
puts each pin on the track of its layer nearest its share. Where two layers
are given, the pins take them in turn, starting with the first. Pins are
0.4 um deep, at the minimum width of their layer. The notch edges are the
notch's west edge (x = 294.678 um, pins facing east into the notch) and its
south edge (y = 308.07 um, pins facing north).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and span
     - Layers
     - Order along the span
     - Pitch (um)
   * - ``res_*``, ``opnd_*`` of clusters 0 to 2
     - south, under the cluster's own partition
     - M5
     - as the partition pins that the ports reach, west to east
     - 0.296
   * - ``res_*``, ``opnd_*`` of clusters 3 to 5
     - south, under the partition of cluster c - 3
     - M7
     - as the partition pins that the ports reach, west to east
     - 0.296
   * - ``sel_*`` of clusters 0 to 2
     - notch west edge, from 0.5 um below the die's north edge to 1.5 um
       above the notch's south edge
     - M4, M6
     - north to south, cluster by cluster, each cluster's ``sel_src_hint``,
       ``sel_src_tag``, ``sel_src_valid`` and ``sel_valid`` from bit 0 up
     - 0.186
   * - ``stall``, ``sel_*`` of clusters 3 to 5
     - notch south edge, from 0.5 um east of its west end to 1 um short of
       the die's east edge
     - M5, M7
     - west to east, ``stall`` first, then the clusters in the same pattern
     - 0.619
   * - ``cfg_*``
     - west, from 8 um below the die's north edge to 8 um above the notch's
       south edge
     - M4, M6
     - north to south, ``cfg_clk``, ``cfg_rst_n``, ``cfg_shift``,
       ``cfg_update``, ``cfg_capture``, ``cfg_in``, ``cfg_out``
     - 1.996
   * - ``scan_*``
     - west, from 5 um below the notch's south edge to 5 um above the north
       row of partitions
     - M4, M6
     - north to south, ``scan_en``, then ``scan_in[k]`` and
       ``scan_out[k]`` for k from 0 to 13
     - 1.387
   * - ``clk``
     - north, at the middle of the west arm (x = 147.34 um)
     - M7
     - single pin
     -
   * - ``rst_n``
     - north, 3 um east of ``clk``
     - M5
     - single pin
     -

The results and operands follow the partition pins that they reach, so the
wires from the south edge run straight up to the partitions. The ports of
the north row's clusters are on M7, which crosses the south row. A port that
reaches no partition pin is put at the west end of its column, and the check
below then reports it out of order.

The partition
~~~~~~~~~~~~~

Every partition pin sits on a slot, which is every second track of M3 or M5
inside the core's x range (72 nm apart on M3, 96 nm on M5). M3 is closed
over the two macros and their 2 um halo, and M5 under the supply straps and
48 nm either side of them, which leaves 2426 slots per edge. Pins are 144 nm
deep, at the minimum width of their layer (18 nm on M3, 24 nm on M5), and
take the layer of their slot.

The edges are cut into bands, from west to east lanes 0 to 31, the control
band and lanes 32 to 63. Lane b carries bit b of every 64-bit word on its
edge, so the operand datapath is sliced by bit. Each band gets a share of
the slots in proportion to its through pairs plus the pins of its fuller
edge, which is 28 for a lane and 330 for the control band (2122 in all).
That gives each lane 32 slots and the control band 378. A band spreads its
through pairs evenly over its share, each pair on one slot of both edges so
that the bit runs straight through on one layer, and then spreads the other
pins of each edge evenly over the slots left.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Band
     - Order in the band
     - Pitch
   * - ``bcast_in_data`` and ``bcast_out_data``
     - north and south, through
     - lane b
     - bits b + 64w for w from 0 to 11
     - 22 pairs over 32 slots
   * - ``feed_north_out`` and ``feed_north_in``
     - north and south, through
     - lane b
     - bits b + 64w for w from 0 to 5, after the broadcast
     - (as above)
   * - ``feed_south_in`` and ``feed_south_out``
     - north and south, through
     - lane b
     - bits b + 64w for w from 0 to 3, last
     - (as above)
   * - ``ret_data``, ``slice_data``
     - north
     - lane b
     - ``ret_data`` bits b and 64 + b, then ``slice_data`` the same
     - 4 pins over 10 slots
   * - ``res_data``, ``opnd_data``
     - south
     - lane b
     - ``res_data`` bits b and 64 + b, then ``opnd_data`` bits b + 64w for
       w from 0 to 3
     - 6 pins over 10 slots
   * - ``bcast_in_valid``, ``bcast_in_tag`` and their ``bcast_out_``
       twins, ``feed_north_*`` bits 384 to 460, ``feed_south_*`` bits 256
       and 257
     - north and south, through
     - control
     - in that order, each from bit 0 up
     - 199 pairs over 378 slots
   * - ``cfg_*``, ``scan_*``, ``rst_n``, ``cluster_id``, ``rc_flush``,
       ``idle``, ``stall_req``, ``stall``, ``sel_*``, ``clk``,
       ``grant_*``, ``miss_*``, ``ret_valid``, ``ret_group``, ``ret_src``
     - north
     - control
     - in that order, each bus from bit 0 up; ``cfg_*`` as at the top,
       ``scan_en`` then ``scan_in`` and ``scan_out``, ``sel_valid``,
       ``sel_src_valid``, ``sel_src_tag``, ``sel_src_hint``,
       ``grant_valid``, ``grant_addr``, ``miss_valid``, ``miss_tag``,
       ``miss_group``, ``miss_src``
     - 131 pins over 179 slots
   * - ``res_valid``, ``res_tag``, ``opnd_valid``
     - south
     - control
     - in that order, each from bit 0 up
     - 22 pins over 179 slots

In a through pair the input lies on one edge and the output on the other.
``bcast_in_*`` and ``feed_south_in`` enter at the north edge,
``feed_north_in`` at the south edge.

Check
~~~~~

``make rf_cluster-pin-check`` and ``make pompeii_rf-pin-check`` read a
placed database or DEF of the level (its floorplan, unless
``RF_CLUSTER_PIN_DESIGN`` or ``POMPEII_RF_PIN_DESIGN`` names another) with
its pin-order file. The check fails and names the pins when a pin lies on
another edge, another layer or out of the file's order, and when the design
has a port that the file lacks or the reverse. It also fails when a top pin
lies outside its span, a partition pin lies among another band's slots, or a
through pair is split across two slots. At the top each pin's layer is
checked exactly, and in the partition either slot layer passes. The top's
results and operands are held to the partition's file, so a partition built
to another order fails the top's check. The pitch is not checked.

Each level's check must reject a bad input. A small block first passes and
its bad copy must then fail with every planted fault named.

=============================  ==============================================
Target                         Bad input
=============================  ==============================================
``rf_cluster-pin-check-bad``   ``tests/cases/pin_order_banded_bad.def``
                               against ``pin_order_banded.txt``, with a pin
                               on M4, a pin on the wrong edge, a port missing
                               and one extra, two pins swapped, a pin in
                               another lane's slots and a through pair off
                               its slot
``pompeii_rf-pin-check-bad``   ``tests/cases/pin_order_edges_bad.def``
                               against ``pin_order_edges.txt``, with a pin on
                               the wrong notch edge, a pin on the wrong one of
                               two alternating layers, a port missing and one
                               extra, two pins swapped and a pin outside its
                               span
=============================  ==============================================

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, one
folder per level, and then runs the three checks below. The partition's views
come from the final database of its ECO variant, the top's from its finished
database. Nothing in ``build/handoff`` is committed, and the target builds
the databases first when they are missing.

=================================  ==========================================
File                               Content
=================================  ==========================================
``LEVEL.gds``                      layout as the flow streamed it
``LEVEL.lef``                      abstract with pins, supply pins and
                                   obstructions
``LEVEL_CORNER.lib``               timing model at slow (SS), typical (TT)
                                   and fast (FF)
``LEVEL.v``                        netlist after routing, without physical
                                   cells
``LEVEL_CORNER.spef``              extracted parasitics at each corner
``LEVEL_func.sdc``,                constraints of each mode, as sign-off
``LEVEL_shift.sdc``                reads them
``rf_cluster_latency_CORNER.txt``  mean clock latency of the partition's
                                   registers, in ps, for the top's flow
``README``                         views that rest on the typical-only
                                   register-file model
=================================  ==========================================

The partition's folder can stand as ``RF_CLUSTER_VIEWS`` for the top's flow
and as ``views`` for the top's sign-off, since its files carry the names
that both expect.

The top's views include the partitions as built:

* The top's GDS places the partition's cell, which the flow merged in from
  the partition's views. It is handed off only once that cell equals the
  partition's hand-off GDS. The merge reads each standard cell twice, from
  the kit and from the partition's GDS, so duplicated shapes are ignored in
  that comparison.
* ``pompeii_rf.v`` holds the top module alone, with ``rf_cluster.v`` beside
  it.
* ``pompeii_rf_CORNER.spef`` covers the top's nets. The partition's SPEF lies
  beside it and is read once per copy, with ``read_spef -path u_clusterN``.
* The top's Liberty times the partitions by their own Liberty at the same
  corner.

The LEF is OpenROAD's abstract, in which every layer that the level uses is
obstructed over the whole outline. We cut out areas that the level obstructs
on every routing layer itself, which leaves the top's notch free. The
partition's supply pins are its M6 straps. The top's database has no supply
pins, so its M9 straps become the VDD and VSS pins of its LEF, and the
top's GDS gets a label of its net on each of them. The abstract carries no
antenna values, and the notch is not described as an outline (the ASAP7
technology LEF has no overlap layer), only left unobstructed.

The SDC of each mode is read on the final database with all three corners
loaded and written out by ``write_sdc``. Port budgets then refer to a fixed
register (the one nearest the mean clock arrival at every corner), and the
files no longer need the project's Tcl. As in sign-off, the functional mode
holds ``scan_en`` low and the shift mode leaves it free with its 4,000 ps
budget.

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same extraction.

The Liberty files
~~~~~~~~~~~~~~~~~

Each corner's Liberty is written by ``write_timing_model`` in an OpenROAD
session of its own, with only that corner's cells loaded. With several
corners loaded, every view gets the slow clock-to-output. The session reads
the final database and the level's SPEF, propagates the clocks and sets
their source latency to zero. Its constraints are the level's functional SDC
with the ``set_driving_cell`` line taken out, which the build writes from the
committed SDC. The driver on the clock port would otherwise add its delay
(25 ps) to every arc, and the next level has drivers of its own.

``scan_en`` is left free, so the model holds the arcs of both modes. The
model carries the derates of the level's SDC (5% on cells and nets, 10% on
the register file). Note that the top's SDC derates the model's arcs again.

The model has limits that the next level must allow for:

* Each arc has one delay, the late one. Early delays through the model are
  therefore too long, and hold through it is optimistic.
* Constraints and delays are taken with sharp edges at the ports, which have
  no driver. Slow edges at the partition's pins make its setup and hold
  constraints optimistic.

Checks
~~~~~~

===========================  ================================================
Target                       Compares
===========================  ================================================
``handoff-check-pins``       each level's LEF pins with the pin labels of its
                             GDS (name, layer, position) and with the pins as
                             placed in its final database, edge by edge in
                             order along the edge
``handoff-check-timing``     the top timed with the partition's Liberty against
                             flat timing of both netlists, in both modes at SS
                             and FF, at every partition pin and every endpoint
                             of the top
``handoff-check-read``       the partition's LEF, the top flow's copy of it and
                             its Liberty at three corners read by OpenROAD,
                             with the top's netlist linked against them
===========================  ================================================

The LEF's pin order is compared with the pins as placed in the final
database. The placed pins are held to the pin-order files by
``rf_cluster-pin-check`` and ``pompeii_rf-pin-check`` (section Pin order),
which ``make signoff`` runs on both final databases among the project's own
checks.

The timing check reuses ``scripts/flat_timing.tcl`` for both runs. The model
run reads the partition's Liberty first and gives no partition netlist, so the
same script links the partitions as their model. Both runs read the hand-off
SDC and SPEF. A partition pin's slack is the worst slack of its loads beyond
the pin (inside the partition for an input, outside for an output), which is
the model pin's own slack in the model run. The check fails when a slack
differs by more than 10 ps, or when the flat run times a pin or endpoint that
the model leaves untimed.

The margin of 10 ps is the hold margin to which both levels are repaired
(``HOLD_SLACK_MARGIN``). A model that is off by more than that can turn a
hold that the top met with the views into a miss in the layout, or hide a
setup miss of the same size. It lies below the 25 ps that a driving cell in
the view's SDC adds.

Each check must reject a bad input (``make handoff-checks-bad``):

===========================  ================================================
Check                        Bad input
===========================  ================================================
pins                         ``tests/cases/handoff_pins_swapped.gds.txt`` (two
                             pins' labels swapped) and
                             ``handoff_pins_reordered.txt`` (two pins swapped
                             in the order), after the same small block passes
timing                       ``tests/cases/handoff_model_skewed.sdc``, the
                             model derated by 10% in place of 5%
read                         ``tests/cases/handoff_extra_pin.v`` (a pin that
                             the partition lacks) and
                             ``handoff_missing_cell.v`` (a cell of no view)
===========================  ================================================

The typical corner is not timed against flat timing, since flat timing covers
SS and FF only. The register file's own views come with the platform and are
not handed off.

Status
------

The design is not yet signed off. The figures measured in the runs are in the
README.
