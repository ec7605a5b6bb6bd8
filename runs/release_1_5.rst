Release 1.5
===========

Release 1.5 adds ECO 1, STOP_ON_ALARM in TEMPERATURE_LIMIT, to release 1.4's engine as a functional ECO on the routed top (record 17).
The page channel, the combiner and the released top are rebuilt unchanged, and the ECO'd top is a variant of the top beside them.
It is **not signed off**: both partitions pass the release bars, and the released top and the ECO'd top fail on their mutants alone.

How it was built
----------------

The build ran in one build folder on a machine that had built nothing of the project before (15 cores), from an empty folder, at the commits below.
Every file that the three levels' flows and sign-off configurations read is the same at each of these commits and at the release commit (``git diff 8a13008`` shows no change under ``rtl/``, ``tb/``, ``flow/``, ``constraints/``, ``models/``, ``views/`` or in ``design.json``), so the steps are those of one ``make signoff`` run piece by piece to fit the session.
It was not repeated from a clean clone of the release commit.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
   * - the three levels, ``make -j2 partition-results`` and ``make stripe_recovery-gds`` (21:27 to 01:00 UTC, beside other runs)
     - 8a13008
     - ``6_final.odb`` equal to P16 (f9c0991525), C8 (5c9d55be27) and T20 (555a796b15)
   * - ``make signoff-partitions``
     - 2f7f570
     - page channel SIGNOFF PASS, combiner SIGNOFF PASS, 29 checks passed each (``record`` passed)
   * - the top's ``signoff`` run, as ``signoff-top`` runs it
     - a14a2de
     - SIGNOFF OPEN, 29 checks passed, open on mutants (``record`` passed)
   * - ``make -k checks``
     - 80b436b
     - every project check passes (below)
   * - ``make stripe_recovery-eco`` (run E2, in a second work folder beside run E1's sign-off, then copied into the ECO's result folder)
     - 80b436b
     - ``6_final.odb`` a7cac01d24
   * - the ECO's ``signoff`` run with ``--record``, as ``signoff-eco`` runs it
     - 143ff90
     - SIGNOFF OPEN, 29 checks passed, open on mutants; ``frozen`` and goals pass; setup +28.8 ps, hold +6.5 ps; figures written to ``runs/signoff.csv``
   * - ``make -k eco-checks``
     - 143ff90
     - every check passes (below)
   * - ``make views``
     - 143ff90
     - pass: every view of both engines read back; the ECO'd engine's views took the release run's extraction (``VIEWS_SIGNOFF=build/release``), because the plain run's parasitics folder was still empty while it ran

Release runs, each ``signoff run signoff/NAME.toml --release -j 4 --out build/release/NAME`` (7 threads for the ECO):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit
     - Release verdict
     - Time
     - Failed
   * - ``page_channel``
     - 949e8c3
     - SIGNOFF PASS, 29 checks passed
     - 25 minutes
     - none
   * - ``combiner``
     - 949e8c3
     - SIGNOFF PASS, 29 checks passed
     - 27 minutes
     - none
   * - ``stripe_recovery``
     - a14a2de
     - SIGNOFF FAIL, 29 checks passed
     - 84 minutes
     - mutants (25 of 30 caught, 26 needed)
   * - ``stripe_recovery_eco``
     - 143ff90
     - SIGNOFF FAIL, 30 checks passed (``record`` included)
     - 56 minutes
     - mutants (25 of 30 caught, 26 needed)

The times are those of a shared machine: the release runs ran beside the flow and the other sign-off runs.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Released levels
     - ECO'd top with P16 and C8
   * - ``check-floorplan``, ``check-slvt``, ``check-wells``, ``check-scan``
     - pass at every level (0% SLVT at the top, every chain traced and shifted, chain 25 with 353 flops)
     - pass (0% SLVT, chain 25 with 354 flops, 22,402 scan flops on chains, none left off)
   * - ``check-reset-x``
     - pass on ``design.json``
     - pass on ``eco/design.json``
   * - ``check-lockstep``
     - pass
     - not run: the ECO does not touch the lockstep logic or its bench
   * - ``check-flat-timing`` (setup / hold)
     - SS ``func`` +12.6 / +27.6 ps, SS ``shift`` +699.0 / +29.2, FF ``func`` +218.7 / +7.9, FF ``shift`` +808.6 / +5.8
     - SS ``func`` +12.6 / +27.6 ps, SS ``shift`` +699.4 / +29.4, FF ``func`` +216.9 / +7.9, FF ``shift`` +808.8 / +6.0
   * - ``check-ir`` (totals)
     - 1.402% VDD, 1.240% VSS, 1.089% VDDA
     - 1.402% VDD, 1.240% VSS, 1.089% VDDA
   * - ``.ci/run``
     - pass: on a clean clone of a14a2de under ``env -i`` with an empty ``HOME``, exit 0 in 35 minutes on the shared machine; the ECO's lock, design and bench passed and its mutants stayed open under its own pending row
     -

The top's mutants, third attempt
--------------------------------

The released top's mutants ran with ``--only mutants`` at the configured ``patience`` of 4 and, in a scratch copy of the configuration with the same name, at 16 (``--out build/scratch/mutants_p4`` and ``mutants_p16``, 7 minutes each).
Both gave the same verdict, 25 of 30 caught with one other proved equivalent, and the same survivors, 0, 1, 11, 15 and 16, with control survivor 97 (19 of 20, which passes).
The proof of every survivor has the same command at both values:

::

    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof0.blif; strash; miter proof.aig; scleanup;
      &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

The logs of survivors 0, 1, 11, 16 and 97 are empty at both values, and survivor 15's ends with:

::

    The network has no latches. Running CEC.
    SATISFIABLE    Time =     0.00 sec

So ``patience`` does not reach the proofs' CPU limit, although the command's help says that it multiplies every tool's time-out, and no proof decided a survivor.
The top's pending row keeps its reasons, which rest on the survivors' effect on the ports, and now quotes these lines.
Its reason does not start with ``tool:``, because a longer proof might still not decide them.

Open items
----------

In ``signoff/pending`` with their figures and causes:

* ``stripe_recovery:mutants:all``, 25 of 30 against 26 (record 14 and the row argue each survivor),
* ``stripe_recovery_eco:mutants:all``, the same draw and survivors on the patched RTL, none of them in the ECO's lines.
