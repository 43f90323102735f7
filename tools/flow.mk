# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow

# The stock flow runs on the layout tool with the project's settings and hooks. Its stages
# are called directly, since the project's content stamps decide what is out of date.
ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) KIT_DIR=$(abspath $(KIT_DIR)) REVISION=$(REVISION) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST))
LAYOUT_TCL = $(LAYPNR) -exit -no_init -threads $(THREADS)

# SYNTHESIS
$(NETLIST): $(STAMP_DIR)/synth.sha $(KIT_LIBS) $(KIT_LEFS)
	mkdir -p $(SYNTH_DIR)
	env THREADS=$(THREADS) TOP=combiner LANES=$(LANES) RTL_FILES="$(RTL_FILES)" SDC=constraints/func.sdc \
	  SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(KIT_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  MACRO_LEFS="$(KIT_LEFS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" OUT_DIR=$(SYNTH_DIR) \
	  $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(SYNTH_DIR)/synth.log

# LAYOUT STAGES
$(RESULTS)/2_floorplan.def: $(STAMP_DIR)/floorplan.sha $(KIT_LIBS) $(KIT_LEFS)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB=$(RESULTS)/2_floorplan.odb DEF=$@ $(LAYOUT_TCL) flow/write_def.tcl > $(RESULTS)/2_floorplan_def.log

$(RESULTS)/3_place.def: $(STAMP_DIR)/place.sha
	$(ORFS) do-place
	ODB=$(RESULTS)/3_place.odb DEF=$@ $(LAYOUT_TCL) flow/write_def.tcl > $(RESULTS)/3_place_def.log
