# ==============================================================================
# releases.mk   Rebuild and sign-off of the earlier releases
# ==============================================================================

# Releases 1.0 and 1.1 stay buildable as they were released. make release-1.0
# or make release-1.1 checks out the release commit as a worktree under
# build/releases/<version>/src, with a build folder of its own, and runs that
# commit's own make signoff SIGNOFF_FLAGS=--release there. Nothing of the main
# line is used. The worktree has no lock folder beside it, so that commit's
# sign-off reports its lock check as not applicable; the release's sources
# are the commit's as they are.
#
# Release 1.1 is the ECO of release 1.0: its make signoff builds release 1.0's
# layout first, then the ECO stage, and signs off both.
RELEASE_COMMIT_1.0 = 616ed24
RELEASE_COMMIT_1.1 = 7fbdd1f
RELEASES_DIR       = build/releases

.PHONY: release-1.0 release-1.1

release-1.0 release-1.1: release-%:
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
