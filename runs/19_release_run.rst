Release run of commit 9fe4f54
=============================

Record 18 built the new base of the top in the working tree, and no clean run from one commit repeated it.
This record is the one clean ``make signoff`` of commit 9fe4f54, the commit that carried T21's flow, pending rows and records.
From here on, T21 names the top that this run built, and T21w the working tree's build of record 18.

The run
-------

A fresh clone of 9fe4f54 in ``/var/cache/rurutu-rel16``, with ``build/`` linked to an empty folder of its own, ran under ``env -i`` with an empty ``HOME``:

::

    make -j2 signoff SIGNOFF_CORES=8

It started at 17:25:51 UTC and ended at 23:26:19 UTC after 360 minutes with exit 2, since the top's verdict was not PASS.
Nothing else ran on the machine at its start; the CI timing had ended a minute before (release 1.6 record).

.. list-table::
   :header-rows: 1

   * - Level
     - ``6_final.odb``
     - Sign-off in the run
   * - ``page_channel``
     - f9c0991525, equal to P16
     - **SIGNOFF PASS**, 29 checks passed (setup +6.7 ps, hold +7.9 ps)
   * - ``combiner``
     - 5c9d55be27, equal to C8
     - **SIGNOFF PASS**, 29 checks passed (setup +15.3 ps, hold +6.4 ps)
   * - ``stripe_recovery``
     - e63be84412, run T21
     - **SIGNOFF FAIL**, 28 checks passed; ``routing`` failed on a stale pending row (below), ``mutants`` open on its row

The top's databases are T21w's up to ``3_4_place_resized.odb`` (cc2aaca591).
Its ``3_5_place_dp.odb`` is 0f0fc467d2, which the rerun of that step at the pinned 7 threads had given from T21w's own ``3_4`` (record 18, Detailed placement and the thread count), so T21 differs from T21w from detailed placement on.
The spare islands are where T21w had them: the flow printed the same ``FLW-0968``, ``FLW-0969`` and ``FLW-0987`` lines, and ``[INFO FLW-0971] Supply pins of 156 dont_touch spare cells connected`` in the final stage.
Two spares of the ``reg_gated`` island stand up to 0.4 um from their places in T21w (``doc/spares.rst``, written from T21).

Detailed route and the keep-out edge
------------------------------------

The top's detailed route took 1 h 45 min and ended with no marker:

::

    [INFO DRT-0195] Start 21st stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0195] Start 23rd guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

From its 5th to at least its 15th iteration it held four markers, all at the east edge of the sensor keep-out (x = 142.672 um), from the router's reports ``5_route_drc.rpt-5`` to ``-15``:

::

    violation type: Metal Spacing
        srcs: obstruction: ... net:clknet_0_u_stripe_sequencer.job_clock
        bbox = (142.6720, 152.8800) - (142.7410, 152.9040) on Layer M4
    violation type: Metal Spacing
        srcs: obstruction: ... net:clknet_0_u_stripe_sequencer.job_clock
        bbox = (142.6720, 156.5280) - (142.7410, 156.5520) on Layer M4
    violation type: Metal Spacing
        srcs: obstruction: ... net:u_stripe_sequencer.job_clock
        bbox = (142.6720, 158.4480) - (142.7410, 158.4720) on Layer M4
    violation type: Metal Spacing
        srcs: obstruction: ... net:clknet_0_core_clk
        bbox = (142.6720, 155.4560) - (142.7090, 155.4880) on Layer M6

T21w's one marker was the last of these.
The cause is the same in both: the tree builder puts the roots of the trees near the middle of the top, which the keep-out holds, and the legalizer stands them flush against the keep-out.
In T21's ``4_cts.odb``, eleven BUFx24 clock buffers and three clock gates on nets with the tree's non-default rule (double spacing) stand 0.158 um east of the keep-out's edge, or 0.04 um north of it, and the router must keep the double spacing from the keep-out's M4 and M6 obstructions beside their pins.
T21's router cleared them by its 23rd iteration and T21w's did not by its 30th, so the layout can come out either way.

A step in ``post_cts.tcl`` that moves every cell on a net with a non-default rule 1 um clear of the keep-out before the repair and the last legalization was written and tried from T21's ``3_place.odb`` in a scratch folder.
It moved 15 cells (``[INFO FLW-0914] 15 cells on clock nets with a non-default rule moved clear of the sensor keep-out``).
Its timing at global route changed little (worst slack at global route +12.3 ps setup and +10.4 ps hold, against T21's +10.4 and +10.6 ps).
Its detailed route, run beside this record's other runs, counted 1708, 214, 171, 4, 3 and 3 markers in its first six iterations, against T21's 1755, 225, 176, 10, 4 and 4.
No marker of the moved clock cells' nets was left at the 5th iteration, but three others stood at the keep-out's east edge on M6, all of them wires short with the obstruction by up to 0.155 um:

::

    violation type: Short
        srcs: obstruction: ... net:sensor_temperature\[9\]
        bbox = (142.5810, 159.2960) - (142.6720, 159.3280) on Layer M6
    violation type: Short
        srcs: obstruction: ... net:access_u_combiner_scan_out_0_3956
        bbox = (142.6450, 155.1360) - (142.6720, 155.1680) on Layer M6
    violation type: Short
        srcs: obstruction: ... net:sensor_temperature\[11\]
        bbox = (142.5170, 156.4160) - (142.6720, 156.4480) on Layer M6

The trial was stopped after the 5th iteration's report, before its route ended, so whether the step leaves the keep-out edge clean is not known.
What it shows is that the edge holds other nets' wires at the obstruction too: the sensor's outputs, whose pins lie on M7 over the keep-out, and a partition's scan output.
It is not in the flow, because the release's flow is that of 9fe4f54; it is for the next base of the top.

The pending row
---------------

T21's sign-off in the run failed ``routing`` on the pending row that record 18 had written for T21w's marker:

::

    FAIL  routing      6 of 7 items passed, 646 s
            fail pending/rules/Metal_Spacing/M6: nothing fails under the pending row stripe_recovery:routing:rules/Metal_Spacing/M6: remove the row

Commit 85064ad removed the row.
The top's sign-off was then run again from a checkout of 85064ad on the run's own databases and sign-off reports (``signoff run signoff/stripe_recovery.toml --record -j 8``, its reports outside ``build/signoff``), which differs from 9fe4f54 in ``signoff/pending`` alone:

::

    PASS  routing      6 of 6 items passed, 746 s
    OPEN  mutants      1 of 2 items passed, 1222 s
    SIGNOFF OPEN stripe_recovery (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` passed on the run's own partition reports, so the stale reports of record 18 no longer stand in the way.
The run wrote T21's figures to ``runs/signoff.csv`` (``--record``); in the run's own sign-off, ``record`` had passed against T21w's figures, every one within its 2%.
This is a second judgement of the run's databases at another commit, not a clean run of 85064ad.

Results
-------

T21 against T21w and T20, all on P16 and C8.
T21's sign-off figures are those of its sign-off in the run, which the run from 85064ad repeated; flat timing and the static drop split are the run's ``make -k checks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - T20
     - T21w
     - T21
   * - setup at SS, ``func``
     - +29.0 ps
     - +45.4 ps
     - +44.1 ps (``west_data[1138]`` to ``u_page_channel_3/west_data[178]``)
   * - hold at FF, ``func``
     - +6.5 ps
     - +8.4 ps
     - +7.0 ps (``east_ready[1]`` to ``u_page_channel_1/east_ready``)
   * - flat SS ``func``, setup / hold
     - +12.6 / +27.6 ps
     - +12.6 / +27.6 ps
     - +12.6 / +27.6 ps
   * - flat SS ``shift``, setup / hold
     - +699.0 / +29.1 ps
     - +673.6 / +33.8 ps
     - +676.1 / +33.8 ps
   * - flat FF ``func``, setup / hold
     - +216.4 / +7.9 ps
     - +218.1 / +7.9 ps
     - +221.5 / +7.9 ps
   * - flat FF ``shift``, setup / hold
     - +808.6 / +5.8 ps
     - +798.8 / +9.6 ps
     - +799.6 / +9.6 ps
   * - static drop VDD / VSS / VDDA
     - 1.08 / 0.87 / 1.09%
     - 1.08 / 0.87 / 1.09%
     - 1.08 / 0.87 / 1.09%
   * - power on the workload
     - 115.7 mW
     - 116.3 mW
     - 116.3 mW
   * - cells placed, cell area
     - 5,413, 667.15 um2
     - 5,658, 713.46 um2
     - 5,659, 713.94 um2
   * - the top's own cells without the 174 spares and ties
     - 5,413
     - 5,484
     - 5,485
   * - wire length
     - 157,034 um
     - 158,550 um
     - 158,540 um
   * - routing markers
     - 0
     - 1
     - 0
   * - mean ``core_clk`` arrival at the top's registers, SS (sign-off's ``clocks`` check)
     - not taken from this check
     - 507.6 ps
     - 510.3 ps

The core_clk port skew at SS is 15.0 ps (``west_taken[3]``, limit 45.5 ps), the clock slew 44.6 ps at most, and no pin breaks the slew, capacitance or fanout limit (``place3392/Y`` drives 32 loads, the limit).
The worst hold path of the functional mode at SS still starts at a spare flop (``spare_sensor_flop_fabric/QN`` to ``u_ahb_registers.round_count[1]$_SDFFE_PN0P_/SI``, +45.7 ps).
Every check of the run's ``make -k checks`` passed on T21, P16 and C8 (release 1.6 record).
