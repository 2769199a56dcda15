Aalst-ENC design review
=======================

The plan was reviewed against the customer's requirements before design
work began, and a second review added cases to it. Each finding below
gives the failing case, its severity, the fix or the reason for none, and
the test or run that shows it. Serious means that the design would miss a
target or not work. A row whose fix was later replaced names the row that
replaced it, and the last section adds faults that runs found after the
reviews.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Head-table bandwidth. A literal and a 5-residual copy, repeated, at
       two residuals a cycle needs 2.67 head accesses a cycle against 2 if
       every position is searched and inserted.
     - serious
     - Only even positions are searched; insertion at commit, patched from
       a commit history, so no second read. About 1.33 accesses a cycle.
       The even-only search was replaced by the selection key of row 18.
     - Model estimate (specification, section Throughput derivation);
       bench run ``workload``
   * - 2
     - Worst case without margin. Eight-candidate walks with no copies
       give 0.41 residuals a cycle over eight random banks, and a row
       stride that is a multiple of 32 puts every candidate in one bank.
     - serious
     - Even-position search, bank index XOR-folded over the word address,
       merged reads of one word. The even-position search was replaced by
       the selection key of row 18.
     - Bench run ``worst``, whose case has candidates at a row stride of
       512
   * - 3
     - The first ECO cannot be decided. At alignment 3 two window words
       show only five residuals of a candidate, so a six-residual rule
       cannot tell 5 from 10.
     - serious
     - Exact length up to eight at every alignment (a third word when
       needed); the accept rule is its own function of length and
       distance, applied to each candidate before the best is chosen.
     - Case ``align3`` (far 5-residual and near 4-residual candidates)
   * - 4
     - Copies cross group boundaries, and a 3-residual group is padded to
       four.
     - serious
     - Walks stop before the group base; copies end at the group's last
       residual; ``tkeep`` on the ``tlast`` beat gives the count; groups
       start at a window word; empty groups are allowed.
     - Case ``groups`` (groups of 0, 1, 3, 4 and 5 residuals, runs across
       ``tlast``)
   * - 5
     - The register bridge loses its phase when one domain resets alone.
     - serious
     - Four-phase handshake that resets to idle on both sides, each side's
       flops also reset by the other side's synchronized reset state.
     - Bench run ``bridge_reset``
   * - 6
     - The first access after a fabric reset is lost behind a reset
       synchronizer.
     - serious
     - Resets are released synchronously by the system; port logic takes
       the reset directly, deeper logic through a registered tree.
     - Bench runs ``reset_core`` and ``reset_fab`` (access in the first
       cycle after each reset)
   * - 7
     - A combinational AXI ready cannot meet the 0.4 and 0.5 ns budgets.
     - serious
     - Every core-clock output is registered, ``s_axis_tready`` through a
       skid buffer.
     - Sign-off timing in ``func``; the early sign-off run in CI
   * - 8
     - The histogram cannot take two tokens of one bank in one cycle.
     - serious
     - Reorder-and-merge stage of eight entries, one update a cycle to
       each bank, merged updates of one word.
     - Bench run ``workload`` and the histogram unit test with only even
       literal tokens at two tokens a cycle
   * - 9
     - Chain writes without a write mask overwrite the other entry of the
       word, and a walk can read a chain word before it is written.
     - serious
     - Chain words assembled in flops and written whole; a word in
       assembly is forwarded by one 2:1 mux in the loop.
     - Bench run ``stalls``; case ``repeats`` (distances 2 and 4)
   * - 10
     - The ANS stream cannot be read by a JPEG XL decoder, because slots
       are in cumulative order, not JPEG XL's alias order.
     - serious
     - None at first. The deviation was stated in the specification and
       the README, and the model and bench decoded cumulative slots.
       Superseded by row 17, which codes in alias order.
     - Model self-test and bench decode of every stream, now through the
       alias tables (row 17)
   * - 11
     - ``scan_en`` held by case analysis in ``shift`` leaves gated leaves
       untimed and keeps one value in every mode.
     - moderate
     - ``shift`` holds only ``test_mode``; ``func`` holds both at 0; the
       flow's own constraints leave both free.
     - Sign-off timing in mode ``shift``
   * - 12
     - A beat or an AXI address taken at the edge that samples the core
       reset is lost.
     - moderate
     - A core reset aborts the pass and discards data in flight; the AXI
       interconnect shares the core reset.
     - Bench run ``reset_core``
   * - 13
     - A sweep clear is undone by a commit that writes back an older read.
     - moderate
     - Sweep clears enter the commit history as patches.
     - Case ``sweep`` (past 65,536 positions)
   * - 14
     - A grid sized for the average power drops about 4.3% over the macro
       rows.
     - moderate
     - Strap pitch per region, sized for the macro rows and register
       files.
     - Sign-off power and IR drop: 2.64% on VDD and 2.22% on VSS at
       8a3d80f (run record 23), after the change of row 59
   * - 15
     - The chain bank farthest from the lanes is about 210 um away.
     - moderate
     - Chain banks at the four centre positions of each row.
     - Placed timing of the chain loop: +47.0 ps from lane candidate to
       chain address and +185.2 ps from chain read data to lane candidate
       on the base of faf49fb (run record 17, section Cells and timing)
   * - 16
     - The ring hop was planned on M7, which is vertical in ASAP7.
     - minor
     - The hop runs on M6 over the macro rows.
     - Floorplan check (routing layers); sign-off routing

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 17
     - A JPEG XL decoder reads the wrong token where cumulative and alias
       slot order differ (frequencies 3,072 and 1,024: slot 64 codes token
       0 but an alias table decodes token 1). The window and chain macros
       are idle in the second pass and could hold an inverse alias map.
     - serious
     - The coder takes each slot from an inverse alias map loaded into the
       window and chain macros, with bucket offsets in the head macros
       (specification, sections Alias mapping, Inverse map and Table
       image).
     - ``model/review_cases.py slot-order`` passes (no differing slot, every
       workload stream decodes in alias order), and fails with
       ``--slot-order cumulative``; the bench decodes every stream through
       the alias mapping
   * - 18
     - No copy at an odd distance is found, because only even positions are
       searched and inserted. Rows of 1,001 residuals that repeat are coded
       as literals.
     - serious
     - Fixed in the specification, the model and the RTL. Each pair
       searches and inserts the position with the smaller selection key,
       a second hash independent of the bucket index (specification,
       sections Hash, Selection and Parse rules). The RTL missed the
       sustained throughput goal (1.353 residuals a cycle against 1.5),
       and after three attempts on the rate it still measures 1.4385
       (run record 21).
     - ``model/review_cases.py odd-distance`` passes: a repeated
       1,001-residual row is coded 99.9% as copies against 99.9% for
       1,000-residual rows, threshold 98.3%. With ``--selection even``
       it fails (0.0%). The front-end unit bench passes the cases
       ``distance`` and ``odd_rows``; bench run ``workload`` gave 1.353 at
       ef25735 (run record 18) and gives 1.4385 on the present RTL (run
       record 21)
   * - 19
     - A copy cut at the group's end after the accept rule can fall below
       four residuals.
     - serious
     - Each candidate's length is capped at the residuals left in the
       group before the accept rule (specification, section Parse rules).
     - Case ``groups``
   * - 20
     - A reset of one domain changes the bridge's address and data while
       the other domain samples them.
     - serious
     - The bridge's address, write-data and read-data registers have no
       reset and are not loaded while either domain is in reset.
     - Bench run ``bridge_reset``
   * - 21
     - A 16-entry commit history is shorter than the searches that the
       lookahead admits, so an insert can be lost after a stall.
     - serious
     - The history covers every search that can be outstanding (32 even
       positions in the lookahead).
     - Bench run ``stalls`` with long AXI stalls
   * - 22
     - A late commit makes the eight-candidate limit depend on stalls.
     - serious
     - The candidates are the newest eight committed positions, late
       commits included (specification, section Parse rules).
     - Bench run ``stalls``

Changes after the review
------------------------

These changes to the planned structure were made while the RTL was written,
each for a failing case that a unit bench or a run showed. They have not
had a second review of their own yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 23
     - With two walks a lane, a walk that drains its compares leaves the
       chain loop idle, and three lanes reach only 1.38 residuals a cycle on
       the workload against 1.5.
     - serious
     - Three walk contexts a lane under a round-robin chain port. The
       chain-step loop keeps its two cycles, but the context choice joins
       its first cycle, and its forwarding mux takes the word in assembly
       and the write in flight (3:1, not 2:1).
     - Bench run ``workload`` (1.5332 with three lanes at dd38881, run
       record 5); placed chain-loop slack of +47.0 and +185.2 ps on the
       base of faf49fb (run record 17, section Cells and timing)
   * - 24
     - The block synthesized to 178,987 cells with four lanes, over the
       ceiling of 100,000 and 3.6 times the planned size. Row 46 replaced
       that ceiling with a limit of 256,000.
     - serious
     - Three lanes, explicit clock gates on register groups that load
       together (which removes their hold multiplexers), a smaller coder.
       That left 128,507 cells. The item was closed by row 46 and commit
       cf96835, and the present RTL synthesizes to 146,779 cells (run
       record 21).
     - ``make synth``; run record 2 (Area reduction and explicit clock gates)
   * - 25
     - A write to a variable part-select is read correctly by Yosys but
       written back in a form that Verilator misreads, so the mutant runs
       failed with no mutant on.
     - moderate
     - Such writes go through fixed slices.
     - Mutant run; run record 3 (Mutant check fails with no mutant on)
   * - 26
     - A lane's window request is sent from a register a cycle after its
       pick. If the compare slot is freed and loaded again in between, the
       grant and data go to the new compare and give a wrong length.
     - serious
     - A request is sent only while its slot holds a valid, unfinished
       compare, a grant is taken only while that compare is still in use,
       and a slot is freed only with no read in flight.
     - Front-end unit bench (collide, worst, stall patterns); every bench
       run
   * - 27
     - With the chain grant registered and used in the loop's second
       cycle, a candidate could load from a read that lost arbitration, or
       a restart in the reading cycle could lose its read.
     - serious
     - The registered grant gates the candidate load and the restart
       branch, and a lost read sets the walk's read request again. The loop
       stays at two cycles.
     - Front-end unit bench; bench runs ``workload`` and ``worst``
   * - 28
     - With walk results taken from two registered result buses, an insert
       in the accept cycle is lost once the accept frees the walk context,
       so the search keeps a best copy that misses a late commit.
     - serious
     - A per-search flag turns the bus load into a new walk, and a result
       that loads during an insert counts as finished.
     - Front-end unit bench (125 runs with stall patterns); every bench run
   * - 29
     - With the near compare's load a cycle later, the step at the parse
       position or the next insert could read a search's old length,
       distance or count.
     - serious
     - The step decision and the insert read the pending near result. An
       assertion in the selector checks the start position of a near
       compare (see row 48 for where it runs).
     - Front-end unit bench; bench run ``workload``; the assertion passed
       in five front-end cases and failed on a copy of the selector with
       a wrong insert start (run record 5)
   * - 30
     - At a group switch in the coder, the final state can be read only in
       the turn after the group's last token, so a late close or a queued
       group whose first records are late loses the stream or a turn.
     - serious
     - The close rides on the queued group's first token, or goes alone,
       exactly in the next turn and only when the two-entry closer has
       room.
     - Coder unit bench (write stalls of 70 to 90%, read latency 60, resets
       in mid-pass, empty groups); bench runs ``workload``, ``groups``,
       ``random`` and ``stalls``
   * - 31
     - A lane record's generation count had no reset, so in a four-state
       simulation from unknown state it stayed unknown, the lanes' results
       never became valid and the first pass stopped.
     - moderate (no effect in silicon, where any start value works)
     - The count is cleared at reset.
     - Own four-state reset check (``make check-four-state-reset``)
   * - 32
     - The selector's extension issue check compares registered distances
       from the parse word of the cycle before. If the parse word passed
       an issued word within one cycle, a source word could be read before
       its target residuals are written, and the copy length would be
       wrong.
     - serious
     - The check is registered per issue step, and the order holds
       because the parse position only moves toward both words.
     - Front-end unit bench (125 runs, cycle counts equal to those before
       the change); every bench run
   * - 33
     - An extension word counts as current by its registered target. If
       the parse position or the offset moved other than by applied words,
       a non-extending apply would keep a wrong position.
     - serious
     - Position and offset move only when compared words extend the copy.
       An assertion in the selector checks both (see row 48 for where it
       runs).
     - Six front-end cases with the assertion on, where it passed, and a
       copy of the selector with the extension offset one too high, where
       it failed (run record 5, section Second round; outside CI); every
       bench run
   * - 34
     - The selector's dispatch and near picks read fields through AND-OR
       selects, so two bits set in a pick would merge two searches.
     - serious
     - Each pick takes the lowest set bit, so at most one is set.
     - Front-end unit bench; equivalence of the placed netlist
   * - 35
     - A lane holds its eight-record ranking for a cycle and merges the one
       compare finished since. A clear, a drop of the held best or a new
       compare missed by the merge would give a wrong copy.
     - serious
     - The held best is dropped on a clear and left out when its record
       is dropped, and no result is taken in the drop cycle. No directed
       case forces a drop of the best record.
     - Front-end unit bench; every bench run
   * - 36
     - A lane's request pick was indexed by a returning compare that was
       not valid, so in a four-state run every request went unknown and
       the first pass stalled.
     - moderate (four-state simulation only)
     - The returning compare is gated with its valid bit.
     - Own four-state reset check (``make check-four-state-reset``)

Review of the changes after freeze
----------------------------------

The two changes after RTL freeze (rows 17 and 18) were reviewed twice. A
review of the plan found rows 37 to 41. A fresh review of the changed
specification sections, the interface and rows 23 to 30 worked cases for
about a quarter of an hour and found rows 42 to 51. Row 52 was found by
the front-end unit bench while the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 37
     - Insertion and the one-earlier start wait on each other. With
       s[100] = 7 and s[101..140] = 0, pair (100, 101) searches 101 and
       pair (102, 103) searches 102. The search of 102 must see 101, but
       101 would be inserted only at its commit, which waits for the result
       of 102 to know whether a copy starts at 101.
     - serious
     - A searched position is inserted as soon as the selector knows that
       no earlier copy covers it, before its own token is known.
     - Case ``edges``: zero runs that start at odd and at even positions,
       in bench run ``stalls`` under every stall profile, with identical
       tokens and no hang
   * - 38
     - The one-earlier start reaches into the previous group. With the
       candidate at the group's first position g and s[g - 1] equal to
       s[p - 1], the copy starts at p - 1 with its source in the previous
       group. The even-only design has no one-earlier start.
     - serious
     - A copy starts one earlier only when c - 1 is not before g.
     - Case ``edges`` (groups 13 and 15); the even-only RTL of that time
       was run on this case first (run record 19)
   * - 39
     - A candidate's length runs past the group's end and is accepted
       before the selector cuts it below four, or after the first late
       change below six beyond 2,048.
     - serious
     - Candidate lengths are capped at the group's end before the accept
       rule, as before the change.
     - Case ``edges`` (a zero run across a group boundary); in the first
       late change, group 1 of case ``align3`` (a copy of eight cut to five
       by the group's end, 2,100 back), which passed in the patched copy's
       bench on the base of f720f6b (run record 21, 15 of 16 items with
       only the workload rate missed)
   * - 40
     - The head macros hold bucket offsets after a second pass. The next
       first pass takes a stored value v with g <= v < p as a candidate in
       about 254 of 2,048 buckets, so one image gives other tokens after
       another image.
     - serious
     - Both head macros are cleared before each first pass and after a
       core reset.
     - Case ``second_image``: two images with a second pass between them,
       the second image's tokens equal to the model's from an empty table,
       and the same after a core reset alone
   * - 41
     - A pair with no hashed position (a group of three residuals) is never
       committed, so its chain word is never written and the next group
       cannot start.
     - minor
     - Only a position with a hash can be picked, and a pair with none is
       resolved at once.
     - Case ``edges``: groups of 1, 2, 3, 5, 6 and 7 residuals
   * - 42
     - The lookahead does not hold every residual that a dispatch or a near
       compare reads. With the parse at 4w and words w to w + 15 held, a
       pick at 4w + 59 dispatches 4w + 58 to 4w + 70, whose last words are
       not written yet and whose slots still hold words w and w + 1. A near
       compare after an insert at 4a can read s[4a - 1] from a slot that
       the next beat has overwritten.
     - serious
     - The hasher takes a pair only when the words through its searched
       position + 11, or its group's tlast word, are written. The insert
       carries s[j - 1] from the parse position's previous or own residual,
       so the near compare does not read the word behind the parse word.
     - Case ``hazards`` (groups 1 to 5) in the front-end unit bench and in
       bench run ``stalls``. It fails on a mutant that drops the lead of
       p + 11, but not on one that reads s[j - 1] from the ring, whose
       timing its groups do not reach
   * - 43
     - An insert fires inside a copy that is still being extended. With
       s[100..119] = s[0..19], the parse position moves to 112 while the
       extension compares, the pick of pair (112, 113) is inserted, and a
       later repeat finds it at a distance that the parse rules do not
       give.
     - serious
     - Inserts follow the committed parse position and are held while an
       extension runs.
     - Case ``hazards`` (group 0) in the front-end unit bench and in bench
       run ``stalls``. It fails on a mutant that inserts during an
       extension
   * - 44
     - The coder's record reads and stream writes sustain one token a cycle
       only up to a memory latency of about 20 to 32 cycles. At 60 cycles,
       16 read tags return 0.27 record pairs a cycle.
     - serious
     - The interface states the read and write latency up to which the
       coder keeps one token a cycle.
     - Bench run ``workload`` (latency 1 to 24)
   * - 45
     - The table load of about 2,200 cycles a pass lies outside the rate
       figure, which counts only cycles with all eight slots full.
     - serious
     - The rate's definition stays as specified. The pass's own cycle count
       is reported beside it.
     - Bench run ``workload``
   * - 46
     - The block is over the cell ceiling of 100,000 and 2.6 times the
       requirements' estimate.
     - serious
     - The planned size is corrected to 128,000 cells at three lanes, the
       smallest accepted lane count, and the limit to 256,000
       (specification, section Size).
     - ``make synth``; the sign-off size check
   * - 47
     - The one-earlier guard in the parse rules reads d < i where the match
       lanes use d < o, with o the group offset of i + 1, so a copy at
       distance 100 from position 100 is refused by one text and taken by
       the other.
     - moderate
     - The parse rules state d < o, with o the group offset of i + 1,
       capped at 8,129.
     - Directed case of the failing case in the model's self-test
   * - 48
     - The assertions behind rows 29 and 33 are left out of the Verilator
       builds of the top-level and front-end unit benches, which give no
       ``--assert``. The simulator keeps them, but a failing one only
       prints a message, and ``make sim`` judges a run by its last line
       (``BENCH PASS``), so it fails no run.
     - moderate
     - None in this revision. The bench runs catch the faults only where
       the token stream changes.
     - No run judges the assertions. In the simulator's random-start runs
       both fire at 500 ns, before the reset tree asserts ``reset``, and
       the workload still passes (Aalst-ENC verification, section
       Random-start runs)
   * - 49
     - An AXI error on a group-table read leaves the coder with zero data,
       so it writes its close at 0xFF_FFFF_FFFC.
     - moderate
     - None in this revision. The interface states that data with an error
       response are used as they are.
     - Not run
   * - 50
     - The interface does not give the spill record or group-table layout,
       nor the alignment of a stream's end address.
     - moderate
     - The specification gives both layouts (sections Tokens and Spill and
       group table), and the group table gives the stream end address as
       16-byte aligned (section Spill and group table).
     - Bench checks of the spill records and group table
   * - 51
     - The window reads counted in the throughput derivation leave out the
       compare to 12 residuals.
     - moderate
     - The text is corrected with the RTL's counts.
     - Bench run ``workload``
   * - 52
     - With the early insert a bucket can hold a position one ahead of the
       parse position of the cycle before. The sweep took it for a bucket
       65,535 positions old and cleared it, so walks lost candidates.
     - serious
     - The sweep judges age from the position after that parse position.
     - Front-end unit bench: 9 of 153 runs failed before the fix (cases
       small, sweep, second_image, huge), 153 of 153 pass after it at
       eaab030 (run record 18)

Review of the third rate attempt, kept nets and scan ports
----------------------------------------------------------

Three changes made after RTL freeze were reviewed from the specification
and the interface, with the RTL and the routed netlist read only to confirm
what the documents give. Cases were worked by hand, and no simulator,
synthesis or layout run was made for this review. Row 53 covers the third
attempt on the first pass's rate, row 54 the kept nets of the late changes
and row 55 the 44 scan ports.

The scan arithmetic holds. The routed netlist of the present layout has
28,454 scan flops, of which 1,263 are on ``fab_clk``, so 27,191 are on
``core_clk``, as run record 21 gives (run record 20 counted 27,182 on the
RTL of b51421a). Over 42 chains that is 648
flops at most, and 632 at most on a ``fab_clk`` chain, against the limit of
700.
The second late change adds one ``core_clk`` flop and the first none, so
the longest chain holds 649 flops and every chain keeps at least 51 flops
of room, 2,208 over the core chains.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 53
     - No failing case was found for the third rate attempt. Cases worked:
       an insert of the same hash in the cycle of the head read that would
       finish the search (the insert becomes the start and the search is
       dispatched), an insert one cycle before that head read (the commit
       word is forwarded into the read data), a search at i + 1 finished
       at its head read before the insert of i (the insert sends it to the
       near compare, and the step at i waits for the near result), a start
       in the previous group and a search at its group's first position
       (limit 0), the wrapped bound at p = 100 with limit 8,128 (lowest
       start 57,508, so a start at 65,000 is kept), the clear value
       16'h8000 and sweep nulls (distance 32,768 or more), and two
       dispatches in one cycle. A compare with three words in flight reads
       the same words as before, only earlier, and all of them lie between
       s[c - 1] and p + 11, which the window and the hasher's lead hold.
       The lane counts reach only the dispatch target flops, so the
       chain-step loop keeps its two cycles and its logic.
     - none
     - None needed.
     - Front-end unit bench at 184a54b, 160 of 160 runs, which compares
       the token stream of every case (run record 18). No assertion checks
       the finish at the head read. The simulator's bench runs of a
       clean-clone ``make ci`` at 08d0a10 on this RTL pass 11 runs, and
       the workload run misses its rate as in Verilator (run record 21).
   * - 54
     - No failing case was found for the kept nets. The accept rule is
       applied at exactly two places, each walk's finished compare and the
       near compare, and every other use reads a bit registered from them
       (record accept, finished result, held best, near best). An insert
       that a walk prepends is compared through the same table, so eco1's
       points (nine ``accept_result`` nets and ``near_accept``) cover the
       rule. eco2's cone list reads only the eight clips, ``add_valid`` of
       both banks, ``status_write`` and registers (``access_wdata[5]``, the
       access fields and the sources of read data bit 5). Its flag is set
       by a saturation in the cycle of a write of 1 to bit 5, as the
       interface requires of every status event. ``near_accept_distance``
       is the output of the near compare's span register (39 loads) and
       ``near_accept_length[3]`` equals bit 3 of its length register, but
       all 189 names are in the routed netlist. No kept net is constant,
       because distances reach 8,128 and every token value from 0 to 63
       reaches its clip lane.
     - none
     - None needed.
     - Sign-off equivalence of both late changes on the base of f720f6b
       (run record 21); the 189 kept names counted in the routed netlist
       of f720f6b for this review. Neither was repeated on 8a3d80f, where
       the layout log of the first late change reads ``189 late-change
       nets freed``
   * - 55
     - The integration notes give 1,831 signal ports with 44 ``scan_in``
       and 44 ``scan_out`` pins, which the interface's tables add up to
       (75 + 394 + 114 + 1,154 + 6 + 88) and which the routed DEF matches
       side by side with the pin table. Their hand-off results and
       constraint comparison still count 1,823 ports in every view, the
       40-port block of commit 1433c08, and call these the base views that
       exist. A reader who checks the views against the notes therefore
       expects 40 scan ports.
     - minor
     - The base views were built again on the present layout and both
       tables restated with 1,831 ports.
     - ``make check-handoff`` of every revision in ``make handoff-all`` at
       8a3d80f: 1,831 ports in every view (run record 23, section Hand-off
       views)

Found by runs after the reviews
-------------------------------

These faults were found by runs, not by a review, and each was fixed or
given a test after the run that showed it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 56
     - The coder's table-fetch strobes ``staged_sum`` and
       ``staged_sum_high`` were assigned only outside reset. A strobe that
       started at 1 staged a group of unwritten registers after reset, and
       the pass read a record pair at a random address (gate-level run
       from random start seed 2, run record 12).
     - serious
     - Both strobes are cleared in reset (4d59dd8).
     - Sign-off gate-level simulation, 24 of 24 from every start (run
       record 13). No RTL run fails without the fix (random starts 2 to 6
       pass), and no bench of the project's own does, which is listed as a
       weakness (Aalst-ENC verification, section Random-start runs)
   * - 57
     - The first layout with kept nets lost three ``accept_length`` bits of
       lane 0, because the router's repair rebuilt cones through them, so
       the netlist no longer had nets that the late changes name as their
       points.
     - serious
     - The flow marks the 189 kept nets do-not-touch at the floorplan and
       frees them only while flops are swapped, chains stitched and a
       change moves their loads.
     - All 189 names in the routed netlist since (run record 21, section
       Kept nets at the late changes); sign-off equivalence of both late
       changes on f720f6b (run record 21)
   * - 58
     - Mutant 101, a lane context 1 that never aborts, survives the
       mutant draw. The walk of a search that the parse has passed runs on
       and holds its context, which costs only cycles, so no bench run
       fails.
     - moderate
     - The specification states that a passed search frees its context
       in the next cycle (section Match lanes), and a checker bound into
       every match lane requires it (2dac905).
     - ``make check-lane-abort``: passes on four simulator runs of the RTL
       of c7e156d (5,855 passed searches freed, none held) and fails on a
       copy whose context 1 never aborts (5,155 cycles held), while the
       bench passes there; both in ``make ci`` (Aalst-ENC verification,
       section Mutants)
   * - 59
     - The static drop on VSS was 3.0934% against 3% at row ends beside a
       macro halo at the south edge, fed over the rails from one M5 strap
       8.8 um away (run records 22 and 23).
     - serious
     - M5 straps every 5.4 um over the logic, with M6 at 10.8 um
       (8a3d80f).
     - Sign-off ``ir`` group (``signoff run --only power,ir``): 2.22% on
       VSS and 2.64% on VDD at 155.3 mW (run record 23)
