# ----------------------------------------------------------------------
# pdn.tcl    Power grid of annex_sdd, M1 to M9
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# M8 and M9 carry power only, a VDD and VSS pair every 20 um, and are the
# macro's supply pins. M6 straps stand 10.8 um apart so that the buses
# over the tile rows keep most of that layer.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 20.0 -offset 4.000 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 20.0 -offset 4.000 -extend_to_boundary

# Via arrays above M6 need a wider cut pitch than pdngen's default to
# meet the cut spacing rules of V6 to V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------

# The tiles' supply pins are M5 straps, reached from the M6 straps that
# cross each tile.
define_pdn_grid -name tile -macro -cells {sdd_tile} -voltage_domains CORE -halo 0
add_pdn_stripe  -grid tile -layer M6 -width 0.288 -pitch 10.8 -offset 0.513
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

# The SRAM's supply pins are M4 rails across its width, joined by M5
# straps over the macro.
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64} -voltage_domains CORE -halo 0
add_pdn_stripe  -grid sram -layer M5 -width 0.120 -pitch 2.7 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
