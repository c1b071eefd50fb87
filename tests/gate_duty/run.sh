#!/usr/bin/env bash
# scripts/gate_duty.py, reading the log of a workload run (--log), must pass a
# clean log of a small gated netlist and fail each broken copy of it: a gate
# whose output was unknown after an edge, a gate that opened more often than
# it was clocked, a gate without counts, a failed workload and a log that
# names a gate in the wrong place.
set -eu
cd "$(dirname "$0")/../.."

work=$(mktemp -d "${TMPDIR:-/tmp}/gate_duty.XXXXXX")
trap 'rm -rf "$work"' EXIT
failed=0

# the three unit gates and one inferred gate behind the predict unit gate
cat >"$work/alghero_ec.v" <<'EOF'
module alghero_ec(clk_core, rst_core_n, scan_mode, enable, d, q);
  input clk_core;
  input rst_core_n;
  input scan_mode;
  input [3:0] enable;
  input [4:0] d;
  output [4:0] q;
  wire gated_predict;
  wire gated_chroma;
  wire gated_spatial;
  wire gated_a;
  sg13g2_slgcp_1 \u_clock_gate_predict.u_cell  (.GCLK(gated_predict), .CLK(clk_core), .GATE(enable[0]), .SCE(scan_mode));
  sg13g2_slgcp_1 \u_clock_gate_chroma.u_cell  (.GCLK(gated_chroma), .CLK(clk_core), .GATE(enable[1]), .SCE(scan_mode));
  sg13g2_slgcp_1 \u_clock_gate_spatial.u_cell  (.GCLK(gated_spatial), .CLK(clk_core), .GATE(enable[2]), .SCE(scan_mode));
  sg13g2_slgcp_1 clockgate$_1 (.GCLK(gated_a), .CLK(gated_predict), .GATE(enable[3]), .SCE(scan_mode));
  sg13g2_sdfrbpq_1 \u_predict.mode$_DFFE_PP_  (.Q(q[0]), .CLK(gated_predict), .D(d[0]), .RESET_B(rst_core_n));
  sg13g2_sdfrbpq_1 \u_chroma.mode$_DFFE_PP_  (.Q(q[1]), .CLK(gated_chroma), .D(d[1]), .RESET_B(rst_core_n));
  sg13g2_sdfrbpq_1 \u_spatial.mode$_DFFE_PP_  (.Q(q[2]), .CLK(gated_spatial), .D(d[2]), .RESET_B(rst_core_n));
  sg13g2_sdfrbpq_1 \u_predict.sum[0]$_DFFE_PP_  (.Q(q[3]), .CLK(gated_a), .D(d[3]), .RESET_B(rst_core_n));
  sg13g2_sdfrbpq_1 \u_predict.sum[1]$_DFFE_PP_  (.Q(q[4]), .CLK(gated_a), .D(d[4]), .RESET_B(rst_core_n));
endmodule
EOF

# gate order as the script sorts them: the unit gates first, then the inferred ones, each by name
cat >"$work/good.log" <<'EOF'
BENCH PASS
DUTY CORE 1000
DUTY GATE 0 1000 100 0 u_clock_gate_chroma.u_cell
DUTY GATE 1 1000 900 0 u_clock_gate_predict.u_cell
DUTY GATE 2 1000 0 0 u_clock_gate_spatial.u_cell
DUTY GATE 3 900 300 0 clockgate$_1
EOF

sed 's/^DUTY GATE 3 900 300 0 /DUTY GATE 3 900 300 12 /' "$work/good.log" >"$work/unknown.log"
sed 's/^DUTY GATE 3 900 300 0 /DUTY GATE 3 900 950 0 /' "$work/good.log" >"$work/over_open.log"
sed '/^DUTY GATE 3 /d' "$work/good.log" >"$work/missing.log"
sed 's/^BENCH PASS$/BENCH FAIL: 1 errors/' "$work/good.log" >"$work/bench_fail.log"
sed 's/^DUTY GATE 2 \(.*\) u_clock_gate_spatial/DUTY GATE 2 \1 u_clock_gate_predict/' "$work/good.log" >"$work/wrong_place.log"

run() {
    python3 scripts/gate_duty.py "$work/alghero_ec.v" --out "$work/out" --log "$1" >"$work/out.txt" 2>&1
}

if run "$work/good.log" && grep -q "^GATE DUTY PASS" "$work/out.txt" && [ -s "$work/out/gate_duty.tsv" ]; then
    echo "pass as expected: good.log"
else
    echo "FAIL: good.log was refused"; cat "$work/out.txt"; failed=1
fi

for case in unknown:"unknown output after an edge" over_open:"opened on 950 of 900" \
            missing:"no counts for 1 of 4" bench_fail:"no 'BENCH PASS' line" wrong_place:"not a gate of the netlist"; do
    name=${case%%:*}
    text=${case#*:}
    if run "$work/$name.log"; then
        echo "FAIL: $name.log passed"; failed=1
    elif grep -q "^GATE DUTY FAIL: .*$text" "$work/out.txt"; then
        echo "fails as expected: $name.log ($(sed -n 's/^GATE DUTY FAIL: .*: //p' "$work/out.txt" | head -1))"
    else
        echo "FAIL: $name.log failed for another reason"; cat "$work/out.txt"; failed=1
    fi
done

exit "$failed"
