Runs
====

Every run that reached a stage worth recording is listed here, newest last.
Slack is at the slow corner (SS) in ``func`` unless stated, hold at the fast corner (FF).
Runs marked *sign-off* are whole ``signoff`` runs on the routed database; the others are the flow's own reports.
Records of the runs that decided something are in the numbered files beside this one.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - P1
     - ``page_channel``
     - placement
     - -308.7
     - -41,615
     -
     -
     -
     - 52.7% of 9,665 um2
     - 01
   * - C1
     - ``combiner``
     - placement
     - -103.3
     - -9,199
     -
     -
     -
     - 46.0% of 11,135 um2
     - 01
   * - P2
     - ``page_channel``
     - clock tree
     - +1.5
     - 0
     - +9.8
     -
     -
     -
     - 01
   * - C2
     - ``combiner``
     - clock tree
     - +0.3
     - 0
     - +9.8
     -
     -
     -
     - 01
   * - P3
     - ``page_channel``
     - global route (failed)
     -
     -
     -
     - 3,304
     -
     - density 0.60
     - 02
   * - C3
     - ``combiner``
     - GDS, *sign-off*
     - +13.1
     - 0
     - +5.3
     - 0
     - 0
     - 52.4% of 10,695 um2, 36,302 cells
     - 04
   * - T1
     - ``stripe_recovery``
     - placement on interim views
     - -155 to -269
     -
     -
     -
     -
     - die 233.8 x 304.0 um
     - 03
   * - P4
     - ``page_channel``
     - GDS
     - -12.2
     - -16.0
     -
     - 0
     - 0
     - 56% after tree and repair
     - 02
   * - T2
     - ``stripe_recovery``
     - clock tree on interim views
     - -136
     - -1,291
     - +9
     -
     -
     - die 233.8 x 304.0 um
     - 07
   * - T4
     - ``stripe_recovery``
     - global route (stopped)
     -
     -
     -
     - not converged
     -
     -
     - 07
   * - C4
     - ``combiner``
     - GDS, *sign-off*
     - +5.7
     - 0
     - +3.9
     - 0
     - 0
     - 52.5% of 10,695 um2, 36,413 cells
     - 06
   * - P5
     - ``page_channel``
     - GDS, *sign-off*
     - -0.3
     - -0.3
     - +4.2
     - 0
     - 0
     - 56.2% of 9,779 um2, 20,830 cells
     - 06
   * - T5
     - ``stripe_recovery``
     - GDS, *sign-off*
     - -128
     - -281
     - -0.4
     - 143
     - 15
     - die 233.8 x 304.0 um
     - top_04
   * - P6
     - ``page_channel``
     - GDS, *sign-off*
     - +1.9
     - 0
     - +0.4
     - 0
     - 0
     - 56.4% of 9,779 um2, 20,974 cells
     - 08
   * - C5
     - ``combiner``
     - GDS, *sign-off*
     - +4.9
     - 0
     - +6.7
     - 0
     - 0
     - 52.5% of 10,695 um2, 36,418 cells
     - 08
   * - T6
     - ``stripe_recovery``
     - detailed route (stopped)
     - -12.7 after the tree
     - -75
     - -6.9
     -
     -
     - die 233.8 x 304.0 um
     - top_04
   * - T7
     - ``stripe_recovery``
     - detailed route (stopped)
     - -57.9 at global route
     - -421
     - -7.1
     - 181
     -
     - die 233.8 x 304.0 um
     - top_04
   * - T8
     - ``stripe_recovery``
     - GDS, *sign-off*
     - -23.0
     - -44
     - -7.3
     - 181
     - 1
     - die 233.8 x 304.0 um, 5,876 cells of its own
     - top_04
   * - P7
     - ``page_channel``
     - GDS, *sign-off*
     - -24.3
     - -182
     - +6.7
     - 0
     - 0
     - 51.4% of 9,779 um2, 19,993 cells
     - 09, 10
   * - C6
     - ``combiner``
     - GDS, *sign-off*, PASS
     - +15.3
     - 0
     - +6.4
     - 0
     - 0
     - 48.1% of 10,695 um2, 35,451 cells
     - 09, 10
   * - PE2
     - ``page_channel``
     - ECO on P7 (copy), sign-off groups
     - +7.7
     - 0
     - -1.6
     - 
     - 0
     - 
     - 08
   * - T9
     - ``stripe_recovery``
     - GDS, *sign-off*
     - -9.1 (outputs)
     - -20
     - -26.3
     - 0
     - 156
     - die 233.8 x 304.0 um, 5,483 cells of its own
     - top_06
   * - P8
     - ``page_channel``
     - GDS, *sign-off*
     - +7.2
     - 0
     - +1.3
     - 0
     - 10
     - 55.3% of 9,779 um2, 19,958 cells
     - 11
   * - T11
     - ``stripe_recovery``
     - GDS, *sign-off*
     - +26.2
     - 0
     - -4.2
     - 0
     - 0
     - die 233.8 x 304.0 um, 5,771 cells of its own
     - top_07
   * - P9
     - ``page_channel``
     - GDS, *sign-off* (rebuild of P8 from an empty build)
     - +7.2
     - 0
     - +1.3
     - 0
     - 10
     - as P8
     - 12
   * - C7
     - ``combiner``
     - GDS, *sign-off* (rebuild of C6 from an empty build)
     - +15.3
     - 0
     - +6.4
     - 0
     - 0
     - as C6
     - 12
   * - T12
     - ``stripe_recovery``
     - GDS, *sign-off* (rebuild of T11 on P9 and C7)
     - +26.2
     - 0
     - -4.2
     - 0
     - 0
     - as T11
     - 12
   * - C8
     - ``combiner``
     - GDS, *sign-off* (rebuild of C6 on a new machine)
     - +15.3
     - 0
     - +6.4
     - 0
     - 0
     - as C6
     - 13
   * - P10
     - ``page_channel``
     - GDS, *sign-off* (port buffers at their pins)
     - -31.7
     - -59.9
     - +7.2
     - 0
     - 0
     - 3,137.7 um2 of cells, 55.7%
     - 13
   * - T13
     - ``stripe_recovery``
     - detailed route, stopped before fill (lag 0, on P10 and C8)
     - -51.6 (global route)
     - -1,868 (global route)
     - +10.1 (global route)
     - 0
     - 0
     - 
     - 13
   * - P11
     - ``page_channel``
     - global route, stopped (repeaters after the timing repair)
     - -114.5 (global route)
     - 
     - -34.0 (global route)
     - 0
     - 
     - 
     - 13
   * - P12
     - ``page_channel``
     - global route, failed with GRT-0232 (repeaters before the repairs)
     - 
     - 
     - 
     - GRT-0232
     - 
     - 
     - 13
   * - P13
     - ``page_channel``
     - GDS, *sign-off* (P9's flow again, after P10 to P12)
     - +7.2
     - 0
     - +1.3
     - 0
     - 10
     - as P8
     - 13
   * - PE4
     - ``page_channel``
     - ECO on P13, first detailed route stopped at 2 markers (43rd iteration)
     - +7.2 (before)
     - 0
     - +1.3 (before)
     - 0
     - 2
     - 
     - 13
   * - T14
     - ``stripe_recovery``
     - GDS, *sign-off* (on P13 and C8; HB1 to HB3, slew margin 20%)
     - +25.7
     - 0
     - +4.1
     - 0
     - 0
     - 701.1 um2 of the top's own cells
     - 13
   * - T15
     - ``stripe_recovery``
     - GDS, sign-off timing only (on P13 and C8; LVT clock tree); flat SS ``func`` -17.2
     - +30.5
     - 0
     - +7.3
     - 0
     - 0
     - 
     - 14
   * - P14a
     - ``page_channel``
     - global route, failed with GRT-0232 (west strip 14 um)
     - 
     - 
     - 
     - GRT-0232
     - 
     - 
     - 14
   * - P14
     - ``page_channel``
     - GDS, *sign-off* (west strip 18 um)
     - +0.6
     - 0
     - +5.8
     - 0
     - 0
     - 3,092 um2 of cells, 55.2%
     - 14
   * - PE5
     - ``page_channel``
     - ECO on P14, *sign-off* (-D variant=eco): setup -6.3, 2 slew pins
     - -6.3
     - -21.5
     - +8.1
     - 0
     - 0
     - 3,109 um2 of cells
     - 14
   * - T16
     - ``stripe_recovery``
     - detailed route, stopped (lag +10 ps on the mean register, 733 hold cells at the tree)
     - -0.6 (global route)
     - 
     - +10.6 (global route)
     - 0
     - 
     - 
     - 14
   * - T17
     - ``stripe_recovery``
     - GDS, *sign-off* (on P14 and C8; lag -26 ps on the mean register); flat SS ``func`` -4.0
     - +32.8
     - 0
     - +4.1
     - 0
     - 0
     - 
     - 14
   * - P15
     - ``page_channel``
     - GDS, *sign-off* (slews to 65% of the limit, repeated slew pass): 4 clock pins over the slew limit at FF
     - +7.3
     - 0
     - +5.5
     - 0
     - 0
     - 3,173 um2 of cells
     - 15
   * - T18
     - ``stripe_recovery``
     - GDS, *sign-off* (on P15 and C8; derated views, setup margin 10 ps); flat SS ``func`` +1.6
     - +3.8
     - 0
     - +1.1
     - 0
     - 0
     - 717 um2 of cells
     - 15
   * - P16
     - ``page_channel``
     - GDS, *sign-off* (far tree buffers to driver copies): **SIGNOFF PASS**
     - +6.7
     - 0
     - +7.9
     - 0
     - 0
     - 3,119 um2 of cells, 55.5%
     - 15
   * - T19
     - ``stripe_recovery``
     - GDS, *sign-off* (on P16 and C8): SIGNOFF OPEN on mutants alone; flat SS ``func`` +12.6
     - +29.0
     - 0
     - +6.5
     - 0
     - 0
     - 667 um2 of cells
     - 15
   * - clean
     - every level
     - ``make -j2 signoff`` from a clone of 25c9f75: page channel and combiner **SIGNOFF PASS** (databases equal to P16 and C8), top SIGNOFF OPEN on mutants; every project check passes
     - +29.0 (top)
     - 0
     - +6.5 (top)
     - 0
     - 0
     - 
     - release 1.3
   * - T20
     - ``stripe_recovery``
     - GDS (on P16 and C8; channel strap planned in the grid): same placement as T19; equal to the clean run's top at every stage
     - +29.0
     - 0
     - +6.5
     - 0
     - 0
     - 667 um2 of cells
     - 16
   * - clean e0ccb80
     - every level
     - ``make -j2 signoff`` from a clone of e0ccb80: page channel and combiner **SIGNOFF PASS** (databases equal to P16 and C8), top SIGNOFF OPEN on mutants (database equal to T20); every project check passes
     - +29.0 (top)
     - 0
     - +6.5 (top)
     - 0
     - 0
     - 
     - 16
   * - clean 1.4
     - every level
     - ``make -j2 signoff`` from a clone of fe461a4 on a new machine (130 minutes): the same databases as P16, C8 and T20, the same verdicts and figures; every project check passes; ``make views`` from it
     - +29.0 (top)
     - 0
     - +6.5 (top)
     - 0
     - 0
     - 
     - release 1.4
   * - build 1.5
     - every level
     - the three levels from an empty build folder at commit 8a13008's flow, unchanged since (the same databases as P16, C8 and T20), then ``signoff`` and the project's checks on them: page channel and combiner **SIGNOFF PASS**, top SIGNOFF OPEN on mutants; ``--release`` PASS, PASS, FAIL (mutants)
     - +29.0 (top)
     - 0
     - +6.5 (top)
     - 0
     - 0
     - 
     - release 1.5
   * - E1
     - ``stripe_recovery``, ECO 1
     - ECO on T20 to GDS, *sign-off* FAIL on ``frozen`` (seven removed cells not yet under ``except``), open on mutants; the new flop's scan enable net at 33 loads in the flow's report
     - +28.7
     - 0
     - +6.6
     - 0
     - 0
     - 116 cells added, 7 removed
     - 17
   * - E2
     - ``stripe_recovery``, ECO 1
     - ECO on T20 to GDS, *sign-off* SIGNOFF OPEN on mutants alone (29 passed, ``frozen`` and goals pass), ``--release`` FAIL on mutants alone; every project check passes on it
     - +28.8
     - 0
     - +6.5
     - 0
     - 0
     - 116 cells added, 7 removed, 281 nets rerouted
     - 17, release 1.5
   * - T21w
     - ``stripe_recovery``
     - GDS in the working tree (called T21 in record 18; on P16 and C8; the alarm stop in the RTL, 12 spare islands; detailed placement at a thread count other than the pinned 7), final stage run again to connect the spares' supply pins; *sign-off* SIGNOFF FAIL (26 passed; routing and mutants open, levels failed on stale partition reports), ``--release`` FAIL on the same three; every project check passes on it
     - +45.4
     - 0
     - +8.4
     - 0
     - 1 (keep-out obstruction)
     - 713 um2 of cells, 174 of them spares and ties
     - 18
   * - clean b485c26
     - every level
     - ``make -j2 signoff`` from a clone of b485c26: page channel and combiner equal to P16 and C8, **SIGNOFF PASS** and ``--release`` PASS; the top equal to T21w up to ``3_4_place_resized`` and two flop orientations off from detailed placement on, stopped in detailed route
     -
     -
     -
     -
     -
     -
     - 18
   * - T21
     - ``stripe_recovery``
     - GDS in the clean ``make -j2 signoff`` of 9fe4f54 (on P16 and C8, rebuilt bit for bit; equal to T21w up to ``3_4_place_resized``); detailed route clean after 23 iterations; *sign-off* SIGNOFF FAIL in the run (28 passed; ``routing`` only on the stale pending row of T21ws marker, ``mutants`` open); the same databases from 85064ad, with the row removed: SIGNOFF OPEN on mutants alone; every project check passes on it
     - +44.1
     - 0
     - +7.0
     - 0
     - 0
     - 714 um2 of cells, 174 of them spares and ties
     - 19, release 1.6
   * - rebuild 29cc5de
     - ``page_channel``, ``combiner``
     - ``make partitions`` on a new machine: the same databases as P16 and C8; *sign-off* **SIGNOFF PASS**, 29 passed at each level
     - +6.7, +15.3
     - 0
     - +7.9, +6.4
     - 0
     - 0
     -
     - 20
   * - T22
     - ``stripe_recovery``
     - GDS on P16 and C8 with the three reset mends in the RTL (fb0c2ed); detailed route clean after 5 iterations; *sign-off* SIGNOFF FAIL (26 passed; ``slack`` on one hold path at FF, ``electrical`` on one slew pin, ``mutants`` open); rebuilt bit for bit from a clean clone
     - +41.0
     - 0
     - -1.8
     - 0
     - 0
     - 710 um2 of cells, 174 of them spares and ties
     - 20
   * - E3
     - ``stripe_recovery``, closure ECO
     - ECO on T22 to GDS (one BUFx4 at the ``ahb_hwdata[20]`` pin, one hold cell one size up); *sign-off* SIGNOFF OPEN on mutants alone (28 passed); every project check passes on it
     - +40.1
     - 0
     - +4.9
     - 0
     - 0
     - 1 cell added, 1 resized, 4 nets rerouted
     - 20
