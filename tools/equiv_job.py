import sys

top, libs = sys.argv[1], sys.argv[2].split()
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{top}'",
    f"verilog_design2_top: '{top}'",
    "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: ['clk', 'ring_clk']",
    "control_rule: off",
    "constants: {scan_en: 0}",
    "ignored_cells: ['TAPCELL_ASAP7_75t_R', " + ", ".join(f"'FILLER{size}_ASAP7_75t_{vt}'" for size in ('', 'xp5') for vt in ('R', 'L', 'SL')) + "]",
    "hints: ['in/stages']",
    "budget_wall_s: 1200",
    "threads: 4",
    "report_json: 'report.json'",
]
print("\n".join(lines))
