RTL freeze
==========

The RTL is frozen at commit d465af8.
From there on an RTL change needs a reason from a report, a review or a failing test, named in its commit, and CI runs coverage at every level.

The last changes before the freeze each came from a report:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - job configuration and channel select registered inside the partitions
     - page channel placement, WNS -308.7 ps from static pins (record 01)
   * - idle links loaded as +15 in the combiner's input registers
     - combiner placement, WNS -92.3 ps on the slice mask (record 01)
   * - one wait state on CONTROL writes
     - top placement, -155 to -269 ps on the register port response (record 03)
   * - sensor assertions start after a reset
     - combiner sign-off, gatesim failures from random starts (record 04)

At the freeze the bench passes all eleven runs at every level, and coverage was 99.2% of lines and 99.0% of branches at the combiner level (sign-off run C3).

Cell counts against the plan, as placed:

.. list-table::
   :header-rows: 1

   * - Level
     - First synthesis
     - First placement
     - Routed
     - Planned
   * - ``page_channel`` (``EGRESS_DEPTH`` 6)
     - 15,808
     - 17,651
     - 20,908 (run P4)
     - 20,000
   * - ``combiner``
     - 29,832
     -
     - 36,302 (run C3)
     - 19,000
   * - ``stripe_recovery``, own cells
     - 2,060
     - 5,000 with port buffers
     -
     - 12,000

The page channel lands 4.5% over its plan with six skid entries.
One entry is about 400 cells, so four entries would land nearer (about 20,100), but the change needs a rebuild of both partitions (every controller copy models the skid), which did not fit this pass, so ``EGRESS_DEPTH`` stays at 6 and the point is open.
The combiner is 91% over its plan: its 64 slices alone are 20,400 synthesized cells, which is near the least for this arithmetic, so the planned size in the specification was corrected and nothing was cut.
The top's own logic is far below its plan for the same reason in reverse, and nothing was padded.
