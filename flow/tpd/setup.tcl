set design tpd
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# VIEWS
# The cells' views are the ORFS platform's, which sign-off reads too; the SRAM's come from the PDK.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $sram_dir/lef/$sram_master.lef]
set liberty_files [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set rc_file $platform_dir/setRC.tcl

# CONSTRAINTS
set sdc_files {constraints/tpd_func.sdc}

# LAYERS
# TopMetal1 carries the supply only, and TopMetal2 belongs to the chip.
set signal_layers Metal1-Metal5
set supply_layer TopMetal1

# CELLS
set scan_flop sg13g2_sdfrbpq_1
set flop_masters {sg13g2_dfrbpq_1}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_dlh* sg13g2_dll*}

source flow/lib/stage.tcl
