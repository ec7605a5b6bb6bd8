Release 1.2
===========

Release 1.2 goes out from the page channel of run P14, the combiner of run C8 and the top of run T17.
It is **not signed off**: the combiner passes the release bars, and the page channel and the top fail on the items below.
The databases were built stage by stage from the committed flow on this machine (15 cores), at the pinned thread counts (5 for each partition's stages, 7 for the top's): C8 is the previous session's rebuild, P14 ran from the floorplan on, and T17 ran ``make stripe_recovery-gds`` from the synthesis on, its tree step redone with the lag of the commit.
No clean ``make signoff`` from a checkout was run.

Commands, from the repository's root:

::

    signoff run signoff/page_channel.toml -j 4 --record
    signoff run signoff/stripe_recovery.toml -j 12 --record
    signoff run signoff/page_channel.toml --release -j 3 --out /var/cache/rurutu-release/page_channel
    signoff run signoff/combiner.toml --release -j 3 --out /var/cache/rurutu-release/combiner
    signoff run signoff/stripe_recovery.toml --release -j 6 --out /var/cache/rurutu-release/stripe_recovery
    make check-flat-timing check-ir
    make check-floorplan-LEVEL check-slvt-LEVEL check-scan-LEVEL check-wells-LEVEL   (every level)
    make check-reset-x check-lockstep
    make views -j 4

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Release verdict
     - Time
     - Failed
   * - ``combiner``
     - C8
     - SIGNOFF PASS, 29 checks passed
     - 24 minutes
     - none
   * - ``page_channel``
     - P14
     - SIGNOFF FAIL, 28 checks passed
     - 20 minutes
     - electrical (25 slew pins at SS and 3 at TT, worst 317.5 ps)
   * - ``stripe_recovery``
     - T17
     - SIGNOFF FAIL, 28 checks passed
     - 28 minutes
     - mutants (25 of 30), levels (page channel not signed off)

The runs of the three levels overlapped, so each time is that of a shared machine.
The project's own checks on the same databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``, ``check-slvt``, ``check-wells``, ``check-scan`` at every level
     - pass (51.37% and 48.08% utilization as placed, 5.1%, 10.2% and 0% SLVT, no untied n-well, every chain shifts)
   * - ``check-ir``
     - pass: 1.41% VDD and 1.22% VSS from the page channel to the bumps, 1.09% VDDA (limit 2%)
   * - ``check-flat-timing`` on T17, P14, C8
     - fail: setup -4.0 ps at SS in ``func`` on ``east_ready[1]`` into page channel 1; SS ``shift``, FF ``func`` (hold +5.9 ps) and FF ``shift`` pass
   * - ``check-reset-x``, ``check-lockstep``
     - pass
   * - ``check-failures``
     - pass (``.ci/run`` on clean clones of commits 942ffc4 and 48dc38a, 14 and 16 minutes)
   * - ``make views``
     - pass: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of every level, each read back with PASS (3 min 29 s); the port table in the integration notes is this run's

Open items, each in ``signoff/pending`` with its cause, except flat timing, which is the project's own check: the page channel's 25 slew pins; the top's ``levels`` while the page channel fails, and mutants at 25 of 30; flat setup at SS of -4.0 ps (record 14).
