# ----------------------------------------------------------------------
# floorplan.tcl    Router settings kept in the database
# ----------------------------------------------------------------------

# Every port keeps a buffer of its own. Without this the router's repairs
# take out port buffers that do not pay for themselves, and sign-off wants
# one cell behind each switching pin.
set_opt_config -keep_port_buffers 1
