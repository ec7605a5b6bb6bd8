Release 1.3
===========

Release 1.3 goes out from the page channel of run P16, the combiner of run C8 and the top of run T19 (record 15).
It is **not signed off**: the page channel and the combiner pass the release bars, and the top fails on its mutants alone.
The databases were built stage by stage from the committed flow on this machine (15 cores), at the pinned thread counts (5 for each partition's stages, 7 for the top's): P16 ran from P15's placement on, C8 is an earlier session's rebuild, and T19 ran ``make stripe_recovery-gds`` from the synthesis on.
A clean ``make -j2 signoff`` from a checkout of commit 25c9f75 rebuilt both partitions to the same databases (the ORFS logs' database hashes match at every stage from the floorplan to the fill) and signed both off; its top is given in the run table when it has run.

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
