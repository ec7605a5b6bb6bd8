Top on interim partition views: handshake ports and clock balance
==================================================================

The top was taken through the clock tree stage on interim views of both partitions, each written one corner a session by ``partition_views.tcl`` without driving cells.
The combiner's views came from its routed database with its SPEF, the page channel's from its clock-tree and later its global-route database with placement estimates, because it was still being routed.
The views give an insertion delay (``max_clock_tree_path``) of 307 ps for the page channel and 293 ps for the combiner at the slow corner.

Handshake ports
---------------

With every link port beside its page channel's row, all failing paths ran from an ``east_ready`` port to the page channels in the other rows::

    Startpoint: east_ready[1] (input port clocked by core_clk)
    Endpoint: u_page_channel_3 (rising edge-triggered flip-flop clocked by core_clk)
                      365.0  954.9 ^ input external delay
                            1122.3   data arrival time
                     -128.8  986.1   library setup time
                            -136.1   slack (VIOLATED)

Each of the five partitions takes all four ``east_ready`` and ``west_valid`` bits, so a port beside row 1 drives a pin in row 5, 200 um away (167 ps of buffers and wire).
The page channel's setup arc on ``east_ready`` is 101 to 133 ps, because the bit of its own link pops the egress skid without a register.
``west_valid`` (setup arc -160 ps) and the combiner's pins (-80 to -170 ps) had ample slack.

We moved the eight handshake input ports to the middle of the west and east edges, within 2 um of the die center's height, so the farthest partition pin is about 105 um away.
``west_ready`` and ``east_valid`` stay beside their rows, because each comes from one page channel.

Clock balance
-------------

The tree builder counts the views' insertion delay, but left the partitions' registers 31 ps early to 17 ps late against the top's core registers (584 ps).
Once the top's wire estimate used M4 and M5, the same tree left them 20 to 52 ps late.
``post_cts.tcl`` now puts buffers at the root of the top's register tree while the partitions are late on average, and a BUFx12f at the clock pin of each partition that is still more than 8 ps early.
A first version put a BUFx4 at the driver's end of the branch, which added 60 to 80 ps instead of about 15.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partitions against top registers (ps)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers
   * - 1
     - ports beside their rows
     - -37 to +11
     - -136.1
     - -1,291
     - +9.0
     - 610
   * - 2
     - handshake ports at mid-edge
     - -31 to +17
     - -113.8
     - -1,023
     - +7.7
     - 620
   * - 3
     - M4 and M5 wire estimate
     - +20 to +52
     - -15.0
     - -65
     - +2.4
     - 1,130
   * - 4
     - balance step, current views
     - -10 to +17
     - -28.3
     - -110
     - +10.6
     - 61

All figures are from the clock tree stage at the slow corner (setup) and the fast corner (hold), with placement parasitics.
The hold buffers of runs 1 to 3 sat mostly in front of the ``west_data`` port buffers, where late partitions moved the hold requirement.
Run 4 also has the page channel's newer views, so its figures are not comparable with the others alone.

What is left
------------

The remaining misses are all ``east_ready`` paths to page channels in other rows, 20 to 55 ps at this stage.
The page channel's budget for these pins is 415 ps of input delay (the top's 365 ps and 50 ps for a port buffer), and it uses about 436 ps inside (the 129 ps arc and 307 ps of its own clock latency), which leaves the top 81 ps for about 100 um of wire.
The page channel needs about 480 ps of input delay on ``east_ready``, and the combiner about 480 ps on ``west_valid`` and ``east_ready`` for their 110 to 150 um, which its 450 ps does not give.

The sensor enable's hold path got about 600 ps of hold buffers at the clock tree stage.
With both corners loaded, the flow gives the divided sensor clock the slow corner's latency up to its divider, so it sees a hold miss that a single-corner analysis does not.
The path has eight core cycles of setup, so the buffers cost only area.
