# ==============================================================================
# releases.mk   Rebuild and sign-off of the earlier releases
# ==============================================================================

# Every release stays buildable as it was released. make release-1.0,
# release-1.1 or release-2.0 checks out the release commit as a worktree
# under build/releases/<version>/src, with a build folder of its own, and runs that
# commit's own make signoff SIGNOFF_FLAGS=--release there. Nothing of the main
# line is used. The worktree has no lock folder beside it, so that commit's
# sign-off reports its lock check as not applicable; the release's sources
# are the commit's as they are.
#
# Release 1.1 is the ECO of release 1.0: its make signoff builds release 1.0's
# layout first, then the ECO stage, and signs off both.
RELEASE_COMMIT_1.0 = 616ed24
RELEASE_COMMIT_1.1 = 7fbdd1f
RELEASE_COMMIT_2.0 = d4e661a
RELEASES_DIR       = build/releases

.PHONY: release-1.0 release-1.1 release-2.0

release-1.0 release-1.1 release-2.0: release-%:
	@git cat-file -e $(RELEASE_COMMIT_$*)^{commit} \
	    || { echo "release $*: commit $(RELEASE_COMMIT_$*) is not in this clone"; exit 1; }
	rm -rf $(RELEASES_DIR)/$*
	git worktree prune
	mkdir -p $(RELEASES_DIR)/$*
	git worktree add --detach --force $(RELEASES_DIR)/$*/src $(RELEASE_COMMIT_$*)
	@start=$$(date +%s); \
	FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} \
	$(MAKE) --no-print-directory -C $(RELEASES_DIR)/$*/src signoff SIGNOFF_FLAGS=--release \
	    > $(RELEASES_DIR)/$*/signoff.log 2>&1; \
	status=$$?; \
	echo "release $*: make signoff exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep -h '^SIGNOFF \|^views:\|^eco-\|^signoff:' $(RELEASES_DIR)/$*/signoff.log \
	    $(RELEASES_DIR)/$*/src/build/signoff_frozen.log $(RELEASES_DIR)/$*/src/build/signoff_eco.log 2>/dev/null; \
	exit $$status

# ------------------------------------------------------------------------------
# Power of release 1.1 at both rates
# ------------------------------------------------------------------------------

# The sign-off's power and drop checks on release 1.1's layout E8, in the
# worktree of make release-1.1: once with the ECO configuration as released
# (the sustained run workload, full mode) and once with the reduced-rate run
# and the reduced mode. The tables of groups, units and macros follow from
# each run's report.json, power/instances.tsv and activity, with the logic
# cells that carry no unit name given to the unit that they feed.
POWER_BASELINE_DIR = $(RELEASES_DIR)/1.1/power
RELEASE_1.1_SRC    = $(RELEASES_DIR)/1.1/src

.PHONY: power-baseline

power-baseline:
	@test -f $(RELEASE_1.1_SRC)/build/eco/layout/results/asap7/bbrx/base/6_final.def \
	    || { echo "power-baseline: release 1.1's layout is not built; run make release-1.1 first"; exit 1; }
	cp signoff/releases/bbrx_eco_reduced.toml $(RELEASE_1.1_SRC)/signoff/
	mkdir -p $(POWER_BASELINE_DIR)
	cd $(RELEASE_1.1_SRC) && signoff run signoff/bbrx_eco.toml --only power,ir -j 4 \
	    --out $(abspath $(POWER_BASELINE_DIR))/full > $(abspath $(POWER_BASELINE_DIR))/full.log 2>&1
	cd $(RELEASE_1.1_SRC) && signoff run signoff/bbrx_eco_reduced.toml --only power,ir -j 4 \
	    --out $(abspath $(POWER_BASELINE_DIR))/reduced > $(abspath $(POWER_BASELINE_DIR))/reduced.log 2>&1
	python3 scripts/unit_cells.py $(RELEASE_1.1_SRC)/build/eco/layout/results/asap7/bbrx/base/6_final.v \
	    $(addprefix --lib ,$(SLOW_LIBS)) --assignments $(POWER_BASELINE_DIR)/assignments.tsv > $(POWER_BASELINE_DIR)/units.txt
	python3 scripts/power_table.py --run full=$(POWER_BASELINE_DIR)/full=$(POWER_BASELINE_DIR)/assignments.tsv \
	    --run reduced=$(POWER_BASELINE_DIR)/reduced=$(POWER_BASELINE_DIR)/assignments.tsv | tee $(POWER_BASELINE_DIR)/tables.txt
