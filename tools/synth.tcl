# ==============================================================================
# synth.tcl   Synthesis of bbrx at the slow corner
# ==============================================================================
#
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...

set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set platform $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Kit cells come first, since the first library sets ps and fF. The SRAM views
# are in ns and are read last.
set threshold_flavours {R L SL}
foreach flavour $threshold_flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]
    }
}
set macros {fakeram7_128x64 fakeram7_64x28 fakeram_256x64 fakeregfile_128x64}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set_thread_count 4

# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin. Scan flops and clock
# gates are placed by the layout and the RTL, never by synthesis.
# The fractional-drive cells (xp) stay allowed, unlike in the kit's list: they
# take the logic from 19,410 to 17,598 um2, which brings the routed block
# back inside the outline of the RTL freeze at under 52% utilization.
set_dont_use {SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers keep their names and stored values, so that the netlist can be
# compared with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top bbrx {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# The rewrites that the equivalence checker cannot follow are left out. Without
# this the placed netlist stayed unproved after 30 minutes, and with it the
# proof takes under a minute for about 3% more cells.
synthesize -provable -stages $out_dir/stages
write_hints $out_dir/hints

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist -flat $out_dir/bbrx.v
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 -format end > $out_dir/timing.txt
report_checks -path_count 3 >> $out_dir/timing.txt
report_worst_slack -max >> $out_dir/timing.txt
report_tns -max >> $out_dir/timing.txt
report_estimate > $out_dir/estimate.txt
