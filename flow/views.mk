# HAND-OFF VIEWS
# Every view of both levels, written into build/views/LEVEL from the databases that were signed off: the
# lane's final database and the top's ECO variant. The SPEF is sign-off's extraction of each level, so the
# latest sign-off run of a level must be the one on these databases.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM ?= ihp-sg13g2
NUM_CORES ?= 8
ECO_VARIANT ?= eco

VIEWS_DIR ?= build/views
VIEWS_WORK_HOME ?= build
VIEWS_LANE_RESULTS ?= build/twlane/results/$(PLATFORM)/twlane/base
# The top's variant is the one that make signoff's ECO rounds ended with, where it has run.
VIEWS_TOP_RESULTS ?= build/minke/results/$(PLATFORM)/minke/$(or $(shell cat build/minke/eco_variant 2>/dev/null),$(ECO_VARIANT))
VIEWS_SIGNOFF ?= build/signoff

views_corners := slow typ fast

# Sign-off names its parasitics after the kit's corners.
views_spef_names := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# $(1) level, $(2) its results folder. Logs go with the views, and the top reads the lane's views from
# the same folder as the lane's own views are copied from.
views_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
             WORK_HOME=$(abspath $(VIEWS_WORK_HOME))/$(1) RESULTS_DIR=$(abspath $(2)) \
             LOG_DIR=$(abspath $(VIEWS_DIR))/logs/$(1) LANE_VIEWS=$(abspath $(VIEWS_LANE_RESULTS)) \
             NUM_CORES=$(NUM_CORES)

# INPUTS
views_lane_views = $(VIEWS_LANE_RESULTS)/twlane.lef $(foreach corner,$(views_corners),$(VIEWS_LANE_RESULTS)/twlane_$(corner).lib)
views_spef_inputs = $(foreach name,$(views_spef_names),$(VIEWS_SIGNOFF)/$(1)/parasitics/$(lastword $(subst :, ,$(name))).spef)
views_inputs = $(VIEWS_LANE_RESULTS)/6_final.odb $(VIEWS_LANE_RESULTS)/6_final.gds $(views_lane_views) \
               $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_RESULTS)/6_final.spef $(VIEWS_TOP_RESULTS)/6_final_sealed.gds \
               $(call views_spef_inputs,twlane) $(call views_spef_inputs,minke) \
               flow/twlane/func.sdc flow/twlane/shift.sdc flow/minke/func.sdc flow/minke/shift.sdc flow/lib/abstract.tcl

# COPIES
# $(1) level
views_copy_spef = for name in $(views_spef_names); do \
                    cp $(VIEWS_SIGNOFF)/$(1)/parasitics/$${name\#*:}.spef $(VIEWS_DIR)/$(1)/$(1)_$${name%%:*}.spef || exit 1; \
                  done
views_copy_sdc = cp flow/$(1)/func.sdc $(VIEWS_DIR)/$(1)/$(1)_func.sdc && cp flow/$(1)/shift.sdc $(VIEWS_DIR)/$(1)/$(1)_shift.sdc

# NETLISTS
# Both netlists leave out the cells that are only physical (fill, pad fillers, corners), as the flow's own
# final netlist does.
define views_netlist_script
source $$::env(SCRIPTS_DIR)/load.tcl
source $$::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $$::env(RESULTS_DIR)/6_final.odb
set physical_cells [find_physical_only_masters]
write_verilog -remove_cells $$physical_cells $$::env(VIEW_DIR)/$$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd -remove_cells $$physical_cells $$::env(VIEW_DIR)/$$::env(DESIGN_NAME)_pg.v
endef

views_script_dir = $(abspath $(VIEWS_DIR))/scripts
views_netlist_tcl = $(views_script_dir)/netlist.tcl

# $(1) level, $(2) its results folder
views_netlists = $(call views_orfs,$(1),$(2)) VIEW_DIR=$(abspath $(VIEWS_DIR))/$(1) \
                   run RUN_SCRIPT=$(views_netlist_tcl) RUN_LOG_NAME_STEM=netlist

# $(1) level. Every view is checked at the end, so that one that a session left unwritten fails the target.
views_outputs = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v _pg.v $(foreach corner,$(views_corners),_$(corner).lib _$(corner).spef) \
                  _func.sdc _shift.sdc)
views_check_outputs = for file in $(views_outputs); do [ -s $$file ] || { echo "views: $$file was not written"; exit 1; }; done

# TARGETS
.PHONY: views views-inputs views-twlane views-minke

views: views-twlane views-minke

# Every missing input is listed before anything is written.
views-inputs:
	@missing=0; \
	for file in $(views_inputs); do \
	  [ -f $$file ] || { echo "views: missing $$file"; missing=1; }; \
	done; \
	exit $$missing

# The file is written as the recipe is expanded, before any line of it runs, so its folder comes first.
$(views_netlist_tcl): flow/views.mk | $(views_script_dir)
	$(file > $@,$(views_netlist_script))

$(views_script_dir):
	mkdir -p $@

# The lane's abstract and Liberty are the ones that the top was built and signed off with.
views-twlane: views-inputs $(views_netlist_tcl)
	rm -rf $(VIEWS_DIR)/twlane
	mkdir -p $(VIEWS_DIR)/twlane
	cp $(VIEWS_LANE_RESULTS)/6_final.gds $(VIEWS_DIR)/twlane/twlane.gds
	cp $(views_lane_views) $(VIEWS_DIR)/twlane/
	$(call views_netlists,twlane,$(VIEWS_LANE_RESULTS))
	$(call views_copy_spef,twlane)
	$(call views_copy_sdc,twlane)
	@$(call views_check_outputs,twlane)

# The top's abstract and Liberty are written as the lane's were: one corner in each session, from the
# functional constraints and the flow's extraction of the final database.
views-minke: views-inputs $(views_netlist_tcl)
	rm -rf $(VIEWS_DIR)/minke
	mkdir -p $(VIEWS_DIR)/minke
	cp $(VIEWS_TOP_RESULTS)/6_final_sealed.gds $(VIEWS_DIR)/minke/minke.gds
	for corner in $(views_corners); do \
	  $(call views_orfs,minke,$(VIEWS_TOP_RESULTS)) CORNERS=$$corner FLOW_SDC=$(CURDIR)/flow/minke/func.sdc \
	    VIEW_DIR=$(abspath $(VIEWS_DIR))/minke run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	$(call views_netlists,minke,$(VIEWS_TOP_RESULTS))
	$(call views_copy_spef,minke)
	$(call views_copy_sdc,minke)
	@$(call views_check_outputs,minke)
