Global-routing overflow: cause and three attempts
=================================================

What was read
-------------

Run 18's second global route (after the repair on the global routes) left 3,961 tracks of overflow on
3,292 gcell edges, against the adjusted capacity; the router reports that every one of those edges
still has free tracks, and detailed routing then finishes with no violation in 66 to 97 s. Run 17 had
3,351. ``flow/scripts/congestion_map.py`` bins the congestion report and follows each net through its
repair buffers to the units that it joins. Two patterns carry most of it.

* Horizontal, 1,996 tracks, in the middle band between the south bank row (top edge at y 494 um) and
  the history SRAMs (bottom edge at y 756 um), and in the same band in the north. The bins at x 1,200
  to 1,800 um hold the partial sums of lanes 5, 6 and 7 on their way to the canceller at the east edge,
  the update and coefficient buses to the lanes, and the traffic between the two engines::

     Bin x 1600-1800 y 600-800 H: 330 tracks, 627 nets
           51  g_lane[5] + u_canceller
           45  g_lane[6] + u_canceller
           38  g_lane[7] + u_canceller
           23  top-level cells + u_updater

* Vertical, 1,965 tracks, in the 50 um write channels between the two banks of a pair and at their
  mouths. These nets belong to one lane alone: the registers on a bank's write and read-back port sit in
  the lane's region, across the bank from the port, so their 77 nets go round the bank, through the
  channel's mouth or under the bank at the core edge::

     Bin x 2200-2400 y 400-600 V: 272 tracks, 131 nets
           43  g_lane[4]
           38  g_lane[5]

Attempts
--------

Each was judged at global routing, from the floorplan on: the first in the checkout on run 18's flow,
the other two on copies of run 19's flow at four threads. Setup at ss after the repair on the global
routes was +0.12 ns in the reference, and -1.76 and -3.17 ns in attempts 2 and 3.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reason
     - Overflow after repair
   * - Run 18 as built
     - (reference)
     - 3,961 (1,996 H, 1,965 V)
   * - 1. Port registers and their own gates (375 cells a lane) held in the write channel between the
       banks of a pair, as an exclusive region
     - Puts the 77 port nets of each lane across the channel and takes them out of the mouth
     - Global routing failed: 411 nets must cross the channel's edge where the router counts 218
       tracks (32,542 tracks of overflow), because the registers' inputs from the updater and the
       registers are wider than their outputs to the bank
   * - 2. Write channels 80 um wide in place of 50, the lanes 15 um narrower
     - Gives the mouths 60% more vertical tracks for the port nets
     - 5,830 (4,874 H, 956 V): the vertical overflow halved, but the narrower lanes packed the band and
       the horizontal overflow more than doubled
   * - 3. Lane regions reaching 200 um into the middle band in place of 280
     - Leaves the upper part of the band to the horizontal buses
     - 6,682: the lanes' own wiring became denser where the buses pass

What limits it
--------------

With the outline fixed, the south half has one horizontal channel for all east-west traffic (the band
between the bank row and the history SRAMs, 262 um high, crossed by the SRAMs of the middle row at x 13
to 429, 925 to 1,342 and 1,731 to 2,148 um), and the bank pairs have 50 um mouths for the port nets. The
best figure is the run 18 floorplan's, kept in runs 19 and 20: 3,961 tracks over the adjusted capacity
with free tracks on every edge, and a clean detailed route. Closing it would take a floorplan change
that the fixed outline and the banks' port sides leave little room for, such as bank pairs whose write
ports face the lanes' columns, which the read path's timing (read data after the falling edge) argues
against.
