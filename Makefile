# ----------------------------------------------------------------------
# Makefile    Annex-SDD build, checks and hand-off views
# ----------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include tools/tools.mk
include tools/annex_sdd.mk
include scripts/checks.mk
include formal/formal.mk

ROOT       := $(abspath .)
TILE_WORK  := $(ROOT)/build/sdd_tile
TOP_WORK   := $(ROOT)/build/annex_sdd
TILE_BASE  := $(TILE_WORK)/results/asap7/sdd_tile/base
TOP_BASE   := $(TOP_WORK)/results/asap7/annex_sdd/base
ASAP7_LEF  := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS  := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# A stage is redone when the content of its inputs changes: each stamp
# file is rewritten only when the checksum of its inputs differs. Each
# make process writes the checksum to a file of its own first, because
# CI runs several at once.
define content_stamp
$(shell mkdir -p build/stamps && cat $(2) | sha256sum > build/stamps/$(1).$$$$ && \
  (cmp -s build/stamps/$(1).$$$$ build/stamps/$(1).sha && rm build/stamps/$(1).$$$$ || mv build/stamps/$(1).$$$$ build/stamps/$(1).sha))build/stamps/$(1).sha
endef

TILE_RTL_STAMP  := $(call content_stamp,sdd_tile_rtl,$(call design_files,sdd_tile) designs/sdd_tile.json constraints/sdd_tile_*.sdc tools/synth.tcl)
TILE_FLOW_STAMP := $(call content_stamp,sdd_tile_flow,flow/sdd_tile/* flow/common/* tools/tools.mk tools/hooks/*)

TILE_CORES ?= 8
TILE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/sdd_tile/config.mk WORK_HOME=$(TILE_WORK) NUM_CORES=$(TILE_CORES)

.PHONY: all function function-annex_sdd function-sdd_tile cases-check cases-check-fault sdd_tile-synth sdd_tile-place sdd_tile-placed-views sdd_tile-route sdd_tile-views \
        sdd_tile-equivalence sdd_tile-early annex_sdd-early check-floorplan ci clean

all: ci

# ----------------------------------------------------------------------
# RTL function: lock, design, bench
# ----------------------------------------------------------------------

FUNCTION_CHECKS ?= lock,design,bench
SIGNOFF_CORES   ?= 4

# One target a level, so that CI can run the levels side by side
function: function-annex_sdd function-sdd_tile

function-annex_sdd function-sdd_tile: function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/$*.function

# The bench's case files against their generator, and a file with one
# changed metric, which the comparison must reject
cases-check:
	python3 tests/cases/make_cases.py --check

cases-check-fault:
	mkdir -p build/stamps/cases_fault
	cp tests/cases/*.hex build/stamps/cases_fault/
	sed -i 's/^\(0000000A_7_2_142100000000_450000_\)09$$/\108/' build/stamps/cases_fault/directed_codewords.hex
	grep -q '^0000000A_7_2_142100000000_450000_08$$' build/stamps/cases_fault/directed_codewords.hex
	if python3 tests/cases/make_cases.py --check --folder build/stamps/cases_fault > build/stamps/cases_fault.log; then \
	  echo "the case file check passed a changed metric"; exit 1; \
	fi
	grep -q '^1 of 2 case files differ' build/stamps/cases_fault.log

# ----------------------------------------------------------------------
# Tile: synthesis, placement, views
# ----------------------------------------------------------------------

$(TILE_WORK)/synth/sdd_tile.v: $(TILE_RTL_STAMP)
	mkdir -p $(dir $@)
	$(SYNTHESIZE) sdd_tile constraints/sdd_tile_func.sdc $(dir $@) -margin 80 -threads 8 $(call design_files,sdd_tile) \
	  > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }

sdd_tile-synth: $(TILE_WORK)/synth/sdd_tile.v

# The flow keeps no record of its hook scripts, so its results are
# cleared whenever the netlist or the flow's files change.
$(TILE_WORK)/placed.def: $(TILE_WORK)/synth/sdd_tile.v $(TILE_FLOW_STAMP)
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects
	$(TILE_FLOW) place_repair_timing > $(TILE_WORK)/place.log 2>&1 || { tail -30 $(TILE_WORK)/place.log; exit 1; }
	$(TILE_FLOW) 3_6_place_repair_timing.odb.def >> $(TILE_WORK)/place.log 2>&1
	cp $(TILE_BASE)/3_6_place_repair_timing.odb.def $@

sdd_tile-place: $(TILE_WORK)/placed.def

# Abstract and slow, typical and fast timing views of the placed tile,
# for the top's placement before the tile is routed. CI, which routes no
# tile, writes them where the routed views would stand.
PLACED_VIEWS ?= $(TILE_WORK)/views_placed
sdd_tile-placed-views: $(TILE_WORK)/placed.def
	for corner in slow typical fast; do \
	  $(TILE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/sdd_tile/views.tcl CORNERS=$$corner VIEW_STAGE=3_6_place_repair_timing \
	    VIEW_DIR=$(PLACED_VIEWS) \
	    > $(TILE_WORK)/views_$$corner.log 2>&1 || { tail -20 $(TILE_WORK)/views_$$corner.log; exit 1; }; \
	done

# The tile's GDS is streamed again from the routed DEF as the macro's is,
# with each kit cell once and without time stamps, so that a clean build
# gives the same bytes. The flow's file stays as 6_1_merged.gds.
TILE_CELL_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_STREAM_LOG = $(TILE_WORK)/logs/asap7/sdd_tile/base/6_2_stream.log

sdd_tile-route: $(TILE_WORK)/placed.def
	$(TILE_FLOW) finish > $(TILE_WORK)/route.log 2>&1 || { tail -30 $(TILE_WORK)/route.log; exit 1; }
	$(TILE_FLOW) 6_final.odb.def >> $(TILE_WORK)/route.log 2>&1
	cp $(TILE_BASE)/6_final.odb.def $(TILE_BASE)/6_final.def
	klayout -zz -r scripts/gds_stream.py -rd tech=$(TILE_WORK)/objects/asap7/sdd_tile/base/klayout.lyt \
	  -rd def_file=$(TILE_BASE)/6_final.def -rd top=sdd_tile -rd cells="$(TILE_CELL_GDS)" \
	  -rd out=$(TILE_BASE)/6_final.gds > $(TILE_STREAM_LOG) 2>&1 || { tail -5 $(TILE_STREAM_LOG); exit 1; }

sdd_tile-views: sdd_tile-route
	for corner in slow typical fast; do \
	  $(TILE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/sdd_tile/views.tcl CORNERS=$$corner \
	    > $(TILE_WORK)/views_$$corner.log 2>&1 || { tail -20 $(TILE_WORK)/views_$$corner.log; exit 1; }; \
	done

sdd_tile-equivalence: $(TILE_WORK)/placed.def
	$(EQUIVALENCE_OF) sdd_tile $(TILE_BASE)/3_6_place_repair_timing.odb clk

sdd_tile-early: $(TILE_WORK)/placed.def
	signoff run signoff/sdd_tile.toml --early $(TILE_WORK)/placed.def -j $(SIGNOFF_CORES) --out build/signoff/sdd_tile.early

# ----------------------------------------------------------------------
# Tile: trial metal-only ECO on the spare cells
# ----------------------------------------------------------------------

.PHONY: sdd_tile-eco-trial sdd_tile-eco-trial-signoff

# The ECO starts from the routed release database and writes a flow
# variant of its own, so the release build stays as it is. The flow's
# final report step then writes the variant's database, DEF and netlist,
# and its GDS is streamed as the release's is.
ECO_CORES        ?= 4
TILE_ECO_START   ?= $(TILE_BASE)
TILE_ECO_PATCH   ?= $(ROOT)/eco/sdd_tile_trial.eco
TILE_ECO_LAYERS  ?= M2-M4
TILE_ECO_VARIANT := eco_trial
TILE_ECO_RESULTS := $(TILE_WORK)/results/asap7/sdd_tile/$(TILE_ECO_VARIANT)
TILE_ECO_LOG     := $(TILE_WORK)/$(TILE_ECO_VARIANT).log
TILE_ECO_FLOW     = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/sdd_tile/config.mk \
  WORK_HOME=$(TILE_WORK) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(TILE_ECO_VARIANT)

sdd_tile-eco-trial:
	$(call require,$(TILE_ECO_START)/6_final.odb $(TILE_ECO_START)/6_final.sdc)
	rm -rf $(foreach folder,results logs reports objects,$(TILE_WORK)/$(folder)/asap7/sdd_tile/$(TILE_ECO_VARIANT))
	$(TILE_ECO_FLOW) run RUN_SCRIPT=$(ROOT)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START=$(TILE_ECO_START)/6_final.odb ECO_SDC=$(TILE_ECO_START)/6_final.sdc \
	  ECO_PATCH=$(TILE_ECO_PATCH) ECO_LAYERS=$(TILE_ECO_LAYERS) > $(TILE_ECO_LOG) 2>&1 || { tail -20 $(TILE_ECO_LOG); exit 1; }
	$(TILE_ECO_FLOW) do-6_report >> $(TILE_ECO_LOG) 2>&1 || { tail -20 $(TILE_ECO_LOG); exit 1; }
	$(TILE_ECO_FLOW) 6_final.odb.def do-klayout_tech do-klayout >> $(TILE_ECO_LOG) 2>&1
	cp $(TILE_ECO_RESULTS)/6_final.odb.def $(TILE_ECO_RESULTS)/6_final.def
	klayout -zz -r scripts/gds_stream.py -rd tech=$(TILE_WORK)/objects/asap7/sdd_tile/$(TILE_ECO_VARIANT)/klayout.lyt \
	  -rd def_file=$(TILE_ECO_RESULTS)/6_final.def -rd top=sdd_tile -rd cells="$(TILE_CELL_GDS)" \
	  -rd out=$(TILE_ECO_RESULTS)/6_final.gds >> $(TILE_ECO_LOG) 2>&1 || { tail -5 $(TILE_ECO_LOG); exit 1; }
	cat $(TILE_WORK)/reports/asap7/sdd_tile/$(TILE_ECO_VARIANT)/eco.rpt

# As at the release levels, the run writes its figures to the record
sdd_tile-eco-trial-signoff:
	signoff run signoff/sdd_tile_eco_trial.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/sdd_tile.eco_trial

# ----------------------------------------------------------------------
# Top: placement is in the tool layer's annex_sdd.mk
# ----------------------------------------------------------------------

# After annex_sdd-place
annex_sdd-early:
	cp $(TOP_BASE)/3_place.def $(TOP_WORK)/placed.def
	signoff run signoff/annex_sdd.toml --early $(TOP_WORK)/placed.def -j $(SIGNOFF_CORES) --out build/signoff/annex_sdd.early

# ----------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------

check_floorplan = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_CONFIG=flow/$(1)/config.mk CHECK_LEFS="$(3)" \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

check-floorplan:
	$(call check_floorplan,sdd_tile,$(TILE_WORK)/placed.def,$(CELL_LEFS)) | grep -v '^\[INFO'
	$(call check_floorplan,annex_sdd,$(TOP_WORK)/placed.def,$(CELL_LEFS) $(ASAP7_LEF)/fakeregfile_128x64.lef $(TILE_WORK)/views/sdd_tile.lef) | grep -v '^\[INFO'

# The check must reject a tile whose clock pin has moved to the west edge
check-floorplan-fault:
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && /- clk / { clock = 1 } \
	  clock && /FIXED|PLACED/ { sub(/\( [0-9]+ [0-9]+ \)/, "( 12 30000 )"); clock = 0 } { print }' \
	  $(TILE_WORK)/placed.def > build/stamps/fault_clock_west.def
	if $(call check_floorplan,sdd_tile,build/stamps/fault_clock_west.def,$(CELL_LEFS)) | grep -E '^(FAIL|[0-9]+ passed)'; then \
	  echo "check-floorplan passed a tile with its clock pin on the west edge"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------

picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=build/stamps/$(2).png PICTURE_LEFS="$(3)" \
  openroad -exit -no_init -no_splash flow/common/picture.tcl > build/stamps/$(2)_picture.log 2>&1 && \
  convert build/stamps/$(2).png -resize 400x400 -colors 64 PNG8:doc/pictures/$(2).png

pictures:
	$(call picture,$(TILE_BASE)/6_final.def,sdd_tile,)
	$(call picture,$(TOP_BASE)/6_final.def,annex_sdd,$(TILE_WORK)/views/sdd_tile.lef $(ASAP7_LEF)/fakeregfile_128x64.lef)

# ----------------------------------------------------------------------
# Cell counts against the estimates
# ----------------------------------------------------------------------

CENSUS_RUNS  := --tile-run sdd_tile-10 --top-run annex_sdd-26
CENSUS_LEFS  := $(CELL_LEFS) $(ASAP7_LEF)/fakeregfile_128x64.lef $(TILE_WORK)/views/sdd_tile.lef
CENSUS_FAULT := build/stamps/cell_census_fault
cell_census = python3 scripts/cell_census.py $(CENSUS_RUNS) $(addprefix --lef ,$(CENSUS_LEFS)) \
  --tile-netlist $(TILE_WORK)/synth/sdd_tile.v --tile-def $(TILE_BASE)/6_final.def \
  --top-netlist $(TOP_WORK)/synth/annex_sdd.v --top-def $(1)

.PHONY: cell-census cell-census-check cell-census-fault

cell-census:
	mkdir -p build/stamps
	$(call cell_census,$(TOP_BASE)/6_final.def) --output build/stamps/cell_census.rst

# The specification must hold the table exactly as generated
cell-census-check:
	$(call cell_census,$(TOP_BASE)/6_final.def) --compare doc/specification.rst --output /dev/null

# A top layout with one more cell, whose name no rule knows, and a copy of
# the specification with one total changed
cell-census-fault:
	mkdir -p $(CENSUS_FAULT)
	awk '/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS " $$2 + 1 " ;"; \
	  print "    - spare_0 BUFx2_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;"; next } { print }' \
	  $(TOP_BASE)/6_final.def > $(CENSUS_FAULT)/annex_sdd.def
	scripts/expect_failure.sh $@ 'cell_census/unclassified' $(CENSUS_FAULT)/unclassified.log \
	  $(call cell_census,$(CENSUS_FAULT)/annex_sdd.def) --output /dev/null
	perl -pe 's/^(Total\s+)(\d)/$$1 . ($$2 % 9 + 1)/e' doc/specification.rst > $(CENSUS_FAULT)/specification.rst
	! cmp -s doc/specification.rst $(CENSUS_FAULT)/specification.rst
	scripts/expect_failure.sh $@ 'cell_census/compare' $(CENSUS_FAULT)/compare.log \
	  $(call cell_census,$(TOP_BASE)/6_final.def) --compare $(CENSUS_FAULT)/specification.rst --output /dev/null

# ----------------------------------------------------------------------
# Sign-off: every level from a clean checkout to GDS, the command, and the
# project's own checks
# ----------------------------------------------------------------------

.PHONY: signoff signoff-release annex_sdd-layout handoff release-views

SIGNOFF_FLAGS ?= --record
VIEWS_SIGNOFF := build/signoff/annex_sdd.views

annex_sdd-layout: sdd_tile-views
	$(MAKE) -f tools/annex_sdd.mk annex_sdd-place annex_sdd-cts annex_sdd-route annex_sdd-final

# The top's Liberty views are written from its extracted parasitics, and
# its whole run holds them equal to the committed ones. A run of the
# parasitics alone gives their SPEF first, so that the views stand built
# before the run that compares them.
signoff: sdd_tile-views annex_sdd-layout
	signoff run signoff/sdd_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || true
	signoff run signoff/annex_sdd.toml --only parasitics -j $(SIGNOFF_CORES) --out $(VIEWS_SIGNOFF)
	rm -rf $(HANDOFF)
	$(MAKE) handoff CHECK_TOP_SIGNOFF=$(VIEWS_SIGNOFF)
	signoff run signoff/annex_sdd.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || true
	$(MAKE) own-checks
	grep -h '"verdict"' build/signoff/sdd_tile/report.json build/signoff/annex_sdd/report.json

# The release bars, after make signoff: each level again with --release,
# which compares its figures with the record that make signoff wrote. A
# folder of their own keeps the reports that the own checks read.
signoff-release:
	signoff run signoff/sdd_tile.toml -j $(SIGNOFF_CORES) --release --out build/signoff/sdd_tile.release || true
	signoff run signoff/annex_sdd.toml -j $(SIGNOFF_CORES) --release --out build/signoff/annex_sdd.release || true
	grep -h '"verdict"' build/signoff/sdd_tile.release/report.json build/signoff/annex_sdd.release/report.json

# ----------------------------------------------------------------------
# Hand-off views of the macro for the DSP team
# ----------------------------------------------------------------------

HANDOFF        := $(HANDOFF_VIEWS)
HANDOFF_HEADER := Written by make handoff
RELEASE        := release
HANDOFF_SPEFS  := $(foreach level,annex_sdd sdd_tile,$(foreach corner,SS TT FF,$(level)_$(corner).spef))
HANDOFF_SDCS   := $(foreach mode,func shift,$(foreach corner,SS TT FF,annex_sdd_$(mode)_$(corner).sdc))
HANDOFF_RUN    := annex_sdd-26
RELEASE_VIEWS  := annex_sdd.lef annex_sdd_slow.lib annex_sdd_typical.lib annex_sdd_fast.lib \
  $(HANDOFF_SDCS) annex_sdd_pin_order.txt annex_sdd_clock_latency.rpt

# Text views begin with a line naming this target, in the comment of
# their format, in place of the writer's own line. The parasitics lose
# their extraction date, so that the same layout gives the same bytes.
# The constraints come one file a mode and corner, with the shared port
# constraints inlined and the reference clock arrivals as numbers.
handoff: macro-views macro-lef clock-latency clock-reference
	$(call require,$(CHECK_TOP_GDS) $(CHECK_TILE_GDS) $(CHECK_TOP_DEF) $(CHECK_TOP_FINAL_V) $(CHECK_TILE_FINAL_V))
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)

	{ echo "# $(HANDOFF_HEADER)"; sed '/^# generated-by: /d' $(CHECK_MACRO_LEF); } > $(HANDOFF)/annex_sdd.lef
	for view in slow typical fast; do \
	  { echo "/* $(HANDOFF_HEADER) */"; sed '/^\/\* generated-by: .*\*\/$$/d' $(CHECK_MACRO_VIEWS)/annex_sdd_$$view.lib; } \
	    > $(HANDOFF)/annex_sdd_$$view.lib; \
	done

	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    python3 scripts/handoff_sdc.py --mode-sdc constraints/annex_sdd_$$mode.sdc \
	      --ports-sdc constraints/annex_sdd_ports.sdc --reference <(cat $(CLOCK_REFERENCE)/reference_*.txt) \
	      --mode $$mode --corner $$corner --run $(HANDOFF_RUN) --header "$(HANDOFF_HEADER)" \
	      --out $(HANDOFF)/annex_sdd_$${mode}_$$corner.sdc; \
	    grep -q '^set_load 4 \[all_outputs\]$$' $(HANDOFF)/annex_sdd_$${mode}_$$corner.sdc; \
	  done; \
	done

	python3 scripts/pin_order.py $(CHECK_TOP_DEF) $(HANDOFF)/pin_order.txt
	{ echo "# $(HANDOFF_HEADER)"; cat $(HANDOFF)/pin_order.txt; } > $(HANDOFF)/annex_sdd_pin_order.txt
	rm $(HANDOFF)/pin_order.txt

	python3 scripts/clock_report.py --reference <(cat $(CLOCK_REFERENCE)/reference_func_*.txt) \
	  --latency <(cat $(CLOCK_LATENCY)/latency_*.txt) --run $(HANDOFF_RUN) --header "$(HANDOFF_HEADER)" \
	  > $(HANDOFF)/annex_sdd_clock_latency.rpt

	cp $(CHECK_TOP_GDS) $(HANDOFF)/annex_sdd.gds
	cp $(CHECK_TILE_GDS) $(HANDOFF)/sdd_tile.gds
	cat $(CHECK_TOP_FINAL_V) $(CHECK_TILE_FINAL_V) > $(HANDOFF)/annex_sdd.v
	for corner in SS TT FF; do \
	  sed '1,20s/^\*DATE .*/*DATE ""/' $(subst CORNER,$$corner,$(CHECK_TOP_SPEFS)) > $(HANDOFF)/annex_sdd_$$corner.spef; \
	  sed '1,20s/^\*DATE .*/*DATE ""/' $(subst CORNER,$$corner,$(CHECK_TILE_SPEFS)) > $(HANDOFF)/sdd_tile_$$corner.spef; \
	done

# Commit-ready text views and the manifest of every view, from the last
# make handoff. The GDS, netlist and parasitics stay in the build.
release-views:
	@for view in $(RELEASE_VIEWS) annex_sdd.gds sdd_tile.gds annex_sdd.v $(HANDOFF_SPEFS); do \
	  [ -s $(HANDOFF)/$$view ] || { echo "$(HANDOFF)/$$view is missing, run make handoff first"; exit 1; }; \
	done
	mkdir -p $(RELEASE)
	cp $(addprefix $(HANDOFF)/,$(RELEASE_VIEWS)) $(RELEASE)/
	{ echo "# Written by make release-views"; \
	  echo "# SHA-256, size in bytes and name of each hand-off view in $(HANDOFF)"; \
	  python3 scripts/manifest.py write --folder $(HANDOFF); } > $(RELEASE)/MANIFEST.new
	mv $(RELEASE)/MANIFEST.new $(RELEASE)/MANIFEST

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

ci: function cases-check cases-check-fault sdd_tile-equivalence sdd_tile-early sdd_tile-placed-views annex_sdd-early check-floorplan check-floorplan-fault

clean:
	rm -rf build/sdd_tile build/annex_sdd build/signoff build/stamps
