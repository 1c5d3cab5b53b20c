# =============================================================================
# idle_power_vcd.tcl : idle power from a gate-level simulation
# =============================================================================
# NETLIST=final.v SPEF=typ.spef VCD=idle.vcd SCOPE=idle_tb/dut OUT=dir \
#     openroad -exit -no_init scripts/idle_power_vcd.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out_dir $::env(OUT)
set min_annotated [expr {[info exists ::env(MIN_ANNOTATED)] ? $::env(MIN_ANNOTATED) : 95.0}]
set failures 0

proc miss {message} {
    puts "idle_power: FAIL: $message"
    incr ::failures
}

# =============================================================================
# Views at the typical corner
# =============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {2P_512x32 1P_256x64 2P_256x32 2P_512x16} {
    read_lef $sram/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
    read_liberty $sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_typ_1p20V_25C.lib
}
read_verilog $::env(NETLIST)
link_design weardec

set ::clock_tree_built 1
source $root/constraints/weardec_func.sdc
read_spef $::env(SPEF)
report_parasitic_annotation

# =============================================================================
# Activity
# =============================================================================

read_vcd -scope $::env(SCOPE) $::env(VCD)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation

# Share of pins annotated from the simulation
set counted 0
set annotated -1
foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
        incr counted $count
        if {$source eq "vcd"} {
            set annotated $count
        }
    }
}
if {$annotated < 0 || $counted == 0} {
    miss "no vcd row in the activity annotation report"
} else {
    set share [expr {100.0 * $annotated / $counted}]
    puts [format "idle_power: annotated %d of %d pins (%.2f%%) from the simulation" $annotated $counted $share]
    if {$share < $min_annotated} {
        miss [format "%.2f%% of pins annotated, at least %.1f%% needed" $share $min_annotated]
    }
}

# Clocks at the registers
# STA keeps a clock's own activity on its network up to the clock
# multiplexers, whatever the dump holds, and so on the TAP's registers,
# which tck reaches without a multiplexer. Every other register clock pin
# carries the simulated activity. Each clock must reach some register at its
# full rate, within 2%.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set expected [expr {2.0 / [get_property $clock period] * 1e9}]
    set count [dict create vcd 0 clock 0 still 0 other 0]
    foreach pin [all_registers -clock $name -clock_pins] {
        lassign [get_property $pin activity] density duty origin
        if {abs($density - $expected) <= 0.02 * $expected && $origin in {vcd clock}} {
            dict incr count $origin
        } elseif {$density == 0.0 && $origin eq "vcd"} {
            dict incr count still
        } else {
            dict incr count other
        }
    }
    puts [format "idle_power: clock %-12s register clock pins at %.4g/s: %5d simulated, %5d from the clock;\
                  %5d still, %5d other" $name $expected [dict get $count vcd] [dict get $count clock] \
              [dict get $count still] [dict get $count other]]
    if {[dict get $count vcd] + [dict get $count clock] == 0} {
        miss "clock $name reaches no register at its rate in the window"
    }
}

# Static inputs in the window
foreach {port level} {rst_n 1 s_axil_aresetn 1 trst_n 1 test_mode 0 scan_en 0 m_axis_tready 1} {
    set loads [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"]
    if {[llength $loads] == 0} {
        miss "port $port drives no pin"
        continue
    }
    foreach pin $loads {
        lassign [get_property $pin activity] density duty origin
        if {$origin ne "vcd" || $density != 0.0 || $duty != $level} {
            miss [format "%s is not held at %d in the window (%s: density %.4g, duty %.3f, %s)" \
                      $port $level [get_full_name $pin] $density $duty $origin]
            break
        }
    }
}

# =============================================================================
# Power
# =============================================================================

with_output_to_variable power { report_power -digits 6 }
puts $power
set file [open $out_dir/power.txt w]
puts $file $power
close $file

set file [open $out_dir/instances.tsv w]
puts $file [join {instance cell internal_w switching_w leakage_w total_w} "\t"]
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
    puts $file [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
                          {*}[sta::instance_power $inst $scene]] "\t"]
}
close $file

set ::power_groups_loaded 1
set ::env(GROUP_LIST) $out_dir/groups.tsv
source $root/scripts/power_groups.tcl

if {$failures} {
    puts "idle_power: $failures failures"
    exit 1
}
puts "idle_power: activity checks passed"
