New base of the top with spare cells
====================================

Release 1.5 put STOP_ON_ALARM on the routed top T20 as ECO 1 (record 17): 116 new cells, 7 removed, 281 nets routed again and 3,008 fillers refilled, a change of the base layers.
The top had no spare cells, so the next late change would have been one too.
Run T21 (named T21w in the run table since record 19, which gives the clean run of 9fe4f54 and its top T21) builds the top again on the unchanged partitions P16 and C8, with the alarm stop in its RTL and spare cells in its layout, so that the next change can go in on metal alone.

Change
------

* ``rtl/ahb_registers.sv`` takes the alarm stop exactly as ECO 1's patch gave it, and ``tb/`` takes its testbench cases. The reason for this RTL change after RTL freeze is ECO 1 of release 1.5. Nothing else in ``rtl/`` changed.
* The cone ECO (``eco/``, the ``stripe_recovery_eco`` configuration, its pending row, make targets and CI part) left the tree. Release 1.5 with E2 builds from commit f0e715e.
* ``flow/stripe_recovery/spares.tcl`` makes 12 islands of spares after global placement and before the scan chains are stitched (Top floorplan notes, Spare cells). Each island holds a TIELOx1, 12 dont_touch gates on its tie net and one or two scan flops on the ungated net of ``core_clk`` or ``fabric_clk``.
* ``post_cts.tcl`` leaves the spare flops out of the mean register arrival that sets the partitions' clock lag.
* ``flow/stripe_recovery/final_supplies.tcl`` connects the spares' supply pins before the flow writes ``6_final.odb`` (below).

The flow's own lines for the spares, from global placement:

::

    [INFO FLW-0968] Spare island reg_root at 146.12 134.71 um: 14 spares
    [INFO FLW-0968] Spare island reg_gated at 152.78 172.37 um: 14 spares
    [INFO FLW-0968] Spare island seq_root at 136.07 132.00 um: 14 spares
    [INFO FLW-0968] Spare island seq_gated at 126.78 177.94 um: 14 spares
    [INFO FLW-0968] Spare island sensor at 136.81 139.08 um: 14 spares
    [INFO FLW-0968] Spare island reset at 131.48 109.21 um: 14 spares
    [INFO FLW-0968] Spare island south_core at 114.91 3.04 um: 13 spares
    [INFO FLW-0968] Spare island south_ahb at 169.69 3.04 um: 13 spares
    [INFO FLW-0968] Spare island west_1 at 3.40 204.15 um: 13 spares
    [INFO FLW-0968] Spare island west_2 at 3.61 105.83 um: 13 spares
    [INFO FLW-0968] Spare island east_1 at 226.75 208.67 um: 13 spares
    [INFO FLW-0968] Spare island east_2 at 226.47 101.68 um: 13 spares
    [INFO FLW-0969] Spare cells: 144 gates and 18 flops in 12 islands
    [INFO FLW-0987] Scan chain 24: 208 flops
    [INFO FLW-0987] Scan chain 25: 361 flops

The island places follow the units' flops after global placement, which moved with the new RTL: the register block's ungated flops stand about 14 um further east than in T20.
Chain 25 holds T20's 353 flops, the new STOP_ON_ALARM register and 7 spare flops. Chain 24 gained the 11 ``core_clk`` spare flops.
Detailed placement moved no cell more than 26.2 um, and ``doc/spares.rst`` gives where every spare ended.

Supply pins of the spares
-------------------------

T21's first sign-off run failed ``grid`` and could not run ``ir``:

::

    FAIL  grid         8 of 9 items passed
            fail pins: 312 supply pins are on no net of their kind (global_connect ties cells that were added late):
            spare_seq_root_aoi21/VDD, spare_seq_root_aoi21/VSS, ...
    ERROR ir           0 of 1 items passed
            error run: the current of spare_seq_root_aoi21, spare_seq_root_buf2, spare_seq_gated_nand2 and 153 more
            cannot be counted, since their supply pins are on no supply net

ODB refuses to connect any pin of a dont_touch instance (``ODB-0369``), the same refusal that stopped the first try of the spare script on its tie cell, so the flow's own ``global_connect`` before ``6_final.odb`` passed over the 144 gates and 12 ties.
The 18 flops, which are not dont_touch, were connected.
The cells sit on the rows' rails, so only the database's connections were missing.
``final_supplies.tcl`` (``PRE_FINAL_REPORT_TCL``) now clears dont_touch on the spares, runs ``global_connect``, sets dont_touch again and stops if a spare supply pin is still open.
The final stage was run again on T21's routed database (``6_1_fill.odb``) and printed ``[INFO FLW-0971] Supply pins of 156 dont_touch spare cells connected``.
No wire changed, and the detailed route and fill are those of the first final stage.

Results
-------

T21 against T20, both on P16 and C8. Sign-off figures are those of the sign-off run on T21's final database (written to ``runs/signoff.csv`` by its ``--record`` run); flat timing is ``make check-flat-timing`` on T21, P16 and C8.

.. list-table::
   :header-rows: 1

   * - Figure
     - T20
     - T21
   * - setup at SS, ``func``
     - +29.0 ps
     - +45.4 ps (``west_data[1138]`` to ``u_page_channel_3/west_data[178]``)
   * - hold at FF
     - +6.5 ps
     - +8.4 ps
   * - flat SS ``func``, setup / hold
     - +12.6 / +27.6 ps
     - +12.6 / +27.6 ps
   * - flat SS ``shift``, setup / hold
     - +699.0 / +29.1 ps
     - +673.6 / +33.8 ps
   * - flat FF ``func``, setup / hold
     - +216.4 / +7.9 ps
     - +218.1 / +7.9 ps
   * - flat FF ``shift``, setup / hold
     - +808.6 / +5.8 ps
     - +798.8 / +9.6 ps
   * - static drop VDD / VSS / VDDA
     - 1.08 / 0.87 / 1.09%
     - 1.08 / 0.87 / 1.09%
   * - power on the workload
     - 115.7 mW
     - 116.3 mW
   * - top's own cells, cell area
     - 5,413, 667.15 um2
     - 5,658, 713.46 um2, of which 174 spares and ties (21.08 um2)
   * - the top's own cells without the spares
     - 5,413
     - 5,484
   * - wire length
     - 157,034 um
     - 158,550 um
   * - scan chains 24 and 25
     - 197 and 353 flops
     - 208 and 361 flops

The 162 spares are 2.95% of the top's 5,484 other cells, and 3.2% with the 12 ties.
The worst hold path of the functional mode at SS now starts at a spare flop (``spare_sensor_flop_fabric/QN`` to ``u_ahb_registers.round_count[1]$_SDFFE_PN0P_/SI``, +46.0 ps), a scan hop that the flops of the chains make everywhere.
The setup and hold figures at the partitions' links are set by the partitions' views and the tree's balance, which T21 holds like T20 (the flow's estimate after the tree: partitions 38 ps from their targets before its own correction, as in T20's 28).

Sign-off
--------

After the supply fix, T21's sign-off run (plain, ``-j 8``, 53 minutes) passed 26 checks and failed two:

::

    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M6: 1 ...: clknet_0_core_clk and obstruction: ... at 142.690 155.152 um
    FAIL  levels       0 of 2 items passed
            fail page_channel: build/signoff/page_channel/report.json says PASS, but changed since: rtl/ahb_registers.sv
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught

``levels`` read the partitions' sign-off reports of the release 1.5 build, made before ``rtl/ahb_registers.sv`` changed.
The partitions' own sign-off runs of the clean build of commit b485c26 (below), on databases equal to P16 and C8, were put in their place for the next run.
The routing marker is listed in ``signoff/pending``: the core_clk root net's M6 wire end stands 37 nm from the keep-out's M6 obstruction, which holds no metal, and ``drc`` on the GDS passes.
The router held that one marker from its 20th to its 30th iteration.
A step after detailed route that routed the net again around a temporary obstruction 0.3 um wider was tried once on T21's routed database and stopped unfinished: the router's pass over the whole top took 35 minutes and left 118 markers in its second iteration, so the step is not in the flow.

The sign-off run with ``--record`` (``-j 7``, 57 minutes, beside the ``--release`` run) ended:

::

    SIGNOFF FAIL stripe_recovery (not signed off): 26 passed; failed: levels; open: mutants, routing
    FAIL  levels       0 of 2 items passed
            fail page_channel: build/signoff/page_channel_before_t21/report.json says PASS, but changed since: rtl/ahb_registers.sv

The old partition reports had been kept under ``build/signoff`` with another name, and ``levels`` found them there.
With them moved away, ``levels`` alone (``--only levels``) failed on the clean run's reports too: "no run of its own has judged this GDS", because the clean run's partition GDS files, though from equal databases, are other files.
So ``levels`` needs the partitions' sign-off runs again in the working tree's build folder, which did not fit the session, and T21's verdict stands at FAIL.
``signoff run --release`` on T21 failed on mutants, routing and levels, with 27 checks passed.
Every other check passed, ``drc`` and ``lvs`` included.

Clean build of commit b485c26
-----------------------------

``make -j2 signoff SIGNOFF_CORES=12`` from a fresh clone of b485c26, with its own build folder, started at 10:56 UTC while T21 was being built in the working tree.
It rebuilt both partitions bit for bit (``6_final.odb`` of P16, f9c0991525, and C8, 5c9d55be27), and its plain sign-off runs passed both.
``signoff run --release`` on those databases passed both as well (page channel 29 minutes, combiner 36 minutes, at ``-j 4``).
Its top was equal to T21 up to ``3_4_place_resized.odb``, and in ``3_5_place_dp.odb`` two flops (``u_ahb_registers.scrambler_base[4]`` and ``[6]``) stand in other orientations, so every later stage differs.
The run was stopped in the top's detailed route when T21's sign-off showed the spares' supply fault, which b485c26 also carries.

Detailed placement and the thread count
---------------------------------------

Detailed placement's result depends on the thread count.
The step (``make stripe_recovery-orfs-do-3_5_place_dp`` with ``TOP_WORK`` set to a scratch folder holding T21's own ``3_4_place_resized.odb``, cc2aaca591) was run again at 7, 8 and 4 threads:

.. list-table::
   :header-rows: 1

   * - Threads
     - ``optimize_mirroring``
     - ``3_5_place_dp.odb``
   * - 7 (``CORES.stripe_recovery``)
     - ``[INFO DPL-0020] Mirrored 269 instances``
     - 0f0fc467d2, the clean run's
   * - 8
     - ``[INFO DPL-0020] Mirrored 267 instances``
     - 90ab7d5443, T21's
   * - 4
     - ``[INFO DPL-0020] Mirrored 267 instances``
     - 90ab7d5443, T21's

So T21's detailed placement ran at a thread count other than the pinned 7, and the clean run, at 7, did what the committed flow does.
The steps before it gave equal databases at both counts.
The flow's databases repeat at the pinned counts, as they did for releases 1.3 to 1.5; a rebuild at another count need not.
Two earlier tries of the step at 7 threads wrote into T21's own result folder by mistake; its ``3_5_place_dp.odb`` was put back from ``3_place.odb``, the flow's copy of the same database (90ab7d5443), and its ``3_5_place_dp.log`` is that of the try.

Not done
--------

* No clean run from one commit built T21: T21 is the working tree's build of b485c26's flow with the final stage run again at 12fe856, and the clean top above does not repeat it bit for bit.
* The routing marker at the keep-out is open, and the step that was to clear it was not finished.
* ``levels`` on T21 needs the partitions' sign-off runs again in the build folder that built T21.

Record 19 gives the clean run of commit 9fe4f54 that followed: P16 and C8 again bit for bit, and the top T21, which routed clean and whose sign-off passed ``levels``.
