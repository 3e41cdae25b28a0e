Integration notes
=================

Pompeii-RF is handed over as one hardened block, ``pompeii_rf``, which
contains six hardened copies of ``rf_cluster``. Its outline is an L of about
315 x 285 um. The integer scheduler fills the 95 x 30 um notch at the
northeast corner, and the execution units sit along the south edge. The
design is described in Pompeii-RF specification, and the ports and their
behaviour in Pompeii-RF interface.

Deliverables
------------

``make handoff`` builds the hand-off views of both levels from the routed
databases.

==========  ===================  ==============================================
View        Levels               Content
==========  ===================  ==============================================
GDS         top, partition       layout, the top with the partitions in place
LEF         top, partition       abstract with pins, obstructions and the
                                 notch blockage
Liberty     top, partition       timing model per corner (SS for setup, FF
                                 for hold)
netlist     top, partition       Verilog after routing
SPEF        top, partition       extracted parasitics per corner
SDC         top, partition       constraints of modes ``func`` and ``shift``
==========  ===================  ==============================================

The partition netlist instantiates ``fakeregfile_64x64``, whose views come
with the ASAP7 platform and are not part of the hand-off. That macro has a
typical timing view only, so timing and power figures that include it are
estimates.

The flow also writes the pin order of each level, one file per level, which
gives the order of the pins along each edge. The scheduler and the execution
units should follow it, so that their wires to the notch and the south edge
run straight.

Clocks, resets and scan
-----------------------

===============  ==============================================================
Pin              What the chip provides
===============  ==============================================================
``clk``          core clock, 800 MHz (1.25 ns), at the north edge of the west
                 arm
``cfg_clk``      ring clock, 100 MHz (10 ns), asynchronous to ``clk``, at the
                 west edge
``rst_n``        core reset, active low, asserted asynchronously and released
                 through the block's synchronizer
``cfg_rst_n``    ring reset, the same as ``rst_n`` for the ring domain
``scan_en``      low in operation, high in scan shift
``scan_in``,     14 chains, one per clock domain of each level, at the west
``scan_out``     edge
===============  ==============================================================

In scan shift both clocks run at 10 ns with ``scan_en`` high. The two resets
are independent, and each can be applied alone while the other domain keeps
running (Pompeii-RF interface, section Resets). ``stall`` stays high while
the core is in reset, and the first cycle with ``stall`` low accepts
operations and results.

The block was built to these port budgets, with a ``BUFx4_ASAP7_75t_R``
driver and a 4 fF load assumed at every port:

================================  =============================================
Ports                             Budget outside the block
================================  =============================================
``sel_*``                         input delay 550 ps
``res_*``                         input delay 500 ps
``opnd_*``                        output delay 450 ps
``stall``                         output delay 500 ps
``cfg_*``, and every port in       40% of the 10 ns period
``shift``
================================  =============================================

Scheduler and execution units
-----------------------------

The block gives correct operands only while the scheduler and the execution
units keep rules R1 to R6 (Pompeii-RF interface, section Rules for the
scheduler and the execution units). In short:

* a cycle with ``stall`` high accepts nothing, and the scheduler presents the
  same operations again,
* a reader in another cluster has its CR no earlier than the cycle after the
  result arrives (R3),
* the results of one slice keep the burst limit of n + 8 in any n cycles (R4),
* a register is read only after it has been written, and not if its result
  was still in a write buffer at a core reset (R5),
* a cluster is disabled and enabled only by the sequence below (R6).

Ring programming
----------------

The ring is 406 bits long, made of the top segment (22 bits) and six
partition segments (64 bits each). The bit map is in Pompeii-RF interface, section
Configuration ring.

Configuration:

1. Shift 406 bits with ``cfg_shift`` high, one bit a ``cfg_clk`` cycle. The
   first bit shifted ends in sr[0] of partition 5 and the last in sr[21] of
   the top, so the stream runs from partition 5 to partition 0 and then the
   top, each segment from sr[0] upward.
2. Raise ``cfg_update`` for one cycle. Two updates must be at least two
   ``cfg_clk`` cycles apart.

Readback:

1. Raise ``cfg_capture`` for one cycle.
2. Keep ``cfg_shift`` low for four ``cfg_clk`` cycles.
3. Shift 406 bits. ``cfg_out`` shows sr[0] of partition 5 first, in the same
   order as the configuration stream, so one pass can read the counters and
   shift in the next configuration.

``cfg_shift``, ``cfg_update`` and ``cfg_capture`` are never raised together.
After ``cfg_rst_n`` is released the ring waits two cycles in its reset
synchronizer and then issues an update of its own. Wait four ``cfg_clk``
cycles after the release before the first ring operation, so that the first
update from outside comes two cycles after the ring's own.

To disable cluster c, the scheduler stops selecting it and waits until it has
received the last result of cluster c's operations and the operands of its
last operation. Then the ring writes enable bit c to 0 with the other fields
unchanged. While the cluster is disabled no register of slice c is read.

To enable cluster c, the ring writes enable bit c to 1, then captures and
reads back until the enabled status of cluster c shows 1. Only then does the
scheduler select the cluster again.

Power and bumps
---------------

The block has two supplies, VDD and VSS. Signals route up to M7, and M8 and
M9 carry the power mesh over the whole outline except the notch, so chip
routing does not cross the block. No pin, cell or wire of the block lies in
the notch.

VDD and VSS bumps sit on a 50 um grid over the outline in a checkerboard,
about 34 sites, and each bump lands on the M9 straps under its pad. The
static IR drop limit is 3% per rail at 1.25 times full-load power, measured
from the bumps. Drop in the package and in the chip grid outside the block
comes on top. Full-load power is estimated at about 120 mW before the first
power run.

The idle and two-cluster power figures assume that an execution unit whose
result port is not valid holds ``res_tag`` and ``res_data`` as they were, as
an idle unit's output register does. The block does not isolate those inputs:
random words on every invalid result port drive the top's buffers on the
result wires and take the idle figure from under 15% to about 20% of full
load (0.203 on T10 with R9).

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
files no longer need the project's Tcl. The functional mode holds
``scan_en`` low, as in sign-off.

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
* In shift, the model still holds the functional arcs, so it can only be
  more pessimistic there than the netlist.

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

The pin order is for now the pins as placed. It is compared in one function
(``pin_order_faults`` in ``scripts/handoff/check_pins.py``), which will read
the pin-order file once its format exists.

The timing check reuses ``scripts/flat_timing.tcl`` for both runs. The model
run reads the partition's Liberty first and gives no partition netlist, so the
same script links the partitions as their model. Both runs read the hand-off
SDC and SPEF. A partition pin's slack is the worst slack of its loads beyond
the pin (inside the partition for an input, outside for an output), which is
the model pin's own slack in the model run. The check fails when a slack
differs by more than 10 ps, or when the flat run times a pin or endpoint that
the model leaves untimed. In shift only the optimistic side counts.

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

The design is not yet signed off. The views are built from the latest routed
databases, and the figures measured in the runs are in the README.
