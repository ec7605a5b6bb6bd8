Partition clock trees and port nets
===================================

Runs P6 and C5 ended ``SIGNOFF OPEN`` on clock slew at TT (65.1 ps in the page channel, 80.5 ps in the combiner, against 60), on 16 page channel leaves over the fan-out limit of 32, on slews of long port nets and on ``scan_in[1]`` without a port buffer.
The flow changes below were tried on the old RTL first (runs PF and CF, judged by sign-off's ``clocks``, ``electrical`` and ``timing`` groups only), and then built with the registered handshake as runs P7 and C6, which had whole sign-off runs.

Causes and fixes
----------------

* The tree builder's default clusters put up to 40 sinks on one leaf and left sinks 79 um (page channel) and 89 um (combiner) from their leaf. ``CTS_ARGS`` now asks for at most 24 sinks within 25 um in two levels, and ``split_far_sinks`` hangs every register clock pin still more than 35 um from its tree buffer on a copy of that buffer among them.
* The placer pulled port registers and port buffers towards the logic that reads them, up to 141 um from their pins. ``place_port_cells`` brings them within 30 um of their pins after global placement, each along the line to its own pin, so they spread over their rows instead of filling the west strip (an earlier pull onto one column of that strip overflowed global routing, ``GRT-0232``).
* The flow's slew repair ran on placement estimates, which read long nets at about half their extracted resistance. It now repairs to 80% of the limit (``SLEW_MARGIN``), and a second ``repair_design`` runs after the timing repair at global route.
* Scan stitching joined ``scan_in[1]`` straight to a flop 117 um away. A chain whose ``scan_in`` has no buffer gets one beside the pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - P6
     - PF (old RTL)
     - P7
     - C5
     - CF (old RTL)
     - C6
   * - clock slew at TT (limit 60 ps)
     - 65.1 ps, 1 pin
     - 100.0 ps, 17 pins
     - 91.1 ps, 10 pins
     - 80.5 ps, 6 pins
     - 35.4 ps
     - passes
   * - leaves over 32 sinks
     - 16
     - 0
     - 0
     - 0
     - 0
     - 0
   * - slew at SS (limit 250 ps)
     - 58 pins, 351 ps
     - 1 pin, 273 ps
     - 31 pins, 280 ps
     - 6 pins, 267 ps
     - passes
     - passes
   * - port buffers
     - ``scan_in[1]`` missing
     - pass
     - pass
     - pass
     - pass
     - pass
   * - setup at SS
     - +1.9 ps
     - -0.46 ps
     - -24.3 ps, 17 endpoints
     - +4.9 ps
     - -1.95 ps
     - +15.3 ps
   * - hold at FF
     - +0.4 ps
     - +5.5 ps
     - +6.7 ps
     - +6.7 ps
     - +5.5 ps
     - +6.4 ps

The page channel's clock slew got worse where it had been met: the pins over the limit hang on leaves whose sinks lie across a store macro.
Leaf nets are routed like signals on M2 and M3, round the macro, while the flow estimates clock wires at M5's resistance, so the tree stage saw 28.6 ps where sign-off finds 91 to 100 ps.
``set_routing_layers -clock`` covers only the nets between clock buffers, not the leaves.
Copies of the leaf buffer beside the far sinks brought the estimate at global route to 36 ps, but registers on the copies then came 54 ps early and would have broken the port-register skew limit, so that variant was not routed.

P7 misses setup by 24.3 ps on 17 endpoints, which the old RTL did not have.
The ingress read slot is selected by the channel register, which fans out to the 320 multiplexers in front of the APP stage.
The slot flops' gated clock also arrives 42 ps before the mean register at SS and 59 ps after it at FF, so the ``west_data`` inputs carry two hold buffers each, which leave them short at SS.
