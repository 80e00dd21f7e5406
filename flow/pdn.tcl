# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform leaves M8 and M9 without resistance, which stops any drop
# analysis. These are the values of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CORE GRID
# Rails on M1 and M2, M5 stripes that also cross the SRAMs' M4 supply pins,
# and the M8 and M9 mesh. The M9 straps are the macro's supply pins.
# The M8 and M9 straps are 2 um wide, the widest that the deck allows, with
# a pair every 8.64 um, because M9 is thin and the drop from the bumps runs
# mostly along it. The pattern repeats at the array pitch, so the straps keep
# their 2.32 um spacing across the seam, and the outermost ones stay about
# 1 um inside the east and west edges.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.32 -pitch 8.64 -offset 1.16

# M9 straps as width, spacing, pitch and offset. A level may set its own
# (SCU_M9_STRAPS) where its bump grid needs another pitch.
set m9_straps {2.0 2.32 8.64 1.16}
if { [info exists ::env(SCU_M9_STRAPS)] } {
  set m9_straps $::env(SCU_M9_STRAPS)
}
lassign $m9_straps m9_width m9_spacing m9_pitch m9_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# The stacks from the M5 stripes to the M8 straps keep two rows of cuts, so
# that their M6 pads stay within the 640 nm that the deck allows an M6 shape
# in height (M6.W.2); a full stack under a 1.6 um strap broke it. Cut pitches
# follow the platform's spacing rules for V6 and V8, which the default via
# arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAMs' supply pins are M4 bars across the whole macro. The core's
# M5 stripes pass over them and drop vias within the 2 um halo.
define_pdn_grid -name sram -macro -default -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
