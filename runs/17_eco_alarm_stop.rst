ECO 1: stop on a temperature alarm
==================================

TEMPERATURE_LIMIT gains bit 31, STOP_ON_ALARM, and with it set a temperature alarm while BUSY is set acts as a STOP write of its own cycle (interface specification, section Stop on a temperature alarm).
The change goes in as an ECO on the released top, run T20, whose RTL, scripts and databases stay as they are, so that ``make signoff`` still rebuilds P16, C8 and T20 bit for bit.
The page channels and the combiner are not touched.

The patch
---------

``eco/alarm_stop_rtl.patch`` changes ``rtl/ahb_registers.sv`` only:

* a flop ``stop_on_alarm``, reset 0, loaded from ``hwdata[31]`` with the limit,
* ``stop_set`` takes ``stop_command || alarm_stop``, where ``alarm_stop`` is ``stop_on_alarm && temperature_alarm``, still gated by BUSY and by the handshake not being in FINISH,
* the TEMPERATURE_LIMIT read returns the bit in bit 31.

``eco/alarm_stop_bench.patch`` adds the cases of the change to the bench's ``registers`` and ``sensor`` runs (doc/verification.rst gives the bench; the design review of the change lists the cases).
``make eco-sources`` copies ``rtl/`` and ``tb/`` to ``build/eco/source`` and applies both patches; ``eco/design.json`` names that copy.

How the ECO is built
--------------------

``make stripe_recovery-eco`` (``eco/alarm_stop.mk``) runs four steps in the flow variant ``eco`` of the top's work folder:

#. the flow's synthesis of the patched top, with the same settings and partition views as the released one,
#. ``eco/alarm_stop_cones.tcl`` on that netlist: the combinational fan-in cone of each point whose function changes, stopping at register and macro outputs and at input ports, whose names the released database keeps,
#. ``eco/alarm_stop.tcl`` on T20's ``6_final.odb`` with its SPEF: the cones' cells are created, the new register is made as the scan twin of the synthesized flop, the old drivers are swept, the new cells are placed and legalized with every other cell locked, the changed nets are routed again incrementally, and the result is extracted and written as ``6_1_fill.odb``,
#. the flow's own final report and GDS on it.

The cones
~~~~~~~~~

The points are ``stop_request``'s D input, the new flop's D input and the output ``ahb_hrdata[31]``, which comes from the read multiplexer with no register behind it (design review E1).
The synthesized cones hold 115 cells behind 49 boundary nets, printed by step 2 (``FLW-0962``):

::

    [INFO FLW-0962] Cones: 115 cells, 49 boundary nets

Counted over both flavours, they are 35 INVx1, 11 BUFx2, 9 NOR2x1, 9 AND2x2, 7 AOI21x1, 7 AND3x1, 6 HAxp5, 4 OAI21x1, 3 BUFx3 and 24 others.
Most of them are the 12-bit comparison of the reading with the limit, which the released design also holds for IRQ_STATUS.
Its gates there match nothing by name in the new synthesis, so the cone takes the comparison over whole, as it takes the AHB decode behind ``stop_command`` and the read multiplexer's bit 31.
The boundaries are the phase registers of the register port, the handshake, the synchronized core status, the limit and reading registers, ``stop_request`` itself, the new flop, and the ports ``ahb_hwdata[0]``, ``[1]``, ``[31]`` and ``fabric_rst_n``.
A port is taken from the copy of its net, past the port buffer and the repeaters, whose driver lies nearest the register block (``FLW-0981``), so no new cell is drawn towards the south edge.

Placement and scan
~~~~~~~~~~~~~~~~~~

The new cells start at the mean of the pins they connect to, kept within the middle 90% of the register block's cells in each direction (126.7 to 144.5 um by 117.6 to 168.9 um, ``FLW-0980``), in the top logic region of row 3 (design review E2).
Fillers and decaps are taken out only in the window around them and refilled afterwards; every other cell is locked while the new ones are legalized, so no start cell moves.
The new flop is clocked from the leaf of the register next to ``stop_request`` (``clknet_3_0__leaf_fabric_clk_regs``) and goes into scan chain 25 ahead of ``u_ahb_registers.handshake[0]``, which keeps scan full, with 26 chains.

The old drivers
~~~~~~~~~~~~~~~

Buffers between the old logic and ``stop_request`` or the ``ahb_hrdata[31]`` port buffer stay, and the new cones drive the first of them.
Of the 70 cells in the released top's old cones (``FLW-0982``), seven drove nothing else and were removed (``FLW-0977``): ``_2551_`` to ``_2554_`` (the old ``stop_set`` terms) and ``_2710_`` to ``_2712_`` (the old bit 31 of the read).

Ceilings
--------

The ECO's own goals (``signoff/stripe_recovery_eco.toml``) are derived from the cones:

.. list-table::
   :header-rows: 1

   * - Figure
     - Ceiling
     - Derived from
   * - ``cells_added``
     - 116
     - the 115 cells of the synthesized cones and the new flop; any repair on top would exceed it
   * - ``cells_removed``
     - 70
     - the cells of the released top's old cones, of which only those left without loads may go
   * - ``cells_moved``
     - 0
     - no start cell moves (design review E2)
   * - ``nets_rerouted``
     - 300
     - 200 nets that the change itself touches (the cones' 115 output nets and 49 boundary nets, the new flop's clock, enable, scan input and output, the two nets that lose the old cones, and at most 30 inputs of swept gates), and up to one neighbour for every two of them, which the detailed router rips up to make room; run E1 touched 191 (``FLW-0950``) and sign-off counted 281 rerouted

Run E1 was signed off under provisional ceilings (200, 200, 0 and 400). Its 281 rerouted nets, against 191 touched by the change, showed that the router's neighbours count too, and the ceilings above were derived before run E2.

Runs
----

Run E1 (commit a14a2de, 7 threads) placed the cones as planned but put the new flop's scan enable on the net of the register next to it, which then had 33 loads against the constraints' fanout limit of 32 (the flow's report after extraction: ``place3327/Y 32 33 (VIOLATED)``).
Its sign-off run (build/signoff/stripe_recovery_eco, before the fix) passed every check it had reached except ``frozen``, whose placement item named the seven removed cells, which ``[frozen]`` did not yet list under ``except``.
The fix takes the enable from the nearest enable net with room (``FLW-0984``: ``net3345``, 24 loads), and the seven cells went under ``except`` with their reason.
Run E2 (commit 80b436b) is E1 with that fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - T20 (released)
     - E2 (ECO)
   * - Sign-off verdict
     - SIGNOFF OPEN, 29 passed, open on mutants
     - SIGNOFF OPEN, 29 passed, open on mutants
   * - Setup at SS (``func``, ``shift``)
     - +29.0, +431.9 ps
     - +28.8, +421.4 ps
   * - Hold at FF
     - +6.5 ps
     - +6.5 ps
   * - Placed cells, cell area
     - 5,413, 667.15 um2
     - 5,522, 676.25 um2
   * - Coverage, lines and branches
     - 98.1%, 96.6%
     - 98.4%, 97.0%
   * - ``frozen``: added, removed, resized, moved, rerouted
     -
     - 116, 7, 0, 0, 281 (ceilings 116, 70, -, 0, 300)
   * - Flat timing, worst setup / hold (``eco-check-flat-timing``)
     - +12.6 / +5.8 ps
     - +12.6 / +6.0 ps
   * - Static drop, totals (``eco-check-ir``)
     - 1.402%, 1.240%, 1.089%
     - 1.402%, 1.240%, 1.089%

The flow's own report in the ECO session moved from +32.8 / +12.3 ps before the change to +32.0 / +12.3 ps after extraction.
The changed paths after extraction (flow's extraction, ``eco/alarm_stop.tcl``):

::

    slow, max: u_ahb_registers.stop_request$_SDFF_PN0_/D     421.41 (MET)   core to fabric bound
               u_ahb_registers.stop_request$_SDFF_PN0_/D     597.48 (MET)
               u_ahb_registers.stop_on_alarm$_SDFFE_PN0P_/D  606.81 (MET)
               ahb_hrdata[31] (output)                       489.57 (MET)
    fast, min: u_ahb_registers.stop_request$_SDFF_PN0_/D      61.32 (MET)
               u_ahb_registers.stop_on_alarm$_SDFFE_PN0P_/D   69.11 (MET)
               ahb_hrdata[31] (output)                       142.86 (MET)

The ECO's detailed route took 56 minutes on the shared machine, most of it in the router's first two passes over the whole top, and ended at 0 violations.
Run E2 was built in a second work folder (``make stripe_recovery-eco TOP_WORK=... ECO_SOURCE_DIR=...``) while run E1's sign-off still read the ECO's result folder, and then copied into that folder; ``6_final.odb`` hashes to a7cac01d24.
The ECO's ``--release`` run failed on the mutants alone, with 30 checks passed.

Not checked: a second build of the ECO from a clean clone, to show that it repeats; the latency from an alarm to the engine, which the specification does not give for STOP either, so the bench bounds the delivered beats from below only.
