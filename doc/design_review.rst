Design review
=============

The plan was worked through against concrete cases before the RTL was
written, covering area and pin counts against the floorplan, timing budgets
across partition ports and corners, the clock and power plans, and the
design's own hazards. Findings R1 to R13 come from the first pass. R14 to R18
and R20 were found when the fixed plan was worked through again. R19 is a later
change to the architecture, checked against the cases it touches. A finding is
serious when it gives a wrong result, a hang or a missed target.

Run names in code type are testbench runs (Specification, Verification). The
others are flow runs and the project's own checks. Outcomes are those of the
whole sign-off run top-whole-5 on the final database of the clean rebuild
(final-b) unless the row names another run. Its bench check ran every testbench run on the
RTL, and its gate-level check ran each on the synthesized and final netlists
from three random start states and from all ones. Every one of them passed.

.. list-table::
   :header-rows: 1
   :widths: 34 8 28 16 14

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
     - Outcome
   * - **R1.** Tile 2 reads word 35 on port B while an AXI read of word 37 is
       registered as a stall cause. In the frozen cycle the AXI read uses port
       B, the read-data register takes word 37 and the tile adds its product
       to the wrong value.
     - serious
     - AXI bank accesses use port A in the frozen cycle, with their own
       read-data register. Port B carries only the array's reads.
     - ``axi``, ``stalls``
     - pass
   * - **R2.** A frozen tile holds its pivot on ``pv_`` while a free-running top
       register takes it in every stalled cycle, so r(k) is updated more than
       once. A rotation that leaves ``rb_`` in the cycle a stall is registered
       meets a gated tile input and is lost, and the solve hangs.
     - serious
     - The loop side has a stall copy of its own, and every ``pv_`` and
       ``rb_`` value carries a valid bit that a frozen stage holds. R19
       changes how the copy is loaded.
     - ``stalls``: 276 rotations in every solve, bit-exact coefficients
     - pass
   * - **R3.** With five or six multipliers a bank pair still allows one
       read-modify-write per cycle, so a block takes at least 25,600 cycles
       against 21,600 (N = 5) and 18,000 (N = 6).
     - serious
     - Above four multipliers a tile adds the rounded products of two samples
       in one visit, saturating after each addition, which equals two visits.
     - ``workload``: block cycles at three multipliers, scaled by N / 4,
       against 27,000
     - pass, 25,790 (34,387 measured). The fix above four multipliers is not
       built, because the RTL builds three and four only.
   * - **R4.** After ``rst_n`` the first fold adds every product to the banks'
       power-up contents, so the first solve is wrong.
     - serious
     - ``NEW_ACC`` on a fold start makes the first block add to zero in place
       of the read data.
     - ``workload`` on the synthesized and final netlists from three random
       start states and all ones
     - pass
   * - **R5.** A two-block fold has read sample 20 when the capture of the
       next block starts. Writing one sample per cycle with priority, the
       capture passes the read address about 21 cycles later and overwrites
       samples 21 to 511 before they are folded.
     - serious
     - The writer holds ``cap_ready`` low while the buffer is full. R14 gives
       the full test.
     - ``capture_mid_fold``
     - pass
   * - **R6.** When a capture write takes the SRAM port, the basis generator's
       address has already moved on, so y(n) is never read.
     - minor
     - A denied read is repeated in the next cycle.
     - ``capture_mid_fold``
     - pass
   * - **R7.** The capture SRAMs give 6.38 to 6.69 ns clock-to-output at the
       slow corner, and SRAM input hold reaches about 1.4 ns there.
     - minor
     - Capture read data is registered beside the SRAMs, and hold buffers
       stand beside every SRAM.
     - placed and routed timing at both corners
     - pass: setup +0.101 ns slow, hold +0.036 ns fast (final-b)
   * - **R8.** Capture SRAMs rotated by 90° have horizontal Metal4 supply pins
       parallel to the Metal5 straps, so nothing connects them.
     - minor
     - The capture SRAMs stay unrotated (MX) with the pin edge north.
     - sign-off grid and macro supply checks at the top
     - pass
   * - **R9.** The loop budget gave the tile too few cycles, since the new
       pivot's six real products take two cycles to enter four multipliers.
     - minor
     - Two operand cycles. The loop is now 6 cycles in the tile, 1 at the top
       ``pv_`` input and at most 12 in the boundary unit, at most 19 of 20.
     - ``workload``, ``stalls``: ``LOOP_MAX`` at most 20
     - pass, ``LOOP_MAX`` 20 (tile-route-5)
   * - **R10.** The solve estimate of 6,720 cycles crossed the plan's own
       6,700-cycle trigger for interleaving rows, and interleaving does not
       shorten a loop-bound solve.
     - minor
     - The margin is accepted. Overlapping prepare with row 0 and
       back-substitution with the last row is held in reserve. The estimate is
       now about 6,600 cycles.
     - ``workload``: solve cycles against 7,000
     - pass, 6,712
   * - **R11.** A one-cycle ``cfg_clk`` write spans two ``clk`` edges, so the
       second looks like a start while busy and sets the command error.
     - minor
     - Starts are detected as an edge in the ``clk`` domain.
     - ``axi``: no command error on a normal start
     - pass
   * - **R12.** Counters on ``cfg_clk`` miss single-cycle events such as a
       one-cycle stall.
     - minor
     - The counters run on ``clk`` and AXI reads a snapshot.
     - ``stalls``: ``STALL_CYCLES`` against the testbench's count
     - pass
   * - **R13.** An AXI write to a bank word between a fold's read and write of
       that entry is overwritten and lost.
     - minor
     - Bank writes are refused with SLVERR while a fold or a solve runs.
     - ``axi``
     - pass
   * - **R14.** With one address equality test on both sides, a two-block fold
       whose next unread address is 100, with the next capture catching up,
       leaves the writer waiting for the reader and the reader for the writer.
       A fold and a capture started together at address 0 deadlock the same
       way.
     - serious
     - Both pointers carry a wrap bit. Equal addresses with equal wrap bits
       mean empty and stall only the fold. Different wrap bits mean full and
       lower only ``cap_ready``.
     - ``capture_mid_fold``: a fold and a capture started together at address
       0, a capture catching up with a fold
     - pass
   * - **R15.** With the boundary unit as a stall cause, its stall froze the
       tile that had to send the pivot it was waiting for, and the solve hung.
       With the loop side on a copy loaded from the other causes, a frozen
       tile's held ``pv_valid`` was taken in every stalled cycle by the running
       top register, and r(k) was updated more than once.
     - serious
     - The boundary unit is no longer a stall cause (R19). Every stall copy is
       loaded from the same causes in the same cycle, so both ends of ``pv_``
       and ``rb_`` freeze together.
     - ``stalls``
     - pass
   * - **R16.** A run of back-to-back capture writes starved the basis
       generator, and its own stall froze the read that would have cleared the
       cause, so the fold hung.
     - serious
     - The generator's capture read, retry and term calculation run during the
       stall, and only its broadcast stage freezes. A sample that is not ready
       is a stall cause.
     - ``capture_mid_fold``: a fold following a running capture
     - pass
   * - **R17.** A zero pivot at the last stage of row i gives C = 1 and S = 0.
       A tile that skipped the write of that rotation left row i of the
       working matrix in region 1, where the triangle is written in place, and
       the solve gave wrong coefficients without the singular status.
     - serious
     - At k = i every tile uses zero for T(k, j) in place of the bank data and
       writes the result back in every case.
     - ``zero_pivot``, ``singular``
     - pass
   * - **R18.** The ``cap_`` and ``coef_`` budgets count from the block's own
       mean clock arrival, while the neighbours are balanced to 5.1 ns. With a
       block tree of 4.0 ns, a ``cap_`` input loses 1.1 ns of setup slack and
       a ``coef_`` output 1.1 ns of hold slack in the chip, while sign-off
       passes.
     - serious
     - Sign-off keeps registers on port paths within 0.5 ns of the mean
       arrival, so the port registers stay on the register tree and the port
       paths take up the difference: the repairs of the tree, global route
       and route stages time them against outside clocks of 5.2 ns (input
       setup) and of the fast corner's equivalent of 5.1 ns plus 0.1 ns
       (output hold), and the ECO stage adds delay cells where the
       extraction still shows an output hold miss. A timing check of the project's own times these ports against
       an outside clock of 5.1 ns latency at the slow corner and the matching
       latency at the fast corner.
     - ``make port-neighbours``, routed timing at both corners
     - pass on final-b (input setup +0.236 ns, output hold +0.406 ns slow
       and +0.103 ns fast). Output hold failed on top-closure-1 (-0.206 ns).
   * - **R19.** Architecture change: the boundary unit is no longer a stall
       cause, and the loop side's copy loads from the same causes as every
       other copy. Against the R2 cases, a pivot held by a frozen tile meets a
       frozen top register and is taken once after the freeze. A rotation
       loaded into ``rb_`` in the cycle a stall is registered stays there and
       is taken in the first unfrozen cycle. A rotation that is not ready
       holds the tiles through ``rb_valid``.
     - no fault found
     - None needed. The valid bits of R2 carry the handshake between the
       boundary unit and the tiles.
     - ``stalls``
     - pass
   * - **R20.** A capture armed during a fold filled the free addresses at
       once and then took one pair each time the fold freed an address, about
       every 50 cycles. The observation receiver and the predistorter do not
       pause, so neighbouring addresses held samples far apart in time, the
       memory terms were wrong and no status showed it.
     - serious
     - An armed capture opens only on an empty buffer and then keeps
       ``cap_ready`` high until its 512th pair, so a block holds consecutive
       samples.
     - ``capture_mid_fold``, ``blocks``: ``cap_ready`` high from the first to
       the 512th pair
     - pass
   * - **R21.** Closure: the tree stage estimated clock wires with Metal5's
       values at every corner, half the capacitance that the routed clock
       extracts, so the top's tree was built and balanced 0.48 ns early on
       average at the slow corner and up to 1.08 ns at some pins. The route
       then missed hold at the ports and setup on paths that the estimates
       had passed.
     - serious
     - The top estimates its clock wires at 0.7 ohm and 0.12 fF per um with
       each corner's capacitance factor, which puts the estimate of the
       routed tree 0.09 ns early on average (-0.63 to +0.10 ns).
     - top-estimate-1; the clean rebuild's latency at the tree stage against
       its extraction
     - estimate within 0.09 ns on average on the tree of top-route-2; in
       clean-2 the tree stage estimated 3.14 to 4.66 ns and the route's
       extraction read 3.15 to 5.00 ns, so the latest pin came 0.34 ns
       later once routed
   * - **R22.** Closure: three ECO stages on the routed top each corrected the
       one before. The resizer's repair in them estimated the nets that it
       changed next to extracted ones, strung 15 rebuffers on one path and
       read port hold as met that the extraction missed.
     - serious
     - One ECO stage edits on the extraction only, by class of violation.
       The tree stage moves clock port buffers beside their ports and removes
       the delay buffers ahead of the test clock mux, the stitch keeps a
       synchronizer's stages together, and the neighbours' clocks join the
       repair before routing.
     - the clean rebuild's ECO record, ``make port-neighbours``, sign-off
     - clean-2: one ECO stage, closed in two rounds at 8b3cfaa with its
       edits listed by class; port neighbours pass on final-b. clean-3: the
       ECO stage's round 1 shortened a path into ``u_bank_i_1`` and its
       hold repair, for ports only, left the miss; the mend stage after it
       repairs the hold of every SRAM and register input and closed in one
       round (clean-3-mend)
   * - **R23.** Closure: the testbench bounded the earliest capture opening
       during a fold by taking the basis generator to read at most 16
       samples ahead, a figure that no document stated. The generator holds
       at most three unfinished samples.
     - minor
     - The specification states the rule (sample n is read only after value
       23 of sample n - 3 is sent), the interface gives its effect on
       ``cap_ready``, and the bench checks it at the ports.
     - ``capture_mid_fold``, ``blocks``; bench-read-ahead-1
     - pass, and the bench fails with the bound narrowed to two samples
   * - **R24.** Closure: the tile's LEF abstract stated no antenna areas, so
       the top's check passed nets into tile inputs that break the rule in
       the GDS. On top-finish-1 two rotation broadcast nets reach Metal3
       ratios of 1,135 and 701 against 200.
     - serious
     - The abstract carries each pin's gate and diffusion area, and the
       flow's antenna repair puts its diodes at the failing pin.
     - tile-antenna-1; the clean rebuild's antenna check at the top
     - the check sees both nets on top-finish-1. On final-b the flow and
       sign-off's antenna check find no net, and the stricter deck finds
       no tile input gate (R28 lists what it does find)
   * - **R25.** Closure: setup repair strung single-file runs of up to 48
       ``sg13g2_buf_1`` on side branches whose cells were at their largest
       size, because each rebuffer expects a gain that its placement takes
       away and repair keeps up to 50 passes without gain. A removal script
       dropped most of them later, and the placement stage kept a second,
       different copy of it.
     - minor
     - Each setup repair sizes before it buffers, which leaves buffering the
       paths that sizing cannot close, and one removal script serves
       placement, the tree and global route.
     - tile-cts-1; the clean rebuild of both levels
     - tile: chained rebuffers at the tree 319 to 41, final setup +0.250 to
       +0.330 ns; top (clean-2): 70, 109 and 268 chained rebuffers removed
       at placement, the tree and global route, final setup +0.101 ns
   * - **R26.** Closure: the top's tree reached about 30 registers at the
       die's south-east corner at 5.16 ns on placement estimates (limit
       5.1 ns), through a level-8 buffer near the die's centre, two repair
       buffers on a long wire and a leaf 1 mm further.
     - serious
     - Clock balance feeds each tree buffer whose registers arrive after
       4.4 ns (midway between derates; 4.62 ns late) from the tree net that
       brings it nearest the registers' mean, and removes tree buffers left
       without loads.
     - top-cts-7; ``make insertion-delay`` on the final top of clean-2
     - tree stage: latest 5.16 to 4.66 ns (now an SRAM pin), setup and hold unchanged;
       final extraction of clean-2: 3.16 to 4.99 ns (final-a), 3.15 to
       5.00 ns (final-b)
   * - **R27.** Closure: the route stage's repair on its extraction inserted
       ``sg13g2_buf_1`` buffers on nets that had no parasitics yet, and each
       drove up to 0.5 pF of channel wire (setup -4.234 ns). The ECO sized
       one step a round, left gates slow at their largest drive, had no
       edit for fanout, checked electrical rules with the scan enable held
       constant, repaired no input hold and timed no port in shift mode.
     - serious
     - The ECO sizes a weak driver to the drive that meets 0.5 ns in one
       step and buffers it where none does, splits drivers over the fanout
       limit, checks electrical rules with the test ports free, and gives
       inputs short of the hold margin delay cells. It also reads shift
       mode's hold at the ports in a session of its own and gives outputs
       short of the margin there a delay cell. The route stage's repair
       itself is unchanged.
     - clean-2 (final-a and the ECO stage after it); the top's whole run
     - final-a: -4.234 to -0.400 ns on one endpoint, 0 electrical
       violations in the flow; sign-off found one capacitance and three
       hold misses. final-b (ECO at 8b3cfaa): +0.101 ns setup, no
       electrical or shift-mode hold miss; its whole run gives SIGNOFF
       PASS (top-whole-5)
   * - **R28.** Closure: the tile's abstract gives each output's diffusion
       area for every layer, so the top's ``check_antennas`` counts the
       tile's output buffer as joined to a Metal2 wire that in the GDS
       meets it only through a higher metal. The kit's antenna deck, made
       stricter so that a diffusion counts on a layer only once that layer
       joins it, marks the gates of three hold buffers of
       ``u_bank_interface_i_4`` on ``bki_wr_data[3]``, ``[9]`` and ``[11]``
       of ``u_tile_4`` at cumulative ratios of 232, 248 and 225 against
       200. It also marks one ``mux2_1`` input of ``u_bank_interface_q_2``
       at 202, whose driver, a top delay cell, joins its Metal3 wire only
       through a higher metal.
     - serious
     - The abstract leaves out the diffusion area of each output whose
       tile net climbs above the pin's layer (55 of 152), so that the
       top's antenna repair places diodes on these nets. With that
       abstract, ``check_antennas`` on final-b finds the three
       hold-buffer nets. The change came after release 1.0, and the top
       has not been rebuilt with it.
     - the stricter deck on the GDS of final-b (release-1.0)
     - open in release 1.0: four gates over 200 (202 to 248)
