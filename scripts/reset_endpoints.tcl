# =============================================================================
# reset_endpoints.tcl : pins of the clear-arc exception as read
# =============================================================================
# NETLIST=6_final.v OUT=endpoints.txt sta -no_init -exit scripts/reset_endpoints.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {2P_512x32 1P_256x64 2P_256x32 2P_512x16} {
    read_liberty $sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_verilog $::env(NETLIST)
link_design weardec

# Two-cycle exceptions as the constraints set them
set found {}
rename ::set_multicycle_path ::timer_set_multicycle_path
proc ::set_multicycle_path {args} {
    set at [lsearch -exact $args -through]
    set to [lsearch -exact $args -to]
    if {[lindex $args 0] == 2 && $at >= 0 && $to >= 0} {
        lappend ::found [list [lindex $args [expr {$at + 1}]] [lindex $args [expr {$to + 1}]]]
    }
    eval [linsert $args 0 ::timer_set_multicycle_path]
}
source $root/constraints/weardec_func.sdc

if {[llength $found] != 1} {
    puts "reset_endpoints: FAIL [llength $found] two-cycle exceptions with -through and -to, 1 expected"
    exit 1
}
lassign [lindex $found 0] through to
set channel [open $::env(OUT) w]
foreach pin $through {
    puts $channel "through [get_full_name $pin]"
}
foreach pin $to {
    puts $channel "to [get_full_name $pin]"
}
close $channel
puts "reset_endpoints: [llength $through] through, [llength $to] to"
