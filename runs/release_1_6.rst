Release 1.6
===========

Release 1.6 is the new base of the top, run T21, on the unchanged partitions P16 and C8: the alarm stop of ECO 1 is in the RTL, and 162 spare gates and flops in 12 islands stand ready for changes on metal alone (record 18).
It is **not released**. No single clean ``make signoff`` from one commit built T21 and gave its figures, and the top is not signed off.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
   * - ``make -j2 signoff SIGNOFF_CORES=12`` from a fresh clone, with a build folder of its own
     - b485c26
     - page channel and combiner rebuilt equal to P16 (f9c0991525) and C8 (5c9d55be27), plain sign-off **SIGNOFF PASS** on both; the top equal to T21 up to ``3_4_place_resized.odb``, then two flop orientations apart; stopped in the top's detailed route once the spares' supply fault was found
   * - ``signoff run --release -j 4`` on the clean run's partitions
     - b485c26
     - page channel **SIGNOFF PASS**, 29 checks passed (29 minutes); combiner **SIGNOFF PASS**, 29 checks passed (36 minutes)
   * - T21 in the working tree, ``make stripe_recovery-gds`` on the released partitions
     - b485c26
     - ``6_final.odb``, whose sign-off failed ``grid`` on 312 open supply pins of the spares
   * - the final stage of T21 again, with ``final_supplies.tcl``
     - 12fe856
     - ``[INFO FLW-0971] Supply pins of 156 dont_touch spare cells connected``
   * - the top's ``signoff`` run with ``--record``
     - 595689f (the pending rows in the working tree)
     - SIGNOFF FAIL: 26 checks passed, ``routing`` and ``mutants`` open on their pending rows, ``levels`` failed on stale partition reports (record 18); figures written to ``runs/signoff.csv``
   * - ``signoff run --release`` on the top
     - 595689f (the pending rows in the working tree)
     - SIGNOFF FAIL: 27 checks passed, failed on mutants, routing and levels
   * - the project's checks on T21, P16 and C8
     - 12fe856
     - every check passes (below)

The release 1.5 partition reports in the working tree's build folder predate the RTL change, so the top's ``levels`` check failed on them. The clean run's reports, copied in, do not serve either, because they judged other GDS files of equal databases.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on T21, P16 and C8
   * - ``check-floorplan-*``
     - pass at every level; the top's widest channel 7.728 um (south strip), die 233.766 x 304.020 um
   * - ``check-slvt-*``
     - pass; the top 0.00% SLVT of 5,658 cells
   * - ``check-scan-*``
     - pass; the top's chains 24 and 25 with 208 and 361 flops, the spare flops among them, 0 wrong bits
   * - ``check-wells-*``
     - pass
   * - ``check-spare-clocks``
     - pass: 18 of 18 spare flops on ungated clocks, 144 of 144 gates dont_touch on 12 tie nets
   * - ``check-reset-x``, ``check-lockstep``
     - pass
   * - ``check-flat-timing``
     - pass: SS ``func`` +12.6 / +27.6 ps, SS ``shift`` +673.6 / +33.8 ps, FF ``func`` +218.1 / +7.9 ps, FF ``shift`` +798.8 / +9.6 ps (setup / hold)
   * - ``check-ir``
     - pass: the top 1.08% VDD, 0.87% VSS, 1.09% VDDA; with the page channel 1.40% VDD and 1.24% VSS against 2%

CI
--

``.ci/run`` with the parts side by side took 13 minutes 18 seconds on a clean clone of b485c26 with the new CI files, under ``env -i`` with an empty ``HOME``, against 35 minutes for release 1.5's.
The machine was not idle: the load stood at 17 at the start and 28 on average, from the top's and the partitions' detailed routes beside it.

On an idle machine (load 0.93 at the start, nothing else running), ``.ci/run`` on a fresh clone of 9fe4f54 under ``env -i`` with an empty ``HOME`` took 15 minutes 20 seconds (``real 15m20.359s``, ``user 96m22.931s``), within the 20-minute aim, and ended ``rc 0`` with ``checks_failures: PASS, every check failed on its bad input``.
Its longest part was ``flow-page_channel`` (751 s), and the three ``function-*`` parts took 418 to 470 s side by side.
That is two minutes more than the loaded run above; the two runs' part logs were not compared.

Open
----

* The top is not signed off: the mutants (25 of 30 against 26, the same draw and survivors as T20) and one routing marker at the sensor keep-out's obstruction stand in ``signoff/pending``.
* No clean run from one commit rebuilt T21. The clean run's top diverged at detailed placement (two flop orientations), which breaks the bit-for-bit repeat that releases 1.3 to 1.5 had, and its cause was not found.
* ``make views`` from T21, P16 and C8 passed (14 minutes, every view read back), with the top's parasitics from T21's sign-off run and the partitions' from the clean run's. The port table in the integration notes is T21 beside E2.
* ``levels`` fails on T21 until the partitions' sign-off runs are repeated in the build folder that built T21 (record 18).
