Aalst-ENC interface
===================

This document gives what is seen at the ports and registers of Aalst-ENC.
The function behind them is in the Aalst-ENC specification.

Ports
-----

Budgets are the external input and output delays in ``func`` mode, counted
from the mean clock arrival at the port registers.

Residual stream (AXI4-Stream slave, ``core_clk``, north edge, 0.4 ns):

================  =====  =========  ===========================================
Port              Width  Direction  Meaning
================  =====  =========  ===========================================
s_axis_tvalid     1      in         beat valid
s_axis_tready     1      out        beat accepted, from a register
s_axis_tdata      64     in         four residuals, residual k in [16k+15:16k]
s_axis_tkeep      8      in         valid bytes, see the specification
s_axis_tlast      1      in         last beat of a group
================  =====  =========  ===========================================

AXI4 master (``core_clk``, south edge, 0.5 ns). Every output comes from a
register. IDs are not used, so all transfers are in order. Bursts are INCR,
16 bytes a beat (``m_axi_awsize`` = ``m_axi_arsize`` = 3'b100).

=====================================  =====  =========
Port                                   Width  Direction
=====================================  =====  =========
m_axi_awvalid, m_axi_awready           1      out, in
m_axi_awaddr                           40     out
m_axi_awlen                            8      out
m_axi_awsize                           3      out
m_axi_awburst                          2      out
m_axi_wvalid, m_axi_wready             1      out, in
m_axi_wdata                            128    out
m_axi_wstrb                            16     out
m_axi_wlast                            1      out
m_axi_bvalid, m_axi_bready             1      in, out
m_axi_bresp                            2      in
m_axi_arvalid, m_axi_arready           1      out, in
m_axi_araddr                           40     out
m_axi_arlen                            8      out
m_axi_arsize                           3      out
m_axi_arburst                          2      out
m_axi_rvalid, m_axi_rready             1      in, out
m_axi_rdata                            128    in
m_axi_rresp                            2      in
m_axi_rlast                            1      in
=====================================  =====  =========

AHB-Lite slave and interrupt (``fab_clk``, north edge, 0.7 ns):

==============  =====  =========  =============================================
Port            Width  Direction  Meaning
==============  =====  =========  =============================================
ahb_hsel        1      in         slave select
ahb_haddr       32     in         byte address; bits [12:0] are decoded
ahb_htrans      2      in         IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite      1      in         write
ahb_hsize       3      in         only 3'b010 (word) is supported
ahb_hburst      3      in         ignored
ahb_hprot       4      in         ignored
ahb_hwdata      32     in         write data
ahb_hready      1      in         bus ready
ahb_hreadyout   1      out        slave ready; may depend on the address phase
ahb_hresp       1      out        ERROR when 1; may depend on the address phase
ahb_hrdata      32     out        read data, from a register
irq             1      out        interrupt, from a register
==============  =====  =========  =============================================

Ring (``fab_clk``, 0.9 ns). ``ring_e_*`` repeats ``ring_w_*`` two fabric
cycles later. The ring has no back-pressure.

=============  =====  =========  ============
Port           Width  Direction  Edge
=============  =====  =========  ============
ring_w_data    576    in         west
ring_w_valid   1      in         west
ring_e_data    576    out        east
ring_e_valid   1      out        east
=============  =====  =========  ============

Clocks, resets and test:

=============  =====  =========  ==============================================
Port           Width  Direction  Meaning
=============  =====  =========  ==============================================
core_clk       1      in         1.0 GHz core clock
core_rst_n     1      in         core reset, active low, synchronous (0.4 ns)
fab_clk        1      in         500 MHz fabric clock
fab_rst_n      1      in         fabric reset, active low, synchronous (0.7 ns)
scan_en        1      in         scan shift enable
test_mode      1      in         test mode
scan_in        32     in         scan chain inputs
scan_out       32     out        scan chain outputs
=============  =====  =========  ==============================================

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read 0 and
ignore writes. Every access except to ``CAPABILITY`` crosses into the core
domain, so ``ahb_hreadyout`` is low for several fabric cycles.

========  ================  ======  ==========================================
Offset    Name              Access  Contents
========  ================  ======  ==========================================
0x000     CAPABILITY        RO      [3:0] LANES, [11:8] candidates per walk
                                    (8), [31:16] 16'hAE01
0x004     COMMAND           WO      [0] START_PARSE, [1] START_CODE,
                                    [2] KEEP_COUNTS (with START_PARSE: the
                                    histogram is not cleared); reads 0
0x008     STATUS            RO/W1C  [0] BUSY (RO), [1] PARSE_DONE,
                                    [2] CODE_DONE, [3] AXI_ERROR,
                                    [4] COMMAND_ERROR, [5] reserved for a
                                    sticky histogram saturation flag (0)
0x00C     IRQ_ENABLE        RW      [4:1] enable of STATUS[4:1]
0x010     SPILL_BASE_LO     RW      spill base [31:0]
0x014     SPILL_BASE_HI     RW      spill base [39:32] in [7:0]
0x018     GROUP_TABLE_LO    RW      group table base [31:0]
0x01C     GROUP_TABLE_HI    RW      group table base [39:32] in [7:0]
0x020     GROUP_COUNT       RW      groups for both passes, [15:0]
0x024     TOKEN_TOTAL       RO      tokens spilled by the last first pass
0x028     PASS_CYCLES       RO      core cycles of the last pass, from the
                                    start command to the done bit
0x02C     CODE_FULL_CYCLES  RO      cycles of the last second pass in which
                                    all eight group slots were busy
0x030     CODE_FULL_TOKENS  RO      tokens coded in those cycles
0x800     HISTOGRAM[512]    RW      count of cluster c, token t at
                                    0x800 + 4(64c + t), in [15:0]
0x1000    ANS_TABLE[512]    RW      entry of cluster c, token t at
                                    0x1000 + 4(64c + t): [12:0] frequency,
                                    [27:16] cumulative start
========  ================  ======  ==========================================

``irq`` is 1 while any STATUS bit in [4:1] is 1 together with its enable.

Access rules and conflicts
--------------------------

* An access to ``HISTOGRAM`` or ``ANS_TABLE`` while ``BUSY`` is 1 gets an
  ERROR response and has no effect, so firmware and a pass never meet on a
  macro.
* An access to an unmapped address, or with ``ahb_hsize`` other than word,
  gets an ERROR response.
* Two tokens of one cycle on one histogram word are both counted; the order
  of the two increments is free, and the count is the same.
* A commit and a search on one head word: the search sees the committed
  position if the committed position is older than the searched one, as
  the parse rules in the specification define, whatever their timing.
* Spill writes and stream writes never meet on the AXI write channel,
  since only one pass runs at a time. Group-table writes follow the spill
  writes of their group.
* A write of ``COMMAND`` with both bits set starts nothing and sets
  ``COMMAND_ERROR``.

Resets
------

Both resets are synchronous to their own clock and at least 20 ns long.
No port accepts a transfer while the logic behind it is in reset.

Core reset alone (``core_rst_n`` low):

* The current pass is aborted and its data are discarded, including a beat
  taken at the edge that samples the reset.
* ``s_axis_tready`` and every AXI valid and ready are 0 from the first edge
  that samples the reset until the core is ready again, at most 8 core
  cycles after the reset ends. The AXI interconnect shares the core reset.
* Registers in the core domain return to their reset values: ``STATUS`` 0,
  ``IRQ_ENABLE`` 0, bases and counts 0. Histogram and table contents are
  undefined until written.
* An AHB access to a core register while the core is in reset, or one whose
  handshake the core reset cut, ends with an ERROR response. ``CAPABILITY``
  is answered by the fabric side and is always OKAY.

Fabric reset alone (``fab_rst_n`` low):

* The AHB slave and both ring stages clear; the ring drops its input while
  in reset and ``ring_e_valid`` is 0.
* ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 during the reset; an access in
  the first cycle after it ends is taken.
* The core finishes its pass; a status bit set meanwhile stays set and
  raises ``irq`` once the fabric side is out of reset.
* A register access whose handshake the reset cut is not replayed and not
  lost twice: a write reaches the core register once or not at all.
