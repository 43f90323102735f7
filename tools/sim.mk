# SIMULATORS
VERILATOR ?= verilator
POPPY ?= poppy
SIM_THREADS ?= 4
CELL_MODEL_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS = tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
VERIF_DIR = $(BUILD_DIR)/verif

# The kit's cell models run without delays and timing checks, for the clock gates in the RTL
# and for gate netlists.
POPPY_CELLS = -DFUNCTIONAL -DUNIT_DELAY= -nospecify $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v
VERILATOR_CELLS = -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_MODEL_DIR)/primitives.v -v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v

.PHONY: bench bench-sim test-latency-bounds layout-netlist scan-shift test-scan-shift reset-x test-reset-x reset-skew test-reset-skew \
  sram-gaps test-sram-gaps

# TOP-LEVEL BENCH
DESIGN_FIELD = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print($(1))')
BENCH_TOP = $(call DESIGN_FIELD,d["bench"]["top"])
BENCH_FILES = $(call DESIGN_FIELD," ".join(d["bench"]["files"]))
BENCH_PERIOD_NS = $(call DESIGN_FIELD,d["clocks"][0]["period_ns"])
BENCH_DIR = $(BUILD_DIR)/bench
# Checks that read registers inside the design are bound into the bench here, since the bench
# itself stays at the ports and also runs on netlists.
BENCH_CHECKS = tests/sweep/sweep_checks.sv
BENCH_SOURCES = $(RTL_FILES) $(SRAM_MODELS) $(BENCH_FILES) $(BENCH_CHECKS)

$(BENCH_DIR)/verilator/obj/$(BENCH_TOP): $(BENCH_SOURCES) design.json
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) $(VERILATOR_CELLS) \
	  -Mdir $(@D) --top $(BENCH_TOP) -o $(BENCH_TOP) $(BENCH_SOURCES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_DIR)/verilator/build.log; exit 1; }

bench: $(BENCH_DIR)/verilator/obj/$(BENCH_TOP)
	scripts/bench_check.sh $(BENCH_DIR)/verilator $(BENCH_PERIOD_NS) $< +verilator+quiet

# The simulator compiles at every call, and its cache keeps the work between runs.
bench-sim: $(BENCH_SOURCES) design.json
	mkdir -p $(BENCH_DIR)/poppy
	printf '%s\n' $(POPPY_CELLS) $(BENCH_SOURCES) > $(BENCH_DIR)/poppy/files.f
	scripts/bench_check.sh $(BENCH_DIR)/poppy $(BENCH_PERIOD_NS) \
	  $(POPPY) sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --threads $(SIM_THREADS) --cache $(BENCH_DIR)/poppy/cache

# LATENCY LIMITS
# With the limit one below the latency that the bench reaches, the latency_recovery run must
# fail for each idle count alone, with every report over the limit by exactly one cycle and
# every kind of fragment before the header among them, and so must the workload run and the
# rows of stored discarded fragments in the latency_discard run. At exactly that latency all
# three must pass.
LIMIT_DIR = $(BENCH_DIR)/latency_limits
LIMIT_BENCH = $(BENCH_DIR)/verilator/obj/$(BENCH_TOP) +verilator+quiet +period_ns=$(BENCH_PERIOD_NS)
LATENCY_REACHED = 624
LATENCY_BELOW = $(shell expr $(LATENCY_REACHED) - 1)
LIMIT_IDLE_CYCLES = 0 1 2 3 8 64 200
RECOVERY_REPORTS = 12
HEADER_PLACES = "behind a combined fragment" "behind a discarded fragment" "behind a dropped fragment" \
  "cutting a fragment short"
DISCARD_IDLE_CYCLES = 0 8
DISCARD_REPORTS = 48

# Each setting of the slow stored cases runs alone (+stored), one cycle below the latency that
# it reaches and at that latency. A stored fragment whose delivery into the tap file follows its
# own writes ends that delivery a few cycles after its last tap, so the settings in which that
# last tap sets the final fragment's start reach a figure a few cycles above 624. That figure is
# the one measured on the design in STORED_LATENCY_REACHED. In the other settings every stored
# fragment is complete well before its start, and they reach LATENCY_REACHED.
STORED_LATENCY_REACHED ?= 628
STORED_TRAILING = slow_first slow_pause/tap32/+50 slow_pause/end/+50 slow_pause_open/end/+370
STORED_AHEAD = slow_pause/tap32/-94 slow_pause/tap32/-19 slow_cut_header/tap16/+100 slow_cut_tlast/end/-324 \
  slow_cut_overlong/end/-324 slow_cut_overlong_tail/tap16/+100 slow_paced/511 slow_paced/478 slow_paced/512

define stored_bounds
	@for setting in $(2); do \
	  log=$(LIMIT_DIR)/stored_$$(echo $$setting | tr '/+-' '_pm')_below.log; \
	  if $(LIMIT_BENCH) +test=latency_stored +stored=$$setting +latency_limit=$$(( $(1) - 1 )) > $$log 2>&1; then \
	    echo "$$setting passed at a limit of $$(( $(1) - 1 ))"; exit 1; \
	  fi; \
	  grep "^BENCH FAIL" $$log; \
	  grep -q "^BENCH FAIL [a-z_]*: [0-9]* of [0-9]* reports over the limit in $$setting, the first: report [0-9]* latency $(1) cycles is over its limit of $$(( $(1) - 1 )) " $$log || exit 1; \
	  misses=$$(grep -c "latency miss: " $$log); \
	  reached=$$(grep -c "latency miss: report [0-9]* latency $(1) cycles" $$log); \
	  [ "$$misses" -eq "$$reached" ] || { echo "$$setting: $$misses reports over the limit, $$reached of them by one cycle"; exit 1; }; \
	  log=$(LIMIT_DIR)/stored_$$(echo $$setting | tr '/+-' '_pm')_reached.log; \
	  $(LIMIT_BENCH) +test=latency_stored +stored=$$setting +latency_limit=$(1) > $$log 2>&1 \
	    || { grep "BENCH FAIL" $$log; exit 1; }; \
	  test "$$(grep -v -e '^[[:space:]]*$$' -e '^- ' $$log | tail -n 1)" = "BENCH PASS" || exit 1; \
	  grep "^  $$setting: " $$log; \
	done
endef

define limit_pass
	$(LIMIT_BENCH) $(1) +latency_limit=$(LATENCY_REACHED) > $(LIMIT_DIR)/$(2).log 2>&1 \
	  || { grep "BENCH FAIL" $(LIMIT_DIR)/$(2).log; exit 1; }
	test "$$(grep -v -e '^[[:space:]]*$$' -e '^- ' $(LIMIT_DIR)/$(2).log | tail -n 1)" = "BENCH PASS"
endef

test-latency-bounds: $(BENCH_DIR)/verilator/obj/$(BENCH_TOP)
	mkdir -p $(LIMIT_DIR)
	@for idle in $(LIMIT_IDLE_CYCLES); do \
	  log=$(LIMIT_DIR)/recovery_idle_$$idle.log; \
	  if $(LIMIT_BENCH) +test=latency_recovery +idle_cycles=$$idle +latency_limit=$(LATENCY_BELOW) > $$log 2>&1; then \
	    echo "latency_recovery passed with $$idle idle cycles at a limit of $(LATENCY_BELOW)"; exit 1; \
	  fi; \
	  grep "^BENCH FAIL" $$log; \
	  grep -q "^BENCH FAIL latency_recovery: $(RECOVERY_REPORTS) of $(RECOVERY_REPORTS) reports over the limit" $$log || exit 1; \
	  misses=$$(grep -c "latency miss: report [0-9]* latency $(LATENCY_REACHED) cycles is over its limit of $(LATENCY_BELOW)," $$log); \
	  [ "$$misses" -eq $(RECOVERY_REPORTS) ] || { echo "$$misses reports missed by one cycle"; exit 1; }; \
	  for place in $(HEADER_PLACES); do \
	    grep -m 1 "latency miss: .* its limit of $(LATENCY_BELOW), header $$place after $$idle idle cycle" $$log \
	      || { echo "no report with its header $$place after $$idle idle cycles missed the limit"; exit 1; }; \
	  done; \
	done
	@for idle in $(DISCARD_IDLE_CYCLES); do \
	  log=$(LIMIT_DIR)/discard_idle_$$idle.log; \
	  if $(LIMIT_BENCH) +test=latency_discard +idle_cycles=$$idle +latency_limit=$(LATENCY_BELOW) > $$log 2>&1; then \
	    echo "latency_discard passed with $$idle idle cycles at a limit of $(LATENCY_BELOW)"; exit 1; \
	  fi; \
	  grep "^BENCH FAIL" $$log; \
	  grep -q "^BENCH FAIL discard_rows: $(DISCARD_REPORTS) of $(DISCARD_REPORTS) reports over the limit" $$log || exit 1; \
	  misses=$$(grep -c "latency miss: report [0-9]* latency $(LATENCY_REACHED) cycles is over its limit of $(LATENCY_BELOW)," $$log); \
	  [ "$$misses" -eq $(DISCARD_REPORTS) ] || { echo "$$misses reports of discard_rows missed by one cycle"; exit 1; }; \
	done
	! $(LIMIT_BENCH) +test=workload +latency_limit=$(LATENCY_BELOW) > $(LIMIT_DIR)/workload_below.log 2>&1
	grep "^BENCH FAIL workload_sat1: \([0-9]*\) of \1 reports over the limit, the first: report 0 latency $(LATENCY_REACHED) cycles is over its limit of $(LATENCY_BELOW) " \
	  $(LIMIT_DIR)/workload_below.log
	$(call limit_pass,+test=latency_recovery,recovery_reached)
	grep "ahead of each header: worst latency" $(LIMIT_DIR)/recovery_reached.log
	$(call limit_pass,+test=workload,workload_reached)
	grep "^FIGURE latency_cycles" $(LIMIT_DIR)/workload_reached.log
	$(call limit_pass,+test=latency_discard,discard_reached)
	grep "discard_rows with .* ahead of each header:" $(LIMIT_DIR)/discard_reached.log
	$(call stored_bounds,$(STORED_LATENCY_REACHED),$(STORED_TRAILING))
	$(call stored_bounds,$(LATENCY_REACHED),$(STORED_AHEAD))
	@echo "the bench failed at a latency limit of $(LATENCY_BELOW) and passed at $(LATENCY_REACHED)"

# LAYOUT NETLIST
# The newest layout of the revision, unless LAYOUT_DEF is given. The layout is not rebuilt
# here, so that a check never starts the flow, and a missing layout fails.
LAYOUT_STAGES = 3_place 4_cts 5_1_grt 5_2_route 5_route 6_final
LAYOUT_DEF ?= $(or $(lastword $(wildcard $(foreach stage,$(LAYOUT_STAGES),$(RESULTS)/$(stage).def))),$(RESULTS)/3_place.def)
LAYOUT_NETLIST = $(VERIF_DIR)/layout/$(VARIANT)/combiner.v

layout-netlist: $(KIT_LEFS)
	@test -s $(LAYOUT_DEF) || { echo "no layout $(LAYOUT_DEF): run the flow first"; exit 1; }
	mkdir -p $(dir $(LAYOUT_NETLIST))
	LEFS="$(TECH_LEF) $(CELL_LEF) $(KIT_LEFS)" DEF=$(LAYOUT_DEF) OUT=$(LAYOUT_NETLIST) \
	  openroad -exit -no_init -no_splash scripts/scan_netlist.tcl > $(VERIF_DIR)/layout/$(VARIANT)/netlist.log 2>&1 \
	  || { tail -20 $(VERIF_DIR)/layout/$(VARIANT)/netlist.log; exit 1; }
	@echo "netlist of $(LAYOUT_DEF) in $(LAYOUT_NETLIST)"

# SCAN SHIFT
# The chains' lengths and polarities are traced from the netlist, and the testbench shifts a
# pattern through all of them at the scan clock in four states.
SCAN_CHAIN_COUNT = 16
SCAN_DIR = $(VERIF_DIR)/scan/$(VARIANT)
SCAN_TRACE = $(PYTHON) scripts/scan_trace.py --liberty $(SLOW_LIB) $(KIT_LIBS) --chains $(SCAN_CHAIN_COUNT)
SCAN_SIM = $(POPPY) sim --top scan_shift_tb --threads $(SIM_THREADS) -f

define scan_files
	printf '%s\n' $(POPPY_CELLS) +incdir+$(SCAN_DIR) $(SRAM_MODELS) $(1) tests/scan/scan_shift_tb.sv > $(2)
endef

scan-shift: layout-netlist $(KIT_LIBS)
	mkdir -p $(SCAN_DIR)
	$(SCAN_TRACE) --netlist $(LAYOUT_NETLIST) --out $(SCAN_DIR)/chains.svh > $(SCAN_DIR)/trace.log \
	  || { cat $(SCAN_DIR)/trace.log; exit 1; }
	tail -n 1 $(SCAN_DIR)/trace.log
	$(call scan_files,$(LAYOUT_NETLIST),$(SCAN_DIR)/files.f)
	start=$$(date +%s); $(SCAN_SIM) $(SCAN_DIR)/files.f > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	  grep -v 'warning' $(SCAN_DIR)/shift.log | grep -E '^(chain|SCAN|FATAL)'; \
	  echo "scan shift: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && test "$$(grep -v warning $(SCAN_DIR)/shift.log | grep -v '^[[:space:]]*$$' | tail -n 1 | cut -c1-9)" = "SCAN PASS"

# A copy of the netlist with the scan input of one flop tied low must fail both the trace
# and the shift, which still expects the chains of the good netlist. A spare group added to
# the netlist must leave the chains as they are while its flops are tied, and fail the trace
# once its reset flop is clocked from a leaf of the tree.
SCAN_BROKEN = $(SCAN_DIR)/broken
SPARE_GROUP = tests/cases/spare_group.vh
spare_netlist = { sed '/^endmodule/,$$d' $(LAYOUT_NETLIST); sed "s/@CLOCK@/$(1)/" $(SPARE_GROUP); echo endmodule; } > $(2)
test-scan-shift: scan-shift
	mkdir -p $(SCAN_BROKEN)
	awk '!done && /^ *\.SCD\(/ { print "tied low: " $$0 > "/dev/stderr"; sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); done = 1 } { print }' \
	  $(LAYOUT_NETLIST) > $(SCAN_BROKEN)/combiner.v
	! cmp -s $(LAYOUT_NETLIST) $(SCAN_BROKEN)/combiner.v
	! $(SCAN_TRACE) --netlist $(SCAN_BROKEN)/combiner.v --out $(SCAN_BROKEN)/chains.svh > $(SCAN_BROKEN)/trace.log
	grep 'SCAN TRACE FAIL' $(SCAN_BROKEN)/trace.log
	$(call scan_files,$(SCAN_BROKEN)/combiner.v,$(SCAN_BROKEN)/files.f)
	! $(SCAN_SIM) $(SCAN_BROKEN)/files.f > $(SCAN_BROKEN)/shift.log 2>&1
	grep -E '^(SCAN MISMATCH|FATAL)' $(SCAN_BROKEN)/shift.log | head -3
	grep -q 'SCAN FAIL 1 of $(SCAN_CHAIN_COUNT) chains' $(SCAN_BROKEN)/shift.log
	$(call spare_netlist,spare_planted_zero,$(SCAN_BROKEN)/spare_tied.v)
	$(SCAN_TRACE) --netlist $(SCAN_BROKEN)/spare_tied.v --out $(SCAN_BROKEN)/spare_tied.svh > $(SCAN_BROKEN)/spare_tied.log
	grep -q '^unused spare spare_planted_sdfrtp_1_0 left out' $(SCAN_BROKEN)/spare_tied.log
	cmp $(SCAN_DIR)/chains.svh $(SCAN_BROKEN)/spare_tied.svh
	clock=$$(grep -m 1 -o '\.CLK(clknet_leaf_[^)]*' $(LAYOUT_NETLIST) | cut -c 6-); test -n "$$clock" && \
	  $(call spare_netlist,$$clock,$(SCAN_BROKEN)/spare_used.v)
	! $(SCAN_TRACE) --netlist $(SCAN_BROKEN)/spare_used.v --out $(SCAN_BROKEN)/spare_used.svh > $(SCAN_BROKEN)/spare_used.log
	grep 'SCAN TRACE FAIL spare spare_planted_sdfrtp_1_0 is in use (CLK is on clknet_leaf_.*) but in no chain' $(SCAN_BROKEN)/spare_used.log
	@echo "scan trace and shift failed on the broken chain, and the trace on a spare flop in use outside the chains"

# FOUR-STATE RESET
# From an all-X start, reset at its minimum length, on the RTL and the synthesized netlist.
RESET_DIR = $(VERIF_DIR)/reset
RESET_SIM = $(POPPY) sim --top reset_x_tb --threads $(SIM_THREADS) -f

define reset_run
	mkdir -p $(RESET_DIR)
	printf '%s\n' $(POPPY_CELLS) $(SRAM_MODELS) $(2) tests/reset/reset_x_tb.sv > $(RESET_DIR)/$(1).f
	$(RESET_SIM) $(RESET_DIR)/$(1).f > $(RESET_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(RESET|cycles|FATAL)' $(RESET_DIR)/$(1).log | head -12; \
	  test $$status -eq $(3) && test "$$(grep -v warning $(RESET_DIR)/$(1).log | grep -E '^RESET X (PASS|FAIL)|FATAL' | tail -n 1 | grep -o 'RESET X [A-Z]*')" = "RESET X $(4)"
endef

reset-x: $(RTL_FILES) $(NETLIST)
	$(call reset_run,rtl,$(RTL_FILES),0,PASS)
	$(call reset_run,synth,$(NETLIST),0,PASS)

# A copy of the netlist whose parser hold count has lost its reset must fail.
test-reset-x: $(NETLIST)
	mkdir -p $(RESET_DIR)
	sed '/dfrtp_[0-9]* \\u_ingest\.hold_count\[0\]\$$/,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' $(NETLIST) \
	  > $(RESET_DIR)/lost_reset.v
	! cmp -s $(NETLIST) $(RESET_DIR)/lost_reset.v
	$(call reset_run,lost_reset,$(RESET_DIR)/lost_reset.v,1,FAIL)
	@echo "four-state reset check failed on the lost reset"

# RESET RELEASE SKEW
# The top-level bench with a stand-in for the reset synchronizers, whose plusargs hold chosen
# copies in reset for extra edges after rst_n rises.
SKEW_DIR = $(VERIF_DIR)/reset_skew
SKEW_BENCH = $(SKEW_DIR)/obj/$(BENCH_TOP)
SKEW_SOURCES = $(filter-out rtl/reset_sync.sv,$(RTL_FILES)) tests/reset/reset_sync.sv $(SRAM_MODELS) $(BENCH_FILES)
SKEW_RUNS = tests/reset/skew_runs.sh $(SKEW_DIR) $(BENCH_PERIOD_NS) $(LANES)

$(SKEW_BENCH): $(SKEW_SOURCES) design.json
	@test "$(filter rtl/reset_sync.sv,$(RTL_FILES))" = rtl/reset_sync.sv || { echo "rtl/reset_sync.sv is not in the RTL list"; exit 1; }
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) $(VERILATOR_CELLS) \
	  -Mdir $(@D) --top $(BENCH_TOP) -o $(BENCH_TOP) $(SKEW_SOURCES) > $(SKEW_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(SKEW_DIR)/build.log; exit 1; }

reset-skew: $(SKEW_BENCH)
	$(SKEW_RUNS) skew $(SKEW_BENCH) +verilator+quiet

# One lane's copy held 200 edges must fail, since that lane is still in reset when its
# sweep starts.
test-reset-skew: $(SKEW_BENCH)
	$(SKEW_RUNS) held $(SKEW_BENCH) +verilator+quiet

# SRAM READ-AFTER-WRITE DISTANCE
# The top-level bench with a monitor bound into each SRAM model, which prints the smallest
# distance from a write to a read of the same word. No SRAM may read a word at the edge that
# writes it, and a bank must read a word at least 60 cycles after writing it.
GAP_DIR = $(VERIF_DIR)/sram_gaps
GAP_BENCH = $(GAP_DIR)/obj/$(BENCH_TOP)
GAP_SOURCES = $(BENCH_SOURCES) tests/sram/gap_monitor.sv
GAP_CHECK = $(PYTHON) scripts/sram_gaps.py --bank-limit 60

$(GAP_BENCH): $(GAP_SOURCES) design.json
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) $(VERILATOR_CELLS) \
	  -Mdir $(@D) --top $(BENCH_TOP) -o $(BENCH_TOP) $(GAP_SOURCES) > $(GAP_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(GAP_DIR)/build.log; exit 1; }

sram-gaps: $(GAP_BENCH)
	rm -rf $(GAP_DIR)/runs
	scripts/bench_check.sh $(GAP_DIR)/runs $(BENCH_PERIOD_NS) $(GAP_BENCH) +verilator+quiet
	$(GAP_CHECK) --instances $$(( $(LANES) + 2 )) $(GAP_DIR)/runs/*.log

# A model driven to read the word that it writes at the same edge must fail the check.
GAP_TEST = $(GAP_DIR)/selftest/obj/gap_selftest
$(GAP_TEST): tests/sram/gap_selftest.sv tests/sram/gap_monitor.sv $(SRAM_MODELS)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) -Mdir $(@D) --top gap_selftest \
	  -o gap_selftest $(SRAM_MODELS) tests/sram/gap_selftest.sv tests/sram/gap_monitor.sv > $(GAP_DIR)/selftest/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(GAP_DIR)/selftest/build.log; exit 1; }

test-sram-gaps: $(GAP_TEST)
	$(GAP_TEST) > $(GAP_DIR)/selftest/run.log
	grep -q "BENCH PASS" $(GAP_DIR)/selftest/run.log
	! $(GAP_CHECK) --instances 1 $(GAP_DIR)/selftest/run.log > $(GAP_DIR)/selftest/check.log
	cat $(GAP_DIR)/selftest/check.log
	grep -q "FAIL sram gaps: u_macro reads word 9 at the edge that writes it" $(GAP_DIR)/selftest/check.log
