Page channel west strip, top clock Vt and partition balance
==========================================================

Record 13 left the page channel open on 10 router markers and 5 shorts in its north-west corner, and flat timing 24.4 ps short at SS in ``func`` on the link inputs.
This session widened the page channel's west strip (runs P14 and the failed 14 um variant), measured the clock of each level in flat timing, and rebuilt the top's clock tree on LVT buffers balanced on each partition's mean register (runs T15 to T17).
Threads are pinned as before: page channel 5, combiner 5, top 7.
The combiner was not rebuilt; its database and sign-off are run C8's.

Page channel: the west strip
----------------------------

``scripts/edge_fill.tcl`` on P13's routed database, with boxes in the channels between the store pairs added:

.. list-table::
   :header-rows: 1

   * - Box (um)
     - P13 routed (strip 10 um)
     - P14 routed (strip 18 um)
   * - x 0 to 10, y 34 to 45.9 (the marker corner)
     - 76%, 465 BUFx2, 119 HB3xp67
     - 58%, 324 BUFx2, 168 HB3xp67
   * - x 10 to 30, y 36 to 45.9
     - 79%
     - (inside the strip)
   * - channel between the first two pairs, y 2 to 33
     - 24%
     - 16%

The corner held the link's port buffers and hold cells at 76 to 80% while the channels between the store pairs, whose partial blockages allow 50%, were a quarter full.
``WEST_STRIP`` (``flow/page_channel/config.mk``) now sets the strip, and the four macro pairs share what is left of the combiner's x range, so each channel narrows from 8.4 um to 6.4 um at 18 um.
Both widths were run from the floorplan on, side by side:

* 14 um (run P14a): the tree step added 1,878 hold cells, and the global route's repair then found 1,043 hold endpoints and stopped with ``[ERROR GRT-0232] Routing congestion too high``.
* 18 um (run P14): 2,072 hold cells at the tree step; the global route found 358 hold endpoints, added 4 cells and ended at 0 overflow, setup +2.6 ps and hold +9.4 ps. The detailed route reached 0 violations in 30 minutes (P13: 10 after 20 iterations in 52 minutes).

Sign-off of P14 (``signoff run signoff/page_channel.toml -j 4``), ``SIGNOFF FAIL`` with 25 passed:

.. list-table::
   :header-rows: 1

   * - Check
     - P13
     - P14
   * - routing
     - 10 markers
     - clean (the pending row no longer matched)
   * - lvs
     - 5 shorts
     - clean (the pending row no longer matched)
   * - setup at SS / hold at FF
     - +7.2 / +1.3 ps
     - +0.6 / +5.8 ps
   * - slew
     - 6 pins at SS, worst 273 ps
     - 25 pins at SS and 3 at TT, worst 317.5 ps on ``u_ingress.slot_data[956]/D``
   * - record
     - passed
     - failed: the figures differ from the recorded run, as they should

The rows for the markers and shorts were removed from ``signoff/pending``; the slew row now gives P14's figures.
Every pin over the limit is an ingress slot register on a ``west_data`` net, driven from its port buffer in the strip over about 100 um, as in P13.

ECO
---

Run PE5 is the ECO stage (``make page_channel-eco``) on P14, as committed: its first round repaired 58 slews with 122 buffers and 58 hold endpoints with 54 cells and routed to 0 violations, but its own extraction then read setup at -85.6 ps on 30 ingress slot endpoints, where the new buffers stood on the ``west_data`` nets.
The second round resized 72 cells, added 14 and routed to 0 violations, ending at +7.6 ps of setup and +5.7 ps of hold in the session.
Sign-off (``signoff run signoff/page_channel.toml -D variant=eco -j 4``) ended ``SIGNOFF FAIL`` with 26 passed:

.. list-table::
   :header-rows: 1

   * - Check
     - P14
     - PE5
   * - setup at SS
     - +0.6 ps
     - -6.3 ps, 10 endpoints, ``west_data[242]`` into ``u_ingress.slot_data[242]``
   * - hold at FF
     - +5.8 ps
     - +8.1 ps
   * - slew
     - 25 pins at SS, 3 at TT
     - 2 pins at SS, worst 277.7 ps
   * - routing, LVS
     - clean
     - clean

Sign-off read setup 13.9 ps below the session's own extraction, and two slews stayed over after a repair to 80% of the limit.
A repeat with slews repaired to 65% of the limit and setup to a margin of 20 ps put 451 buffers in its first round, started its detailed route at 9,728 violations and was stopped, because a page channel from it could not have been carried through the top in this session. ``flow/page_channel/eco.tcl`` stays as PE5 ran it, and the ECO is not in the chain.

Flat timing: the clock of each level
------------------------------------

``scripts/flat_clock_groups.tcl`` loads the flat design as ``make check-flat-timing`` does and gives each level's mean ``core_clk`` arrival at its registers (late arrival, clock gates left out) against the mean of all of them, from which the port budgets count in flat timing:

.. list-table::
   :header-rows: 1

   * - Registers
     - T14 SS
     - T14 FF
     - T15 SS
     - T15 FF
   * - top (199)
     - -15.7 ps
     - -41.6 ps
     - -12.1 ps
     - -20.8 ps
   * - combiner
     - +33.6
     - +14.1
     - +22.7
     - +13.6
   * - page channel 0
     - -20.7
     - -12.3
     - -18.8
     - -10.7
   * - page channels 1 to 3
     - +0.3 to +4.9
     - -1.8 to +2.9
     - -2.0 to -0.6
     - -1.5 to +0.8

With views, sign-off counts the top's port budgets from the top's own registers; flat timing counts them from this mean, which is almost all partition registers.
In T14 the top's registers stood 16 ps early at SS and 42 ps early at FF, so the views asked the link inputs for hold delay that flat timing did not need (flat hold on ``west_data[462]`` into page channel 1 was +61.8 ps at FF), and its cells cost flat timing its setup at SS (-16.9 ps on the same path).
The cause of the difference between the corners is the top's clock tree of RVT buffers: ``BUFx24`` is 1.75 times slower at SS than at FF in RVT and 1.62 times in LVT (Liberty, 20 ps input slew, 46 fF), and the partitions' trees are LVT.

Run T15: the top's tree on LVT
------------------------------

T15 is T14 with ``CTS_BUF_LIST`` of LVT buffers and the LVT padding cells in ``post_cts.tcl``, built from T14's placement on P13 and C8.
Its tree step found 70 hold endpoints and added 73 cells (T14: 563 endpoints), and it routed to 0 violations.
Timing by sign-off (``--only timing``): setup +30.5 ps, hold +7.3 ps.
Flat timing (``scripts/flat_timing.tcl`` with T15's netlist and SPEF):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - T14
     - T15
   * - SS ``func`` setup
     - -24.4 ps, TNS -807.9 ps
     - -17.2 ps, TNS -196.7 ps
   * - SS ``func`` hold
     - +25.3 ps
     - +25.3 ps
   * - FF ``func``
     - +207.3 / +1.3 ps
     - +212.2 / +1.3 ps
   * - SS ``shift``, FF ``shift``
     - met
     - met

The two failing groups that were left:

* ``west_valid[0]`` into page channel 0's ``west_ready`` register (-17.2 ps): page channel 0 stood 19 ps early. The tree step balanced each partition on its view's longest clock path, which lies 48 ps after the page channel's mean register and 23 ps after the combiner's (``mean_clock_arrival`` on each view's session, SS), so the combiner ended 23 ps late; and the far-leaf feeds, which come after the balance, moved the top's mean by +21 ps.
* ``east_ready[1]`` into page channel 1's egress head (-9.6 ps): 60 ps in the top before the partition pin, where the budget gives 50, because the top's hold repair put a ``BUFx2`` on it.

The views themselves read setup +34.8 ps on that ``east_ready[1]`` path.
``write_timing_model`` leaves the SDC's derates out of the arcs: a page channel view written with the derates set and one written after ``unset_timing_derate`` are the same (setup arc of ``west_valid`` 118.2 ps in both), against 152.6 ps when the same path is taken apart in flat timing.
So the views leave out 5% of the partitions' internal delays, about 30 ps on the link inputs, and only flat timing sees it.

Runs T16 and T17: balance on the mean register
----------------------------------------------

``partition_views.tcl`` now writes each view's mean register insertion delay into a file beside it (``page_channel_slow.clock``: 272.7 ps; combiner 237.8 ps), the tree step balances on that, and it balances once more after the far-leaf feeds.

* T16 on P14 and C8 at a lag of +10 ps: the tree step set the partitions 7 to 20 ps after the top's registers and then repaired 737 hold endpoints with 733 cells. The tree step's estimate counts the top's registers at their late, derated arrival and the partitions' mean at nominal delay, which on T15 put the partitions about 26 ps earlier than flat timing of the routed design did, so +10 was in fact about +36. T16 was stopped in its detailed route.
* T17 at a lag of -26 ps: partitions 19 to 31 ps before the top's registers in the estimate, 76 hold endpoints and 75 cells at the tree step, setup +3.3 ps and hold +8.7 ps; the global route added 17 hold cells (setup +0.2 ps, hold +10.6 ps, no overflow) and the detailed route ended at 0 violations.

Timing by sign-off on the views (``--only timing``): setup +32.8 ps, hold +4.1 ps, every timing check passed.
Flat timing of T17 with P14 and C8, and the clock of each level in it:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - T15 (on P13)
     - T17 (on P14)
   * - SS ``func``
     - -17.2 / +25.3 ps
     - -4.0 / +25.7 ps, TNS -24.8 ps
   * - SS ``shift``
     - +690.2 / +28.8 ps
     - +685.0 / +27.9 ps
   * - FF ``func``
     - +212.2 / +1.3 ps
     - +204.6 / +5.9 ps
   * - FF ``shift``
     - +803.8 / +6.4 ps
     - +801.6 / +5.0 ps

.. list-table::
   :header-rows: 1

   * - Registers against the engine's mean
     - T17 SS
     - T17 FF
   * - top (199)
     - +0.7 ps
     - -13.2 ps
   * - combiner
     - +3.7
     - +1.8
   * - page channels 0 to 3
     - -3.7 to +2.7
     - -2.1 to +3.7

Every level now stands within 4 ps of the engine's mean register at SS, and the top's registers 13 ps early at FF, where T14 had them 42 ps early.
What is left are five ``east_ready[1]`` paths into page channel 1's egress head, at most 4.0 ps short.
The top's hold repair put one ``HB3xp67`` (88.5 ps at SS) at the port, in front of both page channel 1's pin and the top's own ``east_taken[1]`` register, which stands 38 ps after the mean register at FF and is the path that needed it (+12.6 ps of hold at FF in flat timing).
Page channel 1's own hold paths from that port keep +40.5 ps with the cell.
A delay cell on the branch to ``east_taken[1]`` alone would leave the link path its setup; it was not tried.

Sign-off of T17 (``signoff run signoff/stripe_recovery.toml -j 12 --record``): ``SIGNOFF OPEN``, 27 checks passed, open on the mutants (25 of 30) and the page channel's level; setup +32.8 ps, hold +4.1 ps, slew, routing, DRC and LVS clean, worst static drop 1.09% (VDDA).
Sign-off of P14 again with ``--record``, after the pending rows for its markers and shorts were removed: ``SIGNOFF OPEN``, 27 checks passed, open on slew alone.
``make check-flat-timing`` on the sign-off runs of T17, P14 and C8 repeats the flat figures above and fails on SS ``func`` (exit 2); ``check-ir``, ``check-floorplan``, ``check-slvt``, ``check-scan`` and ``check-wells`` at every level, ``check-reset-x`` and ``check-lockstep`` pass.

Not done
--------

* The partition views do not carry the partitions' derates (above). No view was written with them; flat timing is the check that sees them.
* The hold cell at ``east_ready[1]`` was not moved onto the branch to ``east_taken[1]``.
* The page channel's slews: the in-flow repair still passes these nets on the global route's estimate, and the ECO that cleared most of them missed setup.
