Design review
=============

The plan of Handbell-ALF was reviewed before design work by reviewers who had only the requirements and the plan, and a second time by reading the plan against the requirements. Each row gives a failing case that the review showed, its severity, the fix now in the design or the reason for none, and the test or run that covers it. Rows R1 to R17 come from the first review and S1 to S4 from the second. Rows D1 to D9 are faults in the plan that were found while the specification and the first layouts were made. Rows H1 to H5 come from a review of the plan for release 1.1, which takes back hold buffers and scan length with the RTL frozen, rows S1 to S5 of section Release 1.2 review from a review of the plan for release 1.2, and rows C1 to C5 from a review of the plan for release 1.3.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Fifteen 16.72 um macros in facing pairs with 6 um channels need 298.8 um against a 256 um partition outline.
     - high
     - U-shaped partition of 248 x 207 um: twelve macros in a south band (236.6 um), a facing pair at the west edge and a single macro at the east edge above it. Die 764 x 454 um.
     - the floorplan script's placement and the CI floorplan check (macros inside, no overlap, channels, orientation, pin side), measured utilization in runs/
   * - R2
     - The first column of every 4 x 4 block waited twelve cycles for the column that completes its class, and left about 20 cycles after its diamond was complete.
     - high
     - A sample's window includes its block's classification region. The classifier runs on the arriving columns and the filter window lags them by five columns (see S2).
     - the latency assertion in ``alf_window``, in every bench run
   * - R3
     - Rows 124 to 127 of CTU (r-1, c) were filtered with the set of CTU (r, c): with ALF on above and off below, 512 luma samples were left unfiltered.
     - high
     - Every CTU's configuration carries its own set and the set of the CTB above; the deferred band uses the set above, its enables and its pad flags.
     - partition bench run ``vb_sets``
   * - R4
     - A far stripe has about 18 luma samples in flight when the output is held; 16-sample packers overflowed, hung, or stopped at a partial fill.
     - high
     - A buffer of 16 + R entries for each stripe and component, R derived per stripe; ``out_hold`` rises when any buffer has fewer than R free entries.
     - top bench runs ``fs_random`` and ``fs_long``, the scoreboard, the watchdog and the overflow assertion in ``alf_output_merge``
   * - R5
     - A core reset alone cleared the FIFO's write pointer but not its read pointer, so eight stale beats were sent; a fabric reset alone let queued beats be overwritten.
     - high
     - Each half of the FIFO is reset by both resets, the other one through a synchronizer; while either is in reset the core side sees the FIFO full and ``fs_valid`` is low.
     - top bench runs ``core_reset`` and ``fab_reset``, with a transfer in the first cycle after each reset
   * - R6
     - A unit's clock gate closed when its idle flag was reset, so its stage valids saw no edge during reset and stayed unknown.
     - medium
     - Every clock gate is enabled while its reset is asserted, and reset lasts longer than the deepest gated pipeline.
     - the four-state reset simulation (no control output unknown after reset); gate-level simulation from random starts
   * - R7
     - Edge padding tied to the stripe number left stripe 2 of a 3,840-wide picture waiting for halo columns from an idle stripe 3.
     - medium
     - Every picture is six stripes of 2 to 10 CTUs, so the picture edges are always at stripes 0 and 5; heights are multiples of 8 up to 4,320.
     - partition bench run ``h224`` (two-CTU stripes, one full and one partial CTU row)
   * - R8
     - A 26-bit-short tag could not carry the block position, stripe, component and picture.
     - medium
     - ``fs_tag`` carries picture number, stripe, component, block row and column (widened to 28 bits by S4).
     - the top bench's scoreboard, which places each beat by its tag alone
   * - R9
     - The macros' 50 ps hold needed one to three buffers on each of 2,258 macro inputs.
     - medium
     - The macro clock pins are on a branch of their own, about 60 ps ahead of the flops.
     - the clock-tree run's hold report at FF and the hold-buffer count in runs/ (first full pass)
   * - R10
     - Both neighbours' edge columns for a CTU row are 12,800 bits against 8,192 in the halo memory.
     - medium
     - Each halo link has a ring of bands of its own: the west ring of 32 bands in the free quarter of the left-column memory, the east ring of 36 bands in the halo memory (see S1 and D9).
     - the stripe progress model; partition bench run ``halo_wait``; top bench run ``stream_stall``
   * - R11
     - The lane count changed the ``out_`` width while the plan said it changed no interface.
     - medium
     - The lane count sets the luma slots of ``out_`` and nothing else.
     - synthesis at both lane counts, recorded in runs/
   * - R12
     - The CTU buffer is nearly full in the steady state, so a loose word layout overflows it.
     - medium
     - Dense band slots and an occupancy table in the specification; an assertion checks the occupancy.
     - the occupancy assertion in ``alf_stripe``; partition bench run ``max_rate``
   * - R13
     - Each stripe waits for its west neighbour's last CTU of the row, so stripe 5 runs up to 45 CTUs behind stripe 0 at 8K.
     - medium
     - Accepted as a fixed offset; throughput is each stripe's steady-state rate.
     - top bench run ``workload``; the stripe progress model
   * - R14
     - A new picture's header could change the geometry of CTUs still in flight.
     - medium
     - Picture head fields take effect from the next CTU and are kept per CTU with its filter sets.
     - partition bench run ``heights``; top bench run ``heights``
   * - R15
     - Asynchronously reset flops fall outside full scan, since the kit's scan flops have no reset pin.
     - medium
     - Synchronous reset everywhere except the reset synchronizers, which are bypassed in test mode and are the only non-scan flops.
     - scan shift simulation through every chain (first full pass)
   * - R16
     - Wide power vias would lie on reserved M7 tracks, which are 0.192 um apart.
     - medium
     - The top's grid uses single-track via stacks between reserved tracks.
     - the layer check on the routed top (first full pass)
   * - R17
     - With 50-bit halo links the spine carries about 510 nets, not 400.
     - low
     - The figure is corrected; it stays within about 1,450 tracks on M4 and M6.
     - top placement and global routing (first full pass)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - At 8K start-up with stream 2 twenty CTU times late, stripe 1's halo memory took stripe 0's columns of the next row while it still waited for stripe 2's, and no set could be released. West rows 124 to 127 kept for the deferred band blocked the east link again.
     - high
     - Each link fills a ring of its own in stream order, so no set waits for the other link's, and band 31 of a row is stored like any other band. A band waits only for the band one ring length older on the same link to be read. The ring lengths follow from the cycle of waits at two CTUs a stripe: one ring must hold a whole CTU row and band 31 of the row above (the model deadlocks one band shorter).
     - the stripe progress model's late-start scenario; partition bench run ``halo_wait``; top bench run ``stream_stall``
   * - S2
     - With the window defined as the union of the classification region and the diamond, all 16 samples of a block complete in one cycle and one lane needs 16 cycles to send them: the last left 22 cycles after.
     - high
     - The classifier works ahead on the arriving columns; the filter window lags by five columns, and a sample's window is complete when its diamond is in the filter window. The ten cycles count from there.
     - the latency assertion in ``alf_window``, in every bench run
   * - S3
     - With loop filtering across tiles disabled at column 1,280, stripe 1 filtered with columns of the other tile, against H.266.
     - high
     - Each filter set carries pad flags for the four edges of its CTB. The window pads at a flagged edge as at a virtual boundary (top and bottom) or the picture edge (left and right), and still consumes the halo columns.
     - partition bench run ``pads``; the reference model
   * - S4
     - With 7,680 x 512 pictures stripe 5 trails stripe 0 by more than two pictures, so one parity bit gives two pictures the same tag.
     - medium
     - A three-bit picture number; ``fs_tag`` is 28 bits. The interface document states that at most six pictures are open at once.
     - top bench run ``many_pictures`` (twelve small pictures back to back)

Found while specifying
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The first columns of each CTU need the last three columns of the CTU before it in every band, but the plan's rolling CTU buffer has already freed them.
     - high
     - The macro planned for gradient sums holds these columns for the three latest CTUs (the left-column memory). The classifier needs no memory of its own: at the virtual boundary it reads the line buffer.
     - every partition bench run with more than one CTU a stripe
   * - D2
     - The plan's line buffer held seven luma rows; with the virtual boundary the deferred band needs only rows 124 to 127, but both the row above and the current row's rows must be resident while a CTU row is in flight.
     - low
     - The luma line buffer is a ring of 17 CTU slots of rows 124 to 127, which fills the three macros.
     - partition bench run ``vb_sets``
   * - D3
     - A single chroma filter per set cannot hold different Cb and Cr filters, which H.266 allows through the alternative filter index.
     - medium
     - A set holds a Cb and a Cr filter, which brings it to the planned 3,240 bits.
     - every partition bench run (the cases use different Cb and Cr filters)
   * - D4
     - A CTU processed with its own columns needs three columns of the next CTU, which arrive only after the whole CTU.
     - medium
     - The CTU buffer holds the CTU being filtered and leads by bands of the next; a band of CTU c is filtered once band ``j`` of CTU ``c+1`` has arrived.
     - partition bench run ``max_rate``
   * - D5
     - With the upper row mirrored about the spine, each upper partition's west-neighbour halo pins sit at the far end from that neighbour, since the upper row runs from east to west: four halo links of 331 to 362 um, over the 270 um slice spacing.
     - low
     - The upper row is turned by 180 degrees, which faces its pins to the spine as mirroring does and puts every halo link under 185 um.
     - the top's placement run (runs/top_01_placement.rst) and the floorplan check
   * - D6
     - Partition pins on M4 and M6 on the spine edge cannot be reached: M4 and M6 run east to west in the kit, and a pin on a north edge needs a north-south layer within the partition's M6.
     - low
     - Partition pins are on M5. The top's west and east pins stay on M4 and M6.
     - the partition's placement and the top's global routing
   * - D7
     - Set half-words in any order forced each stream decoder to hold up to 110 halves, which needed a memory at the top beyond the planned 108.
     - medium
     - The stream sends a CTU's half-words in ascending order, so each decoder holds one half-word.
     - every top bench run
   * - D8
     - The planned 28,000 partition and 16,000 top cells are short: the first synthesis gave about 41,800 and 29,200, dominated by the window and filters and by the top's output buffers.
     - medium
     - The partition outline grows at RTL freeze to keep 54% utilization, and the die follows. The buffers are sized by the hold path (R per stripe), not reduced.
     - the synthesis and placement records in runs/
   * - D9
     - With the sets of both links admitted in turn through one store, each stripe waited about one CTU time per processing row; at two CTUs a stripe the top's sustained rate fell to 550 luma samples per 1,000 cycles.
     - medium
     - A ring for each link (see S1), which the left-column and halo memories hold; the top's workload rate rose to 856.
     - top bench run ``workload``; the stripe progress model

Release 1.1 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The top's hold margin covers the repairs after the tree and at global routing, which see hold better than the routed extraction, and the top timed alone reads hold better than flat timing. A margin cut by comparing routed extractions of one netlist alone would break hold.
     - high
     - The margin is set from ``make top-hold-correlation``, which times the netlist that goes to routing with the placement and global-route estimates, with sign-off's extraction of the routed top and flat, by endpoint class, mode and corner. A hold repair on the routed extraction follows routing as a stage of its own.
     - runs/top_20_hold_eco.rst, and flat timing in every sign-off of the top
   * - H2
     - A partition input budget taken at FF from undrated clock figures on today's top misses the binding corner (SS flat) and the derate on unshared clock paths, and it moves with the scan order, the chain balance and the top's margin.
     - high
     - The budget is the least difference, over the six partitions, both modes and both corners, between the flat hold slack behind each partition input and the same slack timed alone with a minimum input delay of 0, which carries the derates and the common path's credit. It is taken on the rebuilt top, and ``make top-budgets`` checks it against every later top.
     - runs/23_partition_budgets.rst, ``make top-budgets`` in the top's sign-off
   * - H3
     - Top scan flops spliced in front of a partition's ``scan_in`` change connections that the frozen RTL makes (``scan_in_q`` straight to the partition), so equivalence fails. A lockup join of the ``fab_clk`` flops breaks the promise that the tester may drive the two clocks from two sources.
     - high
     - Each segment of top flops goes after ``scan_out_q``, between it and the ``scan_out`` port, which sign-off lists as an inserted port. Chain 25 keeps the ``fab_clk`` flops alone.
     - runs/top_18_scan_balance.rst, sign-off's equivalence check
   * - H4
     - Memory input hold is an FF problem, so bars on the memories' clock lead and slew at SS alone leave the hold buffers at the memory inputs in place. The slew of release 1.0 is 196.0 ps, not 182.
     - medium
     - The memories' branches are built of buffers so that their lead scales between corners as the register tree does, and each lead is aimed by the memory's input hold at FF within the setup slack at SS. The band's end buffers stand on buffer sites at the memories' clock pins.
     - runs/22_memory_branches.rst, runs/24_memory_sites.rst
   * - H5
     - No mode times ``scan_en`` into the ``fab_clk`` flops at a relation that means anything, and lifting the flow's false path would repair against an arbitrary pair of asynchronous edges.
     - medium
     - The flow keeps its false path. Sign-off's mode ``scan_change`` times ``scan_en`` into the flops of both clocks at the shift period with an input delay against each clock, and ``make top-scan-enable`` times it flat into the partitions' flops too.
     - runs/top_19_scan_enable.rst

Release 1.2 review
------------------

Rows S1 to S5 of this section come from a review of the plan for release 1.2, which adds spare cells to both levels and a metal-only ECO stage that uses them, with the RTL frozen. They are not the rows S1 to S4 of the second review above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Spares inserted after the global placement hook come after the scan stitch, so spare flops keep their scan input tied, and both re-stitch scripts stop because the chains no longer hold every scan flop. A dont_touch spare flop also stops the tree builder.
     - high
     - The spares are inserted in the global placement hook ahead of the stitch, which puts the spare flops into the chains and onto the ``scan_en`` tree. Only the gates and their ties are dont_touch. The spare flops' clock pins are taken off the clock net while the tree is built and hung on the nearest ungated leaf after it. ``scripts/spare_check.py`` shows after every saved stage that no spare was resized, moved, removed or used.
     - runs/26_spare_cells.rst, the spare check of every saved stage, the scan shift through all 26 chains
   * - S2
     - The ``core_clk`` chains hold 24 x 2,390 + 2,376 = 59,736 stages against 25 x 2,400 = 60,000, and each partition spare flop counts six times. A mix taken from the netlist alone (flops are 42% of the partition's cell area) gives 80 to 160 spare flops a partition and a longest chain of 2,409 to 2,428.
     - high
     - At most 6 spare flops a partition chain (24 a partition, 144 stages over the die) and 48 on ``core_clk`` at the top, so that the ``core_clk`` chains hold 59,928 stages and the longest 2,398. The 8 ``fab_clk`` spares go into chain 25.
     - runs/26_spare_cells.rst, the stitch's chain report and the scan shift
   * - S3
     - A reach of 25 um cannot be met for the end buffers in the buffer sites at the memories' clock pins, 84.5 um below the partition's logic rows, nor for cells at the west end of the top's west port region. The reserved M7 tracks, one every 0.192 um, cannot bind where a cell stands.
     - medium
     - The reach is measured over the logic rows outside the buffer sites and the port regions, and the cells inside those are reported apart with their distance to the nearest spare. The reserved tracks bind the ECO's routes, which the top's reserved-track check covers.
     - the spare report of each level (section Spare cells of the specification)
   * - S4
     - A run with ``--only`` ends SIGNOFF PARTIAL, which signs nothing off. The top's ``levels`` check needs the partition's whole run on the same GDS and RTL, the trial left out the SLVT count, the scan shift and the reserved-track check, and sign-off reads the released layout from its DEF, not the router's database.
     - medium
     - The ECO stage writes whole-run configurations (``files.synth`` the resynthesized netlist, ``[frozen]`` starting at the released DEF) at the changed level and, for a partition change, at the top, and runs the own checks that the change touches. The partition trial is carried through whole runs of both levels.
     - the ECO trials' run records
   * - S5
     - A spare flop on an ungated leaf loads every cycle, while the register that it implements may sit behind a unit's clock gate (four of the partition's units, the top's sample buffers and FIFO), so equivalence fails. A ``fab_clk`` register mapped onto a ``core_clk`` spare puts two clocks into one chain.
     - medium
     - A taken flop implements its register's clock gate as a hold path of spare gates (the next state is the old one unless the gate's enable is high). A ``fab_clk`` register takes a ``fab_clk`` spare only. The partition trial's register sits behind a clock gate.
     - the partition ECO trial's run record and its equivalence

Release 1.3 review
------------------

Rows C1 to C5 come from a review of the plan for release 1.3, which replaces the upper levels of both clock trees by a designed distribution and holds each level's clock latency to a stated figure, with the RTL frozen. Where the covering run is not made yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A memory branch hung on a tap of the distribution leads the registers only by the leaf level below the tap, 35 to 50 ps at SS and about twice that behind a clock gate. A memory away from the band needs 63.6 to 77.3 ps at SS and 32.2 to 40.7 ps at FF (run 29), plus its feeder and end stages, so at FF it would lead by about 0 to 20 ps, as in release 1.0, which needed 1,072 memory-input hold buffers.
     - high
     - The memories get early nodes of their own: a chain from the root to a node for each group (the band, the west side, the east side), fed by its own buffer at the root so that the chains load no net of the registers. The branches hang only on these nodes, with their first repeater a step away from the node. The aiming rounds and the bars on memory-input hold buffers and memory clock slew stay.
     - run 34 (the release's partition, whole sign-off run): memory clock slew at most 38.8 ps at SS (bar 100 ps), 135 hold buffers on memory inputs alone and 21 on chains shared with data inputs (bar 268), 98 of 2,258 memory inputs behind them (``make report-cells report-memory-clock``). The lead is 5.8 to 70.4 ps at SS but -12.3 to 47.4 ps at FF: the band's CTU and line luma memories are clocked up to 12.3 ps after the registers' mean at FF, so C1's aim is met at SS only and the hold repair covers the rest
   * - C2
     - A wide-wire rule on clock nets is timed one way by the flow and another by sign-off. In run 13 the router drew such wires at least width, and in run 22 sign-off's extraction, which holds one width per layer, gave 132.1 ps of slew where the flow saw 53 to 65 ps, put the clocks 24 to 31 ps later at FF and failed memory hold. That error is three times the band. M5 and M6 are also over capacity at the luma channel mouths.
     - high
     - The distribution is routed at least width, with no non-default rule (the tree builder's leaf level too, ``-apply_ndr none``), held to M5 and M6, and its buffers are sized for slew from the stage figures of ``make report-clock-stages``. No spacing rule is used, since no run has yet shown the two extractions to agree on such nets.
     - ``make report-clock-stages``; ``make report-clock-arrival`` on run 34: the flow's and sign-off's extractions give the partition's latency within 0.8 ps. At the top they differ by 21 to 24 ps on the trunk's long M6 and M7 stages (top trial 3), which no clock figure of the flow is used for
   * - C3
     - One root delay set at the tree stage cannot place sign-off's figure within the band at both corners. The tree stage's figures differ from sign-off's by 19 to 98 ps, that difference moved by 8.6 ps between two builds with the same settings, and the SS/FF ratio moved between releases (top 1.773 and 1.709, partition 1.805 and 1.889). A root delay can take out only the delay that it holds.
     - high
     - The band is held by an adjust step on the routed database, checked against sign-off's ``clock_arrival_*`` figures, with two knobs whose SS/FF ratios differ (an RVT against an LVT stage), and a removable root delay centred on the stated figure so that the latency can move both ways. No figure of the tree stage counts.
     - open: the adjust step is not built. The contract states sign-off's figures of the reference build (run 34, top trial 3) in place of the plan's aims, which the built SS/FF ratio missed (1.61 against 1.82), and the check (``scripts/clock_contract.py``, in ``make signoff`` and ``make eco-signoff``) fails a layout outside the band
   * - C4
     - The band is not budgeted at the ports. A top 10 ps later than its stated figure at FF passes the band check, yet the chip, built to the figure, then drives ``sao`` 10 ps early. The routed repair leaves some ``sao`` inputs 1.7 ps of flat hold at FF, and ``fs_ready`` is exposed in the same way.
     - medium
     - The routed hold repair's input shifts at both corners, the ``fab_clk`` inputs included, are raised by the band, and the integration notes state the band beside the figures as the part of the port hold margin that the block keeps for it.
     - ``flow/alf_top/port_band.tcl`` in the repair after the tree and in both routed rounds; top trial 3 and the release run (integration notes, section Clocks)
   * - C5
     - The top's register taps are matched to the partitions at one corner only. A tap delay set from the partition's SS view (260 ps) leaves the top's registers 14.5 ps late at FF, since the ratios are 1.889 for the partition and 1.709 for the top's tree, and that comes off hold on every partition-to-top path, whose output relation is already -18.6 and -14.0 ps at SS.
     - medium
     - The top's register taps get a delay of RVT and LVT stages in a mix solved from the partitions' timing views at SS and at FF together, so that the match holds at both corners.
     - top trial 3: each unit's delay counted from its lag at SS and FF together puts the units 15.0 ps before to 12.3 ps after the partitions' registers at SS and 17.5 ps before to 4.7 ps after at FF (placement estimate; run record Clock distribution). The match is to the views' clock tree path, the partition's latest register, which lies 27 ps after its mean at SS


Release 1.4 review
------------------

Rows B1 and B2 come from a review of the stripes' drift bound of release 1.4 (specification, section Stripe drift), worked through the stripe progress model with the bound added as the decoders have it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The bound's argument assumed that a decoder takes a CTU head only while its partition filters the CTU before. In the steady state at 8K, and at two CTUs a stripe and 64 rows, the head of CTU ``n+2`` is taken while CTU ``n`` is filtered: the samples of ``n+1`` are all in the CTU buffer, and the head of ``n+2`` waits in the partition's input registers (two entries) for the filter-set slot that ``n`` frees 16 cycles after it ends. A decoder's position therefore runs up to two CTUs ahead of the work.
     - low
     - The argument counts two CTUs: stripe ``k`` leads stripe ``k+1`` by at most one CTU row and one CTU, and stripe 5 is at ``(r-5, c+3)`` or later when stripe 0 is at ``(r, c)``, so six pictures still bound the pictures open. The margin rests on two filter-set slots; a third would add a CTU to the lead.
     - ``model/test_progress.py`` (heads two CTUs ahead of the work, which fails with three slots; at most six pictures open with a stream held); the top bench's ``drift`` and ``drift_random`` runs with the open-picture monitor
   * - B2
     - The bound is not free. At 8K over two pictures the last CTU row has 24 bands, so the west streams reach the head of row 33, column 5 before their east neighbours have taken row 32, column 6, and wait 2,291 cycles. The rate falls from 920.9 to 918.9 luma samples per 1,000 cycles (1,840.7 to 1,836.5 at two lanes), and for pictures of a few CTU rows from 740.4 to 639.0.
     - low
     - None in the design: 918.9 is 24.6% above the 737.3 that 8K at 120 frames/s needs. A bound looser by one column gives the rate back but lets seven pictures open (two CTUs a stripe, 8 rows, stream 5 held before band 1 of its first CTU). The figures are stated in the specification and the verification document.
     - ``model/test_progress.py``: the 8K rate with the bound at least 737.3 (passes), and the same rate as without it (fails, kept as an expected failure)
