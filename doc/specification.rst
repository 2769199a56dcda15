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

Workloads
---------

Two inputs set the throughput figures, and they stay fixed from the first
throughput run on. Both are written with fixed seeds by
``python3 model/make_cases.py`` into the cases ``workload`` and ``worst`` of
``tests/cases/``, and the figures below are printed by that command.

The sustained workload is a synthetic residual image of 64 rows of 128
residuals, 8,192 residuals in 16 groups of four rows (512 residuals and 128
beats a group). A row is built from runs of zero residuals (6 to 20), short
textures of period 2, 3, 4 or 6 (6 to 18 residuals), stretches of the row
above at the same column (6 to 16 residuals) and small residuals with a
Laplacian spread (mean magnitude 2.5, 2 to 10 at a time). Four in ten rows
after a group's first row repeat the row above or the one above that, an
even stride of 128 or 256 residuals, with 4 to 12 residuals changed.

The worst case has no copies and walks eight candidates. It holds 8,192
residuals in four groups of 2,048. The even positions take 32 hashes that
repeat every 64 positions, so after the first 512 positions of a group
every search walks eight candidates at distances 64 to 512, the last one at
a row stride of 512. The residual pairs are solved through the linearity of
the hash, so that two positions of one hash never share four leading
residuals. A candidate at alignment 0 matches at most one leading residual
and one at alignment 2 matches two or three, which makes the compare read a
second window word.

=============================  =================  ===============
Measured by the model          Sustained          Worst case
=============================  =================  ===============
residuals, groups, beats       8,192, 16, 2,048   8,192, 4, 2,048
parse steps                    2,704              8,192
S (residuals per parse step)   3.03               1.00
literal share of steps         82.1 %             100 %
literal share of residuals     27.1 %             100 %
copies, mean length            484, 12.34         0
copies of length 4             55                 0
copies of length 5 to 7        101                0
copies of length 8 to 15       221                0
copies of length 16 to 63      105                0
copies of length 64 to 259     2                  0
tokens                         3,188              8,192
even positions with a hash     4,080              4,092
candidates per search          2.65               6.87
candidates per parse search    1.38               6.87
eight-candidate walks          658                3,068
=============================  =================  ===============

Candidates per search count every even position with a hash, including
the positions inside copies, whose searches the hardware starts before the
copy commits.

Throughput derivation
---------------------

The first pass is limited by three budgets. Each is counted per dispatched
search, that is, per even position whose head read finds it not yet
covered by a committed copy. A search that a later commit covers is
cancelled, and the accesses that it made until then are counted.

Head accesses
   Every even position with a hash reads its bucket once, in order, and
   every committed even parse position writes its bucket once. The two
   banks give two accesses a cycle, one a bank, chosen by hash bit 0.

Chain reads
   A walk of *c* candidates reads *c* chain entries, the last one to find
   the stop, or seven when *c* is 8. Each lane has one chain port shared by
   its two walks, and a read returns in two cycles. The eight chain banks
   also take one whole-word write for every four committed positions.

Window reads
   The compare reads the window word that holds a candidate's first
   residual, and the next word only when every residual of the previous
   word matched. A candidate therefore costs one read when it fails early,
   two at alignment 0 when four residuals match, and up to three at
   alignment 2. The copy that commits past eight residuals costs one more
   read for every four residuals of its extension. The eight window banks
   also take one write a beat.

At a rate of *R* residuals a cycle there are *R*/2 even positions a cycle.
On the sustained workload at *R* = 2, a cycle holds one head read and 0.36
commit writes (1,478 committed searches for 4,080 even positions), about
2.3 chain reads against four lane ports and about 4.4 window reads against
eight banks less 0.5 writes. On the worst case at *R* = 1, a cycle holds
0.5 head reads and 0.5 writes, 3.06 chain reads (6.12 a search) and 5.2
window reads (10.3 a search). Three lanes give only three chain ports, so
the worst case with three lanes is bound by the chain at about 0.98
residuals a cycle before bank conflicts.

Banks are chosen by the folded word index, so conflicts are random rather
than tied to a row stride. A bank serves one word a cycle, requests for one
word are merged, and of different words one wins at random. The model's
estimate replays the searches of the parse on 3 or 4 lanes of two walks
with these rules, a 64-residual lookahead, at most 32 searches between head
read and commit, and a selector that commits one parse step a cycle. It is
an estimate of the budgets, not a cycle-accurate model of the RTL. The
figures below are printed by ``python3 model/aalst_model.py --estimate``
(arbitration seed 1, and seed 2 moves them by 0.02 at most).

========  =====  ==========  ====  ==========  ===========  ======  =======  ====
Input     Lanes  Residuals   Head  Chain       Window       Chain   Window   Goal
                 a cycle           reads       reads        losses  losses
========  =====  ==========  ====  ==========  ===========  ======  =======  ====
workload  3      1.71        1.16  1.80        3.50         12.1 %  20.7 %   1.5
workload  4      1.79        1.21  1.99        3.90         14.3 %  25.4 %   2.0
worst     3      0.77        0.77  2.35        3.96         7.8 %   18.5 %   0.5
worst     4      0.91        0.91  2.78        4.69         10.3 %  28.7 %   0.5
========  =====  ==========  ====  ==========  ===========  ======  =======  ====

Head, chain and window columns are accesses a cycle, and the losses are the
share of requests that lost arbitration. Per dispatched search the
sustained workload takes 1.37 head accesses, 2.25 chain reads and 4.40
window reads with four lanes.

The estimate meets the worst-case goal with either lane count and the
sustained goal with three lanes. With four lanes it gives 1.79 against 2.0.
No budget is full in that case (head 1.21 of 2, chain 1.99 of 4, window
3.90 of 7.5), so the rate is set by latency. The 64-residual lookahead
holds at most 32 searches ahead of the commit, a search takes the head
read, two cycles a candidate in the chain loop and up to three dependent
window reads, and 2,582 of the 4,060 dispatched searches are cancelled by
copies after they used walks and window ports. With a 128-residual
lookahead the estimate gives 1.93
(``python3 model/aalst_model.py --estimate --lookahead 128 --lanes 4``).
The testbench measures the real figures on the RTL.

Unit interfaces
---------------

All units run on ``core_clk`` except ``ahb_regs``, the fabric half of
``reg_bridge`` and ``ring_pipe``. Valid and ready follow the AXI rule: a
transfer takes place in a cycle where both are 1, and valid, once high, is
held with its payload until the transfer.

Parse steps, selector to tokenizer:

========================  =====  =============================================
Signal                    Width  Meaning
========================  =====  =============================================
step_valid, step_ready    1      handshake
step_kind                 2      0 literal, 1 copy, 2 group end
step_symbol               16     literal residual
step_prev                 16     residual before the step's first position, 0
                                 at a group's first residual
step_length               9      copy length (4 to 259)
step_distance             13     copy distance (1 to 8,128)
step_count                32     residual count of the group, at group end
========================  =====  =============================================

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
