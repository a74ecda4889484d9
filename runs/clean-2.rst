clean-2: the top's rebuild on the final flow
============================================

The clone of clean-1 (its own folder, ``build/`` linked to a folder under
``/var/cache`` that started empty in clean-1) followed the main branch with
``git pull`` and ran ``make top-gds``. The tile's databases and views are
those of clean-1: its stages' inputs did not change, except the tree
stage's clock balance script, and the tile's tree stage, run again at eight
threads at 455beb3 and at 362e0df, gave a byte-identical database, so
nothing after it ran again. The top's stages from the floorplan on ran
again because the top's settings changed (``late_leaf_limit``, top-cts-7).
No stage was skipped with ``make -o``.

Stage times
-----------

Each stage appends its wall time, thread count and commit to
``stage_times.txt`` in its level's build folder. A trial or CI ran on two
other cores beside these stages.

.. list-table:: brookite_dpd
   :header-rows: 1

   * - Stage
     - Wall time
     - Threads
     - Commit
   * - 2_floorplan, 2_scan, 2_pdn, 3_gplace, 3_scan
     - 97 s together
     - 13
     - 455beb3
   * - 3_place
     - 1,458 s
     - 13
     - 455beb3
   * - 4_cts
     - 2,296 s
     - 13
     - 455beb3 (discarded, see top-cts-7)
   * - 5_1_groute, 5_groute
     - 2,462 s, 3,371 s
     - 13
     - 455beb3 (discarded)
   * - 4_cts
     - 2,224 s
     - 13
     - 362e0df
   * - 5_1_groute
     - 2,327 s
     - 13
     - 362e0df
   * - 5_groute
     - 3,192 s
     - 13
     - 362e0df
   * - 5_route
     - 3,844 s
     - 13
     - a78d327
   * - 5_eco
     - stopped in round 1 after about 60 min
     - 13
     - a78d327
   * - 5_eco
     - 6,596 s
     - 13
     - e6f7513
   * - 6_final
     - 256 s
     - 13
     - e6f7513

The placement at 13 threads gave the figures of clean-1's at eight (setup
-0.093 ns, TNS -0.770 ns, 97,319 cells, 1,402,791 um2).

The first global route session at 362e0df had no overflow, and its setup
repair on the guides took the slow corner from -0.665 to -0.363 ns (TNS
-136.2 ns; clean-1 read -0.346 ns), sizing 421 cells and inserting 961
buffers.

The second global route session at 362e0df placed 564, 30, 6, 6 and 2
antenna diodes in five rounds, with no overflow. On the guides after its
repair it reads setup -0.588 ns (TNS -14.181 ns) at the slow corner and hold
-0.030 ns at the fast, with ``clk`` latency 3.24 to 5.06 ns at the slow
corner, the latest at the read-data registers of ``u_bank_interface_q_1``
(estimated 0.63 ns early on placement, and up to 0.375 ns late on the
guides, against the extraction of top-route-2's tree in top-estimate-1).
The route stage had just started when this session ended.

The route stage of 455beb3 was stopped after 8 minutes, when the fault in
its tree was found (top-cts-7).

The discarded global route of 455beb3 had no overflow. Its antenna repair
placed 558, 28, 7, 3 and 1 diodes in five rounds, and on the guides it read
setup -0.867 ns at the slow corner (a tile output into
``u_solve/pivot_data[29]``) and hold -0.106 ns at the fast, with ``clk``
latency 3.45 to 5.10 ns. Those figures come from a tree whose SRAM clock
pins were not fed again, and are not the rebuild's.

Tile sign-off
-------------

At a78d327 the tile's whole run (``make signoff-tile`` on two cores beside
the top's route) gave SIGNOFF PASS with 28 checks passed and the same
figures as clean-1's (setup +0.313 ns, hold +0.047 ns), and a run with
``--release`` gave SIGNOFF PASS with 29, the record among them::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS brookite_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Detailed route
--------------

The route stage ran at a78d327 (3,844 s, 13 threads). Its first detailed
route ended with no marker, and the extraction after it read::

    wns_slow_ns -1.403
    tns_slow_ns -19.364
    hold_fast_ns -0.167
    latency_slow_min_ns 3.15
    latency_slow_max_ns 5.00

The worst paths run from ``u_tile_2/pv_valid`` through the pivot chain,
where single-drive NAND gates drive 0.2 to 0.34 pF of channel wire at 1.2
to 1.9 ns transition. The latest clock pin is ``u_bank_i_2``'s port A at
5.00 ns, inside the 5.1 ns cap. The stage's repair on that extraction
resized 15 cells and inserted 48 buffers for slew, fanout and capacitance,
sized 93 cells for setup and inserted 439 hold buffers, and 3,245 nets were
routed again. Two antenna rounds placed 69 and 3 diodes. The stage ended
with no router marker, no antenna net and every net routed.

ECO stage
---------

The ECO stage of a78d327 read on its first extraction (round 0)::

    eco round 0: setup -4.234 ns, hold 0.002 ns, 74 electrical violations

Every path of the worst 30 ran from ``u_control/bank_q`` into port A of
``u_bank_i_3`` and ``u_bank_i_4``, through two buffers that the route
stage's repair had inserted (``fanout25360``, ``fanout25359``). The repair
timed them on nets that had no parasitics yet, so it chose ``sg13g2_buf_1``,
and each drove 0.5 pF of channel wire at 3.2 ns transition. Seventeen more
such buffers (``wire253xx``) broke the capacitance limit. The ECO's sizing
took one drive strength a round, so ``buf_1`` became ``buf_2`` in round 1,
and two rounds could not reach the drive that those wires need. Three
drivers also had nine loads against a fanout limit of 8, counting antenna
diodes that the route stage had placed after its repair, and the ECO had no
edit for fanout.

The stage was stopped in its first round, and e6f7513 changed the ECO in
two ways. A weak driver now takes the smallest drive strength of its cell
that brings its transition to 0.5 ns, and a driver over the fanout limit
keeps its nearest loads and hands the rest to buffers placed among them. On
the round-0 extraction, in a session of its own, the new sizing took
``fanout25360`` and ``fanout25359`` to ``buf_8`` (0.348 and 0.329 ns) and
the worst path from -4.234 to +0.220 ns.

The cause is the route stage's repair, which inserts buffers on nets that
have no extracted wire yet (EST-0027). It was not changed, because that
would run the route stage again.

The ECO stage then ran again at e6f7513 (6,596 s with its two rounds, 13
threads)::

    eco round 0: setup -4.234 ns, hold 0.002 ns, 74 electrical violations
    eco round 1: setup -0.432 ns, hold -0.010 ns, 6 electrical violations
    eco round 2: setup -0.400 ns, hold 0.029 ns, 0 electrical violations

Round 1 sized 16 slow drivers and 20 drivers over their capacitance limit,
split 3 drivers over the fanout limit, repeated 2 reset nets and buffered
3 register clock pins, and 569 nets were routed again. Round 2 sized or
buffered 52 slow drivers, mended 2 capacitance drivers, split one fanout
again (a new diode had made it nine loads) and gave ``coef_data[35]`` one
delay cell for the neighbours' hold, and 493 nets were routed again.
After round 2 one endpoint failed, ``u_solve/pivot_data[26]``, behind
``u_pivot_chain_0/_165_`` (nand2_2 on 0.43 pF of wire at 2.1 ns), which
neither round had edited. Round 2 had also sized several a21o gates to
their largest drive and left them at 0.65 to 0.71 ns. The final stage
(final-a) read::

    wns_slow_ns -0.400
    tns_slow_ns -0.400
    hold_fast_ns -0.001
    latency_slow_min_ns 3.16
    latency_slow_max_ns 4.99
    cells 108236

with no router marker, no antenna net and every net routed. The latest
clock pin is at 4.99 ns, inside the 5.1 ns cap. At 52d842a a driver that
stays above 0.5 ns at its strongest size also gets a ``buf_8`` beside its
pin, and a third round is allowed, since each round reroutes what it edits.
On the round-2 extraction, in a session of its own, the new rule buffered
``u_pivot_chain_0/_165_``; its effect needs the next route, so no figure is
given for it here.

Sign-off checks on final-a
--------------------------

While the ECO stage of 52d842a ran, ``signoff run --only`` with every
layout and timing check except DRC (top-check-a, two cores) judged
final-a with the configuration of 52d842a. It is no sign-off run, and the
bench, coverage, mutant, gate-level and DRC checks were left out::

    FAIL  electrical   18 of 19 items passed, 1685 s
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout21802/X 620.1 fF (at most 600)
    FAIL  slack        35 of 39 items passed, 1690 s
            fail setup/func/slow_1p08V_125C: -0.40042 ns (at least 0), u_tile_2/pv_valid to u_solve/pivot_data[26]$_DFFE_PP_/D; 1 of 20853 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.005254 ns (at least 0), cap_pd[16] to u_capture/sram_pd_write_data[16]$_DFFE_PP_/D; 1 of 20849 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.016913 ns (at least 0), cap_pd[16] to u_capture/sram_pd_write_data[16]$_DFFE_PP_/D; 1 of 30438 endpoints miss
            fail output_hold/shift/fast_1p32V_m40C: -0.001878 ns (at least 0), u_registers/s_axi_rdata[16]$_DFFE_PN0P_/Q to s_axi_rdata[16]; 2 of 90 endpoints miss

Size, structure, antenna (with the tile's antenna areas in its abstract),
equivalence, crossings, placement, grid, power (291.5 mW), IR (0.142%), LVS,
corners, parasitics, exceptions, clocks, constraints, SDC, macros, routing
and levels passed. The goals check stopped on the bench figures that the
run left out.

``fanout21802`` is a ``sg13g2_buf_2`` in the scan-enable tree, which the
functional constraints hold constant, so the ECO's checks never saw it.
The input hold counts from the register nearest the mean clock arrival,
and the ECO's last round had read every hold path at +0.029 ns or more.
5f3e525 runs the ECO's electrical checks with ``scan_en`` and ``scan_mode``
free and gives inputs short of the 0.05 ns hold margin delay cells. On
final-a, in a session of its own, those checks found ``fanout21802`` and
gave ``cap_pd[16]``, ``[15]`` and ``[11]`` one delay cell each (+0.223 to
+0.256 ns on the cells' estimates). The shift-mode output hold at
``s_axi_rdata[16]`` (-0.002 ns) has no ECO edit, because the ECO times the
functional mode only. The ECO stage of 52d842a was stopped in its first
round, since these changes supersede it.

The ECO stage then started again at b5b404d (the ECO scripts of 5f3e525)
from the same route. With the test ports free its round 0 counted 78
electrical violations, 4 more than before, and its first round sized 16
slow drivers, mended 22 capacitance drivers (``fanout21802`` to ``buf_8``
among them), split 5 drivers over the fanout limit (two in the scan-enable
tree), repeated 2 nets and buffered 3 clock pins. No input was short of
the hold margin on the route's extraction.

That ECO run was stopped in round 1's detailed route to take in one more
change. The functional constraints time the register file's outputs from
the ``cfg_clk`` pin, with about 5 ns of hold to spare, while the shift
constraints time them from the mean ``clk`` arrival, so the shift-mode miss
at ``s_axi_rdata[16]`` was out of the ECO's sight. 47c5a2d has the ECO read
shift mode's hold at the AXI and scan outputs and at the capture and
coefficient inputs in a session of its own on each round's extraction
(flow/common/mode_hold.tcl). An output short of the 0.05 ns hold margin in
shift mode gets one delay cell a round ahead of its port buffer, and an
input's functional hold slack is lowered by any shortfall of the shift
mode's. A hold miss in shift mode also keeps the ECO going for another
round. Read on final-a, in a session of its own:

.. list-table::
   :header-rows: 1

   * - Port (shift mode, final-a)
     - Sign-off (top-check-a)
     - ECO's read
   * - ``s_axi_rdata[16]`` output hold
     - -0.002 ns
     - +0.006 ns
   * - ``cap_pd[16]`` input hold
     - -0.017 ns
     - -0.025 ns

On that database the new edits put one delay cell on each of 23 AXI
outputs under the margin (their functional setup stays at 1.98 ns or
more) and counted the shift shortfall of ``cap_pd[16]`` into its input
cell. ``cap_valid`` stays at +0.041 ns in both modes, because a delay cell
would take its setup slack (0.118 ns) under the 0.1 ns setup margin. The
ECO stage started again at 3a636b5 from the same route.

The ECO stage of 3a636b5 (ECO scripts of 47c5a2d) read the shift mode on
the route's extraction as well, and found the AXI outputs already short
there. Its rounds read:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup (slow)
     - Hold
     - Electrical
     - Shift-mode hold misses (worst)
   * - 0 (route)
     - -4.234 ns
     - +0.002 ns
     - 78
     - 7 (``s_axi_rdata[16]``, -0.013 ns)
   * - 1
     - -0.595 ns
     - +0.001 ns
     - 5
     - 0 (+0.013 ns)

Round 1 gave 31 AXI outputs and three capture inputs a delay cell each,
besides the edits listed above, and its two antenna passes placed 22
diodes. Its worst path ran from ``u_bank_interface_i_2/top_select_2``
through three ``sg13g2_a21o_1`` gates of the bank interfaces, each on 0.14
to 0.24 pF at 1.1 to 1.6 ns, to ``u_backsub/factor_i[8]``. Round 2 sized
or buffered 60 slow gates, those three among them, and its edits and
placement ended without error. The end of its incremental global route
then legalized the whole design again among the 492,070 fillers that the
round had already placed::

    eco round 2: 1066 nets routed again
    [WARNING DPL-0037] Use remove_fillers before detailed placement.
    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.

A stack trace of the process showed ``Opendp::ripUpAndReplace`` called from
``GlobalRouter::updateDirtyRoutes`` after more than 50 minutes, and the
stage was stopped. The round's own legalization had ended with no failure,
and no earlier round made that call, so what led the global route to
legalize was not found. 51f2711 places the fillers after the incremental
global route, and a net on any cell that its legalization moves loses its
wires as well. On final-a, in a session of its own, one added buffer went
through the new order with no cell moved by the global route. The ECO
stage started again at 51f2711 from the same route.

The ECO stage at 51f2711 was stopped in round 1's detailed route to take
8b3cfaa. On a copy of its round-0 extraction, 1,292 endpoints lay under
the 0.1 ns setup margin, and the slow-driver edit had read only the worst
200 of them (down to -2.029 ns), which left the bank interfaces'
``sg13g2_a21o_1`` chain to a later round. 8b3cfaa reads every endpoint under
the margin, and a split driver keeps one load under the fanout limit for
the diodes of the same round's antenna passes. On the same copy, the edit
then took 133 gates, the ``_184_`` chain among them.

ECO stage at 8b3cfaa (final-b)
------------------------------

The stage ran 7,924 s on 13 threads and stopped clean after two rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup (slow)
     - Hold
     - Electrical
     - Shift-mode hold misses (worst)
     - Edits that followed
   * - 0 (route)
     - -4.234 ns
     - +0.002 ns
     - 78
     - 7 (-0.013 ns)
     - 133 slow drivers, 20 capacitance, 5 fanout splits, 2 nets
       repeated, 3 clock pins, 3 input and 31 shift-hold delay cells;
       1,792 nets routed again, 65 diodes
   * - 1
     - -1.151 ns
     - +0.001 ns
     - 22
     - 0 (+0.015 ns)
     - 44 slow drivers, 2 capacitance, 1 fanout split, 8 nets repeated,
       2 input delay cells; 708 nets routed again, 21 diodes
   * - 2
     - +0.101 ns
     - +0.001 ns
     - 0
     - 0 (+0.050 ns)
     - none

Round 1's worst path was new. ``u_control/_1022_`` (``sg13g2_nor4_2``) read
+0.781 ns on the route's extraction, driving 0.106 pF. In round 1 the
legalizer moved it one row to make room for new cells, its net was routed
again, and it then drove 0.263 pF at a 3.4 ns transition, and the path
read -1.151 ns. Of round 1's 22 electrical violations, 16 were the slews at eight such
``nor4_2`` outputs in ``u_control`` and at the buffers that they drive,
and round 2 buffered those gates or repeated their nets. The final stage then read::

    wns_slow_ns 0.101
    hold_slow_ns 0.067
    hold_fast_ns 0.036
    latency_slow_min_ns 3.15
    latency_slow_max_ns 5.00
    cells 108393
    cell_area_um2 1612704

with no router marker, no antenna net and no unrouted net in the ECO
stage. Two rounds each routed whole nets again whose cells the
legalizer had only moved, and in round 1 one such net lost 1.9 ns. Keeping
unchanged cells in place during legalization, and reading every path
within 1 ns of failing for slow drivers, were tried on a copy of the
round-0 extraction (488 slow drivers, 1,222 nets to route again, no
placement failure) but are not in the flow, since this run had already
closed.

Sign-off checks on final-b (top-check-b)
----------------------------------------

``signoff run --only`` with every layout and timing check but DRC
(size, structure, antenna, crossings, equiv, grid, placement, parasitics,
electrical, macros, slack, corners, power, exceptions, constrained, clocks,
sdc, ir, routing, lvs, levels; ``-j 8``, 26 minutes) ran on final-b at
8b3cfaa and ended::

    PASS  electrical   19 of 19 items passed, 634 s
    PASS  slack        39 of 39 items passed, 637 s
    PASS  lvs          12 of 12 items passed, 1539 s
    figures: ... power_mw=291.5 ... setup_slack_ns=0.1012 hold_slack_ns=0.035535 ...
    SIGNOFF PARTIAL brookite_dpd (not signed off): 21 passed; not run: lock, design, bench, coverage, mutants, gatesim, rtl, frozen, drc, rebuilt, goals, faults, record

Every check that failed on final-a passes:

.. list-table::
   :header-rows: 1

   * - Item
     - top-check-a (final-a)
     - top-check-b (final-b)
   * - setup, func, slow
     - -0.400 ns, 1 endpoint
     - pass (+0.101 ns)
   * - hold, func and shift, fast
     - -0.005 and -0.017 ns at ``cap_pd[16]``
     - pass (+0.036 ns)
   * - output hold, shift, fast
     - -0.002 ns at ``s_axi_rdata[16]``
     - pass
   * - capacitance, shift, slow
     - ``fanout21802`` 620 fF against 600
     - pass

The project's own checks ran on the same databases (``make check-floorplan
scan-flush insertion-delay port-neighbours flat-timing``, then
``make handoff handoff-check``) and passed: both floorplans, the scan flush
through 8 top chains (9,539 flops, 9,193 bits compared) and 2 tile chains,
insertion delay at most 5.004 ns slow and 2.502 ns fast against 5.1 ns, the
port neighbours at both corners (worst output hold +0.103 ns fast), and
flat timing with no multicycle exception (setup +0.101 ns slow, hold
+0.036 ns fast; stall +1.402 ns, basis broadcast +3.508 ns, rotation
broadcast +3.243 ns, pivot return +0.148 ns). The project's IR sum of the
tile's whole run and this run read 0.073% + 0.142% = 0.215% against 3%.

Not run on final-b: DRC, the testbench, coverage, mutants and the
gate-level simulation, and so neither a whole run with ``--record`` nor a
release run. DRC on final-a was started on one core and stopped unfinished
after five hours, so the rebuild's top has no DRC result yet.
