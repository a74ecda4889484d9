clean-4: rebuild on a new machine, and a third try at the insertion delay
=========================================================================

The build folder of clean-3-mend was lost with its machine. The flow was
started again from an empty ``build/`` linked to a folder under
``/var/cache``: ``make tile-gds tile-abstract THREADS=8`` and ``make
top-synth THREADS=4`` side by side at 1cde914, then ``make top-gds``. The
stages run at their fixed thread counts (8 for the tile, 13 for the top),
and each one so far has given the figures of its clean-3 run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Threads
     - Figures
   * - tile 1_synth to 6_final
     - 885 s synthesis, 1,124 s route, under 400 s the rest
     - 8
     - setup +0.313 ns slow, hold +0.047 ns fast, 29,026 cells,
       506,092 um2, as clean-3-tile-final
   * - top 1_synth
     - 290 s
     - 4
     -
   * - top 3_place
     - 1,427 s
     - 13
     - -0.103 ns, TNS -0.287 ns, 97,721 cells, as clean-3-top-place
   * - top 4_cts
     - 2,319 s
     - 13
     - -0.469 ns, latency 3.12 to 4.77 ns slow, as clean-3-top-cts
   * - top 5_1_groute
     - 2,613 s
     - 13
     - repair -1.160 to -0.970 ns, TNS -148.8 ns, as clean-3-top-groute
   * - top 5_groute
     - 3,218 s
     - 13
     - -1.044 ns, TNS -23.169 ns, latency 3.23 to 5.09 ns slow, as
       clean-3-top-groute-2
   * - top 5_route
     - 4,980 s
     - 13
     - -1.071 ns on the extraction before the stage's repair, latency 3.23
       to 5.26 ns slow, 0 router markers, 1 antenna net, as
       clean-3-top-route

This machine ran the top's stages in about half the wall time of clean-3.
The ECO stage that make started next was stopped after its first
extraction, since it could not end within the session, and the stages
after the route are not recorded here.

Tile sign-off (tile-whole-8)
----------------------------

``make signoff-tile THREADS=2`` at 1cde914, beside the top's placement and
tree stages::

    PASS  mutants      2 of 2 items passed, 2819 s
            note: nothing fails under the pending row brookite_tile:mutants in signoff 1.6d: remove the row if its fault is mended
    SIGNOFF PASS brookite_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The command proved mutant 27 equivalent in 9.71 s (``Networks are
equivalent``), and the tile read 26 of 30 and 19 of 20 in the control
logic, with the four survivors of the earlier whole runs. The pending rows
of the tile's mutant count and of the top's ``levels`` check, which reads
the tile's verdict, were taken out. The top's whole run has not been run
since.

Insertion delay, third try
--------------------------

The mend stage at 9641384 moved ``clkbuf_4_11_0_clk_regs`` to the median of
its pins and put a ``buf_16`` repeater halfway along every tree wire over
1,200 um on a branch with a clock pin after 4.9 ns. It was judged before
any routing, in a scratch session on a copy of clean-4's ``5_1_groute.odb``:
a new global route, the edits with an incremental route, and the slow
corner estimated from the guides each time.

.. list-table::
   :header-rows: 1

   * - Pin or figure
     - Before
     - After
   * - ``clkbuf_4_11_0_clk_regs/A``
     - 3.837 ns, at 2305.0 1444.0 um
     - 3.843 ns, at 2200.8 1451.5 um
   * - ``clkbuf_6_47_0_clk_regs/A``
     - 4.289 ns, transition 0.490 ns
     - 4.511 ns, 0.111 ns, through ``clock_repeater_0`` (4.213 ns)
   * - ``u_bank_i_2`` ``B_CLK``
     - 5.276 ns
     - 5.365 ns
   * - latest clock pin, tree mean
     - 5.277 ns, 4.425 ns
     - 5.365 ns, 4.425 ns
   * - worst setup, slow
     - -0.972 ns
     - -1.008 ns

Legalization left the moved buffer 104 um west of where it stood, not at
the median (2131.2, 1906.8 um), and the repeater added a stage of 0.30 ns
where the sharper edge gained less. The other repeaters, on leaves that
``clkbuf_8_188__f_clk_regs`` and its neighbours feed, made their pins later
as well. The global route's estimate of the branch (5.277 ns) lies close to
the routed figure of clean-3 (5.26 ns after the route stage), where the
placement estimate read 4.77 ns, so the try was taken back (c3f4ce6) and the
mend stage is again that of clean-3-mend.

The three tries at the limit (a buffer move, 5.20 ns routed; a shorter
delay chain ahead of the register tree, 5.00 ns in an unrouted estimate with
hold misses; the move with repeaters, 5.365 ns at global route) have missed
it, and the miss stays in ``signoff/pending`` with the best figure, 5.32 ns
on clean-3-mend. The walk from ``u_bank_i_2`` ``B_CLK`` to the register
tree's root on the global route shows where the time goes: ten stages below
``clkbuf_0_clk_regs`` (3.074 ns), which climb from the die's middle to
``clkbuf_2_2_0_clk_regs`` in the north-west, turn south to
``clkbuf_4_11_0_clk_regs`` below the bank rows, and then run north around
``u_tile_0`` and east along the gap between the tiles and the north bank
row. The SRAM clock buffers of ``u_bank_i_1`` and ``u_bank_i_2`` hang on
leaves of that branch, about 1 ns after their target of 0.3 ns ahead of the
register mean (tree stage log, ``sram round 1``). A tree that reaches the
north bank row without that detour has to come from the tree stage.

A scratch session on the same copy tried the other way, as a pointer to a
fourth try and not as a fix. Each tree buffer or SRAM clock buffer that
drives a clock pin after 5.0 ns (25 of them) was fed from another net of
the tree, reached from the ``clk`` port through buffers alone so that no
clock gate lies between, within 1,000 um and with fewer than eight loads,
the net chosen by its driver's arrival plus the buffer's own delay and
1 ps for every 2 um of wire, against the register mean. On the new global
route the latest clock pin went from 5.277 to 5.062 ns, the pins below
``clkbuf_4_11_0_clk_regs`` to 5.040 ns at most. The estimate put the
SRAMs of ``u_bank_i_1`` and ``u_bank_i_2`` at 2.74 and 2.52 ns, where it
aimed at about 4.1 ns, and the worst setup fell from -0.972 to -1.332 ns,
so the step needs a truer estimate and a target for the SRAMs before it
can go into the mend stage. The tree stage's own step for late leaves
(``late_leaf_limit``) works on placement estimates, which read this branch
about 0.5 ns early (4.77 ns at the tree stage), so it never saw it.
