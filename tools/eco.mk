# ECO rounds of the 155 MHz revision: laypnr, each round a script eco/roundN.tcl
# on the database that the round before it wrote
ECO_DIR := $(BUILD)/eco
ECO_TOOL ?= laypnr
ECO_THREADS ?= 4
ECO_BASE_LAYOUT ?= $(LAYOUT_DIR)
ECO_ROUNDS := $(sort $(basename $(notdir $(wildcard eco/round[1-9].tcl))))
ECO_LAST := $(ECO_DIR)/$(lastword $(ECO_ROUNDS))
ECO_FINAL := $(ECO_DIR)/final
ECO_NETLIST := $(ECO_FINAL)/$(TOP).v
ECO_OUTPUTS := $(addprefix $(TOP),.odb .def .v .gds .sdc _slow.spef _fast.spef)

.PHONY: eco eco-base eco-equiv eco-limits $(addprefix eco-,$(ECO_ROUNDS))

eco: $(ECO_FINAL)/$(TOP).odb

# The base's routed database and the parasitics that its routed repair
# extracted at each corner, under the names that every round reads.
$(ECO_DIR)/base/$(TOP).odb: $(ECO_BASE_LAYOUT)/6_final.gds
	rm -rf $(ECO_DIR)/base
	mkdir -p $(ECO_DIR)/base
	cp $(ECO_BASE_LAYOUT)/6_final.def $(ECO_DIR)/base/$(TOP).def
	cp $(ECO_BASE_LAYOUT)/6_final.v $(ECO_DIR)/base/$(TOP).v
	for corner in slow fast; do \
		cp $(ECO_BASE_LAYOUT)/5_route_$$corner.spef $(ECO_DIR)/base/$(TOP)_$$corner.spef; \
		cp $(ECO_BASE_LAYOUT)/5_route_$$corner.rules $(ECO_DIR)/base/$(TOP)_$$corner.rules; \
	done
	cp $(ECO_BASE_LAYOUT)/6_final.odb $@

# round 0: the base's slack at 6.45 ns on its own extraction
eco-base: $(ECO_DIR)/base/$(TOP).odb $(call content,eco/common.tcl eco/report.tcl)
	FLOW_HOME=$(FLOW_HOME) ECO_START=$(ECO_DIR)/base ECO_OUT=$(ECO_DIR)/base ECO_THREADS=$(ECO_THREADS) \
	LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_HOOK=$(LAYOUT_HOOK) \
	$(ECO_TOOL) -exit eco/report.tcl > $(ECO_DIR)/base/report.log 2>&1 \
	|| { tail -30 $(ECO_DIR)/base/report.log; exit 1; }
	@grep -h "^eco " $(ECO_DIR)/base/report.log

# one rule a round, each from the folder of the round before it
define eco_round
$(ECO_DIR)/$(1)/$(TOP).odb: $(2) $(call content,eco/$(1).tcl eco/common.tcl)
	rm -rf $(ECO_DIR)/$(1)
	mkdir -p $(ECO_DIR)/$(1)
	FLOW_HOME=$(FLOW_HOME) ECO_START=$$(dir $(2)) ECO_OUT=$(ECO_DIR)/$(1) ECO_THREADS=$(ECO_THREADS) \
	LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_HOOK=$(LAYOUT_HOOK) \
	$(ECO_TOOL) -exit eco/$(1).tcl > $(ECO_DIR)/$(1)/$(1).log 2>&1 \
	|| { tail -30 $(ECO_DIR)/$(1)/$(1).log; exit 1; }
	@grep -h "^eco " $(ECO_DIR)/$(1)/$(1).log

eco-$(1): $(ECO_DIR)/$(1)/$(TOP).odb
endef

ECO_STARTS := $(ECO_DIR)/base/$(TOP).odb $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/$(round)/$(TOP).odb)
$(foreach index,$(shell seq 1 $(words $(ECO_ROUNDS))),\
	$(eval $(call eco_round,$(word $(index),$(ECO_ROUNDS)),$(word $(index),$(ECO_STARTS)))))

# The sign-off configuration and the views read the last round under one name.
$(ECO_FINAL)/$(TOP).odb: $(ECO_LAST)/$(TOP).odb
	rm -rf $(ECO_FINAL)
	mkdir -p $(ECO_FINAL)
	cd $(ECO_LAST) && cp $(filter-out $(TOP).odb,$(ECO_OUTPUTS)) $(abspath $(ECO_FINAL))
	cp $< $@

# every round's netlist proved against the frozen RTL, one at a time
eco-equiv: $(ECO_FINAL)/$(TOP).odb $(SYNTH_NETLIST)
	set -e; for round in $(ECO_ROUNDS); do \
		netlist=$(ECO_DIR)/$$round/$(TOP).v; \
		python3 scripts/same_registers.py $(SYNTH_NETLIST) $$netlist $(SLOW_LIBS); \
		$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$$netlist > $(ECO_DIR)/$$round/equiv.log 2>&1 \
			|| { tail -30 $(ECO_DIR)/$$round/equiv.log; echo "$$round: not proved"; exit 1; }; \
		echo "$$round: proved equivalent"; \
	done

eco-limits: $(ECO_FINAL)/$(TOP).odb
	python3 scripts/eco_limits.py $(ECO_DIR)/base/$(TOP).def \
		$(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/$(round)/$(TOP).def) \
		--liberty $(firstword $(SLOW_LIBS))
