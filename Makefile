SHELL = /bin/bash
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
RESULTS_A = $(FLOW_WORK)/results/sky130hd/combiner/reva
RESULTS_B = $(FLOW_WORK)/results/sky130hd/combiner/revb
KLAYOUT ?= klayout

# Revision B lays out revision A's stitched netlist in A's outline, less the cut.
STITCHED = $(BUILD_DIR)/stitched/combiner.v
ifeq ($(REVISION),A)
FLOW_NETLIST = $(NETLIST)
OUTLINE_DEF =
else
FLOW_NETLIST = $(STITCHED)
OUTLINE_DEF = $(abspath $(RESULTS_A)/2_floorplan.def)
endif

RTL_FILES ?= $(if $(wildcard design.json),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))

# RELEASES
# A release is laid out from its RTL in a base build of its own, and the spare cells go into
# that base's routed layouts in the main build. Releases 1.0 to 1.2 were built by the ECO flow of
# commit 6b02adf, whose scripts stay in flow/ and tools/ (doc/release.rst).
RELEASE_MODE ?= spares
TOP_BUILD_DIR ?= $(BUILD_DIR)
BASE_NAME_spares = layout
BASE_MODE_spares = full
BASE_DIR = $(TOP_BUILD_DIR)/$(BASE_NAME_$(RELEASE_MODE))
BASE_RTL_FILES = $(addprefix $(BASE_DIR)/rtl/,$(notdir $(RTL_FILES)))
BASE_RESULTS = $(BASE_DIR)/flow/results/sky130hd/combiner/$(VARIANT)
OTHER_REVISION = $(if $(filter A,$(REVISION)),B,A)
BASE_RESULTS_OTHER = $(BASE_DIR)/flow/results/sky130hd/combiner/rev$(shell echo $(OTHER_REVISION) | tr A-Z a-z)
BASE_MAKE = $(MAKE) --no-print-directory RELEASE_MODE=$(BASE_MODE_$(RELEASE_MODE)) BUILD_DIR=$(BASE_DIR) \
  TOP_BUILD_DIR=$(TOP_BUILD_DIR) RTL_FILES="$(BASE_RTL_FILES)"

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

# HAND-OFF VIEWS
# Set here, ahead of the tool rules that write them.
VIEWS_DIR = $(BUILD_DIR)/views/$(VARIANT)
VIEW_WORK = $(BUILD_DIR)/views/work/$(VARIANT)
FINAL_DB = $(RESULTS)/6_final.odb
MODEL_SDC = $(VIEW_WORK)/model_func.sdc
VIEW_CORNERS = slow typ fast
CORNER_LIB_slow = $(SLOW_LIB)
CORNER_LIB_typ = $(SC_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CORNER_LIB_fast = $(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
CORNER_RCX_slow = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
CORNER_RCX_typ = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
CORNER_RCX_fast = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
CUT_LEF = $(SC_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
ABSTRACT_VIEWS = $(VIEWS_DIR)/combiner.lef $(VIEWS_DIR)/combiner.v $(VIEWS_DIR)/combiner_pg.v
CORNER_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/combiner_$(corner).lib $(VIEWS_DIR)/combiner_$(corner).spef)
# The delivered constraints state the port budgets in numbers, one file for each mode and
# corner, so that they read without the sign-off command's helper.
DELIVERED_SDC = $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/combiner_$(mode)_$(corner).sdc))
LAYOUT_TIMING = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/combiner_$(corner)_layout.txt)
VIEWS = $(VIEWS_DIR)/combiner.gds $(ABSTRACT_VIEWS) $(CORNER_VIEWS) $(LAYOUT_TIMING) $(DELIVERED_SDC)

.PHONY: all synth floorplan place cts grt route eco final gds stitched check-floorplan check-utilization check-early test-checks timing-place clean-layout FORCE \
  check-pins check-clock check-route check-density check-headroom test-headroom layout-checks pictures congestion-map ci-flow signoff test test-model test-function \
  equiv-layout-b equiv-layouts scan-shift-b views-ci
all: place

include flow/spares.mk
-include tools/sim.mk
-include tools/equiv.mk
-include tests/formal/formal.mk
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
$(eval $(call stamp,floorplan,$(FLOW_NETLIST) $(OUTLINE_DEF) constraints/func.sdc flow/config.mk flow/outline.tcl flow/floorplan.tcl flow/test_controls.tcl flow/macros.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl flow/feeds.tcl tools/flow.mk,REVISION=$(REVISION)))
$(eval $(call stamp,place,$(RESULTS)/2_floorplan.def flow/config.mk flow/padding.tcl flow/scan_chains.tcl flow/place_repair.tcl tools/flow.mk,REVISION=$(REVISION)))
$(eval $(call stamp,cts,$(RESULTS)/3_place.def constraints/func.sdc flow/config.mk tools/flow.mk flow/padding.tcl flow/cts_repair.tcl flow/sram_clock.tcl flow/test_controls.tcl,REVISION=$(REVISION)))
$(eval $(call stamp,grt,$(RESULTS)/4_cts.def flow/config.mk flow/grt_setup.tcl flow/padding.tcl tools/flow.mk,REVISION=$(REVISION)))
$(eval $(call stamp,route,$(RESULTS)/5_1_grt.def flow/config.mk tools/flow.mk,REVISION=$(REVISION)))
$(eval $(call stamp,eco,$(RESULTS)/5_2_route.def flow/config.mk flow/eco.tcl flow/clock_balance.tcl flow/extract_routed.tcl flow/cut_resistance.tcl constraints/func.sdc flow/test_controls.tcl tools/flow.mk,REVISION=$(REVISION)))
$(eval $(call stamp,final,$(RESULTS)/5_route.def flow/config.mk tools/flow.mk,REVISION=$(REVISION)))
$(eval $(call stamp,gds,$(RESULTS)/6_final.def flow/config.mk flow/gds_pins.py,REVISION=$(REVISION)))

# BASE LAYOUT
ifneq ($(RELEASE_MODE),full)
.PHONY: base-rtl
# The copy is replaced only when its content changes, so that runs side by side share it.
base-rtl:
	work=$(BASE_DIR)/rtl.$$$$; rm -rf $$work; mkdir -p $$work/rtl; \
	cp $(RTL_FILES) $$work/rtl/ || exit 1; \
	if ! diff -rq $$work/rtl $(BASE_DIR)/rtl > /dev/null 2>&1; then rm -rf $(BASE_DIR)/rtl; mv $$work/rtl $(BASE_DIR)/rtl; fi; \
	rm -rf $$work

# The build reads its base's stages up to detailed routing where they are, and its own stage
# starts from the base's routed database. Revision B of the base starts from revision A's
# placement there.
define base_stage
$(1): base-rtl $(KIT_LIBS) $(KIT_LEFS)
	$(if $(filter B,$(REVISION)),$(BASE_MAKE) place REVISION=A)
	$(BASE_MAKE) $(2) REVISION=$(REVISION)
	$(if $(3),mkdir -p $(RESULTS))
	$(if $(3),ln -sfn $(abspath $(BASE_RESULTS))/$(3).def $(RESULTS)/$(3).def)
	$(if $(filter 5_1_grt,$(3)),ln -sfn $(abspath $(BASE_RESULTS))/route.guide $(RESULTS)/route.guide)
endef
$(eval $(call base_stage,$(RESULTS)/2_floorplan.def,floorplan,2_floorplan))
$(eval $(call base_stage,$(RESULTS)/3_place.def,place,3_place))
$(eval $(call base_stage,$(RESULTS)/4_cts.def,cts,4_cts))
$(eval $(call base_stage,$(RESULTS)/5_1_grt.def,grt,5_1_grt))
$(eval $(call base_stage,$(RESULTS)/5_2_route.def,route,5_2_route))
$(eval $(call base_stage,$(BASE_RESULTS)/5_route.def,eco,))

# Both revisions of the base through their routed stage, side by side once revision A is placed.
.PHONY: base-layouts
base-layouts: base-rtl
	$(BASE_MAKE) place REVISION=A
	$(BASE_MAKE) synth
	$(BASE_MAKE) -j2 base-eco-A base-eco-B

$(eval $(call stamp,spares,$(BASE_RESULTS)/5_route.def flow/config.mk flow/spares.mk flow/spares.tcl constraints/func.sdc flow/test_controls.tcl tools/flow.mk,REVISION=$(REVISION)))
endif

base-eco-%:
	$(MAKE) --no-print-directory eco REVISION=$*

# STAGES
synth: $(NETLIST)
stitched: $(STITCHED)
floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/3_place.def
cts: $(RESULTS)/4_cts.def
grt: $(RESULTS)/5_1_grt.def
route: $(RESULTS)/5_2_route.def
eco: $(RESULTS)/5_route.def
final: $(RESULTS)/6_final.def
gds: $(RESULTS)/6_final.gds

# CHECKS
# The layout limits are the specification's starting utilization with the ten points that
# placement repair and the tree add. Band density is reported, and the routing headroom that
# it stood for is checked on the routed layouts (check-headroom).
UTIL_MAX_A = 0.60
UTIL_MAX_B = 0.67
CHECK_TCL = openroad -exit -no_init -no_splash -threads $(THREADS)
CHECK_LEFS = $(TECH_LEF) $(CELL_LEF) $(KIT_LEFS)
CHECK_ENV = LEFS="$(CHECK_LEFS)" CONFIG=flow/config.mk REVISION=$(REVISION) UTIL_MAX=$(UTIL_MAX_$(REVISION))
PLACED_DEF = $(RESULTS)/3_place.def
check-utilization: $(PLACED_DEF)
	DEF=$(PLACED_DEF) $(CHECK_ENV) $(CHECK_TCL) scripts/utilization.tcl

check-floorplan: $(PLACED_DEF)
	DEF=$(PLACED_DEF) $(CHECK_ENV) $(CHECK_TCL) scripts/check_floorplan.tcl

check-early: $(PLACED_DEF)
	signoff run signoff/combiner.toml --early $(PLACED_DEF) --out $(BUILD_DIR)/signoff/early -j $(THREADS)

clean-layout:
	rm -rf $(FLOW_WORK) $(BUILD_DIR)/stamps

# CHECKS ON BOTH REVISIONS
# Pins of revision B against revision A, the clock tree of each revision, and utilization
# and band density of each, on the latest layout that the revision has.
SLOW_LIBS = $(SLOW_LIB) $(KIT_LIBS)
FAST_LIBS = $(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(KIT_LIBS)
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
latest = $(lastword $(wildcard $(1)/3_place.def $(1)/4_cts.def $(1)/5_1_grt.def $(1)/5_2_route.def $(1)/5_route.def $(1)/6_final.def))
LATEST = $(call latest,$(RESULTS))
CLOCK_SKEW_MAX = 0.30
CLOCK_INSERTION_MAX = 5.0
SRAM_CLOCK_OFFSET_MAX = 0.30
# The SRAM clock pins are held to the registers' clock-pin slew limit at the typical corner,
# and their slew at the slow corner is recorded.
SRAM_CLOCK_SLEW_MAX = 0.150
TYP_LIBS = $(CORNER_LIB_typ) $(KIT_LIBS)
CLOCK_ENV = LEFS="$(CHECK_LEFS)" LIBS="$(SLOW_LIBS)" SDC=constraints/func.sdc RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
  RCX_RULES=$(CORNER_RCX_slow) CUT_RESISTANCE_TCL=flow/cut_resistance.tcl CUT_LEF=$(CUT_LEF) SKEW_MAX=$(CLOCK_SKEW_MAX) INSERTION_MAX=$(CLOCK_INSERTION_MAX) \
  SRAM_OFFSET_MAX=$(SRAM_CLOCK_OFFSET_MAX) SRAM_SLEW_MAX=
CLOCK_ENV_TYP = LEFS="$(CHECK_LEFS)" LIBS="$(TYP_LIBS)" SDC=constraints/func.sdc RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
  RCX_RULES=$(CORNER_RCX_typ) CUT_RESISTANCE_TCL=flow/cut_resistance.tcl CUT_LEF=$(CUT_LEF) SKEW_MAX= INSERTION_MAX= \
  SRAM_OFFSET_MAX= SRAM_SLEW_MAX=$(SRAM_CLOCK_SLEW_MAX)

check-pins:
	$(PYTHON) scripts/compare_pins.py $(call latest,$(RESULTS_A)) $(call latest,$(RESULTS_B))

CLOCK_PARASITICS = $(if $(filter %5_2_route.def %5_route.def %6_final.def,$(LATEST)),extract,placement)
check-clock:
	status=0; \
	DEF=$(LATEST) PARASITICS=$(CLOCK_PARASITICS) REPORT=$(REPORTS)/clock_tree.rpt $(CLOCK_ENV) \
	  $(CHECK_TCL) scripts/clock_report.tcl || status=1; \
	DEF=$(LATEST) PARASITICS=$(CLOCK_PARASITICS) REPORT=$(REPORTS)/clock_tree_typ.rpt $(CLOCK_ENV_TYP) \
	  $(CHECK_TCL) scripts/clock_report.tcl || status=1; \
	exit $$status

check-density:
	DEF=$(LATEST) $(CHECK_ENV) $(CHECK_TCL) scripts/utilization.tcl

# ROUTING HEADROOM IN THE BAND
# Share of the band's gcell edges whose crossing wires take over 90% of their tracks, in
# each direction, after global routing (the router's guides) and after detailed routing (the
# wires), and the fullest edge. The limits are derived in doc/plan.rst (Floorplan).
HEADROOM_BUSY_SHARE_MAX = 0.02
HEADROOM_WORST_GLOBAL_MAX = 1.00
HEADROOM_ROUTED_DEF = $(lastword $(wildcard $(RESULTS)/5_route.def $(RESULTS)/6_final.def))
check-headroom: $(RESULTS)/5_1_grt.def
	status=0; \
	$(PYTHON) scripts/band_headroom.py $(RESULTS)/5_1_grt.def --guides $(RESULTS)/route.guide --lef $(CHECK_LEFS) \
	  --busy-share-max $(HEADROOM_BUSY_SHARE_MAX) --worst-max $(HEADROOM_WORST_GLOBAL_MAX) --label "$(REVISION) global " || status=1; \
	$(PYTHON) scripts/band_headroom.py $(or $(HEADROOM_ROUTED_DEF),$(RESULTS)/5_route.def) --lef $(CHECK_LEFS) \
	  --busy-share-max $(HEADROOM_BUSY_SHARE_MAX) --label "$(REVISION) routed " || status=1; \
	exit $$status

# The headroom check on the routed layout with no edge allowed over 90%, and on the placed
# layout, which has neither wires nor a gcell grid to count them on.
test-headroom:
	mkdir -p $(BUILD_DIR)/tests
	! $(PYTHON) scripts/band_headroom.py $(HEADROOM_ROUTED_DEF) --lef $(CHECK_LEFS) --busy-share-max 0 \
	  > $(BUILD_DIR)/tests/headroom.log
	grep -q "FAIL band headroom: .*edges over 90% of their tracks are" $(BUILD_DIR)/tests/headroom.log
	! $(PYTHON) scripts/band_headroom.py $(PLACED_DEF) --lef $(CHECK_LEFS) --busy-share-max 1 \
	  > $(BUILD_DIR)/tests/headroom_placed.log
	grep -q "FAIL band headroom: .*3_place.def lacks units, die area or gcell grid" $(BUILD_DIR)/tests/headroom_placed.log
	@echo "the headroom check failed on both planted faults"

layout-checks:
	status=0; \
	for revision in A B; do \
	  $(MAKE) --no-print-directory check-clock check-density check-headroom REVISION=$$revision || status=1; \
	done; \
	$(MAKE) --no-print-directory check-pins || status=1; \
	exit $$status

# ROUTED LAYOUT CHECK
# Unrouted nets, router markers, macros, supplies, unconstrained endpoints and slack that
# the open list does not name, on the routed layout of one revision after its ECO stage,
# with the router's report of the round that the ECO kept.
DESIGN_KEY_A = combiner
DESIGN_KEY_B = combiner_revb
check-route: $(RESULTS)/5_route.def
	DEF=$< DRC_REPORT=$(REPORTS)/5_4_eco_drc.rpt LEFS="$(CHECK_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  SDC=constraints/func.sdc RC_TCL=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  PENDING=signoff/pending DESIGN_KEY=$(DESIGN_KEY_$(REVISION)) \
	  $(CHECK_TCL) scripts/route_check.tcl 2>&1 | tee $(REPORTS)/route_check.log; \
	  test $${PIPESTATUS[0]} -eq 0
	! grep -E 'STA-[0-9]+.*(not found|matches no|no .* matched)' $(REPORTS)/route_check.log

# PICTURES
# A small picture of each revision's latest layout, and the congestion map of revision A's
# first global route.
PNG_WIDTH = 700
pictures:
	for revision in a b; do \
	  def=$$(ls $(FLOW_WORK)/results/sky130hd/combiner/rev$$revision/6_final.def $(FLOW_WORK)/results/sky130hd/combiner/rev$$revision/5_1_grt.def \
	    $(FLOW_WORK)/results/sky130hd/combiner/rev$$revision/4_cts.def 2>/dev/null | head -1); \
	  QT_QPA_PLATFORM=offscreen DEF=$$def LEFS="$(CHECK_LEFS)" PNG=doc/layout_rev$$revision.png WIDTH_PX=$(PNG_WIDTH) \
	    $(CHECK_TCL) scripts/layout_image.tcl > $(BUILD_DIR)/layout_rev$$revision.log 2>&1 || exit 1; \
	  test -s doc/layout_rev$$revision.png; \
	done

congestion-map:
	$(PYTHON) scripts/congestion_map.py $(REPORTS)/congestion.rpt $(RESULTS)/4_cts.def "$(KIT_LEFS)" $(REPORTS)/congestion.png

# VIEWS AND THEIR CHECK
# The views come from the final database and GDS, which the content stamps rebuild only
# when the layout's inputs have changed.
STA = sta -exit -no_init -no_splash -threads $(THREADS)

.PHONY: views check-views test-check-views check-port-slack test-port-slack
views: $(VIEWS)
	rm -f $(VIEWS_DIR)/combiner_func.sdc $(VIEWS_DIR)/combiner_shift.sdc

# Each corner's netlist view, cell and SRAM Liberty and delivered constraints of both modes,
# read by the static timer alone.
read_alone = status=0; $(foreach corner,$(VIEW_CORNERS),LIBS="$(CORNER_LIB_$(corner)) $(KIT_LIBS)" \
  NETLIST=$(1)/combiner.v SDC_FILES="$(foreach mode,func shift,$(1)/combiner_$(mode)_$(corner).sdc)" \
  $(STA) scripts/read_sdc_alone.tcl || status=1;) exit $$status

check-views: $(VIEWS)
	$(PYTHON) scripts/check_views.py $(VIEWS_DIR) $(RESULTS)/6_final.def
	$(call read_alone,$(VIEWS_DIR))

$(VIEWS_DIR)/combiner.gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(FINAL_DB): $(RESULTS)/6_final.def
	test -s $@

# Each view session also times the model's arcs on the layout and reads the mean clock
# arrival, next to its model.
$(VIEWS_DIR)/combiner_%_layout.txt: $(VIEWS_DIR)/combiner_%.lib
	test -s $@

# Each corner's parasitics come from the open extractor on the final DEF, as sign-off's do.
# The same session reads the block's own constraints and writes the clock arrivals of the
# register that they count the port budgets from.
VIEW_REFERENCE = $(VIEW_WORK)/reference
define view_parasitics
$(VIEWS_DIR)/combiner_$(1).spef $(VIEW_REFERENCE)_$(1).txt &: $(RESULTS)/6_final.def flow/views_parasitics.tcl \
  flow/cut_resistance.tcl constraints/func.sdc $(KIT_LIBS) $(KIT_LEFS)
	mkdir -p $(VIEWS_DIR) $(VIEW_WORK)
	LEFS="$(CHECK_LEFS)" DEF=$(RESULTS)/6_final.def LIBS="$(CORNER_LIB_$(1)) $(KIT_LIBS)" CUT_LEF=$(CUT_LEF) \
	  RCX_RULES=$(CORNER_RCX_$(1)) SPEF=$(VIEWS_DIR)/combiner_$(1).spef.new SDC=constraints/func.sdc \
	  REFERENCE=$(VIEW_REFERENCE)_$(1).txt.new $(CHECK_TCL) flow/views_parasitics.tcl > $(VIEW_WORK)/parasitics_$(1).log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/parasitics_$(1).log; exit 1; }
	mv $(VIEW_REFERENCE)_$(1).txt.new $(VIEW_REFERENCE)_$(1).txt
	mv $(VIEWS_DIR)/combiner_$(1).spef.new $(VIEWS_DIR)/combiner_$(1).spef
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_parasitics,$(corner))))

# The delivered constraints keep set_driving_cell, since they state the drive that the port
# budgets were closed with. The timing model is written without it, because the model
# would count that cell's delay into every arc and the parent adds its own drivers.
define delivered_sdc
$(VIEWS_DIR)/combiner_$(1)_$(2).sdc: constraints/$(1).sdc $(VIEW_REFERENCE)_$(2).txt scripts/delivered_sdc.py
	$(PYTHON) scripts/delivered_sdc.py constraints/$(1).sdc $(VIEW_REFERENCE)_$(2).txt $(2) $$@.new
	mv $$@.new $$@
endef
$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(eval $(call delivered_sdc,$(mode),$(corner)))))

# PORT SLACK AGAINST SIGN-OFF
# Port slack read with the delivered SDC, SPEF and power netlist in the static timer alone is
# held, path by path, to the sign-off run of the same layout. The power netlist is read because
# it keeps the antenna diodes, whose pin capacitance sign-off counts. Without a run folder that
# timed this layout the comparison fails, so make signoff runs it after each sign-off and CI
# never runs it.
SIGNOFF_CONFIG_A = signoff/combiner.toml
SIGNOFF_CONFIG_B = signoff/combiner_revb.toml
SIGNOFF_RUN_A = $(SIGNOFF_OUT)/combiner
SIGNOFF_RUN_B = $(SIGNOFF_OUT)/combiner_revb
SIGNOFF_RUN ?= $(SIGNOFF_RUN_$(REVISION))
PORT_SLACK_WORK = $(BUILD_DIR)/port_slack/$(VARIANT)
port_slack = SC_LIB_DIR=$(SC_DIR)/lib KIT_LIBS="$(KIT_LIBS)" $(PYTHON) scripts/port_slack.py $(1) $(2) \
  $(SIGNOFF_CONFIG_$(REVISION)) --work $(3) --jobs 2 --threads $(shell expr $(THREADS) / 2 \| 1)

check-port-slack: $(VIEWS)
	$(call port_slack,$(VIEWS_DIR),$(SIGNOFF_RUN),$(PORT_SLACK_WORK))

# The comparison with the correlator inputs' -max delay 20 ps late at the slow corner, with
# the other revision's sign-off run, with a run that recorded another layout, and with a run
# whose shift-mode fast corner lacks its output hold slack. Each must fail.
PORT_SLACK_TESTS = $(BUILD_DIR)/tests/port_slack
OTHER_SIGNOFF_RUN = $(if $(filter A,$(REVISION)),$(SIGNOFF_RUN_B),$(SIGNOFF_RUN_A))
test-port-slack: $(VIEWS)
	rm -rf $(PORT_SLACK_TESTS)
	mkdir -p $(PORT_SLACK_TESTS)/views $(PORT_SLACK_TESTS)/moved $(PORT_SLACK_TESTS)/cut/timing/shift/ff_n40C_1v95
	ln -s $(abspath $(VIEWS)) $(PORT_SLACK_TESTS)/views/
	rm $(PORT_SLACK_TESTS)/views/combiner_func_slow.sdc
	awk '/^set_input_delay .* -max .*[$$]correlator_in$$/ { $$5 = sprintf("%.4f", $$5 + 0.020) } { print }' \
	  $(VIEWS_DIR)/combiner_func_slow.sdc > $(PORT_SLACK_TESTS)/views/combiner_func_slow.sdc
	! $(call port_slack,$(PORT_SLACK_TESTS)/views,$(SIGNOFF_RUN),$(PORT_SLACK_TESTS)/work) --only func:slow \
	  > $(PORT_SLACK_TESTS)/late.log
	grep -q "FAIL port slack: func slow input setup s_axis_t.*, 0.020. ns apart, over" $(PORT_SLACK_TESTS)/late.log
	! $(call port_slack,$(VIEWS_DIR),$(OTHER_SIGNOFF_RUN),$(PORT_SLACK_TESTS)/work) --only func:slow \
	  > $(PORT_SLACK_TESTS)/other.log
	grep -q "FAIL port slack: .* is a run of configuration .*, not " $(PORT_SLACK_TESTS)/other.log
	sed 's|"$(RESULTS)/6_final.def": "[0-9a-f]*"|"$(RESULTS)/6_final.def": "0"|' $(SIGNOFF_RUN)/report.json \
	  > $(PORT_SLACK_TESTS)/moved/report.json
	! cmp -s $(SIGNOFF_RUN)/report.json $(PORT_SLACK_TESTS)/moved/report.json
	! $(call port_slack,$(VIEWS_DIR),$(PORT_SLACK_TESTS)/moved,$(PORT_SLACK_TESTS)/work) --only func:slow \
	  > $(PORT_SLACK_TESTS)/moved.log
	grep -q "FAIL port slack: $(RESULTS)/6_final.def is not the file that .* read" $(PORT_SLACK_TESTS)/moved.log
	ln -s $(abspath $(SIGNOFF_RUN))/report.json $(PORT_SLACK_TESTS)/cut/
	grep -v -P '^slack\tmin\toutput hold\t' $(SIGNOFF_RUN)/timing/shift/ff_n40C_1v95/sta.tsv \
	  > $(PORT_SLACK_TESTS)/cut/timing/shift/ff_n40C_1v95/sta.tsv
	! $(call port_slack,$(VIEWS_DIR),$(PORT_SLACK_TESTS)/cut,$(PORT_SLACK_TESTS)/work) --only shift:fast \
	  > $(PORT_SLACK_TESTS)/cut.log
	grep -q "FAIL port slack: .*sta.tsv: no output hold slack for" $(PORT_SLACK_TESTS)/cut.log
	@echo "the port slack comparison failed on every planted fault"

$(MODEL_SDC): constraints/func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@.new
	! grep -q set_driving_cell $@.new
	mv $@.new $@

# CHECKS SEEN TO FAIL
# The floorplan and utilization checks run on a copy of the placed layout with known faults
# and must find each of them. The clock check reads the placed layout, which has no tree yet,
# once with its limits and once with the insertion and SRAM-offset limits at zero.
BROKEN = $(BUILD_DIR)/tests/broken.def
test-checks: $(PLACED_DEF) $(RESULTS_A)/2_floorplan.def
	mkdir -p $(BUILD_DIR)/tests
	DEF=$(PLACED_DEF) OUT=$(BROKEN) LEFS="$(CHECK_LEFS)" $(CHECK_TCL) tests/cases/break_layout.tcl > $(BUILD_DIR)/tests/break.log
	! DEF=$(BROKEN) $(CHECK_ENV) $(CHECK_TCL) scripts/utilization.tcl > $(BUILD_DIR)/tests/utilization.log
	grep -q "FAIL utilization: 1 cells are not placed" $(BUILD_DIR)/tests/utilization.log
	grep -q "FAIL utilization: 1 spare inputs are open, first spare_planted_inv_2_0 A" $(BUILD_DIR)/tests/utilization.log
	! DEF=$(BROKEN) $(CHECK_ENV) $(CHECK_TCL) scripts/check_floorplan.tcl > $(BUILD_DIR)/tests/floorplan.log
	grep -q "FAIL macro orientation" $(BUILD_DIR)/tests/floorplan.log
	grep -q "FAIL macro rows: the result buffer is not at the south-east corner" $(BUILD_DIR)/tests/floorplan.log
	grep -q "FAIL macro rows: the staging buffer is not under the north row's bay" $(BUILD_DIR)/tests/floorplan.log
	grep -q "FAIL pins: s_axis_tvalid is on the north edge" $(BUILD_DIR)/tests/floorplan.log
	grep -q "FAIL scan: chain" $(BUILD_DIR)/tests/floorplan.log
	grep -q "FAIL scan: spare spare_planted_sdfrtp_1_0 is in use (CLK is on .*) but in no chain" $(BUILD_DIR)/tests/floorplan.log
	! $(PYTHON) scripts/compare_pins.py $(RESULTS_A)/2_floorplan.def $(BROKEN) > $(BUILD_DIR)/tests/pins.log
	grep -q "FAIL pins: s_axis_tvalid differs" $(BUILD_DIR)/tests/pins.log
	! DEF=$(RESULTS)/3_place.def PARASITICS=placement REPORT=$(BUILD_DIR)/tests/clock.rpt $(CLOCK_ENV) \
	  $(CHECK_TCL) scripts/clock_report.tcl > $(BUILD_DIR)/tests/clock.log
	grep -q "FAIL clock: register skew" $(BUILD_DIR)/tests/clock.log
	! DEF=$(RESULTS)/3_place.def PARASITICS=placement REPORT=$(BUILD_DIR)/tests/clock_limits.rpt $(CLOCK_ENV) \
	  INSERTION_MAX=0.0 SRAM_OFFSET_MAX=0.0 SRAM_SLEW_MAX=0.0 $(CHECK_TCL) scripts/clock_report.tcl > $(BUILD_DIR)/tests/clock_limits.log
	grep -q "FAIL clock: insertion delay" $(BUILD_DIR)/tests/clock_limits.log
	grep -q "FAIL clock: an SRAM clock pin" $(BUILD_DIR)/tests/clock_limits.log
	grep -q "FAIL clock: SRAM clock pin .* of slew" $(BUILD_DIR)/tests/clock_limits.log
	! DEF=$(BROKEN) PARASITICS=placement REPORT=$(BUILD_DIR)/tests/clock_spare.rpt $(CLOCK_ENV) \
	  $(CHECK_TCL) scripts/clock_report.tcl > $(BUILD_DIR)/tests/clock_spare.log
	grep -q "FAIL clock: 1 register clock pins see no clock" $(BUILD_DIR)/tests/clock_spare.log
	! DEF=$(RESULTS)/3_place.def DRC_REPORT=$(BUILD_DIR)/tests/none.rpt LEFS="$(CHECK_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
	  FAST_LIBS="$(FAST_LIBS)" SDC=constraints/func.sdc RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PENDING=signoff/pending DESIGN_KEY=$(DESIGN_KEY_$(REVISION)) \
	  $(CHECK_TCL) scripts/route_check.tcl > $(BUILD_DIR)/tests/route.log
	grep -q "FAIL routing: .* nets have no wires" $(BUILD_DIR)/tests/route.log
	grep -q "FAIL routing: no router report" $(BUILD_DIR)/tests/route.log
	@echo "checks failed on every planted fault"

# The views check on linked views of the current revision, with a LEF that lacks a pin, the
# slow model standing in for the fast one and a typical model whose clock to m_axis_tvalid
# is 3% slow; then the constraints read alone, with one copy that still sources the sign-off
# command's helper and one that names a port the block lacks; then the port slack comparison
# without a sign-off run. The faulted files are written afresh, so that the views they stand
# for stay as they are.
VIEW_TESTS = $(BUILD_DIR)/tests/views
test-check-views: $(VIEWS)
	rm -rf $(VIEW_TESTS)
	mkdir -p $(VIEW_TESTS)
	ln -s $(abspath $(VIEWS)) $(VIEW_TESTS)/
	cd $(VIEW_TESTS) && rm combiner.lef combiner_fast.lib combiner_typ.lib combiner_func_slow.sdc combiner_shift_typ.sdc
	sed '/^  PIN s_axis_tvalid$$/,/^  END s_axis_tvalid$$/d' $(VIEWS_DIR)/combiner.lef > $(VIEW_TESTS)/combiner.lef
	cp $(VIEWS_DIR)/combiner_slow.lib $(VIEW_TESTS)/combiner_fast.lib
	$(PYTHON) scripts/scale_liberty_pin.py $(VIEWS_DIR)/combiner_typ.lib m_axis_tvalid 1.03 $(VIEW_TESTS)/combiner_typ.lib
	cp constraints/func.sdc $(VIEW_TESTS)/combiner_func_slow.sdc
	sed 's/s_axis_tlast/s_axis_tlost/' $(VIEWS_DIR)/combiner_shift_typ.sdc > $(VIEW_TESTS)/combiner_shift_typ.sdc
	! $(PYTHON) scripts/check_views.py $(VIEW_TESTS) $(RESULTS)/6_final.def > $(BUILD_DIR)/tests/views.log
	grep -q "FAIL views: DEF pin s_axis_tvalid is not in the LEF" $(BUILD_DIR)/tests/views.log
	grep -q "FAIL views: clk to m_axis_tvalid rise delay is not slow > typ > fast" $(BUILD_DIR)/tests/views.log
	grep -q "FAIL views: typ m_axis_tvalid late rise: model .* over the .* allowed" $(BUILD_DIR)/tests/views.log
	! ($(call read_alone,$(VIEW_TESTS))) > $(BUILD_DIR)/tests/views_sdc.log
	grep -q "FAIL sdc: combiner_func_slow.sdc: .*sources /opt/signoff/sdc.tcl" $(BUILD_DIR)/tests/views_sdc.log
	grep -q "FAIL sdc: combiner_shift_typ.sdc: .*port 's_axis_tlost' not found" $(BUILD_DIR)/tests/views_sdc.log
	! $(call port_slack,$(VIEWS_DIR),$(BUILD_DIR)/tests/no_signoff_run,$(BUILD_DIR)/tests/port_slack_work) \
	  > $(BUILD_DIR)/tests/views_port_slack.log
	grep -q "FAIL port slack: no sign-off run folder" $(BUILD_DIR)/tests/views_port_slack.log
	@echo "the views check failed on every planted fault"

# TIMING AT PLACEMENT
# The placed layout in functional mode at the slow corner, with placement parasitics and
# ideal clocks.
timing-place: $(PLACED_DEF)
	DEF=$(PLACED_DEF) LEFS="$(CHECK_LEFS)" LIBS="$(SLOW_LIB) $(KIT_LIBS)" SDC=constraints/func.sdc \
	  RC_TCL=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl PATHS=40 REPORT=$(REPORTS)/timing_place_func.rpt \
	  $(CHECK_TCL) scripts/report_timing.tcl

# CI FLOW
# Both revisions at full size through detailed routing and the ECO stage on the routed
# database, each as far as it goes, then the routed check of each. A revision that stops before detailed routing passes only while
# signoff/pending lists its routing, and the other revision still runs.
# Revision B starts from revision A's floorplan and stitched placement, so once A is placed
# the two revisions' later stages run side by side, each with its own log.
ci-eco-%:
	mkdir -p $(BUILD_DIR)/test
	$(MAKE) --no-print-directory -j1 eco REVISION=$* > $(BUILD_DIR)/test/eco_$*.log 2>&1; echo $$? > $(BUILD_DIR)/test/eco_$*.status

ci-flow:
	$(MAKE) --no-print-directory place REVISION=A
	$(MAKE) --no-print-directory base-layouts
	rm -f $(BUILD_DIR)/test/eco_A.status $(BUILD_DIR)/test/eco_B.status
	$(MAKE) --no-print-directory -j2 ci-eco-A ci-eco-B
	status=0; \
	for revision in A B; do \
	  key=$(DESIGN_KEY_A); [ $$revision = B ] && key=$(DESIGN_KEY_B); \
	  cat $(BUILD_DIR)/test/eco_$$revision.log; \
	  if [ "$$(cat $(BUILD_DIR)/test/eco_$$revision.status)" = 0 ]; then \
	    $(MAKE) --no-print-directory check-route check-headroom REVISION=$$revision || status=1; \
	  elif grep -q "^$$key:routing " signoff/pending; then \
	    echo "revision $$revision stops before detailed routing, as signoff/pending lists"; \
	  else \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Both revisions' layout netlists against the RTL, side by side.
equiv-layouts:
	$(MAKE) --no-print-directory -j2 equiv-layout equiv-layout-b

# TEST COMMAND
# The steps that CI runs, each logged under build/test, in the order their inputs appear.
TEST_STEPS = test-model test-function test-latency-bounds place check-early check-floorplan test-checks ci-flow \
  check-base-cells test-base-cells test-headroom equiv-layouts scan-shift scan-shift-b test-scan-shift reset-x reset-skew \
  test-reset-skew prove-mutants test-prove-mutants sram-gaps test-sram-gaps views-ci
test:
	scripts/test.sh $(TEST_STEPS)

# Revision A's final layout and GDS, then its hand-off views, their check and the check's
# planted faults. make signoff builds the views of both revisions.
views-ci:
	$(MAKE) --no-print-directory gds REVISION=A
	$(MAKE) --no-print-directory -j3 views REVISION=A
	$(MAKE) --no-print-directory check-views test-check-views REVISION=A

test-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

# Revision B's layout netlist against the RTL, and its chains, on its newest layout.
equiv-layout-b:
	$(MAKE) --no-print-directory equiv-layout REVISION=B

scan-shift-b:
	$(MAKE) --no-print-directory scan-shift REVISION=B

test-function:
	signoff run signoff/combiner.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci_function -j 4

# SIGN-OFF
# Both revisions from a clean checkout to GDS, spare cells included, the hand-off views of each with
# their check, one sign-off run after the other, the delivered views' port slack against each
# run, and every check of the project's own, each step logged under build/signoff_steps.
SIGNOFF_OUT = $(BUILD_DIR)/signoff
SIGNOFF_STEPS = test-model test-latency-bounds layouts check-base-cells test-base-cells views-A views-B release-1.4-checksums \
  signoff-A signoff-B port-slack-A port-slack-B check-floorplan test-checks route-checks \
  layout-checks test-headroom equiv-layouts scan-shift scan-shift-b test-scan-shift reset-x reset-skew test-reset-skew \
  prove-mutants test-prove-mutants sram-gaps test-sram-gaps worst-paths
# Pattern targets stay off .PHONY, since make looks for no rule for a phony target.
.PHONY: layouts signoff-A signoff-B route-checks
signoff:
	TEST_LOG_DIR=$(BUILD_DIR)/signoff_steps scripts/test.sh $(SIGNOFF_STEPS)

gds-%:
	$(MAKE) --no-print-directory gds REVISION=$* > $(BUILD_DIR)/signoff_steps/gds_$*.log 2>&1

layouts:
	mkdir -p $(BUILD_DIR)/signoff_steps
	$(if $(filter full,$(RELEASE_MODE)),$(MAKE) --no-print-directory place REVISION=A,$(MAKE) --no-print-directory base-layouts)
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory -j2 gds-A gds-B || { tail -30 $(BUILD_DIR)/signoff_steps/gds_*.log; exit 1; }

views-%:
	$(MAKE) --no-print-directory -j3 views REVISION=$*
	$(MAKE) --no-print-directory check-views test-check-views REVISION=$*

port-slack-%:
	$(MAKE) --no-print-directory check-port-slack test-port-slack REVISION=$*

# The sign-off runs apply the release bars, so an open item fails them as well.
SIGNOFF_FLAGS ?= --release
signoff-A:
	signoff run signoff/combiner.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/combiner -j $(THREADS)

signoff-B:
	signoff run signoff/combiner_revb.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/combiner_revb -j $(THREADS)

route-checks:
	status=0; \
	for revision in A B; do \
	  $(MAKE) --no-print-directory check-route REVISION=$$revision || status=1; \
	done; \
	exit $$status

# WORST PATHS
# The five worst setup and hold paths of each revision's sign-off run, timed again on the
# revision's final layout and split into cell, wire and SRAM delay. The layouts must be the
# ones the runs timed; each is checked against its run's record.
WORST_PATHS_DEF_A ?= $(RESULTS_A)/6_final.def
WORST_PATHS_DEF_B ?= $(RESULTS_B)/6_final.def
WORST_PATHS_WORK ?= $(BUILD_DIR)/worst_paths
.PHONY: worst-paths
worst-paths:
	LEFS="$(CHECK_LEFS)" KIT_LIBS="$(KIT_LIBS)" SC_LIB_DIR=$(SC_DIR)/lib RCX_DIR=$(RCX_DIR) CUT_LEF=$(CUT_LEF) \
	  $(PYTHON) scripts/worst_paths.py --revision A reva $(SIGNOFF_OUT)/combiner $(WORST_PATHS_DEF_A) \
	  --revision B revb $(SIGNOFF_OUT)/combiner_revb $(WORST_PATHS_DEF_B) \
	  --work $(WORST_PATHS_WORK) --jobs 4 --out runs/worst_paths.rst

# BASE CELLS
# The spare stage keeps every cell of the base layout where it was, fill aside.
BASE_CELLS = $(PYTHON) scripts/base_cells.py
RELEASE_RESULTS = flow/results/sky130hd/combiner
.PHONY: check-base-cells test-base-cells
check-base-cells:
	status=0; \
	for revision in reva revb; do \
	  $(BASE_CELLS) $(BASE_DIR)/$(RELEASE_RESULTS)/$$revision/5_route.def $(BUILD_DIR)/$(RELEASE_RESULTS)/$$revision/5_route.def \
	    --new spare_ --ignore-fill --label " of the spare stage, $$revision" || status=1; \
	done; \
	exit $$status

# Revision A's layout with one cell moved by a site, and with a cell added.
BASE_CELLS_TESTS = $(BUILD_DIR)/tests/base_cells
SPARE_LAYOUT_A = $(BUILD_DIR)/$(RELEASE_RESULTS)/reva/5_route.def
test-base-cells:
	mkdir -p $(BASE_CELLS_TESTS)
	awk '/^COMPONENTS/ { inside = 1 } inside && !done && / PLACED \( / { $$(NF - 3) += 460; done = 1 } { print }' \
	  $(SPARE_LAYOUT_A) > $(BASE_CELLS_TESTS)/moved.def
	! $(BASE_CELLS) $(SPARE_LAYOUT_A) $(BASE_CELLS_TESTS)/moved.def > $(BASE_CELLS_TESTS)/moved.log
	grep -q "FAIL base cells: 1 cells moved or changed master" $(BASE_CELLS_TESTS)/moved.log
	sed 's/^\( *\)- spare_band_0_0_inv_2_0 /\1- added_inv /' $(SPARE_LAYOUT_A) > $(BASE_CELLS_TESTS)/added.def
	! $(BASE_CELLS) $(BASE_DIR)/$(RELEASE_RESULTS)/reva/5_route.def $(BASE_CELLS_TESTS)/added.def \
	  --new spare_ --ignore-fill > $(BASE_CELLS_TESTS)/added.log
	grep -q "FAIL base cells: 1 new cells are not allowed, first added_inv" $(BASE_CELLS_TESTS)/added.log
	@echo "the base cell comparison failed on both planted faults"

# RELEASE CHECKSUMS
# SHA-256 of each revision's delivered GDS and LEF, written into a committed record, and the
# views of a rebuild held to it.
RELEASE_CHECKSUMS = runs/release_checksums.txt
RELEASE = 1.4
.PHONY: release-checksums release-1.4-checksums
release-checksums:
	{ echo "# Generated by make release-checksums from the views of release $(RELEASE) in build/."; \
	  for revision in reva revb; do \
	    (cd $(BUILD_DIR) && sha256sum views/$$revision/combiner.gds views/$$revision/combiner.lef); \
	  done; } > $(RELEASE_CHECKSUMS).new
	test $$(grep -c ' views/rev[ab]/combiner' $(RELEASE_CHECKSUMS).new) -eq 4
	mv $(RELEASE_CHECKSUMS).new $(RELEASE_CHECKSUMS)

release-1.4-checksums:
	grep -c '^[0-9a-f]\{64\}  views/rev[ab]/combiner\.\(gds\|lef\)$$' $(RELEASE_CHECKSUMS) | grep -qx 4
	grep '^[0-9a-f]\{64\}  views/rev[ab]/' $(RELEASE_CHECKSUMS) | (cd $(BUILD_DIR) && sha256sum --check --strict)
