clean-5: rebuild from synthesis, and a fourth try at the insertion delay
=========================================================================

The build folder was empty on this machine. The flow ran from synthesis
at 1fb8f1a, which added a top stage ``4_tree`` between the tree stage and
the first global route; b2b7be7 took it back. The machine ran the stages
about twice as slowly as clean-4's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Threads
     - Figures
   * - tile 1_synth to 6_final
     - 1,820 s synthesis, 2,204 s route
     - 8
     - setup +0.313 ns slow, hold +0.047 ns fast, 29,026 cells, as
       clean-4 (tile tree stage: the same metrics at 8387509 and 1fb8f1a)
   * - top 1_synth
     - 570 s
     - 4
     -
   * - top 3_place
     - 2,777 s
     - 13
     - -0.103 ns, TNS -0.287 ns, as clean-4
   * - top 4_cts
     - 4,750 s
     - 13
     - -0.469 ns, latency 3.12 to 4.77 ns slow, as clean-4
   * - top 4_tree
     - 281 s
     - 13
     - see below
   * - top 5_1_groute
     - 4,749 s
     - 13
     - repair -1.646 to -0.971 ns
   * - top 5_groute
     - stopped
     - 13
     - stopped at the end of the session

Tree balance on the global route (fourth try)
---------------------------------------------

The stage routed the whole design globally (no overflow), read arrivals
from the guides, and fed again the SRAM clock buffers more than 0.1 ns
from their target (13 of them, target 3.770 ns) and the tree buffers with
a register after 4.6 ns midway (22), with the tree stage's procedure and an
incremental route before each reading. Figures are late, at the slow
corner, from the stage log::

    guides before: register mean 4.070 ns, registers and blocks 3.22 to 5.24 ns,
                   latest SRAM clock pin 5.163 ns, worst setup -1.168 ns
    guides after:  register mean 4.065 ns, registers and blocks 2.33 to 5.12 ns,
                   latest SRAM clock pin 5.117 ns, worst setup -2.120 ns

The latest pin stayed over 5.1 ns. The first round chose nets by a nominal
buffer delay and put leaves such as ``clkbuf_leaf_837_clk_regs`` at
2.45 ns; three rounds did not bring them back, and the SRAM buffers of
``u_bank_i_1`` and ``u_bank_i_2`` stayed at 4.92 ns against 3.77 ns. Hold
fell to -0.617 ns slow and -0.594 ns fast. The try was taken back
(b2b7be7). The guides agree with the routed figures of clean-4 (5.24 ns
here against 5.26 ns after its route stage), so the estimate is not what
fails; feeding a leaf from another net within 1,000 um does not reach an
early enough net for the branch below ``clkbuf_4_11_0_clk_regs``.

Tile sign-off (tile-whole-9)
----------------------------

``make signoff-tile THREADS=2`` on this tile (at 1fb8f1a, whose tile
scripts differ from 8387509's only by moved procedures) says **SIGNOFF
FAIL** on mutants alone: 25 of 30 (83.3% against 85%) and the control
draw passed. Survivors are 0, 8, 11, 26 and 27. The command's proof of
mutant 27 ended after 8 timeframes with no verdict, as in tile-whole-6
and tile-whole-7. Mutant 26 (``u_fold_accumulate.valid`` never reset)
survived every run (``+verilator+seed+1 +verilator+rand+reset+1``), as it
did in the earlier ``--only`` retry, where the whole runs up to
tile-whole-8 caught it. Why was not looked into. The other 27 checks
passed; the bench took 41 s in all.
