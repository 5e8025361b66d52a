# Reads the views, the design of the previous stage and the constraints, and sets the wire estimate.
# Each corner is timed in a mode of its own, named after it, that holds its own copy of the constraints (see
# read_constraints).
proc load_stage {input} {
    foreach corner $::corners {
        foreach liberty $::liberty_files($corner) {
            read_liberty $liberty
        }
    }
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        foreach lef $::lef_files {
            read_lef $lef
        }
        read_verilog $input
        link_design $::design
    }
    foreach corner $::corners {
        set_mode $corner
        define_scene $corner -mode $corner -liberty $::liberty_files($corner)
    }
    read_constraints
    set_mode [lindex $::corners 0]
    source $::rc_file
    restore_cut_resistance
}

# The platform's wire settings give each via layer a resistance a thousand times too small (its values are
# meant in kilohms and land in ohms), so wire estimates and extraction saw vias of 0.002 ohm, and routed
# nets read about a quarter of the resistance that sign-off extracts. Each cut layer gets back the
# resistance of the kit's technology LEF.
proc lef_cut_resistance {lef} {
    set values [dict create]
    set layer ""
    set cut 0
    set in [open $lef]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set values $layer $ohms
        } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
            set layer ""
            set cut 0
        }
    }
    close $in
    return $values
}

proc restore_cut_resistance {} {
    set values [lef_cut_resistance $::tech_lef]
    if {[dict size $values] == 0} {
        error "no cut layer resistance in $::tech_lef"
    }
    set tech [ord::get_db_tech]
    dict for {name ohms} $values {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "cut layer $name of $::tech_lef is not in the database"
        }
        $layer setResistance $ohms
    }
    puts "cut layer resistance from the technology LEF: $values"
}

# The SDC is read again after the clock tree, with ::clock_tree_built set.
# Sign-off reads the constraints with one corner loaded, and the port budgets then count from the register
# nearest the mean clock arrival at that corner. With both corners visible, at_mean_arrival picks a register
# near the mean at both instead. So each corner's mode reads the SDC while the timer's list of scenes holds that
# corner alone.
proc read_constraints {} {
    if {![info exists ::clock_tree_built]} {
        set ::clock_tree_built 0
    }
    foreach corner $::corners {
        set ::scene_alone $corner
        rename ::sta::scenes ::sta::all_scenes
        proc ::sta::scenes {} {
            set kept {}
            foreach scene [::sta::all_scenes] {
                if {[$scene name] eq $::scene_alone} {
                    lappend kept $scene
                }
            }
            return $kept
        }
        set failed [catch {
            foreach sdc $::sdc_files {
                read_sdc -mode $corner $sdc
            }
        } message options]
        rename ::sta::scenes {}
        rename ::sta::all_scenes ::sta::scenes
        if {$failed} {
            return -options $options $message
        }
    }
}

# Runs a script in each corner's mode, for constraints that the flow sets for a while. The first corner's mode
# is the mode of commands before and after.
proc in_each_mode {script} {
    foreach corner $::corners {
        set_mode $corner
        uplevel 1 $script
    }
    set_mode [lindex $::corners 0]
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# Microns to database units and back
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc report_figures {stage {timing 0}} {
    set report $::build_dir/reports/$stage.rpt
    file mkdir [file dirname $report]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller] && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set lines [list \
        "stage $stage" \
        [format "cells %d" $cells] \
        [format "cell_area_um2 %.1f" $cell_area] \
        [format "macro_area_um2 %.1f" $macro_area] \
        [format "core_area_um2 %.1f" $core_area] \
        [format "utilization_pct %.2f" $utilization]]
    if {$timing} {
        lappend lines "clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
        lappend lines [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
        lappend lines [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
        foreach corner $::corners {
            lappend lines [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -max -corner $corner]]
            lappend lines [format "setup_tns_%s_ns %.3f" $corner [sta::total_negative_slack -max -corner $corner]]
            lappend lines [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min -corner $corner]]
            lappend lines [format "hold_tns_%s_ns %.3f" $corner [sta::total_negative_slack -min -corner $corner]]
        }

        # UNCONSTRAINED ENDPOINTS
        # The timer lists endpoints that a set_max_delay alone bounds (the reset pin's) as unconstrained. Only
        # those without any timed path count.
        sta::with_output_to_variable text {
            check_setup -verbose -unconstrained_endpoints
        }
        set unconstrained 0
        foreach line [split $text \n] {
            if {![regexp {^\s+(\S+)$} $line -> name]} {
                continue
            }
            set pins [get_pins -quiet $name]
            if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
                incr unconstrained
                append text "no timed path: $name\n"
            }
        }
        lappend lines "unconstrained_endpoints $unconstrained"
        set file [open $::build_dir/reports/$stage.setup.rpt w]
        puts $file $text
        close $file
    }
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}

# Adds lines to a stage's figures
proc append_figures {stage lines} {
    set file [open $::build_dir/reports/$stage.rpt a]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}

# The worst setup paths, one a line, and the same grouped by the units at their ends
proc report_worst_paths {stage {count 1000}} {
    set paths [open $::build_dir/reports/$stage.paths.tsv w]
    puts $paths "slack_ns\tstartpoint\tendpoint"
    set groups {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        set from [get_full_name [get_property $path_end startpoint]]
        set to [get_full_name [get_property $path_end endpoint]]
        puts $paths [format "%.3f\t%s\t%s" $slack $from $to]
        set key [list [unit_of $from] [unit_of $to]]
        if {![dict exists $groups $key]} {
            dict set groups $key [list $slack 0]
        }
        dict set groups $key [list [lindex [dict get $groups $key] 0] [expr {[lindex [dict get $groups $key] 1] + 1}]]
    }
    close $paths
    set summary [open $::build_dir/reports/$stage.groups.tsv w]
    puts $summary "worst_slack_ns\tendpoints\tfrom\tto"
    dict for {key value} $groups {
        puts $summary [format "%.3f\t%d\t%s\t%s" {*}$value {*}$key]
    }
    close $summary
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::build_dir/reports/$stage.checks.rpt
}

# The instance path of a pin or port without its last level, such as gen_engine[0].u_engine.u_fht
proc unit_of {pin} {
    set inst [lindex [split $pin /] 0]
    if {![string match *.* $inst]} {
        return top
    }
    return [join [lrange [split $inst .] 0 end-1] .]
}

# Hold at the SRAM inputs at each corner: the worst slack and the failing pins of each macro, and the worst paths
proc report_sram_hold {stage} {
    set srams [get_cells -hierarchical -filter "ref_name == $::sram_master"]
    set inputs [get_pins -of_objects $srams -filter "direction == input"]
    set report [open $::build_dir/reports/$stage.sram_hold.rpt w]
    set figures {}
    foreach corner $::corners {
        set worst [dict create]
        set failing [dict create]
        set timed [dict create]
        foreach path_end [find_timing_paths -path_delay min -corner $corner -to $inputs -group_path_count 100000 \
                -endpoint_path_count 1] {
            set slack [get_property $path_end slack]
            set macro [get_full_name [get_property [get_property $path_end endpoint] instance]]
            dict incr timed $macro
            dict incr failing $macro [expr {$slack < 0}]
            if {![dict exists $worst $macro] || $slack < [dict get $worst $macro]} {
                dict set worst $macro $slack
            }
        }
        puts $report "corner $corner"
        puts $report [format "%-44s %9s %7s %7s" macro worst_ns failing timed]
        foreach macro [lsort [dict keys $worst]] {
            puts $report [format "%-44s %9.3f %7d %7d" $macro [dict get $worst $macro] [dict get $failing $macro] \
                [dict get $timed $macro]]
        }
        puts $report ""
        set all_worst [tcl::mathfunc::min {*}[dict values $worst]]
        set all_failing [tcl::mathop::+ {*}[dict values $failing]]
        lappend figures [format "sram_hold_wns_%s_ns %.3f" $corner $all_worst]
        lappend figures [format "sram_hold_failing_%s %d" $corner $all_failing]
    }
    close $report
    foreach corner $::corners {
        report_checks -path_delay min -corner $corner -to $inputs -group_path_count 3 -format full_clock_expanded \
            >> $::build_dir/reports/$stage.sram_hold.rpt
    }
    append_figures $stage $figures
}

# Repair adds its new cells to the group of the cells that they serve, so that buffers on a net out of a region are
# pulled into it. Only the cells whose names match the pattern stay in the group.
proc keep_group_to {group pattern} {
    set group [[ord::get_db_block] findGroup $group]
    set released 0
    foreach inst [$group getInsts] {
        if {![regexp $pattern [$inst getName]]} {
            $group removeInst $inst
            incr released
        }
    }
    puts "[$group getName]: $released added cells released"
}

# Early and late arrival of the clock's rising edge at a pin, at one corner; empty where the pin sees the
# falling edge instead, behind an odd count of inverters
proc clock_arrival {pin corner} {
    sta::with_output_to_variable text {
        report_arrival -scene $corner -digits 4 $pin
    }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Clock pins of the registers, and of the SRAMs
proc register_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $::flop_masters $master] >= 0 || [string match sg13g2_sdf* $master]} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    return $pins
}

proc sram_clock_pins {} {
    set srams [get_cells -hierarchical -filter "ref_name == $::sram_master"]
    return [get_pins -of_objects $srams -filter "name == A_CLK || name == B_CLK"]
}

# Insertion delay, skew and the SRAMs' lead over the registers at each corner, by late arrivals
proc report_clock_tree {stage} {
    set report [open $::build_dir/reports/$stage.clock.rpt w]
    set figures {}
    set registers [register_clock_pins]
    set srams [sram_clock_pins]
    foreach corner $::corners {
        set register_late {}
        foreach pin $registers {
            lappend register_late [lindex [clock_arrival $pin $corner] 1]
        }
        set register_late [lsort -real $register_late]
        puts $report "corner $corner"
        puts $report [format "%-52s %8s %8s" pin early_ns late_ns]
        set sram_late {}
        set port_late [dict create A_CLK {} B_CLK {}]
        foreach pin $srams {
            lassign [clock_arrival $pin $corner] early late
            lappend sram_late $late
            dict lappend port_late [get_property $pin lib_pin_name] $late
            puts $report [format "%-52s %8.3f %8.3f" [get_full_name $pin] $early $late]
        }
        set register_min [lindex $register_late 0]
        set register_max [lindex $register_late end]
        set register_median [lindex $register_late [expr {[llength $register_late] / 2}]]
        set sram_max [tcl::mathfunc::max {*}$sram_late]
        puts $report [format "registers %d, late arrival %.3f to %.3f ns, median %.3f ns" \
            [llength $register_late] $register_min $register_max $register_median]
        puts $report ""
        lappend figures [format "clock_insertion_%s_ns %.3f" $corner [expr {max($register_max, $sram_max)}]]
        lappend figures [format "clock_register_min_%s_ns %.3f" $corner $register_min]
        lappend figures [format "clock_register_max_%s_ns %.3f" $corner $register_max]
        lappend figures [format "clock_skew_%s_ns %.3f" $corner [expr {$register_max - $register_min}]]
        lappend figures [format "clock_sram_min_%s_ns %.3f" $corner [tcl::mathfunc::min {*}$sram_late]]
        lappend figures [format "clock_sram_max_%s_ns %.3f" $corner $sram_max]
        lappend figures [format "sram_read_clock_lead_%s_ns %.3f" $corner \
            [expr {$register_min - [tcl::mathfunc::max {*}[dict get $port_late B_CLK]]}]]
        lappend figures [format "sram_write_clock_lead_%s_ns %.3f" $corner \
            [expr {$register_min - [tcl::mathfunc::max {*}[dict get $port_late A_CLK]]}]]
    }
    close $report
    foreach corner $::corners {
        report_clock_skew -corner $corner >> $::build_dir/reports/$stage.clock.rpt
    }
    append_figures $stage $figures
}

# Markers in a congestion or DRC report, one for each "violation type" entry; none where no file was written
proc count_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# Extracts the routed wires and has the timer read them at every corner
proc extract_stage {stage} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/$stage.spef
    read_corner_spef $::build_dir/$stage.spef
}

# The same with OpenROAD's extractor, the engine that sign-off runs, on the stage's DEF. It runs in a session of
# its own, since the router's database is not OpenROAD's, and writes the SPEF that sign-off would write.
proc extract_open_stage {stage def} {
    set spef $::build_dir/$stage.open.spef
    exec env BUILD_DIR=$::build_dir EXTRACT_DEF=$def EXTRACT_OUTPUT=$spef \
        openroad -no_init -no_splash -threads 1 -exit flow/tpd/extract_open.tcl \
        > $::build_dir/logs/${stage}_open_extraction.log 2>@1
    read_corner_spef $spef
}

# The extraction is nominal. Each corner is timed with a copy whose capacitance is scaled to that corner's, and the
# copies are removed once read.
proc read_corner_spef {nominal} {
    foreach corner $::corners {
        set spef [file rootname $nominal].$corner.spef
        exec python3 flow/scripts/scale_spef.py $nominal $spef \
            --resistance 1.0 --capacitance $::corner_capacitance($corner)
        read_spef -corner $corner $spef
        file delete $spef
    }

    # Sign-off reads the constraints after the parasitics, so the port budgets count from the mean clock arrival
    # on the extracted wires. Read before them, the budgets' reference register put port hold at fast 50 ps
    # better than sign-off's (run 010).
    read_constraints
}

# Signal nets with two pins or more and no wires
proc count_unrouted {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}
