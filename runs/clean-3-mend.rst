clean-3-mend: a mend stage on the routed top of clean-3
=======================================================

The final database of clean-3 (runs/clean-3.rst) failed sign-off on one
setup endpoint, a hold miss into the bank SRAMs, one SRAM output's load
and one clock pin's slew (top-whole-6), and ``make insertion-delay`` on
its latest clock pin. This record traces those misses, and gives the mend
stage (``5_mend``, ``flow/top/mend.tcl``) that closed the first four on the
routed database, the trial of a clock buffer move for the fifth, and the
sign-off and own checks on the result. The stage ran at 99cd6f0 with the
script of 0c41b9a; the final stage, the stream and the checks ran at
0c41b9a.

Trace of the misses
-------------------

Read with OpenSTA on ``5_route``, on the copy of the ECO stage's round 0
(``eco0``) and on ``6_final``, one corner a session, with the flow's
constraints and each database's extraction:

* **Hold into** ``u_bank_i_1`` ``B_ADDR[2]``. The capture clock is the same
  branch in all three databases (5.105 ns at the SRAM pin, slow, on
  ``5_route``; 5.196 ns on ``6_final``). On ``5_route`` the worst hold
  path into the pin came from ``u_tile_1`` through two hold delay cells, at
  +1.334 ns slow. On ``6_final`` it comes from ``u_prepare/read_address[2]``
  through ``u_bank_select/_074_``, ``slow_driver_buffer_197`` (a ``buf_8``
  that the ECO stage's slow-driver search added in its round 1) and
  ``fanout17583``, at -0.218 ns slow against the SRAM's 0.63 ns hold time.
  That path's slack on ``5_route`` was not read. The ECO stage repairs the
  hold of ports only, so its rounds 2 and 3 left the miss. Sign-off listed
  44 SRAM input endpoints short of hold at the fast corner, the others at
  -0.001 to -0.169 ns, from tile outputs and registers into the banks.
* **Insertion delay.** Every clock pin over 5.1 ns (30 registers, and
  ``A_CLK`` and ``B_CLK`` of ``u_bank_i_1`` and ``u_bank_i_2``, up to
  5.33 ns) hangs below ``clkbuf_4_11_0_clk_regs``. The tree stage placed
  that buffer 420 um south of its driver and of three of its four loads, so
  that its net carries 0.563 pF with 1.97 kOhm of segments, and its
  1,720 um branch to ``clkbuf_6_47_0_clk_regs``, north of ``u_tile_0``,
  arrives with 0.82 ns of transition (0.425 ns of wire, then 0.395 ns in
  the buffer). The branch is the same on ``5_route`` (``u_bank_i_1``
  5.105 ns), so the ECO stage did not cause it.
* **Capacitance.** The flow's extraction read 64.5 fF on
  ``u_bank_i_5`` ``A_DOUT[20]``, where sign-off read 64.85 fF against the
  SRAM's 64 fF. The ECO stage's check therefore found nothing.
* **Clock slew.** The pin that sign-off read at 150.46 ps at the typical
  corner reads 190 ps at the slow one, under the ECO stage's 200 ps.
* **Setup.** The path from ``u_boundary/step[10]`` into
  ``u_boundary/u_multiplier_2/high_low[16]`` runs through ``o21ai_1``,
  ``xnor2_1`` and ``xor2_1`` gates that the library has in drive 1 alone,
  and starts with the scan flop's ``Q`` (0.166 ns) into a ``buf_16``.

Mend stage
----------

``make top-mend`` runs ``flow/common/eco.tcl`` on ``5_eco.odb`` with the
edits of ``flow/top/mend.tcl``: delay cells in front of any SRAM or register
input short of the 0.05 ns hold margin at either corner while its setup
stays above the 0.1 ns margin, a buffer beside each SRAM output loaded over
90% of its Liberty limit, a buffer on each register clock pin over 160 ps
at the slow corner, and size changes on paths under +0.02 ns that are kept
only where the endpoint's slack rises. The ECO stage's slow-driver search
is left out. Two earlier starts of the stage were stopped before their
first edits, after a scratch session on ``6_final`` showed that the size
change of that version crashed on a path object read after a netlist change,
and that the next version found no size change to make.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup slow
     - Hold
     - Electrical
     - Edits
   * - 0 (``5_eco.odb``)
     - -0.005 ns
     - -0.296 ns
     - 0
     - none
   * - 1
     - +0.019 ns
     - +0.020 ns
     - 0
     - 154 delay cells on 153 endpoints, 7 SRAM output buffers, 3 clock
       pin buffers, ``fanout18760`` from ``buf_16`` to ``buf_8`` (-0.005 to
       +0.019 ns)

Round 1 routed 328 nets again with one antenna diode, and the stage ended
there with no router marker and no antenna net, in 5,406 s at 13 threads.
The final stage took 307 s: 109,396 cells, 1,629,286 um2, setup +0.019 ns
slow, hold +0.140 ns slow and +0.020 ns fast, clock latency 3.22 to
5.32 ns slow and 1.53 to 3.02 ns fast.

Clock buffer move (clean-3-mend-move)
-------------------------------------

The same stage ran beside it in a separate checkout and build folder, with
``clock_moves`` naming ``clkbuf_4_11_0_clk_regs``: the buffer moved to the
median of its pins (2131.2, 1906.8 um), 2,250 um of pin distance less, and
hold cells waited for the round after. Its round 1 extraction read setup
+0.050 ns and hold -0.213 ns, and ``make insertion-delay`` on a copy of that
extraction read 5.204 ns at ``u_bank_i_2``: 0.12 ns gained, still over
5.1 ns. The run was stopped in its round 2, and ``clock_moves`` is empty in
the script.

An estimate in OpenSTA on ``6_final`` (slow, its extraction, no routing)
took the delay buffers out of the chain ahead of the register tree one at a
time. Each one is 0.107 ns: without ``delaybuf_211_clk``,
``delaybuf_210_clk`` and ``delaybuf_209_clk`` the latest pin reads 5.004 ns,
and the worst hold -0.126 ns, on scan inputs of ``u_basis`` registers that
hang on the tree of ``u_basis/line_clk``, with the ``cfg_clk`` registers
0.02 ns from a hold miss. That needs a mend round with hold cells, the neighbours'
port check and the skew window again, and a new sign-off; the run started
for it is described at the end of this record.

Own checks on the final database
--------------------------------

``check-floorplan``, ``scan-flush`` (2 chains and 1,024 bits in the tile,
8 chains and 9,184 bits at the top), ``port-neighbours`` (input setup
+0.347 ns slow, input hold +0.728 ns fast, output hold +0.483 ns slow and
+0.164 ns fast) and ``flat-timing`` (worst setup +0.019 ns slow, worst
hold +0.020 ns fast and +0.159 ns slow; stall +0.689 ns, the broadcasts
+3.861 and +3.422 ns, pivot return +0.981 ns setup slow; every named hold
+0.153 ns or more fast) pass. ``insertion-delay`` fails at the slow corner:
3.22 to 5.32 ns, latest ``u_bank_i_2`` ``B_CLK`` at 5.321 ns, against
5.1 ns. Run by hand at the fast corner, which the make target does not
reach after the slow corner fails, it reads 1.53 to 2.67 ns. The layout
picture ``runs/brookite_dpd_final.png`` is of this database.

The kit's antenna deck, made stricter by the recipe in ``signoff help
closing`` (a diffusion counts on a layer only once that layer joins it), ran
on the new GDS in KLayout (about 70 minutes on one core). Its 12 items are
the same as on the first final GDS of clean-3: one pair of gate shapes
inside ``u_coef_queue/coef_data[35]`` (an ``sdfrbpq_2``), cumulative ratio
200.66 against 200, repeated in the categories of Metal2 to TopMetal2.
Which of the flop's pins they belong to was not found. Sign-off's antenna
check passes.

``make clock-skew-window``::

    clk to cfg_clk: setup 3.499 ns, hold 0.307 ns      (slow)
    cfg_clk to clk: setup 0.608 ns, hold 0.909 ns      (slow)
    clk to cfg_clk: setup 6.278 ns, hold 0.321 ns      (fast)
    cfg_clk to clk: setup 5.555 ns, hold 0.054 ns      (fast)

So ``cfg_clk`` may trail ``clk`` by 307 ps and lead it by 54 ps
(Integration, Clocks). The demo, with ``cfg_clk`` a period late, fails with
-8.087 ns.

Sign-off (top-whole-7)
----------------------

A first whole run at 0c41b9a was stopped in its DRC check: it failed
slack and electrical on their ``signoff/pending`` rows alone ("nothing
fails under the pending row ... remove the row"), since the mended
database passes both. The rows for slack, electrical and clock slew were
taken out (b176f2f; the clock row on the flow's own reading of 97 ps as
the worst clock pin slew at the typical corner), and ``make signoff-top
THREADS=11`` started again at 19:00 UTC (top-whole-7). By the end of the
session it had passed lock, design, size, structure, equiv, bench,
crossings, coverage, placement, antenna, gatesim, grid, parasitics,
electrical, slack, corners, mutants, power, macros, clocks, rtl, ir,
routing and lvs, and was in its DRC check (three of its six rule sets done
with their reports written, after 2,441 to 4,035 s each). The slack check's
timing reads, worst setup and hold::

    func  slow  +0.019 ns  +0.140 ns
    func  typ   +1.488 ns  +0.072 ns
    func  fast  +2.263 ns  +0.020 ns
    shift slow +15.915 ns  +0.140 ns
    shift fast +17.915 ns  +0.013 ns

The levels check cannot pass while the tile's whole run is open on its
mutant row (``signoff/pending``). ``make ir-drop-sum`` needs the run's
``report.json`` and did not run.

A retry of the tile's ``tool:`` row, ``signoff run
signoff/brookite_tile.toml --only mutants -j 1`` at 0c41b9a beside the
top's runs, was OPEN on that row again: mutant 27 was not proved
equivalent, and the run read 24 of 30 because mutant 26
(``u_fold_accumulate.valid`` never reset), which the whole runs catch,
survived in this ``--only`` run. Why was not looked into.

A third try at the insertion delay, the mend stage with three buffers taken
out of the register tree's delay chain and one ``cfg_clk`` balance cell
changed from ``dlygate4sd3_1`` to ``dlygate4sd1_1``, ran in the separate
checkout at two threads. It was still routing its round 1 at the end of
the session and gave no result, and it was lost with the machine. The
next try with a result, a move with clock repeaters, is in
runs/clean-4.rst.
