# ==============================================================================
# eco.mk   Patched source tree of the release 1.1 ECO
# ==============================================================================

# The ECO leaves the frozen sources of release 1.0 as they are. Its changes are
# the patches in eco/, applied in name order to a copy of the sources. The
# copy's design.json names the copied files from the project's root, so that
# the sign-off command reads the patched design.
ECO_DIR      = build/eco
ECO_TREE     = $(ECO_DIR)/tree
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_SOURCES  = $(shell git ls-files rtl tb model tests constraints design.json 2>/dev/null)
ECO_DESIGN   = $(ECO_DIR)/design.json

.PHONY: eco-tree

eco-tree:
	$(call stamped,$(ECO_DIR)/tree.stamp,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk eco/tree_design.py, \
	    rm -rf $(ECO_TREE) \
	    && mkdir -p $(ECO_TREE) \
	    && tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_TREE) \
	    && for patch in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done \
	    && python3 eco/tree_design.py $(ECO_TREE) > $(ECO_DESIGN))
