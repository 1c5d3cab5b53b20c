# =============================================================================
# model_arcs.tcl : port arcs of the flat block or its timing model
# =============================================================================
# VIEWS=dir CORNER=slow SIDE=flat|model [LIB=weardec_slow.lib]
#     [EXCEPTIONS=all|from] OUT=arcs.txt openroad -exit -no_init scripts/model_arcs.tcl

set start_time [clock milliseconds]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $::env(VIEWS)
set corner $::env(CORNER)
set side $::env(SIDE)
set out $::env(OUT)
set exceptions [expr {[info exists ::env(EXCEPTIONS)] ? $::env(EXCEPTIONS) : "all"}]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set errors {}
set_thread_count 1

# A query that finds nothing is a constraint that matches nothing.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::arcs_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [eval [linsert $args 0 arcs_QUERY]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::errors "unmatched QUERY $args"
        }
        return $found
    }]
}

# Copy of the views' constraints next to the table, without the commands
# that leave_out returns 1 for, and without port delays' reference pins
proc constraints {leave_out strip} {
    set channel [open $::views/weardec_func.sdc]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set kept {}
    foreach line [split $text \n] {
        regexp {^\s*(\S*)} $line -> command
        if {[apply $leave_out $command $line]} {
            continue
        }
        if {$strip} {
            regsub -all {\s+-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line {} line
        }
        lappend kept $line
    }
    set path [file rootname $::out].sdc
    set channel [open $path w]
    puts $channel [join $kept \n]
    close $channel
    return $path
}

set path_exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}

proc data_inputs {} {
    set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [$clock sources] 0]}]
    return [lmap port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} { continue } else { set port }
    }]
}

# =============================================================================
# Design
# =============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib

if {$side eq "flat"} {
    set source $views/weardec.v
    foreach macro {2P_512x32 1P_256x64 2P_256x32 2P_512x16} {
        read_lef $sram/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
        read_liberty $sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_$sram_corner.lib
    }
    read_verilog $views/weardec.v
    link_design weardec
    read_spef $views/weardec_$corner.spef
    if {$exceptions eq "all"} {
        read_sdc $views/weardec_func.sdc
    } elseif {$exceptions eq "from"} {
        # Without the exceptions that name -to or -through, as the model
        # generator reads them. Every output is bounded instead, because
        # scan_out has its port delay on tck and tck has no common period
        # with clk. The bound changes only required times.
        read_sdc [constraints {{command line} {
            expr {$command in $::path_exceptions && [regexp {\s-(to|through)\s} $line]}
        }} 0]
        set_max_delay 1000 -to [all_outputs]
        set_min_delay -1000 -to [all_outputs]
    } else {
        error "EXCEPTIONS must be all or from, not $exceptions"
    }
} elseif {$side eq "model"} {
    set source [expr {[info exists ::env(LIB)] ? $::env(LIB) : "$views/weardec_$corner.lib"}]
    read_lef $views/weardec.lef
    read_liberty $source
    if {[sta::find_liberty weardec_$corner] eq "NULL"} {
        lappend errors "library weardec_$corner not in $source"
    }

    # Wrapper with every model pin on a top port of the same name
    set names {}
    set declarations {}
    set connections {}
    set iterator [[sta::find_liberty_cell weardec] liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        set name [$port name]
        set range ""
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                regexp {\[(\d+)\]$} [[$members next] name] -> bit
                lappend bits $bit
            }
            $members finish
            set range "\[[lindex $bits 0]:[lindex $bits end]\] "
        }
        lappend names $name
        lappend declarations "    [get_property $port direction] $range$name;"
        lappend connections "        .$name\($name\)"
    }
    $iterator finish
    set wrapper [file rootname $out].v
    set channel [open $wrapper w]
    puts $channel "module weardec_wrapper ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "    weardec u_model (\n[join $connections ,\n]\n    );"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design weardec_wrapper

    # Constraints of the views without internal pins and exceptions
    # Port delays lose their reference pins, which the model does not have.
    # Path exceptions decide which flat paths are timed. On the wrapper they
    # would hide a model arc that flat timing lacks, so they are left out.
    # The derating stays, and applies to the model's delay arcs as to any
    # cell's, while its check tables are not derated again.
    read_sdc [constraints {{command line} {
        expr {$command in [concat current_design $::path_exceptions]}
    }} 1]

    # Every wrapper path is bounded from its port or to its port instead, so
    # that each model arc gives a path end whichever clock the port delay
    # names, tck and clk having no common period. Only the required times
    # change, and no arc value uses them.
    set_max_delay 1000 -from [data_inputs]
    set_min_delay -1000 -from [data_inputs]
    set_max_delay 1000 -to [all_outputs]
    set_min_delay -1000 -to [all_outputs]
} else {
    error "SIDE must be flat or model, not $side"
}

# Same analysis as sign-off, with recovery, removal and clock gating checks
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# =============================================================================
# Arcs
# =============================================================================

# The value of an arc is taken from its path, so that uncertainty, port
# delays and their reference pins cancel:
#   setup          data delay + setup time - capture clock latency
#   hold           capture clock latency + hold time - data delay
#   clock_out      output arrival - launching edge at the clock port
#   comb           output arrival - input arrival
# Each delay runs from the port, the clock latency from the clock port.
set arcs [dict create]
set transition {^ rise v fall}
set extreme {setup max hold max clock_out_max max clock_out_min min comb_max max comb_min min}

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Last pin of a path with its arrival, and the path's clock from its tag
# (index, scene, transition, clock, clock edge). A path is never expanded
# here, because expanding one through the model's combinational arc corrupts
# the path ends that follow it in the session.
proc path_end_point {path_end} {
    set path [$path_end path]
    set clock "-"
    if {[regexp {^\d+ \S+ [\^v](?:max|min) (\S+) [\^v] clk_src } [$path tag] -> name]
        && [llength [get_clocks -quiet $name]]} {
        set clock $name
    }
    return [list [$path pin] [ns [$path arrival]] $clock]
}

# Slews and arrivals at the model pins, for the check against its tables
proc model_pin {name min_max rise_fall} {
    if {$::side ne "model"} {
        return {- -}
    }
    return [list [get_property [get_pins u_model/$name] slew_${min_max}_$rise_fall] \
                [dict get $::arrivals u_model/$name $min_max $rise_fall]]
}

proc keep {key fields} {
    set value [lindex $fields 0]
    if {[dict exists $::arcs $key]} {
        set worst [lindex [dict get $::arcs $key] 0]
        set larger [expr {$value > $worst}]
        if {[dict get $::extreme [lindex $key 3]] eq "max" ? !$larger : $larger} {
            return
        }
    }
    dict set ::arcs $key $fields
}

set inputs [data_inputs]

# Arrivals at the input ports, and at the model's pins, before any query.
# Reading an arrival later starts a search that frees the path ends of the
# query in hand.
sta::worst_slack_cmd max
set arrivals [dict create]
set pins [lmap port [all_inputs] {sta::get_port_pin $port}]
if {$side eq "model"} {
    lappend pins {*}[get_pins u_model/*]
}
foreach pin $pins {
    foreach min_max {max min} {
        foreach rise_fall {rise fall} {
            dict set arrivals [get_full_name $pin] $min_max $rise_fall \
                [get_property $pin arrival_${min_max}_$rise_fall]
        }
    }
}

# Checks at inputs, and combinational paths to outputs
# The path ends of a query are read before the next query, which frees them.
# One query for each capture clock edge finds every check at a model pin.
set queries {}
foreach rise_fall {rise fall} {
    foreach min_max {max min} {
        foreach clock [all_clocks] {
            foreach capture {rise fall} {
                lappend queries [list $rise_fall $min_max $clock $capture]
            }
        }
    }
}
foreach port $inputs {
    set name [get_full_name $port]
    foreach query $queries {
        lassign $query rise_fall min_max clock capture
        set start_arrival [dict get $arrivals $name $min_max $rise_fall]
        if {$start_arrival eq ""} {
            continue
        }
        set ends [find_timing_paths -${rise_fall}_from $port -${capture}_to $clock \
                      -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1]
        foreach path_end $ends {
            lassign [path_end_point $path_end] end end_arrival start_clock
            set delay [expr {$end_arrival - $start_arrival}]
            set exception [expr {[$path_end is_path_delay] ? "path_delay" : "-"}]
            if {[$end is_top_level_port]} {
                set key [list [get_full_name $end] $name $rise_fall comb_$min_max \
                             [dict get $transition [$path_end end_transition]]]
                lassign [model_pin $name $min_max $rise_fall] slew arrival
                if {$arrival ne "-"} {
                    set arrival [expr {$arrival - $start_arrival}]
                }
                keep $key [list $delay $delay - - - $start_clock $exception $name - $slew $arrival]
                continue
            }

            # A bound from a port also ends at pins without a check, such as
            # the model pins of scan_en and test_mode. They carry no arc.
            set edge [$path_end target_clk_edge]
            if {$edge eq "NULL"} {
                continue
            }
            if {[$path_end is_latch_check] || [$path_end check_role] ni {setup hold recovery removal}} {
                lappend errors "check [$path_end check_role] at [get_full_name $end] not handled"
                continue
            }
            set margin [ns [$path_end margin]]
            set latency [ns [$path_end target_clk_delay]]
            if {$min_max eq "max"} {
                set kind setup
                set value [expr {$delay + $margin - $latency}]
            } else {
                set kind hold
                set value [expr {$latency + $margin - $delay}]
            }
            set edge_name [dict get $transition [$edge transition]]
            set clock_min_max [dict get {max min min max} $min_max]
            set clock_pin [[$path_end target_clk_path] pin]
            set clock_slew [get_property $clock_pin slew_${clock_min_max}_$edge_name]
            set data_slew "-"
            if {$side eq "model"} {
                set data_slew [get_property $end slew_${min_max}_[dict get $transition [$path_end end_transition]]]
            }
            set key [list $name [get_name [$edge clock]] $edge_name $kind $rise_fall]
            keep $key [list $value $delay $margin $latency - $start_clock $exception \
                           [get_full_name $end] $clock_slew $data_slew -]
        }
    }
}

# Clock to output, one query for each launching clock edge
# Paths from inputs are taken out first, because one from a port delay on the
# same clock could hide the path that the clock launches.
set_false_path -from $inputs
set queries {}
foreach clock [all_clocks] {
    set waveform [$clock waveform]
    foreach edge {rise fall} edge_time [lmap time [lrange $waveform 0 1] {ns $time}] {
        foreach rise_fall {rise fall} {
            foreach min_max {max min} {
                lappend queries [list $clock $edge $edge_time $rise_fall $min_max]
            }
        }
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach query $queries {
        lassign $query clock edge edge_time rise_fall min_max
        set ends [find_timing_paths -${edge}_from $clock -${rise_fall}_to $port \
                      -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
        foreach path_end $ends {
            lassign [path_end_point $path_end] end end_arrival
            set value [expr {$end_arrival - $edge_time}]

            # A bound's arrival already counts from the launching edge, and
            # from the clock pin where it ignores latency.
            set checked [ns [$path_end data_arrival_time]]
            set exception "-"
            if {[$path_end is_path_delay]} {
                set exception "path_delay"
            } else {
                set checked [expr {$checked - $edge_time}]
            }
            set end_clock [$path_end target_clk]
            set end_clock [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}]
            set clock_port [get_full_name [lindex [$clock sources] 0]]
            lassign [model_pin $clock_port $min_max $edge] slew arrival
            if {$arrival ne "-"} {
                set arrival [expr {$arrival - $edge_time}]
            }
            set key [list $name [get_name $clock] $edge clock_out_$min_max $rise_fall]
            keep $key [list $value - - - $checked $end_clock $exception - $slew - $arrival]
        }
    }
}

# =============================================================================
# Table
# =============================================================================

set channel [open $out.part w]
puts $channel "# side $side corner $corner exceptions $exceptions source $source"
puts $channel "# port clock edge kind transition value delay margin latency checked other_clock exception pin clock_slew data_slew pin_arrival"
foreach key [lsort [dict keys $arcs]] {
    set fields [dict get $arcs $key]
    set numbers [lmap field [lrange $fields 0 4] {
        expr {$field eq "-" ? "-" : [format %.5f $field]}
    }]
    set slews [lmap field [lrange $fields 8 10] {
        expr {$field eq "-" ? "-" : [format %.5f $field]}
    }]
    puts $channel "arc [join $key] [join $numbers] [join [lrange $fields 5 7]] [join $slews]"
}
foreach error [lsort -unique $errors] {
    puts $channel "error $error"
}
puts $channel "end [dict size $arcs] arcs [expr {([clock milliseconds] - $start_time) / 1000}] s"
close $channel
file rename -force $out.part $out
