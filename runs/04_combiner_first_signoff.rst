First sign-off run of the combiner
==================================

The first routed combiner (run C3) went through a whole ``signoff`` run in both modes.
It met setup and hold at every corner, with no router or DRC marker, and passed LVS, equivalence, coverage (99.2% of lines, 99.0% of branches) and mutants (29 of 30, 17 of 20 in control logic).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +13.1 ps
   * - hold slack, FF
     - +5.3 ps
   * - placed cells
     - 36,302
   * - power (workload, TT)
     - 19.7 mW
   * - clock skew
     - 48 ps

Six checks failed:

* ``gatesim``: the new assertion on the sensor enable saw random history registers before the first reset. Both sensor assertions now start after a reset has been seen.
* ``ir``: 0.505% on VDD and 0.80% on VSS, against the partition's share of 0.5%. The M5 straps were 5.4 um apart, and the partition grids were tightened to 2.16 um (combiner) and 1.62 um (page channel).
* ``clocks``: 68.4 ps of clock slew at TT on 5 of 4,442 pins (limit 60), all behind one clock gate of the input registers.
* ``electrical``: the scan outputs had no port buffer, because the RTL ties them low. The scan stitching now puts a buffer on each.
* ``sdc``: the partition's port budgets were missing from its configuration. They now stand there as the specification derives them.
* ``record``: no row in ``runs/signoff.csv`` yet.

The combiner was rebuilt from the floorplan with the denser grid and with its east-edge pins moved clear of the sensor's keep-out, which the top's floorplan had found (31 pins unreachable).
