Page channel port buffers at their pins, and the top's partition lag
====================================================================

Record 12 traced the page channel's router markers to its north-west corner, which the ``west_data`` port buffers fill.
This session tried the fix written there (runs P10 to P12), kept the flow of P9 when none of the three routed with its timing met (run P13), and measured why the top cannot serve the views and flat timing at once on the link inputs (run T13).
Every run is at the pinned thread counts: page channel 5, combiner 5, top 7 (was 8; the top's figures of T12 and earlier were made at 8).

Run C8 rebuilt the combiner from an empty ``build/`` on this machine: ``SIGNOFF PASS``, 29 checks, setup +15.3 ps, hold +6.4 ps, and its ``record`` check passed 16 of 16 items, so it repeats C6 and C7 exactly.

Run P10: each port buffer at its pin
------------------------------------

``place_port_cells 30 2`` (``flow/lib/ports.tcl``) moves a port buffer that stands more than 2 um from its pin to the pin; registers keep their reach of 30 um.
``scripts/edge_fill.tcl`` reads the cell area in the boxes of record 12:

.. list-table::
   :header-rows: 1

   * - Box (um)
     - P10 placed
     - P10 routed (``6_final.odb``)
     - P9 routed (record 12)
   * - x 0 to 10, y 34 to 45.9
     - 47%, 140 BUFx2
     - 77%, 488 BUFx2, 96 HB3xp67
     - 80%, 462 BUFx2, 116 HB3xp67
   * - x 0 to 10, y 20 to 30
     - 63%, 66 BUFx2
     - 76%, 129 BUFx2
     - 80%, 117 BUFx2
   * - x 0 to 10, y 0 to 10
     - 50%, 76 BUFx2
     - 71%, 174 BUFx2
     - 60%, 51 BUFx2

At placement 963 of 1,307 port buffers stood within 2 um of their pins and none beyond 10 um.
The repairs after placement filled the corner again with buffers and hold cells, but the detailed route ended at 0 violations after 12 iterations in 2,503 s (P9: 10 markers after 20 iterations in 3,102 s).

Sign-off of P10 (``signoff run signoff/page_channel.toml -j 4 --record``): ``SIGNOFF FAIL``, 23 passed.

.. list-table::
   :header-rows: 1

   * - Check
     - P9
     - P10
   * - routing
     - 10 markers
     - 0 (the pending row no longer matched)
   * - lvs
     - 5 shorts
     - clean (the pending row no longer matched)
   * - setup at SS
     - +7.2 ps
     - -31.7 ps, 5 endpoints, ``channel[0]`` into ``u_ingress.app[130]``
   * - hold at FF
     - +1.3 ps
     - +7.2 ps
   * - slew
     - 6 pins, worst 273 ps
     - 20 pins at SS, worst 501 ps on ``u_ingress.slot_data[856]/D``
   * - port skew
     - met
     - 47.4 ps against 45.45, ``u_ingress.slot_data[852]``, 48 port registers over

The slews are the cost of the move.
``input1032``, a BUFx2 at (1.73, 35.91) um beside its pin, now drives the three ingress slot registers of bit 216 at x 114.6 to 115.5 um over one wire.
The placement estimate put that net at 139 to 155 ps of slew (read with ``estimate_parasitics -placement`` on ``3_place.odb`` and ``5_1_grt.odb``), below the repair's 200 ps, and extraction at 501 ps.
The setup miss is a clock difference of the new tree: the ungated ``channel[0]`` is clocked at 325 ps, through six padding buffers, and the ``app`` group at 258 ps behind its gate.
``scripts/clock_groups.tcl`` on the tree step's database had put that group 4.2 ps ahead of the mean register at SS; the routed tree puts it 67 ps ahead.
The ingress slot whose clock misses port skew hangs on a far-sink copy of a leaf (``clkbuf_leaf_6_clk_far_1``, 70 ps) and a leaf of its gated tree at 77 ps.

The ECO stage (``make page_channel-eco``) on P10 repaired 61 slew violations with 116 buffers and the setup to +6.6 ps in its session, and then stopped in its first detailed route: ``[ERROR DRT-1231] Pin u_apply.result\[237\]$_DFF_P_/SE does not have access point``.
The cause of that error was not found before the database was overwritten.

Runs P11 and P12: repeaters on the long wires
---------------------------------------------

``repair_long_wires`` (``flow/lib/common.tcl``) calls ``repair_design -max_wire_length`` where ``LONG_WIRE_UM`` is set, at 50 um for the page channel.

* P11 ran it after ``place_port_cells`` (11 long wires) and again at the end of the global route, after the flow's timing repair.
  There it found 376 long wires, most of them behind the tree step's 1,674 hold cells, and added 435 buffers; the stage ended at -114.5 ps of setup and -34.0 ps of hold. The run was stopped.
* P12 took the second call into the start of the global route, before the flow's repairs (130 long wires, 145 buffers).
  The repair at global route then found 1,185 hold endpoints against P10's 1,024, added about 1,200 delay cells, and the incremental route stopped with ``[ERROR GRT-0232] Routing congestion too high``.

The faster wires move the link inputs' hold window: each repeater takes delay off the minimum path, and the page channel's own hold repair puts it back as delay cells at the pins, where the corner is already full.
The three attempts are listed in ``signoff/pending``; the page channel keeps P9's flow (run P13), and its markers, shorts and slews stay open with P9's figures.
The code of the buffer reach and of ``repair_long_wires`` stays in ``flow/lib`` unused by default, so that each run here can be repeated.

Run T13: the top at no partition lag
------------------------------------

T13 built the top on P10 and C8 with ``PARTITION_CLOCK_LAG`` 0 and the hold delay cells limited to ``HB1xp67`` to ``HB3xp67``.
Its tree step added 1 hold buffer (T11: 327 at 40 ps of lag), and its global route kept hold at +10.1 ps but missed setup at SS by 51.6 ps on 42 endpoints, worst ``u_page_channel_0/west_data[245]``, TNS -1,868 ps.
It was routed to 0 violations and stopped before fill, because the page channel it read was rebuilt.

``scripts/partition_lag.tcl`` read T13's global route one corner a session:

.. list-table::
   :header-rows: 1

   * - Clock at the registers
     - SS
     - FF
   * - top's core registers, mean
     - 631.0 ps
     - 354.2 ps
   * - page channel 0, pin + view insertion
     - 259.3 + 338.7 ps
     - 155.5 + 239.7 ps
   * - page channel 0 against the top's mean
     - -33.0 ps
     - +41.1 ps
   * - page channels 1 to 3, combiner
     - -4.1 to -13.5 ps
     - +26.9 to +52.4 ps

The insertion delay of a view is its longest clock path; the page channel's mean register lies 19 ps earlier at SS and 43 ps earlier at FF (``scripts/clock_groups.tcl``, P10's tree step), so its mean register stands about 52 ps before the top's at SS and level with it at FF.
The top's registers get almost all of their 631 ps from buffers that pad them to the partitions, and buffer delay grows 1.78 times from FF to SS where the page channel's clock grows about 1.65 times.
So the partitions stand about 50 ps later against the top's registers at FF than at SS at any lag.
The views count the link inputs from the top's registers and take that difference out of the link window; flat timing counts from a mean that is almost all partition registers and does not see it.
This is the cause of the gap between the views and flat timing that record top_07 reports (view hold -4.2 ps where flat timing has +15.5 ps; flat setup -23.7 ps where the views meet setup).
No lag serves both; the lag goes back to 40 ps, which keeps the views' setup, and the next top run (T14) keeps the finer delay cells and repairs slews at 80% of the limit.
Closing the gap needs a top register tree whose delay scales like the partitions' clock, or partitions with less insertion delay to pad to; neither was tried.

Run P13: P9's flow again
------------------------

With ``place.tcl`` back at ``place_port_cells 30`` and no ``LONG_WIRE_UM``, P13 rebuilt the page channel from P10's floorplan.
Its sign-off (``signoff run signoff/page_channel.toml -j 4``) gave P9's figures and passed its ``record`` check, 16 of 16 items: ``SIGNOFF OPEN``, 26 passed, setup +7.2 ps, hold +1.3 ps, open on the 10 router markers, 5 shorts and 6 slew pins of ``signoff/pending``.

The ECO stage on P13 (run PE4, ``make page_channel-eco``) routed the 9 marker nets again and repaired 53 slews with 109 buffers and 13 hold endpoints; no DRT-1231 came.
Its first detailed route held 2 markers from the 8th iteration to the 43rd, as PE3 had, and it was stopped after 56 minutes, so it is not in the chain.

Run T14: the top on P13 and C8
------------------------------

T14 is the top of T12 with three changes: ``PARTITION_CLOCK_LAG`` 40 as before, hold repair limited to ``HB1xp67`` to ``HB3xp67`` (``HOLD_BUFFER_CELLS``), and slews repaired to 80% of the limit (``SLEW_MARGIN`` 20); it runs at 7 threads.
The tree step added 1 delay cell and the global route's repair 11; the stage ended at +0.15 ps of setup and +10.05 ps of hold, and the detailed route at 0 violations after 7 iterations. The whole run took 2,605 s.

Sign-off (``signoff run signoff/stripe_recovery.toml -j 12 --record``, then again without ``--record``):

.. list-table::
   :header-rows: 1

   * - Check
     - T12 (on P9 and C7)
     - T14 (on P13 and C8)
   * - setup at SS
     - +26.2 ps
     - +25.7 ps
   * - hold at FF
     - -4.2 ps, 5 ``west_data`` endpoints
     - +4.1 ps
   * - slew
     - 9 pins, worst 278 ps
     - none over the limit
   * - routing, DRC, LVS
     - clean
     - clean
   * - mutants
     - 25 of 30
     - 25 of 30
   * - levels
     - page channel not signed off
     - page channel not signed off

The pending rows for the top's hold and slew no longer matched a miss and were removed, and the second run ended ``SIGNOFF OPEN`` with 28 checks passed, open on the mutants (25 of 30) and the page channel's level, its ``record`` check passing 19 of 19 items.

Flat timing of T14 with P13 and C8 (``make check-flat-timing``, exit 2):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS
     - Hold WNS
   * - SS ``func``
     - -24.4 ps (``u_page_channel_0/west_ready`` register, then ingress slots of page channels 0 and 3), TNS -807.9 ps
     - +25.3 ps
   * - SS ``shift``
     - +693.2 ps
     - +20.2 ps
   * - FF ``func``
     - +207.3 ps
     - +1.3 ps
   * - FF ``shift``
     - +805.1 ps
     - +3.3 ps

The link inputs stay 24 ps short in flat timing, for the reason measured on T13: the views ask hold at FF against the top's registers, which run about 50 ps earlier against the partitions at FF than at SS, and the delay cells for that hold cost the flat design its setup.

Not done
--------

* The page channel ECO's DRT-1231 was not diagnosed.
* The page channel's gated trees (the ``app`` group 67 ps early after routing, the slot leaves at 70 to 77 ps) were not rebuilt.
