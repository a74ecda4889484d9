top-whole-2: whole sign-off run of the top after the ECO
========================================================

``signoff run signoff/brookite_dpd.toml -j 11 --record --out
build/signoff/top-whole`` ran on the final database and GDS of top-eco-1
with the configuration of commit c29cda7. It took 1 h 44 min, DRC 1 h 37 min,
and ended::

    SIGNOFF FAIL brookite_dpd (not signed off): 15 passed; failed: gatesim,
    power, ir, parasitics, clocks, sdc, levels, record; open: size, equiv,
    rtl, structure, crossings, antenna, slack, electrical

Against top-whole-1 the ECO and the constraint changes closed every item of
clocks, power, gatesim, parasitics, sdc and the shift-mode slack, and the
netlist checks ran for the first time:

.. list-table::
   :header-rows: 1

   * - Item
     - top-whole-1
     - top-whole-2
   * - setup, functional, slow
     - -3.838 ns, 1,322 endpoints
     - -0.651 ns, 503 endpoints (TNS -139.9 ns)
   * - hold, functional, fast
     - -0.039 ns
     - pass
   * - hold and recovery, shift mode
     - -3.26 ns (AXI inputs), -0.013 ns (``rst_n``)
     - pass
   * - clocks (pin slew, shift-mode port skew)
     - 256 ps; 2.94 ns
     - pass
   * - electrical, slow corner
     - 53 slew, 22 capacitance pins
     - 12 slew, 6 capacitance, 1 fanout
   * - parasitics
     - 13 nets partly annotated
     - every loaded net annotated
   * - gatesim, power, IR drop
     - not run (netlist refused)
     - pass
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - antenna
     - one clock leaf net
     - the same net

Items that failed only on a pending row written before this run (gatesim,
parasitics, power, clocks, sdc, IR, levels, record) pass, and their rows
are removed. The static IR drop is 0.142%, with the tile's 0.073% 0.215% in
all (``make ir-drop-sum``), and power 291 mW.

The new netlist checks found what the first run could not reach. structure
reported two constant AXI response bits and 14 unread AXI inputs, which the
interface documents, and crossings found ``rst_n`` without an entry. equiv
and rtl compared the tiles' scan inputs, which the stitching rewires, and
rtl left 95 multiplier registers undecided. After the configuration listed
the constant outputs, the unread inputs and the reset crossings, and held
the tiles' scan inputs in the functional comparison,
``--only structure,crossings`` (top-netlist-2) and ``--only equiv,rtl``
(top-equiv-2) gave pass for structure, equiv and rtl. crossings still fails
on ``reset/rst_n``: the first stage of ``u_cfg_reset_sync`` also feeds the
scan lockup latch ``lockup_0_462``.

Open after this run: setup (-0.651 ns), the electrical items, the antenna
net, the reset synchronizer in the scan chain, and the size of the top.
