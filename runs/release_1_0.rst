Release 1.0
===========

Release 1.0 goes out from the best routed databases of this round: the page channel of run P7, the combiner of run C6 and the top of run T9.
It is **not signed off**: only the combiner passes, and the page channel and the top fail on the items below.
The databases were not made by one clean ``make signoff``, but stage by stage from the committed flow, on this machine (15 cores), at the pinned thread counts: 5 for each partition's stages and 8 for the top's.
The combiner's sign-off run with ``--record`` (C6) and the page channel's (P7) wrote ``runs/signoff.csv``.

Commands, from the repository's root:

::

    signoff run signoff/combiner.toml --release -j 3 --out build/signoff/release-combiner
    signoff run signoff/page_channel.toml --release -j 3 --out build/signoff/release-page_channel
    signoff run signoff/stripe_recovery.toml --release -j 6 --out build/signoff/release-stripe_recovery
    make views

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Release verdict
     - Time
     - Failed
   * - ``combiner``
     - C6
     - SIGNOFF PASS, 29 checks passed
     - 26 minutes
     - none
   * - ``page_channel``
     - P7
     - SIGNOFF FAIL, 25 checks passed
     - 16 minutes
     - slack (setup -24.3 ps on 17 endpoints), clocks (91.1 ps of clock slew at TT on 10 pins), electrical (31 slew pins at SS, worst 280 ps), record (P7's figures were recorded after the release run)
   * - ``stripe_recovery``
     - T9
     - SIGNOFF FAIL, 20 checks passed
     - 33 minutes
     - slack (output setup -9.1 ps on ``west_ready[1..3]``, hold -26.3 ps at FF on 230 ``west_data`` bits), clocks (port-register skew 73.9 ps on ``east_taken``), electrical (3 slew pins, worst 288 ps), routing (156 markers), drc (40 markers), lvs (2 shorts), levels (page channel), mutants (25 of 30), record (T8's figures are recorded; T9's were not), and macros, whose only item is the pending row on the abstracts that the same run no longer needs

The project's own checks on the same databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``, ``check-slvt``, ``check-wells``, ``check-scan`` on both partitions
     - pass (51.36% and 48.08% utilization, 5.1% and 10.2% SLVT, no untied n-well, every chain shifts)
   * - ``check-flat-timing`` on T9, P7, C6
     - fail: setup -51.3 ps at SS in ``func`` on ``west_data`` into page channel 0; SS ``shift``, FF ``func`` (hold +4.3 ps) and FF ``shift`` pass
   * - ``check-reset-x``, ``check-lockstep``, ``check-failures``
     - pass (clean clone of commit c164dce in CI)
   * - ``make views``
     - every view written and read back from T9, P7 and C6

Open items, each in ``signoff/pending`` with its cause: the page channel's clock slew, slews and setup; the top's output setup on ``west_ready`` (-9.1 ps), hold on ``west_data`` into page channel 3 (-26.3 ps at FF), port-register skew on ``east_taken`` (73.9 ps), 3 slew pins, 156 router markers with 40 deck markers and 2 shorts where the outer buses drop at the row edges, ``levels`` while the page channel fails, and mutants at 25 of 30.
