Rurutu-SRE interface specification
==================================

The engine has two APP-to-extrinsic link groups on the core clock, an AHB-Lite register port and an interrupt on the fabric clock, and test ports.
This document gives every port and register, the protocol of each, and the outcome wherever requests meet on one register or resource.
The arithmetic, the job and the pipeline are given in the Rurutu-SRE stripe recovery engine specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Side
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 909 ps
   * - ``fabric_clk``
     - in
     - 1
     -
     - south
     - fabric clock, 2.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - ``fabric_clk``
     - south
     - fabric reset, active low, released synchronously
   * - ``west_data``
     - in
     - 1280
     - ``core_clk``
     - west
     - APP links, link ``k`` in bits ``320k + 319`` to ``320k``, position ``i`` of a link in its bits ``5i + 4`` to ``5i``
   * - ``west_valid``
     - in
     - 4
     - ``core_clk``
     - west
     - one per link
   * - ``west_ready``
     - out
     - 4
     - ``core_clk``
     - west
     - one per link, registered
   * - ``east_data``
     - out
     - 1024
     - ``core_clk``
     - east
     - extrinsic links, link ``k`` in bits ``256k + 255`` to ``256k``, position ``i`` of a link in its bits ``4i + 3`` to ``4i``
   * - ``east_valid``
     - out
     - 4
     - ``core_clk``
     - east
     - one per link, registered
   * - ``east_ready``
     - in
     - 4
     - ``core_clk``
     - east
     - one per link
   * - ``ahb_hsel``
     - in
     - 1
     - ``fabric_clk``
     - south
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``fabric_clk``
     - south
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``fabric_clk``
     - south
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fabric_clk``
     - south
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``fabric_clk``
     - south
     - transfer size, only 2 (word) is served
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fabric_clk``
     - south
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``fabric_clk``
     - south
     - previous transfer on the bus has completed
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - south
     - this slave's transfer completes
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fabric_clk``
     - south
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``fabric_clk``
     - south
     - 0 OKAY, 1 ERROR
   * - ``irq``
     - out
     - 1
     - ``fabric_clk``
     - south
     - interrupt, level, active high, registered
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - test mode, bypasses the core reset synchronizer
   * - ``scan_in``
     - in
     - 26
     - both
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 26
     - both
     - south
     - scan chain outputs

In functional mode ``core_clk`` and ``fabric_clk`` run at the periods in the table, and the crossings are not specified for others.
``scan_en`` and ``test_mode`` are 0 in that mode, and ``scan_out`` reads 0.

Link protocol
-------------

Both link groups use a valid and ready handshake.
A beat is transferred at a rising edge of ``core_clk`` at which valid and ready are both high.
A source must hold its data and valid until the beat is transferred.
``west_ready`` and ``east_valid`` are low from the moment ``core_rst_n`` falls, and never high while the logic behind the port is in reset.

The decoders send the four links in lockstep, with skew of at most 2 cycles between the links of one beat set.
With ``east_ready`` held high the engine streams one beat per cycle on every link that a round uses, and returns the extrinsic of a beat 12 cycles after the beat was accepted, or at most 14 with the largest skew.
A pass of the accumulation runs at half rate.
A link takes no round beat before the last beat set of the accumulation has entered the pipeline, which is up to eight cycles after the link's last pass beat was accepted.
Which member or page a link carries in each phase of a job is given in the engine specification, section Job.

Beats arriving while no job runs are accepted and dropped.
The decoders must send a job's first beat only once STATUS.RUNNING is set.

AHB-Lite register port
----------------------

The register port is an AHB-Lite slave on ``fabric_clk``.
A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
OKAY transfers have no wait state, except a write to CONTROL: read data is driven in the data phase, and write data is taken at the end of the data phase.
A write to CONTROL takes one wait state, because a refused START is known only from its write data, and the command takes effect at the end of that wait cycle, where BUSY or CONFIG_ERROR is set.
An ERROR response takes two cycles: ``ahb_hreadyout`` is low in the first and high in the second, with ``ahb_hresp`` high in both.
A refused START gives its two ERROR cycles after the wait cycle, in which ``ahb_hresp`` is still low.
A write that gets ERROR changes nothing.
A read that follows a write to the same register returns the written value.

A transfer gets ERROR when:

* ``ahb_hsize`` is not 2 or ``ahb_haddr[1:0]`` is not 0,
* the address is not in the map,
* it writes a read-only register,
* it writes a configuration register (MEMBER_COUNT to OFFSET) while STATUS.BUSY is set,
* it writes CONTROL with START set while STATUS.BUSY is set or STATUS.CORE_READY is clear.

BUSY and CORE_READY are taken as they are in the transfer's address phase.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5352_0001
     - engine identifier
   * - 0x004
     - CONTROL
     - WO, reads 0
     -
     - bit 0 START, bit 1 STOP
   * - 0x008
     - STATUS
     - RO
     - 0, but BUSY and CORE_READY follow the core through a fabric reset
     - bit 0 BUSY, bit 1 RUNNING, bit 2 DONE, bit 3 ABORTED, bit 4 CONFIG_ERROR, bit 5 LOCKSTEP_ERROR, bit 6 CORE_READY, bit 7 STOPPED
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 DONE, bit 1 ABORTED, bit 2 CONFIG_ERROR, bit 3 LOCKSTEP_ERROR, bit 4 TEMPERATURE_ALARM, bit 5 DROOP_ALARM
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x014
     - MEMBER_COUNT
     - RW
     - 0
     - bits 5 to 0, members in the stripe
   * - 0x018
     - FAILING_MASK
     - RW
     - 0
     - bit ``m`` set when member ``m`` failed
   * - 0x01C
     - SCRAMBLER_BASE
     - RW
     - 0
     - 32-bit scrambler seed base
   * - 0x020
     - SCRAMBLER_STRIDE
     - RW
     - 0
     - 32-bit scrambler seed stride
   * - 0x024
     - ROUND_LIMIT
     - RW
     - 0
     - bits 15 to 0, rounds in a job
   * - 0x028
     - OFFSET
     - RW
     - 0
     - bits 3 to 0, min-sum offset
   * - 0x02C
     - ROUND_COUNT
     - RO
     - 0
     - bits 15 to 0, rounds whose beat sets all entered, in the last job that reported DONE
   * - 0x030
     - TEMPERATURE
     - RO
     - 0
     - bits 11 to 0 last reading, bit 31 a reading has arrived since reset
   * - 0x034
     - DROOP
     - RO
     - 0
     - bits 9 to 0 last reading, bit 31 a reading has arrived since reset
   * - 0x038
     - TEMPERATURE_LIMIT
     - RW
     - 0xFFF
     - bits 11 to 0, alarm threshold; bit 31 STOP_ON_ALARM, a temperature alarm stops the job (release 1.5)
   * - 0x03C
     - DROOP_LIMIT
     - RW
     - 0x3FF
     - bits 9 to 0, alarm threshold
   * - 0x040
     - SENSOR_CONTROL
     - RW
     - 0
     - bit 0 ENABLE, sensor conversions on

Unused bits read 0 and are ignored on write.
``irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE, registered.

Job control
-----------

START is accepted when STATUS.BUSY is clear and STATUS.CORE_READY is set.
An accepted START first checks the configuration.
It is legal when MEMBER_COUNT is 1 to 32, FAILING_MASK has two to four bits set and none at or above MEMBER_COUNT, and ROUND_LIMIT is at least 1.
An illegal configuration sets STATUS.CONFIG_ERROR and IRQ_STATUS.CONFIG_ERROR, and no job starts.
A legal one loads the configuration into the transfer registers, clears DONE, ABORTED, CONFIG_ERROR, LOCKSTEP_ERROR and STOPPED in STATUS, sets BUSY and raises the start request.
RUNNING is set once the core has taken the job, and the decoders may then send.

When the job ends, DONE is set in STATUS and IRQ_STATUS, ROUND_COUNT takes the number of rounds completed, STOPPED tells whether STOP ended the job, and RUNNING and then BUSY clear.
RUNNING is set within 6 fabric cycles of the edge at which an accepted START takes effect with the core idle, DONE is set within 6 of the core edge that accepts the job's last extrinsic, BUSY clears within 6 of DONE, and CORE_READY clears within 6 of the fall of ``core_rst_n`` and is set again within 14 of its rise.

STOP while BUSY is set asks the core to end the job, as the engine specification describes.
STOP while BUSY is clear does nothing.
In one write with START, START decides: when BUSY is set the write gets ERROR and STOP is ignored too.

A core reset while a job is pending or running ends the handshake, sets ABORTED in STATUS and IRQ_STATUS, and clears BUSY and RUNNING once the core is idle.
One that meets the job's end reports either DONE, with that job's ROUND_COUNT and STOPPED, or ABORTED, with ROUND_COUNT unchanged.
A fabric reset while a job runs lets the job finish with no DONE and no interrupt, and BUSY reads 1 until it has finished.
RUNNING stays clear for that job, and a core reset ends it without ABORTED.
Where the reset cut a START after it had raised the start request and before RUNNING was set, BUSY reads 1 from the release on, the core has taken the job within 4 fabric cycles of the release, and the decoders may send from then on.

Stop on a temperature alarm
~~~~~~~~~~~~~~~~~~~~~~~~~~~

STOP_ON_ALARM is bit 31 of TEMPERATURE_LIMIT.
Release 1.5 added it by an ECO on the routed top, and from release 1.6 it is part of the RTL.
Releases up to 1.4 read the bit as 0 and ignore writes to it.
The bit is written with the limit in one write, and like the limit it may be written while BUSY is set.

A temperature alarm is the fabric cycle in which a new reading is taken at or above TEMPERATURE_LIMIT, the cycle that sets IRQ_STATUS.TEMPERATURE_ALARM.
While STOP_ON_ALARM and STATUS.BUSY are set, the alarm acts exactly as a write of CONTROL with STOP set and START clear whose command takes effect in that cycle.
The job then ends as for STOP: DONE in STATUS and IRQ_STATUS, STOPPED set, and ROUND_COUNT with the rounds completed, unless the stop reaches the engine after the job's last beat set has entered.
TEMPERATURE_ALARM is set in IRQ_STATUS as before, whether or not the alarm stops a job.
With STOP_ON_ALARM clear an alarm only sets TEMPERATURE_ALARM.

The alarm is not part of any transfer, so a transfer in the same cycle, refused or not, neither takes it nor drops it.
Firmware that wants the engine protected from the start of a job sets STOP_ON_ALARM before START, since an alarm in the cycle in which START is accepted finds BUSY still clear.
Readings arrive every 14.5 ns while the sensor is enabled, so a temperature that stays at or above the limit raises a new alarm within eight fabric cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - IRQ_STATUS write of 1 to a bit at the edge at which the hardware sets it
     - the bit stays set
   * - read of a register at the edge at which the hardware changes it
     - the value before the edge
   * - configuration write and job end in the same cycle
     - the write still gets ERROR, since BUSY is cleared only after the end is seen
   * - START and STOP in one write
     - START decides, as above
   * - STOP and the job's last beat set in the same core cycle
     - the job ends normally, STOPPED clear
   * - core reset and START in the same fabric cycle
     - START gets ERROR if CORE_READY is already clear; otherwise it is accepted and then ABORTED
   * - fabric reset at the edge after a START
     - the job runs to completion silently, as the engine specification describes
   * - temperature alarm with STOP_ON_ALARM set while BUSY is clear
     - TEMPERATURE_ALARM is set and nothing else; no stop is kept for a later START
   * - temperature alarm with STOP_ON_ALARM set and a STOP write in the same cycle
     - one stop, as for STOP alone
   * - temperature alarm in the wait cycle of an accepted START
     - BUSY is still clear in that cycle, so the alarm only sets TEMPERATURE_ALARM and the job runs
   * - temperature alarm while BUSY is set and RUNNING is clear (the wait before the core takes the job)
     - as STOP in that wait: the stop is held and the job stops as soon as the core takes it, with DONE, STOPPED and a ROUND_COUNT of 0, and no extrinsic leaves; RUNNING may read 1 for a few cycles before the end
   * - temperature alarm in the wait cycle or an ERROR cycle of a refused START
     - the refused write changes nothing, and the alarm stops the running job as STOP does
   * - temperature alarm after the job's last beat set of its last round has entered
     - as STOP then: the job ends normally with DONE and STOPPED clear
   * - write of TEMPERATURE_LIMIT in the cycle of a temperature alarm
     - the alarm is judged with the limit and STOP_ON_ALARM as they were before the write
   * - core reset with STOP_ON_ALARM set
     - the job is ABORTED as for any core reset, and STOP_ON_ALARM and the limit keep their values
   * - fabric reset in the middle of a job with STOP_ON_ALARM set
     - STOP_ON_ALARM and the limit return to their reset values; the job goes on silently with BUSY set, and if firmware sets STOP_ON_ALARM again before it ends, an alarm stops it early, still without DONE, STOPPED or an interrupt other than TEMPERATURE_ALARM
   * - new reading and a read of TEMPERATURE or DROOP
     - either the old or the new reading, whole
   * - extrinsic store read and write on one address
     - never happen together; the testbench asserts this
   * - correction store access in accumulation and rounds
     - reads and writes take separate cycles, by the half rate of a pass and the same spacing before round 0

Sensor readout
--------------

With SENSOR_CONTROL.ENABLE set the sensor converts once per ``sensor_clk`` period (14.544 ns).
Each conversion with the sensor's valid output high updates TEMPERATURE and DROOP.
After ENABLE is cleared, by a write or a fabric reset, up to two more readings may still arrive, within 12 fabric cycles of the edge that cleared it.
A core reset never makes a reading appear, and no reading is taken while the core is in reset, but a reading taken just before the reset still arrives.
A reading at or above TEMPERATURE_LIMIT sets IRQ_STATUS.TEMPERATURE_ALARM, and a droop reading at or above DROOP_LIMIT sets IRQ_STATUS.DROOP_ALARM.
With TEMPERATURE_LIMIT.STOP_ON_ALARM set, a temperature alarm while BUSY is set also stops the job (section Stop on a temperature alarm).

Sensor black box
----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - ``sensor_clk``, core clock divided by 16
   * - ``enable``
     - in
     - 1
     - conversions on, 0.4 ns setup and 0.1 ns hold to ``clk``
   * - ``temperature``
     - out
     - 12
     - reading, settled 1.2 ns after the rising edge of ``clk``
   * - ``droop``
     - out
     - 10
     - reading, settled 1.2 ns after the rising edge of ``clk``
   * - ``valid``
     - out
     - 1
     - a conversion has completed, settled 1.2 ns after the rising edge of ``clk``
   * - ``VDDA``
     - supply
     -
     - 0.7 V, 0.6 mA, own bump, pin on M7
   * - ``VSS``
     - ground
     -
     - shared ground, pin on M7

The sensor is 14 x 10 um with a 4 um cell-free halo, and M1 to M6 are blocked over both.
