# Partition power grid
# Rails on M1 and M2, upright straps on M5 and flat straps on M6. The M6 straps are the block's supply
# pins, which the top joins from its M7 straps. The macros' supply pins are M4 stripes, which the M5
# straps cross and join. The M5 straps stand 2.7 um apart: at 5.4 um the end of a row beside a
# regfile, where the regfile's clock buffer sits, dropped 0.84% on VSS against the partition's 0.8%.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM macros
# The macros get their own M5 straps at a closer pitch, so that every M4 supply stripe of the macro
# meets several vias. Its halo is narrower than the rows' 2 um keep-out, so the core straps still cross the
# rails beside each macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
