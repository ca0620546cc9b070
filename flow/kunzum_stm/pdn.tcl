# Top power grid, M1 to M9
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, fed from the M9 straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches above M6 keep pdngen's via arrays within the deck's spacing rules (V6 and V8).
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions, joined from M6 to their M5 supply pins
define_pdn_grid -name partitions -macro -cells stm_port -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs, joined from M5 straps that cross their M4 supply pins, or from M6 where a rotated macro's
# pins run parallel to M5
define_pdn_grid -name srams_upright -macro -cells fakeregfile_128x64 -orient {R0 R180 MX MY} \
  -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid srams_upright -layers {M4 M5}
define_pdn_grid -name srams_rotated -macro -cells fakeregfile_128x64 -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid srams_rotated -layers {M4 M6}
