# ----------------------------------------------------------------------
# annex_sdd.tcl    Router settings of the top, kept in the database
# ----------------------------------------------------------------------

# The router's noise cures buffer every net into or over a hardened block
# for sharper edges. On the tile buses that put up to eleven buffers on
# each bit, which no limit asks for; the buses are planned instead.
set_signoff_parts -noise_cures 0

# Every port keeps a buffer of its own, as in the tile. Without the noise
# cures the repairs otherwise take out port buffers that gain no time,
# and sign-off wants one cell behind each switching pin.
set_opt_config -keep_port_buffers 1
