Top on P8: bus drops, port clocks and the partition lag
=======================================================

Run T11 builds the top from its floorplan on the partitions of runs P8 and C6.
Against T9 it carries four changes: the grid keeps its M7 stubs clear of the crossed page channels' edges, global route derates M7 on the partitions' side edges and routes clocks on M4 to M7, the tree step feeds far leaves through repeaters and reads the SDC again after its edits, and the partitions run 40 ps late (was 90).
Each change was first judged on a copy of T9 (stages named below).

Router markers at the bus drops
-------------------------------

The top grid's M7 straps, 0.544 um wide every 10.8 um, are cut over the partitions and leave short VSS stubs in the channels.
Beside the crossed page channels these stubs ended 48 to 72 nm from the partition's edge (103.620 against 103.548 um, 207.080 against 207.132, 253.080 against 253.032).
A bus wire on a track under a stub must drop to M6 in that gap, where its V6 lands on the top's M6 obstruction and its V5 on the partition's M5 obstruction.
T9's DEF shows such a drop and the router's marker at it:

::

    - intrinsic_data\[1031\] ( u_page_channel_3 intrinsic_data[71] ) ( u_combiner intrinsic_data[1031] )
      NEW M7 ( 35600 57232 ) ( * 103568 )
    VSS M7 544 + SHAPE STRIPE ( 35480 103620 ) ( 35480 106408 )
    violation type: Short  srcs: inst:u_page_channel_2 net:intrinsic_data\[1031\]
        bbox = (35.5200, 103.5410) - (35.5440, 103.5480) on Layer M5

148 of T9's 156 markers, all 40 deck markers and both LVS shorts sit on these stub columns (x = 13.88 + 10.8 k um).
Record top_06 had put half of them at the sparse strap pairs, which stand 5.3 um away; T10 removed the pairs and kept 135 markers on the same columns.
Seven more markers came from the GCell column on the combiner's east edge, which is also the edge of the sensor's keep-out: FastRoute led six nets down M7 there, where only one track leaves room for a V6.

* ``pdn.tcl`` holds an M7 blockage 0.3 um wide beside both edges of each crossed page channel while the grid is built, so the stubs end 0.372 um from the edge. A 1.0 um band cut the VDD stubs off their M6 strap, and 0.5 um cut their V6 arrays to one row.
* ``pre_grt.tcl`` derates M7 by 80% over the GCell column on each side edge of every partition (0.6 um each side, since FastRoute derates only whole GCells).

On T9's placement and tree with the new grid, detailed routing reached 0 markers at its fourth iteration (T9: 156 after 30), and sign-off's routing, DRC and LVS found nothing at the crossings.

Port register clocks and register-port slews
--------------------------------------------

The port registers (``east_taken``, ``west_taken``, the reset synchronizer) stand 200 to 250 um from the register tree's root.
The far-sink copies hung on one unbuffered wire of up to 200 um (169 ps for ``east_taken[0]``), and FastRoute put every clock net on M2 and M3, about twice the resistance of the M5 value that the tree is balanced on: the same register read +21 ps at the tree step, +116 ps at global route and +74 ps routed.
``post_cts.tcl`` now feeds each far leaf through repeaters at most 50 um apart, from the tree level and repeater count that put its registers nearest the mean register, and ``fastroute.tcl`` gives clocks M4 to M7 (``MIN_CLK_ROUTING_LAYER``).

``ahb_hrdata`` comes from a read multiplexer over the whole register file, so moving registers would not shorten it.
Its port buffers drove 120 to 200 um over rows 4 and 5 with no repeater; ``detours.tcl`` and ``post_grt.tcl`` now put a BUFx4 every 50 um along the global route of every output port run over 60 um.

The tree step read the SDC before those edits, so the port budgets named a far port register as the mean; it now reads the SDC again before the repair.

Results
-------

T11 ran from ``make stripe_recovery-gds`` at 8 threads; its detailed route reached 0 markers at the 12th iteration (1,766 at the first).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - T9
     - T11
   * - setup at SS
     - met on core paths; output setup -9.1 ps
     - +26.2 ps
   * - hold at FF
     - -26.3 ps, 230 endpoints
     - -4.2 ps, 5 endpoints (``west_data[1103]`` into page channel 3)
   * - port-register skew at SS (limit 45.5 ps)
     - 73.9 ps
     - 30.3 ps
   * - clock slew at TT (limit 60 ps)
     - 58.0 ps
     - 36.9 ps
   * - slew pins over 250 ps at SS
     - 3, worst 288 ps
     - 9, worst 278 ps (``scan_out_buffer_23/A``)
   * - router markers, DRC markers, LVS shorts
     - 156, 40, 2
     - 0, 0, 0
   * - IR drop VDD / VSS / VDDA
     - 1.08 / 0.87 / 1.09%
     - 1.08 / 0.87 / 1.09% (``check-ir``: with the page channel 1.35 / 1.15%, limit 2%)
   * - mutants
     - 25 of 30
     - 25 of 30

Sign-off ended ``SIGNOFF FAIL`` with 21 checks passed; after the pending rows that no longer match a miss were removed, the misses left are hold, slew, the page channel's level and the mutants.

Flat timing (``make check-flat-timing`` on T11, P8 and C6):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS
     - Hold WNS
   * - SS ``func``
     - -23.7 ps (``west_data[1070]`` into page channel 3's ingress slot), TNS -411.8 ps
     - +25.3 ps
   * - SS ``shift``
     - +689.4 ps
     - +15.9 ps
   * - FF ``func``
     - +210.3 ps
     - +1.3 ps (inside the page channel); ``west_data`` +15.5 ps
   * - FF ``shift``
     - +803.5 ps
     - +0.3 ps

The flat setup miss is the mirror of the views' hold miss.
The failing input passes the top's ``HB4xp67`` (124 ps at SS), which the top's repair added because the page channel's fast view asks up to 125 ps of hold at ``west_data``, and then three delay cells inside the page channel; flat timing meets its hold at FF with 15.5 ps to spare.
The view is thus about 20 ps more demanding than the flat design at FF, and the link inputs' window cannot be closed from the top alone until the page channel clocks its ingress slots with its mean register.

Not done
--------

* The top ECO (``flow/stripe_recovery/eco.tcl``) ran once on a copy of T11 (``make stripe_recovery-orfs-run FLOW_VARIANT=eco ...`` at 4 threads, 0 markers after its detailed route), and was judged by sign-off's ``slack``, ``electrical`` and ``clocks`` groups only.
  It cleared every slew pin and the ``func`` hold misses, but its two-corner session saw 268 hold endpoints where sign-off sees 5, inserted 227 delay cells, and broke setup at SS (-35.5 ps on 26 endpoints, ``west_valid[3]`` into page channel 3) and shift hold (-0.3 ps on ``ahb_haddr[4]``).
  It is not in the chain. The hold repair needs a one-corner session, or a setup guard, first.
* The hand-off views (``make views``) were not rebuilt from T11 and P8; ``doc/integration.rst`` still gives T9's port table.
* The top was built on P8's base database. The page channel ECO that would clear P8's 10 router markers held 2 after 39 iterations and was stopped, so it is not in the chain.
