FLOW_HOME ?= /opt/orfs/flow
PLATFORM := ihp-sg13g2
BLOCKS := twlane minke

# Fixed so that placement and repair repeat from run to run.
NUM_CORES := 8

# The top's bus-layer measures and placement fences (flow/minke/config.mk). The first switch is part of
# every stage's hash, the second of the top's from global placement on, since synthesis and the
# floorplan do not read it.
export BUS_LAYERS ?= 1
export PLACEMENT_REGIONS ?= 0
minke_switches := PLACEMENT_REGIONS=$(PLACEMENT_REGIONS)
minke_switch_stages := global_place place cts route final abstract

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
       WORK_HOME=$(CURDIR)/build/$(1) NUM_CORES=$(NUM_CORES)
results = build/$(1)/results/$(PLATFORM)/$(1)/base
stamps = build/$(1)/stamps

.PHONY: help
help:
	@echo "make BLOCK-STAGE       one stage of twlane or minke: synth floorplan global_place place cts route final abstract"
	@echo "make BLOCK-report      size and slack at each corner of the last placed, routed or final database"
	@echo "make check-floorplan   a placed block held to its floorplan and scan targets (BLOCK, CHECK_STAGE)"
	@echo "make ci                what CI runs"
	@echo "make signoff           both levels rebuilt from scratch to GDS, then signed off"

# STAGES
# A stage runs again when the content of its inputs changes, not their dates: the block's config.mk, the
# files that the stage's flow variables name, the library and block files that those source, the
# BUS_LAYERS switch (and PLACEMENT_REGIONS for the top) and the stamp of the stage before. The stamp holds
# the hash of all of these and is written only when the stage has finished.
synth_files := VERILOG_FILES SDC_FILE
floorplan_files := PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL IO_CONSTRAINTS FOOTPRINT_TCL MAKE_TRACKS \
                   FASTROUTE_TCL MACRO_PLACEMENT MACRO_PLACEMENT_TCL PRE_MACRO_PLACE_TCL POST_MACRO_PLACE_TCL \
                   TAPCELL_TCL PRE_PDN_TCL PDN_TCL POST_PDN_TCL
global_place_files := PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL PRE_IO_PLACEMENT_TCL \
                      POST_IO_PLACEMENT_TCL PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL
place_files := PRE_RESIZE_TCL POST_RESIZE_TCL PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL
cts_files := PRE_CTS_TCL POST_CTS_TCL FLOW_SDC
route_files := PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL \
               PRE_FILLCELL_TCL POST_FILLCELL_TCL
final_files := PRE_DENSITY_FILL_TCL POST_DENSITY_FILL_TCL PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL
abstract_files := FLOW_SDC
abstract_scripts := flow/lib/abstract.tcl

# The top's stages read the lane's and the SRAMs' views through these lists, so each of its stages hashes
# them, and the lane's GDS joins the hash of the stage that merges it. The lane's netlist and clock
# latency are read by name in the place stage, the tree's hook and the ECO.
minke_view_files := ADDITIONAL_LEFS ADDITIONAL_LIBS ADDITIONAL_SLOW_LIBS ADDITIONAL_FAST_LIBS ADDITIONAL_TYP_LIBS
minke_final_view_files := ADDITIONAL_GDS
lane_views = $(or $(LANE_VIEWS),$(CURDIR)/$(call results,twlane))

synth_after :=
floorplan_after := synth
global_place_after := floorplan
place_after := global_place
cts_after := place
route_after := cts
final_after := route
abstract_after := final

synth_steps := clean_synth synth
floorplan_steps := do-floorplan
global_place_steps := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
place_steps := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
cts_steps := do-cts
route_steps := do-route
final_steps := do-finish do-gds

synth_output := 1_synth.odb
floorplan_output := 2_floorplan.odb
global_place_output := 3_3_place_gp.odb
place_output := 3_place.odb
cts_output := 4_cts.odb
route_output := 5_route.odb
final_output := 6_final.gds
abstract_output = $(1)_fast.lib

STAGES := synth floorplan global_place place cts route final abstract

# Library and block files that a hook sources, two levels deep.
sourced_files = sed -e 's|^FLOW_LIB)|flow/lib|' -e 's|^BLOCK_HOME)|flow/$(1)|' | sort -u

# $(1) block, $(2) stage
define stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $($(2)_after),$(1)-$($(2)_after))
	@mkdir -p $(stamps)
	@files=$$$$($(call orfs,$(1)) $(addprefix print-,$($(2)_files) $($(1)_view_files) $($(1)_$(2)_view_files)) \
	  | sed 's/^[A-Z_]*://' | tr ' ' '\n' | grep . | sort -u); \
	library=$$$$(grep -hoE '(FLOW_LIB|BLOCK_HOME)\)/[a-z_]*\.(tcl|sdc)' $$$$files /dev/null | $(sourced_files)); \
	library=$$$$(grep -hoE '(FLOW_LIB|BLOCK_HOME)\)/[a-z_]*\.(tcl|sdc)' $$$$files $$$$library /dev/null | $(sourced_files)); \
	hash=$$$$(cat flow/$(1)/config.mk <(echo BUS_LAYERS=$(BUS_LAYERS)$(if $(filter $(2),$($(1)_switch_stages)), $($(1)_switches))) $$$$files $$$$library $($(2)_scripts) $($(1)_$(2)_scripts) \
	  $(if $($(2)_after),$(stamps)/$($(2)_after)) | sha256sum | cut -c1-64); \
	if [ "$$$$hash" = "$$$$(cat $(stamps)/$(2) 2>/dev/null)" ] && [ -e $(results)/$($(2)_output) ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $(stamps)/$(2); \
	  echo "$(1) $(2): running"; \
	  start=$$$$(date +%s); \
	  $(call $(2)_command,$(1)) && echo $$$$hash > $(stamps)/$(2) && \
	  echo "$(1) $(2): done in $$$$(( $$$$(date +%s) - start )) s"; \
	fi
endef

stage_command = $(call orfs,$(1)) $(2)
block_command = $(if $(minke_$(2)_command),$(if $(filter minke,$(1)),$(minke_$(2)_command)))
synth_command = $(call stage_command,$(1),$(synth_steps))
floorplan_command = $(call stage_command,$(1),$(floorplan_steps))
global_place_command = $(call stage_command,$(1),$(global_place_steps))
place_command = $(call stage_command,$(1),$(place_steps))
cts_command = $(call stage_command,$(1),$(cts_steps))
route_command = $(or $(call block_command,$(1),route),$(call stage_command,$(1),$(route_steps)))
final_command = $(or $(call block_command,$(1),final),$(call stage_command,$(1),$(final_steps)))

minke_global_place_scripts := flow/minke/regions.txt
minke_place_scripts = $(lane_views)/6_final.v
minke_cts_scripts = $(lane_views)/twlane_slow.latency

# The top's global route repairs setup at the slow corner alone, and hold_fix.tcl then repairs hold with
# the fast corner alone: with both loaded, the readout clock takes the slow corner's latency up to its
# divider at the fast corner too, and hold repair pads paths that need nothing. Two more rounds repair
# hold in shift, at the slow and the fast corner, from the shift constraints alone.
hold_fix = $(call orfs,minke) run RUN_SCRIPT=$(CURDIR)/flow/minke/hold_fix.tcl

# The fenced flow undoes global placement's timing-driven repair, and its global route's repair stopped at
# +0.05 ns (trial 2 in doc/plan.rst, Placement regions). Asked for a margin of 0.5 ns, the same repair
# resized 12 gates and ended at +0.62 ns, so that stage gets the margin when the fences are on.
grt_margin = $(if $(filter 1,$(PLACEMENT_REGIONS)),SETUP_SLACK_MARGIN=0.5)
minke_route_command = $(call orfs,minke) CORNERS=slow $(grt_margin) do-5_1_grt && \
  $(hold_fix) CORNERS=fast RUN_LOG_NAME_STEM=5_1_hold_fix && \
  $(hold_fix) CORNERS=slow HOLD_FIX_SDC=$(CURDIR)/flow/minke/shift.sdc RUN_LOG_NAME_STEM=5_1_hold_fix_shift_slow && \
  $(hold_fix) CORNERS=fast HOLD_FIX_SDC=$(CURDIR)/flow/minke/shift.sdc RUN_LOG_NAME_STEM=5_1_hold_fix_shift_fast && \
  $(call orfs,minke) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
minke_route_scripts := flow/minke/hold_fix.tcl flow/minke/shift.sdc

# The top's GDS then gets the seal ring and fill (seal_fill.sh); sign-off reads that one.
minke_final_command = $(call orfs,minke) $(final_steps) && \
  flow/minke/seal_fill.sh $(call results,minke)/6_final.gds $(call results,minke)/6_final_sealed.gds
minke_final_scripts := flow/minke/seal_fill.sh flow/minke/fill_metal.py flow/minke/fill_feol.py

# Each corner's view is written in a session of its own: with several corners loaded, the fast view
# would take the slow corner's clock-to-output and hide hold misses at the top.
abstract_command = for corner in slow typ fast; do \
                     $(call orfs,$(1)) CORNERS=$$$$corner run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl \
                       RUN_LOG_NAME_STEM=abstract_$$$$corner || exit 1; \
                   done

$(foreach block,$(BLOCKS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(block),$(stage)))))

# The top reads the lane as a hardened block.
minke-synth: twlane-abstract

# CI takes the lane only through global placement, so the top's synthesis and placement read views of that
# database, kept apart from the final views. The top's scan stitching counts the lane's chain in 6_final.v
# of the views, so the placed lane's netlist is copied there under that name.
PLACED_VIEWS := $(CURDIR)/$(call results,twlane)/placed_views

.PHONY: twlane-placed-views minke-synth-placed minke-place-placed
twlane-placed-views: twlane-global_place
	@for corner in slow typ fast; do \
	  $(call orfs,twlane) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl \
	    VIEW_SOURCE=3_3_place_gp VIEW_DIR=$(PLACED_VIEWS) RUN_LOG_NAME_STEM=placed_views_$$corner || exit 1; \
	done
	rm -f $(call results,twlane)/3_3_place_gp.odb.v
	$(call orfs,twlane) 3_3_place_gp.odb.v
	cp $(call results,twlane)/3_3_place_gp.odb.v $(PLACED_VIEWS)/6_final.v

# These results take the place of the release flow's in the same folder, so the top's stamps are removed
# and every stage of the release flow runs again after them.
minke-synth-placed: twlane-placed-views
	rm -f $(addprefix $(call stamps,minke)/,$(STAGES))
	$(call orfs,minke) LANE_VIEWS=$(PLACED_VIEWS) $(synth_steps)

# The top is taken on through detailed placement, since its keep-outs hold only once the cells are legal:
# global placement leaves cells on the edges of the macros' halos and the tie cells on the SRAM pins. It
# starts from the netlist of minke-synth-placed.
minke-place-placed:
	rm -f $(addprefix $(call stamps,minke)/,$(STAGES))
	$(call orfs,minke) LANE_VIEWS=$(PLACED_VIEWS) $(floorplan_steps) $(global_place_steps) $(place_steps)

# ECO
# The last misses of the routed top, mended on its database by flow/minke/eco.tcl in the flow variant eco,
# from sign-off's parasitics of that database; then the variant's report, GDS, seal ring and fill. Sign-off
# reads the variant with -D results=build/minke/results/ihp-sg13g2/minke/eco.
ECO_ODB ?= $(call results,minke)/6_final.odb
ECO_SPEF_DIR ?= build/signoff/minke/parasitics
ECO_VARIANT ?= eco
eco_results := build/minke/results/$(PLATFORM)/minke/$(ECO_VARIANT)

.PHONY: minke-eco
minke-eco:
	mkdir -p $(eco_results)
	$(call orfs,minke) FLOW_VARIANT=$(ECO_VARIANT) CORNERS="slow fast" run RUN_SCRIPT=$(CURDIR)/flow/minke/eco.tcl \
	  ECO_ODB=$(abspath $(ECO_ODB)) ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) RUN_LOG_NAME_STEM=eco \
	  ECO_ANTENNA_REPORT=$(if $(ECO_ANTENNA_REPORT),$(abspath $(ECO_ANTENNA_REPORT)))
	for name in 6_1_fill 6_final; do cp $(dir $(ECO_ODB))6_final.sdc $(eco_results)/$$name.sdc; done
	cp $(dir $(ECO_ODB))1_2_yosys.v $(eco_results)/1_2_yosys.v
	$(call orfs,minke) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	flow/minke/seal_fill.sh $(eco_results)/6_final.gds $(eco_results)/6_final_sealed.gds

# BUS LAYERS
# The long nets of a routed top that still run on Metal1 or Metal2 away from their pins are routed again on
# Metal3 to Metal5 by flow/minke/bus_layers_eco.tcl in the flow variant bus_layers, which then gets its
# report, GDS, seal ring and fill like the ECO's. The ECO rounds run it on the round they keep when
# BUS_LAYERS is 1; alone it starts from that round's variant unless BUS_LAYERS_ODB names another.
BUS_LAYERS_ODB ?= build/minke/results/$(PLATFORM)/minke/$(shell cat build/minke/eco_variant 2>/dev/null || echo eco)/6_final.odb
BUS_LAYERS_VARIANT ?= bus_layers
bus_layers_results := build/minke/results/$(PLATFORM)/minke/$(BUS_LAYERS_VARIANT)

.PHONY: minke-bus-layers
minke-bus-layers:
	mkdir -p $(bus_layers_results)
	$(call orfs,minke) FLOW_VARIANT=$(BUS_LAYERS_VARIANT) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/minke/bus_layers_eco.tcl \
	  BUS_LAYERS_ODB=$(abspath $(BUS_LAYERS_ODB)) RUN_LOG_NAME_STEM=bus_layers
	for name in 6_1_fill 6_final; do cp $(dir $(BUS_LAYERS_ODB))6_final.sdc $(bus_layers_results)/$$name.sdc; done
	cp $(dir $(BUS_LAYERS_ODB))1_2_yosys.v $(bus_layers_results)/1_2_yosys.v
	$(call orfs,minke) FLOW_VARIANT=$(BUS_LAYERS_VARIANT) do-6_report do-gds
	flow/minke/seal_fill.sh $(bus_layers_results)/6_final.gds $(bus_layers_results)/6_final_sealed.gds

# REPORTS
# The last database reached: final, routed or placed.
.PHONY: $(addsuffix -report,$(BLOCKS))
$(addsuffix -report,$(BLOCKS)): %-report:
	@stage=$$(for name in 6_final 5_route 4_cts 3_place 3_3_place_gp; do \
	  [ -e $(call results,$*)/$$name.odb ] && echo $$name && break; done); \
	if [ -z "$$stage" ]; then echo "$*: nothing placed yet"; exit 1; fi; \
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/report.tcl REPORT_STAGE=$$stage \
	  RUN_LOG_NAME_STEM=report_$$stage | grep '^REPORT'

# PICTURES
# The layout of a block's final database, for runs/pictures (PICTURE names the file).
PICTURE ?= build/$(BLOCK)_final.png
.PHONY: picture
picture:
	ODB=$(call results,$(BLOCK))/6_final.odb PNG=$(PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash scripts/picture.tcl

# CHECKS
# CI holds the lane after global placement and the top after detailed placement, sign-off both levels
# after detailed placement. CHECK_ODB names another database, such as a copy that a case in tests/cases
# has changed.
BLOCK ?= twlane
CHECK_STAGE ?= 3_3_place_gp
CHECK_ODB ?= $(call results,$(BLOCK))/$(CHECK_STAGE).odb

.PHONY: check-floorplan
check-floorplan:
	$(call orfs,$(BLOCK)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  CHECK_ODB=$(abspath $(CHECK_ODB)) RUN_LOG_NAME_STEM=check_floorplan

include flow/checks.mk
include flow/views.mk

# TESTS
# The testbench under sign-off with its coverage, which CI holds from RTL freeze on, and the mutants
# unless MUTANTS=0.
MUTANTS ?= 1
.PHONY: test
test:
	signoff run signoff/minke.toml --only lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

comma := ,

# Mutants that sign-off's draw need not contain, each in tests/cases/mutant_*.patch: each is applied to a
# copy of the committed sources, and the bench must fail on it with the run that the patch names.
mutant_cases := $(wildcard tests/cases/mutant_*.patch)
.PHONY: mutant-cases
mutant-cases:
	@set -e; for patch in $(mutant_cases); do \
	  run=$$(sed -n 's/.*bench.s run \(test=[a-z_]*\).*/\1/p' $$patch | head -1); \
	  [ -n "$$run" ] || { echo "mutant-cases: $$patch names no bench run"; exit 1; }; \
	  copy=$$(mktemp -d); git ls-files | tar cf - -T - | tar xf - -C $$copy; \
	  git -C $$copy init -q; git -C $$copy apply $$(readlink -f $$patch); \
	  ( cd $$copy && signoff run signoff/minke.toml --only design,bench --out $$copy/out > $$copy/log 2>&1 ) || true; \
	  if grep -q "fail run/$$run:" $$copy/log && grep -q "^PASS  design" $$copy/log; then \
	    echo "mutant-cases: $$patch caught by run $$run"; grep "fail run/$$run:" $$copy/log | cut -c1-200; \
	  else \
	    echo "mutant-cases: $$patch NOT caught by run $$run"; tail -n 5 $$copy/log; rm -rf $$copy; exit 1; \
	  fi; \
	  rm -rf $$copy; \
	done; \
	[ -n "$(mutant_cases)" ] || { echo "mutant-cases: no case found"; exit 1; }

# CI
.PHONY: ci
ci:
	bash .ci/run

# SIGN-OFF
# Both levels to GDS, each held to its floorplan targets and signed off: the lane to its views, then the
# top. A stage runs again only when its inputs' content has changed (STAGES above), so after a fix
# `make signoff` starts again from the stage that changed; `make clean signoff` starts from an empty
# build. The lane's sign-off runs beside the top's flow. The top's last misses are mended by the ECO
# rounds from sign-off's parasitics of its final database, and the last round's result is signed off;
# the project's own checks then read it. A failed check does not stop the rest. The strict antenna
# check runs beside each level's sign-off (four threads each), since it reads only the sealed GDS.
lane_results := build/twlane/results/$(PLATFORM)/twlane/base

.PHONY: clean
clean:
	rm -rf $(foreach block,$(BLOCKS),build/$(block)/results build/$(block)/logs build/$(block)/reports \
	  build/$(block)/objects $(call stamps,$(block))) build/minke/eco_variant build/signoff build/checks build/views \
	  build/antenna_strict

# ECO ROUNDS
# Round one (variant eco) starts from sign-off's parasitics of the routed top. Sign-off's parasitics,
# electrical and slack checks then read its result; if any of them fails, round two (variant eco2)
# starts from round one's database and those parasitics. With BUS_LAYERS=1 the bus-layer stage then
# takes the round kept (variant bus_layers). The strict antenna check reads the sealed GDS of the last
# variant; if it fails, one more round (variant NAME_diodes) puts a diode at each gate that it reports.
# The variant to sign off is written to build/minke/eco_variant.
eco_check = signoff run signoff/minke.toml -D results=build/minke/results/$(PLATFORM)/minke/$(1) \
  --only parasitics,electrical,slack --out build/signoff/minke-$(1)

.PHONY: minke-eco-rounds
minke-eco-rounds:
	rm -f build/minke/eco_variant
	$(MAKE) minke-eco
	if $(call eco_check,eco); then \
	  echo eco > build/minke/eco_variant; \
	else \
	  $(MAKE) minke-eco ECO_VARIANT=eco2 ECO_ODB=build/minke/results/$(PLATFORM)/minke/eco/6_final.odb \
	    ECO_SPEF_DIR=build/signoff/minke-eco/parasitics && echo eco2 > build/minke/eco_variant; \
	fi
	if [ "$(BUS_LAYERS)" = 1 ]; then \
	  $(MAKE) minke-bus-layers BUS_LAYERS_ODB=build/minke/results/$(PLATFORM)/minke/$$(cat build/minke/eco_variant)/6_final.odb && \
	  echo bus_layers > build/minke/eco_variant; \
	fi
	kept=$$(cat build/minke/eco_variant) && \
	if ! scripts/antenna_strict --threads 8 --out build/antenna_strict/minke-$$kept \
	    build/minke/results/$(PLATFORM)/minke/$$kept/6_final_sealed.gds minke > build/antenna-minke-$$kept.log 2>&1; then \
	  cat build/antenna-minke-$$kept.log; \
	  { [ -d build/signoff/minke-$$kept/parasitics ] || signoff run signoff/minke.toml --only parasitics \
	      -D results=build/minke/results/$(PLATFORM)/minke/$$kept --out build/signoff/minke-$$kept; } && \
	  $(MAKE) minke-eco ECO_VARIANT=$${kept}_diodes ECO_ODB=build/minke/results/$(PLATFORM)/minke/$$kept/6_final.odb \
	    ECO_SPEF_DIR=build/signoff/minke-$$kept/parasitics \
	    ECO_ANTENNA_REPORT=build/antenna_strict/minke-$$kept/antenna_strict.lyrdb && \
	  echo $${kept}_diodes > build/minke/eco_variant; \
	fi

# A development run can leave checks out or record its figures, e.g. TOP_SIGNOFF_ARGS="--only ... --record";
# the release run gives neither.
LANE_SIGNOFF_ARGS ?=
TOP_SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) twlane-abstract || exit 1; \
	$(MAKE) check-floorplan BLOCK=twlane CHECK_STAGE=3_place || status=1; \
	( signoff run signoff/twlane.toml $(LANE_SIGNOFF_ARGS) > build/signoff-twlane.log 2>&1; lane_status=$$?; \
	  scripts/antenna_strict $(lane_results)/6_final.gds twlane > build/antenna-twlane.log 2>&1 || lane_status=1; \
	  exit $$lane_status ) & lane=$$!; \
	$(MAKE) minke-final || exit 1; \
	wait $$lane || status=1; \
	cat build/signoff-twlane.log build/antenna-twlane.log; \
	$(MAKE) check-floorplan BLOCK=minke CHECK_STAGE=3_place || status=1; \
	signoff run signoff/minke.toml --only parasitics || exit 1; \
	$(MAKE) minke-eco-rounds || exit 1; \
	final=build/minke/results/$(PLATFORM)/minke/$$(cat build/minke/eco_variant); \
	echo "signoff: the ECO's variant $$final is signed off"; \
	scripts/antenna_strict $$final/6_final_sealed.gds minke > build/antenna-minke.log 2>&1 & antenna=$$!; \
	signoff run signoff/minke.toml -D results=$$final $(TOP_SIGNOFF_ARGS) || status=1; \
	scripts/xcheck --netlist $$final/6_final.v $(lane_results)/6_final.v || status=1; \
	scripts/scan_shift $$final/6_final.v $(lane_results)/6_final.v || status=1; \
	scripts/utilization $$final/6_final.odb $(lane_results)/6_final.odb || status=1; \
	scripts/port_skew $$final/6_final.odb || status=1; \
	scripts/bus_plan --odb $$final/6_final.odb --spef-dir build/signoff/minke/parasitics || status=1; \
	scripts/bond_list $$final/6_final.odb || status=1; \
	scripts/flat_timing || status=1; \
	wait $$antenna || status=1; \
	cat build/antenna-minke.log; \
	exit $$status
