# =============================================================================
# power_groups.tcl : SRAM, clock network and ACS array instances
# =============================================================================
# ODB=final.odb (or DEF=final.def) GROUP_LIST=groups.tsv openroad -exit -no_init scripts/power_groups.tcl
# A power script that has already read and constrained the design sets
# ::power_groups_loaded and sources this file for the same list.

set root [file dirname [file dirname [file normalize [info script]]]]

# =============================================================================
# Design and constraints
# =============================================================================

if {![info exists ::power_groups_loaded]} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    set macros {2P_512x32 1P_256x64 2P_256x32 2P_512x16}

    read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    foreach macro $macros {
        read_liberty $sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_typ_1p20V_25C.lib
    }
    if {[info exists ::env(ODB)]} {
        read_db $::env(ODB)
    } else {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        foreach macro $macros {
            read_lef $sram/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
        }
        read_def $::env(DEF)
    }
    set ::clock_tree_built 1
    source $root/constraints/weardec_func.sdc
}

set block [ord::get_db_block]
set acs_prefix [expr {[info exists ::env(ACS_PREFIX)] ? $::env(ACS_PREFIX) : "u_viterbi.u_array."}]

# =============================================================================
# Registers and macros
# =============================================================================

# Names are compared without escape characters, as the power tables give
# them, because the layout database escapes the brackets of bus bits.
proc plain {name} {
    string map {\\ {}} $name
}

set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
}
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [plain [get_full_name $cell]] 1
}

set group [dict create]
dict for {name inst} $instances {
    if {[string match BLOCK* [[$inst getMaster] getType]]} {
        dict set group $name sram
        dict unset registers $name
    }
}

# =============================================================================
# Clock network
# =============================================================================
# Every cell reached from a clock source through nets, up to the clock pins
# of registers and macros: tree buffers and inverters, clock gates and clock
# multiplexers.
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set nets {}
foreach source [lsort -unique $sources] {
    set bterm [$block findBTerm $source]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "power_groups.tcl: clock source $source is no connected port"
    }
    lappend nets [$bterm getNet]
}
set seen [dict create]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [plain [$inst getName]]
        if {[dict exists $group $name] || [dict exists $registers $name]} {
            continue
        }
        set outputs [output_nets $inst]
        if {[llength $outputs] == 0} {
            continue
        }
        dict set group $name clock
        lappend nets {*}$outputs
    }
}

# =============================================================================
# ACS array
# =============================================================================
# The array's registers, and every cell whose outputs reach only the array:
# the adders, comparators and selects of the units, their buffers and the
# load multiplexers. A cell that also feeds logic outside the array is left
# out. Loads on antenna diodes and on the enables of clock gates end at no
# register data pin and are ignored.
proc drivers_of_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                lappend found [$driver getInst]
            }
        }
    }
    return $found
}

proc feeds_only {inst members group} {
    foreach net [output_nets $inst] {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set other [$load getInst]
            set other_name [plain [$other getName]]
            if {[dict exists $members $other_name]} {
                continue
            }
            if {[dict exists $group $other_name] && [dict get $group $other_name] eq "clock"} {
                continue
            }
            if {[llength [output_nets $other]]} {
                return 0
            }
        }
    }
    return 1
}

set members [dict create]
set pending {}
dict for {name _} $registers {
    if {[string first $acs_prefix $name] == 0 && ![dict exists $group $name]} {
        dict set members $name 1
        lappend pending {*}[drivers_of_inputs [dict get $instances $name]]
    }
}
set acs_registers [dict size $members]
while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [plain [$inst getName]]
    if {[dict exists $members $name] || [dict exists $group $name] || [dict exists $registers $name]} {
        continue
    }
    if {[feeds_only $inst $members $group]} {
        dict set members $name 1
        lappend pending {*}[drivers_of_inputs $inst]
    }
}
dict for {name _} $members {
    dict set group $name acs
}

# =============================================================================
# List
# =============================================================================

set out [open $::env(GROUP_LIST) w]
puts $out "instance\tgroup"
dict for {name kind} $group {
    puts $out "$name\t$kind"
}
close $out
set counts [dict create sram 0 clock 0 acs 0]
dict for {name kind} $group {
    dict incr counts $kind
}
puts "power_groups: [dict get $counts sram] SRAM macros, [dict get $counts clock] clock network cells,\
      [dict get $counts acs] ACS array cells ($acs_registers registers under $acs_prefix)"
