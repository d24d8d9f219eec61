source [file join [file dirname [info script]] outline.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh over the whole die. The M8 straps run east and west like the M6 bus
# tracks, so the via stacks below them stay in bands between the buses. Each
# VDD and VSS pair stands close together, and the gaps between pairs fall
# over the open band between the register files and the slices, which
# carries the strip's buses. The M5 straps keep the slices' pitch of 4.32 um:
# at 2.16 um their stacks to the mesh took enough of M6 over the strip to
# overflow it.
set mesh_width 1.6
set mesh_pitch 10.8
set mesh_spacing 2.0
set pair_span [expr {2 * $mesh_width + $mesh_spacing}]
set band_bottom [expr {$core_y0 + $rf_height + $rf_halo}]
set m8_offset [expr {fmod($band_bottom - $pair_span - $core_y0, $mesh_pitch)}]
set m9_offset 2.7

# the top's own rows, and the mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $m9_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stacks from M5 to M8 cross M6 and M7, whose vias pdngen packs closer
# than the kit allows; the cut pitches below keep them legal.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M5 supply pins reach the mesh through via stacks
define_pdn_grid -macro -name slices -cells erc_slice -voltage_domains CORE -halo 0
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

# register files: their M4 supply pins are strapped on M5 under the mesh
define_pdn_grid -macro -name register_files -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo $rf_halo
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.6 -pitch 4.32 -offset 0.54
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
