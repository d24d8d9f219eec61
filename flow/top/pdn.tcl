source [file join [file dirname [info script]] outline.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 carry nothing but the supplies, so both are drawn as dense as the
# kit allows: 2.0 um is the widest strap of either layer, and straps that
# wide need 1.0 um between them, which gives a pitch of 6.0 um for each net.
# The mesh spreads the current of the bank strip from the few feed points,
# and its sheet resistance sets most of the drop there.
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]

# The chip's supply bumps land on M9 at 54 um steps, nine straps apart: VSS
# from 3.78 um and VDD from 6.78 um on the die.
set m9_offset 2.7

# M8 starts 1.2 um south of the even pattern. The analysis draws each
# slice's current at the middle of its M5 supply straps, 137.33 um up the
# die, and a VDD strap with its stacks now lies 0.45 um from that height.
set m8_offset [expr {$mesh_spacing + $mesh_width / 2 - 1.2}]

# the top's own rows, and the mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stacks from M5 to M8 cross M6 and M7, whose vias pdngen packs closer
# than the kit allows; the cut pitches below keep them legal. Two rows of
# cuts keep each stack off all but a few M6 bus tracks. A single row is
# refused on the 0.12 um straps (no via is made at all).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M5 supply pins reach the mesh through via stacks. Each slice
# draws about 40 mA through its straps, so the stacks get four rows, which
# still leaves most M6 tracks over the slice to the buses.
define_pdn_grid -macro -name slices -cells erc_slice -voltage_domains CORE -halo 0
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

# Register files: their M4 supply bars are strapped on M5, four straps of
# each net over every file, and each strap meets every M8 strap above it
# with a stack of four rows. The files block M1 to M4 only, and the strip's
# buses pass over them on M6 between the stacks. Three straps kept in the
# middle of each file with two-row stacks left the router 38 shorts at the
# pins of the files that face west (runs/top_depth_floorplan.rst).
define_pdn_grid -macro -name register_files -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo $rf_halo
add_pdn_stripe -grid register_files -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.54
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
