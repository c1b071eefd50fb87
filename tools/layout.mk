LAYOUT_DIR := $(BUILD)/layout
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_INPUT ?= $(SYNTH_NETLIST)
LAYOUT_TOOL ?= laypnr
LAYOUT_HOOK ?= tools/laypnr_hook.tcl
FLOW_HOME ?= /opt/orfs/flow

PLACED_DEF := $(LAYOUT_DIR)/3_place.def
LAYOUT_NETLIST := $(LAYOUT_DIR)/6_final.v

LAYOUT_COMMON := $(call content,flow/setup.tcl flow/settings.tcl $(LAYOUT_HOOK) \
	$(sort $(LAYOUT_SDC) $(wildcard constraints/*.sdc)))

# One stage a call, each from the database that the stage before it saved.
define run_layout
	@mkdir -p $(LAYOUT_DIR)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_INPUT) \
	LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_HOOK=$(LAYOUT_HOOK) \
	$(LAYOUT_TOOL) -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(2).log 2>&1 \
	|| { tail -30 $(LAYOUT_DIR)/$(2).log; exit 1; }
	@grep -h "^stage \|^scan: \|^floorplan: " $(LAYOUT_DIR)/$(2).log || true
endef

.PHONY: layout-taps layout-loop layout-skew layout layout-outline layout-floorplan layout-place layout-cts layout-route layout-picture layout-check

layout: $(LAYOUT_DIR)/6_final.gds
layout-floorplan: $(LAYOUT_DIR)/2_pdn.odb
layout-place: $(PLACED_DEF)
layout-cts: $(LAYOUT_DIR)/4_cts.odb
layout-route: $(LAYOUT_DIR)/5_route.odb

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_INPUT) $(call content,flow/floorplan.tcl flow/pins.tcl flow/scan.tcl) $(LAYOUT_COMMON)
	$(call run_layout,floorplan,1_floorplan)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/1_floorplan.odb $(call content,flow/pdn.tcl)
	$(call run_layout,pdn,2_pdn)

$(PLACED_DEF): $(LAYOUT_DIR)/2_pdn.odb $(call content,flow/place.tcl flow/pins.tcl flow/scan.tcl)
	$(call run_layout,place,3_place)

$(LAYOUT_DIR)/4_cts.odb: $(PLACED_DEF) $(call content,flow/cts.tcl flow/clock_top.tcl flow/clock_balance.tcl)
	$(call run_layout,cts,4_cts)

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/4_cts.odb $(call content,flow/route.tcl)
	$(call run_layout,route,5_route)

$(LAYOUT_DIR)/6_final.gds $(LAYOUT_NETLIST): $(LAYOUT_DIR)/5_route.odb $(call content,flow/finish.tcl flow/stream.py)
	$(call run_layout,finish,6_final)

layout-picture: $(PLACED_DEF)
	python3 scripts/layout_picture.py $(PLACED_DEF) $(LAYOUT_DIR)/3_place.png

layout-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)

layout-outline: $(LAYOUT_INPUT)
	python3 flow/outline.py $(LAYOUT_INPUT)

# setup slack of the winner loop's stages, placed and routed, at 6.45 ns
layout-loop: $(LAYOUT_DIR)/6_final.gds
	for stage in 3_place 6_final; do \
		spef=$$( [ $$stage = 6_final ] && echo $(LAYOUT_DIR)/5_route_slow.spef ); \
		DB=$(LAYOUT_DIR)/$$stage.odb SDC=constraints/func.sdc SPEF=$$spef FLOW_HOME=$(FLOW_HOME) \
			$(LAYOUT_TOOL) -exit scripts/winner_loop_slack.tcl > $(LAYOUT_DIR)/winner_loop_$$stage.log 2>&1; \
		grep -h "^winner\|^pass\|^FAIL\|^WINNER" $(LAYOUT_DIR)/winner_loop_$$stage.log; \
		grep -q "^WINNER LOOP SLACK PASS" $(LAYOUT_DIR)/winner_loop_$$stage.log || exit 1; \
	done

# skew and insertion delay of each clock and of each port group, one corner a session
layout-skew: $(LAYOUT_DIR)/6_final.gds
	for corner in slow fast; do \
		DB=$(LAYOUT_DIR)/6_final.odb SDC=constraints/func.sdc SPEF=$(LAYOUT_DIR)/5_route_$$corner.spef \
		CORNER=$$corner FLOW_HOME=$(FLOW_HOME) $(LAYOUT_TOOL) -exit scripts/clock_skew.tcl \
			> $(LAYOUT_DIR)/clock_skew_$$corner.log 2>&1; \
		grep -h "^pass\|^FAIL\|^tap\|^CLOCK" $(LAYOUT_DIR)/clock_skew_$$corner.log; \
		grep -q "^CLOCK SKEW PASS" $(LAYOUT_DIR)/clock_skew_$$corner.log || exit 1; \
	done

# insertion delay and skew of each clock tap, one corner a session
layout-taps: $(LAYOUT_DIR)/6_final.gds
	for corner in slow fast; do \
		DB=$(LAYOUT_DIR)/6_final.odb SDC=constraints/func.sdc SPEF=$(LAYOUT_DIR)/5_route_$$corner.spef \
		CORNER=$$corner FLOW_HOME=$(FLOW_HOME) $(LAYOUT_TOOL) -exit scripts/clock_taps.tcl \
			> $(LAYOUT_DIR)/clock_taps_$$corner.log 2>&1 || { tail -20 $(LAYOUT_DIR)/clock_taps_$$corner.log; exit 1; }; \
	done
	python3 scripts/clock_table.py $(LAYOUT_DIR)/clock_taps_slow.log $(LAYOUT_DIR)/clock_taps_fast.log \
		$(LAYOUT_DIR)/4_clock_top.txt > doc/clock_taps.rst
