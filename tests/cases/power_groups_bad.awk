# power_groups_bad.awk : drops the switching_w column from an instance power table
BEGIN {
    FS = "\t"
    OFS = "\t"
}

NR == 1 {
    for (field = 1; field <= NF; field++) {
        if ($field == "switching_w") {
            dropped = field
        }
    }
}

{
    line = ""
    for (field = 1; field <= NF; field++) {
        if (field != dropped) {
            line = line (line == "" ? "" : OFS) $field
        }
    }
    print line
}
