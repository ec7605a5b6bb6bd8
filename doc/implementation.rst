Implementation of the partitions
================================

The page channel and the combiner are hardened on OpenROAD-flow-scripts with the ASAP7 platform, driven by the root Makefile.
Each partition has its own settings, floorplan, grid and pin scripts under ``flow/NAME/``, and the steps they share are a small Tcl library in ``flow/lib/``.
The source list of a partition is read from ``designs/NAME.json``, so the flow never keeps a list of its own.
This note derives the sizes, floorplans, grids and budgets of both partitions and records the figures that they rest on.

Sizes
-----

We size each core from the area that placement reached on the first floorplan, not from the synthesized area.
Between synthesis and placement the scan flops replace the plain ones (0.073 um2 more each), every port gets a buffer, and placement adds its own repair buffers.
The tree, the hold buffers and the routing repair come later and are not counted in the utilization, which the specification defines as placed.

.. list-table:: Area from synthesis to placement (um2)
   :header-rows: 1

   * - Item
     - Page channel
     - Combiner
   * - Cells after synthesis
     - 15,963
     - 31,684
   * - Flops after synthesis
     - 4,527
     - 4,442
   * - Logic cells, placed
     - 937
     - 2,559
   * - Scan flops, placed
     - 1,650
     - 1,619
   * - Port buffers
     - 94
     - 200
   * - Placement repair buffers
     - 92
     - 85
   * - Tap and end cells
     - 59
     - 45
   * - Macros (LEF outline)
     - 2,247
     - 702
   * - Placed area
     - 5,079
     - 5,211
   * - Utilization target
     - 52%
     - 48%
   * - Core area
     - 9,779
     - 10,695
   * - Utilization as placed
     - 51.9%
     - 48.7%

Placed cells, taps left out, are 17,649 in a page channel and 33,866 in the combiner.
The tree and hold repair then add about 3,300 cells to the page channel and 2,400 to the combiner, most of them delay cells on the boundary inputs, whose minimum input delay is 0.
The combiner is well over the 19,000 cells of the plan, and its core is sized from what it is.

The widths follow from the die.
A page channel spans the die less the 4 um channels at the west and east edges, and the combiner's east edge may lie at most 4 um east of the die centre, so with a die of width W

* page channel width = W - 8 um,
* combiner width at most W / 2.

The heights then follow from the core areas, and the die height, 1.3 W, must hold four page channel rows, the combiner's row, four channels of 4 um and the 6 um south strip:

  1.3 W = 4 Hp + Hc + 22 um

With the core areas above and a core margin of 1.08 um on every side, this gives W = 233.7 um, so the die grows from the plan's 214 by 278 um to about 234 by 304 um, because of the combiner's size.
The outlines below give 4 x 45.90 + 95.58 + 22 = 301.2 um against 1.3 x 233.72 = 303.8 um, and the top's channels take up the difference.

.. list-table:: Partition outlines
   :header-rows: 1

   * - Partition
     - Die (um)
     - Core (um)
     - Rows
   * - ``page_channel``
     - 225.72 x 45.90
     - 1.08 to 224.64, 1.08 to 44.82
     - 162
   * - ``combiner``
     - 116.64 x 95.58
     - 1.08 to 115.56, 1.08 to 94.50
     - 346

The outlines are set in each ``config.mk``, and the combiner's width, which the page channel's pins depend on too, is ``COMBINER_WIDTH`` in ``flow/lib/partition.mk``.
Die edges are multiples of the 0.054 um site and the heights of two rows, so that the top can stand the partitions mirrored without breaking the rail order.

Floorplans
----------

Both partitions stand at the same x at the top, so a die coordinate in one is the same x in the other.
In its own frame a page channel has the combiner to the north.
Channels 2 and 3 are placed R0 and channels 0 and 1 MX, which keeps every x.

Page channel
~~~~~~~~~~~~

The eight store macros stand on the south core edge within the combiner's x range, the two banks of lane l in quarter l of the span from 19.08 to 115.64 um, under the positions that the lane holds.
Bank 0 is mirrored (MY) and bank 1 is not, so the pin edges of a pair face each other across a 6.42 um channel.
The channel is kept at half density during global placement, so that the buffers of the macro pins and any hold repair find room there later.
The 18 um strip west of the first pair (``WEST_STRIP``) is left for the APP link's port buffers, their hold cells and the landing registers.
With a 10 um strip its north-west corner was 80% full after routing and kept 10 router markers, while the channels, then 8.42 um wide, were a quarter full (record 14).
Rows stop 1 um short of each macro, and pairs stand back to back 1 um apart.

Combiner
~~~~~~~~

The correction macro stands at the centre of the core, R0, its pins facing west towards the hard bits of a pass.
Every slice takes one bit of the correction word, so the centre gives the shortest worst read wire.
The slices over the macro reach their far edge on M5 and M6 across it.
A 5 um strip along the pin edge is kept at half density during global placement.

Pins
~~~~

Pins are placed by script after the power grid is built, on tracks clear of the supply straps that reach the edge.
The boundary buses are bit-sliced.
Slice i of the combiner and position i of a page channel share the x span from 1.08 + 1.7045 i to 1.08 + 1.7045 (i + 1) um, which holds bits 5i to 5i + 4 of ``intrinsic_data`` and ``result_data``.
Within a span a page channel places its ten pins evenly.
The combiner places twenty, so that the pins of the adjacent channel (1 on the north, 2 on the south) fall within a track or two of the page channel's and those of the far channel (0 and 3), which cross another page channel on M7, fall between them.

.. list-table:: Pin plan
   :header-rows: 1

   * - Partition
     - Edge
     - Layer
     - Pins
   * - page channel
     - west
     - M4
     - ``west_data``, ``west_valid``, ``west_ready``, ``west_taken``
   * - page channel
     - east
     - M4
     - ``east_data``, ``east_valid``, ``east_ready``, ``east_taken``
   * - page channel
     - north, 1.08 to 110.16 um
     - M5
     - ``intrinsic_data``, ``result_data``, sliced
   * - page channel
     - north, 110.16 to 115.64 um
     - M5
     - ``intrinsic_valid``, ``intrinsic_beat``
   * - page channel
     - north, 117.64 um to the east end
     - M5
     - ``clk`` first, then job, configuration and scan pins
   * - combiner
     - north and south, 1.08 to 110.16 um
     - M5
     - ``intrinsic_data``, ``result_data`` of channels 1 and 0 (north) and 2 and 3 (south), sliced
   * - combiner
     - north and south, 110.16 to 115.64 um
     - M5
     - ``intrinsic_valid``, ``intrinsic_beat`` of the same channels
   * - combiner
     - west
     - M4
     - ``west_taken``
   * - combiner
     - east
     - M4
     - ``clk``, ``reset_in``, ``job_start``, ``job_stop``, ``east_taken``, then configuration, status and scan pins, clear of a 36 um band at mid-height where the sensor's keep-out meets the edge at the top

Power grid
----------

Both partitions use the platform's layers, with closer M5 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS 0.072 apart, also over the macros
     - 0.12
     - 1.62 (page channel), 2.16 (combiner)
   * - M6
     - horizontal straps, the block's supply pins
     - 0.288
     - 5.4

The top lands its M7 straps on the M6 pins.
The static drop limit inside a partition is 0.5% (3.5 mV at 0.7 V).
Most of the drop lies in the via stacks from the rails up to M5, so it falls with the M5 pitch.
We compared pitches on the built clock trees, fed at the M6 pins, at TT with an activity of 0.25 on every net.

.. list-table:: Estimated worst static drop on VDD
   :header-rows: 1

   * - M5 pitch (um)
     - Page channel (70 mW)
     - Combiner (30 mW)
   * - 5.4
     - 0.95%
     - 0.64%
   * - 2.16
     - 0.55%
     - 0.23%
   * - 1.62
     - 0.34%
     -

On the final layouts, with the same activity and extracted parasitics, the page channel drops 0.45% on VDD and 0.37% on VSS, and the combiner 0.35% and 0.33%.

The worst points were rail ends beside a macro with a large clock buffer on them.
These are estimates until the sign-off run has the activity of the workload.
A propagated activity gave XOR trees over 50 transitions a cycle and is not used for this.

Timing budgets
--------------

The clock ``core_clk`` is 909 ps in ``func`` and 10 ns in ``shift``, with the specification's uncertainty and derates.
Port delays count from the mean arrival of the clock at the flops.

.. list-table:: Port budgets in ``func`` (ps)
   :header-rows: 1

   * - Pins
     - Input delay
     - Output delay
   * - page channel link pins at the die edge: ``west_*``, ``east_*``
     - 415
     - 505
   * - every other pin of either partition
     - 450
     - 450

The link pins keep the top's 365 ps in and 455 ps out, less 50 ps for the top's port buffer.
Every other pin runs between levels and gets half the period.
In ``shift`` every port has 3.0 ns, and minimum delays are 0 in both modes.
The input driver is ``BUFx2_ASAP7_75t_R`` (``BUFx4_ASAP7_75t_R`` on ``clk``) and every output carries 5 fF.
The views for the top are written from the same SDC with ``NO_DRIVING_CELLS`` set in the environment, which leaves the drivers out, because they would be counted into every arc of the model.

The flow times the partitions in ``func`` with ``scan_en`` free (``SCAN_ENABLE_FREE``), so that the shift paths from one scan flop to the next get hold repair.
The only exception that this adds is a setup false path from ``scan_en``, which sign-off never times because both modes hold it constant.

Synthesis runs at 909 ps at the slow corner, with the adder map left out and ABC's speed script, and the Vt order LVT, RVT, SLVT.
The SDC names both periods, so the period for ABC is given to the flow as ``ABC_CLOCK_PERIOD_IN_PS``.

Clock tree
----------

Clock wires are estimated at M5's resistance, where the tree runs.
The RTL instantiates RVT clock gates, which the floorplan step swaps for the LVT gate of the same drive.
Their enable setup is about 15 ps shorter, which the gates of the pipeline stages, driven by ``advance``, can use.
The tree builder balances the macros' clock pins with the flops and pads the macro branches with delay buffers to do so.
After the tree is built, ``advance_macro_clocks`` takes those buffers out again, nearest the root first, until every macro clock pin arrives at least 60 ps ahead of the mean flop.
The early macro clock widens the read path out of the stores, which is the page channel's critical path, and covers the 50 ps hold of the macros' write pins without delay cells.
Writes lose the same 60 ps, which their short paths can spare.
The SDC is then read again with ``clock_tree_built`` set, so that the port budgets count from the built tree, and timing is repaired for setup at the slow corner and hold at both corners with a margin of 10 ps.

The tree builder clusters at most 24 sinks within 25 um under each leaf, in two levels (``CTS_ARGS``).
With its default clusters, leaves drove up to 40 sinks and some sinks stood 79 um (page channel) and 89 um (combiner) from their leaf, which broke the fan-out limit of 32 and the clock slew limit of 60 ps at TT (runs P6 and C5).
After the tree is built, ``split_far_sinks`` moves every register clock pin that still lies more than ``CLOCK_SINK_REACH`` from its tree buffer onto a copy of that buffer placed among them, at most 24 to a copy: 35 um in the combiner and 18 um in the page channel, whose ingress slot leaves spanned up to 52 um in run P7.
Those copies hang on the net that feeds the buffer they copy, which loads the tree's upper nets: in run P15 one level net of the page channel fed 12 leaf buffers up to 72 um from its driver, and four of them had 256 ps of input slew at FF.
In the page channel, ``split_far_buffer_loads`` therefore moves every tree buffer that lies more than ``CLOCK_BUFFER_REACH`` (36 um) from its driver onto a copy of that driver, fed from the driver's own input net, so that the tree keeps its depth (run P16: 23 copies, no pin over the slew limit; record 15).
In the page channel, ``balance_gated_branches`` then delays every clock gate whose registers lie more than 12 ps ahead of the mean register at SS, and the hold repair uses ``HB1xp67`` to ``HB3xp67`` only, since ``HB4xp67`` overshot the link inputs' hold by 45 ps at FF and cost them 130 ps a cell at SS (record 11).

Port registers
--------------

After global placement, ``place_port_cells`` brings every register that a port reaches through buffers only, and every port buffer, within 30 um of its pin, along the line to it, so that the moved cells stay spread over the rows of their own pins.
The placer had pulled them towards the logic that reads them, up to 141 um from their pins, and the port nets then broke the slew limit (run P6).
Registers are found from the port through buffers to a D pin, and a port that reaches more than two registers, such as ``west_data`` with its three ingress slots, is left alone.
An earlier pull of every landing register onto one column of the west strip, then 10 um wide and already three quarters full, overflowed global routing over the stores (``GRT-0232``).
The placement repair fixes slews to 80% of the limit (``SLEW_MARGIN``) in the combiner and to 65% in the page channel, and a second ``repair_design`` after the timing repair at global route takes the last few, repeated up to three rounds while a data pin stays over the limit on the final global routes.
The page channel's ``west_data`` nets run about 115 um from their port buffers to three ingress slot registers, and the global route's estimate of one such net moved from 185 to 289 ps between two routes of the same placement, against 317 ps extracted: at 80% of the limit, run P14 kept 25 slot registers over it at sign-off, and at 65%, run P15 none (record 15).

Scan
----

Every ``DFFHQN`` flop is rebuilt as the ``SDFH`` flop of the same drive and Vt after the floorplan, under its own name, with SE on ``scan_en``.
After global placement the flops are stitched into equal chains, five in a page channel and four in the combiner.
Flops of one clock net stay together, so that few shift paths cross between gated branches of the tree, and each group is ordered along a serpentine over bands of 16 rows.
Each chain ends in an AND with ``scan_en`` in front of its ``scan_out``, so that the port is 0 in functional mode as the specification requires.
Chains invert at every flop, since ``SDFH`` has only QN.

Routing
-------

Signal nets use M2 to M6, and clock nets between buffers M4 to M6. Leaf nets are routed like signals, so a leaf whose sinks lie beyond a store macro runs on M2 and M3 round it.
Global routing keeps 30% of M2, 20% of M3 and 10% of M4 to M6 in reserve.
These are set just before global routing, so that the placer still sees the platform's 25%.
In a page channel the horizontal layers run short over the stores, where M2 to M4 are blocked.
At a placement density of 0.6 the placer moved much of the logic of the combiner's x range east of it, and global routing ended with 3,304 overflows on M2, M4 and M6 around the east pairs.
At 0.7 it ended with 5, and with the reserves above with none.
The denser M5 grid of the page channel left 7 overflows at a reserve of 15% on M4 to M6 after the tree, and none at 10%.

Running the flow
----------------

``make LEVEL-STAGE`` runs a partition up to a stage, with STAGE one of ``synth``, ``floorplan``, ``place``, ``cts``, ``grt``, ``route`` and ``gds``.
``make LEVEL-orfs-TARGET`` passes any other target to the flow, for example ``clean_place``.
``make LEVEL-picture`` draws a stage (``PICTURE_STAGE``, default ``3_place``) into ``build/LEVEL/``.
The top's flow writes each partition's abstract LEF and a Liberty view at each of the slow, typical and fast corners into the partition's results folder, one corner a session, from the final layout's extracted parasitics (``make LEVEL-top-views``), and ``make views`` builds the hand-off views of the engine.
Each partition's stages run at five threads and the top's at eight (``CORES.LEVEL``), so that a rebuild repeats the recorded databases.
``DONT_USE_CELLS`` goes on the command line, because the platform sets it after the design's settings are read, and it adds ``DFFHQx4``, which has no scan twin.
The hold repair frees the ``HB`` delay cells, which the platform bars with every other ``xp`` cell.
