Top
===

``alf_top`` holds the six partitions and everything between them and the ports: one stream decoder for each input stream, the register slices of the spine, the output merge with its FIFO to ``fab_clk``, and the reset synchronizers and pipelines. All of it sits in the spine between the two rows of partitions. The ports and beats are those of the interface document, and the floorplan, clocks and resets those of the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - module
     - function
   * - ``alf_top``
     - partitions ``u_stripe_0`` to ``u_stripe_5``, links, resets, scan ports
   * - ``alf_stream_rx``
     - input slice, beat decode, configuration writes, halo taps
   * - ``alf_spine_slice``
     - register slice of a valid/ready link, with a skid register
   * - ``alf_spine_pipe``
     - register slice of a valid-only link
   * - ``alf_top_slice_chain``, ``alf_top_pipe_chain``
     - a chain of slices, its length a parameter
   * - ``alf_output_merge``
     - sample buffers, packers, arbiter and FIFO
   * - ``alf_sample_buffer``
     - 16 + R samples of one stripe and component, with the tags of their blocks
   * - ``alf_packer``
     - order of a block's samples in ``fs_data``, and the ``fs_tag`` fields
   * - ``alf_rr_arbiter``
     - round robin over the 18 buffers
   * - ``alf_async_fifo``
     - Gray-pointer FIFO from ``core_clk`` to ``fab_clk``, with the ``fs_`` port registers
   * - ``alf_reset_sync``
     - reset synchronizer, asserted at once and released on the clock
   * - ``alf_reset_pipe``
     - registers that carry a synchronized reset along the spine
   * - ``alf_sync``
     - two-flop synchronizer of a level

Stream decode
-------------

Each stream enters a two-entry slice and is decoded at its head. A picture head updates the picture number, ``S`` and ``H`` that the next CTU head carries. A CTU head becomes the ``cfg_`` write at ``0x80``. A sample beat goes to ``pix_`` and, at the stripe's edges, to the neighbours' halo links. The beat leaves the head only when every destination it needs has taken it, and a flag for each destination keeps a beat from being delivered twice while another destination waits.

A CTU head is taken only once the east neighbour's decoder has taken the head one CTU row up and one column to the right, or a later one, which bounds the stripes' drift (specification, section Stripe drift). Each decoder passes its position to its west neighbour in two 4-bit signals: ``head_row``, the CTU rows that it has begun, counted across pictures modulo 16, and ``head_column``, the column of its last CTU head. The west decoder registers them and so compares against a position one cycle old, which can only delay a head. The decoder of stripe 5 has no east neighbour and takes its heads without waiting.

Set words come in ascending order of their half-word index (interface, section Packet order), so the upper half of a word always follows its lower half. The decoder keeps the lower half in a 32-bit register and writes the whole word to ``cfg_`` when the upper half arrives. A lower half is taken at once, and an upper half as soon as the configuration register is free, so the 220 set words of a CTU take 220 cycles when ``cfg_`` does not wait. The top therefore holds no memory. The assertion ``a_halves_in_turn`` stops a simulation in which an upper half does not follow the lower half of its own word.

Halo beats are the sample beats at these places of a band, with bit 44 set in band 31 of the CTU. Band 31 exists only in a CTU of 128 rows, and every such CTU row has a virtual boundary.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - copy
     - CTU
     - beats of the band (0 to 191)
     - destination
   * - luma 0, luma 1, chroma 0, luma 2, chroma 1
     - column 0
     - 0, 1, 2, 3, 5
     - ``halo_e_`` of stripe ``k-1``
   * - luma 125, chroma 62, luma 126, luma 127, chroma 63
     - column ``S-1``
     - 187 to 191
     - ``halo_w_`` of stripe ``k+1``

Stripe 0 has no west copy and stripe 5 no east copy. The ``halo_w_`` of stripe 0 and the ``halo_e_`` of stripe 5 are tied off.

Spine links
-----------

No wire between two registers of a link is longer than 270 um. Distances are Manhattan. The top's registers lie on the spine's centre line, 20 um from the partitions' pin edges, the ``sao_`` ports at x = 0 and the merge's registers at about x = 740 um. The placer put the merge between x = 305 and 570 um instead (Handbell-ALF top floorplan, section Placement), where every ``out_`` link still met its timing. Each stream decoder, with its input slice, sits at the ``cfg_`` pins of its own partition, near the pin centres at x = 124, 382 and 640 um. The halo pins are at the ends of a partition's pin row (specification, section Floorplan), facing the neighbour once the upper row is turned, so a decoder is 43 to 185 um in x from the halo pins it drives. A link of length ``d`` needs ``ceil(d / 270) - 1`` registers between its end registers. The decoder drives ``pix_`` and the halo links from its input slice with a few gates, so these links need no slice of their own.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 14 32

   * - link
     - from, to
     - stripes
     - length (um)
     - slices in the link
   * - ``sao_``
     - port, decoder
     - 0, 5
     - 144
     - 1, at the pin
   * - ``sao_``
     - port, decoder
     - 1, 4
     - 402
     - 2, at the pin and at about x = 190
   * - ``sao_``
     - port, decoder
     - 2, 3
     - 660
     - 3, at the pin and at about x = 215 and 430
   * - ``pix_``, ``cfg_``
     - decoder, partition
     - all
     - under 60
     - 0
   * - halo
     - decoder, neighbour
     - all
     - under 230
     - 0
   * - ``out_``, ``out_hold``
     - partition, merge
     - 0, 5
     - 636
     - 2
   * - ``out_``, ``out_hold``
     - partition, merge
     - 1, 4
     - 378
     - 1
   * - ``out_``, ``out_hold``
     - partition, merge
     - 2, 3
     - 120
     - 0
   * - core reset
     - synchronizer, each unit
     - all
     - up to 740
     - 3 pipeline stages, the same for every unit

With every partition pin at its partition's centre the halo links would be 258 um in x and 278 um in all, and would need one slice each.

The first slice of every ``sao_`` link is the port slice at the pin, whose ready register drives ``sao<k>_ready`` (section Resets).

The counts are written out in ``alf_top`` for each link (``SAO_SLICES``, ``PIX_SLICES``, ``CFG_SLICES``, ``HALO_WEST_SLICES``, ``HALO_EAST_SLICES``, ``OUT_SLICES``, ``HOLD_SLICES``) and passed to the chain instances. Valid/ready links use ``alf_spine_slice``, and ``out_`` and ``out_hold`` use ``alf_spine_pipe``. The last ``out_`` slice, or the partition's own output register for stripes 2 and 3, feeds the merge's buffers directly. Placed with the views of the placed partition, these paths of stripes 2 and 3 have 234 ps and 278 ps of slack at the slow corner after repair, and 88 ps and 99 ps with the stand-in views, which spend the partition's whole port budget, so they take no register of their own.

``alf_spine_slice`` holds two entries in turn, so its ready is a register and it passes a beat every cycle. Its ``out_ready`` moves only a head pointer and two flags, never the data. This matters at the decoders, whose readies come from the partitions late in the cycle (the partition's port budget is 0.5 ns), and it also keeps the partition's inputs fed from registers through a two-way select and a few gates.

Output merge
------------

For each stripe and component the merge has a sample buffer of 16 + R entries (of ``LUMA_LANES`` samples for luma). Samples enter at the tail in the partition's order, and the 16 oldest always form the next block, a 4 x 4 luma block column by column or an 8 x 2 Cb or Cr block. The packer reorders them into ``fs_data``. When the arbiter takes the block, every entry moves 16 samples towards the head. The tag of each block (picture number, block row and block column) is taken from the block's first sample and kept in a slot of its own. ``out_hold`` of a stripe is a register that is high while any of its three buffers holds more than 16 samples, that is, has fewer than R free entries.

R counts the samples that can still arrive once a buffer holds more than 16. Let the hold register rise at clock edge ``t``. Samples written from ``t`` on left the partition's output register at edges ``t - OUT - 1`` to ``t + HOLD``, where ``OUT`` and ``HOLD`` are the stripe's slice counts and the last edge is the one at which ``out_hold`` reaches the pin. That is ``OUT + HOLD + 2`` edges with at most ``LUMA_LANES`` luma samples and one chroma sample each. After that the partition sends at most ``16 * LUMA_LANES`` luma and ``8 * LUMA_LANES`` chroma samples (interface, section Partition output). Cb and Cr alternate on ``out_chroma_``, so one chroma component gets at most half of the chroma samples, rounded up.

::

    FLIGHT   = OUT + HOLD + 2
    R_luma   = LUMA_LANES * (FLIGHT + 16)
    R_chroma = ceil((FLIGHT + 8 * LUMA_LANES) / 2)

======== ====== ====== ======== ============ ========== ==============
stripes  FLIGHT lanes  R luma   luma entries R chroma   chroma entries
======== ====== ====== ======== ============ ========== ==============
0, 5     6      1      22       38           7          23
1, 4     4      1      20       36           6          22
2, 3     2      1      18       34           5          21
0, 5     6      2      44       60           11         27
1, 4     4      2      40       56           10         26
2, 3     2      2      36       52           9          25
======== ====== ====== ======== ============ ========== ==============

Because ``out_hold`` is high only while a buffer holds a whole block, the arbiter can always drain a held buffer, so a hold never waits on itself. An assertion in ``alf_sample_buffer`` stops the simulation if a sample arrives at a full buffer (design review R4). A second one checks that every block starts at a multiple of 16 samples from the head, which holds as long as the partition sends whole blocks.

The round-robin arbiter grants at most one block a cycle. The granted block is written into the FIFO and leaves its buffer in the next cycle, so that the wide select of 18 blocks has a cycle of its own. A grant therefore needs room for one more beat than the FIFO's fill shows while a write is under way. The buffer counts a granted block as gone when it decides ``out_hold``, and takes a sample in the cycle its block leaves.

Output FIFO
-----------

The FIFO carries ``{fs_tag, fs_data}``, 188 bits, in 8 entries. The ``fs_`` port register is the head entry: the read pointer moves on when a beat leaves the port, so the FIFO holds at most 8 beats in all, the port register included. The port register loads only an entry that the crossed write pointer covers: the head entry while the port is empty, and after a beat leaves, the next entry only once it is covered too. It takes the read half's reset through the live flag ``read_live_q``, a register that is low from the first ``fab_clk`` edge of a reset to the edge after it ends, so it does not load in a reset and the reset's asynchronous assertion does not reach its load. ``fs_data`` and ``fs_tag`` change only when a beat is loaded, and ``fs_ready`` only selects which covered entry is loaded next. One asynchronous path to the load remains: ``u_write_live`` clears at once when the write half goes into reset, and at the first ``fab_clk`` edge of a fabric reset that clear can meet a load of the head entry, so ``fs_data`` and ``fs_tag`` can go metastable at that edge while ``fs_valid`` falls. Pointers cross in Gray code through ``alf_sync``. Since an entry reaches the port register only after the pointer that covers it has crossed, the entries' paths into the port register carry a maximum delay of one ``core_clk`` period and no hold check.

The depth follows from the pointer round trip. A written entry reaches the read side after the write pointer register and two ``fab_clk`` flops. It is loaded into the port register and leaves at the next ``fab_clk`` edge at the earliest, and its freed place reaches the write side after the read pointer register and two ``core_clk`` flops. That is about four ``core_clk`` and four ``fab_clk`` cycles, 9.4 ns or 7.5 ``fab_clk`` cycles. To keep the port busy in every ``fab_clk`` cycle, the FIFO must cover one round trip at the fabric rate, so it needs 8 entries, which is also a power of two for the Gray code. With one lane the write side needs at most 0.75 beats per ``core_clk`` cycle (six stripes, each with one luma and one chroma block per 16 cycles), or 0.84 per ``fab_clk`` cycle. With two lanes the fabric port is the limit, and the merge holds the partitions.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - synchronizer
     - clock
     - use
   * - ``u_core_reset_sync``
     - core_clk
     - ``core_rst_n``, four stages, at the west end. It feeds the reset pipelines, the early clear of the port slices and the FIFO's read half.
   * - ``u_fab_reset_sync``
     - fab_clk
     - ``fab_rst_n``, two stages, at the east end
   * - ``u_merge/u_fifo/u_write_cross``
     - core_clk
     - the synchronized ``fab_rst_n`` into the FIFO's write half
   * - ``u_merge/u_fifo/u_read_cross``
     - fab_clk
     - the core reset into the FIFO's read half
   * - ``u_merge/u_fifo/u_write_live``
     - fab_clk
     - the write half's live flag into the read half, which takes no beat while it is low

These are the only flops with an asynchronous reset, and ``test_mode`` bypasses each of them. Every other flop has a synchronous reset or none. The core reset reaches each unit through an ``alf_reset_pipe`` of three stages, enough to reach x = 740 um at 270 um a stage. Each partition's ``rst_n`` has a pipeline of its own, so that its last register drives the pin alone. All pipelines have the same length, so every ``core_clk`` register of the top and the partitions is reset and released in the same cycle, and no beat left in one unit can enter another that has already left reset.

``sao<k>_ready`` is the ready register of the port slice, the first ``alf_spine_slice`` of each ``sao_`` link, with no gate between it and the pin. The six port slices are reset by the AND of the synchronizer output and a pipeline of their own (``u_reset_port``), which sits with them at the west end. The slices are therefore cleared at the first or second ``core_clk`` edge of a core reset, so that ``sao<k>_ready`` falls there, and released with every other unit. The ready register is low in reset and rises one edge after the release, when the units behind the port slice are already running. The path from ``core_rst_n`` through the synchronizer's clear to the port slices is bounded by the reset ports' maximum delay of one ``core_clk`` period, and ends at a register rather than at the pin.

The FIFO's read half is reset by ``fab_rst_n`` and by the core reset. Its core reset is the AND of the synchronizer output, which falls at once, and the merge's pipelined reset, which rises last. The four stages of ``u_core_reset_sync`` keep its output low until the pipelined reset has fallen, so the AND is a single pulse even for the shortest ``core_rst_n``. The read half is thus in reset before the write pointer can jump to zero, and stays in reset until that pointer has crossed. The write half is reset by the core reset and by the synchronized fabric reset, and it sees the FIFO full until a synchronized flag shows that the read half has left reset. In the other direction the read half takes no beat until ``u_write_live`` shows the write half live. That synchronizer clears at once when the write half goes into reset, because after a fabric reset shorter than two ``fab_clk`` cycles the read half can leave reset before its copy of the write pointer has seen the pointer return to zero. The pointer and flag synchronizers (``alf_sync``) have no reset. Both halves stay in reset longer than these two stages take to flush, while both clocks run and the ``core_clk`` period is at most twice the ``fab_clk`` period.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - event
     - outcome
   * - ``core_rst_n`` low
     - ``sao<k>_ready`` falls at the first ``core_clk`` edge that follows the fall by one period or more, the second edge at the latest, and a beat taken before then is lost. From the fourth edge on every ``core_clk`` register of the top and the partitions is reset. The FIFO's read half is reset at the first ``fab_clk`` edge, so ``fs_valid`` is low from then on, and beats in the FIFO are lost.
   * - ``core_rst_n`` released
     - The pipelined core reset ends seven ``core_clk`` edges after ``core_rst_n`` rises (four synchronizer and three pipeline stages). ``sao<k>_ready`` rises at the eighth edge, and a transfer in the cycle after it is accepted. The FIFO's read half leaves reset two ``fab_clk`` edges after the write half. The FIFO is empty, so ``fs_valid`` stays low until the first new beat.
   * - ``fab_rst_n`` low
     - ``fs_valid`` falls at the first ``fab_clk`` edge. The FIFO's write half is reset at the first ``core_clk`` edge through ``u_write_cross``, and up to 8 beats, those in the FIFO and the port register, are lost. The write side sees the FIFO full, the buffers fill, and ``out_hold`` holds the partitions. Samples in the buffers and partitions are kept.
   * - ``fab_rst_n`` released
     - The read half runs two ``fab_clk`` edges after ``fab_rst_n`` rises and honours ``fs_ready`` from its first cycle. The write half follows two ``core_clk`` edges later and writes once the read half's flag has crossed. With blocks waiting, at the rated clocks, the first beat is on ``fs_`` about ten ``fab_clk`` edges after ``fab_rst_n`` rises.
   * - both
     - as a core reset

There is logic between a register and a port in one place only: ``fs_ready`` drives the load select of the ``fs_`` port register and the read pointer, which a valid/ready port cannot avoid.

Clock gates and scan
--------------------

Every sample buffer has a clock gate that closes while the buffer neither takes a sample nor gives a block, and every buffer entry and FIFO entry has one that opens only when the entry loads. These gates replace the hold path of each entry. Every gate is enabled while its reset is asserted and takes ``scan_en`` on its test enable.

Scan chains 0 to 23 pass through the partitions (stripe ``k`` chain ``j`` is ``4k+j``). Each of them starts in a register at the west end (``scan_in_q``) and ends in one at the east end (``scan_out_q``), both on ``core_clk``, so the chain is two flops longer than the partition's own. Without them the end of a chain of stripe 0 or 5 crossed the whole die to its port within the port budget, and missed by 79 ps in func mode. These registers are plain flops whose data input is the chain itself, so the layout must leave them out of the top's own chains when it swaps and stitches the top's flops. ``scan_out[25:24]``, the top's own ``core_clk`` and ``fab_clk`` chains, are tied low until the layout stitches them, and ``scan_in[25:24]`` is unread until then.

Verification
------------

``tb/unit/top_run.sh``, run from the repository root, builds the top's unit benches with Verilator under ``build/top/unit`` and fails unless every run ends in ``TEST PASS`` and every fault run is stopped by the assertion that it names.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - bench
     - checks
     - runs
   * - ``top_fifo_tb``
     - order, no duplicate or unknown word, at most 8 words lost per reset, ``fs_valid`` low from the second edge of a fabric reset and the fourth of a core reset, the link rule
     - random rates, 60 random resets of either or both domains, some shorter than a cycle, twelve seeds at two clock ratios
   * - ``top_merge_tb``
     - every block's tag and data in each source's order, the partition's hold rule at its worst, losses only in a fabric reset, the assertions of the merge and the FIFO
     - random and long ``fs_ready`` stalls, gaps, core and fabric resets, one and two lanes
   * - ``top_rx_tb``
     - every ``cfg_``, ``pix_`` and halo beat in order against a model, with set words in ascending order, and no halo beat from an edge stripe
     - with and without random stalls on every link
   * - ``top_assert_tb``
     - a sample buffer, the arbiter and the FIFO, each run with one fault after the reset
     - clean, and one run for each fault below

Every assertion of the top is off until its reset has been low at four edges in a row and has then been released. A reset pipeline holds at most three power-up values, which can look like a short reset followed by a release. ``a_no_write_when_full`` is also off while the FIFO's write half is in reset and while the early core reset is low. The read half takes the early reset, so its zero read pointer can reach the write side a cycle before the pipelined reset resets the write half, and a write that the merge starts in that cycle finds the FIFO full. The reset empties the FIFO, so such a write loses nothing. The benches drop their resets with an edge after time zero, as the system bench does, so that the synchronizers clear at once as they do in silicon. Each bench also runs from a random power-up state (``+verilator+rand+reset+2``), the FIFO and the merge with three seeds each.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - assertion
     - fault
     - run
   * - ``a_no_overflow``
     - one more cycle on the hold path than the merge assumes; 21 samples into 20 entries
     - merge ``+extra_hold=1``; assert ``+fault=overflow``
   * - ``a_block_aligned``
     - a block's first sample at entry 3
     - assert ``+fault=aligned``
   * - ``a_taken_whole``
     - a block taken from an empty buffer
     - assert ``+fault=taken``
   * - ``a_one_hot``
     - the grant forced to two requesters
     - assert ``+fault=one_hot``
   * - ``a_granted_requests``
     - the grant forced to a requester that does not ask
     - assert ``+fault=granted``
   * - ``a_no_write_when_full``
     - a writer that ignores ``wr_full``
     - assert ``+fault=full``
   * - ``a_no_read_when_empty``
     - ``rd_valid`` forced high with the FIFO empty
     - assert ``+fault=empty``
   * - ``a_fill_bound``
     - a write pointer twelve words ahead of the read pointer
     - assert ``+fault=fill``
   * - ``a_lanes_together``
     - one luma column with only lane 0 valid, at two lanes
     - merge at two lanes ``+split_lanes``
   * - ``a_halves_in_turn``
     - set words in a shuffled order
     - rx ``+shuffle``

All 57 runs passed, the ten fault runs each stopped at their own assertion among them. Three altered copies of the FIFO had earlier failed the FIFO bench: one without the early core reset of the read half (``fs_valid`` late in a core reset), one without the fabric reset of the write half (a stale word) and one without ``u_write_live`` (a read from an empty FIFO in 9 of 80 seeded runs).

The system bench (``tb/alf_top_tb.sv``) passed all nine runs of ``designs/alf_top.json`` in Verilator with the partitions' RTL. The ``core_reset`` run saw every stream transfer 8 ``core_clk`` cycles after the release, and the ``fab_reset`` run lost 8 beats and had its first beat 8 ``fab_clk`` cycles after the release. The ``workload`` run gave ``FIGURE luma_per_kcycle 553.4``, below the goal of 737.3. From a random power-up state (``+verilator+rand+reset+2``) the nine runs passed at seeds 7, 11 and 13 with the partition's RTL of 86a5044. With the partition's RTL before 05decc1 they stopped at 2 ns on the partition's ``out_hold`` assertion, and passed at the same seeds once a scratch copy held the partition's assertions off until its reset had acted, so the top's own assertions stayed quiet in both. The team's simulator ran ``basic`` from an unknown start and from random two-state starts of ``alf_top`` at three seeds, and each run passed and exited 0. The other runs were not repeated there.

Size
----

Synthesis of the top, flattened, at SS with the flow's constraints and the partitions' stand-in timing views, gave these counts (the six partitions included as one cell each), against the 32,000 cells of the top's limits and the 16,000 of the specification's budget. The difference to the budget is mostly the sample buffers (about 5,800 flops), the FIFO (1,700) and the two-entry slices (about 1,800). Synthesis estimated the clock as met at both lane counts. At one lane the latest path runs from a decoder's input slice to the halo pins of the neighbour, and at two lanes from a partition's ``out_luma_y`` into the merge's tag slots.

====== ======= ========= =========== ======
lanes  cells   registers clock gates macros
====== ======= ========= =========== ======
1      28,337  10,886    506         none
2      35,380  12,758    506         none
====== ======= ========= =========== ======
