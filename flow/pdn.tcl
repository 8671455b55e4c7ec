add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and stitch straps, with the main mesh on M8 and M9 above all signals
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 and M8 run the same way, so sparse M7 straps carry the mesh down to the stitch straps. Straps of 1 um and
# more on M8 and M9 need 1 um between them. M9 is thin, and at 10.8 um the mesh alone dropped 4 to 5% under
# the bump pitch, so M8 and M9 take a pair of straps every 5.4 um, the densest that the spacing allows.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of the kit (V6 and V7 need 45 nm, V8 more),
# so these connections take wider cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro supply pins on M4, joined by M5 straps across each macro and stitched to the M6 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0.54
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# A lane store is 8.4 um wide, so at 5.4 um one or two straps crossed it and its supply came through a few
# single cuts on its M4 pins. Its straps stand at 1.08 um, which adds no routing block over the cell store.
define_pdn_grid -name lane_stores -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo 0.54
add_pdn_stripe -grid lane_stores -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid lane_stores -layers {M4 M5}
add_pdn_connect -grid lane_stores -layers {M5 M6}
