#!/usr/bin/env bash
# Usage: scripts/prove_pass_sides.sh [OUT_DIR]
# Proves that the pass_sides[508] flip-flop of predict can drive its reader
# and its own hold path through an inverter, as the mutant check's survivor
# does, with no change at the block's ports. The flip-flop then toggles after
# each write and is back in phase in the cycle after result_valid, the only
# cycle in which the sequencer loads result_edges.
set -euo pipefail
cd "$(dirname "$0")/.."

out_dir=$(realpath -m "${1:-build/prove_pass_sides}")
rm -rf "$out_dir"
mkdir -p "$out_dir/src"

# the sequencer reads result_edges into best_edges alone, in the cycle after result_valid
python3 - "$out_dir/src" <<'PYTHON'
import sys

for macro in ("sram_256x64", "sram_64x64"):
    text = open(f"rtl/{macro}.sv").read()
    open(f"{sys.argv[1]}/{macro}.sv", "w").write(text.split(");", 1)[0] + ");\nendmodule\n")
PYTHON
yosys -q -l "$out_dir/reader.log" -p "
  read_slang --compat vcs --top sequencer $out_dir/src/sram_256x64.sv $out_dir/src/sram_64x64.sv rtl/candidate.sv rtl/edge_cache.sv rtl/sequencer.sv
  proc
  opt
  select -set reader w:result_edges %co1 w:result_edges %d
  select -assert-count 1 @reader
  select -assert-count 1 @reader t:\$dffe %i
  select -assert-count 1 @reader %co1 w:best_edges %i
  select -assert-count 1 @reader %x:+\$dffe[EN] @reader %d %ci*:-\$dff,\$adff,\$dffe,\$adffe w:result_seen %i
  select -assert-count 1 w:result_seen %ci1 t:\$adff %i %x:+\$adff[D] w:result_valid %i
"

cp rtl/predict_six_tap.sv "$out_dir/src/"
python3 - rtl/predict.sv "$out_dir/src/predict.sv" <<'PYTHON'
import sys

text = open(sys.argv[1]).read()
anchor = "  assign busy = pending_valid"
assert text.count(anchor) == 1
mutant = """  // the mutant's flip-flop for pass_sides[508], read through an inverter
  logic mutant_stored;
  logic mutant_seen;
  logic result_seen;

  assign mutant_seen = !mutant_stored;

  always_ff @(posedge clk) begin
    mutant_stored <= mutant_seen;
    if (sample_valid) begin
      for (int row = 0; row < Rows; row++) begin
        logic [3:0] position;

        position = 4'(Rows * int'(sample_group) + row);
        if ((Sweeps == 1 || sample_sweep) && position == 4'd15)
          mutant_stored <= sample[row][Columns - 1][4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      result_seen <= 1'b0;
    else
      result_seen <= result_valid;

  // The clock gate opens on busy, so the edge after result_valid is never lost.
`ifdef PROBE
  always_comb
    assert (!(result_seen && mutant_seen != mutant_stored));
`else
  always_comb begin
    if (result_seen)
      assert (mutant_seen == result_edges[508]);
    if (result_valid)
      assert (busy);
  end
`endif

"""
text = text.replace(anchor, mutant + anchor)
open(sys.argv[2], "w").write(text)
PYTHON

cat > "$out_dir/src/pass_sides_proof.sv" <<'SV'
module pass_sides_proof (
  input logic              clk,
  input logic              rst_n,
  input logic              job_valid,
  input logic              job_commit,
  input logic [3:0]        job_index,
  input logic [14:0]       job_mvx,
  input logic [14:0]       job_mvy,
  input logic [5:0]        job_x,
  input logic [5:0]        job_y,
  input logic [511:0]      edge_samples,
  input logic [3:0]        edge_valid,
  input logic [7:0][63:0]  luma_read_data,
  input logic              luma_read_granted
);
  predict #(.PIXELS_PER_CYCLE(8)) u_predict (
    .clk, .rst_n, .job_valid, .job_ready(), .job_commit, .job_index, .job_mvx, .job_mvy, .job_x, .job_y,
    .edge_samples, .edge_valid, .result_valid(), .result_index(), .result_cost(), .result_edges(),
    .commit_done(), .luma_read_enable(), .luma_read_address(), .luma_read_data, .luma_read_granted,
    .write_valid(), .write_address(), .write_data(), .busy());
endmodule
SV

# the probe must fail, to show that result_seen is reached
for job in pass_sides pass_sides_probe; do
  define=""
  [ $job = pass_sides_probe ] && define="-D PROBE"
  cat > "$out_dir/$job.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --compat vcs $define --top pass_sides_proof predict_six_tap.sv predict.sv pass_sides_proof.sv
prep -top pass_sides_proof
flatten
setundef -undriven -anyseq
setundef -zero -init

[files]
src/predict_six_tap.sv
src/predict.sv
src/pass_sides_proof.sv
SBY
  (cd "$out_dir" && sby -f $job.sby > $job.log 2>&1) || true
done

# the engine's own word, since a failing trace can stop the checker before it reports
result() {
  if grep -q "Property proved" "$1"; then
    echo PASS
  elif grep -q "was asserted in frame" "$1"; then
    echo FAIL
  fi
}

pass=$(result "$out_dir/pass_sides.log")
probe=$(result "$out_dir/pass_sides_probe.log")
printf 'pass_sides       %-10s expected PASS\npass_sides_probe %-10s expected FAIL\n' "${pass:-no answer}" "${probe:-no answer}"
[ "$pass" = PASS ] && [ "$probe" = FAIL ]
