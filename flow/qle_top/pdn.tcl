# Top power grid
# Bumps on M9 feed a mesh of upright M9 and flat M8 straps, each rail's 6.25 um apart, and upright M7
# straps every 5.4 um over the whole die. The M7 straps join the partitions' supply pins (their flat M6
# straps) and the top's own rows, which have the partitions' rails and M5/M6 straps.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M7 pair over the lanes' centre line
# The sign-off's drop analysis takes a hardened partition's whole current into its supply pins at the
# partition's centre line. With the nearest M7 strap 3 um away, each lane's 157 mA crossed that much of
# its thin M6 pin straps and dropped 16 to 20 mV there, so a VSS and a VDD strap straddle the line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_box [[$block findInst u_lane0] getBBox]
set lane_centre [expr {([$lane_box xMin] + [$lane_box xMax]) / 2.0 / $dbu}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_offset [expr {fmod($lane_centre - 0.32 - $core_left, 5.4)}]

# Standard cell rows and mesh
# M8 and M9 are thin (0.4 ohm a square) and no wider than 2 um, and the partitions draw 600 mW under
# them. With straps of 1.6 um every 12.5 um the statistics partition's east edge, 35 um beyond the
# last VDD bumps, dropped 2.7%; at 1.92 um every 6.25 um it drops 0.8%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.92 -spacing 1.205 -pitch 6.25 -offset 5.0 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.92 -spacing 1.205 -pitch 6.25 -offset 5.0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The design rules want wider spacing between V6 cuts and between V8 cuts than the default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Only the joins: the core grid's M7 straps pass over the partitions, which block M1 to M6 alone.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {qle_lane qle_stats} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
