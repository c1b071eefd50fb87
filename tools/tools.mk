# synthesis: gatesyn
SYNTH_THREADS ?= 4
CLK_CORE_PERIOD ?= 6.45

.PHONY: synth equiv eqcheck eqcheck-layout

# Synthesis and the equivalence reference read one copy of the sources, so
# that an edit between the two steps can't set them apart.
SYNTH_SOURCES := $(addprefix $(SYNTH_DIR)/,$(RTL_FILES))

synth: $(SYNTH_NETLIST)

# registers behind one inferred clock gate: one buf_4 cluster at the
# Liberty fanout limit
CLOCK_GATE_BITS ?= 8
UNGATED_LIST := power/ungated.txt

$(SYNTH_NETLIST): $(call content,tools/synth.tcl design.json $(RTL_FILES) $(wildcard constraints/*.sdc) $(UNGATED_LIST))
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	cp --parents $(RTL_FILES) $(SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) CLK_CORE_PERIOD=$(CLK_CORE_PERIOD) \
	CLOCK_GATE_BITS=$(CLOCK_GATE_BITS) UNGATED_LIST=$(UNGATED_LIST) \
		gatesyn tools/synth.tcl $(SYNTH_DIR) $(TOP) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'SEQ-011' $(SYNTH_DIR)/synth.log
	python3 scripts/gate_test_enable.py $(SYNTH_DIR)/$(TOP).raw.v $@.new
	python3 scripts/clock_gates.py $@.new --bound $(CLOCK_GATE_BITS) --summary $(SYNTH_DIR)/clock_gates.rst
	mv $@.new $@
	python3 scripts/count_cells.py $@ $(SLOW_LIBS) | tee $(SYNTH_DIR)/counts.txt

# equivalence: eqcheck, against a reference written from the RTL
# It refuses symbolic links and inputs in its own folder, so it runs in the
# real build folder with every input one level below. A layout netlist is
# not a prerequisite, so that a change in flow/ doesn't start the layout
# again under the check.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR := $(BUILD)/eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 900

equiv: eqcheck
eqcheck-layout: equiv-layout

eqcheck: $(SYNTH_NETLIST)
	test -f $(EQUIV_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(SYNTH_SOURCES) \
		> $(EQCHECK_DIR)/ref.log 2>&1 || { tail -40 $(EQCHECK_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck_netlist.py $(EQUIV_NETLIST) $(EQCHECK_DIR)/in/$(TOP).v scan_out
	cp -r $(SYNTH_DIR)/hints $(EQCHECK_DIR)/in/hints
	python3 tools/eqcheck_job.py --top $(TOP) --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL_S) \
		--findings $(EQCHECK_DIR)/in/ref.findings $(SLOW_LIBS) > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml
