#!/bin/bash
# ============================================================================
# run.sh : memory BIST and TAP unit bench
# ============================================================================
# FOUR_STATE_SIM names a command that runs a four-state simulation as
#   $FOUR_STATE_SIM FILE_LIST TOP PLUSARGS...
# and exits non-zero on a failure. When it is set, every run is repeated
# with it. NETLIST=1 runs the bench on a generic synthesis of the TAP and
# the BIST with the kit's cells instead of their RTL. The kit's cell models
# need a four-state simulator, so those runs go through FOUR_STATE_SIM only.
# TOP=1 also runs the top-level testbench with the BIST_EN check of
# r8_bind.sv bound into every memory wrapper of the whole design.
set -u

REPO=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-/var/cache/weardec/unit_mbist}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
JOBS=${JOBS:-8}
FOUR_STATE_SIM=${FOUR_STATE_SIM:-}
NETLIST=${NETLIST:-0}
TOP=${TOP:-0}

failures=0
mkdir -p "$BUILD"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
if [ "$NETLIST" = 1 ]; then
    LIBERTY=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    mkdir -p "$BUILD/netlist"
    for top in weardec_tap weardec_mbist; do
        cat > "$BUILD/netlist/$top.ys" <<SCRIPT
read_liberty -lib $LIBERTY
read_verilog $REPO/rtl/weardec_tap.v $REPO/rtl/weardec_mbist.v $REPO/rtl/weardec_mbist_collar.v
read_verilog $REPO/rtl/weardec_sync.v $REPO/rtl/weardec_clock_gate.v
synth -top $top -flatten
dfflibmap -liberty $LIBERTY
abc -liberty $LIBERTY
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
write_verilog -noattr -noexpr $BUILD/netlist/$top.v
stat -liberty $LIBERTY
SCRIPT
        if TMPDIR=/tmp TERM=xterm yosys -q -l "$BUILD/netlist/$top.log" "$BUILD/netlist/$top.ys" > /dev/null 2>&1; then
            echo "PASS netlist $top"
        else
            echo "FAIL netlist $top (see $BUILD/netlist/$top.log)"
            failures=$((failures + 1))
        fi
    done
    DESIGN_FILES="$BUILD/netlist/weardec_tap.v $BUILD/netlist/weardec_mbist.v"
else
    DESIGN_FILES="$REPO/rtl/weardec_tap.v $REPO/rtl/weardec_mbist.v $REPO/rtl/weardec_mbist_collar.v"
fi

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------
{
    for file in $DESIGN_FILES; do
        echo "$file"
    done
    for file in weardec_sync weardec_clock_gate \
                weardec_sram_2p_512x32 weardec_sram_1p_256x64 weardec_sram_2p_256x32 weardec_sram_2p_512x16; do
        echo "$REPO/rtl/$file.v"
    done
    echo "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
} > "$BUILD/design.f"

for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
             RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$KIT/sg13g2_sram/verilog/$macro.v"
done > "$BUILD/kit_sram.f"

for model in weardec_fault_sram_core RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist; do
    echo "$REPO/tests/models/$model.sv"
done > "$BUILD/model_sram.f"

for memories in kit model; do
    cat "$BUILD/design.f" "$BUILD/${memories}_sram.f" > "$BUILD/bench_$memories.f"
    echo "$REPO/tests/unit/mbist/tb_mbist.sv" >> "$BUILD/bench_$memories.f"
    cp "$BUILD/${memories}_sram.f" "$BUILD/trace_$memories.f"
    echo "$REPO/tests/unit/mbist/tb_sram_model.sv" >> "$BUILD/trace_$memories.f"
done

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint() {
    local top=$1
    shift
    if verilator --lint-only -Wall --timescale 1ns/1ps -Wno-SPECIFYIGN "$REPO/tests/unit/mbist/lint.vlt" \
           "$@" -v "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
           -v "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" --top-module "$top" > "$BUILD/lint_$top.log" 2>&1; then
        echo "PASS lint $top"
    else
        echo "FAIL lint $top (see $BUILD/lint_$top.log)"
        failures=$((failures + 1))
    fi
}

lint weardec_tap "$REPO/rtl/weardec_tap.v" "$REPO/rtl/weardec_sync.v"
lint weardec_mbist "$REPO/rtl/weardec_mbist.v" "$REPO/rtl/weardec_mbist_collar.v" \
     "$REPO/rtl/weardec_sync.v" "$REPO/rtl/weardec_clock_gate.v"

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
# The bench's tasks are inlined at every call, so the C++ is split into
# small files and compiled without optimization to build in about a minute.
build() {
    local name=$1
    local top=$2
    rm -rf "$BUILD/obj_$name"
    verilator --binary --timing -j "$JOBS" --timescale 1ns/1ps -DFUNCTIONAL \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-ZERODLY \
        --output-split 3000 --output-split-cfuncs 300 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --Mdir "$BUILD/obj_$name" --top-module "$top" -f "$BUILD/$name.f" > "$BUILD/build_$name.log" 2>&1
}

if [ "$NETLIST" = 1 ]; then
    builds="trace_kit trace_model"
else
    builds="bench_kit bench_model trace_kit trace_model"
fi
for name in $builds; do
    case $name in
        bench_*) build "$name" tb_mbist & ;;
        *)       build "$name" tb_sram_model & ;;
    esac
done
wait

for name in $builds; do
    if [ -x "$BUILD/obj_$name/Vtb_mbist" ] || [ -x "$BUILD/obj_$name/Vtb_sram_model" ]; then
        echo "PASS build $name"
    else
        echo "FAIL build $name (see $BUILD/build_$name.log)"
        failures=$((failures + 1))
    fi
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# run NAME MEMORIES EXPECT ARGS: MEMORIES is kit or model, EXPECT is pass,
# or fail for a bad input that the bench must catch.
check() {
    local name=$1
    local expect=$2
    local status=$3
    local log=$4
    if [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q '^PASS' "$log" && ! grep -q 'ERROR\|FAIL' "$log"; then
            echo "PASS $name ($(grep '^PASS' "$log" | tail -1))"
        else
            echo "FAIL $name, exit $status (see $log)"
            grep -m 5 'ERROR\|FAIL\|rror' "$log"
            failures=$((failures + 1))
        fi
    else
        if [ "$status" -ne 0 ] && grep -q '^ERROR' "$log"; then
            echo "PASS $name is caught ($(grep -m 1 '^ERROR' "$log"))"
        else
            echo "FAIL $name was not caught, exit $status (see $log)"
            failures=$((failures + 1))
        fi
    fi
}

run() {
    local name=$1
    local memories=$2
    local expect=$3
    shift 3
    local log="$BUILD/run_$name.log"
    local status=0
    if [ "$NETLIST" != 1 ]; then
        timeout 600 "$BUILD/obj_bench_$memories/Vtb_mbist" "$@" > "$log" 2>&1 || status=$?
        check "$name" "$expect" $status "$log"
        grep '^FIGURE\|^FAULT' "$log"
    elif [ -z "$FOUR_STATE_SIM" ]; then
        echo "FAIL $name: a netlist run needs FOUR_STATE_SIM"
        failures=$((failures + 1))
    fi
    if [ -n "$FOUR_STATE_SIM" ]; then
        log="$BUILD/run_${name}_four_state.log"
        status=0
        timeout 900 $FOUR_STATE_SIM "$BUILD/bench_$memories.f" tb_mbist "$@" > "$log" 2>&1 || status=$?
        check "$name in four states" "$expect" $status "$log"
    fi
}

if [ -z "$FOUR_STATE_SIM" ]; then
    echo "NOTE four-state runs skipped: FOUR_STATE_SIM is not set"
fi

run tap kit pass +test=tap
run algorithms kit pass +test=algorithms
run control kit pass +test=control
run r8_probe kit fail +test=r8_probe

run model_algorithms model pass +test=algorithms
run fault_single model pass +test=faults +mbist_fault=sb1:100:7:0
run fault_column model pass +test=faults +mbist_fault=sv2:all:63:1
run fault_checkerboard model pass +test=faults +algorithms=2 +mbist_fault=cw1:37:4:1,fb0:0:0:0
run fault_march model pass +test=faults +algorithms=1 +memories=0C3 +mbist_fault=sv1:255:40:0,cw1:0:0:1
run fault_go_no_go model pass +test=faults +go_no_go=1 +mbist_fault=cw0:17:3:1,fb1:511:15:0,sv0:255:0:0
run fault_go_no_go_tail model pass +test=faults +go_no_go=1 +mbist_fault=sb0:3:1:1,sb0:4:2:1,sb0:6:5:1,sb0:9:9:1
run fault_many model pass +test=faults +mbist_fault=sb0:0:31:1,sb1:511:0:0,sv1:128:32:1,sv3:7:7:0,cw0:255:31:0,fb1:256:8:1
run fault_trst_results model pass +test=trst_results +mbist_fault=sb0:0:0:1
run fault_unselected model pass +test=faults +memories=3F0 +mbist_fault=sb0:5:5:1
run fault_expectation_probe model fail +test=faults +ignore_fault_list +mbist_fault=fb1:300:2:1

# ----------------------------------------------------------------------------
# Memory model against the kit model
# ----------------------------------------------------------------------------
rm -f "$BUILD"/*.trace
"$BUILD/obj_trace_kit/Vtb_sram_model" +log="$BUILD/kit.trace" > "$BUILD/run_trace_kit.log" 2>&1
"$BUILD/obj_trace_model/Vtb_sram_model" +log="$BUILD/model.trace" > "$BUILD/run_trace_model.log" 2>&1
"$BUILD/obj_trace_model/Vtb_sram_model" +log="$BUILD/fault.trace" +mbist_fault=sb0:3:0:1 \
    > "$BUILD/run_trace_fault.log" 2>&1
if [ -s "$BUILD/kit.trace" ] && cmp -s "$BUILD/kit.trace" "$BUILD/model.trace"; then
    echo "PASS memory model equals the kit model ($(wc -l < "$BUILD/kit.trace") cycles)"
else
    echo "FAIL memory model differs from the kit model"
    failures=$((failures + 1))
fi
if [ -s "$BUILD/fault.trace" ] && ! cmp -s "$BUILD/kit.trace" "$BUILD/fault.trace"; then
    echo "PASS trace comparison catches an injected fault"
else
    echo "FAIL trace comparison misses an injected fault"
    failures=$((failures + 1))
fi

# ----------------------------------------------------------------------------
# BIST_EN check in the whole design
# ----------------------------------------------------------------------------
if [ "$TOP" = 1 ]; then
    design_files=$(python3 -c "import json; print(' '.join(json.load(open('$REPO/design.json'))['files']))")
    library=""
    for file in $(cat "$BUILD/kit_sram.f") "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
                "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"; do
        library="$library -v $file"
    done
    rm -rf "$BUILD/obj_top"
    if (cd "$REPO" && verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            -Wno-ZERODLY -DFUNCTIONAL --timescale 1ns/1ps --top-module weardec_tb -Mdir "$BUILD/obj_top" \
            tb/weardec_tb.sv $design_files tests/unit/mbist/r8_bind.sv $library -o tb) > "$BUILD/build_top.log" 2>&1; then
        for test in mbist resets; do
            log="$BUILD/run_top_$test.log"
            status=0
            timeout 600 "$BUILD/obj_top/tb" +test=$test +seed=1 +period_ns=8.68 > "$log" 2>&1 || status=$?
            if [ $status -eq 0 ] && grep -q 'BENCH PASS' "$log" && ! grep -q 'R8:' "$log"; then
                changes=$(grep 'R8 monitor' "$log" | awk '{sum += $(NF - 2)} END {print sum}')
                echo "PASS top-level $test with the BIST_EN check ($changes BIST_EN changes)"
            else
                echo "FAIL top-level $test with the BIST_EN check, exit $status (see $log)"
                grep -m 3 'R8:\|BENCH' "$log"
                failures=$((failures + 1))
            fi
        done
    else
        echo "FAIL build of the top-level testbench (see $BUILD/build_top.log)"
        failures=$((failures + 1))
    fi
fi

echo "failures: $failures"
[ $failures -eq 0 ]
