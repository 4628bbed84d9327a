source flow/common.tcl
load_design $build/scan_swap/$top.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# BUMPS
# The chip lands a VDD and a VSS bump every 50 um each way, VSS offset by
# half a pitch in both directions, each on a 16 um pad of M9 that must lie
# inside the core. Rows and columns of the two nets alternate every 25 um,
# as many as fit, so VDD can have one row or column more than VSS. The rows
# are centred on the core.
set bump_pitch 50.0
set bump_shift [expr {$bump_pitch / 2}]
set pad_size 16.0
set strap_width 1.6
proc bump_slots {length} {
    global bump_shift pad_size
    return [expr {int(floor(($length - $pad_size) / $bump_shift + 1e-6)) + 1}]
}
set rows [bump_slots [expr {$y1 - $y0}]]
set columns [bump_slots [expr {$x1 - $x0}]]
set bump_y [expr {round(100.0 * ($y1 - $y0 - ($rows - 1) * $bump_shift) / 2) / 100.0}]

# The R RAMs draw the densest current, so the columns are set, within the
# room that the pads leave, where the farthest edge of any R RAM stands
# nearest to a column of each net.
set r_rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    lappend r_rams [list [expr {[$box xMin] / double($dbu) - $x0}] [expr {[$box xMax] / double($dbu) - $x0}]]
}
if {[llength $r_rams] == 0} { error "no R RAM found to set the bump columns" }
proc ram_reach {origin} {
    global r_rams columns bump_shift
    set reach 0.0
    foreach ram $r_rams {
        lassign $ram left right
        foreach parity {0 1} {
            set nearest ""
            for {set slot $parity} {$slot < $columns} {incr slot 2} {
                set x [expr {$origin + $slot * $bump_shift}]
                set distance [expr {max(abs($x - $left), abs($x - $right))}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            set reach [expr {max($reach, $nearest)}]
        }
    }
    return $reach
}
set x_room [expr {int(floor(100.0 * ($x1 - $x0 - $pad_size - ($columns - 1) * $bump_shift) + 1e-6))}]
set bump_x ""
for {set step 0} {$step <= $x_room} {incr step} {
    set origin [expr {$pad_size / 2 + $step / 100.0}]
    set reach [ram_reach $origin]
    if {$bump_x eq "" || $reach < $best_reach - 1e-6} {
        set bump_x $origin
        set best_reach $reach
    }
}
puts [format "bumps: %d rows from %.2f um, %d columns from %.2f um, R RAMs within %.2f um of a column of each net" \
    $rows $bump_y $columns $bump_x $best_reach]

set bumps {}
foreach {net shift} [list VDD 0.0 VSS $bump_shift] {
    for {set x [expr {$x0 + $bump_x + $shift}]} {$x + $pad_size / 2 <= $x1 + 1e-6} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {$y0 + $bump_y + $shift}]} {$y + $pad_size / 2 <= $y1 + 1e-6} {set y [expr {$y + $bump_pitch}]} {
            lappend bumps $net $x $y
        }
    }
}
# Four M9 straps of a net run under each pad, 4 um apart, so that the pad
# feeds all four and M9 carries four times the current of one strap. pdngen
# drops a strap that stands 2 um or less from the next.
set pad_straps {-6.0 -2.0 2.0 6.0}

# CORE GRID
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps sit where the M7 stripes leave room, because the stacks from M5
# to M8 must stay outside the reserved tracks. Two sets run everywhere and a
# third over the QR cluster, up to the core's east edge.
set m5_pair 0.312
set qr_start [expr {ceil(($capture_band_end) / $m7_stripe_pitch) * $m7_stripe_pitch}]
set qr_sets [expr {int(($x1 - $x0 - $qr_start - 3.45 - $m5_pair) / $m7_stripe_pitch) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m7_stripe_pitch -offset 1.5
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m7_stripe_pitch -offset 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m7_stripe_pitch \
    -offset [expr {$qr_start + 3.45}] -number_of_straps $qr_sets
# An R RAM draws its Liberty power and 3 mW on 8.36 x 33.6 um, several times
# the logic's density, and its M4 supply bars reach the grid only through the
# M5 straps over it. Each R RAM gets four more M5 pairs of 408 nm straps,
# between the three sets, in each stripe period's free part that it covers.
# With 120 nm straps the two east R RAMs held the worst VDD drop.
set free_width [expr {$m7_stripe_pitch - $m7_stripe_width}]
set ram_strap_width 0.408
set ram_pair [expr {2 * $ram_strap_width + 0.072}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu) - $x0}]
    set right [expr {[$box xMax] / double($dbu) - $x0}]
    for {set period [expr {floor($left / $m7_stripe_pitch) * $m7_stripe_pitch}]} {$period < $right} {set period [expr {$period + $m7_stripe_pitch}]} {
        foreach step {0.40 2.28 4.23 6.0} {
            set offset [expr {$period + $step}]
            if {$offset < $left || $offset + $ram_pair > $right || $step + $ram_pair > $free_width} continue
            add_pdn_stripe -grid core -layer M5 -width $ram_strap_width -spacing 0.072 -pitch $m7_stripe_pitch \
                -offset $offset -number_of_straps 1
        }
    }
}

# M8 runs 2 um straps, its widest, alternating VDD and VSS. The bump rows of
# one net are 50 um apart and those of the two nets 25 um, so a strap of each
# net every 50/7 um (7.14 um), the two nets 3.57 um apart, puts a VDD strap
# through every VDD bump row and a VSS strap through every VSS bump row, and
# leaves the 1 um that M8's rule asks between wide straps. The M6 straps lie
# halfway between the M8 straps, so that no M6 strap runs under an M8 strap:
# pdngen leaves out a stack from M5 to M8 wherever an M6 strap of either net
# lies in its way. Every crossing of an M5 and an M8 strap of one net then
# gets its stack. M9 carries power alone, in the four
# straps under each pad, through every bump column. pdngen places a strap's
# centre at the offset from the core's corner.
set m8_width 2.0
set m8_pitch [expr {$bump_pitch / 7.0}]
set m8_first [expr {fmod($bump_y, $m8_pitch) - $m8_pitch / 2}]
if {$m8_first < $m8_width / 2} { set m8_first [expr {$m8_first + $m8_pitch / 2}] }
set m8_phase [expr {fmod($bump_y - $m8_first, $m8_pitch)}]
set m8_starts [expr {($m8_phase < 0.01 || $m8_pitch - $m8_phase < 0.01) ? "POWER" : "GROUND"}]
# M6 carries signals as well: its straps stay 288 nm wide, since 544 nm
# straps at this pitch took 13% of M6's routing resource.
set m6_width 0.288
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m8_pitch / 2 - $m6_width}] \
    -pitch $m8_pitch -offset [expr {$m8_first + $m8_pitch / 4}] -starts_with $m8_starts

add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset $m8_first -starts_with $m8_starts
foreach step $pad_straps {
    add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$bump_shift - $strap_width}] \
        -pitch $bump_pitch -offset [expr {$bump_x + $step}] -starts_with POWER
}
# Between the pads of a VDD and a VSS column, one more M9 strap of each net,
# the VDD strap nearer the VDD column, carries current to the rows between
# the bumps.
foreach {step first} {10.5 POWER 14.5 GROUND} {
    add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$bump_shift - $strap_width}] \
        -pitch $bump_pitch -offset [expr {$bump_x + $step}] -starts_with $first
}

# Cut pitches keep the V6 and V8 arrays at the spacing of the rule deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stacks from M5 to M8 stay under six cut rows, since the M6 and M7 pieces
# of a stack as tall as the M8 strap break the M6 width limit (640 nm).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6 -max_columns 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The SRAM supply pins are M4 bars across the macro, joined from the M5
# straps that pass over it.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} -halo [list $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# BUMPS AS FEED POINTS
# The 16 um bump pads belong to the chip's top metal, and M9 allows no shape
# wider than 2 um, so the block draws no pad. Sign-off feeds each rail at
# points on the four M9 straps under each pad.
set sources [open $build/power_sources.toml w]
puts $sources "# Written by flow/pdn.tcl from the bump pattern of the power grid."
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set points {}
    foreach {bump_net x y} $bumps {
        if {$bump_net ne $net} continue
        foreach strap $pad_straps {
            foreach step {-6 -3 0 3 6} {
                lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $strap}] [expr {$y + $step}]]
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

# PINS CLEAR OF WIDE STRAPS
# A south or north pin within 0.3 um of a wide M5 strap leaves the router no
# legal way out of the pin, since the strap's spacing rule grows with its
# width. Such a pin moves along its edge one M5 track at a time, east and
# west by turns, to the nearest place clear of every wide strap that keeps a
# free track to each other pin.
set m5 [[ord::get_db_tech] findLayer M5]
set clearance [expr {round(0.3 * $dbu)}]
set wide_straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m5} continue
            if {[$sbox xMax] - [$sbox xMin] > round(0.2 * $dbu)} {
                lappend wide_straps [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }
}
set edge_pins [dict create]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $m5} {
                dict set edge_pins [$bterm getName] [list [$box xMin] [$box xMax] [$box yMin]]
            }
        }
    }
}
proc near_strap {low high} {
    global wide_straps clearance
    foreach strap $wide_straps {
        if {[lindex $strap 0] < $high + $clearance && $low - $clearance < [lindex $strap 1]} { return 1 }
    }
    return 0
}
proc blocked {low high skip} {
    global edge_pins m5_step
    if {[near_strap $low $high]} { return 1 }
    dict for {name span} $edge_pins {
        if {$name eq $skip} continue
        if {[lindex $span 0] < $high + $m5_step && $low - $m5_step < [lindex $span 1]} { return 1 }
    }
    return 0
}
set grid [$block findTrackGrid $m5]
set m5_step [lindex [$grid getGridPatternX 0] 2]
set die_top [[$block getDieArea] yMax]
foreach name [dict keys $edge_pins] {
    lassign [dict get $edge_pins $name] low high bottom
    if {![near_strap $low $high]} continue
    set y [expr {$bottom == 0 ? 0 : $die_top}]
    set moved ""
    for {set try 1} {$try <= 40 && $moved eq ""} {incr try} {
        foreach sign {1 -1} {
            set shift [expr {$sign * $try * $m5_step}]
            if {![blocked [expr {$low + $shift}] [expr {$high + $shift}] $name]} {
                set moved $shift
                break
            }
        }
    }
    if {$moved eq ""} { error "$name: no place clear of the wide M5 straps" }
    place_pin -pin_name $name -layer M5 -force_to_die_boundary \
        -location [list [expr {(($low + $high) / 2 + $moved) / double($dbu)}] [expr {$y / double($dbu)}]]
    dict set edge_pins $name [list [expr {$low + $moved}] [expr {$high + $moved}] $bottom]
    puts [format "pin %s moved %.3f um clear of the wide M5 straps" $name [expr {$moved / double($dbu)}]]
}

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage pdn
