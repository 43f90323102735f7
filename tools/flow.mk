# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow

# OPTIONS OF THE LAYOUT TOOL'S OWN
# The tree builder spends skew on timing unless a limit bounds it. The limit covers the
# gated lane and tap-word branches against the free-running one that clocks the SRAMs.
# The cells are named: left to itself, the builder kept revision B's tree to the clkbuf
# family alone (CTS-0934, CTS-0946), 4.8 ns deep against revision A's 3.0 ns, and the extra
# depth cost setup through the derates.
CTS_BUFFERS = sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16 \
  sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16 \
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.25 -buf_list {$(CTS_BUFFERS)}

# Every step times paths as sign-off reads them, crosstalk and all (set_signoff_aim): the
# stock timing read 0.64 ns less setup loss than sign-off on revision A's first layout.
# Repair pays more area for speed than the tool's default, since the core has room, and it
# goes on closing the ends within reach when a few cannot meet.
LAYOUT_TOOL_VARS = PNR_AIM=1 PNR_AREA_PER_PERIOD=20 PNR_CLOSE_REACHABLE=1

# The stock flow runs on the layout tool with the project's settings and hooks. Its stages
# are called directly, since the project's content stamps decide what is out of date.
ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) KIT_DIR=$(abspath $(KIT_DIR)) REVISION=$(REVISION) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) OUTLINE_DEF=$(OUTLINE_DEF) CTS_ARGS="$(CTS_ARGS)" \
  $(LAYOUT_TOOL_VARS)
LAYOUT_TCL = $(LAYPNR) -exit -no_init -threads $(THREADS)
LAYOUT_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl

# SYNTHESIS
$(NETLIST): $(STAMP_DIR)/synth.sha $(KIT_LIBS) $(KIT_LEFS)
	mkdir -p $(SYNTH_DIR)
	env THREADS=$(THREADS) TOP=combiner LANES=$(LANES) RTL_FILES="$(RTL_FILES)" SDC=constraints/func.sdc \
	  SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(KIT_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  MACRO_LEFS="$(KIT_LEFS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" OUT_DIR=$(SYNTH_DIR) \
	  $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(SYNTH_DIR)/synth.log

# LAYOUT STAGES
# Each stage leaves its database and a DEF, and the DEF is what later stamps read.
ifeq ($(RELEASE_MODE),full)
$(RESULTS)/2_floorplan.def: $(STAMP_DIR)/floorplan.sha $(KIT_LIBS) $(KIT_LEFS)
	mkdir -p $(RESULTS)
	cp $(FLOW_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB=$(RESULTS)/2_floorplan.odb DEF=$@ $(LAYOUT_TCL) flow/write_def.tcl > $(RESULTS)/2_floorplan_def.log

$(RESULTS)/3_place.def: $(STAMP_DIR)/place.sha
	$(ORFS) do-place
	ODB=$(RESULTS)/3_place.odb DEF=$@ $(LAYOUT_TCL) flow/write_def.tcl > $(RESULTS)/3_place_def.log

# Revision A's netlist once its chains are stitched and its placement repaired, which
# revision B lays out again.
$(STITCHED): $(RESULTS_A)/3_place.def
	mkdir -p $(@D)
	ODB=$(RESULTS_A)/3_place.odb VERILOG=$@ $(LAYOUT_TCL) flow/write_netlist.tcl > $(@D)/write_netlist.log

$(RESULTS)/4_cts.def: $(STAMP_DIR)/cts.sha
	$(ORFS) do-cts
	ODB=$(RESULTS)/4_cts.odb DEF=$@ $(LAYOUT_TCL) flow/write_def.tcl > $(RESULTS)/4_cts_def.log

$(RESULTS)/5_1_grt.def: $(STAMP_DIR)/grt.sha
	$(ORFS) do-5_1_grt
	ODB=$(RESULTS)/5_1_grt.odb DEF=$@ $(LAYOUT_TCL) flow/write_def.tcl > $(RESULTS)/5_1_grt_def.log

$(RESULTS)/5_2_route.def: $(STAMP_DIR)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell
	ODB=$(RESULTS)/5_3_fillcell.odb DEF=$@ $(LAYOUT_TCL) flow/write_def.tcl > $(RESULTS)/5_2_route_def.log

# The ECO works on the routed database and leaves the stock flow's 5_route, from which
# the final steps go on.
$(RESULTS)/5_route.def: $(STAMP_DIR)/eco.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	ODB=$(RESULTS)/5_route.odb DEF=$@ $(LAYOUT_TCL) flow/write_def.tcl > $(RESULTS)/5_route_def.log

else ifeq ($(RELEASE_MODE),spares)
# SPARE CELLS
# The spares go into a copy of the base layout's routed database, in free sites only.
$(RESULTS)/5_route.def: $(STAMP_DIR)/spares.sha
	mkdir -p $(RESULTS)
	cp $(BASE_RESULTS)/5_route.odb $(RESULTS)/5_4_base.odb
	cp $(BASE_RESULTS)/5_route.sdc $(RESULTS)/5_4_base.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spares.tcl RUN_LOG_NAME_STEM=5_5_spares
	rm $(RESULTS)/5_4_base.odb
	ODB=$(RESULTS)/5_route.odb DEF=$@ $(LAYOUT_TCL) flow/write_def.tcl > $(RESULTS)/5_route_def.log

endif

$(RESULTS)/6_final.def: $(STAMP_DIR)/final.sha
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	test -s $@

# The stock merge leaves pin shapes on datatype 16 alone, so they are copied to the
# drawing datatype, where the design rules and the parent's wires see them.
$(RESULTS)/6_final.gds: $(STAMP_DIR)/gds.sha
	rm -f $(RESULTS)/6_1_merged.gds $@
	$(ORFS) do-gds
	$(KLAYOUT) -zz -rd gds=$@ -r flow/gds_pins.py > $(RESULTS)/6_gds_pins.log

# HAND-OFF VIEWS
# One session of the layout tool for each corner, with that corner's Liberty alone. The
# slow session also writes the abstract and the netlists.
view_session = FINAL_DB=$(FINAL_DB) LIBS="$(CORNER_LIB_$(1)) $(KIT_LIBS)" SPEF=$(VIEWS_DIR)/combiner_$(1).spef \
  SDC=$(MODEL_SDC) CORNER=$(1) LIBERTY=$(VIEWS_DIR)/combiner_$(1).lib
VIEW_INPUTS = $(FINAL_DB) $(MODEL_SDC) flow/views.tcl $(KIT_LIBS)

$(VIEWS_DIR)/combiner_slow.lib $(ABSTRACT_VIEWS) &: $(VIEW_INPUTS) $(VIEWS_DIR)/combiner_slow.spef
	mkdir -p $(VIEWS_DIR) $(VIEW_WORK)
	$(call view_session,slow) LEF=$(VIEWS_DIR)/combiner.lef VERILOG=$(VIEWS_DIR)/combiner.v \
	  POWER_VERILOG=$(VIEWS_DIR)/combiner_pg.v $(LAYOUT_TCL) flow/views.tcl > $(VIEW_WORK)/slow.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/slow.log; exit 1; }

$(VIEWS_DIR)/combiner_%.lib: $(VIEW_INPUTS) $(VIEWS_DIR)/combiner_%.spef
	mkdir -p $(VIEWS_DIR) $(VIEW_WORK)
	$(call view_session,$*) $(LAYOUT_TCL) flow/views.tcl > $(VIEW_WORK)/$*.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/$*.log; exit 1; }
