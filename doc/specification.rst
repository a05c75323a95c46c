Handbell-ALF specification
==========================

Handbell-ALF applies the adaptive loop filter (ALF) and the cross-component adaptive loop filter (CC-ALF) of ITU-T H.266 (clause 8.8.5) to post-SAO pictures of a VVC Main 10 decoder: 4:2:0, 10 bits, 128 x 128 CTUs, up to 7,680 x 4,320. The picture is cut into six stripes of equal width. One hardened partition, ``alf_stripe``, filters one stripe and is placed six times. The top level, ``alf_top``, decodes the in-band configuration of the six input streams, passes edge columns between neighbouring stripes, and merges the filtered samples into one output stream on the fabric clock.

The ports, beats and packets are given in the Handbell-ALF interface document. This document gives the processing, the memories, timing, floorplan, clocking, power and test.

The design is implemented on ASAP7 with RVT and LVT cells only.

Processing rows and bands
-------------------------

ALF in H.266 has a virtual boundary four luma rows (two chroma rows) above the bottom of every CTU row except, in the last CTU row, where that row is no more than 124 rows high. No filter tap and no classification window crosses it. The partition therefore filters the picture in processing rows that run from one virtual boundary to the next:

================== ===========================================================================
processing row     luma rows
================== ===========================================================================
0                  0 to 123, or to ``H-1`` if the picture is one CTU row of at most 124 rows
``r`` (1 to R-1)   ``128r-4`` to ``128r+123``, or to ``H-1`` in the last CTU row if ``hL <= 124``
``R``              ``128R-4`` to ``128R-1``, only if ``hL = 128``
================== ===========================================================================

The first four rows of processing row ``r >= 1`` are the deferred rows of CTU row ``r-1``. They are filtered with the filter set of the CTB that holds them, which the configuration of CTU ``(r, c)`` carries as its set above.

Each processing row is filtered CTU by CTU from the west, and each CTU in bands of four luma rows (two chroma rows) from the top. Band 0 of processing row ``r >= 1`` is the deferred band. The partition reads one column of a band at a time, 10 luma rows high (band rows -3 to +6) and 6 chroma rows high (band rows -2 to +3), from the CTU buffer, the line buffer, the left-column memory and the halo memory. The columns of a band run from ``-3`` to ``135`` relative to the CTU's first column, 139 columns for 128 that are filtered, so that the classification and the delayed filter window both see every column they need. Columns that no filter reads carry the nearest valid sample.

Latency
-------

A sample's window is complete in the cycle in which luma column ``x+3`` (for chroma, luma column ``2xc+3``) enters the filter window registers. A filtered sample leaves the partition at most ten ``core_clk`` cycles later. An assertion in the partition checks this for every sample.

The class of a 4 x 4 block needs luma columns up to three beyond the block, that is up to six beyond its first column. The classifier therefore works on the column stream as it arrives, and the filter window lags the column stream by five columns. The class is ready before the first sample of the block is complete in the filter window.

Memories
--------

All 18 memories of a partition are the kit's single-port macros behind the wrappers ``alf_sram_256x128``, ``alf_sram_128x64`` and ``alf_sram_256x32``. A read returns data one cycle after the address.

================ ======= ===================================================================================
memory           macros  contents
================ ======= ===================================================================================
CTU luma buffer  6       pre-ALF luma of the CTU being filtered and of the next CTU, rolling by band
CTU chroma       3       the same for Cb and Cr
luma line buffer 3       rows 124 to 127 of the CTU row above, for the deferred band
chroma line      2       Cb and Cr rows 62 and 63 of the CTU row above
left columns     1       the last three luma and two chroma columns of each band of the three latest CTUs
filter sets      2       the configuration of the current and of the next CTU, both sets each
halo             1       the edge columns of one neighbour stripe for one processing row, and a reserved band for each link
================ ======= ===================================================================================

The CTU luma buffer is a ring of 34 band slots of 43 words. A word holds 12 samples, three columns of the band's four rows, and a slot holds columns 0 to 128 of one input band (the last two samples of word 42 are not used). Input bands 0 to 30 of every CTU are written into the ring in order, and band 31 (rows 124 to 127) goes to the line buffer. While band ``j`` of CTU ``c`` is filtered, input bands ``j-2`` to 30 of CTU ``c`` and 0 to ``j`` of CTU ``c+1`` are resident, 34 slots. The slot of input band ``j-2`` of CTU ``c`` is freed once the band is filtered, and input band ``j+1`` of CTU ``c+1`` is written into it while band ``j+1`` is filtered; its first columns are read only at the end of that band. The CTU chroma buffer is a ring of 34 slots of 22 words, each word three chroma columns of both rows of Cb and Cr.

The luma line buffer is a ring of 17 slots of 43 words, one slot for the deferred band of each CTU, and the chroma line buffer a ring of 23 slots of 22 words. At most ``S + 3`` slots are resident, 13 at ``S = 10``.

The left-column memory holds, for each band of the last three CTUs, one word of luma (columns 125 to 127, four rows) and one of chroma. The next CTU reads them as its columns -3 to -1 (chroma -2 and -1).

Occupancy of the memories at ``S = 10``:

================ ============== ============ =====
memory           words used     words        use
================ ============== ============ =====
CTU luma buffer  1,462          1,536        95%
CTU chroma       748            768          97%
luma line buffer 731            768          95%
chroma line      506            512          99%
left columns     186            256          73%
filter sets      110 each       128 each     86%
halo             231            256          90%
================ ============== ============ =====

Partition structure
-------------------

=================== ================================================================================================
module              function
=================== ================================================================================================
``alf_stripe``      port registers, configuration decode, clock gates, the latency and occupancy assertions
``alf_line_buffer`` writes the CTU buffers, line buffers, left-column and halo memories; reads them into the column stream; frees slots on a fixed count
``alf_window``      class window and the delayed filter window; sample select and padding at virtual, picture and CTB boundaries
``alf_classifier``  Laplacian gradients and activity of each 4 x 4 luma block, direction, class and transpose index
``alf_luma_filter`` 7 x 7 diamond, 12 coefficients with clipping, rounding, the larger shift next to the virtual boundary (one instance per lane)
``alf_chroma_filter`` 5 x 5 diamond, 6 coefficients with clipping, shared between Cb and Cr
``alf_ccalf_filter`` 3 x 4 diamond on pre-ALF luma, added to the ALF chroma result
=================== ================================================================================================

Column stream
~~~~~~~~~~~~~

``alf_line_buffer`` sends one column beat at most every ``4/L`` cycles, and none while ``out_hold`` is high. The beat is valid-only: the window never stalls it.

===================== ============================================================================
signal                content
===================== ============================================================================
``col_valid``         a column beat
``col_luma[99:0]``    band rows -3 to +6 of luma column ``col_x``; row ``i-3`` in ``[10i+9:10i]``
``col_chroma_valid``  the beat carries chroma column ``m = (col_x - 1)/2``, on odd ``col_x``
``col_chroma[119:0]`` Cb band rows -2 to +3 in ``[59:0]``, Cr rows -2 to +3 in ``[119:60]``
``col_x[8:0]``        column relative to the CTU's first column, -3 to 135, two's complement
``col_first``         first column of a band
``col_last``          last column of a band
``band_ctu[3:0]``     CTU column ``c``
``band_y[12:0]``      luma row of band row 0
``band_deferred``     the band is the deferred band of its processing row
``band_vb_below``     a virtual boundary lies below band row 3
``band_slot``         filter-set memory of the CTU
``band_pic[2:0]``     picture number
``band_h[12:0]``      picture height ``H``
``band_s[3:0]``       stripe width ``S``
===================== ============================================================================

The band fields are valid with every beat. Rows and columns that lie outside the picture or on the far side of a virtual boundary carry the nearest valid sample, so no unknown value enters the window. The window applies the padding rules itself, from the band fields, ``stripe_id`` and the pad flags of the filter set.

The filter-set memories have one read port for the window and filters (``set_rd_en``, ``set_rd_slot``, ``set_rd_addr[6:0]``, ``set_rd_data[63:0]`` one cycle later). Configuration writes only go to the slot that the column stream does not use, so the two never meet on one memory. A slot is freed 16 cycles after the last column beat of its CTU's last band, by which time its last sample has left.
