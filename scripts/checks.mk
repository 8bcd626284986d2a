# ----------------------------------------------------------------------
# checks.mk    Own checks of the macro and their fault cases
# ----------------------------------------------------------------------

include tools/checks.mk

comma := ,

CHECKS_WORK  ?= build/checks
CHECKS_FAULT := $(CHECKS_WORK)/faults
CHECK_ASAP7  := $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

CHECK_TILE_RESULTS ?= build/sdd_tile/results/asap7/sdd_tile/base
CHECK_TOP_RESULTS  ?= build/annex_sdd/results/asap7/annex_sdd/base
CHECK_TILE_DB      ?= $(CHECK_TILE_RESULTS)/6_final.odb
CHECK_TOP_DB       ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_TILE_DEF     ?= $(CHECK_TILE_RESULTS)/6_final.def
CHECK_TOP_DEF      ?= $(CHECK_TOP_RESULTS)/6_final.def
CHECK_TILE_GDS     ?= $(CHECK_TILE_RESULTS)/6_final.gds
CHECK_TOP_GDS      ?= $(CHECK_TOP_RESULTS)/6_final.gds
CHECK_TILE_VIEWS   ?= build/sdd_tile/views
CHECK_TILE_SIGNOFF ?= build/signoff/sdd_tile
CHECK_TOP_SIGNOFF  ?= build/signoff/annex_sdd
CHECK_TILE_FINAL_V ?= $(CHECK_TILE_SIGNOFF)/layout/final.v
CHECK_TOP_FINAL_V  ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
CHECK_TILE_SPEFS   ?= $(CHECK_TILE_SIGNOFF)/parasitics/CORNER.spef
CHECK_TOP_SPEFS    ?= $(CHECK_TOP_SIGNOFF)/parasitics/CORNER.spef
CHECK_MACRO_VIEWS  ?= $(CHECKS_WORK)/views
CHECK_MACRO_LEF    ?= $(CHECK_MACRO_VIEWS)/annex_sdd.lef
CHECK_FUNC_SDC     ?= constraints/annex_sdd_func.sdc
CHECK_SHIFT_SDC    ?= constraints/annex_sdd_shift.sdc
RESET_X_SEED       ?= 1

CHECK_CELL_LEFS = $(foreach vt,R L SL,$(CHECK_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Liberty files of a corner (SS, TT or FF), the SRAM's typical view last.
# The releases are the platform's own, since the kit holds a second
# release of some groups.
check_lib_releases = AO:211120 INVBUF:220122 OA:211120 SEQ:220123 SIMPLE:211120
check_libs = $(foreach vt,R L SL,$(foreach entry,$(check_lib_releases), \
  $(wildcard $(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_$(firstword $(subst :, ,$(entry)))_$(vt)VT_$(1)_nldm_$(lastword $(subst :, ,$(entry))).lib*))) \
  $(CHECK_ASAP7)/lib/NLDM/fakeregfile_128x64.lib

# The kit's register groups with the condition taken off the clock arcs
# of the clock gates, as the sign-off reads them. With the condition,
# OpenSTA passes no edge through a gate whose SE is held at 1, so that
# in shift mode every register behind a gate is left unclocked. Run-time
# copies in the build, written by kit-libs.
GATED_LIBS := $(CHECKS_WORK)/kit_libs
gated_libs = $(foreach lib,$(call check_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(GATED_LIBS)/$(notdir $(lib)),$(lib)))

kit-libs:
	mkdir -p $(GATED_LIBS)
	for lib in $(foreach corner,SS TT FF,$(foreach lib,$(call check_libs,$(corner)),$(if $(findstring _SEQ_,$(lib)),$(lib)))); do \
	  awk '/^[ \t]*(timing|internal_power|leakage_power|pin) *\(/ { group = $$1; typed = 0 } \
	    /^[ \t]*timing_type *: *combinational/ { typed = 1 } \
	    group ~ /^timing/ && typed && /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";/ { sub(/when : .*/, ""); removed++ } \
	    { print } END { if (!removed) exit 1 }' $$lib > $(GATED_LIBS)/$$(basename $$lib); \
	done

# Both levels' routed netlists and parasitics of a corner, linked flat.
# CORNER in a parasitics file name stands for SS, TT or FF.
flat_env = CHECK_SDC= CHECK_TOP= CHECK_CORNER=$(1) CHECK_LIBS="$(strip $(call check_libs,$(1)))" \
  CHECK_TOP_NETLIST=$(CHECK_TOP_FINAL_V) CHECK_TOP_SPEF=$(subst CORNER,$(1),$(CHECK_TOP_SPEFS)) \
  CHECK_TILE_NETLIST=$(CHECK_TILE_FINAL_V) CHECK_TILE_SPEF=$(subst CORNER,$(1),$(CHECK_TILE_SPEFS))
flat_files = $(CHECK_TOP_FINAL_V) $(CHECK_TILE_FINAL_V) \
  $(foreach corner,$(1),$(subst CORNER,$(corner),$(CHECK_TOP_SPEFS) $(CHECK_TILE_SPEFS)))

# A missing input fails the target with its name
require = @for file in $(1); do [ -e "$$file" ] || { echo "FAIL $@: $$file does not exist"; echo "0 passed, 1 failed"; exit 1; }; done

run_check = scripts/run_check.sh
expect_failure = scripts/expect_failure.sh

OWN_CHECKS = scan-shift reset-x slvt-share clock-tree flat-timing tile-channels \
  apb-feedthrough apb-stack lef-abutment keepout keepout-route ir-sum liberty-vs-layout tile-gds \
  handoff-manifest handoff-sdc power-classes spare-reach

.PHONY: own-checks own-checks-faults $(OWN_CHECKS) $(addsuffix -fault,$(OWN_CHECKS)) \
  check-netlists macro-lef macro-views apb-arcs clock-latency clock-reference kit-libs power-classes-check

# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "own checks failed:$$failed"; exit 1; }

own-checks-faults:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check-fault"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check-fault || failed="$$failed $$check-fault"; \
	done; \
	[ -z "$$failed" ] || { echo "fault cases failed:$$failed"; exit 1; }

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------

SCAN_TILE_NETLIST := $(CHECKS_WORK)/netlists/sdd_tile.v
SCAN_TOP_NETLIST  := $(CHECKS_WORK)/netlists/annex_sdd.v

scan_shift = python3 scripts/scan_shift.py --cell-models $(CHECK_ASAP7)/verilog/stdcell \
  --simulate '$(CHECK_SIMULATE_NETLIST)'
scan_shift_tile = $(scan_shift) --top sdd_tile --chains 2 --hold rst_n=1
scan_shift_top  = $(scan_shift) --top annex_sdd --chains 17 --clocks clk$(comma)pclk \
  --hold rst_n=1 --hold presetn=1 --model rtl/macros/fakeregfile_128x64.sv

# The top's chains pass through the tiles' own stitched netlist, since
# the tile's RTL has no chains.
check-netlists:
	$(call require,$(CHECK_TILE_DB) $(CHECK_TOP_DB))
	mkdir -p $(CHECKS_WORK)/netlists
	NETLIST_DB=$(CHECK_TILE_DB) NETLIST_OUT=$(SCAN_TILE_NETLIST) $(CHECK_TIMER) scripts/write_netlist.tcl \
	  > $(SCAN_TILE_NETLIST).log 2>&1 || { tail -5 $(SCAN_TILE_NETLIST).log; exit 1; }
	NETLIST_DB=$(CHECK_TOP_DB) NETLIST_OUT=$(SCAN_TOP_NETLIST) $(CHECK_TIMER) scripts/write_netlist.tcl \
	  > $(SCAN_TOP_NETLIST).log 2>&1 || { tail -5 $(SCAN_TOP_NETLIST).log; exit 1; }

scan-shift: check-netlists
	@status=0; \
	$(run_check) $(CHECKS_WORK)/scan-shift-tile.log $(scan_shift_tile) --netlist $(SCAN_TILE_NETLIST) \
	  --work $(CHECKS_WORK)/scan_tile || status=1; \
	$(run_check) $(CHECKS_WORK)/scan-shift-top.log $(scan_shift_top) --netlist $(SCAN_TOP_NETLIST) \
	  --netlist $(SCAN_TILE_NETLIST) --work $(CHECKS_WORK)/scan_top || status=1; \
	exit $$status

# The first scan flop of the tile netlist with its scan enable tied low
scan-shift-fault: check-netlists
	mkdir -p $(CHECKS_FAULT)
	perl -pe 'if (!$$done && s/\.SE\([^)]*\)/.SE(1'"'"'b0)/) { $$done = 1 }' $(SCAN_TILE_NETLIST) \
	  > $(CHECKS_FAULT)/sdd_tile_scan_enable_low.v
	@$(expect_failure) $@ 'scan_shift/chain[0-9]+' $(CHECKS_FAULT)/scan-shift.log \
	  $(scan_shift_tile) --netlist $(CHECKS_FAULT)/sdd_tile_scan_enable_low.v --work $(CHECKS_FAULT)/scan_tile

# ----------------------------------------------------------------------
# Known control outputs after reset, RTL in four states
# ----------------------------------------------------------------------

# The clock gate wrapper instantiates the kit's ICG, whose model is read
# from the platform.
reset_x_files = { echo $(CHECK_ASAP7)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
  python3 -c "import json; [print(f) for f in json.load(open('designs/annex_sdd.json'))['files']]"; \
  echo rtl/macros/fakeregfile_128x64.sv; echo scripts/reset_x_tb.sv; }

reset-x:
	mkdir -p $(CHECKS_WORK)/reset_x
	$(reset_x_files) > $(CHECKS_WORK)/reset_x/files.f
	@$(run_check) $(CHECKS_WORK)/reset-x.log $(call CHECK_SIMULATE_RTL,reset_x_tb,$(CHECKS_WORK)/reset_x/files.f,$(RESET_X_SEED))

# The output valid register without its reset
reset-x-fault:
	mkdir -p $(CHECKS_FAULT)/reset_x
	sed 's/out_valid <= write;/out_valid <= write | out_valid;/' rtl/sdd_deinterleaver.sv > $(CHECKS_FAULT)/reset_x/sdd_deinterleaver.sv
	@grep -q 'write | out_valid' $(CHECKS_FAULT)/reset_x/sdd_deinterleaver.sv || \
	  { echo "FAIL $@: the output valid register of rtl/sdd_deinterleaver.sv was not found"; exit 1; }
	$(reset_x_files) | sed 's|^rtl/sdd_deinterleaver.sv$$|$(CHECKS_FAULT)/reset_x/sdd_deinterleaver.sv|' \
	  > $(CHECKS_FAULT)/reset_x/files.f
	@$(expect_failure) $@ 'reset_x/core' $(CHECKS_FAULT)/reset-x.log \
	  $(call CHECK_SIMULATE_RTL,reset_x_tb,$(CHECKS_FAULT)/reset_x/files.f,$(RESET_X_SEED))

# ----------------------------------------------------------------------
# SLVT share of the whole macro
# ----------------------------------------------------------------------

slvt-share:
	$(call require,$(CHECK_TOP_DEF) $(CHECK_TILE_DEF))
	@$(run_check) $(CHECKS_WORK)/slvt-share.log python3 scripts/slvt_share.py \
	  --top-def $(CHECK_TOP_DEF) --tile-def $(CHECK_TILE_DEF)

# A tile whose RVT cells all became SLVT
slvt-share-fault:
	$(call require,$(CHECK_TOP_DEF) $(CHECK_TILE_DEF))
	mkdir -p $(CHECKS_FAULT)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_TILE_DEF) > $(CHECKS_FAULT)/sdd_tile_slvt.def
	@$(expect_failure) $@ 'slvt_share/macro' $(CHECKS_FAULT)/slvt-share.log python3 scripts/slvt_share.py \
	  --top-def $(CHECK_TOP_DEF) --tile-def $(CHECKS_FAULT)/sdd_tile_slvt.def

# ----------------------------------------------------------------------
# Clock insertion and skew, and setup and hold, flat
# ----------------------------------------------------------------------

clock-tree:
	$(call require,$(call flat_files,SS FF))
	@status=0; \
	env $(call flat_env,SS) CHECK_SDC=$(CHECK_FUNC_SDC) \
	  $(run_check) $(CHECKS_WORK)/clock-tree-SS.log $(CHECK_TIMER) scripts/clock_tree.tcl || status=1; \
	env $(call flat_env,FF) CHECK_SDC=$(CHECK_FUNC_SDC) \
	  $(run_check) $(CHECKS_WORK)/clock-tree-FF.log $(CHECK_TIMER) scripts/clock_tree.tcl || status=1; \
	exit $$status

# Insertion from the clk and pclk pins for the hand-off's clock report
CLOCK_LATENCY := $(CHECKS_WORK)/clock_latency

clock_latency = env $(call flat_env,$(1)) CHECK_SDC=$(CHECK_FUNC_SDC) CHECK_LATENCY=$(CLOCK_LATENCY)/latency_$(1).txt \
  $(run_check) $(CLOCK_LATENCY)/latency-$(1).log $(CHECK_TIMER) scripts/clock_latency.tcl

clock-latency:
	$(call require,$(call flat_files,SS TT FF))
	rm -rf $(CLOCK_LATENCY)
	mkdir -p $(CLOCK_LATENCY)
	@$(call clock_latency,SS)
	@$(call clock_latency,TT)
	@$(call clock_latency,FF)

# Reference arrivals of the port budgets for the hand-off constraints:
# each mode and corner read as the sign-off reads it, on its database
# with the tiles by their Liberty
CLOCK_REFERENCE := $(CHECKS_WORK)/clock_reference
CHECK_TOP_SIGNOFF_DB = $(CHECK_TOP_SIGNOFF)/layout/final.odb
reference_libs = $(call gated_libs,$(1)) $(CHECK_TILE_VIEWS)/sdd_tile_$(call view_name,$(1)).lib

clock_reference = env CHECK_LIBS="$(strip $(call reference_libs,$(2)))" CHECK_DB=$(CHECK_TOP_SIGNOFF_DB) \
  CHECK_SPEF=$(subst CORNER,$(2),$(CHECK_TOP_SPEFS)) CHECK_SDC=constraints/annex_sdd_$(1).sdc \
  CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_REFERENCE=$(CLOCK_REFERENCE)/reference_$(1)_$(2).txt \
  $(run_check) $(CLOCK_REFERENCE)/reference-$(1)-$(2).log openroad -threads 1 -exit -no_init -no_splash scripts/clock_reference.tcl

clock-reference: kit-libs
	$(call require,$(CHECK_TOP_SIGNOFF_DB) $(foreach corner,SS TT FF,$(subst CORNER,$(corner),$(CHECK_TOP_SPEFS))))
	rm -rf $(CLOCK_REFERENCE)
	mkdir -p $(CLOCK_REFERENCE)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,SS TT FF,$(call clock_reference,$(mode),$(corner)) & )) \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	exit $$status

flat_timing = env $(call flat_env,$(1)) CHECK_MODE=$(2) CHECK_SDC=$(3) \
  $(run_check) $(CHECKS_WORK)/flat-timing-$(2)-$(1).log $(CHECK_TIMER) scripts/flat_timing.tcl

flat-timing:
	$(call require,$(call flat_files,SS FF))
	@status=0; \
	$(call flat_timing,SS,func,$(CHECK_FUNC_SDC)) || status=1; \
	$(call flat_timing,SS,shift,$(CHECK_SHIFT_SDC)) || status=1; \
	$(call flat_timing,FF,func,$(CHECK_FUNC_SDC)) || status=1; \
	$(call flat_timing,FF,shift,$(CHECK_SHIFT_SDC)) || status=1; \
	exit $$status

# Tile parasitics twenty times too large, at SS
heavy_tile_spef = $(CHECKS_FAULT)/sdd_tile_heavy_SS.spef
write_heavy_tile_spef = mkdir -p $(CHECKS_FAULT) && \
  perl -pe 'if (/^\*CAP/) { $$c = 1 } elsif (/^\*(RES|CONN|END|D_NET)/) { $$c = 0 } \
  elsif ($$c && /^\d+\s/) { s/([\d.eE+-]+)(\s*)$$/($$1 * 20) . $$2/e }' \
  $(subst CORNER,SS,$(CHECK_TILE_SPEFS)) > $(heavy_tile_spef)

clock-tree-fault:
	$(call require,$(call flat_files,SS))
	$(write_heavy_tile_spef)
	@$(expect_failure) $@ 'clock_tree/(insertion|skew)/SS' $(CHECKS_FAULT)/clock-tree.log \
	  env $(call flat_env,SS) CHECK_TILE_SPEF=$(heavy_tile_spef) CHECK_SDC=$(CHECK_FUNC_SDC) \
	  $(CHECK_TIMER) scripts/clock_tree.tcl

flat-timing-fault:
	$(call require,$(call flat_files,SS))
	$(write_heavy_tile_spef)
	@$(expect_failure) $@ 'flat_timing/setup/func/SS' $(CHECKS_FAULT)/flat-timing.log \
	  env $(call flat_env,SS) CHECK_TILE_SPEF=$(heavy_tile_spef) CHECK_MODE=func CHECK_SDC=$(CHECK_FUNC_SDC) \
	  $(CHECK_TIMER) scripts/flat_timing.tcl

# ----------------------------------------------------------------------
# Tile utilization and channels
# ----------------------------------------------------------------------

tile_channels = python3 scripts/tile_channels.py --tile-def $(CHECK_TILE_DEF) \
  $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_TILE_VIEWS)/sdd_tile.lef)

tile-channels:
	$(call require,$(CHECK_TILE_DEF) $(CHECK_TOP_DEF) $(CHECK_TILE_VIEWS)/sdd_tile.lef)
	@$(run_check) $(CHECKS_WORK)/tile-channels.log $(tile_channels) --top-def $(CHECK_TOP_DEF)

# Tile 7 moved 1 um east, widening its channel to tile 5
tile-channels-fault:
	$(call require,$(CHECK_TILE_DEF) $(CHECK_TOP_DEF) $(CHECK_TILE_VIEWS)/sdd_tile.lef)
	mkdir -p $(CHECKS_FAULT)
	perl -pe 's/(g_tile\\\[7\\\]\.u_tile\s+sdd_tile\s+\+\s+\w+\s+\(\s*)(\d+)/$$1 . ($$2 + 1000)/e' \
	  $(CHECK_TOP_DEF) > $(CHECKS_FAULT)/annex_sdd_tile_moved.def
	@$(expect_failure) $@ 'tile_channels/channels' $(CHECKS_FAULT)/tile-channels.log \
	  $(tile_channels) --top-def $(CHECKS_FAULT)/annex_sdd_tile_moved.def

# ----------------------------------------------------------------------
# APB feedthrough and stack of eight copies
# ----------------------------------------------------------------------

APB_ARCS := $(CHECKS_WORK)/apb

apb_arcs = env $(call flat_env,$(1)) CHECK_APB_SDC=$(CHECK_FUNC_SDC) CHECK_ARCS=$(APB_ARCS)/arcs_$(1).tsv \
  $(run_check) $(APB_ARCS)/arcs-$(1).log $(CHECK_TIMER) scripts/apb_arcs.tcl

apb-arcs:
	$(call require,$(call flat_files,SS FF) $(CHECK_FUNC_SDC))
	mkdir -p $(APB_ARCS)
	@status=0; \
	$(call apb_arcs,SS) || status=1; \
	$(call apb_arcs,FF) || status=1; \
	exit $$status

apb_corners = $(foreach corner,SS FF,--arcs $(corner)=$(1)/arcs_$(corner).tsv)

apb-feedthrough: apb-arcs
	@$(run_check) $(CHECKS_WORK)/apb-feedthrough.log python3 scripts/apb_feedthrough.py $(call apb_corners,$(APB_ARCS))

apb-stack: apb-arcs
	@$(run_check) $(CHECKS_WORK)/apb-stack.log python3 scripts/apb_stack.py $(call apb_corners,$(APB_ARCS))

# The fault cases take the tables as they are, whether or not the run
# that wrote them passed.
apb_tables = -$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) apb-arcs

# pclk_s 0.9 ns behind pclk at SS; and, in a second table, the falling
# edge of one forward signal at FF 110 ps behind the earliest pclk_s,
# with its rising edge and the arc of both edges left in range.
apb-feedthrough-fault:
	$(apb_tables)
	$(call require,$(APB_ARCS)/arcs_SS.tsv $(APB_ARCS)/arcs_FF.tsv)
	mkdir -p $(CHECKS_FAULT)/apb $(CHECKS_FAULT)/apb_edge
	awk -F'\t' -v OFS='\t' '$$1 == "arc" && $$2 == "clock" { $$5 = 850; $$6 = 900 } { print }' \
	  $(APB_ARCS)/arcs_SS.tsv > $(CHECKS_FAULT)/apb/arcs_SS.tsv
	cp $(APB_ARCS)/arcs_FF.tsv $(CHECKS_FAULT)/apb/arcs_FF.tsv
	@$(expect_failure) $@ 'apb_feedthrough/clock/limit/SS' $(CHECKS_FAULT)/apb-feedthrough.log \
	  python3 scripts/apb_feedthrough.py $(call apb_corners,$(CHECKS_FAULT)/apb)
	cp $(APB_ARCS)/arcs_SS.tsv $(CHECKS_FAULT)/apb_edge/arcs_SS.tsv
	awk -F'\t' -v OFS='\t' 'FNR == NR { if ($$1 == "arc" && $$2 == "clock") clock = $$5; next } \
	  $$1 == "edge" && $$2 == "forward" && $$5 == "fall" && !done { $$7 = clock + 110; done = 1 } { print }' \
	  $(APB_ARCS)/arcs_FF.tsv $(APB_ARCS)/arcs_FF.tsv > $(CHECKS_FAULT)/apb_edge/arcs_FF.tsv
	@$(expect_failure) $@ 'apb_feedthrough/lead/FF' $(CHECKS_FAULT)/apb-feedthrough-edge.log \
	  python3 scripts/apb_feedthrough.py $(call apb_corners,$(CHECKS_FAULT)/apb_edge)

# Response OR stages of 0.7 ns at SS: each within the 0.8 ns limit, yet
# seven of them miss the read of copy 7
apb-stack-fault:
	$(apb_tables)
	$(call require,$(APB_ARCS)/arcs_SS.tsv $(APB_ARCS)/arcs_FF.tsv)
	mkdir -p $(CHECKS_FAULT)/apb
	awk -F'\t' -v OFS='\t' '$$1 == "arc" && $$2 == "return" { $$5 = 650; $$6 = 700 } { print }' \
	  $(APB_ARCS)/arcs_SS.tsv > $(CHECKS_FAULT)/apb/arcs_SS.tsv
	cp $(APB_ARCS)/arcs_FF.tsv $(CHECKS_FAULT)/apb/arcs_FF.tsv
	@$(expect_failure) $@ 'apb_stack/read_setup/SS' $(CHECKS_FAULT)/apb-stack.log \
	  python3 scripts/apb_stack.py $(call apb_corners,$(CHECKS_FAULT)/apb)

# ----------------------------------------------------------------------
# Abutment of two stacked copies
# ----------------------------------------------------------------------

macro-lef:
	$(call require,$(CHECK_TOP_DB))
	mkdir -p $(dir $(CHECK_MACRO_LEF))
	ABSTRACT_DB=$(CHECK_TOP_DB) ABSTRACT_OUT=$(CHECK_MACRO_LEF) $(CHECK_TIMER) scripts/write_abstract.tcl \
	  > $(CHECK_MACRO_LEF).log 2>&1 || { tail -5 $(CHECK_MACRO_LEF).log; exit 1; }

lef-abutment: macro-lef
	@$(run_check) $(CHECKS_WORK)/lef-abutment.log python3 scripts/lef_abutment.py --lef $(CHECK_MACRO_LEF)

# apb_s_paddr[3] moved 0.144 um east of its north twin
lef-abutment-fault: macro-lef
	mkdir -p $(CHECKS_FAULT)
	perl -0pe 's/(PIN apb_s_paddr\[3\].*?RECT\s+)([\d.]+)\s+([\d.]+)\s+([\d.]+)/$$1 . ($$2 + 0.144) . " $$3 " . ($$4 + 0.144)/se' \
	  $(CHECK_MACRO_LEF) > $(CHECKS_FAULT)/annex_sdd_pin_moved.lef
	@$(expect_failure) $@ 'lef_abutment/aligned' $(CHECKS_FAULT)/lef-abutment.log \
	  python3 scripts/lef_abutment.py --lef $(CHECKS_FAULT)/annex_sdd_pin_moved.lef

# ----------------------------------------------------------------------
# Static IR drop of both levels
# ----------------------------------------------------------------------

ir-sum:
	@$(run_check) $(CHECKS_WORK)/ir-sum.log python3 scripts/ir_sum.py \
	  --tile-report $(CHECK_TILE_SIGNOFF)/report.json --top-report $(CHECK_TOP_SIGNOFF)/report.json

# Reports of both levels whose drops add up to 3.1% on VSS, in the form
# of the sign-off report: the worst net as ir_drop_pct, and an item
# drop/NET for each net
ir_report = printf '{"figures": {"ir_drop_pct": %s}, "checks": {"ir": {"items": [ \
  {"name": "drop/VDD", "text": "%s %% (at most %s)"}, {"name": "drop/VSS", "text": "%s %% (at most %s)"}]}}}\n'

ir-sum-fault:
	mkdir -p $(CHECKS_FAULT)
	$(ir_report) 0.95 0.9 1 0.95 1 > $(CHECKS_FAULT)/ir_tile_report.json
	$(ir_report) 2.15 1.8 2 2.15 2 > $(CHECKS_FAULT)/ir_top_report.json
	@$(expect_failure) $@ 'ir_sum/VSS' $(CHECKS_FAULT)/ir-sum.log python3 scripts/ir_sum.py \
	  --tile-report $(CHECKS_FAULT)/ir_tile_report.json --top-report $(CHECKS_FAULT)/ir_top_report.json

# ----------------------------------------------------------------------
# Timing views of the macro against its routed port timing
# ----------------------------------------------------------------------

view_name = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

macro_view = env VIEW_TOP=annex_sdd VIEW_CORNER=$(call view_name,$(1)) VIEW_DB=$(CHECK_TOP_DB) \
  VIEW_LIBS="$(strip $(call check_libs,$(1))) $(CHECK_TILE_VIEWS)/sdd_tile_$(call view_name,$(1)).lib" \
  VIEW_SPEF=$(subst CORNER,$(1),$(CHECK_TOP_SPEFS)) VIEW_SDC=$(CHECK_MACRO_VIEWS)/annex_sdd_views.sdc \
  VIEW_OUT=$(CHECK_MACRO_VIEWS) $(CHECK_TIMER) scripts/macro_views.tcl > $(CHECK_MACRO_VIEWS)/views-$(1).log 2>&1 \
  || { tail -5 $(CHECK_MACRO_VIEWS)/views-$(1).log; exit 1; }

macro_view_inputs = $(CHECK_TOP_DB) $(foreach corner,SS TT FF,$(subst CORNER,$(corner),$(CHECK_TOP_SPEFS)) \
  $(CHECK_TILE_VIEWS)/sdd_tile_$(call view_name,$(corner)).lib)

# The views' constraints are the functional ones without the driving
# cells, which a view would otherwise count into every arc. One corner
# a session, so that each view keeps its own clock to output.
macro-views:
	$(call require,$(macro_view_inputs))
	mkdir -p $(CHECK_MACRO_VIEWS)
	grep -v '^set_driving_cell' $(CHECK_FUNC_SDC) > $(CHECK_MACRO_VIEWS)/annex_sdd_views.sdc
	$(call macro_view,SS)
	$(call macro_view,TT)
	$(call macro_view,FF)

PORT_TIMING := $(CHECKS_WORK)/ports

port_timing = env $(call flat_env,$(1)) CHECK_TRANSITION=20 CHECK_LOAD=4 CHECK_PORTS=$(PORT_TIMING)/ports_$(1).tsv \
  $(run_check) $(PORT_TIMING)/ports-$(1).log $(CHECK_TIMER) scripts/port_timing.tcl

# The asynchronous resets are bounded by a delay of their own in the
# constraints, and are left out.
view_pairs = --skip rst_n --skip presetn \
  $(foreach corner,$(2),--pair $(corner)=$(CHECK_MACRO_VIEWS)/annex_sdd_$(call view_name,$(1)).lib$(comma)$(PORT_TIMING)/ports_$(corner).tsv)

liberty-vs-layout: macro-views
	$(call require,$(call flat_files,SS TT FF))
	@status=0; \
	$(call port_timing,SS) || status=1; \
	$(call port_timing,TT) || status=1; \
	$(call port_timing,FF) || status=1; \
	$(run_check) $(CHECKS_WORK)/liberty-vs-layout.log python3 scripts/liberty_vs_layout.py \
	  $(call view_pairs,SS,SS) $(call view_pairs,TT,TT) $(call view_pairs,FF,FF) || status=1; \
	exit $$status

# The slow view offered as the fast one
liberty-vs-layout-fault: macro-views
	$(call require,$(call flat_files,FF))
	-@$(call port_timing,FF)
	$(call require,$(PORT_TIMING)/ports_FF.tsv)
	@$(expect_failure) $@ 'liberty_vs_layout/(setup|hold|late|early)/FF' $(CHECKS_FAULT)/liberty-vs-layout.log \
	  python3 scripts/liberty_vs_layout.py $(call view_pairs,SS,FF)

# ----------------------------------------------------------------------
# Tile layout inside the top's GDS
# ----------------------------------------------------------------------

# Every tile in the top's GDS holds the layout that the tile's own
# sign-off judged: taps, placements and drawn shapes.
tile-gds:
	$(call require,$(CHECK_TOP_GDS) $(CHECK_TILE_GDS))
	@$(run_check) $(CHECKS_WORK)/tile-gds.log python3 scripts/tile_gds.py \
	  --top-gds $(CHECK_TOP_GDS) --tile-gds $(CHECK_TILE_GDS)

# The tile's GDS with its first tap cell removed
tile-gds-fault:
	$(call require,$(CHECK_TOP_GDS) $(CHECK_TILE_GDS))
	mkdir -p $(CHECKS_FAULT)
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  next(i for i in layout.cell("sdd_tile").each_inst() if i.cell.name.startswith("TAPCELL")).delete(); \
	  layout.write(sys.argv[2])' $(CHECK_TILE_GDS) $(CHECKS_FAULT)/sdd_tile_tap_removed.gds
	@$(expect_failure) $@ 'tile_gds/(taps|placements)' $(CHECKS_FAULT)/tile-gds.log python3 scripts/tile_gds.py \
	  --top-gds $(CHECK_TOP_GDS) --tile-gds $(CHECKS_FAULT)/sdd_tile_tap_removed.gds

# ----------------------------------------------------------------------
# Hand-off constraints on the hand-off views alone
# ----------------------------------------------------------------------

# Each mode at SS and FF: the sign-off's port paths, timed in plain
# OpenSTA with the kit's Liberty, the hand-off netlist, parasitics and
# constraints, must keep the sign-off's slacks within 2 ps.
HANDOFF_TIMING := $(CHECKS_WORK)/handoff_timing
handoff_facts   = $(CHECK_TOP_SIGNOFF)/timing/$(1)/$(2)/sta.tsv

handoff_timing = python3 scripts/port_slacks.py paths --facts $(call handoff_facts,$(1),$(2)) \
    --out $(3)/paths_$(1)_$(2).txt > /dev/null && \
  env CHECK_LIBS="$(strip $(call gated_libs,$(2)))" CHECK_NETLIST=$(HANDOFF_VIEWS)/annex_sdd.v \
    CHECK_TOP_SPEF=$(HANDOFF_VIEWS)/annex_sdd_$(2).spef CHECK_TILE_SPEF=$(HANDOFF_VIEWS)/sdd_tile_$(2).spef \
    CHECK_SDC=$(4) CHECK_PATHS=$(3)/paths_$(1)_$(2).txt CHECK_SLACKS=$(3)/slacks_$(1)_$(2).tsv \
    CHECK_MODE=$(1) CHECK_CORNER=$(2) \
    $(run_check) $(3)/timing-$(1)-$(2).log sta -no_init -no_splash -exit scripts/handoff_timing.tcl

handoff_compare = $(run_check) $(3)/compare-$(1)-$(2).log python3 scripts/port_slacks.py compare \
  --facts $(call handoff_facts,$(1),$(2)) --slacks $(3)/slacks_$(1)_$(2).tsv --item $(1)/$(2)

HANDOFF_CHECKED = func:SS func:FF shift:SS shift:FF

handoff-sdc: kit-libs
	$(call require,$(HANDOFF_VIEWS)/annex_sdd.v $(foreach item,$(HANDOFF_CHECKED),$(call handoff_facts,$(firstword $(subst :, ,$(item))),$(lastword $(subst :, ,$(item))))))
	rm -rf $(HANDOFF_TIMING)
	mkdir -p $(HANDOFF_TIMING)
	@status=0; \
	$(foreach item,$(HANDOFF_CHECKED),$(call handoff_timing,$(firstword $(subst :, ,$(item))),$(lastword $(subst :, ,$(item))),$(HANDOFF_TIMING),$(HANDOFF_VIEWS)/annex_sdd_$(subst :,_,$(item)).sdc) & ) \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	$(foreach item,$(HANDOFF_CHECKED),$(call handoff_compare,$(firstword $(subst :, ,$(item))),$(lastword $(subst :, ,$(item))),$(HANDOFF_TIMING)) || status=1; ) \
	exit $$status

# The functional constraints at SS with the reference arrival of clk
# 5 ps late
handoff-sdc-fault: kit-libs
	$(call require,$(HANDOFF_VIEWS)/annex_sdd.v $(CLOCK_REFERENCE)/reference_func_SS.txt $(call handoff_facts,func,SS))
	rm -rf $(CHECKS_FAULT)/handoff_timing
	mkdir -p $(CHECKS_FAULT)/handoff_timing
	awk '$$1 == "clk" { $$5 += 5; $$6 += 5 } { print }' $(CLOCK_REFERENCE)/reference_func_SS.txt \
	  > $(CHECKS_FAULT)/handoff_timing/reference_func_SS.txt
	python3 scripts/handoff_sdc.py --mode-sdc constraints/annex_sdd_func.sdc --ports-sdc constraints/annex_sdd_ports.sdc \
	  --reference $(CHECKS_FAULT)/handoff_timing/reference_func_SS.txt --mode func --corner SS --run fault \
	  --header "fault case" --out $(CHECKS_FAULT)/handoff_timing/annex_sdd_func_SS.sdc
	-@$(call handoff_timing,func,SS,$(CHECKS_FAULT)/handoff_timing,$(CHECKS_FAULT)/handoff_timing/annex_sdd_func_SS.sdc)
	@$(expect_failure) $@ 'port_slacks/func/SS/(setup|hold)' $(CHECKS_FAULT)/handoff-sdc.log \
	  python3 scripts/port_slacks.py compare --facts $(call handoff_facts,func,SS) \
	  --slacks $(CHECKS_FAULT)/handoff_timing/slacks_func_SS.tsv --item func/SS

# ----------------------------------------------------------------------
# Hand-off views against the committed manifest
# ----------------------------------------------------------------------

HANDOFF_VIEWS    ?= build/handoff
HANDOFF_MANIFEST ?= release/MANIFEST

handoff-manifest:
	@$(run_check) $(CHECKS_WORK)/handoff-manifest.log python3 scripts/manifest.py check \
	  --folder $(HANDOFF_VIEWS) --manifest $(HANDOFF_MANIFEST)

# The views as built, against a manifest of themselves, with one byte of
# the netlist changed; then with a constraint file that sources the
# sign-off tool's procedures, in a manifest that records it
handoff-manifest-fault:
	$(call require,$(HANDOFF_VIEWS)/annex_sdd.v)
	rm -rf $(CHECKS_FAULT)/handoff
	mkdir -p $(CHECKS_FAULT)/handoff
	python3 scripts/manifest.py write --folder $(HANDOFF_VIEWS) > $(CHECKS_FAULT)/handoff_MANIFEST
	ln -sr -t $(CHECKS_FAULT)/handoff $(HANDOFF_VIEWS)/*
	rm $(CHECKS_FAULT)/handoff/annex_sdd.v
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; \
	  open(sys.argv[2], "wb").write(data)' $(HANDOFF_VIEWS)/annex_sdd.v $(CHECKS_FAULT)/handoff/annex_sdd.v
	@$(expect_failure) $@ 'handoff_manifest/annex_sdd\.v' $(CHECKS_FAULT)/handoff-manifest.log \
	  python3 scripts/manifest.py check --folder $(CHECKS_FAULT)/handoff --manifest $(CHECKS_FAULT)/handoff_MANIFEST
	rm $(CHECKS_FAULT)/handoff/annex_sdd.v $(CHECKS_FAULT)/handoff/annex_sdd_func_SS.sdc
	ln -sr -t $(CHECKS_FAULT)/handoff $(HANDOFF_VIEWS)/annex_sdd.v
	{ cat $(HANDOFF_VIEWS)/annex_sdd_func_SS.sdc; echo 'source /opt/signoff/sdc.tcl'; } > $(CHECKS_FAULT)/handoff/annex_sdd_func_SS.sdc
	python3 scripts/manifest.py write --folder $(CHECKS_FAULT)/handoff > $(CHECKS_FAULT)/handoff_source_MANIFEST
	@$(expect_failure) $@ 'handoff_manifest/annex_sdd_func_SS\.sdc/standalone' $(CHECKS_FAULT)/handoff-manifest-source.log \
	  python3 scripts/manifest.py check --folder $(CHECKS_FAULT)/handoff --manifest $(CHECKS_FAULT)/handoff_source_MANIFEST

# ----------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------

include scripts/keepout.mk

# ----------------------------------------------------------------------
# Power of the top's own cells by class
# ----------------------------------------------------------------------

POWER_RUN ?= annex_sdd-26

power_classes = python3 scripts/power_classes.py --run $(POWER_RUN) \
  --netlist build/annex_sdd/synth/annex_sdd.v --def $(CHECK_TOP_DEF) \
  $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_ASAP7)/lef/fakeregfile_128x64.lef $(CHECK_TILE_VIEWS)/sdd_tile.lef) \
  --report $(CHECK_TOP_SIGNOFF)/report.json --output $(CHECKS_WORK)/power_classes.rst

power-classes:
	$(call require,$(CHECK_TOP_DEF) $(CHECK_TOP_SIGNOFF)/power/instances.tsv $(CHECK_TOP_SIGNOFF)/report.json)
	@$(run_check) $(CHECKS_WORK)/power-classes.log $(power_classes) \
	  --table $(CHECK_TOP_SIGNOFF)/power/instances.tsv

# The integration notes must hold the table as generated
power-classes-check:
	$(call require,$(CHECK_TOP_DEF) $(CHECK_TOP_SIGNOFF)/power/instances.tsv $(CHECK_TOP_SIGNOFF)/report.json)
	@$(run_check) $(CHECKS_WORK)/power-classes.log $(power_classes) \
	  --table $(CHECK_TOP_SIGNOFF)/power/instances.tsv --compare doc/integration.rst

# The instance table with one cell's row left out, and with one row cut
# short
power-classes-fault:
	$(call require,$(CHECK_TOP_DEF) $(CHECK_TOP_SIGNOFF)/power/instances.tsv $(CHECK_TOP_SIGNOFF)/report.json)
	mkdir -p $(CHECKS_FAULT)/power
	awk -F'\t' 'NR > 1 && $$2 ~ /^BUF/ && !done { done = 1; next } { print }' \
	  $(CHECK_TOP_SIGNOFF)/power/instances.tsv > $(CHECKS_FAULT)/power/missing.tsv
	@$(expect_failure) $@ 'power_classes/missing' $(CHECKS_FAULT)/power-classes-missing.log \
	  $(power_classes) --table $(CHECKS_FAULT)/power/missing.tsv
	awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 && $$2 ~ /^BUF/ && !done { done = 1; NF = 5 } { print }' \
	  $(CHECK_TOP_SIGNOFF)/power/instances.tsv > $(CHECKS_FAULT)/power/unparsed.tsv
	@$(expect_failure) $@ 'power_classes/table' $(CHECKS_FAULT)/power-classes-unparsed.log \
	  $(power_classes) --table $(CHECKS_FAULT)/power/unparsed.tsv

# ----------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------

# Registers within 16 um of a cluster along the routing grid, and the
# SRAM input pins within 31 um (specification, section 15.2)
spare_reach = python3 scripts/spare_reach.py $(addprefix --lef ,$(CHECK_ASAP7)/lef/asap7_tech_1x_201209.lef $(CHECK_CELL_LEFS))
spare_reach_top = $(spare_reach) --lef $(CHECK_ASAP7)/lef/fakeregfile_128x64.lef --lef $(CHECK_TILE_VIEWS)/sdd_tile.lef \
  --macro fakeregfile_128x64

spare-reach:
	$(call require,$(CHECK_TILE_DEF) $(CHECK_TOP_DEF) $(CHECK_TILE_VIEWS)/sdd_tile.lef)
	@status=0; \
	$(run_check) $(CHECKS_WORK)/spare-reach-tile.log $(spare_reach) --def $(CHECK_TILE_DEF) || status=1; \
	$(run_check) $(CHECKS_WORK)/spare-reach-top.log $(spare_reach_top) --def $(CHECK_TOP_DEF) || status=1; \
	exit $$status

# A tile with one spare flop taken out of its cluster
spare-reach-fault:
	$(call require,$(CHECK_TILE_DEF))
	mkdir -p $(CHECKS_FAULT)
	awk '/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS " $$2 - 1 " ;"; next } \
	  /^ *- spare_[0-9]+_[0-9]+_flop1 / && !done { done = 1; next } { print }' \
	  $(CHECK_TILE_DEF) > $(CHECKS_FAULT)/spare_reach.def
	@$(expect_failure) $@ 'spare_reach/clusters' $(CHECKS_FAULT)/spare-reach.log \
	  $(spare_reach) --def $(CHECKS_FAULT)/spare_reach.def

# ----------------------------------------------------------------------
# Crosstalk bound and glitch screen
# ----------------------------------------------------------------------

# Every level, mode and corner is timed three times from the sign-off's
# parasitics: coupling capacitance once (nominal), twice and not at all.
# The bound sessions time setup again at factor 2 and hold at factor 0,
# each with the capture clock taken from the other factor's session. The
# tile alone and the top alone are read as their sign-offs read them,
# the top with the tiles by their Liberty, and the flat runs read both
# netlists.
CROSSTALK              := $(CHECKS_WORK)/crosstalk
CROSSTALK_JOBS         ?= 4
CROSSTALK_LEVELS       := tile top flat
CROSSTALK_MODES        := func shift
CROSSTALK_CORNERS      := SS FF
CROSSTALK_ITEMS        := $(foreach level,$(CROSSTALK_LEVELS),$(foreach mode,$(CROSSTALK_MODES),$(foreach corner,$(CROSSTALK_CORNERS),$(level)_$(mode)_$(corner))))
CROSSTALK_TABLES       := $(foreach item,$(CROSSTALK_ITEMS),$(foreach factor,1 2 0,$(CROSSTALK)/$(item)_$(factor).tsv))
CROSSTALK_SETUP_BOUNDS := $(foreach item,$(CROSSTALK_ITEMS),$(CROSSTALK)/$(item)_setup.tsv)
CROSSTALK_HOLD_BOUNDS  := $(foreach item,$(CROSSTALK_ITEMS),$(CROSSTALK)/$(item)_hold.tsv)

# Most endpoints of a path group, and most startpoints of one endpoint,
# that a bound session times before it gives up as undecided
CROSSTALK_BOUND_LIMIT ?= 200000

.PHONY: crosstalk crosstalk-fault

# A quiet victim that is not driven takes a step of VDD times its share of
# coupling capacitance when every neighbour switches. 0.30 keeps that step
# under the low noise margin of the kit's inverters at the slow corner
# (Annex-SDD integration notes, crosstalk section).
CROSSTALK_GLITCH_LIMIT ?= 0.30

# Constraints of each level and mode, the top's serving the flat runs
CHECK_TILE_FUNC_SDC  ?= constraints/sdd_tile_func.sdc
CHECK_TILE_SHIFT_SDC ?= constraints/sdd_tile_shift.sdc
crosstalk_sdc_tile_func  = $(CHECK_TILE_FUNC_SDC)
crosstalk_sdc_tile_shift = $(CHECK_TILE_SHIFT_SDC)
crosstalk_sdc_top_func   = $(CHECK_FUNC_SDC)
crosstalk_sdc_top_shift  = $(CHECK_SHIFT_SDC)
crosstalk_sdc = $(crosstalk_sdc_$(if $(filter tile,$(1)),tile,top)_$(2))

crosstalk_libs = $(if $(filter top,$(1)),$(call reference_libs,$(2)),$(call gated_libs,$(2)))

# Arguments: level, mode, corner, factor, table, and the top's and the
# tile's parasitics where they are not the sign-off's
crosstalk_session = env CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_FACTOR=$(4) \
  CHECK_LIBS="$(strip $(call crosstalk_libs,$(1),$(3)))" \
  CHECK_SDC=$(call crosstalk_sdc,$(1),$(2)) \
  CHECK_TOP_NETLIST=$(CHECK_TOP_FINAL_V) CHECK_TOP_SPEF=$(or $(6),$(subst CORNER,$(3),$(CHECK_TOP_SPEFS))) \
  CHECK_TILE_NETLIST=$(CHECK_TILE_FINAL_V) CHECK_TILE_SPEF=$(or $(7),$(subst CORNER,$(3),$(CHECK_TILE_SPEFS))) \
  CHECK_TABLE=$(5) $(run_check) $(basename $(5)).log $(CHECK_TIMER) scripts/crosstalk.tcl

# Arguments as above, then the check (setup or hold), the other factor's
# table and the limit
crosstalk_bound_session = env CHECK_BOUND=$(8) CHECK_BOUND_OTHER=$(9) CHECK_BOUND_LIMIT=$(or $(10),$(CROSSTALK_BOUND_LIMIT)) \
  $(call crosstalk_session,$(1),$(2),$(3),$(4),$(5),$(6),$(7))

crosstalk_word = $(word $(1),$(subst _, ,$(notdir $(2))))

$(CROSSTALK_TABLES): $(CROSSTALK)/%.tsv:
	@$(call crosstalk_session,$(call crosstalk_word,1,$*),$(call crosstalk_word,2,$*),$(call crosstalk_word,3,$*),$(call crosstalk_word,4,$*),$@)

$(CROSSTALK_SETUP_BOUNDS): $(CROSSTALK)/%_setup.tsv: $(CROSSTALK)/%_0.tsv
	@$(call crosstalk_bound_session,$(call crosstalk_word,1,$*),$(call crosstalk_word,2,$*),$(call crosstalk_word,3,$*),2,$@,,,setup,$<)

$(CROSSTALK_HOLD_BOUNDS): $(CROSSTALK)/%_hold.tsv: $(CROSSTALK)/%_2.tsv
	@$(call crosstalk_bound_session,$(call crosstalk_word,1,$*),$(call crosstalk_word,2,$*),$(call crosstalk_word,3,$*),0,$@,,,hold,$<)

# Arguments: the folder of the tables and the item
crosstalk_compare = $(run_check) $(1)/$(2)-compare.log python3 scripts/crosstalk.py compare \
  --item $(subst _,/,$(2)) --nominal $(1)/$(2)_1.tsv --setup $(1)/$(2)_2.tsv --hold $(1)/$(2)_0.tsv \
  --setup-bound $(1)/$(2)_setup.tsv --hold-bound $(1)/$(2)_hold.tsv --report $(1)/$(2).txt

crosstalk_glitch = python3 scripts/crosstalk.py glitch --threshold $(CROSSTALK_GLITCH_LIMIT) \
  --spef top=$(subst CORNER,SS,$(CHECK_TOP_SPEFS)) --spef tile=$(subst CORNER,SS,$(CHECK_TILE_SPEFS))

# The sessions run CROSSTALK_JOBS at a time, one thread each. The
# comparisons stand on a line of their own, so that make -n runs none.
crosstalk: kit-libs
	$(call require,$(call flat_files,SS FF) $(foreach corner,SS FF,$(CHECK_TILE_VIEWS)/sdd_tile_$(call view_name,$(corner)).lib) \
	  $(CHECK_FUNC_SDC) $(CHECK_SHIFT_SDC) $(CHECK_TILE_FUNC_SDC) $(CHECK_TILE_SHIFT_SDC))
	rm -rf $(CROSSTALK)
	mkdir -p $(CROSSTALK)
	+$(MAKE) --no-print-directory -k -j $(CROSSTALK_JOBS) -f $(firstword $(MAKEFILE_LIST)) $(CROSSTALK_TABLES) \
	  $(CROSSTALK_SETUP_BOUNDS) $(CROSSTALK_HOLD_BOUNDS) || touch $(CROSSTALK)/sessions.failed
	@status=0; \
	[ ! -e $(CROSSTALK)/sessions.failed ] || { echo "FAIL crosstalk/sessions: a timing session failed, see $(CROSSTALK)"; status=1; }; \
	$(foreach item,$(CROSSTALK_ITEMS),$(call crosstalk_compare,$(CROSSTALK),$(item)) || status=1; ) \
	$(run_check) $(CROSSTALK)/glitch.log $(crosstalk_glitch) --nets $(CROSSTALK)/flat_func_SS_1.tsv \
	  --report $(CROSSTALK)/glitch.txt || status=1; \
	exit $$status

# The top's and the tile's parasitics with every coupling capacitor
# taken out: the factor then changes nothing, and the glitch screen has
# no coupling
CROSSTALK_FAULT := $(CHECKS_FAULT)/crosstalk
uncoupled_top_spef = $(CROSSTALK_FAULT)/annex_sdd_uncoupled_SS.spef
uncoupled_tile_spef = $(CROSSTALK_FAULT)/sdd_tile_uncoupled_SS.spef
uncoupled = awk '/^\*CAP/ { section = 1 } /^\*(RES|CONN|END|D_NET)/ { section = 0 } !(section && NF == 4) { print }'

# The tile's own tables with the late clock arrival at factor 2 of every
# clock tree end 100 ps later: the hold bound must take that capture
# clock change and fail, where the tables as read give +6.8 ps at
# release 1.3. A candidate limit of 10 endpoints must leave the hold
# bound undecided.
CROSSTALK_LATE := $(CROSSTALK_FAULT)/late_capture
late_capture = awk -F '\t' -v OFS='\t' '$$1 == "clock" && $$4 == 1 { \
  for (field = 7; field <= 8; field++) if ($$field != "-") $$field = sprintf("%.4f", $$field + 100) } { print }'

crosstalk-fault: kit-libs
	$(call require,$(call flat_files,SS) $(CHECK_TILE_VIEWS)/sdd_tile_slow.lib)
	rm -rf $(CROSSTALK_FAULT)
	mkdir -p $(CROSSTALK_FAULT) $(CROSSTALK_LATE)
	$(uncoupled) $(subst CORNER,SS,$(CHECK_TOP_SPEFS)) > $(uncoupled_top_spef)
	$(uncoupled) $(subst CORNER,SS,$(CHECK_TILE_SPEFS)) > $(uncoupled_tile_spef)
	-@$(foreach factor,1 2 0,$(call crosstalk_session,top,func,SS,$(factor),$(CROSSTALK_FAULT)/top_func_SS_$(factor).tsv,$(uncoupled_top_spef)); )
	-@$(call crosstalk_bound_session,top,func,SS,2,$(CROSSTALK_FAULT)/top_func_SS_setup.tsv,$(uncoupled_top_spef),,setup,$(CROSSTALK_FAULT)/top_func_SS_0.tsv)
	-@$(call crosstalk_bound_session,top,func,SS,0,$(CROSSTALK_FAULT)/top_func_SS_hold.tsv,$(uncoupled_top_spef),,hold,$(CROSSTALK_FAULT)/top_func_SS_2.tsv)
	-@$(foreach factor,1 2 0,$(call crosstalk_session,tile,func,SS,$(factor),$(CROSSTALK_FAULT)/tile_func_SS_$(factor).tsv,,$(uncoupled_tile_spef)); )
	-@$(call crosstalk_bound_session,tile,func,SS,2,$(CROSSTALK_FAULT)/tile_func_SS_setup.tsv,,$(uncoupled_tile_spef),setup,$(CROSSTALK_FAULT)/tile_func_SS_0.tsv)
	-@$(call crosstalk_bound_session,tile,func,SS,0,$(CROSSTALK_FAULT)/tile_func_SS_hold.tsv,,$(uncoupled_tile_spef),hold,$(CROSSTALK_FAULT)/tile_func_SS_2.tsv)
	@$(expect_failure) $@ 'crosstalk/top/func/SS/factor' $(CROSSTALK_FAULT)/compare.log \
	  $(call crosstalk_compare,$(CROSSTALK_FAULT),top_func_SS)
	@$(expect_failure) $@ 'crosstalk/tile/func/SS/factor' $(CROSSTALK_FAULT)/compare-tile.log \
	  $(call crosstalk_compare,$(CROSSTALK_FAULT),tile_func_SS)
	@$(expect_failure) $@ 'crosstalk/spef' $(CROSSTALK_FAULT)/glitch.log python3 scripts/crosstalk.py glitch \
	  --threshold $(CROSSTALK_GLITCH_LIMIT) --spef top=$(uncoupled_top_spef) \
	  --spef tile=$(subst CORNER,SS,$(CHECK_TILE_SPEFS)) --nets $(CROSSTALK_FAULT)/top_func_SS_1.tsv
	-@$(foreach factor,1 2 0,$(call crosstalk_session,tile,func,SS,$(factor),$(CROSSTALK_LATE)/tile_func_SS_$(factor).tsv); )
	$(late_capture) $(CROSSTALK_LATE)/tile_func_SS_2.tsv > $(CROSSTALK_LATE)/tile_func_SS_2_late.tsv
	-@$(call crosstalk_bound_session,tile,func,SS,2,$(CROSSTALK_LATE)/tile_func_SS_setup.tsv,,,setup,$(CROSSTALK_LATE)/tile_func_SS_0.tsv)
	-@$(call crosstalk_bound_session,tile,func,SS,0,$(CROSSTALK_LATE)/tile_func_SS_hold.tsv,,,hold,$(CROSSTALK_LATE)/tile_func_SS_2_late.tsv)
	@$(expect_failure) $@ 'crosstalk/tile/func/SS/hold' $(CROSSTALK_LATE)/compare.log \
	  $(call crosstalk_compare,$(CROSSTALK_LATE),tile_func_SS)
	@$(expect_failure) $@ 'crosstalk/tile/func/SS/0/bound/candidates' $(CROSSTALK_LATE)/undecided.log \
	  $(call crosstalk_bound_session,tile,func,SS,0,$(CROSSTALK_LATE)/tile_func_SS_undecided.tsv,,,hold,$(CROSSTALK_LATE)/tile_func_SS_2.tsv,10)

# ----------------------------------------------------------------------
# Loss split of the worst paths under the bound
# ----------------------------------------------------------------------

# Each level is timed for its worst setup paths at SS under factor 2 and
# its worst hold paths at FF under factor 0, in the functional mode, and
# then at factor 1 again through the same pins. The split is a report,
# not one of the own checks.
CROSSTALK_LOSS          := $(CROSSTALK)/loss
CROSSTALK_LOSS_COUNT    ?= 100
CROSSTALK_LOSS_LEVELS   := tile top flat
CROSSTALK_LOSS_TECH_LEF ?= $(CHECK_ASAP7)/lef/asap7_tech_1x_201209.lef
crosstalk_loss_files     = $(foreach level,$(CROSSTALK_LOSS_LEVELS),$(CROSSTALK_LOSS)/$(level)_$(1))
CROSSTALK_LOSS_TABLES   := $(foreach session,setup_2 setup_1 hold_0 hold_1,$(call crosstalk_loss_files,$(session).tsv))

.PHONY: crosstalk-loss

# Arguments: level, check, corner, factor, table, and the list of paths
# to time again
crosstalk_loss_session = env CHECK_LOSS_CHECK=$(2) CHECK_LOSS_COUNT=$(CROSSTALK_LOSS_COUNT) CHECK_LOSS_SPEC=$(6) \
  CHECK_LOSS_PATHS=$(basename $(5)).rpt CHECK_LOSS_NETS=$(basename $(5)).nets \
  $(call crosstalk_session,$(1),func,$(3),$(4),$(5))

crosstalk_loss_select = $(run_check) $(basename $(2)).log python3 scripts/crosstalk_loss.py select \
  --paths $(basename $(1)).rpt --count $(CROSSTALK_LOSS_COUNT) --spec $(2)

$(call crosstalk_loss_files,setup_2.tsv): $(CROSSTALK_LOSS)/%_setup_2.tsv:
	@$(call crosstalk_loss_session,$*,setup,SS,2,$@)
$(call crosstalk_loss_files,hold_0.tsv): $(CROSSTALK_LOSS)/%_hold_0.tsv:
	@$(call crosstalk_loss_session,$*,hold,FF,0,$@)
$(call crosstalk_loss_files,setup.spec): $(CROSSTALK_LOSS)/%_setup.spec: $(CROSSTALK_LOSS)/%_setup_2.tsv
	@$(call crosstalk_loss_select,$<,$@)
$(call crosstalk_loss_files,hold.spec): $(CROSSTALK_LOSS)/%_hold.spec: $(CROSSTALK_LOSS)/%_hold_0.tsv
	@$(call crosstalk_loss_select,$<,$@)
$(call crosstalk_loss_files,setup_1.tsv): $(CROSSTALK_LOSS)/%_setup_1.tsv: $(CROSSTALK_LOSS)/%_setup.spec
	@$(call crosstalk_loss_session,$*,setup,SS,1,$@,$<)
$(call crosstalk_loss_files,hold_1.tsv): $(CROSSTALK_LOSS)/%_hold_1.tsv: $(CROSSTALK_LOSS)/%_hold.spec
	@$(call crosstalk_loss_session,$*,hold,FF,1,$@,$<)

crosstalk_loss_report = python3 scripts/crosstalk_loss.py report --work $(CROSSTALK_LOSS) \
  --levels $(CROSSTALK_LOSS_LEVELS) --count $(CROSSTALK_LOSS_COUNT) --lef $(CROSSTALK_LOSS_TECH_LEF) \
  --tile-def $(CHECK_TILE_DEF) --top-def $(CHECK_TOP_DEF) --tile-spef $(subst CORNER,SS,$(CHECK_TILE_SPEFS)) \
  --top-spef $(subst CORNER,SS,$(CHECK_TOP_SPEFS)) --out $(CROSSTALK)

# The sessions run CROSSTALK_JOBS at a time, one thread each, and the
# report is written for every level whose sessions ended.
crosstalk-loss: kit-libs
	$(call require,$(call flat_files,SS FF) $(foreach corner,SS FF,$(CHECK_TILE_VIEWS)/sdd_tile_$(call view_name,$(corner)).lib) \
	  $(CHECK_FUNC_SDC) $(CHECK_TILE_FUNC_SDC) $(CHECK_TILE_DEF) $(CHECK_TOP_DEF) $(CROSSTALK_LOSS_TECH_LEF))
	rm -rf $(CROSSTALK_LOSS) $(CROSSTALK)/loss*.txt
	mkdir -p $(CROSSTALK_LOSS)
	+$(MAKE) --no-print-directory -k -j $(CROSSTALK_JOBS) -f $(firstword $(MAKEFILE_LIST)) $(CROSSTALK_LOSS_TABLES) \
	  || touch $(CROSSTALK_LOSS)/sessions.failed
	@status=0; \
	[ ! -e $(CROSSTALK_LOSS)/sessions.failed ] || { echo "FAIL crosstalk/loss/sessions: a timing session failed, see $(CROSSTALK_LOSS)"; status=1; }; \
	$(run_check) $(CROSSTALK_LOSS)/report.log $(crosstalk_loss_report) || status=1; \
	exit $$status
