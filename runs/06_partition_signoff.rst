Partition sign-off runs after the grid and pin changes
======================================================

Both partitions were rebuilt from the floorplan with the denser M5 straps (1.62 um in the page channel, 2.16 um in the combiner), LVT clock gates and the combiner's east-edge pins clear of the sensor band, and each went through a whole ``signoff`` run with ``--record`` at the RTL of the freeze plus the assertion guards.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``page_channel`` (P5)
     - ``combiner`` (C4)
   * - checks passed
     - 24
     - 26
   * - checks failed
     - slack, clocks, electrical
     - clocks
   * - setup slack, SS
     - -0.3 ps (1 endpoint)
     - +5.7 ps
   * - hold slack, FF
     - +4.2 ps
     - +3.9 ps
   * - static IR drop, worst rail
     - 0.36% (limit 0.5)
     - 0.32% (limit 0.5)
   * - power, workload at TT
     - 72.4 mW
     - 19.8 mW
   * - placed cells
     - 20,830
     - 36,413
   * - clock skew
     - 111 ps
     - 40 ps
   * - lines / branches covered
     - 99.3% / 98.9%
     - 99.2% / 99.0%
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 17 of 20

The grid change took the combiner's drop from 0.80% to 0.32%, and the assertion guards cleared gatesim at both levels.
DRC, LVS, equivalence, the RTL comparison, crossings, routing, power and IR pass at both levels.

What stays open, each with its figure in ``signoff/pending``:

* Combiner clock slew at TT, 63.6 ps on 7 of 4,442 pins, all behind one input-register clock gate.
* Page channel port-register skew (72 ps at SS against 45 ps on 67 of 1,301 port registers) and clock slew (75.7 ps on 2 pins): the west link's landing registers sit on the far branches of the tree.
* Page channel ``west_ready`` slew (339 ps at SS against 250) and 14 leaf buffers with 37 sinks against the SDC's 32.
* Page channel setup, -0.3 ps on one endpoint.

Each of these wants a tree built with a slew, fan-out and port-register skew target, or an ECO on the routed database; neither fitted this pass.
The top was taken through its clock tree on interim views of these partitions (run T2, -136 ps on ``east_ready`` to the far rows), and its routing and whole sign-off run were not reached in this pass.

Pulling the page channel's landing registers to the west strip after global placement made the next global route fail (GRT-0232), and a placement region for them stopped the placer (GPL-0305), so both were taken out again.
The flow now also repairs slews to 80% of the limit and holds the tree's clusters to 30 sinks, for the slew and fan-out misses above; no run has used those settings yet.
