R02: placed timing at 128 queues and the register block
========================================================

The first placement with ``NUM_LSQ`` at 128 missed the period at the slow
corner (ideal clocks, 5% derates, 37 ps uncertainty, scan flops in). Every
failing endpoint was in the register block. The report showed two causes.

- The 32-bit event counters were synthesized as one ripple chain, about 40 ps
  a bit, and ended at the top bits::

    u_config.u_registers.g_counter[4].value[31]/D  1172.6  1268.7  -96.1 (VIOLATED)

- With the counters fixed, the register read path followed: the captured
  address, its decode, the 128-way multiplexer over the queue configuration,
  and the response register, 16 stages with slow, weakly sized gates::

    u_config.u_core_bridge.response_rdata[18]/D    1173.1  1234.4  -61.3 (VIOLATED)

We split each counter into four bytes, each of which takes its carry from the
registered bytes below it, so the four increments run side by side. Splitting
into two halves first left the upper 16-bit chain at -9.8 ps. The read
selection is now registered in a READ cycle of the access sequence, one cycle
before the response. A ring access is about 40 core cycles long, so the extra
cycle is not visible at the ring. All eleven bench runs and the register unit
bench pass after both changes.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed cells (no taps)
     - Setup WNS
     - Setup TNS
     - Hold WNS (no tree)
   * - 128 queues, first placement
     - 44,325
     - -96.1 ps
     - -338.7 ps
     - -9.0 ps
   * - counters split in halves, read registered
     - 44,151
     - -9.8 ps
     - -12.3 ps
     - -8.6 ps
   * - counters split in bytes
     - 43,970
     - +55.6 ps
     - 0.0 ps
     - -10.5 ps

The worst endpoint is now the matcher's response word (+55.6 ps). Hold is
unrepaired here, since there is no clock tree yet. The counter carries above
the second byte are not reached by the bench, because no run counts past
65,536 events.
