Handbell-ALF verification
=========================

Reference model
---------------

The reference model in ``model/alf.py`` filters whole pictures, one function for each step of ITU-T H.266, clause 8.8.5: luma classification (clause 8.8.5.3), the luma filter (clause 8.8.5.2), the chroma filter (clause 8.8.5.4) and CC-ALF (clause 8.8.5.7). It takes the picture's pre-ALF samples and the filter set of every CTB in the form that the configuration words carry (interface, section Configuration of a CTU), so the same ``FilterSet`` packs and unpacks the 55 words of a set. It is written for 4:2:0, 10 bits and 128 x 128 CTBs, and works on any picture width that is a multiple of 128.

Every sample is filtered with the set and the pad flags of the CTB that holds it, including rows 124 to 127, which the partition filters one processing row later. CC-ALF is added to the ALF chroma result, or to the unfiltered chroma sample where chroma ALF is off for the CTB.

Decisions
~~~~~~~~~

The text of ITU-T H.266 was not at hand while the model was written. The clauses were followed from the equations as the open VVC decoders (VVdeC and FFmpeg's VVC decoder) implement them, and the following details were decided from those sources.

======================================= ==============================================================================================
detail                                  rule in the model
======================================= ==============================================================================================
clipping values                         1024, 128, 32 and 8 for clip index 0 to 3, ``1 << (BitDepth - {0, 3, 5, 7})``
virtual boundary                        present in every CTU row of 128 rows, the last one included. A shorter last CTU row has at most 120 rows, since ``H`` is a multiple of 8, and so never reaches the boundary.
luma rows next to the boundary          offsets ``(y1, y2, y3)`` of (0, 0, 0) with a shift of 10 on rows 123 and 124 of the CTB, (1, 1, 1) on rows 122 and 125, (1, 2, 2) on rows 121 and 126
chroma rows next to the boundary        offsets ``(y1, y2)`` of (0, 0) with a shift of 10 on rows 61 and 62 of the chroma CTB, (1, 1) on rows 60 and 63
CC-ALF rows next to the boundary        luma row 124 of the CTB reads only its own row, and luma row 122 reads row 123 in place of row 124
classification at the boundary          blocks at rows 120 and 124 of the CTB use window rows -2 to 3 and 0 to 5 with an activity scale of 96, other blocks rows -2 to 5 with 64. Gradients never read across the boundary: such a read takes the nearest row on the block's side.
activity                                ``Clip3(0, 15, ((sumV + sumH) * scale) >> 14)``, then the table 0, 1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 4
pad edges                               a read across a CTB edge with its pad flag set takes the nearest sample inside the CTB, in both directions, in classification, luma, chroma and CC-ALF. The shift stays 7 and the classification window stays full, as at the picture edge.
raster-scan slice corners               not modelled: only the four edge flags of a CTB exist
======================================= ==============================================================================================

The pad rule differs from the symmetric padding that the virtual boundary uses. Both decoders pad by repetition at slice, tile and subpicture edges (the sample padding process of clause 8.8.5.6), so the model does the same. A partition that padded symmetrically at a pad edge would fail the ``pads`` case.

Unit tests
~~~~~~~~~~

``python3 -m pytest model/test_alf.py`` runs hand-worked checks on a 256 x 256 picture of two CTU rows. Each check was seen to fail once on a deliberately wrong copy of the model, which was not kept.

======================================== ============================================================================= ===========================================
test                                     hand-worked value                                                             wrong model it failed on
======================================== ============================================================================= ===========================================
``test_set_words_round_trip``            55 words pack and unpack to the same set                                      clip index packed one bit low
``test_flat_picture_unchanged``          a flat picture is unchanged with random filters, all enables on               neighbour not taken relative to the centre
``test_luma_impulse``                    an impulse of 512 with ``c6 = c11 = 64`` gives 256 at its four neighbours     ``c6`` tap moved to ``(0, 2)``
``test_luma_impulse_clipped``            64 with clip index 1, and 448 at the impulse with clip index 2                draft clipping values 181 and 6
``test_luma_virtual_boundary_shift``     32 next to an impulse on rows 123 and 124, 256 on rows 122 and 125            shift of 7 on rows 123 and 124
``test_luma_virtual_boundary_padding``   vertical ``c0`` tap at distance 3, 2, 1, 0, 0, 1, 2, 3 on rows 120 to 127     (1, 2, 3) on rows 121 and 126
``test_luma_last_row_boundary``          a last CTU row of 128 rows keeps the boundary                                 no boundary in any last CTU row
``test_luma_picture_bottom``             rows past the picture repeat its last row                                     picture bottom one row too high
``test_pad_left_edge``                   500 across an open CTB edge, 0 across a padded one                            pad flags ignored
``test_classification``                  column stripes of amplitude 25 give class 22, and class 23 at the boundary    activity scale 64 at the boundary
``test_chroma_virtual_boundary_padding`` chroma ``c0`` tap at distance 2, 1, 0, 0, 1 on rows 59 to 63                  (1, 2) on rows 60 and 63
``test_cc_alf``                          628 from ``f4 = 32`` on an impulse of 512, 1011 where the offset clips at 511 no clip of the offset, ``f4`` tap misplaced
``test_cc_alf_virtual_boundary``         which luma rows chroma rows 61, 62 and 63 read                                (-1, 1, 2) on luma row 122
======================================== ============================================================================= ===========================================

Stripe progress model
~~~~~~~~~~~~~~~~~~~~~

``model/progress.py`` simulates the six input streams and the six partitions at band granularity with the capacities of the specification (section Memories). A stream sends one beat a cycle and stops on a beat that any of its destinations cannot take: its own partition (a CTU buffer or line buffer slot, a left-column entry, a filter-set slot for a CTU head) and the halo links of both neighbours, with the strict set order and one reserved band per link of the interface (section Halo links). A band of the column stream takes 139 beats of ``4/L`` cycles. It starts once its own rows, its west columns (left-column memory or west halo) and its CTU's configuration are in, and it ends no earlier than eight beats after the first columns of the next CTU (or the east halo) have arrived. Slots are freed when the last band that reads them ends, a filter-set slot 16 cycles later, and a west halo set after the first three beats of its last band. The output side never holds the partition. Every allocation waits for the release that is one capacity older, so a cyclic wait shows as a state in which no event can be computed, which the model reports as a deadlock. A watchdog also fails a run in which a partition makes no output for 5,000,000 cycles.

The figures below come from ``python3 -m model.progress``: two pictures of 8K (``S`` = 10, ``H`` = 4,320), with the rate measured between a quarter and three quarters of each stripe's bands. A CTU time is 17,792 cycles, the filtering of one CTU at one lane.

===================================== ======== ===================== ======================== ==============
scenario                              deadlock luma per 1,000 cycles stripe 5 behind stripe 0 last band ends
===================================== ======== ===================== ======================== ==============
one lane                              none     832.2 on every stripe 44 CTUs                  14,010,942
two lanes                             none     1,660.7               44 CTUs                  7,025,726
stream 2 starts 20 CTU times late     none     832.2                 44 CTUs                  14,062,242
stream 3 stalled for 2,000,000 cycles none     641.8 to 832.2        44 CTUs                  15,983,068
two reserved bands per halo link      none     915.5                 41 CTUs                  12,764,879
===================================== ======== ===================== ======================== ==============

Each stripe trails its west neighbour by at most 10 or 11 CTUs, about one CTU row. In the stalled run the stall reaches every stripe through the halo links, and it falls inside the measured part of stripe 0 only, hence its lower figure.

The peak occupancy is the same in every run:

================ =========================== ========== =====
memory           slots used                  words used words
================ =========================== ========== =====
CTU luma buffer  34 of 34                    1,462      1,536
CTU chroma       34 of 34                    748        768
luma line buffer 12 of 17                    516        768
chroma line      12 of 23                    264        512
left columns     3 of 3                      186        256
filter sets      2 of 2                      220        256
halo             one set and one band a link 231        256
================ =========================== ========== =====

The one-lane rate is 10% below the peak of 921 because of the single reserved band per halo link. Stream ``k`` cannot pass band 31 of its first CTU of row ``r`` until stripe ``k-1`` has read the previous reserved band, in its last CTU of processing row ``r``, while stripe ``k-1`` cannot run more than one CTU row ahead of stripe ``k``. This costs about one CTU time in every processing row. A second reserved band per link removes the wait (915.5) and fits in the halo memory (245 of 256 words).

The CTU buffers, the left-column memory and the filter-set memory have the least capacity that runs: with one picture at one lane the model deadlocks with 33 ring slots, two left-column entries or one filter-set slot. The line buffers run with 12 slots and deadlock with 11.

``python3 -m pytest model/test_progress.py`` (about 25 seconds) runs the scenarios and asserts that none deadlocks, that every stripe reaches 737.3 luma samples per 1,000 cycles at one lane and twice that at two lanes, and that no peak exceeds its capacity. It also asserts that a ring of 33 slots is reported as a deadlock and that a stall of 6,000,000 cycles trips the watchdog. Each of these checks was seen to fail once on a deliberately wrong copy of the model: five cycles a beat, a free slot granted one allocation early, the deadlock report and the watchdog switched off.

Test cases
----------

The cases in ``tests/cases`` are generated, with fixed seeds, by ``python3 -m model.cases --out tests/cases`` (about one minute). Two runs gave identical files. Each case is a folder of hex files, one value a line, which the testbenches read with ``$readmemh`` or line by line.

============== ======== =========================================================================================================
file           digits   content
============== ======== =========================================================================================================
``meta.hex``   8        ``S``, stripe under test, pictures, luma count, chroma count, ``fs`` count, beat counts of ``sao0`` to ``sao5``, ``pix``, ``cfg``, ``halo_w`` and ``halo_e`` counts, ``H`` of the first picture, ``LUMA_LANES`` (0, any)
``sao<k>.hex`` 12       the beats of input stream ``k``, set half-words in ascending order
``pix.hex``    12       the sample beats of the stripe under test
``cfg.hex``    18       ``{cfg_addr[7:0], cfg_data[63:0]}``: the CTU head at ``0x80``, then words 0 to 54 and 64 to 118
``halo_w.hex`` 12       the west neighbour's east edge beats, bit 44 set on band 31 of a CTU row with a virtual boundary (empty for stripe 0)
``halo_e.hex`` 12       the east neighbour's west edge beats, as ``halo_w.hex`` (empty for stripe 5)
``luma.hex``   10       ``{pic[2:0], y[12:0], x[10:0], value[9:0]}`` in output order
``chroma.hex`` 9        ``{pic[2:0], cr, yc[11:0], xc[9:0], value[9:0]}`` in output order
``fs.hex``     47       ``{tag[27:0], data[159:0]}`` for every block of every stripe
============== ======== =========================================================================================================

The output order is the one of the interface (section Partition output), one sample a line. It is the same sequence for one and two lanes, so every case is made for any ``LUMA_LANES``. ``fs.hex`` lists the pictures in stream order, so where pictures reuse a number the n-th beat of a tag belongs to the n-th picture with that number. In CTU row 0 the set above is sent with arbitrary words from a fixed seed, so a partition that used it would fail.

All cases have ``S`` = 2 (1,536 columns). Samples are directional sawtooth patterns per 64 x 64 region with noise, so that classes and transposes vary, except in ``workload``. Coefficients are mostly small, with the range limits (-128, 127 and -64, 64) one time in ten, and clip indices are random.

================= ====== ========= ================= ===========================================================================
case              stripe pictures  ``H``             content
================= ====== ========= ================= ===========================================================================
``basic``         1      1         32                random filters, all enables on
``vb_sets``       2      1         136               each enable on in one of two vertically adjacent CTBs and off in the other
``h224``          0      1         224               a full and a partial CTU row, west picture edge
``heights``       5      3         16, 136, 24       picture numbers 5, 6 and 7, east picture edge
``pads``          2      1         136               pad flags on both sides of the edges between stripes 1 and 2, within stripe 2, at stripe 2's east edge in CTU row 1, and between the CTU rows of four CTB columns
``many_pictures`` 3      12        8                 picture numbers 3 to 7, 0 to 6, so that numbers wrap and repeat
``workload``      4      2         64                uniform random samples
``flat``          1      1         16                only CC-ALF enabled
``h256``          4      1         256               two full CTU rows, so the last row's deferred rows close each CTU of the last processing row; luma off in one CTB and Cb in another
================= ====== ========= ================= ===========================================================================

``python3 -m pytest model/test_cases.py`` (about 15 seconds) decodes the six streams of every case as the interface defines the packets, without the generator's code, and checks the counts in ``meta.hex``, the ``pix``, ``cfg`` and halo files against the decoded streams, the output order against a sort key of processing row, CTU, band, column and row, and every ``luma.hex`` and ``chroma.hex`` value against ``fs.hex``. For ``basic``, ``flat`` and ``many_pictures`` it filters the decoded pictures again and compares every ``fs.hex`` beat. The larger cases are not filtered again there. Each check was seen to fail once on a deliberately damaged case file.

The cases do not cover a last CTU row of 128 rows (processing row ``R``), raster-scan slice corners, or ``S`` above 2. ``h224`` (4.4 MB) and ``heights`` (3.5 MB) are larger than the 3 MB aimed at, because the fabric beats of all six stripes and the six streams of a 224-row picture are fixed by the file formats.
