LANES ?= 9
REVISION ?= A
THREADS ?= 8
PYTHON ?= python3

BUILD_DIR ?= build
SYNTH_DIR = $(BUILD_DIR)/synth
NETLIST = $(SYNTH_DIR)/combiner.v
KIT_DIR = $(BUILD_DIR)/kit
STAMP_DIR = $(BUILD_DIR)/stamps/rev$(REVISION)
FLOW_WORK = $(BUILD_DIR)/flow
VARIANT = rev$(shell echo $(REVISION) | tr A-Z a-z)
RESULTS = $(FLOW_WORK)/results/sky130hd/combiner/$(VARIANT)
REPORTS = $(FLOW_WORK)/reports/sky130hd/combiner/$(VARIANT)

RTL_FILES ?= $(if $(wildcard design.json),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))

# KIT VIEWS
SC_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SLOW_LIB = $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
KIT_LIBS = $(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/$(m).lib)
KIT_LEFS = $(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/$(m).lef)
DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

.PHONY: all synth floorplan place check-floorplan check-utilization check-early test-checks timing-place clean-layout FORCE
all: place

-include tools/sim.mk
include tools/flow.mk

# RUN-TIME KIT COPIES
# The SRAMs' 0.04 ns limit on address and mask pins stops repair at the slow corner, so the
# flow reads Liberty without it and the constraints set a limit of their own.
$(KIT_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The SRAM LEFs state no antenna area, so each input gets one and the router protects it.
$(KIT_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(@D)
	$(PYTHON) flow/sram_lef.py $< $@

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes, not their dates.
define stamp
$(STAMP_DIR)/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { echo "$(3)"; sha256sum $(2); } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl constraints/func.sdc,LANES=$(LANES)))
$(eval $(call stamp,floorplan,$(NETLIST) constraints/func.sdc flow/config.mk flow/outline.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl flow/feeds.tcl,REVISION=$(REVISION)))
$(eval $(call stamp,place,$(RESULTS)/2_floorplan.def flow/config.mk flow/groups.tcl flow/scan_chains.tcl flow/place_repair.tcl,REVISION=$(REVISION)))

# STAGES
synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/3_place.def

# CHECKS
# The layout limits are the specification's starting utilization with the ten points that
# placement repair and the tree add, and the band density that routing on met1 to met4 has
# been seen to take.
UTIL_MAX_A = 0.60
UTIL_MAX_B = 0.67
BAND_DENSITY_MAX = 0.68
CHECK_TCL = openroad -exit -no_init -no_splash -threads $(THREADS)
CHECK_LEFS = $(TECH_LEF) $(CELL_LEF) $(KIT_LEFS)
CHECK_ENV = LEFS="$(CHECK_LEFS)" CONFIG=flow/config.mk REVISION=$(REVISION) UTIL_MAX=$(UTIL_MAX_$(REVISION)) \
  BAND_DENSITY_MAX=$(BAND_DENSITY_MAX)
PLACED_DEF = $(RESULTS)/3_place.def
check-utilization: $(PLACED_DEF)
	DEF=$(PLACED_DEF) $(CHECK_ENV) $(CHECK_TCL) scripts/utilization.tcl

check-floorplan: $(PLACED_DEF)
	DEF=$(PLACED_DEF) $(CHECK_ENV) $(CHECK_TCL) scripts/check_floorplan.tcl

check-early: $(PLACED_DEF)
	signoff run signoff/combiner.toml --early $(PLACED_DEF) --out $(BUILD_DIR)/signoff/early -j $(THREADS)

clean-layout:
	rm -rf $(FLOW_WORK) $(BUILD_DIR)/stamps

# CHECKS SEEN TO FAIL
# The floorplan and utilization checks run on a copy of the placed layout with known faults
# and must find each of them.
BROKEN = $(BUILD_DIR)/tests/broken.def
test-checks: $(PLACED_DEF)
	mkdir -p $(BUILD_DIR)/tests
	DEF=$(PLACED_DEF) OUT=$(BROKEN) LEFS="$(CHECK_LEFS)" $(CHECK_TCL) tests/cases/break_layout.tcl > $(BUILD_DIR)/tests/break.log
	! DEF=$(BROKEN) $(CHECK_ENV) $(CHECK_TCL) scripts/utilization.tcl > $(BUILD_DIR)/tests/utilization.log
	grep -q "FAIL utilization: 1 cells are not placed" $(BUILD_DIR)/tests/utilization.log
	! DEF=$(BROKEN) $(CHECK_ENV) $(CHECK_TCL) scripts/check_floorplan.tcl > $(BUILD_DIR)/tests/floorplan.log
	grep -q "FAIL macro orientation" $(BUILD_DIR)/tests/floorplan.log
	grep -q "FAIL pins: s_axis_tvalid is on the north edge" $(BUILD_DIR)/tests/floorplan.log
	grep -q "FAIL scan: chain" $(BUILD_DIR)/tests/floorplan.log
	@echo "checks failed on every planted fault"

# TIMING AT PLACEMENT
# The placed layout in functional mode at the slow corner, with placement parasitics and
# ideal clocks.
timing-place: $(PLACED_DEF)
	DEF=$(PLACED_DEF) LEFS="$(CHECK_LEFS)" LIBS="$(SLOW_LIB) $(KIT_LIBS)" SDC=constraints/func.sdc \
	  RC_TCL=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl PATHS=40 REPORT=$(REPORTS)/timing_place_func.rpt \
	  $(CHECK_TCL) scripts/report_timing.tcl
