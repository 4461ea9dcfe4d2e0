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
- The transport and the engine return every completion before the 64th core
  reset after its request. The 6-bit generation then repeats, so a later
  completion would be taken as current.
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

Signals use M1 to M7. The block's power straps are on M8 and M9. The M9
straps run north to south, 0.96 um wide, one VDD and one VSS strap in every
4 um. The DPU grid lands on them where its straps on the layer above cross
them. The block was analysed with those straps alternating VDD and VSS every
12 um, so that each supply lands every 24 um up the block, from 6 um (VDD) and
18 um (VSS) above the die's south edge, on every M9 wire of its own net. A top
grid with fewer landing points must be analysed again with the block.

The block is held to a static drop of 3% per rail at its own level, judged at
SS (0.63 V, so 18.9 mV), with 5 mW for each SRAM macro. The DPU's own grid
drop adds to it, so the chip budget must leave room for both. The delivered
block keeps its own drop within 2.0% (12.6 mV) on each rail, which leaves a
third of the 3% to the DPU's grid. The README gives the figures of the
delivered layout.

Late change
-----------

With the late change, a capsule of a disabled queue pair is refused, so
software must enable each queue pair (set-up step 4) after every core reset
before the host sends capsules on it. ``CONTROL.LBA_SHIFT`` must be changed
only while the port is idle.

Revision B on the delivered layout
----------------------------------

From release 1.4 the delivered 800 MHz block carries revision B, laid onto
release 1.3's delivered layout (the late change's) as a functional ECO. The
outline, the pins and their order, the macros and the supply straps are
unchanged, so the slot, the abstract and the pin table stay as they were;
``make views`` compares both with the late change's layout. The timing model,
netlist, parasitics and GDS change. The DPU sees three changes.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3's delivered block
     - Release 1.4 (revision B)
   * - Register access, header on ``ring_in`` to last response word on
       ``ring_out``
     - 8 ``ring_clk`` cycles (9 for ``QP_COMMAND`` when the core's part
       ends after the next ring edge); a queue-pair write, three accesses,
       30 ring cycles
     - 6 cycles (7); a queue-pair write 24 ring cycles (R17)
   * - A register write on the ring during a short core reset
     - Can be answered ``ERROR`` while the core performs the write (review
       row B1)
     - Refused: the request carries the epoch that the ring node saw, and the
       core answers ``ERROR`` without performing it when its own epoch
       differs. The fabric retries any access answered ``ERROR``, as before
   * - Capsule rate with READ completions returning together
     - 245 of 300 capsules taken at one every 6 cycles (R17)
     - 300 of 300
   * - Rate condition, one capsule and one CQE every 6 cycles
     - Not met near its edge at write shares of 3/5 to 4/5, even 30 cycles
       inside it (R21)
     - w x (T + 24) at most 336, and w x (T + 20) when every capsule is a
       write (measured, R21)

The ring protocol, the registers and every other rule of the interface
document are unchanged, so the fabric's software needs no change. The
transport must keep its RDMA READ latency T, in core cycles, within the rate
condition of the interface document, which is 8 cycles tighter than release
1.3 stated. The block's power at the workload and its drop are in the README.


The free pool's grid on the delivered layout
--------------------------------------------

From release 1.5 the delivered layout is revision B's with a metal-only
change: over the free pool's two macros in the north-west, the M8 straps go
and a via stack joins each of their M4 supply pins to the M9 straps. Cells,
fill, the netlist, the outline, the pins and their order, and the M9 straps
are revision B's, and 184 signal nets are routed again over the pool (R25).
The DPU sees this:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B on the late change's layout
     - Grid change (delivered)
   * - Static drop at the workload at SS, VDD and VSS
     - 3.50% and 2.51%, at the pool macros (R25)
     - 1.67% at the even pool macro and 1.46% at the work-request FIFO's
       macro (R25)
   * - Supply shapes in the abstract
     - M8 and M9 straps
     - The same, less 5 VDD and 6 VSS M8 straps over the pool, between
       (64.672, 95.136) and (76.488, 167.76)
   * - Signal pins, size, obstructions
     - As placed
     - Unchanged
   * - Timing model, netlist
     - Revision B's
     - The same netlist. The timing model has the same pins and arcs; at SS
       20 table entries differ by more than 3 ps, up to 20.9 ps, on a few
       ring output bits (R25)
   * - Pins and pin order
     - As placed
     - Unchanged (R25)

The timing views are written from the delivered layout, and ``make views``
checks them against it (R25). The abstract and the pin table are compared
with revision B's layout in the same run, and differ only in those M8
straps. ``make views-models`` compares the timing models with revision B's
at each corner: the arcs are the same, but the values are not the same
within 3 ps (largest 20.9 ps at SS, 9.2 ps at TT, 6.6 ps at FF;
runs/r25_reset_generation.rst). The DPU must time the block with the
delivered models rather than take them as revision B's. The supply landing
points of the DPU grid stay where they were.

Reset outputs and generation
----------------------------

From release 1.6 revision B, in the delivered layout and in the grade, drops
its handshake outputs with the reset pins and advances the generation at every
core reset. It is laid onto the late change's layout again, with the grid
change on it, so the outline, the pins and their order, the macros and the
supply straps stay, and the abstract and the pin table are checked against
release 1.5's slot as before. The DPU sees this:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - ``tp_`` and ``nq_`` ready and valid outputs, ``ring_out_valid``
     - Low from the first clock edge after the reset pin falls, and at their
       power-on value before the first edge
     - Low from the moment the pin is low, also at power-up
   * - ``GENERATION`` after power-up
     - 0 once both pins have been low together
     - Any value. Software reads it before it relies on it.
   * - Generation after a reset of both domains
     - 0
     - One more than before, as after ``rst_n`` alone
   * - Completions from before a reset of both domains
     - Taken as current when the generation was 0 before the reset
     - Dropped and counted in ``STALE_DROPS``
   * - Timing model, netlist, GDS
     - Release 1.5's
     - Written again from the new layout
   * - Functional SDC of the hand-off
     - As the constraints
     - One more exception, which bounds the ring reset synchronizer's output
       into the core clock at one core period

The transport and the engine may keep completions across a reset of both
domains, as across ``rst_n`` alone. Software that took ``GENERATION`` 0 as a
sign of power-up must not.

The 900 MHz grade
-----------------

The block also comes as a 900 MHz grade for the same slot (its plan is in the
plan document, "900 MHz grade"). From release 1.3 the grade is revision B of
the delivered RTL, which the delivered 800 MHz layout carries from release 1.4.
``make signoff``
builds its views into ``build/g900/views`` with the same rules and checks as
the delivered layout's (below), and checks its abstract and pin table against
the delivered 800 MHz layout as well.

.. list-table::
   :header-rows: 1

   * - View
     - Against the 800 MHz views
   * - Abstract LEF
     - The same outline, the same signal pins on the same layers and
       rectangles, the same M8 and M9 supply straps and the same keep-out
       opening. Since release 1.5 neither has M8 straps over the free pool.
       Checked against the 800 MHz layout's DEF, on M8 and M9
   * - Pin order
     - The same file, and every pin in the same place. Checked against the
       800 MHz layout's DEF
   * - Timing model
     - Differs: a new netlist, timed at 1.111 ns
   * - Parasitics, netlist, GDS
     - Differ: the grade is synthesized, placed and routed afresh; the macro
       places are the same, and over the free pool's two macros both grades
       have via stacks at the supply pins and no M8 straps
   * - Constraints
     - ``sdc/func_900.sdc`` has the core clock at 1.111 ns and the same port
       delays in ns; ``sdc/shift.sdc`` is the same mode, written from the
       grade's database

From release 1.4 the delivered 800 MHz block carries revision B as well, so
the two differ in what the DPU sees only in the clock period, the timing
views and the power. The register access over the ring, the refusal after a
core reset, the builder's three records and the rate condition are the same.
The grade was synthesized and laid out afresh and holds 51,464 placed cells
(R19); the delivered block holds 49,717 (R22).

To take the faster grade, the DPU

- runs ``clk`` at 1.111 ns and swaps the block's Liberty, netlist, SPEF, GDS,
  functional SDC and abstract for the grade's, and keeps the pin order and
  the slot;
- keeps its own side of each port path as at 800 MHz, since the block's port
  budgets (transport 500 ps, queue engine 625 ps, ring 5 ns) are unchanged in
  ns and the block meets its shorter share of each;
- keeps the register ring at 100 MHz. The crossing constraints keep their
  bound of 1,250 ps, which stays below the two core cycles (2.22 ns) that the
  handshake holds its data;
- allows the grade's power at the workload and its own drop (README, R19) in
  its budgets, landed on the same M9 straps.

Hand-off views
--------------

``make views`` builds the delivered layout, the grid change on revision B's
layout, writes its views into ``build/grid/views``, checks each one against
that layout, and compares the abstract and the pin table with revision B's
layout as well. ``make layout-views`` writes the views of any routed
database with the same rules: ``VIEWS_FROM`` names the folder that holds
``final.odb`` and ``final.def`` (by default the frozen flow's final stage),
``VIEWS_GDS`` its stream, and ``VIEWS_OUT`` the output folder::

   make layout-views VIEWS_FROM=<build>/layout VIEWS_GDS=<build>/gds/appledore_nto.gds VIEWS_OUT=<folder>

The views of release 1.5 come from the grid change's layout, which ``make
signoff`` builds and checks.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``VIEWS_OUT``
     - How it is made
   * - GDS
     - ``gds/appledore_nto.gds``
     - Copy of the stream of the same database
   * - Abstract LEF
     - ``lef/appledore_nto.lef``
     - The layout tool's abstract writer, then rewritten by script as below
   * - Timing model
     - ``lib/appledore_nto_SS.lib``, ``_TT``, ``_FF``
     - One session a corner, on that corner's parasitics
   * - Parasitics
     - ``spef/appledore_nto_SS.spef``, ``_TT``, ``_FF``
     - Extracted in the same session as the corner's model
   * - Netlist
     - ``netlist/appledore_nto.v``, ``appledore_nto.physical.v``
     - Logical netlist without taps and fill, and the physical one with every
       cell and the supply connections
   * - Constraints
     - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - Each mode read as the final stage reads it, then written out whole
   * - Pin order
     - ``pins/pin_order.txt``, ``pins/pins.txt``
     - The committed pin-order file, and every pin with its edge, layer and
       centre from the database

Abstract
~~~~~~~~

The abstract contains the 1,628 signal pins as placed, on M4 along the west
and east edges and on M5 along the north and south edges. ``VDD`` and ``VSS``
are given as their M8 and M9 straps. The DPU grid lands on the M9 straps,
which are left open. M1 to M8 are obstructed over the whole block, except
for an opening on M1 to M4 over the process and voltage monitor's keep-out
(20 x 35 um). The opening is the keep-out's routing blockage as the database
holds it. M1 to M4 are closed all round it, the 3 um halo included, and M5 to
M8 are closed over the whole die, the opening included. M8 is obstructed
because, besides its straps, it holds the landing pads of the via stacks
under the M9 straps.

As the abstract stands, the top can place the monitor in the opening, where
none of the block's obstructions overlaps it, but it cannot wire it. No wire
or via of the top can reach a pin inside the opening, because every path
into it crosses an obstruction. Wiring the monitor needs an abstract and a
layout that keep a path free, through the halo on M1 to M4 or on M5 to M8
above the opening.

The abstract writer alone gives the supplies only their M9 straps and closes
every layer over the whole die, the keep-out included, so the script replaces
its supply pins and its obstructions.

Timing model
~~~~~~~~~~~~

Each corner's model is written in a session that has only that corner's cell
libraries loaded. With several corners loaded, the fast model takes the slow
clock-to-output. The model is written from the standalone functional
constraints less the ``set_driving_cell`` of ``clk`` and ``ring_clk``, because
the model writer adds a clock port's driving cell to every arc and the top
would then count its own clock driver twice.

Note these properties of the models when they are used at the top:

- The setup and hold arcs at the inputs include the block's 5% derate.
  The clock-to-output arcs do not, so the top's own derate applies to them.
- Exceptions given with ``-to`` or ``-through`` are left out of the model.
  The only ones in the constraints are the ``clk`` to ``ring_clk`` crossings,
  which lie inside the block.
- 122 outputs have no arc, because a tie cell drives them (R05). They are
  bits of ``nq_sqe_data``, ``nq_prp_rsp_data`` and ``tp_wr_data`` that are
  constant in this design.
- The kit's extraction rules have one model, so the three SPEF files contain
  the same wires and only the cell libraries differ between corners.

The SRAM macros have a typical view only, which every corner reads with a
derate of 10% either way. Every figure of the models and of these notes on a
path through an SRAM is therefore an estimate, at SS and FF alike.

Constraints
~~~~~~~~~~~

``sdc/func.sdc`` and ``sdc/shift.sdc`` source nothing. Each is written after
the mode's constraints are read on the routed database with both corners
loaded, as the final stage reads them, so the port budgets carry the reference
pins that the mean clock arrival chose on this database. A rebuilt database
needs the file written again. The driving cell is named without its library,
so that a session at any corner can read it. The files are in ps and fF.

Checks
~~~~~~

Every view is checked against the layout that it came from, and ``make
views`` fails if a check fails or cannot run. The reports are in
``check/`` in the output folder.

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Limit
   * - Timing model
     - Setup and hold at 8 inputs and late and early clock-to-output at 8
       outputs, across the three interfaces, against the block's own paths
       at the same corner and the same port slew and load
     - 3 ps
   * - Abstract
     - Size against the die, every signal pin's layer and rectangle against
       the DEF, edge layers, supply straps against the DEF's, obstructed area
       on each layer against the die less the DEF's keep-out
     - exact
   * - Parasitics
     - Every extracted net is a netlist net, and every netlist net with two
       or more connections is extracted
     - exact
   * - Constraints
     - Slack at both corners, setup and hold, of every port and of the
       endpoints of the 20 worst paths of each group, under the original
       and under the standalone file
     - 0.001 ps
   * - Pin order
     - Every pin's layer and centre against the DEF, the order along each
       edge against the pin-order file, and each edge's span
     - exact

Each check was run once on a bad input and failed (R09): the FF model
against the SS paths, the abstract writer's own output and an abstract with
one pin moved by 96 nm, a SPEF with 20 nets removed, the functional
constraints without their reference pins, a pin-order file with two
neighbouring pins swapped, and a missing input file.
