VIEWS_DIR := $(BUILD)/views
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift
VIEWS_THREADS ?= 4
VIEWS_TOOL ?= laypnr
VIEWS_CHECK_TOOL ?= openroad -no_splash

# revision: database, GDS, netlist, slow-corner SPEF and clk_core period
VIEWS_REVISIONS := base eco
VIEWS_base := $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.gds $(LAYOUT_NETLIST) $(LAYOUT_DIR)/5_route_slow.spef 6.666
VIEWS_eco := $(ECO_FINAL)/$(TOP).odb $(ECO_FINAL)/$(TOP).gds $(ECO_NETLIST) $(ECO_FINAL)/$(TOP)_slow.spef 6.45

.PHONY: views views-check $(addprefix views-,$(VIEWS_REVISIONS)) $(addprefix views-check-,$(VIEWS_REVISIONS))

views: $(addprefix views-,$(VIEWS_REVISIONS))
views-check: $(addprefix views-check-,$(VIEWS_REVISIONS))

# $(1) step, $(2) revision, $(3) corner or mode, $(4) tool
define run_views
	@mkdir -p $(VIEWS_DIR)/$(2)
	FLOW_HOME=$(FLOW_HOME) VIEWS_STEP=$(1) VIEWS_REVISION=$(2) VIEWS_DIR=$(VIEWS_DIR)/$(2) VIEWS_ODB=$(word 1,$(VIEWS_$(2))) \
	VIEWS_SPEF=$(word 4,$(VIEWS_$(2))) VIEWS_PERIOD=$(word 5,$(VIEWS_$(2))) VIEWS_NETLIST=$(word 3,$(VIEWS_$(2))) \
	VIEWS_CORNER=$(3) VIEWS_MODE=$(3) VIEWS_THREADS=$(VIEWS_THREADS) \
	$(4) -exit flow/views.tcl > $(VIEWS_DIR)/$(2)/$(1)$(3:%=_%).log 2>&1 \
	|| { tail -30 $(VIEWS_DIR)/$(2)/$(1)$(3:%=_%).log; exit 1; }
endef

# a read-back fails on any error or warning in its log
define check_views
	$(call run_views,$(1),$(2),$(3),$(VIEWS_CHECK_TOOL))
	@! grep -E "^\[?(ERROR|WARNING|Error|Warning)" $(VIEWS_DIR)/$(2)/$(1)$(3:%=_%).log
endef

# The views follow the final database of each revision as it stands. The
# base's layout files are no prerequisites, so that a change in flow/ does
# not start the layout again.
define revision_views
views-$(1): $(addprefix $(VIEWS_DIR)/$(1)/$(TOP),.gds .v .lef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(1)/$(TOP)_$(mode).sdc) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(1)/$(TOP)_$(corner).spef)

$(VIEWS_DIR)/$(1)/$(TOP).gds: $(word 1,$(VIEWS_$(1)))
	@mkdir -p $(VIEWS_DIR)/$(1)
	cp $(word 2,$(VIEWS_$(1))) $$@

$(VIEWS_DIR)/$(1)/$(TOP).v: $(word 1,$(VIEWS_$(1)))
	@mkdir -p $(VIEWS_DIR)/$(1)
	cp $(word 3,$(VIEWS_$(1))) $$@

$(VIEWS_DIR)/$(1)/$(TOP).lef: $(word 1,$(VIEWS_$(1))) $(call content,flow/views.tcl)
	$$(call run_views,abstract,$(1),,$(VIEWS_TOOL))

$(VIEWS_DIR)/$(1)/$(TOP)_%.sdc: $(word 1,$(VIEWS_$(1))) $(call content,flow/views.tcl $(wildcard constraints/*.sdc))
	$$(call run_views,sdc,$(1),$$*,$(VIEWS_TOOL))

# one session a corner
$(VIEWS_DIR)/$(1)/$(TOP)_%.lib $(VIEWS_DIR)/$(1)/$(TOP)_%.spef: $(word 1,$(VIEWS_$(1))) $(VIEWS_DIR)/$(1)/$(TOP)_model.sdc $(call content,flow/views.tcl flow/settings.tcl)
	$$(call run_views,corner,$(1),$$*,$(VIEWS_TOOL))
	@grep -h "^worst slack" $(VIEWS_DIR)/$(1)/corner_$$*.log || true

# the abstract with its three models, then the netlist with each mode's SDC
views-check-$(1): views-$(1)
	$$(call check_views,check_abstract,$(1),)
	@grep -h "^lef \|^lib " $(VIEWS_DIR)/$(1)/check_abstract.log
	$$(call check_views,check_netlist,$(1),func)
	$$(call check_views,check_netlist,$(1),shift)
	@grep -h "^sdc " $(VIEWS_DIR)/$(1)/check_netlist_*.log
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call revision_views,$(revision))))
