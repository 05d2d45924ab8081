# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid with supply pins on M5
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# rails over the cells' own 18 nm supply rails, 0.54 um apart (two rows)
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps at 5.4 um pitch, which the top's M6 straps join (design review
# DR-12, at most 21.6 um apart and a multiple of the pitch). Width, spacing
# and the 0.3 um offset that keeps the first pair off the core edge are the
# platform grid's.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# vias
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
