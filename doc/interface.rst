Appledore-NTO interface
=======================

Appledore-NTO terminates NVMe over RDMA for one 200 Gb/s port. It takes command
capsules from the RDMA transport, gives each command a local identifier (LID)
and a 128 KB staging slot, and submits a rewritten submission queue entry (SQE)
to the NVMe queue engine. When the engine returns the completion queue entry
(CQE), the block sends the read data to the host with an RDMA WRITE where
needed, sends the response capsule and frees the LID.

This document is the specification of everything that can be seen at the ports
and registers. A testbench written from it must pass on the RTL.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.25 ns
     - every ``tp_`` and ``nq_`` port, the registers and the command flow
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - every ``ring_`` port

``rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each is
synchronized into its own domain and released two clock cycles after the pin.
Every port is sampled on the rising edge of its clock. ``scan_en`` must be low
in functional operation, and ``scan_in`` is then ignored.

Ports
-----

All streams use a valid/ready handshake. A transfer takes place in a cycle in
which valid and ready are both high. The block keeps an output valid and its
data stable until the transfer, except when a reset of its domain withdraws it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``tp_cap_valid``, ``tp_cap_ready``
     - in, out
     - 1
     - Command capsule stream, two beats per capsule
   * - ``tp_cap_data``
     - in
     - 256
     - Beat 0 carries SQE dwords 0 to 7, beat 1 dwords 8 to 15. Dword k of a
       beat is in bits 32k+31 to 32k.
   * - ``tp_cap_last``
     - in
     - 1
     - High on the last beat of a capsule
   * - ``tp_cap_qp``
     - in
     - 8
     - Queue pair, sampled with beat 0
   * - ``tp_cap_rbuf``
     - in
     - 12
     - Receive buffer, sampled with beat 0, returned in the response SEND
   * - ``tp_wr_valid``, ``tp_wr_ready``
     - out, in
     - 1
     - Work requests to the transport, one per beat
   * - ``tp_wr_data``
     - out
     - 256
     - RDMA READ, RDMA WRITE or SEND (see Work requests)
   * - ``tp_wc_valid``, ``tp_wc_ready``
     - in, out
     - 1
     - Work completions from the transport
   * - ``tp_wc_tag``
     - in
     - 16
     - Tag of the completed request: generation in bits 15:10, LID in 9:0
   * - ``tp_wc_kind``
     - in
     - 1
     - 0 for an RDMA READ, 1 for a SEND
   * - ``tp_wc_error``
     - in
     - 1
     - The request failed
   * - ``nq_sqe_valid``, ``nq_sqe_ready``
     - out, in
     - 1
     - Submission entries to the NVMe queue engine
   * - ``nq_sqe_data``
     - out
     - 512
     - The rewritten SQE, dword k in bits 32k+31 to 32k
   * - ``nq_sqe_sq``
     - out
     - 7
     - Local submission queue of the entry
   * - ``nq_cqe_valid``, ``nq_cqe_ready``
     - in, out
     - 1
     - Completion entries from the engine
   * - ``nq_cqe_data``
     - in
     - 128
     - The CQE, dword k in bits 32k+31 to 32k
   * - ``nq_prp_req_valid``, ``nq_prp_req_ready``
     - in, out
     - 1
     - PRP list reads from the engine
   * - ``nq_prp_req_addr``
     - in
     - 64
     - Byte address of 32 bytes of a PRP list
   * - ``nq_prp_rsp_valid``, ``nq_prp_rsp_ready``
     - out, in
     - 1
     - PRP list data, one response per request, in request order
   * - ``nq_prp_rsp_data``
     - out
     - 256
     - Four PRP entries, entry j in bits 64j+63 to 64j
   * - ``nq_prp_rsp_error``
     - out
     - 1
     - The address lies outside the PRP list window
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - Register ring from the upstream node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - Register ring to the downstream node
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - Clocks and resets
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 12, 12
     - Scan shift enable and the 12 chains

Capsules
--------

A capsule is exactly two beats, with ``tp_cap_last`` low on beat 0 and high on
beat 1. The block checks this framing. A capsule whose beat 0 has
``tp_cap_last`` high is discarded. After a beat 1 without ``tp_cap_last``, the
capsule is taken and the following beats are discarded up to and including the
next beat with ``tp_cap_last``. Each such event adds one to
``PROTOCOL_ERRORS``.

The fields of the SQE that the block reads are listed below. The keyed SGL data
block descriptor is in dwords 6 to 9, as in NVMe over Fabrics.

.. list-table::
   :header-rows: 1

   * - Field
     - Position
   * - Opcode
     - dword 0 bits 7:0. Bits 1:0 give the data direction.
   * - Fused operation
     - dword 0 bits 9:8, passed on unchanged
   * - Remote CID
     - dword 0 bits 31:16
   * - SGL address
     - dwords 7:6
   * - SGL length
     - dword 8 bits 23:0
   * - SGL key
     - dword 9 bits 23:0 and dword 8 bits 31:24, so key bits 7:0 are dword 8 bits 31:24
   * - Number of logical blocks (NLB)
     - dword 12 bits 15:0, a zero-based count

Beat 0 is taken only while a LID and a capsule slot are free, and beat 1
only while a slot is free for the capsule's kind. The 64 capsule slots include
8 that only capsules without host data can take, so at most 56 capsules with
host data (direction 01) wait for their RDMA READ at any time. A capsule with
host data that finds only those 8 slots free has its beat 0 taken and its beat
1 held until a slot is released, and every capsule behind it waits too.

``CAPSULES`` counts a capsule at the handshake of its beat 1. Its LID leaves
the pool (``STATUS.POOL_LEVEL``) when admission takes the capsule, which can
be many cycles after beat 1, for example while the builder has no record free.

Commands
--------

The data direction is opcode bits 1:0.

.. list-table::
   :header-rows: 1

   * - Bits 1:0
     - Direction
     - Handling
   * - 00
     - no data
     - submitted at once
   * - 01
     - host to controller (write)
     - RDMA READ of the host data into the slot, submitted after its completion
   * - 10
     - controller to host (read)
     - submitted at once, RDMA WRITE of the slot after a successful completion
   * - 11
     - bidirectional
     - refused with status Invalid Field in Command

The transfer length of a command is its SGL length, except for the Write
(01h), Read (02h) and Compare (05h) opcodes, whose transfer length is
(NLB + 1) shifted left by ``CONTROL.LBA_SHIFT``. A command with data whose
transfer length exceeds its SGL length is refused with status Data SGL Length
Invalid. The block never sends or fetches more than the transfer length, so a
short Read never returns older contents of the slot to the host, and a short
Write never stores them on the medium.

A refused command is answered at once with a response SEND that carries the
refusal status. It holds its LID until that SEND completes, and it is not
submitted.

The order of processing is as follows.

- Write: the RDMA READ request leaves on ``tp_wr``. Its work completion
  (``tp_wc_kind`` = 0) without error causes the submission. With
  ``tp_wc_error``, the command is answered with status Data Transfer Error and
  is not submitted.
- Read and no data: the command is submitted at once.
- Every submitted command is completed by one CQE. If the command is a read and
  the CQE status is success (status field zero), an RDMA WRITE of the transfer
  length from the slot to the SGL precedes the response SEND, as the beat
  immediately before it. Otherwise only the response SEND leaves.
- The SEND completion (``tp_wc_kind`` = 1) frees the LID, with or without
  ``tp_wc_error``. The RDMA WRITE is unsignalled.
- An RDMA READ completion of the current generation whose LID has no write
  waiting for data is dropped. Its only effect is its count in
  ``WC_ERRORS`` when ``tp_wc_error`` is high. A SEND completion of the
  current generation for a LID without a response outstanding is outside the
  integration rules, because it would free the LID twice.

Identifiers and generation
--------------------------

The CID of every submitted entry and the tag of every work request are
{generation, LID}: the 6-bit reset generation in bits 15:10 and the LID in bits
9:0. The generation advances by one (modulo 64) in the first cycle of every
core reset, whether or not the ring side is in reset too. So ``rst_n`` alone,
both pins together, and ``rst_n`` falling shortly after ``ring_rst_n`` rises
each advance it by one, and ``ring_rst_n`` alone leaves it unchanged. No reset
sets it to a fixed value. The generation itself has no reset, so its value at
power-up is arbitrary, and software reads it from ``GENERATION``.

A CQE or work completion whose generation differs from the current one is
dropped and counted in ``STALE_DROPS``. It has no other effect. Completions
from before a core reset, including a reset of both domains, are therefore
dropped after it.

The LID pool holds all 1,024 LIDs after reset. LIDs are handed out in first-in,
first-out order. After a reset the order is 0, 1, 2 and so on, and a freed LID
is handed out again after every LID that was freed before it.

Submission entries
------------------

The entry on ``nq_sqe_data`` is the capsule's SQE with these changes.

.. list-table::
   :header-rows: 1

   * - Dwords
     - Content
   * - 0
     - Bits 13:0 from the capsule, PSDT (bits 15:14) = 00 for PRPs, CID (bits
       31:16) = {generation, LID}
   * - 1 to 3
     - From the capsule (namespace and command dwords 2 and 3)
   * - 4, 5
     - Zero, since fabrics commands carry no metadata pointer
   * - 6, 7
     - PRP1
   * - 8, 9
     - PRP2
   * - 10 to 15
     - From the capsule

The staging slot of LID n starts at PRP1 = ``SLOT_BASE`` + n x 128 KB.
``SLOT_BASE`` is aligned to 128 MB, so PRP1 is {``SLOT_BASE`` bits 63:27, n,
17 zero bits}. PRP2 follows from the transfer length L.

.. list-table::
   :header-rows: 1

   * - Transfer length
     - PRP2
   * - L up to 4,096
     - 0
   * - L up to 8,192
     - PRP1 + 4,096
   * - larger
     - ``PRP_LIST_BASE`` + n x 256

The local submission queue of an entry is chosen round-robin when the entry is
built, before it waits for ``nq_sqe_ready``. The block takes the next queue
after the last one chosen that is enabled and has room, where a queue has room
while its occupancy is below its depth (``LSQ_CONFIG``). When no queue has
room, the entry waits, and entries behind it wait too. ``nq_sqe_sq`` carries
the queue number. After a reset the last queue chosen counts as
``NUM_LSQ`` - 1, so the first entry goes to the lowest enabled queue with room.

The choice adds one to the occupancy of the queue, so ``OCCUPANCY`` also
counts entries that still wait on ``nq_sqe``, which ``SUBMISSIONS`` does not
count yet. A CQE of the current generation subtracts one from the occupancy of
the queue whose number is in CQE dword 2 bits 31:16, if that number is below
``NUM_LSQ``, and never below zero. An entry keeps its queue while it waits,
also across a later ``LSQ_CONFIG`` write that disables the queue or lowers its
depth. After disabling a queue, software waits until its ``OCCUPANCY`` reads 0
before the engine deletes it.

PRP list reads
--------------

The PRP list of LID n is 256 bytes at ``PRP_LIST_BASE`` + n x 256. Its entry k
for k from 0 to 30 is PRP1 + (k + 1) x 4,096 of LID n, and entry 31 is zero.
``PRP_LIST_BASE`` is aligned to 256 KB, so the window is the 256 KB starting
there.

A request address A that lies in the window and is a multiple of 32 returns
entries k to k + 3 of LID n, where n is A bits 17:8 and k is 4 x (A bits 7:5).
Any other address returns zero data with ``nq_prp_rsp_error`` high and adds one
to ``PRP_ERRORS``. Responses leave in request order, and the responder takes a
request in every cycle in which its response path is not stalled.

Completion entries
------------------

.. list-table::
   :header-rows: 1

   * - CQE field
     - Position
   * - Dword 0 (command specific)
     - bits 31:0
   * - Local submission queue
     - dword 2 bits 31:16
   * - CID
     - dword 3 bits 15:0
   * - Status field
     - dword 3 bits 31:17 (bit 16 is the phase tag, ignored)

CQEs taken on ``nq_cqe`` wait in a completion FIFO. A CQE is counted in
``COMPLETIONS`` or ``STALE_DROPS``, and leaves its queue's occupancy, when the
block takes it from that FIFO, which can be many cycles after its handshake.

Work requests
-------------

Every work request is one 256-bit beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - RDMA READ and RDMA WRITE
     - SEND
   * - 1:0
     - 1 (READ) or 2 (WRITE)
     - 3
   * - 7:2
     - 0
     - 0
   * - 15:8
     - queue pair
     - queue pair
   * - 31:16
     - tag {generation, LID}
     - tag {generation, LID}
   * - 95:32
     - local address, the LID's PRP1
     - bits 43:32 receive buffer, the rest 0
   * - 159:96
     - remote address (SGL address)
     - 0 up to bit 127, then the response capsule in bits 255:128
   * - 191:160
     - remote key
     - response capsule
   * - 215:192
     - length, the transfer length
     - response capsule
   * - 255:216
     - 0
     - response capsule

The response capsule is an NVMe CQE.

.. list-table::
   :header-rows: 1

   * - Bits of ``tp_wr_data``
     - Content
   * - 159:128
     - Dword 0: the CQE's dword 0, or 0 for a response that the block makes
   * - 191:160
     - Dword 1: 0
   * - 207:192
     - Submission queue head: the queue pair's ``HEAD`` when the response is made
   * - 223:208
     - Submission queue identifier: the queue pair's ``SQID``
   * - 239:224
     - The remote CID
   * - 240
     - Phase tag: 0
   * - 255:241
     - Status field: the CQE's, or the block's own (below)

.. list-table::
   :header-rows: 1

   * - Status of the block's own responses
     - Status field
   * - Invalid Field in Command (bidirectional opcode)
     - 4002h (do not retry, generic code 02h)
   * - Data Transfer Error (RDMA READ failed)
     - 0004h (generic code 04h)
   * - Data SGL Length Invalid
     - 400Fh (do not retry, generic code 0Fh)

Order on ``tp_wr``: RDMA READ requests leave in capsule order. The WRITE and
SEND of one completion are consecutive beats. Responses to CQEs leave in CQE
order. The order between a READ request, a refusal and a CQE's response is
otherwise free.

Queue-pair state
----------------

Each of the 256 queue pairs has a 64-bit state word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``HEAD``
     - Submission queue head reported to the host
   * - 31:16
     - ``SIZE``
     - Submission queue size in entries, 0 meaning 65,536
   * - 47:32
     - ``SQID``
     - Fabrics submission queue identifier reported to the host
   * - 48
     - ``ENABLE``
     - The queue pair is enabled

Every accepted capsule advances ``HEAD`` of its queue pair by one, to 0 when it
reaches ``SIZE``. A ``HEAD`` written at or above ``SIZE`` therefore counts on
to the 16-bit wrap. Every response reads ``HEAD`` and ``SQID`` of its queue pair.
The frozen design processes a capsule whatever the ``ENABLE`` bit says, and the
late change and revision B refuse a capsule of a disabled queue pair (see Late
change). Every core reset clears all 256 words, so all queue pairs are
disabled.

Registers
---------

Registers are 32 bits wide, in the ``clk`` domain, and reached through the
register ring by byte address. Reserved bits read 0. A read of an unmapped
address returns 0 with the error flag, and a write to an unmapped or read-only
address is ignored and answered with the error flag. Counters count modulo
2\ :sup:`32` and are cleared by a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields and reset value
   * - 000h
     - ``ID``
     - RO
     - 4E54_4F01h
   * - 004h
     - ``CONTROL``
     - RW
     - bits 3:0 ``LBA_SHIFT``, reset 9
   * - 008h
     - ``STATUS``
     - RO
     - bit 0 ``READY`` (reset fill done), bits 26:16 ``POOL_LEVEL`` (free LIDs)
   * - 00Ch
     - ``GENERATION``
     - RO
     - bits 5:0 the current generation
   * - 010h
     - ``SLOT_BASE_LO``
     - RW
     - bits 31:27 of ``SLOT_BASE``, reset 0
   * - 014h
     - ``SLOT_BASE_HI``
     - RW
     - bits 63:32 of ``SLOT_BASE``, reset 0
   * - 018h
     - ``PRP_LIST_BASE_LO``
     - RW
     - bits 31:18 of ``PRP_LIST_BASE``, reset 0
   * - 01Ch
     - ``PRP_LIST_BASE_HI``
     - RW
     - bits 63:32 of ``PRP_LIST_BASE``, reset 0
   * - 020h
     - ``QP_COMMAND``
     - RW
     - bits 7:0 queue pair, bit 8 ``WRITE``, bits 12:9 field mask (``HEAD``,
       ``SIZE``, ``SQID``, ``ENABLE`` from bit 9 up), reset 0. A write starts
       one access to the queue-pair state, and its ring response follows the
       access. A read returns bits 12:0 as last written.
   * - 024h
     - ``QP_DATA_LO``
     - RW
     - bits 15:0 ``HEAD``, bits 31:16 ``SIZE``, reset 0. Written data for
       the access, and the word read back after every access.
   * - 028h
     - ``QP_DATA_HI``
     - RW
     - bits 15:0 ``SQID``, bit 16 ``ENABLE``, reset 0, as for ``QP_DATA_LO``
   * - 030h
     - ``CAPSULES``
     - RO
     - capsules taken, counted at the handshake of beat 1
   * - 034h
     - ``SUBMISSIONS``
     - RO
     - entries sent on ``nq_sqe``
   * - 038h
     - ``COMPLETIONS``
     - RO
     - CQEs of the current generation taken
   * - 03Ch
     - ``RESPONSES``
     - RO
     - SEND work requests sent
   * - 040h
     - ``STALE_DROPS``
     - RO
     - CQEs and work completions of another generation
   * - 044h
     - ``REFUSALS``
     - RO
     - responses that the block made itself
   * - 048h
     - ``PRP_ERRORS``
     - RO
     - PRP reads outside the window
   * - 04Ch
     - ``PROTOCOL_ERRORS``
     - RO
     - capsules with wrong framing
   * - 050h
     - ``WC_ERRORS``
     - RO
     - work completions with ``tp_wc_error``
   * - 100h + 4i
     - ``LSQ_CONFIG[i]``
     - RW
     - local submission queue i, for i below ``NUM_LSQ``: bits 10:0 ``DEPTH``
       (reset 0), bit 15 ``ENABLE`` (reset 0), bits 26:16 ``OCCUPANCY`` (RO,
       entries chosen for the queue and not yet completed)

A queue-pair write changes only the fields that its mask selects. ``HEAD`` and
``SIZE`` change only if ``ENABLE`` was 0 before the write. A read (bit 8 low)
changes nothing. After either, ``QP_DATA_LO`` and ``QP_DATA_HI`` hold the
newest word of that queue pair.

Register ring
-------------

The ring is a 32-bit daisy chain on ``ring_clk``. A frame is two consecutive
words with ``ring_in_valid`` high: a header and a data word.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 7:0
     - ``HOPS``: nodes still to pass before the target
   * - 8
     - ``WRITE``
   * - 9
     - ``RESPONSE``: 0 in a request, 1 in a response
   * - 10
     - ``ERROR``: set in a response whose access failed
   * - 11
     - 0
   * - 23:12
     - register byte address
   * - 31:24
     - ``TAG``, returned unchanged

The data word carries the write data of a write request and the read data of a
read response, and is 0 otherwise.

Every word that arrives on ``ring_in`` leaves on ``ring_out`` one ``ring_clk``
cycle later, with these exceptions.

- A request header with ``HOPS`` above zero leaves with ``HOPS`` one lower.
- A request with ``HOPS`` = 0 is for this node. Both of its words are taken off
  the ring, and ``ring_out_valid`` is low in their place.
- Response frames pass unchanged.

The node answers each of its requests with one response frame: the request's
header with ``RESPONSE`` set and ``ERROR`` as the access ended, then the read
data (0 for a write). The response starts in a cycle in which no word is being
passed on. The management fabric keeps at most one request outstanding on the
ring, so a node has no other frame to pass while it answers. A request for this
node that arrives while the node still has an access in progress is dropped
without a response, and so is any word that arrives while the node sends its
response.

The access itself takes place in the ``clk`` domain. The response reports an
error in these cases: an unmapped or read-only address as above, a core reset
that the node sees when it would hand the request to the core (from two
``ring_clk`` edges after ``rst_n`` falls to two edges after the core's own
reset ends), and a core reset that occurs while the access is in progress.
In the last case the access may be lost, and it is never performed twice. An
access that the core finished just before a core reset is answered without
error, although the reset then clears the register.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` alone
     - Every command in flight is dropped, with its outputs. Registers,
       counters and occupancies return to their reset values, every queue-pair
       word is cleared, the pool is refilled and the generation advances. The
       ring node keeps passing frames, and a request for this node is answered
       with ``ERROR`` until the core leaves reset. In-flight CQEs and work
       completions from before the reset are dropped as stale.
   * - ``ring_rst_n`` alone
     - The ring node and its side of the register access return to reset. The
       frame in flight is lost and gets no response. An access already handed
       to the core completes there, once, and the command flow runs on.
   * - both together
     - The effects of both rows above. The generation advances as for ``rst_n``
       alone.

An ``rst_n`` pulse that starts within two ``clk`` cycles after the previous
one ends continues the same core reset.

Every ``tp_`` and ``nq_`` ready and valid output (``tp_cap_ready``,
``tp_wr_valid``, ``tp_wc_ready``, ``nq_sqe_valid``, ``nq_cqe_ready``,
``nq_prp_req_ready``, ``nq_prp_rsp_valid``) is low from the moment ``rst_n`` is
low until the core leaves reset. The outputs follow the pin asynchronously,
without waiting for a ``clk`` edge, also at power-up before the first edge.
In the same way ``ring_out_valid`` is low from the moment ``ring_rst_n`` is low
until the ring side leaves reset, and ``ring_in`` is ignored meanwhile.

After the core leaves reset, the block clears the queue-pair state (256 cycles)
and fills the pool (128 cycles, at the same time). Until both end,
``tp_cap_ready``, ``tp_wc_ready``, ``nq_cqe_ready`` and ``nq_prp_req_ready``
stay low, ``STATUS.READY`` is 0, and register accesses wait.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - Queue-pair word
     - A capsule's advance, a response's read and a register access to one
       queue pair in the same or nearby cycles
     - Accesses take effect one at a time in the order write-back, capsule,
       response, register. Each sees the effect of every earlier one, so no
       update is lost and a disable is never undone. A register access that
       lost a cycle to a capsule goes ahead of the next capsule, so it waits
       at most three cycles once the fill has ended.
   * - Queue-pair word
     - ``HEAD`` or ``SIZE`` write while enabled
     - Ignored, so a head never moves while traffic may use it
   * - LID pool
     - A free and a hand-out in the same cycle
     - Both take effect. A LID freed in a cycle is never handed out in that
       same cycle.
   * - Context of a LID
     - Its write at admission and a later read for its completion
     - The read returns the written context. A completion for a LID whose
       command was not submitted in the current generation is outside the
       integration rules.
   * - Capsule slots
     - A release and a new capsule
     - A slot released in a cycle can be taken from the next cycle on.
   * - Occupancy of a local queue
     - The choice of a queue for an entry and a CQE for that queue in the
       same cycle
     - Both count, so the occupancy is unchanged.
   * - ``LSQ_CONFIG`` and the queue choice
     - A register write and a choice in the same cycle or in the two cycles
       after it
     - The choice may use the old value. An entry that has its queue keeps
       it, also when the write disables that queue or lowers its depth.
   * - ``SLOT_BASE``
     - A register write while PRP responses or RDMA WRITE requests wait at
       the outputs
     - The waiting ones may carry the new base. Software changes the base only
       while the port is idle.
   * - ``tp_wr``
     - READ requests, refusals and CQE responses
     - Order as given under Work requests
   * - Register ring
     - A request for this node and frames for other nodes
     - Other frames pass as above. The fabric keeps one request outstanding.

Performance
-----------

With one capsule and one CQE offered every 6 cycles, each stream is taken at
that rate, which means that every capsule and every CQE is taken within 24
cycles of its offer. This holds as long as the transport's RDMA READ latency T
in cycles and the share w of writes among the capsules of every window of
T + 24 cycles keep w x (T + 24) at or below 336 (56 slots for waiting writes,
one capsule each 6 cycles). A write holds its slot for 16 cycles beyond T:
from its take to the READ request, and from the READ completion through the
slot read, the builder and the entry's release. While CQEs come back, the take
can also wait for a resumed write on admission's lane, the READ request for a
response on ``tp_wr``, and the resumption for the lane and the builder, which
hold a slot up to 8 cycles longer (4 when every capsule is a write, so that
w x (T + 20) at or below 336 then suffices). These allowances were measured,
not proved.

Without contention, the first beat of a read command's entry appears on ``nq_sqe`` at most 7 cycles after the
handshake of the capsule's last beat, and the first work request of a CQE
appears on ``tp_wr`` at most 7 cycles after the CQE's handshake.

Late change
-----------

The late change is built as an ECO of the frozen design (see the plan), and
revision B contains it. It refuses a capsule at once when its transfer would
not fit its staging slot or when its queue pair is disabled. Everything in
this document holds for the changed design too, except what this section
states and the differences listed under Revision B. The frozen design
processes a capsule whatever its queue pair's ``ENABLE`` says and has no limit
on the transfer length.

Each taken capsule gets a verdict from the causes below, tried in this order.
The first that holds gives the status of the response.

.. list-table::
   :header-rows: 1

   * - Order
     - Cause
     - Status field
   * - 1
     - ``ENABLE`` is 0 in the word that the capsule's own queue-pair access
       reads
     - 400Ch (Command Sequence Error, do not retry)
   * - 2
     - Bidirectional opcode (bits 1:0 = 11)
     - 4002h (Invalid Field in Command)
   * - 3
     - A command with data (direction 01 or 10) whose transfer length exceeds
       131,072 bytes, the size of a staging slot
     - 4002h (Invalid Field in Command)
   * - 4
     - A command with data whose transfer length exceeds its SGL length
     - 400Fh (Data SGL Length Invalid)

- The transfer length is the one defined under Commands and is compared
  exactly, so (NLB + 1) shifted left by ``LBA_SHIFT`` is never cut to 24 bits.
  A transfer of exactly 131,072 bytes is accepted. NLB = 65,535 is oversize
  at every ``LBA_SHIFT`` from 2 up, and at ``LBA_SHIFT`` 0 or 1 no counted
  command can be oversize. A counted command whose SGL length exceeds 128 KB
  but whose transfer length does not is accepted, because only the transfer
  length enters the slot. A command without data is never oversize.
- A refused capsule is handled as the other refusals are. It takes a LID,
  and it gets no context, no RDMA READ and no submission. Its response SEND
  carries the queue pair's ``SQID`` and ``HEAD`` from its own access, where
  ``HEAD`` is the value after the capsule's own advance, and its remote CID
  and the status. The SEND's work completion frees the LID. ``CAPSULES`` and
  ``REFUSALS`` both count it.
- Beat 0 and beat 1 of a capsule that will be refused are taken under the
  rules for any other capsule. It waits for a free LID and capsule slot, and
  a capsule with host data for a write slot. Its slot is free again once it
  is refused. A capsule taken with bad framing gets its verdict like any
  other.
- Every taken capsule advances ``HEAD``, refused ones included.
- Without contention the refusal SEND appears on ``tp_wr`` as early as an
  RDMA READ request would.

The newest queue-pair word decides. A ``QP_COMMAND`` write that clears
``ENABLE`` and whose ring response arrived before a capsule's beat 0 handshake
is seen by that capsule. One whose ring request starts after the capsule's
beat 1 handshake is not seen by it. In between, either outcome is allowed.
Where a ring reset cut off the response of such a write, software reads the
word back (``QP_COMMAND`` read), and the rule above then holds with the
response of that read. Commands taken before the disable complete as usual.

After a core reset every queue pair is disabled, so the first capsule taken
after the reset, and every later one until software sets ``ENABLE`` for its
queue pair, is refused with status 400Ch. The set-up order of the integration
notes enables each queue pair before traffic.

The causes change the status of some commands that the frozen design also
refused. A bidirectional command on a disabled queue pair gets 400Ch in place
of 4002h, and a command whose transfer length exceeds both 128 KB and its SGL
length gets 4002h in place of 400Fh.

Order on ``tp_wr`` stays as given under Work requests. A refusal is one of the
block's own responses and leaves in capsule order with the RDMA READ
requests. Against the responses of CQEs, also of the same queue pair, its
order is free. The submission queue head of the responses of one queue pair
therefore need not grow in the order in which they leave, because a refusal
carries ``HEAD`` from its capsule's access and a CQE response reads ``HEAD``
when it is made.

Software changes ``CONTROL.LBA_SHIFT`` only while the port is idle, as it
does ``SLOT_BASE``, so that the verdict and the transfer use one block size.

Revision B
----------

Revision B is the delivered block, and the 900 MHz grade is built from it.
It is the frozen RTL with the late change, two changes of timing made for the
900 MHz grade, the core's refusal of a register request cut by a core reset,
ready and valid outputs that drop with their reset pin, and a generation that
no reset sets to a fixed value. Every rule of this document, with those of
the Late change section, holds for revision B. The frozen design and the late
change differ from it as the Late change section and this section state.

Register access time
~~~~~~~~~~~~~~~~~~~~

The node hands a request to the core in the cycle in which its data word
arrives, and starts the response in the cycle in which the acknowledge has
come through its synchronizer. In the frozen design and the late change each
of these takes one more ``ring_clk`` cycle. Cycle 0 below is the cycle in
which the request's header is on ``ring_in``. The times hold when the core is
out of reset and its fill has ended, the crossing is idle, and no frame for
another node arrives while the response is due.

.. list-table::
   :header-rows: 1

   * - Step
     - Revision B
     - Frozen design and late change
   * - Request toggled to the core (the hand-off)
     - end of cycle 1
     - end of cycle 2
   * - Core: request synchronizer, capture, access, acknowledge
     - 7 to 8 ``clk`` cycles for a register. ``QP_COMMAND`` takes 2 more,
       plus its wait at the queue-pair word (at most 3).
     - same
   * - Acknowledge through the two-stage synchronizer
     - taken by the second stage at the second ``ring_clk`` edge after it
       changes
     - same
   * - Response header on ``ring_out``
     - the cycle after the second stage takes the acknowledge
     - one cycle later
   * - Last response word on ``ring_out``
     - cycle 6, or cycle 7 where the core's part ends after the first
       ``ring_clk`` edge that follows the hand-off
     - cycle 8, or 9

A frame for another node that arrives while the response is due is passed
first, and the response starts in the first cycle without one. A request
that arrives while the node has an access in progress or sends its response
is dropped. Both hold for every design.

The reset rules of this document hold, with these times made exact for both
designs:

- The core takes a request (the capture) 3 to 4 ``clk`` cycles after the
  hand-off. An access that the core has taken completes there, once, also
  when a ring reset follows. A ring reset that starts between the hand-off and
  the capture can lose the access, which then gets no response, as any frame
  in flight.
- The node hands a request over only while it sees the core out of reset.
  It sees a core reset two ``ring_clk`` edges after ``rst_n`` falls, and its
  end two edges after the core's own reset ends. A request that it would hand
  over while it sees the core in reset is answered with ``ERROR`` and never
  performed.
- A core reset that starts after the hand-off, or up to two ``ring_clk``
  edges before it, is seen by the node while it waits, and the node answers
  ``ERROR`` at once. The request carries the epoch (``GENERATION`` bit 0)
  that the node saw at the hand-off, and the core refuses a request whose
  epoch differs from its own, so such a request is not performed when the
  reset starts before the core takes it. A reset that starts after the core
  took it falls under the general rule: the access may be lost, and it is
  never performed twice. The frozen design and the late change carry no epoch
  with the request, so they can perform an access after a core reset that its
  response reported with ``ERROR``.

Builder records
~~~~~~~~~~~~~~~

A write is submitted after its RDMA READ completes. Admission then reads its
capsule word from the slot and sends it to the builder, which reads dwords 2
and 3 and the transfer length of the command back from the context. In the
frozen design and the late change the builder holds two records and reads the
context only for the record at its head, so a resumed write keeps its record
for a read round trip of four cycles, and a run of READ completions can hold
both records while capsules wait for one.

In revision B the builder holds three records, and admission starts with three
credits. A resumed write takes a credit only while two or more are free, so
one record is always left to capsule intake. Each resumed write reads its
context as soon as it holds a record, oldest first, and the responses return
in the order of the reads. Records leave in the order in which they arrived,
in every design.

The performance statement above holds for revision B also when the READ
completions of writes arrive back to back: with one capsule and one CQE
offered every 6 cycles and w x (T + 24) at or below 336, capsule intake does
not wait for a builder record. Resumed writes then wait in admission, and their
READ completions on ``tp_wc``, instead.

Resets and generation
~~~~~~~~~~~~~~~~~~~~~

In the frozen design and the late change the ``tp_`` and ``nq_`` ready and
valid outputs and ``ring_out_valid`` are registers cleared by the synchronized
reset. Each goes low at the first edge of its clock after its reset pin falls,
and is unknown at power-up until that edge.

In those designs a core reset that sees the ring reset sets the generation to
0, and every other core reset advances it by one. Any overlap of the two pins
counts as a reset of both domains, and so does ``rst_n`` falling up to about
two ``ring_clk`` cycles after ``ring_rst_n`` rises, because the core sees the
ring reset through a synchronizer. The generation is defined at power-up only
when both pins are low together.
