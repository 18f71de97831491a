# PROOFS OF SURVIVING MUTANTS
# A fault task must end with a counterexample (status 2), not with an undecided proof.
MUTANT_OUT := build/formal/mutants
MUTANT_TIMEOUT := 1500

# $(call mutant_sby,FILE,TASK): one task of formal/mutants/FILE.sby
mutant_sby = cd formal/mutants && timeout $(MUTANT_TIMEOUT) sby -f $(1).sby --prefix $(CURDIR)/$(MUTANT_OUT)/proofs/$(1) $(2)

.PHONY: mutant_copies mutant_proofs mutant_proofs_fault mutant_environment mutant_environment_fault
OWN_CHECKS += mutant_proofs mutant_proofs_fault mutant_environment mutant_environment_fault

mutant_copies:
	formal/mutants/make_copies.sh $(MUTANT_OUT)/copies

mutant_proofs: mutant_copies
	$(call mutant_sby,mutant24,mutant24)
	$(call mutant_sby,mutant0,mutant0)
	$(call mutant_sby,mutant10,mutant10)
	$(call mutant_sby,time_base,slice)

mutant_proofs_fault: mutant_copies
	status=0; $(call mutant_sby,mutant24,fault24) || status=$$?; test $$status -eq 2
	status=0; $(call mutant_sby,mutant0,fault0) || status=$$?; test $$status -eq 2
	status=0; $(call mutant_sby,mutant10,fault10) || status=$$?; test $$status -eq 2
	status=0; $(call mutant_sby,time_base,fault) || status=$$?; test $$status -eq 2

# ENVIRONMENT OF THE PROOFS
# The fault copies move departures to two slots after the batch and drop the reservation
# agent's forward path.
MUTANT_FAULT_RUN := +test=model_cases +seed=10

mutant_environment:
	SIMULATOR=$(SIMULATE) OUT_DIR=$(MUTANT_OUT)/bench formal/mutants/bench_checks.sh

mutant_environment_fault:
	rm -rf $(MUTANT_OUT)/slots_fault $(MUTANT_OUT)/answers_fault
	mkdir -p $(MUTANT_OUT)/slots_fault $(MUTANT_OUT)/answers_fault
	cp -r rtl $(MUTANT_OUT)/slots_fault/rtl
	sed -i 's/^\( *localparam int LATENCY_SLOTS = \)8;/\12;/' $(MUTANT_OUT)/slots_fault/rtl/sbuf_pkg.sv
	test $$(grep -c 'LATENCY_SLOTS = 2;' $(MUTANT_OUT)/slots_fault/rtl/sbuf_pkg.sv) -eq 1
	! SIMULATOR=$(SIMULATE) RTL_DIR=$(MUTANT_OUT)/slots_fault/rtl OUT_DIR=$(MUTANT_OUT)/slots_fault/run \
	  RUNS="$(MUTANT_FAULT_RUN)" formal/mutants/bench_checks.sh
	grep -q 'SLOT CHECK FAIL: .* reads the stale flag of slot' $(MUTANT_OUT)/slots_fault/run/*.log
	cp -r rtl $(MUTANT_OUT)/answers_fault/rtl
	sed -i "s/^\( *answer_next\[p\] = \)answer_forward\[p\];/\14'd0;/" $(MUTANT_OUT)/answers_fault/rtl/sbuf_resv.sv
	test $$(grep -c "answer_next\[p\] = 4'd0;" $(MUTANT_OUT)/answers_fault/rtl/sbuf_resv.sv) -eq 1
	! SIMULATOR=$(SIMULATE) RTL_DIR=$(MUTANT_OUT)/answers_fault/rtl OUT_DIR=$(MUTANT_OUT)/answers_fault/run \
	  RUNS="$(MUTANT_FAULT_RUN)" formal/mutants/bench_checks.sh
	grep -q 'ANSWER CHECK FAIL: ' $(MUTANT_OUT)/answers_fault/run/*.log
