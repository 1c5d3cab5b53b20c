# floorplan_square_scan_enable.sed : puts eight test enables straight on the scan_en port, so check_floorplan must fail
s/ ( u_header\.received\\\[0\\\]\$_DFFE_PP_ SCE )//
s/ ( u_header\.received\\\[1\\\]\$_DFFE_PP_ SCE )//
s/ ( u_header\.received\\\[2\\\]\$_DFFE_PP_ SCE )//
s/ ( u_header\.received\\\[3\\\]\$_DFFE_PP_ SCE )//
s/ ( u_header\.received\\\[4\\\]\$_DFFE_PP_ SCE )//
s/ ( u_header\.received\\\[5\\\]\$_DFFE_PP_ SCE )//
s/ ( u_header\.received\\\[6\\\]\$_DFFE_PP_ SCE )//
s/ ( u_header\.received\\\[7\\\]\$_DFFE_PP_ SCE )//
s/^\( *- scan_en ( PIN scan_en )\)/\1 ( u_header.received\\[0\\]$_DFFE_PP_ SCE ) ( u_header.received\\[1\\]$_DFFE_PP_ SCE ) ( u_header.received\\[2\\]$_DFFE_PP_ SCE ) ( u_header.received\\[3\\]$_DFFE_PP_ SCE ) ( u_header.received\\[4\\]$_DFFE_PP_ SCE ) ( u_header.received\\[5\\]$_DFFE_PP_ SCE ) ( u_header.received\\[6\\]$_DFFE_PP_ SCE ) ( u_header.received\\[7\\]$_DFFE_PP_ SCE )/
