#!/usr/bin/env bash
# Usage: scripts/prove_held_channel.sh [OUT_DIR]
# Proves that the refill unit gives the same outputs when its held channel
# loads in every cycle but the take, as long as every window request of
# another channel than the one before it starts a new picture.
set -euo pipefail
cd "$(dirname "$0")/.."

out_dir=$(realpath -m "${1:-build/prove_held_channel}")
rm -rf "$out_dir"
mkdir -p "$out_dir"

sed 's/^module fetch_refill (/module fetch_refill_original (/' rtl/fetch_refill.sv > "$out_dir/original.sv"
python3 - rtl/fetch_refill.sv "$out_dir/mutated.sv" <<'PYTHON'
import sys

text = open(sys.argv[1]).read()
text = text.replace("module fetch_refill (", "module fetch_refill_mutated (")
load = "      held_channel <= pending_channel;\n"
assert text.count(load) == 1
text = text.replace(load, "")
anchor = "  // residency\n"
assert text.count(anchor) == 1
text = text.replace(anchor, "  always_ff @(posedge clk)\n    if (!take)\n      held_channel <= pending_channel;\n\n" + anchor)
open(sys.argv[2], "w").write(text)
PYTHON

cat > "$out_dir/miter.sv" <<'SV'
module held_channel_miter (
  input logic               clk,
  input logic               rst_n,
  input logic [5:0]         picture_width,
  input logic [5:0]         picture_height,
  input logic [7:0][31:4]   luma_base,
  input logic [7:0][31:4]   chroma_base,
  input logic [7:0][15:4]   pair_stride,
  input logic               window_start,
  input logic [5:0]         window_x,
  input logic [5:0]         window_y,
  input logic [2:0]         window_channel,
  input logic [3:0]         window_reference,
  input logic [31:4]        window_offset,
  input logic               window_new_picture,
  input logic               window_release,
  input logic               issue_ready,
  input logic               beat_take,
  input logic               unit_done,
  output logic              differ
);
  localparam int OUTPUT_BITS = 3 + 1 + 28 + 4 + 1 + 4 + 5 + 7 + 8 + 8 + 9 + 9;
  logic [OUTPUT_BITS-1:0] original;
  logic [OUTPUT_BITS-1:0] mutated;

  fetch_refill_original u_original (
    .clk, .rst_n, .picture_width, .picture_height, .luma_base, .chroma_base, .pair_stride, .window_start,
    .window_x, .window_y, .window_channel, .window_reference, .window_offset, .window_new_picture,
    .window_ready(original[0]), .window_waiting(original[1]), .refill_active(original[2]), .window_release,
    .issue_valid(original[3]), .issue_ready, .issue_address(original[31:4]), .issue_length(original[35:32]),
    .beat_take, .beat_chroma(original[36]), .beat_column(original[40:37]), .beat_row(original[45:41]),
    .beat_odd(original[46]), .beat_left(original[47]), .beat_right(original[48]), .beat_top(original[49]),
    .beat_bottom(original[50]), .beat_first(original[51]), .beat_unit_end(original[52]), .unit_done,
    .resident_column_low(original[60:53]), .resident_column_high(original[68:61]),
    .resident_row_low(original[77:69]), .resident_row_high(original[86:78]));

  fetch_refill_mutated u_mutated (
    .clk, .rst_n, .picture_width, .picture_height, .luma_base, .chroma_base, .pair_stride, .window_start,
    .window_x, .window_y, .window_channel, .window_reference, .window_offset, .window_new_picture,
    .window_ready(mutated[0]), .window_waiting(mutated[1]), .refill_active(mutated[2]), .window_release,
    .issue_valid(mutated[3]), .issue_ready, .issue_address(mutated[31:4]), .issue_length(mutated[35:32]),
    .beat_take, .beat_chroma(mutated[36]), .beat_column(mutated[40:37]), .beat_row(mutated[45:41]),
    .beat_odd(mutated[46]), .beat_left(mutated[47]), .beat_right(mutated[48]), .beat_top(mutated[49]),
    .beat_bottom(mutated[50]), .beat_first(mutated[51]), .beat_unit_end(mutated[52]), .unit_done,
    .resident_column_low(mutated[60:53]), .resident_column_high(mutated[68:61]),
    .resident_row_low(mutated[77:69]), .resident_row_high(mutated[86:78]));

  // the interface rule: a request of another channel than the one before starts a picture
  logic       seen;
  logic [2:0] last_channel;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      seen <= 1'b0;
      last_channel <= '0;
    end else if (window_start) begin
      seen <= 1'b1;
      last_channel <= window_channel;
    end

  always_comb
    if (seen && window_start && !window_new_picture)
      assume (window_channel == last_channel);

  assign differ = original != mutated;
  always_comb
    assert (!differ);
endmodule
SV

yosys -q -l "$out_dir/proof.log" -p "
  read_slang --top held_channel_miter rtl/fetch_multiply.sv $out_dir/original.sv $out_dir/mutated.sv $out_dir/miter.sv
  proc
  flatten
  opt_clean
  async2sync
  sat -tempinduct -prove-asserts -set-assumes -set-init-zero -set-at 1 rst_n 0 -maxsteps 10 -show-inputs -verify
"
grep -E "SUCCESS|FAIL|Induction step proven|failed" "$out_dir/proof.log" | tail -5
