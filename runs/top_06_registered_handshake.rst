Top with the registered handshake
=================================

Runs T9 and T10 build the top on the partitions of runs P7 and C6, with the registered handshake, FastRoute and its repair at global route, the partitions' tap master at the top, the sensor enable's hold check one core cycle on, and delay cells where the hold repair stopped in run T8.

Global route
------------

FastRoute converged in 7 s with no overflow, the outer page channels' buses straight on M7 over rows 2 and 4, and ``repair_design`` found 12 slew misses after it and fixed them:

::

    Took 7 seconds: global_route -congestion_report_file ... -congestion_iterations 30 ...
    [INFO RSZ-0034] Found 12 slew violations.
    [INFO RSZ-0038] Inserted 11 buffers in 12 nets.

Sign-off's slew misses fell from 56 pins (run T8, worst 887 ps) to 3 (T9, worst 288 ps on ``ahb_hrdata[26]``).

Clock lag
---------

With the partitions' registers balanced to the top's (``PARTITION_CLOCK_LAG`` 0), the first global route missed the link inputs into the page channels by up to 92 ps:

::

    u_page_channel_3/west_data[53] (page_channel)  987.08 1079.10  -92.02 (VIOLATED)
    u_page_channel_3/east_ready (page_channel)     999.56 1077.17  -77.60 (VIOLATED)
    u_page_channel_3/west_valid (page_channel)    1021.25 1077.68  -56.43 (VIOLATED)

The top's own register tree slows by about 50 ps from the tree's estimate to the global route, and each ``west_data`` input of a page channel passes two hold buffers inside it, because the ingress slots are clocked 42 ps before the page channel's mean register at SS and 59 ps after it at FF.
The partitions' outputs had 127 ps of setup slack and their inputs 57 ps of hold slack at FF, so T9 clocked the partitions 90 ps after the top's registers.
The tree stage then added 327 hold buffers, against 680 in run T8.

The handshake paths that had failed before are met: in T9's sign-off every ``east_ready`` and ``west_valid`` path passes, and the worst input into a page channel has 32.4 ps of setup slack.

Sign-off of T9
--------------

T9 ended ``SIGNOFF FAIL`` with 20 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - T8
     - T9
   * - setup at SS
     - -23.0 ps (``east_ready``)
     - met on core paths; output setup -9.1 ps on ``west_ready[1..3]``
   * - hold at FF
     - -7.3 ps, 7 endpoints
     - -26.3 ps, 230 endpoints, ``west_data`` into page channel 3
   * - slew
     - 56 pins, 887 ps
     - 3 pins, 288 ps (``ahb_hrdata``)
   * - port buffers
     - ``scan_in[25]`` missing
     - pass
   * - port-register skew
     - pass
     - 73.9 ps on ``east_taken[0]`` (limit 45.5)
   * - wells (LVS)
     - 1,810 n-wells untied
     - pass
   * - routing, DRC
     - 1 marker
     - 156 router markers, 40 deck markers
   * - IR drop VDD / VSS / VDDA
     - 1.08 / 0.87 / 0.54%
     - 1.08 / 0.87 / 1.09%
   * - mutants
     - 25 of 30
     - 25 of 30

The hold misses are the mirror of the input setup: the page channel's fast view asks for 119 ps of hold at its ``west_data`` pins, and the 90 ps of lag leaves the top 26 ps short at FF while setup has 32 ps at SS, so no delay cell can serve both corners.
Flat timing of T9 with P7 and C6 met hold at FF (+4.3 ps) and missed setup at SS by 51.3 ps on ``west_data[53]`` into page channel 0's slot flops, and met both in ``shift``.
The cure lies in the page channel: clocking its ingress slots at the same place as its mean register at both corners removes the two hold buffers from every ``west_data`` input.

The router left 156 markers where the outer page channels' buses drop from M7 to the combiner's pins and rise from their own, at the edges of rows 2 and 4.
We first put about half of them at the ends and vias of the sparse M7 strap pairs that the crossed page channels keep every 10.8 um, among the bus tracks.
That was wrong: 148 of the 156 sit on the columns of the top grid's own VSS stubs, which ended 48 to 72 nm from the crossed edges, and the strap pairs stand 5.3 um away (record top_07).
T10 left those pairs out and clocked the partitions 75 ps late, between T9's input setup margin (32 ps) and output setup miss (9 ps).
Its detailed route tracked about 20% fewer markers than T9's at the same iteration (139 against 174 at the eighth), and global route ended at -12.5 ps of setup and +1.3 ps of hold, but it was stopped at the ninth iteration so that the work could land, and neither change was kept: the committed flow is the one that built T9.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - T9 markers
     - 2,172
     - 482
     - 452
     - 194
     - 178
     - 174
     - 174
     - 174
     - 174
   * - T10 markers
     - 1,960
     - 464
     - 353
     - 160
     - 145
     - 144
     - 143
     - 139
     - 139

T9 ended at 156 markers after its 30 iterations.

The ``macros`` check failed because the top was laid out with the routing abstracts while the configuration named the full ones, and ``lvs`` found two shorts at router markers.
