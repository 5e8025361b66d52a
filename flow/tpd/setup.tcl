set design tpd
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# VIEWS
# The cells' views are the ORFS platform's, which sign-off reads too; the SRAM's come from the PDK. Every stage
# times the slow and the fast corner, with the SRAM's view of each.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef_files [list \
    $tech_lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $sram_dir/lef/$sram_master.lef]
set corners {slow fast}
set liberty_files(slow) [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set liberty_files(fast) [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
# The typical corner is timed in the reports alone.
set liberty_files(typ) [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
set rc_file $platform_dir/setRC.tcl

# PARASITIC CORNERS
# Sign-off times the slow corner with about 12% more capacitance on routed nets than the nominal extraction, and
# the fast corner with about 12% less (run 009). Resistance stays nominal at both.
set corner_capacitance(slow) 1.12
set corner_capacitance(fast) 0.88
set corner_capacitance(typ) 1.0

# CONSTRAINTS
set sdc_files {constraints/tpd_func.sdc}

# LAYERS
# TopMetal1 carries the supply only, and TopMetal2 belongs to the chip. The clock's trunks keep to the two upper
# signal layers, whose resistance is a quarter of Metal2's, so that the tree's latency holds from the estimates
# of the tree to the routes.
set signal_layers Metal1-Metal5
set clock_layers Metal4-Metal5
set supply_layer TopMetal1

# SRAM HOLD MARGIN
# Hold repair keeps 0.1 ns at the SRAM inputs over the constraints' 0.05 ns of hold uncertainty, as hold into
# IHP's SRAMs needs. It is set as uncertainty at their clock pins for the repair alone.
set sram_hold_uncertainty [expr {0.05 + 0.1}]

# CELLS
set scan_flop sg13g2_sdfrbpq_1
set flop_masters {sg13g2_dfrbpq_1}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_dlh* sg13g2_dll*}

# ROUTER OPTIONS
# Options that a router adds to OpenROAD's commands come from the file named by PNR_OPTIONS.
set tree_options {}
set route_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
    source $::env(PNR_OPTIONS)
}

source flow/lib/stage.tcl
