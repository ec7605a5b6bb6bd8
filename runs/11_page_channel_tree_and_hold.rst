Page channel clock tree and link-input hold
===========================================

Run P7 left the page channel ``SIGNOFF OPEN`` on setup (-24.3 ps, 17 endpoints), clock slew at TT (91.1 ps) and 31 slew pins.
Its views also gave the top a link-input window that no partition clock lag could serve (record top_06).
Run P8 changes only the tree step and the hold repair, on P7's placement, which it reuses unchanged.

Causes
------

We grouped the page channel's registers by the clock gate that drives them and read their clock arrivals in P7's sign-off database, one corner a session:

.. list-table::
   :header-rows: 1

   * - Registers (P7)
     - SS mean (ps)
     - SS spread (ps)
     - FF mean (ps)
   * - ungated
     - 325.2
     - 318.8 to 329.8
     - 197.9
   * - ingress slot 1
     - 336.0
     - 305.2 to 349.9
     - 219.2
   * - ingress APP stage
     - 305.1
     - 275.3 to 324.4
     - 194.3
   * - subtract, intrinsic
     - 310.8
     - 278.0 to 357.7
     - 199.6
   * - egress slot 0
     - 276.7
     - 273.1 to 281.6
     - 169.0

* Every failing setup path ran from an ungated register into a gated group that was clocked early: ``channel[0]`` at 326 ps into ``u_ingress.app[130]`` at 244 ps (early derate), and ``u_store.hold_live`` into the early end of the intrinsic registers.
  The tree builder pads the ungated registers to the deepest gated branch, but it leaves the shallower gated branches early, and it builds each gated net as a one-level H-tree whose level-one buffers drive leaves up to 100 um away.
  The leaves of the ingress slots spanned up to 52 um and ran 53 to 70 ps at FF.
  Other clustering options of the tree builder (``-balance_levels``, ``-distance_between_buffers 30``, ``-branching_point_buffers_distance 20``, one clustering level, 12 sinks within 15 um) were tried on P7's placement with a tree-only session; none narrowed the spread of the gated groups.
* Each ``west_data`` input passed two or three ``HB4xp67`` cells.
  Before repair the worst input missed hold at FF by 38.8 ps; one cell gave 39 ps and two gave 85, so the repair overshot by 45 ps.
  At SS the same cells add 117 to 147 ps each, and ``west_data[53]`` missed setup by 18.6 ps with 426 ps of delay cells on it.
* The clock slew at TT came from a store-hold leaf that crossed a store macro, with sinks 22 to 26 um from its buffer.

Fixes
-----

* ``split_far_sinks`` moves sinks farther than 18 um (was 35) from their leaf to copies of the leaf (``CLOCK_SINK_REACH``). It moved 190 sinks to 56 copies.
* ``balance_gated_branches`` puts delay buffers ahead of every clock gate whose registers lie more than 12 ps ahead of the mean register at SS (``GATE_BALANCE_TOLERANCE``). It delayed egress slot 0 (278 to 315 ps), the APP stage (299 to 318 ps) and the intrinsic stage (300 to 320 ps) with 4 buffers.
* The hold repair may use ``HB1xp67`` to ``HB3xp67`` only (``HOLD_BUFFER_CELLS``). It chose 1,610 ``HB3xp67`` cells at the tree step, against 331 ``HB4xp67`` in P7, for 2.7% more area.
* The detailed route ends at its 20th iteration. In a first build of P8 it held 3 markers from the 36th iteration on, and its 51st iteration ran for over 20 minutes before we stopped it.

The combiner keeps its settings (C6 passes).

Results
-------

Sign-off of P8 (``signoff run signoff/page_channel.toml --record -j 4``):

.. list-table::
   :header-rows: 1

   * - Figure
     - P7
     - P8
   * - setup at SS
     - -24.3 ps, 17 endpoints
     - +7.2 ps
   * - hold at FF
     - +6.7 ps
     - +1.3 ps
   * - clock slew at TT (limit 60 ps)
     - 91.1 ps, 10 pins
     - 38.9 ps
   * - slew pins over 250 ps
     - 31 at SS, worst 280 ps
     - 6 at SS, worst 273 ps (``_14510_/B``)
   * - router markers
     - 0
     - 10, at the north-west corner (x 3 to 5.5 um, y 38 to 40 um)
   * - LVS shorts
     - 0
     - 3, at the same markers
   * - placed cells
     - 19,993
     - 19,958
   * - utilization
     - 51.4%
     - 55.3%

The views of P8 ask at most 96.6 ps of setup (P7: 153.5) and 124.8 ps of hold (P7: 132.8) at the ``west_data`` pins.
The ingress slots are still clocked 14 to 23 ps after the ungated registers (SS 331 to 340 ps against 326, FF 215 to 222 ps against 199), because their leaves stay on the H-tree's long level-one wires; the finer hold cells, not the tree, moved the setup window.

The 10 router markers sit among about 400 port buffers and 72 ``HB3xp67`` cells in the 8 by 10 um corner beside the ``west_data``, ``west_valid`` and ``west_taken`` pins.
The ECO stage routes those nets again and repairs the 6 slews (record 12).

Not done
--------

* The tree still builds each gated net as a one-level H-tree. A tree of our own for the gated nets was not tried.
* The flow's two-corner session at global route found 911 hold endpoints again (-43 ps on the ingress slots), because the routed leaves run slower than the tree's M5 estimate.
