# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps at 9.552 um from 0.144 um put two pairs into each outer bank zone and into the queue
# channel's clear width, one 2.5 um from each outer window's pin edge and 5.7 um from each inner
# one, and none into a macro halo (doc/spec.rst). At 10.08 um (C1) an outer zone kept one pair,
# and the drop reached 2.94% on VSS there (run SO19).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 9.552 -offset 0.144
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 21.6 -offset 5.4
# M8 carries power only, so its straps run at half the block's pitch. At 21.6 um the top rows
# lay 16 um above the last M8 strap and drew their current along M7, and C1's drop reached 2.94%
# on VSS at the north edge of the east outer zone (run SO19).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
# Eleven M9 pairs a rail, as on the block, centred over the narrower core.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 18.36 -offset 6.24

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
