# ----------------------------------------------------------------------
# annex_sdd.toml    Sign-off configuration of the Annex-SDD macro
# ----------------------------------------------------------------------

include = "signoff/annex_sdd.limits.toml"
design  = "designs/annex_sdd.json"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
