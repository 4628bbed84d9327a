source flow/common.tcl
load_design $build/final/$top.odb
apply_dont_use
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock M4-M7
set rc_rules $platform/rcx_patterns.rules
set block [ord::get_db_block]
set db [ord::get_db]
set out_dir $build/eco/final
file mkdir $out_dir
set started [clock seconds]

# The patch from the comparison of the two synthesized netlists sets
# eco_cells, eco_flops and eco_endpoints.
source $build/eco/patch.tcl

# START STATE
proc is_filler {master} {
    string match FILLER* [$master getName]
}
set start_cells [dict create]
set start_fillers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set state [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[is_filler $master]} {
        dict set start_fillers [$inst getName] $state
    } else {
        dict set start_cells [$inst getName] $state
    }
}
puts "start: [dict size $start_cells] cells, [dict size $start_fillers] fillers"

# Every later global route works on the changes made from here on.
global_route -start_incremental

# NETS OF THE PATCH
set touched_nets [dict create]
proc touch {net} {
    global touched_nets
    dict set touched_nets [$net getName] $net
}

# A reference is a new net, an output pin of the layout or a port. An input
# port that feeds one port buffer is taken after that buffer. An output port
# driven by a buffer is taken ahead of it, so that no new branch leaves from
# the pin, where the router would crowd the chip's access to it.
proc net_of {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "patch names $name, which the layout lacks" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "pin $name/$pin is not connected" }
        }
        port {
            set net [[$block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set iterm [lindex $loads 0]
                set buffer [$iterm getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    set side [expr {[$iterm isOutputSignal] ? "A" : "Y"}]
                    set net [[$buffer findITerm $side] getNet]
                }
            }
        }
        default { error "unknown reference $reference" }
    }
    touch $net
    return $net
}

# CELLS OF THE CHANGED CONES
set new_cells {}
foreach item $eco_cells {
    lassign $item name master_name connections
    if {[$block findInst $name] ne "NULL"} { error "instance $name exists already" }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [net_of $reference]
    }
    lappend new_cells $inst
}

# NEW REGISTERS
# Each is built as the scan twin of its flop, as the scan swap stage does,
# and named with escaped brackets as the released registers are.
set new_flops {}
foreach item $eco_flops {
    lassign $item name master_name connections siblings
    set name [string map {[ \\[ ] \\]} $name]
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
        error "$name is a $master_name, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [net_of $reference]
    }
    lappend new_flops [list $inst $siblings]
    lappend new_cells $inst
}

# REWIRED ENDPOINTS
set old_nets {}
foreach item $eco_endpoints {
    lassign $item kind name pin reference
    if {$kind ne "pin"} { error "endpoint $item: only register pins are rewired" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "endpoint $name is not in the layout" }
    set iterm [$inst findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [net_of $reference]
}

# DEAD LOGIC
# Gates left without a load are removed, back from the old data nets, until
# a net still has a load. Registers and macros stay.
proc has_load {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}
set removed_cells {}
set pending $old_nets
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[has_load $net]} { continue }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    foreach inst $drivers {
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name] || [string match DFF* $master_name] || [[$inst getMaster] isBlock]} { continue }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && [lsearch -exact $pending $input] < 0} {
                lappend pending $input
            }
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "removed [llength $removed_cells] cells of the replaced logic"
foreach name [dict keys $touched_nets] {
    if {[$block findNet $name] eq "NULL"} { dict unset touched_nets $name }
}

# FIRST LOCATIONS
# A new cell starts at the mean of the placed cells that it shares nets
# with; a few passes carry the new cells that only meet one another.
proc neighbour_centre {inst placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} { continue }
            lassign [dict get $placed [$other_inst getName]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return {} }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
set placed [dict create]
dict for {name state} $start_cells {
    if {[$block findInst $name] ne "NULL"} { dict set placed $name [lrange $state 1 2] }
}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_cells {
        set centre [neighbour_centre $inst $placed]
        if {$centre ne ""} { dict set placed [$inst getName] $centre }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} { error "[$inst getName] meets no placed cell" }
    $inst setLocation {*}[dict get $placed [$inst getName]]
    $inst setPlacementStatus PLACED
}

# CLOCKS
# A new register joins the leaf net of its clock tree whose driver is
# nearest, among the leaves of released registers on the same clock.
foreach item $new_flops {
    lassign $item inst siblings
    lassign [$inst getLocation] x y
    set best ""
    foreach sibling $siblings {
        set other [$block findInst $sibling]
        if {$other eq "NULL"} { continue }
        set leaf [[$other findITerm CLK] getNet]
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            lassign [[$iterm getInst] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
        }
    }
    if {$best eq ""} { error "no clock leaf for [$inst getName]" }
    [$inst findITerm CLK] connect [lindex $best 1]
    touch [lindex $best 1]
    puts "clock of [$inst getName]: [[lindex $best 1] getName], driver [expr {[lindex $best 0] / 1000.0}] um away"
}

# SCAN
# A new register goes into the chain of its clock just ahead of the nearest
# rising-edge scan flop, so no chain gains a new last flop and falling-edge
# flops still lead.
set chains {}
set chain_file [open $build/scan_chains.txt]
foreach line [split [read $chain_file] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index port count]} {
        lappend chains [list $index $port {}]
    } elseif {[string trim $line] ne ""} {
        set last [lindex $chains end]
        lset chains end 2 [concat [lindex $last 2] [list [string trim $line]]]
    }
}
close $chain_file
set chain_of [dict create]
foreach chain $chains {
    foreach name [lindex $chain 2] { dict set chain_of $name [lindex $chain 0] }
}

foreach item $new_flops {
    lassign $item inst siblings
    set port ""
    foreach sibling $siblings {
        if {[dict exists $chain_of $sibling]} {
            set port [lindex [lindex $chains [dict get $chain_of $sibling]] 1]
            break
        }
    }
    if {$port eq ""} { error "no chain for the clock of [$inst getName]" }
    lassign [$inst getLocation] x y
    set best ""
    foreach chain $chains {
        if {[lindex $chain 1] ne $port} { continue }
        foreach name [lindex $chain 2] {
            set flop [$block findInst $name]
            if {![string match SDFH* [[$flop getMaster] getName]]} { continue }
            lassign [$flop getLocation] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [lindex $chain 0] $name]
            }
        }
    }
    lassign $best distance index next_name
    set next [$block findInst $next_name]
    set scan_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_in
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    foreach net [list $scan_in [[$inst findITerm QN] getNet] [[$next findITerm SE] getNet]] { touch $net }
    set names [lindex $chains $index 2]
    set position [lsearch -exact $names $next_name]
    lset chains $index 2 [linsert $names $position [$inst getName]]
    puts "scan: [$inst getName] into chain $index ahead of $next_name, [expr {$distance / 1000.0}] um away"
}
set chain_file [open $build/eco/scan_chains.txt w]
foreach chain $chains {
    lassign $chain index port names
    puts $chain_file "chain $index $port [llength $names]"
    foreach name $names { puts $chain_file "  $name" }
}
close $chain_file

# PLACEMENT
# Fillers near the new cells make room and come back afterwards wherever no
# new cell landed. Every start cell is LOCKED while the new cells are
# legalized, and gets its own status back after.
proc clear_fillers {insts window} {
    set block [ord::get_db_block]
    set bin 5000
    set bins [dict create]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set box [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
        for {set column [expr {([lindex $box 0] - $bin) / $bin}]} {$column <= ([lindex $box 2] + $bin) / $bin} {incr column} {
            for {set row [expr {([lindex $box 1] - $bin) / $bin}]} {$row <= ([lindex $box 3] + $bin) / $bin} {incr row} {
                dict lappend bins $column,$row $box
            }
        }
    }
    set cleared 0
    foreach filler [$block getInsts] {
        if {![string match FILLER* [[$filler getMaster] getName]]} { continue }
        lassign [$filler getLocation] x y
        set key [expr {$x / $bin}],[expr {$y / $bin}]
        if {![dict exists $bins $key]} { continue }
        set box [$filler getBBox]
        foreach limits [dict get $bins $key] {
            lassign $limits x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $filler
                incr cleared
                break
            }
        }
    }
    return $cleared
}
proc place_new_cells {new_cells} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_cells $inst] >= 0} { continue }
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}
puts "cleared [clear_fillers $new_cells 3000] fillers around the new cells"
place_new_cells $new_cells
check_placement

# REPAIR OF THE CHANGED NETS
# Start cells and untouched nets are held, so repair sizes and buffers only
# the patch. The new wires are estimated from their global routes.
global_route -end_incremental
estimate_parasitics -global_routing
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched_nets [$net getName]]} { continue }
    if {![$net isDoNotTouch]} { lappend held $net }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} { lappend held $inst }
}
foreach object $held { $object setDoNotTouch 1 }
puts "setup [sta::worst_slack_cmd max], hold [sta::worst_slack_cmd min] before repair"

global_route -start_incremental
set before_repair [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin 2
repair_timing -hold -hold_margin 2
set repair_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && ![dict exists $start_fillers $name] && [lsearch -exact $new_cells $inst] < 0} {
        lappend repair_cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { touch [$iterm getNet] }
        }
    }
}
puts "repair added [llength $repair_cells] cells"
foreach object $held { $object setDoNotTouch 0 }
if {[llength $repair_cells]} {
    puts "cleared [clear_fillers $repair_cells 3000] fillers around the repair cells"
    place_new_cells [concat $new_cells $repair_cells]
    check_placement
}
global_route -end_incremental

# FILL
# Fillers of the start come back under their own names wherever nothing new
# stands, and the rest of each gap is filled afresh.
set new_boxes {}
foreach inst [concat $new_cells $repair_cells] {
    if {[$block findInst [$inst getName]] eq "NULL"} { continue }
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
dict for {name state} $start_fillers {
    if {[$block findInst $name] ne "NULL"} { continue }
    lassign $state master_name x y orient
    set master [$db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set free 1
    foreach box $new_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x < $bx1 && $y1 > $by0 && $y < $by1} { set free 0; break }
    }
    if {!$free} { continue }
    set filler [odb::dbInst_create $block $master $name]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus [lindex $state 4]
    incr restored
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
puts "restored $restored fillers of the start"

# ROUTING
# Only the nets whose pins changed lose their wires; the router keeps the
# rest of the routed layout.
set rerouted 0
dict for {name net} $touched_nets {
    if {[$block findNet $name] eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64
set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
    set report [open $out_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "router violations: $violations"

save_stage eco/final
write_verilog $out_dir/$top.v

# FIGURES
# Each start cell is looked up again by name, master and place.
set removed 0
set resized 0
set moved 0
set removed_names {}
dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { incr removed; lappend removed_names $name; continue }
    lassign $state master_name x y
    if {[[$inst getMaster] getName] ne $master_name} { incr resized }
    if {[$inst getLocation] ne [list $x $y]} { incr moved }
}
set added 0
set fillers_now 0
foreach inst [$block getInsts] {
    if {[is_filler [$inst getMaster]]} { incr fillers_now; continue }
    if {![dict exists $start_cells [$inst getName]]} { incr added }
}
# The frozen check of sign-off lists the removed cells and the new
# registers as exceptions.
set except_file [open $out_dir/frozen_except.txt w]
foreach name [lsort $removed_names] { puts $except_file "removed $name" }
foreach item $new_flops { puts $except_file "register [[lindex $item 0] getName]" }
close $except_file

set fillers_kept 0
dict for {name state} $start_fillers {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] eq [lrange $state 1 2]} { incr fillers_kept }
}

extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/$top.spef
read_spef $out_dir/$top.spef

# TIMING
# The flow's constraints leave scan_en free, so the scan_in ports' paths
# miss by as much as on the released layout. The paths through the patch and
# into the new registers are given apart.
proc worst_of {arguments} {
    with_output_to_variable report { report_checks {*}$arguments -format end }
    set worst ""
    foreach {match value} [regexp -all -inline {(-?\d+\.\d+) \((?:VIOLATED|MET)\)} $report] {
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    if {$worst eq ""} { error "no path in report_checks $arguments" }
    return $worst
}
set patch_pins [get_pins -of_objects [get_cells eco_*]]
set new_flop_names [lmap item $new_flops { [lindex $item 0] getName }]
set figures_timing [list \
    setup_ss_flow_ps [worst_of {-path_delay max -corner ss -group_path_count 1}] \
    hold_ff_flow_ps [worst_of {-path_delay min -corner ff -group_path_count 1}] \
    setup_ss_patch_ps [worst_of [list -path_delay max -corner ss -through $patch_pins]] \
    hold_ff_patch_ps [worst_of [list -path_delay min -corner ff -through $patch_pins]] \
    setup_ss_new_registers_ps [worst_of [list -path_delay max -corner ss -to [get_cells $new_flop_names]]] \
    hold_ff_new_registers_ps [worst_of [list -path_delay min -corner ff -to [get_cells $new_flop_names]]]]
report_checks -path_delay max -corner ss -through $patch_pins > $out_dir/setup_patch.txt
report_checks -path_delay min -corner ff -through $patch_pins > $out_dir/hold_patch.txt

report_checks -path_delay max -corner ss -group_path_count 20 -format end > $out_dir/setup.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format end > $out_dir/hold.txt

set figures [open $out_dir/figures.txt w]
foreach {label value} [concat [list \
    cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved \
    cone_cells [llength $eco_cells] new_registers [llength $eco_flops] repair_cells [llength $repair_cells] \
    fillers_start [dict size $start_fillers] fillers_kept $fillers_kept fillers_now $fillers_now \
    nets_rerouted $rerouted router_violations $violations] $figures_timing \
    [list seconds [expr {[clock seconds] - $started}]]] {
    puts $figures "$label $value"
    puts "$label $value"
}
close $figures
if {$moved > 0 || $violations > 0} {
    error "the patch moved $moved start cells and left $violations router violations"
}
