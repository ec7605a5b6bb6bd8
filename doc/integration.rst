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
The port budgets count from the mean arrival at the top's registers, which E3's sign-off reports as 485 ps for ``core_clk`` at SS.

``write_timing_model`` leaves the constraints' 5% derates out of every arc: a view written with the derates set and one written without them are the same.
The level that reads a view derates its delay arcs itself, as cell delays, but not its setup and hold arcs, which are timing checks.
So after each model is written, ``flow/lib/view_derate.tcl`` times every data input's worst setup and hold path with the derates and without them, and adds the change to that input's setup and hold arcs: the change of the data delay from the port, less that of the capture clock, plus that of the setup or hold time.
The delay from the port leaves out the clock of the register that the port budget references, since the chip brings its own launch clock.
The changes are written beside each model (``stripe_recovery_ss.derate`` and the others), one input a line.
The partitions' views that the top reads are written the same way; on the page channel of run P14 at SS they moved ``east_ready``'s setup arc by 28.8 ps and ``west_valid``'s by 31.6 ps.

The read-back fails on a view that is missing, unreadable or unlike its source:

* The GDS is read by KLayout. It must have one top cell, each partition's cell must hold exactly the shapes and instances of that partition's signed-off GDS, and the sensor's cell must be empty.
* The abstracts and models are read by OpenROAD at each corner. The engine's pins must lie at its edges on M4 and M5, its supply pins on M8 and M9 alone, and M1 to M7 must be obstructed. Every Liberty view must have exactly the signal pins of its LEF. The sensor's outline, obstructions and VDDA pin are checked, and a timing run of the sensor alone measures its setup and hold time, the settling of its outputs and the power on VDDA.
* The netlists, parasitics and constraints are read by OpenROAD for each level and mode. The netlist is linked, each corner's SPEF is read and its unannotated drivers are counted, and the SDC is read and its clocks and worst slacks reported. The unannotated drivers (49 at the top, 37 in a page channel, 113 in the combiner, as release 1.4's ``make views`` counted them; 204 at the top in E3 and 213 in T21, where the 162 spare cells with open outputs are likely most of the rise, which was not traced driver by driver) drive nothing: flat timing of E3, P16 and C8 counts all 465 of them with a load of 0.

Port timing
~~~~~~~~~~~

``make views-table`` prints the tables below from the timing models and a flat run of the three netlists with their sign-off parasitics, in ``func`` mode and without driving cells, as the models are written.
``PORT_TIMING_DRIVERS=1`` keeps the driving cells, as ``make check-flat-timing`` does.
The flat figures are taken apart as ``write_timing_model`` takes apart its own.
For an input, setup is the data delay from the port less the capture clock's latency plus the register's setup time, and hold is the reverse.
For an output, clock to output counts from the clock pin's edge at the constraints' 5 fF load.
Each row gives the worst port of its group, and the difference is the model's figure less the flat one.
The figures below come from ``make views`` on run E3 with P16 and C8 (``build/views/port_timing.rst``; record 20), beside those of T21 on the same partitions (record 19).
``scripts/port_table_compare.py`` put the two tables side by side, and the result is pasted here.

.. generated by scripts/port_table_compare.py from the port timing tables of E3 and T21

.. list-table:: Ports at SS in func mode, without driving cells (ps)
   :header-rows: 1

   * - Ports
     - Figure
     - E3 model
     - E3 flat
     - E3 flat slack
     - T21 model
     - T21 flat
   * - ``core_clk``
     - insertion, earliest
     - 336
     - 328
     - none
     - 367
     - 360
   * - ``core_clk``
     - insertion, latest
     - 485
     - 504
     - none
     - 513
     - 532
   * - ``fabric_clk``
     - insertion, earliest
     - 179
     - 179
     - none
     - 165
     - 165
   * - ``fabric_clk``
     - insertion, latest
     - 244
     - 244
     - none
     - 228
     - 228
   * - ``west_data``
     - setup
     - -7
     - -5
     - 60
     - -30
     - -17
   * - ``west_data``
     - hold
     - 334
     - 334
     - 53
     - 363
     - 363
   * - ``west_valid``
     - setup
     - -4
     - 0
     - 55
     - -35
     - -32
   * - ``west_valid``
     - hold
     - 345
     - 347
     - 41
     - 356
     - 357
   * - ``west_ready``
     - clock to output, max
     - 876
     - 850
     - 39
     - 905
     - 872
   * - ``west_ready``
     - clock to output, min
     - 856
     - 705
     - 301
     - 871
     - 732
   * - ``east_data``
     - clock to output, max
     - 746
     - 755
     - 134
     - 774
     - 784
   * - ``east_data``
     - clock to output, min
     - 626
     - 551
     - 147
     - 659
     - 582
   * - ``east_valid``
     - clock to output, max
     - 882
     - 779
     - 110
     - 890
     - 797
   * - ``east_valid``
     - clock to output, min
     - 864
     - 604
     - 201
     - 871
     - 631
   * - ``east_ready``
     - setup
     - -15
     - -13
     - 68
     - -46
     - -45
   * - ``east_ready``
     - hold
     - 348
     - 349
     - 39
     - 366
     - 367
   * - ``ahb_inputs``
     - setup
     - 398
     - 398
     - 453
     - 321
     - 321
   * - ``ahb_inputs``
     - hold
     - 165
     - 165
     - 23
     - 156
     - 156
   * - ``ahb_outputs``
     - clock to output, max
     - 973
     - 1017
     - 278
     - 984
     - 1038
   * - ``ahb_outputs``
     - clock to output, min
     - 535
     - 475
     - 271
     - 517
     - 469
   * - ``irq``
     - clock to output, max
     - 547
     - 564
     - 731
     - 498
     - 527
   * - ``irq``
     - clock to output, min
     - 536
     - 481
     - 278
     - 483
     - 449
   * - ``scan_in``
     - setup
     - none
     - none
     - none
     - none
     - none
   * - ``scan_in``
     - hold
     - 319
     - 319
     - 69
     - 325
     - 325
   * - ``scan_out``
     - clock to output, max
     - 1002
     - none
     - none
     - 1039
     - none
   * - ``scan_out``
     - clock to output, min
     - 785
     - none
     - none
     - 815
     - none
   * - ``scan_en``
     - setup
     - none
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
     - none

.. list-table:: Ports at FF in func mode, without driving cells (ps)
   :header-rows: 1

   * - Ports
     - Figure
     - E3 model
     - E3 flat
     - E3 flat slack
     - T21 model
     - T21 flat
   * - ``core_clk``
     - insertion, earliest
     - 229
     - 223
     - none
     - 249
     - 243
   * - ``core_clk``
     - insertion, latest
     - 329
     - 341
     - none
     - 349
     - 361
   * - ``fabric_clk``
     - insertion, earliest
     - 118
     - 118
     - none
     - 108
     - 108
   * - ``fabric_clk``
     - insertion, latest
     - 157
     - 157
     - none
     - 151
     - 151
   * - ``west_data``
     - setup
     - -88
     - -86
     - 295
     - -101
     - -96
   * - ``west_data``
     - hold
     - 237
     - 236
     - 22
     - 258
     - 257
   * - ``west_valid``
     - setup
     - -35
     - -34
     - 242
     - -55
     - -53
   * - ``west_valid``
     - hold
     - 245
     - 245
     - 12
     - 255
     - 255
   * - ``west_ready``
     - clock to output, max
     - 536
     - 520
     - 216
     - 573
     - 534
   * - ``west_ready``
     - clock to output, min
     - 519
     - 434
     - 160
     - 535
     - 455
   * - ``east_data``
     - clock to output, max
     - 446
     - 455
     - 281
     - 465
     - 475
   * - ``east_data``
     - clock to output, min
     - 384
     - 340
     - 66
     - 405
     - 360
   * - ``east_valid``
     - clock to output, max
     - 548
     - 469
     - 267
     - 556
     - 485
   * - ``east_valid``
     - clock to output, min
     - 528
     - 367
     - 93
     - 533
     - 388
   * - ``east_ready``
     - setup
     - -23
     - -22
     - 230
     - -42
     - -41
   * - ``east_ready``
     - hold
     - 247
     - 248
     - 10
     - 265
     - 265
   * - ``ahb_inputs``
     - setup
     - 163
     - 163
     - 765
     - 129
     - 129
   * - ``ahb_inputs``
     - hold
     - 112
     - 112
     - 5
     - 104
     - 104
   * - ``ahb_outputs``
     - clock to output, max
     - 526
     - 550
     - 668
     - 526
     - 554
   * - ``ahb_outputs``
     - clock to output, min
     - 299
     - 268
     - 134
     - 286
     - 261
   * - ``irq``
     - clock to output, max
     - 297
     - 306
     - 912
     - 276
     - 292
   * - ``irq``
     - clock to output, min
     - 296
     - 267
     - 134
     - 276
     - 256
   * - ``scan_in``
     - setup
     - none
     - none
     - none
     - none
     - none
   * - ``scan_in``
     - hold
     - 235
     - 235
     - 23
     - 241
     - 241
   * - ``scan_out``
     - clock to output, max
     - 626
     - none
     - none
     - 649
     - none
   * - ``scan_out``
     - clock to output, min
     - 488
     - none
     - none
     - 506
     - none
   * - ``scan_en``
     - setup
     - none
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
     - none

With the derates added to the models' setup and hold arcs, every input group's setup and hold in E3's models stand within 4 ps of the flat figures at SS and FF, where the models of run T17 were up to 42 ps short in setup and 33 ps in hold:

* ``west_data``'s setup stands within 3 ps at SS in E3 (model -7 ps, flat -5 ps, flat slack +60 ps) and 2 ps at FF. T21's model was 13 ps short there (model -30 ps, flat -17 ps), for a cause that was not studied.
* ``west_valid`` and ``east_ready`` need up to 4 ps more setup than the model states (``west_valid`` at SS, model -4 ps, flat 0 ps) and up to 2 ps more hold, and the AHB and scan inputs none. The rest is the rounding of each port's single worst path and the difference between the flow's extraction of a partition, from which its view is written, and sign-off's.
* Clock to output is a delay arc, which the chip derates itself. Before that derate, E3's model gives the link outputs 9 ps early (``east_data``) to over 100 ps late (``east_valid``, whose model arc is the partitions' longest), and the AHB outputs and ``irq`` up to 44 ps early at SS (``ahb_outputs``, model 973 ps, flat 1,017 ps). 5% of the model's arc, which the chip's derate adds, covers each of these at SS and FF. The closest is the AHB outputs at SS, where it adds 49 ps against the 44, while T21's model fell short there (49 ps of 54).
* Each output has a single clock-to-output table, the late one, so the model also gives it as the earliest change. The flat earliest change is up to 260 ps sooner at SS (``east_valid``) and 161 ps sooner at FF.
* ``scan_out`` keeps clock-to-output arcs in ``func`` mode because the partitions' models do not show the gate with ``scan_en`` that holds chains 0 to 19 and 20 to 23 at 0. Setup to these outputs is cut in the constraints.

The chip should budget the outputs' earliest change from the flat column.
Flat timing meets setup and hold at every port in both modes (``make check-flat-timing`` on E3, P16 and C8; record 20).
Without driving cells, the AHB inputs' hold at FF is met by 5 ps in E3 (9 ps in T21), and flat timing with the BUFx2 that the constraints assume meets it too.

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

``core_rst_n`` may be asserted at any time, because two flops inside the block synchronize its release, and it must stay low for at least one ``core_clk`` period (909 ps).
``fabric_rst_n`` must be released synchronously to ``fabric_clk``, as AHB requires, within the 0.9 ns input budget.
Either reset may be applied alone, with the outcomes that the specification gives.

Stop on a temperature alarm
---------------------------

STOP_ON_ALARM is bit 31 of TEMPERATURE_LIMIT (0x038), read and write, reset 0.
Release 1.5 added it by an ECO on the routed top (run E2 on T20), and from release 1.6 it is part of the RTL of the top's new base, run T21, and of every top built since.
While it is set and STATUS.BUSY is set, a temperature reading at or above the limit stops the job in the cycle in which it sets IRQ_STATUS.TEMPERATURE_ALARM, exactly as a STOP write would.
The job then reports DONE with STOPPED, and ROUND_COUNT gives the rounds completed.
Nothing else in the register map changes, and with the bit clear the engine behaves as release 1.4.

Firmware that uses it should:

* write the limit and STOP_ON_ALARM in one write, before START, since an alarm in START's own wait cycle does not stop the job (the next reading does, within eight fabric cycles while the temperature stays high),
* treat DONE with STOPPED and TEMPERATURE_ALARM set together as a thermal stop, and start the stripe again once the temperature has fallen,
* set the bit again after every fabric reset, which clears it; a core reset leaves it set,
* keep SENSOR_CONTROL.ENABLE set while the bit is in use, because without readings there is no alarm.

Release 1.5, with the ECO'd top E2 and its views, builds from its own commit f0e715e, whose integration notes give E2's port timing against T20.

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
     - the top's core logic and its ``core_clk`` spare flops
     - ``core_clk``
   * - 25
     - the register block and the top's ``fabric_clk`` spare flops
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

Spare cells
-----------

The top holds 162 spare gates and scan flops in 12 islands beside its own logic, with a tie-low cell in each island, so that a later change of the top's logic can go in on metal alone.
The Top floorplan notes (section Spare cells) give the islands, the mix and the rules.
A change made on spares alters only the block's metal and via layers and keeps its outline, pins, abstract and base layers, so the chip can take it without new base masks over the block.
It still comes with new timing models, parasitics and GDS, which the chip reads again.
The partitions hold no spares, so a change inside a page channel or the combiner needs a new base of that partition, on every layer, and the top signed off again on it.

The spare table (``doc/spares.rst``), which ``make spare-table`` writes from the routed top, lists every spare with its master, place and clock net.
A spare flop's clock net is a leaf of its clock's ungated tree, and ``make check-spare-clocks`` fails when a spare flop's clock passes a clock gate.

A change takes spares on the top's routed database in these steps:

#. Pick the spares by name from the island beside the logic to change, and for a new register a spare flop of the clock of the registers it works with.
#. Clear dont_touch on each spare gate taken. Spare flops carry none.
#. Disconnect the spare's inputs from the island's tie net (``spare_ISLAND_tie_lo``), then connect its inputs and output to the nets of the change. A spare flop keeps its SE, its CLK and its place in the scan chain, and only its D moves off the tie net. Its output is QN alone.
#. Tap a net that already has 32 loads, the constraints' fanout limit, through a spare buffer or on a copy of the net with room.
#. Set dont_touch again on the spare gates taken.
#. Route the changed nets incrementally (global route with their old wires removed, then detailed route), extract, and sign off with a ``frozen`` table that keeps the base layers, placement, pins and outline of the base.

Spares keep their names once taken, because the ``frozen`` check counts cells by name.
The spares left over stay on their tie nets.
Spares are RVT and of fixed size, and a Vt or drive change of any cell alters the base layers, so a path of the change that needs a faster cell than the islands hold needs a new base.

The table below is ``doc/spares.rst`` as ``make spare-table`` wrote it from run E3's routed database, where a flop's clock net is the tree's leaf net at its CLK pin.

.. include:: spares.rst
