Handbell-ALF interface
======================

This document gives what is seen at the ports of ``alf_top`` and of the partition ``alf_stripe``: every port, every field of every beat and packet, and the outcome wherever two requests can meet on one resource. Samples are 10-bit unsigned. Bit 0 is the least significant bit. A field that is marked reserved is driven 0 and ignored on input.

Picture geometry
----------------

A picture is ``6 * S`` CTUs wide, with ``S`` from 2 to 10, and ``H`` luma rows high, with ``H`` a multiple of 8 from 8 to 4,320. CTUs are 128 x 128 luma samples. Stripe ``k`` (0 to 5) holds the luma columns ``128*S*k`` to ``128*S*(k+1) - 1``. The number of CTU rows is ``R = ceil(H / 128)``, and the last CTU row is ``hL = H - 128*(R-1)`` rows high. Chroma is 4:2:0, so a CTU holds 64 x 64 samples of Cb and of Cr.

Positions on the ports are given within the stripe: ``x`` is the luma column counted from the stripe's west edge (0 to ``128*S - 1``) and ``y`` the luma row (0 to ``H - 1``). Chroma positions are ``xc = x/2`` and ``yc = y/2``.

Input stream
------------

Each stripe has one input stream, ``sao<k>_``, of 48-bit beats. A transfer happens on a rising edge of ``core_clk`` where ``valid`` and ``ready`` are both high. ``valid`` must stay high and ``data`` stable until the transfer. ``ready`` may fall without a transfer.

Beat kinds
~~~~~~~~~~

=========== ============ =========================================================
``[47:46]`` kind         payload
=========== ============ =========================================================
``00``      sample beat  ``[45]`` chroma, ``[44:40]`` reserved, ``[39:0]`` four samples
``01``      picture head ``[45:43]`` picture number, ``[42:39]`` ``S``, ``[38:26]`` ``H``, ``[25:0]`` reserved
``10``      CTU head     ``[45:40]`` CTU row, ``[39:36]`` CTU column in the stripe, ``[35:0]`` reserved
``11``      set word     ``[45:38]`` half-word index, ``[37:32]`` reserved, ``[31:0]`` data
=========== ============ =========================================================

A luma sample beat holds one column of a band of four luma rows, ``s0`` in ``[9:0]`` (top row) to ``s3`` in ``[39:30]`` (bottom row). A chroma sample beat holds one chroma column of the band's two chroma rows: ``[9:0]`` Cb top, ``[19:10]`` Cb bottom, ``[29:20]`` Cr top, ``[39:30]`` Cr bottom.

Packet order
~~~~~~~~~~~~

The stream carries the CTUs of its stripe in raster order. Each CTU is sent as:

1. a picture head, only ahead of the first CTU of a picture;
2. a CTU head;
3. 220 set words: the half-words of the CTU's configuration in ascending order of their index, so that the two halves of a word follow one another;
4. the CTU's sample beats, band by band from the top, ``ceil(h/4)`` bands where ``h`` is the CTU's height (128, or ``hL`` in the last CTU row).

Within a band the beats come in column pairs: for ``m`` = 0 to 63, the luma beat of column ``2m``, the luma beat of column ``2m+1``, then the chroma beat of chroma column ``m``. A band is therefore 192 beats, and a full CTU 6,144.

Any other order is a protocol error. The design does not detect it, and the output is then undefined until the next reset.

The picture number counts pictures modulo 8. Picture head fields take effect from the CTU that follows them, so CTUs of the previous picture that are still in flight keep their geometry.

Configuration of a CTU
~~~~~~~~~~~~~~~~~~~~~~

A CTU's configuration is two filter sets of 55 words of 64 bits: the set of its own CTB in words 0 to 54, and the set of the CTB above it (used for that CTB's four deferred rows) in words 64 to 118. Half-word ``2w`` is bits ``[31:0]`` of word ``w`` and half-word ``2w+1`` bits ``[63:32]``. The stream sends half-words 0 to 109 for the own set and 128 to 237 for the set above. For CTU row 0 the set above is sent and ignored.

Within a set, at word offset ``o`` from the set's first word:

============== =================================================================
``o``          content
============== =================================================================
``2n``         luma class ``n`` (0 to 24): coefficients ``c0`` to ``c5``, 8 bits each, in ``[47:0]`` (``c0`` lowest); clip indices ``k0`` to ``k5``, 2 bits each, in ``[59:48]``
``2n+1``       luma class ``n``: coefficients ``c6`` to ``c11`` and clip indices ``k6`` to ``k11``, in the same places
50             Cb filter: coefficients ``c0`` to ``c5`` in ``[47:0]``, clip indices in ``[59:48]``
51             Cr filter, as word 50
52             CC-ALF filter for Cb: coefficients ``f0`` to ``f6``, 8 bits each, in ``[55:0]``
53             CC-ALF filter for Cr, as word 52
54             flags: ``[0]`` luma ALF on, ``[1]`` Cb ALF on, ``[2]`` Cr ALF on, ``[3]`` CC-ALF Cb on, ``[4]`` CC-ALF Cr on, ``[5]`` pad left, ``[6]`` pad right, ``[7]`` pad top, ``[8]`` pad bottom
============== =================================================================

``c0`` to ``c11`` and ``c0`` to ``c5``, with their clip indices, are the coefficients of index ``j`` of ITU-T H.266 clauses 8.8.5.2 and 8.8.5.4, and ``f0`` to ``f6`` are ``f[0]`` to ``f[6]`` of clause 8.8.5.7. Bits that the table does not list are reserved.

Coefficients are two's complement. Luma and chroma coefficients lie in -128 to 127, CC-ALF coefficients in -64 to 64. Luma coefficients are the CTB's filter for each class after its filter set is resolved, before the transpose that classification selects. Clip index ``k`` selects the clipping value 1024, 128, 32 or 8 (``k`` = 0 to 3; ITU-T H.266, clause 7.4.3.18, at a bit depth of 10).

The pad flags say that filtering across that edge of the CTB is disabled (tile, slice or subpicture boundary, as ITU-T H.266 clause 8.8.5.5 derives it). A set's flags apply to the samples that it filters, not to those of its neighbours. A read across a flagged edge takes the nearest sample inside the CTB, as at the picture edge (the sample padding of clause 8.8.5.6), in classification, luma, chroma and CC-ALF, with the shift and the classification window unchanged. The halo columns across such an edge are still consumed.

Fabric output
-------------

``fs_`` is on ``fab_clk``. A transfer happens where ``fs_valid`` and ``fs_ready`` are both high. ``fs_valid`` stays high and ``fs_data`` and ``fs_tag`` stable until the transfer.

One beat is 16 samples of one component of one stripe: a 4 x 4 luma block, or an 8 x 2 block of Cb or Cr. Sample ``i`` is ``fs_data[10i+9:10i]``. For luma ``i = 4*row + column``, for chroma ``i = 8*row + column``, both within the block.

============= ===================================================================
``fs_tag``    field
============= ===================================================================
``[27:25]``   picture number, as in the picture head
``[24:22]``   stripe
``[21:20]``   component: 0 luma, 1 Cb, 2 Cr
``[19:9]``    block row: ``y/4`` for luma, ``yc/2`` for chroma
``[8:0]``     block column in the stripe: ``x/4`` for luma, ``xc/8`` for chroma
============= ===================================================================

A writer places every beat from its tag alone. Beats of one stripe and component come in the order of the filtering (see the specification); beats of different stripes or components come in any order.

Pictures open at once
~~~~~~~~~~~~~~~~~~~~~

Stripe 5 is always less than five CTU rows behind stripe 0, whatever the pattern of valid on the input streams (specification, section Stripe drift). Pictures are at least one CTU row high, so at most six pictures have beats on ``fs_`` at once, and the three-bit picture number tells them apart. The writer must keep a picture's buffer until all its beats have arrived.

Top ports
---------

================================== ========= ========== ===========================================
port                               direction clock      function
================================== ========= ========== ===========================================
``core_clk``                       in                   core clock, 900 MHz
``fab_clk``                        in                   fabric clock, 800 MHz, asynchronous to ``core_clk``
``core_rst_n``                     in        async      reset of the core domain, low active
``fab_rst_n``                      in        async      reset of the fabric domain, low active
``sao0_data[47:0]`` to ``sao5_``   in        core_clk   input beats of stripes 0 to 5
``sao<k>_valid``                   in        core_clk
``sao<k>_ready``                   out       core_clk
``fs_data[159:0]``                 out       fab_clk    16 filtered samples
``fs_tag[27:0]``                   out       fab_clk    beat tag
``fs_valid``                       out       fab_clk
``fs_ready``                       in        fab_clk
``scan_en``                        in                   scan shift enable
``test_mode``                      in                   test mode: reset synchronizers bypassed
``scan_in[25:0]``                  in                   scan chains: 0 to 23 the partitions' (stripe ``k`` chain ``j`` is ``4k+j``), 24 the top's ``core_clk`` chain, 25 its ``fab_clk`` chain
``scan_out[25:0]``                 out
================================== ========= ========== ===========================================

Partition ports
---------------

Every partition input and output is registered at the port. ``LUMA_LANES`` (``L``) is set in ``alf_pkg``.

==================================== ========= =======================================================
port                                 direction function
==================================== ========= =======================================================
``core_clk``                         in        clock
``rst_n``                            in        synchronous reset, low active
``scan_en``, ``test_mode``           in        scan controls
``scan_in[3:0]``, ``scan_out[3:0]``  in, out   four scan chains
``stripe_id[2:0]``                   in        stripe number, tied at the top
``pix_data[47:0]``                   in        sample beats of the stripe, as on the input stream
``pix_valid``, ``pix_ready``         in, out
``cfg_addr[7:0]``                    in        configuration write address
``cfg_data[63:0]``                   in        configuration write data
``cfg_valid``, ``cfg_ready``         in, out
``halo_w_data[47:0]``                in        edge columns of the west neighbour
``halo_w_valid``, ``halo_w_ready``   in, out
``halo_e_data[47:0]``                in        edge columns of the east neighbour
``halo_e_valid``, ``halo_e_ready``   in, out
``out_luma_valid[L-1:0]``            out       lane ``i`` holds a filtered luma sample
``out_luma_data[10L-1:0]``           out       lane ``i`` in ``[10i+9:10i]``
``out_luma_x[10:0]``                 out       column of the lanes' samples
``out_luma_y[12:0]``                 out       row of lane 0; lane ``i`` is row ``y+i``
``out_luma_pic[2:0]``                out       picture number
``out_chroma_valid``                 out       a filtered chroma sample
``out_chroma_cr``                    out       0 Cb, 1 Cr
``out_chroma_data[9:0]``             out
``out_chroma_x[9:0]``                out       chroma column
``out_chroma_y[11:0]``               out       chroma row
``out_chroma_pic[2:0]``              out       picture number
``out_hold``                         in        while high the partition starts no new window
==================================== ========= =======================================================

``pix_``, ``cfg_`` and ``halo_`` are valid/ready links with the same rules as the input stream.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

The top turns each CTU's heads and set words into writes on ``cfg_``:

=============== ================================================================================
``cfg_addr``    ``cfg_data``
=============== ================================================================================
``0x80``        CTU head, written first: ``[2:0]`` picture number, ``[6:3]`` ``S``, ``[19:7]`` ``H``, ``[25:20]`` CTU row, ``[29:26]`` CTU column, ``[63:30]`` reserved
``0x00-0x7f``   word ``cfg_addr`` of the CTU's configuration, written once half-words ``2w`` and ``2w+1`` have both arrived
=============== ================================================================================

A CTU head write opens a slot of the filter-set memory and is held (``cfg_ready`` low) until a slot is free. The set words that follow go to that slot. A slot is freed when the last filtered sample of its CTU has left. Words 55 to 63 and 119 to 127 are never written.

Halo links
~~~~~~~~~~

The top copies the edge columns of each input stream to the neighbours: luma columns 0 to 2 and chroma columns 0 and 1 of the stripe to the west neighbour's ``halo_e_``, and luma columns ``128S-3`` to ``128S-1`` and chroma columns ``64S-2`` and ``64S-1`` to the east neighbour's ``halo_w_``. Stripe 0 has no west neighbour and stripe 5 no east neighbour; their ``halo_w_`` and ``halo_e_`` are tied off and never read.

A halo beat is the copied sample beat with bit ``[44]`` set when it comes from the last band (rows 124 to 127) of a CTU whose row has a virtual boundary. Such a beat belongs to the deferred band of the next processing row. Each band gives five halo beats on each link, in stream order: luma 0, luma 1, chroma 0, luma 2, chroma 1 from the west edge of a stripe, and luma ``128S-3``, chroma ``64S-2``, luma ``128S-2``, luma ``128S-1``, chroma ``64S-1`` from its east edge.

A partition takes each link's halo beats in stream order into a ring of bands of that link: 32 bands for ``halo_w_`` and 36 for ``halo_e_``. The first beat of a band is admitted once the band one ring length older on the same link has been read for the last time, and ``halo_w_ready`` or ``halo_e_ready`` stays low until then. The partition places a band by its place in the stream and does not read bit 44.

Partition output
~~~~~~~~~~~~~~~~

Luma samples leave in the order of the filtering: processing row by processing row, within it CTU by CTU, band by band from the top, and within a band column by column from the west, each column from the top. Where the last CTU row is 128 rows high, its rows 124 to 127 leave as a last band of each CTU of the last processing row (specification, section Processing rows and bands). With two lanes the two lanes carry rows ``2n`` and ``2n+1`` of the band's column. Chroma samples leave in the same band order, each chroma column as Cb top, Cr top, Cb bottom, Cr bottom. A sample leaves at most ten ``core_clk`` cycles after its window is complete (specification, section Latency). ``out_hold`` is registered at the port; the samples of windows already started still leave while it is high.

Partition port timing
~~~~~~~~~~~~~~~~~~~~~

The partition is closed against port budgets counted from the mean clock arrival at its registers: 500 ps outside at most on every input and output, 0 ps outside at least on the outputs, ``scan_in`` and ``stripe_id``, and the minimum input delays below, which the top guarantees. Each was taken as the least flat hold relation at the interface's pins over the six partitions in both rows, both modes and both corners, with the derates and the common clock path's credit, less a guard of 15 ps, on release 1.0's top. On the release 1.1 top (top_22) each keeps 14.6 to 26.0 ps below the relation. ``make -f flow/alf_top/top.mk top-budgets`` measures the relation on a built top and fails where a budget exceeds it.

=================================================== ======================= ================================
inputs                                              minimum delay outside   least relation on top_22
=================================================== ======================= ================================
``pix_data``, ``pix_valid``                         27 ps                   49.7 ps
``cfg_addr``, ``cfg_data``, ``cfg_valid``           17 ps                   34.3 ps
``halo_w_data``, ``halo_w_valid``                   56 ps                   70.6 ps
``halo_e_data``, ``halo_e_valid``                   48 ps                   64.4 ps
``out_hold``                                        27 ps                   53.0 ps
``rst_n``                                           23 ps                   40.8 ps
=================================================== ======================= ================================

The outputs keep a minimum of 0 ps. On top_22 the same relation at the cells that drive the outputs is -18.7 ps for ``out_luma_*`` and ``out_chroma_*`` and -13.5 ps for the ``ready`` outputs, both at SS, so the top needs more hold at its capturing registers than a minimum of 0 gives. The top's own hold repair covers it, once for all six partitions, and flat timing meets hold. A negative output budget would move that repair into every copy of the partition, where 48 output ports already carry one hold buffer each.

Resets
------

========================= ======================================================================================================
event                     outcome
========================= ======================================================================================================
``core_rst_n`` low        every ``core_clk`` register is reset, and all samples and configuration inside the core domain are lost. ``sao<k>_ready`` is low from the second ``core_clk`` edge after ``core_rst_n`` falls (from the first edge, if the fall leads it by a full ``core_clk`` period). Beats transferred before then are lost. The output FIFO is emptied: beats already in it are lost, and ``fs_valid`` is low from the first ``fab_clk`` edge after the reset is asserted until a new beat has been filtered.
``fab_rst_n`` low         every ``fab_clk`` register is reset and the output FIFO is emptied: beats in it are lost. ``fs_valid`` is low. The core side sees the FIFO full, so the merge holds the partitions, and samples already in the merge buffers and partitions are kept and sent once the reset ends.
both                      as a core reset.
after a core reset        every stream restarts with a picture head. ``sao<k>_ready`` rises at the eighth ``core_clk`` edge after ``core_rst_n`` rises, or at the ninth where the release meets an edge, and a transfer in that first cycle is accepted.
after a fabric reset      the FIFO's read side honours ``fs_ready`` from the first ``fab_clk`` cycle after the synchronized reset ends. The FIFO has just been emptied, so the first beat, taken from the kept samples, is on ``fs_`` within 16 ``fab_clk`` cycles after ``fab_rst_n`` rises, where a whole block waits in the merge, at the rated clocks; at most 8 beats (those in the FIFO and the port register) are lost.
========================= ======================================================================================================

The partition's ``rst_n`` is synchronous and clears every register of the partition. While it is low, ``pix_ready``, ``cfg_ready``, ``halo_w_ready`` and ``halo_e_ready`` are low and every ``out_`` valid is low.
