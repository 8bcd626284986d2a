# ----------------------------------------------------------------------
# pdn.tcl    Decoder tile power grid
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps run to the die edge and are the block's supply pins, so
# the top joins them from its M6 straps anywhere over the tile.
define_pdn_grid -name tile -voltage_domains CORE -pins M5 -starts_with POWER

# Rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# Straps
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(TILE_STRAP_PITCH) -offset $::env(TILE_STRAP_OFFSET) \
  -extend_to_boundary

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
