# SCAN FLOP SWAP
# Every flop becomes sg13g2_sdfrbpq_1 under its own name, with the shift enable on SCE and, until the chains are
# stitched, its own output on SCD. The two reset synchronizer stages stay plain, so no chain starts or ends on them.
# The swap is done by database edits before the grid is built.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set shift_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $flop_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set name [$inst getName]
    if {[string match {u_reset_sync.*} $name]} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {D CLK RESET_B Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets Q] eq "NULL"} {
        dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SCE] connect $shift_enable
    [$flop findITerm SCD] connect [dict get $nets Q]
    incr swapped
}
puts "scan swap: $swapped flops swapped to $scan_flop, $kept left plain"
if {$kept != 2} {
    error "expected the two reset synchronizer stages to stay plain, found $kept"
}
