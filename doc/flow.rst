Partition implementation
========================

``alf_stripe`` is laid out in an outline of 248 x 207 um, drawn for the lower row of the die with the spine to the north. The flow takes the partition from the RTL through synthesis, floorplan, scan insertion, power grid and placement. ``make`` runs it from the project's root, and the tools behind each step are given in ``tools/README.rst``.

Flow
----

Each stage runs again only when the content of one of its inputs changes, and saves its database together with a DEF of it.

=========== ================================================ ============================================
target      work                                             result in ``build/flow/alf_stripe``
=========== ================================================ ============================================
setup       platform copy without SLVT                       ``build/platform/asap7``
synth       synthesis at SS 0.63 V 100 C, RVT and LVT        ``synth/netlist.v``
floorplan   outline, macros, pins, scan swap, taps, grid     ``2_floorplan.odb``, ``.def``
place       global placement, scan chains, repair            ``3_place.odb``, ``.def``
report      slow-corner timing, areas, SLVT count            ``reports/place_summary.txt``
=========== ================================================ ============================================

``make check-floorplan`` holds the placed design and the flow's settings to this document, ``make early`` runs sign-off's early checks on the placed DEF, and ``make check-selftest`` shows that both the floorplan check and the SLVT count fail on a bad input. ``make equiv`` proves the placed netlist equal to the RTL with ``scan_en`` held low and the scan outputs left out, and ``make picture`` draws the placed partition.

The RTL files are those that ``designs/alf_stripe.json`` lists. ``3_place`` is the database after the timing repair that follows legalisation, and ``3_5_place_dp`` the one before it.

Outline and core
----------------

The core is inset 1.08 um from the outline on every side, which gives 4,552 sites by 758 rows of 0.27 um (245.808 x 204.66 um, 50,307 um2). The inset puts the lowest row of a flipped macro's pins on an M4 track. The memories have all their pins on the left edge on M4, 0.288 um apart, and M4 tracks lie at 0.012 + 0.048 n um. A macro turned R180 or MX then needs its origin at 1.08 + 2.16 n um, and one left at R0 at 2.16 n um. In x, the pin edge of every macro sits on an M5 track, so that vias from M5 land on its pins.

Memories
--------

Twelve 256x128 memories form a band along the south edge in six facing pairs. Each pair is 16.72 + 6 + 16.72 = 39.44 um wide, with the left memory turned R180 and the right one MX, so that both face the 6 um pin channel between them and ``rd_out`` lies at the north end of the channel, next to the logic. Six pairs take 236.64 um of the 245.81 um core, and the remaining 9.17 um are split into five gaps of about 1.8 um between the pairs. The CTU luma memories form the three pairs nearest the middle, under the window registers.

The two chroma line buffers stand as a pair of the same kind at the west edge above the band, with the two filter-set memories as a third pair in the north-west corner. The left-column memory stands at the east edge above the band, at R0 with its pins facing west, and the halo memory stands west of it at the top of the core, with a 6 um channel between the two.

================ ================= ===== ============== ==================
memory           view              turn  origin (um)    upper corner (um)
================ ================= ===== ============== ==================
u_ctu_chroma_0   fakeram_256x128   R180  1.112, 1.08    17.832, 85.08
u_ctu_chroma_1   fakeram_256x128   MX    23.856, 1.08   40.576, 85.08
u_ctu_chroma_2   fakeram_256x128   R180  42.392, 1.08   59.112, 85.08
u_line_luma_0    fakeram_256x128   MX    65.136, 1.08   81.856, 85.08
u_ctu_luma_0     fakeram_256x128   R180  83.672, 1.08   100.392, 85.08
u_ctu_luma_1     fakeram_256x128   MX    106.416, 1.08  123.136, 85.08
u_ctu_luma_2     fakeram_256x128   R180  124.904, 1.08  141.624, 85.08
u_ctu_luma_3     fakeram_256x128   MX    147.648, 1.08  164.368, 85.08
u_ctu_luma_4     fakeram_256x128   R180  166.184, 1.08  182.904, 85.08
u_ctu_luma_5     fakeram_256x128   MX    188.928, 1.08  205.648, 85.08
u_line_luma_1    fakeram_256x128   R180  207.416, 1.08  224.136, 85.08
u_line_luma_2    fakeram_256x128   MX    230.16, 1.08   246.88, 85.08
u_line_chroma_0  fakeram_256x128   R180  1.112, 87.48   17.832, 171.48
u_line_chroma_1  fakeram_256x128   MX    23.856, 87.48  40.576, 171.48
u_set_0          fakeram7_128x64   R180  1.112, 182.52  17.832, 204.12
u_set_1          fakeram7_128x64   MX    23.856, 182.52 40.576, 204.12
u_left_columns   fakeram_256x128   R0    230.16, 88.56  246.88, 172.56
u_halo           fakeram7_256x32   R0    215.76, 162.0  224.12, 204.0
================ ================= ===== ============== ==================

``flow/floorplan.py`` derives these places from the core and the memories' LEF, and writes them as Tcl that finds each memory by its instance name. The macros are locked, so no later step moves them.

Keep-outs and the logic region
------------------------------

Rows are cut 3.0 um to either side of a memory and 2.16 um above and below it. No row is left in a pin channel or in the gaps between pairs, and none between the band and the memories above it, so the channels carry only wires. Routing crosses the memories on M5 and M6, since they block M1 to M4.

The logic region runs from 43.6 um to 212.8 um in x and from 87.2 um to the top of the core in y, about 169 x 118.5 um, and reaches east to 227.2 um below the halo memory. The partition routes on M2 to M6, with M1 left to the cells' pins and rails.

Utilization is counted as sign-off counts it: cells, taps and memories over the core. The target is 54%, and ``check-floorplan`` accepts 48 to 60%. The memories alone take 22,141 um2, or 44.0% of the core.

Pins
----

All 315 signal pins (one lane) lie on the north edge on M5, 0.576 um (12 tracks) apart, with 4.032 um between groups. M4 and M6 run east and west in ASAP7, and a pin on the north edge is reached by a wire that runs north and south, so the pins use M5, the vertical layer under the partition's top layer M6. The groups run from west to east as follows, and ``core_clk`` sits on the M5 track nearest the middle of the edge (x = 124.0 um).

=========== ================================================================== ==============
group       ports                                                              x (um)
=========== ================================================================== ==============
halo_w      ``halo_w_*``                                                       6.5 to 34.7
pix         ``pix_*``                                                          39.3 to 67.5
cfg         ``cfg_*``                                                          72.2 to 114.2
control     ``stripe_id``, ``scan_in``, ``scan_en``, ``rst_n``, ``core_clk``,  118.8 to 126.9
            ``test_mode``, ``scan_out``
out         ``out_luma_*``, ``out_chroma_*``                                   131.5 to 174.1
out_hold    ``out_hold``                                                       178.7
halo_e      ``halo_e_*``                                                       183.3 to 211.5
=========== ================================================================== ==============

Power grid
----------

The cells' rails are M1 and M2 (0.018 um, every 0.54 um). Straps run north and south on M5 (0.12 um wide, pairs every 5.4 um) and east and west on M6 (0.288 um wide, pairs every 5.4 um). The M6 straps run out to the east and west edges and are the partition's supply pins, which the top joins from M7. The memories' supply pins are strips on M4 across their width, and the M5 straps that cross a memory drop vias onto them.

Scan
----

After the floorplan every DFFHQN flop is replaced by the SDFH of the same drive and threshold voltage. SDFH stores the complement of D as DFFHQN does, so D and QN keep their nets, and the scan path inverts from one flop to the next. Synthesis is barred from DFFHQx4 and the low-edge flops, which have no scan twin. The partition is full scan, and a flop without a scan twin stops the flow.

After global placement the flops are sorted by x into four strips of equal count, one chain each. A chain runs from ``scan_in[c]`` down the west half of its strip and back up the east half, in bands of 8.64 um, and ends in a buffer that drives ``scan_out[c]``. ``scan_en`` reaches the SE pins through a tree of buffers with at most 24 loads each, every buffer placed at the centre of its loads (512, 32 and 2 buffers at f5120be).

Constraints
-----------

``constraints/alf_stripe.sdc`` is the flow's, with ``scan_en`` and ``test_mode`` free, so that the shift paths are timed and repaired at the functional period. ``alf_stripe_func.sdc`` and ``alf_stripe_shift.sdc`` add the modes' case analysis, and the shift mode runs ``core_clk`` at 10 ns. The port budgets are 500 ps each way against the mean clock arrival at the registers. The scan controls count from the clock edge with no budget, since they settle over several slow cycles before a capture.
