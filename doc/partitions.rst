Partition boundaries
====================

The top instantiates four page channels and one combiner, all without parameter overrides.
Every pin between levels is registered on both sides, except the static job configuration, which the top holds for the whole job, and the static ``channel_index`` ties.
The names below are those of the RTL.

Page channel
------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Width
     - Connects to
     - Description
   * - ``clk``
     - in
     - 1
     - ``core_clk``
     -
   * - ``reset_in``
     - in
     - 1
     - top
     - pipelined core reset, active high, registered again inside
   * - ``scan_en``
     - in
     - 1
     - top port
     - clock gates' test enable, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5 each
     - top ports
     - scan chains
   * - ``channel_index``
     - in
     - 2
     - tie at the top
     - link and page served, 0 to 3
   * - ``west_data``
     - in
     - 320
     - port ``west_data`` of the link
     - APP beat
   * - ``west_ready``
     - out
     - 1
     - port ``west_ready`` of the link
     - registered, ANDed with the inverse of the local reset
   * - ``west_valid``
     - in
     - 1
     - port ``west_valid`` of the link
     - registered inside, for the page channel's own count and ``west_ready``
   * - ``east_ready``
     - in
     - 1
     - port ``east_ready`` of the link
     - pops the egress buffer: read pointer and output register only
   * - ``west_taken``, ``east_taken``
     - in
     - 4 each
     - top registers beside the link ports
     - transfers of all links, registered inside for the stream controller
   * - ``east_data``
     - out
     - 256
     - port ``east_data`` of the link
     - egress output register
   * - ``east_valid``
     - out
     - 1
     - port ``east_valid`` of the link
     - registered, ANDed with the inverse of the local reset
   * - ``job_start``, ``job_stop``
     - in
     - 1 each
     - sequencer
     - one-cycle pulses, registered inside
   * - ``member_count``
     - in
     - 6
     - sequencer
     - static during a job
   * - ``failing_mask``
     - in
     - 32
     - sequencer
     - static during a job
   * - ``round_limit``
     - in
     - 16
     - sequencer
     - static during a job
   * - ``intrinsic_data``
     - out
     - 320
     - combiner
     - intrinsics in a round, hard bits in bits 63 to 0 in a pass (edge 3 register)
   * - ``intrinsic_valid``
     - out
     - 1
     - combiner
     - edge 3 register
   * - ``intrinsic_beat``
     - out
     - 8
     - combiner
     - beat index, edge 3 register
   * - ``result_data``
     - in
     - 320
     - combiner
     - combiner results, registered at edge 7

Combiner
--------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Width
     - Connects to
     - Description
   * - ``clk``, ``reset_in``, ``scan_en``
     - in
     - 1 each
     - top
     - as for the page channel
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - top ports
     - scan chains
   * - ``west_taken``, ``east_taken``
     - in
     - 4 each
     - top registers beside the link ports
     - transfers of all links, registered inside
   * - ``job_start``, ``job_stop``
     - in
     - 1 each
     - sequencer
     - registered inside
   * - ``member_count``, ``failing_mask``, ``round_limit``
     - in
     - 6, 32, 16
     - sequencer
     - static during a job
   * - ``offset``
     - in
     - 4
     - sequencer
     - static during a job
   * - ``scrambler_base``, ``scrambler_stride``
     - in
     - 32 each
     - sequencer
     - static during a job
   * - ``intrinsic_data``
     - in
     - 1280
     - page channels
     - channel ``k`` in bits ``320k + 319`` to ``320k``, registered at edge 4
   * - ``intrinsic_valid``
     - in
     - 4
     - page channels
     - registered at edge 4
   * - ``intrinsic_beat``
     - in
     - 32
     - page channels
     - channel ``k`` in bits ``8k + 7`` to ``8k``, registered at edge 4
   * - ``result_data``
     - out
     - 1280
     - page channels
     - channel ``k`` in bits ``320k + 319`` to ``320k``, edge 6 register
   * - ``job_busy``
     - out
     - 1
     - sequencer
     - registered, high from the job's start until its end
   * - ``job_done``
     - out
     - 1
     - sequencer
     - registered one-cycle pulse at the job's end
   * - ``job_stopped``
     - out
     - 1
     - sequencer
     - registered, valid with ``job_done``: STOP ended the job
   * - ``rounds_done``
     - out
     - 16
     - sequencer
     - registered, rounds completed in the current or last job
   * - ``lockstep_error``
     - out
     - 1
     - sequencer
     - registered one-cycle pulse at each mismatch

Stream controller
-----------------

``stream_controller`` is one module, instantiated once in each partition.
Its inputs are the registered ``west_taken``, ``east_taken``, ``job_start`` and ``job_stop``, the local reset and the static configuration, and in a page channel the registered raw ``west_valid`` of its own link (zero for the other links and in the combiner).
It keeps, for all four links, the shared ingress count and the skid count of each page channel, so it needs no input from other partitions.
For the page channel's own link it also keeps the page channel's count and the slot pointers, and gives the two candidates for the page channel's ``west_ready`` register.
Its outputs give each partition what it needs: the candidates for ``west_ready``, the per-link slot write enables and read slot, ``enter``, ``advance``, the phase (idle, pass, rounds, drain), the pass's link mask, the first-pass flag, the index of the entering beat, the round-zero flag, the skid push, ``job_busy``, ``job_done`` and ``rounds_done``.
The ingress has ``INGRESS_SLOTS`` slots and the egress buffer ``EGRESS_DEPTH`` entries, both from ``sre_pkg``.
