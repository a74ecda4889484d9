top-cts-5: clock tree on top-place-6
====================================

The tree stage ran on the placement of top-place-6 with ``make -o`` on the
placed database. Its first attempt stopped after the tree was built::

    Error: no tree net has room for the clock buffer of u_bank_i_0/u_sram

The new fence step of top-place-6 had left a global variable named
``candidates`` behind, and the tree stage, which sources the fence step
before it searches the tree for SRAM clock buffers, took that empty list for
its own search. The fence step's list was renamed (``adoptees``). The
placement was not run again for this, because the rename changes nothing
that the placement does.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-4
     - top-cts-5
   * - Setup, slow (ns)
     - -0.355 (TNS -0.64)
     - -0.064 (TNS -0.19)
   * - Hold, slow and fast (ns)
     - +0.108, +0.040
     - +0.108, +0.044
   * - Latency at the slow corner, tree stage (ns)
     - 0.81 to 4.49
     - 3.36 to 5.18
   * - Tile clock pins, slow (ns)
     - within 0.06 of their target
     - 2.030 to 2.133 against 2.072
   * - ``cfg_clk`` mean against ``clk`` (ns)
     - 3.442 against 3.537
     - 3.650 against 3.691
   * - Cells
     - 104,969
     - 104,404

The SRAM clock pins still arrive late. Each SRAM's clock buffer hangs on the
nearest leaf net of the register tree with room, and the stage's own report
reads 4.08 to 4.94 ns at them against the register target of 3.39 ns. The
project's own check on this database, with the platform's clock wire values,
fails::

    u_bank_q_5/u_sram/A_CLK          6.919 ns
    latest 6.920 ns against 5.1 ns: FAIL

``make port-neighbours STAGE=4_cts`` fails at the slow corner on input hold
(-0.302 ns, ``cap_pd[7]`` to ``u_capture/sram_pd_write_data[7]``), and the
fast corner was not run after it. Both checks are repeated on the routed
database.
