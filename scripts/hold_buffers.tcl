# =============================================================================
# hold_buffers.tcl : area of hold buffers against cell area
# =============================================================================
# Hold buffers are the cells that the repair step names hold<N> when it
# inserts them for a hold miss. Delay cells under any other name are
# counted apart, as a bound.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
               RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(LAYOUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area [dict create cell 0.0 hold 0.0 delay 0.0 macro 0.0 physical 0.0]
set count [dict create cell 0 hold 0 delay 0 macro 0 physical 0 tree 0]
set hold_masters [dict create]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    set name [$inst getName]
    set master_name [$master getName]

    # Macros, then fill, antenna and tap cells, are not cell area
    if {[string match BLOCK* $type]} {
        set group macro
    } elseif {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
              || [string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]} {
        set group physical
    } else {
        set group cell
    }
    dict incr count $group
    dict set area $group [expr {[dict get $area $group] + $size}]
    if {$group ne "cell"} {
        continue
    }

    if {[string match clkbuf_* $name]} {
        dict incr count tree
    }
    if {[regexp {^hold[0-9]+$} $name]} {
        dict incr count hold
        dict set area hold [expr {[dict get $area hold] + $size}]
        dict incr hold_masters $master_name
    } elseif {[string match sg13g2_dlygate* $master_name] || [string match sg13g2_dlyb* $master_name]} {
        dict incr count delay
        dict set area delay [expr {[dict get $area delay] + $size}]
    }
}

foreach group {cell hold delay macro physical} {
    puts [format "AREA %-9s %7d cells %12.1f um2" $group [dict get $count $group] [dict get $area $group]]
}
foreach master [lsort [dict keys $hold_masters]] {
    puts [format "HOLD_MASTER %-24s %6d" $master [dict get $hold_masters $master]]
}
puts "TREE [dict get $count tree] clock tree buffers"
set cell [dict get $area cell]
if {$cell > 0} {
    puts [format "RATIO hold %.3f %% bound %.3f %%" [expr {100.0 * [dict get $area hold] / $cell}] \
              [expr {100.0 * ([dict get $area hold] + [dict get $area delay]) / $cell}]]
}
