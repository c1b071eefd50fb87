#!/usr/bin/env python3
"""Write the eqcheck job for the netlist in in/ against the reference in in/."""
import argparse
import sys

# findings of the reference after which an x of the RTL may take any value
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--findings", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    try:
        kinds = {line.split()[0] for line in open(arguments.findings) if line.strip()}
    except FileNotFoundError:
        kinds = set()
    open_values = sorted(kinds & OPEN_VALUES)
    if open_values:
        print(f"reference findings {', '.join(open_values)}: golden_x is dont_care", file=sys.stderr)

    libraries = ", ".join(f"'{path}'" for path in arguments.liberty)
    print(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/{arguments.top}.v', 'in/ref.v.boxes']
verilog_design1_top: '{arguments.top}'
verilog_design2_top: '{arguments.top}'
liberty_files: [{libraries}]
mode: replace
golden_x: {'dont_care' if open_values else 'free'}
coarse_cells: true
clock: ['clk_core', 'clk_apb']
control_rule: off
reset: {{rst_core_n: 0, rst_apb_n: 0}}
reset_cycles: 4
constants: {{scan_en: 0, scan_mode: 0}}
hints: ['in/hints']
clock_gates: as_enables
threads: {arguments.threads}
budget_wall_s: {arguments.wall}
report_json: 'report.json'
log_file: 'eqcheck.log'""")


if __name__ == "__main__":
    main()
