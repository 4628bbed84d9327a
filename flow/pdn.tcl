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
# half a pitch in both directions, each on a 16 um pad of M9.
set bump_pitch 50.0
set bump_offset 12.5
set pad_size 16.0
set strap_width 1.6
set bumps {}
foreach {net shift} {VDD 0.0 VSS 25.0} {
    for {set x [expr {$x0 + $bump_offset + $shift}]} {$x + $pad_size / 2 <= $x1} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {$y0 + $bump_offset + $shift}]} {$y + $pad_size / 2 <= $y1} {set y [expr {$y + $bump_pitch}]} {
            lappend bumps $net $x $y
        }
    }
}

# CORE GRID
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps sit where the M7 stripes leave room, because the stacks from M5
# to M8 must stay outside the reserved tracks. Two sets run everywhere and a
# third over the QR cluster.
set qr_start [expr {ceil(($capture_band_end) / $m7_stripe_pitch) * $m7_stripe_pitch}]
set qr_sets [expr {int(($x1 - $x0 - $qr_start) / $m7_stripe_pitch)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m7_stripe_pitch -offset 1.5
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m7_stripe_pitch -offset 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m7_stripe_pitch \
    -offset [expr {$qr_start + 3.45}] -number_of_straps $qr_sets
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 and M9 carry power alone, one strap of each net through every bump.
set strap_offset [expr {$bump_offset - $strap_width / 2}]
set strap_spacing [expr {$bump_pitch / 2 - $strap_width}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch \
    -offset $strap_offset -starts_with POWER
# A second M8 set halfway between the bump rows doubles the stacks down to M5.
# Each M8 strap loses the stacks where an M6 strap of the other net lies
# under it, and with one set VSS kept only half as many stacks as VDD.
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch \
    -offset [expr {$strap_offset + $bump_pitch / 4}] -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch \
    -offset $strap_offset -starts_with POWER

# Cut pitches keep the V6 and V8 arrays at the spacing of the rule deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stacks from M5 to M8 stay under six cut rows, since the M6 and M7 pieces
# of a stack as tall as the 1.6 um M8 strap break the M6 width limit (640 nm).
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
# points on the M9 strap under each pad.
set sources [open $build/power_sources.toml w]
puts $sources "# Written by flow/pdn.tcl from the bump pattern of the power grid."
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set points {}
    foreach {bump_net x y} $bumps {
        if {$bump_net ne $net} continue
        foreach step {-6 -3 0 3 6} {
            lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage pdn
