Appledore-NTO plan
==================

Appledore-NTO is the NVMe-over-RDMA target offload engine of a 400 Gb/s storage
DPU, one instance for each 200 Gb/s port. It is one flat ASAP7 block with a
core clock of 800 MHz, about 48,000 standard cells and 16 SRAM macros. The
ports, formats and registers are specified in the interface document, and the
rules for the neighbours in the integration notes. This plan gives the
structure, the budgets and the floorplan that follow from them.

From the reference documents we take three things: the identifier pool that is
filled with consecutive 16-bit identifiers at reset (NVMe Controller Design:
Command Control, the ID pool), the assembly of the 16-dword entry with a
round-robin choice among submission queues (the same document, the SEL_SQ and
WR_SQ states), and PRP entries derived from the command identifier rather than
stored (NVMe Controller Design, Part 1, the PRP control module).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Core clock ``clk``
     - 800 MHz (1.25 ns), setup uncertainty 37 ps, hold uncertainty 8 ps
   * - Ring clock ``ring_clk``, scan shift
     - 100 MHz, asynchronous to the core
   * - Corners
     - SS 0.63 V 100 C for setup and hold, FF for hold, TT for power
   * - Port delays
     - transport 500 ps, NVMe queue engine 625 ps, ring 5 ns
   * - Threshold voltages
     - SLVT at most 28% of cells, LVT unrestricted
   * - Utilization
     - 53% in a 1.6:1 rectangle
   * - Layers
     - signals M1 to M7, power M8 and M9
   * - Static IR drop
     - 3% per rail, 5 mW per SRAM macro
   * - Sustained rate
     - one capsule and one completion every 6 cycles
   * - Latency
     - read capsule's last beat to its entry: 7 cycles. Completion entry to
       the first work request: 7 cycles

Units
-----

The command flow runs west to east, and the completion flow east to west.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Memory
     - Place
   * - Capsule input
     - ``u_capsule_in``
     - none
     - west edge
   * - Capsule buffer with free-slot list
     - ``u_capsule_buf``
     - 64x256
     - north-west
   * - Admission and verdict
     - ``u_admission``
     - none
     - west
   * - LID pool
     - ``u_lid_pool``
     - two 128x64 two-port
     - west of the keep-out
   * - Queue-pair state
     - ``u_qp_state``
     - two 256x64 (duplicate copies)
     - north row above the keep-out
   * - Context
     - ``u_context``
     - four 256x128 and four 256x64
     - east of the keep-out
   * - Builder
     - ``u_builder``
     - none
     - east centre
   * - Local SQ scheduler
     - ``u_lsq_sched``
     - none (``NUM_LSQ`` entries in flip-flops)
     - east centre
   * - Entry FIFO
     - ``u_entry_fifo``
     - 64x256
     - north-east
   * - PRP responder
     - ``u_prp_resp``
     - none
     - east edge
   * - Completion FIFO
     - ``u_cqe_fifo``
     - 256x128
     - south-east
   * - Matcher
     - ``u_matcher``
     - none
     - east, then the south lane
   * - Work-request FIFO and splitter
     - ``u_wr_fifo``
     - 64x256
     - south-west
   * - Work-completion input
     - ``u_wc_in``
     - none
     - west edge
   * - Register ring node, crossing, registers
     - ``u_config``
     - none
     - north edge
   * - Reset synchronizers and generation
     - ``u_reset``
     - none
     - south edge

Budgets
-------

Macro accesses per command
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro but the pool is single-ported, and a command arrives every 6
cycles at the sustained rate. The accesses that one command makes are below
that in every macro.

.. list-table::
   :header-rows: 1

   * - Macro
     - Accesses per command
     - Reason
   * - Capsule buffer
     - 2
     - one write at admission, one read when the entry is built
   * - Entry FIFO
     - 4
     - an entry is two words, written and read
   * - Work-request FIFO
     - 4 at most
     - a write's READ request (write and read) and its response, or a read's
       WRITE and SEND stored as one word
   * - Queue-pair state
     - 3
     - the capsule's read and write-back, the response's read
   * - Context
     - 2 to 3, over four banks
     - write at admission, read for the response, and for a write the read
       when it is submitted after its RDMA READ
   * - Completion FIFO
     - 2
     - write and read

Each FIFO is bypassed when it is empty, so the uncontended path makes no SRAM
access at all.

Capsule slots
~~~~~~~~~~~~~

A write holds its capsule slot for the round trip T of its RDMA READ, and a
read for a few cycles. With a write share w and one capsule every 6 cycles,
w x T / 6 slots are held by writes. The 56 slots that writes may take therefore
carry the sustained rate while w x T is at most 336 cycles. At a 50% mix the
RDMA READ may take up to 672 cycles (840 ns). Beyond that the block slows down
to the rate at which READ completions release slots, and reads still flow
through the 8 slots that only they can take.

Cycle budgets
~~~~~~~~~~~~~

Read capsule without contention, cycle 0 being the handshake of the last beat.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - -1
     - beat 0 captured, queue-pair request issued
   * - 0
     - beat 1 captured, LID taken from the prefetch buffer
   * - 1
     - queue-pair word registered, verdict
   * - 2
     - context and capsule word leave the west on the north lane
   * - 3
     - builder rebuilds the entry, round-robin choice
   * - 4
     - entry register, entry FIFO bypass
   * - 5
     - ``nq_sqe_valid``

Completion without contention, cycle 0 being the CQE's handshake.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - context read issued, occupancy update
   * - 3
     - context registered, queue-pair read issued
   * - 5
     - queue-pair word registered, WRITE and SEND composed
   * - 6
     - first work request at ``tp_wr_valid``

Clocking and resets
-------------------

``clk`` has one tree from the south edge. The SRAM clock pins are taken off the
macro tree and balanced with the flip-flops. ``ring_clk`` has a small tree near
the ring node. The only crossing between the two is the register access: a
request and an acknowledge toggle with the address and data held stable while
the toggle is in flight, plus a busy level from the core and each domain's view
of the other's reset. The constraints bound every crossing path with a maximum
delay and no hold check.

``rst_n`` and ``ring_rst_n`` are each synchronized into their own domain, and
every other flip-flop has a synchronous reset, because no ASAP7 scan flip-flop
has an asynchronous one. The clock-gate wrapper ORs its domain's reset into the
enable, so that gated registers see the reset.

Every register group with an enable sits behind a clock gate whose test enable
is ``scan_en``. Full scan uses 12 chains: 11 for ``clk`` and one for
``ring_clk``. The chains are stitched by location after the first global
placement, and none crosses a clock domain or ends on a synchronizer's first
stage.

Floorplan
---------

The floorplan is derived in the flow's floorplan script from the measured cell
area. Its figures are given in the run records.
