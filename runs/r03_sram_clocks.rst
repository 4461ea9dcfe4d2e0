R03: SRAM clock pins on the register tree
=========================================

The clock tree builder puts every macro clock pin on a tree of its own, so we
take the 16 SRAMs (18 clock pins, since each pool macro has a read and a write
clock) off the root net before the tree is built and hang them on the register
tree afterwards. The first three ways of doing that left the SRAMs clocked late
against the flip-flops, which costs hold buffers on every SRAM input, where the
macros already ask for 50 ps of hold. Figures are after the tree and before any
repair, with placement estimates and 5% derates.

- Each SRAM on the ungated leaf net whose driver stood nearest. Five pool and
  capsule buffer pins shared one net, which then ran up to 70 um to reach them,
  and the capsule buffer was clocked at 390 ps at FF against a register mean of
  186 ps::

    u_capsule_buf.u_ram.g_64x256.u_macro/wd_in[137] (fakeram7_64x256) ... -193.0 slack (VIOLATED)

- One SRAM on each leaf net, chosen by the nearest sink. The north row SRAMs
  have their clock pin at the top of the macro, on the die edge, and the nearest
  ungated leaf was still 46 to 78 um away. The pool was 104 ps late at SS.
- A leaf buffer of its own for each SRAM on the branch net above the leaves,
  placed at the SRAM pin. The branch net carried the long wire, and the north
  row stayed 40 to 60 ps late.

The flow now places each SRAM's own buffer (BUFx8) beside the leaf buffers of
the nearest branch net, so that the buffer drives the long wire and the branch
sees one more input pin. An SRAM that is still more than 10 ps late against the
mean register latency at SS has its buffer moved one level up the tree, for at
most three rounds. An early SRAM clock only costs setup into the SRAM, which has
room, and it saves hold buffers on the inputs. All SRAMs end between 24 ps early
and 14 ps late.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - Latest SRAM past the mean at SS
     - Hold WNS SS / FF
     - Hold TNS SS / FF
   * - nearest leaf driver, shared nets
     - about +200 ps
     - -157.5 / -193.0 ps
     - -39.3 / -85.6 ns
   * - one SRAM per leaf net
     - +114 ps
     - -61.1 / -84.1 ps
     - -9.8 / -41.6 ns
   * - own buffer, moved up while late
     - +14 ps
     - -59.4 / -39.9 ps
     - -3.4 / -10.2 ns

The remaining hold misses after the tree are mostly scan links between
neighbouring flops, which the repair after the tree mends at both corners. Setup
after the tree was -28 ps at SS, on the scan enable tree into the clock gates,
and the repair took it to +57 ps. The SRAM latencies are estimates on placement
wires and the SRAM timing views are typical only, so the sign-off run, which
extracts the routed wires, is the measure. It found a clock skew of 22 ps and a
port skew of 12 ps.
