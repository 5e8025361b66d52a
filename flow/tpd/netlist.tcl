source flow/tpd/setup.tcl
read_db $build_dir/$::env(NETLIST_STAGE).odb
set block [ord::get_db_block]

# PORTS LEFT OUT
# Output ports that match NETLIST_REMOVE_PORTS leave the written netlist, and their nets stay behind as inner
# wires. The database itself is not saved again.
set removed 0
if {[info exists ::env(NETLIST_REMOVE_PORTS)]} {
    foreach pattern $::env(NETLIST_REMOVE_PORTS) {
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match $pattern [$bterm getName]]} {
                $bterm disconnect
                odb::dbBTerm_destroy $bterm
                incr removed
            }
        }
    }
}
puts "netlist: $removed ports left out"

# NETLIST
# Fill and decap cells have no logic and stay out.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(NETLIST_FILE)
