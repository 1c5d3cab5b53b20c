# =============================================================================
# pdn.tcl : power grid on Metal1, Metal5, TopMetal1 and TopMetal2
# =============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# Core grid
# No straps on Metal2 to Metal4, which are left to signal routing.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# TopMetal1 straps are 3.2 um wide, so that the via stack from each rail
# holds eight cuts on every via layer. At 2.2 um (five cuts) the stack under
# the busiest rails of the ACS array carried 105% of the LEF's Via1 to Via4
# current limit, read per square micron of cut, at 1.25 times the
# power-virus current.
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Edge strap pairs on TopMetal2, north and south, which carry the supply pins
# The pair is 5 um apart, because the kit's recommended rule TM2.bR asks for
# 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um.
set edge_width 10.0
set edge_spacing 5.0
set edge_pair [expr {2 * $edge_width + $edge_spacing}]
add_pdn_stripe -grid core -layer TopMetal2 -width $edge_width -spacing $edge_spacing \
    -pitch [expr {2 * $edge_pair}] -offset 1.0 -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $edge_width -spacing $edge_spacing \
    -pitch [expr {2 * $edge_pair}] -offset [expr {$core_height - $edge_pair - 1.0}] \
    -number_of_straps 1 -starts_with GROUND

# TopMetal2 cross straps between the edge pairs
set strap_pitch 75.6
set first 42.0
set count [expr {int(floor(($core_height - 2 * $first) / $strap_pitch)) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch $strap_pitch -offset $first \
    -number_of_straps $count

# SRAM grids
# The macros' supply pins run upright on Metal4 along their pin edge, so
# Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
