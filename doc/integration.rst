Integration notes
=================

The engine reaches chip integration as one hard block, ``stripe_recovery``, 233.766 x 304.020 um in ASAP7.
Its signals are routed on M1 to M7 and its pins sit on M4 and M5 at the die edges.
M8 and M9 carry only its supplies, which enter from bumps on a fixed map.
The ports, registers and their protocols are given in the Rurutu-SRE interface specification, and the floorplan is derived in the Top floorplan notes.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the routed databases and sign-off runs that ``make signoff`` leaves, reads each view back and prints the port timing table below.
``VIEWS_SOURCE`` names another build folder, which is only read.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views/``
     - Contents
   * - Layout
     - ``stripe_recovery.gds``
     - The top's final layout with both partitions merged as signed off. The sensor's cell is left empty for its analog layout, and the store macros are empty because the kit gives them no layout.
   * - Abstract
     - ``stripe_recovery.lef``
     - The outline, signal pins on M4 at the west and east edges and on M5 at the south edge, and M1 to M7 obstructed over the whole outline. The VDD, VSS and VDDA pins are the block's M8 and M9 grid, on which the chip's grid lands.
   * - Timing models
     - ``stripe_recovery_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Setup and hold of every input and clock to output of every output in ``func`` mode, with each clock's insertion delay at its pin.
   * - Netlists
     - ``netlist/LEVEL.v``
     - The final netlist of the top and of each partition.
   * - Parasitics
     - ``spef/LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Each level's sign-off extraction. The kit has one extraction rule deck, so the three corners carry the same parasitics.
   * - Constraints
     - ``sdc/LEVEL_func.sdc``, ``_shift.sdc``
     - The committed constraints of each level and mode, written out on the routed layout, so each port budget names its reference register.
   * - Sensor views
     - ``thermal_droop_sensor.lef``, ``_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Committed under ``views/``, each figure marked with the section of the specification that it comes from.
   * - Bump map
     - ``flow/stripe_recovery/bumps.csv``
     - Committed.

Each timing model is written in a session with only its corner loaded, with ``scan_en`` and ``test_mode`` held low, and from the committed constraints without the ports' driving cells, which the model would otherwise count into every arc.
The clock pins carry the insertion delay to the earliest and the latest register, the partitions' registers included.
``write_timing_model`` gives figures that leave out the partitions' own trees (241 to 297 ps for ``core_clk`` at SS), so they are replaced by those of ``report_clock_latency``.
The port budgets count from the mean arrival at the top's registers, which lies between the two (529 ps for ``core_clk`` at SS).

The read-back fails on a view that is missing, unreadable or unlike its source:

* The GDS is read by KLayout. It must have one top cell, each partition's cell must hold exactly the shapes and instances of that partition's signed-off GDS, and the sensor's cell must be empty.
* The abstracts and models are read by OpenROAD at each corner. The engine's pins must lie at its edges on M4 and M5, its supply pins on M8 and M9 alone, and M1 to M7 must be obstructed. Every Liberty view must have exactly the signal pins of its LEF. The sensor's outline, obstructions and VDDA pin are checked, and a timing run of the sensor alone measures its setup and hold time, the settling of its outputs and the power on VDDA.
* The netlists, parasitics and constraints are read by OpenROAD for each level and mode. The netlist is linked, each corner's SPEF is read and its unannotated drivers are counted, and the SDC is read and its clocks and worst slacks reported. The unannotated drivers (50 at the top, 221 in a page channel, 263 in the combiner) drive nothing, as flat timing confirms.

Port timing
~~~~~~~~~~~

``make views-table`` prints the tables below from the timing models and a flat run of the three netlists with their sign-off parasitics, in ``func`` mode and without driving cells, as the models are written.
``PORT_TIMING_DRIVERS=1`` keeps the driving cells, as ``make check-flat-timing`` does.
The flat figures are taken apart as ``write_timing_model`` takes apart its own.
For an input, setup is the data delay from the port less the capture clock's latency plus the register's setup time, and hold is the reverse.
For an output, clock to output counts from the clock pin's edge at the constraints' 5 fF load.
Each row gives the worst port of its group, and the difference is the model's figure less the flat one.
The figures below come from the top's run T14 and the partitions' runs P13 and C8, as ``make views`` printed them (``build/views/port_timing.rst``, generated, pasted here), and the remarks after them were written on runs T8, P6 and C5 and were not checked again against these figures.

.. list-table:: Ports at SS in func mode, without driving cells (ps)
   :header-rows: 1

   * - Ports
     - Figure
     - Model
     - Flat
     - Difference
     - Flat slack
   * - ``core_clk``
     - insertion, earliest
     - 377
     - 372
     - 6
     - none
   * - ``core_clk``
     - insertion, latest
     - 570
     - 586
     - -15
     - none
   * - ``fabric_clk``
     - insertion, earliest
     - 232
     - 232
     - 0
     - none
   * - ``fabric_clk``
     - insertion, latest
     - 298
     - 298
     - 0
     - none
   * - ``west_data``
     - setup
     - -61
     - -12
     - -49
     - -8
   * - ``west_data``
     - hold
     - 357
     - 388
     - -30
     - 74
   * - ``west_valid``
     - setup
     - -57
     - -11
     - -46
     - -9
   * - ``west_valid``
     - hold
     - 347
     - 383
     - -36
     - 78
   * - ``west_ready``
     - clock to output, max
     - 971
     - 917
     - 54
     - 47
   * - ``west_ready``
     - clock to output, min
     - 934
     - 757
     - 177
     - 279
   * - ``east_data``
     - clock to output, max
     - 819
     - 835
     - -16
     - 129
   * - ``east_data``
     - clock to output, min
     - 695
     - 608
     - 87
     - 131
   * - ``east_valid``
     - clock to output, max
     - 944
     - 830
     - 113
     - 133
   * - ``east_valid``
     - clock to output, min
     - 903
     - 660
     - 243
     - 182
   * - ``east_ready``
     - setup
     - -66
     - -21
     - -45
     - 1
   * - ``east_ready``
     - hold
     - 346
     - 381
     - -35
     - 80
   * - ``ahb_inputs``
     - setup
     - 263
     - 283
     - -19
     - 513
   * - ``ahb_inputs``
     - hold
     - 219
     - 234
     - -16
     - 0
   * - ``ahb_outputs``
     - clock to output, max
     - 980
     - 1033
     - -53
     - 317
   * - ``ahb_outputs``
     - clock to output, min
     - 586
     - 511
     - 75
     - 261
   * - ``irq``
     - clock to output, max
     - 561
     - 593
     - -32
     - 758
   * - ``irq``
     - clock to output, min
     - 560
     - 519
     - 41
     - 269
   * - ``scan_in``
     - setup
     - none
     - none
     - none
     - none
   * - ``scan_in``
     - hold
     - 354
     - 387
     - -33
     - 74
   * - ``scan_out``
     - clock to output, max
     - 1075
     - none
     - none
     - none
   * - ``scan_out``
     - clock to output, min
     - 856
     - none
     - none
     - none
   * - ``scan_en``
     - setup
     - none
     - none
     - none
     - none
   * - ``scan_en``
     - hold
     - none
     - none
     - none
     - none

.. list-table:: Ports at FF in func mode, without driving cells (ps)
   :header-rows: 1

   * - Ports
     - Figure
     - Model
     - Flat
     - Difference
     - Flat slack
   * - ``core_clk``
     - insertion, earliest
     - 241
     - 241
     - 0
     - none
   * - ``core_clk``
     - insertion, latest
     - 383
     - 396
     - -13
     - none
   * - ``fabric_clk``
     - insertion, earliest
     - 137
     - 137
     - 0
     - none
   * - ``fabric_clk``
     - insertion, latest
     - 178
     - 178
     - 0
     - none
   * - ``west_data``
     - setup
     - -111
     - -85
     - -26
     - 254
   * - ``west_data``
     - hold
     - 242
     - 265
     - -23
     - 29
   * - ``west_valid``
     - setup
     - -72
     - -44
     - -28
     - 213
   * - ``west_valid``
     - hold
     - 230
     - 252
     - -22
     - 42
   * - ``west_ready``
     - clock to output, max
     - 562
     - 555
     - 7
     - 220
   * - ``west_ready``
     - clock to output, min
     - 528
     - 459
     - 69
     - 149
   * - ``east_data``
     - clock to output, max
     - 485
     - 496
     - -11
     - 279
   * - ``east_data``
     - clock to output, min
     - 419
     - 371
     - 48
     - 61
   * - ``east_valid``
     - clock to output, max
     - 563
     - 490
     - 73
     - 285
   * - ``east_valid``
     - clock to output, min
     - 517
     - 397
     - 119
     - 87
   * - ``east_ready``
     - setup
     - -78
     - -50
     - -28
     - 219
   * - ``east_ready``
     - hold
     - 245
     - 266
     - -21
     - 28
   * - ``ahb_inputs``
     - setup
     - 113
     - 124
     - -11
     - 784
   * - ``ahb_inputs``
     - hold
     - 130
     - 139
     - -9
     - -4
   * - ``ahb_outputs``
     - clock to output, max
     - 516
     - 543
     - -28
     - 696
   * - ``ahb_outputs``
     - clock to output, min
     - 314
     - 279
     - 35
     - 127
   * - ``irq``
     - clock to output, max
     - 302
     - 319
     - -17
     - 919
   * - ``irq``
     - clock to output, min
     - 302
     - 279
     - 23
     - 127
   * - ``scan_in``
     - setup
     - none
     - none
     - none
     - none
   * - ``scan_in``
     - hold
     - 221
     - 240
     - -19
     - 54
   * - ``scan_out``
     - clock to output, max
     - 665
     - none
     - none
     - none
   * - ``scan_out``
     - clock to output, min
     - 512
     - none
     - none
     - none
   * - ``scan_en``
     - setup
     - none
     - none
     - none
     - none
   * - ``scan_en``
     - hold
     - none
     - none
     - none
     - none

Every group is optimistic in the model, the top's own ports as much as the links:

* Inputs need up to 71 ps more setup and 44 ps more hold than the model states at SS.
* Outputs settle up to 88 ps later than the model states at SS. ``irq`` drives a 37 fF port net with 140 ps of wire delay, most of which its model arc leaves out.
* Each output has a single clock-to-output table, the late one, so the model also gives it as the earliest change. The flat earliest change is up to 176 ps sooner at SS and 93 ps sooner at FF.
* ``scan_out`` keeps clock-to-output arcs in ``func`` mode because the partitions' models do not show the gate with ``scan_en`` that holds chains 0 to 19 and 20 to 23 at 0. Setup to these outputs is cut in the constraints.

The chip should therefore budget the ports from the flat column, or add the difference to the model's figure.
The negative flat slacks are misses of the routed top, not faults of the views.
Setup at ``west_data`` misses in flat timing as well (``make check-flat-timing``, runs T9 and T14; record 13 gives the cause).
The AHB inputs' hold misses by 1 ps at SS and 4 ps at FF only without driving cells, and is met behind the BUFx2 that the constraints assume.

The top itself reads each partition as an abstract and three timing models, which ``make page_channel-top-views`` and ``make combiner-top-views`` write the same way from the partition's routed database into its own result folder (``page_channel.lef``, ``page_channel_slow.lib``, ``_typ.lib``, ``_fast.lib``, and likewise for the combiner).
``VIEW_SOURCE`` names another database of one partition and ``PARTITION_BUILD`` another folder, for views of a partition that is still being routed.
``make stripe_recovery-synth-early`` synthesizes the top with the partitions and the sensor as black boxes from their RTL, for the early constraint check in CI, and writes the netlist named by ``STRIPE_RECOVERY_EARLY_NETLIST``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Side and layer
     - Clock
     - Input, output delay
   * - ``west_data``, ``west_ready``
     - west, M4, each link beside its page channel
     - ``core_clk``
     - 365 ps, 455 ps
   * - ``west_valid``
     - west, M4, each link beside its page channel
     - ``core_clk``
     - 365 ps
   * - ``east_data``, ``east_valid``
     - east, M4, each link beside its page channel
     - ``core_clk``
     - 455 ps
   * - ``east_ready``
     - east, M4, each link beside its page channel
     - ``core_clk``
     - 365 ps
   * - ``ahb_*``, ``irq``
     - south, M5, east half
     - ``fabric_clk``
     - 0.9 ns, 0.9 ns
   * - ``fabric_rst_n``
     - south, M5, east half
     - ``fabric_clk``
     - 0.9 ns
   * - ``core_clk``, ``core_rst_n``
     - south, M5, middle
     -
     -
   * - ``fabric_clk``
     - south, M5, east half
     -
     -
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south, M5, west half
     - see Test
     - 3.0 ns in shift mode

The budgets count from the mean arrival of each clock at the block's own registers, not from its clock port.
The chip must add the block's clock latency, which the timing models state, when it budgets the paths to these ports.
The constraints assume a BUFx2 driving each link and register port input, a BUFx4 on every other input, clocks included, and 5 fF on every output.

Clocks and resets
-----------------

``core_clk`` (909 ps) and ``fabric_clk`` (2.0 ns) are asynchronous to each other, and the block needs no phase relation between them.
Every path between them inside the block runs through a synchronizer or is sampled after one, and is bounded to one core period.
The sensor's clock, ``core_clk`` divided by 16, is made inside the block and has no port.

``core_rst_n`` may be asserted at any time and for any length, because two flops inside the block synchronize its release.
``fabric_rst_n`` must be released synchronously to ``fabric_clk``, as AHB requires, within the 0.9 ns input budget.
Either reset may be applied alone, with the outcomes that the specification gives.

Test
----

Scan is full, with 26 chains that shift at 100 MHz on both clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Run through
     - Clock
   * - 0 to 19
     - page channel ``k`` takes chains 5k to 5k + 4
     - ``core_clk``
   * - 20 to 23
     - combiner
     - ``core_clk``
   * - 24
     - the top's core logic
     - ``core_clk``
   * - 25
     - the register block
     - ``fabric_clk``

Every chain inverts once for each flop.
In functional mode ``scan_en`` and ``test_mode`` must be held low, and ``scan_out`` then reads 0.
``test_mode`` also takes the core reset straight from ``core_rst_n``, bypassing its synchronizer.

Supplies and bumps
------------------

VDD and VSS (0.7 V) enter from a staggered array of 20 um pads, 50 um apart on each rail, whose 48 sites ``bumps.csv`` gives from the block's center.
The sensor's supply VDDA (0.7 V, 0.6 mA) has its own bump at site G3, 12.5 um east and 12.5 um north of the block's center, in place of a VDD bump of the array.
VDDA must connect to that bump alone and never to VDD.
The sensor shares VSS.

The block's static drop is held to 2% of each rail, 0.5% inside a partition and 1.5% at the top, from the bumps inward.
Any drop in the package and the chip's bumps comes on top of that.
