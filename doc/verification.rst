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

``model/progress.py`` simulates the six input streams and the six partitions at band granularity with the capacities of the specification (section Memories). A stream sends one beat a cycle and stops on a beat that any of its destinations cannot take: its own partition (a CTU buffer or line buffer slot, a left-column entry, a filter-set slot for a CTU head) and the halo links of both neighbours, each of which fills a ring of bands of its own (interface, section Halo links). A band of the column stream takes 139 beats of ``4/L`` cycles. It starts once its own rows, its west columns (left-column memory or west halo) and its CTU's configuration are in, and it ends no earlier than eight beats after the first columns of the next CTU (or the east halo) have arrived. Slots and halo ring entries are freed when the last band that reads them ends, a filter-set slot 16 cycles later. The output side never holds the partition. A stream takes a CTU head only once its east neighbour has taken the head one CTU row up and one column to the right, or a later one, as the top's decoders do (specification, section Stripe drift). Every allocation waits for the release that is one capacity older, so a cyclic wait shows as a state in which no event can be computed, which the model reports as a deadlock. A watchdog also fails a run in which a partition makes no output for 5,000,000 cycles.

The figures below come from ``python3 -m model.progress``: two pictures of 8K (``S`` = 10, ``H`` = 4,320), and two pictures of two CTUs a stripe, 64 rows high as the top bench's workload and 1,080 rows high, with the rate measured between a quarter and three quarters of each stripe's bands. A CTU time is 17,792 cycles, the filtering of one CTU at one lane.

===================================== ======== ===================== ======================== ==============
scenario                              deadlock luma per 1,000 cycles stripe 5 behind stripe 0 last band ends
===================================== ======== ===================== ======================== ==============
one lane                              none     918.9 on every stripe 41 CTUs                  12,742,448
two lanes                             none     1,836.5               41 CTUs                  6,379,285
stream 2 starts 20 CTU times late     none     915.3 to 918.9        42 CTUs                  12,812,758
stream 3 stalled for 2,000,000 cycles none     691.7 to 918.9        42 CTUs                  14,730,002
two CTUs a stripe, 64 rows            none     889.8 to 920.9        0 CTUs                   40,104
two CTUs a stripe, 1,080 rows         none     920.3 to 920.9        0 CTUs                   609,359
===================================== ======== ===================== ======================== ==============

Without the drift bound (``--head-bound off``) the 8K runs give 920.9 luma samples per 1,000 cycles (1,840.7 at two lanes) and stripe 5 runs 42 CTUs behind. The bound makes the west stripes wait for their east neighbours' heads where a picture ends in its short last CTU row of 96 rows. Pictures of a few CTU rows lose more: 10 CTUs a stripe at 200 and 256 rows with 6 CTUs at 136 rows give 639.0 against 740.4, and one-row pictures of two CTUs a stripe with stream 5 held from reset leave at most four pictures open with the bound and nine without it (``python3 -m model.progress --head-bound both``).

At 8K each stripe trails its west neighbour by 9 CTUs and leads its east neighbour by at most 10, about one CTU row. In the stalled run the stall reaches every stripe through the halo links, and it falls inside the measured part of stripe 0 only, hence its lower figure. At two CTUs a stripe and 64 rows, stripes 2 to 5 wait between the two pictures for the west neighbour's last CTU of the new picture, which its stream can only send once a filter-set slot is free. With three filter-set slots the model gives 920.9 there.

The peak occupancy in the 8K runs:

================ ================ ========== =====
memory           slots used       words used words
================ ================ ========== =====
CTU luma buffer  34 of 34         1,462      1,536
CTU chroma       34 of 34         748        768
luma line buffer 12 of 17         516        768
chroma line      12 of 23         264        512
left columns     3 of 3           186        192
filter sets      2 of 2           220        256
west halo ring   32 of 32         64         64
east halo ring   33 of 36         231        252
================ ================ ========== =====

The west ring is full only in the late and stalled runs (25 bands otherwise). At two CTUs a stripe and 1,080 rows the east ring reaches its 36 bands.

Before the rings, the halo memory held one set of 31 bands at a time, in the order west set of a row, east set, west set of the next row, and a reserved band per link for band 31. The model then gave 832.2 at 8K with one reserved band, 915.5 with two, and 572.7 at two CTUs a stripe and 64 rows with either. A stream could not send its first CTU of a row until its west neighbour had released the east set of the previous row in its last CTU, so every stripe stood still for about one CTU time in each processing row, which at two CTUs a stripe is half the row.

The CTU buffers, the left-column memory and the filter-set memory have the least capacity that runs: with one picture at one lane the model deadlocks with 33 ring slots, two left-column entries or one filter-set slot. The line buffers run with 12 slots and deadlock with 11. The halo rings need a west ring of 32 bands or an east ring of 33: at two CTUs a stripe and 1,080 rows the model deadlocks with rings of 31 and 32 bands (specification, section Memories).

``python3 -m pytest model/test_progress.py`` (about 20 seconds) runs the scenarios and asserts that none deadlocks, that every stripe reaches 737.3 luma samples per 1,000 cycles at one lane and twice that at two lanes, and that no peak exceeds its capacity. It also asserts that a ring of 33 slots and halo rings of 31 and 32 bands are reported as deadlocks and that a stall of 6,000,000 cycles trips the watchdog. Each of these checks was seen to fail once on a deliberately wrong copy of the model: five cycles a beat, a free slot granted one allocation early, the deadlock report and the watchdog switched off. The halo ring check failed on a copy that granted a west ring entry one allocation early, and the two-CTU rate check on the model with halo sets, which gives 572.7.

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

The output order is the one of the interface (section Partition output), one sample a line. It is the same sequence for one and two lanes, so every case is made for any ``LUMA_LANES``. ``fs.hex`` lists the pictures in stream order, and a bench splits it into pictures wherever the picture number changes. In CTU row 0 the set above is sent with arbitrary words from a fixed seed, so a partition that used it would fail.

All cases but ``wide`` and ``three`` have ``S`` = 2 (1,536 columns). Samples are directional sawtooth patterns per 64 x 64 region with noise, so that classes and transposes vary, except in ``workload``. Coefficients are mostly small, with the range limits (-128, 127 and -64, 64) one time in ten, and clip indices are random.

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
``wide``          2      1         136               ten CTUs a stripe (``S`` = 10, 7,680 columns); one pass fills 10 of the line buffer's 17 slots, so the bench plays it twice to wrap the ring
``vb_activity``   0      1         136               a near checkerboard of 0 and 1023 (each sample up to 72 off) in rows 116 to 130, which puts ``sumH + sumV`` of many blocks at CTB rows 120 and 124 between 87,382 and 89,941, where the activity at the virtual boundary needs 19 bits; the generator asserts that one block at least falls there
``drift``         5      12        8                 one-row pictures numbered 0 to 7 and 0 to 3
``small``         3      2         8, 16             picture numbers 6 and 7
``mixed``         2      11        8 to 24           one-row pictures whose ``S`` changes between 2 and 3 from picture to picture, numbers 0 to 7 and 0 to 2
``three``         5      1         136               three CTUs a stripe, east picture edge
``tall``          1      3         24, 512, 8        heights change between pictures, the middle one with a last CTU row of 128 rows and four CTU rows; a few CTBs with a filter off or a padded edge
================= ====== ========= ================= ===========================================================================

``python3 -m pytest model/test_cases.py`` (about 15 seconds) decodes the six streams of every case as the interface defines the packets, without the generator's code, and checks the counts in ``meta.hex``, the ``pix``, ``cfg`` and halo files against the decoded streams, the output order against a sort key of processing row, CTU, band, column and row, and every ``luma.hex`` and ``chroma.hex`` value against ``fs.hex``. For ``basic``, ``flat`` and ``many_pictures`` it filters the decoded pictures again and compares every ``fs.hex`` beat. The larger cases are not filtered again there. Each check was seen to fail once on a deliberately damaged case file.

The cases do not cover raster-scan slice corners or a change of ``S`` between pictures. ``h224`` (4.4 MB) and ``heights`` (3.5 MB) are larger than the 3 MB aimed at, because the fabric beats of all six stripes and the six streams of a 224-row picture are fixed by the file formats.

Testbenches
-----------

``tb/alf_stripe_tb.sv`` drives one ``alf_stripe`` and ``tb/alf_top_tb.sv`` the whole ``alf_top``, each from one case folder of ``tests/cases``. Both are self-checking. A run prints ``BENCH PASS`` as its last line, or its first ``ERROR`` lines (ten by default) followed by ``BENCH FAIL`` with the first error. The benches use no DPI, write no file and reach nothing inside the design. They build in Verilator (``--binary --timing``) and in the simulator that ``tools/`` names. Their runs are listed in ``designs/alf_stripe.json`` and ``designs/alf_top.json``, whose bench file lists also hold the models of the kit's macros and clock gate in ``tb/models``, so that a bench builds without a sign-off configuration. The sign-off command allows twelve runs a bench and 40 seconds for all runs of a bench together, because gate-level runs and mutants repeat them many times.

================ =====================================================================================
plusarg          meaning
================ =====================================================================================
``+case=NAME``   the case folder ``tests/cases/NAME``, read from the project's root
``+test=NAME``   the run, from the tables below
``+seed=N``      seed of the benches' own xorshift generator (default 1), so a seed gives the same stimulus in every simulator
``+period_ns=T`` ``core_clk`` period in ns (default 1.111), with the high phase rounded to 1 ps
``+report=N``    number of ``ERROR`` lines printed (default 10)
================ =====================================================================================

Every line of a case file must hold exactly the number of hex digits that its format gives. A missing file, a short line, a character that is not hex, or a count that differs from ``meta.hex`` fails the run, as does a case made for another ``LUMA_LANES``.

The links are driven by ``tb/alf_tb_source.sv``, one instance a link. It holds ``valid`` and the data until the transfer, shows its first beat while the reset is asserted, and drives random data while ``valid`` is low, so that a design that takes data without ``valid`` fails. It can add random gaps, a start delay after each reset and long pauses, and it checks its own link rule. ``tb/alf_tb_pkg.sv`` holds the case reader and the random generator.

Partition bench
~~~~~~~~~~~~~~~

The bench drives ``pix_``, ``cfg_``, ``halo_w_`` and ``halo_e_`` from ``pix.hex``, ``cfg.hex``, ``halo_w.hex`` and ``halo_e.hex``, and ``stripe_id`` from ``meta.hex``. ``L`` is the width of ``out_luma_valid``. The review column of the run tables names the row of the design review that a run covers. Every run compares every sample of its case, so a run covers what its case holds (section Test cases) under the stimulus given here.

================= ================= ======= ================================================================================
run               case              review  stimulus
================= ================= ======= ================================================================================
``basic``         ``basic``                 every link without gaps, ``out_hold`` low
``h224``          ``h224``          R7      as ``basic``
``heights``       ``heights``       R14     as ``basic``
``flat``          ``flat``                  as ``basic``
``many_pictures`` ``many_pictures`` S4      as ``basic``
``stalls``        ``pads``          S3      30% random gaps on every link, ``out_hold`` in random runs of 1 to 60 cycles
``hold_long``     ``h256``          R4      ``out_hold`` high for 2,000 to 3,000 cycles and low for 1,500 to 2,500
``halo_wait``     ``vb_sets``       R10, S1 ``halo_w_`` starts 6,000 cycles late, ``halo_e_`` 12,000, both pause 2,500 cycles every 40 beats
``max_rate``      ``workload``      R12     as ``basic``, prints ``FIGURE luma_per_kcycle``
``reset``         ``vb_sets``       R3      ``rst_n`` asserted for 16 cycles once a third of the luma samples are out, while the input still flows, then the case replayed in full from the start
``wide``          ``wide``                  the case played twice without a reset between, ``pix_`` with 75% random gaps, so that the window reads bands while they are still written and the line ring of 17 slots wraps
``three``         ``three``                 ``cfg_`` pauses for 2,500 cycles after every 40 beats, so that CTUs wait for their configuration
================= ================= ======= ================================================================================

The cases ``vb_sets`` and ``pads`` have no run of their own without stimulus. ``reset`` replays ``vb_sets`` in full after its reset, and ``stalls`` runs ``pads`` in full, each with every check of the plain run. ``wide`` and ``three`` are the only cases with other stripe widths than two (``S`` = 10 and 3), ``wide`` is the only one in which the line-buffer ring wraps, and ``three`` the only one in which the partition waits for ``cfg_``.

============================= ======================================================================================================
check                         rule
============================= ======================================================================================================
luma samples                  every valid lane, lane 0 first, is compared in order with ``luma.hex``: picture, row (``out_luma_y`` plus the lane), column and value
chroma samples                every valid sample is compared in order with ``chroma.hex``: picture, component, row, column and value
nothing else                  a sample beyond the expected count fails, and the bench runs 1,000 cycles after the last expected sample
input taken                   every beat of the four links has been taken at the end
reset                         at every rising edge that samples ``rst_n`` low, except the first one of a reset, every ``ready`` and every ``out_`` valid is low
first cycle (``reset`` run)   ``pix_`` and ``cfg_`` transfer at the second rising edge that samples ``rst_n`` high, after both held ``valid`` through the reset
``out_hold``                  at the edges after the first one that samples ``out_hold`` high, and while it stays high, at most ``16L`` luma and ``8L`` chroma samples come out
unknown values                no ``valid`` or ``ready`` is unknown once the reset has acted
watchdog                      40,000 cycles without a transfer or an output, or more than 200,000 cycles plus 40 a sample and the planned pauses, fail the run
============================= ======================================================================================================

Top bench
~~~~~~~~~

The bench drives ``sao0_`` to ``sao5_`` from ``sao0.hex`` to ``sao5.hex`` and takes ``fs_`` beats into a frame store. ``core_clk`` runs at ``+period_ns``. ``fab_clk`` runs at 1.25 ns from 0.377 ns on, with a random jitter of up to 3 ps on every half period, so the phase between the clocks never repeats. ``scan_en``, ``test_mode`` and ``scan_in`` are held low.

================= ================= =========== ============================================================================
run               case              review      stimulus
================= ================= =========== ============================================================================
``workload``      ``workload``      R13         ``fs_ready`` high, prints ``FIGURE luma_per_kcycle``
``stream_stall``  ``tall``          R14, R10,   stream 2 stops for 10,000 cycles after a third of its beats, ``fs_ready`` high
                                    S1
``fs_random``     ``many_pictures`` S4, R4      ``fs_ready`` in random runs of 1 to 10 ``fab_clk`` cycles, 20% random gaps on the streams
``fs_long``       ``flat``          R4          ``fs_ready`` low for 1,500 to 2,500 ``fab_clk`` cycles and high for 800 to 1,200
``resets``        ``flat``          R5, R6      three resets, each once a third of the beats since the last one are in: ``core_rst_n`` low for 16 cycles, then a ``core_rst_n`` pulse of 0.2 ns between two ``core_clk`` edges, after each of which every stream restarts from the start of the case, then ``fs_ready`` held low for 200 ``fab_clk`` cycles to fill the FIFO and ``fab_rst_n`` low for 16
``basic``         ``vb_activity``   none        ``fs_ready`` high; the activity at CTB rows 120 and 124 at its largest
``drift``         ``drift``         S4          streams 0 to 4 valid in every cycle, stream 5 held low for 24,000 cycles from the reset, by when the others stand still, then valid; ``fs_ready`` high
``edge_resets``   ``small``         R5          ``fab_clk`` at 1.112 ns, ``fs_ready`` high in 85% of cycles, 40 core resets that fall in the time step of a ``core_clk`` edge and rise 1 to 10 cycles later, each followed by the case again
``drift_random``  ``mixed``         S4          every stream valid in 95% of cycles at random, ``fs_ready`` high in 95%
================= ================= =========== ============================================================================

The sign-off list holds nine runs. The first five carry every check of the nine runs that the top bench had before: the stall moved to a case of changing heights, the random ``fs_ready`` to ``many_pictures``, and the core and fabric resets share one run. ``basic`` is not run at the top, since its random filters with every enable on are also in ``tall``, ``many_pictures`` and ``workload``. The tests ``basic``, ``heights``, ``many_pictures``, ``core_reset`` and ``fab_reset`` remain in the bench for runs by hand. The whole top simulates at 7,500 to 13,000 ``core_clk`` cycles a second in Verilator, so each run has to earn its place.

``tall`` (pictures of 24, 512 and 8 rows, numbered 6, 7 and 0, stripe 1 for the partition's files) replaces ``heights`` in ``stream_stall``. It keeps the changes of height between pictures that design review R14 asks for, and it is the top's only picture with a last CTU row of 128 rows, so that the last row's deferred rows close each of its CTUs, and the only one higher than 256 rows. A few of its CTBs have one filter off or an edge padded, which no other top run has. It costs 21 of the top's 33.6 seconds. In ``stream_stall`` the other streams send 3,200 to 3,900 beats during the stall and are then held for the rest of it, so every stripe waits on stripe 2 through the halo links before the stall ends.

The pulse of the ``resets`` run is shorter than a cycle, so the partitions see only the few cycles of reset that the synchronizer and the reset pipeline give them. A pipeline that relies on being flushed during a long reset, rather than on a reset of its own valid flags, leaves stale samples behind it (design review R6). Once every beat of the ``resets`` run is in, the bench also pulses ``fab_rst_n`` 16 times for 0.05 to 0.55 ns at random phases, 40 ``fab_clk`` cycles apart. The FIFO is empty then, so any beat that follows fails as a repeated tag.

============================= ======================================================================================================
check                         rule
============================= ======================================================================================================
open pictures                 at most six pictures have beats on ``fs_`` at once (interface, section Pictures open at once). A picture opens with its first beat and closes with its last, beats being assigned in the order of their stripe and component. More than six open, a beat whose picture number belongs to an open picture that is not the oldest with that number, or a beat after the last picture, fails.
frame store                   a beat is placed by its tag alone. A tag that ``fs.hex`` does not hold for the open picture with that number, or one already placed, fails. A beat whose data differs fails with its first differing sample. A picture's buffer is released once all its beats are in, and the next picture with its number opens then.
end of run                    every expected beat is in, after the streams have ended and ``fs_`` has been quiet for 4,000 ``core_clk`` cycles at most
``fs_`` link                  a beat that waits for ``fs_ready`` stays valid with the same tag and data
core reset                    ``sao`` ready is low from the second ``core_clk`` edge of the reset on. ``fs_valid`` is low from the second ``fab_clk`` edge of the reset until its release, since the first edge after the assertion resets the FIFO's read half. A beat seen at the first edge is placed in the store as it was, and the store is emptied at the release.
core release                  ``sao`` ready is low at the second to the eighth edge that samples ``core_rst_n`` high, and at the ninth every stream transfers, since ready rises at the eighth edge after the release. After the pulse of ``resets`` the first edge may still show the ready of the cycle before.
``sao`` rate                  in a run without gaps on the streams, every stream transfers 16 beats in 16 consecutive cycles at least once, since the spine's slices pass a beat every cycle (Top, section Spine links)
``fs_`` rate (``fs_long``)    ``fs_`` carries 8 beats in 8 consecutive ``fab_clk`` cycles at least once, since the FIFO must keep the port busy in every cycle (Top, section Output FIFO)
fabric reset                  ``fs_valid`` is low from the second ``fab_clk`` edge of the reset on. At most 8 beats, the FIFO's 8 entries of which the ``fs_`` port register is the head (Top, section Output FIFO), may be missing at the end of the run, and every beat received must be right and unique. With ``fs_ready`` held high, the first beat after the release comes within 16 ``fab_clk`` cycles.
watchdog                      60,000 ``core_clk`` cycles without a transfer, or more than 300,000 cycles plus the expected work, fail the run
============================= ======================================================================================================

Steady-state rate
~~~~~~~~~~~~~~~~~

For each stripe the bench counts the luma beats of that stripe on ``fs_`` (16 samples each) and takes the ``core_clk`` cycle at which beat ``N/4`` and beat ``3N/4`` arrive, where ``N`` is the stripe's luma beat count in ``fs.hex``. The steady-state rate is ``16 * (3N/4 - N/4)`` samples over the cycles between the two, times 1,000. ``FIGURE luma_per_kcycle`` is the lowest rate of the six stripes. The window leaves out the start, where the stripes wait for their neighbours, and the drain. With the two one-row pictures of ``workload`` it holds the second half of the first picture, the wait between the pictures and the first half of the second, that is one processing row and one full wait between rows. The partition's ``max_rate`` run applies the same window to its ``out_`` luma samples.

Readings of the interface
~~~~~~~~~~~~~~~~~~~~~~~~~

These checks rest on readings where the interface document leaves a choice open.

* Every partition port is a register, so the edge at which a synchronous reset acts can still show the outputs of the cycle before. The reset checks start at the second edge that samples ``rst_n`` low. The reset ends at the first edge that samples ``rst_n`` high, and the first cycle after it ends at the next edge, where the transfer is required. A transfer at the first edge that samples ``rst_n`` high would need readies gated by ``rst_n``, which registered ports do not allow.
* Only ``pix_`` and ``cfg_`` must transfer in the first cycle after the reset. The halo links may hold a set back by the set order.
* ``sao`` ready rises at the eighth ``core_clk`` edge after ``core_rst_n`` rises. The bench moves ``core_rst_n`` on falling edges, so the release never meets an edge, and the first edge after the release is the first of the eight. A ready that rises there is seen at the ninth edge.
* The interface gives no shortest reset. The ``resets`` run takes a ``core_rst_n`` pulse between two edges as a core reset, with every stream restarting at the next edge and a beat at the first ``fab_clk`` edge after the pulse counted to the old store.
* Where pictures reuse a number, ``fs.hex`` lists them in stream order (section Test cases), so the n-th beat of a tag belongs to the n-th picture with that number.
* The partition bench's ``wide`` run sends the case twice on every link. Both pictures carry number 2, which the partition passes through, since only the top's frame store needs numbers in sequence.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``scripts/reset_x_check.sh`` runs ``tb/alf_reset_x_tb.sv`` in the simulator that ``tools/`` names, in four states, for both levels (design review R6). Every register and memory starts unknown, the resets are unknown until 0.05 ns and then low for 16 ``core_clk`` cycles, and the case ``flat`` then flows for 5,000 ``core_clk`` cycles at the partition and 6,000 at the top, with every link without gaps and ``fs_ready`` high. It is not one of the sign-off runs, which Verilator runs in two states.

========================= =================================================================== ==============================================================
bench                     no unknown value on                                                 from
========================= =================================================================== ==============================================================
``alf_stripe_reset_x_tb`` every ready and ``out_`` valid, the data of a valid sample          the second edge that samples ``rst_n`` low
``alf_top_reset_x_tb``    ``sao<k>_ready``                                                    the second ``core_clk`` edge that samples ``core_rst_n`` low
``alf_top_reset_x_tb``    ``fs_valid``, the tag and data of a transfer                        the second ``fab_clk`` edge that samples ``fab_rst_n`` low
``alf_top_reset_x_tb``    the readies and ``out_`` valids of ``u_stripe_0`` to ``u_stripe_5`` the second edge that samples the partition's own ``rst_n`` low
``alf_top_reset_x_tb``    every valid and ``out_hold`` into each partition                    the first edge that samples the partition's ``rst_n`` high
========================= =================================================================== ==============================================================

A run also fails when no sample or beat came out, since the check then saw no pipeline busy. Unlike the sign-off benches, the top's reset bench reaches into the design for the partitions' ports.

The script takes its file list from the level's design description, with ``tb/alf_reset_x_tb.sv`` in place of the sign-off bench, and runs it through the make function ``simulate`` of ``tools/tools.mk`` on three threads, with the bench's plusargs after the files. A level passes when the simulator exits with 0 and the bench's last verdict is ``BENCH PASS``. Without that function the script fails at once. ``TOOLS_MK`` names another make include to take it from, ``--rtl DIR`` takes every file of ``DIR`` in place of the RTL file of the same name, ``--out`` gives the work folder (``build/reset_x`` by default) and ``--case`` the case. ``--netlist "FILES"`` keeps only the level's packages and takes the given netlists and models in place of its RTL.

``make check-reset-x-final`` runs the same bench on the routed netlists of both levels (the top with the partition's netlist in each of its six places), with the kit's cell models from ``scripts/cell_models.py`` and the memories' models, as ``make signoff`` does after the top's sign-off. On the release 1.2 netlists both levels pass with the counts of the RTL runs. ``make check-reset-x-final-selftest`` leaves the partition's ``pix_ready`` port buffer without a driver, and the check must fail on the unknown ready.

On the RTL of commit ccc52a5 both levels pass. The partition bench saw 4,096 luma and 2,048 chroma samples, the whole of ``flat``, and the top bench 2,216 of its 2,304 beats. The check was seen to fail on two damaged copies under ``build/``. A window without the reset of ``out_chroma_valid`` failed the partition with 16 errors (the valid unknown at every edge of the reset after the first), and the top with 36,055, since every partition's unknown valid also spreads into the merge. A FIFO without the reset of its read valid failed the top with 22 errors (``fs_valid`` unknown in the fabric reset). With a make include that lacks ``simulate`` the script fails and says so.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The figures come from ``signoff run signoff/<level>.toml --only design,bench,coverage,mutants`` on the RTL of commit ccc52a5 with the benches and coverage exclusions as committed with this section, at the default draw of mutants. Coverage counts every run of the level's own bench. Seconds are the sum of Verilator's CPU times over the runs, measured while the machine was busy with other work.

============== ============== ========== ======== =============== =======
level          lines          branches   mutants  control mutants seconds
============== ============== ========== ======== =============== =======
``alf_stripe`` 1,518 of 1,518 621 of 621 29 of 30 18 of 20        6.1
``alf_top``    1,731 of 1,731 712 of 712 26 of 30 17 of 20        33.6
============== ============== ========== ======== =============== =======

Without the exclusions the partition reached 99.9% of its lines and 99.5% of its branches, and the top 99.8% and 98.9%. The exclusions in the two sign-off configurations each give their reason. Three hold at both levels: ``cfg_`` addresses above ``0x80`` that no top writes, the window's arm for flags that meet a column, which needs two lanes, and a band offered while the column queue is full, which the fetch never allows. At the top the line ring's wrap, which the partition's ``wide`` run reaches and a top run would need nine CTU rows for, and the reset synchronizers' ``test_mode`` bypass are left out as well. The top's mutants drawn in the partition are judged by the top's runs only, so the top needs runs that the partition bench would otherwise cover alone.

The survivors of earlier draws that a test could reach were answered with one. ``three``, with late configuration, catches a configuration decoder that writes the last word again while ``cfg_`` is idle or keeps a write pending, since both count a slot's 110 words too early. ``wide`` catches a fetch that checks the band under way against the other channel's write position, and the stripe widths of 3 and 10 catch a stuck bit of ``band_s``. At the top, the ``sao`` burst catches a port slice that passes a beat only every other cycle, the ``fs_`` burst a FIFO that does the same, the pulse of ``resets`` a window pipeline without the reset of its valid flags, the exact ready edge port slices released with the early reset, and ``tall`` a sequencer that drops the last CTU row's deferred rows in a picture of 512 rows. The survivors of the last draw follow. None was seen to change an output in any run, and for each a reason is given why none can within the interface. The top reaches its bar of 26 only with ``tall``, the run that costs most.

Partition:

====== ======= ======================== ==================================================================================================================================================================================================================================================================================================
mutant draw    place                    what it changes, and why no run fails
====== ======= ======================== ==================================================================================================================================================================================================================================================================================================
3      all     ``alf_window.sv``:57     the clamp of rows 7 to 9 of the older head register when a band's flags arrive. That happens three cycles after the band's first column, when the register still holds the column before the band, which no filter reads.
90     control ``alf_window.sv``:417    the luma band fields are also loaded in cycles without a ready column. They change only with a band's first column, and the lanes of the band before are all issued before that column can come, four cycles at one lane, so every issue sees the same fields.
93     control ``alf_lb_column.sv``:184 ``band_s`` of the column stream is never loaded. It feeds only the window's clamp at the east picture edge of stripe 5, where the line buffer already repeats column 127 into the columns beyond. A copy of the window without that clamp passed ``three`` and ``heights``, the two stripe-5 runs.
====== ======= ======================== ==================================================================================================================================================================================================================================================================================================

Top:

====== ======= ============================================================ ===========================================================================================================================================================================================================================================================================================================================
mutant draw    place                                                        what it changes, and why no run fails
====== ======= ============================================================ ===========================================================================================================================================================================================================================================================================================================================
7      all     ``alf_lb_fetch.sv``:394 (stripe 4)                           In the last CTU of a row, the Cr sample of chroma column 65 (column 1 of stripe 5, from the east halo memory) in band row +3 keeps the value of the group before it, in every band with a band below. The chroma filter reads band row +3 only through its tap (0, 2), in the column of the sample it filters, which is at most 63, and column 65 only through its tap (2, 0), in band rows 0 and 1. CC-ALF reads no chroma neighbour. A copy of the RTL with this comparison stuck in every stripe passed the five runs and plain runs of all twelve cases, while stripe 4's column stream carried a wrong sample in 177 bands of the five runs. With the same sample also stale in band rows -1 and +1, three of the five runs failed at Cr column 127.
13     all     ``alf_rr_arbiter.sv``:24                                     requester 1 is served first whenever it asks. This changes only the order of beats of different stripes or components on ``fs_``, which the interface leaves open (section Fabric output).
24     all     ``alf_clock_gate.sv``:8 (entry 32 of stripe 2's luma buffer) the entry never loads. The partition sends at most 11 luma and 7 chroma samples after it sees ``out_hold`` (partition runs ``stalls`` and ``hold_long``), against the 16 and 8 that the interface allows and that the merge's reserve is sized for, so the last entries of a buffer stay empty.
26     all     ``alf_sync.sv``:13 (``u_read_live``)                         the write half takes the read half as live while it is in reset. After a fabric reset the read half leaves reset first, and after a core reset both halves start from an empty FIFO with their pointers at zero, so early writes are still read in order. No run differed, the 16 fabric pulses after the traffic included.
95     control ``alf_window.sv``:362 (stripe 0)                             the classifier also takes centre column -3 at the second column of a band (the first has no flags yet). As the RTL reads, that column lies outside every block's gradient window, so no class changes.
109    control ``alf_lb_sequencer.sv``:432 (stripe 5)                       ``width`` is not reset. It is loaded from the CTU head before any band uses it.
110    control ``alf_window.sv``:70 (stripe 5)                              the clamp of chroma rows 4 and 5 of the head registers is inverted when a band's flags arrive. The registers then hold chroma column -2 and the column before the band, and the chroma filter reads column -2 only in rows 2 and 3.
====== ======= ============================================================ ===========================================================================================================================================================================================================================================================================================================================

Results
~~~~~~~

Both benches pass every run with the sign-off command on the RTL of commit ccc52a5, in the runs that gave the coverage and mutant figures above. Every run also passes in the team's simulator from an unknown start, with the same figures. Cycles are those of ``core_clk`` until the last sample or beat, CPU seconds Verilator's.

================= ======= =========== =======================================================
partition run     cycles  CPU seconds note
================= ======= =========== =======================================================
``basic``         10,199  0.07
``h224``          68,602  0.40
``heights``       53,031  0.32
``flat``          4,947   0.03
``many_pictures`` 26,956  0.16
``stalls``        68,074  0.33        at most 11 luma and 7 chroma samples after ``out_hold``
``hold_long``     166,782 0.87        the same
``halo_wait``     44,131  0.25
``max_rate``      38,625  0.23        ``FIGURE luma_per_kcycle 914.2``
``reset``         62,410  0.32
``wide``          556,926 2.59        both passes
``three``         71,979  0.51
================= ======= =========== =======================================================

================ ======= =========== ==========================================================================================================================================================
top run          cycles  CPU seconds note
================ ======= =========== ==========================================================================================================================================================
``workload``     41,100  5.3         ``FIGURE luma_per_kcycle 858.3``
``stream_stall`` 165,831 21.0        other streams send 3,200 to 3,900 beats during the stall, then are held
``fs_random``    33,090  4.4
``fs_long``      8,402   1.1         longest ``fs_`` burst 21 beats
``resets``       16,625  1.8         ready seen at edge 9 after each of the three releases, 8 beats lost, first beat 8 ``fab_clk`` cycles after the fabric release, no beat after the 16 pulses
================ ======= =========== ==========================================================================================================================================================

The four runs added last (``basic`` on ``vb_activity``, ``drift``, ``edge_resets`` and ``drift_random``) took 2.3, 2.3, 2.7 and 4.6 CPU seconds, and the nine runs 25.8 seconds together. Each fails on the RTL of release 1.3 (tag v1.3): ``basic`` with 461 wrong beats, exactly the blocks whose sums fall in the range, ``drift`` with nine pictures open and repeated numbers, ``edge_resets`` on ``a_no_write_when_full`` at its 13th reset, and ``drift_random`` with seven pictures open. ``edge_resets`` reaches that fault at about one reset in 25, in Verilator only: the team's simulator did not fire the assertion in 150 resets on release 1.3.

The top's nine runs of the first bench took 42 to 53 seconds, and five carry their checks now. With ``heights`` in the stall run in place of ``tall`` the five took 19.4 seconds, but the top's mutants missed their bar by two. The exact ready edge answers one, and ``tall``, whose 512-row picture alone reaches the other, brings the sum to 33.6 seconds, above the 30 aimed at and below the 40 allowed. The partition's runs take 6.1 seconds.

The top's ``workload`` gives 858.3 luma samples per 1,000 cycles, above the goal of 737.3.

Every check of the first bench was seen to fail once when it was written, on stand-ins of the two designs with a planted fault each, and on the RTL with one sample altered in a copy of ``luma.hex`` and of ``fs.hex``. Each check added here was seen to fail on a mutant or a damaged copy of the RTL. The exact ready edge failed on a top with one more reset pipeline stage (no ready at edge 9) and on the mutant that releases the port slices with the early reset (edge 6). ``fs_valid`` in a core reset failed on a FIFO whose read half enters reset one ``fab_clk`` edge late. The bursts and the short pulse failed on the mutants named above. Gate-level runs and the top at two lanes were not run with these benches.
