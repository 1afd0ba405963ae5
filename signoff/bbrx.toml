# ==============================================================================
# bbrx.toml   Sign-off configuration of the receive baseband block
# ==============================================================================

include = "signoff/bbrx.limits.toml"
design  = "design.json"

# the synthesizer clocks are edge-aligned at the pins
related_clocks = [["clk_1056", "clk_528", "clk_66"]]

# the routed layout; -D layout=... judges an earlier stage's DEF
[vars]
layout = "build/layout/results/asap7/bbrx/base/6_final"

[files]
synth = "build/synth/bbrx.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "full"
sdc  = ["constraints/bbrx_full.sdc"]

[[mode]]
name = "reduced"
sdc  = ["constraints/bbrx_reduced.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bbrx_shift.sdc"]

# The specification gives no budget for the scan pins. The tester drives and
# samples them half a clk_scan period from the clock.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 2.5]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
# the layout's copy, whose obstruction covers the whole macro up to M4
lef   = "build/layout/lef/fakeregfile_128x64.lef"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the registers after the floorplan and are stitched into 52 chains after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_dec_n", "rst_afe_n", "rst_apb_n"]
reason = "each reset pin is asynchronous and enters only two-stage synchronizers of its domain"
