Registered link handshake
=========================

Run T8 missed setup by 23.0 ps at the top on ``east_ready`` into page channel 0, and flat timing by 104.1 ps at SS on the same paths.
The raw ``west_valid[3:0]`` and ``east_ready[3:0]`` entered at the middle of the west and east edges and reached registers in all five partitions in the same cycle, after 365 ps of input delay and up to 130 um of top wire.
The worst flat path ended at the enable of an egress skid entry's clock gate, which is clocked about 200 ps before the page channel's registers.
The partitions had been clocked 45 to 75 ps late to make room, which cost about 680 hold buffers at the top and 0.9 ps of output setup on ``east_valid[3]``.

Change
------

The specification's sections Pipeline and Flow control were rewritten before the RTL:

* The top registers each link's transfers beside its ports (``west_taken``, ``east_taken``) and sends them to the five stream controller copies with a whole cycle, where they are registered again.
* Page channel ``k`` takes only the raw ``west_valid[k]`` and ``east_ready[k]`` of its own link, through pins beside its data pins. It registers the valid for its own count and ``west_ready``, and pops its egress buffer on the ready.
* The ingress holds three slots a link, written in turn, and the egress buffer is the output register and ``EGRESS_DEPTH - 1`` slots used in turn. The raw ``east_ready`` moves only pointers and the output register, which has no clock gate.
* ``EGRESS_DEPTH`` is 4, the smallest value that the derivation in Egress and stall allows within 4 to 7.

The change was reviewed before the RTL from the requirements, the specification and a summary of the change alone, with cases worked by hand and with a small cycle model of the rules.
Its four findings (H1 to H4) are in the design review with their fixes.
One of them, a beat that took 15 cycles with three slots and skew, was also seen by the testbench's ``skew`` run on the first RTL, which had three slots:

::

    ERROR at 2108.880 ns: latency 15 cycles with west skew exceeds 14
    DBG line 137 link 0 west 1292 1295 1294 1292 east 1307

Link 1 was held off by ``west_ready`` for one cycle, because the ready rule counted a beat that it had not sent, and its beat of line 137 arrived three cycles after links 0 and 3.
Four slots gave 14 cycles on seeds 1 to 16, but the page channel's global route then overflowed by 1,300 to 2,700 horizontal edges at x = 105 to 115 um, over the east store macro, on the store's write data and the apply stage's output (two placements at densities 0.70 and 0.75).
The 1,280 slot flops had drawn the ingress, the APP stage and the subtract stage 10 um east, into the same rows.
We went back to three slots and took the review's other fix for H2: the page channel's ``west_ready`` register picks between two candidates from the stream controller by the beat actually taken at the edge, so the raw ``west_valid`` reaches only that register.
Three slots give 14 cycles on seeds 1 to 16 as well.

Results
-------

Bench (``signoff run signoff/stripe_recovery.toml --only bench``), and the skew and stall runs over seeds 1 to 16 by hand:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run T8)
     - After
     - Limit
   * - ``latency_cycles`` with ``east_ready`` held
     - 11
     - 12
     - 14
   * - ``latency_cycles`` with 2 cycles of west skew
     - 13
     - 14 (every seed of 1 to 16)
     - 14
   * - ``round_cycles``
     - 267
     - 268
     - 270
   * - bench runs passed
     - 11 of 11
     - 11 of 11, after ``stalls`` waits for round 0 to open
     -

The ``stalls`` run first failed with ``round line 0 taken at edge 1114, offered for edge 1109``.
It offered round beats as soon as the last pass beat was taken, which the old timing happened to allow.
The new specification lets a link take round beats only once the last beat set of the accumulation has entered, up to eight cycles later, and the run now waits for ``west_ready`` on every round link before its isolated bursts, each of which must still be taken at its edge.

Synthesis of the four-slot RTL gave 16,025 cells for the page channel (15,965 before) and 30,979 for the combiner.
The three slots add 320 flops a page channel against the landing and hold registers, and the smaller egress buffer takes 512 away.

Not run
-------

The lockstep fault run (``tb/lockstep_fault_tb.sv``) is outside the sign-off bench, because the mutants check cannot build a bench that reaches inside the design, and runs as ``make check-lockstep``.
