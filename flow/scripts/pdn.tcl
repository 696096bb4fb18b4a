# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The straps are sized from the drop budget in the specification (Power grid). M1 and M2 carry
# follow-pins, and each level above M5 gets straps of its own at the M5 pitch, so that every via
# stack joins two adjacent layers inside their straps. M6 and M7 straps stay under the 640 nm width
# limit of those layers, and every width is an odd multiple of the layer's minimum width.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 4.992 -pitch $::env(M5_STRAP_PITCH_UM) -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 4.856 -pitch $::env(M5_STRAP_PITCH_UM) -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch $::env(M5_STRAP_PITCH_UM) -offset 8.1
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.25 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Default via arrays above M5 break the cut spacing of V6 to V8, hence the cut pitches.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Each SRAM takes its current from its M4 rails, so dense M5 straps over the macro collect it and
# hand it to the core grid's M6. With a halo, the rows along the macro edges lost their M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -orient {R0 R180 MX MY} -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid macros -layer M5 -width 0.408 -spacing 0.672 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch 0.078
