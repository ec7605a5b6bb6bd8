Rebuild of every level from the committed flow
===============================================

The databases of runs P8, C6 and T11 were lost with the machine that held them.
Runs P9, C7 and T12 rebuild them from an empty ``build/`` at commit 649c110, stage by stage with the make targets that ``make signoff`` calls (``combiner-gds``, ``page_channel-gds``, then ``stripe_recovery-gds``, which writes the partitions' views one corner a session), at the pinned thread counts (5, 5 and 8).
The flow files are those of P8, C6 and T11; only the make recipe of ``make signoff`` changed afterwards (commit 250fa02), so that a failing level no longer stops the levels after it.

Results
-------

Sign-off runs: ``signoff run signoff/page_channel.toml -j 4``, ``signoff run signoff/combiner.toml -j 3``, ``signoff run signoff/stripe_recovery.toml -j 12``.

.. list-table::
   :header-rows: 1

   * - Figure
     - P8 / C6
     - P9 / C7 (rebuild)
   * - page channel verdict
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF OPEN, 26 passed, open: routing, lvs, electrical (all on the pending list)
   * - page channel setup at SS
     - +7.2 ps
     - +7.2 ps (0.007167 ns)
   * - page channel router markers
     - 10
     - 10, at the same places (x 3.0 to 5.5 um, y 38.0 to 40.3 um)
   * - page channel detailed route
     - 
     - 3,102 s at 5 threads, 20 iterations
   * - combiner verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 passed
   * - combiner setup / hold
     - +15.3 / +6.4 ps
     - +15.3 / +6.4 ps (0.015307 / 0.00638 ns)

The ``record`` check of each partition passed (16 of 16 items on the page channel), so the rebuilt figures equal those in ``runs/signoff.csv``: the flow repeats at a fixed thread count.
The top's detailed route of T12 ended with 0 violations, as T11's did, and its sign-off run (``-j 12``, 17 minutes) gave the figures of T11: setup +26.2 ps, hold -4.2 ps, routing, DRC and LVS clean, and SIGNOFF OPEN with 26 checks passed, open on mutants, slack (hold), electrical (slew) and levels, each on the pending list; its ``record`` check passed 19 of 19 items.
T11's own sign-off run ended SIGNOFF FAIL with 21 passed; the groups that differ between the two runs were not compared in this session.

Cause of the page channel's router markers
------------------------------------------

We read P9's routed database (``6_final.odb``) with a script that sums the cell area in boxes along the west edge and lists the pins of the nets in the markers:

.. list-table::
   :header-rows: 1

   * - Box (um)
     - Cell area, fill and taps left out
     - BUFx2
     - HB3xp67
     - SDFHx1
   * - x 0 to 10, y 34 to 45.9 (the marker corner)
     - 95.3 of 119 um2 (80%)
     - 462
     - 116
     - 106
   * - x 0 to 10, y 20 to 30
     - 79.8 of 100 um2
     - 117
     - 109
     - 117
   * - x 0 to 10, y 0 to 10
     - 60.1 of 100 um2
     - 51
     - 77
     - 81

Only 73 pins of the west edge lie above y 35 um, yet 462 port buffers stand in that box.
Every net in a marker joins a ``west_data`` port buffer there: ``input926`` at (4.75, 40.23) is fed by its hold cell ``hold5681`` at (1.19, 29.43), beside its pin; ``input1180`` at (3.29, 39.42) by ``hold5513`` at (1.19, 17.01); ``input943`` drives three ingress slot registers near x 60, y 38.
The global placer pulls the port buffers north towards the ingress slots, which lie in the north half of the block, and ``place_port_cells 30`` leaves a buffer where it is when it stands within 30 um of its pin.
The hold repair then puts the delay cells between each pin and its displaced buffer, so each bit runs up to 23 um north along the strip and back, through a corner that is 80% full.
The fix that follows is to put every port buffer at its own pin, at a reach of a few um rather than 30, so that the buffers spread over the edge in pin order, and to judge it at placement by the same boxes.
It was not run in this session.

Flat timing
-----------

``make check-flat-timing`` on T12 with P9 and C7 (sign-off parasitics of each level) repeats the figures of T11: SS ``func`` setup -23.7 ps (TNS -411.8 ps, the ``west_data`` paths into page channel 3's ingress slots) and hold +25.3 ps; SS ``shift`` +689.4 / +15.9 ps; FF ``func`` +210.3 / +1.3 ps; FF ``shift`` +803.5 / +0.3 ps.
The check failed (exit 2) on the SS ``func`` setup, as it should.
