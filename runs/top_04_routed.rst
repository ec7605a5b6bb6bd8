Routed top and its sign-off runs
================================

The top was routed to GDS on the views that the partitions' flows write from their routed databases (343 ps of insertion delay in the page channel, 298 ps in the combiner, at SS), and went through whole ``signoff`` runs.
Four runs decided the present flow.

T5: first routed top
--------------------

T5 took the committed floorplan through CUGR (143 overflowing edges) and the detailed router to GDS, once the partitions' layouts joined the GDS merge.
Its clock tree stage ran with the partitions balanced to the top's registers at first, and ``east_ready`` to the page channels then missed setup by 40 ps::

    Startpoint: east_ready[3] (input port clocked by core_clk)
    Endpoint: u_page_channel_2 (rising edge-triggered flip-flop clocked by core_clk)
      643.6  1008.6 ^ input external delay          (from the mean register arrival, late)
      256.7  1165.7   clock network delay            (partition clock pin, early)
      -95.4  1043.3   library setup time
                -40.5   slack (VIOLATED)

The input delay counts from the mean register arrival on the late tree, while the partition captures on the early tree, so 5% of about 300 ps of the top's clock path is lost twice.
The inputs had 16 ps or more of hold slack and the partitions' outputs 113 ps of setup slack, so the partitions now run ``PARTITION_CLOCK_LAG`` (45 ps) behind the top's core registers.
That took the worst slack after the tree to -8 ps.

The sign-off run of T5 found:

* 93 partition input pins over the slew limit, up to 1.86 ns, and -128 ps of setup on ``result_data`` from the combiner to page channel 0. CUGR had taken some buses between the combiner and the outer page channels round a partition row through the channels, up to 500 um, with no repeater, because the resizer cannot repair from CUGR's routes (RSZ-0074).
* 15 router markers, 14 of them on the combiner's scan nets at its east edge just above the sensor's keep-out, where their M7 runs came down beside the combiner.
* A gatesim failure of the synthesized netlist from one random start state: east link 0 delivered a beat at the first core edge, before the pipelined reset reached the partitions. The top now holds ``west_ready`` and ``east_valid`` low from the reset synchronizer's asynchronous clear (an RTL change after freeze, for this failing test).
* 217 unlisted crossings (the configuration had no ``[[crossing]]`` entry yet), HTRANS[0] unread, and 87 ps of clock slew at TT on the reset synchronizer, whose leaf buffer stood 100 um away.
* A static drop of 3.27% (VDD) and 2.62% (VSS) with the partitions at their own runs' power, 1.08% and 0.87% with the store macros at the specification's 1.6 mW and 1.2 mW in place of the fake macros' Liberty power, which the configuration now uses.

Its DRC, LVS and routing results were read from a database that was later moved, so only the items above are taken from it.

T6 and T7
---------

T6 was T5's flow with the RTL change, the crossing entries, the far-sink clock copies and the GDS merge; it was stopped in detailed routing once T7 had the repeaters.
T7 added a global-route hook, ``post_grt.tcl``, which walks the guides of every two-pin net over 100 um, puts a ``BUFx6f`` every 70 um along them (144 nets), and puts a buffer beside each of the combiner's scan pins.
Its global route estimate showed the partition buses at +61 ps, and the outer page channels' ``east_ready`` at -60 ps (page channel 0) and -30 ps (page channel 3).
T7 was stopped for memory once T8 started.

T8: the outer page channels later still
---------------------------------------

T8 gave page channels 0 and 3 another 30 ps of lag (``PARTITION_CLOCK_LAG_EXTRA``), from T6's placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
   * - T6
     - clock tree
     - -12.7
     - -75
     - -6.9
   * - T8
     - clock tree
     - -10.8
     - -24
     - -6.9
   * - T7
     - global route
     - -57.9
     - -421
     - -7.1
   * - T8
     - global route
     - -45.0
     -
     - -7.1

T8's detailed route ended with one marker, an M7 spacing between ``result_data[1065]`` and a VSS strap end at the top edge of page channel 2.
T8 placed at 8 threads and ran its later stages at 6; the flow's default is 4, so a rebuild need not give the same database.

The hold misses after the tree stay, because the hold repair spends its effort on the sensor enable, which a two-corner session sees 475 ps short and a one-corner sign-off does not (``signoff help closing``).

T8 sign-off
-----------

The whole run on T8 passes 23 checks, among them ``clocks`` (the far-sink copies cleared the reset synchronizer's slew), ``gatesim`` (the reset gate), ``crossings``, ``structure``, ``drc`` and ``ir``.
A first run found ``core_rst_n`` reaching ``west_ready`` through the new reset gate in ``shift`` (-2.48 ns), since test mode bypasses the synchronizer; the shift mode now holds the core reset inactive, and the run was repeated on the same database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result (run T8)
   * - ``slack``
     - setup -23.0 ps on 3 ``east_ready`` endpoints of page channel 0; output setup -0.9 ps on ``east_valid[3]``; hold -7.3 ps at FF on 7 ``west_data`` bits into page channel 3, in both modes
   * - ``electrical``
     - 56 pins over the slew limit at SS, worst 887 ps at a repeater on the combiner's ``scan_out[1]`` net; ``scan_in[25]`` without a port buffer
   * - ``routing``
     - one M7 spacing marker, ``result_data[1065]`` against a VSS strap end at page channel 2's north edge
   * - ``lvs``
     - ``wells``: 1,810 n-wells inside the partitions counted as untied (a ``tool:`` row; ``scripts/check_wells.py`` finds all 2,951 n-wells of the GDS tied)
   * - ``levels``
     - open while the partitions' own runs are open
   * - ``mutants``
     - 25 of 30 caught, open

The repeaters removed the partition buses' slew misses of T5 (93 pins, up to 1.86 ns), but the incremental global route took some pieces between repeaters round again, and the first piece after a weak partition output is 70 um long.
The register port's outputs (``ahb_hrdata``, ``irq``) reach 444 ps, since no slew repair runs after the global route.
