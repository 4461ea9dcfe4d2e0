R06: static IR drop and the M9 strap grid
=========================================

The DPU feeds the block where its straps on the layer above M9 cross the
block's M9 straps. We take those straps to alternate VDD and VSS every 12 um,
so that each supply lands every 24 um up the block (scripts/power_sources.py
writes the points into the sign-off configuration). Sign-off charges every
SRAM with the specification's 5 mW and its Liberty power, which came to
120.9 mW of the block's 128.1 mW, and injects each SRAM's current at the centre
of its supply pins.

The first measured grid, 1.6 um M9 straps with one VDD and one VSS strap every
12 um, dropped 7.0% on VDD and 4.2% on VSS against the limit of 3%::

    fail drop/VDD: 6.978 % (at most 3), 48.8 mV at sram_clock_buffer_10 (208.71, 142.29)
    fail drop/VSS: 4.2239 % (at most 3), 29.6 mV at u_lid_pool.u_ram_even.u_macro (66.26, 145.2)

The median drop was 0.1 mV, so the grid was sound over the logic. The drop sat
in two kinds of places.

- The rows in the 8 um pin channels between SRAM pairs, and in the gaps beside
  the entry FIFO, had no regular strap of one supply. The grid builder joins
  such rails with narrow straps of their own, and these had no landing point.
  The DPU's straps cross them as they cross every other M9 wire, so the points
  now include them.
- The SRAMs drew their current through the few straps that cross them. The
  two pool macros are 8.4 um wide and stacked in one column, so each had one
  strap of one supply and one or two of the other, and dropped 30 to 39 mV.

We then made the M9 straps denser, which costs no signal tracks since M9
carries no signals. The via stacks from the rails to M9 became more numerous,
so the core stacks went down to two cuts across a strap, and the SRAM stacks
kept four.

.. list-table::
   :header-rows: 1

   * - M9 straps (width, pitch of each supply)
     - Landing points
     - VDD drop
     - VSS drop
     - Worst place
   * - 1.6 um, 12 um
     - regular straps
     - 6.98%
     - 4.22%
     - a clock buffer in the gap beside the entry FIFO
   * - 1.6 um, 12 um
     - every M9 wire
     - 5.62%
     - 4.22%
     - pool macros
   * - 1.0 um, 6 um
     - every M9 wire
     - not measured
     - not measured
     - the narrow gap straps broke the 1.0 um spacing of wide M9 (13 router violations)
   * - 0.48 um, 6 um
     - every M9 wire
     - 3.36%
     - 4.52%
     - pool macros, one VSS strap across them
   * - 0.96 um, 6 um
     - every M9 wire
     - 3.16%
     - 3.62%
     - pool macros
   * - 0.96 um, 4 um
     - every M9 wire
     - 2.18%
     - 2.52%
     - pool macros

The last grid is the one the flow now builds. Each pool macro has two straps of
each supply across it, and the next worst SRAM drops less than 2%. The edges
over the global router's adjusted capacity rose from 189 to about 2,600, all with
free tracks, and the router closed after moving two cells. Setup at SS and hold
at FF stayed within a few ps on the router's extraction.

The drop counts the block alone. The DPU grid's own drop comes on top and is the
DPU's to budget. Current density is not judged, and the SRAM figures rest on the
specification's 5 mW and typical views, so they are estimates.
