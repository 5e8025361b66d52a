source flow/tpd/setup.tcl
set in_path $::env(ECO_DUMP_IN)
set out_path $::env(ECO_DUMP_OUT)

# DESIGN
if {[file extension $in_path] eq ".odb"} {
    read_db $in_path
} else {
    foreach lef $lef_files {
        read_lef $lef
    }
    foreach liberty $liberty_files(slow) {
        read_liberty $liberty
    }
    read_verilog $in_path
    link_design $design
}
set block [ord::get_db_block]

# CONNECTIONS
# One line a port (B), a cell (I) and a signal pin of the cell (P). Fill cells are listed with their place only,
# and supply pins are left out.
set out [open $out_path w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isSpecial]} {
        continue
    }
    puts $out "B [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $out "I [$inst getName] [$master getName] $x $y [$inst getPlacementStatus] [$inst getOrient] [$master getWidth]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        puts $out "P [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
    }
}
close $out
