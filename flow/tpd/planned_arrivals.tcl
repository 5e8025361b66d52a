# PLANNED CLOCK ARRIVALS
# Before the tree the clock is ideal: every sink takes the edge at once. The tree brings the SRAMs' clock pins
# ahead of the registers by the planned lead, and each clock gate's clock pin ahead of the flops behind it by
# the delay of its subtree. Placement is judged and repaired with these arrivals set as latencies on those pins
# (plan, Speed grade); the constraints themselves stay ideal, and the clock tree stage starts from a new session
# without them.

# The leads that the SRAM clock buffers are built for (flow/tpd/clock.tcl), and the delay of one level of the
# gated subtrees at slow, fanout 8 (release 1.2's tree: 1.2 ns over four levels, run 020).
set planned_sram_leads {B_CLK 0.8 A_CLK 0.35}
set planned_level_delay 0.3
set planned_fanout 8

# Flops behind a gate, counted through buffers and inverters
proc gated_sinks {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            incr sinks [gated_sinks [[$inst getFirstOutput] getNet]]
        } else {
            incr sinks
        }
    }
    return $sinks
}

# Latency of each gate's clock pin: minus one level for each factor of the fanout in its sinks
proc planned_gate_arrivals {} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
        set levels [expr {$sinks <= 1 ? 1 : int(ceil(log($sinks) / log($::planned_fanout)))}]
        lappend arrivals [list [$inst getName] $sinks [expr {-$::planned_level_delay * $levels}]]
    }
    return $arrivals
}

proc apply_planned_arrivals {} {
    set gates [planned_gate_arrivals]
    in_each_mode {
        dict for {pin lead} $::planned_sram_leads {
            set_clock_latency [expr {-$lead}] [get_pins -of_objects [get_cells -hierarchical \
                -filter "ref_name == $::sram_master"] -filter "name == $pin"]
        }
        # A latency on a pin of an ideal clock holds for the whole network behind it, so the gate's output
        # takes the registers' 0 again.
        foreach gate $gates {
            lassign $gate name sinks latency
            set_clock_latency $latency [get_pins $name/CLK]
            set_clock_latency 0 [get_pins $name/GCLK]
        }
    }
    puts [format "planned arrivals: %d SRAM clock pins, read %.2f ns and write %.2f ns, %d gates %.2f to %.2f ns" \
        [llength [sram_clock_pins]] [expr {-[dict get $::planned_sram_leads B_CLK]}] \
        [expr {-[dict get $::planned_sram_leads A_CLK]}] [llength $gates] \
        [tcl::mathfunc::min {*}[lmap gate $gates {lindex $gate 2}]] \
        [tcl::mathfunc::max {*}[lmap gate $gates {lindex $gate 2}]]]
    return $gates
}
