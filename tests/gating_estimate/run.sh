#!/usr/bin/env bash
# scripts/gating_estimate.py on five hand-made gates, then refused on a gate
# missing from the netlist and on a slew outside the Liberty tables.
set -eu
cd "$(dirname "$0")/../.."

work=$(mktemp -d "${TMPDIR:-/tmp}/gating_estimate.XXXXXX")
trap 'rm -rf "$work"' EXIT
failed=0
tab=$'\t'

# duty table
cat >"$work/duty.tsv" <<EOF
gate${tab}kind${tab}fed_by${tab}registers${tab}core_edges${tab}clock_edges${tab}open_edges${tab}duty${tab}conditional_duty
u_clock_gate_predict.u_cell${tab}unit${tab}-${tab}1${tab}100${tab}100${tab}50${tab}0.5000${tab}0.5000
clockgate\$_1${tab}inferred${tab}-${tab}4${tab}100${tab}100${tab}0${tab}0.0000${tab}0.0000
clockgate\$_2${tab}inferred${tab}-${tab}2${tab}100${tab}100${tab}100${tab}1.0000${tab}1.0000
clockgate\$_3${tab}inferred${tab}u_clock_gate_predict.u_cell${tab}2${tab}100${tab}50${tab}25${tab}0.2500${tab}0.5000
clockgate\$_4${tab}inferred${tab}-${tab}1${tab}100${tab}100${tab}100${tab}1.0000${tab}1.0000
clockgate\$_5${tab}inferred${tab}-${tab}2${tab}100${tab}100${tab}0${tab}0.0000${tab}0.0000
EOF

# netlist
register() {
    printf '  sg13g2_dfrbpq_1 \\%s  (\n    .Q(q%s),\n    .CLK(%s),\n    .D(d),\n    .RESET_B(rst_n)\n  );\n' "$1" "$2" "$3"
}
gate() {
    printf '  sg13g2_slgcp_1 %s (\n    .GCLK(%s),\n    .CLK(%s),\n    .GATE(e%s),\n    .SCE(scan_mode)\n  );\n' "$1" "$2" "$3" "$4"
}
{
    echo 'module alghero_ec (clk_core, rst_n, scan_mode, d);'
    echo '  input clk_core, rst_n, scan_mode, d;'
    echo '  wire g0, g1, g2, g3, g4, g5;'
    gate '\u_clock_gate_predict.u_cell ' g0 clk_core 0
    gate 'clockgate$_1' g1 clk_core 1
    gate 'clockgate$_2' g2 clk_core 2
    gate 'clockgate$_3' g3 g0 3
    gate 'clockgate$_4' g4 clk_core 4
    gate 'clockgate$_5' g5 clk_core 5
    register 'u_predict.valid$_DFF_P_' 0 g0
    for bit in 0 1 2 3; do register "u_fetch.u_area.foo[$bit]\$_DFFE_PP_" "1$bit" g1; done
    for bit in 0 1; do register "u_fetch.u_skid.m_data[$bit]\$_DFFE_PP_" "2$bit" g2; done
    for bit in 0 1; do register "u_predict.sum[$bit]\$_DFFE_PP_" "3$bit" g3; done
    register 'u_order.state[0]$_DFFE_PP_' 40 g4
    register 'u_order.state[1]$_DFFE_PP_' 50 g5
    register 'u_order.count$_DFFE_PN0P_' 51 g5
    register 'u_order.flag$_DFF_P_' 60 clk_core
    echo 'endmodule'
} >"$work/netlist.v"

# liberty, linear in slew so that 0.08 ns reads the mean of each pair
cat >"$work/cells.lib" <<'EOF'
library (tiny_typ) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  time_unit : "1ns";
  voltage_unit : "1V";
  power_lut_template (passive_2) {
    variable_1 : input_transition_time;
    index_1 ("0.04, 0.12");
  }
  power_lut_template (power_2x2) {
    variable_1 : input_transition_time;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.04, 0.12");
    index_2 ("0.002, 0.006");
  }
  cell (sg13g2_sdfrbpq_1) {
    pin (CLK) {
      clock : true;
      direction : input;
      capacitance : 0.003;
      internal_power () {
        when : "(D * RESET_B * !SCE * Q)";
        rise_power (passive_2) { values ("0.010, 0.012"); }
        fall_power (passive_2) { values ("0.010, 0.012"); }
      }
      internal_power () {
        when : "(!D * RESET_B * !SCE * !Q)";
        rise_power (passive_2) { values ("0.009, 0.011"); }
        fall_power (passive_2) { values ("0.009, 0.011"); }
      }
      internal_power () {
        rise_power (passive_2) { values ("0.010, 0.010"); }
        fall_power (passive_2) { values ("0.010, 0.010"); }
      }
    }
  }
  cell (sg13g2_slgcp_1) {
    pin (GCLK) {
      direction : output;
      internal_power () {
        related_pin : "CLK";
        rise_power (power_2x2) {
          values ( \
            "0.004, 0.006", \
            "0.006, 0.008" \
          );
        }
        fall_power (power_2x2) {
          values ( \
            "0.004, 0.006", \
            "0.006, 0.008" \
          );
        }
      }
    }
    pin (CLK) {
      clock : true;
      direction : input;
      capacitance : 0.005;
      internal_power () {
        rise_power (passive_2) { values ("0.007, 0.009"); }
        fall_power (passive_2) { values ("0.007, 0.009"); }
      }
    }
  }
  cell (sg13g2_buf_4) {
    pin (A) {
      direction : input;
      capacitance : 0.004;
    }
  }
}
EOF

# release power: ten registers, 2 mW of leaves, 3 mW in all
{
    echo "instance${tab}cell${tab}internal_w${tab}switching_w${tab}leakage_w${tab}total_w"
    for index in 0 1 2 3 4 5 6 7 8 9; do
        echo "u_fetch.r$index${tab}sg13g2_sdfrbpq_1${tab}1e-05${tab}0.0${tab}0.0${tab}1e-05"
    done
    echo "clkbuf_leaf_0_clock_free${tab}sg13g2_buf_4${tab}0.002${tab}0.0${tab}0.0${tab}0.002"
    echo "_100_${tab}sg13g2_nand2_1${tab}0.0009${tab}0.0${tab}0.0${tab}0.0009"
} >"$work/instances.tsv"

run() {
    python3 scripts/gating_estimate.py "$work/duty.tsv" --netlist "$1" --liberty "$work/cells.lib" \
        --power "$work/instances.tsv" --clock-mhz 100 --slew "$2" \
        --out "$work/report.rst" --ungated "$work/ungated.txt" >/dev/null 2>"$work/err.txt"
}

# table cells compared with their padding squeezed to one space
expect() {
    if tr -s ' ' <"$work/report.rst" | grep -qF -- "$1"; then
        echo "found: $1"
    else
        echo "FAIL: the report has no line with '$1'"
        failed=1
    fi
}

# good inputs
if run "$work/netlist.v" 0.08; then
    # E_reg 21 fJ, E_shut 16 fJ, E_open 16 + 12 fJ, p_leaf 200 uW; kept gates 1, 3 and 5 save
    # 806.8 + 99.95 + 402.6 uW, and 814.8 + 100.95 + 406.6 uW with the 41 fJ that sign-off charges
    expect "0.08 21.00 16.00 28.00 41.00"
    expect "p_leaf, leaf power a register 200.000 uW"
    expect "saving 1.309 mW"
    expect "reachable power 1.691 mW"
    expect "gates left ungated 2, 3 registers"
    expect "reachable power, register as sign-off charges it 1.678 mW"
    expect "- \`\`u_order.state\`\`"
    printf 'u_fetch.u_skid.m_data\n' >"$work/expected.txt"
    if head -n 1 "$work/ungated.txt" | grep -q '^# generated by scripts/gating_estimate.py from ' &&
        tail -n +2 "$work/ungated.txt" | cmp -s - "$work/expected.txt"; then
        echo "ungated list as expected"
    else
        echo "FAIL: ungated list differs:"
        cat "$work/ungated.txt"
        failed=1
    fi
else
    echo "FAIL: good inputs refused: $(cat "$work/err.txt")"
    failed=1
fi

expect_refusal() {
    local label=$1 pattern=$2 status=0
    shift 2
    run "$@" || status=$?
    # a crash also exits with 1, so the message must be the script's own
    if [ "$status" -eq 1 ] && grep -q -- "^gating_estimate: .*$pattern" "$work/err.txt" &&
        ! grep -q Traceback "$work/err.txt" && [ ! -e "$work/report.rst" ] && [ ! -e "$work/ungated.txt" ]; then
        echo "refused as expected, $label: $(cat "$work/err.txt")"
    else
        echo "FAIL: $label gave status $status: $(cat "$work/err.txt")"
        failed=1
    fi
}

# gate missing from the netlist
sed '/clockgate\$_5 (/,/);/d' "$work/netlist.v" >"$work/no_gate.v"
expect_refusal "gate missing from the netlist" 'clockgate\$_5' "$work/no_gate.v" 0.08

# slew beyond the tables
expect_refusal "slew out of range" "outside the table" "$work/netlist.v" 0.2

if [ "$failed" -ne 0 ]; then
    echo "GATING ESTIMATE TEST FAIL"
    exit 1
fi
echo "GATING ESTIMATE TEST PASS"
