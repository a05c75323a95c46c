Global and detailed routing
===========================

The partition routes on M2 to M6. Global routing was judged before each detailed route, on its overflow, its congestion report and timing with parasitics from the global routes (``make report-grt``).

Cause and fix
-------------

With the platform's reserve of 25% on every layer, 39 gcell edges exceeded their adjusted capacity after the repairs, with 42,037 tracks over before the congestion rounds. The congestion report placed every one of them in two kinds of spot:

- the north ends of the pin channels of the luma pairs (x 101 to 106 um and 141 to 148 um, y 82 to 85 um), where the wires of over 500 pins of two memories leave the 6 um channel;
- the east edge of ``u_line_chroma_1`` (x 39.9 um, y 84 to 103 um), where the wires to the west pair and the filter sets cross a memory on M6, the only horizontal layer left over a memory.

::

   V 22 23 144.7800 82.6500
   V 22 23 145.3500 82.6500
   H 19 20 39.9000 84.9300
   H 7 8 39.9000 91.2000

The pin channels hold no cells, and over the memories no cell pin needs room, so less of these layers is kept in reserve: 20% on M2, 10% on M3 and M5 (the layers that run north out of the channels) and 15% on M6. A reserve cut per channel region was tried first and made it worse (176 edges over), since the tool cuts a region's capacity on top of the layer's reserve. A hundred congestion rounds in place of thirty changed nothing.

================================= ============ ============== =============
figure                            platform     M5, M6 at 15%  final reserve
================================= ============ ============== =============
gcell edges over, after repairs   39           20             1 to 3
of which with no free track       0            0              0
================================= ============ ============== =============

The few edges left over lie at the mouth of one luma channel and each has free tracks, so detailed routing went ahead. It left no violation in each run, in under 20 seconds on 8 threads, with 524 mm of signal wire in run 15, and sign-off's router check found none either. Antenna repair runs after global and after detailed routing and finds nothing to repair: the kit has no antenna rules, so neither it nor sign-off judges antennas.

At 18055fd (run 18) global routing ended with 6 edges over, all with free tracks, and timing on the global routes was met with 23.9 ps of setup slack at SS and 10.4 ps of hold slack at FF.

Not covered: the reserve was set for this floorplan. A taller outline (run 19) gives the logic more room but the same channels, so the channel mouths stay the tightest spots.
