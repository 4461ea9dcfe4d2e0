Appledore-NTO integration notes
===============================

The DPU holds two instances of Appledore-NTO, one for each 200 Gb/s port. Each
instance sits in the slot that the die plan leaves between the RDMA transport
(west) and the NVMe queue engine (east), with the management fabric's register
ring entering from the north. The ports and registers are specified in the
interface document. These notes give the rules that the neighbours must keep
and the facts that chip integration needs.

Rules for the neighbours
------------------------

- The transport never makes ``tp_wr_ready`` wait on ``tp_wc_ready``, and never
  makes ``tp_wc_valid`` wait on ``tp_cap_ready``. A capsule with host data can
  wait for a slot that only an RDMA READ completion releases, so a transport
  that orders READ completions behind capsules deadlocks the port.
- The transport returns exactly one work completion for each RDMA READ and each
  SEND, flushed ones included, with the request's tag. RDMA WRITE requests are
  unsignalled. It must be able to hold a completion for every LID (1,024),
  plus those from before a core reset, so that taking work requests never
  waits on the completion port.
- The NVMe queue engine returns exactly one CQE for each entry, with the
  entry's CID and local submission queue.
- A core reset alone (``rst_n``) is asserted only once the engine's queues and
  the transport's queue pairs for this port are quiesced, because a PRP that
  has already been handed out cannot be recalled. The block drops completions
  from before the reset by their generation, but it cannot stop the engine
  from writing into a staging slot.
- ``ring_rst_n`` pulses last at least three ``ring_clk`` periods. ``rst_n``
  pulses should last as long. The block also detects a shorter core reset
  during a register access and answers that access with the error flag.
- The management fabric keeps at most one request outstanding on the ring.
- Fused operations are not advertised to hosts. The block passes the FUSE
  field through unchanged and picks local submission queues round-robin, so
  the two halves of a fused pair can reach different queues. If a host sends a
  fused pair anyway, the controller aborts it, and the controller's status
  reaches the host in the response.

Set-up before traffic
---------------------

Software programs the block through the ring after every core reset, because
a core reset clears every register and queue-pair word.

1. Wait for ``STATUS.READY``.
2. Write ``SLOT_BASE`` (aligned to 128 MB) and ``PRP_LIST_BASE`` (aligned to
   256 KB), and ``CONTROL.LBA_SHIFT`` for the namespaces' block size. One block
   size serves every namespace of the port.
3. Write ``LSQ_CONFIG`` with the depth and enable of each local submission
   queue that the engine has created.
4. For each connected queue pair, write ``HEAD``, ``SIZE`` and ``SQID`` with
   ``ENABLE`` low, then set ``ENABLE``.

The staging slots take 128 MB of DPU memory for each instance (1,024 LIDs of
128 KB), and the PRP lists are computed, so they take no memory.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 800 MHz, from the south edge
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous, active low, synchronized inside
   * - ``scan_en``
     - low in functional mode. In shift mode both clocks run at 100 MHz.
   * - ``scan_in``, ``scan_out``
     - 12 chains. Chains 0 to 10 hold the ``clk`` flip-flops and chain 11 the
       ``ring_clk`` flip-flops. Every chain inverts, because the scan
       flip-flops have only an inverted output.

Port timing
-----------

The block is timed with these external delays, counted from the mean clock
arrival at its port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input and output delay
     - Load
   * - ``tp_``
     - west
     - 500 ps (adjacent transport)
     - 4 fF
   * - ``nq_``
     - east
     - 625 ps (across a channel)
     - 10 fF
   * - ``ring_``
     - north
     - 5 ns
     - 4 fF

Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_L``. The pin order is
the committed pin-order file of the flow, which the hand-off ships.

Power
-----

Signals use M1 to M7. The block's power straps are on M8 and M9, and the DPU
grid lands on the M9 straps. The block is held to a static drop of 3% per rail
at its own level, with 5 mW for each SRAM macro. The DPU's own grid drop adds
to it, so the chip budget must leave room for both.
