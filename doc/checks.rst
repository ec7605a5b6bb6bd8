Project checks
==============

The engine's floorplan, scan, reset, hierarchy and power targets are held by a few short scripts of our own, beside the sign-off command.
Each script prints every figure with its limit and margin, exits 0 on a pass and 1 on a miss, and fails when it cannot run: a missing tool, file or report section, an unparsed line, a crash or a time-out.
Scratch files go under ``build/checks`` (``CHECKS_WORK``), in the build folder, never among the tracked files.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Reads
     - Limit
     - Seen to fail
   * - ``scripts/check_floorplan.tcl``
     - the placed database of a level (``3_place.odb``)
     - utilization 52% (page channel) and 48% (combiner), plus or minus 3 points; every macro in R0, MX, MY or R180 with a 1 um ring free of rows and cells; store macros in mirrored pairs with facing pin edges, on the south core edge and within the combiner's x range; pin sides; no signal wire or pin above M6 in a partition or above M7 at the top; at the top, rows in order with the combiner buses facing the combiner, the sensor centre within 30 um of the die centre, its 4 um halo free of cells, M1 to M6 covered by obstructions over the sensor and halo and free of wires, channels at most 12 um, height over width 1.3 plus or minus 1%
     - ``tests/cases/checks_floorplan_bad.tcl`` on a copy of the page channel's placed database: 7 misses (a store macro turned to MY, so two pairs and its keep-out broke, a cell in a keep-out, ``west_data[7]`` on the north edge, a wire on M8). On a copy of the top's floorplan: sensor 42.5 um from the centre, rows and cells in its halo, M1 to M6 open over it, an M4 wire across it, ``ahb_hrdata[3]`` on the north edge, a wire on M8
   * - ``scripts/check_slvt.py``
     - a netlist or a database of a level
     - SLVT cells (master ending in ``_SL``) at most 25% of the standard cells, taps, fill and decap left out
     - ``tests/cases/checks_slvt_bad.v``: 50.0%
   * - ``scripts/reset_xsim.sh`` with ``tb/reset_xcheck_tb.sv``
     - the RTL of ``design.json``, ``models/``, ``tb/sensor_stimulus.sv`` and the kit's RVT cell models
     - after both resets are applied and released, ``west_ready``, ``east_valid``, ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` are never X or Z for 400 core cycles, ``ahb_hrdata`` is 0 on the idle bus, and ID then reads 0x5352_0001
     - ``+skip_reset``: 1,022 misses
   * - ``scripts/scan_shift.sh`` with ``scripts/scan_chains.py`` and ``tb/scan_shift_tb.sv``
     - a level's netlist or database, and for the top also its partitions'
     - every chain runs from ``scan_in[i]`` to ``scan_out[i]``; every scan flop lies on exactly one chain; no plain flop but the two of the core reset synchronizer; 64 bits of a 0011 pattern come out of every chain after it is flushed, with its inversions
     - ``tests/cases/checks_scan_break.py`` on the page channel's placed netlist: with one flop's SE tied low, chain 2 gave 32 of 65 bits wrong; with its SI tied high, the trace of chain 2 ended after 344 flops
   * - ``scripts/flat_timing.tcl``
     - the kit's Liberty of the corner, the macros' and the sensor's Liberty, each level's ``layout/final.v`` and ``parasitics/CORNER.spef`` from its sign-off run, and ``constraints/stripe_recovery.sdc`` in the mode
     - setup and hold slack at least 0 at SS and FF, in ``func`` and ``shift``, with every driver that has a load annotated (outputs that drive nothing, such as a half adder's unused sum, have no parasitics)
     - before any sign-off run: 6 files missing. On the netlists of the first synthesis and placement, with parasitics of one net for each level: 107,380 unannotated drivers and negative slack
   * - ``scripts/check_wells.py``
     - the GDS of a level (``6_final.gds``), the partitions' layouts included at the top
     - every merged n-well (layer 1/0) touches a tap cell instance (``TAPCELL*``) anywhere in the hierarchy. At the top it stood in for the ``lvs`` item ``wells`` while the top's tap master differed from the partitions' (run T8), which that item took as untapped
     - ``tests/cases/checks_wells_bad.py`` writes a layout whose only n-well lies 30 um from the tap: 1 n-well without a tap. With ``drop_taps=1`` on the page channel's GDS: 401 of 401
   * - ``scripts/lockstep_sim.sh``
     - the RTL of ``design.json``, ``tb/lockstep_fault_tb.sv`` with the models in ``models/`` and ``tb/cell_models.sv`` (Verilator)
     - the run ``lockstep`` ends with ``BENCH PASS``: a page channel's beat index and beat valid are forced out of step for three cycles, and STATUS.LOCKSTEP_ERROR and its interrupt must follow. It stands in for the mutants check at the lockstep detector, whose bench may not reach inside the design
     - the RTL with the mismatch of ``lockstep_check`` held at 0: a time-out waiting for LOCKSTEP_ERROR
   * - ``scripts/ir_split.py``
     - ``build/signoff/LEVEL/report.json`` of every level
     - static drop at most 0.5% in a partition and 1.5% at the top on each rail (VDD, VSS, VDDA at the top), and the top's drop plus the worst partition's at most 2%
     - ``tests/cases/checks_ir_bad``: page channel VDD 0.62%, VDDA 1.60%, VDD in all 2.07%. The same reports within their shares (``tests/cases/checks_ir_good``) pass

``scripts/check_spare_clocks.tcl`` reads the top's latest database and traces the CLK pin of every spare flop back through buffers and inverters to ``core_clk`` or ``fabric_clk``, because a spare taken later as a register must load at every edge of its clock (Top floorplan notes, section Spare cells).
Any other driver, such as a clock gate, a missing driver, a loop or more than 64 levels is a miss.
Every spare gate must also be dont_touch with no output net and its inputs on its island's tie net, which must not be dont_touch, because a change moves the inputs of the spare it takes off that net.
On run T21 all 18 spare flops trace to their ports and all 144 gates pass.
The check fails on ``tests/cases/checks_spare_clocks_bad.tcl``, a copy of the page channel's placed database with six bad spares (8 misses, one of them a flop on a clock gate's output), and on T20, which has no spares.

``tests/cases/checks_failures.sh`` repeats every demonstration above from the page channel's placed database and fails if any check passes.

Running
-------

``scripts/checks.mk`` is included by the root Makefile and gives these targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``check-floorplan-LEVEL``
     - the floorplan check on the level's ``3_place.odb``
   * - ``check-slvt-LEVEL``
     - the SLVT share of the level's ``6_final.odb``, or of ``3_place.odb`` before the final stage
   * - ``check-scan-LEVEL``
     - the scan shift on the same database, with the partitions' for the top
   * - ``check-wells-LEVEL``
     - the n-well check on the level's ``6_final.gds``
   * - ``check-reset-x``
     - the four-state reset simulation
   * - ``check-lockstep``
     - the lockstep fault run
   * - ``check-spare-clocks``
     - the clock paths of the top's spare flops
   * - ``check-flat-timing``
     - flat timing in every corner of ``FLAT_CORNERS`` and mode of ``FLAT_MODES``
   * - ``check-ir``
     - the drop shares
   * - ``checks``
     - all of the above
   * - ``check-failures``
     - every check on its bad input

LEVEL is ``page_channel``, ``combiner`` or ``stripe_recovery``.
The variables are ``CHECKS_BUILD`` (default ``build``), ``CHECKS_WORK``, ``SIGNOFF_REPORTS`` (default ``build/signoff``), ``FLAT_CORNERS`` (``SS FF``), ``FLAT_MODES`` (``func shift``) and ``COMBINER_WIDTH``, which is read from the flow's settings.
The results folder of a level can be moved with ``check_results.LEVEL``.

Notes
-----

* Utilization is taken on the placed database, because the tree and timing repair add area later.
  The tolerance of 3 points covers the spread of placement and repair between runs of one floorplan, and one row of the page channel is only 0.6% of its area.
* A keep-out may be a halo, a placement blockage or rows that stop short of the macro, and in every case its ring must hold no cell.
  A global placement, which is not yet legal, fails here.
* The scan trace follows buffers, inverters and the AND gate with the scan enable that ends each chain.
  A chain that forks, loops or ends anywhere but on its own ``scan_out`` fails, and so does a flop that is on no chain.
  The kit has Verilog models of its RVT cells only, so the LVT and SLVT models are renamed copies in the scratch folder, and every flop output there is delayed by 10 ps so that no zero-delay race across the clock tree can shorten a chain.
* Icarus 13 does not compile the concurrent assertion ``capture_outside_settling`` (``rtl/sensor_readout.sv``, line 104), so the reset simulation runs with the immediate assertions only.
  Its notes on constant selects in ``rtl/subtract_stage.sv`` and ``rtl/apply_stage.sv`` and on ``ifnone`` paths in the kit's sequential models do not change the simulation.
* ``ir_split.py`` takes each rail's drop from a figure named for the net, else from the net's item of the ``ir`` check, else from the level's worst net, which bounds every rail and is marked as such.
* Flat timing sets ``clock_tree_built`` before it reads the SDC, so clocks are propagated through the built trees of every level.
