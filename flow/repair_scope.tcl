# =============================================================================
# repair_scope.tcl : design repair kept to nets that break a limit
# =============================================================================
# The repair also buffers nets of seven or eight loads whose slew and
# capacitance are far inside the library's limits, near 1,000 of them on
# this block. The nets that need repair are noted first: more loads than
# the library's fanout limit of 8, slew or capacitance within the repair's
# margins of their limits, or a pin on an SRAM, whose inputs have tight
# slew limits. After the repair, the buffers that hang on any other net are
# removed again, so that net is as it met every limit before.

# Cell library's transition limit, the smallest that it gives
proc ::library_max_transition {} {
    set limits {}
    foreach path $::env(LIB_FILES) {
        if {![string match sg13g2_stdcell_* [file tail $path]]} {
            continue
        }
        set channel [open $path]
        foreach {line value} [regexp -all -inline -line {^\s*(?:default_)?max_transition\s*:\s*([0-9.]+)} [read $channel]] {
            lappend limits $value
        }
        close $channel
    }
    if {![llength $limits]} {
        error "repair_scope.tcl: no max_transition in the cell library of LIB_FILES"
    }
    tcl::mathfunc::min {*}$limits
}

proc ::note_repair_scope {} {
    set block [ord::get_db_block]
    set slew_keep [expr {1.0 - $::env(SLEW_MARGIN) / 100.0}]
    set cap_keep [expr {1.0 - $::env(CAP_MARGIN) / 100.0}]

    # Limits less the margins, read back to the libraries' own after
    set_max_transition [expr {[library_max_transition] * $slew_keep}] [current_design]
    set_max_capacitance [expr {0.3 * $cap_keep}] [current_design]
    set file [file join $::env(REPORTS_DIR) repair_scope.rpt]
    sta::redirect_file_begin $file
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
    set_max_transition 1000 [current_design]
    set_max_capacitance 1000 [current_design]
    set channel [open $file]
    set report [read $channel]
    close $channel

    set ::repair_scope [dict create]
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> inst pin]} {
            set iterm [[$block findInst [string map {\\ {}} $inst]] findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set ::repair_scope [[$iterm getNet] getName] limit
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] isBlock]} {
                dict set ::repair_scope [$net getName] block
            }
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 8} {
            dict set ::repair_scope [$net getName] fanout
        }
    }
    set ::repair_before [dict create]
    foreach inst [$block getInsts] {
        dict set ::repair_before [$inst getName] 1
    }
    puts "repair_scope.tcl: [dict size $::repair_scope] nets need repair"
}

# Remove the new buffers on nets outside the scope
proc ::drop_unneeded_buffers {} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::repair_before $name] || [$inst isDoNotTouch]
                || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }

        # Root net ahead of the new buffers
        set current $inst
        while 1 {
            set root [[$current findITerm A] getNet]
            set driver [$root getFirstOutput]
            if {$driver eq "NULL" || [dict exists $::repair_before [[$driver getInst] getName]]} {
                break
            }
            set current [$driver getInst]
        }
        if {![dict exists $::repair_scope [$root getName]]} {
            lappend names $name
        }
    }
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "repair_scope.tcl: [llength $names] buffers removed from nets that met every limit"
}
