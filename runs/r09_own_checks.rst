R09: the project's own checks on bad inputs
===========================================

Each check that the project writes was run once on an input that it must
reject, and failed. The bad inputs were copies in scratch folders, never
committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Floorplan check, routed utilization
     - the routed layout of R06 (55.5%)
     - ``FAIL utilization 55.5 % is off the target 53 % by over 1.0``
   * - Scan shift
     - a routed netlist with one ``ring_clk`` flop of chain 11 spliced into
       chain 3
     - chain 3 fails, its pattern never reaches ``scan_out[3]`` in the
       ``clk`` turn. The earlier shift with both clocks in phase passed
       this netlist.
   * - Scan shift
     - ``scan_in[3]`` and ``scan_in[5]`` swapped
     - chains 3 and 5 fail, each trace reaches the other's input
   * - Clock-gating report
     - the 322 flops behind the builder's head gate rewired to ``clk``
     - exit 1, ``1 ungated registers without a reason: u_builder.head (322)``
   * - Clock-gating report
     - a missing file, a file without a module, a netlist without flops, a
       flop clocked through a NAND gate
     - exit 1 each
   * - Unit bench runner
     - a fault in the local-queue scheduler, a bench that never ends, a bench
       without ``$finish``
     - each reported as a failure, exit 1. The old runner passed the bench
       without ``$finish``.
   * - Capsule spacing assertion
     - an RTL copy whose capsule input repeats each queue-pair request one
       cycle later
     - run ``latency`` fails on the assertion in both simulators
   * - Run ``lsq_deep``
     - an RTL copy that holds bit 8 of queue 99's decremented count
     - 7 errors, for example ``LSQ_CONFIG[99] reads 00ff8258, expected
       01ff8258``, while run ``lsq`` passes
   * - Floorplan picture
     - a DEF without the placement blockage, a DEF with a macro renamed
     - exit 1 with the missing object named
   * - View checks
     - listed in the integration notes, under the hand-off views
     - each fails
