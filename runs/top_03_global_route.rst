Global route of the top
=======================

Over the partitions only M7 is free, and the buses of page channels 0 and 3 (about 650 nets each, combiner side) cross rows 2 and 4 on it to reach the combiner.
FastRoute did not converge on the top: after 30 extra iterations it started over with the clock nets' non-default rules disabled, and a separate run with three iterations ended with::

    M5              497482        129741           26.08%             0 / 10 / 84951
    M6              331100         84221           25.44%            20 /  0 / 48009
    M7              397794         18121            4.56%             0 /  7 / 8221
    Total          2895345        363645           12.56%            20 / 20 / 159430

The route guides showed why: a bus net ran on M5 straight over page channel 1, where M5 is obstructed, and the congestion report gave every edge over rows 2 and 4 a capacity of 0 in the vertical direction.
Neither taking the partitions' M6 obstruction nor their M6 supply pins out of the database changed this, and neither did removing the supply straps over row 2.
M7 carried 4.6% of the demand.

CUGR, on the same database, took the buses to M7 over the partitions::

    intrinsic_data\[126\]
    47880 202920 48450 203490 M5
    47880 202920 48450 257070 M7
    47880 256500 48450 257070 M5

and left 42 overflowing edges, in the channels at the combiner's west corners.
The flow now runs CUGR (``GLOBAL_ROUTE_ARGS``) with congestion allowed, so that the detailed router clears those edges.
The resizer cannot build its trees from some of CUGR's routes::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_sensor_readout.sensor_enable$_SDFFE_PP0P_/QN' and net '_0281_' at grid (130815, 141075):
    found route to 2 pins, expected 3

so the repair at global route is skipped (``SKIP_INCREMENTAL_REPAIR``); parasitic estimates from the routes still work.
Timing is then repaired only after the clock tree.

.. list-table::
   :header-rows: 1

   * - Router
     - Overflow
     - WNS at global route (ps)
     - TNS (ps)
   * - FastRoute, 3 iterations
     - 159,430
     -
     -
   * - CUGR, flow
     - 103
     - -65.3
     - -454

Detailed route
--------------

The first detailed route on these guides came down to 13 markers after ten iterations and stayed there::

    violation type: Short  srcs: inst:u_sensor net:sensor_temperature\[6\]          on Layer M6
    violation type: Short  srcs: net:VDDA net:u_ahb_registers.scrambler_stride\[12\]  on Layer M7
    violation type: Short  srcs: inst:u_combiner net:net3384                        on Layer M6

Eleven were at the sensor.
A temperature pin's net, whose register lies south of the sensor, was guided across the sensor on M7 to the pin on its north edge, through the column of the droop pin below; the router then fell back to M6 inside the sensor.
Two register nets crossed it over the VDDA pin.
The floorplan now blocks M7 over the sensor between its two pin rows, off its supply pins, and the route was started again from the floorplan with at most 30 iterations.
The last marker is a via of the ``west_valid[3]`` net at the combiner's west edge, in a global-route cell that the combiner's edge cuts.
