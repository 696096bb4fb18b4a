# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 carry follow-pins. M8 and M9 carry no signals, so they take the current from the bumps
# across the die: M8 at its width limit of 2.0 um, M9 as two 2 um straps a rail under each bump
# column of signoff/lomami_rrp.sources.toml. M5 to M7 hold routing tracks, so their straps are narrow
# and, where the drop needs it, frequent. Their widths come from the layers' width tables.
set strap_pitch $::env(M5_STRAP_PITCH_UM)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Each rail gets an M5 strap every third of the strap pitch (3.6 um), so that no row end is further
# than that from a strap of its rail. With one every 10.8 um, the short rows at the replay channel's
# mouth were fed from a single ground strap 10 um from their end caps.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.68 -pitch [expr {$strap_pitch / 3}] -offset 0.9
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch $strap_pitch -offset 5.4
# M7 carries the SRAM current from M6 up to M8 and is the least used signal layer, so its straps
# come twice as often as M6's.
add_pdn_stripe -grid core -layer M7 -width 0.16 -spacing 2.54 -pitch [expr {$strap_pitch / 2}] -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 2.5
# M9 is capped at 2 um (M9.W.5), so each rail has two 2 um straps 4 um apart under its bump column,
# and each VDD strap is paired with a VSS strap 12.5 um further on. pdngen drops, without a message,
# a strap that lies 1 um from another of its net, so a group of four 1 um apart came out as these two.
foreach offset {6.25 12.25} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 10.5 -pitch 25.0 -offset $offset -extend_to_boundary
}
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
# Straps of 0.12 um block under a fifth of the M5 tracks over a macro, against 44% at 0.408 um, and
# cost the worst SRAM about 0.4% of the supply (runs/grid-trial-19.rst).
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -orient {R0 R180 MX MY} -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch 0.078
