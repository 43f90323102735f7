# METAL-ONLY ECO RULES
# Kept apart from the other stages' rules, which every earlier stage's content stamp reads.
ifeq ($(RELEASE_MODE),metal)
FUNCTIONAL_DUMP = $(LAYOUT_TCL) flow/netlist_dump.tcl
cone_timing = LIBS='$(SLOW_LIBS)' DB=$(1)/5_route.odb SDC=$(1)/5_route.sdc SPEF=$(1)/5_5_spares_slow.spef FLOW_DIR=flow \
  $(LAYOUT_TCL) flow/cone_timing.tcl > $(RESULTS)/5_5_cone_timing_$(2).log 2>&1
CONE_DONT_USE = $(DONT_USE_CELLS) sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dl* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
ifeq ($(METAL_ONLY),1)
# METAL-ONLY ECO
# The patch is derived as for the functional ECO and mapped onto the spare base's spare cells,
# which it rewires in metal. The other revision's base is read too, so that both revisions
# take the same patch on the same spares.
$(RESULTS)/5_route.def: $(STAMP_DIR)/metal.sha
	mkdir -p $(RESULTS)
	DB=$(BASE_RESULTS)/5_route.odb DUMP=$(RESULTS)/5_5_layout.tsv $(FUNCTIONAL_DUMP) > $(RESULTS)/5_5_layout_dump.log
	DB=$(BASE_RESULTS_OTHER)/5_route.odb DUMP=$(RESULTS)/5_5_other.tsv $(FUNCTIONAL_DUMP) > $(RESULTS)/5_5_other_dump.log
	LEFS="$(CHECK_LEFS)" VERILOG=$(NETLIST) TOP=combiner DUMP=$(RESULTS)/5_5_reference.tsv $(FUNCTIONAL_DUMP) \
	  > $(RESULTS)/5_5_reference_dump.log
	$(PYTHON) flow/functional_patch.py --liberty $(SLOW_LIB) $(KIT_LIBS) --layout $(RESULTS)/5_5_layout.tsv \
	  --also $(RESULTS)/5_5_other.tsv --spares spare_ --prefix meco_ --work $(RESULTS) \
	  --timing-command "$(call cone_timing,$(BASE_RESULTS),0)" "$(call cone_timing,$(BASE_RESULTS_OTHER),1)" \
	  --cone-margin $(METAL_CONE_MARGIN) \
	  --map-command "SLOW_LIB=$(SLOW_LIB) $(GATESYN) $(CURDIR)/tools/spare_map.tcl > $(RESULTS)/5_5_cone_map.log 2>&1" \
	  --reference $(RESULTS)/5_5_reference.tsv --patch $(RESULTS)/5_5_patch.tcl --summary $(RESULTS)/5_5_patch.tsv
	cp $(BASE_RESULTS)/5_route.odb $(RESULTS)/5_4_base.odb
	cp $(BASE_RESULTS)/5_route.sdc $(RESULTS)/5_4_base.sdc
	FUNCTIONAL_PATCH=$(abspath $(RESULTS)/5_5_patch.tcl) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl \
	  RUN_LOG_NAME_STEM=5_5_metal
	rm $(RESULTS)/5_4_base.odb
	ODB=$(RESULTS)/5_route.odb DEF=$@ $(LAYOUT_TCL) flow/write_def.tcl > $(RESULTS)/5_route_def.log
else
# FUNCTIONAL ECO ON THE SPARE BASE
# As release 1.1's, with the unused spares left out of the comparison and left where they are.
$(RESULTS)/5_route.def: $(STAMP_DIR)/metal.sha
	mkdir -p $(RESULTS)
	DB=$(BASE_RESULTS)/5_route.odb DUMP=$(RESULTS)/5_5_layout.tsv $(FUNCTIONAL_DUMP) > $(RESULTS)/5_5_layout_dump.log
	DB=$(BASE_RESULTS_OTHER)/5_route.odb DUMP=$(RESULTS)/5_5_other.tsv $(FUNCTIONAL_DUMP) > $(RESULTS)/5_5_other_dump.log
	LEFS="$(CHECK_LEFS)" VERILOG=$(NETLIST) TOP=combiner DUMP=$(RESULTS)/5_5_reference.tsv $(FUNCTIONAL_DUMP) \
	  > $(RESULTS)/5_5_reference_dump.log
	$(PYTHON) flow/functional_patch.py --liberty $(SLOW_LIB) $(KIT_LIBS) --layout $(RESULTS)/5_5_layout.tsv \
	  --also $(RESULTS)/5_5_other.tsv --spares spare_ --prefix eco12_ --work $(RESULTS) \
	  --timing-command "$(call cone_timing,$(BASE_RESULTS),0)" "$(call cone_timing,$(BASE_RESULTS_OTHER),1)" \
	  --cone-margin $(FUNCTIONAL_CONE_MARGIN) --remap --exact $(ECO_EXACT_UNITS) \
	  --map-command "SLOW_LIB=$(SLOW_LIB) CONE_DONT_USE='$(CONE_DONT_USE)' $(GATESYN) $(CURDIR)/tools/spare_map.tcl \
	    > $(RESULTS)/5_5_cone_map.log 2>&1" \
	  --reference $(RESULTS)/5_5_reference.tsv --patch $(RESULTS)/5_5_patch.tcl --summary $(RESULTS)/5_5_patch.tsv
	cp $(BASE_RESULTS)/5_route.odb $(RESULTS)/5_4_base.odb
	cp $(BASE_RESULTS)/5_route.sdc $(RESULTS)/5_4_base.sdc
	FUNCTIONAL_PATCH=$(abspath $(RESULTS)/5_5_patch.tcl) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl \
	  RUN_LOG_NAME_STEM=5_5_functional ECO_ROUNDS=$(FUNCTIONAL_ECO_ROUNDS)
	rm $(RESULTS)/5_4_base.odb
	ODB=$(RESULTS)/5_route.odb DEF=$@ $(LAYOUT_TCL) flow/write_def.tcl > $(RESULTS)/5_route_def.log
endif
endif
