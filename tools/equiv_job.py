#!/usr/bin/env python3
"""Write the eqcheck job for the placed netlist against the RTL reference."""
import sys

folder, wall, threads, *libraries = sys.argv[1:]
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    "verilog_design1_top: 'aalst_enc'",
    "verilog_design2_top: 'aalst_enc'",
    f"liberty_files: [{', '.join(repr(library) for library in libraries)}]",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: ['core_clk', 'fab_clk']",
    "control_rule: off",
    "constants: {scan_en: 0, test_mode: 0}",
    "hints: ['in/hints']",
    f"budget_wall_s: {wall}",
    f"threads: {threads}",
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
]
print("\n".join(lines))
