Rurutu-SRE stripe recovery engine
=================================

The stripe recovery engine (SRE) helps the LDPC decoders of an enterprise SSD controller recover a NAND stripe in which two to four pages failed to decode.
Four decoders iterate the failing pages jointly and stream their a posteriori LLRs (APPs) to the engine in lockstep, 64 positions of 5 bits per beat per page.
For every position the engine returns a 4-bit extrinsic to each failing page.
The extrinsic is the offset min-sum box-plus over the other failing pages, sign-corrected by the parity of the rest of the stripe.
One engine serves all 16 NAND channels.

A round covers one 16,384-bit codeword, which is 256 beats, and streams at one beat per cycle.
The engine is built in ASAP7 for a core clock of 1.1 GHz (909 ps) at the slow corner, at about 111,000 placed cells and 33 SRAM macros.

This document is the specification of the engine.
Ports and registers are listed in the interface specification (Rurutu-SRE interface specification), and the bit-exact behaviour is given by the reference model in ``model/``.

Structure
---------

The engine is built in two levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Kind
     - Instances
     - Planned placed cells
     - Memories
   * - ``page_channel``
     - hardened partition
     - ``u_page_channel_0`` to ``u_page_channel_3``
     - 20,000
     - 8 x ``fakeregfile_128x64`` (1R1W, 128 x 64)
   * - ``combiner``
     - hardened partition
     - ``u_combiner``
     - 36,000 (19,000 before the first placement)
     - 1 x ``fakeram_256x64`` (1RW, 256 x 64)
   * - ``stripe_recovery``
     - top
     -
     - 5,000 of its own (12,000 before the first placement)
     - none

The top also holds the thermal and droop sensor, a black box named ``thermal_droop_sensor`` (instance ``u_sensor``).

A page channel contains the ingress buffer, the extrinsic store (eight macros behind one wrapper, four 64-bit lanes by two banks of 128 beats), the subtract stage, the apply stage, the egress skid buffer and a copy of the stream controller.

The combiner contains the min-sum core (64 position slices), the correction store with its accumulate path, four scrambler generators, the lockstep check and its own copy of the stream controller.

The top contains the AHB-Lite register block (fabric clock domain), the stripe sequencer, the sensor readout with the divide-by-16 sensor clock, the core reset synchronizer and its pipelined distribution, and the clock-domain crossings between the register block and the core.

The planned sizes of the combiner and the top were corrected from their first placements, and the engine then comes to about 125,000 placed cells.
The egress depth ``EGRESS_DEPTH`` (skid entries of a page channel) is the sizing parameter.
It may lie between 4 and 7 and is set to 4 (see Egress and stall).
It is set in the package ``sre_pkg``, so that every copy of the stream controller uses the same value and no instance overrides a parameter.

Arithmetic
----------

Number formats
~~~~~~~~~~~~~~

An APP, an intrinsic and a combiner result are 5-bit two's complement values.
All of them saturate symmetrically to the range -15 to +15, so a magnitude always fits in 4 bits.
An incoming APP of -16 is taken as -15.
An extrinsic is a 4-bit two's complement value, saturated symmetrically to -7 to +7.
A positive value stands for bit 0, and the hard bit of a value is 1 when the value is negative.
Zero counts as positive.

Position ``i`` (0 to 63) of link ``k`` lies in ``west_data[320k + 5i + 4 : 320k + 5i]`` and in ``east_data[256k + 4i + 3 : 256k + 4i]``.

Page channel
~~~~~~~~~~~~

For beat ``b`` of round ``r`` and position ``i`` on page ``k``:

#. ``A = APP``, with -16 replaced by -15.
#. ``E_old`` is the extrinsic that page channel ``k`` sent for the same beat and position in round ``r - 1``, and 0 in round 0.
#. The intrinsic is ``I_k = sat15(A - E_old)``.
#. The combiner returns ``R_k`` (below), and the extrinsic sent east and stored is ``E = sat7(R_k)``.

Combiner
~~~~~~~~

Let ``F`` be the number of failing pages (2 to 4), served by links and page channels 0 to ``F - 1``.
For beat ``b``, position ``i`` and each page ``j < F``:

* ``m_j`` is the smallest ``|I_k|`` over the other failing pages ``k != j``, ``k < F``.
* ``s_j`` is the XOR of the hard bits of ``I_k`` over the same pages, XORed with the correction bit ``C[b][i]``.
* ``R_j = s_j ? -max(m_j - offset, 0) : max(m_j - offset, 0)``, where ``offset`` is the 4-bit OFFSET register (0 to 15).

Pages ``j >= F`` get ``R_j = 0`` and their page channels send nothing.

Correction word and scrambler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stripe has ``M`` members (1 to 32), numbered 0 to ``M - 1``.
Bit ``m`` of the failing mask is set when member ``m`` failed.
The correction word of beat ``b`` is

``C[b] = XOR over good members m of H_m[b]  XOR  XOR over all members m of S_m[b]``

where ``H_m[b]`` is the 64-bit hard-bit word of member ``m`` (bit ``i`` is the hard bit of its APP at position ``i``), and ``S_m[b]`` is its scrambler word.

Each member's scrambler is a 32-bit xorshift generator.
Its seed is ``base + m * stride`` modulo 2^32, from the SCRAMBLER_BASE and SCRAMBLER_STRIDE registers.
One step is ``x ^= x << 13; x ^= x >> 17; x ^= x << 5`` on 32 bits.
From state ``x_b`` the generator makes ``w0 = step(x_b)`` and ``w1 = step(w0)``, and ``S_m[b] = {w1, w0}`` (``w0`` in bits 31 to 0).
The next state is ``x_{b+1} = w1``, and ``x_0`` is the seed.
A seed of zero gives a word of zeros on every beat, as xorshift does.

Job
---

A job recovers one stripe.
Firmware writes the configuration registers and then START.
The job then runs an accumulation phase and a number of rounds, and ends with a completion interrupt.

Accumulation
~~~~~~~~~~~~

The combiner builds the correction word of each of the 256 beats before the first round.
Members are taken in passes of four in ascending order: pass ``p`` covers members ``4p`` to ``4p + 3`` that are below ``M``, and there are ``ceil(M / 4)`` passes.
In each pass the good members stream their APPs for all 256 beats, and only the hard bits are used.
The ``g``-th good member of a pass (counting from 0 in ascending member order) streams on link ``g``.
Links above the pass's good-member count carry no beats for that pass.
The scramblers of all members of the pass are included, failing members too.

A pass with no good member has no west traffic.
The engine then makes its 256 beat sets itself, with hard bits of zero.

The first pass writes its words without reading the store, which clears the previous job's words.
Later passes read the store and write it back, so a pass runs at most one beat set every two cycles, and ``west_ready`` follows that rate.

Rounds
~~~~~~

In every round each failing page streams its 256 beats, and failing page ``k`` in ascending member order uses link ``k``.
The round limit (ROUND_LIMIT, at least 1) gives the number of rounds.
The first beat set of round 0 enters at least two cycles after the last beat set of the last pass, as in a pass.
That spacing keeps the last write of the accumulation apart from the rounds' reads of the single-port correction store.
Rounds follow each other with no gap.

End of a job
~~~~~~~~~~~~

A job ends after the last beat set of the last round has entered and its extrinsics have all been accepted on the east.
STOP ends a job early.
Once STOP has reached the engine no further beat set enters, beats waiting in the ingress buffers are discarded, and beats already in the pipeline are delivered east as usual.
STOP reaches the engine within 7 core cycles of the fabric edge at which it takes effect, and no beat set enters after that.
The job then ends as above and reports DONE, with STATUS.STOPPED set.
A STOP that reaches the engine after the last beat set of the last round has entered changes nothing, and STOPPED stays clear.
From release 1.5 a temperature alarm can stop the job too, when firmware has set TEMPERATURE_LIMIT.STOP_ON_ALARM.
The register block then raises the stop request in the cycle of the alarm, and the core cannot tell it from a STOP written by firmware.

Decoders must send a job's first beat only after STATUS.RUNNING is set.
West beats that arrive while no job runs, and after the last beat set of a job has entered, are accepted and discarded.
Within a job a link holds the beats that it receives until a phase uses them, so a link whose beats arrive early for the next pass or round is stalled by ``west_ready`` and loses nothing.

Pipeline
--------

Edges of ``core_clk`` are counted from the edge that accepts a west beat (edge 0), with no stall and no skew.
The pipeline stages are numbered from the edge at which the beat set enters, so stage ``n`` is loaded at edge ``n + 1``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Register or action
   * - 0
     - page channel, west edge; top, beside the link's ports
     - ingress slot; the page channel's registered ``west_valid``; the top's ``west_taken`` register
   * - 1
     - every partition
     - ``west_taken`` registered at the partition's input
   * - 2
     - page channel
     - beat set enters: APP stage; extrinsic store read
   * - 3
     - page channel
     - intrinsic (APP minus the stored extrinsic, saturated)
   * - 4
     - page channel, combiner side
     - boundary output register
   * - 5
     - combiner
     - boundary input register
   * - 6
     - combiner
     - minimum, second minimum, its page, sign product; correction store read
   * - 7
     - combiner, page side
     - result with offset and correction, boundary output register
   * - 8
     - page channel
     - boundary input register
   * - 9
     - page channel
     - apply (saturate to 4 bits); extrinsic store write
   * - 10
     - page channel
     - transport east
   * - 11
     - page channel, east edge
     - egress output register; ``east_valid`` high
   * - 12
     - sink
     - extrinsic accepted with ``east_ready`` high

Latency counts from the edge that accepts a west beat to the edge that accepts its extrinsic on the east, 12 cycles with ``east_ready`` held.
The bound is 14 cycles with lockstep arrival and with west skew of up to 2 cycles, which delays a beat set until its last beat arrives.
The registered handshake (see Flow control) takes the cycle that was kept for a transport register, so no further register may be added on the path.

The read of the extrinsic store at edge 2, followed by the subtract and saturation into the intrinsic register at edge 3, is the critical path of the page channel.
The macro's clock-to-output is 218 ps typical, 240 ps with the 10% derate for a view that is only typical, which leaves about 600 ps for pins, wire, subtract and saturation.
The read address is the index of the entering beat, which the stream controller knows a cycle ahead.

A stall may freeze the pipeline right after a read.
The macros give X on a disabled read and their Liberty promises no hold of the output, so each memory wrapper keeps the read word valid through a freeze with a hold register.

The extrinsic store is read for beat ``b`` at its edge 2 and written at its edge 9.
The next read of the same address comes a round (256 beat sets) later, so read and write never meet on one address.
An assertion in the store wrapper checks this in every simulation.
In round 0 the read word is not used, since the subtracted extrinsic is zero, so the uninitialised store does no harm.

The combiner reads the correction store at edge 6 of every beat of a round.
In accumulation the first pass writes at edge 6, and later passes read at edge 6 and write the updated word at edge 7.

Flow control
------------

Stream controller
~~~~~~~~~~~~~~~~~

Every partition runs an identical copy of the stream controller (module ``stream_controller``).
The copies never see a raw handshake port.
For each link the top registers the transfers at the ports, beside the link's ports: ``west_taken[k]`` is ``west_valid[k]`` and ``west_ready[k]``, and ``east_taken[k]`` is ``east_valid[k]`` and ``east_ready[k]``, both as driven at the ports.
The top delivers ``west_taken[3:0]``, ``east_taken[3:0]``, the job's start and stop pulses and the core reset to all five partitions with equal latency, with a whole cycle for the wire, and each partition registers them at its input.
Every copy therefore learns of a transfer at edge ``e`` from its registered inputs during the cycle after edge ``e + 1``.
The job configuration is held static by the top for the whole job.
From these every copy computes the same ingress occupancies, skid occupancies, ``enter`` and ``advance`` in the same cycle, with no signal looping between partitions.
Each copy also derives the job's schedule (passes, link masks, rounds) from the configuration, so phase changes need no message.

Page channel ``k`` alone also takes the raw ``west_valid[k]`` and ``east_ready[k]`` of its own link, through pins beside its link's data pins.
It registers ``west_valid[k]`` and uses it for its own ingress slots and ``west_ready[k]``, and it pops its egress buffer on ``east_ready[k]``.
No raw port reaches a clock gate's enable or a stream controller copy in the cycle in which it arrives.

Ingress
~~~~~~~

Each page channel holds its link's beats in ``INGRESS_SLOTS`` (3) ingress slots, used in turn.
At every edge at which ``west_ready`` is high, ``west_data`` is written into the slot after the last beat that was kept.
A beat was accepted at an edge if ``west_valid`` and ``west_ready`` were both high there.
The page channel learns of the acceptance one cycle later from its registered ``west_valid``, and counts the beat then.
The other copies, and its own copy for the schedule, count it a cycle after that, from ``west_taken``.
The page channel's count therefore leads the shared count by at most the one beat that ``west_taken`` still carries, and a beat set enters only when the shared count of every link that it uses is not zero, so the slot that enters always holds its beat.

``west_ready[k]`` is registered in page channel ``k``.
It is high for the next cycle when the page channel's count after the current edge, plus the beat accepted at the current edge, is at most two.
The stream controller gives the two candidates, for a beat taken at the edge or not, and the register picks one by the raw ``west_valid`` and its own value, so the raw port reaches only this register.
The slots are therefore never overrun, and a link streams one beat per cycle when beat sets enter every cycle: each beat enters two edges after it lands, and at each edge one slot is read, one holds the beat that landed at the edge before, and one is written.
A link whose ``valid`` was low in a cycle keeps its ``west_ready``, so the wait for the late links of a beat set never grows the skew of a round beat set beyond what the decoders sent.
Counting that beat as if it had come, which needs no raw port at the register, lost a link a cycle of ``west_ready``, and the latency then reached 15 cycles with skew.
Four slots would avoid that too, at 320 more flops in each page channel, and they overflowed the global route by 1,300 to 2,700 edges over the store macros.

A beat set enters the pipeline at an edge when every link that the current phase uses holds a beat in the shared count, the pipeline advances, and in a pass the half-rate slot allows it.
A link that the current phase does not use holds its beats.
In the accumulation a link accepts no more beats than the passes take from it, so a round beat is never accepted before the rounds begin and waits no longer than the skew of its beat set.
This keeps the latency bound for round 0 too.

A beat is kept when the job holds beats (a pass or the rounds) in the cycle after its acceptance, in both counts alike.
After every edge after which the job holds no beats, both counts are zero and both slot pointers are back at slot 0, in every page channel.
A job leaves the passes and rounds through the drain and idle phases, so the job holds no beats for at least two cycles, and the shared count also drops a beat that was accepted in the job's last holding cycle.
Outside a job, after a job's last beat set has entered and after STOP, beats are therefore accepted and dropped at once, and ``west_ready`` stays high.
Beats on one link are never reordered.

Egress and stall
~~~~~~~~~~~~~~~~

The egress buffer of each page channel has ``EGRESS_DEPTH`` entries: the east output register and ``EGRESS_DEPTH - 1`` slots used in turn.
Every push from the transport stage writes the slot at the write pointer, through a clock gate whose enable is the push and the pointer alone.
The beat goes straight into the output register as well when no slot holds a beat and the output register is empty or being taken, and the write pointer then stays, since the slot holds nothing that is needed.
Otherwise the write pointer moves on, and the output register loads from the oldest slot when it is empty or being taken.
The raw ``east_ready`` of the link thus moves only the write and read pointers, the slot count and the output register, which holds its value through a feedback multiplexer and has no clock gate.

Every copy counts the beats of every skid from the pushes, which it computes itself, and the pops that ``east_taken`` reports.
``advance`` is high unless some page channel that the round uses has a full skid by that count while a beat waits in the transport stage.
When ``advance`` is low, every pipeline register and every memory enable in all five partitions is frozen in the same cycle.

The count sees a pop two edges after it, so after each edge it exceeds the beats in the skid by at most the pop of that edge.
With ``east_ready`` held, a beat pushed at an edge is taken at the next, so the skid holds one beat after each edge and the count shows two.
The next push finds the count below ``EGRESS_DEPTH`` for any depth of 3 or more, and the pipeline never stalls.
Since a push is allowed only while the count is below the depth and the count never falls short of the beats in the skid, the skid is never overrun at any depth.
``EGRESS_DEPTH`` is therefore set to 4, the smallest value of the permitted range of 4 to 7.
Throughput does not depend on the depth while ``east_ready`` is held.

Lockstep check
~~~~~~~~~~~~~~

Each page channel sends the beat index and a valid bit with every intrinsic word.
The combiner checks that the beats it receives from the links in use are all valid and carry the beat index that its own controller copy expects.
A mismatch sets LOCKSTEP_ERROR in the status and raises its interrupt.
The job goes on, and its results are not to be trusted.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``core_clk``
     - port
     - 909 ps
     - partitions and all core logic
   * - ``fabric_clk``
     - port
     - 2.0 ns
     - register block; asynchronous to ``core_clk``
   * - ``sensor_clk``
     - generated, ``core_clk`` / 16
     - 14.544 ns
     - sensor clock pin only

``sensor_clk`` is bit 3 of a 4-bit counter in the core domain, driven to the sensor through a clock buffer.
It rises at the core edge at which the counter becomes 8.
The sensor's outputs settle 1.2 ns after its rising edge, which is more than one core cycle.
The readout captures them at the core edge at which the counter becomes 12, four core cycles (3.6 ns) after the sensor edge.
The sensor's ``enable`` input changes only at the core edge at which the counter becomes 0, eight core cycles away from either sensor edge, which covers its 0.4 ns setup and 0.1 ns hold.
Both paths are multicycle paths, and an assertion in the readout checks that a capture never falls within two core cycles after a sensor clock edge.

Modes are ``func`` and ``shift``.
In ``func`` both clock ports run at the periods in the table, and the crossings are not specified for others.
In ``shift`` both clock ports run at 10 ns, ``scan_en`` and ``test_mode`` are 1, and ``sensor_clk`` is 160 ns.
Uncertainty is 27 ps for setup and 8 ps for hold in both modes, with 5% on-chip variation on cells and nets.
Setup is timed at SS (0.63 V, 100 C), hold at SS and FF, and power at TT.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Crossings exist only at the top, between the register block and the core.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - start request
     - fabric to core
     - two-flop synchronizer, level held until the core acknowledges
   * - stop request
     - fabric to core
     - two-flop synchronizer, level
   * - job configuration
     - fabric to core
     - transfer registers, loaded only at an accepted START and without reset, sampled by the core only after the synchronized start request rises
   * - core done, core busy, core ready
     - core to fabric
     - two-flop synchronizers, levels
   * - lockstep error
     - core to fabric
     - two-flop synchronizer, a level held from the first mismatch until the core takes the next job
   * - round count, stopped flag
     - core to fabric
     - changed by the core only when a job records its end, sampled by the fabric after the synchronized done rises
   * - sensor enable
     - fabric to core
     - two-flop synchronizer, static
   * - sensor readings
     - core to fabric
     - held by the core for 16 core cycles after a toggle, sampled by the fabric after the synchronized toggle changes while the synchronized core ready is high or was high in either of the two fabric cycles before

Resets
------

Core reset
~~~~~~~~~~

``core_rst_n`` is asynchronous and active low, and must stay low for at least one ``core_clk`` period (909 ps).
It clears the two flops of the core reset synchronizer at once, and the synchronizer releases two ``core_clk`` edges after ``core_rst_n`` rises.
A counter then stretches the reset by 16 core cycles, so the internal core reset lasts at least 18 core cycles (16.4 ns), more than four fabric periods.
The stretched reset is a register at the top, and every partition registers it once more at its input, so it reaches every partition and the top's own core logic in the same cycle.

The local reset of every partition is high from the second core edge after ``core_rst_n`` falls, and low from the twentieth core edge after it rises.
Each partition ANDs ``west_ready`` and ``east_valid`` with the inverse of its local reset, so no handshake completes while the logic behind the port is in reset.
The top ANDs both once more with the inverse of the reset synchronizer's output, which rises as soon as ``core_rst_n`` falls.
The ports are therefore quiet from that moment on, and the random state of a partition at power-up, before the reset has reached it, is never seen at a port.
A partition may still take a beat in the two cycles before its local reset rises, which no source has sent, and the reset discards it with every beat in the pipeline.
The synchronizer's two flops are the only flops outside the scan chains, and ``test_mode`` bypasses them.

The start handshake has four phases.
The core holds done until it sees the start request fall, and core busy is high while a job runs or done is held.
The core acts only on a start request that rises after its own reset has ended.
The core reset does not touch the register block's configuration.
The register block sees the core reset through the synchronized core-ready level.
When that level falls while a job is pending or running, the register block ends the handshake, sets ABORTED and raises the interrupt.
While it is low, START is refused with an ERROR response.
The sequencer keeps its round count and stopped flag through the reset, because the register block can still sample them on synchronized done and ready levels from before the reset.

The sensor readout takes no reading while it is in reset.
Its reading toggle is cleared once in every core reset, 8 core cycles into the stretch while core ready is low, and the register block does not take that change as a reading (see Clock-domain crossings).

Fabric reset
~~~~~~~~~~~~

``fabric_rst_n`` is active low and is released synchronously to ``fabric_clk``, as AHB requires.
The register block uses it directly as a synchronous reset, so a transfer in the first cycle after its release is served.
It clears every register of the register block and the start and stop requests, but not the transfer registers.
STOP_ON_ALARM is one of those registers, so it reads 0 after a fabric reset.

A job that runs during a fabric reset goes on with the configuration that it copied at its start, and completes without DONE or an interrupt.
STATUS.BUSY stays set until the core is idle again.
Where the reset meets a standing start request, it sets a flag in the register block that keeps BUSY set until the synchronized core busy rises or the synchronized core ready falls.
A START accepted at the last fabric edge before ``fabric_rst_n`` falls has raised the start request for one fabric cycle (2.0 ns), which spans at least two core edges.
The core therefore always takes that job, with the configuration that START loaded into the transfer registers, and it completes silently.
The core needs no view of the fabric reset.
A START accepted while the core still finishes a job that a fabric reset cut off waits, with BUSY set and RUNNING clear, until the core is idle.
STOP during that wait ends the old job and also stops the new one as soon as it starts.
STOP while BUSY is set after a fabric reset, and a temperature alarm once firmware has set STOP_ON_ALARM again, end the job that the reset cut off early, and it still reports nothing.

Scan and clock gating
---------------------

Scan is full.
Every flop but the two of the core reset synchronizer is a scan flop.
Each partition has its own chains of about 1,000 flops each, in one clock domain each, brought to the top's ports.
The page channels have five chains each, the combiner four, and the top two (one in each domain), 26 in all.
ASAP7's scan flop has only an inverted output, so every chain inverts once per flop.

Clock gates are ``ICGx1`` cells behind the wrapper ``clock_gate``, with the test enable tied to ``scan_en``.
They are enabled per pipeline stage by ``advance`` and the stage's valid, per skid entry, and per register write.
A clock gate in front of registers with a reset has that reset ORed into its enable, so the reset loads them even when no write is pending.
Core logic uses synchronous resets, which suits scan flops that have no asynchronous reset.

Floorplan
---------

The die is a rectangle whose height is 1.3 times its width, fixed at RTL freeze from the utilization targets (52% in a page channel, 48% in the combiner, cells and macros over the core area, as placed).
From north to south it holds:

.. list-table::
   :header-rows: 1

   * - Row
     - Content
   * - 1
     - ``u_page_channel_0``, full width, combiner side facing south (mirrored)
   * - 2
     - ``u_page_channel_1``, same orientation
   * - 3
     - ``u_combiner`` at the west, the sensor pocket east of it, the top logic region east of that
   * - 4
     - ``u_page_channel_2``, combiner side facing north
   * - 5
     - ``u_page_channel_3``, same orientation
   * - south
     - port buffers, clock roots, scan and register port pins

Channels between rows are about 4 um wide, and 4 um channels run along the west and east edges for the port buffers, the ``west_taken`` and ``east_taken`` registers and their vertical runs to the five partitions.
No top channel is wider than 12 um.

Each page channel spans the die from west to east, so its APP link enters at its west edge and its extrinsic link leaves at its east edge.
Its 649 combiner-side pins sit on the combiner-side edge within the combiner's x range, bit-sliced so that position ``i`` of every page lines up with combiner slice ``i``.
Channels 1 and 2 reach the combiner across one channel, and channels 0 and 3 reach it on top-level M7, which runs vertically over channels 1 and 2.
The eight store macros stand along the far edge of the page channel in mirrored pairs whose pin edges share a channel, within the combiner's x range.
The egress skid lies at the east end.

The sensor (14 x 10 um, with a 4 um cell-free halo, M1 to M6 blocked over both) stands unrotated, 14 um wide, in the pocket east of the combiner.
ASAP7 is a FinFET process with one gate direction, so the sensor may only be placed in R0, MX, MY or R180, and its LEF declares ``SYMMETRY X Y``.
The combiner's east edge lies at most 4 um east of the die center, and row 3's height absorbs the combiner's area.
The floorplan script places the sensor from the die center, so its center lies at most 4 + 4 + 7 = 15 um east of the die center, inside the 30 um limit whatever the final areas.
Its pins are on M7, because M1 to M6 are blocked over the halo.

Partitions route on M1 to M6 and the top on M1 to M7, and M8 and M9 carry power.

Power
-----

Partitions use M1 and M2 rails with M5 and M6 straps and grids over the SRAMs, and bring their supply pins out on M6.
The top adds M7 straps that land on those pins, and an M8 and M9 mesh.
Bumps stand on a staggered VDD and VSS array of 50 um pitch per rail, each modelled as source points on the M9 straps under its pad.
The sensor's own 0.7 V supply VDDA (0.6 mA) takes the array site nearest the sensor in place of one VDD or VSS bump, and the bump map records which one it replaces.
A stack from M9 to M7 brings VDDA to the sensor's pin, with the VDD and VSS mesh kept clear of it.
Ground is shared.

The static drop limit of 2% per rail is shared out as 0.5% inside a partition and 1.5% at the top, since the drops add.
SRAM power is taken as 1.6 mW per 1R1W macro and 1.2 mW for the 256 x 64 macro, 52.4 mW in all.

Timing budgets
--------------

The top's ports carry the budgets of the specification: 365 ps input and 455 ps output delay on the west and east links, and 0.9 ns on the register port and the interrupt, against the clock of each port.
The partitions' own port budgets follow from their boundary registers.
Every partition input and output is registered on its own side of the boundary, so each crossing between partitions, or between a partition and the top, is a path from a register in one level to a register in the other.
Each level is given half of the period on its side of such a path: 450 ps input and output delay on the pins between levels.
The link pins of a page channel at the die's edge keep the top's budgets, less 50 ps for the top's port buffer.

Verification
------------

The reference model in ``model/`` is bit-exact and produces the cases in ``tests/cases/``.
The self-checking top-level testbench in ``tb/`` checks the engine against those cases.
Its workload run streams several four-page rounds with ``east_ready`` held, prints ``FIGURE latency_cycles N`` (the largest distance from west acceptance to east acceptance) and ``FIGURE round_cycles N`` (from the first west beat of a round to its last extrinsic, both counted), and gives the activity for power.
