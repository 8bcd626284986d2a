# ----------------------------------------------------------------------
# pdn.tcl    Power grid of annex_sdd, M1 to M9
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# M8 phase
# ----------------------------------------------------------------------

# An SRAM is 33.6 um high and the M8 straps of each net stand 20 um
# apart, so an SRAM can lie under one strap of a net or under two. The
# straps take the phase that puts two of each net across every SRAM.
# With one VSS strap across it, an SRAM of column 3 dropped 2.19% on VSS
# against 2% (annex_sdd-10).
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core_y [[$block getCoreArea] yMin]
set strap_pitch [expr {20 * $dbu}]
set bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend bottoms [[$inst getBBox] yMin]
    set sram_height [[$inst getBBox] dy]
  }
}
set fits {}
for {set phase 0} {$phase < $strap_pitch} {incr phase [expr {$dbu / 100}]} {
  set fit 1
  foreach bottom [lsort -unique $bottoms] {
    set lead [expr {($phase - $bottom) % $strap_pitch}]
    if {$lead > $sram_height - 3 * $strap_pitch / 2} { set fit 0 }
  }
  if {$fit} { lappend fits $phase }
}
if {[llength $fits] == 0} {
  error "power grid: no M8 phase puts two straps of each net across every SRAM"
}
set m8_phase  [lindex $fits [expr {[llength $fits] / 2}]]
set m8_offset [expr {double(($m8_phase - $core_y) % $strap_pitch) / $dbu}]
utl::info FLW 740 "power grid: M8 straps from [format %.2f $m8_offset] um above the core"

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# M8 and M9 carry power only, a VDD and VSS pair every 20 um, and are the
# macro's supply pins. Outside the tiles M6 has a strap of each net every
# 5.4 um. The SRAMs, at 2 mW each, draw their current through these
# straps, and at 10.8 um the current ran several um along thin M5 straps
# and dropped 3.5% (annex_sdd-9). Over the tiles, whose grid is below,
# M6 keeps a pitch of 10.8 um so that the buses there keep most of it.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 20.0 -offset $m8_offset -extend_to_boundary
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
# straps over the macro, a strap of each net every 1.35 um. The core
# grid's M6 crosses the SRAMs and joins these straps, and M7 straps of
# each net every 2.7 um join that M6 to M8 over the macro. M6 straps of
# this grid instead, or wider M5 straps, left parts of the grid cut off.
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64} -voltage_domains CORE -halo 0
add_pdn_stripe  -grid sram -layer M5 -width 0.120 -pitch 1.35 -offset 0.500
add_pdn_stripe  -grid sram -layer M7 -width 0.544 -pitch 2.7  -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch 0.078
