Page channel slews, far clock buffers and derated views
=======================================================

Record 14 left the page channel open on 25 slew pins at SS, the top open on the mutants and the page channel's level, and flat timing 4.0 ps short at SS in ``func`` on ``east_ready[1]``.
This session repaired the page channel's slews in the flow (runs P15 and P16), added the partitions' derates to their timing views, and rebuilt the top on them (runs T18 on P15, T19 on P16).
Threads are pinned as before: page channel 5, combiner 5, top 7.
The combiner was not rebuilt; its database is run C8's, and only its views were written again.

Page channel: why the slews passed the flow
-------------------------------------------

The 25 pins of P14 are ingress slot registers on nine ``west_data`` nets, each driven by a ``BUFx2`` port buffer in the west strip at x = 4 um and loading three slot registers at x = 119 um.
For ``net1142`` (``west_data[316]``), read from P14's databases:

.. list-table::
   :header-rows: 1

   * - Source
     - Wire capacitance
     - Slew at the registers (SS)
   * - global route of the flow (``5_1_grt.log``, after its second slew pass)
     - 
     - 288.8 ps, reported and left
   * - a fresh global route of the same placement (scratch session)
     - 22.5 fF
     - 185 ps
   * - sign-off extraction
     - 32.7 fF, 5.0 kohm
     - 317.5 ps

The global route's estimate of one net moved by 100 ps between two routes of the same placement, and extraction gave these nets 1.4 to 1.5 times the resistance and 1.25 to 1.35 times the capacitance of the per-layer estimate (``net1059``: 213 ps estimated, 289 ps extracted).
A repair to 80% of the limit passed nets that extraction put at up to 127%, and the flow's last slew pass reported the three pins of ``net1142`` over the limit after its incremental route and did nothing more.
The paths have room for repeaters: the slew pins had 33 to 107 ps of setup slack at sign-off.

Two changes, both in the flow:

* ``SLEW_MARGIN`` = 35 for the page channel (``flow/page_channel/config.mk``): slews are repaired to 65% of the limit at placement and on the global routes.
* ``flow/lib/post_grt.tcl`` repeats its slew pass, up to three rounds, while a data pin stays over the limit on the final global routes. A level whose first round leaves none runs as before, so the combiner's build is unchanged.

Run P15 (from P14's floorplan): placement repaired 271 slew violations with 366 buffers (P14: 147 with 262), the global route 189 with 344; the first round of the last pass left 4 pins over, and the two rounds after it could not move them, because they are clock pins.
The detailed route ended at 0 violations.
Sign-off: 27 passed, setup +7.3 ps, hold +5.5 ps, no data pin over the slew limit at any corner, and four pins over at FF: the inputs of leaf buffers of ``u_store.hold_clk``, at up to 256.2 ps.

Page channel: far clock buffers
-------------------------------

Those four leaf buffers hang on one level net, driven by a ``BUFx24`` at (84, 39) um, which fed 12 leaf buffers up to 72 um away, six of them copies that ``split_far_sinks`` had made for far registers and hung on the same net.
``split_far_buffer_loads`` (``flow/lib/clock.tcl``) moves the tree buffers farther than ``CLOCK_BUFFER_REACH`` from their driver to copies of that driver, fed from the driver's own input net, so the tree keeps its depth.
On P15's tree at 36 um it made 23 copies for 58 buffers, and the worst estimated input slew of a tree buffer at FF fell from 139 to 79 ps.
The round pass now counts data pins only, since the clock's nets are the tree's.

Run P16 (from P15's placement, the tree step on): 50 far-sink copies and 23 driver copies, tree step setup +16.2 ps and hold +8.2 ps, one slew round leaving no data pin over, detailed route 0 violations.

.. list-table::
   :header-rows: 1

   * - Check (sign-off)
     - P14
     - P15
     - P16
   * - verdict
     - OPEN (slew)
     - FAIL (record; slew open)
     - **PASS**, 29 passed
   * - setup at SS / hold at FF
     - +0.6 / +5.8 ps
     - +7.3 / +5.5 ps
     - +6.7 / +7.9 ps
   * - slew
     - 25 pins at SS, 3 at TT, worst 317.5 ps
     - 4 clock pins at FF, worst 256.2 ps
     - none over; worst clock slew 31.6 ps
   * - placed cells, cell area
     - 19,911, 3,092 um2
     - 3,173 um2
     - 19,682, 3,119 um2
   * - wire length
     - 181,171 um
     - 187,120 um
     - 178,833 um
   * - static drop
     - 0.35%
     - 
     - 0.37%

P16's sign-off was run with ``--record`` (``runs/signoff.csv``), which failed only on the pending slew row that no longer matched; the row was removed and the run repeated: ``SIGNOFF PASS page_channel: 29 passed``.
``check-floorplan`` (utilization 51.52% as placed), ``check-slvt`` (5.37%), ``check-scan`` (five chains of 873 to 874 flops, shifted) and ``check-wells`` pass on P16.

Timing views with the derates
-----------------------------

Record 14 found that ``write_timing_model`` leaves the SDC's derates out.
A top that reads a view derates its delay arcs as cell delays (run T17 read page channel 1's ``east_valid`` arc at 570.15 ps where the view gives 542 to 550 ps), but not its setup and hold arcs, which are timing checks.
``flow/lib/view_derate.tcl`` measures, in the view's own session after the model is written, each data input's worst setup and hold path with the derates and after ``unset_timing_derate``, and adds the change of (data delay from the port - capture clock delay + setup time), or of (capture clock delay + hold time - data delay), to that input's arcs.
The data delay counts from the arrival at the port, so the clock of the register that the port budget references is left out: on P14 at SS, ``east_ready``'s slack fell by 42.6 ps under the derates, 13.8 ps of it in that reference, and its setup arc moved by 28.8 ps.
The changes go beside each view (``page_channel_slow.derate`` and the others); the three corners' sessions now run side by side, 2 to 4 minutes for both partitions.
``make views`` applies the same to the engine's own models.

Read on T17's routed top with P14's derated views, sign-off's timing went from +32.8 to +4.5 ps at SS (``u_page_channel_1/east_ready``) and from +4.1 to +2.7 ps of hold at FF, with no endpoint failing, where flat timing gives -4.0 ps.
The 8.5 ps between the two rest on the flow's own extraction of the partition, on which the view is written, and on each port's single worst path.
So the top's ``SETUP_SLACK_MARGIN`` is now 10 ps: hold repair keeps that much setup where it adds delay.

Run T18: the top on P15, C8 and the derated views
-------------------------------------------------

The tree step put the partitions 17 to 26 ps before the top's registers (target -26 ps), and its repair found 703 hold endpoints at the 10 ps margin, mostly page channel ``west_data`` pins, and left ``u_page_channel_3/east_ready`` at -2.7 ps; the global route ended at setup -4.3 ps and hold +10.2 ps in its estimate, and the detailed route at 0 violations.
The hold cell in front of page channel 1's ``east_ready`` pin is gone: the delay of each ``east_ready`` port now stands on the branch to the top's ``east_taken`` register, with at most one ``BUFx2`` before a partition pin.

Sign-off of T18 (``signoff run signoff/stripe_recovery.toml -j 8``): ``SIGNOFF FAIL``, 27 passed, failed on ``record`` (cell area 716.7 um2 against 663.0, setup 3.8 ps against 32.8: the figures moved), open on the mutants (25 of 30) and the page channel's level; setup +3.8 ps, hold +1.1 ps.

Flat timing of T18 with P15 and C8 (``make check-flat-timing`` on their sign-off runs), exit 0:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - T17 (on P14)
     - T18 (on P15)
   * - SS ``func``
     - -4.0 / +25.7 ps, TNS -24.8 ps
     - +1.6 / +30.0 ps
   * - SS ``shift``
     - +685.0 / +27.9 ps
     - +686.5 / +32.8 ps
   * - FF ``func``
     - +204.6 / +5.9 ps
     - +204.3 / +5.5 ps
   * - FF ``shift``
     - +801.6 / +5.0 ps
     - +802.2 / +9.2 ps

Run T19: the top on P16 and C8
------------------------------

T19 is T18's flow on P16, with P16's derated views (``make page_channel-top-views``: the largest setup change 29.9 ps at SS, 18.6 ps at FF).
The tree step ended at setup +10.9 ps and hold +0.3 ps in its estimate, the global route at +13.5 ps and +10.6 ps with no overflow, and the detailed route at 0 violations; the flow's final report gave +32.8 ps and no hold violation.

Sign-off of T19 (``signoff run signoff/stripe_recovery.toml -j 12 --record``, then again after the row below was removed): ``SIGNOFF OPEN stripe_recovery: 29 passed; open: mutants``.
The first run failed ``levels`` only because the pending row for the page channel's level no longer matched: P16's sign-off, under ``build/signoff/page_channel``, passes on the same GDS.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - T17
     - T19
   * - setup at SS / hold at FF (on the views)
     - +32.8 / +4.1 ps, views without derates
     - +29.0 / +6.5 ps, views with derates
   * - top's cell area, placed cells
     - 663.0 um2, 5,325
     - 667.2 um2, 5,413
   * - static drop VDD / VSS / VDDA
     - 1.08 / 0.87 / 1.09%
     - 1.08 / 0.87 / 1.09%
   * - coverage, mutants
     - 98.1 / 96.6%, 25 of 30 and 19 of 20
     - the same
   * - open
     - mutants, levels
     - mutants

Flat timing of T19 with P16 and C8 (``make check-flat-timing SIGNOFF_REPORTS=...`` on their sign-off runs), exit 0:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - setup WNS
     - hold WNS
   * - SS ``func``
     - +12.6 ps
     - +27.6 ps
   * - SS ``shift``
     - +699.0 ps
     - +29.1 ps
   * - FF ``func``
     - +216.4 ps
     - +7.9 ps
   * - FF ``shift``
     - +808.6 ps
     - +5.8 ps

``check-ir`` on the sign-off runs of P16, C8 and T19 (exit 0):

.. code-block:: text

   page_channel VDD                  0.319 %  limit 0.5  margin  0.181  (item drop/VDD)  pass
   page_channel VSS                  0.370 %  limit 0.5  margin  0.130  (item drop/VSS)  pass
   combiner VDD                      0.167 %  limit 0.5  margin  0.333  (item drop/VDD)  pass
   combiner VSS                      0.200 %  limit 0.5  margin  0.300  (item drop/VSS)  pass
   stripe_recovery VDD               1.083 %  limit 1.5  margin  0.417  (item drop/VDD)  pass
   stripe_recovery VSS               0.869 %  limit 1.5  margin  0.631  (item drop/VSS)  pass
   stripe_recovery VDDA              1.089 %  limit 1.5  margin  0.411  (item drop/VDDA)  pass
   total VDD                         1.402 %  limit 2.0  margin  0.598  (top plus page_channel)  pass
   total VSS                         1.240 %  limit 2.0  margin  0.760  (top plus page_channel)  pass
   total VDDA                        1.089 %  limit 2.0  margin  0.911  (top alone)  pass

``check-floorplan``, ``check-slvt`` (0% top, 10.15% combiner), ``check-scan`` (22,401 scan flops traced through the top's chains) and ``check-wells`` at the top and the combiner, ``check-reset-x`` and ``check-lockstep`` pass on the same databases.

``make -j4 views`` on T19, P16 and C8 (4 min 21 s) read every view back (PASS).
The engine's models moved by up to 35.4 ps of setup and 30.6 ps of hold at SS, and their inputs now stand within 4 ps of flat timing in setup and hold at SS and FF, where T17's models were up to 42 ps short; the port table in the integration notes is replaced.

A clean ``make -j2 signoff`` from commit 25c9f75 repeated P16 and C8 exactly and T19's sign-off figures (``runs/release_1_3.rst``).

What is left
------------

* The top's mutants: 25 of 30 caught against 26. The survivors and why no legal stimulus reveals them are in ``signoff/pending``; the draw was not changed.
* The views rest on the flow's own extraction of each partition and on each port's single worst path: on T17 the derated view read ``east_ready[1]`` 8.5 ps better than flat timing, which the top's setup margin of 10 ps covers.
* The combiner keeps ``SLEW_MARGIN`` 20 and no driver copies in its tree; its build is C8's, which passes.
