# EQUIVALENCE
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_DIR = $(BUILD_DIR)/verif/equiv
EQUIV_LIBERTY = $(SLOW_LIB) $(KIT_LIBS)
comma = ,
EQUIV_LIBERTY_LIST = $(subst ' ','$(comma) ',$(strip $(foreach lib,$(EQUIV_LIBERTY),'$(realpath $(lib))')))

.PHONY: equiv-synth equiv-layout test-equiv

# The checker refuses paths through a symbolic link and inputs in its working folder, so each
# job runs in the resolved folder with its inputs in in/. Only exit 0 passes, and a fault can
# also end as 2 (no answer).
define equiv_prepare
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in $(EQUIV_DIR)/$(1)/out
	$(GATESYN) ref --top combiner -G LANES=$(LANES) $(foreach lib,$(EQUIV_LIBERTY),--lib $(realpath $(lib))) $(3) \
	  --threads $(EQUIV_THREADS) -o $(EQUIV_DIR)/$(1)/in/reference.v --findings $(EQUIV_DIR)/$(1)/in/reference.findings \
	  $(abspath $(RTL_FILES)) > $(EQUIV_DIR)/$(1)/out/reference.log 2>&1 || { tail $(EQUIV_DIR)/$(1)/out/reference.log; exit 1; }
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv/$(2).yaml > $(EQUIV_DIR)/$(1)/job.yaml
endef

define equiv_run
	cd "$$(cd $(EQUIV_DIR)/$(1) && pwd -P)" && start=$$(date +%s) && \
	  { $(EQCHECK) --config job.yaml > out/run.log 2>&1; status=$$?; } ; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1): exit $$status after $$seconds s" | tee out/time.txt; \
	  grep -h 'Verdict' out/run.log || tail -5 out/run.log; \
	  test $$status -eq $(2)
endef

# SYNTHESIZED NETLIST
equiv-synth: $(NETLIST) $(KIT_LIBS)
	$(call equiv_prepare,synth,synth,)
	cp $(NETLIST) $(EQUIV_DIR)/synth/in/netlist.v
	$(call equiv_run,synth,0)

# LAYOUT NETLIST
# The scan outputs leave the reference and a copy of the netlist, where they become wires.
define layout_copy
	sed -e 's/^    scan_in,$$/    scan_in);/' -e '/^    scan_out);$$/d' -e 's/^ output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' \
	  $(1) > $(EQUIV_DIR)/$(2)/in/netlist.v
	grep -q '^ wire \[15:0\] scan_out;' $(EQUIV_DIR)/$(2)/in/netlist.v
	! grep -q 'scan_out);' $(EQUIV_DIR)/$(2)/in/netlist.v
endef

equiv-layout: layout-netlist $(KIT_LIBS)
	$(call equiv_prepare,layout_$(VARIANT),layout,--remove-port scan_out)
	$(call layout_copy,$(LAYOUT_NETLIST),layout_$(VARIANT))
	@echo "layout netlist from $(LAYOUT_DEF)"
	$(call equiv_run,layout_$(VARIANT),0)

# SEEN TO FAIL
# The first two-input AND of the synthesized netlist becomes an OR. The register-by-register
# job must then name a register whose data differs. It ends as exit 1, or as exit 2 when the
# changed logic leaves registers that no name pairs, so both count here with that verdict.
test-equiv: $(NETLIST) $(KIT_LIBS)
	$(call equiv_prepare,broken,synth,)
	awk '!done && /^ *sky130_fd_sc_hd__and2_1 / { sub(/and2_1/, "or2_1"); print "changed: " $$0 > "/dev/stderr"; done = 1 } { print }' \
	  $(NETLIST) > $(EQUIV_DIR)/broken/in/netlist.v
	! cmp -s $(NETLIST) $(EQUIV_DIR)/broken/in/netlist.v
	-$(call equiv_run,broken,1)
	grep -E 'Verdict: (NOT-EQUIVALENT \(exit 1\)|INCONCLUSIVE \(exit 2\): .*data differs)' $(EQUIV_DIR)/broken/out/run.log
	grep -E '^broken: exit [12] ' $(EQUIV_DIR)/broken/out/time.txt
	@echo "equivalence check failed on the changed gate"
