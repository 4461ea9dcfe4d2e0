R01: first cell count and the NUM_LSQ setting
==============================================

The specification plans about 48,000 placed standard cells, with 64 local
submission queues, and accepts 32 to 128 after trial synthesis. We
synthesized and placed the first complete RTL at the three ends of that range,
with the same settings (slow corner, 1.25 ns, effort high), and counted the
placed cells without taps, which is how sign-off counts them.

.. list-table::
   :header-rows: 1

   * - NUM_LSQ
     - Synthesized cells
     - Placed cells, without taps
     - Taps
     - WNS after placement
   * - 32
     - 22,077
     - 29,454
     - 7,126
     - +88.6 ps
   * - 64
     - 26,879
     - 34,343
     - 8,146
     - +83.2 ps
   * - 128
     - 35,502
     - 44,088
     - 8,593
     - +55.0 ps

Each queue costs about 150 placed cells: its occupancy counter, its depth and
enable registers, and its share of the round-robin arbiter and of the register
read multiplexer. Even 128 queues leave the block 8% under the estimate, so we
set ``NUM_LSQ`` to 128, the top of the range, which comes nearest. No logic was
added or removed to move the count. The estimate of 48,000 assumed more
flip-flops than the design needs, since every wide datapath register that can
live in an SRAM does.

The RTL was still changing when these counts were taken, so they are repeated
at RTL freeze. The placed figures are before the clock tree, hold repair and
routing, which add cells.
