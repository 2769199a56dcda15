Aalst-ENC specification
=======================

Aalst-ENC is the entropy encoder of one archive stream. It takes JPEG XL
prediction residuals on a 64-bit AXI4-Stream port, finds LZ77 copies in an
8,192-symbol window, turns copies and literals into hybrid-integer tokens,
counts the tokens per context cluster and spills them to memory through a
128-bit AXI4 master. Firmware builds ANS tables from the counts. A second
pass reads each group's tokens back, last first, and writes its ANS stream
downward in memory. The block is flat, in ASAP7, with 24 SRAM macros.

This document makes the plan exact. The ports and registers are in the
interface document (Aalst-ENC interface). Where this document and the
reference model (``model/``) disagree, the disagreement is a defect of
both and is fixed in both.

Terms
-----

========================  ==========================================================
Term                      Meaning
========================  ==========================================================
residual                  one signed 16-bit input value, also called a symbol
group                     the residuals up to and including a ``s_axis_tlast`` beat
position                  16-bit stream position of a residual, wrapping at 65,536
group base                position of a group's first residual, a multiple of four
parse step                one literal or one copy, committed in order by the selector
search                    the head read and chain walk of one even position
candidate                 an earlier committed even position that a search compares
========================  ==========================================================

Normal operation
----------------

#. Firmware writes the spill base, the group table base and the group count,
   then sets ``START_PARSE`` in the command register.
#. The block clears the histogram (unless ``KEEP_COUNTS`` is set) and the
   head table (256 cycles) and then
   raises ``s_axis_tready``. It takes exactly the programmed number of
   groups. Beats after the last group's ``tlast`` are not taken until the
   next first pass.
#. For every group, the first pass spills the token records and writes the
   group's first group-table beat. When the last group is written and every
   AXI write response has returned, ``PARSE_DONE`` is set.
#. Firmware reads the 512 histogram counts, builds one ANS table per
   cluster, writes the 512 table entries, and writes each group's stream end
   address into the second beat of its group-table entry.
#. Firmware sets ``START_CODE``. The second pass codes every group and
   writes each stream and the second group-table beat. ``CODE_DONE`` is set
   when every write response has returned.

Only one pass runs at a time. A start command while ``BUSY`` is 1 sets
``COMMAND_ERROR`` and has no other effect.

Input and groups
----------------

Each beat carries four residuals, residual *k* in ``s_axis_tdata[16k+15:16k]``.
On a beat with ``s_axis_tlast`` = 0 every ``s_axis_tkeep`` bit must be 1.
On a ``tlast`` beat, ``s_axis_tkeep`` is 8'h00, 8'h03, 8'h0F, 8'h3F or 8'hFF,
which gives 0 to 4 valid residuals, always the lowest ones. Any other
``tkeep`` value on a ``tlast`` beat is taken as the number of its lowest
contiguous pairs of ones. A group of *n* residuals therefore takes
ceil(n/4) beats, or one beat for an empty group.

The position counter is 0 when ``START_PARSE`` is accepted. A group starts
at the current counter, which is always a multiple of four. After a group of
*n* residuals the counter advances by 4 x ceil(n/4). Residual *i* of a group
(0 <= i < n) has position P = base + i, and its window slot is P[12:0].

Window, chain and head memories
-------------------------------

A window or chain word address is W = P[12:2] (11 bits). Its bank and row are

* bank = W[2:0] ^ W[5:3] ^ W[8:6] ^ {1'b0, W[10:9]}
* row = W[10:3]

The fold is a bijection for each row, so every word has exactly one place.

========  =====================================================================
Memory    Word contents
========  =====================================================================
window    residual of position 4W + k in bits [16k+15:16k], k = 0..3
chain     16-bit entry for position 4W + k in bits [16k+15:16k]; even entries
          hold the previous committed position of the same hash, odd entries
          are written as 0 and never read
head      bank = hash[0], row = hash[10:3], bucket = hash[2:1] in bits
          [16b+15:16b]; each bucket holds the newest committed even position
          with that hash
========  =====================================================================

Hash
----

The hash of an even position uses its residual and the next three residuals
of the same group, as received (two's complement bit patterns x0 to x3).

::

    v = x0 ^ rotl16(x1, 5) ^ rotl16(x2, 10) ^ rotl16(x3, 15)
    hash = v[10:0] ^ {6'b0, v[15:11]}

An even position with fewer than four residuals left in its group
(i + 3 >= n) has no hash, is never searched and never inserted.

Parse rules
-----------

The token stream of a group is defined by the sequential parse below. The
hardware runs searches ahead of the commit but gives exactly this result,
whatever the stalls at any port.

State per pass: the head table (bucket to newest committed even position)
and the chain (position to previous committed position of the same hash).
The walk across entries older than the group is cut by the rules below, so
no state is cleared between groups.

Parse of a group of *n* residuals, with i the parse position starting at 0:

#. If i is odd, or i + 3 >= n: emit a literal of residual i, i = i + 1.
#. Otherwise i is searched. Its candidates are the committed even positions
   j of the same group with the same hash, j < i, and i - j <= 8,128,
   newest first, at most eight. (In hardware: the walk starts at the bucket,
   follows the chain, and stops at a null entry, at a candidate not older
   than the previous one, at a candidate before the group base, at a
   distance above 8,128, and after eight candidates.)
#. For each candidate, the match length m is the count of leading k in
   0..7 with s[i+k] = s[j+k] and i + k < n. The length is capped at the
   residuals left in the group before the accept rule.
#. A candidate is accepted when ``accept(m, i - j)`` is true. In the base
   design ``accept(m, d) = (m >= 4)``.
#. If no candidate is accepted, emit a literal of residual i. Otherwise the
   best candidate has the greatest m, and of equal m the smallest distance.
   If its m is 8, the copy is extended while s[i+k] = s[j+k] and i + k < n,
   up to a length of 259. Emit a copy of length L and distance d = i - j.
#. Insert i: chain[i] = head[hash(i)], head[hash(i)] = i. Only the parse
   position of a step is inserted, and only when it is even and has a hash.
   Positions inside a copy are neither searched nor inserted.
#. i = i + L (or i + 1 after a literal). Repeat while i < n.

Copies start at even positions only. The plan allowed a copy to start one
residual early when that residual also matches; the design does not do
this, which costs one literal in some copies that start at odd positions.

The maximum distance is 8,192 less the 64-residual lookahead. The minimum
copy length is 4 and the maximum 259.

Tokens
------

Every parse step gives one literal token or a length token followed by a
distance token. Values are coded as hybrid integers with split exponent 4,
one mantissa bit in the token and no low bits in the token.

::

    hybrid(v):  if v < 16: token = v, nbits = 0
                else: e = floor(log2(v)); token = 16 + 2*(e - 4) + ((v >> (e-1)) & 1)
                      nbits = e - 1, raw = v & ((1 << nbits) - 1)

=========  ===========================  ==================  =========
Token      Value coded                   Token range         Cluster
=========  ===========================  ==================  =========
literal    u = r >= 0 ? 2r : -2r - 1     0 to 39             class(p)
length     L - 4                         40 + (0 to 23)      class(p)
distance   d - 1                         0 to 33             7
=========  ===========================  ==================  =========

Here p is the mapped value u of the residual just before the step's first
position in the group, or 0 at the group's first residual, and class(p) is
0 for p = 0, 1 for p <= 2, 2 for p <= 6, 3 for p <= 14, 4 for p <= 62,
5 for p <= 254 and 6 above.

A token record is 32 bits:

=========  ==========================
Bits       Field
=========  ==========================
[13:0]     raw bits (0 above nbits)
[17:14]    nbits (0 to 14)
[23:18]    token (0 to 63)
[26:24]    cluster
[31:27]    0
=========  ==========================

Histogram
---------

The histogram holds one saturating 16-bit count per cluster and token
(8 x 64 counts). ``START_PARSE`` clears it unless ``KEEP_COUNTS`` is set
with it, so that firmware can add the counts of several first passes. Bank = token[0], row =
{cluster, token[5:3]}, count lane = token[2:1]. Counts stop at 65,535.
Two tokens in one cycle on the same word are both counted.

Spill and group table
---------------------

Records are written little-endian, four bytes each, in token order, in
64-byte bursts (four beats of 16 bytes). Group 0 starts at the spill base
(bits [5:0] taken as 0). Each group starts at a 64-byte boundary after the
previous group's last burst. A group's last burst is padded with zero
records. An empty group writes no records and takes no space.

Each group has a 32-byte entry at group table base + 32g (bits [4:0] of the
base taken as 0):

=====  ==========  ============================================================
Beat   Bits        Field
=====  ==========  ============================================================
0      [39:0]      spill address of the group's first record (first pass)
0      [51:48]     sum of the group's raw bits, modulo 16 (first pass)
0      [95:64]     token count (first pass)
0      [127:96]    residual count (first pass)
1      [39:0]      stream end address, 16-byte aligned, exclusive (firmware)
1      [103:64]    stream start address, 2-byte aligned (second pass)
=====  ==========  ============================================================

Other bits are written as 0. The second pass writes beat 1 whole, with the
end address as read.

ANS tables and the second pass
------------------------------

An ANS table entry holds a frequency f (1 to 4,096, bits [12:0]) and a
cumulative start c (bits [27:16]); each cluster's frequencies add up to 4,096
over the tokens that it codes. Bank = cluster[2], row = {cluster[1:0],
token[5:1]}, entry = token[0] (bits [32e+31:32e]). A token with frequency 0
gives an undefined stream; this is firmware's responsibility.

The stream of a group, read forward from its start address as 16-bit
little-endian words and their bits LSB first, is

#. the final 32-bit ANS state (low half first),
#. for each token in order: a 16-bit renormalization word when the decoder
   needs one, then the token's raw bits,
#. zero bits up to the next 16-bit boundary.

The coder takes tokens last first, with state x starting at 0x130000:

::

    prepend raw bits of the token
    if (x >> 20) >= f: prepend x[15:0], x = x >> 16
    x = ((x / f) << 12) + (x % f) + c
    ... after the first token: prepend x (32 bits)

A decoder reads x (32 bits), then for each token takes slot = x[11:0], finds
the token t with c(t) <= slot < c(t) + f(t), sets x = f * (x >> 12) + slot - c,
and if x < 2^16 reads 16 bits into x = (x << 16) | word, then reads the raw
bits. The final state is 0x130000. Padding bits are zero and are
written first, their count being (16 - raw bits mod 16) mod 16.

The slot order is cumulative, not JPEG XL's alias mapping. A JPEG XL decoder
cannot read these streams. This is a known deviation of the design, listed in
the README; the model and the bench decode with cumulative slots.

The second pass codes the groups of the group table in order of start: it
keeps eight group slots, starts groups 0 to 7, and gives a freed slot to the
next group. It takes one token a cycle from the slots in turn. Each group's
stream is written downward from its end address. Memory writes of different
groups can come in any order; only the final memory image is specified.

Throughput
----------

Figures are measured by the bench (see the verification section).

* ``first_pass_symbols_per_cycle``: residuals of the workload divided by core
  cycles from the first beat taken to ``PARSE_DONE``.
* ``first_pass_worst_symbols_per_cycle``: the same for the worst-case input.
* ``coder_tokens_per_cycle``: ``CODE_FULL_TOKENS`` divided by
  ``CODE_FULL_CYCLES``, the steady state in which all eight group slots are
  busy.

The goals are half a symbol per lane per cycle on the sustained workload,
0.5 on the worst case and one token per cycle in the coder.

Unit interfaces
---------------

All units run on ``core_clk`` except ``ahb_regs``, the fabric half of
``reg_bridge`` and ``ring_pipe``. Valid and ready follow the AXI rule: a
transfer takes place in a cycle where both are 1, and valid, once high, is
held with its payload until the transfer.

Parse steps, selector to tokenizer:

=====================  =====  =============================================
Signal                 Width  Meaning
=====================  =====  =============================================
step_valid, step_ready 1      handshake
step_kind              2      0 literal, 1 copy, 2 group end
step_symbol            16     literal residual
step_prev              16     residual before the step's first position, 0
                              at a group's first residual
step_length            9      copy length (4 to 259)
step_distance          13     copy distance (1 to 8,128)
step_count             32     residual count of the group, at group end
=====================  =====  =============================================

Token updates, tokenizer to histogram: ``hist_valid[1:0]``,
``hist_cluster0/1[2:0]``, ``hist_token0/1[5:0]``, ``hist_ready``; both
valid bits are taken together.

Records, tokenizer to token_spill: ``rec_valid``, ``rec_ready``,
``rec_count[1:0]`` (1 or 2 records, or 0 at a group end),
``rec_data0/1[31:0]``, ``rec_group_end``, ``rec_residuals[31:0]`` and
``rec_raw_mod16[3:0]`` at a group end.

AXI clients, to ``axi_master``: a write client gives ``wr_req_valid``,
``wr_req_ready``, ``wr_req_addr[39:0]``, ``wr_req_beats[2:0]`` (1 to 4),
then beats on ``wr_data_valid``, ``wr_data_ready``, ``wr_data[127:0]``,
``wr_strb[15:0]``; ``wr_done`` pulses when the burst's response returns, and
``wr_error`` with it on SLVERR or DECERR. A read client gives
``rd_req_valid``, ``rd_req_ready``, ``rd_req_addr[39:0]``,
``rd_req_beats[2:0]``; beats return in order on ``rd_data_valid``,
``rd_data[127:0]``, ``rd_data_last``, ``rd_error``, with no back-pressure
from the client. ``axi_master`` has two write clients (token_spill,
ans_coder) and one read client (ans_coder).

Clocks, resets and modes
------------------------

The clocks are asynchronous. The crossings are the register bridge (four-
phase request and acknowledge, each through a two-flop synchronizer, with
address and data held stable while the request is up), the interrupt, and
each domain's reset state into the other domain.

Both resets are synchronous, asserted and released with the clock running.
The minimum reset length is 20 ns, which is 20 core cycles and 10 fabric
cycles; it covers the reset tree (three registered stages), the
synchronizers of the other domain and the handshake's return to idle.

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
clocks run at 100 MHz and ``test_mode`` is 1.
