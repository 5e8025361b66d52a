# RESET TREE
# The synchronized reset reaches the reset pins of the control registers all over the die. Buffered by repair
# alone it ran as chains of up to 45 buffers (8.4 ns at slow, against 6.1 ns of recovery budget), so its net is
# built here as a tree of clusters of 8 pins by halving, bottom up, and repair then sizes it and adds repeaters.
# The tree starts at the gate behind the second synchronizer stage, which selects the raw reset in test mode.
set block [ord::get_db_block]
set stage2 [$block findInst {u_reset_sync.sync_stage2$_DFF_P_}]
foreach iterm [[[$stage2 findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set reset_net [[[$iterm getInst] getFirstOutput] getNet]
    }
}

# Buffers that synthesis or an earlier repair left on the net go first. An empty list would strip every buffer.
set pending [list $reset_net]
set old_buffers {}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend old_buffers [$inst getName]
            lappend pending [[$inst getFirstOutput] getNet]
        }
    }
}
if {[llength $old_buffers] > 0} {
    remove_buffers $old_buffers
}

# Splits points {name x y} by halves along the wider side until each part holds size points at most.
proc split_by_halves {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_halves [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_by_halves [lrange $sorted $half end] $size]]
}

set reset_cluster 8
set loads {}
foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
    }
}
set sinks [llength $loads]
set levels 0
while {[llength $loads] > $reset_cluster} {
    set next {}
    foreach cluster [split_by_halves $loads $reset_cluster] {
        set x [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 2}]] / [llength $cluster]}]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [lmap point $cluster {lindex $point 0}]] \
            -location [list [microns $x] [microns $y]] -buffer_name reset_tree -net_name reset_tree]
        lappend next [list [get_full_name $buffer]/A $x $y]
    }
    set loads $next
    incr levels
}
puts "reset tree: $sinks pins, $levels levels"
