# =============================================================================
# read_views_block.tcl : pins of the hand-off abstract and timing models
# =============================================================================
# VIEWS=dir OUT=dir openroad -exit scripts/read_views_block.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(VIEWS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $views/weardec.lef
define_corners slow typ fast
foreach corner {slow typ fast} {
    read_liberty -corner $corner $views/weardec_$corner.lib
}

set channel [open $::env(OUT)/block.txt w]
set master [[ord::get_db] findMaster weardec]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts $channel "lef_size [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]"
foreach pin [$master getMTerms] {
    puts $channel "lef_pin [$pin getName] [string tolower [$pin getIoType]] [string tolower [$pin getSigType]]"
}
foreach corner {slow typ fast} {
    foreach port [get_lib_pins weardec_$corner/weardec/*] {
        if {[$port is_bus] || [$port is_bundle]} {
            continue
        }
        puts $channel "lib_pin $corner [get_full_name $port] [get_property $port direction]"
    }
}
close $channel
