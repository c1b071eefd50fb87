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

# what the layout flow hands on; tools/layout.mk may set these
PLACED_DEF ?= $(BUILD)/layout/3_place.def
LAYOUT_NETLIST ?= $(BUILD)/layout/final.v

SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all ci signoff signoff-design early early-synth eqcheck-layout

all: synth

include tools/tools.mk
include tools/layout.mk

signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out $(BUILD)/signoff-design

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff-early-synth

# the equivalence check on the last netlist that the layout flow wrote
eqcheck-layout: $(LAYOUT_NETLIST)
	$(MAKE) eqcheck EQCHECK_NETLIST=$(LAYOUT_NETLIST)

signoff:
	signoff run $(SIGNOFF_CONFIG)

ci:
	bash scripts/ci_checks.sh
