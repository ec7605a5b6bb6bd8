Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan.
Each finding below was shown with a failing case, and the plan was changed as stated.
A second set of cases, found by reading the plan and the requirements, was worked through the specification afterwards (S1 to S6).
The last column names the testbench run (``+test=NAME``) or flow run that covers the finding.
Every testbench run named here passes on the RTL and on the netlists of every level (bench and gatesim of the clean ``make signoff`` of release 1.4, on databases equal to runs P16, C8 and T20), and the results of the flow runs are kept in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A 2-entry ingress buffer that dropped the registered ``west_ready`` with fewer than two free entries let a link stream only every other cycle, so a round took 512 cycles.
     - ``west_ready`` is high while the buffer will hold at most one beat after the edge (specification, Flow control).
     - ``workload``: ``west_ready`` stays high in steady streaming and ``round_cycles`` is at most 270
   * - R2
     - serious
     - Scrambler generators in the top stepped with time, so a bubble on a link during accumulation shifted every later scrambler word of the pass.
     - The generators sit in the combiner and step once per beat set of the pass, under the combiner's controller copy.
     - ``accum``: 32 members with bubbles and skew, results bit-exact against the model
   * - R3
     - serious
     - Latency was counted to the load of the east register, one cycle short, so a west skew of 2 gave 15 cycles.
     - Latency counts from acceptance to acceptance, 11 planned, at most one transport register may be added.
     - ``workload`` and ``skew`` print ``latency_cycles``, at most 14
   * - R4
     - serious
     - A stall right after a macro read froze the enable, and the kit's models give X on a disabled read, so the subtract captured X. The kit's 1R1W model has single-port pins and both models OR a write into the old word.
     - Each memory wrapper holds the read word through a freeze. Own models of both macros with the Liberty pins, plain overwrite and X on a disabled read.
     - ``stalls``: east back-pressure starting at every pipeline phase, bit-exact
   * - R5
     - moderate
     - An intrinsic of -16 with offset 0 gave a result of +16, which wraps to -16 in 5 bits.
     - All 5-bit values saturate symmetrically to plus or minus 15, and an APP of -16 is taken as -15.
     - ``pages`` with case ``app16`` (APP -16, offset 0), and the model's self-test
   * - R6
     - moderate
     - Accumulation always read and wrote the correction store, so a second job XORed into the first job's words, and the first job read X.
     - The first pass writes without reading.
     - ``jobs`` (back-to-back stripes), and the four-state reset simulation (``make check-reset-x``)
   * - R7
     - serious
     - Registers with a synchronous reset behind a write-enabled clock gate never saw a clock edge in reset, so ``irq`` stayed X.
     - A clock gate in front of registers with a reset has the reset ORed into its enable.
     - ``registers`` (``irq`` never unknown after reset), four-state reset simulation
   * - R8
     - serious
     - The pipelined core reset reaches the partitions some cycles after ``core_rst_n`` falls, and the registered ready and valid stayed high meanwhile.
     - Each partition ANDs ``west_ready`` and ``east_valid`` with the inverse of its local reset, and the top ANDs them with the inverse of the reset synchronizer's output, which rises at once. The gate at the top was added after the sign-off gatesim of the top's netlist (run top-T5) saw an east beat at the first edge from a random power-up state.
     - ``core_reset``: core reset at every pipeline phase, no handshake while the ports are in reset; sign-off gatesim from random start states
   * - R9
     - serious
     - A synchronized fabric reset held the register block in reset two cycles after release while ``hreadyout`` was 1, so a transfer right after reset was dropped.
     - ``fabric_rst_n`` is released synchronously and used directly as a synchronous reset.
     - ``fabric_reset``: write in the first cycle after release, then read back
   * - R10
     - serious
     - A core reset during a job left the fabric side busy forever, and a fabric reset right after START cut the request to a pulse of random effect.
     - Core-ready level into the fabric domain, abort on its fall, the core acts only on a request that rises after its own reset, and the outcome of a START just before a fabric reset is specified.
     - ``core_reset`` and ``fabric_reset``
   * - R11
     - moderate
     - Illegal configurations were accepted: five failing bits, none, or a round limit of zero.
     - START is refused with CONFIG_ERROR and its interrupt unless the configuration is legal, and a configuration write during a job gets ERROR.
     - ``registers``: each illegal value, each followed by a legal job
   * - R12
     - serious
     - A combiner 2% larger than planned would have pushed the sensor's center beyond 30 um from the die center.
     - The combiner's east edge lies at most 4 um east of the die center, and the sensor is placed from the die center.
     - Floorplan check on the placed top prints the distance and its margin
   * - R13
     - moderate
     - A VDDA bump over the sensor stood too close to the VDD and VSS array.
     - VDDA takes one named array site in place of one VDD or VSS bump, recorded in the bump map.
     - Static IR drop of the top on that bump map; so far only the flow's own estimate on the top's clock tree database (run T2), since the top has had no sign-off run
   * - R14
     - moderate
     - The page channel's units count to about 7,900 synthesized cells, so the egress depth cannot close a gap to 20,000.
     - Cells are counted at the first synthesis and placement, ``EGRESS_DEPTH`` is set within 4 to 7, and the planned size is corrected if still off. Nothing is padded or cut.
     - Cell counts in ``runs/``, utilization check
   * - S1
     - serious
     - West beats accepted after a job's end became the first accumulation beats of the next job, shifted by two beats on every link alike.
     - West beats are accepted and dropped while no job runs and after a job's last beat set has entered. Decoders send a job's first beat only after RUNNING.
     - ``discard``
   * - S2
     - serious
     - The plan turned the sensor by 90 degrees, which a FinFET process cannot build.
     - The sensor stands unrotated, its LEF allows only mirroring, and its center lies at most 15 um from the die center.
     - Floorplan check (orientation and distance)
   * - S3
     - serious
     - A pass made only of failing members had no west traffic, so it either hung or dropped four scrambler sequences.
     - Pass grouping and link assignment are specified, and a pass with no good member makes its own 256 beat sets with hard bits of zero.
     - ``accum`` (mask 0xF0 over 32 members) and ``pages`` with ``app16`` (every member failing)
   * - S4
     - serious
     - Decoders that converge before the round limit left the job running forever.
     - STOP ends a job, drains the pipeline and reports DONE with STOPPED. Its meeting with the last beat set is specified.
     - ``jobs``
   * - S5
     - serious
     - A fabric reset right after START cleared the configuration while the core copied it.
     - Transfer registers without reset, loaded only at an accepted START, are what the core copies.
     - ``fabric_reset``
   * - S6
     - serious
     - A core reset shorter than a fabric period was missed by the fabric side, which then waited forever.
     - The internal core reset is stretched to at least 18 core cycles, and a core-ready level is synchronized into the fabric domain. START is refused while it is low.
     - ``core_reset`` with a short pulse

Registered link handshake
-------------------------

The link handshake was changed after RTL freeze, because the raw ``west_valid`` and ``east_ready`` reached registers and clock-gate enables in all five partitions in the same cycle and missed setup at the top and in flat timing.
The change (specification, Pipeline and Flow control) was reviewed before its RTL from the requirements, the specification and a summary of the change alone.
The review worked cases by hand and with a small cycle model of the specification's rules, which covers no reset, and ran no timing.
Resets were worked by hand.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - serious
     - STOP while beats stream. The beat accepted in the job's last holding cycle was dropped by the page channel's count at the clear and added to the shared count one edge later, so the next job's first beat set entered before any beat had arrived.
     - Both counts are zero after every edge after which the job holds no beats, and the job always passes through the drain and idle phases, so the late beat is dropped too.
     - ``jobs`` (STOP in the middle of round 2 while the decoders keep sending, then a further job), with the assertion ``ingress_counts_agree`` in every page channel
   * - H2
     - serious
     - With three slots, ``west_ready`` counted a beat that a link might have sent in a cycle when its ``valid`` was low, and the link lost a cycle. With three failing pages and skew of 2 cycles, one beat took 15 cycles.
     - The page channel's ``west_ready`` register picks between the controller's two candidates by the beat actually taken at the edge (raw ``west_valid`` and ``west_ready``), which keeps the raw port out of the stream controller. Four slots, tried first, overflowed the page channel's global route.
     - ``skew`` (latency at most 14, seeds 1 to 16); the testbench's ``skew`` run had failed at 15 cycles on the first RTL
   * - H3
     - moderate
     - The plan did not say where the read pointer goes when the counts are cleared, so the next job could read the previous job's beats.
     - Both slot pointers return to slot 0 whenever the counts are cleared.
     - ``jobs``, ``discard``
   * - H4
     - moderate
     - Whether a push to a full output register with no slot in use writes a slot depended on the raw ``east_ready``, which put the port back on a clock-gate enable.
     - Every push writes the slot at the write pointer. Only the pointer, which is a plain register, depends on ``east_ready``.
     - ``stalls``, ``pages`` (``east_ready`` dropped at random)

Review of ECO 1 (stop on a temperature alarm)
---------------------------------------------

The change was reviewed before it was built by a reviewer who had no part in it and was given the requirements, the change and the released specification, RTL and constraints.
Each finding was checked against the released RTL and documents, and the change was fixed as stated before any work on it (E1 to E5).
E6 and E7 were found afterwards, while the meeting cases were written into the interface specification.
The bench runs named here passed on the patched RTL and on the ECO's netlists in the ECO's sign-off run (the ECO 1 record, release 1.5).
From release 1.6 the alarm stop is part of the RTL and its cases are part of the testbench's ``registers`` and ``sensor`` runs, and E4 no longer applies, because the ECO's own sign-off configuration is gone.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - moderate
     - Firmware writes TEMPERATURE_LIMIT with bit 31 set and reads it back. ``ahb_hrdata`` comes from a read multiplexer with no register behind it, so a patch that took in only the fan-in cones of changed registers would leave bit 31 of the read at 0, break read-after-write and fail equivalence on ``ahb_hrdata[31]``.
     - The ECO takes in the cones of every register and output whose function changes: ``stop_request``, the new flop and ``ahb_hrdata[31]``. Its ceilings are derived from those cones.
     - ``registers`` (bit 31 written and read back at several limits, and while BUSY), on the RTL and the ECO's netlists; ``equiv`` and ``rtl`` in the ECO's sign-off run
   * - E2
     - moderate
     - The change first asked for new cells in the south strip beside the register block, but the register block stands in the top logic region of row 3, about 100 um from that strip, so the new nets would have crossed two page channel rows twice within the 909 ps crossing bound.
     - New cells are placed beside ``u_ahb_registers`` in the top logic region, and no start cell moves.
     - record 17 (placement of the new cells, ``cells_moved`` 0 in ``frozen``, and the slack of the alarm and stop paths)
   * - E3
     - moderate
     - A fabric reset during a job clears STOP_ON_ALARM, while BUSY stays set until the core is idle. An alarm after firmware sets the bit again stops the job, but the job then ends without DONE, STOPPED or an interrupt, as the fabric reset section gives for a job that a fabric reset cut off.
     - The specification states that a fabric reset clears the bit, and what an alarm does to a job that a fabric reset cut off.
     - ``registers`` (fabric reset in round 1 with the bit set, an alarm at the reset limit that leaves the job running, the bit set again and an alarm that ends it with only TEMPERATURE_ALARM)
   * - E4
     - moderate
     - The ECO's configuration has its own name, so the top's pending row for the mutants does not cover it, and its run would fail rather than stay open, turning CI red.
     - The ECO's misses carry their own pending rows under its name, with figures and reasons. The configuration includes the top's locked limits.
     - CI on the first landing with the ECO's configuration (``make ci`` runs its lock, design, bench and mutants)
   * - E5
     - low
     - An alarm in the wait or ERROR cycles of a refused START has two readings: part of the refused write, and so dropped, or a separate stop source.
     - The alarm is not part of any write, so its stop takes effect.
     - ``sensor`` (an alarm in the wait cycle and in each ERROR cycle of a refused START, each hit to the cycle)
   * - E6
     - low
     - An alarm in the wait cycle of an accepted START finds BUSY still clear, so it does not stop the job, and firmware could take the bit as protecting the job from its start.
     - The interface specification gives this outcome and tells firmware that a temperature held at or above the limit raises a new alarm within eight fabric cycles.
     - ``sensor`` (an alarm one cycle before and in the wait cycle of an accepted START, both jobs running to their end)
   * - E7
     - low
     - A write of TEMPERATURE_LIMIT in the cycle of an alarm could judge the alarm with the new limit or bit.
     - The alarm is judged with the limit and the bit as they were before the write, as a read at that edge returns.
     - ``sensor`` (the limit written in the alarm cycle, bit 1 to 0 and 0 to 1)

New base of the top with spare cells
------------------------------------

Release 1.6 builds the top again as run T21, on the unchanged partitions P16 and C8, with the alarm stop of ECO 1 in its RTL and spare cells in its layout (Top floorplan notes, section Spare cells).
The plan first kept T20's layout and put ECO 1 on it again as a metal-only change, on spare cells added to the top.
B1 to B5 are the cases S1 to S5 of the plan's own review (Design review of the top's new base with spare cells), against which the plan was changed to a new base.
B6 to B12 were found while the spare script was read against the flow, the chains and the sign-off checks.
The last column names the run or check that covers each finding, on T21 or on the first change made on its spares.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - serious
     - Spare flops are made after global placement, before the clock tree, and the nearest clock net of a register block flop is most often a gated branch (``u_reading_gate``, ``u_mask_gate``, ``u_base_gate``, ``u_stride_gate`` and ``u_transfer_gate`` clock about two thirds of chain 25). A spare on ``u_transfer_gate``'s branch, taken later as a register, loads only at an accepted START, so equivalence and the read-back fail. Moving its clock pin in metal puts both of its scan hops across branches, where shift hold at FF is the top's tightest figure (+5.8 ps flat on T20).
     - Every spare flop is clocked from the ungated net of its clock port before the tree is built, never behind a gate of the register block, the sequencer or the sensor readout. ``make check-spare-clocks`` fails on a spare flop whose clock passes a clock gate, and the spare table gives each spare's clock net.
     - ``make check-spare-clocks`` on run T21 and its failing case in ``tests/cases/checks_failures.sh``; scan trace and shift (``make check-scan-stripe_recovery``) and flat timing in ``shift`` at FF on T21
   * - B2
     - serious
     - Spares added before detailed placement and the clock tree lay the whole top out again. ECO 1 put on them again as a metal-only change would be metal-only against a layout that was never released, while against release 1.5 every layer changes, and T20's scripts, once changed, could no longer rebuild T20 or the ECO'd top E2.
     - T21 is a new base of the top on every layer, on the unchanged partitions P16 and C8, with the alarm stop of ECO 1 in its RTL and the spares in its layout. The ECO's scripts, configuration, pending row and make targets leave the tree, and release 1.5 with E2 builds from its own commit f0e715e. Only a later change goes in as a metal-only ECO on T21's spares.
     - run T21 and its sign-off, the project's checks on T21, the release 1.6 record
   * - B3
     - moderate
     - The constraints' fanout limit is 32, and T20's repair leaves nets at exactly 32 loads (run E1 failed on ``place3327/Y 32 33``, the new flop's scan enable tap). A metal-only tap of the fabric reset, ``ahb_hwdata``, a write select or the alarm net adds a load, and with no new cell allowed the ``electrical`` check fails.
     - Every island holds two spare buffers (BUFx2 and BUFx4). A later change taps a copy of the net with room or goes through a spare buffer.
     - the mix in the Top floorplan notes (Spare cells); the ``electrical`` check of the later change
   * - B4
     - moderate
     - OpenROAD refuses to connect or disconnect a pin of a dont_touch net, so a change that moves a spare's inputs off a dont_touch tie net stops at its first edit.
     - Spare gates and tie cells are dont_touch on the instance only, never on the tie net. A later change clears dont_touch on the spares it takes and sets it again after.
     - run T21's database (no dont_touch net); the later change's script
   * - B5
     - low
     - ``frozen`` counts cells added and removed by instance name, so a change that renames a used spare to the RTL register's name counts one cell added and one removed against goals of zero, although equivalence matches renamed registers without it.
     - Spares keep their names for life.
     - the ``frozen`` goals of the later change
   * - B6
     - moderate
     - Spare flops made after the chains are stitched stay off them, so scan is no longer full, and the scan trace fails on a flop that is on no chain.
     - The spares are made before the chains are stitched, and each spare flop joins its clock's chain by location (chain 24 gains 11, chain 25 gains 7), so scan stays full with 26 chains. In shift a spare passes the pattern like any other flop, and in capture it loads 0 from its tie. A change that takes it moves only D, and its chain place stays.
     - ``make check-scan-stripe_recovery`` on T21 (every scan flop on one chain, the pattern through every chain); sign-off timing in ``shift`` on T21
   * - B7
     - low
     - Spare flops have no reset and no counterpart in the RTL, so they start unknown in a gate-level simulation, and the four-state reset simulation, which runs on the RTL, cannot see them.
     - None needed. D is tied low, so a spare flop holds 0 after its clock's first edge, and its QN reaches only the next flop's scan input, which ``scan_en`` holds off in functional mode, or the chain's last AND with ``scan_en``. A spare flop taken later as a register gets its synchronous reset from spare gates in front of D, as every core register has it.
     - sign-off gate-level runs of the testbench on T21's netlist; the four-state reset simulation of the later change's RTL
   * - B8
     - low
     - Spares leak, and the spare flops' clock pins switch every cycle, while the spares serve no function until a change takes them.
     - None needed. The spares are 21.08 um2 of RVT cells, about 3.1% of the cell area of the top's own logic in T20, and only the 18 flops switch, since every spare input is tied.
     - power and static drop in T21's sign-off, ``make check-ir`` on T21
   * - B9
     - low
     - A spare buffer must carry its new loads from its island. A BUFx2 or BUFx4 driving loads far from its island can miss the slew limit that repair held the top to.
     - A change takes the buffer of the island nearest the loads it moves, and moves only loads near it. Every unit of the top's logic, the south strip and rows 2 and 4 of both edge channels have an island.
     - the ``electrical`` check of the later change
   * - B10
     - low
     - A later change whose new path misses setup cannot swap a spare to LVT or a larger drive, because Vt and size live in the base layers.
     - None on metal. The spares are RVT of fixed size, and a change whose path needs a faster cell than its islands hold needs a new base.
     - setup at SS in the later change's sign-off
   * - B11
     - low
     - An island moved out of the sensor's keep-out by its place alone still has cells of its grid inside the keep-out, and one moved west lands in the combiner, whose east edge bounds the keep-out. An edge channel has about 2.95 um of rows, narrower than a four-column grid.
     - The island's grid is centered on its place, and the rule keeps the whole grid 1.5 um clear of the keep-out and never moves an island west. Islands beside a link register have two columns on every row. Detailed placement legalizes the rest, the floorplan check fails on a cell in the halo, and the spare table gives where each spare ended.
     - run T21 (island places in ``FLW-0968``, detailed placement), ``make check-floorplan-stripe_recovery`` on T21, the spare table
   * - B12
     - low
     - ECO 1 as synthesized took 115 cells, more than the 24 gates of the register block's two islands and most of the 144 in all, so a change of that size, made as ECO 1 was, cannot go in on spares.
     - The islands serve a change of a few gates and a register beside one unit. A larger change goes in on spares only where it reuses logic that the design already holds (for ECO 1, the comparison that sets IRQ_STATUS.TEMPERATURE_ALARM), and otherwise it needs a new base, as T21 is.
     - the Top floorplan notes (Spare cells)
   * - B13
     - serious
     - ODB refuses to connect any pin of a dont_touch instance, so the flow's own ``global_connect`` before the final database leaves the supply pins of the 144 spare gates and 12 ties on no net. Sign-off fails ``grid`` (312 pins) and cannot count their current in ``ir``, and LVS of a later change would see them floating.
     - ``final_supplies.tcl`` in the final stage clears dont_touch on the spares, connects their supply pins, sets it again and stops if one is still open.
     - run T21's first sign-off (the fault) and its sign-off after the final stage ran again (``grid`` 9 of 9, ``ir`` 3 of 3)
   * - B14
     - low
     - The tree builder puts the roots of the trees near the middle of the top, which the sensor's keep-out holds, and the legalizer stands eleven BUFx24 and three clock gates on double-spaced clock nets flush against the keep-out. The detailed router must keep the double spacing from the keep-out's M4 and M6 obstructions beside their pins: T21w ended with one marker there (the core_clk root net on M6), and T21 held four (three on M4, one on M6) until its 23rd iteration and ended clean.
     - None in the release: T21 routes clean, and the pending row written for T21w left the list. A step in ``post_cts.tcl`` that moves every cell on a double-spaced net 1 um clear of the keep-out was written and tried once (record 19) and is kept for the next base of the top.
     - T21w's sign-off (``routing`` 5 of 6), T21's detailed route (0 markers) and its sign-off (``routing`` 6 of 6)
