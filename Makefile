# Build of the atc block. Every result under build/ comes from committed files.

SIGNOFF_CONFIG = signoff/atc.toml
SIGNOFF = signoff run $(SIGNOFF_CONFIG)
SIGNOFF_CORES = 10

.DEFAULT_GOAL := place

include flow/flow.mk
include scripts/targets.mk
include scripts/netsim.mk

.PHONY: ci model bench function early signoff own-checks

# protocol models (outside CI)
model:
	$(MAKE) -C murphi model

# testbench on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) --early $(FLOW_BUILD)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# the test command of every landing
ci: function place early check-floorplan

# Sign-off from a clean checkout
# The full run of the command, then the project's own scripts. Both run to
# the end, and the target fails if either failed.
# SIGNOFF_RECORD=--record renews runs/signoff.csv from this run's figures.
signoff: $(FLOW_BUILD)/6_final.gds
	$(SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/atc; status=$$?; \
	$(MAKE) own-checks || status=1; exit $$status

own-checks: netsim-shift netsim-xcheck netsim-bist check-targets
