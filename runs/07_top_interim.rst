Top on interim partition views
==============================

The top was floorplanned, placed and taken through its clock tree on views of the partitions written in scratch from their latest databases (the combiner's routed database, the page channel's globally routed one).
The floorplan check passes on it: height over width 1.3005, widest channel 4.5 um, sensor center 14.8 um from the die center.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Worst path
   * - T1
     - placement, ideal clocks
     - -66.5
     - -174
     -
     - ``east_ready[1]`` to ``u_page_channel_3``
   * - T2
     - clock tree, after repair
     - -136
     - -1,291
     - +9
     - ``east_ready[k]`` to the page channels of other rows
   * - T3
     - clock tree, handshake ports at mid-edge
     - -114
     - -1,023
     - +7.7
     - ``east_ready[1]`` to ``u_page_channel_0``, 80 ps of unbuffered wire
   * - T4
     - global route
     -
     -
     -
     - stopped after 29 minutes of extra iterations without converging

Every failing path carries ``east_ready`` or ``west_valid`` from its port to the page channels in other rows.
The partitions register those inputs at their pins, but the 365 ps input budget leaves about 500 ps for a run of up to 200 um across the die and for the page channel's own setup arc of 100 to 130 ps.
Moving the handshake ports to the middle of their edges (run T3) gained 22 ps.
The rest wants the partitions' capture flops placed at their pins and buffered vertical runs on M7.
Failing that, the handshake inputs can be registered once at the top, with a raw ``east_ready`` pin for each page channel's own skid pop, which is an RTL change at both partitions.

The top's static drop was estimated with the flow's own analysis at the page channel's planned 25 mW, and again at the 72 mW that its sign-off run measures.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD at 25 mW
     - VSS at 25 mW
     - VDD at 65 mW
     - VSS at 65 mW
   * - first map, 16 um pads, M7 straps 10.8 um apart
     - 1.52%
     - 3.40%
     -
     -
   * - M7 pairs 2.7 um apart over the partitions, 48-site map, denser M8 and M9, 20 um pads
     - 1.13%
     - 0.86%
     - 2.94%
     - 2.24%

The top's share is 1.5% per rail, so the grid meets it only at the planned power, and the page channel's measured power needs more bumps or wider straps.
None of this was judged by ``signoff`` at the top.
