# stm_port power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 that are also the partition's supply pins.
# The top joins the straps from its M6 grid.
define_pdn_grid -name port -voltage_domains CORE -pins M5
add_pdn_stripe -grid port -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid port -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# VDD and VSS pairs every 4.32 um on M5
add_pdn_stripe -grid port -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5

add_pdn_connect -grid port -layers {M1 M2}
add_pdn_connect -grid port -layers {M2 M5}
