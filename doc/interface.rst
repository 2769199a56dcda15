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
16 bytes a beat (``m_axi_awsize`` = ``m_axi_arsize`` = 3'b100), and never
cross a 64-byte boundary.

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
ahb_hreadyout   1      out        slave ready, from a register
ahb_hresp       1      out        ERROR when 1, from a register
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
scan_in        44     in         scan chain inputs
scan_out       44     out        scan chain outputs
=============  =====  =========  ==============================================

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read 0 and
ignore writes. ``CAPABILITY`` is answered in the fabric domain with no wait
state. Every other access crosses into the core domain, so
``ahb_hreadyout`` is low for several fabric cycles. A write to a read-only
register or field is ignored and ends OKAY.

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
                                    sticky histogram saturation flag, reads
                                    0
0x00C     IRQ_ENABLE        RW      [4:1] enable of STATUS[4:1]
0x010     SPILL_BASE_LO     RW      spill base [31:0]
0x014     SPILL_BASE_HI     RW      spill base [39:32] in [7:0]
0x018     GROUP_TABLE_LO    RW      group table base [31:0]
0x01C     GROUP_TABLE_HI    RW      group table base [39:32] in [7:0]
0x020     GROUP_COUNT       RW      groups for both passes, [15:0]
0x024     TOKEN_TOTAL       RO      tokens spilled by the last first pass
0x028     PASS_CYCLES       RO      core cycles of the last pass, see below
0x02C     CODE_FULL_CYCLES  RO      cycles of the last second pass in which
                                    all eight group slots were busy
0x030     CODE_FULL_TOKENS  RO      cycles counted in CODE_FULL_CYCLES in
                                    which a token was coded
0x034     TABLE_IMAGE_LO    RW      table image base [31:6] in [31:6]; [5:0]
                                    read 0
0x038     TABLE_IMAGE_HI    RW      table image base [39:32] in [7:0]
0x800     HISTOGRAM[512]    RW      count of cluster c, token t at
                                    0x800 + 4(64c + t), in [15:0]
0x1000    ANS_TABLE[512]    RW      entry of cluster c, token t at
                                    0x1000 + 4(64c + t): [12:0] frequency,
                                    [27:16] cumulative start
========  ================  ======  ==========================================

Every other address below 0x2000 is unmapped. Address bits [31:13] and
[1:0] are ignored.

``irq`` is 1 while any STATUS bit in [4:1] is 1 together with its enable,
within one core cycle and four fabric cycles after the bit or its enable
changes.

Register behaviour:

* ``BUSY`` is a register of three terms: a pass is running, the front end
  is parsing, or the histogram has updates in flight. It can stay 1 for a
  cycle after ``PARSE_DONE`` or ``CODE_DONE`` is set.
* ``PARSE_DONE`` is set when the last group-table write of the first pass
  has its response and the histogram has written its last update.
  ``CODE_DONE`` is set when the table load has ended and the last write of
  the second pass has its response. An event that arrives in the cycle of a
  write-one-to-clear sets its bit.
* ``PASS_CYCLES`` is cleared by an accepted start command and counts every
  cycle after it up to and including the cycle in which the pass ends (the
  last response of the first pass, or for the second pass the later of its
  last response and the end of the table load). It does not include
  the histogram's drain before ``PARSE_DONE``. For a second pass it
  includes the table load, which ``CODE_FULL_CYCLES`` leaves out.
* ``CODE_FULL_CYCLES`` and ``CODE_FULL_TOKENS`` are cleared by an accepted
  ``START_CODE``. Both are 0 after a pass of fewer than eight groups.
* ``TOKEN_TOTAL`` is cleared by ``START_PARSE`` and counts the token records
  written, padding excluded.
* ``KEEP_COUNTS`` acts only together with ``START_PARSE``.
* ``HISTOGRAM`` writes take [15:0]. ``ANS_TABLE`` reads and writes are
  masked to [27:16] and [12:0]. A table write reads the macro word and
  writes it back with the entry merged, and a histogram or table access
  takes a few core cycles beyond the crossing.
* ``TABLE_IMAGE`` is 0 after a core reset and is taken at ``START_CODE``.
  A write during a pass acts from the next second pass.
* ``SPILL_BASE``, ``GROUP_TABLE`` and ``GROUP_COUNT`` are taken at
  ``START_PARSE`` by the first pass. The second pass reads ``GROUP_TABLE``
  and ``GROUP_COUNT`` while it runs, so you must not change them while
  ``BUSY`` is 1.

Table image
-----------

Before ``START_CODE`` firmware writes a table image of 33,792 bytes
(2,112 beats of 16 bytes) at a 64-byte aligned base and that base to
``TABLE_IMAGE``. The image is built from the ANS tables that firmware
writes to ``ANS_TABLE``, as the Aalst-ENC specification defines in section
ANS tables and the second pass.

=================  =========================================================
Image offset       Contents
=================  =========================================================
0x0000 + 4,096c    inverse map of cluster c, 4,096 bytes, byte k for index
                   k = cumulative start plus offset: [5:0] bucket,
                   [6] 1 for the bucket's upper part, [7] 0
0x8000 + 128c      offset table of cluster c, 64 entries of 16 bits,
                   little-endian, entry i at + 2i: [11:0] offset of bucket
                   i's upper part, [15:12] 0
=================  =========================================================

The bytes of a cluster that codes no token are don't-care. The second pass
reads the whole image once, in address order, in 4-beat bursts, before it
codes its first token. The image must not change until ``CODE_DONE``.

Access rules and conflicts
--------------------------

* An access to ``HISTOGRAM`` or ``ANS_TABLE`` while ``BUSY`` is 1 gets an
  ERROR response and has no effect, so firmware and a pass never meet on a
  macro. This holds during the table load too. Firmware has no access to
  the window, chain and head macros, which hold the image in the second
  pass, and the two passes never run together.
* A register access during the table load is served as at any other time
  of a pass. A write of ``TABLE_IMAGE`` then changes only the next pass.
* An access with ``ahb_hsize`` other than word gets an ERROR response from
  the fabric side and does not cross. An access to an unmapped address gets
  an ERROR response from the core side. Neither has an effect.
* Two tokens of one cycle on one histogram word are both counted; the order
  of the two increments is free, and the count is the same.
* A commit and a search on one head word: the search sees the committed
  position if the committed position is older than the searched one, as
  the parse rules in the specification define, whatever their timing.
* Spill writes and stream writes never meet on the AXI write channel,
  since only one pass runs at a time. A group's group-table write is issued
  after its last spill burst, without waiting for that burst's response.
* Spill bursts are 4 beats with every strobe set, and a group-table beat 0
  write is 1 beat with every strobe set. The second pass writes single
  beats with partial strobes: 4 bytes for each 32-bit chunk of a stream, 2
  bytes for a stream's last 16-bit word, and bytes 5 to 15 of beat 1.
  Reads are 4-beat table image reads, 1-beat record reads and 2-beat
  group-table reads. During the table load the record and group-table
  reads of the first eight groups are issued between image bursts.
* Up to 16 writes wait for their responses. An error response (SLVERR or
  DECERR) on a write or a read beat sets ``AXI_ERROR`` and does not stop
  the pass. The write counts as done, and read data with an error are used
  as they are. An image beat with an error is written into its macros as
  it arrived, and the load goes on, so the streams of that pass are
  undefined when ``AXI_ERROR`` is set.
* An error on a group-table entry read of the second pass leaves the coder
  with the data as they arrived. An entry read as zeros in both beats is
  coded as an empty group with end address 0, so its state is written at
  0xFF_FFFF_FFFC and its beat-1 entry at the group's own entry. A token count that the error made
  nonzero reads records from whatever address the entry holds, and a large
  count keeps ``BUSY`` at 1 until a core reset.
* A write of ``COMMAND`` with both bits set starts nothing and sets
  ``COMMAND_ERROR``.

Memory latency
--------------

The second pass keeps one token a cycle while the read latency (address
handshake to first data beat) is at most 24 core cycles and the write
latency (last data beat to response) at most 32 core cycles. Beyond that,
its 16 read tags and 16 outstanding single-beat writes set the rate:

=====================  ==================  ==========================
Read latency (cycles)  Write latency        Tokens a cycle
=====================  ==================  ==========================
24                     12                  0.995 (workload)
32                     16                  0.816 (workload)
40                     20                  0.677 (workload)
60                     30                  0.477 (workload)
8                      40                  0.992 (32 groups of 300 to
                                           700 random tokens)
8                      48                  0.944 (same)
=====================  ==================  ==========================

The write bound depends on the stream bits a token, and the random case,
with up to 14 raw bits a token and 0.6 stream words a token, is the
tighter one. The figures come from the coder unit testbench
(``tests/unit/coder``, ``+latency`` and ``+wlatency``, no stalls) at commit
872789c.

The table load keeps pace with the read channel, one image beat a cycle, up
to a read latency of 40 cycles. The 16 read tags that carry the image
bursts also carry the first groups' entry and record reads during the load,
so a longer latency leaves the channel idle. From the start to the last
image write, a pass of 16 groups took 2,098 cycles plus the latency up to
40 cycles, and 2,174, 2,210, 2,273, 2,409 and 2,548 cycles at 44, 48, 52,
56 and 60. A pass of one group took 2,059 cycles plus the latency up to 40,
6 cycles more at 48 and 40 more at 52. The runs are the coder unit
testbench's on ``tests/cases/workload`` and ``tests/cases/align3`` with
``+model=1``, ``+wlatency=4`` and no stalls, at commit 7120c59.

Resets
------

Both resets are synchronous to their own clock and at least 20 ns long.
No port accepts a transfer while the logic behind it is in reset.

Core reset alone (``core_rst_n`` low):

* The current pass is aborted and its data are discarded, including a beat
  taken at the edge that samples the reset. A table load is cut, and the
  next second pass loads the whole image again.
* ``s_axis_tready`` and every AXI valid and ready are 0 from the first edge
  that samples the reset until the core is ready again, at most 8 core
  cycles after the reset ends. The AXI interconnect shares the core reset.
* Registers in the core domain return to their reset values: ``STATUS`` 0,
  ``IRQ_ENABLE`` 0, bases and counts 0, ``TABLE_IMAGE`` included.
  Histogram and table contents are undefined until written.
* An AHB access to a core register while the core is not ready, or one
  whose handshake the core reset cut, ends with an ERROR response. A write
  acknowledged in the very cycle in which the core first samples its reset
  can end OKAY, and the reset then clears its effect. ``CAPABILITY`` is
  answered by the fabric side and is always OKAY.

Fabric reset alone (``fab_rst_n`` low):

* The AHB slave clears. Both ring stages clear their valid bits and the
  east stage also clears its data, so the ring drops its input while in
  reset and ``ring_e_valid`` and ``ring_e_data`` are 0. The west stage's
  data bits have no reset, so ``ring_e_data`` can be nonzero with
  ``ring_e_valid`` 0 in the first cycle after the reset.
* ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 during the reset. The AHB
  slave takes ``fab_rst_n`` directly, so an access in the first cycle after
  the reset ends is taken, and it waits with ``ahb_hreadyout`` low until the
  fabric side of the bridge is ready.
* The core finishes its pass, a table load included. A status bit set
  meanwhile stays set and raises ``irq`` once the fabric side is out of
  reset.
* A register access whose handshake the reset cut is not replayed: a write
  reaches the core register once or not at all.

Both resets together clear both sides. Every access then starts from idle,
and the core is ready at most 8 core cycles after ``core_rst_n`` rises.
