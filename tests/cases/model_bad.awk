# =============================================================================
# model_bad.awk : one setup arc of a timing model made 1.5 times larger
# =============================================================================
# awk -f tests/cases/model_bad.awk weardec_slow.lib > weardec_slow_bad.lib
# Applied to a timing model: the setup tables of m_axis_tready against clk are
# scaled by 1.5, so that model_compare.py must fail on that arc.

/^ *pin\(/ {
    pin = $0
    scaled = 0
}

/^ *timing\(\) *\{/ {
    scaled = 0
}

/timing_type : setup_rising;/ && pin ~ /"m_axis_tready"/ {
    scaled = 1
}

scaled && /^ *(values\(|")/ {
    line = ""
    while (match($0, /-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?/)) {
        line = line substr($0, 1, RSTART - 1) sprintf("%.5f", substr($0, RSTART, RLENGTH) * 1.5)
        $0 = substr($0, RSTART + RLENGTH)
    }
    $0 = line $0
}

{
    print
}
