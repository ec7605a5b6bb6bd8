Flat timing across both levels
==============================

``make check-flat-timing`` links the top's final netlist with the four page channels' and the combiner's, reads each level's SPEF from its sign-off run (the partitions' with ``-path`` for each instance), and times the whole engine with ``constraints/stripe_recovery.sdc`` in each mode.
The databases are those of runs T8 (top), P6 (page channel) and C5 (combiner).
Every driver with a load is annotated; 1,197 drivers without a load (unused half-adder sums, the unread ``ahb_htrans[0]``) have no parasitics.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Verdict
   * - SS, ``func``
     - -104.1
     - -2,268
     - +8.6
     - FAIL
   * - SS, ``shift``
     - +614.7
     - 0
     - +7.2
     - pass
   * - FF, ``func``
     - +113.3
     - 0
     - -1.1
     - FAIL
   * - FF, ``shift``
     - +763.5
     - 0
     - -1.1
     - FAIL

The setup misses are the ``east_ready`` paths that the top's own run, timed on the partitions' views, finds at -23 ps::

    365.0 1016.0 v input external delay
     24.7 1079.3 v place3474/Y (BUFx12f_ASAP7_75t_L)
     89.8 1169.1 v u_page_channel_0/input520/A (BUFx2_ASAP7_75t_L)     slew 269.7
     65.5 1234.6 v u_page_channel_0/input520/Y (BUFx2_ASAP7_75t_L)
                 ...five gates of the egress skid's pop...
      0.8 1380.9 ^ u_page_channel_0/u_egress.gen_entry[5].u_entry_gate.u_icg/ENA
    441.6 1350.6   clock network delay (propagated), at the clock gate
               -104.1   slack (VIOLATED)

About 80 ps separate the two analyses on these paths.
Flat, the page channel's clock tree and gates take the 5% OCV derate, which its timing view does not carry, and the clock gate that ends the path is clocked 200 ps before the page channel's registers.
We did not split the gap further. The 270 ps edge that 90 um of top wire delivers to the page channel's port buffer is the part that the top's floorplan can change.

The hold miss at FF is a scan path inside the top (``u_stripe_sequencer.round_count[15]`` to the scan input of ``u_sensor_readout.divider[2]``), which the top's own run does not report.
The seven ``west_data`` hold misses of the top's own run (-7.3 ps) hold by 0.4 ps or more flat.
