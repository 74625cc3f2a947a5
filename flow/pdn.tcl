# Power grid of ort: stock rails and straps up to M6, then M7 straps and
# M8 and M9 meshes under the bump array

# Supply pins of cells and macros
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. M8 and M9 straps come in evenly spaced VDD and VSS pairs on a
# 6.25 um pitch, and every eighth pair lies under a column or row of bumps
# (50 um pitch, first at 25 um from the die's lower-left), within the 16 um
# pad. Each rail takes a quarter of each layer, as the power-grid budget
# assumes; the layers allow straps of 2 um at most, hence the fine pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set mesh_pitch 6.25
set mesh_width 1.5
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
# The offset places the center of a pair's first strap, from the core's edge
set first_center [expr {25.0 - ($mesh_width + $mesh_spacing) / 2}]
set m9_offset [expr {fmod($first_center - $core_left, $mesh_pitch)}]
set m8_offset [expr {fmod($first_center - $core_bottom, $mesh_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias of M6 to M7 and of M8 to M9 at the default pitch break the cut
# spacing rules, so their cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
