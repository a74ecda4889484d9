clean-3: both levels rebuilt for the STATUS and reset mends
===========================================================

The RTL of d41ca62 changes the top in two places. ``STATUS`` shows a fold or
solve as busy through its done pulse, and the core reset copies and the bank
access register clear at the first ``clk`` edge after ``rst_n`` falls, so
that the bank SRAM inputs change only at clock edges. The top is therefore
laid out again from synthesis. The run started on a new machine with an
empty ``build/`` linked to a folder under ``/var/cache``: ``make tile-gds``
at c6830aa, then ``make flow``, which wrote the tile's views and ran the top
from synthesis. The top's stages also take up two flow changes that came
after release 1.0: the tile abstract without diffusion area on the 55
outputs whose net climbs above the pin's layer (497857a, design review R28)
and the ECO stage's legalization and slow-driver search (c6830aa). No stage
was skipped with ``make -o``.

Stage times
-----------

Each stage appends its wall time, thread count and the commit checked out
when it ended to ``stage_times.txt``. Testbench builds, helper simulations
and the tile's whole runs shared the machine, so the times are longer than
those of clean-2.

.. list-table:: brookite_tile
   :header-rows: 1

   * - Stage
     - Wall time
     - Threads
   * - 1_synth
     - 1,488 s
     - 8
   * - 2_floorplan to 3_scan
     - 20 s together
     - 8
   * - 3_place, 4_cts
     - 88 s, 148 s
     - 8
   * - 5_1_groute, 5_groute
     - 196 s, 76 s
     - 8
   * - 5_route
     - 2,130 s
     - 8
   * - 6_final
     - 70 s
     - 8

.. list-table:: brookite_dpd
   :header-rows: 1

   * - Stage
     - Wall time
     - Threads
   * - 1_synth
     - 547 s
     - 4
   * - 2_floorplan, 2_scan, 2_pdn, 3_gplace, 3_scan
     - 218 s together
     - 13
   * - 3_place
     - 2,732 s
     - 13
   * - 4_cts
     - 4,582 s
     - 13
   * - 5_1_groute
     - 5,019 s
     - 13

Tile
----

The tile's RTL did not change. Its route ended with no router marker and no
antenna net, and its whole runs read the figures of tile-whole-3 (setup
+0.313 ns at the slow corner, hold +0.047 ns at the fast, 506,092 um2 of
cells). Both whole runs failed on the mutant count alone::

    FAIL  mutants      1 of 2 items passed, 3054 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL brookite_tile (not signed off): 27 passed; failed: mutants

In both, the proof that mutant 27 is equivalent ended without a verdict at
the command's 20 s CPU limit (its log stops after the first frames of
``dprove``). The same proof finished in 12 to 15 s in tile-whole-3 and in
the third release run of release 1.0. The first run (tile-whole-4, -j 4)
ran beside the top's placement and the testbench builds, the second
(tile-whole-5, -j 4) beside the top's global route at a load of 7 to 10 on
15 cores. The count stands in ``signoff/pending`` until a whole run on a
quiet machine finishes the proof.

A third whole run at ca42c8f (tile-whole-6, ``make signoff-tile
THREADS=2``, 81 minutes beside the top's second global route session at a
load of about 3) passed the same 27 checks and left mutants open at 25 of
30, against the pending row. Its log shows no cut this time: ABC ended the
proof of mutant 27 after eight timeframes in 0.23 s with no verdict::

    No output failed in 7 frames.  Time =     0.23 sec
    Reached limit on the number of timeframes (8).
    SIGNOFF OPEN brookite_tile (not signed off): 27 passed; open: mutants

So the proof fails on a quiet machine too, and the pending row is now a
fault of the command (``tool:``). ``make phase-bound`` stands in: Yosys
proves by induction that the rotation phase never passes 20, which makes the
mutant's bound of 28 and the RTL's bound of 20 agree in every reachable
state, and its demo with a bound of 19 fails.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - clean-2
     - clean-3
   * - Placement, setup slow (TNS)
     - -0.093 ns (-0.770 ns)
     - -0.103 ns (-0.287 ns)
   * - Placement, cells
     - 97,319
     - 97,721
   * - Clock tree, setup slow (TNS)
     - -0.179 ns (-2.033 ns)
     - -0.469 ns (-3.108 ns)
   * - Clock tree, hold slow and fast
     - +0.037 ns
     - +0.058 ns, +0.041 ns
   * - Clock tree, latency slow
     - 3.14 to 4.66 ns
     - 3.12 to 4.77 ns
   * - Clock tree, cells
     - 103,492
     - 104,061

The figures of the clock tree come from placement estimates. The first
global route session placed 2,232 diodes at the tile pins, routed with no
overflow, and its setup repair on the guides took the slow corner from
-1.092 ns to -0.970 ns (TNS -148.8 ns), against -0.363 ns in clean-2. The
worst endpoint is ``u_backsub/u_multiplier_1/low_high[26]``, which clean-2
did not show at this stage. The tree stage's report shows the same path at
-0.469 ns: an operand select gate of the back-substitution
(``u_backsub/_13574_``, ``sg13g2_nand3_1``) drives 0.110 pF into
``u_multiplier_1`` at 1.50 ns transition (1.225 ns of delay), and the
capture clock arrives 0.375 ns ahead of the launch clock::

    1    0.110    1.502    1.225    6.517 v u_backsub/_13574_/Y (sg13g2_nand3_1)
                            3.640   12.335   clock network delay (propagated)
                                    -0.469   slack (VIOLATED)

The global route session's repair left that endpoint the worst. The ECO
stage's search for slow drivers on paths within 1.0 ns of failing covers
it.

The second global route session took 6,736 s at 13 threads. Its setup
repair on the guides moved the worst endpoint only from -0.462 to
-0.442 ns (12 cells sized up), and its five antenna rounds placed 533, 27,
11, 8 and 7 diodes, leaving seven nets to the route stage. Its report, from
the guides after repair, reads -1.044 ns (TNS -23.2 ns) at the slow corner,
all from ``u_backsub/scale_q_tag[3]`` into ``u_backsub/u_multiplier_1``
and from ``u_boundary/step[10]`` into the boundary multipliers, and a fast
hold of -0.149 ns from ``u_prepare/write_data_i[11]`` to the ``A_DIN`` pins
of ``u_bank_i_1``. The latency is 3.23 to 5.09 ns at the slow corner.

The route stage took 10,941 s at 13 threads, most of it in five detailed
routes: the first, one after the stage's repair and one for each of three
antenna rounds. The extraction after the first route read -1.071 ns at the
slow corner (TNS -11.0 ns, first at ``u_solve/pivot_data[46]``) and hold
misses of -0.183 ns slow and -0.274 ns fast. The stage's sizing on that
extraction took the worst to -0.118 ns (50 cells sized up), and it added 48
buffers on 68 nets over their slew, capacitance or fanout limits and 239
hold buffers, after which 3,486 nets were routed again. The antenna rounds
placed 94, 11 and 3 diodes. The stage ended with no router marker and one
antenna net (``net20637`` into ``wire24666/A``, a ``buf_8`` of the repair,
cumulative ratio 285.7 against 200), which is left to the diode passes
that follow each round of the ECO stage.

The ECO stage started at 06:20 UTC. Its round 0 extraction of the routed
database read -1.070 ns of setup, -0.077 ns of hold, 69 electrical
violations and 29 hold misses in shift mode (worst -0.054 ns), and its
first round buffered or sized 485 slow drivers. The stage was stopped in
round 1, while 1,283 nets were routed again, to end the session between
runs; ``make flow`` runs it again from ``5_route.odb``.

ECO and final stage
-------------------

``make flow`` then ran the ECO stage again from ``5_route.odb`` at 13
threads. It took 19,239 s, most of it in the four detailed routes of round
1 (the edits, then diode passes) and in rounds 2 and 3. The final stage took
545 s.

.. list-table::
   :header-rows: 1

   * - ECO round
     - Setup slow
     - Hold
     - Electrical
     - Nets routed again
   * - 0 (the routed database)
     - -1.070 ns
     - -0.077 ns
     - 69
     - none
   * - 1
     - -0.122 ns
     - -0.311 ns
     - 1
     - 1,283
   * - 3 (end of the stage)
     - -0.005 ns
     - -0.296 ns
     - 0
     - 278 in round 2, 57 in round 3

The stage ended with no router marker and no antenna net, and with its
three rounds spent. The hold miss that round 1 brought stayed through rounds
2 and 3: ``u_prepare/read_address[2]`` into ``B_ADDR[2]`` of ``u_bank_i_1``
at -0.218 ns slow and -0.296 ns fast, 44 endpoints at the fast corner. The
latest clock pin of the final database is at 5.33 ns at the slow corner,
over the 5.1 ns cap (``make insertion-delay``), so the cause is likely a late
clock at that SRAM after the ECO's edits. This has not been traced yet.

Sign-off and own checks on the final database
---------------------------------------------

``make signoff-top THREADS=11`` (top-whole-6) ran at adf861e beside the own
checks. The session ended while its DRC check ran. By then it had failed
three checks::

    FAIL  electrical   17 of 19 items passed, 832 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank_i_5/u_sram/A_DOUT[20] 64.85 fF (at most 64)
    FAIL  slack        32 of 39 items passed, 839 s
            fail setup/func/slow_1p08V_125C: -0.005187 ns (at least 0), u_boundary/step[10]$_DFFE_PN0N_/Q to u_boundary/u_multiplier_2/high_low[16]$_DFFE_PP_/D; 1 of 20857 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.29571 ns (at least 0), u_prepare/read_address[2]$_DFFE_PP_/Q to u_bank_i_1/u_sram/B_ADDR[2]; 44 of 20851 endpoints miss
    FAIL  clocks       11 of 13 items passed, 1392 s
            fail slew/func/typ_1p20V_25C: 150.46 ps (at most 150), u_bank_interface_q_5/read_issued$_DFFE_PN0N_/CLK; 1 of 9545 pins over

and passed lock, design, size, structure, crossings, equiv, bench,
antenna, coverage, placement, parasitics, corners, grid, exceptions,
gatesim, constrained, sdc, power, macros, mutants, ir, rtl, routing and lvs.
DRC, levels and goals did not finish. The levels check cannot pass while the
tile's whole run is open on its mutant row (tile-whole-7, signoff/pending).

The own checks on the same database: ``check-floorplan``, ``scan-flush``,
``port-neighbours`` (output hold +0.166 ns) and ``flat-timing`` (pivot
return +0.981 ns setup) pass, and ``insertion-delay`` fails at 5.33 ns.
The stricter antenna deck ran on the new GDS. Its report holds 12 items,
two in each of the Ant.b categories of Metal2 to TopMetal2, which have not
been looked at. ``make ir-drop-sum`` did not run, because it reads the top's whole run.

Clock skew window on the final database::

    cfg_clk may trail clk by 0.310 ns and lead it by 0.905 ns more   (slow)
    cfg_clk may trail clk by 0.323 ns and lead it by 0.051 ns more   (fast)

So ``cfg_clk`` may trail by 310 ps and lead by 51 ps (Integration, Clocks).
The demo, with ``cfg_clk`` a period late, fails with -8.081 ns of setup
from ``cfg_clk`` to ``clk``.

Clock skew window, before the ECO
---------------------------------

``make clock-skew-window STAGE=eco0`` ran on a copy of that round 0
extraction (database and both corners' SPEF copied aside before round 1
wrote over them). Its first version took the worst path of each direction
and check whatever its ends, and read +6.675 ns as the worst setup from
``clk`` to ``cfg_clk`` at the slow corner: the ``set_max_delay`` from the
``rst_n`` port to the ``cfg_clk`` reset synchronizer, which a delay of the
``cfg_clk`` pin does not move (its demo, with ``cfg_clk`` a period late,
still read +6.675 ns there). The script now keeps only paths from a
register or macro pin to another. Port paths reach the chip's timing
through the hand-off views.

.. list-table::
   :header-rows: 1

   * - Direction
     - Slow setup, hold
     - Fast setup, hold
     - Worst paths (setup; hold)
   * - ``clk`` to ``cfg_clk``
     - +3.548, +0.288 ns
     - +6.298, +0.311 ns
     - ``u_control/write_done`` to ``u_registers/bank_read_value[27]``;
       ``u_control/bank_read_data[5]`` to ``u_registers/bank_read_value[5]``
   * - ``cfg_clk`` to ``clk``
     - +0.107, +0.931 ns
     - +5.403, +0.080 ns
     - ``u_registers/block_shift[1]`` to ``u_prepare/write_data_q[4]``;
       ``u_registers/blocks[9]`` to ``u_basis/fetch_left[18]``

On this database ``cfg_clk`` could trail ``clk`` by 0.107 ns (setup from
``cfg_clk`` to ``clk``, slow) and lead it by 0.080 ns (hold from
``cfg_clk`` to ``clk``, fast). These are figures before the ECO, not the
window that Integration is to state, which comes from the final database.

Testbench build
---------------

The stall run's change first started each region 0 check from inside the
task that writes the bank reads, with a ``fork`` that declared automatic
variables. Verilator turned those into dynamic scope classes and kept the
testbench module as a class of its own instead of inlining it. The bench's
main process is one coroutine of about 280,000 lines either way, and the
command compiles such a function without optimization only where it finds
it in the root class, so the moved function was compiled at -O1: 2,907 s of
C++ on four jobs, and 2,434 s for sign-off's bench check, where the check had
taken 197 s before the change. One checker process at module level, fed
from a queue, restores the inlining. The C++ then compiles in 154 s and
sign-off's bench check passes in 172 s, with the same output lines in every
run as before.
