# =============================================================================
# read_views_timing.tcl : slack of the hand-off views, one mode and corner
# =============================================================================
# VIEWS=dir MODE=func CORNER=slow OUT=dir openroad -exit scripts/read_views_timing.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $::env(VIEWS)
set mode $::env(MODE)
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {2P_512x32 1P_256x64 2P_256x32 2P_512x16} {
    read_lef $sram/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
    read_liberty $sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_$sram_corner.lib
}
read_verilog $views/weardec.v
link_design weardec

# A query that finds nothing is a constraint that matches nothing.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::view_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [eval [linsert $args 0 view_QUERY]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}

read_sdc $views/weardec_$mode.sdc
read_spef $views/weardec_$corner.spef

# Same analysis as sign-off, with recovery, removal and clock gating checks
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
write_sdc -no_timestamp -digits 6 $::env(OUT)/${mode}_$corner.sdc

# Drivers without parasitics
# A driver whose net reaches no load, such as an unread input, needs none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts [regexp -all -inline {Found \d+} $annotation]
set block [ord::get_db_block]
set bare {}
foreach line [split $annotation \n] {
    if {![string match " *" $line]} {
        continue
    }
    set name [string trim $line]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [$block findITerm $name]
    }
    set loads {}
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set net [$term getNet]
        set loads [concat [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { set pin } else { continue } }] \
                          [lmap port [$net getBTerms] { if {[$port getIoType] eq "OUTPUT"} { set port } else { continue } }]]
    }
    if {$term eq "NULL" || [llength $loads]} {
        lappend bare $name
    }
}

set channel [open $::env(OUT)/${mode}_$corner.txt w]
puts $channel "slack $mode $corner $setup $hold"
foreach query $unmatched {
    puts $channel "unmatched $mode $corner $query"
}
if {[llength $counts] != 2} {
    puts $channel "unread $mode $corner report_parasitic_annotation"
}
foreach name $bare {
    puts $channel "unannotated $mode $corner $name"
}
close $channel
