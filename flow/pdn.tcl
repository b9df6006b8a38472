# Power grid: M1 and M2 rails, thin M5 straps that carry them and the macros'
# M4 pins up, and a mesh on M8 and M9. pdngen connects the rails only to the
# next strap layer of the grid, so the M5 straps stand between the rails and
# the mesh; they come close enough to reach into the narrowest channel.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign $pdn(mesh_layers) horizontal vertical
define_pdn_grid -name core -voltage_domains CORE -pins $vertical
foreach layer $pdn(rail_layers) {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
add_pdn_stripe -grid core -layer $pdn(strap_layer) -width $pdn(strap_width) \
  -spacing $pdn(strap_spacing) -pitch $pdn(strap_pitch) -offset $pdn(strap_offset)
foreach layer $pdn(mesh_layers) {
  add_pdn_stripe -grid core -layer $layer -width $pdn(mesh_width) -spacing $pdn(mesh_width) \
    -pitch $pdn(mesh_pitch) -offset [expr {2 * $pdn(mesh_width)}]
}
add_pdn_connect -grid core -layers $pdn(rail_layers)
add_pdn_connect -grid core -layers [list [lindex $pdn(rail_layers) end] $pdn(strap_layer)]
add_pdn_connect -grid core -layers [list $pdn(strap_layer) $horizontal] -cut_pitch $pdn(stack_cut_pitch)
add_pdn_connect -grid core -layers $pdn(mesh_layers) -cut_pitch $pdn(mesh_cut_pitch)

# Macros: their M4 pins up to the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $kit(macros) -voltage_domains CORE \
  -halo [lrepeat 4 $floorplan(macro_halo)]
add_pdn_connect -grid macros -layers [list M4 $pdn(strap_layer)]

pdngen

check_supplies -floorplanning
