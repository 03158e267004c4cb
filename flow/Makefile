# Physical flow of the engine and the cluster over OpenROAD-flow-scripts

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_ROOT := $(abspath $(FLOW_DIR)/..)
WORK_HOME ?= $(REPO_ROOT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
RTL_DIR ?= $(REPO_ROOT)/rtl

# The platform sets its own list, so ours goes on the command line. DFFHQx4 has
# no scan twin, and the others are the platform's.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR) \
  DONT_USE_CELLS='$(DONT_USE)'
results = $(WORK_HOME)/results/asap7/$(1)/$(FLOW_VARIANT)
# Settings that may come from the command line count as stage inputs too.
stale = STALE_VALUES='$(foreach v,$(2),$(v)=$($(v)))' $(FLOW_DIR)/lib/stale.sh $(call results,$(1))
SYNTH_SETTINGS = RTL_DIR ASAP7_USE_VT
FLOORPLAN_SETTINGS = ENGINE_WIDTH PLACE_DENSITY CLUSTER_PORT_REGIONS
# The pin span is the cluster's alone: listed for the engine too, it changed the
# engine's digest and redid its floorplan, with no change to its content.
CLUSTER_FLOORPLAN_SETTINGS = $(FLOORPLAN_SETTINGS) CLUSTER_PIN_SPAN
CTS_SETTINGS =
CTS_FILES = $(addprefix $(FLOW_DIR)/lib/,backend.mk pre_cts.tcl post_cts.tcl scan_reorder.tcl free_scan_enable.tcl \
  clock_gates.tcl pre_global_route.tcl)
ROUTE_SETTINGS = ROUTE_REPAIR ROUTE_REPAIR_SLEW ROUTE_REPAIR_HOLD_MARGIN ROUTE_REPAIR_ROUNDS ROUTE_REPAIR_REROUTE ROUTE_REPAIR_CLOCK_SLEW \
  ROUTE_REPAIR_CLOCK_SINK_SLEW ROUTE_REPAIR_UPSIZE_STUBBORN ROUTE_REPAIR_FINAL_ROUNDS
ROUTE_FILES = $(FLOW_DIR)/lib/route_repair.tcl

# Routing, with the repair after it. A repair whose detailed route stops with
# DRT-1231 asks for a new session (FLW-0998, route_repair.tcl), which reroutes
# the nets that it names from the start; the list starts empty with the stage.
route_with_retry = results=$(call results,$(1)); \
  [ -e $$results/5_3_fillcell.odb ] || rm -f $$results/route_repair_no_access.txt; \
  for attempt in 1 2 3 4 5; do \
    $(call orfs,$(1)) route && break; \
    grep -q 'FLW-0998' $(WORK_HOME)/logs/asap7/$(1)/$(FLOW_VARIANT)/5_3_fillcell.log && [ $$attempt -lt 5 ] || exit 1; \
    echo "Repair of $(1) stopped on DRT-1231: routing again in a new session ($$attempt of 5)"; \
  done

# The last setup repair, by ECO on the routed and filled database
# (route_eco.tcl), in a session of its own after the filler step. Its result,
# 5_4_eco.odb, replaces ORFS's copy of 5_3_fillcell.odb as 5_route.odb, which
# the finishing steps read. The ECO runs again whenever the filler step has run
# since (ORFS then copies 5_route.odb anew) or its script has changed.
route_eco = results=$(call results,$(1)); \
  if [ ! -e $$results/5_4_eco.odb ] || [ $$results/5_3_fillcell.odb -nt $$results/5_4_eco.odb ]; then \
    rm -f $$results/route_repair_no_access.txt; \
    for attempt in 1 2 3 4 5; do \
      $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/lib/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco && break; \
      grep -q 'FLW-0998' $(WORK_HOME)/logs/asap7/$(1)/$(FLOW_VARIANT)/5_4_eco.log && [ $$attempt -lt 5 ] || exit 1; \
      echo "ECO of $(1) stopped on DRT-1231: again in a new session ($$attempt of 5)"; \
    done; \
  fi; \
  cmp -s $$results/5_4_eco.odb $$results/5_route.odb || cp $$results/5_4_eco.odb $$results/5_route.odb

.PHONY: engine-stale engine-synth engine-floorplan engine-global-place engine-place \
  engine-check engine-ci engine-ci-checks engine-report engine-abstract \
  engine-cts engine-route engine-final
.PHONY: cluster-stale cluster-inputs cluster-synth cluster-floorplan cluster-global-place \
  cluster-place cluster-check cluster-ci-checks cluster-report cluster-cts cluster-route cluster-final

# Stage inputs that make can't see
engine-stale:
	@$(call stale,engine,$(SYNTH_SETTINGS)) 1_1_yosys_canonicalize.rtlil $(FLOW_DIR)/lib/asap7.mk \
	  $(RTL_DIR)/bc_pkg.sv $(sort $(wildcard $(RTL_DIR)/common/*.sv $(RTL_DIR)/engine/*.sv))
	@$(call stale,engine,$(FLOORPLAN_SETTINGS)) 2_1_floorplan.odb $(FLOW_DIR)/engine/config.mk $(FLOW_DIR)/lib/asap7.mk \
	  $(FLOW_DIR)/lib/post_floorplan.tcl $(FLOW_DIR)/lib/scan.tcl $(FLOW_DIR)/lib/free_scan_enable.tcl
	@$(call stale,engine) 2_2_floorplan_macro.odb $(FLOW_DIR)/engine/macros.tcl
	@$(call stale,engine) 2_4_floorplan_pdn.odb $(FLOW_DIR)/engine/pdn.tcl $(FLOW_DIR)/engine/pins.tcl
	@$(call stale,engine) 3_5_place_dp.odb $(FLOW_DIR)/lib/post_detail_place.tcl $(FLOW_DIR)/lib/scan_enable_tree.tcl
	@$(call stale,engine) 3_3_place_gp.odb $(FLOW_DIR)/lib/post_global_place.tcl $(FLOW_DIR)/lib/drop_partial_blockages.tcl \
	  $(FLOW_DIR)/lib/scan.tcl $(FLOW_DIR)/lib/parasitics.tcl
	@$(call stale,engine,$(CTS_SETTINGS)) 4_1_cts.odb $(CTS_FILES) $(REPO_ROOT)/constraints/engine_func.sdc
	@$(call stale,engine,$(ROUTE_SETTINGS)) 5_3_fillcell.odb $(ROUTE_FILES)
	@$(call stale,engine) 5_4_eco.odb $(FLOW_DIR)/lib/route_eco.tcl

engine-synth: engine-stale
	$(call orfs,engine) synth

engine-floorplan: engine-stale
	$(call orfs,engine) floorplan

engine-global-place: engine-stale
	$(call orfs,engine) 3_3_place_gp

engine-place: engine-stale
	$(call orfs,engine) place

engine-cts: engine-stale
	$(call orfs,engine) cts

engine-route: engine-stale
	@$(call route_with_retry,engine)

engine-final: engine-stale
	@$(call route_with_retry,engine)
	@$(call route_eco,engine)
	$(call orfs,engine) finish

# CI: the engine through global placement, then its checks
engine-ci: engine-global-place
	$(MAKE) -f $(FLOW_DIR)/Makefile engine-ci-checks CHECK_ODB=3_3_place_gp.odb

CHECK_ODB ?= 3_5_place_dp.odb
MODE ?= func

engine-ci-checks:
	$(foreach mode,func shift,$(call orfs,engine) run RUN_SCRIPT=$(FLOW_DIR)/lib/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_checks_$(mode) CHECK_ODB=$(CHECK_ODB) \
	  CHECK_SDC=$(REPO_ROOT)/constraints/engine_$(mode).sdc &&) true
	$(MAKE) -f $(FLOW_DIR)/Makefile engine-check CHECK_ODB=$(CHECK_ODB)

engine-report:
	$(call orfs,engine) run RUN_SCRIPT=$(FLOW_DIR)/lib/report_timing.tcl \
	  RUN_LOG_NAME_STEM=report_$(MODE) CHECK_ODB=$(CHECK_ODB) \
	  CHECK_SDC=$(REPO_ROOT)/constraints/engine_$(MODE).sdc

engine-check:
	$(call orfs,engine) run RUN_SCRIPT=$(REPO_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(CHECK_ODB)

# Engine views for the cluster, one corner a session, from the finished engine
# (CI takes them from the placed one)
ABSTRACT_SOURCE ?= 6_final
ENGINE_VIEWS = $(addprefix $(call results,engine)/bc_engine,.lef _slow.lib _fast.lib _typical.lib)

engine-abstract: $(if $(filter 6_final,$(ABSTRACT_SOURCE)),engine-final,engine-place)
	$(MAKE) -f $(FLOW_DIR)/Makefile $(ENGINE_VIEWS)

$(ENGINE_VIEWS) &: $(call results,engine)/$(ABSTRACT_SOURCE).odb $(FLOW_DIR)/lib/abstract.tcl
	$(foreach corner,slow fast typical,$(call orfs,engine) run RUN_SCRIPT=$(FLOW_DIR)/lib/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) &&) true

# Cluster
cluster-stale: engine-abstract cluster-inputs

# The cluster's own stage inputs, without the engine's views
cluster-inputs:
	@$(call stale,cluster,$(SYNTH_SETTINGS)) 1_1_yosys_canonicalize.rtlil $(FLOW_DIR)/lib/asap7.mk \
	  $(RTL_DIR)/bc_pkg.sv $(sort $(wildcard $(RTL_DIR)/common/*.sv $(RTL_DIR)/cluster/*.sv))
	@$(call stale,cluster,$(CLUSTER_FLOORPLAN_SETTINGS)) 2_1_floorplan.odb $(FLOW_DIR)/cluster/config.mk $(FLOW_DIR)/lib/asap7.mk \
	  $(FLOW_DIR)/lib/post_floorplan.tcl $(FLOW_DIR)/lib/scan.tcl $(FLOW_DIR)/lib/free_scan_enable.tcl
	@$(call stale,cluster) 1_synth.odb $(wildcard $(call results,engine)/bc_engine.lef)
	@$(call stale,cluster) 2_2_floorplan_macro.odb $(FLOW_DIR)/cluster/macros.tcl $(FLOW_DIR)/cluster/regions.tcl
	@$(call stale,cluster) 2_4_floorplan_pdn.odb $(FLOW_DIR)/cluster/pdn.tcl $(FLOW_DIR)/cluster/pins.tcl
	@$(call stale,cluster) 3_5_place_dp.odb $(FLOW_DIR)/lib/post_detail_place.tcl $(FLOW_DIR)/lib/scan_enable_tree.tcl
	@$(call stale,cluster) 3_3_place_gp.odb $(FLOW_DIR)/cluster/post_global_place.tcl $(FLOW_DIR)/cluster/planned_wires.tcl \
	  $(FLOW_DIR)/lib/route_repair.tcl \
	  $(FLOW_DIR)/lib/drop_partial_blockages.tcl \
	  $(FLOW_DIR)/lib/scan.tcl $(FLOW_DIR)/lib/parasitics.tcl
	@$(call stale,cluster,$(CTS_SETTINGS)) 4_1_cts.odb $(CTS_FILES) $(REPO_ROOT)/constraints/cluster_func.sdc \
	  $(wildcard $(ENGINE_VIEWS))
	@$(call stale,cluster,$(ROUTE_SETTINGS)) 5_3_fillcell.odb $(ROUTE_FILES)
	@$(call stale,cluster) 5_4_eco.odb $(FLOW_DIR)/lib/route_eco.tcl

cluster-synth: cluster-stale
	$(call orfs,cluster) synth

cluster-floorplan: cluster-stale
	$(call orfs,cluster) floorplan

cluster-global-place: cluster-stale
	$(call orfs,cluster) 3_3_place_gp

cluster-place: cluster-stale
	$(call orfs,cluster) place

cluster-cts: cluster-stale
	$(call orfs,cluster) cts

cluster-route: cluster-stale
	@$(call route_with_retry,cluster)

cluster-final: cluster-stale
	@$(call route_with_retry,cluster)
	@$(call route_eco,cluster)
	$(call orfs,cluster) finish

cluster-ci-checks:
	$(foreach mode,func shift,$(call orfs,cluster) run RUN_SCRIPT=$(FLOW_DIR)/lib/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_checks_$(mode) CHECK_ODB=$(CHECK_ODB) \
	  CHECK_SDC=$(REPO_ROOT)/constraints/cluster_$(mode).sdc &&) true
	$(MAKE) -f $(FLOW_DIR)/Makefile cluster-check CHECK_ODB=$(CHECK_ODB)

cluster-report:
	$(call orfs,cluster) run RUN_SCRIPT=$(FLOW_DIR)/lib/report_timing.tcl \
	  RUN_LOG_NAME_STEM=report_$(MODE) CHECK_ODB=$(CHECK_ODB) \
	  CHECK_SDC=$(REPO_ROOT)/constraints/cluster_$(MODE).sdc

cluster-check:
	$(call orfs,cluster) run RUN_SCRIPT=$(REPO_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(CHECK_ODB)
