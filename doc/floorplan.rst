Top floorplan
=============

The top, ``stripe_recovery``, is a stack of five rows of hardened partitions with the thermal and droop sensor and the top's own logic in the middle row.
``flow/stripe_recovery/floorplan.tcl`` derives every size below from the partitions' abstracts and the sensor's LEF at each run, so the figures here follow the outlines that the partition flows give today: the page channel 225.720 x 45.900 um and the combiner 116.640 x 95.580 um.
They are taken from a placement on abstracts written from the partitions' placed databases, and will move when the partitions' areas change at RTL freeze.

Die and core
------------

The page channels span the die, so the die width is the page channel's width plus a 4 um channel on the west and east edges.
The height is 1.3 times the width.
The core is the die less 1.08 um (four rows, twenty sites) on every side.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Size (um)
     - Area (um2)
   * - Die width
     - 225.720 + 2 x 4, rounded up to the 0.054 um site
     - 233.766
     -
   * - Die height
     - 1.3 x width, rounded to the 0.27 um row
     - 304.020
     - 71,069
   * - Core
     - die less 1.08 on each side
     - 231.606 x 301.860
     - 69,913
   * - Partitions
     - 4 page channels and the combiner
     -
     - 52,591 (74.0% of the die)
   * - Top logic region
     - row 3 east of the sensor's halo, to the east channel
     - 87.094 x 95.580
     - 8,324

The height over width comes out at 1.3005.

Rows and channels
-----------------

Row 1 stands on the core's north edge and the rows follow southwards with a 4 um channel between them.
What is left at the south edge is the south strip, which holds the port buffers, the clock roots and the south pins.
``place_macro`` moves each partition onto its pins' tracks, by up to one M4 pitch, so the channels differ from 4 um by a few tens of nanometres.

.. list-table::
   :header-rows: 1

   * - Row
     - Instance
     - Orientation
     - y (um)
   * - 1
     - ``u_page_channel_0``
     - MX
     - 257.004 to 302.904
   * - 2
     - ``u_page_channel_1``
     - MX
     - 207.132 to 253.032
   * - 3
     - ``u_combiner`` at x 4.032 to 120.672, the sensor, the top logic region
     - R0
     - 107.520 to 203.100
   * - 4
     - ``u_page_channel_2``
     - R0
     - 57.648 to 103.548
   * - 5
     - ``u_page_channel_3``
     - R0
     - 7.728 to 53.628

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
   * - Between rows 1 and 2, 2 and 3, 3 and 4, 4 and 5
     - 3.972, 4.032, 3.972, 4.020
   * - West edge, east edge
     - 4.032, 4.014
   * - South strip, north edge
     - 7.728, 1.116

No channel is wider than the specification's 12 um.
The stack fixes the combiner's shape.
Its height must leave a south strip between 4 and 12 um, which is 91.3 to 99.3 um with today's page channel, and its east edge may lie at most 4 um east of the die center, so its width is at most 116.85 um.
The combiner's 116.640 x 95.580 um leaves 0.2 um on the width and 3.7 um on the height.
The floorplan script stops with an error when either bound is broken.

Sensor
------

The sensor stands unrotated in the pocket east of the combiner.
The script places it from the die center: its west edge goes to the die center less half its width, or further east if the combiner and the 4 um halo need it, and is rounded up to the 0.064 um M7 pitch so that its pins sit on the top's M7 tracks.
Its y is the die center's, rounded to the row.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die center
     - 116.883, 152.010 um
   * - Sensor
     - 124.672, 146.880 to 138.672, 156.880 um, R0
   * - Sensor center
     - 131.672, 151.880 um
   * - Distance from the die center
     - 14.79 um, against 30 um, so 15.21 um of margin
   * - Keep-out (sensor and 4 um halo)
     - 120.672, 142.880 to 142.672, 160.880 um

The keep-out is a hard placement blockage with M1 to M6 obstructions over it, and the sensor's instance halo cuts the rows there at the tap cell step.
It abuts the combiner's east edge, so the combiner must leave that band of its east edge free of pins, 35.3 to 53.5 um above its south edge today.
The script stops with an error when a partition pin lies under the keep-out.

Pins
----

Each link port sits on the M4 track nearest to the page channel pin that it feeds, on the west or east edge beside that page channel's row.
The south edge carries the rest on M5: scan and test pins in the west half, ``core_rst_n`` and ``core_clk`` at the middle, and the register port with ``fabric_clk``, ``fabric_rst_n`` and ``irq`` in the east half.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of each rail (um)
     - Feeds
   * - M1, M2
     - 0.018
     - 0.54
     - top rows (rails)
   * - M5
     - 0.12
     - 2.16
     - top rows, cut at the partitions
   * - M6
     - 0.288
     - 4.32
     - top rows, cut at the partitions
   * - M7
     - 0.544
     - 10.8, VSS 5.4 from VDD
     - partitions' M6 supply pins, M6 below
   * - M8
     - 1.6
     - 5.4
     - mesh
   * - M9
     - 1.6
     - 5.4
     - mesh, bump sources

V6 arrays have a cut pitch of 0.078 um and V8 arrays 0.114 um, because pdngen's defaults break the deck's cut spacing there.
M7 is blocked over the sensor while the grid is built, so no strap crosses its pins.
Its ground joins the M8 straps that cross its VSS pin.

Bumps
-----

``flow/stripe_recovery/bumps.csv`` gives each site from the die center.
Each rail has a 50 um square array, and the VSS array is shifted by 25 um in x and y against the VDD array, so rows of alternate rails lie 25 um apart from -125 to +125 um.
The 24 VDD sites lie on rows A, C, E, G, I and K at x of -87.5, -37.5, 12.5 and 62.5 um, and the 20 VSS sites on rows B, D, F, H and J at x of -62.5, -12.5, 37.5 and 87.5 um.
Every pad is 16 um wide, and its supply enters at the middle of each M9 strap of its rail under the pad, three straps a pad.
The flow writes those points to ``bump_sources.toml`` beside its results, for the sign-off configuration.

VDDA takes site F3, which the array gives to VSS, so VSS keeps 19 bumps.
F3 lies 22.71 um from the sensor's center and is the nearest of all 44 sites, which ``pdn.tcl`` checks at every run.
A 2 um M9 strap runs 18 um from the pad to the sensor's height and a 2 um M8 bar runs 19 um from there to the sensor's VDDA pin, joined by 289 V8 cuts and 150 V7 cuts.
The VDD and VSS mesh keeps 1 um clear of both.

Static drop
-----------

The specification's 2% of each rail is shared out, since a partition's drop adds to the top's.

.. list-table::
   :header-rows: 1

   * - Rail
     - In a partition
     - At the top
     - In all
   * - VDD, VSS (0.7 V)
     - 0.5% (3.5 mV)
     - 1.5% (10.5 mV)
     - 2% (14 mV)
   * - VDDA (0.7 V)
     - none, the sensor is a black box
     - 1.5% (10.5 mV)
     - 1.5%

We estimated the top's drop with OpenROAD's solver on the placed database, the bump points as sources and the sheet resistances that sign-off uses, for 33 mW a page channel, 20 mW for the combiner, 3 mW of top cells and the sensor's 0.42 mW.
These are assumed powers on abstracts, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - VDDA
   * - M7 at 10.8 um (as built)
     - 2.53%
     - 4.88%
     - 0.25%
   * - M7 at 2.7 um
     - 2.50%
     - 2.43%
     - 0.25%

VDDA is well inside its share.
On VDD and VSS the mesh itself drops little (0.2% on average), and the worst nodes are the single points at which the solver draws each partition's whole current, on the M6 supply pin nearest the partition's center.
The drop there is set by the 0.288 um M6 pin and the few V6 arrays next to that point, so a denser M7 grid barely lowers it.
Both rails miss the 1.5% share in this estimate, so the partitions' supply pins are open until their own powers are known.
