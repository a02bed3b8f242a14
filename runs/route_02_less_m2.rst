Route 2: detailed route with less of M2 and M3 given to the global router
==========================================================================

Global route ran again with capacity adjustments of 0.50 on M2, 0.40 on M3
and 0.25 above (record route_01 used 0.10 everywhere). It had no overflow, with
81.4 % of the reduced M2 capacity and 75.2 % of M3 in use, and measured the
clock tree at 318.7 ps of insertion and 54.8 ps of skew. Repair on
global-route wires then gave setup -5.8 ps (TNS -65.2 ps) and hold +9.7 ps at
SS, adding 36 buffers and 462 hold buffers.

The detailed router's passes on 8 threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
   * - 0
     - 40,890 (route_01: 60,325)
     - 22.6 (route_01: 35.6)
   * - 1
     - 9,661
     - 23.4
   * - 2
     - 8,338
     - about 15, niced behind a CI run
   * - 3
     - not finished (6,539 at 50 %)
     - 

After pass 1 the markers were mostly M2 end-of-line keep-outs (2,964) and M3
spacing, which later passes normally clear, and 782 "Rect Only" markers on M5
and 339 on M4, which do not fall from pass to pass and need a look at where
they stand (candidates are the macro pins on M4 and the M5 macro grids). The
route was still running when the session's landing ended it. Pass 2 fell
only from 9,661 to 8,338, so at this rate the route would need many more
passes; the persistent M4 and M5 markers are the first thing to read before
the next run. No routed database,
GDS or sign-off run came out of it. This placement and tree come from the
RTL before the output tlast gates (added in commit f4c13e4), so the next run starts
again from synthesis.
