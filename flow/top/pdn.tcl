# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine grid
# Spine cells join M1 and M2 rails to upright M5 straps, which rise straight
# to the M8 straps. M6 carries no supply in the spine, so its tracks stay free
# for the east-west buses.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Each stack is cut to 8 rows: the crossing's full 20 and 21 cuts give M6
# pads 1.54 um tall, over M6's 0.64 um maximum width, and V7 end cuts without
# their M7 enclosure.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
# pdngen's default M8 to M9 via array breaks the deck's cut spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tile grid
# M7 straps over each tile join its M6 supply stripes to the M8 straps, and
# leave the other M7 tracks to the buses that cross the tiles.
define_pdn_grid -name tile -macro -cells cancale_tile -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# pdngen's default M6 to M7 via array breaks the deck's V6 spacing
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}
