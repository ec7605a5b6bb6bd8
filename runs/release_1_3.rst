Release 1.3
===========

Release 1.3 goes out from the page channel of run P16, the combiner of run C8 and the top of run T19 (record 15).
It is **not signed off**: the page channel and the combiner pass the release bars, and the top fails on its mutants alone.
The databases were built stage by stage from the committed flow on this machine (15 cores), at the pinned thread counts (5 for each partition's stages, 7 for the top's): P16 ran from P15's placement on, C8 is an earlier session's rebuild, and T19 ran ``make stripe_recovery-gds`` from the synthesis on.
A clean ``make -j2 signoff`` from a checkout of commit 25c9f75 (below) rebuilt both partitions to the same databases, and the top to one whose sign-off figures are T19's within 0.02 ps.

Commands, from the repository's root:

::

    signoff run signoff/page_channel.toml -D variant=p16 -j 6 --record      (P16 built in another folder)
    signoff run signoff/page_channel.toml -D variant=p16 -j 4
    signoff run signoff/stripe_recovery.toml -j 12 --record
    signoff run signoff/stripe_recovery.toml -j 12
    signoff run signoff/page_channel.toml --release -j 3 --out /var/cache/rurutu-release13/page_channel
    signoff run signoff/combiner.toml --release -j 3 --out /var/cache/rurutu-release13/combiner
    signoff run signoff/stripe_recovery.toml --release -j 4 --out /var/cache/rurutu-release13/stripe_recovery
    make check-flat-timing SIGNOFF_REPORTS=...   (the sign-off runs of T19, P16, C8)
    make check-ir
    make check-floorplan-LEVEL check-slvt-LEVEL check-scan-LEVEL check-wells-LEVEL   (every level)
    make check-reset-x check-lockstep
    make -j4 views

The variant ``p16`` named a link to P16's result folder while T18 still read P15 from the build folder; the sign-off runs read the same files that ``base`` names now.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Release verdict
     - Time
     - Failed
   * - ``page_channel``
     - P16
     - SIGNOFF PASS, 29 checks passed
     - 14 minutes
     - none
   * - ``combiner``
     - C8
     - SIGNOFF PASS, 29 checks passed
     - 19 minutes
     - none
   * - ``stripe_recovery``
     - T19
     - SIGNOFF FAIL, 29 checks passed
     - 38 minutes
     - mutants (25 of 30 caught, 26 needed)

The runs overlapped with each other and with the clean rebuild, so each time is that of a shared machine.
The project's own checks on the same databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``, ``check-slvt``, ``check-wells``, ``check-scan`` at every level
     - pass (51.52% and 48.08% utilization as placed, 5.37%, 10.15% and 0% SLVT, no untied n-well, every chain shifts)
   * - ``check-ir``
     - pass: 1.40% VDD and 1.24% VSS from the page channel to the bumps, 1.09% VDDA (limit 2%)
   * - ``check-flat-timing`` on T19, P16, C8
     - pass: SS ``func`` +12.6 / +27.6 ps, SS ``shift`` +699.0 / +29.1 ps, FF ``func`` +216.4 / +7.9 ps, FF ``shift`` +808.6 / +5.8 ps (setup / hold)
   * - ``check-reset-x``, ``check-lockstep``
     - pass
   * - ``check-failures``
     - pass (``.ci/run`` on clean clones of commits 54c039b and 92bee3a, 15 and 16 minutes)
   * - ``make views``
     - pass: GDS, LEF, Liberty at SS, TT and FF with the derates on their setup and hold arcs, netlists, SPEF and SDC of every level, each read back with PASS (4 min 21 s); the port table in the integration notes is this run's

Open item, in ``signoff/pending`` with its cause: the top's mutants at 25 of 30 (record 14 and ``signoff/pending`` argue each survivor).

Clean rebuild
-------------

From a clone of commit 25c9f75 with a fresh build folder under ``/var/cache``, on the same machine:

::

    make -j2 signoff SIGNOFF_CORES=12 CHECKS_WORK=/var/cache/rurutu-clean-build/checks

It took 132 minutes (partitions side by side at 5 threads each, the top at 7, sign-off at 12 jobs), while the release runs above shared the machine for part of it.
Both partitions came out equal to P16 and C8: the ORFS logs' database hashes match at every stage from the synthesis to the fill.
The top differs from T19 from its grid step on: one M6 strap of the top's grid lies 0.192 um lower (y = 255.120 um against 255.312 um), with the M7 strap ends on it.
The grid step, run twice more alone on the clean run's own tapcell database, gave T19's database both times; the cause was not found.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict of the clean run
     - Figures
   * - ``page_channel``
     - SIGNOFF PASS, 29 passed (``record`` passed)
     - setup +6.7 ps, hold +7.9 ps, as P16
   * - ``combiner``
     - SIGNOFF PASS, 29 passed (``record`` passed)
     - setup +15.3 ps, hold +6.4 ps, as C8
   * - ``stripe_recovery``
     - SIGNOFF OPEN, 29 passed, open on the mutants (``record`` passed)
     - setup +29.0 ps, hold +6.5 ps, 5,413 cells, static drop 1.09% (T19: +29.0, +6.5, 5,413, 1.09%)
   * - project's checks
     - pass: floorplan, SLVT, scan (traced and shifted), wells at every level, reset-x, lockstep, IR split (1.40% VDD, 1.24% VSS, 1.09% VDDA), flat timing
     - flat SS ``func`` +12.6 / +27.6 ps, SS ``shift`` +699.0 / +29.1 ps, FF ``func`` +217.2 / +7.9 ps, FF ``shift`` +808.6 / +5.8 ps

The run's verdicts file gave ``stripe_recovery PASS`` and the target ended with exit 0, because ``make signoff`` took the command's exit status for its verdict and ``SIGNOFF OPEN`` exits 0 like ``SIGNOFF PASS``.
``scripts/ci.mk`` now writes the verdict from each level's report and fails the target unless every level says PASS; on this run's reports it writes ``stripe_recovery OPEN`` and fails (exit 2), and it writes ERROR for a level without a report.
So the clean run, read correctly, signs off the two partitions and leaves the top open on its mutants.

