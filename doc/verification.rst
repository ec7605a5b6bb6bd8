Verification
============

The top-level testbench (``tb/stripe_recovery_tb.sv``) drives the engine at its ports and checks it against the cases that the reference model writes into ``tests/cases/``.
It was written from the specification and the interface specification, without reference to the RTL.
The one exception is the ``lockstep`` run, which injects a hardware fault through the top ``lockstep_fault_tb`` (``tb/lockstep_fault_tb.sv``) and takes only the forced signals' hierarchical names from the RTL.
Each run is selected with ``+test=NAME`` and reads ``+period_ns`` for the core clock, and the fabric clock runs at 2.0 ns.

Testbench
---------

Every case holds its configuration, the west beat sets in job order (all passes, then all rounds) and the expected extrinsics of every round beat set.
We drive each west link from its own list of beats, so bubbles and skew are set per link, and we check each east link in order against its own expected beats.
Beat sets that the engine makes itself (a pass with no good member) are not sent.

The bench is built from a few parts:

* West drivers. A link offers its next beat when its own gap has passed and, in the measuring runs, when the common decoder schedule allows it. An offered beat is held until it is taken.
* East sinks. ``east_ready`` is held, dropped at random, or dropped in a planned stall window on chosen links.
* Port monitor. Levels are sampled at the falling core edge, which describes the handshake of the next rising edge. It records the edge of every west and east acceptance, compares every extrinsic bit-exactly, and checks the protocol rules below.
* Register master. One process runs AHB-Lite transfers with an address and a data phase and takes ``ahb_hready`` from ``ahb_hreadyout``. It can place the address phase of a second transfer beside a write's data phase, where it waits through any wait state. It checks that a word write to CONTROL has exactly one wait state with ``ahb_hresp`` low, that every other transfer has none, and that an ERROR takes exactly two cycles, after the wait state for a refused START.
* Master hold check. While ``ahb_hready`` is low the bench must keep its write data, and in a wait state also the address phase beside it. A monitor checks this at every falling fabric edge.
* Sensor stimulus. The package ``sensor_stimulus`` holds the temperature and droop codes that the sensor model converts.
* Fault injection. The top ``lockstep_fault_tb`` instantiates the bench and, when the ``lockstep`` run asks for a fault, forces the beat index or the beat valid that one page channel sends to the combiner for three core cycles, then releases it. The data path is untouched, so every extrinsic is still checked against the model. Run under the bench's own top, the ``lockstep`` run fails because no fault arrives.

A run passes when its last line is ``BENCH PASS``.
Each failed check prints ``ERROR`` with the time, and the run ends with ``BENCH FAIL``.
A watchdog ends a run after 120 us of simulated time.

Checks in every run
~~~~~~~~~~~~~~~~~~~

* Every extrinsic equals the model's, in order per link, and no east beat is offered when none is due.
* ``east_valid`` and ``east_data`` hold while ``east_ready`` is low.
* After a fall of ``core_rst_n`` after core edge F and a rise after edge R, ``west_ready`` and ``east_valid`` are low from edge F + 2 up to and including edge R + 19, since the local reset is high from the second edge after the fall and low from the twentieth edge after the rise.
* While no job runs, ``west_ready`` is high on every link.
* After reset, ``west_ready``, ``east_valid``, ``irq``, ``ahb_hreadyout`` and ``ahb_hresp`` are never unknown.
* At the end of every job, STATUS reads exactly CORE_READY and DONE (and STOPPED where expected), only DONE is set among the job bits of IRQ_STATUS, ROUND_COUNT matches, and ``irq`` equals the OR of IRQ_STATUS AND IRQ_ENABLE.
* Every poll of STATUS during a job reads one of the values of a running or ending job, so a LOCKSTEP_ERROR fails every run but ``lockstep``, which expects it after each injected fault.
* The START of a job usually carries a STATUS read in its wait state, and that read must already show BUSY.

Measurement
~~~~~~~~~~~

Latency is the number of core edges from the acceptance of a west beat to the acceptance of its extrinsic, matched by order on each link.
``latency_cycles`` is the largest over every beat of every round.
For each round, ``round_cycles`` counts from the first west beat accepted in the round to the last extrinsic of the round accepted, both edges included, and the largest over the rounds is printed.
The limits are 14 cycles of latency, 270 cycles per round and 256 cycles of round streaming beyond the latency.

The decoders offer round 0 straight after their last pass beat, plus two cycles for every trailing beat set that the engine makes itself.
The engine holds ``west_ready`` low until the last beat set of the accumulation has entered, which is up to eight cycles after a link's last pass beat, so the first round beats wait at the port.
Latency counts from acceptance, so round 0 is measured like every other round.
With ``east_ready`` held the workload run gives 12 cycles of latency and 268 cycles per round, and the skew run gives 14 cycles.

Test plan
---------

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - What it checks
     - Covers
   * - ``workload``
     - case workload (8 members, 4 failing pages, 4 rounds), ``east_ready`` held, rounds sent in lockstep
     - results, ``FIGURE latency_cycles`` and ``FIGURE round_cycles`` within their limits, every round beat on every link taken one cycle after the previous one
     - R1, R3, throughput and power activity
   * - ``stalls``
     - once ``west_ready`` is high on every round link after the accumulation, 104 isolated bursts of one to four beat sets, each with a stall of 1 to 8 cycles starting 0 to 12 cycles after the burst's first west beat, on one link or on all, then the rest of the job under random back-pressure
     - results, each burst taken at the edge it was offered for, hold of east beats
     - R4
   * - ``skew``
     - case workload with per-link skew of up to 2 cycles and common bubbles in the decoder schedule, random bubbles in the passes
     - results, ``FIGURE latency_cycles`` at most 14
     - R3
   * - ``pages``
     - cases pages2, pages3, app16, members2, members3 and members7 in turn, with bubbles and random back-pressure
     - results, links of unused pages stay silent, APP of -16 with offset 0, pass link counts where the member count ends a pass early (two members that both failed, good members in the last slots of a pass)
     - R5, two and three failing pages, stripes of 2, 3 and 7 members
   * - ``accum``
     - case accum32 (32 members, pass 1 without a good member), 30% bubbles of 1 to 3 cycles per link in the passes
     - results, which depend on every correction word
     - R2, pass without west traffic
   * - ``core_reset``
     - ``core_rst_n`` alone at 14 points of a job: in a pass, in streaming rounds, 0 to 7 cycles after the job's last west beat, and two pulses shorter than a core cycle (one between two edges, one across an edge); after each, a STATUS read in the first fabric cycle, START attempts until one is taken, and a new job. Then 26 jobs end with a 3 ns pulse of ``core_rst_n``, every 0.3 ns from 1.2 to 5.4 ns after the last extrinsic of case members3 (one round) is taken, and every 0.4 ns from 13 to 17 ns after the edge at which STOP takes effect in round 1 of case members2 run with ROUND_LIMIT 3. Before each of them that follows a DONE, a whole members2 job brings ROUND_COUNT back to 2.
     - reset window of the link ports, START refused while the core is in reset, ABORTED and its interrupt, configuration kept, every new job exact up to its own reset and the last one complete, and at a job's end either DONE with ROUND_COUNT 1 (with STOPPED for the stopped job, and equal numbers of extrinsics on its links) or ABORTED with ROUND_COUNT still 2, each with only its own interrupt
     - R8, R10
   * - ``fabric_reset``
     - ``fabric_rst_n`` alone in round 3 of a job, released with a write of IRQ_ENABLE in its first cycle, then a fabric reset that falls just after the edge ending a START's wait state, then a normal job. Then case members3 is started 20 times with ``fabric_rst_n`` low after the edge S at which START takes effect (at S+1 alone ten times, at one edge from S+2 to S+6, and at S+1 and S+2 five times), with S placed in each fifth of the core period and a STATUS read in the first cycle after the release.
     - jobs finish exactly on the links with BUSY set until they end, no DONE and no ``irq``, the write and its read back, registers cleared, the cut START runs with its configuration, STATUS exactly CORE_READY and BUSY from the first read after a short reset until the job's last extrinsic
     - R7, R9, R10
   * - ``registers``
     - reset values, write then read back with the read overlapping the write's data phase, CONTROL written with a read of it in the wait state, read-only writes, hsize other than word, unaligned and unmapped addresses, seven illegal configurations each followed by a legal job, writes refused while busy, a START with a MEMBER_COUNT write in its wait state
     - ERROR in two cycles and nothing changed, CONTROL reading 0, CONFIG_ERROR and its interrupt seen by the STATUS read in the START's wait state, the MEMBER_COUNT write refused because BUSY is already set, IRQ_STATUS write-1-to-clear, ``irq`` against IRQ_STATUS AND IRQ_ENABLE
     - R7, R11
   * - ``jobs``
     - STOP with no job and a STATUS read in its wait state, jobs backtoback_a and backtoback_b back to back, START with STOP while busy, a 4-round job whose decoders stop after round 1 and then STOP, STOP in the middle of round 2 while the decoders keep sending, then a short job
     - results, DONE and its interrupt, ROUND_COUNT, STOPPED, equal numbers of extrinsics on every link after STOP, later beats taken and dropped
     - R6, round limit, STOP
   * - ``discard``
     - beats sent while no job runs, a fifth round sent after a 4-round job, more beats between jobs, then a short job
     - every such beat taken at once and nothing sent east, the next job exact
     - discard rules
   * - ``sensor``
     - sensor enabled through SENSOR_CONTROL with set stimulus codes, limits one code above, equal to and below a reading, the sensor disabled, and a reading during a job. Then 32 trials, each with the sensor on for 20 to 80 fabric cycles and off for 100, both limits set to 0 and ``core_rst_n`` alone for 5 to 35 ns, and in 16 of them a fabric reset before the limits are written. The bench counts the readings of a trial by their alarms, which it clears every two cycles.
     - TEMPERATURE and DROOP with bit 31, alarms at or above the limits only, an alarm that returns while its cause remains, ``irq``, and after each trial's core reset no alarm and TEMPERATURE, DROOP and STATUS as before it (bit 31 still clear after a fabric reset), with odd and even numbers of readings both among the trials
     - sensor readout
   * - ``lockstep`` (top ``lockstep_fault_tb``)
     - three jobs of case short: the beat index of page channel 1 inverted in its top bit in the round, then the beat valid of page channel 0 dropped in the pass, then no fault
     - LOCKSTEP_ERROR in STATUS while the job goes on, its interrupt and ``irq``, the STATUS bit kept after the interrupt is cleared, the job ending with DONE and exact results, START clearing the bit, no error in the clean job
     - lockstep check

Each check was seen to fail once, with a port wrapper that injected one fault at a time outside the repository: a flipped extrinsic bit, an ``east_valid`` dropped during a stall, a handshake blocked every third cycle, ``irq`` stuck low, ``west_ready`` low for a cycle while idle, a one-cycle ERROR response, an ``east_valid`` with no beat due and a ``west_ready`` held high while ``core_rst_n`` is low.
The wait-state checks were seen to fail with copies of the register block outside the repository: one without the wait state on CONTROL (caught by every run tried), one whose START took effect a cycle after the wait state (caught by fabric_reset) and one that answered a refused START at once, without the wait state (caught by registers, core_reset and jobs).
The master hold check was seen to fail with a copy of the bench that changed its write data and the waiting address in a wait state.
The last steps of the ``sensor``, ``fabric_reset`` and ``core_reset`` runs (core resets with the sensor off, short fabric resets after START and core resets at a job's end) were seen to fail on the RTL of commit f3a0e94.
The ``lockstep`` checks were seen to fail with copies of the lockstep check outside the repository: one that never reports a mismatch, and one that ignores the beat valid (caught by the dropped valid alone).

Rules the bench settles
-----------------------

The specification leaves a few points open, and the bench takes them as follows:

* STATUS may show DONE while BUSY and RUNNING are still set, and RUNNING may clear before BUSY. No other value is accepted during a job.
* After STOP, ROUND_COUNT is the number of whole rounds whose beat sets entered, which is the number of extrinsics on a link divided by 256.
* After a START cut by a fabric reset, RUNNING is not visible, so the decoders wait for STATUS.BUSY before they send.
* A START in the second transfer after a core reset gets ERROR, since BUSY or a clear CORE_READY refuses it at that time.
* An accepted START sets BUSY, or CONFIG_ERROR for an illegal configuration, at the end of its wait state, so the transfer whose address phase waits beside it already sees the new value.
* West beats that follow the last beat set of a job are sent at least eight cycles after a link's last job beat. The fate of a beat that arrives for a following job before the last beat set has entered is not specified, so no run sends one.

Not covered here
----------------

The sign-off bench may not reach inside the design, because it is also built against netlists, and the mutant check's netlist is flattened with no internal names.
The ``lockstep`` run is therefore not one of its runs and is started by hand (Verilator, top ``lockstep_fault_tb``, ``+test=lockstep``).
For the same reason the mutant check cannot see a lockstep check that never reports a mismatch.

The specification asks the testbench to assert that the extrinsic store is never read and written on one address in the same cycle.
That needs the store's own ports, which a top-level bench may not reach, so the assertion belongs in the store wrapper.
The capture window of the sensor readout is likewise asserted in the readout.
Scan shift and the four-state reset simulation are separate scripts.
