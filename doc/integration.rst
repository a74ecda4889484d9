Integration
===========

brookite-dpd is delivered as one hard macro, ``brookite_dpd``, which contains
six instances of the hard macro ``brookite_tile``. The chip places it beside
the capture source and the predistorter, with its capture and coefficient ports
on the west edge and its AXI4-Lite slave, clocks and reset on the north edge.
Ports and registers are specified in Interface.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Used by
   * - ``clk``
     - 8.695 ns (115 MHz), 40 ns in scan shift
     - chip core clock
     - everything except the AXI4-Lite port
   * - ``cfg_clk``
     - 17.39 ns (57.5 MHz)
     - ``clk`` divided by two outside the block
     - AXI4-Lite port and register file

``cfg_clk`` must rise with every other rising edge of ``clk`` at the block's
pins. The block times the two clocks as synchronous and related, with every
path between them in one ``clk`` period, and its constraints define both
clocks at their pins with their rising edges together. Any skew between the
two pins at the block boundary is taken from the slack of the paths between
the domains, so the chip's own timing must include it. Both clocks carry
0.26 ns setup and 0.05 ns hold uncertainty.

The insertion delay from the ``clk`` pin to every flop and SRAM clock pin
inside the block is at most 5.1 ns. The capture source and the predistorter
must balance their own registers to this same 5.1 ns. The AXI4-Lite master is
not balanced to it. Inside the block ``cfg_clk`` is balanced to the mean
``clk`` arrival.

Reset
-----

``rst_n`` is active low. It is asserted asynchronously and released through a
two-stage synchronizer in each domain, so it needs no timing relation to
either clock. A power-up follows these steps:

1. Start ``clk`` and ``cfg_clk`` with ``rst_n`` low.
2. Hold ``rst_n`` low for at least 4 ``cfg_clk`` cycles (8 ``clk`` cycles)
   with both clocks running.
3. Release ``rst_n``. Both domains leave reset at most three ``cfg_clk`` edges
   later. Until then ``cap_ready`` and ``coef_valid`` are low and the AXI4-Lite
   port takes no handshake.
4. Configure ``TERM``, ``SHIFT`` and ``BLOCKS``, arm a capture and start the
   first fold with ``NEW_ACC``, since the banks hold their power-up contents.

The first transfer on each port is accepted in the first cycle after the
release. ``CMD.CORE_RESET`` resets the ``clk`` domain alone for 8 cycles and
answers its write once the core is out of reset. It abandons a running fold or
solve, keeps the configuration registers and leaves the accumulated matrix in
the banks. ``rst_n`` is held high during scan shift.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Counted from
   * - ``cap_*``
     - ``clk``
     - 0 to 3.5 ns
     - 0 to 3.5 ns
     - the block's mean ``clk`` arrival
   * - ``coef_*``
     - ``clk``
     - 0 to 3.5 ns
     - 0 to 3.5 ns
     - the block's mean ``clk`` arrival
   * - ``s_axi_*``
     - ``cfg_clk``
     - 0 to 9.5 ns
     - 0 to 9.5 ns
     - the ``cfg_clk`` pin

The maximum is the neighbour's share of the period. An input is stable at the
pin within that time after the clock edge, and the neighbour needs an output
that long before its next edge. The block keeps the rest, which is
4.94 ns for the ``clk`` ports and 7.63 ns for the AXI4-Lite port after the
setup uncertainty. The minimum of 0 ns means that an input may change right
after the edge and that the neighbour's own path covers its hold time. Inputs
are modelled as driven by ``sg13g2_buf_2`` and outputs as loaded with 10 fF.

The ``cap_`` and ``coef_`` budgets hold in the chip only if the block's mean
arrival equals the neighbours' 5.1 ns. The block's tree reaches its registers
earlier (a mean of 3.88 ns at the slow corner in top-closure-1), and sign-off keeps the port
registers within 0.5 ns of that mean, so they stay on the register tree.
Instead the port paths carry the difference. The closing ECO repairs them
against two outside clocks as well as the SDC: one at 5.2 ns launches the
inputs for setup, and one at the fast corner's equivalent of 5.1 ns plus
0.1 ns captures the outputs for hold. The finishing ECO then times the
outputs on the extraction alone and puts delay cells ahead of the port
buffer of any output still short of hold at either corner, because the
repair's placement estimates read some of them as met. ``make
port-neighbours`` times the ports against neighbours at 5.1 ns on the final
database.

The scan ports are timed in the ``shift`` mode only, on ``clk`` at 40 ns.
``scan_en`` and ``scan_mode`` are static in functional mode.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Ports
   * - West
     - north to south
     - ``cap_valid``, ``cap_ready``, ``cap_obs[0]`` to ``cap_obs[31]``,
       ``cap_pd[0]`` to ``cap_pd[31]``, ``coef_valid``, ``coef_ready``,
       ``coef_index[0]`` to ``coef_index[4]``, ``coef_data[0]`` to
       ``coef_data[35]``
   * - North
     - west to east
     - ``cfg_clk`` and ``s_axi_*`` above the register file in the north-west
       corner, then ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, and ``clk`` above the tile array

The south and east edges have no signal pins. The exact pin positions are
those of the hand-off LEF.

Neighbours
----------

**Capture source.** Its registers are balanced to 5.1 ns. It offers a sample
pair with ``cap_valid`` and holds it until ``cap_ready`` takes it.
Once a capture has taken its first pair, ``cap_ready`` stays high through all
512 pairs, so a source that cannot pause is never held inside a block. Before
the first pair, ``cap_ready`` can stay low until the fold has read the previous
block.

**Predistorter.** Its registers are balanced to 5.1 ns. It takes a coefficient
in a cycle with ``coef_valid`` and ``coef_ready`` high and may hold
``coef_ready`` low at any time. A solve writes indices 22 down to 0, so the
predistorter can switch to its shadow table when it takes index 0. A solve that
a reset abandons never sends index 0.

**AXI4-Lite master.** It runs on ``cfg_clk`` within the 9.5 ns budget and waits
for the handshakes. No handshake is accepted during ``rst_n``, and an access
that needs the core waits without a response during the core reset.

**Clock and reset.** ``cfg_clk`` comes from a divider of ``clk`` as described
under Clocks. ``rst_n`` meets the minimum length with both clocks running.

**Test.** The test controller drives ``scan_en`` and ``scan_mode`` low in
functional mode. In shift mode it drives the eight chains through ``scan_in``
and ``scan_out`` at 25 MHz on ``clk``, with ``scan_mode`` high.

**Power.** The chip grid connects VDD and VSS to the block's TopMetal2 supply
pins. The block's 3% static IR-drop budget counts from those pins, so the
chip's drop up to them belongs to the chip's own budget.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Variants
   * - GDS
     - ``brookite_tile``, ``brookite_dpd``
     -
   * - LEF abstract
     - ``brookite_tile``, ``brookite_dpd``
     -
   * - Liberty timing model
     - ``brookite_tile``, ``brookite_dpd``
     - slow (1.08 V, 125 °C), typical (1.20 V, 25 °C), fast (1.32 V, -40 °C)
   * - Verilog netlist
     - ``brookite_tile``, ``brookite_dpd``
     -
   * - SPEF
     - ``brookite_tile``, ``brookite_dpd``
     - slow with maximum RC, typical, fast with minimum RC
   * - SDC
     - ``brookite_tile``, ``brookite_dpd``
     - ``func``, ``shift``

The chip times the block at its ports with the top's Liberty views. Those
views leave out the paths between the top and the tiles, which the project
covers with its flat timing of both netlists and their parasitics. The run
records in ``runs/`` go with the views. Views built before both levels pass
sign-off are preliminary.
