Bosna-ACE interface
===================

The block has two AXI4-Stream ports for the cells, an AXI4-Lite port for
its registers, two clocks with their resets, and the scan ports. Cells come
in on the west edge and leave on the east edge; everything else is on the
south edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock (SDC ``core_clk``)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronized inside
   * - ``axil_clk``
     - in
     - 1
     -
     - register clock, ``clk`` divided by 2 with rising edges aligned
   * - ``axil_rst_n``
     - in
     - 1
     - ``axil_clk``
     - register reset, active low, synchronized inside
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - input cell: I in ``[13:0]``, Q in ``[29:16]``
   * - ``s_axis_tuser``
     - in
     - 4
     - ``clk``
     - cell type ``[1:0]`` (0 data, 1 pilot, 2 reserved, 3 other), constellation ``[3:2]`` (0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM)
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last cell of a symbol (carrier 852)
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - input cell valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - input cell taken when high together with ``tvalid``
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - output cell: I in ``[13:0]`` sign extended to ``[15:0]``, Q in ``[29:16]`` sign extended to ``[31:16]``
   * - ``m_axis_tuser``
     - out
     - 4
     - ``clk``
     - cell type ``[1:0]``, constellation ``[3:2]`` for data cells, else 0
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last cell of a symbol
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output cell valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - downstream takes the cell
   * - ``s_axil_awaddr``
     - in
     - 8
     - ``axil_clk``
     - write address, byte address, bits ``[1:0]`` ignored
   * - ``s_axil_awprot``
     - in
     - 3
     - ``axil_clk``
     - ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``axil_clk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``axil_clk``
     - byte enables, honoured
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``axil_clk``
     - always OKAY (0)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - ``axil_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - ``axil_clk``
     - read address, bits ``[1:0]`` ignored
   * - ``s_axil_arprot``
     - in
     - 3
     - ``axil_clk``
     - ignored
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axil_clk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``axil_clk``
     - always OKAY (0)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - ``axil_clk``
     - read data handshake
   * - ``test_mode``
     - in
     - 1
     -
     - 1 on the tester: bypasses the reset synchronizers and enables the clock gates
   * - ``scan_en``
     - in
     - 1
     -
     - 1 shifts the scan chains
   * - ``scan_in``
     - in
     - 8
     -
     - chain inputs, chain 7 in the ``axil_clk`` domain
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs, tied low in the RTL; after stitching each leaves its chain through an AND with ``test_mode``, so it is 0 in functional use

In functional use ``test_mode``, ``scan_en`` and ``scan_in`` are tied low.

Registers
---------

The registers are 32 bits wide at word addresses. Reserved bits read 0,
and writes to them are ignored. A read of an unmapped address returns 0.
Every response is OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CONTROL``
     - ``[1:0]`` iterations
     - RW
     - 3
     - iterations per symbol, 0 to 3. 0 passes the cells unchanged at the same latency
   * - 0x04
     - ``CLIP_LEVEL``
     - ``[14:0]``
     - RW
     - 7,400
     - clip level in grid units (about twice the rms of a symbol of unit-power cells)
   * - 0x08
     - ``EXT_LIMIT``
     - ``[12:0]``
     - RW
     - 5,734
     - extension limit in cell LSB (1.4)
   * - 0x0C
     - ``STEP_CAP``
     - ``[15:0]``
     - RW
     - 16,384
     - largest step, Q8.8 (64.0)
   * - 0x10
     - ``STATUS``
     - ``[0]`` framing, ``[1]`` late
     - RW1C
     - 0
     - sticky error flags, cleared by writing 1
   * - 0x14
     - ``SYMBOLS``
     - ``[31:0]``
     - RO
     - 0
     - symbols accepted (last cell taken, framing correct), wraps
   * - 0x18
     - ``LAST_STEP``
     - ``[15:0]``
     - RO
     - 0
     - step of the latest iteration, Q8.8
   * - 0x1C
     - ``INFO``
     - ``[3:0]``
     - RO
     - ``CLIP_LANES``
     - number of clipper lanes built

The core copies ``CONTROL``, ``CLIP_LEVEL``, ``EXT_LIMIT`` and ``STEP_CAP``
in the cycle in which it takes a symbol's last cell. A write during a
symbol takes effect at the next one.

AXI4-Lite transfers
-------------------

The ready outputs are registered, because the port budgets leave no time
for a path from valid to ready. A write is taken in the cycle after
``awvalid`` and ``wvalid`` are first seen high together with
``s_axil_bvalid`` low: ``awready`` and ``wready`` are high together for
that one cycle, and ``bvalid`` follows in the next cycle and stays high until
``bready``. A read is taken in the cycle after ``arvalid`` is seen high
with ``s_axil_rvalid`` low: ``arready`` is high for that cycle, and
``rvalid`` with the data follows in the next cycle and stays high until
``rready``. The master may
raise its valid signals in any order and at any time.

Where requests meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a read and a write taken in the same cycle, same register
     - the read returns the value from before the write
   * - a core event sets a ``STATUS`` flag in the cycle in which a write of 1 clears it
     - the flag stays set
   * - a symbol is accepted in the cycle in which ``SYMBOLS`` is read
     - the read returns the value from before the increment
   * - a core update of ``LAST_STEP`` and a read in the same cycle
     - the read returns the old value
   * - a write to ``CONTROL``, ``CLIP_LEVEL``, ``EXT_LIMIT`` or ``STEP_CAP`` in the cycle in which the core takes a last cell
     - the core takes the value from before the write
   * - ``axil_rst_n`` while a transfer is waiting for ``bready`` or ``rready``
     - the transfer is dropped, and ``bvalid`` and ``rvalid`` fall

Cell streams
------------

A symbol is 853 cells in carrier order, carrier 0 first, with ``tlast`` on
carrier 852. ``tdata`` and ``tuser`` must hold while ``tvalid`` is high and
``tready`` low, as AXI4-Stream requires, and the block keeps to the same
rule on its output.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - the first cell of a symbol while neither store half is free
     - held off by ``s_axis_tready`` until a half is free
   * - a symbol's last cell while the engine is busy with the previous symbol
     - held off by ``s_axis_tready`` until the engine is free
   * - any cell while the store's write port serves the output or the update
     - held off by ``s_axis_tready`` for that cycle
   * - ``tlast`` before carrier 852
     - framing flag set, symbol dropped, the next cell starts a new symbol
   * - carrier 852 without ``tlast``
     - framing flag set, symbol dropped, cells discarded up to and including the next ``tlast``, with no further flag
   * - cells after a core reset
     - discarded up to and including the next ``tlast``, with no flag
   * - ``m_axis_tready`` low
     - the output holds its cell; the next symbol's start may then be late, which sets the late flag
   * - the previous symbol's output still on the stream at a symbol's deadline (``m_axis_tready`` held low)
     - that symbol starts when the stream is free, with the late flag set

The first output cell of a symbol is valid exactly 45,000 cycles after the
cycle in which its last input cell was taken, unless the late flag is set.

Reset behaviour is given in the specification's section on clocks, resets
and modes.
