Integration
===========

brookite-dpd is delivered as one hard macro, ``brookite_dpd``, which contains
six instances of the hard macro ``brookite_tile``. The chip places it beside
the capture source and the predistorter, with its capture and coefficient ports
on the west edge and its AXI4-Lite slave, clocks and reset on the north edge.
Ports and registers are specified in Interface. Every figure below names the
run that measured it. The layout figures are those of release 1.0 (commit
f245838), whose whole sign-off runs at both levels give SIGNOFF PASS
(top-whole-5, tile-whole-3), as do its release runs (release-1.0). The RTL
has since changed at the top in its ``STATUS`` bits and in how ``rst_n``
reaches the bank SRAMs (Reset), and the top with that RTL has not yet been
laid out.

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

On the final database of clean-3 after its mend stage (``make
clock-skew-window``, run clean-3-mend), ``cfg_clk`` may trail ``clk`` by
at most 307 ps and lead it by at most 54 ps at the pins. The trail is
bounded by the hold slack from ``clk`` to ``cfg_clk`` at the slow corner,
and the lead by the hold slack from ``cfg_clk`` to ``clk`` at the fast
corner.

.. list-table:: Paths between the clock domains, final database of clean-3-mend
   :header-rows: 1

   * - Direction
     - Slow setup, hold
     - Fast setup, hold
   * - ``clk`` to ``cfg_clk``
     - +3.499, +0.307 ns
     - +6.278, +0.321 ns
   * - ``cfg_clk`` to ``clk``
     - +0.608, +0.909 ns
     - +5.555, +0.054 ns

The insertion delay from the ``clk`` pin to every flop and SRAM clock pin
inside the block is specified at 5.1 ns at most, the tiles' flops included,
and the capture source and the predistorter balance their own registers to
5.1 ns. The final database of clean-3-mend misses that limit: its latest
pins, on ``u_bank_i_2`` and 30 registers near it, arrive at up to 5.32 ns at
the slow corner (README, Open items). The ``cap_`` and ``coef_`` ports meet
their budgets against neighbours clocked at 5.1 ns all the same (``make
port-neighbours``). The AXI4-Lite master is not balanced to the block.
Inside the block ``cfg_clk`` is balanced to the mean ``clk`` arrival. The
block's own latency is given below.

.. list-table:: Clock latency of the block, final database of clean-3-mend
   :header-rows: 1

   * - Corner
     - ``clk`` to every register and SRAM clock pin
     - ``clk`` register mean
     - ``cfg_clk`` register mean
   * - slow (1.08 V, 125 °C)
     - 3.22 to 5.32 ns
     - 3.91 ns
     - not measured
   * - typical (1.20 V, 25 °C)
     - not measured
     - not measured
     - not measured
   * - fast (1.32 V, -40 °C)
     - 1.53 to 2.67 ns
     - 1.86 ns
     - not measured

The ranges are those of ``make insertion-delay`` and the ``clk`` means
those of ``make port-neighbours``, both on that database. The ``cfg_clk``
means were not measured on it; on final-b they were 3.86 ns slow, 2.41 ns
typical and 1.61 ns fast.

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
1.18 ns earlier at the slow corner, and sign-off keeps the port registers
within 0.5 ns of the mean, so they stay on the register tree. The port paths
carry the difference instead. The repairs of the tree, global route and
route stages time them against two outside clocks as well as the SDC: one at
5.2 ns launches the inputs for setup, and one at the fast corner's
equivalent of 5.1 ns plus 0.1 ns captures the outputs for hold. The ECO
stage then times the outputs on the extraction alone and puts delay cells
ahead of the port buffer of any output still short of hold at either corner
(final-b needed none).

``make port-neighbours`` times the ports against neighbours whose registers
are clocked 5.1 ns after the ``clk`` pin at the slow corner, and 2.43 ns at
the fast corner (5.1 ns scaled by the block's own ratio of fast to slow mean
arrival). On final-b it passes:

.. list-table:: Ports against the neighbours (final-b)
   :header-rows: 1

   * - Check
     - Slow corner
     - Fast corner
   * - input setup
     - +0.236 ns (``cap_valid``)
     - +3.006 ns
   * - input hold
     - +1.774 ns
     - +0.711 ns
   * - output setup
     - +1.150 ns
     - +3.638 ns
   * - output hold
     - +0.406 ns
     - +0.103 ns (``coef_data[35]``)

``scan_in`` and ``scan_out`` carry nothing in functional mode, where they
take the capture port's budget. In ``shift`` mode they and ``scan_en`` have
10 ns, a quarter of the 40 ns period, counted from the mean arrival.
``scan_en`` and ``scan_mode`` are static in functional mode.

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

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Acts on
     - Minimum length
   * - ``rst_n``
     - both domains
     - 4 ``cfg_clk`` cycles (8 ``clk`` cycles), both clocks running
   * - ``CMD.CORE_RESET``
     - the ``clk`` domain alone
     - 8 ``clk`` cycles, set by the block

When ``rst_n`` falls, the register file and the request and handshake
registers of the ``clk`` domain are cleared at once, and ``cap_ready`` and
``coef_valid`` fall with them. The core (capture, basis generator, fold, loop
side and the six tiles) is cleared through a copy of the core reset register
beside each destination. These copies, the stall copies and the bank access
register assert at the first ``clk`` edge after ``rst_n`` falls, so every bank
SRAM input changes only at a ``clk`` edge. Both clocks must therefore run
while ``rst_n`` is low, as the minimum length requires. The minimum length is
the one that the ``resets`` run of the testbench applies, alone and together
with the core reset. That run passes on the RTL. On the synthesized and
final netlists it passed before the bank SRAM inputs were held to clock
edges (top-whole-5). The first transfer on each port is accepted in the
first cycle after the release.

``CMD.CORE_RESET`` answers its write once the core is out of reset. It
abandons a running fold or solve, keeps the configuration registers and
leaves the accumulated matrix in the banks. There is no reset of the
``cfg_clk`` domain alone. In test mode the synchronizers are bypassed and
``rst_n`` acts directly, so it is held high during scan shift.

Scan
----

The block has full scan with eight chains at the top, which pass through the
two chains of each tile. Shift runs at 25 MHz (40 ns) through the ``clk`` pin
with ``scan_mode`` and ``scan_en`` high. ``scan_mode`` makes a test clock mux
clock the ``cfg_clk`` domain from ``clk`` and bypasses the reset
synchronizers. ``scan_en`` selects the scan inputs of every scan flop and is
the test enable of every clock gate. In functional mode both are low.

.. list-table:: Scan chains (final-b)
   :header-rows: 1

   * - Chain
     - Length (flops)
   * - 0
     - 3,969
   * - 1
     - 3,969
   * - 2
     - 4,606
   * - 3
     - 3,702
   * - 4
     - 3,982
   * - 5
     - 3,702
   * - 6
     - 4,055
   * - 7
     - 3,766
   * - Total
     - 31,751

The total is the top's 9,539 flops and twelve tile chains of 1,851 flops
(clean-1). Five lockup latches sit where a chain changes clock branch
and add no shift cycle. ``make scan-flush-top`` shifts a random stream
through every chain of the final netlist of final-b and passes (8
chains, 9,193 bits compared). No test patterns have been generated, so the
fault coverage is not known.

SRAM test pins
--------------

The SRAMs are reached only through their functional ports. Their test pins
are tied inside the wrappers, so no memory test reaches them from the block's
ports.

.. list-table::
   :header-rows: 1

   * - SRAM pins
     - Tie
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - 0, functional ports selected
   * - every other ``A_BIST_*`` and ``B_BIST_*`` input
     - 0
   * - ``A_DLY``, ``B_DLY``
     - 1
   * - ``A_BM``, ``B_BM``
     - all ones, every bit of a word written
   * - ``B_WEN``, ``B_REN``, ``B_DIN`` of the banks
     - 0, 1 and 0, port B only reads

Power
-----

The block has one supply, VDD, and ground, VSS. The chip grid connects them
to the block's supply pins on TopMetal2 (41 VDD and 42 VSS pin shapes in
top-whole-5). The SRAM supplies ``VDD!`` and ``VDDARRAY!`` join VDD, and
``VSS!`` joins VSS.

.. list-table:: Power grid
   :header-rows: 1

   * - Level
     - Layer
     - Use
   * - ``brookite_dpd``
     - Metal1
     - rails under the standard cells
   * - ``brookite_dpd``
     - Metal5
     - straps of 2.0 um at 20.16 um over the SRAMs, crossing their
       vertical Metal4 supply pins
   * - ``brookite_dpd``
     - TopMetal1
     - stripes of 4.0 um at 75.6 um, joined to the SRAM straps and to the
       tiles' Metal5 supply pins
   * - ``brookite_dpd``
     - TopMetal2
     - straps of 4.0 um at 75.6 um, the block's supply pins
   * - ``brookite_tile``
     - Metal1, Metal4, Metal5
     - rails, and straps of 2.0 um at 50.4 um, supply pins on Metal5

Static IR drop is counted from the block's TopMetal2 pins, so the chip's drop
up to them belongs to the chip's own budget. The block's 3% per rail is
shared as 1.5% at the top and 1.5% in the tile, because a tile cell sees the
drop of both grids.

.. list-table:: Static IR drop, worst rail
   :header-rows: 1

   * - Level
     - Budget
     - Measured
   * - ``brookite_dpd``
     - 1.5%
     - 0.142% (1.70 mV on VSS at ``u_tile_2``, top-whole-5)
   * - ``brookite_tile``
     - 1.5%
     - 0.073% (0.88 mV on VSS, tile-whole-3)
   * - Both levels added
     - 3%
     - 0.215% (``make ir-drop-sum``)

Power is taken from the activity of the testbench's ``workload`` run (one
block captured, folded with ``NEW_ACC`` and solved, 365 us), at the typical
corner. It comes to 291.5 mW in top-whole-5, 106.4 uJ over the run.

.. list-table:: Power of the workload (top-whole-5)
   :header-rows: 1

   * - Part
     - Power
   * - Top clock tree
     - 43.6 mW
   * - Top registers
     - 33.5 mW
   * - Top combinational logic
     - 6.7 mW
   * - Six tiles, 25.76 mW each (tile-whole-3)
     - 154.6 mW
   * - 14 SRAMs (the rest of the macro power)
     - 53.1 mW
   * - Total
     - 291.5 mW

The activity comes from a simulation without cell delays, so glitch power is
left out. The fold takes about four fifths of the run, so the figure is
close to the power of a fold. The solve and idle periods were not measured
on their own.

Pin sides
---------

The west edge holds the capture and coefficient ports on Metal3 at a pitch
of 1.68 um, in the order of ``flow/top/pins.txt`` from north to south. The
``cap_`` group ends at the north edge of the capture SRAMs, and the
``coef_`` group follows beside them, after a gap of ten pitches. The north
edge holds the rest on Metal2 at a pitch of 1.92 um from the north-west
corner, with a gap of ten pitches between groups, and ``clk`` alone.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Ports
   * - West
     - north to south
     - ``cap_valid``, ``cap_ready``, ``cap_obs[0]`` to ``cap_obs[31]``,
       ``cap_pd[0]`` to ``cap_pd[31]``, then ``coef_valid``, ``coef_ready``,
       ``coef_index[0]`` to ``coef_index[4]``, ``coef_data[0]`` to
       ``coef_data[35]``
   * - North
     - west to east
     - the AXI4-Lite write channels (``s_axi_aw*``, ``s_axi_w*``,
       ``s_axi_b*``), then the read channels (``s_axi_ar*``, ``s_axi_r*``),
       above the register file in the north-west corner, then ``cfg_clk``,
       ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in[0]`` to
       ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``, and ``clk`` above
       the middle of the tile array

Within each AXI4-Lite channel the valid and ready pins come first, then the
buses in bit order. The south and east edges have no signal pins. The exact
pin positions are those of the hand-off LEF.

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

Not checked
-----------

These points were not checked, or rest on an estimate, in the runs named
above:

* DRC of the top did not check density, and treated the tiles and SRAMs as
  black boxes, as did LVS (top-whole-5). The tile passed DRC and LVS on its
  own (tile-whole-3).
* The antenna checks of sign-off and of the flow read each tile output's
  diffusion area on every layer. A stricter copy of the kit's antenna deck
  marks four gates of the top over the ratio of 200 (202 to 248), three of
  them on ``bki_wr_data`` nets from ``u_tile_4`` (release-1.0).
* Parasitics come from the kit's nominal extraction rules. The maximum and
  minimum RC of the slow and fast corners are the nominal capacitance times
  1.12 and 0.88, an estimate.
* The fast corner takes the SRAM Liberty views at 1.32 V and -55 °C, the
  coldest that the kit provides, against -40 °C for the standard cells.
* The top's own sign-off times the tiles through their Liberty views. The
  flat timing of both levels covers setup at the slow corner and hold at the
  fast corner, not the typical corner.
* The insertion-delay range was measured at the slow and fast corners only.
* Power leaves out glitches and was measured at the typical corner only, on
  the workload run.
* The ``rst_n`` crossings are listed with their reason in the sign-off
  configuration and not verified, and the comparison of the top's
  synthesized netlist with its RTL rests on random simulation for 14 of
  34,033 compare points (top-whole-5).
* The rebuild ran over three sessions, each stage at the last commit that
  changed its inputs, so no single ``make signoff`` has run from synthesis
  to the verdicts (release-1.0).
