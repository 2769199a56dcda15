Mutant check fails with no mutant on
====================================

``signoff run signoff/aalst_enc.toml --only mutants -j 8`` (161 s) stopped
before drawing mutants:

::

    error run: with no mutant on, run test=workload of aalst_enc_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL workload first pass,
    TOKEN_TOTAL: register 00000024 reads 00001112, expected 00000c74

The same bench passes on the RTL in Verilator. Running each module as both
its RTL and its Yosys copy side by side showed that ``ingress``,
``head_table`` and ``selector`` differ, and that the first difference is a
lookahead slot that is never written. Each of the five lines involved
writes a field at a run-time position (``vec[index +: W] <= value``). Yosys
reads them correctly, but writes the shift back as a select with a
negative start that is wider than its operand. Verilator 5.046 wraps that
start instead of returning the in-range bits as IEEE 1800-2017 section
11.5.1 requires, and warns with SELRANGE at exactly these five places.
Icarus runs the same written-back file correctly.

Fix. Each such write becomes a loop over the slots with a fixed position
per slot. With that rewrite all twelve bench runs pass on the design as
Yosys reads it, and the Verilator run of the RTL is unchanged (workload
1.6215 residuals a cycle at commit 7626618). ``ingress`` was rewritten
meanwhile without the construct. ``head_table`` and ``selector`` still
need the change.
