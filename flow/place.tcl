source flow/common.tcl
load_design $build/pdn/$top.odb
apply_dont_use
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CHECKS BEFORE PLACEMENT
# Constraints as the flow reads them must still time every endpoint.
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    error "check_setup is not clean"
}

# Macros must be fixed inside the core, on the row grid, R0 or MY, and clear
# of each other.
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set placed_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { error "macro $name is turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} { error "macro $name is off the site grid" }
    foreach other $placed_macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macro $name overlaps [$other getName]"
        }
    }
    lappend placed_macros $inst
}

# Every supply pin must be on its net, and each net on the grid.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# GLOBAL PLACEMENT
set_wire_rc -clock -layer M5
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1
# Legal sites before stitching, so the chains follow the final neighbours.
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place
