# SCAN CHAINS
# The scan flops are stitched by location after global placement into 16 chains of equal length (within one
# flop). The flops are cut into 16 horizontal bands of equal count, and each chain runs east along the lower half
# of its band and back west along the upper half, so that both its ends lie near the scan pins on the west edge.
# The northmost band takes chain 0, whose pins are the highest.
set chain_count 16
set block [ord::get_db_block]

# Removes a net that nothing reads, with the tie cells and buffers that drive only it.
proc remove_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unread $input
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "only $flop_count scan flops for $chain_count chains"
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band_index [expr {$chain_count - 1 - $chain}]
    set first [expr {$band_index * $flop_count / $chain_count}]
    set last [expr {($band_index + 1) * $flop_count / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set order [concat \
        [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

    # Head: the scan input port's net drives the first flop's scan data pin.
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach entry $order {
        set inst [lindex $entry 0]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$inst findITerm Q] getNet]
    }

    # Tail: the scan output port moves from the constant that synthesis gave it to the last flop's output.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set constant [$scan_out getNet]
    $scan_out disconnect
    remove_unread $constant
    $scan_out connect $net
    lappend lengths [llength $order]
}
puts "scan chains: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
