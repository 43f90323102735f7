# MUTANT PROOFS
# Each run is one task of a proof setup in tests/formal, made in build/formal from run-time
# copies of the RTL and of the mutated and planted variants that tests/formal/mutate.py writes.
SBY ?= sby
FORMAL_DIR = $(BUILD_DIR)/formal
FORMAL_SOURCE_DIR = $(FORMAL_DIR)/src

FORMAL_PROOFS = sweep_proof:facts same_function:hints lane_gate:mutant_1 lane_gate:mutant_95 lane_gate:mutant_98 \
  lane_gate:mutant_99 lane_gate:mutant_105 ingest_reset:mutant_22 stage_clock:mutant_15
FORMAL_PLANTED = sweep_proof:planted_facts same_function:planted_hints lane_gate:planted_1 lane_gate:planted_95 \
  lane_gate:planted_98 lane_gate:planted_99 lane_gate:planted_105 lane_gate:planted_peak ingest_reset:planted_22 \
  stage_clock:planted_15

.PHONY: formal-sources prove-mutants test-prove-mutants

formal-sources:
	rm -rf $(FORMAL_SOURCE_DIR)
	$(PYTHON) tests/formal/mutate.py --rtl rtl --out $(FORMAL_SOURCE_DIR)
	cp tests/formal/*.sv tests/formal/*.v tests/formal/*.f tests/formal/*.sby $(FORMAL_SOURCE_DIR)/

# A proof passes only on PASS. A planted fault passes only on FAIL with a counterexample trace,
# so that an error, a time-out or an undecided induction counts against it.
define formal_runs
	@status=0; \
	for run in $(1); do \
	  setup=$${run%%:*}; task=$${run##*:}; work=$(abspath $(FORMAL_DIR))/$${setup}_$${task}; \
	  start=$$(date +%s); \
	  ( cd $(FORMAL_SOURCE_DIR) && $(SBY) -f $$setup.sby $$task -d $$work ) > $(FORMAL_DIR)/$${setup}_$${task}.log 2>&1; \
	  result=$$(cut -d ' ' -f 1 $$work/status 2>/dev/null); \
	  [ -n "$$result" ] || result=ERROR; \
	  echo "$$setup $$task: $$result after $$(( $$(date +%s) - start )) s"; \
	  if [ "$$result" != $(2) ]; then status=1; \
	  elif [ $(2) = FAIL ] && [ ! -s $$work/engine_0/trace.vcd ]; then echo "$$setup $$task: no trace"; status=1; fi; \
	done; \
	exit $$status
endef

prove-mutants: formal-sources
	$(call formal_runs,$(FORMAL_PROOFS),PASS)

test-prove-mutants: formal-sources
	$(call formal_runs,$(FORMAL_PLANTED),FAIL)
