# Rattlesnake-BC: checks, benches and the physical flow
#
#   make ci          what CI runs on every landing
#   make bench       both testbenches, every run
#   make -k signoff  both levels from a clean checkout to GDS, the sign-off command and the project's own checks
#   make engine-place / cluster-place and the other flow targets: see flow/Makefile

SIGNOFF_CORES ?= 6
OUT = build/signoff

.PHONY: ci cases-check unit bench signoff-function flow-ci fourstate scan-shift flat-timing clock-report \
  vt-share crossing-report

ci: cases-check unit fourstate signoff-function flow-ci

# Generated cases equal a fresh run of their generator
cases-check:
	python3 model/gen_cases.py --check

# Unit tests of the recursion, the queue, the post-route clock grouping and the repeater plan
unit:
	tb/unit/extend/run.sh
	tb/unit/queue/run.sh
	tests/route_repair/run.sh

bench:
	tb/run.sh engine
	tb/run.sh cluster

# Four-state Icarus runs of both levels after reset
fourstate:
	scripts/fourstate.sh

# Scan shift simulation through every chain (SCAN_LEVEL engine or cluster, both by
# default; SCAN_RESULTS and SCAN_ODB pick the database)
scan-shift:
	$(foreach level,$(or $(SCAN_LEVEL),engine cluster),python3 scripts/scan_shift/run.py $(level) $(SCAN_RESULTS) --odb $(or $(SCAN_ODB),6_final.odb) &&) true

# Lock, design, bench, coverage and mutants at both levels
signoff-function:
	signoff run signoff/engine.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out $(OUT)/ci-engine
	signoff run signoff/cluster.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out $(OUT)/ci-cluster

# The physical flow in one chain, since its stages share a build folder: the engine through global
# placement with the flow's checks and the early sign-off on that database, then the engine's views
# and the cluster's synthesis with the early sign-off on its netlist
ENGINE_EARLY_ODB = build/flow/results/asap7/engine/base/3_3_place_gp.odb
CLUSTER_EARLY_NETLIST = build/flow/results/asap7/cluster/base/1_2_yosys.v

# The flow scripts' make rules are not safe in parallel, so the chain runs them one at a time
flow-ci:
	$(MAKE) -j1 -C flow engine-ci
	signoff run signoff/engine.toml --early $(ENGINE_EARLY_ODB) -j $(SIGNOFF_CORES) --out $(OUT)/early-engine
	$(MAKE) -j1 -C flow engine-abstract ABSTRACT_SOURCE=3_place
	$(MAKE) -j1 -C flow cluster-synth ABSTRACT_SOURCE=3_place
	signoff run signoff/cluster.toml --early $(CLUSTER_EARLY_NETLIST) -j $(SIGNOFF_CORES) --out $(OUT)/early-cluster

# Timing and threshold checks on the routed levels
LEVEL ?= engine
LEVEL_RESULTS ?= build/flow/results/asap7/$(LEVEL)/base
ENGINE_RESULTS ?= build/flow/results/asap7/engine/base
CLUSTER_RESULTS ?= build/flow/results/asap7/cluster/base
STA_THREADS ?= 2

flat-timing:
	ENGINE_RESULTS=$(ENGINE_RESULTS) CLUSTER_RESULTS=$(CLUSTER_RESULTS) FLAT_THREADS=$(STA_THREADS) \
	  scripts/flat_timing.sh

# One corner a session, since a session with several mixes their clock latencies
clock-report:
	@status=0; \
	for corner in slow fast typical; do \
	  CLOCK_LEVEL=$(LEVEL) CLOCK_CORNER=$$corner CLOCK_RESULTS=$(LEVEL_RESULTS) ENGINE_VIEWS=$(ENGINE_RESULTS) \
	    openroad -no_init -exit -threads $(STA_THREADS) scripts/clock_report.tcl || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL: clock report of $(LEVEL)"; exit 1; fi; \
	echo "PASS: clock report of $(LEVEL)"

# Skew allowed between the cluster's clk and axil_clk pins, each way, from the crossing paths'
# worst setup and hold slack, one corner a session; the allowance is the smaller of the two corners'
crossing-report:
	@status=0; mkdir -p $(OUT); \
	for corner in slow fast; do \
	  CROSSING_CORNER=$$corner CROSSING_RESULTS=$(CLUSTER_RESULTS) ENGINE_VIEWS=$(ENGINE_RESULTS) \
	    openroad -no_init -exit -threads $(STA_THREADS) scripts/crossing_report.tcl > $(OUT)/crossings_$$corner.txt 2>&1 \
	    || status=1; \
	  cat $(OUT)/crossings_$$corner.txt; \
	done; \
	cat $(OUT)/crossings_slow.txt $(OUT)/crossings_fast.txt | grep '^allowed ' > $(OUT)/crossings.txt; \
	if [ $$status -ne 0 ] || [ $$(wc -l < $(OUT)/crossings.txt) -ne 2 ]; then echo "FAIL: crossing report"; exit 1; fi; \
	awk 'NR == 1 || $$4 < late { late = $$4 } NR == 1 || $$6 < early { early = $$6 } \
	  END { printf "PASS: axil_clk may arrive up to %.1f ps after clk and %.1f ps before it at SS and FF\n", late, early }' \
	  $(OUT)/crossings.txt

vt-share:
	@VT_ODB=$(LEVEL_RESULTS)/6_final.odb openroad -no_init -exit -threads $(STA_THREADS) scripts/vt_share.tcl \
	  || { echo "FAIL: threshold share of $(LEVEL)"; exit 1; }

# Sign-off
# Both levels to GDS, the engine's views from its finished database, the
# sign-off command on each level, the project's own checks, and the second
# stepping's ECO, sign-off and own checks on both levels. Run it with -k,
# so that one miss does not hide the others; with -j2 the engine's sign-off and
# stepping run beside the cluster's flow.
.PHONY: signoff engine-gds engine-views cluster-gds signoff-engine signoff-cluster \
  floorplan-checks scan-shift-final level-checks

engine-gds:
	$(MAKE) -j1 -C flow engine-final

engine-views: engine-gds
	$(MAKE) -j1 -C flow engine-abstract ABSTRACT_SOURCE=6_final

cluster-gds: engine-views
	$(MAKE) -j1 -C flow cluster-final ABSTRACT_SOURCE=6_final

signoff-engine: engine-gds
	signoff run signoff/engine.toml -j $(SIGNOFF_CORES) --out $(OUT)/engine

signoff-cluster: cluster-gds
	signoff run signoff/cluster.toml -j $(SIGNOFF_CORES) --out $(OUT)/cluster

floorplan-checks: cluster-gds
	$(MAKE) -j1 -C flow engine-check CHECK_ODB=6_final.odb
	$(MAKE) -j1 -C flow cluster-check CHECK_ODB=6_final.odb ABSTRACT_SOURCE=6_final

scan-shift-final: cluster-gds
	$(MAKE) scan-shift

level-checks: cluster-gds
	$(MAKE) flat-timing
	$(MAKE) crossing-report
	$(MAKE) clock-report vt-share LEVEL=engine
	$(MAKE) clock-report vt-share LEVEL=cluster

# The stepping (eco/Makefile) comes after the base's sign-off, on copies of the routed bases.
signoff: signoff-engine signoff-cluster fourstate floorplan-checks scan-shift-final level-checks signoff-stepping

# Hand-off views
# GDS, LEF, Liberty at three corners (one a session), netlist, SPEF of each
# corner and the SDC of each mode, for every level of one revision (base or
# stepping), under build/views/REVISION/LEVEL
REVISION ?= base
VIEWS_HOME ?= build/views

.PHONY: views
views: $(if $(filter stepping,$(REVISION)),eco-constraints)
	@status=0; \
	for level in engine cluster; do \
	  FLOW_WORK=$(FLOW_WORK) ECO_BUILD=$(ECO_BUILD) VIEWS_HOME=$(VIEWS_HOME) VIEWS_THREADS=$(STA_THREADS) \
	    scripts/write_views.sh $$level $(REVISION) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL: views of $(REVISION)"; exit 1; fi

# Second stepping
include eco/Makefile
