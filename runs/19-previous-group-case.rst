Previous-group case on the present design
=========================================

A planned change lets a copy that is found at searched position p from
candidate c start one residual earlier when s[p-1] = s[c-1], and keeps it
inside the group with the guard c - 1 >= g, where g is the group base. The
present design has no such start (Aalst-ENC specification, section Parse
rules: copies start at even positions only). Its walk can still reach a
candidate before g through the chain, and only the distance limit
min(i, 8,128) stops it. This run checks that limit with a directed case
on commit ``cf96835``, with the RTL as committed.

The case
--------

The case has thirteen groups. Each previous group fills whole window words,
so g - 1 holds its last residual. The next group starts at g with a
pattern, and at an even position p the pattern comes back with
s[p-1] = s[g-1]. In the alias variants the previous group ends in the
first four residuals of the pattern, so its last hashed position g - 4 has
the same hash as g. The chain of g then leads to g - 4, which would match
20 residuals at p, while g matches only 4. Without the distance limit the
walk would take g - 4 and the copy's source would lie in the previous
group.

===========  ====================  ======  ========  ======================  ==========
Variant      Groups (residuals)    p       p mod 4   Model step at p         g - 4 match
===========  ====================  ======  ========  ======================  ==========
word         64, 200               96      0         copy 4, distance 96     20
half         64, 200               98      2         copy 4, distance 98     20
extend       32, 200               120     0         copy 14, distance 120   none
extend_half  32, 200               122     2         copy 14, distance 122   none
empty        40, 0, 120            64      0         copy 4, distance 64     20
reach        16, 8,160             8,128   0         copy 4, distance 8,128  20
===========  ====================  ======  ========  ======================  ==========

In every variant the step at p - 1 is a literal. Variant ``empty`` puts an
empty group between the two, which does not move the position counter.
Variant ``reach`` puts g exactly at the maximum distance, so the group-base
limit and the reach limit both come to 8,128 there.

The case was written by a scratch script, ``build/prev_group_case.py``,
with ``unique_values`` and ``write_case`` of the case generator and
``parse_group`` and ``match_length`` of the reference model. It is not
part of the repository. Its placement of one variant:

::

    second[0:len(head)] = head
    if alias:
        first[-4:] = head[0:4]
        second[search:search + 4] = head[0:4]
        second[search + 4:search + 8] = head[0:4]
        second[search + 8:search + 8 + extension] = head[4:4 + extension]
        result = (4, search)
    else:
        second[search:search + 8 + extension] = head
        result = (8 + extension, search)
    second[search - 1] = first[-1]

The script checks the model's step at each p against ``result`` and writes
the case to ``build/cases/prev_group``. The model's self-test passes on
it (``PASS prev_group groups 13 residuals 9328 tokens 9252, every stream
decoded``).

Commands
--------

The case went into a scratch copy of the repository made with
``git archive``, in place of case ``align3`` (run ``groups``) and then of
case ``groups`` as well (run ``stalls``):

::

    python3 build/prev_group_case.py
    python3 model/aalst_model.py --self-test --case build/cases/prev_group
    cd build/scratch
    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top aalst_enc_tb -f tb/files.f $(python3 scripts/design_files.py) \
        rtl/mem/models/*.v rtl/lib/models/ICGx1_ASAP7_75t_R.sv -o aalst_enc_tb
    obj_dir/aalst_enc_tb +test=groups +period_ns=1.0
    obj_dir/aalst_enc_tb +test=stalls +period_ns=1.0

The build took 963 s. Note that the command line of the Aalst-ENC
verification document, section Testbench, stops in Verilator 5.046 with
``%Error: Exiting due to 68 warning(s)``, so ``-Wno-fatal -Wno-lint
-Wno-style`` was added as in the unit benches.

Result
------

The unchanged run ``groups`` passed first on the same build. With the case
in place of ``align3`` (stall profile random):

::

    case align3: 2333 beats, 13 groups, 9328 residuals, 9252 tokens, memory base 5500000000
    align3 first pass matches the expected memory image
    align3 second pass matches the expected memory image
    decoded 13 groups: tokens, records and residuals match
    BENCH PASS

Run ``stalls`` with the case in place of ``groups`` also passed, under
the bursty profile with the next pass queued and under the w_first
profile. Both passes matched the expected memory image each time, all 13
groups decoded, and the run ended with ``BENCH PASS``.

So the block's tokens equal the model's in every group, every stream
decodes, and the testbench's decoder found no copy with a distance above
its position in the group, which is the test for a source before g. On
this case the present design produces no copy whose source lies in the
previous group.

To see that the case depends on the limit, a second scratch copy had the
hasher's search limit held at 8,128 (``start_limit`` in ``hasher``), which
removes the group-base cut. With the case as its first case, run
``groups`` fails there:

::

    BENCH FAIL groups first pass, TOKEN_TOTAL: register 00000024 reads 00002416, expected 00002424

The unchanged case ``groups`` fails on that copy as well (``reads
000000ed, expected 000000f0``), so the present runs already catch a lost
group-base cut. This build used ``-O0`` to save time.

Not checked
-----------

* The walk was not observed inside the design. That it reaches g - 4 and
  stops on the limit is inferred from the case's construction and from
  the failing run without the limit.
* Only Verilator was run. The case was not run in the project's simulator.
* The case is not in ``tests/cases`` and no bench run reads it. The
  one-earlier start itself does not exist at this commit, so its guard
  was not tested.
