Aalst-ENC specification
=======================

Aalst-ENC is the entropy encoder of one archive stream. It takes JPEG XL
prediction residuals on a 64-bit AXI4-Stream port, finds LZ77 copies in an
8,192-symbol window, turns copies and literals into hybrid-integer tokens,
counts the tokens per context cluster and spills them to memory through a
128-bit AXI4 master. Firmware builds ANS tables from the counts. A second
pass reads each group's tokens back, last first, and writes its ANS stream
downward in memory. The block is flat, in ASAP7, with 24 SRAM macros.

This document gives the function, the structure of each unit and the
physical design. The ports and registers are in the Aalst-ENC interface.
Where this document and the reference model (``model/``) disagree, the
disagreement is a defect of both and is fixed in both.

Terms
-----

========================  ==============================================================
Term                      Meaning
========================  ==============================================================
residual                  one signed 16-bit input value, also called a symbol
group                     the residuals up to and including a ``s_axis_tlast`` beat
position                  16-bit stream position of a residual, wrapping at 65,536
group base                position of a group's first residual, a multiple of four
parse position            the position of the next parse step, held by the selector
parse step                one literal or one copy, committed in order by the selector
search                    the head read and chain walk of one even position
candidate                 an earlier committed even position that a search compares
insert                    the head and chain update of a committed searched position
========================  ==============================================================

Normal operation
----------------

#. You write the spill base, the group table base and the group count,
   then set ``START_PARSE`` in the command register.
#. The block clears the histogram (unless ``KEEP_COUNTS`` is set) and the
   head table (256 cycles) and then raises ``s_axis_tready``. It takes
   exactly the programmed number of groups. Beats after the last group's
   ``tlast`` are not taken until the next first pass.
#. For every group, the first pass spills the token records and writes the
   group's first group-table beat. When the last group is written, every
   AXI write response has returned and the histogram has written its last
   update, ``PARSE_DONE`` is set.
#. You read the 512 histogram counts, build one ANS table per cluster,
   write the 512 table entries, and write each group's stream end address
   into the second beat of its group-table entry.
#. You set ``START_CODE``. The second pass codes every group and writes
   each stream and the second group-table beat. ``CODE_DONE`` is set when
   every write response has returned.

Only one pass runs at a time. A start command while ``BUSY`` is 1 sets
``COMMAND_ERROR`` and has no other effect.

Input and groups
----------------

Each beat carries four residuals, residual *k* in ``s_axis_tdata[16k+15:16k]``.
On a beat with ``s_axis_tlast`` = 0 every ``s_axis_tkeep`` bit must be 1.
On a ``tlast`` beat, ``s_axis_tkeep`` is 8'h00, 8'h03, 8'h0F, 8'h3F or 8'hFF,
which gives 0 to 4 valid residuals, always the lowest ones. Any other
``tkeep`` value on a ``tlast`` beat gives as many residuals as there are
byte pairs (1:0), (3:2), (5:4), (7:6) with both bits 1, counted from the
lowest pair up to the first pair that is not. A group of *n* residuals
therefore takes ceil(n/4) beats, or one beat for an empty group.

The position counter is 0 when ``START_PARSE`` is accepted. A group starts
at the current counter, which is always a multiple of four. After a group of
*n* residuals the counter advances by 4 x ceil(n/4), so an empty group does
not move it. Residual *i* of a group (0 <= i < n) has position
P = base + i, and its window slot is P[12:0].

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
          with that hash, or a null entry
========  =====================================================================

``START_PARSE`` writes every bucket with 16'h8000. A background sweep
replaces every bucket that is 32,768 or more positions behind the parse
position with the position exactly 32,768 behind it. Both are null entries,
because the sweep keeps their distance from every search above 8,128.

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
   than the previous one, at a distance above min(i, 8,128), which excludes
   every position before the group base, and after eight candidates.)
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

The group-base rule uses the residual count from the group's first beat,
which the hardware holds in 32 bits and caps at 8,128, so it is exact for
groups of any length. Positions wrap at 65,536, and the sweep keeps every
bucket younger than about 49,000 positions, so a 16-bit distance never
aliases.

Copies start at even positions only. A copy that could start one residual
earlier, at an odd position, is not found, which costs one literal in some
copies.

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
with it, so that you can add the counts of several first passes. Bank =
token[0], row = {cluster, token[5:3]}, count lane = token[2:1]. Counts stop
at 65,535. Two tokens in one cycle on the same word are both counted.

Spill and group table
---------------------

Records are written little-endian, four bytes each, in token order, in
64-byte bursts (four beats of 16 bytes) with every strobe set. Group 0
starts at the spill base (bits [5:0] taken as 0). Each group starts at a
64-byte boundary after the previous group's last burst. A group's last
burst is padded with zero records. An empty group writes no records and
takes no space.

Each group has a 32-byte entry at group table base + 32g (bits [4:0] of the
base taken as 0):

=====  ==========  ============================================================
Beat   Bits        Field
=====  ==========  ============================================================
0      [39:0]      spill address of the group's first record (first pass)
0      [51:48]     sum of the nbits fields of the group's records, modulo 16
                   (first pass)
0      [95:64]     token count (first pass)
0      [127:96]    residual count (first pass)
1      [39:0]      stream end address, 16-byte aligned, exclusive (firmware)
1      [103:64]    stream start address, 2-byte aligned (second pass)
=====  ==========  ============================================================

Other bits are written as 0. The first pass writes beat 0 whole. The second
pass writes bytes 5 to 15 of beat 1 and leaves the end address as you
wrote it. An empty group's beat 0 holds the spill address at which its
records would have started, and its token and residual counts are 0.

ANS tables and the second pass
------------------------------

An ANS table entry holds a frequency f (1 to 4,096, bits [12:0]) and a
cumulative start c (bits [27:16]); each cluster's frequencies add up to 4,096
over the tokens that it codes. Bank = cluster[2], row = {cluster[1:0],
token[5:1]}, entry = token[0] (bits [32e+31:32e]). A token with frequency 0
gives an undefined stream; this is firmware's responsibility. The coder
drops the carry of (x mod f) + c, which is exact while c + f <= 4,096 for
every coded token. Any table whose frequencies add up to 4,096 in
cumulative order meets this.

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
written first, their count being (16 - raw bits mod 16) mod 16. An empty
group's stream is the state 0x130000 alone, so its start address is its
end address less 4.

The slot order is cumulative, not JPEG XL's alias mapping. A JPEG XL decoder
cannot read these streams. This is a known deviation of the design, listed in
the README; the model and the testbench decode with cumulative slots.

The second pass codes the groups of the group table in order of start: it
keeps eight group slots, starts groups 0 to 7, and queues each later group
behind a slot's group as that group nears its end. It takes one token a
cycle from the slots in turn. Each group's
stream is written downward from its end address. Memory writes of different
groups can come in any order; only the final memory image is specified.

The model's table normalization (frequencies from the counts, used to make
the test cases) is the model's choice and not a function of the block. Any
table that meets the rules above gives a decodable stream.

Throughput
----------

Figures are measured by the testbench (see the Aalst-ENC verification
document, section Figures).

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
   its walks, and a read returns in two cycles. The eight chain banks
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

Structure
---------

The first pass runs through the front end (``ingress``, ``hasher``,
``head_table``, ``match_lane`` x ``LANES``, ``bank_xbar``, ``selector``),
then ``tokenizer``, ``histogram`` and ``token_spill``. The second pass runs
``ans_coder``. Both passes reach memory through ``axi_master``. All of
these run on ``core_clk``. ``ahb_regs`` and ``ring_pipe`` run on
``fab_clk``, and ``reg_bridge`` joins ``ahb_regs`` to ``core_regs``.

==============  ============================================  ========================
Unit            Rate a cycle                                  Memories
==============  ============================================  ========================
ingress         one beat into the window and the lookahead    window (8), write
hasher          two even positions hashed and allocated       none
head_table      one access a head bank                        head (2)
match_lane      one chain read a lane, one window read a      through the crossbar
                walk context
bank_xbar       one access a chain bank and a window bank     chain (8), window (8)
selector        one parse step, two walk results, two         window, extension reads
                dispatches, one near compare
tokenizer       one parse step (one or two tokens)            none
histogram       two token updates in, one update a bank       hist (2, 1R1W)
token_spill     one record word packed, one AXI beat out      staging (2)
ans_coder       one token coded, one read and one write       ANS tables (2)
                request
axi_master      one request a channel, one beat a channel     none
==============  ============================================  ========================

Every macro read returns its data in the cycle after the read, straight
from the macro output. A unit that needs the data longer registers it.

Memory port use
~~~~~~~~~~~~~~~

Each single-port macro does one access a cycle. The table gives the
requesters of each macro in order of priority. The floorplan finds every
macro by its instance name.

============================  ====================================================
Macros                        Requesters, highest priority first
============================  ====================================================
u_head_mem0, u_head_mem1      clear write (256 cycles after ``START_PARSE``),
                              commit write, sweep read or write when the sweep
                              is four words behind, search read, sweep read or
                              write
u_chain_mem0 to 7             chain word write, one lane's chain read (requests
                              of other lanes for the same word are merged)
u_window_mem0 to 7            ingress write, the selector's extension read, one
                              walk context's window read (merged as above)
u_stage_mem0, u_stage_mem1    packer write, reader read
u_hist_mem0, u_hist_mem1      read port: update issue or firmware read; write
                              port: clear, update write or firmware write
u_table_mem0, u_table_mem1    token lookup during a pass, firmware read or
                              merge write between passes
============================  ====================================================

Ingress
~~~~~~~

``s_axis_tready`` comes from a register and feeds a two-entry skid buffer.
It is 0 in reset, while the core is not ready, while the head table is
cleared, after the last group's ``tlast`` beat, and while the skid buffer
would fill. Each cycle the oldest beat leaves the buffer when its window
word is fewer than 16 words ahead of the parse position and, for a
``tlast`` beat, when the eight-entry queue of group lengths has room. A beat
with residuals writes one window word (the window write has the first claim
on its bank) and one of the 16 words of the lookahead, a ring of 64
residuals in flops that the hasher and selector read. Each lookahead word
also holds its residual count, its ``tlast`` flag, its offset from the
group base, capped at 8,128, and the hashes of its two even positions.
The hash of the first is made from the beat as it is written. The second
needs two residuals of the next word, so its hash is made when that word
is written, from the new beat and the upper half of the previous one kept
in a register. Where the two words belong to different groups that hash is
never used, because the position has fewer than four residuals left. An
empty group's beat writes nothing and only queues its length.

Hasher
~~~~~~

Each cycle the hasher takes the next two even positions that no committed
copy covers, when both lie within 64 positions of the parse position (32
searches) and the lookahead holds either four of their words or their
group's end. It registers for each its position, hash, residuals left in the
group (capped at 12), whether it has a hash, and its distance limit
min(i, 8,128). The hash is read from the lookahead, where ingress wrote it.
The two possible starts, the next position and the parse position, are
both worked out in full, and the compare of the two only selects the
result. A search whose position a copy has covered meanwhile is dropped.

Head table
~~~~~~~~~~

Searches with a hash are queued by bank, four entries a bank, and issue
one head read a cycle a bank in order. The read data, the search's start
candidate, goes to the selector in the next cycle. A commit writes its
bucket word one cycle after the selector commits the position, in the bank
of its hash.

A bucket update is a read-modify-write of a 64-bit word without a write
mask. The head table does not read the word again for the commit. It keeps
one held word for each of the 32 search slots, loaded by that search's head
read and updated by every later write to the same word (commits and sweep
writes). The commit writes its slot's held word with its own bucket
replaced. Held words of one address are always equal, so a commit changes
only its own bucket in every held word of that address, and each bucket of
a held word is loaded on its own. Because the history has one word for
every search that can be outstanding, no insert is lost after a stall. The
bucket's old value in the held word is the chain entry of the committed
position.

The sweep reads one word every 32 positions that the parse passes, all 512
words within 16,384 positions. It holds the word it read, takes into it
every write to the same word until its own write, and writes it back only
when a bucket changed. The sweep uses free cycles of its bank and takes
priority over search reads when it is four words behind. Sweep writes enter
the held words of the searches like commits, so a commit never undoes a
sweep clear. The sweep judges age, urgency and the null value by the parse
position of the cycle before, which is never ahead of the live one, so a
bucket is cleared at most one cycle later and every null stays at least
32,768 positions behind.

Match lanes
~~~~~~~~~~~

Each lane holds three walk contexts, so the default ``LANES`` = 3 gives 9
and ``LANES`` = 4 gives 12. One context a cycle, in turn, checks its
candidate and requests its chain entry. The
chain step is a loop of two cycles. In the first, the candidate register
drives the bank decode, the crossbar arbitration and the row mux into the
chain bank. In the second, the macro output passes the forwarding mux
(chain word in assembly, then chain write in flight) and the entry select
into the candidate register. A candidate is checked against the stop rules
of the parse (null, not older than the last, above the distance limit,
eight taken) and then becomes a compare of up to three window words.

The context that checks a candidate is chosen from flops, with one late
term, a restart of the same hash. The chain request therefore leaves out
aborts and the order of a restart's position. A read for a context that
restarts or aborts in the same cycle is granted and then ignored, which
costs that bank one cycle. Each context folds the bank of its candidate
before the choice, so the lane sends the bank with the word. The lane
registers the chain grant and looks at it in the second cycle, together
with the data. A read that lost the arbitration is sent again from the
cycle after that, one cycle later than an immediate retry.

Each context has its own window port and a compare table of four entries.
Every free entry is loaded with the context's candidate in each cycle, and
only its valid bit waits for the decision to push.
A compare reads the word that holds the candidate's first residual, and the
next word only when every residual of the word matched, up to the
residuals left in the group (at most 12). The word is read in the cycle
after the grant and compared in the next. The word index and the length
reached by the compare are taken from the op while its word is read, with
the step that a compare of the same op returning in that cycle makes, so
the compare starts from flops. Each context sends its window
request from a request register, which the crossbar sees directly. The
next request is picked a cycle ahead for each outcome of the grant and of
the compare that returns in the cycle, and those two signals only select
among the four picks. A candidate pushed in the cycle goes straight into
the request register when no other compare waits for its first word. The
request register also holds the bank of its word. The pick takes the
record and distance checks of each compare from the cycle before.
A request whose compare has become useless is still sent (for example,
after a length-8 candidate made it too far), but its grant is not taken,
so the slot is freed and the read is lost. Every compare of a record's
own op writes its length and accept bit, so the record's clock gate does
not wait for the compare, and only the last compare marks the record done.
Each finished compare gets its exact length and the accept function
``accept(length, distance)``, the one function that the first change of
the accept rule replaces. The best
accepted candidate has the greatest length counted up to 8, then the
smallest distance. Once a candidate of length 8 is accepted, farther
candidates are dropped. A finished walk holds its result until the
selector takes it. When a prepended insert takes a list that already
holds eight candidates, the oldest record is dropped. That record is the
walk candidate pushed in the cycle before, when there is one, because a
walk only goes to older positions, and otherwise the record ranked oldest
in the cycle before.

The best candidate is ranked over the eight records of the cycle before
and held in a register, together with the record that holds it. In the
next cycle the lane merges the held best with the compare finished in the
cycle before, whose length, distance and record are also held, so that the
result and the length-8 check see every finished compare as soon as before.
A clear of the list drops the held best. When a drop removes the record of
the held best, only the finished compare is used. That record was also the
oldest, so every record left ranks below 8 and the length-8 check is still
exact. The result is not taken in that cycle, because the drop sets the
prepend of the context.

Crossbar
~~~~~~~~

For each of the eight chain banks the crossbar grants the chain word write
first, then one lane word, picked by a rotating one-hot priority. Every
lane that asks for the granted word is served by the same read. Window
banks grant the ingress write first, then the selector's extension read,
then one context's word with the same rotation and merge. Lanes send the
bank of each request with it. The rows of every pair of window requests
are compared ahead of the arbitration, and the winner and the selector's
request only pick among those results, because both come late. Chain data
return in the next cycle, selected by the bank registered at the request.
Window data are registered at the macro outputs, one register a bank, and
selected in the cycle after that, so no logic sits behind the window
macros.

Selector
~~~~~~~~

The selector holds a table of 32 searches, indexed by position bits [5:1],
and commits one parse step a cycle from the parse position: a literal for
an odd position or one without a hash, the result of a finished search, or
a group end. A search is stored with its position bits [15:6] only, because
its index gives bits [5:1] and every searched position is even. Each cycle
the selector dispatches the two oldest searches whose start is known to free
walk contexts and takes up to two finished walk results. A dispatched
search's twelve residuals follow its other fields one cycle later, read from
the lookahead by entry index, which is in time because a context compares
its first window word no earlier than three cycles after the dispatch.
Steps leave through a queue of four entries. An entry holds the step kind
and 38 bits: the previous residual with either the literal or the copy's
length and distance, or else the group end's count across all 38 bits.
The parse position is held in several equal registers. The step decision
reads its own, and the lookahead reads, the live test of dispatch and the
near compare, the insert loads and the extension checks each read another,
so that no one register drives the whole table. The step decision chooses
an advance of up to 12 residuals and adds it once to the parse position and
the offset. Dispatch and the near compare pick their searches as one-hot
vectors and read the picked fields and lookahead words through AND-OR
selects.

The two results taken in a cycle are registered on two result buses, with
the index and position bit 6 of their search. Each search loads its result
from the bus in the next cycle, so the lanes' ranking of candidates never
reaches a search's registers in the same cycle. The search at the parse
position does not wait for that load, because the step decision takes its
length and distance straight from the bus. An accept frees the walk
context, so an insert of the same hash in the accept cycle reaches no walk.
A search whose result loads in the next cycle is therefore walked again
from that insert, as a result taken together with an insert always was. For
an insert in the load cycle, the loading search counts as finished.

Dispatch and the near compare tell live searches by the lowest bit of their
block (position bit 6). A search that the parse has just passed holds the
block before the live search of its index. A search passed more than a block
ago can still be picked. A lane then drops it as passed, and a near result
for it is never read.

When a search's copy reached the compare's limit of 12 residuals, the
selector extends it by reading two source words a cycle through the window
banks and comparing them against the lookahead, up to 259 residuals or the
group's end, and commits no other step meanwhile. The extension takes the
group's end and the written words from registers loaded together in the
cycle before, so a group end that arrives with its last word holds the
extension back by one cycle instead of letting it pass the end. The
extension's stages are these:

==========  ==============================================================
Cycle       Extension stage
==========  ==============================================================
issue       request of up to two source words, checked against the
            group's end by an offset that steps with the issue, and
            against the written words by a compare of their distances
            ahead of the parse word, registered in the cycle before
read        window banks read, the target residuals of the words read
            from the lookahead into a register, and the words' offset
            from the copy source registered
compare     source words against their target residuals, the matched
            length, the last residual and the target position of the
            words registered
apply       the parse position moves when the words continue the copy,
            and the copy is committed when they end it
==========  ==============================================================

Source words are compared once each and in order. Only the first word can
hold residuals that the copy of twelve already covers, so the compare masks
relative positions below 12 instead of reading the parse position. An
extension ends one cycle after its last compare.

The parse only moves toward the lookahead word of an issue and toward the
written words, so distances taken ahead of the parse word of the cycle
before keep the order that the present parse word would give. In the apply stage, the
compared words are current when the parse position lies within three
residuals above their registered target position. The parse position and
the offset move only when the words extend the copy, because both have
advanced by the current length since the extension started (an assertion
in the RTL checks this).

Each committed searched position is inserted: its bucket is written in the
head table and its chain entry enters the chain word in assembly, a
64-bit word in flops. When an insert falls in another word, the assembled
word is written whole to its chain bank, odd entries 0. Walks read a word
in assembly or in writing through the forwarding mux, so no chain read
returns an entry older than the commit.

Late commits
~~~~~~~~~~~~

A search is started ahead of the parse, so an older position of the same
hash can commit after the search read its bucket. The selector sends every
insert to the searches and walks of its hash, one cycle after the commit:

* A search still waiting for its head read or for a context takes the
  insert as its start.
* A running walk puts the insert in front of its candidates and compares it
  without a chain read. If it already holds eight candidates, the one of
  greatest distance is dropped. A second insert before the first is taken
  restarts the walk from the newest insert.
* A finished search with fewer than eight candidates compares the insert
  directly from the lookahead (the near compare), one search a cycle, with
  the same accept function. It becomes the best when it is accepted and its
  length is at least the best length.
  The search counts as finished from the compare on. The compare registers
  the matched length and the distance, and the limit test and the choice
  of the best follow in the next cycle. The new length, distance and
  candidate count are written then, and until they are written the step
  decision and the next insert read them from the near result register. Every search that waits for the near compare holds the newest
  insert as its start, so the compare takes the distance from the insert
  register.
* A finished search with eight candidates is walked again from the insert.

The candidates of every search are therefore the newest eight committed
positions, late commits included, and the parse does not depend on stalls.

Tokenizer
~~~~~~~~~

The tokenizer takes a parse step into an input register with a one-entry
skid, so ``step_ready`` comes from a flop. Stage 1 maps the values to code
(u, L - 4, d - 1) and finds the context class, stage 2 finds the leading
ones and nbits, and the output register forms the tokens, raw bits and
records, four cycles after the step is taken. A copy gives two tokens and
two records in the same cycle. The raw-bit sum of the group is kept modulo
16 and sent with the group end.

The histogram update and the records of one step leave in the same cycle,
but each is held by its own valid and released by its own ready. The
pipeline stalls while either is untaken. ``hist_cluster1`` is always 7, the
distance cluster. These fields are don't-care: at a group end, the records,
tokens and clusters; for a literal, ``hist_token1`` and ``rec_data1`` (sent
as 0); and ``rec_residuals`` and ``rec_raw_mod16`` except at a group end.

Histogram
~~~~~~~~~

The histogram takes both tokens of a cycle into an input register, then
into a merge stage of eight entries. Each entry holds one count word (bank
and row) and a 5-bit increment for each of its four counts. A token that
finds an open entry of its word adds to it, otherwise it takes a free entry.
An entry closes to merges once one increment reaches 16. Each bank issues
its lowest entry each cycle into its own read-modify-write pipeline: read,
add, write, and two cycles of written-word history. The add takes the newest
copy of the word from the write stage or the history, because the macro
read misses the three updates issued just before it. Counts saturate at
65,535. The write is masked to the counts that changed.

``hist_ready`` comes from a register. It is 1 only while two of the eight
entries are sure to be free for the next pair of tokens, and it is 0 during
the clear, which writes
all 64 rows of both banks in 64 cycles after ``START_PARSE`` without
``KEEP_COUNTS``. ``hist_busy`` is 1 during the clear and until every
taken update is written plus two cycles. ``PARSE_DONE`` is set only after
``hist_busy`` falls.

Firmware reaches the counts through a request that is held until its
acknowledge. A request is taken only while the histogram is idle and
otherwise waits. A write is acknowledged two cycles after the request and a
read three cycles after it, with the count.

Token spill
~~~~~~~~~~~

The packer pairs records into 64-bit words. Word w of the pass goes to
staging macro w[0] at row w[8:1], so the two words of one AXI beat sit in
the same row of both macros, and the packer writes each macro at most every
other cycle. A full burst (16 records) or a group end queues a command in an
eight-entry command queue, and a group end also queues its residual count
and raw-bit sum in a four-entry queue. ``rec_ready`` comes from a register
and is 1 while both queues have room for a burst and a group end.

The reader takes one command at a time. A burst command issues a 4-beat
write request at the spill address and fills a two-entry beat queue, each
beat from both staging macros in one cycle (zero past the burst's last
record). A read waits for a cycle in which the packer does not write that
macro. A group-end command issues a 1-beat request at table base + 32g
with beat 0 of the group's entry. It follows its group's last burst request
without waiting for that burst's response. Data beats are offered only for
accepted requests, and every strobe is 1. A write with an error response
ends like any other, and the error sets ``AXI_ERROR`` through the master.

``spill_base``, ``group_table_base`` and ``group_count`` are taken at
``START_PARSE``. ``parse_done`` is 1 for one cycle, two cycles after the
``wr0_done`` of the last response when no request is pending and every
group has been written. With a group count of 0 it comes two cycles after
``START_PARSE``.

ANS coder
~~~~~~~~~

The coder reads each group's 32-byte table entry as one 2-beat burst at
base + 32g. It reads the next entry ahead into a staging register and gives
it to the lowest idle slot. When no slot is idle, it queues the group in a
slot whose own group has requested its last record pair, so that the
records of both groups share the slot's cells. One shared entry holds the
queued group's stream fields (end address, padding and group index) until
its first token reaches the bit merge, so only one group waits in a queue
at a time. An empty group bypasses the slots and goes straight to the
closer described below.

A slot holds a group from the take of its entry until the group's close
is written, and it holds the next group at once where one is queued.
``stat_slots_full`` is 1 in every cycle in which all eight slots hold a
group.

Each slot has a ring of three cells of two records. Token records are read
as single 16-byte beats, one record pair a read, from the group's top pair
downward, and the slot takes the half of the beat that holds its pair.
Records of a pair are coded highest first, and the top pair of a group with
an odd token count skips its padding record. The cell that receives a
group's bottom pair is marked, which tells the slot where the group ends. A
queue of 16 tags keeps the slot and half of every read in flight, in
request order.

The coding pipeline serves the slots in turn, one a cycle, so each slot
gets one turn in eight cycles. A turn issues a token, a finish or nothing.
A token reads its table entry (one macro read in the bank of its cluster),
then its state enters a ring of eight stages: renormalization in the first,
then a restoring divide by f, three quotient bits a stage and two in the
last. The state comes back to the first stage exactly at the slot's next
turn. A turn without a token divides by 4,096 with a zero start, which keeps
the state unchanged. The new bits (raw bits and a renormalization word) are
left-aligned and joined below the slot's held bits, and every whole 32-bit
chunk becomes a single-beat write with four strobes, downward from the end
address. Each slot's held bits, chunk address and group index rotate in a
ring of eight registers in step with the turns, so the bit merge, the chunk
address count-down and a take always find their slot at a fixed position. A
take into an idle slot therefore waits up to eight cycles for the slot to
pass the take position.

A group's final state leaves the ring in the turn after its last token. If
the slot has a queued group whose first records have arrived, that group's
first token carries the close and no turn is lost. Otherwise the turn
issues a finish, which carries the close alone. At the bit merge the close
hands the final state, the held bits, the chunk address and the group index
to the closer, a two-entry queue that writes the last chunk with the final
state, the last 16-bit word (two strobes) when 16 bits remain, and the
beat-1 entry with the stream start (bytes 5 to 15). The held bits of a
closing group are always 0 or 16, because the padding makes the group's raw
bits a multiple of 16. A close is issued only while the closer has room for
it, and otherwise the slot waits a turn with its state kept in the ring.

The write queue holds two entries. The pipeline pushes first, the closer
pushes in cycles without a pipeline chunk, and the pipeline stalls while the
queue is full.

=====================  ==========================================================
Cause of a lost turn   When it occurs
=====================  ==========================================================
record starvation      a busy slot's next record pair has not arrived
close wait             the closer holds two closes that have not been written
write stall            the write queue is full and the AXI write channel is slow
=====================  ==========================================================

``group_table_base`` and ``group_count`` are read during the pass, so you
must not change them while ``BUSY`` is 1. A start command during a pass is
ignored by the coder and sets ``COMMAND_ERROR``. An AXI error response does
not stop the pass, and read data with an error response are used as they
are. The table port serves firmware only between passes. Its request is
held until the acknowledge, which comes two cycles after the request. A
write reads the word and writes it back with the new entry merged, because
the macro has no write mask.

AXI master
~~~~~~~~~~

The master takes one write request a cycle from its two write clients,
round robin, and one read request a cycle, each through a skid entry in
front of the address register, so no ready depends on a port input. Write
beats are taken from the client at the head of a four-entry order queue and
leave through a skid register. Up to 16 writes can wait for their
responses. Responses and read data are registered, so ``wr_done`` and
``rd_data_valid`` come one cycle after the handshake. ``m_axi_bready`` and
``m_axi_rready`` are 1 whenever the core is ready. ``axi_error`` pulses for
every error response and every read beat with an error.

Registers and bridge
~~~~~~~~~~~~~~~~~~~~

``ahb_regs`` answers ``CAPABILITY`` and every wrong ``ahb_hsize`` itself,
and passes every other access to the bridge, holding ``ahb_hreadyout`` low.
``ahb_hreadyout`` and ``ahb_hresp`` come from registers. The bridge raises
its request when the fabric side is ready, the core is ready, and the last
acknowledge has fallen, and holds the address and data stable until the
request falls. ``core_regs`` captures the access when the request arrives,
executes it once, and raises the acknowledge. A histogram or table access
waits for the unit's acknowledge. The read data and error are read in the
fabric domain while the acknowledge is up.

``BUSY`` is a register of pass running, parse busy and histogram busy.
``PASS_CYCLES`` counts from the cycle after the accepted start command up to
and including the cycle in which ``parse_done`` or ``code_done`` arrives.

Unit interfaces
---------------

Valid and ready follow the AXI rule: a transfer takes place in a cycle where
both are 1, and valid, once high, is held with its payload until the
transfer.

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

Firmware windows, ``core_regs`` to ``histogram`` and ``ans_coder``:
``fw_hist_req``, ``fw_hist_write``, ``fw_hist_index[8:0]`` (64c + t),
``fw_hist_wdata[15:0]``, ``fw_hist_ack``, ``fw_hist_rdata[15:0]``, and the
same for ``fw_table_*`` with 32-bit data. The request is held until the
acknowledge, which is a one-cycle pulse.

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

Clocks and crossings
--------------------

``core_clk`` (1.0 GHz) runs every unit except ``ahb_regs``, the fabric half
of ``reg_bridge`` and ``ring_pipe``, which run on ``fab_clk`` (500 MHz).
The clocks are asynchronous. Every crossing goes through a two-flop
synchronizer (``synchronizer`` in ``rtl/lib/``) or is held stable while a
synchronized signal qualifies it:

================================  ===============  ==============================
Signal                            Direction        Kind
================================  ===============  ==============================
bridge request                    fabric to core   synchronizer, reset by the
                                                   core reset
address, write flag, write data   fabric to core   held while the request is up
acknowledge                       core to fabric   synchronizer, reset by the
                                                   fabric reset
read data, error                  core to fabric   held while the acknowledge is
                                                   up
interrupt sources, 4 bits         core to fabric   synchronizer per bit
core ready                        core to fabric   synchronizer without reset
fabric ready                      fabric to core   synchronizer without reset
================================  ===============  ==============================

Every path between the domains is bounded to one core period (1.0 ns) with
``set_max_delay -ignore_clock_latency`` and has no hold check, so that a
held word settles before the synchronized signal that qualifies it. An
access takes the request synchronizer (up to three core cycles), the
core's execution, and the acknowledge synchronizer (up to three fabric
cycles) and its fall back again.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the north edge at x = 242 um and drives 25,079
register clock pins, 573 clock gates and 26 SRAM clock pins. The flow's
clock tree step builds the tree from BUFx12, BUFx16f and BUFx24 cells
only, with clock wires estimated on M5. A BUFx4 or BUFx8 on a long upper
branch takes 70 to 85 ps at SS, against about 60 ps for a BUFx16f, and
every stage of insertion is charged the early and late derates on the
paths that do not share it.

The path to a match-lane register behind a context gate shows the stages,
with the fanout and the delay at SS that the tree step estimates (leaf
clusters drive up to 64 pins):

=====================  ===================  ===========  ==========
Stage                  Cells                Fanout       Delay (ps)
=====================  ===================  ===========  ==========
port                   input                1            23
root, at the port      BUFx24               1            37
branches 1 and 2       BUFx16f              4 and 5      58, 60
branch 3               BUFx12               2            47
leaf cluster           BUFx16f              11           31
clock gate             ICGx1                1            39
gate's root            BUFx24               4            31
gate's leaf cluster    BUFx12               11           31
=====================  ===================  ===========  ==========

The path adds up to about 360 ps. A register on the free tree reaches its
leaf 7 to 9 stages from the port, since the tree builder pads free
branches to the depth of the gated ones. The tree has 2,201 buffers, of
which 1,789 drive the leaf clusters. The gates sit beside their registers,
so each gate's clock pin is a sink of a free leaf and its own tree stays
within its unit.

The tree builder would put the SRAM clock pins on a macro tree of their
own, clocked well ahead of their registers, so the flow takes them off
the clock nets before it builds the tree. Afterwards each SRAM clock pin
gets a BUFx8 beside it, fed from the net of its own tree (free, or behind
its unit's gate) whose arrival brings the pin closest to the mean register
arrival. The token spill's gate clocks both staging macros, which stand
190 um apart in the south row, so ``u_stage_mem0`` has no leaf of that
tree near it and is fed from the gate's root net.

``fab_clk`` enters beside ``core_clk`` and drives 1,263 registers through
59 buffers in 5 levels.

The tree must meet these limits, which ``make check-clock-tree`` checks on
the arrivals of ``make clock-report``:

* the mean register arrival is at most half the period (500 ps for
  ``core_clk``)
* every register arrives within 5% of the period or 30 ps of its clock's
  mean, whichever is more (50 ps for ``core_clk``)
* every SRAM clock pin arrives within 50 ps of the mean of its clock's
  registers, since a later SRAM clock adds to the 50 ps of hold that its
  inputs need and an earlier one shortens its read path

The arrivals at SS with placement estimates (``make clock-report`` at
commit 99cd667) are:

==========  =========  =========  ==========  ====================
Clock       Registers  Mean (ps)  Skew (ps)   SRAM pins from mean
==========  =========  =========  ==========  ====================
core_clk    25,079     387        32          -19 to +20 ps
fab_clk     1,263      260        10          none
==========  =========  =========  ==========  ====================

Resets
------

Both resets are synchronous, active low, asserted and released with their
clock running. Port registers take the port reset directly, so ports are
idle from the first edge that samples the reset. Deeper logic takes the
active-high ``reset`` of a ``reset_tree``, three registered stages after the
port. The tree's ``ready`` falls at the first edge that sees the port reset
and rises one cycle after ``reset`` falls, and every port stays not ready
until then.

The synchronizers that carry each side's ready state have no reset, so
each side sees the other's true state in the first cycles after its own
reset. The bridge's address, write-data and read-data registers have no
reset and are loaded only while both domains are ready.

The minimum length of either reset is 20 ns (20 core cycles, 10 fabric
cycles). The longest chain that a reset must cover is a core reset during a
register access. The core's ready falls at the first core edge, the fabric
sees it within three fabric cycles (6 ns) and drops its request, and the
fall reaches the core through the core's request synchronizer within one
fabric and three core cycles (5 ns). Only then may the core leave reset, or
it would execute the cut access. The chain is about 12 ns. For a fabric
reset, the core must see the fabric not ready (three core cycles), finish
its access (at most four cycles for a histogram read) and drop its
acknowledge before the fabric's acknowledge synchronizer shows the true
state again, about 9 ns. 20 ns covers both and the three stages of each tree.

The effect of each reset at the ports, alone and together, is given in the
Aalst-ENC interface, section Resets.

Modes
-----

=======  ==============================  ==========================================
Mode     Clocks                          Case analysis and timing
=======  ==============================  ==========================================
func     1.0 GHz and 500 MHz             ``scan_en`` = 0, ``test_mode`` = 0
shift    both at 100 MHz                 ``test_mode`` = 1; ``scan_en`` timed at
                                         the 4.0 ns tester budget, so that gated
                                         leaves stay timed
=======  ==============================  ==========================================

The flow's own timing leaves ``scan_en`` and ``test_mode`` free, so that
shift paths get hold repair. ``test_mode`` has no load in the RTL.

Scan
----

The flow swaps every flop for its scan twin after the power grid and
stitches the chains after global placement. There are 40 chains. Each holds
flops of one clock domain and at most 700 flops. Chains 0 and 1 carry the
``fab_clk`` flops and chains 2 to 39 the ``core_clk`` flops. Flops are
ordered along a space-filling curve over the die and cut into chains of
equal length, so that chains follow location. A synchronizer's first stage
is always followed by its second stage, so no chain ends on a first stage.
Clock gates pass the clock while ``scan_en`` is 1.

Clock gating
------------

Clock gates are used only through the ``clock_gate`` wrapper in
``rtl/lib/``, an ICG cell with its test enable on ``scan_en``. The RTL
gates the tokenizer, the histogram (with its macros), the token spill (with
its macros) while they hold no work, and the coder's pipeline while a pass
is idle or stalled and each of its 24 record cells except when a read
fills it. In the front end, every register group that is loaded as a whole
has its own gate: the skid, lookahead and group-length entries of the
ingress, the held hash and each bucket of the held word of every head-table
search, the search fields of each selector entry, the dispatch buses, the
step queue, each walk context, compare slot and candidate record of a match
lane, and the read data register of each window bank in the crossbar.
Synthesis can infer more gates. The flow joins the test enable of every
inferred gate to ``scan_en``.

Floorplan
---------

The die is a 2:1 rectangle. Its size follows from the cell and macro area
at 46% starting utilization, with a 2.16 um margin of rows round the core,
so the core itself is a little over 2:1. The figures below come from the
trial placement run (``make report``, written to
``build/flow/reports/floorplan.txt`` and ``cells.txt``) and will move when
the cell count moves. The outline is fixed at RTL freeze.

==========================  ======================================
Quantity                    Trial placement run
==========================  ======================================
cell area                   24,472 um2
macro area                  15,235 um2
core area at 46%            39,708 / 0.46 = 86,321 um2
core (snapped to rows)      417.42 x 206.55 um
die                         421.74 x 210.87 um
cells by threshold          R 97,290, L 113,372, SL 11,284 (5.1%)
==========================  ======================================

The macro area is 20 macros of 256x64 (16.72 x 42.0 um, 702 um2), two of
128x64 (16.72 x 21.6 um, 361 um2) and two register files of 64x64
(8.36 x 28.0 um, 234 um2).

::

    north edge: ahb_* and irq (west of centre), s_axis_* (centre), clocks and test
    +--------------------------------------------------------------------+
    | W0 W1 . H0 C0 . C1 C2 . C3 H1 . W2 W3                  (north row)  |
    |      ingress, lookahead, hasher, head control     regs, bridge       |
    |R1  ====== match lanes and crossbar at the centre ======           R2|
    |      selector, tokenizer, spill      T0 T1 G0 G1, coder             |
    | W4 W5 . S0 C4 . C5 C6 . C7 S1 . W6 W7                  (south row)  |
    +--------------------------------------------------------------------+
    south edge: m_axi_* (centre), scan ports (east)
    W window, C chain, H head, S staging, T ANS table, G histogram, R ring stage

The twenty large macros stand in two rows flush with the north and south
core edges, in five pairs a row. A pair stands pin to pin (MY on the left,
R0 on the right) across a 14.04 um channel, and the pairs are spaced evenly
with 10.8 um edge channels. A row is 10 x 16.72 + 5 x 14.04 = 237.4 um
wide, which leaves 39.6 um between pairs in the trial core. The chain banks
take the four positions nearest the centre in each row, with the head banks
beside them in the north row and the staging macros in the south row. The
middle band, 206.55 - 2 x 42.0 = 122.55 um high, holds the logic. The ANS
tables and histogram macros stand in pin-to-pin pairs in the middle band
east of the centre, one channel above the south row. Pair channels get soft
blockages so that their wires reach the middle band, and rows keep a
1.08 um halo round every macro.

The residual stream, AHB-Lite slave, resets and clocks sit on the north
edge, the AXI4 master and scan ports on the south edge. The 577 ring pins
of each side spread over the whole west and east edges on M6, each bit at
the same height on both sides, so the hop runs straight across on one
layer. M6 is the horizontal layer above the macros' M4 obstruction. The
ring's first stage sits at the west end of the middle band and the second
at the east end. Signals route on M1 to M7.

The power grid has M1 and M2 rails, M5 and M6 straps, M7 straps and M8 and
M9 straps with the supply pins on M8 and M9. The strap pitch is set per
region, from the power densities that the sign-off uses:

=======================  ========  =========  ==========  ================
Region                   Power     Area       Density     M5, M6 pitch
=======================  ========  =========  ==========  ================
logic                    average   core       about 3     10.8 um
                                              W/mm2
256x64 macro             3 mW      702 um2    4.3 W/mm2   5.4 um
128x64 macro             1.5 mW    361 um2    4.2 W/mm2   5.4 um
64x64 register file      1.5 mW    234 um2    6.4 W/mm2   5.4 um
=======================  ========  =========  ==========  ================

A grid sized for the logic average would drop about 4.3% over the macro
rows against the 3% limit, since the drop grows with the current that a
strap collects. Halving the strap pitch over the macros halves the current
a strap carries there. The logic region started at 21.6 um, but the thin M5
alone then dropped about 2% between M6 straps, so it uses 10.8 um. At 10.8 um
over the macros, every macro dropped about 10 mV more than the cells beside
it, so the macros use 5.4 um.

M7 straps run every 16 um over the logic, and each macro gets its own M7
pairs at the macro pitch, since a 16.7 um wide macro can fall between two
logic straps and lose its grid. M8 and M9 carry no signals, so their straps are 2.0 um wide,
the widest that the rules allow, in VDD and VSS pairs every 8 um. The
sign-off IR run checks the drop of every rail.

ECO readiness
-------------

The first change replaces the accept rule, ``accept(length, distance)``.
It is one small function of the exact length (up to 8) and the distance,
applied in each lane to every finished compare and in the selector's near
compare. Both copies are the same function, so the change edits that
function in ``match_lane`` and in ``selector``. The second change adds a
sticky histogram saturation flag. ``STATUS`` bit 5 is reserved for it and
reads 0, and the status register already has its write-one-to-clear path
in the core domain. The placement keeps free area round the lanes' accept
logic, the selector's near compare and ``core_regs``, so that each change
stays within 300 cells on existing clock leaves and scan chains.
