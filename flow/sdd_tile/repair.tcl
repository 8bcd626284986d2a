# ----------------------------------------------------------------------
# repair.tcl    Decoder tile settings ahead of timing repair
# ----------------------------------------------------------------------

# Each stage is a new session, and the stock repairs at the floorplan and
# after placement do not bar the platform's cells again. Without this they
# fill the tile with the sub-unit drives that the platform keeps out to
# ease routing.
set_dont_use $::env(DONT_USE_CELLS)
