# Static drop of the routed top fed at a bump pattern, where the sign-off run
# feeds every M9 pin. The main Makefile includes this file after top.mk.

TOP_BUILD ?= build/flow/alf_top
TOP_RESULTS ?= $(TOP_BUILD)/orfs/results/asap7/alf_top/base

# bump grid, pad and the grid's move from the die's centre, in um; a run
# empties its --out folder, so another pattern needs its own TOP_BUMPS_OUT,
# and the configuration copy and the log stay outside it
TOP_BUMP_PITCH ?= 50
TOP_BUMP_PAD ?= 25
TOP_BUMP_SHIFT ?= 0 0
TOP_BUMPS_OUT ?= $(TOP_BUILD)/signoff_bumps
TOP_BUMPS_CONFIG := $(TOP_BUILD)/bumps/$(notdir $(TOP_BUMPS_OUT))/alf_top.toml
TOP_BUMPS_LOG := $(TOP_BUMPS_OUT).log
TOP_BUMPS_CORES ?= 4

.PHONY: top-ir-bumps
top-ir-bumps:
	python3 scripts/bump_sources.py signoff/alf_top.toml $(TOP_RESULTS)/6_final.def $(TOP_BUMPS_CONFIG) \
		--pitch $(TOP_BUMP_PITCH) --pad $(TOP_BUMP_PAD) --shift $(TOP_BUMP_SHIFT)
	status=0; \
	signoff run $(TOP_BUMPS_CONFIG) --only ir --out $(TOP_BUMPS_OUT) -j $(TOP_BUMPS_CORES) -v \
		> $(TOP_BUMPS_LOG) 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|N/A|OPEN|ERROR|SIGNOFF)|drop/' $(TOP_BUMPS_LOG) || status=1; \
	exit $$status
