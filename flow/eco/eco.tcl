source flow/tpd/setup.tcl
set clock_tree_built 1
load_stage $::env(ECO_START)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# ROUTED TIMING
extract_stage 6_0_start

# START
# Each net's pins and each cell's place and master are kept, so that only the wires of nets that the patch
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
global_route -start_incremental

# PATCH
# The edits come from flow/scripts/eco_patch.py, which puts each new cell into a run of fill near its target. A
# net left without pins by a removed cell goes with it.
proc eco_create_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    odb::dbNet_create $::block $name
}

proc eco_create_cell {name master x y} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL" || [$::block findInst $name] ne "NULL"} {
        error "eco: cannot create $name of $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $inst
}

proc eco_pin {cell pin} {
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} {
        error "eco: no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $cell"
    }
    return $iterm
}

proc eco_disconnect {cell pin} {
    [eco_pin $cell $pin] disconnect
}

proc eco_connect {cell pin name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    set iterm [eco_pin $cell $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc eco_remove_cell {cell} {
    set inst [$::block findInst $cell]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

set eco_cells {}
source $::env(ECO_EDITS)
global_connect
puts "eco: [llength $eco_cells] cells added"

# SOUTH BAND
# The legaliser keeps cells outside the band's group out of the band, so new cells placed there join it.
proc join_band {cells} {
    set group [$::block findGroup south_band]
    set joined 0
    foreach box [[$group getRegion] getBoundaries] {
        foreach inst $cells {
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] &&
                    [$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr joined
            }
        }
    }
    puts "south band: $joined new cells joined"
}
join_band $eco_cells

# PLACEMENT
# Every cell of the start is locked from here to the route, so that only the new cells move, here and after the
# repair.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement

proc count_changed {} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::cells_before $name] && [dict get $::cells_before $name] ne [cell_state $inst]} {
            lappend changed $name
        }
    }
    return $changed
}

# REPAIR
# Design rules and setup on the new nets, then hold on the new paths with the SRAM hold margin, as the
# post-route repair does. Every cell and net of the start is held by dont_touch, so that only new cells are
# added or sized, on new nets.
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {([dict exists $cells_before $name] || [dict exists $nets_before $name]) && ![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend held $object
    }
}
set eco_hold_margin 0.03
# New nets reach up to 1.3 mm, between the south band and the engines, so their wires are buffered every 300 um.
set eco_wire_length 300
repair_design -max_wire_length $eco_wire_length
repair_timing -setup -skip_size_down -skip_pin_swap -skip_gate_cloning -skip_last_gasp -skip_cell_moves
in_each_mode {set_clock_uncertainty -hold $sram_hold_uncertainty [sram_clock_pins]}
repair_timing -hold -skip_size_down -skip_last_gasp -skip_cell_moves -hold_margin $eco_hold_margin
in_each_mode {unset_clock_uncertainty -hold [sram_clock_pins]}
foreach object $held {
    $object setDoNotTouch 0
}
read_constraints
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set changed [count_changed]
if {[llength $changed]} {
    foreach name [lrange $changed 0 9] {
        puts "eco: $name was [dict get $cells_before $name], is [cell_state [$block findInst $name]]"
    }
    error "eco: [llength $changed] cells of the start moved or changed"
}

# TOUCHED WIRES
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set unwired 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "eco: [dict size $touched] nets touched, $unwired wires taken up"
global_route -end_incremental

# FILL AND ROUTE
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $build_dir/reports/6_final.drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1 {*}$route_options
set antenna_count [check_antennas -report_file $build_dir/reports/6_final.antenna.rpt]
set unrouted [count_unrouted]

# OUTPUTS
save_stage 6_final
write_verilog $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

# REPORTS
extract_stage 6_final
report_figures 6_final 1
append_figures 6_final [list \
    "drc_markers [count_markers $build_dir/reports/6_final.drc.rpt]" \
    "unrouted_nets $unrouted" \
    "antenna_violations $antenna_count" \
    "eco_cells_added [llength $eco_cells]" \
    "eco_nets_touched [dict size $touched]"]
report_clock_tree 6_final
report_worst_paths 6_final
report_sram_hold 6_final
