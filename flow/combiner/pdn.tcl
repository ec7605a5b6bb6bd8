# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps are the block's supply pins, for the top's M7 straps to land on.
# Most of the static drop lies in the via stacks from the rails up to M5, so the
# M5 straps stand much closer than the platform's 5.4 um to share the current.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# CORRECTION MACRO GRID
# The macros' supply pins are M4 bars across their width, tapped by M5 straps
# at the core grid's pitch.
define_pdn_grid -name correction -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid correction -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid correction -layers {M4 M5}
add_pdn_connect -grid correction -layers {M5 M6}
