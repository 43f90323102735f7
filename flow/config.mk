PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow
KIT_DIR ?= $(PROJECT_DIR)/build/kit
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# DESIGN
export DESIGN_NAME = combiner
export DESIGN_NICKNAME = combiner
export PLATFORM = sky130hd
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/combiner.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# LIBRARIES
# The SRAM views are run-time copies: Liberty without the 0.04 ns pin limit, LEF with
# antenna areas on the inputs.
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/$(m).lib)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/$(m).lib)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

# OUTLINE
# The core is sized at the floorplan from the netlist, with every flop at its scan area.
# CORE_Y0 (12 rows) puts the south row's top edges 0.68 um above a 6.9 um line.
export REVISION ?= A
export REVISION_B_CUT = 0.04
export CORE_UTIL_TARGET = 0.50
export DIE_MARGIN = 30
export CORE_Y0 = 32.64
export SRAM_EDGE_GRID = 6.9
export SRAM_EDGE_ABOVE = 0.8
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
# Revision B takes revision A's die width and height, less the cut, from A's floorplan.
export OUTLINE_DEF ?=
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# MACROS AND PINS
export BANK_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8
export LANE_REGEX = ^u_lane[^0-9]*([0-9]+)
export MACRO_CHANNEL = 40
export BAY_AFTER = 2
export MACRO_KEEPOUT = 4
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# The stock macro step adds no halos of its own, since macros.tcl sets the keep-outs.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PIN_PITCH = 6.8
export PIN_LAYER_EDGE = met3
export PIN_LAYER_SOUTH = met2

# POWER GRID
export SRAM_MASTERS
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PDN_MET4_PITCH = 27.14
export PDN_MET5_PITCH = 27.2
export PDN_FEED_LENGTH = 3.2
export POST_PDN_TCL = $(FLOW_DIR)/feeds.tcl

# PLACEMENT
# The density target is the band's share of cells at the specification's utilization, plus
# a margin, and routability-driven placement swells cells where routes crowd.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_SETUP_MARGIN = 0.05
export PLACE_TNS_END_PERCENT = 100
# Revision B takes revision A's stitched netlist, so only A swaps and stitches. From the
# tree on, repair only sizes and buffers, so that both revisions keep one logic.
ifeq ($(REVISION),A)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_chains.tcl
export PLACE_SKIP_PIN_SWAP = 0
else
export PLACE_SKIP_PIN_SWAP = 1
endif
export SKIP_PIN_SWAP = 1
export SCAN_CHAINS = 16
export SCAN_ROW_PITCH = 20
export SCAN_PORT_BUFFER = sky130_fd_sc_hd__buf_2
export SYNC_REGEX = reset_sync
export TIE_PATTERN = sky130_fd_sc_hd__conb_1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# CLOCK TREE
# Repair waits for the hook, which reads the constraints again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT_DIR)/constraints/func.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/padding.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export CTS_MAX_SKEW = 0.25
# Each SRAM clock pin's driver stands beside the pin and is the strongest buffer, which holds
# the pins' slew to the registers' 150 ps at the typical corner (doc/plan.rst, Clocking).
export SRAM_CLOCK_PINS = clk0 clk1
export SRAM_CLOCK_DRIVER = sky130_fd_sc_hd__buf_16

# REPAIR
# Timing follows sign-off's reading, crosstalk included (tools/flow.mk), so the hold margin
# need not cover crosstalk again.
export HOLD_SLACK_MARGIN = 0.10
export SETUP_SLACK_MARGIN = 0.0
# Repair's last gasp moves registers between clock nets and adds clock buffers for useful
# skew. In revision B it left one register 50 ps behind the rest of the tree, where the ECO's
# balance, which only delays early subtrees, cannot reach it, so the tree is left to the
# builder and the balance alone.
export SKIP_LAST_GASP = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_setup.tcl
export GRT_ADJUST_MET1 = 0.20
export GRT_ADJUST_MET2 = 0.15
export GRT_ADJUST_MET3 = 0.05
export GRT_ADJUST_MET4 = 0.05
# Antennas wait for the detailed route. Diodes at global route sent the crossbar's select
# nets round the crowded band when they were routed again, and cost up to 4 ns of setup.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# DETAILED ROUTE
export OR_SEED = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ECO
export ECO_RCX_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ECO_RCX_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
# The ECO's extraction read revision B's worst path 37 ps better than sign-off (+0.019 against
# -0.018 ns), so setup repair aims at a margin above that.
export ECO_SETUP_MARGIN = 0.06
export ECO_HOLD_MARGIN = 0.05
export ECO_ROUNDS = 3
export ECO_CLOCK_WINDOW = 0.22
export ECO_CLOCK_PASSES = 4
# Sign-off holds register clock pins to 150 ps at the typical corner, about 0.23 ns at the
# slow one. A leaf driver weakened by the balance once reached 164 ps there.
export ECO_CLOCK_SLEW_MAX = 0.20
# The balance reads the routed tree as sign-off reads it at the slow corner, with the kit's
# max extraction rules and its resistance per cut, in the open extractor.
export ECO_CLOCK_RCX = $(ECO_RCX_SLOW)
export ECO_CLOCK_CUT_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
export ECO_CLOCK_EXTRACT = openroad -exit -no_init -no_splash -threads $(NUM_CORES)
