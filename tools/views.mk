VIEWS_DIR := $(BUILD)/views
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_THREADS ?= 4
VIEWS_TOOL ?= laypnr
FINAL_ODB := $(LAYOUT_DIR)/6_final.odb

VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .v .sdc .lef) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)

.PHONY: views views-check

views: $(VIEWS)

# The views follow the final database as it stands. No layout file with a
# rule of its own is a prerequisite, so that a change in flow/ does not start
# the layout again.
$(VIEWS_DIR)/$(TOP).gds: $(FINAL_ODB)
	@mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_DIR)/6_final.gds $@

$(VIEWS_DIR)/$(TOP).v: $(FINAL_ODB)
	@mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_DIR)/6_final.v $@

# The timing model counts an input's driving cell into every arc from that
# port, and the layout's SDC names the slow library's buffer. The hand-off SDC
# and the timing views therefore have no driving cells.
$(VIEWS_DIR)/$(TOP).sdc: $(FINAL_ODB)
	@mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(LAYOUT_DIR)/6_final.sdc > $@

define run_views
	@mkdir -p $(VIEWS_DIR)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=$(1) VIEWS_CORNER=$(2) \
	VIEWS_SDC=$(VIEWS_DIR)/$(TOP).sdc VIEWS_THREADS=$(VIEWS_THREADS) \
	$(3) -exit flow/views.tcl > $(VIEWS_DIR)/$(1)$(2:%=_%).log 2>&1 \
	|| { tail -30 $(VIEWS_DIR)/$(1)$(2:%=_%).log; exit 1; }
endef

$(VIEWS_DIR)/$(TOP).lef: $(FINAL_ODB) flow/views.tcl
	$(call run_views,abstract,,$(VIEWS_TOOL))

# one session a corner
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(FINAL_ODB) $(VIEWS_DIR)/$(TOP).sdc flow/views.tcl flow/settings.tcl
	$(call run_views,corner,$*,$(VIEWS_TOOL))
	@grep -h "^worst slack" $(VIEWS_DIR)/corner_$*.log || true

# Each corner's Liberty is read back with the abstract in OpenROAD, and one
# output and one input are timed through it.
views-check: $(addprefix views-check-,$(VIEWS_CORNERS))

views-check-%: $(VIEWS)
	$(call run_views,check,$*,openroad -no_splash)
	@grep -h "^lef \|^lib " $(VIEWS_DIR)/check_$*.log
