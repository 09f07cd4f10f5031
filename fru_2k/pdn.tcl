# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 strap pairs at 8.928 um from 2.16 um. In layout K1's floorplan they put two pairs into each
# bank zone and each queue channel, one 2.6 to 5.2 um from every window pin edge, and none into a
# macro halo. In K12's zones of 10.8 um, which hold no rows, zones 0 and 1 get a pair in each halo
# and zones 2 and 3 one pair in the middle (doc/spec.rst).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 8.928 -offset 2.16
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 21.6 -offset 5.4
# M8 carries power only, so its straps run at half the block's pitch, as on the compact, which
# keeps one within 5.4 um of the top rows.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
# Fifteen M9 pairs a rail at the block's pitch, centred over the wider core.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.944

# The deck wants V6 cuts 45 nm apart and pdngen packs them at 34, so M6 to M7
# gets a wider cut pitch. M8 to M9 gets one too, for the stream-out check.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAMs' supply rails run east-west on M4, so M5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
