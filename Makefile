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

.PHONY: all ci drc-extra layout-utilization layout-utilization-start layout-utilization-routed power-sources winner-loop signoff signoff-design early early-synth equiv-layout

all: synth

# A stage is redone when the content of a committed input changes, not its
# date: each input has a checksum under $(STAMP_DIR) that is rewritten only
# when it differs.
STAMP_DIR := $(BUILD)/stamps
content = $(addprefix $(STAMP_DIR)/,$(addsuffix .sha256,$(1)))

$(STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

include tools/tools.mk
include tools/layout.mk
include tools/eco.mk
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

# From a clean checkout: synthesis, the base layout and the ECO rounds, the
# whole sign-off of both revisions, then the project's own checks. Every
# step runs even when one before it fails, and any failure but a listed
# miss (below) fails the target.
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
# SIGNOFF_FLAGS=--release holds both configurations to the release bars.
SIGNOFF_RUN = signoff run $(1) -D build=$(BUILD) -j $(or $(SIGNOFF_JOBS),4) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(2)

.PHONY: signoff-base signoff-eco scan-shift scan-shift-eco xcheck

# Each check that passes leaves `pass` in $(CHECK_DIR)/NAME.result, and the
# summary judges the set from those files (scripts/check_summary.sh).
SIGNOFF_CHECKS := signoff-base signoff-eco xcheck scan-shift scan-shift-eco eco-equiv eco-limits \
	layout-utilization-start layout-utilization-routed layout-skew layout-loop
# Listed misses: checks that fail on the current layout for a reason that the
# README's Open list gives. Each still runs and prints its failure, and the
# summary gives its figure; it fails the target only if it did not run or
# if it passes. layout-utilization-start: the outline was fixed at RTL
# freeze for 62% at start, and clock gating then took cells out.
SIGNOFF_LISTED := layout-utilization-start
CHECK_DIR := $(BUILD)/checks

signoff:
	rm -rf $(CHECK_DIR)
	$(MAKE) -k $(addprefix $(CHECK_DIR)/,$(addsuffix .result,$(SIGNOFF_CHECKS))); \
	bash scripts/check_summary.sh $(CHECK_DIR) "$(SIGNOFF_LISTED)" $(SIGNOFF_CHECKS)

$(CHECK_DIR)/%.result: %
	@mkdir -p $(@D) && echo pass > $@

signoff-base: $(LAYOUT_DIR)/6_final.gds
	$(call SIGNOFF_RUN,$(SIGNOFF_CONFIG),$(TOP))

signoff-eco: $(ECO_FINAL)/$(TOP).odb
	$(call SIGNOFF_RUN,$(ECO_SIGNOFF_CONFIG),$(TOP)_eco)

xcheck:
	bash scripts/xcheck.sh

scan-shift: $(LAYOUT_DIR)/6_final.gds
	python3 scripts/scan_shift.py $(LAYOUT_NETLIST) --out $(BUILD)/scan

scan-shift-eco: $(ECO_FINAL)/$(TOP).odb
	python3 scripts/scan_shift.py $(ECO_NETLIST) --out $(BUILD)/scan-eco

# utilization at start against the 62% target, and routed against the
# flow's own limit for the placed design: two targets, so that each runs
# whatever the other gives. Each keeps its report in $(CHECK_DIR).
layout-utilization: layout-utilization-start layout-utilization-routed

layout-utilization-start: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(CHECK_DIR)
	python3 scripts/utilization.py --floorplan-log $(LAYOUT_DIR)/1_floorplan.log --target 62 > $(CHECK_DIR)/$@.log 2>&1; \
	status=$$?; cat $(CHECK_DIR)/$@.log; exit $$status

layout-utilization-routed: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(CHECK_DIR)
	python3 scripts/utilization.py $(LAYOUT_DIR)/6_final.def --max 72 > $(CHECK_DIR)/$@.log 2>&1; \
	status=$$?; cat $(CHECK_DIR)/$@.log; exit $$status

# The kit's extra DRC rules, which sign-off leaves out at this size, on the
# base GDS or, with DRC_EXTRA_REVISION=eco, on the 155 MHz revision's: a
# copy of that revision's configuration with them switched on, drc alone.
# DRC_EXTRA_PATIENCE multiplies the command's time-outs.
DRC_EXTRA_PATIENCE ?= 1
DRC_EXTRA_REVISION ?= base
DRC_EXTRA_CONFIG_base := $(SIGNOFF_CONFIG)
DRC_EXTRA_CONFIG_eco := $(ECO_SIGNOFF_CONFIG)
DRC_EXTRA_INPUT_base := $(LAYOUT_DIR)/6_final.gds
DRC_EXTRA_INPUT_eco := $(ECO_FINAL)/$(TOP).odb
DRC_EXTRA_OUT_base := drc-extra
DRC_EXTRA_OUT_eco := drc-extra-eco
DRC_EXTRA_CONFIG = $(DRC_EXTRA_CONFIG_$(DRC_EXTRA_REVISION))
DRC_EXTRA_OUT = $(DRC_EXTRA_OUT_$(DRC_EXTRA_REVISION))
drc-extra: $(DRC_EXTRA_INPUT_$(DRC_EXTRA_REVISION))
	test -n "$(DRC_EXTRA_CONFIG)" || { echo "DRC_EXTRA_REVISION is base or eco, not $(DRC_EXTRA_REVISION)"; exit 1; }
	mkdir -p $(BUILD)/$(DRC_EXTRA_OUT)
	{ echo 'patience = $(DRC_EXTRA_PATIENCE)'; \
	  sed 's/^extra_rules = false$$/extra_rules = true/' $(DRC_EXTRA_CONFIG); } > $(BUILD)/$(DRC_EXTRA_OUT)/$(notdir $(DRC_EXTRA_CONFIG))
	grep -q '^extra_rules = true$$' $(BUILD)/$(DRC_EXTRA_OUT)/$(notdir $(DRC_EXTRA_CONFIG))
	signoff run $(BUILD)/$(DRC_EXTRA_OUT)/$(notdir $(DRC_EXTRA_CONFIG)) -D build=$(BUILD) -j 4 --only drc --out $(BUILD)/signoff/$(DRC_EXTRA_OUT)

# the sign-off drop check's feed points, from the routed grid
power-sources: $(LAYOUT_DIR)/6_final.gds
	python3 scripts/power_sources.py $(LAYOUT_DIR)/6_final.def --pitch 200 > signoff/$(TOP).power.toml

# the winner loop's path bound, by a checker on the predict unit's ports
winner-loop:
	bash scripts/winner_loop.sh

ci:
	bash scripts/ci_checks.sh
