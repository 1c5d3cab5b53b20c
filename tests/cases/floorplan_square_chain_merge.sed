# floorplan_square_chain_merge.sed : hangs chain 3 behind chain 2 and joins scan_in[3] straight to scan_out[3], so check_floorplan must fail
# The nets are written in name order, so the scan_in[3] net, whose port
# buffer is held here, comes ahead of the scan_out[2] net that takes it.
s/^\( *- scan_out\[2\] + NET \)scan_out\[2\] /\1scan_out[3] /
s/^\( *- scan_out\[3\] + NET \)scan_out\[3\] /\1scan_in[3] /
/^ *- scan_in\[3\] ( PIN scan_in\[3\] ) ( [^ ]* A ) /{
h
s/^.*\(( [^ ]* A )\) .*$/\1/
x
s/\(( PIN scan_in\[3\] )\) ( [^ ]* A )/\1 ( PIN scan_out[3] )/
}
/^ *- scan_out\[2\] ( PIN scan_out\[2\] ) /{
G
s/( PIN scan_out\[2\] ) \(.*\)\n\(.*\)$/\2 \1/
}
s/^\( *- scan_out\[3\] \)( PIN scan_out\[3\] )/\1( PIN scan_out[2] )/
