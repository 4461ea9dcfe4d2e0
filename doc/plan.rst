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
     - SS 0.63 V 100 C for setup, hold, power and static drop, FF for hold
   * - Port delays
     - transport 500 ps, NVMe queue engine 625 ps, ring 5 ns
   * - Threshold voltages
     - SLVT at most 28% of cells, LVT unrestricted
   * - Utilization
     - 53% in a 1.6:1 rectangle
   * - Layers
     - signals M1 to M7, power M8 and M9
   * - Static IR drop
     - 3% per rail at SS, 5 mW per SRAM macro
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

A write holds its capsule slot for the round trip T of its RDMA READ and 16
cycles more (from its take to the READ request, and from the READ completion
to the entry's release), and a read for a few cycles. While CQEs come back at
the capsule rate, the take, the READ request on ``tp_wr`` and the resumption
can each wait a little, which holds a write's slot up to 8 cycles longer (4
when every capsule is a write), as measured in R21. With a write share w and
one capsule every 6 cycles, w x (T + 24) / 6 slots are then held by writes.
The 56 slots that writes may take therefore carry the sustained rate while
w x (T + 24) is at most 336 cycles. At a 50% mix the RDMA READ may take up to
648 cycles (810 ns). Beyond that the block slows down to the rate at which
READ completions release slots, and reads still flow through the 8 slots that
only they can take. The plan first left out the 16 cycles, which the review of
revision B found by simulation (review row B5), and the bench run at that
edge found the waits (row B8).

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

One bound orders two crossing paths. At its first edge in a ring reset the
ring side clears its request toggle, and the core compares the toggle one
stage beyond its synchronizer, so the core sees the ring reset first as long
as the reset reaches its own synchronizer no later than one core period after
the cleared toggle reaches its. The wire from the pin to the ring reset
synchronizer comes before both, so the path from that synchronizer's output
into the core clock is held to one core period (``constraints/reset_order.sdc``,
1.25 ns, and 1.111 ns in the grade, whose ring to core bound stays 1.25 ns).

``rst_n`` and ``ring_rst_n`` are each synchronized into their own domain, and
every other flip-flop has a synchronous reset, because no ASAP7 scan flip-flop
has an asynchronous one. The clock-gate wrapper ORs its domain's reset into the
enable, so that gated registers see the reset. In revision B every handshake
output is gated with its domain's synchronized reset, which asserts without a
clock edge, so the output drops as soon as the pin falls.

Every register group with an enable sits behind a clock gate whose test enable
is ``scan_en``. Full scan uses 12 chains: 11 for ``clk`` and one for
``ring_clk``. The chains are stitched by location after the first global
placement, and none crosses a clock domain or ends on a synchronizer's first
stage.

Floorplan
---------

Outline
~~~~~~~

The core holds the standard cells with their taps and the 16 macros at 53%
utilization, in a 1.6:1 rectangle with the long side from west to east. A
first outline (core 258.012 x 161.190 um) was derived at RTL freeze from the
synthesized netlist with 128 local queues. Placement buffers, the clock trees
and hold repair then took the routed design of run R06 (commit 04fa06a) to
55.5%, so we derived the outline again from the routed area of that layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Routed standard cells of R06, with taps, clock trees and repair buffers
     - 6,634 um2
   * - Macros: three 64x256 (33.25 x 46.8 um), five 256x128 (16.72 x 84 um),
       six 256x64 (16.72 x 42 um), two 128x64 (8.36 x 33.6 um)
     - 16,466 um2
   * - Sum
     - 23,100 um2

At 53% this gives 43,585 um2. At 1.6:1 the core is 165.05 um high, which
rounds to 611 rows of 0.27 um (164.970 um), and the width rounds to 4,893
sites of 0.054 um (264.222 um). The core is 43,589 um2 at a ratio of 1.602.
The die adds a margin of 1.08 um on each side, so it is 266.382 x 167.130 um,
or 44,520 um2. This outline is fixed in the flow's settings and is the one
that the late change keeps. The layout built on it has 52.6% routed
utilization (R07), with 6,470 um2 of cells in the floorplan check (R08), since
less repair was needed in the larger core.

The macros set a lower bound on the width. The context columns start east of
the keep-out's halo at 0.4W + 13 um, and need four macro widths, two 8 um pin
channels and a 2 um gap, then the entry FIFO and a 14 um port column, so
0.6W must be at least 148.1 um and W at least 246.9 um. The core has 17 um to
spare, and all of it lies between the last context column and the entry FIFO,
where the entry path runs. A rowed channel of a few um between two context
columns would hold rails that no M9 strap reaches, which the grid builder
cannot repair, so the two column pairs touch with a 2 um gap, narrower than
their row halos.

Keep-out
~~~~~~~~

The process and voltage monitor takes 20 x 35 um centred at 40% of the core
width and 55% of its height, x 96.8 to 116.8 um and y 74.3 to 109.3 um in die
coordinates. A placement blockage covers it with a 3 um halo, routing
blockages cover it on M1 to M4, the rows are cut there, and the power straps
stop at it, so it gets neither cells nor rails.

Macros
~~~~~~

Every macro is placed R0 or MY, with its pin edge towards the logic that uses
it. The placement script finds the macros by unit and master name.

.. list-table::
   :header-rows: 1

   * - Group
     - Place
   * - Capsule buffer, work-request FIFO
     - north-west and south-west corners, MY, with a 14 um column of port
       registers to the west edge
   * - LID pool
     - one column between the capsule buffer and the queue-pair state, west of
       the keep-out, R0, on the strap grid
   * - Queue-pair state
     - north row, ending 2 um west of the context, its pin channel over the
       keep-out
   * - Context
     - east of the keep-out, narrow macros in the north row and wide ones in
       the south row, as MY and R0 pairs facing 8 um pin channels, so the
       192-bit read never crosses the keep-out
   * - Entry FIFO, completion FIFO
     - north-east and south-east, R0, with a port column to the east edge

The band between the context rows is 30.9 um high. It carries the north lane
eastward (context, then capsule word) and the south lane westward (the fields
that the work requests need). Over the keep-out the lane between the
queue-pair state and the keep-out's halo is 8 um, and wires also cross over it
on M5 to M7.

Pins
~~~~

The pin order is the committed file in the flow. Transport pins are on the
west edge and NVMe queue engine pins on the east edge, both on M4 (the east
edge holds 976 pins, about 3.3 M4 tracks each). Ring pins are on the north
edge and clocks, resets and scan on the south edge, both on M5.

Power grid
~~~~~~~~~~

Rails run on M1 and M2 along the rows. Straps run on M9 only over the core,
0.96 um wide, with a strap of each supply every 4 um, and M8 straps over each
macro tie the macro's M4 supply pins to the M9 straps through via stacks. An
M8 mesh over the whole core could not be built, because M8 runs parallel to
the rails and the grid builder's channel repair stopped. The via cut pitches
between M6 and M7 and between M8 and M9 are widened to the deck's spacing.

The DPU grid lands on the block where its straps on the layer above M9 cross
the block's M9 straps. We take those DPU straps to alternate VDD and VSS every
12 um, so each supply lands every 24 um up the block, on every M9 wire of its
own net. Sign-off feeds the static drop analysis at exactly these points, and
charges each macro with the specification's 5 mW plus its Liberty power, and
judges the drop at SS, 0.63 V. The frozen layout's own drop is 3.50% (22.1 mV)
on VDD and 2.51% (15.8 mV) on VSS, both at the free pool's macros (R25), so
VDD is over the specification's 3%. The grid change on the delivered layout
mends it (The free pool's grid on the delivered layout). The DPU grid's own
drop to the landing points adds to the block's, so the chip's budget must
allow for both levels.

RTL freeze
----------

The RTL was frozen at the commit that fixes the outline. From then on an RTL
change needs a reason from a report, a review or a failing test, and CI runs
the coverage check.

Late change
-----------

After sign-off the block takes one change as an ECO on the frozen routed
database. A capsule whose transfer would overrun its 128 KB staging slot, or
whose queue pair is disabled, is refused at once. The interface document
specifies the behaviour, and the review table keeps the findings of its
review (L1 to L10).

Logic
~~~~~

The queue-pair pipeline already returns the whole state word to admission,
from a register, two cycles after beat 0. Admission now also takes bit 48
(``ENABLE``) and holds it beside ``HEAD`` and ``SQID`` in the gated hold
register, so one scan flop is added. The slot limit is a compare of NLB
against the slot's block count, a 16-way choice of constants on
``LBA_SHIFT``, beside the frozen SGL compare, and a compare of the SGL length
against 131,072 for the other opcodes. Both terms join the refusal OR and the
status choice. We planned the change at some 240 cells of the synthesized
netlist (R10), placed with the rest of admission between the capsule buffer
and the work-request FIFO.

Measured by proof, the difference is wider (R12). Of the patched netlist's
gates, 2,834 have no frozen net proved equal to them, and 2,127 frozen gates
have no net of the patched netlist proved equal to them. Both counts take in
every gate behind the new refusal and the new pop strobe of the free pool,
whose function changes although its structure does not, and gates that
synthesis mapped anew around them. The change enters the logic at a few
points, so the patch is far smaller than either count: 144 cells added and 85
removed (R12). We keep the goals at three times and once the planned 240
cells (720 added, 240 removed), which the patch meets.

The new path starts at the queue-pair response register and ends at the
take decision. Every path of the changed layout, this one included, has at
least +47.3 ps of setup slack at SS in its sign-off (R10), so the verdict
stays in its cycle, and the read latency stays 5 cycles (R10).

ECO procedure
~~~~~~~~~~~~~

- The frozen RTL, bench and scripts stay as they are, so make still rebuilds
  the frozen database. The change is a patch in ``eco/``, which make applies
  to a copy of the sources in the build folder.
- The ECO flow first synthesizes the frozen RTL again and must get the frozen
  netlist byte for byte. It then synthesizes the patched RTL with the same
  settings, guided by the frozen run's choices.
- The patch is built on the frozen layout's own netlist, since layout repair
  cloned, buffered and rebuilt gates of the synthesized one (R10). Both
  netlists go into one SAT solver, with ports and the outputs of registers
  and macros of one name shared. Random patterns propose pairs of equal nets,
  and only the solver's proof accepts one.
- A sink (a register, clock gate or macro input, or an output port) has
  changed when its net is not proved equal in both netlists. Each changed
  sink is mended where the change enters its logic: the inputs of frozen
  gates move to nets of the patched netlist, found by walking back from the
  sink through gates of one function and by nets whose values differ from a
  frozen net's in few patterns. An edit is kept only when the solver proves
  every other sink behind it unchanged. Only the logic of the nets that the
  edits need and that no frozen net carries is copied, and frozen cells left
  without loads are removed.
- The frozen netlist with the edits must be proved equal to the patched RTL
  before the layout starts.
- Frozen cells are locked. New cells are placed next to their connections,
  their nets and the reconnected ones are routed again incrementally, then
  the flow repairs, fills and streams the GDS.
- Outline, pins, pin order and macros must not change, and at most 3% of
  the frozen instances may move. Fill cells are removed and inserted again and
  do not count. A project script compares the two layouts and reports the
  moved, added, removed and resized instances.
- The ECO has its own sign-off configuration, with the same locked limits, a
  frozen table, and goals on the moved share and on the added, removed and
  resized cells. Equivalence of the ECO netlist with the patched RTL is
  proved by sign-off.

900 MHz grade
-------------

Release 1.2 added a faster grade of the delivered block for the same slot,
with the core clock at 1.111 ns (900 MHz). Its limits are the 800 MHz ones
with that period; the port budgets stay in ns, so they are now 45%
(transport) and 56% (queue engine) of the period. From release 1.3 the grade
is revision B of the delivered RTL (below, "Revision B"), with NUM_LSQ 128
and the bench with both bench patches. It is synthesized afresh at its own
period and laid out in the frozen design's outline, with the same rows, pins,
pin order, keep-out and macro places, so that it fits the slot unchanged. Its
flow reads the frozen settings and adds only the grade's period
(constraints/func_900.sdc) and a settings file of its own
(flow/grade_900.tcl), which changes the grid over the free pool. The attempts
of release 1.2 are in run R14 and its sign-off in R15; those of release 1.3 in
R18 and its sign-off in R19.

Where the 139 ps came from
~~~~~~~~~~~~~~~~~~~~~~~~~~

The period is 139 ps shorter. Sign-off's setup slack at SS of each endpoint,
by path class, on the frozen layout and on release 1.3's grade (revision B),
as ``scripts/compare_slack.py`` reads them from the timing tables of both
sign-off runs of release 1.3 (R20):

.. list-table::
   :header-rows: 1

   * - Path class
     - Endpoints
     - Worst, 1.25 ns
     - Worst, 1.111 ns
     - Median change
   * - input to register
     - 10,264
     - +100.0 ps
     - +44.1 ps
     - -107.3 ps
   * - input to SRAM
     - 138
     - +143.5 ps
     - +35.4 ps
     - -77.5 ps
   * - register to register
     - 17,881
     - +189.9 ps
     - +87.3 ps
     - -127.7 ps
   * - register to SRAM
     - 2,006
     - +297.8 ps
     - +168.5 ps
     - -110.6 ps
   * - SRAM to register
     - 29
     - +616.4 ps
     - +510.2 ps
     - -145.4 ps
   * - register to output
     - 962
     - +195.9 ps
     - +112.5 ps
     - -95.7 ps

Endpoints are counted in the grade. Every class but the few SRAM-to-register
endpoints lost less than the 139 ps at the median, because synthesis and
repair at the grade's period made its paths faster. A port path keeps its
external delay in ns, so the block's share of its cycle shrinks by the whole
139 ps; paths from the ports lost 78 to 107 ps at the median. Paths between
registers lost 128 ps and paths into SRAMs 111 ps. The worst paths of the
grade run from the queue engine's ``nq_cqe_data`` into the CQE FIFO's SRAM
write data, through the hold buffers at the SRAM's pins: the worst, bit 4,
has +35.4 ps where it had +192.5 ps at 1.25 ns. Release 1.2's grade, on the
delivered RTL, had the same worst class at +22.6 ps (R15).

VT plan
~~~~~~~

Synthesis chooses each cell's flavour by its path's slack at the grade's
period, and repair swaps a cell to a faster flavour only on a path that
misses its target, so SLVT lands only where the period needs it. Synthesis
used 1,321 SLVT and 5,576 LVT cells of 35,879 (276 and 4,792 of 35,162 at
1.25 ns). After layout the grade has 1,451 SLVT cells of 49,691 (2.9%)
against the limit of 28%, and 4,212 LVT (8.5%) (R15). The frozen layout has
605 SLVT (1.3%) and 1,856 LVT of 47,312 cells (R13). Hold repair at FF did
not grow: the grade has 4,041 hold buffers against the frozen layout's
4,100, and its hold slack at FF is +6.0 ps (R15). Revision B's grade has
3.2% SLVT of 51,464 cells and +10.0 ps of hold at FF (R19).

Grid
~~~~

Sign-off charges each SRAM with its Liberty power plus the specification's
5 mW. The drop figures of runs R13 to R18 in this section were judged at TT,
0.7 V, where sign-off judged them then. At SS the grade's layout drops 1.71%
(10.8 mV) on VDD and 1.52% (9.6 mV) on VSS (R25). The 16 macros were charged 120.9 mW at 1.25 ns and 125.6 mW at
1.111 ns, and the rest of the block 6.2 mW and 5.2 mW, so the block's total
rose from 127.1 mW to 130.9 mW (R16, R15). With the 800 MHz grid the grade drops
2.997% on VDD at the free pool's even macro and 2.15% on VSS at its odd
macro (R15), where the frozen layout dropped 2.84% and 2.03% at TT (R13).

Two grid changes were tried at the pool macros (R14). An estimate before
routing (``make ir-estimate``, the router's static analysis with default
activity on a placed database) ranked via stacks of 8 cut columns there
first. In sign-off they lowered VSS's drop to 1.70% but VDD's only to 2.96%,
and their M7 pads broke the deck's maximum M7 width; 6 columns kept the
width but, with the placement that followed, dropped 3.10% on VDD, and
release 1.2 kept the 800 MHz grid.

For release 1.3 we read the grid builder's failed-via report (R18). Each M8
strap of the macro grid blocks the via stacks of the supply pins within
about 2 um of it, since a stack's M8 pad would meet the strap. At 12 um pitch
with one strap of each supply, that left 29 of the even pool macro's 44 VDD
pins without a stack, and its current ran along the 0.096 um M4 pins to the
rest. Over the 8.36 um pool macros the M8 straps join only two M9 straps of
each supply, which the DPU's landing rows join as well, so the grade leaves
them out there and builds a stack at every pin (``stack_only_macros`` in
flow/grade_900.tcl). Revision B's grade then drops 1.39% on VDD and 1.23% on
VSS (R18). Moving the even pool macro one strap spacing, to put a VDD strap at
its pins' middle, lowered VDD to 2.38% but raised VSS to 2.61%, and was not
taken.

The estimate reads 1.8 to 2 times sign-off's figure on the routed 800 MHz
layout (R14). It showed that denser M8 straps over the macros would break
the grid, but it did not predict the change at the stacks: for 8 columns it
predicted 2.70% on VDD where sign-off measured 2.96%.

Revision B
----------

Revision B changes the RTL of the 900 MHz grade at two places that the
grade's bench found too slow (R17), and at two where the block broke the
interface's reset rules (R25). The 800 MHz frozen design and its late change
keep their RTL. The revision is a patch on the late change's sources
(``eco/revision_b.patch``), and its tests are a bench patch of their own
(``eco/revision_b_bench.patch``). The grade's sources are the frozen sources
with the late change's two patches and these two.

Register access
~~~~~~~~~~~~~~~

A queue-pair write is three register accesses over the ring, each answered
before the next starts. In R17 each access took 10 ``ring_clk`` cycles from
one request header to the next: 3 to hand the request to the core, about one
in the core (7 to 10 ``clk`` cycles), 2 in the acknowledge synchronizer, 3 to
send the response and 1 in the fabric. Two of these cycles were the node's
own. It waited a cycle after the data word before it offered the access, and
a cycle after the acknowledge before it started the response. Revision B
offers the access in the data word's cycle, with the data straight from
``ring_in``, and starts the response in the cycle in which the acknowledge
arrives, when no passing word needs ``ring_out``. A write then takes 24
``ring_clk`` cycles in place of 30. No synchronizer stage changes, and the
request is still held stable from its toggle until the core captures it.

The earlier hand-off lets a request reach the core before the node has seen
a core reset that began while the request arrived. The node then answers
``ERROR`` while the core, out of reset again, would perform the access (review
row B1). The request therefore carries, held with it, the epoch
(``GENERATION`` bit 0) that the node saw at the hand-off, and the core refuses
it when its own epoch differs. The epoch already crosses through its own
synchronizer, so no synchronizer is added.

Builder records
~~~~~~~~~~~~~~~

In R17 capsule intake waited up to 9 cycles for a builder record while a run
of resumed writes held both records. A resumed write read its context only at
the builder's head, so it kept its record for a read round trip of four
cycles, and its credit for eight from the slot read to the credit's return.
Revision B gives the builder three records and admission three credits, lets
a resumed write take a credit only while two are free, and reads the context
of every waiting record as soon as it arrives, oldest first. Responses come
back in the order of the reads, so each goes to the oldest record with a read
outstanding. Since a resumed write takes a credit only while two are free,
it always lands in one of the two oldest records, so only those two have the
read logic. A capsule then always finds a record, and resumed writes, at most
one every four cycles from admission, still have two records, which hold
them for about seven cycles each.

Reset outputs and generation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The handshake outputs came from flops with a synchronous reset, so after a
reset pin fell they kept their value until the next clock edge, and a
neighbour could complete a transfer with a block in reset at that edge. Each
of the seven ``tp_`` and ``nq_`` ready and valid outputs is now ANDed at the
top with the core reset synchronizer's output, and ``ring_out_valid`` with the
ring's, which assert as soon as the pin falls. The gates sit between the port
registers and the port buffers, so the synchronizer flops become registers on
port paths too, and the port-skew check judges them with the others.

The generation was set to 0 whenever the core saw the ring reset. After a
reset of both domains at generation 0, or ``rst_n`` falling just after a ring
reset, completions from before the reset then carried the current generation.
It now advances in the first cycle of every core reset and has no reset, so a
completion from before any reset is stale for the next 63 core resets, and
its power-up value is arbitrary. Four-state runs give it a start value drawn
from the run's seed (``tb/nto_power_on.sv``, bound only in the simulator's
list), as silicon powers up at some value.

Revision B on the delivered layout
----------------------------------

Release 1.4 lays revision B onto the late change's routed layout as a
functional ECO, so that the delivered 800 MHz block takes the capsule rate and
answers a register write after a short core reset correctly (R17, review row
B1). The outline, pins, pin order and macros stay, at most 3% of the late
change's 55,022 instances may move, and the locked limits are the 800 MHz
ones. The frozen design and the late change keep their sources, patches,
scripts and configurations, and make rebuilds both unchanged. The revision
stays one source for both grades: ``eco/revision_b.patch`` is applied as it
is, after the late change's patches.

Logic difference
~~~~~~~~~~~~~~~~

Revision B's sources were synthesized at 1.25 ns after the late change's
synthesis choices, and the netlist patch was searched against the late
change's routed netlist by the method of R12. Synthesis gives 36,144 cells,
9,245 of them registers, against the late change's 35,403 and 8,920.

Revision B holds the builder's first two records and the ring node's write
data in registers of new names (``g_record[i].held``, ``held_wdata``). The
patch takes the late change's registers over for them by rule
(``eco/revision_b.registers``): the old head and second record with their
clock gates and valid flags, the read flag, admission's lowest credit bit and
the ring node's access data, 682 registers in all. Without the rules the patch would have to add all three
records anew beside the old two, and it stops at the first record's clock gate,
which has no counterpart (R21).

.. list-table::
   :header-rows: 1

   * - Count at 1.25 ns
     - Cells
   * - Gates of revision B's netlist with no late-change net proved equal
     - 4,687
   * - of which every output has a late-change net proved equal or
       complementary
     - 811
   * - Late-change gates with no net of revision B proved equal
     - 3,468
   * - Sinks whose function changes
     - 966
   * - Planned cells added by the patch
     - 1,659
   * - of which registers and clock gates
     - 325 and 1
   * - Planned cells removed
     - 812

The added registers are the third record (322 flops), its valid and read
flags (``filled[2]``, ``asked[1]``) and the epoch held with the request
(``request_epoch``). Admission's lowest credit bit resets to 1 with the third
credit, and the patch mends its reset term in the late change's register. The
third record gets a clock gate of its own, as the other two have. Layout
repair adds buffers to these, so the goals of the level are three times the
planned additions (4,977) and once the planned removals (812), as for the
late change.

Placement
~~~~~~~~~

New cells are placed at the centre of the cells that they connect to, with
every late-change cell locked. The table counts the free row area in the box
that holds 90% of each unit's named cells on the late change's routed layout,
and the new cells that fall nearest to each unit by that placement
(``scripts/eco_sites.py``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Box (um)
     - Free area
     - New cells
     - Their area
   * - Builder
     - (83, 82) to (214, 166)
     - 2,428 um2
     - 513
     - 71 um2
   * - Admission
     - (46, 19) to (85, 169)
     - 2,666 um2
     - 489
     - 52 um2
   * - Ring node and bridges
     - (72, 91) to (106, 122)
     - 310 um2
     - 164
     - 35 um2
   * - Configuration registers
     - (87, 51) to (241, 119)
     - 2,882 um2
     - 527
     - 89 um2

No unit's new cells take more than 11% of the free area around it, so the
placer needs to move no locked cell. The ring node's own change is a few gates;
its box overlaps admission's and borders the builder's, so the cells counted
there include some of theirs. The layout's clock,
repair and hold buffers come on top, 1,453 in all (R21).

Scan
~~~~

Every new flop goes on one of the 12 chains of its clock. The flops under one
leaf buffer of the new record's clock tree form a run, which goes into the
chain of the late-change flop nearest to the run's first flop, right after
that flop. Inside a run the clock skew is nil, so its links need no hold
buffers, and every chain keeps its late-change order and ends. A synchronizer's
first stage and the last flop of a chain are never the neighbour. Each run
takes its scan enable through a buffer of its own, because new loads on the
late change's enable nets, which repair must leave as they are, broke setup
and hold at their other pins (R21). With the runs placed by location, the
core clock's chains hold 797 to 959 flops (797 before) and the ring clock's
chain 149 (148), so the longest chain and the shift time grow by 20% (R21).

Clock gating and hold
~~~~~~~~~~~~~~~~~~~~~

The third record's clock gate is the same cell as those of the other two
records and hangs on the same leaf net of the core tree. It drives a root
buffer and one leaf buffer for each group of about 24 nearby flops, which is
the depth of the tree that the clock stage built under the other record gates.
The tree builder, asked for this gate alone, added a level and clocked the
record 115 ps after its neighbours, which took 1,100 hold buffers (R21). The
new valid and read flags keep a free clock like the flags they join, and the
held epoch sits under the held request's gate. Each of these goes to the leaf
net of its clock nearest to it, since the net of the frozen flop that the
patch first names can lie far away.

The delivered hold slack is +5.8 ps at FF. Late-change paths are not touched,
so hold at FF can only get worse on new paths, which repair pads to the
flow's 10 ps margin on estimates and again on extracted wires. With the
record's latency at its peers', the layout took 147 hold buffers (R21).

Drop
~~~~

The estimate before routing (``make ir-estimate`` on the placed database that
the layout step writes before routing) gives the same drop for the late
change and for revision B, 5.20% on VDD and 4.09% on VSS. The estimate's
power rises from 67.8 to 70.6 mW, but the worst drop lies at the free pool's
macros, where the patch places no cells (R21). Sign-off should therefore stay
near the late change's 3.50% on VDD and 2.51% on VSS at SS (R25).

The free pool's grid on the delivered layout
--------------------------------------------

Revision B on the late change's layout drops 3.50% (22.1 mV) on VDD and 2.51%
(15.8 mV) on VSS at SS, both at the free pool's macros (R25), so VDD is over
the specification's 3%, and the DPU grid's own drop to the landing points adds
to the block's. The grid change gives the pool macros the grid that the
900 MHz grade took in R18 (attempt C3) as a metal-only ECO on revision B's
routed layout: no cell
is added, removed, moved or resized, fill and the base layers stay, and only
wires and vias change. The frozen design, the late change, revision B and the
grade rebuild unchanged, and the locked limits are the 800 MHz ones. The
base holds no spare cells, so a later logic fix needs a base change.

Target
~~~~~~

The specification allows 3% of the supply on each rail at the workload, judged
at SS, 0.63 V: 18.9 mV. Our drop is the block's own, with ideal sources at the
DPU's landing points, and the DPU's grid from its bumps to those points comes
on top. We leave a third of the budget, 6.3 mV, to the DPU's grid, so the
block must stay within 12.6 mV, 2.0% on each rail. The level's configuration
holds this as its own goal (``ir_drop_pct`` at most 2.0), beside the locked
3%.

The change
~~~~~~~~~~

Over each pool macro, the old macro grid goes: its M8 straps (1.6 um wide, one
of each supply every 12 um, 11 pieces over the two macros), their M8 to M9
vias, and the via stacks that the straps had left, every supply shape above
M4 inside the macro's grid area (the macro with its 1.728 um halo), 1,471
shapes in all. Then the grid builder builds the two macros' grid again with
the procedure that builds the grade's, ``macro_grid`` in
flow/macro_grid.tcl without its M8 straps, on the instances that
``stack_only_instances`` finds by pattern (``pool_macros`` in
flow/settings.tcl, which flow/grade_900.tcl also uses). It puts a stack from
each M4 supply pin to every M9 strap of its net that crosses it, with at most
4 cuts across the strap and the deck's 0.114 um cut pitch on every via layer
(V4 to V8). Each macro has 44 pins of each supply, at 0.768 um pitch, under
two VDD straps and two VSS straps over it, and a third VSS strap that crosses
its west edge by 0.16 um.

We take C3's grid because it removes the cause that R18 found. An M8 strap
blocks the stacks of the pins within about 2 um of it, so most pins had no
stack and the macro's current ran along the 0.096 um M4 pins. The M8 straps
over these 8.36 um macros join only M9 straps that the DPU's landing rows join
anyway, so they carry little. In the grade it lowered the drop at TT from
3.0% to 1.39% on VDD and to 1.23% on VSS (R18). Denser M8 straps or more cut
columns were
tried in R14 and broke the grid or the deck's M7 width.

Two departures from C3 follow from the routing that is already there:

- The VSS strap over the west edge keeps only the stacks that it had. Its
  new stacks are 0.16 um slivers among the wires into the macro's signal
  pins, and in an earlier attempt they crowded those wires until 30 stacks
  had to be left out (R23).
- A stack is left out where the router cannot clear a wire without moving a
  pin via. The stage routes in passes: a net whose pin vias the router moved
  is pinned for the next pass, which keeps its wire and leaves out the stacks
  that it meets, and the stage ends with the first pass that moves no pin
  via. On release 1.6's revision B layout this left out 9 of the new stacks,
  on 4 pinned nets (R25).

Nets routed again
~~~~~~~~~~~~~~~~~

In revision B's routed database the new supply shapes meet the wires of 196
signal nets, within the wide-metal spacing of 72 nm: 177 on M6 alone, the rest
on M5, M7 and their vias. Most cross the pool column from west to east on M6,
between the stacks' pads. The stage holds every other signal net as special
wiring while it routes, so the router can move only these 196, and it mends
them where they lie: the rest of each wire and every pin via stay. The
level's goal allows at most 198 nets with changed wiring, the 196 and the two
supply nets, as counted on release 1.5's revision B layout (R23). On release
1.6's revision B layout the new shapes meet 192 signal nets, and with 4 nets
pinned 184 were routed again, 186 nets with the supplies (R25).

Layers
~~~~~~

The stacks start on the macros' M4 pins, so M4 gains their lower pads, and
M5 to M9 change over the pool. The router mends the signal wires on M2 to M7.
V0, M1 and V1, and every base layer under them, must not change, and the
level's ``[frozen]`` table holds exactly these layers. In the abstract the two
supplies lose their M8 straps over the pool (5 of VDD and 6 of VSS), while the
M9 straps, the signal pins and the obstructions stay. ``make views`` compares
the new abstract with revision B's and lets the straps differ only inside the
pool's grid area, (64.672, 95.136) to (76.488, 167.76). The grade's abstract
has the same M8 straps again, so the grade's slot comparison covers M8 once
more.

Expected drop
~~~~~~~~~~~~~

The estimate before routing (``make ir-estimate``) on the database with the
whole of C3 over the pool fell from 36.4 to 13.5 mV on VDD and from 28.6 to
6.6 mV on VSS at the pool macros, 37% and 23% of the old figures. Applied to
sign-off's 22.1 and 15.8 mV at SS, that gives about 8 mV and 4 mV at the
pool, so we expect about 1.3% on VDD, and the worst VSS point to leave the
pool for the work-request FIFO's macro. Sign-off at SS measures 1.67%
(10.5 mV) on VDD, still at the even pool macro, and 1.46% (9.2 mV) on VSS at
the work-request FIFO's macro (R25), within the level's 2.0% goal.

The next base
~~~~~~~~~~~~~

Revision B's ECO left two figures that a metal-only change cannot move: the
clock skew rose from 36 to 71 ps and the port skew from 20 to 48 ps (limit
62.5), from the third record's own tree, and the longest scan chain from 797
to 959 flops. A next base would build the clock tree with the third record's
gate in the clock stage, so that the tree builder balances it with the other
two, and would stitch the 12 core chains again by location over all 9,241
flops, about 770 flops each.
