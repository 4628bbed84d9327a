#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build}
OUT=${SELFTEST:-$BUILD/selftest}
CPUS=${SELFTEST_CPUS:-13-14}
PIN="taskset -c $CPUS"
OPENROAD=${OPENROAD:-openroad}
FINAL_DEF=$BUILD/final/deneb_dpd.def
ALL="lane_table clock_report vt_share outline m7_reserve scan_shift scan_order reset_xprop gate_sim ir_estimate ir_estimate_gate check_floorplan pending_rows signoff_verdict qr_parity views_check icg_case timing_record"
CHECKS=${*:-$ALL}
missed=0

# A check counts as seen to fail when it exited non-zero, its verdict line
# starts with FAIL, and its output names the planted miss and no other.
verdict() {
    local name=$1 status=$2 line=$3 log=$4 expected=$5 other=${6:-}
    if [ -n "$other" ] && grep -vF -- "$expected" "$log" 2>/dev/null | grep -q -- "$other"; then
        printf "%-16s MISSED  %s (it also names a miss that was not planted, see %s)\n" "$name" "$line" "$log"
        missed=$((missed + 1))
    elif [ "$status" -ne 0 ] && [ "${line%% *}" = FAIL ] && grep -qF -- "$expected" "$log"; then
        printf "%-16s FAILED  %s\n" "$name" "$line"
    else
        printf "%-16s MISSED  %s (exit %s, wanted \"%s\" in %s)\n" "$name" "${line:-no verdict}" "$status" "$expected" "$log"
        missed=$((missed + 1))
    fi
}

first_line() {
    head -1 "$1" 2>/dev/null
}

fresh() {
    rm -rf "${OUT:?}/$1"
    mkdir -p "$OUT/$1"
    echo "$OUT/$1"
}

# LIBERTY
unpack_liberty() {
    [ -f "$OUT/lib/unpacked" ] && return
    mkdir -p "$OUT/lib"
    for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_{SS,FF}_nldm_2*.lib*; do
        case $file in
            *.gz) gunzip -c "$file" > "$OUT/lib/$(basename "$file" .gz)" ;;
            *) cp "$file" "$OUT/lib/" ;;
        esac
    done
    touch "$OUT/lib/unpacked"
}

# The IR estimates run at TT, so those files are unpacked beside the others.
unpack_liberty_tt() {
    [ -f "$OUT/lib_tt/unpacked" ] && return
    mkdir -p "$OUT/lib_tt"
    for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_nldm_2*.lib*; do
        case $file in
            *.gz) gunzip -c "$file" > "$OUT/lib_tt/$(basename "$file" .gz)" ;;
            *) cp "$file" "$OUT/lib_tt/" ;;
        esac
    done
    touch "$OUT/lib_tt/unpacked"
}

# The wires of the final layout are extracted, and the inserted buffers
# have none. Placement estimates are not used because they put the clean
# clk_core tree at 363.5 ps, over its limit, where extraction gives 260.4 ps.
timing_check() {
    local script=$1 dir=$2
    DEF=$dir/deneb_dpd.def SDC=constraints/func.sdc LIB_DIR=$OUT/lib OUT=$dir SPEF= PARASITICS=extract \
        $PIN "$OPENROAD" -exit -no_init -threads 2 "scripts/$script.tcl" > "$dir/$script.log" 2>&1
}

delay_pin() {
    local dir=$1 flop=$2 pin=$3 stages=$4
    DEF_IN=$FINAL_DEF FLOP=$flop PIN=$pin STAGES=$stages DEF_OUT=$dir/deneb_dpd.def \
        $PIN "$OPENROAD" -exit -no_init -threads 2 tests/checks/delay_pin.tcl > "$dir/delay_pin.log" 2>&1
}

# A timing check on the final DEF with a buffer chain ahead of one flop pin.
delayed_timing_check() {
    local script=$1 flop=$2 pin=$3 stages=$4 result=$5 expected=$6 other=$7 dir status=0
    dir=$(fresh "$script")
    unpack_liberty
    if delay_pin "$dir" "$flop" "$pin" "$stages"; then
        timing_check "$script" "$dir"
        status=$?
    fi
    rm -f "$dir/deneb_dpd.def" "$dir/extracted.spef"
    verdict "$script" "$status" "$(first_line "$dir/$result")" "$dir/$script.log" "$expected" "$other"
}

# CHECKS
for check in $CHECKS; do
    case $check in
    lane_table)
        # Eight buffers ahead of the rising-edge capture flop of fb_lane[2].
        delayed_timing_check lane_table 'u_capture.u_fb_rx.lane_rise_q[2]$_DFF_P_' D 8 lane_table.result \
            "FAIL lane table: fb_lane[2] rise " "^FAIL lane table:"
        ;;
    clock_report)
        # Three buffers ahead of the clock pin of one falling-edge capture flop.
        delayed_timing_check clock_report 'u_capture.u_fb_rx.lane_fall_q[5]$_DFF_N_' CLK 3 fb_clk_tree.result \
            "FAIL fb_clk_tree: fb_clk spread" "^FAIL"
        ;;
    vt_share)
        dir=$(fresh vt_share)
        $PIN python3 tests/checks/bad_inputs.py vt_share --out "$dir/bad.def" > "$dir/check.log" 2>&1
        $PIN python3 scripts/vt_share.py --def "$dir/bad.def" --result "$dir/vt_share.result" >> "$dir/check.log" 2>&1
        verdict vt_share $? "$(first_line "$dir/vt_share.result")" "$dir/vt_share.result" "SLVT 40.0%"
        ;;
    outline)
        dir=$(fresh outline)
        $PIN python3 tests/checks/bad_inputs.py outline --out "$dir" > "$dir/check.log" 2>&1
        $PIN python3 scripts/outline_check.py --start "$dir/start.def" --final "$dir/final.def" \
            --result "$dir/outline.result" >> "$dir/check.log" 2>&1
        verdict outline $? "$(first_line "$dir/outline.result")" "$dir/outline.result" \
            "FAIL utilization 60.1% outside 51% to 53%" ";"
        ;;
    m7_reserve)
        dir=$(fresh m7_reserve)
        $PIN python3 tests/checks/bad_inputs.py m7_reserve --source "$FINAL_DEF" --out "$dir/deneb_dpd.def" > "$dir/check.log" 2>&1
        $PIN python3 scripts/m7_reserve_check.py --def "$dir/deneb_dpd.def" --result "$dir/m7_reserve.result" >> "$dir/check.log" 2>&1
        status=$?
        rm -f "$dir/deneb_dpd.def"
        verdict m7_reserve "$status" "$(first_line "$dir/m7_reserve.result")" "$dir/check.log" \
            "selftest_m7_intruder" "^  .* at ("
        ;;
    scan_shift)
        dir=$(fresh scan_shift)
        status=0
        if $PIN python3 tests/checks/bad_inputs.py scan_shift --source "$BUILD/final/deneb_dpd.v" --chains "$BUILD/scan_chains.txt" \
                --out "$dir/deneb_dpd.v" > "$dir/check.log" 2>&1 &&
           $PIN python3 tests/scan/gen_scan_bench.py --netlist "$dir/deneb_dpd.v" --chains "$BUILD/scan_chains.txt" \
                --out "$dir/scan" >> "$dir/check.log" 2>&1; then
            make --no-print-directory -f tools/checks_selftest.mk selftest-scan-shift BUILD="$BUILD" SELFTEST="$OUT" \
                SELFTEST_PIN="$PIN" >> "$dir/check.log" 2>&1
            grep -q '^exit 0$' "$dir/scan_shift.log" || status=1
        fi
        rm -f "$dir/deneb_dpd.v"
        verdict scan_shift "$status" "$(first_line "$dir/scan_shift.result")" "$dir/scan_shift.log" \
            "MISMATCH chain 19 " "^MISMATCH"
        ;;
    scan_order)
        dir=$(fresh scan_order)
        status=0
        if $PIN python3 tests/checks/bad_inputs.py scan_order --chains "$BUILD/scan_chains.txt" \
                --out "$dir/scan_chains.txt" > "$dir/check.log" 2>&1 &&
           $PIN python3 tests/scan/gen_scan_bench.py --netlist "$BUILD/final/deneb_dpd.v" --chains "$dir/scan_chains.txt" \
                --out "$dir/scan" >> "$dir/check.log" 2>&1; then
            make --no-print-directory -f tools/checks_selftest.mk selftest-scan-shift BUILD="$BUILD" SELFTEST="$OUT" \
                CHECKS_DIR="$dir" SELFTEST_PIN="$PIN" >> "$dir/check.log" 2>&1
            grep -q '^exit 0$' "$dir/scan_shift.log" || status=1
        fi
        verdict scan_order "$status" "$(first_line "$dir/scan_shift.result")" "$dir/scan_shift.log" \
            "ORDER chain 19 " "^ORDER\|^MISMATCH"
        ;;
    reset_xprop)
        dir=$(fresh reset_xprop)
        status=0
        if $PIN python3 tests/checks/bad_inputs.py reset_xprop --out "$dir" > "$dir/check.log" 2>&1; then
            make --no-print-directory -f tools/checks_selftest.mk selftest-reset-xprop BUILD="$BUILD" SELFTEST="$OUT" \
                SELFTEST_PIN="$PIN" >> "$dir/check.log" 2>&1
            grep -q '^exit 0$' "$dir/reset_xprop.log" || status=1
        fi
        verdict reset_xprop "$status" "$(first_line "$dir/reset_xprop.result")" "$dir/reset_xprop.log" \
            "UNKNOWN apb_pready" "^UNKNOWN"
        ;;
    gate_sim)
        # Both netlists with one QR operand bit stuck low, on the silent run.
        dir=$(fresh gate_sim)
        status=0
        if $PIN python3 tests/checks/bad_inputs.py gate_sim --source "$BUILD/synth/deneb_dpd.v" --out "$dir/synth.v" > "$dir/input.log" 2>&1 \
            && $PIN python3 tests/checks/bad_inputs.py gate_sim --source "$BUILD/final/deneb_dpd.v" --out "$dir/final.v" >> "$dir/input.log" 2>&1; then
            make --no-print-directory "$dir/gate_sim.result" CHECKS="$dir" SYNTH_NETLIST="$dir/synth.v" FINAL_NETLIST="$dir/final.v" \
                GATE_SIM_TESTS=silent CHECKS_CPUS="$CPUS" > "$dir/check.log" 2>&1
            grep -q '^PASS' "$dir/gate_sim.result" && status=0 || status=1
        fi
        verdict gate_sim "$status" "$(first_line "$dir/gate_sim.result")" "$dir/gate_sim/runs.txt" \
            "FAIL silent.synth" "^PASS"
        rm -f "$dir/synth.v" "$dir/final.v"
        ;;
    ir_estimate)
        # The workload activity file of make checks with every register under
        # its RTL name, so the layout holds none of its pins.
        dir=$(fresh ir_estimate)
        unpack_liberty_tt
        status=0
        if $PIN python3 tests/checks/bad_inputs.py ir_activity --source "${IR_ACTIVITY:-$BUILD/checks/activity/workload_activity.tcl}" \
                --out "$dir/workload_activity.tcl" > "$dir/input.log" 2>&1; then
            DEF=$FINAL_DEF SDC=constraints/func.sdc LIB_DIR=$OUT/lib_tt OUT=$dir SPEF= PARASITICS=extract \
                SOURCES=$BUILD/power_sources.toml ACTIVITY=$dir/workload_activity.tcl \
                $PIN "$OPENROAD" -exit -no_init -threads 2 scripts/ir_estimate.tcl > "$dir/ir_estimate.log" 2>&1
            status=$?
        fi
        rm -f "$dir/extracted.spef"
        verdict ir_estimate "$status" "$(first_line "$dir/ir_estimate.result")" "$dir/ir_estimate.result" \
            "registers matched by"
        ;;
    ir_estimate_gate)
        # A dump of the final netlist's nets alone, without the cell pins, so
        # the layout gets none of its activity.
        dir=$(fresh ir_estimate_gate)
        unpack_liberty_tt
        status=0
        if $PIN python3 tests/checks/bad_inputs.py ir_gate_vcd --source "$BUILD/final/deneb_dpd.v" \
                --out "$dir/workload_gate.vcd" > "$dir/input.log" 2>&1; then
            DEF=$FINAL_DEF SDC=constraints/func.sdc LIB_DIR=$OUT/lib_tt OUT=$dir SPEF= PARASITICS=extract \
                SOURCES=$BUILD/power_sources.toml VCD=$dir/workload_gate.vcd \
                $PIN "$OPENROAD" -exit -no_init -threads 2 scripts/ir_estimate.tcl > "$dir/ir_estimate_gate.log" 2>&1
            status=$?
        fi
        rm -f "$dir/extracted.spef" "$dir/workload_gate.vcd"
        verdict ir_estimate_gate "$status" "$(first_line "$dir/ir_estimate_gate.result")" "$dir/ir_estimate_gate.result" \
            "nets (0.0%) and 0 of"
        ;;
    check_floorplan)
        # The check reads the starting DEF, the chain list and the flow's
        # settings of the real build, and the stitched DEF from the copy.
        dir=$(fresh check_floorplan)
        $PIN python3 tests/checks/bad_inputs.py floorplan --source "$BUILD/scan_stitch/deneb_dpd.def" \
            --out "$dir/deneb_dpd.def" > "$dir/input.log" 2>&1
        $PIN python3 scripts/check_floorplan.py --build "$BUILD" --def "$dir/deneb_dpd.def" > "$dir/check.log" 2>&1
        status=$?
        rm -f "$dir/deneb_dpd.def"
        verdict check_floorplan "$status" "$(grep -m1 '^FAIL' "$dir/check.log")" "$dir/check.log" \
            "FAIL u_ref_ram_0.u_macro is turned FS" "^FAIL"
        ;;
    timing_record)
        # The final layout with constraints that leave the APB inputs
        # unconstrained, so one path group of the record is empty.
        dir=$(fresh timing_record)
        unpack_liberty
        status=0
        if $PIN python3 tests/checks/bad_inputs.py timing_sdc --source constraints/func.sdc --out "$dir/func.sdc" \
                > "$dir/input.log" 2>&1; then
            DEF=$FINAL_DEF SDC=$dir/func.sdc LIB_DIR=$OUT/lib OUT=$dir SPEF= PARASITICS=extract \
                $PIN "$OPENROAD" -exit -no_init -threads 2 scripts/timing_record.tcl > "$dir/timing_record.log" 2>&1
            status=$?
        fi
        rm -f "$dir/extracted.spef"
        verdict timing_record "$status" "$(first_line "$dir/timing_record.result")" "$dir/timing_record.log" \
            "FAIL timing_record: no setup path in APB inputs at ss" "^FAIL"
        ;;
    pending_rows)
        # The results of the final layout, with the vt share result of the
        # bad DEF above in place of its own.
        dir=$(fresh pending_rows)
        [ -f "$OUT/vt_share/vt_share.result" ] || "$0" vt_share > /dev/null
        $PIN python3 tests/checks/bad_inputs.py pending_rows --source "$BUILD/checks" --failed "$OUT/vt_share/vt_share.result" \
            --out "$dir/results" > "$dir/input.log" 2>&1
        if [ -f signoff/pending ]; then cp signoff/pending "$dir/pending"; fi
        $PIN python3 scripts/pending_rows.py --results "$dir/results" --pending "$dir/pending" --strict > "$dir/check.log" 2>&1
        status=$?
        verdict pending_rows "$status" "FAIL $(grep -m1 '^deneb_dpd_vt_share' "$dir/pending")" "$dir/pending" \
            "deneb_dpd_vt_share" "^deneb_dpd_"
        ;;
    signoff_verdict)
        # Both sign-off reports pass, and the own checks of the ECO layout
        # ended with status 2.
        dir=$(fresh signoff_verdict)
        for name in deneb_dpd deneb_dpd_eco; do
            mkdir -p "$dir/$name"
            echo '{"verdict": "PASS"}' > "$dir/$name/report.json"
        done
        printf '%s 0\n' deneb_dpd deneb_dpd_eco checks views_check chip_check eco_views_check eco_chip_check > "$dir/steps.txt"
        echo "eco_checks 2" >> "$dir/steps.txt"
        python3 scripts/signoff_verdict.py --steps "$dir/steps.txt" --report "deneb_dpd=$dir/deneb_dpd/report.json" \
            --report "deneb_dpd_eco=$dir/deneb_dpd_eco/report.json" > "$dir/check.log" 2>&1
        status=$?
        verdict signoff_verdict "$status" "$(tail -1 "$dir/check.log" | sed 's/^make signoff: //')" "$dir/check.log" \
            "FAILED (status 2)" "FAILED\|did not run\|unreadable"
        ;;
    qr_parity)
        # A copy of the patched sources whose slots step their columns by
        # one, so that rotation cell 0 takes odd columns; the workload run
        # alone.
        dir=$(fresh qr_parity)
        status=0
        if [ -f "$BUILD/eco/src/files.f" ]; then
            cp -r "$BUILD/eco/src/rtl" "$BUILD/eco/src/tb" "$dir/"
            sed -i "s/slot_next\[s\]\[c\] + ((ROT_CELLS == 2) ? 5'd2 : 5'd1)/slot_next[s][c] + 5'd1/" "$dir/rtl/dpd_qr_array.sv"
            sed "s|^$BUILD/eco/src/rtl/|$dir/rtl/|" "$BUILD/eco/src/files.f" > "$dir/files.f"
            make --no-print-directory qr-parity BUILD="$BUILD" CHECKS="$dir" RTL_LIST="$dir/files.f" SRC_DIR="$dir" \
                QR_PARITY_RUNS=+test=workload CHECKS_CPUS="$CPUS" > "$dir/check.log" 2>&1
            status=$?
        fi
        verdict qr_parity "$status" "$(first_line "$dir/qr_parity.result")" "$dir/qr_parity.result" \
            "QR PARITY: cell 0 valid with odd column"
        ;;
    views_check)
        # The hand-off views with the create_clock of fb_clk taken out of
        # func.sdc. The check's own Liberty copies are those of the real build.
        dir=$(fresh views_check)
        status=0
        if $PIN python3 tests/checks/bad_inputs.py views_sdc --source "$BUILD/views" --out "$dir/views" > "$dir/input.log" 2>&1; then
            make --no-print-directory views-check BUILD="$BUILD" VIEWS="$dir/views" VIEW_CHECK="$dir" \
                SIGNOFF_RUN="${SIGNOFF_RUN:-$BUILD/signoff/deneb_dpd}" CPUS="$CPUS" THREADS=2 > "$dir/check.log" 2>&1
            status=$?
        fi
        verdict views_check "$status" "$(first_line "$dir/views_check.result")" "$dir/views_check.result" \
            "FAIL func SS setup group fb_clk: no views figure"
        ;;
    icg_case)
        # The clock gate test with the case on SE left out.
        dir=$(fresh icg_case)
        make --no-print-directory icg-case BUILD="$BUILD" VIEW_CHECK="$dir" ICG_CASE=none CPUS="$CPUS" > "$dir/check.log" 2>&1
        status=$?
        verdict icg_case "$status" "$(first_line "$dir/icg_case.result")" "$dir/icg_case.result" \
            "FAIL icg case: with no case on SE the rising edge of clock passes"
        ;;
    *)
        printf "%-16s MISSED  no such check\n" "$check"
        missed=$((missed + 1))
        ;;
    esac
done

[ "$missed" -eq 0 ]
