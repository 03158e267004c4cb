# Rattlesnake-BC: checks, benches and the physical flow
#
#   make ci          what CI runs on every landing
#   make bench       both testbenches, every run
#   make engine-place / cluster-place and the other flow targets: see flow/Makefile

SIGNOFF_CORES ?= 6
OUT = build/signoff

.PHONY: ci cases-check unit bench signoff-function flow-ci fourstate

ci: cases-check unit signoff-function flow-ci

# Generated cases equal a fresh run of their generator
cases-check:
	python3 model/gen_cases.py --check

# Unit tests of the recursion and the queue
unit:
	tb/unit/extend/run.sh
	tb/unit/queue/run.sh

bench:
	tb/run.sh engine
	tb/run.sh cluster

# Four-state Icarus runs of both levels after reset
fourstate:
	scripts/fourstate.sh

# Lock, design, bench and mutants at both levels
signoff-function:
	signoff run signoff/engine.toml --only lock,design,bench,mutants \
	  -j $(SIGNOFF_CORES) --out $(OUT)/ci-engine
	signoff run signoff/cluster.toml --only lock,design,bench,mutants \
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
	$(MAKE) -j1 -C flow engine-abstract
	$(MAKE) -j1 -C flow cluster-synth
	signoff run signoff/cluster.toml --early $(CLUSTER_EARLY_NETLIST) -j $(SIGNOFF_CORES) --out $(OUT)/early-cluster
