Three reset faults of the top and run T22
=========================================

Trials on the register port found three faults, each with a legal input: either reset applied alone, at any time.
All three lie in the top's register block and in what crosses to it from the core.
The page channels and the combiner are not touched, and the top is built again as run T22 on P16 and C8.

Faults and mends
----------------

A core reset made a sensor reading appear with no conversion.
The sensor readout cleared its reading toggle on the core reset, and the register block took every change of the synchronized toggle as a new reading.
With the toggle at 1, the clear arrived as a reading with bit 31 set and raised both alarms against limits of 0, in the trials with an odd number of readings, and after a fabric reset TEMPERATURE and DROOP read 0x8000_0000.
Gating the capture with the synchronized core-ready level alone is not sound, since it rests on two synchronizer bits that change in the same fabric cycle.
The toggle is now cleared by a pulse of the core reset block 8 cycles into the stretch (``reading_reset``), at least 9 core cycles after ``core_ready`` falls and 9 before it rises, and the readout takes no capture while it is in reset.
The register block takes a toggle change only while the synchronized core ready is high or was high in either of the two fabric cycles before.
The two cycles keep a reading captured just before the reset, whose toggle arrives up to three fabric cycles after the core edge.
Traced through the registers with one extra edge in either synchronizer, the clear reaches the register block at least one fabric cycle after the gate has closed, and at least two fabric cycles before the rise of core ready.

A fabric reset one edge long, right after the edge at which START took effect, made the first STATUS read after the release return 0x40.
``busy`` was the handshake's state or the synchronized core busy, and the reset returned the handshake to idle while the start request was still crossing to the core, whose busy had not yet crossed back.
A flop ``start_withdrawn`` is now set by a reset that meets a standing start request and keeps BUSY set until the synchronized core busy rises or the synchronized core ready falls, and a STOP written meanwhile stays requested until the core is idle.

A core reset in the DONE handshake reported DONE with ROUND_COUNT 0 and STOPPED clear.
The sequencer cleared its round count and stopped flag with ``core_done`` and ``core_ready`` on the reset, while the register block samples them on its synchronized done and ready, which show the levels from before the reset for two more fabric cycles.
The two registers now have no reset and load only when a job records its end, so the outcome is either DONE with the job's own figures or ABORTED with ROUND_COUNT unchanged.

The testbench
-------------

The last steps of the bench's ``sensor``, ``fabric_reset`` and ``core_reset`` runs follow the three inputs (verification notes, Test plan).
On the RTL before the mend (commit f3a0e94) the bench failed, and on the mended RTL (fb0c2ed, bench of d277704) it passes:

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mend
     - After
   * - ``sensor``
     - 32 errors, every trial with an odd number of readings (``IRQ_STATUS ... returned 0x00000030, expected 0x00000000``; TEMPERATURE ``0x800005a0`` after a fabric reset)
     - pass
   * - ``fabric_reset``
     - 8 errors, 8 of the 10 resets at S+1 (``STATUS 0x00000040 in the first cycle after a fabric reset at edge S+1``)
     - pass
   * - ``core_reset``
     - 16 errors, 9 of 15 pulses after the last extrinsic and 7 of 11 after STOP (``STATUS 0x00000044, ROUND_COUNT 0``)
     - pass, with 19 jobs ending DONE and 7 ABORTED
   * - the bench
     - ``FAIL bench 12 of 15 items passed``
     - ``PASS bench 15 of 15 items passed``

The top's function checks on the mended RTL (``signoff run --only bench,coverage,mutants -j 4``) passed bench and coverage, and mutants stayed open at 25 of 30 with the same draw and the same five survivors as T21, so the mutants row of ``signoff/pending`` stands.
``make check-reset-x`` and ``make check-lockstep`` pass on the mended RTL.

CI and the scan chains
----------------------

``make ci`` now runs ``check-scan-page_channel`` on the page channel's placement that CI builds (part ``check-scan``), so a landing that breaks the chain stitching fails CI.
On this machine it took 45 s on the page channel's ``3_place.odb`` (``scan_shift page_channel: PASS``, five chains of 873 to 874 flops, 0 bits wrong).
``.ci/run`` on a fresh clone of d277704 under ``env -i`` with an empty ``HOME`` then took 7 minutes 15 seconds and ended ``rc 0``, with ``=== check-scan passed in 45 s``, while the top's detailed route ran beside it at 7 threads.
On a fresh clone of 735e005, with nothing else running, it took 6 minutes 55 seconds (415 s) and ended ``rc 0``.

Run T22
-------

The top's flow (``make stripe_recovery-gds``) ran in the working tree at commit d277704, whose RTL is that of fb0c2ed and whose flow files are those of T21, on P16 and C8 (``make partitions`` rebuilt both bit for bit on this machine: ``6_final.odb`` sha1 f9c0991525 and 5c9d55be27), at the pinned 7 threads.
The flow took 52 minutes from synthesis to GDS (7 to placement, 13 for the clock tree stage), and the 12 spare islands and both top chains came out as before (``[INFO FLW-0987] Scan chain 24: 209 flops``, ``Scan chain 25: 364 flops``, against 208 and 361 in T21, for the new flops of the register block and the reset block).
Global route ended with setup +10.8 ps and hold +10.3 ps in the flow's own timing (T21 +10.4 and +10.6 ps).
The detailed route took 28 minutes and ended with no marker after its 5th iteration:

::

    [INFO DRT-0199]   Number of violations = 1821.
    [INFO DRT-0199]   Number of violations = 280.
    [INFO DRT-0199]   Number of violations = 196.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

No marker stood at the sensor keep-out's edge at any iteration, where T21 had held four from its 5th to its 15th (record 19).

T22's sign-off (``signoff run --record -j 8`` at commit cbfaabc, 25 minutes) ended **SIGNOFF FAIL** with 26 checks passed, on two misses of a few tenths of a picosecond to under two:

::

    FAIL  electrical   18 of 19 items passed, 25 s
            fail slew/func/SS: 1 pins over; worst input68/A 0.2505 ns (at most 0.25)
    FAIL  slack        31 of 33 items passed, 25 s
            fail hold/func/FF: -0.001778 ns (at least 0), west_valid[3] to west_taken[3]$_DFF_P_/D; 1 of 5430 endpoints miss, by 0.001778 ns in all
            fail hold/shift/FF: -0.00181 ns (at least 0), west_valid[3] to west_taken[3]$_DFF_P_/D; 1 of 5430 endpoints miss, by 0.00181 ns in all

``input68`` is the input buffer of ``ahb_hwdata[20]``, placed with the register block 127 um north of its pin in the south edge, so the port's own driver (BUFx2 in the constraints) drives the whole run.
``west_taken[3]`` hangs on a leaf 50 ps after the mean ``core_clk`` arrival to which the port budgets refer, and its input path already held one hold cell (HB3xp67) that fell 1.8 ps short at FF.

The closure ECO
---------------

``make stripe_recovery-eco`` runs ``flow/stripe_recovery/eco_closure.tcl`` on T22's routed database with the project's ECO library (``flow/lib/eco.tcl``) into the flow variant ``eco``, then the flow's final report and GDS on it.
It makes two changes and nothing else:

* a BUFx4 (``eco_port_ahb_hwdata_20``) beside the ``ahb_hwdata[20]`` pin, which takes over the run to ``input68``,
* the hold cell ``hold3610`` on the ``west_valid[3]`` path swapped from HB3xp67 to HB4xp67.

Both cells were legalized with every other cell locked (0.1 um at most), and the wires of their four nets were taken up and routed again.
The ECO's detailed route counted 372 markers in its first iteration, over the whole die and not only at the four nets, and cleared them in its 39th (``[INFO DRT-0195] Start 39th stubborn tiles iteration``, then ``Number of violations = 0``), in 41 minutes for the whole ECO.
In the ECO's own session the hold path reads +12.2 ps at FF and +264.7 ps of setup at SS, and no pin breaks the slew limit.
``flow/lib/variants.mk`` makes ``eco`` the top's result, which the checks, the views, ``make signoff`` (after ``stripe_recovery-gds``) and the top's sign-off configuration read.

Run E3 and its sign-off
-----------------------

E3 is T22 with the closure ECO.
Its sign-off (``signoff run --record -j 8`` at commit 29cc5de, 21 minutes) ended **SIGNOFF OPEN** with 28 checks passed and ``mutants`` open on its pending row alone:

::

    PASS  electrical   19 of 19 items passed, 20 s
    PASS  slack        33 of 33 items passed, 21 s
    PASS  routing      6 of 6 items passed, 264 s
    PASS  lvs          7 of 7 items passed, 662 s
    PASS  drc          3 of 3 items passed, 1252 s
    PASS  levels       2 of 2 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 594 s
    SIGNOFF OPEN stripe_recovery (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` read the partitions' sign-off reports of this machine: P16 and C8 both ended **SIGNOFF PASS** with 29 checks passed (``signoff run -j 8``, 8 and 11 minutes), with the figures of record 19.
The run wrote E3's figures to ``runs/signoff.csv`` (``--record``), where T22's own sign-off had written them before.

.. list-table::
   :header-rows: 1

   * - Figure
     - T21
     - T22
     - E3
   * - setup at SS, ``func``
     - +44.1 ps
     - +41.0 ps
     - +40.1 ps (``u_page_channel_1`` to ``west_ready[1]``)
   * - hold at FF, ``func``
     - +7.0 ps
     - -1.8 ps (``west_valid[3]`` to ``west_taken[3]``)
     - +4.9 ps (``east_ready[1]`` to ``east_taken[1]``)
   * - pins over the slew limit at SS
     - 0
     - 1 (``input68/A``, 250.5 ps)
     - 0
   * - static drop VDD / VSS / VDDA
     - 1.08 / 0.87 / 1.09%
     - 1.08 / 0.87 / 1.09%
     - 1.08 / 0.87 / 1.09%
   * - power on the workload
     - 116.3 mW
     - 116.2 mW
     - 116.2 mW
   * - cells placed, cell area
     - 5,659, 713.94 um2
     - 5,656, 709.91 um2
     - 5,657, 710.03 um2
   * - wire length
     - 158,540 um
     - 159,000 um
     - 159,003 um
   * - routing markers
     - 0
     - 0
     - 0
   * - mean ``core_clk`` arrival at the top's registers, SS (the sign-off's ``clock_arrival_core_clk_func_SS_ns``)
     - 510.3 ps (record 19, from the ``clocks`` check)
     - 484.2 ps
     - 485.2 ps

The project's checks
--------------------

``make -k checks`` passed every check on E3, P16 and C8 in 12 minutes.
Flat timing of E3 with the partitions' netlists and parasitics, against T21's (record 19):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - T21 setup / hold
     - E3 setup / hold
   * - SS ``func``
     - +12.6 / +27.6 ps
     - +12.6 / +27.6 ps
   * - SS ``shift``
     - +676.1 / +33.8 ps
     - +608.8 / +33.8 ps
   * - FF ``func``
     - +221.5 / +7.9 ps
     - +215.0 / +6.5 ps
   * - FF ``shift``
     - +799.6 / +9.6 ps
     - +772.3 / +6.5 ps

The scan trace of the top found 22,424 scan flops, every one on exactly one chain, with chain 24 at 209 flops and chain 25 at 364, and the shift passed on all 26 chains.
The static drop split is 1.40% VDD and 1.24% VSS with the page channel, against 2%, and the 18 spare flops still clock from ungated nets (``check_spare_clocks: PASS``).

Rebuilds
--------

A clean clone of cbfaabc, whose flow files are those of fb0c2ed, with its own build folder holding copies of P16 and C8, ran ``make stripe_recovery-gds`` under ``env -i`` with an empty ``HOME`` beside the runs above.
It gave T22's databases bit for bit: ``3_5_place_dp.odb`` 9449839d7a, ``5_1_grt.odb`` beabb763ab and ``6_final.odb`` 282988cdf7, in 55 minutes.
The same clone then took commit 29cc5de and ran ``make stripe_recovery-eco``, also under ``env -i``: its ECO route counted the same markers at every iteration, and it gave E3's ``6_final.odb`` bit for bit (87a906e7ab) in 37 minutes.

Hand-off views
--------------

``make views`` on E3, P16 and C8 with the sign-off extractions took 9.5 minutes and read every view back (``read_gds: PASS``, ``read_views ss``, ``tt``, ``ff: PASS``, each level in ``func`` and ``shift``: PASS).
The integration notes give E3's port timing beside T21's.

What was not run
----------------

* No clean ``make -j2 signoff`` of one commit built E3. Its figures come from the steps above, run in the working tree, with the top's flow, the ECO and the sign-off runs at the commits named.
* ``signoff run --release`` was not run at any level. With the mutants open, the top's cannot pass.
* The three bench steps are RTL simulation, so they cannot show a synchronizer that resolves late. The bounds of the mends come from the count of registers on each path with one extra edge per synchronizer.
