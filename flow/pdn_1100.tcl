# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 as in the kit's grid, M7 straps to
# reach the wide M8 and M9 mesh, and the block's supply pins on M9. The M9
# straps are the released ones. M8 carries no signals, so its straps come at
# half the release's pitch, which halves the M7 path from every macro.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array breaks the deck's 45 nm cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the deck's cut spacing in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Only M5 can land on the macros' M4 supply strips. Straps at 2.16 um give
# each macro three or four per supply, each with a via array on every strip
# it crosses, and the core M6 straps pick them up.
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells {fakeregfile_128x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# UCI BANKS
# The UCI banks draw nearly a UL-SCH bank's power from half its area and had
# the block's worst drop. Their grid adds M7 straps at 5.4 um, between the
# core's, with via arrays down to M6 and up to M8.
define_pdn_grid -name uci -macro -voltage_domains CORE \
  -cells {fakeregfile_64x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid uci -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_stripe -grid uci -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid uci -layers {M4 M5}
add_pdn_connect -grid uci -layers {M5 M6}
add_pdn_connect -grid uci -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid uci -layers {M7 M8}
