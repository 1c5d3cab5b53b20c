# =============================================================================
# write_view_sdc.tcl : self-contained SDC of one mode for hand-off
# =============================================================================
# DEF=final.def VIEWS=dir MODE=func OUT=weardec_func.sdc REFERENCE=written.sdc
#     openroad -exit scripts/write_view_sdc.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {2P_512x32 1P_256x64 2P_256x32 2P_512x16}
set mode $::env(MODE)

# =============================================================================
# Layout at three corners
# =============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
}

# The port delays refer to the register nearest the mean clock arrival, and
# with every corner loaded that register is chosen for all three at once.
define_corners slow typ fast
foreach {corner cell_corner sram_corner} {
    slow slow_1p08V_125C slow_1p08V_125C
    typ  typ_1p20V_25C   typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_m55C
} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro $macros {
        read_liberty -corner $corner $sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_$sram_corner.lib
    }
}
read_def $::env(DEF)
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(VIEWS)/weardec_$corner.spef
}

# =============================================================================
# Queries and exceptions of the constraints
# =============================================================================

set failures {}

# A query that finds nothing is a constraint that matches nothing.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::project_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [eval [linsert $args 0 project_QUERY]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::failures "QUERY $args matches nothing"
        }
        return $found
    }]
}

# Every exception is recorded with the file and line of its call, and is
# written out again below with the comment that gives its reason. A call
# that names its objects by query alone, with no variable, is written as it
# stands, so that the query is evaluated again where the SDC is read. The
# calls use eval on a list, because the timer reads each frame's command as
# a list to name the SDC line, and an expansion {*} there is no list.
set exception_commands {
    set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
    set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc
    set_sense set_clock_sense
}
set exceptions {}
foreach command $exception_commands {
    if {[info commands ::$command] eq ""} {
        continue
    }
    rename ::$command ::project_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set site [call_site]
        set text [call_text]
        if {[string first "\$" $text] < 0 && [string first "\[" $text] >= 0} {
            lappend ::exceptions [list $site COMMAND {} $text]
        } else {
            lappend ::exceptions [list $site COMMAND [lmap word $args { sdc_word $word }] {}]
        }
        eval [linsert $args 0 project_COMMAND]
    }]
}

proc constraint_frame {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [string match $::root/constraints/* [dict get $frame file]]} {
            return $frame
        }
    }
    error "an exception is set outside constraints/"
}

proc call_site {} {
    set frame [constraint_frame]
    return [list [dict get $frame file] [dict get $frame line]]
}

# Continued lines of the call joined into one
proc call_text {} {
    set text [dict get [constraint_frame] cmd]
    return [regsub -all {\s*\\\n\s*} $text " "]
}

# Objects are written as explicit queries by name.
proc sdc_word {word} {
    set getters {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets}
    if {[catch {llength $word}]} {
        return [list $word]
    }
    set types [lmap element $word { regexp -inline {^_[0-9a-f]+_p_\w+$} $element }]
    if {![llength $word] || "" in $types} {
        if {[llength [lsearch -all -not $types ""]]} {
            error "objects mixed with names in '$word'"
        }
        return [list $word]
    }
    set groups {}
    foreach element $word {
        regexp {_p_(\w+)$} $element -> type
        if {![dict exists $getters $type]} {
            error "no query for an object of type $type"
        }
        set name [expr {$type eq "Clock" ? [get_name $element] : [get_full_name $element]}]
        dict lappend groups [dict get $getters $type] $name
    }
    set queries [lmap {getter names} $groups { format {[%s {%s}]} $getter [join $names] }]
    if {[llength $queries] == 1} {
        return [lindex $queries 0]
    }
    return "\[list [join $queries]\]"
}

# The reason of an exception is the comment block above its group, with only
# code between the two. A blank line ends the search.
proc reason {file line} {
    set lines [split [read [set channel [open $file]]] \n]
    close $channel
    set block {}
    for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
        set text [string trim [lindex $lines $at]]
        if {[string match #* $text]} {
            set block [linsert $block 0 $text]
        } elseif {[llength $block] || $text eq ""} {
            break
        }
    }
    return $block
}

# =============================================================================
# Constraints with the built tree
# =============================================================================

# Sourced rather than read, so that each call keeps its file and line.
set ::clock_tree_built 1
source $root/constraints/weardec_$mode.sdc

write_sdc -no_timestamp -digits 6 $::env(REFERENCE)
set channel [open $::env(REFERENCE)]
set written [read $channel]
close $channel

# =============================================================================
# Self-contained SDC
# =============================================================================

# Continued lines are joined, so that each command is dropped or kept whole.
set commands {}
set command ""
foreach line [split $written \n] {
    append command $line
    if {[string index $command end] eq "\\"} {
        set command [string range $command 0 end-1]
        continue
    }
    lappend commands $command
    set command ""
}

set channel [open $::env(OUT) w]
puts $channel "# [file tail $::env(OUT)] : $mode mode of the routed weardec"
puts $channel "# Written by scripts/write_view_sdc.tcl from constraints/weardec_$mode.sdc"
puts $channel "# on the final layout with the built clock tree. Port delays count from the"
puts $channel "# clock arrival at the named register (-reference_pin), the one nearest the"
puts $channel "# mean arrival of its clock."
set sources [glob $root/constraints/*.sdc]
set skipped 0
# Port commands that differ in their port alone are joined into one command
# with a list of ports, in the order of their first port.
set port_commands {set_input_delay set_output_delay set_load set_driving_cell}
set kept {}
set joined [dict create]
foreach command [lrange $commands [lsearch -glob $commands current_design*] end] {
    regexp {^\S*} $command first
    if {$first in $port_commands && [regexp {^(.*\S)\s+\[get_ports \{([^\}]*)\}\]\s*$} $command -> head ports]} {
        if {![dict exists $joined $head]} {
            lappend kept [list joined $head]
        }
        dict lappend joined $head {*}$ports
        continue
    }
    lappend kept [list plain $command]
}

foreach entry $kept {
    lassign $entry kind command
    if {$kind eq "joined"} {
        set command "$command \[get_ports {[join [dict get $joined $command]]}\]"
    }
    regexp {^\S*} $command first
    if {$first in $exception_commands} {
        incr skipped
        continue
    }

    # A timer variable keeps the comment of the line that sets it.
    if {$first eq "set"} {
        set pattern "^\\s*set\\s+[lindex $command 1]\\M"
        foreach file $sources {
            set source [open $file]
            set at [lsearch -regexp [split [read $source] \n] $pattern]
            close $source
            if {$at >= 0} {
                puts $channel [join [reason $file [expr {$at + 1}]] \n]
            }
        }
    }
    puts $channel $command
}

puts $channel "###############################################################################"
puts $channel "# Exceptions"
puts $channel "###############################################################################"
set last {}
foreach exception $exceptions {
    lassign $exception site command words text
    set block [reason {*}$site]
    if {![llength $block]} {
        lappend failures "$command at [file tail [lindex $site 0]]:[lindex $site 1] has no reason"
    }
    if {$text eq "" && "{}" in $words} {
        lappend failures "$command at [file tail [lindex $site 0]]:[lindex $site 1] names nothing"
    }
    if {$block ne $last} {
        puts $channel ""
        puts $channel [join $block \n]
        set last $block
    }
    if {$text ne ""} {
        puts $channel $text
    } else {
        puts $channel "$command [join $words]"
    }
}
close $channel

puts "write_view_sdc: $mode, [llength $exceptions] exceptions written, $skipped replaced"
foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures] || ([llength $exceptions] == 0) != ($skipped == 0)} {
    puts "write_view_sdc: failed"
    exit 1
}
