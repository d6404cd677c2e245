# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 pairs to pick them up, mesh on M8 and M9 with the M9 straps as pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M6 and M7 carry no straps and keep their tracks for the clock trunks, so the stacks from M5 to M8 stay
# six cuts long. The cut pitches keep the V6 and V8 spacing of the kit's deck.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $core_stack_cuts
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks: wide M5 pairs across their M4 rails, so each crossing takes two bar cuts, stacked to the M8 straps
# in eight rows. The tap and history banks draw the most current for their size, and their own rails set
# the worst static drop.
define_pdn_grid -name banks -macro -cells {fakeregfile_64x64 fakeregfile_32x46} -voltage_domains CORE \
  -halo 0.5 -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# The alignment memories draw less and stand across the horizontal flow of the elbow, where M6 is the only
# horizontal layer over them, so their stacks keep to six cut rows and leave M6 tracks free.
define_pdn_grid -name alignment -macro -cells fakeram7_256x32 -voltage_domains CORE -halo 0.5 -grid_over_boundary
add_pdn_stripe -grid alignment -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_connect -grid alignment -layers {M4 M5}
add_pdn_connect -grid alignment -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen
