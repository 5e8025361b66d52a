set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "ihp"}]
set out_dir $::env(SYNTH_DIR)
set pdk $::env(PDK_ROOT)
file mkdir $out_dir

set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units, and the SRAM last.
switch $kit {
    ihp {
        # The cells' views are the ORFS platform's, as in layout and sign-off.
        set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2
        set sram $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
        read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
        read_lef -tech $cells/lef/sg13g2_tech.lef
        read_lef -library $cells/lef/sg13g2_stdcell.lef
        read_lef -library $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
        # Only sg13g2_dfrbpq_1 is left as a flop, since layout swaps every flop for sg13g2_sdfrbpq_1 pin for pin.
        # Latches, tri-states, pads and the plain clock gate must not appear.
        set_dont_use -quiet {
            sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_dlh* sg13g2_dll*
            sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
            sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
        }
    }
    sky130 {
        set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd
        set sram $pdk/sky130A/libs.ref/sky130_sram_macros
        read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
        # The SRAM has a typical view only, so its figures are estimates.
        read_liberty $sram/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
        read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
        read_lef -library $cells/lef/sky130_fd_sc_hd.lef
        read_lef -library $sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
        set_dont_use -quiet {
            sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt*
            sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__ebuf* sky130_fd_sc_hd__einv*
            sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__fill* sky130_fd_sc_hd__decap*
            sky130_fd_sc_hd__tap* sky130_fd_sc_hd__diode*
        }
    }
    default {
        error "unknown kit $kit"
    }
}

# SOURCES
read_rtl -top tpd -parameter NUM_ENGINES=[expr {[info exists ::env(NUM_ENGINES)] ? $::env(NUM_ENGINES) : 2}] \
    {*}$::env(RTL_FILES)

# REGISTER POLICY
# Registers pair by name with the RTL and none is dropped for being constant or equal from reset, so that the
# sign-off comparison with the RTL can follow the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The dispatcher and the packer keep their borders, so that their cells carry the instance path that the
# floorplan uses to hold them to the south band.
set_keep_hierarchy tpd_dispatch tpd_packer

link_design tpd

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/tpd_func.sdc

# The kit cells of the wrappers (clock gates and the root clock buffer, all named u_cell) stay as written, also
# where an enable is constant.
set_dont_touch [get_cells -hierarchical *u_cell]

synthesize

# OUTPUTS
write_netlist -flat -paths $out_dir/tpd.v
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_wns > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_checks -path_count 20 -group_path_count 5 >> $out_dir/timing.rpt
report_results
