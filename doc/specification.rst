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
pair                      the positions 2k and 2k + 1 of a group
searched position         the position of a pair that is hashed, searched and inserted
search                    the head read and chain walk of one searched position
candidate                 an earlier inserted position that a search compares
insert                    the head and chain update of a searched position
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
   write the 512 table entries, write the table image to memory and its
   base to ``TABLE_IMAGE``, and write each group's stream end address into
   the second beat of its group-table entry.
#. You set ``START_CODE``. The second pass loads the table image, codes
   every group and writes each stream and the second group-table beat. ``CODE_DONE`` is set when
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
takes ceil(n/4) beats, one more when it ends with a ``tlast`` beat of
``tkeep`` 8'h00, and an empty group takes one beat.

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
chain     16-bit entry for position 4W + k in bits [16k+15:16k]; the entry
          of an inserted position holds the previous inserted position of
          the same hash, and every other entry is written as 0 and never read
head      bank = hash[0], row = hash[10:3], bucket = hash[2:1] in bits
          [16b+15:16b]; each bucket holds the newest inserted position
          with that hash, or a null entry
========  =====================================================================

``START_PARSE`` and the end of a core reset write every bucket with
16'h8000, 512 words in 256 cycles over the two banks. The clear before each
first pass is needed because the second pass leaves its own data in the
head macros, and no head read of the first pass is made until it ends. A background sweep
replaces every bucket that is 32,768 or more positions behind the parse
position with the position exactly 32,768 behind it. Both are null entries,
because the sweep keeps their distance from every search above 8,128.

Hash
----

The hash of a position uses its residual and the next three residuals of
the same group, as received (two's complement bit patterns x0 to x3). The
selection key is a second hash of the same four residuals.

::

    v    = x0 ^ rotl16(x1, 5) ^ rotl16(x2, 10) ^ rotl16(x3, 15)
    hash = v[10:0] ^ {6'b0, v[15:11]}
    key  = rotl16(x0, 3) ^ rotl16(x1, 9) ^ rotl16(x2, 14) ^ rotl16(x3, 4) ^ {8'b0, x3[15:8]}

A position with fewer than four residuals left in its group (i + 3 >= n)
has no hash and no key, and is never searched or inserted.

The key is 16 bits wide and is compared as an unsigned number. It depends
on the four residuals alone, so two positions with equal content have equal
keys, whatever their position or group. Hash and key are both linear over
GF(2) in the 64 input bits, and the 11 hash bits and 16 key bits together
have rank 27. For uniformly random residuals the key is therefore uniform
and independent of the bucket index, so choosing by key does not favour
any bucket. A key made of rotations alone would always have the parity of
the hash, which the term ``x3[15:8]`` breaks. For 8,192 random residuals
the selected positions put 51.2 % of their hashes in the lower half of the
buckets, against 75.9 % when the smaller hash is selected.

Selection
---------

Each pair (2k, 2k + 1) of a group has at most one searched position:

* If both positions have a hash (2k + 4 < n), the one with the smaller
  key is searched, and the even one on a tie.
* If only 2k has a hash (2k + 4 = n), 2k is searched. The odd position
  never has a hash without the even one.
* If neither has a hash, the pair has no searched position and both of its
  positions are resolved at once as parse positions without a search.

In a repeat at an even distance, both copies select the same positions. At
an odd distance d, the later pair (q, q + 1) holds the content of the
positions q - d and q - d + 1, which are the odd half of one earlier pair
and the even half of the next. The later pair selects the smaller of the
two keys, and that position was searched (and so inserted) in the earlier
copy when its key is also smaller than the key of the other half of its own
pair. For random keys the selected position is the smallest of three keys
in two cases out of three, so a pair of a long repeat lines up with
probability about 2/3 and a copy is found within a few pairs at any
distance.

This sets the threshold of the odd-distance check of the model
(``model/review_cases.py odd-distance``). A random row of 1,001 residuals is
repeated once, and the share of the second row coded as copies must be at
least the share for a row of 1,000 residuals less 1.6 percentage points.
The margin follows from the restarts of the copy. A copy is at most 259
residuals, so the second row holds at least four copies and four restarts.
At each restart the expected number of pairs that do not line up before
one does is (1/3)/(2/3) = 0.5, one residual, and the one-earlier start
takes back the residual before the first pair that lines up. The expected
loss against the even case is therefore about four residuals, 0.4 % of the
row, and the margin allows four times that. At the model's seed the check
gives 99.9 % for both rows against a threshold of 98.3 %, and over seeds 1
to 40 the 1,001-residual row gives 99.3 % at worst.

Parse rules
-----------

The token stream of a group is defined by the sequential parse below. The
hardware runs searches ahead of the commit but gives exactly this result,
whatever the stalls at any port.

State per pass: the head table (bucket to newest inserted position) and the
chain (position to previous inserted position of the same hash). The walk
across entries older than the group is cut by the rules below, so no state
is cleared between groups.

Each searched position p has one search. Its candidates are the inserted
positions j of the same group with the hash of p, j < p and p - j <= 8,128,
newest first, at most eight. (In hardware: the walk starts at the bucket,
follows the chain, and stops at a null entry, at a candidate not older than
the previous one, at a distance above min(i, 8,128), which excludes every
position before the group base, and after eight candidates.) For each
candidate, the match length m is the count of leading k in 0..7 with
s[p+k] = s[j+k] and p + k < n, so it is capped at the residuals left in the
group before the accept rule. A candidate is accepted when
``accept(m, p - j)`` is true, in the base design ``accept(m, d) = (m >= 4)``.
The best candidate is the accepted candidate with the greatest m, and of
equal m the smallest distance. If its m is 8, the length is extended while
s[p+k] = s[j+k] and p + k < n, up to 259.

A searched position is inserted (chain[p] = head[hash(p)], head[hash(p)] = p)
unless it lies inside a copy found by an earlier search. Every search sees
exactly the inserted positions before its own, and positions are inserted
in order.

Parse of a group of *n* residuals, with i the parse position starting at 0:

#. If i is a searched position and its best candidate j is accepted, emit a
   copy of length L and distance i - j.
#. Otherwise, if i + 1 is a searched position whose best candidate j is
   accepted, j - 1 is not before the group's first position (j >= 1), and
   s[i] = s[j - 1], emit a copy at i of distance i + 1 - j. Its length is 1
   plus the length of the copy found at i + 1, with that copy's extension
   stopped at 258, so that the whole copy is at most 259.
#. Otherwise emit a literal of residual i.
#. i = i + L (or i + 1 after a literal). Repeat while i < n.

Rule 2 is the one-earlier start. It also applies when i is itself a searched
position that found no copy. The guard j >= 1 keeps the copy's source in
the group: at j = 0 the residual before the candidate belongs to the
previous group or to a gap slot. The hardware checks it as d < o, where o
is the group offset of i + 1, capped at 8,129. The cap keeps the check
exact, because the candidate's distance d is at most 8,128.

The group-base rule uses the residual count from the group's first beat,
which the hardware holds in 32 bits and caps at 8,129, so it is exact for
groups of any length. Positions wrap at 65,536, and the sweep keeps every
bucket younger than about 49,000 positions, so a 16-bit distance never
aliases.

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
cumulative start c (bits [27:16]). Each cluster's frequencies add up to
4,096 over the tokens that it codes, and the ranges c to c + f - 1 of its
tokens lie in 0 to 4,095 and do not overlap, which any table in cumulative
order meets. Bank =
cluster[2], row = {cluster[1:0], token[5:1]}, entry = token[0] (bits
[32e+31:32e]). A token with frequency 0 gives an undefined stream. This is
firmware's responsibility.

The stream is a JPEG XL ANS stream with 12-bit precision, a 32-bit state and
16-bit renormalization. Read forward from its start address as 16-bit
little-endian words and their bits LSB first, the stream of a group is

#. the final 32-bit ANS state (low half first),
#. for each token in order: a 16-bit renormalization word when the decoder
   needs one, then the token's raw bits,
#. zero bits up to the next 16-bit boundary.

Alias mapping
~~~~~~~~~~~~~

A decoder maps the low 12 bits of its state, the slot, to a token and an
offset through the alias table that it builds from the cluster's
frequencies (JPEG XL core coding system, ISO/IEC 18181-1, the alias mapping
of the ANS entropy decoding). The 4,096 slots form 64 buckets of 64 slots,
one bucket a token. The table is built as follows:

#. Bucket i starts with cutoff(i) = f(i). If one token has f = 4,096, every
   bucket gets cutoff 0, that token as its symbol and offset 64i, and the
   build ends. A decoder state then never changes on that token.
#. The buckets with cutoff below 64 form the underfull list and those above
   64 the overfull list, each in increasing bucket order.
#. While the overfull list is not empty, take the last entry o of the
   overfull list and the last entry u of the underfull list. Set cutoff(o) =
   cutoff(o) - (64 - cutoff(u)), symbol(u) = o and offset(u) = cutoff(o).
   Append o to the underfull list if cutoff(o) is now below 64, or to the
   overfull list if it is still above.
#. A bucket whose cutoff is exactly 64 gets cutoff 0, itself as its symbol
   and offset 0. Every other bucket's offset is reduced by its cutoff.

Slot s lies in bucket i = s[11:6] at position p = s[5:0]. When p is below
cutoff(i) the slot gives token i with offset p, and otherwise token
symbol(i) with offset offset(i) + p. Every token with f > 0 keeps at least
one slot of its own bucket, because a reduction in step 3 leaves cutoff(o)
above cutoff(u).

The coder takes tokens last first, with state x starting at 0x130000:

::

    prepend raw bits of the token
    if (x >> 20) >= f: prepend x[15:0], x = x >> 16
    r = x % f
    x = ((x / f) << 12) + slot(token, r)
    ... after the first token: prepend x (32 bits)

slot(t, r) is the one slot that the decoder maps to token t and offset r.
A decoder reads x (32 bits), then for each token takes the token t and
offset r of slot x[11:0], sets x = f(t) * (x >> 12) + r, and if x < 2^16
reads 16 bits into x = (x << 16) | word, then reads the raw bits. The final
state is 0x130000. Padding bits are zero and are written first, their
count being (16 - raw bits mod 16) mod 16. An empty group's stream is the
state 0x130000 alone, so its start address is its end address less 4.

Inverse map
~~~~~~~~~~~

The coder finds slot(t, r) from two reads. The inverse map holds one byte
for each cluster and each index k = c(t) + r (4,096 bytes a cluster): bits
[5:0] are the bucket i that holds the slot, bit 6 is 1 when the slot lies
at or above cutoff(i) (the upper part), and bit 7 is 0. The offset table
holds offset(i) of each cluster and bucket. The slot is then

::

    slot = {i, (r - (upper ? offset(i) : 0))[5:0]}

Only the low six bits of the difference are needed, because it always
lies in 0 to 63. The cutoffs are not stored, since the upper bit carries
the only comparison with them that the coder needs. This saves the coder
a third table and a read a token.

Table image
~~~~~~~~~~~

Firmware builds the alias tables, the inverse maps and the offset tables
from its ANS tables and writes them to memory as one 33,792-byte table
image at ``TABLE_IMAGE`` (bits [5:0] of the base taken as 0):

===================  ======================================================
Image offset         Contents
===================  ======================================================
0x0000 to 0x7FFF     inverse map, byte of cluster c and index k at
                     4,096c + k
0x8000 to 0x83FF     offset table, 16-bit little-endian entry of cluster c
                     and bucket i at 0x8000 + 128c + 2i: [11:0] offset(i),
                     [15:12] 0
===================  ======================================================

A cluster that codes no token can hold any bytes. The image must be
written, and the ANS tables with it, before ``START_CODE``.

The second pass loads the image into the macros that the first pass leaves
idle. With I = 4,096c + k for the inverse map and J = 64c + i for the
offsets:

===============================  ====================  =======  ============
Data                             Macros                Row      Bits
===============================  ====================  =======  ============
inverse map, I[6:3] = 0 to 7     u_window_mem0 to 7    I[14:7]  [8b+7:8b],
                                                                b = I[2:0]
inverse map, I[6:3] = 8 to 15    u_chain_mem0 to 7     I[14:7]  as above
offsets, J[2] = 0 or 1           u_head_mem0 or 1      J[8:3]   [16e+15:16e],
                                                                e = J[1:0]
===============================  ====================  =======  ============

The image is read in 528 bursts of four 16-byte beats, in address order,
2,048 beats of inverse map and 64 of offsets. Beat n of the inverse map
(image bytes 16n to 16n + 15) writes row n[10:3] of macros 2(n mod 8) (low
eight bytes) and 2(n mod 8) + 1 (high eight bytes). Beat n of the offsets
writes row n of both head macros, the low eight bytes to
``u_head_mem0``. Every beat is written whole in the cycle after it
arrives, so each macro takes at most one write a cycle and the load runs at
the rate of the read channel. The first pass clears the head table at
``START_PARSE`` and never reads a window or chain word before it writes it
in the same pass, so the image left in these macros needs no clear.

Groups
~~~~~~

The second pass codes the groups of the group table in order of start: it
keeps eight group slots, starts groups 0 to 7, and queues each later group
behind a slot's group as that group nears its end. It takes one token a
cycle from the slots in turn. Each group's stream is written downward from
its end address. Memory writes of different groups can come in any order,
and only the final memory image is specified.

The model's table normalization (frequencies from the counts, used to make
the test cases) is the model's choice and not a function of the block. Any
table that meets the rules above, with the table image built from it, gives
a stream that a JPEG XL decoder reads.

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

================================  =================  ===============
Measured by the model             Sustained          Worst case
================================  =================  ===============
residuals, groups, beats          8,192, 16, 2,048   8,192, 4, 2,048
parse steps                       2,472              8,192
S (residuals per parse step)      3.31               1.00
literal share of steps            80.3 %             100 %
literal share of residuals        24.2 %             100 %
copies, mean length               487, 12.75         0
copies of length 4                36                 0
copies of length 5 to 7           108                0
copies of length 8 to 15          231                0
copies of length 16 to 63         110                0
copies of length 64 to 259        2                  0
tokens                            2,959              8,192
searched positions                4,080              4,092
odd searched positions            1,565              1,991
inserted positions                1,438              4,092
candidates per search             3.03               5.12
candidates per inserted search    1.63               5.12
eight-candidate walks             871                2,246
================================  =================  ===============

Candidates per search count every searched position, including the
positions inside copies, whose searches the hardware starts before the
copy commits. The inputs are those of the first throughput run, and the
figures follow the selection by key (``python3 model/make_cases.py`` at
the commit that introduced it). The worst case was built for a search at
every even position. With the key selection, about half of its pairs
search the odd position, whose hash does not repeat, so its walks are
shorter (5.12 candidates and 2,246 eight-candidate walks against 6.87 and
3,068) and it no longer bounds the chain load.

Throughput derivation
---------------------

The first pass is limited by three budgets. Each is counted per dispatched
search, that is, per searched position whose head read finds it not yet
covered by a committed copy. There is at most one search a pair, so at most
0.5 searches a residual, as in a design that searches every even position.
A search that a later commit covers is
cancelled, and the accesses that it made until then are counted.

Head accesses
   Every searched position reads its bucket once, in order, and every
   inserted position writes its bucket once. That is at most 0.5 reads and
   0.5 writes a residual. The two banks give two accesses a cycle, one a
   bank, chosen by hash bit 0.

Chain reads
   A walk of *c* candidates reads *c* chain entries, the last one to find
   the stop, or seven when *c* is 8. Each lane has one chain port shared by
   its walks, and a read returns in two cycles. The eight chain banks
   also take one whole-word write for every four committed positions.

Window reads
   The compare reads the window word that holds a candidate's first
   residual, and the next word only when every residual of the previous
   word matched, up to the twelve residuals of the compare. The lanes read
   from the word that holds the residual before the candidate, so that the
   first word also gives the one-earlier bit. At alignment 1 to 3 that is
   the candidate's own word, and a candidate costs one read when it fails
   early and up to four when it matches twelve residuals. At alignment 0
   it is the word before, which holds no residual of the compare, so every
   such candidate costs one read more, two when it fails early and up to
   four. The copy that commits past twelve residuals costs one more
   read for every four residuals of its extension. The eight window banks
   also take one write a beat.

At a rate of *R* residuals a cycle there are at most *R*/2 searches a
cycle. On the sustained workload at *R* = 2, a cycle holds one head read
and 0.35 insert writes (1,438 inserted positions for 4,080 searched
positions), 0.67 head accesses a residual, about 2.5 chain reads against
four lane ports and about 5 window reads against eight banks less 0.5
writes. On the worst case at *R* = 1, a cycle holds 0.5 head reads and 0.5
writes (one head access a residual), 2.3 chain reads (4.6 a search) and
4.3 window reads (8.5 a search).

The selection adds one dependency to the selector. A step that is not a
copy of its own search waits for the search of the next position, because
that search may start its copy one residual earlier. This waiting, not a
budget, sets most of the drop against the even-only design.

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
workload  3      1.53        1.03  1.93        3.99         11.3 %  21.1 %   1.5
workload  4      1.63        1.10  2.18        4.57         13.8 %  26.3 %   2.0
worst     3      0.93        0.93  2.12        3.95         8.9 %   22.2 %   0.5
worst     4      0.95        0.95  2.17        4.04         11.5 %  26.0 %   0.5
========  =====  ==========  ====  ==========  ===========  ======  =======  ====

Head, chain and window columns are accesses a cycle, and the losses are the
share of requests that lost arbitration. Per dispatched search the
sustained workload takes 1.35 head accesses, 2.54 chain reads and 5.24
window reads with three lanes. The even-only design gave 1.71 and 1.79 on
the workload and 0.77 and 0.91 on the worst case.

With three lanes the estimate meets the sustained goal by 0.03 residuals a
cycle, a margin smaller than the estimate's error, and the testbench
measures the real figure on the RTL. The worst-case figure of 0.93 is not a
bound, because the worst-case input no longer walks eight candidates at
most searches (section Workloads). No budget is full on the workload, so
the rate is set by latency: the 64-residual lookahead holds at most 32
searches ahead of the commit, and 2,636 of the 4,074 dispatched searches
are cancelled by copies after they used walks and window ports.

The RTL of the selection by key measured 1.353 residuals a cycle on the
workload and 0.799 on the worst case (testbench runs ``workload`` and
``worst`` in Verilator at ef25735, run record 18), so the sustained goal
was missed. As with the even-only design, whose RTL gave 1.512 against the
estimate's 1.71, the RTL reaches about 0.88 of the estimate. Most of the
loss is the wait of a step for the search at i + 1 while that search is
still walking, 1,827 cycles of the 6,047 that the front-end unit bench
counts on the workload. With the searches that end at their head read, the
spread of walks over the lanes and three compare words in flight, the
front-end unit bench measures 1.443 on the workload and 0.813 on the worst
case (run record 18), still short of the goal. On the present RTL the
top-level testbench measures 1.4385 residuals a cycle on the workload and
0.8129 on the worst case, the same in the simulator at 64ffc6a as in
Verilator (run record 21). The coder's figure in the same workload run is
0.9981 tokens a cycle (2,639 tokens in 2,644 cycles with every slot
busy).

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
hasher          two pairs allocated                           none
head_table      one access a head bank                        head (2)
match_lane      one chain read a lane, one window read a      through the crossbar
                walk context
bank_xbar       one access a chain bank and a window bank     chain (8), window (8)
selector        one parse step, two walk results, two         window, extension reads
                dispatches, one near compare
tokenizer       one parse step (one or two tokens)            none
histogram       two token updates in, one update a bank       hist (2, 1R1W)
token_spill     one record word packed, one AXI beat out      staging (2)
ans_coder       one token coded, one read and one write       ANS tables (2); in the
                request, one inverse-map and one offset       second pass window (8),
                read                                          chain (8), head (2)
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
u_head_mem0, u_head_mem1      first pass: clear write (256 cycles after
                              ``START_PARSE``), commit write, sweep read or
                              write when the sweep is four words behind, search
                              read, sweep read or write; second pass: image
                              write during the load, then the coder's offset
                              read
u_chain_mem0 to 7             first pass: chain word write, one lane's chain
                              read (requests of other lanes for the same word
                              are merged); second pass: image write during the
                              load, then the coder's inverse-map read
u_window_mem0 to 7            first pass: ingress write, the selector's
                              extension read, one walk context's window read
                              (merged as above); second pass: as the chain
u_stage_mem0, u_stage_mem1    packer write, reader read
u_hist_mem0, u_hist_mem1      read port: update issue or firmware read; write
                              port: clear, update write or firmware write
u_table_mem0, u_table_mem1    token lookup during a pass, firmware read or
                              merge write between passes
============================  ====================================================

The second pass's requests join the first pass's at each window, chain and
head macro through an OR of enable, write and address. The coder holds its
terms at 0 outside its pass, and the first pass's units are idle in the
second, so no select enters the chain-step loop. The write data are
selected by the coder's registered pass flag, since no loop runs through
them. The inverse-map and offset reads tap the macro outputs beside the
first pass's read paths, and the coder registers what it selects.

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
group base, capped at 8,129, and for each of its two pairs a select bit
(the searched position's bit 0), a valid bit (the pair has a searched
position) and the searched position's hash.

Positions 1 to 3 of a word need residuals of the next word, so a word's
pairs are resolved when the next word of its group is written. Ingress
keeps the whole previous beat in a register and makes the four hashes and
four keys of the previous word from it and the new beat, compares the keys
of each pair and writes the two selections into the previous word. The
hash valid of each position follows from the residuals left in the group,
which the new beat's count and ``tlast`` give. A ``tlast`` word is resolved
from its own beat, because no word of its group follows: only its position
0 can have a hash (with four residuals), so its first pair selects 0 or
nothing and its second pair nothing. An empty group's beat writes nothing
and only queues its length.

Hasher
~~~~~~

Each cycle the hasher takes the next two pairs whose searched position no
committed copy covers, when both lie within 64 positions of the parse
position (32 searches) and their selections are written in the lookahead.
It registers for each pair its searched position (bit 0 from the select
bit), hash, residuals left in the group from that position (capped at 12),
whether the pair has a searched position, its distance limit
min(o, 8,128) and its group offset o (capped at 8,129) for the
one-earlier guard. A pair without a searched position is allocated with
its valid bit 0, so the selector resolves it at once. The cover test
compares the searched position, not the pair's even position, with the
parse position: a pair whose selection is 2k is passed once the parse is
at 2k + 1. Such a pair is still allocated, with its valid bit 0, because
the selector needs its select bit to see that 2k + 1 is not searched.
A pair is taken only when the words through its searched position + 11,
or its group's tlast word, are written, so that the residuals that a
dispatch reads are in the lookahead.
The two possible starts, the next position and the parse position, are
both worked out in full, and the compare of the two only selects the
result. A search whose position a copy has covered meanwhile is dropped.

Head table
~~~~~~~~~~

Searches with a hash are queued by bank, four entries a bank, and issue
one head read a cycle a bank in order. The read data, the search's start
candidate, goes to the selector in the next cycle. An insert writes its
bucket word one cycle after the selector inserts the position, in the bank
of its hash. Buckets hold any position, even or odd, and the unit does not
look at position bit 0.

The clear of all 512 words runs after ``START_PARSE`` and also after the
core reset is released. In both cases ``s_axis_tready`` stays 0 until it
ends. A ``START_PARSE`` during the clear after reset restarts the clear.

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
32,768 positions behind. Age is counted from the position after that
parse position, because the early insert can put a position one ahead of
it into a bucket, which would otherwise look 65,535 positions old.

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
eight taken) and then becomes a compare of window words.

Candidates and searched positions may be odd, so a compare works at every
candidate alignment c[1:0] from 0 to 3 against a search residual at any
alignment. Up to twelve residuals take three words at alignment 0 and four
at the others. The dispatch carries thirteen residuals of the search, from
p - 1 to p + 11. Each compare also gives the one-earlier bit: s[c - 1] =
s[p - 1] and d < o, where o is the search's capped group offset. At
alignment 1 to 3, s[c - 1] is in the first word read. At alignment 0 the
compare starts one word earlier, at the word that holds s[c - 1], for
every candidate. A read of the word before only after the first word has
matched would need a second issue path behind the compare, whose words
are read in order with up to three in flight, so the lanes pay one read
more a candidate at alignment 0 instead (see Throughput derivation). The
bit travels with the candidate's length and distance and with the held
best, and it is not part of the ranking.

The context that checks a candidate is chosen from flops, with one late
term, a restart of the same hash. The chain request therefore leaves out
aborts and the order of a restart's position. A read for a context that
restarts or aborts in the same cycle is granted and then ignored, which
costs that bank one cycle. Each context folds the bank of its candidate
before the choice, so the lane sends the bank with the word. The lane
registers the chain grant and looks at it in the second cycle, together
with the data. A read that lost the arbitration is sent again from the
cycle after that, one cycle later than an immediate retry.

A walk, or a search in the cycle of its dispatch, takes an insert of its
hash only when the insert's position lies before the search position, in
the half of the position range below it. The lane finds this order with a
prefix tree over the borrow of the two positions, and the order must be
exact for every insert that meets a walk which stays busy. A walk can meet
inserts at and above its own position without being dropped, for example
the insert of its own position, made while the parse waits for the walk,
and the insert two positions above an even walk when a copy has left the
parse at the odd position between them, because the early insert then
inserts the next searched position. The abort does not drop the walk in
either case, since its position is not before the even part of the parse
position. A walk that took its own insert would gain a candidate at
distance 0. A walk that took the insert two positions above would change
no token, because the parse has passed its position, but it would free its
context at another time.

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
so the slot is freed and the read is lost.

The request register is loaded each cycle with the next word of one
compare, chosen from the compares as the cycle's grant, returning compare
and push leave them. A compare waits for a word while it is valid, belongs
to the context's present walk, is not finished, passed its record and
distance checks in the cycle before, and has a word left up to its last.
A compare with no word in flight goes first, the lowest entry of those
first, and a candidate pushed in the cycle counts as such a compare in the
entry it is pushed to. A compare with one or two words in flight gets its
next word only when no compare without a word in flight waits and no
candidate is pushed, again the lowest entry first. When no compare waits,
the register is left empty. The word requested is the compare's first word
plus the words issued to it. A word is compared two cycles after its
grant, so at the pick a context has at most two words in flight, counting
the word granted in the cycle and leaving out the one whose compare
returns. A compare with two words in flight is therefore the only compare
of its context in flight.

Every compare of a record's own op writes its length and accept bit, so
the record's clock gate does not wait for the compare, and only the last
compare marks the record done.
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

Lanes send more window requests under the selection (odd alignments and
the word before at alignment 0), which the estimate counts.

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

Each context marks in a flop whether its search is at the parse position or
at the position after it, the two that the step decision waits for (the
search position less the even parse position is below 3). When a mark is
set, the crossbar loads its rotating priority with the lowest marked context
for the window banks and with the lowest lane that holds a marked context
for the chain banks, instead of rotating. Only the D input of the priority
registers changes, so the arbitration and the chain-step loop keep their
logic. A mark lags the parse position by one cycle and the priority by two,
which only orders the grants.

Selector
~~~~~~~~

The selector holds a table of 32 searches, one a pair, indexed by position
bits [5:1], and commits one parse step a cycle from the parse position: a
literal, a copy from a finished search, or a group end. A search is stored
with its position bits [15:6] and its select bit (bit 0), because its index
gives bits [5:1]. A pair without a searched position holds its entry with
the valid bit 0.

The step decision at parse position i follows the parse rules. When i is a
searched position whose result is an accepted copy, that copy is
committed. Otherwise the decision waits for the result of the search at
i + 1, when there is one, and commits the copy at i when that result has
its one-earlier bit set, with its length plus one. The extension past
twelve residuals then stops at 258 residuals from i + 1. Otherwise it
commits a literal. When neither i nor i + 1 is searched, the literal does
not wait.

A searched position p is inserted as soon as no copy found by an earlier
search can cover it, before its own token is known: when the parse
position reaches p, or reaches p - 1 and p - 1 is either not searched or
its search accepted no candidate. Positions are inserted in order, at most
one a cycle. Without this early insert, the search at p + 1 would wait for
the insert of p and p would wait for the result of p + 1. The insert of p
also waits for p's own head read, so that p's search never reads p, and
the bucket's old value, the chain entry of p, is in p's held word.
Inserts follow the committed parse position and are held while an
extension runs, because the parse position then moves inside a copy whose
positions are never inserted. The result of the search at i + 1 is used
for the step at i only once the insert of i, when i is searched, was made
in an earlier cycle, so that the result has seen it. Each cycle
the selector dispatches the two oldest searches whose start is known to free
walk contexts and takes up to two finished walk results. Each search goes to
a free context of the lane with the fewest busy contexts, because the walks
of one lane share its chain port. A dispatched
search's thirteen residuals (p - 1 to p + 11) follow its other fields one
cycle later, read from the lookahead by entry index, which is in time
because a context compares its first window word no earlier than three
cycles after the dispatch.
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

A search whose head read returns no candidate, that is a start at distance 0
or above the search's distance limit, is finished at the head read with no
candidate and is never dispatched, because its walk would stop before the
first compare. The start comes late from the head macro, so it meets only
two compares against the bounds p - limit and p, which come from flops. An
insert reaches such a search as it reaches any finished search with fewer
than eight candidates, through the near compare (section Late commits).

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
for it is never read. A lane drops a search as passed when its position lies
before the even part of the parse position: the context is free in the next
cycle, whatever its walk still holds, unless a dispatch loads it in that
cycle. A context that kept such a walk would change no token and cost only
first-pass cycles.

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

Each insert writes its bucket in the head table and its chain entry into
the chain word in assembly, a 64-bit word in flops. The other entry of its
pair, and both entries of a pair without an insert, are 0. The assembled
word is written whole to its chain bank once both of its pairs are
resolved (inserted, covered by a copy, or without a searched position). Walks read a word
in assembly or in writing through the forwarding mux, so no chain read
returns an entry older than the commit.

Late commits
~~~~~~~~~~~~

A search is started ahead of the parse, so an older position of the same
hash can be inserted after the search read its bucket. The selector sends
every insert to the searches and walks of its hash, one cycle after the
insert. Because an insert can come before the token of its own position
and of the position before it, the insert of p must reach only the
searches of positions above p: the search of p itself and a finished
search of p - 1 are older and must not take it. Position bit 6 alone no
longer tells this, so the match compares the full position offset.

* A search still waiting for its head read or for a context takes the
  insert as its start.
* A running walk puts the insert in front of its candidates and compares it
  without a chain read. If it already holds eight candidates, the one of
  greatest distance is dropped. A second insert before the first is taken
  restarts the walk from the newest insert.
* A finished search with fewer than eight candidates compares the insert
  directly from the lookahead (the near compare), one search a cycle, with
  the same accept function. It becomes the best when it is accepted and its
  length is at least the best length. The near compare also makes the
  one-earlier bit of the insert, from s[j - 1] and the lookahead residual
  at p - 1. The insert register holds s[j - 1], taken with the insert from
  the parse position's previous residual or its own residual, because the
  ring can write the word behind the parse word before the compare.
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

A second pass starts with the table load. The coder reads the table image
in 4-beat bursts and writes each beat into its macros (see section ANS
tables and the second pass). Meanwhile it reads the entries of groups 0 to
7 and the top three record pairs of each, which go to slots 0 to 7 ahead of
their takes, and the two entries staged behind them. Its own reads go first
and are few (10 two-beat entry reads and at most 24 record reads), so the
load takes about 2,112 + 40 cycles plus the read latency of one burst,
whatever the pass's size. Image bursts take
entries in the coder's queue of 16 read tags, so up to 64 beats are in
flight. The same tags carry the first groups' entry and record reads during
the load, so the load keeps pace with the read channel up to a read latency
of 40 cycles (Interface, section Memory latency). The image base is taken from ``TABLE_IMAGE`` at ``START_CODE``. The slots take their entries during the load
and request their records, but no token is issued and ``stat_slots_full``
stays 0 until the last image beat is written, so every slot that has an
entry starts its group in the same cycle. The load is the cost of keeping the alias tables in firmware.
Building them in the coder instead would cost a sequential alias builder
and a fill of 32 KB through byte merges, estimated at a few thousand cells,
which the block's cell count does not leave.

The coder reads each group's 32-byte table entry as one 2-beat burst at
base + 32g. It keeps two entries read ahead. A slot holds a group from the
take of its entry until the group's close is written, and it can hold one
queued group besides. Each slot has its own queued-group fields (end
address, padding and group index), so any number of slots can queue at
once. A group is queued in a slot whose own group has requested its last
record pair, so that its first records arrive while the old group codes
its last tokens. The staged entry goes to the lowest idle slot while there
is one, and otherwise to the lowest slot that can queue it. An empty group
bypasses the slots and goes straight to the closer described below.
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

State loop
~~~~~~~~~~

The coding pipeline serves the slots in turn, one a cycle, so each slot
gets one turn in eight cycles and a state has exactly eight cycles from one
token to the next. A turn issues a token or nothing. A turn without a token
divides by 4,096 with a start of 0 and bypasses both reads (bucket r[11:6],
no upper part), which keeps the state unchanged.

The new state is x' = (q << 12) + slot, with quotient q = x / f. The slot
forms only the low 12 bits of x', so the next token's renormalization test
(x' >> 20 >= f, bits [19:8] of q) and its renormalizing shift (x' >> 16 =
q >> 4) do not wait for it. A restoring divide takes the dividend bits
highest first, so the slot bits enter the next token's divide only in its
last six stages. The alias reads therefore run while the next token of the
slot divides. In the table, cycle 0 is a token's first divide stage, and
the same slot's next token is 8 cycles later.

=====  ============================================  ===========================
Cycle  Token n                                       Token n + 1 of the slot
=====  ============================================  ===========================
-4     issue, record from the cell                   
-3     ANS table read (bank cluster[2])              
-2     table entry out and registered                
-1     renormalization test against q(n - 1)[19:8]   
0-3    divide stages D1 to D4, two quotient bits     
       a stage, dividend bits of q(n - 1)           
4-8    D5 to D9, dividend bits of slot(n - 1)        issue (4), table read (5),
                                                     entry (6), test against
                                                     q(n)[19:8] (7), D1 (8)
9      D10: last two quotient bits, remainder r      D2
       and index k = c + r registered together
10     inverse-map read at (cluster, k), one of      D3
       16 macros
11     byte out, bucket i and upper bit registered   D4
12     offset read at (cluster, i), one head macro   D5 takes slot(n)[11:10]
13     offset out, offset[5:0] registered            D6 takes slot(n)[9:8]
14     subtract r - offset, slot(n)[5:0]             D7 takes slot(n)[7:6]
       registered
15     slot(n) whole                                 D8 takes slot(n)[5:4]
16-17                                                D9, D10 take slot(n)[3:0]
=====  ============================================  ===========================

Without renormalization the dividend bits of D5 to D10 are slot(n - 1),
and with it they are q(n - 1)[15:4], so a renormalized token does not wait
for the slot at all. D10 forms r + c beside its remainder, by adding c to
each of its trial remainders with a carry-save step, so the inverse-map
address leaves D10 in a register. Every macro read is addressed from a
register and its data are registered in the next cycle, so no path runs
from one macro to another. The loop has no spare cycle: the bucket is used
in the cycle after it is registered, and so is the low half of the slot.

The token is issued four cycles before D1, one cycle earlier than the
loop needs, and its table entry is registered before the renormalization
test. No path then runs from the table macro into the compare and the
divisor multiples, as in the coder before the alias mapping, and the test
still takes q(n - 1)[19:8] in the previous token's cycle 7.

The inverse-map byte is selected by one registered select bit for each
byte of the sixteen macros, so that no select register drives the whole
die.

Each cycle therefore holds at most one inverse-map read (the token in its
cycle 10) and one offset read (the token in its cycle 12). A turn without
a token makes neither, and the offset is read only when the upper bit is
1, since the slot uses it only then. The inverse-map
read goes to one of the sixteen window and chain macros and the offset read
to one head macro, so two reads never meet on a macro and no arbitration is
needed. The two reads of one token are two cycles apart.

The new bits of a token (raw bits, and the renormalization word
x'[15:0] = {q[3:0], slot} of the previous token) are formed in cycle 10,
once the previous token's slot is whole in its cycle 15, which is the next
token's cycle 7. They are left-aligned in cycle 11 and joined below the
slot's held bits in cycle 12, and every whole 32-bit chunk becomes a
single-beat write with four strobes, downward from the end address. Each
slot's held bits, chunk address and group index rotate in a ring of eight
registers in step with the turns, so the bit merge, the chunk address
count-down and the close always find their slot at a fixed position. A
take does not write the ring. A group's first token starts its bit merge
from the slot's queued fields, which every take fills, into an idle slot
as well as behind a busy one.

Takes and closes
~~~~~~~~~~~~~~~~

A token that ends its group carries the close itself. Its bits are merged
in its cycle 12 and its chunk address is counted down in cycle 13. In its
cycle 15, when the final state is whole in the slot stage, the closer takes
the state together with the slot's held bits, chunk address and group
index, which are then three places along the ring. One capture point
keeps the state and the stream fields of a close together. The slot's
next turn, in the last token's cycle 4, issues the queued group's first
token
when its first record pair has arrived. That token starts from 0x130000
and does not depend on the closing state, and its bit merge in the last
token's cycle 20 starts from the queued fields. The take of a group thus
overlaps the close of the one before it, and no turn is spent on a close.

The closer is a two-entry queue. It writes the last chunk with the final
state, the last 16-bit word (two strobes) when 16 bits remain, and the
beat-1 entry with the stream start (bytes 5 to 15). The held bits of a
closing group are always 0 or 16, because the padding makes the group's raw
bits a multiple of 16. A last token is issued only while the closer has
room for its close, and the write queue of two entries takes the
pipeline's chunks first and the closer's in cycles without one.

The old coder lost a turn at every close that could not ride on a queued
group's first token (a finish turn), while a taken group waited for its
first records, and while its single shared queue entry or its one staged
entry was busy. At pass start it took groups 0 to 7 one at a time and then
waited for their records. In the new coder the close needs no turn, every
slot can queue, two entries are staged, and the first records of groups 0
to 7 are read during the table load.

=====================  ==========================================================
Cause of a lost turn   When it occurs
=====================  ==========================================================
record starvation      a busy slot's next record pair has not arrived: the read
                       latency exceeds what three cells cover (about 20 cycles),
                       or a group is shorter than its successor's read latency
close wait             the closer holds two closes that have not been written
write stall            the write queue is full and the AXI write channel is slow
pass end               the first slot that runs out of groups holds its last
                       group until the close is written, about two turns
=====================  ==========================================================

The pass end is the one loss that the design leaves in the counted cycles.
With the unchanged definition of ``coder_tokens_per_cycle`` it costs about
two turns a pass, which would give about 0.9993 on the workload's 2,700
counted tokens. The other three causes cost nothing at the bench's read
latencies.

``group_table_base``, ``group_count`` and the table image are read during
the pass, so you must not change them while ``BUSY`` is 1. A start command
during a pass is ignored by the coder and sets ``COMMAND_ERROR``. An AXI
error response does not stop the pass, and read data with an error
response are used as they are, image beats included. The table port serves
firmware only between passes. Its request is held until the acknowledge,
which comes two cycles after the request. A write reads the word and writes
it back with the new entry merged, because the macro has no write mask.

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

The order queue holds an entry for each accepted write request until the
last beat of its burst is taken. A write request is taken in every cycle in
which a client requests, the core is ready, no request waits in the address
skid entry, fewer than four bursts wait for their data and fewer than 16
writes wait for their responses. In any other cycle both requests are
refused. ``wr_data_ready`` of a client is 1 exactly when a burst waits, the
burst at the head of the queue belongs to that client and no beat waits in
the data skid register.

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
held word settles before the synchronized signal that qualifies it. The
functional mode states this by clock pair; the shift mode, where
``scan_en`` is an input of both clocks, states it between the registers of
the two clocks, so that ``scan_en`` keeps its checks from each clock's
arrival at the other clock's registers. An
access takes the request synchronizer (up to three core cycles), the
core's execution, and the acknowledge synchronizer (up to three fabric
cycles) and its fall back again.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the north edge at x = 242 um. On the layout of
commit 99cd667 (run record 15) it drove 25,079 register clock pins, 573
clock gates and 26 SRAM clock pins, and the present RTL has 27,191
``core_clk`` registers (run record 21). The flow's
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

The path adds up to about 360 ps. The stages and delays are those of
99cd667 and are not recorded for later layouts. A register on the free
tree reaches its leaf 7 to 9 stages from the port, since the tree builder
pads free branches to the depth of the gated ones. At 99cd667 the tree had
2,201 buffers (run record 15), of which 1,789 drove the leaf clusters. The
gates sit beside their registers, so each gate's clock pin is a sink of a
free leaf and its own tree stays within its unit.

The tree builder would put the SRAM clock pins on a macro tree of their
own, clocked well ahead of their registers, so the flow takes them off
the clock nets before it builds the tree. Afterwards each SRAM clock pin
gets a BUFx8 beside it, fed from the net of its own tree (free, or behind
its unit's gate) whose arrival brings the pin closest to the mean register
arrival. The token spill's gate clocks both staging macros, which stand
190 um apart in the south row, so ``u_stage_mem0`` has no leaf of that
tree near it and is fed from the gate's root net.

An SRAM pin that is still more than 15 ps late after that gets a BUFx16f
beside its feed in place of the BUFx8, where this brings it closer.

A clock gate's clock pin sits one gate and a leaf cluster ahead of its
registers, about 75 ps, and its enable setup is 64 to 71 ps at SS, against
about 30 ps for a register. After the tree the flow therefore puts BUFx2
cells in front of the clock pin of each gate whose enable misses setup, one
a round. It stops while the gate's registers are still within 40 ps of the
mean register arrival and the paths from them keep 20 ps of setup slack. On
the layout of commit b51421a, 44 gates (the selector's entry start gates
among them) had 73 such buffers (run record 20). The count is not recorded
for later layouts.

``fab_clk`` enters beside ``core_clk`` and drives 1,263 registers. At
99cd667 it did so through 59 buffers in 5 levels (commit fd02bcd, which
wrote this section from that layout).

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
commit 99cd667, run record 15) were as below. The clock tree check passed
again in the release run of 915cfb1 (run record 22), which recorded no
arrivals, so these figures were not taken again.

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
stitches the chains after global placement. There are 44 chains. Each holds
flops of one clock domain and at most 700 flops. Chains 0 and 1 carry the
``fab_clk`` flops and chains 2 to 43 the ``core_clk`` flops. Flops are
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

The die is a 2:1 rectangle of 390.42 x 195.21 um (76,214 um2), with a
core of 386.10 x 190.89 um and a 2.16 um margin of rows round the core.
The outline was sized at 46% starting utilization from the synthesis of
commit ba13101 and is fixed from RTL freeze on, so later RTL changes are
placed in it and their utilization is reported against it
(``make check-cells``).

==========================  ======================================
Quantity                    Synthesis of ba13101 (RTL freeze)
==========================  ======================================
cells                       128,235
registers                   26,342
macro area                  15,235 um2
core area                   73,703 um2
starting utilization        46.1%
==========================  ======================================

Size
~~~~

The requirements estimate about 50,000 standard cells. The first synthesis
of the whole RTL gave 178,987 cells with four lanes, and three lanes, the
smallest accepted count, gave 127,711 once the front end gated its register
groups and the coder kept fewer record bits. The planned size is therefore
128,000 cells at three lanes, and the specification's cell limit is twice
that. Neither padding nor a cut in function moves the count. The netlist is
flat, so only registers can be given by unit. Registers make a fifth of the
cells, and the search table, walk contexts, held head words and the coder's
eight slots hold most of them.

=====================  =================  =================
Unit                   Registers, four    Registers, three
                       lanes (4b73484)    lanes (ba13101)
=====================  =================  =================
ans_coder              6,874              5,007
selector               4,469              4,362
head_table             2,735              2,612
match_lane (each)      2,254              2,297
ingress                1,775              2,189
histogram              1,158              1,038
ring_pipe              1,154              1,154
token_spill            872                877
bank_xbar              not listed         607
axi_master             not listed         641
tokenizer              not listed         450
other units            not listed         424
all units              29,282             26,342
=====================  =================  =================

=======================  ========  ==========  ======
Synthesis                Cells     Registers   Lanes
=======================  ========  ==========  ======
4b73484 (first)          178,987   29,282      4
coder rework             164,297   27,134      4
ab1ac8c                  127,711   24,882      3
ba13101 (RTL freeze)     128,235   26,342      3
bc865a2 (key selection)  145,641   28,454      3
f720f6b (rate attempt)   146,779   28,454      3
=======================  ========  ==========  ======

The alias coder and the key selection after freeze added 2,112 registers.
The registers by unit above were not counted again.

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
wide, which leaves about 31.8 um between pairs in the fixed core. The chain banks
take the four positions nearest the centre in each row, with the head banks
beside them in the north row and the staging macros in the south row. The
middle band, 190.89 - 2 x 42.0 = 106.89 um high, holds the logic. The ANS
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
logic                    average   core       about 3     5.4 um (M5),
                                              W/mm2       10.8 um (M6)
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
it, so the macros use 5.4 um. With M5 at 10.8 um over the logic as well, the
rows beside a macro's halo ended up to 8.8 um from the nearest M5 strap and
were fed from one side only: a clock buffer at such a row end under the south
macro row dropped 21.7 mV on VSS (3.09%), against 17.2 mV elsewhere. M5 over
the logic therefore runs every 5.4 um, which leaves no row end more than
5.4 um from a strap; the drop is then 2.22% on VSS and 2.64% on VDD (run
record 23).
M6 over the logic stays at 10.8 um.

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

Each change touches logic between named nets, which synthesis keeps
(the ``keep`` attribute), so that no other logic is merged across them and
a change can be made on the routed database without resynthesis of its
neighbours.

========================================  ==================================
Kept net                                  Use
========================================  ==================================
``accept_length``, ``accept_distance``    inputs of each walk's accept rule in
                                          ``match_lane`` (ranked length, distance
                                          of the finished compare)
``accept_result``                         output of each walk's accept rule
``near_accept_length``,                   inputs of the near compare's accept
``near_accept_distance``                  rule in ``selector``
``near_accept``                           output of that rule
``clipped``                               one bit a lane in each histogram bank,
                                          set where an add clips a count at
                                          65,535
``status_write``                          write-one-to-clear enable of
                                          ``STATUS``
========================================  ==================================

A change lists its points in ``eco/ecoN/points``: the kept nets whose
function changes, the registers whose inputs change, and the kept nets at
which the new logic starts. The layout stage copies the revised netlist's
gates between these points into the routed database, and new registers
take their place on existing clock leaves and chains.
