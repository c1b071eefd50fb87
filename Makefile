TOP := alghero_ec
BUILD := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# the design's sources, in the order that design.json gives
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j $(or $(SIGNOFF_JOBS),4)

.PHONY: all ci signoff signoff-design early early-synth equiv-layout

all: synth

include tools/tools.mk
include tools/layout.mk
include tools/views.mk

signoff-design:
	$(SIGNOFF) --only lock,design --out $(BUILD)/signoff-design

early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

early-synth: $(SYNTH_NETLIST)
	$(SIGNOFF) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff-early-synth

# The equivalence check runs on the last netlist that the layout flow wrote:
# the final one, or else the placed one, written from its DEF. The reference
# and the search hints come from the synthesis in $(SYNTH_DIR), so a layout
# of any other netlist is refused at once.
PLACED_NETLIST := $(PLACED_DEF:.def=.v)

equiv-layout: $(SYNTH_NETLIST)
	if [ $(LAYOUT_NETLIST) -nt $(PLACED_DEF) ]; then layout=$(LAYOUT_NETLIST); else layout=$(PLACED_DEF); fi; \
	if [ ! $$layout -nt $(SYNTH_NETLIST) ]; then \
		echo "$$layout is older than $(SYNTH_NETLIST): lay out the new netlist first"; exit 1; \
	fi; \
	if [ $$layout = $(PLACED_DEF) ]; then \
		FLOW_HOME=$(FLOW_HOME) DEF=$(PLACED_DEF) NETLIST=$(PLACED_NETLIST) openroad -exit -no_splash scripts/def_to_verilog.tcl > $(PLACED_NETLIST).log 2>&1 \
			|| { tail -20 $(PLACED_NETLIST).log; exit 1; }; \
	fi; \
	netlist=$${layout%.*}.v; \
	python3 scripts/same_registers.py $(SYNTH_NETLIST) $$netlist $(SLOW_LIBS) \
		&& $(MAKE) equiv EQUIV_NETLIST=$$netlist

# from a clean checkout: synthesis, layout, the whole sign-off, then the
# project's own reset and scan checks
signoff: $(LAYOUT_DIR)/6_final.gds
	$(SIGNOFF)
	bash scripts/xcheck.sh
	python3 scripts/scan_shift.py $(LAYOUT_NETLIST) --out $(BUILD)/scan

ci:
	bash scripts/ci_checks.sh
