R05: first whole sign-off runs on the routed layout
===================================================

The first whole run on the filled and streamed layout passed timing, routing,
LVS and the function checks, and failed five items.

- ``structure:constant_output``: 122 outputs are tied low in the final
  netlist. They are format facts of the interface: the low bits of the PRP
  entries (bits 11:0 of every entry, and the page bits that the entry's place
  in the response fixes), dwords 4 and 5 of the submission entry (no metadata
  pointer), and bits 7:2 of every work request. We listed them under
  ``[[allow]]`` with these reasons.
- ``crossings:unlisted/func``: 88 crossings had no entry. We wrote the entries
  from the drafts: the two reset pins as ``reset``; the toggles, the busy
  level, the generation's bit 0 and each domain's view of the other's reset as
  ``synchroniser``; the held request and the response words as ``qualified``.
  The next run passed with all eight items.
- ``ir``: two landing points lay on no wire, because the points had been taken
  from an older layout with narrow gap straps in other places.
- ``drc``: the strap via stacks over the SRAMs, which still spanned the whole
  strap, drew wide metal on M7 and M5::

    rule/M7.W.2: 93 of 'Max. horizontal width of M7 : 640nm' at (64.08, 93.12) ...
    rule/M5.W.3: 4 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (118.61, 120.64) ...

  The SRAM stacks now have at most four cuts across a strap, like the core
  stacks (run record R04).
- ``record``: there was no row yet. The second run wrote runs/signoff.csv.

The second run failed only ``ir``, by 7.0% on VDD and 4.2% on VSS against the
3% limit. The causes and the attempts that followed are in run record R06.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, worst mode and corner
     - +81.8 ps
     - +120.6 ps
   * - Hold slack, worst mode and corner
     - +3.5 ps
     - +5.1 ps
   * - Clock skew, port skew
     - 33 ps, 21 ps
     - 32 ps, 17 ps
   * - DRC items failing
     - 2 (97 markers)
     - 0
   * - Power (SRAMs 120.9 mW of it)
     - 128.0 mW
     - 128.1 mW
   * - Items failing
     - 5
     - 1 (ir)

The DRC deck ran on 92 of the die's 459 windows, which sign-off chose, so the
other windows are unchecked. The SRAM timing and power rest on their typical
views and the specification's 5 mW per macro, and are estimates.
