#!/usr/bin/env bash
# Usage: scripts/prove_window_channel.sh [OUT_DIR]
# Proves that the refill unit's held channel can load in every cycle but the
# take, as the mutant check's survivor does, with no change at the block's
# ports. The held channel feeds only the compare of a waiting WINDOW request
# with the window held, and that compare keeps its result while every WINDOW
# request without rd_req_new_picture has the channel of the one before. The
# sequencer keeps that rule while the order unit keeps its own for hand-outs.
# Each unit's part is proved from a start of zeros with the SRAM macros cut
# out, and the units are joined by the top's mb_* and rd_req_* wires.
set -euo pipefail
cd "$(dirname "$0")/.."

out_dir=$(realpath -m "${1:-build/prove_window_channel}")
rm -rf "$out_dir"
mkdir -p "$out_dir/src"

# the held channel feeds its own hold path and one compare, nothing else
yosys -q -l "$out_dir/fanout.log" -p "
  read_slang --top fetch_refill rtl/fetch_multiply.sv rtl/fetch_refill.sv
  proc
  opt_clean
  select -assert-count 2 w:held_channel %co1 w:held_channel %d
  select -assert-count 1 w:held_channel %co1 t:\$eq %i
"

python3 - "$out_dir/src" <<'PYTHON'
import re
import sys

out = sys.argv[1]


def ports(path, module):
    text = open(path).read()
    header = text[text.index(f"module {module} ("):].split(");", 1)[0]
    found = re.findall(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]+\]\s*)*)(\w+),?\s*$", header, re.M)
    assert len(found) == header.count("put "), module
    return header, found


def wrapper(name, path, module, body):
    _, found = ports(path, module)
    inputs = [f"  input logic {width}{port}" for direction, width, port in found if direction == "input"]
    outputs = [f"  logic {width}{port};" for direction, width, port in found if direction == "output"]
    text = f"module {name} (\n" + ",\n".join(inputs) + "\n);\n" + "\n".join(outputs)
    text += f"\n\n  {module} u_{module} (.*);\n\n" + body + "endmodule\n"
    open(f"{out}/{name}.sv", "w").write(text)


# macros cut out
for macro in ("sram_256x64", "sram_256x16", "sram_64x64"):
    header, _ = ports(f"rtl/{macro}.sv", macro)
    open(f"{out}/{macro}.sv", "w").write(header + ");\nendmodule\n")

# fetch: the mutant's held channel beside the original
refill = open("rtl/fetch_refill.sv").read()
anchor = "  // residency\n"
assert refill.count(anchor) == 1
refill = refill.replace(anchor, """  // the mutant's held channel
  logic [2:0] mutant_channel;
  logic       mutant_same;

  always_ff @(posedge clk)
    if (!take)
      mutant_channel <= pending_channel;

  assign mutant_same = held_valid && !pending_new_picture
                    && pending_channel == mutant_channel && pending_reference == held_reference;

`ifdef PROBE
  always_comb
    assert (!(held_valid && pending_settled && !pending_new_picture));
`else
  always_comb
    assert (mutant_same == same_picture);
`endif

""" + anchor)
open(f"{out}/fetch_refill.sv", "w").write(refill)

wrapper("window_channel_fetch", "rtl/fetch.sv", "fetch", """  // the rule for WINDOW requests
  logic       window_seen;
  logic [2:0] window_channel;
  logic       window_accept;

  assign window_accept = rd_req_valid && rd_req_ready && rd_req_kind == 2'd3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window_seen <= 1'b0;
      window_channel <= '0;
    end else if (window_accept) begin
      window_seen <= 1'b1;
      window_channel <= rd_req_channel;
    end

  always_comb
    if (window_accept && window_seen && !rd_req_new_picture)
      assume (rd_req_channel == window_channel);
""")

wrapper("window_channel_sequencer", "rtl/sequencer.sv", "sequencer", """  // the rule for hand-outs
  logic       taken_seen;
  logic       taken_last;
  logic [2:0] taken_channel;
  logic       taken;

  assign taken = mb_valid && mb_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      taken_seen <= 1'b0;
      taken_last <= 1'b0;
      taken_channel <= '0;
    end else if (taken) begin
      taken_seen <= 1'b1;
      taken_last <= mb_last;
      taken_channel <= mb_channel;
    end

  always_comb
    if (taken && taken_seen && !taken_last)
      assume (mb_channel == taken_channel);

  // the rule for WINDOW requests
  logic       window_seen;
  logic [2:0] window_channel;
  logic       window_accept;

  assign window_accept = rd_req_valid && rd_req_ready && rd_req_kind == 2'd3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window_seen <= 1'b0;
      window_channel <= '0;
    end else if (window_accept) begin
      window_seen <= 1'b1;
      window_channel <= rd_req_channel;
    end

`ifdef PROBE
  always_comb
    assert (!(window_accept && window_seen && !rd_req_new_picture));
`else
  always_comb
    if (window_accept && window_seen && !rd_req_new_picture)
      assert (rd_req_channel == window_channel);
`endif
""")

wrapper("window_channel_order", "rtl/order.sv", "order", """  // the rule for hand-outs
  logic       taken_seen;
  logic       taken_last;
  logic [2:0] taken_channel;
  logic       taken;

  assign taken = mb_valid && mb_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      taken_seen <= 1'b0;
      taken_last <= 1'b0;
      taken_channel <= '0;
    end else if (taken) begin
      taken_seen <= 1'b1;
      taken_last <= mb_last;
      taken_channel <= mb_channel;
    end

`ifdef PROBE
  always_comb
    assert (!(taken && taken_seen && mb_channel != taken_channel));
`else
  always_comb
    if (taken && taken_seen && !taken_last)
      assert (mb_channel == taken_channel);
`endif
""")
PYTHON

# the engine's own word, since a failing trace can stop the checker before it reports
result() {
  if grep -q "Property proved" "$1"; then
    echo PASS
  elif grep -q "was asserted in frame" "$1"; then
    echo FAIL
  fi
}

# sby job: NAME EXPECTED DEFINE TOP FILES..., where a probe of the same
# setup must fail, to show that the premise of its property is reached
job() {
  local name=$1 expected=$2 define=$3 top=$4
  shift 4
  {
    printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n'
    printf 'read_slang --compat vcs %s --top %s' "$define" "$top"
    for file in "$@"; do printf ' %s' "$(basename "$file")"; done
    printf '\nprep -top %s\nflatten\nsetundef -undriven -anyseq\nsetundef -zero -init\n\n[files]\n' "$top"
    for file in "$@"; do
      case $file in
        src/*) printf '%s\n' "$out_dir/$file" ;;
        *) printf '%s\n' "$PWD/$file" ;;
      esac
    done
  } > "$out_dir/$name.sby"
  (cd "$out_dir" && timeout "${PROOF_SECONDS:-1800}" sby -f "$name.sby" > "$name.log" 2>&1) || true
  local verdict
  verdict=$(result "$out_dir/$name.log")
  printf '%-16s %-10s expected %s\n' "$name" "${verdict:-no answer}" "$expected"
  [ "$verdict" = "$expected" ]
}

fetch_files="rtl/skid_buffer.sv rtl/fetch_fifo.sv rtl/fetch_multiply.sv rtl/fetch_area.sv rtl/fetch_request.sv
  rtl/fetch_receive.sv src/fetch_refill.sv rtl/fetch_writeback.sv rtl/fetch.sv src/window_channel_fetch.sv"
sequencer_files="src/sram_256x64.sv src/sram_64x64.sv rtl/candidate.sv rtl/edge_cache.sv rtl/sequencer.sv
  src/window_channel_sequencer.sv"
order_files="src/sram_256x16.sv rtl/skid_buffer.sv rtl/order_scan.sv rtl/order_rows.sv rtl/order.sv
  src/window_channel_order.sv"

status=0
job fetch PASS "" window_channel_fetch $fetch_files || status=1
job fetch_probe FAIL "-D PROBE" window_channel_fetch $fetch_files || status=1
job sequencer PASS "" window_channel_sequencer $sequencer_files || status=1
job sequencer_probe FAIL "-D PROBE" window_channel_sequencer $sequencer_files || status=1
job order PASS "" window_channel_order $order_files || status=1
job order_probe FAIL "-D PROBE" window_channel_order $order_files || status=1
exit $status
