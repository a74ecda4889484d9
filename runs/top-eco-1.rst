top-eco-1: ECO stage on the routed top, and its final extraction
=================================================================

The new stage ``5_eco`` (``flow/common/eco.tcl``) ran on the database of
top-route-2 at twelve threads (``make top-eco`` with ``make -o`` on the
earlier stages and the tile views), and ``make top-gds`` then made the
final database, parasitics and GDS from it (top-final-2 in the table).
Figures are at the slow corner for setup and at the fast corner for hold.

What the stage does
-------------------

Each round extracts both corners in an OpenROAD session of its own, repairs
slew, capacitance, setup and hold on those parasitics without the footprint
lock of the route stage, legalizes in the fences, and routes again only the
nets whose pins, cells or places changed, with up to two antenna passes. The
first attempt extracted in the routing session itself, and the next detailed
route stopped on diagonal wire segments that the extraction had left
(``DRT-1010 Unsupported non-orthogonal wire``). A later attempt looped in
its antenna passes, because the antenna script's own loop variable reset the
pass count; both are fixed.

Round 1 also changes the clock network, from the findings of top-whole-1:

* 14 nets that shared a name with an instance (the SRAM clock buffers and
  their outputs) are renamed with the suffix ``_net``.
* ``wire22003`` (``sg13g2_buf_16``), the only buffer on the ``clk`` port
  net, stood 2.3 mm inside the die, so the port's outside driver took
  0.75 ns with a 0.91 ns slew. It moved beside the port, with the antenna
  diode of that net. A ``cfg_clk`` balance buffer moved beside its port too.
* The 25 delay buffers that the tree builder had put on the test clock mux
  input are removed, and the repeater after them taps ``delaynet_134_clk``
  (2.804 ns for a target of 2.803 ns), so that the register file sees
  ``clk`` 0.3 ns ahead of the mean register arrival in shift mode.
* ``u_core_reset/tile_copy_2``, the one register clock pin over 0.2 ns slew
  at the slow corner (0.367 ns), got a buffer of its own.

Results
-------

::

    eco round 0: setup -3.828 ns, hold -0.042 ns, 80 electrical violations
    eco round 1: setup -0.823 ns, hold -0.035 ns, 30 electrical violations
    eco round 2: setup -0.651 ns, hold 0.001 ns, 21 electrical violations
    repaired_nets 1530
    drc 0
    antenna_nets 1
    unrouted 0

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final-1
     - top-final-2 (after the ECO)
   * - Setup, slow
     - -3.838 ns (TNS -2235 ns)
     - -0.651 ns (TNS -139.9 ns)
   * - Hold, fast and slow
     - -0.039 ns, +0.051 ns
     - +0.001 ns, +0.163 ns
   * - ``clk`` latency, slow, rising edge
     - 3.67 to 5.56 ns
     - 3.21 to 5.04 ns
   * - ``clk`` latency, fast
     - not recorded
     - 1.55 to 2.88 ns (tile internal latency included)
   * - Cells, cell area
     - 108,558, 1,607,270 um2
     - 108,733, 1,609,021 um2
   * - Router markers, unrouted nets, antenna nets
     - 0, 0, 1
     - 0, 0, 1

The worst setup paths now start at ``u_solve/boundary_start`` and end at
the enables of the boundary unit's stores (``u_boundary/store[19]``,
-0.65 ns). Each round's repair read about -0.03 ns on its own figures, with
the wires of its new buffers not yet extracted, and the next extraction
read -0.82 and then -0.65 ns, so the stage converges slowly with two rounds.
The final report lists 15 slew, 6 capacitance and 9 fanout violations; the
worst slews (to 3.5 ns) are on a reset fan-out net in ``u_core_reset``
(``fanout20283``, 13 pins across the die) that the repair did not split.
The remaining antenna net is the clock leaf ``clknet_8_153__leaf_clk_regs``
(ratio 354.5 against 200), which one diode a pass does not clear.

Not done in this run: a third round, the reset fan-out net, and the antenna
net. The whole sign-off run of this database is top-whole-2.
