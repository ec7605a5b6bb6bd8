First placement of the partitions
=================================

The first synthesis and placement of both partitions ran on the RTL of the first integration, at 909 ps and the slow corner, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Flops
     - Utilization
     - WNS (ps)
     - TNS (ns)
   * - ``page_channel``
     - 15,808
     - 4,470
     - 52.7%
     - -308.7
     - -41.6
   * - ``combiner``
     - 29,832
     - 4,388
     - 46.0%
     - -103.3
     - -9.2

Register-to-register slack in the page channel was +146 ps.
Every failing path of the page channel started at a static pin.
``channel_index`` selected the link's bits of the controller's outputs, so it reached ``west_ready`` and the clock-gate enables through five gates, and ``failing_mask``, ``member_count`` and ``round_limit`` fed the stream controller's schedule logic after a 450 ps input delay.
From the timing report::

    Startpoint: channel_index[1] (input port clocked by core_clk)
    Endpoint: west_ready (output port clocked by core_clk)
    ...
                               -308.65   slack (VIOLATED)

In the combiner the same configuration pins failed by up to 103 ps, and 265 register paths failed by up to 92 ps.
Those started at the stage-4 link mask, which went through about 230 ps of buffers to all 64 min-sum slices ahead of some 500 ps of minimum and second-minimum logic::

    u_stream_controller.stage_links[15] -> g_group[3].g_slice[12].u_slice.second_minimum[0]   -92.3 ps

Fixes, all in the RTL:

* The stream controller takes the job configuration into registers while idle.
* The page channel registers ``channel_index``, and ``west_ready`` is a register of its own behind the link select.
* The combiner loads a link that a beat set does not use as +15 in every position, which can be neither a minimum nor a sign, so the slices lose the page mask.

After the fixes, the clock tree stage of both partitions met setup and hold at both corners (page channel +1.5 ps setup, +9.8 ps hold; combiner +0.3 ps setup, +9.8 ps hold).
