# Second stepping: an ECO on copies of the routed base databases (included by the top Makefile)

FLOW_WORK ?= $(CURDIR)/build/flow
ECO_BUILD ?= $(CURDIR)/build/eco
ECO_THREADS ?= 2

base_results = $(FLOW_WORK)/results/asap7/$(1)/base
stepping_results = $(FLOW_WORK)/results/asap7/$(1)/stepping

# Stepping constraints
# Each mode's SDC is the committed one with its patch applied. A hunk that does
# not apply exactly stops the build, because a fuzzy match could put a stepping
# figure on the wrong clock.
ECO_SDCS = $(foreach level,engine cluster,$(foreach mode,func shift,$(ECO_BUILD)/constraints/$(level)_$(mode).sdc))

.PHONY: eco-constraints
eco-constraints: $(ECO_SDCS)

$(ECO_BUILD)/constraints/%.sdc: constraints/%.sdc eco/constraints/%.sdc.patch
	@mkdir -p $(@D)
	@rm -f $@.rej
	patch --fuzz=0 --batch --no-backup-if-mismatch --reject-file=$@.rej -o $@.new $< eco/constraints/$*.sdc.patch \
	  || { rm -f $@.new; echo "FAIL: eco/constraints/$*.sdc.patch does not apply to $< (rejects in $@.rej)"; exit 1; }
	chmod a+r $@.new
	mv $@.new $@

# ECO stage
# Each level's routed base is copied into the flow variant "stepping" and
# repaired there by eco/stepping.tcl, which ORFS's finishing steps then take
# to GDS. A detailed route that stops with DRT-1231 stops the stage, which runs
# again from the base in a new session (route_repair.tcl, FLW-0998). Hold is repaired to 5 ps beyond the stepping's uncertainty, to leave
# room for flat timing, which can read hold inside a hardened block 4 to 6 ps
# worse than the block's own run.
# The delay cells (HB1xp67 to HB4xp67), which the base flow leaves out with
# the platform's other xp cells, are allowed here, because one delay cell
# mends a hold path that would otherwise take several buffers.
export ECO_SLEW = 90
export ECO_HOLD_MARGIN ?= 5
# Three rounds, each repairing transitions further under the limit
# (eco/stepping.tcl): two left 26 data pins over 90 ps on the cluster (c18f).
export ECO_ROUNDS ?= 3
# An ECO reroutes the nets that it touched, and every data net only where that
# leaves router markers (route_repair.tcl). The cluster's base flow reroutes
# every data net after its repair, which took 75 minutes a round there.
ECO_REROUTE = touched
ECO_DONT_USE = *x1p*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

eco_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=stepping NUM_CORES=$(ECO_THREADS) RTL_DIR=$(CURDIR)/rtl \
  DONT_USE_CELLS='$(ECO_DONT_USE)' SDC_FILE=$(ECO_BUILD)/constraints/$(1)_func.sdc \
  ROUTE_REPAIR_REROUTE=$(ECO_REROUTE)

# -j1: under the top Makefile's -j2 the flow's do-6_report and do-gds would
# otherwise run side by side, and the GDS merge then found no 6_final.def.
# The base's final database comes from the top Makefile's LEVEL-gds, so that
# make -j2 signoff waits for it instead of finding no rule for it.
define eco_stage
$(call base_results,$(1))/6_final.odb: | $(1)-gds ;

$(call stepping_results,$(1))/6_1_fill.odb: $(call base_results,$(1))/6_final.odb eco/stepping.tcl \
  flow/lib/route_repair.tcl $(ECO_BUILD)/constraints/$(1)_func.sdc $(2)
	@mkdir -p $$(@D)
	rm -f $$(@D)/route_repair_no_access.txt
	@for attempt in 1 2 3 4 5; do \
	  cp $(call base_results,$(1))/6_final.odb $$(@D)/eco_base.odb; \
	  $(call eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/stepping.tcl RUN_LOG_NAME_STEM=6_0_eco && break; \
	  grep -q 'FLW-0998' $(FLOW_WORK)/logs/asap7/$(1)/stepping/6_0_eco.log && [ $$$$attempt -lt 5 ] || exit 1; \
	  echo "ECO of $(1) stopped on DRT-1231: again in a new session ($$$$attempt of 5)"; \
	done

$(call stepping_results,$(1))/6_final.gds: $(call stepping_results,$(1))/6_1_fill.odb
	cp $$(<D)/6_1_fill.sdc $$(<D)/6_final.sdc
	$(call eco_orfs,$(1)) do-6_report do-gds
endef

# The engine's stepping views for the cluster, one corner a session
ENGINE_STEPPING_VIEWS = $(addprefix $(call stepping_results,engine)/bc_engine,.lef _slow.lib _fast.lib _typical.lib)

$(eval $(call eco_stage,engine))
$(eval $(call eco_stage,cluster,$(ENGINE_STEPPING_VIEWS) $(call stepping_results,engine)/6_final.gds))

$(ENGINE_STEPPING_VIEWS) &: $(call stepping_results,engine)/6_final.gds
	$(MAKE) -j1 -C flow $(ENGINE_STEPPING_VIEWS) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=stepping \
	  NUM_CORES=$(ECO_THREADS) ABSTRACT_SOURCE=6_final SDC_FILE=$(ECO_BUILD)/constraints/engine_func.sdc

.PHONY: eco-engine eco-cluster
eco-engine: $(ENGINE_STEPPING_VIEWS)

eco-cluster: $(call stepping_results,cluster)/6_final.gds

# Own checks of the stepping
# LEVEL names the level (engine by default). ECO_VARIANT names the flow variant
# that is judged and ECO_START the database it is compared with, so that the
# checks can also be tried on a base.
ECO_VARIANT ?= stepping
ECO_LEVEL_RESULTS = $(FLOW_WORK)/results/asap7/$(LEVEL)/$(ECO_VARIANT)
ECO_START ?= $(call base_results,$(LEVEL))/6_final.odb
ECO_TIMEOUT = timeout 3600

.PHONY: eco-disturbed eco-buffers eco-hold-buffers eco-vt-share eco-transition eco-flat-timing eco-checks

eco-disturbed eco-buffers:
	@ECO_JUDGE=$(@:eco-%=%) ECO_BASE_ODB=$(ECO_START) ECO_ODB=$(ECO_LEVEL_RESULTS)/6_final.odb \
	  $(ECO_TIMEOUT) openroad -no_init -exit -threads $(STA_THREADS) scripts/eco_compare.tcl \
	  || { echo "FAIL: $@ of $(LEVEL)"; exit 1; }

# Hold buffers are every delay cell and every buffer named hold* by hold repair
eco-hold-buffers:
	@HOLD_ODB=$(ECO_LEVEL_RESULTS)/6_final.odb \
	  $(ECO_TIMEOUT) openroad -no_init -exit -threads $(STA_THREADS) scripts/hold_buffers.tcl \
	  || { echo "FAIL: $@ of $(LEVEL)"; exit 1; }

eco-vt-share:
	@$(MAKE) --no-print-directory vt-share LEVEL=$(LEVEL) LEVEL_RESULTS=$(ECO_LEVEL_RESULTS)

# One corner a session. The slow session extracts the wires and the fast one
# reads the same SPEF, because the PDK has one set of extraction rules.
ECO_TRANSITION_SPEF = $(ECO_BUILD)/transition/$(LEVEL)_$(ECO_VARIANT).spef

eco-transition: $(ECO_BUILD)/constraints/$(LEVEL)_func.sdc
	@mkdir -p $(dir $(ECO_TRANSITION_SPEF))
	@rm -f $(ECO_TRANSITION_SPEF)
	@status=0; extract=1; \
	for corner in slow fast; do \
	  $(ECO_TIMEOUT) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
	    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(STA_THREADS) RTL_DIR=$(CURDIR)/rtl \
	    run RUN_SCRIPT=$(CURDIR)/scripts/data_transition.tcl RUN_LOG_NAME_STEM=data_transition_$$corner \
	    CORNERS=$$corner TRANSITION_ODB=$(ECO_LEVEL_RESULTS)/6_final.odb TRANSITION_SDC=$< \
	    TRANSITION_SPEF=$(ECO_TRANSITION_SPEF) TRANSITION_EXTRACT=$$extract \
	    > $(ECO_BUILD)/transition/$(LEVEL)_$(ECO_VARIANT)_$$corner.log 2>&1 || status=1; \
	  log=$(ECO_BUILD)/transition/$(LEVEL)_$(ECO_VARIANT)_$$corner.log; \
	  if grep -q ' data pins, ' $$log; then sed -n '/ data pins, /,$$p' $$log | grep -v '^make'; \
	  else grep -m 1 -E '^FAIL|Error' $$log; fi; \
	  grep -q '^PASS: data transition' $$log || status=1; \
	  extract=0; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL: $@ of $(LEVEL) (logs in $(ECO_BUILD)/transition)"; exit 1; fi

# flat_timing.sh reads the SDCs of its own checkout, so it runs from the ECO
# build folder, which holds the patched constraints beside links to the
# scripts and the flow.
eco-flat-timing: $(ECO_SDCS)
	@ln -sfn $(CURDIR)/scripts $(ECO_BUILD)/scripts
	@ln -sfn $(CURDIR)/flow $(ECO_BUILD)/flow
	ENGINE_RESULTS=$(FLOW_WORK)/results/asap7/engine/$(ECO_VARIANT) \
	  CLUSTER_RESULTS=$(FLOW_WORK)/results/asap7/cluster/$(ECO_VARIANT) FLAT_THREADS=$(STA_THREADS) \
	  FLAT_OUT=$(ECO_BUILD)/flat/$(ECO_VARIANT) $(ECO_BUILD)/scripts/flat_timing.sh

eco-checks: $(ECO_SDCS)
	@status=0; \
	for level in engine cluster; do \
	  for check in eco-disturbed eco-buffers eco-hold-buffers eco-vt-share eco-transition; do \
	    echo "== $$check $$level"; \
	    $(MAKE) --no-print-directory $$check LEVEL=$$level || status=1; \
	  done; \
	done; \
	echo "== eco-flat-timing"; \
	$(MAKE) --no-print-directory eco-flat-timing || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL: stepping checks"; exit 1; fi; \
	echo "PASS: stepping checks"

# Sign-off of the stepping, engine first, since the cluster's run needs the engine's report
.PHONY: signoff-engine-stepping signoff-cluster-stepping signoff-stepping

# Both modes' stepping SDCs: the ECO itself reads only the func one.
signoff-engine-stepping: eco-engine eco-constraints
	signoff run signoff/engine_stepping.toml -j $(SIGNOFF_CORES) --out $(OUT)/engine_stepping \
	  -D flow=$(FLOW_WORK)/results/asap7 -D eco=$(ECO_BUILD)

signoff-cluster-stepping: eco-cluster eco-constraints
	signoff run signoff/cluster_stepping.toml -j $(SIGNOFF_CORES) --out $(OUT)/cluster_stepping \
	  -D flow=$(FLOW_WORK)/results/asap7 -D eco=$(ECO_BUILD) -D signoff=$(OUT)

# The cluster's run reads the engine's report, so the two run in one recipe, in
# that order, and the cluster's runs even when the engine's fails (make -k).
signoff-stepping: eco-engine eco-cluster eco-constraints
	@status=0; \
	$(MAKE) --no-print-directory signoff-engine-stepping || status=1; \
	$(MAKE) --no-print-directory signoff-cluster-stepping || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status
