Static drop at the top
======================

The top's share of the static drop is 1.5% of each rail.
The first estimate, on the grid and bump map of the first floorplan, read 2.5% on VDD and 4.9% on VSS.

How the drop is judged
----------------------

Sign-off feeds each rail at the points of ``power.sources`` and loads every instance with its power from the workload, a partition with the power of its own sign-off run (the combiner's read 19.7 mW).
We ran OpenROAD's solver the same way on a placed database, with the sheet and via resistances that sign-off uses, and read the nodes of each partition from its voltage file::

    u_page_channel_0,VSS,M1,116.8920,279.7110,0.027099
    u_page_channel_3,VSS,M1,116.8920,30.9210,0.024330

The solver draws a partition's whole current at its center line, through a node on each of its M6 supply pins at that x (116.892 um for every page channel).
The current file showed up to 15.6 mA leaving one such node through one V6 array, and the worst node of each rail was always a partition's.
Setting one layer's resistance to nearly zero at a time showed where the drop sits: the partition's own M6 pins and their V6 arrays beside the center line, the M7 above them, and the M8 that carries the current sideways to the bumps' M9 straps.
Zeroing M6 took the page channels' drop to almost nothing, and zeroing M8 took a third of it.

Changes
-------

* Source points every 2 um along each M9 strap under a pad, in place of one point a strap: a pad covers its straps along its whole width.
* M7 straps over the partitions in VDD and VSS pairs every 2.7 um, one pair straddling the center line. Page channels 1 and 2 keep these only east of the line, since the buses of page channels 0 and 3 cross them on M7 west of it.
* Twelve bump rows (48 sites) instead of eleven, so each rail has an outer row and every page channel has a bump row of each rail nearby. VDDA now takes site G3, 12.84 um from the sensor.
* M8 and M9 at 2 um, 6 um per rail (the widest the deck allows), and 20 um pads.

.. list-table::
   :header-rows: 1

   * - Grid and bumps
     - Page channel
     - VDD
     - VSS
   * - first floorplan, one point a strap
     - 25 mW
     - 2.10%
     - 3.87%
   * - first floorplan, points every 2 um
     - 25 mW
     - 1.52%
     - 3.40%
   * - M7 pairs over partitions, 10.8 um elsewhere
     - 25 mW
     - 1.06%
     - 2.01%
   * - and twelve bump rows
     - 25 mW
     - 1.16%
     - 1.47%
   * - and the center pair, M8 and M9 at 2 um, 20 um pads (as built)
     - 25 mW
     - 1.13%
     - 0.90%
   * - as built
     - 29 mW
     - 1.31%
     - 1.04%
   * - as built
     - 65 mW
     - 2.95%
     - 2.33%

VDDA reads 0.54% on the final map.
Two tries did not help: M8 and M9 at 2 um alone changed VSS from 3.40% to 3.26%, and a pair of M7 straps 0.4 um on either side of the center line, without one straddling it, read worse than one strap right on it.
M7 pairs every 1.35 um over the partitions reached 2.60% and 2.11% at 65 mW, but leave too few M7 tracks for the buses.

Open
----

All figures are estimates on views and assumed powers.
The grid meets 1.5% up to about 33 mW a page channel.
A page channel is about 29 mW with its eight register files at the specification's 1.6 mW each, but their Liberty gives 1.345 pJ on each of two clock pins at every edge, and both clocks run ungated, which puts a page channel near 65 mW.
At that power the top misses its share by about 1.4 points on VDD, and the floor is the 0.288 um M6 pins of the partition at its center line.
Wider M6 supply pins in the page channel, or its power as the specification assumes, would close it.
