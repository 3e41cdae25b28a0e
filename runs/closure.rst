Closure pass
============

This pass takes both levels from the first full pass towards sign-off with
two RTL changes that the review and T11's report asked for: the late bypass
capture (DR-15) and the column feedthrough that gives the top's wires repeater
sites inside the partitions. Each run below was judged at placement or global
routing before any detailed route.

R12a: the capture alone
-----------------------

R12a built the partition with the capture (first structure, a match bit that
selected the captured value in each operand stage) on a 120.15 um die, with
the scan-enable tree, the chain ends on reset registers and the denser M5
straps over the macros. Synthesis gave 46,017 cells. It was stopped during the
repair after global routing, since the capture's structure changed.

=====================  ==========  ==========
Stage                  Setup (SS)  Overflow
=====================  ==========  ==========
after the tree         -29.9 ps
global route           -43 ps      0
=====================  ==========  ==========

The worst paths ran from ``res_tag`` through the capture's match bit, which
fanned out to 256 mux selects per source, into O7 and O8.

R12b: with the column feedthrough
---------------------------------

R12b added the feedthrough buses (461 lanes north, 258 south) on the same
RTL. The pin plan placed 4,007 pins on 2,426 slots per edge. Global routing
failed with 3,194 overflows, 2,964 of them on M5, with the vertical layers at
81% of their adjusted capacity::

    M3              400620        324596           81.02%             0 /  1 /  3
    M5              357938        290425           81.14%             0 /  5 / 2964

The global-route adjustments of M3 and M5 came down from 0.35 and 0.25 to
0.2 and 0.1, which the router's capacity needed for 719 more vertical nets.

R12: the partition of this pass
-------------------------------

R12 has the restructured capture (the held value is the fallback ahead of the
own-result compare, so no late match bit fans out to the operand stages) and
the feedthrough, from synthesis: 46,642 cells, 7,023 um2 of cells and macros
at 50% utilization at the floorplan.

=====================  ==========  ==========
Stage                  Setup (SS)  Overflow
=====================  ==========  ==========
placement              -34.4 ps
after the tree         -44.1 ps
global route           -46.0 ps    0
=====================  ==========  ==========

The worst path at global route, from ``res_tag[3]`` into O8, shows the cause:
after the 9-bit compare, ABC placed the late match at the head of a chain of
eight AO and OA gates through the broadcast select, where the RTL has it at
the last mux level::

    res_tag[3] (in)                        971.68
    _43404_/Y (NOR3x2_ASAP7_75t_SL)        1089.88   match
    _43945_/Y (AO21x1_ASAP7_75t_SL)        1220.56
    ...                                               eight AO/OA levels
    data_q[43]$_DFF_P_/D                   1501.50   slack -45.99

R13: the bypass compare kept as a module
----------------------------------------

ABC maps for delay without the input arrival times, so it does not know that
``res_*`` arrives 630 ps into the cycle. R13 keeps both copies of
``cluster_bypass`` (CR's and the capture's) as modules through synthesis
(``SYNTH_KEEP_MODULES``), so the own-result compare and the last mux level stay
the last logic ahead of the operand stages. Everything else is R12.

=====================  ==========  ==========  ==========
Stage                  R12 setup   R13 setup   R13 hold
=====================  ==========  ==========  ==========
placement              -34.4 ps    -4.4 ps
after the tree         -44.1 ps    -21.3 ps    +10.0 ps
global route           -46.0 ps    -2.4 ps     +6.9 ps
=====================  ==========  ==========  ==========

Setup at SS, hold at FF, from the flow's timer. R13 globally routed with no
overflow and 703,306 um of wire, M3 at 70% and M5 at 75% of their adjusted
capacity. Its worst path at global route starts at ``bcast_in_tag[16]`` and
ends at a cache entry's use count.

T12: the top against R12's global-route views
---------------------------------------------

T12 is the first top with the column feedthrough: a 389.718 x 338.04 um die
(131,740 um2 against the goal of 132,000 um2), columns and rows 129.6 um apart
with 9.45 um channels, and the results entering the band through both
partitions of their column. It ran from synthesis to global routing against
R12's global-route views and was stopped during the repair after global
routing.

=====================  ===================  ===================
Stage                  T11                  T12
=====================  ===================  ===================
placement (ideal)      not recorded         +1.0 ps
after the tree         -38.5 ps             -132.7 ps
global route           -210.9 ps, 0 ovfl    0 overflow
=====================  ===================  ===================

.. figure:: ../doc/pompeii_rf_t12_cts.png

   T12 after the clock tree: the top's cells all stand in the band, the
   channels and the south strip hold only port buffers and the partitions'
   clock, and the south-edge pins sit under their columns.

Global routing used 1,217,326 um of wire, M7 at 1.8% (T11 carried the results
and the north row's pins over the partitions on it), and no layer above 39%::

    M4             1124264        432745           38.49%             0 /  0 /  0
    M7             3101134         56341            1.82%             0 /  0 /  0

The result wires into the broadcast registers no longer appear among the
worst paths. The worst after the tree are the south row's select inputs,
which now run along the band and through the north partition's southbound
lanes into C0::

    sel_src_hint[2] (in)                      1298.38
    place14292/Y (BUFx16f_ASAP7_75t_SL)       1499.01   band wire
    u_cluster3/feed_south_out[200]            1651.98   153 ps, 193 ps slew
    u_cluster0/sel_src_hint[2]                1661.26   slack -132.74

The crossing of the north partition takes 153 ps in R12's global-route view,
inside the lanes' 210 ps budget but too slow for the select path, whose
budget (550 ps input delay and up to 300 ps of top wire) predates the
feedthrough. The next run gives the select and result lanes a budget of
their own in the partition's SDC, and the specification's budget table gets
the select path's new length.

T13: the top against R13's global-route views
---------------------------------------------

T13 is T12's top, from synthesis, against R13's global-route views. It met
timing at placement within 7 ps (36 endpoints, ideal clocks), and after the
tree it missed by 128.8 ps at SS at 529 endpoints in four classes::

    u_cluster0/sel_src_hint[6]          -110.0   south row's selects
    u_cluster4/res_tag[15]               -90.9   north row's result tags
    u_arbiter.deadline$_SDFF_PN0_/D      -63.3   south partition's stall_req
    u_arbiter...u_icg/ENA                -41.4   south partition's miss_tag
    u_cluster0/stall                     -35.6   stall into the south row

The select path runs about 420 um from the notch: 70 um down and 140 um west
in the band, about 60 um to the lane, 102 ps across the north partition and
into C0, 379 ps of top wire against the 300 ps that the partition's budget
left. The result tag reaches the north partition after 101 ps in the south
partition's lane, with a slew of 281 ps at 39 fF, which the partition's model
turns into 250 ps of setup. Both lanes were bare wires (see R14a). The two
arbiter paths leave a south partition, cross the north one in its lanes and
then pass ``stall`` or the miss compare, whose fanout of about 140 the
placement repair buffered as a chain of four buffers (300 ps).

Global routing found no overflow (1,215,891 um). The repair after it
(slew, capacitance and hold; 884 buffers in 713 nets) left hold at -15.9 ps
in the return crossbar, and its incremental route ended with three gcells in
the band one track over capacity, which stopped the flow (GRT-0116). T13 was
not run further, since R14 changes the partition's views. The incremental
route now accepts such overflow and leaves it to the detailed router.

R14a: lane and select budgets
-----------------------------

R14a is R13 with the partition budgets that T13 asked for (commit dc845fb): a
select minimum input delay of 80 ps and a maximum of 900 ps, and 70 ps for
the crossing of the lanes into selects, ``stall`` and results, with 40 fF on
the northbound result lanes. At global routing it missed setup by 194.4 ps
(TNS -36,580.6 ps), all on those lanes::

    feed_north_in[116] (in)     67.20 fF  269 ps slew
    feed_north_out[116] (out)             725 ps slew    slack -194.36

A lane is an input port wired straight to an output port. The flow's port
buffering skips such a net, and the repair does not buffer a net that a port
drives, so every lane of R13 was a bare 120 um wire as well (98 ps and 193 ps
of slew on a 10 fF load). R14 puts a buffer in each lane at the floorplan
(``flow/rf_cluster/floorplan.tcl``), which makes both halves of the lane
nets of a cell that the port buffering and the repair then treat as any
other. The select inputs lost their hold buffers as intended. With 50 ps less
budget, their paths into the capture's first clock gates went from +5.4 ps
to +10.2 ps, and the worst select path, into ``idle``, read -4.6 ps.

R14b: one buffer a lane
-----------------------

R14b put one buffer in each lane at the floorplan, held through the removal
of synthesis buffers at global placement. The port buffering then added an
output buffer to each lane, and the repair rebuilt the lanes. Setup at global
routing improved to -93.1 ps (TNS -29,261.9 ps), still all on the lanes: the
repair drove the far pin from a BUFx24 near the near end, over about 110 um
of wire into the 40 fF load::

    feed_north_in[190] (in)                   910.08
    feed_north_buffer_190231/Y (BUFx12f)      929.59
    place9962/Y (BUFx24)                      966.08   57 fF
    feed_north_out[190] (out)                1067.57   307 ps slew, slack -93.12

Everything else met: the select inputs' worst path +6.9 ps, hold +16.4 ps at
SS and +10.0 ps at FF, no overflow. R14 places a BUFx12f at each lane's input
pin and a BUFx16f at its output pin after global placement, and keeps them
from the repair, so that the wire between them and the top's load each have a
strong driver at the right end.

R14: a buffer at each end of every lane
---------------------------------------

R14 (commit 2d57527) places a BUFx12f at each lane's input pin and a BUFx16f
at its output pin after global placement and keeps them from the repair.
Setup misses only on the lanes:

=====================  ==========  ===========  ==========
Stage                  Setup (SS)  TNS          Hold (FF)
=====================  ==========  ===========  ==========
placement              -60.3 ps    -20,751 ps
after the tree         -75.9 ps    -26,830 ps   +10.0 ps
global route           -87.3 ps    -18,731 ps   +10.0 ps
=====================  ==========  ===========  ==========

Global routing found no overflow (713,724 um, 60.5% of the adjusted
capacity). The select inputs' worst path is +10.3 ps and every other path
outside the lanes meets. A lane now drives the top's load with a sharp edge
(45 ps of slew into 41 fF, against 281 ps in R13), but its crossing takes
157 ps, 114 ps of it from the input buffer's pin to the output buffer's, a
120 um wire whose resistance the global route's layers leave high::

    feed_north_in[185] (in)                           928.17
    feed_north_in_buffer_18515510/Y (BUFx12f)         954.10   25 fF
    feed_north_out_buffer_18515511/Y (BUFx16f)       1068.26   41 fF
    feed_north_out[185] (out)                        1078.66   slack -87.33

A probe on R14's tree database with a resistance-aware global route (the
10% most critical nets on the least resistive layers) took that wire from 114
to 77 ps and the worst lane to -50.7 ps. The 70 ps budget therefore needs
both that route and a repeater in the middle of each lane, which the held
buffers keep the repair from adding. R14 was routed as
it stands, so that the partition's other items could be judged on a routed
netlist of this pass, and the lanes stay an open setup item of the partition
at its 70 ps budget.

R14's detailed route converged to 0 violations in ten passes (1 h 55 min on
12 threads, on a machine shared with the top), with 611,419 um of wire and
59.1% utilization after filling. On the extracted parasitics the flow's timer
reads setup -113.9 ps at SS (TNS -33,264 ps) and hold +8.4 ps at FF. Of 1,321
failing paths, 974 end off the lanes, the worst -46.5 ps into O1 from the
result inputs, where global routing had read +10 ps or better; the threshold
swap ECO that closed R11's -49.2 ps was not run on R14 in this pass.

.. figure:: ../doc/rf_cluster_r14_routed.png

   R14 after detailed routing, with the main-file macros in the north
   corners.

The lane buffers reached the routed database with their supply pins open:
global_connect passes over cells marked do-not-touch, and the flow marked
them before connecting them. CI's placement check found it (2,876 open pins)
on the next commit. ``flow/common/connect_supplies.tcl`` joined them on R14's
final database before its sign-off run, and the flow now connects them
before the hold.

T14: the top against R14's global-route views
---------------------------------------------

T14 is T13's top (with the incremental route that accepts overflow) against
R14's global-route views. After the tree it misses setup by 78.1 ps at SS at
70 endpoints (T13: -128.8 ps at 529), and hold is +31.4 ps at SS:

====================================  ==========  ==========
Endpoint class                        T13         T14
====================================  ==========  ==========
south row's selects (``u_cluster0``)  -110.0 ps   +6.9 ps
north row's result tags and valids    -90.9 ps    -88.6 ps
arbiter's ``deadline``                -63.3 ps    -62.1 ps
``stall`` into the south row          -35.6 ps    -25.5 ps
====================================  ==========  ==========

The selects now meet. The north row's results still miss: the south
partition's lane takes 141.7 ps in its view (R14's lanes at global routing,
against the 70 ps budget), and the partition's result inputs leave the top
130 ps in all. ``deadline`` and ``stall`` start at a south partition's
``stall_req``, cross the north partition, and pass the OR and the
distribution of ``stall``, whose fanout of about 140 the placement repair
buffers as a chain.

Global routing found no overflow (1,217,282 um, 21.4% of the adjusted
capacity). On its parasitics, after the hook's slew, capacitance and hold
repair, setup reads -362.9 ps at SS (TNS -81,174.3 ps) and hold -10.9 ps at
FF. The worst paths are the result wires along the band into the far
broadcast copies, where a BUFx24 that the repair added drives 70.6 fF and
the next buffer arrives 606 ps later, then the arbiter and the return
crossbar::

    res_data[498] (in)                          1304.41
    u_cluster0/feed_north_out[114]              1462.86   south partition's lane
    u_cluster3/feed_north_out[114]              1589.16   north partition's lane
    wire16443/Y (BUFx24)                        1636.53   70.59 fF
    place13752/Y (BUFx3)                        2242.77   606 ps
    gen_broadcast[2]...data_q[50]/D             2263.31   slack -362.95

.. figure:: ../doc/pompeii_rf_t14_cts.png

   T14 after the clock tree: the top's cells crowd the middle of the band
   above column 1 and thin out towards its ends; the channels and the south
   strip hold only port buffers.

The top repairs setup after the tree only (SKIP_INCREMENTAL_REPAIR, since
the repair after global routing stopped for over 20 minutes on one net in
T3), so these paths were never repaired on routed wires.

A probe on T14's global-route database (three threads, about 30 minutes)
held wires to 100 um and then repaired setup on the global route's
parasitics:

=============================  ==========  ============  =========
Step                           Setup (SS)  TNS           Hold
=============================  ==========  ============  =========
as routed                      -362.9 ps   -81,174.3 ps
wires held to 100 um           -197.7 ps   -68,357.2 ps
setup repair                   -123.9 ps   -4,210.1 ps   -14.1 ps
=============================  ==========  ============  =========

The 75 endpoints left are ``stall`` into the south row, the broadcast
copies' clock-gate enables, the north row's result inputs through the south
partition's lanes and the south row's selects. The hook after global routing
now makes both repairs (commit of this record); no top has been run with it.

R14's sign-off run
------------------

``signoff run -j 10 signoff/rf_cluster.toml -D layout=base`` on R14's
finished database (the base variant; the threshold-swap ECO was not run).
It ended SIGNOFF FAIL (24 groups passed; levels and faults not
applicable)::

    PASS  placement grid size structure macros design crossings equiv
    PASS  parasitics corners lvs rtl coverage bench drc routing power
    PASS  gatesim mutants
    FAIL  electrical   the slew row of the pending list has nothing left to hold
    FAIL  slack        setup/func/SS -43.9 ps (813 endpoints), output_setup
                       -113.9 ps at SS (393), hold/shift/SS -60.7 ps (85)
    OPEN  ir           VDD 1.09%, VSS 1.17% against 0.6%
    PASS  clocks constrained sdc goals (die_area_um2 14,436 against 14,500)
    FAIL  exceptions   a set_max_delay of the shift SDC without a reason
    FAIL  record       eleven figures off R11's record in signoff.csv

The exceptions item is an artifact of this run: the shift SDC was edited
while it ran (the select minimum), and the check read the new text at the
old line numbers. An early run of the sign-off command on the current files
passes it (0 of 10 exceptions without a reason). The record still holds
R11's figures (old RTL), and is written again only from a run that is
signed off.

Slew now passes at every corner, which the scan-enable tree was built for
(R11: 86 pins over the limit), so the pending row is gone. Four-state and
scan-shift checks of the routed netlist were not run.

R14's routed netlist: four-state, scan shift and shift hold
-----------------------------------------------------------

Run on R14's finished database (base variant) after its sign-off run:

* ``scripts/four_state_sim.py --design rf_cluster --netlist`` on R14's
  ``6_final.v``: 0 unknown outputs in 736 cycles after reset (R11:
  ``scan_out[0]`` unknown in 78), so the stitching that ends chain 0 on the
  stall request register serves. The pending row is removed.
* ``scripts/scan_shift_sim.py`` on the same netlist: chain 0 (6,092 flops,
  ``clk``) and chain 1 (73 flops, ``cfg_clk``) shift 6,156 and 137 bits with
  none wrong (SCAN SHIFT PASS).
* ``signoff run signoff/rf_cluster.toml -D layout=base --only slack -j 2``
  with the shift SDC that carries the select inputs' 80 ps minimum: shift
  hold passes at every corner (the command asks for the pending row to be
  removed, and it is), func hold +8.4 ps; setup and the lanes as in the whole
  run (-43.9 ps into O1, lanes -113.9 ps at SS, -89.4 ps at TT, -74.0 ps at
  FF).

R15: a third buffer in the middle of every lane
-----------------------------------------------

R15 (flow of 50526dc) is R14 with a BUFx12f in the middle of each lane's
crossing, placed and held like the end buffers, and with the global router's
resistance-aware mode for the 10% most critical nets. It was run again from
global placement on R14's floorplan. A first try that also staggered the
output buffers inward by up to 6.5 um (four bands of 2.16 um) was stopped at
its tree, on the reading that the lanes of the farthest band were the worst
at placement (-71.7 ps, 22.9 ps of it on the wire from the output buffer into
the top's 40 fF). The second try, with the output buffers at their pins and
only the middle buffers staggered, read the same (-72.6 ps), so that reading
was wrong: the worst lanes (``feed_north`` 63, 127, 191 and 255) are those
whose M5 pins lie over main-file copy B, at x = 116.9 to 117.3 um, where the
end buffers stand beside the macro about 10 um from the pin (lane 255: output
buffer at (107.4, 114.8) um, pin at (117.3, 120.1) um, 18.8 ps of wire into
the 40 fF). Keeping the fast lanes' pins off the macros is left to a later
run, since it changes the pin order that the top reads.

==========================  ==============  ==============
Stage (flow's timer, SS)    R14             R15
==========================  ==============  ==============
placement, worst lane       -75.3 ps        -72.6 ps
global route, worst         -87.3 ps        -57.0 ps
global route, TNS           -18,730.8 ps    -17,375.4 ps
global route, non-lane      met             -2.2 ps (O6)
global route, hold (FF)     +10.0 ps        +10.0 ps
cells at global route       52,259          52,863
wire at global route        713,724 um      712,474 um
overflow                    0               0
==========================  ==============  ==============

A lane at global routing, ``feed_north_in[191]`` to ``feed_north_out[191]``
(ps at SS)::

    feed_north_in[191] (in)             5.9
    feed_north_in_buffer/Y (BUFx12f)   25.1
    feed_north_mid_buffer/Y (BUFx12f)  36.7   about 58 um of wire before it
    feed_north_out_buffer/Y (BUFx16f)  47.9   58 um of wire and the 40 fF
    feed_north_out[191] (out)          11.3
    crossing                          126.9   budget 70, slack -57.0

In the placement estimate of R15 (lane 25, whose pins lie clear of the
macros) the three buffers' own delays add to 95.1 ps at SS (24.8, 28.7 and
41.6 ps, the last into the 40 fF) and the wires to 34.1 ps, so a crossing of
117 um with buffers of this kind does not meet the 70 ps budget of the
partition's SDC even before the routed wires. The budget is the share of the top's path from the
result ports through the south partition into the north partition's result
inputs, and of the selects and ``stall`` the other way; what the lane takes
beyond it the top must find elsewhere on the same path, which T15 shows it
cannot (below). The budget therefore stands, and the lanes stay a listed
miss with this figure and cause.

R15's detailed route (8 threads, so that the top's route could run beside
it on 7) converged to 0 violations in 15 passes (31,271, 9,191, 8,573, 740,
224, 89, 33, 30, 14, 14, 11, 10, 9, 9, 0) in 2 h 56 min, with 610,321 um of
wire and a peak of 22.1 GB. The threshold-swap ECO (``make rf_cluster-eco``)
made 1,081 swaps, every signal net keeping its wires; the flow's final report
on the extracted ECO variant reads setup -80.5 ps at SS (TNS -30,618.2 ps
before the swaps, -22,143.3 ps after), -33.3 ps at FF, hold +6.8 ps at FF and
+20.7 ps at SS. No picture of R15 was made.

R15's sign-off slack run
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rf_cluster.toml --only slack,ir -j 8`` on the ECO
variant (not a whole run, so no verdict): slack OPEN, 32 of 36 items passed.
Setup at SS -10.9 ps at 2 of 12,617 endpoints (``sel_valid[1]`` into the
idle register; R14 before any ECO: -43.9 ps at 813); the lanes -80.5 ps at
SS, -50.9 ps at TT and -33.3 ps at FF at 348 of 2,030 output endpoints (R14:
-113.9, -89.4 and -74.0 ps); hold passes in both modes and at every corner.
IR OPEN: 1.03% on VDD and 1.14% on VSS against 0.6% (R14: 1.09% and 1.17%),
at the lane output buffers beside copy B.

R15's whole sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run -j 8 signoff/rf_cluster.toml --record`` on the ECO variant
(1,417 s): SIGNOFF OPEN, 26 checks passed, ir and slack open (both listed in
``signoff/pending``), no check failed. Slack and IR give the figures of the
slack run above (setup -10.9 ps at 2 endpoints, lanes -80.5 ps at SS, IR
1.03% and 1.14%). Bench, coverage, mutants, gate-level simulation,
equivalence, RTL match, crossings, macros, DRC, LVS by tracing, routing,
power (35.0 mW at full load, SS), electrical, clocks, exceptions,
constrained and sdc pass; the exceptions check, which failed on R14 for an
exception without a reason, passes. ``runs/signoff.csv`` holds this run's
figures; the partition is not signed off.

R16: supply straps beside the macros and along the north edge
--------------------------------------------------------------

R15's IR hotspot lies where two gaps of the grid meet. Beside each main-file
macro the rows end 2 um from it (``MACRO_ROWS_HALO_X``), and the core's M5
strap nearest the macro falls inside the macro grid's halo and is cut, so the
last 4.4 um of each row beside copy B (x 104.2 to 108.6 um) and 6.3 um beside
copy A are fed from one side only; and the core's M6 straps at 5.4 um leave
3.6 um of rows above the last one (y 115.2 um). R15's sign-off IR map put
the worst 10 um square there (1.03% VDD, 1.14% VSS) and the rest of the
north band at 0.55 to 0.7%. A smaller macro halo would not help, since the
rows end 2 um from the macro anyway.

The grid is now rebuilt before global routing (``flow/rf_cluster/grt_pre.tcl``)
with one more M5 pair next to the row ends on each side of the die and one
more M6 pair along the north edge, which becomes a supply pin like the other
M6 straps. On R15's tree database the flow's own grid analysis
(``analyze_power_grid`` at SS, placement parasitics, equal power) read 0.51%
on VDD with the floorplan's grid and 0.23% with the straps. Since the
straps come after placement, R16 is R15's placement and tree with the new
grid, and a run from a clean checkout repeats it.

R16's global route equals R15's: setup -57.0 ps at SS (TNS -23,537.4 ps),
hold +10.1 ps at FF, no overflow, 711,792 um. Its detailed route runs on
twelve threads (the count is pinned in ``flow/flow.mk``); a first try on
eight was stopped by the machine's memory limit 30 minutes in, while the
top's sign-off, flat timing and power runs shared the machine. The second
converged to 0 violations in 13 passes (31,610, 9,344, 8,902, 894, 227,
122, 76, 43, 42, 42, 2, 2, 0) in 2 h 27 min, with 609,847 um of wire and a
peak of 23.4 GB. The flow's final report on the routed base variant reads
setup -81.4 ps at SS (TNS -57,645.5 ps), -31.5 ps at FF, hold +7.9 ps at FF,
and a drop of 1.87 mV on VDD and 1.74 mV on VSS (R15's ECO variant: 4.00 and
4.59 mV in the same report).

The threshold-swap ECO made 2,126 swaps, every signal net keeping its wires;
the flow's final report on the ECO variant reads setup -77.4 ps at SS (TNS
-22,540.5 ps), hold +7.9 ps at FF. The picture is
``doc/rf_cluster_r17_routed.png`` (R17, the same route).

R16's whole sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run -j 8 signoff/rf_cluster.toml --record -D layout=r16``, where
``r16`` names R16's ECO variant (1,285 s): SIGNOFF FAIL, 26 checks passed.
IR drop now passes, 0.45% on VDD and 0.43% on VSS against 0.6% (R15: 1.03%
and 1.14%), its worst at main-file copy A (5.3, 105.0 um); the run failed
only because the two IR pending rows had nothing left under them, and they
are removed. Slack stays open: the lanes -77.4 ps at SS, -48.5 ps at TT and
-31.5 ps at FF (372 of 2,030 output endpoints at SS; R15 -80.5 ps), and setup
-29.7 ps at SS at 99 endpoints, ``stall`` into the idle register (R15: -10.9
ps at 2, from ``sel_valid[1]``), the same cone through another route. Hold
passes in both modes (+8.2 ps at FF). Power 35.32 mW at full load (SS). Every
other check passes as in R15's run. ``runs/signoff.csv`` holds R16's figures.
A run of ir and slack alone with the updated list (``--only ir,slack``, so
no verdict) reads ir PASS and slack OPEN.

R16's views were written (one corner a session), but the top was not
finished with them. The new M6 pair conflicts with the top's grid: over
each partition the top's M8 straps lie in the gaps between the partition's
M6 straps, and in the partition's frame T15's database has a VSS M8 strap
from 118.39 to 119.99 um and a VDD one from 115.79 to 117.39 um. R16's VDD
M6 strap at 118.44 um lies under the VSS M8, which the top's grid script
rejects (an M6 strap under M8 of the other net). Before a top run with the
new grid, the pair must move (VSS under the VSS M8, VDD under the VDD M8),
and R16's global and detailed routes be run again.

R17: one VSS strap along the north edge
---------------------------------------

R17 keeps R16's routed database and changes only its supply grid, in the ECO
stage (``flow/rf_cluster/grid_eco.tcl``, called from ``flow/common/eco.tcl``).
Of the north pair, the VSS strap moves up into the VDD strap's place (118.44
to 118.728 um, under the top's VSS M8) with its 35 M5-to-M6 vias moved by
the same 0.384 um onto the VSS M5 straps, and the VDD strap is removed with
its vias and its pin shape. A stack onto a strap at 118.056 um would put an
M8 pad 0.041 um from the top's VSS M8, so the only place left for a north
strap without routing again is under the M8 of its own net. A VDD strap
under the top's VDD M8 (115.79 to 117.39 um) crosses the routed M6 signals
and needs a new route. The threshold swaps equal R16's (-77.4 ps at SS in
the flow's timer), and the flow's final report found every supply shape
connected.

The whole sign-off run (``signoff run -j 6 signoff/rf_cluster.toml --record
-D layout=r17``, 2,020 s) reads SIGNOFF OPEN with 27 checks passing and only
slack open:

=============================  =================  =================
Item                           R16                R17
=============================  =================  =================
IR drop, VDD (limit 0.6%)      0.454%             0.590%, at a north
                                                  lane buffer (63.4,
                                                  118.53)
IR drop, VSS                   0.426%             0.424%
setup, SS                      -29.7 ps (99)      -29.7 ps (98)
outputs, SS (lanes)            -77.4 ps (372)     -77.4 ps (372)
hold, FF                       +8.2 ps            +8.2 ps
power, full load               35.32 mW           35.32 mW
=============================  =================  =================

Without its north VDD strap the band above 115.5 um is fed on VDD from the M5
straps only, and VDD's worst node moved there, 0.01 points inside the limit.
The scan-shift check (chains of 6,092 and 73 flops) and the four-state
check (0 unknown outputs in 736 cycles) pass on R17's netlist. The picture
is ``doc/rf_cluster_r17_routed.png``.

T15: the top with its repair on the global route
------------------------------------------------

T15 is T14's top and floorplan (flow of 30355dd) against R14's global-route
views, with the hook after global routing now repairing wire length and
setup on the global route's parasitics before hold (four threads). After the
tree it equals T14 (-78.1 ps at SS, TNS -2,534.1 ps). The hook took 77
minutes:

=============================  ==========  ============  =========
Step                           Setup (SS)  TNS           Hold (FF)
=============================  ==========  ============  =========
T14, as routed (no repair)     -362.9 ps   -81,174.3 ps  -10.9 ps
T14 probe, setup repair        -123.9 ps   -4,210.1 ps   -14.1 ps
T15, during the setup passes   -136.1 ps   -5,228 ps
T15, after the repair          -185.3 ps   -6,984.9 ps
T15, after hold repair (627    -187.4 ps   -9,043.9 ps   -13.0 ps
buffers), legalization and
the incremental route
=============================  ==========  ============  =========

The repair's last pass ended 49 ps worse than its best, and the hold buffers
and the incremental route cost a further 2 ps at the worst endpoint. Global
routing found no overflow (1,217,282 um before the repair). The worst
endpoints, by class (probe on T15's global-route database)::

    broadcast clock-gate enables, far copies   -187.4 ps  gen_broadcast[2] results 0, 1, 6, 7
    broadcast data registers, far copies       -119.5 ps
    north row's result tags and valids         -101.7 ps  u_cluster4, u_cluster3
    stall into the partitions                   -91.6 ps  u_cluster2, u_cluster0

The broadcast copies' enables and data come from the result valids and
data that climb through both partitions of a column and run along the band;
the north row's results cross the south partition's lanes (141.7 ps in R14's
views); ``stall`` starts at a partition's ``stall_req``, crosses a north
partition into the band and returns. Each path crosses one or more lanes of
about 120 ps at SS, which is what none of the top's repairs can shorten.

T15's detailed route (7 threads beside R15's 8) converged to 0 violations
in nine passes (34,719, 8,725, 8,541, 469, 46, 29, 27, 27, 0) in 2 h 39 min,
with 1,071,768 um of wire and a peak of 25.5 GB: the first top of this
design whose detailed route converged (T11 ran the first pass only).

T15 finished with R15's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R15's views were written one corner a session (clock latency 244.5 ps at SS,
182.1 ps at TT, 146.1 ps at FF). The envelope check passed them against the
global-route views that T15 was routed against (R14's), and T15's fill, final
report and GDS ran on them in 6 minutes (the recipe of ``make
pompeii_rf-finish``, with the routed stage held as made). The flow's final
report: setup -206.6 ps at SS (TNS -16,855.9 ps), +102.4 ps at FF; hold
-33.0 ps at FF (TNS -1,662.1 ps) and -9.9 ps at SS.

T15's whole sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run -j 4 signoff/pompeii_rf.toml -D views=<R15's views>`` (4,278 s,
most of it DRC on 266 of 1,326 windows): SIGNOFF FAIL. 21 checks pass, among
them bench, coverage, mutants, gate-level simulation, equivalence, RTL match,
crossings, macros, structure, grid, power (239.8 mW at full load, each
partition at R15's 34.98 mW), exceptions, constrained and sdc. LVS by tracing
and routing pass, so T11's 1,161 shorts are gone; they failed only because
their pending rows (T11's shorts) had nothing left under them, and the rows
are removed. Record failed on T11's figures (since renewed, below). Open:

=========================  =====================================================
Item                       T15 with R15's views
=========================  =====================================================
setup, SS                  -198.7 ps, 381 of 18,567 endpoints, TNS -14.43 ns,
                           res_valid[7] into gen_broadcast[2]'s result 7 clock
                           gate (T11: -252.8 ps at 1,162)
setup, TT                  -10.0 ps, 1 endpoint
hold                       -33.0 ps at FF (149 endpoints, partition slice_data
                           into the return crossbar), -15.0 ps at TT, -9.9 ps at
                           SS (miss_group into the arbiter's queues)
slew                       301 pins over 0.32 ns at SS, 16 at TT and FF (worst
                           0.607 ns at a far broadcast copy's data register)
clock slew                 171.2 ps at TT at 72 gated leaves of the return
                           crossbar (limit 60 ps)
IR                         2.34% VDD, 2.91% VSS against 1.8%, at the partitions
DRC                        V8.AUX.1, 23 markers in the first channel
levels                     R15's whole run is OPEN
=========================  =====================================================

The hold misses follow from the top's tree and hold repair being balanced to
R14's global-route views, whose latencies differ from the finished
partition's. The DRC markers are 0.04 um wide M8-to-M9 via arrays at x =
126.33 um: the core grid's M8 straps, cut at each partition, resume 0.039 um
inside the VDD M9 strap there, and pdngen joins that overlap with a via array
narrower than its cut (44 such arrays in the database, found by a query of
the final database); the top's grid script needs to join those pieces or drop
such vias at the next top run.

Own checks on T15 and R15
~~~~~~~~~~~~~~~~~~~~~~~~~

On the final netlists (T15 finished with R15's views, R15's ECO variant):

* ``flat-timing`` fails: setup -207.2 ps at SS (the core reset
  synchronizer's output into u_cluster2's register-cache clock-gate
  enables, a path the top's run with the partition's Liberty does not show
  as its worst), hold -39.2 ps at SS and -47.3 ps at FF (partition miss and
  slice outputs into the arbiter's queues and the return crossbar), about
  14 ps worse than the top's sign-off run with the Liberty views.
* ``power-ratios`` passes: standard cells of both levels at SS 158.84 mW at
  full load; idle 0.077 (12.24 mW), two clusters 0.326 (51.85 mW), every pin
  annotated; estimates on the abstract macro model.
* ``ir-total`` fails: 5.06% at 1.25 times full load against 3% (top 3.64%,
  partition 1.43%).
* ``pompeii_rf-scan-sim`` passes: all 14 chains (5,400 and 34 top flops,
  6,092 and 73 in each copy) shift intact, and the one-flop-short chain is
  caught. Its first run stopped at the trace from ``scan_in[2]``, which
  reaches a north-row partition through a south-row lane; the trace now
  follows lanes.
* ``make handoff`` (three threads, about 35 minutes) built every view of
  both levels. Pin check and read check pass; the timing check fails: the
  partition's Liberty model against flat timing differs in setup by -82.9
  to +276.8 ps at SS and -34.9 to +163.8 ps at FF (largest at
  ``cfg_rst_n`` and the lane pins), and in hold by -91.8 to +59.0 ps at SS,
  against a 10 ps margin.
* ``rf_cluster-scan-sim`` passes on R15 alone (chains of 6,092 and 73
  flops), and its broken case is caught.
* ``four-state`` passes: 0 unknown outputs on both RTLs and on R15's routed
  netlist (736 cycles).
* ``clock-gate-coverage`` passes (partition 98.4%, top 96.9%), ``slvt-share``
  passes (partition 5.5%, top 2.5%), and both pin checks pass on the final
  databases (4,007 and 2,775 pins).

T16: the top against R17's final views
--------------------------------------

T16 runs the top's flow from synthesis against R17's views, the finished
partition's LEF, Liberty and latencies, so that the tree, the hold repair and
the repair on the global route see the partition as it is. T15 was routed
against R14's global-route views: the input ``bcast_in_data[106]`` had 15.1
fF there and 27.1 fF in the finished partition's Liberty, and the far
broadcast copies' inverters (INVx1) that drive such pins were left small,
which gave most of T15's 301 slew misses (worst 0.607 ns). The same
difference in clock latency gave its hold misses.

The grid script now carries each M8 strap over a partition out to the ends
of the core grid's pieces on both sides, and replaces pdngen's narrow
M8-to-M9 vias where a piece ended inside an M9 strap. At T16's floorplan it
replaced the 44 such vias (0.039 um wide) of the first channel, and its check
found no via under 0.5 um left on an M8 strap. Every one of the 270 partition
M6 straps, R17's north VSS strap among them, got at least 15 via stacks.

T16's first global route stopped after 71 minutes in the hook's setup
repair with DRT-9419 (a buffer that the repair removed was still in the
router's pin-access set when the parasitics were updated). The hook now keeps
its buffers (``-skip_buffer_removal``) and bounds the repair at 60 passes,
and the stage ran again from T16's tree (82 minutes, four threads):

==============================  ==========  ============  =========
Step (flow's timer)             Setup (SS)  TNS           Hold (FF)
==============================  ==========  ============  =========
T15, after its hook             -187.4 ps   -9,043.9 ps   -13.0 ps
T16, tree                       -80.8 ps    -2,759.5 ps   +10.0 ps
T16, after repair_design        -399.5 ps   -60,896.5 ps
T16, after its hook             -234.0 ps   -10,894.1 ps  -7.8 ps
==============================  ==========  ============  =========

Its worst endpoint is ``stall`` into u_cluster0, which starts at a
partition's ``stall_req``, crosses a north partition's lane into the band and
returns through a lane, the class that no repair of the top shortens. The
first attempt, whose repair also removed buffers, had reached -173.2 ps at
a broadcast copy's clock-gate enable when it stopped. Global routing found
no overflow (1,226,608 um; M7 at 2.07%). The hook inserted 4,990 buffers for
1,208 slew and 3,583 long-wire violations and 296 hold buffers.

T16's detailed route (12 threads) converged to 0 violations, 1,084,300 um,
and the finish ran against R17's views (envelope and views checks pass). The
flow's final report: setup -249.7 ps at SS, +69.5 ps at FF; hold -6.1 ps at
SS and -8.2 ps at FF.

T16's sign-off run of some checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run -j 8 signoff/pompeii_rf.toml --only
electrical,slack,clocks,ir,lvs,routing -D views=<R17's views>`` (not a whole
run, so no verdict of the level, and DRC was not run):

=================  ===============================  ===============================
Item               T15 (whole run)                  T16
=================  ===============================  ===============================
setup, SS          -198.7 ps (381)                  -249.7 ps (306), u_cluster2's
                                                    stall_req to u_cluster0's stall
setup, TT          -10.0 ps (1)                     -33.0 ps (3), broadcast enable
hold               -33.0 ps at FF (149)             -23.1 ps at SS (12), -17.6 ps
                                                    at FF (39), select inputs into
                                                    u_cluster5
slew               301 pins at SS, worst 0.607 ns   39 pins at SS, worst 0.434 ns
clock slew, TT     171.2 ps at 72 pins              149.7 ps at 59 pins (arbiter's
                                                    grant registers)
IR                 2.34% VDD, 2.91% VSS             2.31% VDD, 2.80% VSS
LVS, routing       pass                             pass
=================  ===============================  ===============================

Building the top against the finished partition's views cut the slew misses
from 301 to 39 pins and the hold misses at FF from 149 to 39 endpoints. Setup
through the lanes is 51 ps worse, on ``stall``. The own checks on T16 and
R17's netlists: top scan shift passes, pin checks pass (2,775 and 4,007
pins), clock-gate coverage 96.9% and 98.4%, SLVT 3.2% and 8.0%, power ratios
pass (idle 0.082, two clusters 0.332, 160.84 mW standard cells at SS,
estimates on the abstract macro model), flat timing fails (setup -272.8 ps
at SS, hold -47.8 ps at SS and -33.0 ps at FF). No routed picture of T16 was
made.

Top drop and the via stacks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's own drop analysis (``analyze_power_grid`` on T16's floorplan
grid, each partition drawing 35.32 mW, bumps at 50 um pitch and 16 um size,
M8 and M9 given M7's resistance, top cells left out) compared stacks of two,
four and eight cuts onto the partitions' M6 straps, on VSS:

==================  ==================
Stack width         Worst drop, VSS
==================  ==================
two cuts (T16)      12.1 mV
four cuts           11.0 mV
eight cuts          10.1 mV
==================  ==================

Wider stacks remove at most a sixth of the drop, and the worst node stays at
a partition (u_cluster4). Scaled to T15's sign-off figure (2.91%), eight
cuts would give about 2.4%, still over the top's 1.8%. The rest lies in the
M8 and M9 mesh between the bumps, whose pitch the requirements fix at 50 um
and whose straps are near their widest (M9 at 72% of the area, M8 limited by
the gaps between the partitions' M6 straps). T16 keeps two cuts. M7 is used
at 2.07% in T16's global route, so eight-cut stacks cost the top's signals
little and are the next run's change.

What was not run
----------------

R13's detailed route was in its fifth pass when an earlier session ended, and
T12 was not routed; neither was taken further. No hold ECO was
run on the routed top, and T15 was not finished against any partition but
R15.
