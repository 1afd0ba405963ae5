# ==============================================================================
# bbrx.toml   Sign-off configuration of the receive baseband block
# ==============================================================================

# the drop sources at the chip's M8 crossings are generated from the routed DEF
include = ["signoff/bbrx.limits.toml", "signoff/bbrx_sources.toml"]
design  = "design.json"

# the synthesizer clocks are edge-aligned at the pins
related_clocks = [["clk_1056", "clk_528", "clk_66"]]

# Each mode's timing audit traces the 685 ports one at a time in a single
# thread. In run full11 the full mode's audit at SS had traced 405 of them
# when the tool's time-out of 60 minutes stopped it, so every time-out is
# doubled from the 3 that the tool took for a design of this size.
patience = 6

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

# The functional pins stand still while the chains shift. The tester changes
# the inputs half a clk_scan period after the clock and samples the outputs
# with the scan outputs.
[[timing.port]]
name      = ["afe_sample*", "dec_ready", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*"]
modes     = ["shift"]
input_ns  = [2.5, 2.5]

[[timing.port]]
name      = ["afe_band*", "afe_gain*", "dec_data*", "dec_valid", "dec_last", "dec_error", "apb_prdata*", "apb_pready", "apb_pslverr"]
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

[[crossing]]
scheme = "reset"
from   = ["u_reset_core.stage2_q", "u_reset_reg.stage2_q",
          "u_apb_regs.u_sync_core_reset.stage2_q", "u_apb_regs.u_core_port.u_sync_apb_reset.stage2_q"]
reason = "the core and APB domains pass their reset state and its echo to each other through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.config_request_q", "u_apb_regs.config_commit_q", "u_apb_regs.payload_request_q",
          "u_apb_regs.u_core_port.config_ack", "u_apb_regs.u_core_port.payload_taken",
          "u_apb_regs.u_core_port.done_event", "u_apb_regs.u_core_port.header_event",
          "u_apb_regs.u_core_port.raw_event", "u_apb_regs.u_core_port.deint_event",
          "u_apb_regs.u_core_port.status_active", "u_apb_regs.u_core_port.status_rate",
          "u_apb_regs.u_core_port.status_switching", "u_apb_regs.u_core_port.status_locked"]
reason = "request toggles, events and status bits between the APB and core domains, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.control_enable_q", "u_apb_regs.control_reduced_q", "u_apb_regs.tfc_bands_q",
          "u_apb_regs.tfc_distance_q", "u_apb_regs.sync_ratio_q", "u_apb_regs.sync_confirm_q",
          "u_apb_regs.sync_backoff_q", "u_apb_regs.sync_timeout_q", "u_apb_regs.agc_init_q",
          "u_apb_regs.agc_low_q", "u_apb_regs.agc_high_q", "u_apb_regs.agc_target_q",
          "u_apb_regs.agc_codes_q", "u_apb_regs.agc_settle_q", "u_apb_regs.hop_lead_q",
          "u_apb_regs.scale_mrc_q", "u_apb_regs.scale_soft_q", "u_apb_regs.pattern_a_q",
          "u_apb_regs.ce_ref_q", "u_apb_regs.pilot_ref_q", "u_apb_regs.payload_rate_q",
          "u_apb_regs.payload_length_q"]
reason = "configuration stands still in the APB domain while the core copies it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_core_port.report_error", "u_apb_regs.u_core_port.report_cfo",
          "u_apb_regs.u_core_port.report_timing"]
reason = "the packet report stands still from the end of a packet until the APB domain takes it on the synchronized done event"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_core_port.ended_cfo", "u_apb_regs.u_core_port.ended_timing"]
reason = "the values of the packet in progress stand still from the first cycle of a core reset until the APB domain takes them at the synchronized start of that reset"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "scan_en is low throughout functional operation and changes only on the tester"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word addresses and every access is of the whole word, so the two low address bits are ignored"

# ------------------------------------------------------------------------------
# Goals of release 2.0
# ------------------------------------------------------------------------------

# At least 15% below release 1.1's 164.064 mW on the sustained run at full
# rate (85% is 139.454 mW). The reduced-rate goal is in bbrx_reduced.toml.
[[goal]]
figure = "power_mw"
max    = 139.4
