Interface
=========

brookite-dpd has a capture port, a coefficient port and an AXI4-Lite slave.
Everything at the ports is sampled and launched on the rising edge of ``clk``,
except the AXI4-Lite port, which runs on ``cfg_clk``. ``cfg_clk`` is ``clk``
divided by two outside the block, with its rising edge on every other rising
edge of ``clk``. A cycle below is a ``clk`` cycle unless it says otherwise.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, ``clk`` / 2, edge-aligned
   * - ``rst_n``
     - in
     - 1
     -
     - reset of both domains, active low, asserted asynchronously
   * - ``cap_valid``
     - in
     - 1
     - ``clk``
     - a capture sample pair is offered
   * - ``cap_ready``
     - out
     - 1
     - ``clk``
     - the pair is accepted in a cycle with ``cap_valid`` and ``cap_ready`` high
   * - ``cap_obs``
     - in
     - 32
     - ``clk``
     - observation sample y(n), Q in [31:16], I in [15:0]
   * - ``cap_pd``
     - in
     - 32
     - ``clk``
     - predistorter sample x(n), Q in [31:16], I in [15:0]
   * - ``coef_valid``
     - out
     - 1
     - ``clk``
     - a coefficient is offered
   * - ``coef_ready``
     - in
     - 1
     - ``clk``
     - the coefficient is taken in a cycle with both high
   * - ``coef_index``
     - out
     - 5
     - ``clk``
     - coefficient number, 0 to 22
   * - ``coef_data``
     - out
     - 36
     - ``clk``
     - coefficient, Q in [35:18], I in [17:0]
   * - ``s_axi_*``
     - both
     -
     - ``cfg_clk``
     - AXI4-Lite slave, 32-bit data, 8-bit address (``awaddr``, ``awprot``,
       ``awvalid``, ``awready``, ``wdata``, ``wstrb``, ``wvalid``, ``wready``,
       ``bresp``, ``bvalid``, ``bready``, ``araddr``, ``arprot``, ``arvalid``,
       ``arready``, ``rdata``, ``rresp``, ``rvalid``, ``rready``)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: ``clk`` clocks the ``cfg_clk`` domain, reset synchronizers
       are bypassed
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - scan chain outputs

``scan_en`` and ``scan_mode`` are held low in functional mode. Until scan
insertion the RTL drives ``scan_out`` low.

Capture port
------------

Software arms a capture with ``CMD.ARM``. An armed capture accepts exactly 512
pairs and then disarms. It opens only when the buffer is empty, that is when
the fold has read every earlier sample. From then on ``cap_ready`` stays high
until the 512th pair is taken, so the pairs of one block are consecutive
samples of the source. ``cap_ready`` is low while no capture is armed, while an
armed capture waits for the buffer to empty, and while either reset is active.
Each accepted pair is written at the next address of both capture SRAMs
(``u_cap_obs``, ``u_cap_pd``).

The buffer is circular. The write and read pointers each have a 9-bit address
and a wrap bit. Equal addresses with equal wrap bits mean empty, so only the
fold waits. Equal addresses with different wrap bits mean full, so only
``cap_ready`` goes low. Because a capture opens on an empty buffer, the full
case cannot arise inside a capture. A fold can start during a capture and
follow the writer, and a capture armed during a fold opens once the fold has
read the previous block. Such a capture raises ``cap_ready`` in the cycle
after the fold reads the last sample in the buffer. The fold reads sample n
(counted from its first sample) only after value 23 of sample n - 3 has been
sent on ``bb_`` (Specification, Basis generator), so the capture never opens
before the fourth-last sample in the buffer has been broadcast in full. A
capture never overwrites a sample that the fold still needs. A capture write
and a fold read of the same SRAM in one cycle are resolved in favour of the
write, and the read is issued again in the next cycle.

Coefficient port
----------------

A solve writes 23 coefficients, index 22 first and 0 last, through a queue of
four entries. ``coef_index`` and ``coef_data`` are stable while ``coef_valid``
is high and ``coef_ready`` is low. ``coef_ready`` low stops only the
back-substitution. ``coef_valid`` is never high in a cycle in which the core is
in reset.

AXI4-Lite port
--------------

Reads and writes may be outstanding at the same time, and only one of each
is accepted at once. ``arready`` is high whenever no read is in progress,
except in the ``cfg_clk`` cycle after an R handshake. Writes ignore ``wstrb``
and ``*prot``, and bits [1:0] of both addresses are ignored. An address that
names no register answers SLVERR, and a write to a read-only register is
ignored with OKAY. No handshake is accepted while ``rst_n`` is low or its
release has not reached the ``cfg_clk`` domain. An access that needs the core
(a command, a ``BANK_ADDR`` or ``BANK_WDATA`` write, or a counter read) waits,
with no response, while the core domain is in reset.

.. list-table:: Register file timing
   :header-rows: 1

   * - Signal
     - Timing
   * - ``awready`` and ``wready``
     - rise together at the first ``cfg_clk`` edge that sees ``awvalid`` and
       ``wvalid`` both high with no write in progress, so the handshake is at
       the next edge
   * - ``bvalid`` of a write to ``BANK_ADDR``, ``SHIFT``, ``BLOCKS``, a
       ``TERM`` register, a read-only register or an address that names no
       register
     - rises at the first ``cfg_clk`` edge after the handshake
   * - ``bvalid`` of a ``STATUS`` write
     - rises at the second ``cfg_clk`` edge after the handshake
   * - ``rvalid`` of a register read
     - rises at the first ``cfg_clk`` edge after the AR handshake, with the
       register's value at that edge
   * - ``rvalid`` of a counter read
     - rises at the second ``cfg_clk`` edge after the AR handshake, with the
       counter's value one ``clk`` cycle after the first

Register map
------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x00
     - ``CMD``
     - W, reads 0
     - [0] ``ARM`` arm a capture; [1] ``FOLD`` start a fold; [2] ``SOLVE``
       start a solve; [3] ``NEW_ACC`` with ``FOLD``, the first sample of the
       fold adds to zero in place of the stored value; [4] ``CORE_RESET``
       reset the core domain
   * - 0x04
     - ``STATUS``
     - R, W1C
     - [0] capture armed; [1] fold busy; [2] solve busy; [3] fold done;
       [4] solve done; [5] saturation, set by a clamp of a fold addition or
       of a coefficient at ``coef_``, and by no other; [6] singular;
       [7] command error; [8] core in reset. Bits 3 to 7 are sticky and
       cleared by writing 1. A fold or solve reads as busy from its start
       until its done bit is set, and a saturation or singular bit that it
       sets is set at the latest with its done bit.
   * - 0x08
     - ``SHIFT``
     - RW
     - [4:0] ``acc_shift``; [12:8] ``block_shift``; [20:16] ``coef_shift``
   * - 0x0C
     - ``BLOCKS``
     - RW
     - [15:0] blocks in a fold, 0 taken as 1
   * - 0x10
     - ``FOLD_CYCLES``
     - R
     - cycles of the last fold, from its start to its done, frozen cycles
       included
   * - 0x14
     - ``SOLVE_CYCLES``
     - R
     - cycles of the last solve, from its start to the last coefficient
       taken, frozen cycles and waits for ``coef_ready`` included
   * - 0x18
     - ``STALL_CYCLES``
     - R
     - frozen cycles since the last fold or solve start, including those
       after the fold or solve has ended
   * - 0x1C
     - ``LOOP_MAX``
     - R
     - longest rotation period of the last solve, in unfrozen cycles
   * - 0x20
     - ``BANK_ADDR``
     - RW
     - [7:0] word; [10:8] tile; [11] Q bank (0 I, 1 Q). A write starts a
       read of that word.
   * - 0x24
     - ``BANK_WDATA``
     - RW
     - a write stores the value in the word that ``BANK_ADDR`` names. A read
       returns the last value stored, and a refused write leaves it.
   * - 0x28
     - ``BANK_RDATA``
     - R
     - the word read by the last ``BANK_ADDR`` write
   * - 0x2C
     - ``ROTATIONS``
     - R
     - rotations sent by the boundary unit in the last solve (276)
   * - 0x30
     - ``CONFIG``
     - R
     - [3:0] ``MULTS_PER_TILE``, real multipliers in each tile
   * - 0x80 + 4k
     - ``TERM[k]``
     - RW
     - k = 0 to 22: [3:0] ``a_k``; [7:4] ``b_k``; [9:8] ``q_k``

Bits that the table does not list read 0, and writes to them are ignored.

Every RW field resets to zero under ``rst_n``, and ``rst_n`` also clears the
counters and ``BANK_RDATA``. The core reset leaves ``SHIFT``, ``BLOCKS``,
``TERM`` and ``BANK_*`` as they are and clears the status bits and the
counters. ``ROTATIONS`` and ``LOOP_MAX`` are cleared by a solve start.
``FOLD_CYCLES`` and ``SOLVE_CYCLES`` restart at 0 when the fold or solve
starts and count while it runs.

A sticky status bit whose event comes in the same cycle as the write that
clears it stays set.

``SHIFT``, ``BLOCKS`` and ``TERM`` can be written at any time, and a write
takes effect within a few cycles. A fold reads ``BLOCKS`` once, at its start,
and reads ``TERM`` and ``acc_shift`` throughout. A solve reads ``block_shift``
and ``coef_shift`` throughout. Software must not write a field while a fold
or solve that reads it is busy, because the result is then not defined. A
write that leaves a field's value unchanged is allowed at any time.

Commands
--------

``CMD`` bits act once per write, in the order ``CORE_RESET``, ``ARM``,
``FOLD``, ``SOLVE``. The core sees each write as one event, however long the
``cfg_clk`` cycle is held. A command acts at the fourth ``clk`` edge after the
``clk`` edge of its AW/W handshake, counted as Bank access gives when it
follows a ``BANK_ADDR`` write. At that edge an ``ARM`` on an empty buffer
raises ``cap_ready``, ``FOLD`` or ``SOLVE`` sets busy, and ``CORE_RESET``
begins the core reset. The core reset lasts 8 cycles from that edge, and the
other bits of the same write act at the second ``clk`` edge after it ends and
are judged against the state it leaves. Each of ``ARM``,
``FOLD`` and ``SOLVE`` is judged alone: a refused bit sets the command error,
and the other bits of the same write still act. ``NEW_ACC`` without ``FOLD``
is ignored, and a write with no command bit set changes nothing.

.. list-table::
   :header-rows: 1

   * - Command
     - Accepted when
     - Refused (command error set, nothing else changes)
   * - ``ARM``
     - no capture armed
     - a capture is armed
   * - ``FOLD``
     - no fold and no solve busy
     - a fold or a solve is busy
   * - ``SOLVE``
     - no fold and no solve busy, ``FOLD`` not in the same write
     - a fold or a solve is busy, or ``FOLD`` is in the same write

A fold and a capture can overlap in either order. A solve reads region 0,
so a fold started after it has finished can add to the same accumulation.

Bank access
-----------

Writing ``BANK_ADDR`` reads the named word. Its write response comes at
once, and a read of ``BANK_RDATA`` is answered once the word has arrived, so
it returns the word of the last ``BANK_ADDR`` write whose response has been
given. As usual in AXI4-Lite, the read and write channels are not ordered
against each other: a ``BANK_RDATA`` read accepted before the response of a
``BANK_ADDR`` write can return the previous word, so software waits for the
response first. The word arrives at the eighth ``clk`` edge after the
handshake of the ``BANK_ADDR`` write. A ``CMD``, ``STATUS``, ``BANK_ADDR`` or
``BANK_WDATA`` write, or a ``BANK_RDATA`` read, that is accepted after that
handshake and before that edge counts its timing (Commands, Register file
timing) from that edge.
Writing ``BANK_WDATA`` writes the word, and its write response comes after
the write has completed. An access freezes
the array for one cycle and uses port A of the bank in that cycle, so a read
of the array that is in flight is not disturbed, and the array continues with
the same data. Port B is never used by AXI. Each bank access freezes exactly one
cycle. The only other stall cause is a sample that the basis generator has not
finished when the broadcast needs it, which happens only while a fold that has
sent its first sample waits for the capture. A fold that waits for its first
sample is not frozen, so ``STALL_CYCLES`` leaves that wait out and
``FOLD_CYCLES`` counts it. In a fold of samples captured before it starts,
``STALL_CYCLES`` equals the number of bank accesses. A ``BANK_WDATA`` write while a
fold or a solve is busy is refused with SLVERR and changes nothing, since the
word may be in a read-modify-write. A refused write does not freeze the
array. A ``BANK_ADDR`` write (a read) is allowed at any time. A tile number
of 6 or 7 names no bank: the read returns zero, the write changes nothing,
and either still freezes the array for one cycle. The word address is
``{region, local column[1:0], row[4:0]}``: region 0 holds the accumulated
matrix, region 1 the working copy of the last solve. Words of region 1 hold
24-bit values sign-extended to 32 bits. A region 1 word read while a solve is
busy holds some intermediate value, which this document does not specify.

A region 0 word read while a fold is busy, or after a core reset that ends a
fold, holds its value as of some whole number of folded samples. The order in
which a tile visits its entries within a sample is free, so two words read in
the same cycle need not be as of the same sample, and a fold ended by a reset
leaves each word with or without the sample in progress.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Minimum length
   * - ``rst_n`` low
     - both domains, every control register, the capture and the queues
     - 4 ``cfg_clk`` cycles (8 ``clk`` cycles)
   * - ``CMD.CORE_RESET``
     - the ``clk`` domain alone, for 8 cycles from the fourth ``clk`` edge
       after its handshake
     - fixed by the design

When ``rst_n`` falls, the register file is cleared and ``cap_ready`` and
``coef_valid`` fall at once, and the core enters reset at the next ``clk``
edge. ``rst_n`` is released through a two-stage synchronizer in each domain,
so both domains are out of reset at most three ``cfg_clk`` edges after
``rst_n`` rises. During the core reset, ``cap_ready`` and ``coef_valid`` are
low, the capture is disarmed, a running fold or solve is abandoned, the
accumulated matrix is left in the banks (a fold with ``NEW_ACC`` starts
afresh), and the AXI write that gave the command is answered once the core is
out of reset. The first transfer after either reset is accepted in the first
cycle after its release. No reset acts on the ``cfg_clk`` domain alone. The
outcome of a reset in mid-transfer is given under Requests that meet.

Freeze
------

A frozen cycle stops the array, the basis generator's broadcast and the loop
side, and nothing else at the ports. The capture port keeps taking pairs, and
a coefficient waiting in the queue is taken in a frozen cycle. The register
file and its AXI4-Lite handshakes run on ``cfg_clk`` and are not frozen.

Requests that meet
------------------

Where two requests can meet on one address, port or resource, the outcome is
as follows, or the order is free where the table says so. The last column
names the testbench run that exercises the case (Specification,
Verification).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Requests
     - Outcome
     - Run
   * - AXI bank access and an array read of the same bank
     - The access uses port A in its frozen cycle. The read on port B keeps
       its data on the SRAM output, and the array continues with it.
     - ``stalls``, ``axi``
   * - AXI bank read and a fold's read-modify-write of the same word
     - The word is as of a whole number of folded samples. Which sample is
       free (Bank access).
     - not checked by the bench
   * - AXI bank read of region 1 during a solve
     - An intermediate value, not specified
     - not checked by the bench
   * - AXI bank access and a prepare write
     - The prepare write is frozen with the loop side and made in the next
       unfrozen cycle.
     - ``stalls``
   * - ``BANK_WDATA`` write during a fold or a solve
     - SLVERR, no freeze, the word and ``BANK_WDATA`` unchanged
     - ``axi``
   * - ``BANK_RDATA`` read and the ``BANK_ADDR`` write before it
     - Answered once the word of that write has arrived, if the read is
       accepted after the write's response. A read accepted earlier may
       return the previous word.
     - ``stalls``
   * - A write of ``CMD``, ``STATUS``, ``BANK_ADDR`` or ``BANK_WDATA`` while a
       bank read is in flight
     - Its handshake is taken, and it acts and is answered once the word has
       arrived.
     - ``stalls``
   * - Capture write and the basis generator's read of a capture SRAM
     - The write goes first, and the read is issued again in the next cycle.
     - ``capture_mid_fold``
   * - Capture and fold at the capture buffer
     - An empty buffer holds the fold, a full one lowers ``cap_ready``, and a
       capture opens only on an empty buffer (Capture port).
     - ``capture_mid_fold``, ``blocks``
   * - A command and a busy fold, solve or capture
     - Refused bit by bit with the command error (Commands)
     - ``axi``
   * - A start write held over two ``clk`` edges
     - One start
     - ``axi``
   * - Clearing a status bit and its event in one cycle
     - The bit stays set.
     - not checked by the bench
   * - A configuration write and a busy fold or solve that reads it
     - Taken at once, result not defined (Register map)
     - not checked by the bench
   * - ``coef_ready`` low and the back-substitution
     - The back-substitution waits once the four-entry queue is full.
       Nothing else waits, and ``SOLVE_CYCLES`` counts the wait.
     - ``backpressure``, ``stalls``
   * - A freeze and a waiting coefficient
     - The coefficient is taken if ``coef_ready`` is high (Freeze).
     - ``stalls``
   * - ``CMD.CORE_RESET`` and a bank read in flight
     - The command waits until the word has arrived, so no bank access is cut
       by the core reset.
     - not checked by the bench
   * - ``CMD.CORE_RESET`` and a capture, fold, solve or waiting coefficient
     - Abandoned: ``cap_ready`` and ``coef_valid`` fall without a transfer,
       the capture buffer is emptied, region 0 holds whole samples (Bank
       access) and region 1 is not specified.
     - ``resets``
   * - An access that needs the core during the core reset
     - Waits without a response. ``STATUS``, ``BANK_RDATA`` and the other
       registers of the register file are answered, ``STATUS`` with bit 8
       set.
     - ``resets``
   * - ``rst_n`` during an AXI4-Lite transfer, a fold or a solve
     - The transfer ends without a response, and every control register
       returns to its reset value. The banks are left as ``CMD.CORE_RESET``
       leaves them: region 0 holds whole samples (Bank access), region 1 is
       not specified after a solve that the reset cuts, and every other word
       is unchanged. A ``BANK_WDATA`` write whose frozen cycle came before
       the reset has written its word, otherwise the word is unchanged. The
       master must be reset with the block.
     - ``resets`` (commands only), bank reset bench

Tile ports
----------

``brookite_tile`` is placed six times (``u_tile_0`` to ``u_tile_5``). Every
output is driven by a register, and every input except ``ctl_stall`` and
``ctl_tile`` is registered before use. While ``rst_n`` is low, ``bk*_rd_en``,
``bk*_wr_en``, ``pv_valid`` and ``ctl_saturated`` are low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, core reset (synchronized, active low)
   * - ``ctl_tile``
     - in
     - 3
     - tile number t, static
   * - ``ctl_stall``
     - in
     - 1
     - freeze: while high, no pipeline register loads
   * - ``ctl_acc_shift``
     - in
     - 5
     - accumulation shift, static during a fold
   * - ``ctl_new_acc``
     - in
     - 1
     - the sample taken with this value 23 adds to zero (high for the first
       sample of a fold started with ``NEW_ACC``)
   * - ``ctl_solve``
     - in
     - 1
     - one-cycle pulse: load row 0 and start the rotation sequence
   * - ``bb_valid``, ``bb_first``
     - in
     - 1, 1
     - a basis value, and whether it is value 0 of a sample
   * - ``bb_data``
     - in
     - 36
     - basis value, Q in [35:18], I in [17:0]
   * - ``rb_valid``
     - in
     - 1
     - a rotation
   * - ``rb_data``
     - in
     - 54
     - S.Q in [53:36], S.I in [35:18], C in [17:0]
   * - ``pv_valid``
     - out
     - 1
     - a pivot, high for one unfrozen cycle
   * - ``pv_data``
     - out
     - 48
     - pivot, Q in [47:24], I in [23:0]
   * - ``ctl_saturated``
     - out
     - 1
     - high for one unfrozen cycle for each entry update whose I or Q
       addition clamped
   * - ``bki_rd_en``, ``bki_rd_addr``
     - out
     - 1, 8
     - read of the I bank, port B
   * - ``bki_rd_data``
     - in
     - 32
     - registered read data of the I bank
   * - ``bki_wr_en``, ``bki_wr_addr``, ``bki_wr_data``
     - out
     - 1, 8, 32
     - write of the I bank, port A
   * - ``bkq_*``
     -
     -
     - the same for the Q bank
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains (``scan_out`` low until scan insertion)

Tile protocol
-------------

**Freeze.** ``ctl_stall`` comes from a register at the top. Every register of
the tile's pipeline is behind a clock gate whose enable is low while
``ctl_stall`` is high. At the top, the same register gates the chip enables of
the tile's two banks and the enables of their read-data registers. A frozen
cycle therefore leaves the tile, its banks and the read data exactly as they
were, and cycle counts below count unfrozen cycles only.

**Columns.** Tile t owns columns t, 11 - t, 12 + t and 23 - t, as local
columns 0 to 3. Local column l of row r is word ``{region, l, r}`` of both
banks, the I part in the I bank and the Q part in the Q bank.

**Bank timing.** A read presented on ``bk*_rd_*`` in cycle c is on
``bk*_rd_data`` in cycle c + 2. A write presented in cycle c is in the SRAM
from cycle c + 1, and a read presented in a later cycle returns it.

**Fold.** The top sends each sample as 24 values on ``bb_`` in consecutive
unfrozen cycles, value 0 with ``bb_first``, values 0 to 22 being the terms and
23 the target. Samples start at least P unfrozen cycles apart, with P = 50 for
four multipliers and P = 67 for three. When value 23
arrives, the tile takes the sample into its processing buffer and updates its
entries, N / 4 complex products a cycle with N multipliers, with a read of region 0 on port B and a
write on port A for each entry. Tile 0, which owns 49 entries, waits one cycle.
The last write of a sample comes at most P + 10 unfrozen cycles after its
value 23.

**Solve.** ``ctl_solve`` comes once the prepare pass has filled region 1.
The tile then reads row 0 of its columns into its row registers, reads row 1
ahead into a second set, and sends the first pivot (tile 0, column 0). Tile 0
sends the first pivot 10 unfrozen cycles after ``ctl_solve``, and a tile takes
rotations from then on. Each
rotation arrives on ``rb_`` with ``rb_valid`` for one unfrozen cycle, and the
tile counts row i and stage k itself. For rotation (i, k) it updates every
owned column j > k, reading T(k, j) from region 1 (or using zero when
k = i) and writing T'(k, j) back. The owner of the next pivot sends it on
``pv_``: column k + 1 after this rotation if k < i, else column 0 of row
i + 1 from the row read ahead. Column k + 1 is rotated before the other
columns, and its pivot is on ``pv_`` at most 6 unfrozen cycles after the
rotation is on ``rb_``. The tile's schedule for one rotation takes 20 unfrozen
cycles, so the top sends a rotation no earlier than 20 unfrozen cycles after
the previous one, and every write of a rotation is done within those 20
cycles. A rotation that arrives earlier is a protocol error. After rotation (22, 22) and its last write the tile is idle until the
next ``ctl_solve``.
