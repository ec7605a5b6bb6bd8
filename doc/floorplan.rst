Top floorplan
=============

The top, ``stripe_recovery``, is a stack of five rows of hardened partitions with the thermal and droop sensor and the top's own logic in the middle row.
``flow/stripe_recovery/floorplan.tcl`` derives every size below from the partitions' abstracts and the sensor's LEF at each run, so the figures here follow the outlines that the partition flows give today: the page channel 225.720 x 45.900 um and the combiner 116.640 x 95.580 um.
They are taken from views written from the partitions' latest databases, and will move if the partitions' areas change.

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
It abuts the combiner's east edge, so the combiner's pins leave a 36 um band at mid-height of that edge free, which holds the keep-out's 35.3 to 53.5 um above the combiner's south edge.
The script stops with an error when a partition pin lies under the keep-out.

The sensor's signal pins stand on M7 at its north and south edges, the two rows in the same columns, and its VSS and VDDA pins run across it from south to north.
M7 is therefore blocked over the sensor between the two pin rows, everywhere but over the supply pins and a 0.08 um gap beside them.
A net that crossed the sensor on M7 would meet a pin of another net in its column, which the detailed router could not clear.

Pins
----

Each port of a link, the handshake included, sits on the M4 track nearest to the page channel pin that it feeds, on the west or east edge beside that page channel's row.
The top's ``west_taken`` and ``east_taken`` registers stand in the edge channels beside those ports, and their outputs run along the channels to the five partitions with a whole cycle to get there.
The south edge carries the rest on M5: scan and test pins in the west half, ``core_rst_n`` and ``core_clk`` at the middle, and the register port with ``fabric_clk``, ``fabric_rst_n`` and ``irq`` in the east half.

Spare cells
-----------

The top holds spare cells so that a later change of its own logic can go in on metal alone.
They stand in twelve islands beside the units of the top's own logic, in the south strip and in the edge channels.
``flow/stripe_recovery/spares.tcl`` makes them in the flow's POST_GLOBAL_PLACE hook (``post_gpl.tcl``), after global placement and before the scan chains are stitched.
Repair and detailed placement then legalize them with the other cells, and the spare flops join the chains by location like every other flop.
The partitions hold no spares, so a change inside a partition needs a new base of that partition.

Islands
~~~~~~~

Each island stands at an offset from an anchor, which is the median place of a unit's scan flops after global placement, one register, or a port.
The register block and the sequencer each have two islands, one beside the registers on the ungated clock net and one beside the registers behind the unit's clock gates.
The six islands in the top logic region carry a scan flop of each clock, because both clock trees reach that area.
The edge channels hold only ``core_clk`` registers, so their islands carry a ``core_clk`` flop alone.
In the south strip, ``south_core`` stands by the ``core_clk`` port and ``south_ahb`` by the register port's buffers, each with a flop of that side's clock.

.. list-table::
   :header-rows: 1

   * - Island
     - Anchor
     - Offset x, y (um)
     - Spare flops
   * - ``reg_root``
     - register block (``u_ahb_registers``), scan flops on an ungated clock net
     - 0, -4
     - ``core_clk``, ``fabric_clk``
   * - ``reg_gated``
     - register block, scan flops behind its clock gates
     - 8, 4
     - ``core_clk``, ``fabric_clk``
   * - ``seq_root``
     - sequencer (``u_stripe_sequencer``), scan flops on an ungated clock net
     - 0, -4
     - ``core_clk``, ``fabric_clk``
   * - ``seq_gated``
     - sequencer, scan flops behind ``u_job_gate``
     - 0, 4
     - ``core_clk``, ``fabric_clk``
   * - ``sensor``
     - sensor readout (``u_sensor_readout``), all its scan flops
     - 0, -3
     - ``core_clk``, ``fabric_clk``
   * - ``reset``
     - core reset (``u_core_reset``), all its scan flops
     - 4, 2
     - ``core_clk``, ``fabric_clk``
   * - ``south_core``
     - port ``core_clk``, middle of the south strip
     - -4, 3
     - ``core_clk``
   * - ``south_ahb``
     - port ``ahb_hwdata[16]``, register port in the east half of the south strip
     - 0, 3
     - ``fabric_clk``
   * - ``west_1``, ``west_2``
     - ``west_taken[1]`` and ``west_taken[2]``, west channel beside rows 2 and 4
     - 0, -4 and 0, 4
     - ``core_clk``
   * - ``east_1``, ``east_2``
     - ``east_taken[1]`` and ``east_taken[2]``, at the east end of the channels between rows 2 and 3 and rows 3 and 4
     - -3, 0
     - ``core_clk``

The cells of an island start on a grid around the island's place, and detailed placement legalizes them.
In the top logic region and the south strip the grid has four columns 1.5 um apart and rows 0.54 um apart, about 4.5 x 1.6 um in all.
Beside a link register the grid has two columns 1.2 um apart on every row, because the west channel has only about 2.95 um of rows (4.03 um less the 1.08 um core margin) and the channels between rows are 4 um tall.
An island whose grid would come within 1.5 um of the sensor's keep-out (the sensor and its 4 um halo) is moved to the nearest side outside it but the west, where the keep-out abuts the combiner.
Every island's place is then kept 1 um inside the core.
The floorplan check fails on a cell in the halo.

Mix
~~~

Each island holds one spare of each kind below, all RVT, and a tie-low cell that holds the inputs of the island's spares.

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Use in a later change
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - NAND2x1, NOR2x1, AND2x2, OR2x2
     - the terms of a new condition, such as a stop or an enable gated by BUSY
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - the merge stages of a comparison, a priority term
   * - ``ao22``
     - AO22x1
     - a 2:1 selection: a bit of the read multiplexer, or the load enable of a spare flop, whose clock is never gated
   * - ``xor2``
     - XOR2x1
     - one bit of an equality or magnitude comparison
   * - ``inv``
     - INVx1
     - a polarity, and the output of a spare flop, which has QN only
   * - ``hold``
     - HB1xp67
     - hold delay on a new short path between neighbouring registers
   * - ``buf2``, ``buf4``
     - BUFx2, BUFx4
     - a tap of a net that already has the constraints' 32 loads
   * - ``flop_core``, ``flop_fabric``
     - SDFHx1
     - a new register of a clock that drives the top's registers in that area
   * - ``tie``
     - TIELOx1
     - the island's tie-low net

The mix follows what a late change of the top's logic is made of.
ECO 1, which added STOP_ON_ALARM to T20 in release 1.5, took 115 synthesized cells and one flop (the ECO 1 record).
Its cones held 35 INVx1, 9 NOR2x1, 9 AND2x2, 7 AOI21x1, 7 AND3x1 and 4 OAI21x1 among others.
Most of them form the 12-bit comparison of the temperature reading with the limit, and the rest the AHB decode behind the stop command and bit 31 of the read multiplexer.
Logic of this kind is built from two-input gates, AOI21 and OAI21, XOR2 for the bits of a comparison, AO22 for a selection, and inverters.
A new register must be a scan flop, so that scan stays full, on the clock of the registers around it, and the hold cell serves a new short path between two of them.
The buffers are needed because T20's repair leaves nets at exactly the constraints' fanout limit of 32 loads.
ECO 1's first run, E1, failed on such a net when the new flop's scan enable tapped it (``place3327/Y 32 33``), and a later tap of such a net must go through a spare buffer.

The islands serve a change of a few gates and a register beside one unit.
ECO 1's 115 cells are more than the 24 gates of the register block's two islands and most of the 144 in all.
A change of that size can go in on spares only where it reuses logic that the design already holds (for ECO 1, the comparison that sets IRQ_STATUS.TEMPERATURE_ALARM), and otherwise it needs a new base of the top.

.. list-table::
   :header-rows: 1

   * - Cells
     - Per island
     - In all
     - Area (um2)
   * - Spare gates, 12 kinds
     - 12
     - 144
     - 14.00
   * - Spare flops, SDFHx1
     - 1 or 2
     - 18 (11 ``core_clk``, 7 ``fabric_clk``)
     - 6.56
   * - Tie cells, TIELOx1
     - 1
     - 12
     - 0.52
   * - All
     -
     - 174
     - 21.08

The areas are the masters' outlines in the kit's LEF.
The 162 spare gates and flops are about 3.0% of the 5,413 cells of the top's own logic in run T20, and their 20.56 um2 about 3.1% of its 667.15 um2 of cell area.
In run T21 the top holds 5,658 cells, 5,484 of its own logic and 174 spares and ties (21.08 um2), so the spares are 2.95% of the rest.

Spare gates and tie cells are dont_touch, and ODB refuses to connect any pin of a dont_touch instance, the supply pins too.
The final stage (``final_supplies.tcl``) therefore clears dont_touch on the spares, connects their supply pins and sets it again before the flow writes the final database.

Rules for the spares
~~~~~~~~~~~~~~~~~~~~

* Spare gates and tie cells are dont_touch on the instance, so that repair and buffer removal leave them as made.
  The tie nets are never dont_touch, because OpenROAD refuses to connect or disconnect a pin of a dont_touch net.
  A later change clears dont_touch on the spare it takes and moves that spare's inputs off the tie net.
* Spare flops are not dont_touch, because a dont_touch flop stops the clock tree builder.
  D is on the island's tie net, SE on the scan enable net of the flop's clock, and CLK on the ungated net of its clock port.
  No spare flop is clocked behind a clock gate of the register block (``u_reading_gate``, ``u_mask_gate``, ``u_base_gate``, ``u_stride_gate`` and ``u_transfer_gate``, which clock about two thirds of chain 25's flops), of the sequencer (``u_job_gate``) or of the sensor readout (``u_reading_gate``).
  ``make check-spare-clocks`` fails on a spare flop whose clock passes a clock gate.
* The chains take the spare flops by location with the other flops of their clock, chain 24 the 11 ``core_clk`` flops and chain 25 the 7 ``fabric_clk`` flops, so scan stays full with 26 chains.
* A spare is named ``spare_ISLAND_KIND`` after its island and kind in the tables above (``spare_reg_root_nand2``, ``spare_west_1_flop_core``, ``spare_west_1_tie``), and a tie net ``spare_ISLAND_tie_lo``.
  A spare keeps its name for the life of the base, also once a change has taken it, because a change takes a spare by its name and the sign-off's ``frozen`` check counts cells by name.

``make spare-table`` writes every spare with its master, place and clock net from the routed top into the spare table (``doc/spares.rst``).

Clock tree
----------

The top's tree is built of LVT buffers, as the partitions' trees are, so that the top's core registers and the partitions' registers slow alike from FF to SS.
With RVT buffers (runs up to T14) the top's core registers stood 16 ps before the engine's mean register at SS and 42 ps before it at FF in flat timing, and the hold delay that the views then asked for on the link inputs cost flat timing its setup.
The tree builder balances the partitions against the top's registers only to within 30 to 50 ps, so ``post_cts.tcl`` adjusts the tree before timing repair:

* When the partitions' registers are later than their target on average, buffers go in at the root of the top's own register tree.
* A partition whose registers are still early by more than 6 ps against the target gets a BUFx12f at its clock pin, one at a time, once after the balance and again after the far-leaf feeds below, which move the top's mean.

A partition's registers are counted at its clock pin plus the mean insertion delay of its registers, which ``partition_views.tcl`` writes beside each view (272.7 ps in the page channel and 237.8 ps in the combiner at SS, run P14 and C8).
The views state only the longest clock path, which lies 48 ps after the page channel's mean and 23 ps after the combiner's, and balancing on it left the combiner 23 ps late against the page channels in flat timing (run T15).
The target is ``PARTITION_CLOCK_LAG`` after the top's core registers, at -26 ps, because the estimate at this step counts the top's registers at their derated late arrival and the partitions' mean at nominal delay, and so puts the partitions about 26 ps earlier than flat timing of the routed design finds them.
The aim is the top's registers level with the engine's mean register, from which the port budgets count in flat timing.
Records 09 to 14 give the earlier lags (90 ps in T9, 40 ps in T11 to T15, on the views' longest path) and what each cost.

The port registers stand 200 to 250 um from the register tree's root.
Each far leaf is fed through repeaters at most 50 um apart, from the tree level and repeater count that put its registers nearest the mean register, and repair buffers that drive only registers on a leaf net are taken out first.
The SDC is read again after these edits, since the port budgets refer to the register nearest the mean clock arrival.

The partitions' views carry their own derates on their setup and hold arcs (``flow/lib/view_derate.tcl``, record 15), which ``write_timing_model`` leaves out.
On them the top's timing repair keeps 10 ps of setup (``SETUP_SLACK_MARGIN``) wherever hold repair adds delay: the views still read the link inputs about 8 ps better than flat timing, and without the margin the hold repair put an ``HB3xp67`` in front of page channel 1's ``east_ready`` pin that only the top's ``east_taken[1]`` register needed (run T17, -4.0 ps in flat timing).
With it, the delay of each ``east_ready`` port stands on the branch to the top's register (run T18).

Global route
------------

FastRoute takes a block's obstruction on one layer as blocking the layer above as well when that layer is the top routing layer.
With the partitions' abstracts obstructing M1 to M6, it saw no M7 over any partition (M7 436,546 resources on run T8's placement), did not converge, and put the outer page channels' buses on M5.
The top therefore reads routing abstracts of the partitions without the M6 obstruction and puts one M6 routing obstruction of its own over each partition, which the router does not carry up.
M7 then has 1,351,306 resources and 7.0 free tracks per GCell in the bus span of rows 2 and 4, against about 3.3 that the buses need, and FastRoute converges with no overflow, with the buses straight on M7 over rows 2 and 4.
The flow's own repair runs after it.
The full abstracts stay for sign-off and the hand-off views.

Clock nets are routed on M4 to M7 (``MIN_CLK_ROUTING_LAYER``), since the tree is balanced on M5's resistance. Given M2 as well, FastRoute put every clock net on M2 and M3, and the far branches arrived 30 to 55 ps later at SS than the tree had balanced them.
M7 is derated by 80% over the GCell column on each side edge of every partition (``pre_grt.tcl``), where only one track leaves room for a via down beside the partition, and the grid's M7 stubs in the channels end 0.372 um clear of the crossed page channels' edges, so that every bus track can drop to M6 there (run T11, record top_07).
``post_grt.tcl`` puts a buffer beside each of the combiner's scan pins, which stand on its east edge just above the sensor's keep-out, so that their long runs end in the open top region.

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
   * - M7, top grid
     - 0.544
     - 10.8, VSS 5.4 from VDD
     - M6 in the top's rows, channels
   * - M7, over each partition
     - 0.544
     - 2.7, VDD and VSS in pairs 0.072 apart
     - partitions' M6 supply pins
   * - M7, rows 2 and 4 west of the center line
     - 0.544
     - 10.8, in pairs
     - partitions' M6 supply pins
   * - M8
     - 2.0
     - 6.0
     - mesh
   * - M9
     - 2.0
     - 6.0
     - mesh, bump sources

M8 and M9 take the widest straps that the deck allows, 2 um at 1 um spacing.
Over each partition one M7 pair straddles the partition's center line, because the drop analysis draws a partition's whole current there, from every M6 pin (see Static drop).
The buses of page channels 0 and 3 cross rows 2 and 4 on M7 west of that line, about 650 nets each over 110 um, so those two page channels keep the 2.7 um pairs only from the center line eastwards.
The M6 pitch leaves the 3.97 um channel between page channels 1 and 0 with a VDD strap alone.
``pdn.tcl`` gives each channel between two partitions a strap of every rail that the pitch leaves out, on the M6 track nearest the middle of the channel's free part (one VSS strap, at y = 255.312 um).
Without it, pdngen's channel repair put that strap on one of two tracks depending on the size of the environment, so two builds of one commit gave two grids (record 16), and ``post_pdn.tcl`` now fails the grid step on any M6 strap off the planned places.
V6 arrays have a cut pitch of 0.078 um and V8 arrays 0.114 um, because pdngen's defaults break the deck's cut spacing there.
M7 is blocked over the sensor while the grid is built, so no strap crosses its pins.
Its ground joins the M8 straps that cross its VSS pin.

Bumps
-----

``flow/stripe_recovery/bumps.csv`` gives each site from the die center.
Each rail has a 50 um square array, and the VSS array is shifted by 25 um in x and y against the VDD array, so rows of alternate rails lie 25 um apart from -137.5 to +137.5 um.
The 24 VDD sites lie on rows A, C, E, G, I and K at x of -87.5, -37.5, 12.5 and 62.5 um, and the 24 VSS sites on rows B, D, F, H, J and L at x of -62.5, -12.5, 37.5 and 87.5 um.
Twelve rows give each rail one outer row, so every page channel has a bump row of each rail within about 10 um of its own row.
Every pad is 20 um wide.
Its supply enters every M9 strap of its rail that it covers along the whole pad, which the flow models as a point every 2 um on each such strap.
The flow writes those points to ``bump_sources.toml`` beside its results, and the sign-off configuration holds a copy as its power sources.

VDDA takes site G3, which the array gives to VDD, so VDD keeps 23 bumps.
G3 lies 12.84 um from the sensor's center and is the nearest of all 48 sites, which ``pdn.tcl`` checks at every run.
A 2 um M9 strap runs 24.6 um from the pad to the sensor's height and a 2 um M8 bar runs 10 um from there to the sensor's VDDA pin, joined by 289 V8 cuts and 150 V7 cuts.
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

The sign-off analysis feeds each rail at the bump sources and loads every instance with its power from the workload, a partition with the power of its own sign-off run.
It draws a partition's whole current at the partition's center line, through the nodes that this line makes on each of the partition's M6 supply pins.
The top's drop is then set by the grid right around that line: the V6 arrays on the 0.288 um M6 pins next to it, the M7 straps above them and the M8 straps that carry the current sideways to the bumps' M9 straps.
The center pairs, the 2.7 um M7 pitch over the partitions and the outer bump rows address exactly these.

We estimated the drop with OpenROAD's solver on a placed database, with the bump points as sources, the sheet and via resistances that sign-off uses, 19.7 mW for the combiner (its sign-off run), 3 mW of top cells and the sensor's 0.42 mW.
The page channel has no sign-off run yet, so its power is a parameter.
These rest on views and assumed powers, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Grid and bumps
     - Page channel
     - VDD
     - VSS
     - VDDA
   * - 44 sites, 16 um pads, M7 at 10.8 um only
     - 25 mW
     - 1.52%
     - 3.40%
     - 0.30%
   * - as built
     - 25 mW
     - 1.13%
     - 0.90%
     - 0.54%
   * - as built
     - 29 mW
     - 1.31%
     - 1.04%
     - 0.54%
   * - as built
     - 65 mW
     - 2.95%
     - 2.33%
     - 0.54%

The sign-off run on the routed top (run T5) confirms the estimate.
Its configuration gives each partition the power of its own sign-off run with the store macros at the specification's figures in place of their Liberty's internal power, 24.0 mW for a page channel and 16.65 mW for the combiner.
The drop is then 1.08% on VDD at page channel 0, 0.87% on VSS at page channel 1 and 0.54% on VDDA, so with the partitions' 0.36% the total stays under 2%.
With the macros' Liberty power (72.4 mW a page channel) the same grid drops 3.27% and 2.62%.

The grid meets 1.5% on both rails up to about 33 mW a page channel.
A page channel draws about 29 mW when each of its eight register files is taken at the specification's 1.6 mW.
Their Liberty, however, gives 1.345 pJ on each of the two clock pins for every edge, and both clocks run ungated, so a workload power from it would be near 65 mW, and the top's drop then misses its share by about 1.4 points.
Denser M7 over the partitions (1.35 um) reached 2.60% and 2.11% at 65 mW, at the cost of most M7 tracks that the buses of page channels 0 and 3 need over rows 2 and 4.
