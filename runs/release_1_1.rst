Release 1.1
===========

Release 1.1 goes out from the page channel of run P8, the combiner of run C6 and the top of run T11.
It is **not signed off**: the combiner passes (release 1.0's run on the same database), and the page channel and the top fail on the items below.
The databases were built stage by stage from the committed flow on this machine (15 cores), at the pinned thread counts (5 for each partition's stages, 8 for the top's): P8 reused P7's placement, which its changes do not touch, and ran from the tree step, and T11 ran ``make stripe_recovery-gds`` from the floorplan on.
No clean ``make signoff`` from a checkout was run.

Commands, from the repository's root:

::

    signoff run signoff/page_channel.toml --record -j 4 --out build/signoff/page_channel
    signoff run signoff/stripe_recovery.toml --record -j 8 --out build/signoff/stripe_recovery
    signoff run signoff/page_channel.toml --release -j 3 --out build/signoff/release-page_channel
    signoff run signoff/stripe_recovery.toml --release -j 4 --out build/signoff/release-stripe_recovery
    make check-flat-timing check-ir check-floorplan-page_channel check-slvt-page_channel \
      check-scan-page_channel check-wells-page_channel check-floorplan-stripe_recovery \
      check-slvt-stripe_recovery check-scan-stripe_recovery check-wells-stripe_recovery

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Release verdict
     - Time
     - Failed
   * - ``combiner``
     - C6
     - SIGNOFF PASS, 29 checks passed (release 1.0)
     - 26 minutes
     - none
   * - ``page_channel``
     - P8
     - SIGNOFF FAIL, 26 checks passed
     - 14 minutes
     - routing (10 markers in the north-west corner), lvs (3 shorts at those markers), electrical (6 slew pins at SS, worst 273 ps)
   * - ``stripe_recovery``
     - T11
     - SIGNOFF FAIL, 26 checks passed
     - 38 minutes (beside the page channel's release run and an ECO trial)
     - slack (hold -4.2 ps at FF on 5 ``west_data`` bits into page channel 3), electrical (9 slew pins at SS, worst 278 ps), levels (page channel), mutants (25 of 30)

The project's own checks on the same databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``, ``check-slvt``, ``check-wells``, ``check-scan`` on P8 and T11
     - pass (51.36% utilization as placed, 5.1% and 0% SLVT, no untied n-well, every chain shifts)
   * - ``check-ir``
     - pass: 1.35% VDD and 1.15% VSS from the page channel to the bumps, 1.09% VDDA (limit 2%)
   * - ``check-flat-timing`` on T11, P8, C6
     - fail: setup -23.7 ps at SS in ``func`` on ``west_data`` into page channel 3; SS ``shift``, FF ``func`` (hold +1.3 ps) and FF ``shift`` pass
   * - ``check-reset-x``, ``check-lockstep``, ``check-failures``
     - pass (``.ci/run`` on a clean clone of commit a1f1cdb, 16 minutes)
   * - ``make views``
     - not run on these databases; the views and the port table in the integration notes are release 1.0's

Open items, each in ``signoff/pending`` with its cause: the page channel's router markers, shorts and 6 slew pins in the corner beside its ``west_data`` pins; the top's hold at FF on 5 ``west_data`` bits (-4.2 ps), 9 slew pins, ``levels`` while the page channel fails, and mutants at 25 of 30.
