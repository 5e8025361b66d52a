source flow/tpd/setup.tcl
set clock_tree_built 1
load_stage $build_dir/5_2_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ROUTED TIMING
# The repair times the routed wires as sign-off extracts them. The router's own extraction read setup at slow
# 23.5 ps worse (run 014), which the repair paid for in cells.
extract_open_stage 5_3_eco_routed $build_dir/5_2_route.def
report_figures 5_3_eco_routed 1

# CONNECTIONS BEFORE REPAIR
# Each net's pins and each cell's place and master are kept, so that only the wires of nets that the repair
# touches are taken up again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc cell_state {inst} {
    return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

remove_fillers
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

# REPAIR
# Setup, then hold at both corners with the SRAM hold margin, on the extracted wires. Cells are not sized down,
# for the reason given in the global route stage. Setup keeps 0.05 ns in hand for the nets that the repair
# changes, which are timed on estimates until they are routed and extracted again.
set eco_setup_margin 0.05
set eco_hold_margin 0.03
global_route -start_incremental
repair_design
repair_timing -setup -skip_size_down -setup_margin $eco_setup_margin
in_each_mode {set_clock_uncertainty -hold $sram_hold_uncertainty [sram_clock_pins]}
repair_timing -hold -skip_size_down -hold_margin $eco_hold_margin
in_each_mode {unset_clock_uncertainty -hold [sram_clock_pins]}
read_constraints

# DETAILED PLACEMENT
# Cells that the repair left alone are locked, so that only new and resized cells move.
keep_group_to south_band {^(u_dispatch|u_packer)\.}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
            [dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

# TOUCHED WIRES
# Nets whose pins changed, or whose cells moved or changed master, lose their wires and are routed again.
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set unwired 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "eco: [dict size $touched] nets touched, $unwired wires taken up, [llength $locked] cells locked"
global_route -end_incremental

# FILL AND ROUTE
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $build_dir/reports/5_3_eco.drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1 {*}$route_options
set antenna_count [check_antennas -report_file $build_dir/reports/5_3_eco.antenna.rpt]
set unrouted [count_unrouted]

# The database is saved before extraction, which drops the router's patches.
save_stage 5_3_eco

# REPORTS
extract_open_stage 5_3_eco $build_dir/5_3_eco.def
report_figures 5_3_eco 1
append_figures 5_3_eco [list \
    "drc_markers [count_markers $build_dir/reports/5_3_eco.drc.rpt]" \
    "unrouted_nets $unrouted" \
    "antenna_violations $antenna_count" \
    "eco_touched_nets [dict size $touched]"]
report_clock_tree 5_3_eco
report_worst_paths 5_3_eco
report_sram_hold 5_3_eco
