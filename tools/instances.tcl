# =============================================================================
# instances.tcl : instance list of a layout database
# =============================================================================
# ODB=in.odb LIST=out.tsv laypnr -exit tools/instances.tcl
# One line per instance: master, LEF class, placed box in um, and the
# signal nets on its output and input pins.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set out [open $::env(LIST) w]
puts $out "# [file tail $::env(ODB)]"
puts $out [join {name master type x0 y0 x1 y1 outputs inputs} "\t"]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]

    # Signal pins as PIN=NET, clock nets marked with a leading *
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set mark [expr {[$net getSigType] eq "CLOCK" ? "*" : ""}]
        set pin "[[$iterm getMTerm] getName]=$mark[$net getName]"
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin
        } else {
            lappend inputs $pin
        }
    }
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $dbu}]
    }]
    puts $out [join [list [$inst getName] [$master getName] [$master getType] {*}$corners \
        [join $outputs " "] [join $inputs " "]] "\t"]
}
close $out
puts "instances.tcl: [llength [$block getInsts]] instances"
