source flow/tpd/setup.tcl
load_stage $build_dir/2_floorplan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# RESET SYNCHRONIZER
# The synchronizer and the gate behind it stand in the middle of the core, so that the reset tree reaches all
# corners alike. The raw reset has a bound of 3 ns from its pin, which a buffered wire of 1.7 mm meets.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set middle_x [expr {round(([microns [$core xMin]] + [microns [$core xMax]]) / 2 / 0.48) * 0.48}]
set middle_y [expr {[microns [$core yMin]] + round(([microns [$core dy]]) / 2 / $row_height) * $row_height}]
set stage2 [$block findInst {u_reset_sync.sync_stage2$_DFF_P_}]
set synchronizer [list [$block findInst {u_reset_sync.sync_stage1$_DFF_P_}] $stage2]
foreach iterm [[[$stage2 findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend synchronizer [$iterm getInst]
    }
}
foreach inst $synchronizer {
    $inst setLocation [dbu $middle_x] [dbu $middle_y]
    $inst setPlacementStatus FIRM
    set middle_x [expr {$middle_x + 12 * 0.48}]
}

# GLOBAL PLACEMENT
# The target density is just above what the cells need, so that they spread over the core and leave room for
# the wires into the SRAM channels.
set placement_density 0.6
global_placement -timing_driven -density $placement_density

source flow/tpd/stitch.tcl

# PORT BUFFERS
# Every port that switches gets a buffer next to its pin, the scan ports now too. The test inputs are held by case
# analysis, which buffer_ports skips, and the clock gets its tree later.
buffer_ports -inputs -outputs

source flow/tpd/reset_tree.tcl

# REPAIR
# Repair passes over nets that case analysis holds constant, so the shift enable (on every flop) and test mode
# would keep all their loads. Their case analysis is lifted for the repair and the constraints read again.
estimate_parasitics -placement
in_each_mode {unset_case_analysis [get_ports {scan_en test_mode}]}
repair_design
read_constraints

# SETUP REPAIR
# Setup only, since the clocks stay ideal until the tree is built and hold is repaired after it. The SRAM clock
# pins and the clock gates take the arrivals that the tree is planned to give them, so that the repair and the
# stage's reports see the SRAM reads, the SRAM inputs and the gate enables as they will be.
source flow/tpd/planned_arrivals.tcl
apply_planned_arrivals
estimate_parasitics -placement
repair_timing -setup

# DETAILED PLACEMENT
keep_group_to south_band {^(u_dispatch|u_packer)\.}
foreach inst $synchronizer {
    $inst setPlacementStatus PLACED
}
detailed_placement
optimize_mirroring
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_figures 3_place 1
report_worst_paths 3_place
report_sram_hold 3_place
save_stage 3_place
