# job order check: the testbench with the winner-loop checker bound into the RTL, in poppy
BUILD ?= build
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
POPPY_THREADS ?= 4
PERIOD_NS ?= 6.666

CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

# WINNER_LOOP_RTL lets a copy of the RTL stand in
WINNER_LOOP_RTL ?= $(RTL_FILES)
WINNER_LOOP_DIR ?= $(BUILD)/winner_loop
WINNER_LOOP_TESTS ?= window workload

BENCH_FILES := tb/picture_content_pkg.sv tb/alghero_ec_tb.sv tb/winner_loop_check.sv

.PHONY: winner-loop

# every test runs, and the rule fails if any did not print both pass lines
winner-loop:
	@rm -rf $(WINNER_LOOP_DIR)
	@mkdir -p $(WINNER_LOOP_DIR)
	@failed=0; \
	for test in $(WINNER_LOOP_TESTS); do \
		log=$(WINNER_LOOP_DIR)/$$test.log; \
		poppy sim --top alghero_ec_tb --timescale 1ns/1ps --threads $(POPPY_THREADS) -nospecify -DFUNCTIONAL \
			$(CELL_MODELS) $(WINNER_LOOP_RTL) $(BENCH_FILES) +test=$$test +period_ns=$(PERIOD_NS) > $$log 2>&1 \
			|| failed=1; \
		grep -q '^BENCH PASS' $$log && grep -q '^WINNER LOOP PASS' $$log || failed=1; \
		echo "$$test:"; grep -E '^(WINNER LOOP|FIGURE|BENCH)' $$log | sed 's/^/  /'; \
	done; \
	[ $$failed -eq 0 ]
