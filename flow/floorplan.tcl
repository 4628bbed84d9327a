source flow/common.tcl

# NETLIST AND CONSTRAINTS
read_verilog $::env(NETLIST)
link_design $top
read_checked_sdc constraints/func.sdc

# The constraints must leave no endpoint or port untimed.
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    error "check_setup is not clean on constraints/func.sdc"
}

# CORE SIZE
# The core is sized for the netlist that placement starts from, so each flop
# counts at the size of its scan twin. Taps are not counted.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
        if {$master eq "NULL"} { error "no master $twin" }
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 9} {
    error "expected nine SRAM macros, found [llength $macros]"
}

foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells with scan %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Capture band: four columns, each turned MY so its pins face east into the
# column's channel. REF0 and REF1 hang from the north edge, FB0 over FB1 and
# the residual RAM stand on the south edge.
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_width}]
set y1 [expr {$core_margin + $core_height}]

proc macro_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no macro $name" }
    return $inst
}

proc macro_size {name} {
    set master [[macro_inst $name] getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc put_macro {name x y orientation} {
    global x0 y0 site_width row_height
    set x [snap $x $site_width $x0]
    set y [snap $y $row_height $y0]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    clear_pins_of_m5_tracks [macro_inst $name]
    [macro_inst $name] setPlacementStatus FIRM
}

# An M5 track that falls inside a macro's 24 nm M4 pins draws the router's
# V4 onto the pin, and its enclosure then breaks M4 spacing to the macro's
# supply bars 24 nm away. The macro moves west a site at a time until no M5
# track crosses its pins.
proc clear_pins_of_m5_tracks {inst} {
    global site_width
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
    lassign [$grid getGridPatternX 0] origin count step
    set site [expr {round($site_width * $dbu)}]
    for {set try 0} {$try < 8} {incr try} {
        set pin_box ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin_box [$iterm getBBox]
            break
        }
        set low [$pin_box xMin]
        set high [$pin_box xMax]
        set next [expr {$origin + int(ceil(double($low - $origin) / $step)) * $step}]
        if {$next > $high} return
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - $site}] $y
    }
    error "[$inst getName]: no place clear of the M5 tracks"
}

# The macro placer moves a macro onto its pin tracks, so a stacked macro is
# placed from its neighbour's final edge.
proc stacked_on {name} {
    global y0 row_height
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set top [expr {[[[macro_inst $name] getBBox] yMax] / double($dbu)}]
    expr {$y0 + ceil(($top - $y0) / $row_height - 1e-6) * $row_height}
}

lassign [macro_size u_ref_ram_0.u_macro] ref_width ref_height
lassign [macro_size u_fb_ram_0.u_macro] fb_width fb_height
lassign [macro_size u_r_ram_0.u_macro] r_width r_height

set column_x [lmap index {0 1 2 3} { expr {$x0 + $west_strip + $index * $column_pitch} }]
put_macro u_ref_ram_0.u_macro [lindex $column_x 0] [expr {$y1 - $ref_height}] MY
put_macro u_fb_ram_1.u_macro [lindex $column_x 1] $y0 MY
# Nets across the column cross over a RAM on M6 alone, between the grid's via
# stacks, so the two feedback RAMs leave a channel of rows between them.
set fb_channel 5.4
put_macro u_fb_ram_0.u_macro [lindex $column_x 1] [expr {[stacked_on u_fb_ram_1.u_macro] + $fb_channel}] MY
put_macro u_ref_ram_1.u_macro [lindex $column_x 2] [expr {$y1 - $ref_height}] MY
put_macro u_resid_ram.u_macro [lindex $column_x 3] $y0 MY

# QR cluster: the RAMs of cell 0 face east into rotate_0, those of cell 1
# face west into rotate_1, and the boundary cell takes the space between.
set qr_west [expr {$x0 + $capture_band_end}]
set qr_east [expr {$x1 - $qr_east_strip - $r_width}]
set qr_mid_y [expr {$y0 + $core_height / 2}]
put_macro u_r_ram_0.u_macro $qr_west $qr_mid_y MY
put_macro u_r_ram_1.u_macro $qr_west [expr {$qr_mid_y - $r_height - 2 * $row_height}] MY
put_macro u_r_ram_2.u_macro $qr_east $qr_mid_y R0
put_macro u_r_ram_3.u_macro $qr_east [expr {$qr_mid_y - $r_height - 2 * $row_height}] R0

# Halo margins are stored on each macro for the placer and the CI check.
foreach inst $macros {
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# PINS
# Vertical edges take pins on M4 and horizontal edges on M5.
proc spread_pins {ports edge from to} {
    global die_width die_height
    set count [llength $ports]
    if {$count == 0} return
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set position [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { place_pin -pin_name $port -layer M4 -location [list 0 $position] -force_to_die_boundary }
            east  { place_pin -pin_name $port -layer M4 -location [list $die_width $position] -force_to_die_boundary }
            south { place_pin -pin_name $port -layer M5 -location [list $position 0] -force_to_die_boundary }
            north { place_pin -pin_name $port -layer M5 -location [list $position $die_height] -force_to_die_boundary }
        }
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "${name}\[$bit\]" }
    return $bits
}

# Feedback lanes: fb_clk in the middle, and lanes at equal distances on
# either side of it so that each pair sees the same clock branch.
set fb_order [list fb_lane\[6\] fb_lane\[4\] fb_lane\[2\] fb_lane\[0\] fb_clk fb_lane\[1\] fb_lane\[3\] fb_lane\[5\] fb_frame]
set fb_centre [snap [expr {$die_height / 2}] $row_height $y0]
set fb_top [expr {$fb_centre + 4 * $fb_pin_pitch}]
set pin_order_file [open $build/fb_pin_order.txt w]
puts $pin_order_file "# port y_um (west edge, north to south)"
set index 0
foreach port $fb_order {
    set y [expr {$fb_top - $index * $fb_pin_pitch}]
    place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
    puts $pin_order_file [format "%-12s %.3f" $port $y]
    incr index
}
close $pin_order_file
place_pin -pin_name fb_rst_n -layer M4 -location [list 0 [expr {$fb_centre - 8 * $fb_pin_pitch}]] -force_to_die_boundary

# Actuator: reference bus over the capture band, coefficient port at the
# north-east beside the solver.
spread_pins [concat [bus tx_ref_data 64] tx_ref_valid] north [expr {$x0 + $west_strip}] [expr {$x0 + $capture_band_end}]
spread_pins {clk_tx tx_rst_n} north [expr {$x0 + $capture_band_end}] [expr {$x0 + $capture_band_end + 6}]
spread_pins [concat [bus tx_coef_data 32] [bus tx_coef_addr 6] tx_coef_strobe tx_coef_swap] north \
    [expr {$x1 - 90}] [expr {$x1 - 10}]

# South: APB between the feedback and residual RAMs, where its registers are
# placed, scan east of the residual RAM, clk_core under the QR cluster. No
# south pin stands over a RAM, whose nets could only leave sideways on M6.
set fb_east [expr {[[[macro_inst u_fb_ram_1.u_macro] getBBox] xMax] / double($dbu)}]
set resid_west [expr {[[[macro_inst u_resid_ram.u_macro] getBBox] xMin] / double($dbu)}]
set resid_east [expr {[[[macro_inst u_resid_ram.u_macro] getBBox] xMax] / double($dbu)}]
set clock_root_x [expr {($qr_west + $qr_east + $r_width) / 2}]
spread_pins [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
    [bus apb_prdata 32] apb_pready apb_pslverr irq] south [expr {$fb_east + 2}] [expr {$resid_west - 2}]
spread_pins [concat scan_en scan_mode [bus scan_in 20] [bus scan_out 20]] south [expr {$resid_east + 2}] [expr {$clock_root_x - 5}]
spread_pins {clk_core rst_core_n} south [expr {$clock_root_x - 1}] [expr {$clock_root_x + 1}]

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

# ROUTING LAYERS
set_routing_layers -signal $signal_layers

# M7 RESERVATION
# Vertical blockage stripes over a third of M7, left to the chip's routes
# across the block. They run from die edge to die edge, so no wire to a pin
# in the core margin takes a reserved track.
set m7 [[ord::get_db_tech] findLayer M7]
set die_top [[$block getDieArea] yMax]
for {set x [expr {$x0 + $m7_stripe_pitch - $m7_stripe_width}]} {$x + $m7_stripe_width <= $x1} {set x [expr {$x + $m7_stripe_pitch}]} {
    odb::dbObstruction_create $block $m7 \
        [expr {round($x * $dbu)}] 0 \
        [expr {round(($x + $m7_stripe_width) * $dbu)}] $die_top
}

# CAPTURE FENCE
# The 16 capture flops sit between the lane pins and the rest of the
# feedback receiver.
set capture_flops {}
foreach inst [$block getInsts] {
    if {[string match "u_capture.u_fb_rx.lane_rise_q*" [$inst getName]] ||
        [string match "u_capture.u_fb_rx.lane_fall_q*" [$inst getName]]} {
        lappend capture_flops $inst
    }
}
if {[llength $capture_flops] != 16} {
    error "expected 16 capture flops, found [llength $capture_flops]"
}
set fence_bottom [expr {$fb_top - 8 * $fb_pin_pitch - $fb_pin_pitch}]
set fence_top [expr {$fb_top + $fb_pin_pitch}]
set region [odb::dbRegion_create $block capture_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
    [expr {round($x0 * $dbu)}] [expr {round($fence_bottom * $dbu)}] \
    [expr {round(($x0 + $fb_fence_width) * $dbu)}] [expr {round($fence_top * $dbu)}]
set group [odb::dbGroup_create $region capture_fence]
foreach inst $capture_flops {
    $group addInst $inst
}

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
    -distance $tap_distance -halo_width_x $halo_x -halo_width_y $halo_y

save_stage floorplan
