# four-state simulation: poppy
BUILD ?= build
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
POPPY_THREADS ?= 4

CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

# reset check from an all-X start; XCHECK_RTL lets a modified copy of the RTL stand in
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_DIR ?= $(BUILD)/xcheck

.PHONY: xcheck

xcheck:
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	poppy sim --top alghero_ec_xcheck_tb --timescale 1ns/1ps --threads $(POPPY_THREADS) -nospecify -DFUNCTIONAL \
		$(CELL_MODELS) $(XCHECK_RTL) tb/alghero_ec_xcheck_tb.sv > $(XCHECK_DIR)/xcheck.log 2>&1 \
		|| { tail -30 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log || { tail -30 $(XCHECK_DIR)/xcheck.log; exit 1; }
	tail -n 2 $(XCHECK_DIR)/xcheck.log

# scan shift of a layout netlist; scripts/scan_shift.py traces the chains and passes their lengths in SCAN_ARGS
SCAN_NETLIST ?= $(BUILD)/layout/6_final.v
SCAN_DIR ?= $(BUILD)/scan_shift

.PHONY: scan-shift

scan-shift:
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	poppy sim --top scan_shift_tb --timescale 1ns/1ps --threads $(POPPY_THREADS) -nospecify -DFUNCTIONAL \
		$(CELL_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv $(SCAN_ARGS) > $(SCAN_DIR)/scan_shift.log 2>&1 \
		|| { tail -30 $(SCAN_DIR)/scan_shift.log; exit 1; }
	grep -q '^SCAN PASS' $(SCAN_DIR)/scan_shift.log || { tail -30 $(SCAN_DIR)/scan_shift.log; exit 1; }
	grep '^SCAN' $(SCAN_DIR)/scan_shift.log

# clock gate duty on the workload, run by scripts/gate_duty.py, which writes the monitor into DUTY_DIR
DUTY_NETLIST ?= $(BUILD)/synth/alghero_ec.v
DUTY_DIR ?= $(BUILD)/duty
DUTY_SEED ?= 1

.PHONY: gate-duty

gate-duty: $(DUTY_DIR)/gate_duty_monitor.sv
	rm -f $(DUTY_DIR)/gate_duty.log
	poppy sim --top alghero_ec_tb --timescale 1ns/1ps --threads $(POPPY_THREADS) --seed $(DUTY_SEED) -nospecify -DFUNCTIONAL \
		$(CELL_MODELS) $(DUTY_NETLIST) tb/picture_content_pkg.sv tb/alghero_ec_tb.sv $< +test=workload $(DUTY_ARGS) \
		> $(DUTY_DIR)/gate_duty.log 2>&1 || { grep -v '^DUTY GATE' $(DUTY_DIR)/gate_duty.log | tail -30; exit 1; }
	grep '^DUTY WINDOW\|^BENCH' $(DUTY_DIR)/gate_duty.log

# reset check on a netlist with every clock gate's enable watched, run by scripts/gate_xcheck.py,
# which writes the monitor into GATE_XCHECK_DIR
GATE_XCHECK_NETLIST ?= $(BUILD)/synth/alghero_ec.v
GATE_XCHECK_DIR ?= $(BUILD)/gate_xcheck

.PHONY: gate-xcheck

gate-xcheck: $(GATE_XCHECK_DIR)/gate_xcheck_monitor.sv
	rm -f $(GATE_XCHECK_DIR)/gate_xcheck.log
	poppy sim --top alghero_ec_xcheck_tb --timescale 1ns/1ps --threads $(POPPY_THREADS) -nospecify -DFUNCTIONAL \
		$(CELL_MODELS) $(GATE_XCHECK_NETLIST) tb/alghero_ec_xcheck_tb.sv $< > $(GATE_XCHECK_DIR)/gate_xcheck.log 2>&1 \
		|| { grep -v '^GATE XCHECK [0-9]' $(GATE_XCHECK_DIR)/gate_xcheck.log | tail -30; exit 1; }
	grep '^XCHECK' $(GATE_XCHECK_DIR)/gate_xcheck.log
