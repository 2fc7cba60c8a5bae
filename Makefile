SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 4
FLOW_THREADS ?= $(THREADS)

include flow/flow.mk
include scripts/report/report.mk
include scripts/gatesim/gatesim.mk

.PHONY: all model bench bench-vault bench-quadrant early ci check-targets clean signoff quadrant-bumps

all: vault-views quadrant-gds

# protocol models, outside CI
model:
	$(MAKE) -C model

# function checks of each level
bench: bench-vault bench-quadrant

bench-vault bench-quadrant: bench-%:
	signoff run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench

# constraints and taps before routing
early: vault-place quadrant-synth
	signoff run signoff/vault.toml --early build/vault/3_place.odb --out build/signoff/vault.early
	signoff run signoff/quadrant.toml --early build/quadrant/1_synth.v --out build/signoff/quadrant.early

ci:
	scripts/ci.sh

# both levels to GDS, sign-off of each, then the project's own gate-level and physical reports on the final
# netlists; every step runs, and the target fails if any of them fails
SIGNOFF_OUT = $(FLOW_BUILD)/signoff
signoff: vault-views quadrant-gds
	status=0; \
	signoff run signoff/vault.toml --out $(SIGNOFF_OUT)/vault || status=1; \
	signoff run signoff/quadrant.toml --out $(SIGNOFF_OUT)/quadrant || status=1; \
	$(MAKE) -k gatesim GATESIM_VAULT_NETLIST=$(SIGNOFF_OUT)/vault/layout/final.v \
	    GATESIM_QUADRANT_NETLIST=$(SIGNOFF_OUT)/quadrant/layout/final.v || status=1; \
	$(MAKE) -k report REPORT_VAULT_OUT=$(SIGNOFF_OUT)/vault REPORT_QUADRANT_OUT=$(SIGNOFF_OUT)/quadrant || status=1; \
	exit $$status

# the quadrant's micro-bumps as sign-off's IR feed points, from the floorplan's M9 straps
quadrant-bumps: $(FLOW_BUILD)/quadrant/2_floorplan.odb
	env FLOW_LEVEL=quadrant FLOW_SETUP=flow/quadrant/setup.tcl BUMP_FILE=signoff/quadrant_bumps.toml \
	    $(OPENROAD) flow/quadrant/bumps.tcl > $(FLOW_BUILD)/quadrant/bumps.log 2>&1
	grep '^bumps:' $(FLOW_BUILD)/quadrant/bumps.log

clean:
	rm -rf build/vault build/quadrant build/signoff build/ci

# floorplan and scan targets of the placed vault, and the same check failing on a misplaced pin
TARGET_ENV = FLOW_LEVEL=vault FLOW_SETUP=flow/vault/setup.tcl TARGETS=scripts/targets/vault.tcl
check-targets: $(FLOW_BUILD)/vault/3_place.odb
	$(TARGET_ENV) TARGET_DB=$< openroad -exit -no_init scripts/check_targets.tcl 2>&1 | tee $(FLOW_BUILD)/vault/targets.txt | grep '^target:'
	TARGET_DB=$< BAD_DB=$(FLOW_BUILD)/vault/targets_bad.odb openroad -exit -no_init tests/cases/misplaced_pin.tcl > $(FLOW_BUILD)/vault/targets_bad.log 2>&1
	! $(TARGET_ENV) TARGET_DB=$(FLOW_BUILD)/vault/targets_bad.odb openroad -exit -no_init scripts/check_targets.tcl > $(FLOW_BUILD)/vault/targets_bad.txt 2>&1
	grep -q 'target: FAIL pins/north\|target: FAIL pins/south/' $(FLOW_BUILD)/vault/targets_bad.txt
	@echo "target check fails on the misplaced pin, as it must"
