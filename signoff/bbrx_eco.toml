# ==============================================================================
# bbrx_eco.toml   Sign-off of the release 1.1 ECO on the routed release 1.0
# ==============================================================================

# The ECO keeps 1.0's power grid and pins, so the drop sources generated from
# 1.0's routed DEF still stand for it.
include = ["signoff/bbrx.limits.toml", "signoff/bbrx_sources.toml"]
design  = "build/eco/design.json"

# the synthesizer clocks are edge-aligned at the pins
related_clocks = [["clk_1056", "clk_528", "clk_66"]]

# as for release 1.0: the timing audits of this design need twice the
# tool's time-outs
patience = 6

# the ECO layout; -D layout=... judges an earlier stage's DEF
[vars]
layout = "build/eco/layout/results/asap7/bbrx/base/6_final"
tree   = "build/eco/tree"

# The patched RTL's own synthesis is the reference of the equivalence check.
[files]
synth = "build/eco/synth/bbrx.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "full"
sdc  = ["$tree/constraints/bbrx_full.sdc"]

[[mode]]
name = "reduced"
sdc  = ["$tree/constraints/bbrx_reduced.sdc"]

[[mode]]
name = "shift"
sdc  = ["$tree/constraints/bbrx_shift.sdc"]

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
model = ["$tree/rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["$tree/rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["$tree/rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["$tree/rtl/models/fakeregfile_128x64.sv"]
# the layout's copy, whose obstruction covers the whole macro up to M4
lef   = "build/layout/lef/fakeregfile_128x64.lef"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the registers after the floorplan and are stitched into 52 chains after global placement; the ECO puts its new registers into these chains"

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
reason = "configuration, the new gain step register among it, stands still in the APB domain while the core copies it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_core_port.report_error", "u_apb_regs.u_core_port.report_cfo",
          "u_apb_regs.u_core_port.report_timing"]
reason = "the packet report stands still from the end of a packet until the APB domain takes it on the synchronized done event"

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
# Frozen layout
# ------------------------------------------------------------------------------

# The ECO keeps 1.0's ports, pin shapes and order, outline and clock tree.
# The tree gains leaf buffers (eco_clock_leaf_*) for the new registers and the
# new registers as sinks, which are excepted by the names of the change list.
# The ECO cannot keep the netlist, whose function changes, nor the placement,
# since the dead cells of the old cones are removed; the goals below bound
# the cells that it adds, moves and removes.
[frozen]
start  = "build/layout/results/asap7/bbrx/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["eco_clock_leaf_*", "u_apb_regs.agc_codes_q*", "u_apb_regs.agc_settle_q*",
          "u_apb_regs.agc_target_q*", "u_apb_regs.u_core_port.config_agc_codes*",
          "u_apb_regs.u_core_port.config_agc_settle*", "u_apb_regs.u_core_port.config_agc_target*",
          "u_gearbox.acquisition_over*", "u_gearbox.add_half*", "u_gearbox.add_whole*",
          "u_gearbox.commit_count*", "u_gearbox.confirming_seen*", "u_gearbox.end_half*",
          "u_gearbox.end_whole*", "u_gearbox.first_half*", "u_gearbox.first_whole*",
          "u_gearbox.first_window*", "u_gearbox.half_active*", "u_gearbox.half_ok*",
          "u_gearbox.half_sum*", "u_gearbox.mean_log*", "u_gearbox.peak_distance*",
          "u_gearbox.pending_differs*", "u_gearbox.position*", "u_gearbox.restore_pending*",
          "u_gearbox.saved_code*", "u_gearbox.scaled*", "u_gearbox.sequence_clamp*",
          "u_gearbox.sequence_log*", "u_gearbox.sequence_multiply*", "u_gearbox.settle_count*",
          "u_gearbox.step_code*", "u_gearbox.step_pending*", "u_gearbox.step_ready*",
          "u_gearbox.step_written*", "u_gearbox.trigger_lag*", "u_gearbox.whole_active*",
          "u_gearbox.whole_ok*", "u_gearbox.window_half*", "u_gearbox.window_last*",
          "u_gearbox.window_sum*", "u_gearbox.window_whole*", "u_gearbox.window_word*",
          "u_packet_sync.frame_sync_found*", "u_packet_sync.held_lag*"]
reason = "leaf buffers and registers that the ECO adds to the clock tree"

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------

# The change list gives 2,382 cells to copy and 295 new registers. Repair
# may add about as many again for slew, setup and hold on the new wires, so
# the ECO adds at most twice the copy. No cell of the release moves.
[[goal]]
figure = "cells_added"
max    = 5354

[[goal]]
figure = "cells_moved"
max    = 0

# The old cones free 546 synthesized cells and no register, and the repair
# buffers on them go too, at most one a cell.
[[goal]]
figure = "cells_removed"
max    = 1092

# Every mode and corner keeps the worst slack that release 1.0 signed off
# with (run full13) less an allowance, and never below 0. The allowance is
# 5 ps, the setup margin that the release's ECO stage keeps against the
# extraction. Setup in the shift mode ends on the clock mux state, which is
# bounded by one clk_scan period, and its allowance is the 2% of that period
# (100 ps) that the record check of the sign-off grants. Values in ns.
[[goal]]
figure = "setup_slack_full_SS_ns"
min    = 0.0093

[[goal]]
figure = "setup_slack_full_TT_ns"
min    = 0.0778

[[goal]]
figure = "setup_slack_full_FF_ns"
min    = 0.1145

[[goal]]
figure = "setup_slack_reduced_SS_ns"
min    = 0.0059

[[goal]]
figure = "setup_slack_reduced_TT_ns"
min    = 0.0746

[[goal]]
figure = "setup_slack_reduced_FF_ns"
min    = 0.1120

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.2452

[[goal]]
figure = "setup_slack_shift_TT_ns"
min    = 0.4546

[[goal]]
figure = "setup_slack_shift_FF_ns"
min    = 0.5660

[[goal]]
figure = "hold_slack_full_SS_ns"
min    = 0.0204

[[goal]]
figure = "hold_slack_full_TT_ns"
min    = 0.0110

[[goal]]
figure = "hold_slack_full_FF_ns"
min    = 0.0021

[[goal]]
figure = "hold_slack_reduced_SS_ns"
min    = 0.0204

[[goal]]
figure = "hold_slack_reduced_TT_ns"
min    = 0.0110

[[goal]]
figure = "hold_slack_reduced_FF_ns"
min    = 0.0043

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.0204

[[goal]]
figure = "hold_slack_shift_TT_ns"
min    = 0.0110

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.0041
