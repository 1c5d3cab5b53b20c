#!/usr/bin/env bash
# =============================================================================
# synth_unit.sh : quick synthesis and slow-corner timing of one unit
# =============================================================================
# usage: synth_unit.sh UNIT BUILD_FOLDER
set -euo pipefail

unit=$1
build=$2
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../../rtl" && pwd)
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
out=$build/synth_$unit
mkdir -p "$out"
export TMPDIR=/tmp

# sources of the unit
sources="$rtl/$unit.v $rtl/weardec_clock_gate.v"
for file in "$rtl/${unit}"_*.v; do
    [ -e "$file" ] && sources="$sources $file"
done

# synthesis
cat > "$out/synth.ys" <<YS
read_liberty -lib $stdcell
read_liberty -lib $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $sources
synth -top $unit -flatten
dfflibmap -liberty $stdcell
abc -liberty $stdcell -D 8680
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
stat -liberty $stdcell
write_verilog -noattr $out/netlist.v
YS
yosys -q -l "$out/synth.log" "$out/synth.ys" > /dev/null 2>&1
grep -q "Chip area" "$out/synth.log" || { echo "synth_unit: no area report for $unit"; exit 1; }

# timing at the slow corner, all ports at half the period
cat > "$out/sta.tcl" <<TCL
read_liberty $stdcell
read_liberty $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $out/netlist.v
link_design $unit
create_clock -name clk -period 8.68 [get_ports clk]
set_clock_uncertainty 0.26 [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 0.01 [all_outputs]
report_checks -path_delay max -group_path_count 1 -format full -digits 2
report_worst_slack -max -digits 2
exit
TCL
sta -no_splash -exit "$out/sta.tcl" > "$out/sta.log" 2>&1
grep -q "^worst slack" "$out/sta.log" || { echo "synth_unit: no timing report for $unit"; exit 1; }

cells=$(awk '/ cells$/ {value=$1} END {print value}' "$out/synth.log")
area=$(awk '/Chip area/ {value=$NF} END {print value}' "$out/synth.log")
flops=$(grep -c "^ *sg13g2_df\|^ *sg13g2_sdf" "$out/netlist.v" || true)
slack=$(awk '/^worst slack/ {print $NF}' "$out/sta.log")
echo "$unit: cells $cells, flops $flops, area $area um2, worst slack $slack ns (no wires)"
