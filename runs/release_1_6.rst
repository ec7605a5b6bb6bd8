Release 1.6
===========

Release 1.6 is the new base of the top, run T21, on the unchanged partitions P16 and C8: the alarm stop of ECO 1 is in the RTL, and 162 spare gates and scan flops in 12 islands, with a tie cell in each, stand ready for changes on metal alone (records 18 and 19).
It is built by commit 9fe4f54, whose one clean ``make -j2 signoff SIGNOFF_CORES=8`` from a fresh clone gave every figure below (record 19).
It is **not released**.
That run rebuilt P16 and C8 bit for bit and signed both off, and built T21 with its spares, routed clean.
T21's sign-off in the run ended **SIGNOFF FAIL**, with 28 checks passed, ``mutants`` open on its pending row and ``routing`` failed.
``routing`` failed on one thing: a pending row that 9fe4f54 carried for T21w's routing marker, which T21 does not have.
With that row removed (commit 85064ad, which changes ``signoff/pending`` alone), the top's sign-off on the same databases ended **SIGNOFF OPEN**, with 28 checks passed and ``mutants`` open on its pending row alone.
No clean run of 85064ad or later was made, so no one clean run from one commit gave a top that is open only on listed items.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
   * - ``.ci/run`` on a fresh clone, ``env -i`` with an empty ``HOME``, on an idle machine
     - 9fe4f54
     - 15 minutes 20 seconds, ``rc 0``
   * - ``make -j2 signoff SIGNOFF_CORES=8`` from a fresh clone, ``env -i`` with an empty ``HOME``, a build folder of its own
     - 9fe4f54
     - 360 minutes (17:25:51 to 23:26:19 UTC), exit 2; ``build/signoff/verdicts``: ``page_channel PASS``, ``combiner PASS``, ``stripe_recovery FAIL``; every project check passed
   * - ``signoff run --release -j 6`` on the run's partitions (reports outside ``build/signoff``)
     - 9fe4f54
     - page channel **SIGNOFF PASS**, 29 checks passed (14 minutes); combiner **SIGNOFF PASS**, 29 checks passed (21 minutes)
   * - the top's ``signoff run --record -j 8`` on the run's databases and partition reports, from a checkout of 85064ad
     - 85064ad
     - **SIGNOFF OPEN**: 28 passed, ``mutants`` open, ``routing`` 6 of 6, ``levels`` on the run's partition reports passed (54 minutes); figures written to ``runs/signoff.csv``
   * - ``make views`` on the run's databases and sign-off parasitics, from a checkout of 85064ad, whose view scripts are 9fe4f54's
     - 85064ad
     - every view written and read back (``read_gds: PASS``, ``read_views ss``, ``tt``, ``ff: PASS``, each level in ``func`` and ``shift``: PASS), 20 minutes
   * - ``make spare-table`` and ``make stripe_recovery-picture`` on T21
     - 9fe4f54
     - ``doc/spares.rst`` (174 rows), ``doc/layout_top.png`` and ``doc/layout_top_m7.png``

The top's ``signoff run --release`` was not run: with the mutants open it cannot pass, and the machine's cores went to the run above and the top's sign-off from 85064ad.

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Page channel (P16)
     - Combiner (C8)
     - Top (T21)
   * - ``6_final.odb``
     - f9c0991525
     - 5c9d55be27
     - e63be84412
   * - setup at SS, ``func``
     - +6.7 ps
     - +15.3 ps
     - +44.1 ps (``west_data[1138]`` to ``u_page_channel_3/west_data[178]``)
   * - hold at FF, ``func``
     - +7.9 ps
     - +6.4 ps
     - +7.0 ps (``east_ready[1]`` to ``u_page_channel_1/east_ready``)
   * - static drop, worst rail
     - as P16
     - as C8
     - 1.089% (VDDA), 1.084% VDD, 0.870% VSS
   * - power on the workload
     - 73.4 mW
     - 19.2 mW
     - 116.3 mW
   * - cells placed
     -
     -
     - 5,659, of which 174 spares and ties (cell area 713.94 um2)
   * - wire length
     - 178,830 um
     - 222,790 um
     - 158,540 um
   * - sign-off in the run
     - **SIGNOFF PASS**
     - **SIGNOFF PASS**
     - **SIGNOFF FAIL** (28 passed; ``routing`` on the stale row; ``mutants`` open)

The project's checks
--------------------

``make -k checks`` ran in the same ``make signoff`` on T21, P16 and C8:

* ``check-floorplan`` passed at every level; the top's widest channel 7.728 um (the south strip), die 233.766 x 304.020 um (1.3005).
* ``check-slvt`` passed: 5.37% page channel, 10.15% combiner, 0.00% of the top's 5,659 cells.
* ``check-scan`` and the shift runs passed at every level: 22,420 scan flops on the top's chains with none left off, chains 24 and 25 with 208 and 361 flops, 0 wrong bits.
* ``check-wells``, ``check-reset-x`` (``reset_xcheck``, ``reset_xsim``) and ``check-lockstep`` passed.
* ``check-spare-clocks`` passed: 18 of 18 spare flops on ungated clocks, 144 of 144 gates dont_touch on 12 tie nets.
* ``check-flat-timing`` passed: SS ``func`` +12.6 / +27.6 ps, SS ``shift`` +676.1 / +33.8 ps, FF ``func`` +221.5 / +7.9 ps, FF ``shift`` +799.6 / +9.6 ps (setup / hold).
* ``check-ir`` passed: the top 1.084% VDD, 0.870% VSS, 1.089% VDDA; with the page channel 1.402% VDD and 1.240% VSS against 2%.

Hand-off views
--------------

``make views`` wrote the hand-off views from T21, P16 and C8 of the run, with the parasitics of the run's sign-off, and read every one back:

::

    read_gds: page_channel (234558, 323194) in the engine, (234558, 323194) signed off: same
    read_gds: combiner (334431, 468670) in the engine, (334431, 468670) signed off: same
    read_gds: PASS
    read_views stripe_recovery func: stripe_recovery_func.sdc, clocks core_clk fabric_clk sensor_clk, setup WNS 44.1 ps, hold WNS 45.7 ps at SS
    read_views stripe_recovery shift: stripe_recovery_shift.sdc, clocks core_clk fabric_clk sensor_clk, setup WNS 676.1 ps, hold WNS 31.8 ps at SS

The port timing table in the integration notes is T21's beside E2's.
T21's model asks 13 ps less setup of ``west_data`` at SS than flat timing, and gives the AHB outputs' latest change 54 ps early at SS, 5 ps more than the chip's 5% derate adds; the notes tell the chip to take both from the flat column.
The views were run from a checkout of 85064ad, whose ``Makefile``, view scripts and constraints are those of 9fe4f54.

CI
--

``.ci/run`` took 13 minutes 18 seconds on a clean clone of b485c26 with the new CI files, under ``env -i`` with an empty ``HOME``, against 35 minutes for release 1.5's.
The machine was not idle: the load stood at 17 at the start and 28 on average, from the top's and the partitions' detailed routes beside it.

On an idle machine (load 0.93 at the start, nothing else running), ``.ci/run`` on a fresh clone of 9fe4f54 under ``env -i`` with an empty ``HOME`` took 15 minutes 20 seconds (``real 15m20.359s``, ``user 96m22.931s``), within the 20-minute aim, and ended ``rc 0`` with ``checks_failures: PASS, every check failed on its bad input``.
Its longest part was ``flow-page_channel`` (751 s), and the three ``function-*`` parts took 418 to 470 s side by side.
That is two minutes more than the loaded run above; the two runs' part logs were not compared.

Before the release run
----------------------

* The clean ``make -j2 signoff SIGNOFF_CORES=12`` of b485c26 rebuilt P16 and C8 and passed them plain and with ``--release``. Its top left T21w at detailed placement and was stopped in detailed route, since b485c26 left the spares' supply pins open (record 18).
* T21w, built in the working tree and judged there, ended SIGNOFF FAIL on ``levels`` (stale partition reports), with ``routing`` and ``mutants`` open (record 18). Its detailed placement had run at a thread count other than the pinned 7, which is why the clean runs do not repeat it.

Open
----

* Release 1.6 is not released: no one clean run from one commit gave a top that is signed off or open only on listed items. The next clean ``make signoff`` of 85064ad or later should give T21 again at the pinned thread counts, with ``routing`` passing and the verdict open on the mutants alone.
* The mutants stay at 25 of 30 against 26, with the same draw and survivors as T20 (``signoff/pending``).
* T21's router cleared the root clock cells' markers at the keep-out edge only in its 23rd iteration, and T21w's never did. A step that keeps those cells 1 um from the keep-out was tried once: it left none of their markers at the 5th iteration but three shorts of other nets' M6 wires with the keep-out's obstruction, and it was stopped there. It is not in the flow (record 19).
* ``runs/signoff.csv`` still holds the rows of ``stripe_recovery_eco``, the configuration that left with release 1.6; they were not pruned.
