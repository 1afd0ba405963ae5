# ==============================================================================
# bbrx_eco_reduced.toml   Release 1.1 power at reduced rate
# ==============================================================================

# Copied into the release 1.1 worktree by make power-baseline. The ECO
# configuration of release 1.1 with the bench's reduced-rate run as the
# power workload, timed in the reduced mode.
include = ["signoff/bbrx_eco.toml"]
name    = "bbrx_eco_reduced"

[power]
workload = "test=reduced"
mode     = "reduced"
