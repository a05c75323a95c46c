Memory pin edge vias and flat timing from sign-off's extraction
===============================================================

The top's whole run of top_15 failed its design rule check on 178 markers of M4.S.2, all inside the partitions at partition x = 17.77 to 17.81 um, the pin edge of the three west memories (``u_ctu_chroma_0``, ``u_line_chroma_0``, ``u_set_0``), and flat timing missed hold at FF by 4.6 ps on ten scan inputs of the merge buffers. Run 23 and top_16 are the trial builds of the fixes below, made in one clone at 474e23a and bde822a. Their sign-off runs were limited to extraction (``--only parasitics``), for flat timing.

Cause: grid vias at the memory's pin edge
-----------------------------------------

``fakeram_256x128`` has its M4 supply pins from x = 0.048 to 16.672 um and 24 nm signal pins at x = 0 to 0.024 um, and every fourth signal pin lies on the track of a supply pin. The west memories are placed R180 at x = 1.112 um, so their pin edge is at 17.832 um. The partition's M5 VDD strap runs from 17.712 to 17.832 um, right over that edge, and the grid centred its M4-M5 via in the 72 nm where the strap overlaps the supply pin (run 22's floorplan):

::

   VDD M5   17712 1656 17832 218856
   VDD via  VIA45 M4 17725 4764 17771 4788        supply pin ends at 17784
   signal pin                                     17808 to 17832

The via's M4 lies inside its supply pin, and the wire that leaves the signal pin starts at 17.808 um, 37 nm away. The deck wants 40 nm end to end on a track (M4.S.2) and between tips on neighbouring tracks (M4.S.3). With the memory's pins drawn, as in the partition's own run, the gap lies between the memory's supply pin (ending at 17.784 um) and its signal pin, and is discounted. Inside the partition's GDS at the top the memories are empty cells, so the via and the wire are the only shapes there, and both are the layout's. The grid put the via where the strap crosses the pin edge, so the fault is the grid's.

Fix
---

``flow/memory_vias.tcl``, run from ``flow/post_pdn.tcl``, moves each M4-M5 via on a memory's supply pin that lies closer than 48 nm (the rule's 40 nm and a track's margin) to one of the memory's signal pins on its own track or a neighbouring one, along its strap and away from the pin edge. A via whose pin or strap leaves no room would be taken out. In run 23, 227 vias were moved and none taken out, and the floorplan stage checks that none is left near a signal pin:

::

   [INFO FLW-0943] memory vias: 227 M4-M5 vias moved and 0 taken out to keep 48 nm from the memories' signal pins
   [INFO FLW-0945] memory vias: every M4-M5 via keeps 48 nm from the memories' signal pins

``make check-selftest`` puts a copy of a grid via 37 nm from a memory's signal pin and sees the check fail.

The platform's deck (``asap7.lydrc``, run in KLayout) was run on the partition's GDS clipped to x = 0 to 30 um, the strip of the west memories, before and after. Every other rule gave the same count in both:

==================== ============ ============
rule                 run 22       run 23
==================== ============ ============
M4.S.2               146          0
M4.S.3               183          3
all other rules      1,091        1,091
==================== ============ ============

The other markers lie in both runs, some of them where the clip cuts shapes, and run 22's own design rule check on the whole partition passed with them. The top's markers of M4.S.2 came from these vias in each of the six partitions. The whole run that shows the top without them is the release run (run 24 and top_17).

Flat timing from sign-off's extraction
--------------------------------------

``make -f flow/alf_top/top.mk top-flat`` now reads each level's netlist and the parasitics of its sign-off run (``layout/final.v`` and ``parasitics/SS.spef`` or ``FF.spef``), the partition's read once for each of the six copies, and fails on a negative slack in either mode at either corner. On top_15's data it gave +2.4 ps of hold at FF in both modes, where the flow's own extraction had given -4.6 ps and sign-off +2.3 ps, so the miss was the flow's extraction, not the layout.

The top's hold repair now keeps 20 ps in hand (``HOLD_SLACK_MARGIN``, 10 before), which covers the 7 ps between the two extractions on those scan paths with room. It added 3,204 hold buffers (the tree's and global routing's repairs inserted 7,455 and 5,162, against 5,579 and 3,834 in top_15). Global routing ended with no overflow, and detailed routing with no violation.

============================== ============ ============
flat figure (ps)               top_15       top_16
============================== ============ ============
extraction                     flow         sign-off
setup, func SS                 34.7         45.8
hold, func SS                               1.1
hold, func FF                  -4.6         9.3
setup, shift SS                             319.2
hold, shift FF                 -4.6         9.3
============================== ============ ============

The least hold at SS, 1.1 ps, is on the input registers of the sixth ``sao`` port (``g_spine[5].u_sao_port.entry[43]``), from the port's minimum input delay.
