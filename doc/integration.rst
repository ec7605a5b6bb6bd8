Integration notes
=================

The engine reaches chip integration as one hard block, ``stripe_recovery``, 233.766 x 304.020 um in ASAP7.
Its signals are routed on M1 to M7 and its pins sit on M4 and M5 at the die edges.
M8 and M9 carry only its supplies, which enter from bumps on a fixed map.
The ports, registers and their protocols are given in the Rurutu-SRE interface specification, and the floorplan is derived in the Top floorplan notes.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Layout
     - ``6_final.gds``
     - ``make stripe_recovery-gds``
   * - Netlist and parasitics
     - ``6_final.v``, ``6_final.spef``
     - ``make stripe_recovery-gds``
   * - Abstract
     - ``stripe_recovery.lef``
     - ``make stripe_recovery-views``
   * - Timing models
     - ``stripe_recovery_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``make stripe_recovery-views``
   * - Constraints
     - ``constraints/stripe_recovery.sdc``
     - committed
   * - Sensor views
     - ``views/thermal_droop_sensor.lef``, ``_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - committed
   * - Bump map
     - ``flow/stripe_recovery/bumps.csv``
     - committed

The built views lie in ``build/stripe_recovery/results/asap7/stripe_recovery/base/``.
Each timing model is written in a session with only its corner loaded, from the committed constraints without the ports' driving cells, so that no arc carries the driver's delay.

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
