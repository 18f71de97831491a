# B REVISION EQUIVALENCE
# The B revision's final netlist against the patched RTL, with the scan
# enable and test mode held low, the scan outputs taken off both sides and
# the partitions and SRAMs compared at their pins as black boxes. Fill and
# tap cells are left out of the netlist. Both clocks are listed, so the
# checker's control rule is off and the ring crossings are not judged here.
ECO_EQUIV_NETLIST ?= $(ECO)/final.v
ECO_EQUIV_DIR ?= $(ECO)/equiv
ECO_EQUIV_LIBS = $(EQUIV_LIBS) \
  $(foreach group,INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib, \
    $(NLDM)/asap7sc7p5t_$(group))

.PHONY: eco_equiv eco_equiv_fault
eco_equiv: $(ECO_EQUIV_DIR)/passed

# The base revision's final netlist against the patched RTL must differ.
eco_equiv_fault: $(TOP)/final.v
	! $(MAKE) ECO_EQUIV_NETLIST=$(TOP)/final.v ECO_EQUIV_DIR=$(ECO)/equiv_fault eco_equiv
	grep -q 'Verdict: NOT-EQUIVALENT' $(ECO)/equiv_fault/equiv.log

$(ECO_EQUIV_DIR).inputs: $(ECO_EQUIV_NETLIST) $(ECO)/src/applied tools/eco.mk tools/drop_ports.py FORCE
	$(call stamp)

$(ECO_EQUIV_DIR)/passed: $(ECO_EQUIV_DIR).inputs
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	$(SYNTHESIS) ref --top sbuf_top --blackbox sbuf_slice $(addprefix --lib ,$(ECO_EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(ECO_EQUIV_DIR)/in/findings.txt -o $(ECO_EQUIV_DIR)/in/ref.v \
	  $(ECO_RTL) > $(ECO_EQUIV_DIR)/ref.log 2>&1
	grep -v -E '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$' $(ECO_EQUIV_NETLIST) \
	  > $(ECO_EQUIV_DIR)/in/full.v
	python3 tools/drop_ports.py $(ECO_EQUIV_DIR)/in/full.v $(ECO_EQUIV_DIR)/in/net.v scan_out
	rm $(ECO_EQUIV_DIR)/in/full.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'sbuf_top'"; \
	  echo "verilog_design2_top: 'sbuf_top'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(ECO_EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(ECO_EQUIV_DIR)/job.yaml
	cd $$(realpath $(ECO_EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1
	touch $@
