#!/usr/bin/env bash
# =============================================================================
# run.sh : lint, unit benches and quick synthesis of the I/O units
# =============================================================================
# usage: run.sh [BUILD_FOLDER] [SEED]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../../rtl" && pwd)
build=${1:-/var/cache/weardec/unit_io}
seed=${2:-1}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

passed=0
failed=0
result() {
    if [ "$2" = 0 ]; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1"
        failed=$((failed + 1))
    fi
}

# -----------------------------------------------------------------------------
# Units and their benches
# -----------------------------------------------------------------------------
units="weardec_header weardec_input weardec_output"
declare -A bench_sources
bench_sources[header]="$rtl/weardec_header.v"
bench_sources[input]="$rtl/weardec_input.v $rtl/weardec_input_skid.v $rtl/weardec_input_length.v \
    $rtl/weardec_input_fifo.v $rtl/weardec_header.v $rtl/weardec_sram_2p_512x32.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
bench_sources[output]="$rtl/weardec_output.v $rtl/weardec_output_pack.v $rtl/weardec_output_fcs.v \
    $rtl/weardec_output_stream.v $rtl/weardec_sram_2p_512x16.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------
for unit in $units; do
    sources="$rtl/$unit.v $rtl/weardec_clock_gate.v"
    for file in "$rtl/${unit}"_*.v; do
        [ -e "$file" ] && sources="$sources $file"
    done
    log=$build/lint_$unit.log
    verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD --top-module "$unit" \
        $sources "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$log" 2>&1
    status=$?
    if grep -q "%\(Warning\|Error\)[^:]*: $rtl" "$log"; then
        grep -A3 "%\(Warning\|Error\)[^:]*: $rtl" "$log"
        status=1
    fi
    result "lint $unit" $status
done

# -----------------------------------------------------------------------------
# Benches
# -----------------------------------------------------------------------------
build_bench() {
    local name=$1
    local folder=$build/vl_$name
    mkdir -p "$folder"
    (cd "$folder" && verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style \
        -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL --top-module "tb_$name" \
        "$here/tb_$name.sv" ${bench_sources[$name]} "$rtl/weardec_clock_gate.v" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" $3 -o "tb_$name" > build.log 2>&1)
}

run_bench() {
    local name=$1
    shift
    timeout 600 "$build/vl_$name/obj_dir/tb_$name" +folder="$build" +seed="$seed" "$@" > "$build/run_$name$*.log" 2>&1
}

python3 "$here/header_cases.py" "$build" "$seed" || failed=$((failed + 1))
python3 "$here/input_cases.py" "$build" "$seed" || failed=$((failed + 1))
python3 "$here/output_cases.py" "$build" "$seed" || failed=$((failed + 1))

for name in header input output; do
    if build_bench $name "" ""; then
        if [ $name = output ]; then
            for mode in 0 1 2; do
                run_bench $name +mode=$mode
                status=$?
                grep "^$name:" "$build/run_$name+mode=$mode.log"
                result "bench $name, drop mode $mode" $status
            done
        else
            run_bench $name
            status=$?
            grep "^$name:" "$build/run_$name.log"
            result "bench $name" $status
        fi

        # the bench must catch a wrong expected value
        run_bench $name +corrupt
        detect=$?
        [ $detect = 1 ]
        result "bench $name detects a corrupted case" $?
    else
        tail -20 "$build/vl_$name/build.log"
        result "bench $name (build)" 1
    fi
done

# -----------------------------------------------------------------------------
# Quick synthesis
# -----------------------------------------------------------------------------
for unit in $units; do
    "$here/synth_unit.sh" "$unit" "$build"
    result "synthesis $unit" $?
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
