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
