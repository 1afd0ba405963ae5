# ==============================================================================
# bbrx_reduced.toml   Power of the block at reduced rate
# ==============================================================================

# The block's configuration with the bench's reduced-rate run as the power
# workload, timed in the reduced mode. make signoff runs its power, drop and
# goal checks after the whole sign-off run of bbrx.toml.
include = ["signoff/bbrx.toml"]
name    = "bbrx_reduced"

[power]
workload = "test=reduced"
mode     = "reduced"

# At least 15% below release 1.1's 103.331 mW on the same run (85% is
# 87.831 mW).
[[goal]]
figure = "power_mw"
max    = 87.8
