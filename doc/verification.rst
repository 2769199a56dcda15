Aalst-ENC verification
======================

Testbench
---------

The top-level testbench ``aalst_enc_tb`` drives every port of ``aalst_enc``
and checks every output. It was written from the Aalst-ENC specification and
the Aalst-ENC interface alone, and it reaches the design only through its
ports. Its inputs are the cases in ``tests/cases/``, which the reference
model generates. On top of comparing memory images with the model, the
testbench parses every case again by the parse rules and decodes every
stream back to the input residuals, so a fault shared by the model and the
RTL still shows.

You build it with Verilator from the RTL files, the macro models and the
file list ``tb/files.f``, and run it from the repository root:

::

    verilator --binary --timing -j 2 --timescale 1ns/1ps --top aalst_enc_tb \
        -f tb/files.f RTL_FILES -o aalst_enc_tb
    obj_dir/aalst_enc_tb +test=workload +period_ns=1.0

``+period_ns`` sets the core clock period and defaults to 1.0.
``+trace_axi`` prints every AXI address handshake. A run prints its
progress and ends with ``BENCH PASS``, or with one ``BENCH FAIL`` line that
gives the first mismatch (address, expected and received value). The same
file list runs in the simulator through the make include in ``tools/``.

Parts
~~~~~

====================  ==========================================================
File                  Contents
====================  ==========================================================
aalst_enc_tb.sv       Top, resets, firmware steps and the runs
tb_clocks.sv          ``core_clk`` from ``+period_ns``, ``fab_clk`` at 2.0 ns
                      starting 0.37 ns after ``core_clk``
tb_stream_driver.sv   AXI4-Stream source with random gaps or long stalls, and
                      random data while ``s_axis_tvalid`` is 0
tb_axi_memory.sv      AXI4 slave with 1 MiB of 16-byte words at the case's
                      memory base, random ready and latency on every channel,
                      address before data or data before address, and SLVERR
                      on a chosen burst
tb_ahb_master.sv      AHB-Lite master with single transfers of any size and
                      incrementing bursts with IDLE and BUSY cycles
tb_monitor.sv         Protocol checks of every output port
tb_decoder_pkg.sv     Reference parse, token records, group table, alias tables
                      and stream decoder
tb_generator_pkg.sv   Random cases, firmware's normalization, table image and
                      edge tables, stream placement
tb_pkg.sv             Case reader, memory image and register map
====================  ==========================================================

The stall profiles set the stream gaps and the memory's ready rate and
latency together:

==========  ==================================================================
Profile     Behaviour
==========  ==================================================================
fast        Input every cycle, every ready 1, responses after 2 cycles
random      30% input gaps, ready 60% on each channel, latency 1 to 24
bursty      Stalls of up to 120 cycles on the input and 150 on each channel
aw_first    Write data is refused until its address has been taken
w_first     A write address is refused until all of its data has arrived
slow        70% input gaps, ready 25%, latency 10 to 60
==========  ==================================================================

Firmware steps
~~~~~~~~~~~~~~

Each case runs through the steps that firmware takes:

#. Write the spill base, group table base, group count and interrupt
   enables. For a ``KEEP_COUNTS`` case, write ``hist_init.hex`` into the
   histogram.
#. Queue the beats, check that none is taken, and set ``START_PARSE``.
#. Wait for ``irq``, check ``STATUS``, clear it and see ``irq`` fall. Check
   that exactly the case's beats were taken and that ``TOKEN_TOTAL`` is right.
#. Read the 512 histogram counts and compare them with ``hist.hex`` and
   with the counts of the testbench's own parse.
#. Normalize the counts that were read into one ANS table per cluster and
   compare the 512 entries with ``table.hex``. Write them into
   ``ANS_TABLE``, unless the block already holds exactly these entries and
   no core reset has come since.
#. Build each cluster's alias table from its frequencies, then the inverse
   map and the offset table from the alias table, and compare the
   33,792-byte table image with ``table_image.hex``. Write it into the
   memory at the image base (bits [5:0] taken as 0, which the ``small``
   case sets to 0x2A) and the base into ``TABLE_IMAGE``.
#. Write the stream end addresses of ``stream_end.hex`` into the group
   table and compare the memory with ``memory_pass1.hex``.
#. Set ``START_CODE``, wait for ``irq``, check the image load, compare the
   memory with ``memory.hex``, and decode every group.

The normalization is the one of the reference model. In each cluster with a
nonzero total T, a token with count n > 0 gets max(1, floor(4096 n / T)).
While the sum exceeds 4,096, the largest frequency (the lowest token on a
tie) is reduced by one. The token with the largest count (the lowest token
on a tie) then takes the rest up to 4,096. Cumulative starts follow in
token order, and a token with count 0 and every entry of a cluster without
counts are 0. The image bytes of such a cluster are written as 0.

While building the inverse map, the testbench checks that every slot of the
alias table gives a token and an offset inside that token's frequency and
that every index k is given by exactly one slot. The image load of every
second pass is watched on the read channel. It must read 528 bursts of four
beats at the image base plus 64n in increasing n. No token is coded before
the load ends, so no write of the pass may be handed over up to the last
image beat, with one exception. An empty group depends on no table and goes
straight to the closer, so its state word (at its stream end less 4) and
its beat-1 entry can be written during the load. Every write handed over up
to the last image beat must be one of these two writes of an empty group,
and the run prints how many there were.

The decoder checks each group-table entry (residual and token counts, spill
address, raw-bit sum, stream start and end, reserved bits), each spilled
record against its own parse, the padding records, and each stream. It
builds each cluster's alias table from the frequencies of the tables that
firmware wrote, as a JPEG XL decoder does, and never from the image. It
reads the stream through that table, checks the final state 0x130000 and
the zero padding, and rebuilds the residuals from literals and copies. A
copy may start at any position and have any distance up to 8,128 within the
residuals already rebuilt.

The testbench's parse follows the Aalst-ENC specification, sections
Selection and Parse rules. Each pair searches the position with the
smaller selection key, the even one on a tie. A copy found at i + 1 starts
at i when the residual before its source equals s[i], which the testbench
checks as the hardware does, as a distance below the group offset of i + 1
capped at 8,129. That is the same as j >= 1 for every distance up to 8,128.

Case files
~~~~~~~~~~

Each case folder holds text files of hexadecimal values, one a line, with
``//`` comments. ``params.hex`` has 16 lines: memory base, spill base,
group table base, group count, beat count, token total, residual count,
1 for a ``KEEP_COUNTS`` case, table image base, and seven lines of 0.
``table_image.hex`` has 2,112 lines of 32 digits, line n being the image
bytes 16n to 16n + 15 as one little-endian 128-bit word, the same form as
the memory images. ``memory_pass1.hex`` and ``memory.hex`` are sparse:
``@index`` sets the 16-byte word index from the memory base, and each line
after it is one word. Both memory images hold the table image.

Port checks
~~~~~~~~~~~

The monitor runs in every run once the first reset has acted:

* ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_arvalid`` are held with
  their payload until the handshake.
* After an edge that sampled the core reset, ``s_axis_tready`` and every AXI
  valid and ready are 0.
* ``ring_e_valid`` and ``ring_e_data`` repeat ``ring_w_valid`` and
  ``ring_w_data`` two fabric cycles later while ``fab_rst_n`` was high at
  both stages. Otherwise ``ring_e_valid`` is 0.
* ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 during the fabric reset and in
  every cycle without a data phase. An ERROR response takes two cycles.
* No valid, ready, ``irq`` or AHB response is unknown.

The memory model checks that every burst is INCR with 16-byte beats, lies
inside the memory window, does not cross 4 KB, and has ``m_axi_wlast`` on
its last beat only.

Runs
~~~~

Every run decodes every stream of every second pass through the alias
tables (review 10 and 17) and reparses every case by the selection key
(review 18). Rows 26, 28, 32, 33 and 35 of the review name every bench run
as their test.

====================  ============  =================================================  ==========
Run                   Case          Checks                                             Review
====================  ============  =================================================  ==========
``workload``          workload,     Both passes at full rate, all figures, power       1, 8, 18,
                      odd_rows      activity. The run is given ``+figures_only``,      23, 27,
                                    so it is judged on its function alone. A           29, 30,
                                    first-pass figure below its goal is printed and    44, 45,
                                    left to sign-off's goals and the rate check of     51
                                    ``make sim``. Without the plusarg the miss fails
                                    the run at its end, after the second pass and
                                    case odd_rows. Case odd_rows runs
                                    under the fast profile: a 1,001-residual row
                                    repeated twice and three times, which the model
                                    codes 99.7% and 99.8% as copies at the odd
                                    distance
``worst``             worst         Both passes, worst-case figure                     2, 27
``groups``            groups,       Groups of 0 to 5 residuals and runs across tlast;  3, 4, 9,
                      align3,       far 5-residual and near 4-residual candidates at   18, 19,
                      repeats,      alignment 3; repeats at distances 2 and 4. Case    30
                      distance,     distance under the bursty profile: periods of 1
                      empty_last,   to 4 residuals from four start offsets, coded as
                      empty_copy,   copies at a multiple of the period, and zero runs
                      empty_random  that start at odd and even positions. Then groups
                      1 to 4        of full beats closed by a tlast beat of no
                                    residual (``s_axis_tkeep`` 8'h00, or a value
                                    without a whole pair of ones). Case empty_last is
                                    one group of 8 residuals. In case empty_copy a
                                    group of 64 ends in a copy at 58 that its end
                                    cuts at 6, and the next group starts with the
                                    residuals after the copy's source. The four drawn
                                    cases, under the fast, random, bursty and w_first
                                    profiles, have one to six groups, most of them
                                    closed so and ending in a copy, and empty groups
                                    after such a beat. A pass that does not end fails
                                    at the first-pass interrupt time-out
``stalls``            edges,        Case edges under the six stall profiles, case      9, 18, 21,
                      groups,       groups under w_first and case hazards under        22, 30,
                      hazards,      bursty, with the same memory image each time.      37 to 43
                      second_image  The next pass's beats wait at the input from
                                    the end of each first pass. Case edges has
                                    groups of 1, 2, 3, 5, 6 and 7 residuals, zero
                                    runs across tlast, and two searches whose
                                    candidate is the group's first position while
                                    the residual before the search equals the
                                    previous group's last. Case second_image runs
                                    after the second pass of case hazards without a
                                    reset, and again
                                    after its own second pass and a core reset alone.
                                    Both times its memory must equal the model's,
                                    which parses from an empty head table
``reset_core``        small         Core reset of 20 cycles in the head-table clear,   6, 12
                                    in the input, in a write burst and halfway
                                    through the table load of the second pass; an
                                    access in the first fabric cycle after each;
                                    register reset values. After the cut load,
                                    firmware writes the registers and tables again,
                                    and the next second pass must load the whole
                                    image from its first burst. A clean run after
``reset_fab``         small         Fabric reset of 10 cycles in the input, at the     6
                                    end of the first pass and a third of the way
                                    through the table load; the write in the first
                                    cycle after it is taken; the load and both passes
                                    finish with the right memory; the ring recovers
``reset_both``        small         Random traffic on every input before any reset,    5
                                    both resets together, a read in the first cycle
                                    after, register reset values, a clean run
``bridge_reset``      small         Each reset in each cycle of a register transfer:   5, 20
                                    a write takes effect once or ends with ERROR and
                                    is never replayed, a start command is never taken
                                    twice. A fabric reset in each cycle of a
                                    histogram or table read or write: the word holds
                                    the old or the new value, a read changes nothing,
                                    and a later write is not undone
``saturate``          saturate      ``KEEP_COUNTS`` with counts saturating at 65,535
``firmware``          small,        Capability, reserved bits (``TABLE_IMAGE``         17
                      edges         included), unmapped addresses and sizes,
                                    histogram and table access while busy, start
                                    while busy, both start bits, W1C status,
                                    interrupt enables, SLVERR on a write and a read.
                                    In the table load: SLVERR on image burst 200
                                    raises ``irq`` through ``AXI_ERROR`` while
                                    ``BUSY`` is 1, the load goes on and
                                    ``CODE_DONE`` must follow, polled in
                                    ``STATUS``; ``STATUS``,
                                    ``TABLE_IMAGE`` and an ERROR for histogram and
                                    table accesses; a new ``TABLE_IMAGE`` written in
                                    the load acts from the next pass only, which
                                    reads the image moved there. Case edges with
                                    firmware's own tables, decoded without a model
                                    image (see below). After a core reset, passes of
                                    no group with and without ``KEEP_COUNTS``. The
                                    read after the first read that shows
                                    ``PARSE_DONE`` must show ``BUSY`` 0. It samples
                                    ``STATUS`` several core cycles later, so a
                                    ``BUSY`` that outlives ``PARSE_DONE`` by less
                                    than a read is not seen. A ``START_CODE`` written
                                    on the first read that shows ``PARSE_DONE`` must
                                    run the second pass of case small, and a
                                    ``START_PARSE`` its first pass, whose beats wait
                                    at the input through the pass of no group. Both
                                    must end with the model's memory image
``sweep``             sweep         Positions past 65,536 with odd and even searched   13
                                    positions
``random``            generated     Two random cases of up to 20 groups, with sizes    4, 19, 30
                                    from 0 to 9,000, noise in the unused ``tkeep``
                                    bits of tlast beats and repeats beyond the
                                    maximum distance. The tables and the image are
                                    built from the counts, and the records, streams
                                    and the absence of stray writes are checked
                                    against the bench's own parse. Group 0 of the
                                    second case ends in 30 back-to-back copies of
                                    length 4 whose two tokens fall in histogram bank
                                    0 on new words, which makes the histogram hold
                                    back the tokenizer. In group 1 a search finds
                                    seven candidates by its walk and two by late
                                    inserts, and only the oldest, which the newest
                                    eight leave out, matches. Both groups are drawn
                                    so that every planted source, copy and candidate
                                    is the searched position of its pair, and the
                                    run fails unless group 0 parses to 30 such
                                    copies and the search of group 1 has exactly
                                    nine candidates. In both cases the
                                    middle group's group-table entry starts at a
                                    2 MB boundary
====================  ============  =================================================  ==========

================  ==========  ====================================================
Case              Run         Contents and expected figure
================  ==========  ====================================================
``distance``      groups      Periods of 1 to 4 residuals from four start offsets,
                              and zero runs that start at odd and even positions.
                              Every period body is coded as copies at a multiple
                              of its period (a constant run at distance 1 or 2,
                              because on equal keys the even position is searched)
``edges``         stalls,     Groups of 1, 2, 3, 5, 6 and 7 residuals, zero runs
                  firmware    across ``tlast``, and twice a search at p (31 and 32)
                              whose candidate is the group's first position while
                              s[p-1] equals the previous group's last residual.
                              The step at p - 1 is a literal and the copy starts
                              at p with distance p
``odd_rows``      workload    A 1,001-residual row repeated twice and three times
                              in two groups. The model codes 99.7% and 99.8% of
                              the repeated rows as copies
``hazards``       stalls      A copy extended over the pair (112, 113), whose
                              searched position must stay uninserted (a later
                              repeat of it is coded at distance 148, not 48);
                              four copies that end at 4a - 1 before a period-2
                              run, coded with a copy at 4a + 1 of distance 2 that
                              starts one earlier; and eight-candidate walks
                              followed by repeats that end 9 to 11 residuals past
                              searched positions at every alignment
``second_image``  stalls      A three-value image of 6,095 residuals to run after
                              another case's second pass without a reset. Its
                              tokens must equal the model's from an empty table
``sweep``         sweep       Regenerated, positions past 65,536 with odd and even
                              searched positions
================  ==========  ====================================================

The figures are printed by ``python3 model/make_cases.py``. The
front-end unit bench (``tests/unit/front_end/run.sh``) already runs every
one of these cases against the model's parse under its stall patterns.
Whether
``second_image`` shows stale head data depends on what the second pass
leaves in the head macros, which was not checked.

The edge tables of run ``firmware`` are chosen from the counts of case
edges. A cluster that counts one token gives it 4,096, so the state never
changes on it. The first cluster that counts three tokens or more below
token 63 gives 1 to its lowest token, exactly 64 to the next, 65 to its
highest and 2 to the others, and a token below the highest takes the rest.
The highest token is then the last overfull bucket and token 63 the last
underfull one, so the highest keeps one slot of its own bucket and has 64
in bucket 63. Every other cluster gives 64 to each of its 64 tokens. With
the counts of case edges this gives one token in cluster 4, 64 equal
frequencies in cluster 7, and tokens 0, 1 and 47 of cluster 0 with 1, 64
and 65. The run fails if the counts give no cluster for one of the shapes,
or if the alias tables do not show each shape as described. The streams are
placed by the testbench and checked by decoding, and no word outside the
group table, records, streams and image may be written.

The Review column gives the findings of the Aalst-ENC design review that
each run covers. Run ``random`` draws a new case for each seed, so it has
no expected memory image from the model and relies on the testbench's own
parse and decoder.

Figures
~~~~~~~

The figures follow the Aalst-ENC specification, section Throughput. The
testbench cannot see ``PARSE_DONE`` itself, so a first-pass interval ends
at the last AXI write response of the pass, which is the event that sets
it.

The statistics registers are checked after every pass. ``PASS_CYCLES``
must lie between the span in which the pass must have run and the cycles
from the start write to the interrupt. For the first pass that span runs
from 256 cycles before the first beat to the last write response, and for
the second from its first AXI request to its last write response.
``CODE_FULL_TOKENS`` may not exceed ``CODE_FULL_CYCLES``, which may not
exceed ``PASS_CYCLES``, and both are 0 for fewer than eight groups.

=======================================  =========  ==========================================
Figure                                   Run        Measured as
=======================================  =========  ==========================================
``match_lanes``                          workload   ``CAPABILITY`` bits [3:0]
``first_pass_symbols_per_cycle``         workload   Residuals over core cycles from the first
                                                    beat taken to the last write response
``first_pass_worst_symbols_per_cycle``   worst      The same for case worst
``coder_tokens_per_cycle``               workload   ``CODE_FULL_TOKENS`` over
                                                    ``CODE_FULL_CYCLES``
=======================================  =========  ==========================================

Beside ``coder_tokens_per_cycle`` the workload prints ``PASS_CYCLES`` of
its second pass as a progress line (``second pass: PASS_CYCLES n for the
whole pass, table load included``). It is not a figure and has no goal.

Limits
~~~~~~

The testbench does not check the following:

* Scan, ``test_mode`` and the ``shift`` mode. ``scan_en``, ``test_mode``
  and ``scan_in`` stay 0 and ``scan_out`` is not read.
* The time until the core is ready after its reset (at most 8 cycles), and
  the 256-cycle head-table clear. Both show only as the time before the
  first beat is taken.
* The order of memory writes. Only the final image of each pass is
  compared.
* After a core reset, an access in the first fabric cycle may end with
  ERROR while the fabric side still sees the core in reset. The testbench
  takes OKAY or ERROR and checks that only an OKAY access had an effect.
* Writes to read-only registers, for which the interface gives no response.
* Exact values of ``CODE_FULL_CYCLES`` and ``CODE_FULL_TOKENS`` beyond
  their ratio.
* Ring data in the two cycles after a fabric reset.
* Latency and throughput beyond the figures. The specification gives no
  cycle bound for a parse step, a crossbar grant or a write request, so a
  change that only delays them passes every run as long as the result and
  the port rules hold.
* The row mapping inside a macro. Firmware and the coder reach the ANS
  tables through the same address pins, so a permuted row is not seen at
  the ports.
* The streams of a second pass that ends with ``AXI_ERROR``, which the
  Aalst-ENC interface leaves undefined. The memory model answers the image
  burst with SLVERR but with the right data, and firmware then restores
  the memory of the first pass and codes again.
* Where the image is held. The testbench sees only the reads of the image
  and the streams that follow, so a load that writes the wrong macro rows
  shows only through wrong streams.
* Stale data in the head macros after a second pass is seen only through
  case ``second_image``, whose tokens would change if a first pass read a
  head word that the table load had written.
* The image-load check accepts an empty group's state word and beat-1
  entry before the last image beat. On a local copy of the testbench that
  takes group 0 of case groups as not empty, runs ``groups`` and
  ``stalls`` failed with ``write at 12345a8000 in core cycle 21625, before
  the last image beat at 25197, is no close of an empty group``. It has not
  been seen to fail on a token chunk written during the load, because no
  RTL at hand writes one.
* The candidate count of the ``random`` drop group (exactly nine) has not
  been seen to fail by itself. A local copy of the generator that does not
  make the walked candidates the searched positions of their pairs failed
  earlier, at the literal check of the same group (``group 1 of 544
  residuals parses to 542 tokens, built for literals alone``). The copy
  count of the copy group was seen to fail on the generator built for even
  positions (``group 0 parses to 12 copies of length 4 in histogram bank 0,
  built for 30``).
* The late inserts of group 1 of the second ``random`` case are late only
  by their place in the group. The testbench sees the candidate count of
  the search in its own parse, not the timing of the inserts in the
  selector.

Run time
~~~~~~~~

The twelve runs took 45.4 s together in Verilator in ``signoff run
signoff/aalst_enc.toml --only lock,design,bench -j 8`` at 52b82a5, above
the 40 s beyond which the sign-off command notes that gate-level
simulation and the mutant draw slow down. Runs ``groups`` and ``firmware``
grew with the cases of the parse mends (run record 26). The seconds in the
table are each run's time at cd66198 (run record 27), before those cases,
when the twelve took 32.3 s, and the core cycles are those of 52b82a5.
The patched copy of eco2 took 50 s for its twelve runs in its level at
44f8914, beside the level's other groups (run record 29).

==============  ==========  ===================
Run             Seconds     Core cycles
==============  ==========  ===================
workload        2.4         66,687
worst           2.2         49,849
groups          6.0         334,547
stalls          8.3         258,395
reset_core      1.8         52,787
reset_fab       0.8         24,055
reset_both      1.0         26,063
bridge_reset    1.7         45,157
saturate        1.3         39,783
firmware        3.0         142,335
sweep           1.8         45,767
random          2.2         62,509
total           32.3
==============  ==========  ===================

``make sim`` runs the same twelve runs in the simulator, the workload run
with ``+figures_only`` as in ``design.json``. It then judges the workload's
first-pass rate with ``scripts/check_workload_rate.py``, under the key
``sim_workload_rate`` of ``signoff/pending`` (section Own sign-off checks).
The check reads the run's ``FIGURE`` lines, needs the run to have passed,
and fails below 0.5 residuals a cycle a lane. At cd66198 ``make sim``
passed all twelve runs and reported the listed miss of 1.4385 in 20 s at
six threads (run record 27).

Runs ``stalls`` and ``groups`` take half of the time. Each case costs about
22,000 core cycles for the 512 histogram reads and 512 table writes through
the bridge and about 2,200 for the table load, which is why firmware leaves
tables that the block already holds. No run was shortened yet, because
each way to do it (fewer profiles for case edges in ``stalls``, fewer
cases in ``groups``) drops a check that a review row relies on.

The Verilator build of the testbench with the alias decoder and the
firmware steps took 49 minutes when these were added (commit 67dc172), with
the compiler at 4.2 GB, against 17 minutes for the testbench of run
record 17 (872789c). Almost all of it is
spent on the one coroutine into which Verilator inlines every run (346,000
lines of C++). Verilator cannot keep a task that waits on a clock out of line, so
only fewer call sites of the case tasks would shorten it, which was not
done.

Checkers against the model
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/unit/bench/bench_check_tb.sv`` runs the testbench's parse,
normalization, image builder and decoder on every case without the design,
as if both passes had given the model's memory. You run it with
``make bench-check``, which takes under a second in the simulator. For
each case it reparses the residuals and compares the counts with
``hist.hex``, normalizes ``hist.hex`` and compares the tables with
``table.hex``, builds the image and compares it byte by byte with
``table_image.hex``, and decodes every stream of ``memory.hex`` through its
own alias tables. It also builds the edge tables of run ``firmware`` from
the counts of case edges and checks their shapes. On case workload it
then sees each check fail once:

=========================================  ========================================================
Bad input                                  Miss reported
=========================================  ========================================================
table entry of cluster 7 token 0 raised    ``table entry of cluster 7 token 0 is 00000044 from the
                                           counts, table.hex gives 00000043``
bit 0 of table image byte 0x640 inverted   ``table image byte 00000640 is 64, table_image.hex
                                           gives 65``
one bit of group 0's stream inverted       ``group 0 token 173: stream decodes to 074d0007,
                                           reference parse gives 0765c06d``
=========================================  ========================================================

Two more bad inputs were tried by hand. The cases of commit ``cf96835``,
which the model generated for a search at every even position, make the
reparse fail (case groups: ``hist.hex gives 50 for cluster 0 token 0, the
reference parse 47``; small and repeats fail the same way). The RTL before
the alias coder, which coded slots in cumulative order, was the second. It
cannot run a second pass, because it has no ``TABLE_IMAGE`` register
either (``write of 00070000 to 00000034 ended with ERROR`` in run
``worst``, whose first pass matches the model), so the alias decoder has
not been seen to fail on a stream in cumulative order in the top-level
testbench. On the present RTL, which codes in alias order, the decoder
passes. The workload run in the simulator at 64ffc6a prints ``decoded 2
groups through the alias tables: tokens, records and residuals match``,
and the clean-clone run of ``make ci`` at 08d0a10 passed every other bench
run in the simulator (run record 21).

Own sign-off checks
-------------------

The sign-off command judges the testbench, the netlists and the layout.
Five short checks of the project's own cover what it does not measure. You
run them together with ``make own-checks``, or each one by its target.
``make signoff`` runs them after the sign-off command of each revision,
together with the clock tree check (specification, section Clock tree).
Every check prints its progress and fails on a miss as well as when it
cannot run (a missing file or tool, a crash, a time-out or a line that it
cannot read). The Python scripts exit with 1 on a miss and with 2
when they cannot run. ``make own-checks-fails`` runs each of the five checks and the late-change
cell check (section Late changes) on its bad input in ``tests/cases/`` and
passes only if every check reports a miss there, not a run that cannot
finish.

A check runs under its key through ``scripts/listed.sh``. A row of
``signoff/pending`` for such a key lists one miss and begins with the
figure that it accepts, for example ``49.5%`` for the starting utilization
or ``1.4385`` for the workload's rate. The script hands that figure to the
check, which exits with 3 when that miss, no worse than the figure, is all
that it finds. Only then is the result a listed miss. Any other fault, a
worse figure, a check that cannot run and a listed check that passes all
fail, listed or not. These keys have rows now:

=====================  ============================  ==========================================
Key                    Check                         Accepted miss
=====================  ============================  ==========================================
``check_floorplan``    ``make listed-floorplan``     starting utilization up to 49.5%
``cell_check``         ``make listed-cells``, and    starting utilization up to 49.5%
                       the own checks of each
                       revision
``sim_workload_rate``  ``make sim``                  first pass down to 1.4385 residuals a cycle
=====================  ============================  ==========================================

``make check-floorplan-fails``, ``make check-cells-fails`` and ``make
check-workload-rate-fails`` run each of these checks on its bad inputs under
its key as well, and once with an input that does not exist. They pass only
if the check still exits with 1, or with 2 where it cannot run. ``make
listed-floorplan-fails`` gives the floorplan check the placed DEF with the
starting figures of ``tests/cases/bad_start_floorplan.txt`` (51.2%), which
it must fail as over the accepted figure. The rate check's bad input,
``tests/cases/bad_workload_run.txt``, holds the bench lines of the workload
run on the copy of ``make check-lane-abort-fails`` (1.4117 residuals a
cycle).

==========================  ==========================  ==========================  ==============================
Check                       Target                      Reads                       Bad input
==========================  ==========================  ==========================  ==============================
Scan shift                  ``check-scan-shift``        ``final.v`` (else           ``bad_shift_chains.txt``
                                                        ``placed.v``), chain list
Four-state reset            ``check-four-state-reset``  RTL                         ``unreset_control/aalst_enc.sv``
Threshold mix and           ``check-cells``             synthesized netlist,        ``bad_cells.v``,
utilization                                             ``final.def`` (else         ``bad_cells.def``
                                                        ``placed.def``)
Floorplan of the routed     ``check-floorplan-routed``  ``final.def``, chain list   ``bad_routed_floorplan.def``
layout
Crossing forms              ``check-crossing-forms``    ``final.odb``,              the shift mode, where the
                                                        ``final.spef``,             forms differ
                                                        constraints
==========================  ==========================  ==========================  ==============================

Crossing forms
~~~~~~~~~~~~~~

The functional mode states its crossings by clock pair
(``constraints/crossings.sdc``), and the shift mode and the flow by the
register lists of ``constraints/crossings_registers.sdc``. The check
``flow/crossing_paths.tcl`` reads the routed database at the slow corner
with the mode's constraints and one of the two files in place of the one
that the mode sources, and writes every timed path between the two clocks:
for setup each pair of startpoint and endpoint with the kind of requirement
that bounds it (a path delay or the clocks' edges), and for hold each path
that is still checked. ``scripts/check_crossing_forms.py`` passes when the
functional mode's two tables are the same. The bad input is the shift
mode, where ``scan_en`` is timed from both clocks: under the clock pairs
its 27,764 paths from the fabric clock to core registers and 1,263 from the
core clock to fabric registers lose their hold checks and take a path
delay, so the tables differ and the check fails. The check reads only the
slow corner, and a difference that only another corner's delays would
show cannot exist, since the tables hold no delays.

Scan shift
~~~~~~~~~~

``scripts/check_scan_shift.py`` simulates the stitched netlist in
Verilator. The cell models are written by Yosys from the slow-corner
Liberty that the flow uses, the macros come from ``rtl/mem/models/`` and the
clock gate from ``rtl/lib/models/``. A generated top holds ``test_mode``
and ``scan_en`` at 1 and every other input at 0, and the harness
``tests/scan/scan_shift.cpp`` drives the clocks and ``scan_in``.

Every chain gets a random bit in every cycle. The shift runs in four
phases: both clocks, ``core_clk`` alone and ``fab_clk`` alone, each for the
longest chain plus 64 cycles, and both clocks again for the longest chain.
Where both clocks pulse in one cycle, the ``core_clk`` pulse comes first.
Every bit of each ``scan_out`` is compared with the bits that entered the
chain on its own clock, delayed by its length, both as given in
``build/flow/reports/scan_chains.txt``. While the other clock pulses alone,
the output must hold. The stitching feeds each scan input from the previous
flop's QN, so a chain of odd length returns its bits inverted. A chain that
holds a flop of the other clock returns a wrong sequence in the phases with
one clock. A miss names the chain, the first wrong cycle, and the clock,
length and polarity that the chain shows instead. Pass another netlist with
``SCAN_NETLIST``.

Shift cannot see the order of the flops inside a chain, which the
floorplan check traces in the DEF. Capture is not simulated.

The model of the routed netlist of f720f6b (191,517 cells, run record 21)
took 203 s to build with two jobs, and Verilator peaked at 3.9 GiB. The
present layout has 192,400 cells (8a3d80f, run record 23), and its build
was not timed. The model is kept in
``build/scan_shift/`` under a hash of its inputs, so a second run against
the same netlist starts at once. The shift itself takes well under a
second.

=================================  ================================================
Input                              Result
=================================  ================================================
``final.v`` and its chain list     all 44 chains (632 and 631 on ``fab_clk``,
                                   41 of 648 and one of 623 on ``core_clk``)
                                   pass in the own checks of the release run
                                   of 915cfb1 (run record 22), whose layout
                                   has the figures of f720f6b; not run on
                                   the layout of 8a3d80f
``bad_shift_chains.txt``           chains 1, 2 and 3 fail: chain 1 shifts on
                                   ``fab_clk`` and the list gives ``core_clk``,
                                   chains 2 and 3 shift like 648 flops and the
                                   list gives 647 and 649 (44-chain list, on
                                   ``final.v`` of the release run's base)
a copy of ``placed.v`` with one    chain 37 fails from cycle 628 on (not
scan input tied low                committed, since it is a netlist)
=================================  ================================================

Four-state reset
~~~~~~~~~~~~~~~~

``tests/reset/reset_tb.sv`` runs the RTL in the simulator in four states,
so every register and macro word starts unknown. It reuses the clocks,
stream driver, AXI memory and AHB master of the top-level testbench
(``tests/reset/files.f``). Both clocks run from time 0. ``core_rst_n`` is
held for 20 core edges and ``fab_rst_n`` for 10 fabric edges, the minimum
of 20 ns from the Aalst-ENC interface, section Resets. From the first edge
after its reset ends, each domain's control outputs must be known in every
cycle of the run: 300 idle core cycles, a read of ``CAPABILITY``, the first
pass of case ``small`` up to ``PARSE_DONE``, and 300 more idle cycles.

=========================================================  ========================
Output                                                     Must be known
=========================================================  ========================
``s_axis_tready``, ``m_axi_awvalid``, ``m_axi_wvalid``,    every core cycle
``m_axi_bready``, ``m_axi_arvalid``, ``m_axi_rready``
``m_axi_awaddr``, ``m_axi_awlen``, ``m_axi_awsize``,       while its valid is 1
``m_axi_awburst``, the same of ``m_axi_ar*``,
``m_axi_wstrb``, ``m_axi_wlast``
``ahb_hreadyout``, ``ahb_hresp``, ``irq``,                 every fabric cycle
``ring_e_valid``
``ring_e_data``                                            while ``ring_e_valid``
                                                           is 1
=========================================================  ========================

The run stops at the first cycle with an unknown output and prints every
output that is unknown in it. It also fails when the first pass does not
finish within 20,000 core cycles, because a pass that stalls on an unknown
internal state can leave every port known. Write data, read data and the
AHB read data are not checked. The run takes a few seconds.

The bad input gives ``aalst_enc`` a stream ready from a flop without reset.
The check stops at the first core edge after the reset with
``s_axis_tready`` unknown.

The check first failed on the RTL, where the first pass of case ``small``
took 22 of 71 beats and then stopped with every port known, and no
``PARSE_DONE`` followed. The cause was an unreset generation count in the
match lanes (design review, row 31). On the present RTL the check passed
in the own checks of the release run of 915cfb1 (run record 22), and it
has no row in ``signoff/pending``.

Threshold mix and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_cells.py`` reads the synthesized netlist and a placed or
routed DEF, with the cell and macro sizes from the LEF files of the flow.
It counts the standard cells of each netlist by threshold, leaving out
fill, decap and tap cells, and fails when SLVT exceeds its share in either
one. The starting utilization is the synthesized cell area plus the macro
area over the core, taken as the box round the DEF's rows, and it must lie
within 1% of its target. The layout's utilization is printed with and
without fill, decap and tap cells and has no limit here. The sign-off
limits file has no bar for either target, so both stand in
``signoff/aalst_enc.targets.toml``, which the floorplan check also reads.

Until ``build/flow/final.def`` exists the check reads the placed DEF. The
tables below are from ``make listed-cells`` on the RTL of b54648c and the
routed DEF that this checkout's flow built at six threads (run record 27).
The starting utilization of 49.5% stands in ``signoff/pending`` with that
figure, and the SLVT share passes.

===============================  ===========  ========  ========  ========  ======
Netlist                          Cells        RVT       LVT       SLVT      SLVT
===============================  ===========  ========  ========  ========  ======
synthesized                      147,820      111,758   19,410    16,652    11.3%
routed                           189,496      123,823   34,932    30,741    16.2%
===============================  ===========  ========  ========  ========  ======

===============================  ===========  ===========  ===========  ======
Utilization                      Cells um2    Macros um2   Other um2    Share
===============================  ===========  ===========  ===========  ======
start (synthesized)              21,218       15,235       0            49.5%
routed, without fill and taps    27,094       15,235       0            57.4%
routed, with fill and taps       27,094       15,235       20,994       85.9%
===============================  ===========  ===========  ===========  ======

The bad input ``bad_cells.v`` with ``bad_cells.def`` has two SLVT cells of
three and one macro in a core of 100 x 50 um, so the check fails on the
SLVT share of both netlists and on a starting utilization of 7.2%. The
second, ``bad_cells_start.v`` with ``bad_cells_start.def``, has no SLVT
cell and fills its core to 53.0%, over the accepted figure.

Floorplan of the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` judges the placed DEF in CI (``make
listed-floorplan``), where it also compares the starting utilization that
the floorplan step wrote with its target. With ``--routed`` it reads
``build/flow/final.def`` as well. Pin sides and
layers, macro rows and orientation, the outline and the chains are checked
as on the placed DEF, and the routed nets (``ROUTED`` and ``NEW``
segments) are read for the chain trace. On either DEF, fill and decap cells
count neither for the placed-utilization limit nor for the halo check. With
``--routed`` the soft blockages of the pin channels are reported but not
required, since they serve placement only.

The placed bad input, ``bad_floorplan.def`` with ``bad_scan_chains.txt``,
fails on the outline, the macro count, rows and orientation, a cell in a
halo, the pin channels, a pin on the wrong side, a pin on M8 and the chains.
The routed one holds fill cells, routed nets, a window macro in ``S`` and
``m_axi_awvalid`` on the north edge, and the check fails on both. ``make
check-floorplan-routed`` passed in the own checks of the base and of both
late changes on the layouts that this checkout built from b54648c (run
record 27), in the eco1 level at 0855bda (run record 28), and in the
base's own checks and the eco2 level at 44f8914 (run record 29).

Late changes
------------

Each late change is checked on its own routed database. ``signoff run
signoff/aalst_enc_ecoN.toml`` judges it against the base with the same
limits, a ``[frozen]`` table and the equivalence of its netlist to the
patched RTL. Two own checks cover the rest.

``make check-eco-cells ECO=ecoN`` compares the DEF of the change with the
DEF that it starts from. It counts the cells added, moved, resized and
removed, and fails when more than 300 are added or moved, or when a macro
or a clock-tree cell is touched. On the bad input in ``tests/cases/bad_eco/``
it reports three misses (a moved macro, a resized clock buffer and the
count).

``scripts/eco_cones.py`` writes the cells and connections of a change from
the names in ``eco/ecoN/points``. It stops when a named point or boundary
net is missing in either netlist, when a copied cone reaches a clock gate
or a register of the base that the revision lacks, and when a point is
both changed and a boundary. ``make eco-cones-fails`` gives it a point
that is no kept net (``tests/cases/bad_eco_points``), and it refuses
it::

    ERROR late-change cones cannot be found: no revised net matches u_front_end.u_selector.near_better
    the bad points were refused, as expected

Both late changes run on the layout that the base builds from the RTL of
b54648c, with the pins of f98c7da (run record 26). The flow's figures are
those of ``make eco1 eco2`` at 3545e8a, and the sign-off figures those of
the eco1 level at 0855bda (run record 28) and of the eco2 level at 44f8914
(run record 29):

======================================  ==========================  ==========================
Result                                  eco1                        eco2
======================================  ==========================  ==========================
cells added                             54                          75
cells moved                             53                          0
cells resized                           191                         9
cells removed                           10                          10
late-change cell check                  pass                        pass
core_clk setup, SS (ps, routed report)  +14.1                       +15.2
core_clk hold, FF (ps, routed report)   +9.0                        +9.0
sign-off frozen                         6 of 6 pass                 6 of 6 pass
sign-off equiv                          6 of 6 pass                 6 of 6 pass
sign-off setup, func SS                 +22.8 ps                    +22.8 ps
sign-off level                          OPEN, 26 groups passed,     OPEN, 26 groups passed,
                                        every open item listed      every open item listed
======================================  ==========================  ==========================

``signoff run signoff/aalst_enc_ecoN.toml --only bench`` runs the bench of
each patched copy on the copy's own cases, with the plusargs of
``design.json``, so the workload run is judged on its function. The eco1
and eco2 levels passed it (16 of 16, run records 28 and 29). ``make
eco1-sim eco2-sim`` run the twelve runs of each copy in the simulator, the
workload with ``+figures_only`` as in ``make sim``.

Coverage
--------

The sign-off coverage check builds the RTL with line and branch coverage,
runs all twelve runs and merges their counts, with every instance of a
module counted as one. You run it from the repository root:

::

    signoff run signoff/aalst_enc.toml --only coverage --out build/so-cov -j 2

It lists every point that no run reached in
``build/so-cov/coverage/uncovered.txt``. The goal of the Aalst-ENC
specification is 90% of lines and 90% of branches, and the runs must stay
within the time limit of 40 s for all twelve together (section Run time).

Results
~~~~~~~

At cd66198 the twelve runs reach 3,197 of 3,199 lines (99.94%) and
1,210 of 1,217 branches (99.42%), with one point excluded (``signoff run
signoff/aalst_enc.toml --only bench,coverage,mutants,goals -j 6``, run
record 27). The top level ``aalst_enc``, the clock gate and the three macro
wrappers hold no procedural code and so have no line or branch points.

Two runs reach points that no other run does. Run ``bridge_reset`` resets
the fabric in each cycle of a histogram or table access, so the core sees
the request fall while it waits for the unit's acknowledge and ends the
access without answering it. Group 0 of the second ``random`` case sends
copies one a cycle with both tokens on new words of one histogram bank,
which fills the histogram's merge entries until ``hist_ready`` falls and
holds the tokenizer's output while the record side is free.

Exclusion
~~~~~~~~~

One point is excluded in ``signoff/aalst_enc.toml``:

=========  ===========================  =============================================
Module     Point                        Reason
=========  ===========================  =============================================
histogram  ``else if (lane0 & lane1)``  Both tokens of one cycle come from one copy.
                                        The length token is in cluster 0 to 6 and
                                        the distance token in cluster 7, so the two
                                        never fall on the same count word.
=========  ===========================  =============================================

Unreached
~~~~~~~~~

Seven branches and two lines are not reached, and none is excluded:

* ``core_regs``, the second arm of ``access_state <= reg_req ? ANSWER :
  IDLE`` in state EXECUTE. It needs a request that falls in the cycle after
  the core took it, that is a request up for a single core cycle. The
  fabric holds the request for whole fabric cycles of two core cycles, a
  fabric reset drops it through a synchronizer as long as the request's
  own, and a core reset clears the request and the access together, so no
  input reaches it at the specified 2:1 clock ratio. The same text in state
  WINDOW is reached, which is why no exclusion by text is possible.
* ``selector``, the arms (and lines) of entries 0 and 1 of the chain word
  in assembly when an insert falls in the word already being assembled.
  Inserts come in position order and one position of each pair is
  searched, so entry 0 never joins a word in assembly and entry 1 never
  follows entry 0. Either arm needs two inserts exactly 65,536 positions
  apart with none in between. Every group of four
  or more residuals inserts its first position and a copy covers at most 259
  positions, so the pass must hold at least 16,384 groups of three residuals
  or fewer. That input takes about 1.5 MB of spill and group table and over
  80,000 core cycles for the first pass alone, beyond the 1 MiB of the
  memory model and the time budget of the runs.
* ``hasher``, the first arm of the capped group offset of a searched
  position at offset 8,128 with an even pick. No case has a group longer
  than 8,128 residuals.
* ``ingress``, the carry into the top ten bits of the group's beat count,
  which needs a group of over a million beats.
* ``ingress``, the end mark that a tlast beat without residuals writes into
  the group's last word. No run sends such a beat after full beats of its
  group.
* ``match_lane``, the pick of an op with three words in flight. A context
  never has more than two (section Mutants, number 23 of the draw of
  386892c), so the arm is not reachable.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and counts a mutant as caught when any run fails or hangs.
You run it with:

::

    signoff run signoff/aalst_enc.toml --only mutants --out build/so-mut -j 3

The draw at cd66198 (run record 27) catches 23 of the 30 mutants over
all modules, against 26 needed, and 19 of the 20 in control logic, against
14. The sign-off command could not try the survivors for equivalence, since
its prover cannot model the macros, so every survivor counts. The shortfall
stands in ``signoff/pending`` with its figure.

The workload run is judged on its function alone, so a mutant that only
costs first-pass cycles survives the draw unless it takes the worst case
below 0.5 residuals a cycle. The rate check of ``make sim`` holds the
workload to its listed 1.4385 and fails on such a mutant. The testbench
reaches the design only through its ports, so a mutant that changes no
port in any run is seen only by a checker bound into the RTL, as below.
The figures in the table are the draw's own workload runs.

=======  ==========================================  ============================================
Number   Change                                      Why no bench run fails, and what catches it
=======  ==========================================  ============================================
11       ``hasher``, the next position after a       Costs first-pass cycles only (1.4359
         single take is the first search's start,    residuals a cycle). The rate check of
         not the second's                            ``make sim`` fails on it.
12       ``bank_xbar``, one lane wants one window    Costs first-pass cycles only (1.4259). The
         bank whenever it requests                   rate check fails on it.
13       ``axi_master`` order count adds a push in   Only delays writes (coder 0.9962 tokens a
         every cycle                                 cycle against 0.9981). ``make
                                                     check-axi-order-fails`` makes the same
                                                     change and fails.
18       ``u_table_mem0`` address bit 6 inverted     Not visible at the ports. ``make
                                                     check-table-rows-fails`` makes the same
                                                     change and fails.
22       ``head_table``, search slot 9 loads a       The slot's commits write wrong buckets
         bucket of its held word on the wrong read   back, which only loses candidates in every
         hit                                         run (1.4392). ``make check-head-words-fails``
                                                     fails on a copy with that change.
27       ``match_lane`` of lane 1, one step of the   Costs a walk cycles without changing a
         equal prefix of the restart order stuck     token or a figure. ``make
         at 0                                        check-lane-restart-fails`` fails on a copy
                                                     with one such step.
28       ``selector``, the reset value of the        Equivalent, see below.
         ingress's copy of the parse position is
         32, not 0
101      lane 1, context 1 never aborts (control)    Costs first-pass cycles only (1.4289). The
                                                     rate check fails on it, and ``make
                                                     check-lane-abort-fails`` on a copy whose
                                                     context 1 never aborts in every lane.
=======  ==========================================  ============================================

The rate check was run by hand on the draw's own workload logs of numbers
11, 12 and 101, under its key, and failed on each, as it must. The draw
names no bucket for number 22. Copies of ``head_table.sv`` with the change
in bucket 0, 1 or 2 of slot 9 fail the bench, and the copy with bucket 3
passes all four runs of the head word check, as the mutant passes the
draw, so ``make check-head-words-fails`` uses bucket 3.

Number 28 is equivalent. Bit 5 of ``resolved_copies`` is bit 3 of the
parse word that the ingress compares with its write word for ring space.
The reset value is loaded only while reset or ``START_PARSE`` is up, and
the next cycle loads the parse position. The ingress reads ring space only
for a beat in its skid buffer, which is empty in those cycles, because a
pass takes no beat before its head clear of 256 cycles has ended and the
pass before has parsed every beat that it took. A copy of ``selector.sv``
with the reset value 32 gives logs equal line for line to those of the RTL
in all twelve runs in the simulator, cycle counts included.

Number 22 has a test of the same kind as the checkers below. ``make
check-head-words`` binds the checker of ``tests/heads/head_words_check.sv``
into ``head_table`` and runs the bench in the simulator on four runs. The
checker follows every write of the two head banks at the unit's memory
ports, from the clear of each pass on, since the coder also writes the
head macros in the second pass. At every commit it requires the written
word to equal the word in the bank with only the committed bucket replaced,
and the chain entry to equal that bucket's old value (specification,
section Head table). ``tests/heads/head_words_result.py`` reads the logs
and needs the checker's summary, the bench's pass line and at least one
commit checked, else the check cannot run. ``make check-head-words-fails``
runs it on a copy in which slot 9 loads bucket 3 of its held word on the
inverted read hit. The bench passes there and the checker fails, as it
must. Both run in ``make ci``. The figures are from cd66198:

============  =================  ===============  ================================
Run           Commits checked    Mismatches, RTL  Mismatches on the copy
============  =================  ===============  ================================
``workload``  2,454              0                84 (workload 1.4382 against
                                                  1.4385)
``groups``    4,599              0                134
``random``    1,737              0                not run
``stalls``    4,073              0                not run
============  =================  ===============  ================================

For number 101 a third random case was tried on the RTL of 386892c: two
groups in which every even position walks eight candidates that never
match, as in case ``worst``, broken by six copies from 512 residuals back,
so that every search inside a copy finds its source as its eighth
candidate. The run passed with the mutant as well and took 9.6 s instead of
5.6 s, so the case was not kept. The specification gives no bound on the time from a walk's
dispatch to its result, so the lost cycles alone are not a failure.

Number 101 has a test that sees its cost directly. ``make
check-lane-abort`` binds the checker of ``tests/lanes/lane_abort_check.sv``
into every match lane and runs the bench in the simulator on four runs
(``workload`` with ``+figures_only``, ``groups``, ``random``, ``stalls``).
From each lane's ports the checker keeps every context's searched position
from its dispatch, and when a busy context's position lies before the even
part of the parse position without a new dispatch, it requires the context
to read free in the next cycle, as the specification states (section Match
lanes). ``tests/lanes/lane_abort_result.py`` reads the logs: each lane must
print its summary, the bench must pass, and at least one passed search must
have been freed, else the check cannot run. On the RTL of c7e156d it passed,
with 5,855 passed searches freed and none held. ``make
check-lane-abort-fails`` runs it on a copy of ``match_lane.sv`` in which
context 1 of every lane never aborts: the bench passes there (workload 1.4117
residuals a cycle against 1.4385 on the RTL), and the checker fails with
5,155 cycles held in two runs, as it must. Both run in ``make ci``. The check
is the project's own and not one of the sign-off configuration's benches, so
the sign-off command's draw does not run it.

Number 13 (12 in the draw of 386892c) has a test of the same kind. ``make check-axi-order`` binds the
checker of ``tests/axi/axi_order_check.sv`` into ``axi_master`` and runs the
bench in the simulator on the same four runs. The checker keeps its own copy
of the write order queue from the client handshakes, with the client and the
beat count of every accepted request. From the AXI ports it follows the
address and data skid registers and the writes that wait for a response. In
every cycle out of reset it then requires that a write request is taken
exactly when the rule of the specification allows one (section AXI master),
that ``wr_data_ready`` goes exactly to the client at the head of the queue,
and that ``order_count`` equals the number of bursts waiting for their data.
``tests/axi/axi_order_result.py`` reads the logs. The master must print its
summary, the bench must pass, and at least one burst must have been written,
else the check cannot run. ``make check-axi-order-fails`` runs the check on a
copy of ``axi_master.sv`` whose order count adds a push in every cycle. The
bench passes there, and the checker fails in both runs. The two port rules
fail on their own as well, without the count. The figures are from the RTL
of ``64ffc6a``:

============  ==============  ============  ===========  ==========================
Run           Bursts written  Most waiting  Faults, RTL  Faults on the copy (count,
                                                         request, data ready)
============  ==============  ============  ===========  ==========================
``workload``  1,428           1             0            58,285, 198, 55,650
``groups``    5,132           2             0            160,422, 654, 151,732
``random``    1,439           2             0            not run
``stalls``    3,338           3             0            not run
============  ==============  ============  ===========  ==========================

No bench run fills the queue. All twelve runs were given the checker once,
and none had more than three bursts waiting, so the refusal of a request
while four bursts wait is never exercised. This is listed as a weakness.

Number 18 cannot be seen at the block's ports. The requesters of
``u_table_mem0`` are the token lookup, the firmware read and the firmware
merge write (section Memory port use). In ``ans_coder`` all three drive the
macro through the one ``table_address`` net, and no other path reads or
writes the macro. The mutant inverts bit 6 only at the macro's address pin,
which maps the 128 rows onto themselves one to one, alike for every read and
write. Every read therefore returns what the last write to the same address
wrote, as on the RTL. A row that has not been written holds undefined
content in both copies, and the bench neither loads nor reads the macro
through any other path. The specification, however, fixes the row of each
entry (section ANS tables and the second pass: bank cluster[2], row
{cluster[1:0], token[5:1]}, half token[0]), so the copy breaks a stated rule
that only a look into the macro can see.

``make check-table-rows`` binds the checker of
``tests/tables/table_rows_check.sv`` into ``ans_coder``. It keeps every
entry that firmware writes, taken at the acknowledge, and reads the models
of both table macros. After each write it compares that entry at its row,
and at each pass start it compares every entry written so far. An entry
whose write is cut by reset is no longer compared, because its merge write
can still reach the macro without an acknowledge. No run cuts a table write
that way, so that arm is not exercised. The check runs on ``workload``,
``groups``, ``firmware`` and ``bridge_reset``, and
``tests/tables/table_rows_result.py`` needs the coder's summary, the bench's
pass line, at least one write and one pass start. ``make
check-table-rows-fails`` runs it on a copy of ``ans_coder.sv`` whose
``u_table_mem0`` address pin takes ``{~table_address[6],
table_address[5:0]}``. The bench passes on that copy, and its output in
both runs is the same line for line as on the RTL, cycle counts included.
The figures are from the RTL of ``64ffc6a``:

================  ==============  ============  =================  ================
Run               Writes checked  Pass starts   Mismatches, RTL    Mismatches on
                                                                   the copy
================  ==============  ============  =================  ================
``workload``      1,024           2             0                  465 of 2,048
``groups``        2,048           4             0                  703 of 4,096
``firmware``      1,024           5             0                  not run
``bridge_reset``  577             1             0                  not run
================  ==============  ============  =================  ================

On the copy an entry of cluster 0 is read from the row of the same token in
cluster 2 (and 1 from 3), so an entry that holds the same value as its
partner is not seen. All twelve bench runs passed the check once as well,
with 11,841 writes and 32 pass starts checked.

Number 23 of the draw of 386892c, in the compare pick of lane 0, is
equivalent to the RTL. A window word is compared two cycles
after its grant, so when the pick is made a context has at most two words in
flight, counting the word granted in that cycle and leaving out the one
whose compare returns. An op with two words in flight is then the only op of
its context in flight. The mutant inverts the ahead pick only at such an op,
and since no other op with words in flight can come before it, it turns "no
ahead pick" into "ahead pick" exactly where the RTL sets it. The pick is
made for each outcome of the grant and the returning compare, but only the
pick of the outcome that happens is loaded, and the bound holds for that
one. The list of the draw's cells was not at hand, so the copy follows the
table's description: in lane 0 alone, an op with two words in flight inverts
the ahead pick instead of setting it. On the RTL of ``64ffc6a`` its logs of
all twelve bench runs equal those of the RTL line for line, apart from the
compiler's warnings, with the same end cycles and the same figures (workload
1.4385 residuals a cycle).

``make check-lane-pick`` checks the pick order that the specification now
states (section Match lanes). The checker of
``tests/lanes/lane_pick_check.sv`` is bound into every match lane. From the
op table as each cycle leaves it, with the walk, the record checks and the
valid bits of the cycle before, it works out which op must be requested next
and compares that with the request register, the window request port and the
word on the window word port. It also fails a pick with more than two words
in flight in one context. ``tests/lanes/lane_rule_result.py --check pick``
reads the logs and needs at least one further word past two in flight and
one pushed op going ahead of words in flight. On the RTL of ``64ffc6a`` the
four runs (``workload``, ``groups``, ``random``, ``stalls``) checked 192,088
picks, 76,356 of them further words, 20,331 past two in flight and 24,584
pushed ops ahead of words in flight, with no miss. The bound also held in
all 299,214 picks of the twelve runs. ``make check-lane-pick-fails`` runs a
copy whose lane 0 gives an op with two words in flight no further word. The
bench passes there (workload 1.4357 residuals a cycle against 1.4385), and
the checker fails with 975 misses on ``workload`` and 1,100 on ``groups``,
as it must. Both targets run in ``make ci`` and, like the lane abort check,
are not part of the sign-off draw.

Number 27, like number 29 of the draw of 386892c, is not equivalent, and
``make check-lane-restart`` sees it. The
abort drops a walk only once its position is before the even part of the
parse position, so an even walk q is kept while the parse is at q + 1. That
happens, for example, when a copy ends at q + 1 before the walk of q is
done. The step at q + 1 then depends on the search of q + 2, and since q + 1
is not searched, the early insert of q + 2 reaches the walk of q. The borrow
of q + 2 over q comes from a bit below 14 and must pass the equal prefix up
to bit 14, so a stuck step turns the order around and the walk takes the
insert. Its result is never used, because the parse has passed q, so the
tokens stay the same and only cycles move. The checker of
``tests/lanes/lane_restart_check.sv``, bound into every match lane, compares
the lane's take of each insert, for each walk and for each search in its
dispatch cycle, with the order of the plain difference of the positions. It
also counts the inserts that the borrow of bit 14 alone, with every equal
step at 0, would order wrongly. ``tests/lanes/lane_rule_result.py --check
restart`` needs at least one insert taken and one insert after its own
position refused by a walk that stays. On the RTL of ``64ffc6a`` the four
runs (``workload``, ``random``, ``stalls``, ``saturate``) gave 3,090 inserts
taken, 1,818 refused by a walk that stays and 338 met at dispatch, with no
miss. Of the refusals 1,773 were of the walk's own position and 45 came
after it. Each of those 45 was the insert of q + 2 with the parse at q + 1,
and the borrow of bit 14 alone orders all of them wrongly.

A separate monitor, not kept, compared each equal step of the restart
compares held at 0 with the real order over all twelve runs. Eleven equal
steps of each compare feed the borrow of bit 14, and all but one of them
change the take of a walk that stays, in 2 to 5 cycles for each context of
lane 1. The exception is the step of span 1 into bit 2, which only carries a
borrow from bit 0, and q and q + 2 agree there. The compare at dispatch
never met such an insert, so a step drawn there is still seen by no run.
``make check-lane-restart-fails`` runs a copy in which lane 1 holds the step
of span 4 into bit 14 at 0, in both compares of every context. The bench
passes there, the workload run reaching 1.4374 residuals a cycle against
1.4385 and ``random`` ending at core cycle 74,217 against 74,185, and the
checker fails with 6 misses on ``workload`` and 2 on ``random``, as it must.
Both targets run in ``make ci`` as well.

The late changes' draws
~~~~~~~~~~~~~~~~~~~~~~~

The draws on the patched copies of both late changes (run record 26) leave
the seven survivors of the base's draw over all modules, and in control
logic number 101, as the base's draw does, and number 109, which the
sign-off command gives as "the value after 'rec_valid <= 1'b0;' stuck at 1
in 'end else if (advance) begin'" in ``tokenizer.sv``. The reading kept
here is the clear of the held record's valid after its take: a record that
is taken while the histogram side holds the tokenizer is then offered
again. The other reading, the valid at 1 in every cycle out of reset, fails
the bench's ``stalls`` and ``groups`` runs at once in the simulator, so it
is not the survivor. A stall of that kind is rare in the bench: a monitor
bound into the tokenizer, not kept, counted one cycle with a record taken
while the histogram side held it in the random run of the late change eco1
in the simulator, and none in the other eleven runs.

``make check-tokenizer`` runs the tokenizer's unit bench,
``tests/unit/back_end/tokenizer_tb.sv``, in the simulator.
``tests/unit/back_end/gen_tokenizer.py`` writes 60 groups of random parse
steps with edge values, and the records and histogram updates that they
give, for each of three seeds, and the bench runs each under five stall
patterns of the step input, the histogram side and the record side (none;
30% on each; 70% on the histogram side and 10% on records; the reverse;
60% on the steps alone). It checks every record and histogram update once
and in order, and that an offered output stays until it is taken.
``tests/unit/back_end/tokenizer_result.py`` needs each run's summary, no
error line and the bench's pass line, else the check cannot run or fails.
On the RTL of 60c7b23 all 15 runs passed with 20,475 records checked.
``make check-tokenizer-fails`` runs a copy whose held branch sets the
record valid where it clears it after a take. It fails 9 of the 15 runs,
every pattern that stalls an output, as it must. Both run in ``make ci``
and are not part of the sign-off draw.

Random-start runs
~~~~~~~~~~~~~~~~~

Every register is expected to reach a known state through reset, or to be
overwritten before its value is used. You check this by running the
testbench from a random start state. In Verilator, build with
``--x-initial unique`` and run with ``+verilator+rand+reset+2
+verilator+seed+N``. In the simulator, ``--two-state=random:N
--two-state-module aalst_enc`` gives the same kind of start. Each seed
draws a new value for every flop, so a register that misses its reset
shows up only from some seeds, and a synthesized and a routed netlist can
disagree on the same seed.

The coder's table-fetch strobes ``staged_sum`` and ``staged_sum_high``
were once assigned only outside reset. A strobe that started at 1 kept
that value through reset and set ``staged_valid`` in the first cycle
after it, so the next pass took a group built from unwritten staging
registers and read a record pair at a random address. Both strobes are
now cleared by ``reset``.

No random-start run of the RTL showed this: seeds 2 to 6 in the simulator
pass on the RTL without the fix. The sign-off command's gate-level run
found it on the synthesized netlist, so a random-start run of the RTL is
not a test for this kind of miss, and the project has no bench of its own
that fails on the unfixed RTL. This is listed as a weakness.

Note that in the simulator's random start the selector's two immediate
assertions on extension and restart position fire at 500 ns, before the
reset tree has asserted ``reset``. They do not stop the run and the
workload still ends with ``BENCH PASS``.
