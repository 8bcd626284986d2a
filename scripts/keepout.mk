# ----------------------------------------------------------------------
# keepout.mk    Monitor keep-out in the layout and the abstract
# ----------------------------------------------------------------------

# Included at the end of scripts/checks.mk, whose inputs, procedures and
# macro-lef target it uses.

KEEPOUT_BOX        := 400.788 151.2 415.8 166.32
KEEPOUT_CLOSED     := M6-M9
KEEPOUT_TECH_LEF   := $(CHECK_ASAP7)/lef/asap7_tech_1x_201209.lef
KEEPOUT_TRACKS     := $(CHECK_ASAP7)/openRoad/make_tracks.tcl
KEEPOUT_OPENROAD   ?= openroad -exit -no_init -no_splash
KEEPOUT_CLOSED_LEF := $(CHECKS_FAULT)/annex_sdd_closed.lef

.PHONY: keepout keepout-fault keepout-route keepout-route-fault

# The abstract as release 1.0 wrote it, every occupied layer closed over
# the whole outline
write_closed_lef = mkdir -p $(CHECKS_FAULT) && \
  printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers %s\n' $(CHECK_TOP_DB) $(KEEPOUT_CLOSED_LEF) \
    > $(CHECKS_FAULT)/write_closed_abstract.tcl && \
  { $(CHECK_TIMER) $(CHECKS_FAULT)/write_closed_abstract.tcl > $(KEEPOUT_CLOSED_LEF).log 2>&1 || \
    { tail -5 $(KEEPOUT_CLOSED_LEF).log; exit 1; }; }

# ----------------------------------------------------------------------
# Keep-out in the routed layout and the abstract
# ----------------------------------------------------------------------

keepout_check = python3 scripts/keepout.py --def $(CHECK_TOP_DEF) --tech-lef $(KEEPOUT_TECH_LEF) \
  $(addprefix --cell-lef ,$(CHECK_CELL_LEFS) $(CHECK_ASAP7)/lef/fakeregfile_128x64.lef $(CHECK_TILE_VIEWS)/sdd_tile.lef) \
  --keepout $(KEEPOUT_BOX) --closed $(KEEPOUT_CLOSED)

keepout: macro-lef
	$(call require,$(CHECK_TOP_DEF) $(CHECK_TILE_VIEWS)/sdd_tile.lef)
	@$(run_check) $(CHECKS_WORK)/keepout.log $(keepout_check) --lef $(CHECK_MACRO_LEF)

keepout-fault:
	$(call require,$(CHECK_TOP_DB) $(CHECK_TOP_DEF) $(CHECK_TILE_VIEWS)/sdd_tile.lef)
	$(write_closed_lef)
	@$(expect_failure) $@ 'keepout/lef_obstructions' $(CHECKS_FAULT)/keepout.log \
	  $(keepout_check) --lef $(KEEPOUT_CLOSED_LEF)

# ----------------------------------------------------------------------
# Monitor placed and reached as the DSP would, in the open tool
# ----------------------------------------------------------------------

keepout_route = env KEEPOUT_TECH_LEF=$(KEEPOUT_TECH_LEF) KEEPOUT_CELL_LEFS="$(CHECK_CELL_LEFS)" \
  KEEPOUT_BOX="$(KEEPOUT_BOX)" KEEPOUT_TRACKS=$(KEEPOUT_TRACKS) KEEPOUT_MACRO_LEF=$(1) KEEPOUT_WORK=$(2) \
  $(KEEPOUT_OPENROAD) scripts/keepout_route.tcl

keepout-route: macro-lef
	@$(run_check) $(CHECKS_WORK)/keepout-route.log $(call keepout_route,$(CHECK_MACRO_LEF),$(CHECKS_WORK)/keepout_route)

keepout-route-fault:
	$(call require,$(CHECK_TOP_DB))
	$(write_closed_lef)
	@$(expect_failure) $@ 'keepout_route/(placement|global_route|detailed_route|entry)' $(CHECKS_FAULT)/keepout-route.log \
	  $(call keepout_route,$(KEEPOUT_CLOSED_LEF),$(CHECKS_FAULT)/keepout_route)
