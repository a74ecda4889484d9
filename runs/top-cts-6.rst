top-cts-6: clock tree on top-place-7, SRAM clock buffers fed higher in the tree
===============================================================================

The tree stage ran on the placement of top-place-7. In top-cts-5 each SRAM's
clock buffer hung on the nearest leaf net of the register tree with room,
and arrived 0.7 to 1.5 ns after its target (register mean less 0.3 ns),
because a leaf beside a bank arrives with the registers. The buffer may now
be fed from any tree net within 1,000 um, chosen by its measured arrival
(``flow/common/clock_balance.tcl``). A trial of the new choice on the tree of
top-cts-5 moved the latest SRAM pin from 4.94 to 4.37 ns.

The far banks were moved to nets higher in the tree, up to 615 um away::

    round 0 u_bank_q_0_u_sram_clock fed from clknet_2_2_1_clk_regs, 615 um away
    round 0 u_bank_q_0_u_sram_clock clk 3.413 ns, target 3.330
    round 0 u_bank_i_2_u_sram_clock clk 4.277 ns, target 3.330

The second round found no better net for the SRAMs still late, and the
stage went on. Hold repair inserted 1,326 buffers (1,222 in top-cts-5), most
of them on the ``s_axi_`` inputs, whose budget counts from the clock pin
while the register file is clocked about 3.6 ns later.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-5
     - top-cts-6
   * - Setup, slow (ns)
     - -0.064 (TNS -0.19)
     - -0.055 (TNS -0.45)
   * - Hold, slow and fast (ns)
     - +0.108, +0.044
     - +0.054, +0.042
   * - Latency at the slow corner, tree stage (ns)
     - 3.36 to 5.18
     - 3.23 to 4.98
   * - SRAM clock pins, slow, tree stage (ns)
     - 4.03 to 4.94
     - 3.41 to 4.28
   * - Tile clock pins, slow (ns)
     - 2.030 to 2.133 against 2.072
     - 2.019 to 2.083 against 2.011
   * - ``cfg_clk`` mean against ``clk`` (ns)
     - 3.650 against 3.691
     - 3.646 against 3.630
   * - Cells
     - 104,404
     - 103,613

The tree stage estimates clock wires on Metal5, the layer the tree was
sized for, and the clock nets are routed on Metal4 and Metal5. The project's
own check, ``make insertion-delay STAGE=4_cts``, estimates them with the
platform's clock wire values, which have 3.6 times the resistance of Metal5,
and still fails::

    registers and block sinks: earliest 4.02 ns, latest 6.79 ns, spread 2.770 ns
    u_bank_i_2/u_sram/A_CLK          6.203 ns
    latest 6.790 ns against 5.1 ns: FAIL

The check is repeated on the routed database with extracted wires, which
decides it.
