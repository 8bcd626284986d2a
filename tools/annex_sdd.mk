# ----------------------------------------------------------------------
# annex_sdd.mk    Top-level synthesis and layout through placement
# ----------------------------------------------------------------------

ANNEX_SDD_TOOLS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ANNEX_SDD_ROOT  := $(abspath $(ANNEX_SDD_TOOLS)/..)

include $(ANNEX_SDD_TOOLS)/tools.mk

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

ANNEX_SDD_WORK    ?= $(ANNEX_SDD_ROOT)/build/annex_sdd
ANNEX_SDD_SDC     ?= $(ANNEX_SDD_ROOT)/constraints/annex_sdd_func.sdc
SDD_TILE_VIEWS    ?= $(ANNEX_SDD_ROOT)/build/sdd_tile/views
SDD_TILE_LEF      ?= $(SDD_TILE_VIEWS)/sdd_tile.lef
SDD_TILE_LIB_SLOW ?= $(SDD_TILE_VIEWS)/sdd_tile_slow.lib
SDD_TILE_LIB_FAST ?= $(SDD_TILE_VIEWS)/sdd_tile_fast.lib

# The top's own RTL; the tile enters as its Liberty view.
ANNEX_SDD_RTL := $(addprefix $(ANNEX_SDD_ROOT)/rtl/, \
  sdd_pkg.sv sdd_clock_gate.sv sdd_sync.sv sdd_reset_sync.sv \
  sdd_core_reset.sv sdd_input_stage.sv sdd_feeder.sv sdd_start_delay.sv \
  sdd_collector.sv sdd_sram_128x64.sv \
  sdd_deinterleaver.sv sdd_saturating_counter.sv sdd_counters.sv \
  sdd_config_receiver.sv sdd_config_sender.sv sdd_apb_slave.sv \
  sdd_apb_feedthrough.sv annex_sdd.sv)

ANNEX_SDD_NETLIST := $(ANNEX_SDD_WORK)/synth/annex_sdd.v
ANNEX_SDD_RESULTS := $(ANNEX_SDD_WORK)/results/asap7/annex_sdd/base

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# LVT first, as in the layout flow, then RVT. The top is mostly registers
# and long wires, so SLVT is left to the tiles. The SRAM's view is read
# last because its time unit is ns.
SRAM_LIB_SLOW := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

$(ANNEX_SDD_NETLIST): $(ANNEX_SDD_RTL) $(ANNEX_SDD_SDC) $(SDD_TILE_LIB_SLOW) $(ANNEX_SDD_TOOLS)/synth.tcl
	mkdir -p $(dir $@)
	$(SYNTHESIZE) annex_sdd $(ANNEX_SDD_SDC) $(dir $@) -vt "LVT RVT" -threads 4 \
	  -lib $(SDD_TILE_LIB_SLOW) -lib $(SRAM_LIB_SLOW) $(ANNEX_SDD_RTL) > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log; exit 1; }

.PHONY: annex_sdd-synth
annex_sdd-synth: $(ANNEX_SDD_NETLIST)

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The layout flow takes the netlist in place of its own synthesis. Its
# results are cleared first, because the flow does not follow changes of
# the hook scripts.
ANNEX_SDD_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ANNEX_SDD_ROOT)/flow/annex_sdd/config.mk \
  WORK_HOME=$(ANNEX_SDD_WORK) NUM_CORES=4 SDC_FILE=$(ANNEX_SDD_SDC) \
  SDD_TILE_LEF=$(SDD_TILE_LEF) SDD_TILE_LIB_SLOW=$(SDD_TILE_LIB_SLOW) \
  SDD_TILE_LIB_FAST=$(SDD_TILE_LIB_FAST) \
  -o $(ANNEX_SDD_RESULTS)/1_2_yosys.v -o $(ANNEX_SDD_RESULTS)/1_2_yosys.sdc

.PHONY: annex_sdd-place annex_sdd-cts annex_sdd-route annex_sdd-final annex_sdd-picture
annex_sdd-place: $(ANNEX_SDD_NETLIST)
	rm -rf $(ANNEX_SDD_WORK)/results $(ANNEX_SDD_WORK)/logs $(ANNEX_SDD_WORK)/reports $(ANNEX_SDD_WORK)/objects
	mkdir -p $(ANNEX_SDD_RESULTS)
	cp $(ANNEX_SDD_NETLIST) $(ANNEX_SDD_RESULTS)/1_2_yosys.v
	cp $(ANNEX_SDD_SDC) $(ANNEX_SDD_RESULTS)/1_2_yosys.sdc
	$(ANNEX_SDD_FLOW) place place_repair_timing

# Clock and feedthrough figures of a stage, one corner a session
ANNEX_SDD_CLOCK_REPORT = for corner in slow typical fast; do \
	  $(ANNEX_SDD_FLOW) run RUN_SCRIPT=$(ANNEX_SDD_ROOT)/flow/annex_sdd/clock_report.tcl \
	    CORNERS=$$corner REPORT_STAGE=$(1) RUN_LOG_NAME_STEM=$(1)_clock_$$corner || exit 1; \
	done

annex_sdd-cts:
	$(ANNEX_SDD_FLOW) cts
	$(call ANNEX_SDD_CLOCK_REPORT,4_cts)

annex_sdd-route:
	$(ANNEX_SDD_FLOW) route

# The routed layout, its GDS with the tile's, and the DEF that sign-off
# and the pictures read
annex_sdd-final:
	$(ANNEX_SDD_FLOW) finish
	$(ANNEX_SDD_FEED_TRIM)
	$(ANNEX_SDD_STREAM)
	$(call ANNEX_SDD_CLOCK_REPORT,6_final)

# The forward feedthroughs' delay cells take their flavours from the
# routed layout's delays at the slow and the fast corner, one corner a
# session, and the final database, DEF and netlist are written again.
ANNEX_SDD_FEED_TRIM = for corner in slow fast; do \
	  $(ANNEX_SDD_FLOW) run RUN_SCRIPT=$(ANNEX_SDD_ROOT)/flow/annex_sdd/feed_measure.tcl \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=6_final_feed_$$corner || exit 1; \
	done; \
	$(ANNEX_SDD_FLOW) run RUN_SCRIPT=$(ANNEX_SDD_ROOT)/flow/annex_sdd/feed_trim.tcl RUN_LOG_NAME_STEM=6_final_feed_trim

# The flow's merge adds the tile's copy of each kit cell to the kit's own,
# which draws those cells twice. The macro's GDS is streamed again with
# each cell once and without time stamps; the flow's file stays as
# 6_1_merged.gds.
ANNEX_SDD_CELL_GDS = $(foreach vt,L R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ANNEX_SDD_STREAM = klayout -zz -r $(ANNEX_SDD_ROOT)/scripts/gds_stream.py \
	  -rd tech=$(ANNEX_SDD_WORK)/objects/asap7/annex_sdd/base/klayout.lyt \
	  -rd def_file=$(ANNEX_SDD_RESULTS)/6_final.def -rd top=annex_sdd \
	  -rd cells="$(ANNEX_SDD_CELL_GDS)" -rd blocks=$(ANNEX_SDD_ROOT)/build/sdd_tile/results/asap7/sdd_tile/base/6_final.gds \
	  -rd allow_empty='fakeregfile.*' -rd out=$(ANNEX_SDD_RESULTS)/6_final.gds \
	  > $(ANNEX_SDD_WORK)/logs/asap7/annex_sdd/base/6_2_stream.log 2>&1 \
	  || { tail -5 $(ANNEX_SDD_WORK)/logs/asap7/annex_sdd/base/6_2_stream.log; exit 1; }

# Pictures of the routed layout at full size, and the small one of the
# documents
ANNEX_SDD_PICTURE = PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(SDD_TILE_LEF)" \
	PICTURE_DEF=$(ANNEX_SDD_RESULTS)/6_final.def QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash $(ANNEX_SDD_ROOT)/flow/annex_sdd/picture.tcl

annex_sdd-picture:
	mkdir -p $(ANNEX_SDD_WORK)/pictures/small
	PICTURE_PNG=$(ANNEX_SDD_WORK)/pictures/annex_sdd.png $(ANNEX_SDD_PICTURE)
	PICTURE_PNG=$(ANNEX_SDD_WORK)/pictures/small/annex_sdd.png PICTURE_WIDTH=600 $(ANNEX_SDD_PICTURE)
	cp $(ANNEX_SDD_WORK)/pictures/small/annex_sdd.png $(ANNEX_SDD_ROOT)/doc/pictures/annex_sdd.png
