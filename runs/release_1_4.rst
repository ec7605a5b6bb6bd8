Release 1.4
===========

Release 1.4 goes out from the databases of one clean ``make -j2 signoff`` run from a clone of commit fe461a4 on a machine that had built nothing of the project before (15 cores, a fresh build folder under ``/var/cache``).
That commit's flow is e0ccb80's, which planned the top grid's channel strap (record 16); fe461a4 adds only the record.
It is **not signed off**: the page channel and the combiner pass the release bars, and the top fails on its mutants alone.

The run rebuilt every level to the same databases as the runs of record: the page channel's ``6_final.odb`` equals P16's (sha1 prefix f9c0991525), the combiner's equals C8's (5c9d55be27) and the top's equals T20's (555a796b15).
T20 and the earlier clean run of e0ccb80 (record 16) ran on another machine, whose build folders went with it, so this run also shows that the flow gives the same databases on a new machine at the pinned thread counts (5 for each partition's stages, 7 for the top's).

Commands, from the clone's root:

::

    make -j2 signoff SIGNOFF_CORES=12 CHECKS_WORK=/var/cache/rurutu-clean-build/checks
    signoff run signoff/page_channel.toml --release -j 4 --out /var/cache/rurutu-release14/page_channel
    signoff run signoff/combiner.toml --release -j 4 --out /var/cache/rurutu-release14/combiner
    signoff run signoff/stripe_recovery.toml --release -j 4 --out /var/cache/rurutu-release14/stripe_recovery
    make -j4 views

The clean run took 130 minutes (15:18 to 17:28 UTC).
The two partitions' release runs ran beside the top's flow stages, and the top's release run and ``make views`` beside the end of the clean run, so each time is that of a shared machine.

.. list-table::
   :header-rows: 1

   * - Level
     - Clean run's verdict
     - Release verdict
     - Release time
     - Failed
   * - ``page_channel``
     - SIGNOFF PASS, 29 checks passed (``record`` passed)
     - SIGNOFF PASS, 29 checks passed
     - 10 minutes
     - none
   * - ``combiner``
     - SIGNOFF PASS, 29 checks passed (``record`` passed)
     - SIGNOFF PASS, 29 checks passed
     - 13 minutes
     - none
   * - ``stripe_recovery``
     - SIGNOFF OPEN, 29 checks passed, open on the mutants (``record`` passed)
     - SIGNOFF FAIL, 29 checks passed
     - 40 minutes
     - mutants (25 of 30 caught, 26 needed)

``build/signoff/verdicts`` of the clean run reads ``page_channel PASS``, ``combiner PASS``, ``stripe_recovery OPEN``, and the target ended with exit 2, as it must while a level is open.

Figures of the clean run's sign-off reports, equal to those of P16, C8 and T20:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Other figures
   * - ``page_channel``
     - +6.7 ps
     - +7.9 ps
     - 19,682 cells, 5.37% SLVT
   * - ``combiner``
     - +15.3 ps
     - +6.4 ps
     - 35,451 cells, 10.15% SLVT
   * - ``stripe_recovery``
     - +29.0 ps
     - +6.5 ps
     - 5,413 cells, 667.15 um2 of cells, 157,033 um of wire, static drop 1.08% VDD, 0.87% VSS, 1.09% VDDA, coverage 98.1% lines and 96.6% branches, mutants 83.3% (all) and 95% (control)

The project's own checks, run by the same ``make signoff`` on its databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``, ``check-slvt``, ``check-wells``, ``check-scan`` at every level
     - pass (51.52% and 48.08% utilization as placed, 5.37%, 10.15% and 0% SLVT, no untied n-well, every chain traced and shifted)
   * - ``check-ir``
     - pass: 1.402% VDD and 1.240% VSS from the page channel to the bumps, 1.089% VDDA (limit 2%)
   * - ``check-flat-timing`` on the clean run's three levels
     - pass: SS ``func`` +12.6 / +27.6 ps, SS ``shift`` +699.0 / +29.2 ps, FF ``func`` +218.7 / +7.9 ps, FF ``shift`` +808.6 / +5.8 ps (setup / hold)
   * - ``check-reset-x``, ``check-lockstep``
     - pass
   * - ``.ci/run`` (``make ci``, with ``check-failures``)
     - pass: on a clean clone of commit 7d69fef under ``env -i`` with an empty ``HOME``, exit 0 in 18 minutes; every project check failed on its bad input
   * - ``make views``
     - pass: GDS, LEF, Liberty at SS, TT and FF with the derates on their setup and hold arcs, netlists, SPEF and SDC of every level, each read back with PASS (4 minutes); the port table in the integration notes is this run's, within 1 ps of T19's in every row

Open item, in ``signoff/pending`` with its cause: the top's mutants at 25 of 30, against 26 (record 14 and ``signoff/pending`` argue each survivor).
Survivor 11, the lockstep mismatch held at 0, is caught by the project's lockstep fault run (``make check-lockstep``), which forces one page channel's beat index and valid out of step.
Given to the sign-off command as an ``[[extra_bench]]`` in a scratch copy of the configuration, that bench did not build for the mutants check, whose design is flattened and keeps no scope under ``dut`` but the clock gates, memories and sensor:
``Can't find definition of 'u_page_channel_1' in dotted scope/variable: 'bench.dut.u_page_channel_1'``.
An extra bench would not count at a release in any case, so the configuration was left as it was.
