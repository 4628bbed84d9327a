source flow/common.tcl
load_design $build/floorplan/$top.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SWAP
# The flops with an asynchronous clear (the first two stages of the reset
# synchronizers) have no scan twin and stay.
set scan_enable [[$block findBTerm scan_en] getNet]
# The twin has two more pins, so the flop is rebuilt under its own name with
# its nets and fence group.
proc replace_flop {inst twin scan_enable} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    # Until the chains are stitched, each flop shifts its own output.
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan]
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SI] connect $output
    if {$group ne "NULL"} { $group addInst $flop }
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set twin_name [scan_twin $name]
    if {$twin_name eq ""} {
        if {[regexp {^DFF} $name]} { lappend kept [$inst getName] }
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "no scan twin for $name" }
    replace_flop $inst $twin $scan_enable
    incr swapped
}
puts "swapped $swapped flops to scan flops; kept [llength $kept]"
foreach name $kept {
    if {![string match u_rst_*.clear_q* $name]} {
        error "flop $name has no scan twin"
    }
}

save_stage scan_swap
