#!/usr/bin/env python3
"""Write an eqcheck job: 'rtl' proves the synthesized netlist against the RTL reference with gatesyn's hints,
'layout' proves the placed netlist against the synthesized one register by register."""
import sys

kind, wall, threads, *libraries = sys.argv[1:]
lines = [
    "input_paths:",
    "  - ['in/golden.v', 'in/golden.v.boxes']" if kind == "rtl" else "  - ['in/golden.v']",
    "  - ['in/net.v', 'in/golden.v.boxes']" if kind == "rtl" else "  - ['in/net.v']",
    "verilog_design1_top: 'aalst_enc'",
    "verilog_design2_top: 'aalst_enc'",
    f"liberty_files: [{', '.join(repr(library) for library in libraries)}]",
    "clock: ['core_clk', 'fab_clk']",
    "control_rule: off",
    "constants: {scan_en: 0, test_mode: 0}",
    f"budget_wall_s: {wall}",
    f"threads: {threads}",
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
]
if kind == "rtl":
    lines += [
        "mode: replace",
        # Reads past the end of an array are x in the reference and any value in the netlist. Under golden_x
        # free the proof needs invariants that keep such indexes in range, and found none in 10 minutes.
        "golden_x: dont_care",
        "coarse_cells: true",
        "reset: {core_rst_n: 0, fab_rst_n: 0}",
        "reset_cycles: 20",
        "hints: ['in/hints']",
    ]
else:
    lines += ["registers: paired"]
print("\n".join(lines))
