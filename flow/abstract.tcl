set top deneb_dpd
set build $::env(BUILD)
# The layout and view folders come from make: the release's or the ECO's.
set final $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)

read_db $final/$top.odb
set block [ord::get_db_block]

# NETLIST WITHOUT PHYSICAL CELLS
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $views/${top}_logic.v

# FEEDBACK PIN ORDER
# The order file from the floorplan is handed over beside the abstract, so it
# must still match the pins of the final layout. It holds the positions that
# the floorplan asked for, and the pin placer may have moved each pin onto
# its M4 track since.
set dbu [$block getDbUnitsPerMicron]
set track_tolerance [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / 2.0 / $dbu}]
set order_file [open $build/fb_pin_order.txt]
set checked 0
foreach line [split [read $order_file] "\n"] {
    if {[string match "#*" $line] || [llength $line] != 2} continue
    lassign $line port y
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "fb_pin_order.txt names $port, which is no port of $top"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($pin_y - $y) > $track_tolerance} {
        error [format "%s is at y = %.3f um in the layout and %.3f um in fb_pin_order.txt" $port $pin_y $y]
    }
    incr checked
}
close $order_file
if {$checked != 9} {
    error "fb_pin_order.txt gives $checked feedback pins, not 9"
}

# M7 RESERVATION
# The stripes that kept the block's router off a third of M7 are taken out of
# this session only, so the abstract leaves those tracks open to the chip.
set m7 [[ord::get_db_tech] findLayer M7]
set released 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        odb::dbObstruction_destroy $obstruction
        incr released
    }
}
if {$released == 0} {
    error "no M7 reservation stripes found in $final/$top.odb"
}
puts "released $released M7 reservation stripes"

# SUPPLY PINS
# The chip lands its bumps on the M9 straps, so every M9 strap joins the
# supply pins of the abstract instead of its obstructions.
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set straps 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
                odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                incr straps
            }
        }
    }
    if {$straps == 0} {
        error "no M9 straps found on $net_name"
    }
    puts "$net_name: $straps M9 straps"
}

# ABSTRACT
# Shapes are grown until neighbours merge rather than blocking each layer in
# use, since a blocked M7 would close the reserved stripes again. A growth of
# ten left the chip's router no legal way into the pin apb_prdata[15], whose
# own M5 wire grew over its access, so the growth is four.
write_abstract_lef -bloat_factor 4 $views/$top.lef
