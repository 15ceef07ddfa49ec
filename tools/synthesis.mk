# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 8
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_FILES ?= rtl/files.f
SYNTH_SDC ?= constraints/func.sdc

.PHONY: synth equivalence

synth: $(SYNTH_DIR)/margam_te.v

$(SYNTH_DIR)/margam_te.v: build/views/manifest.json $(SYNTH_FILES) $(shell cat $(SYNTH_FILES) 2>/dev/null) constraints/*.sdc tools/synthesis.tcl
	mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/run_record.txt tools/synthesis.tcl $(SYNTH_FILES) $(SYNTH_SDC) $(SYNTH_DIR) \
		$(SYNTH_THREADS) $(SYNTH_LEAK_PRICE) $(NUM_WINDOWS) > $(SYNTH_DIR)/synthesis.log 2>&1 || (tail -20 $(SYNTH_DIR)/synthesis.log; exit 1)
	grep -h "FLOW-040\|FLOW-042" $(SYNTH_DIR)/synthesis.log

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its working folder, so each job runs in
# the real build folder with its inputs one level below. Arguments: folder, job, reference flags.
EQUIVALENCE_DIR = $(realpath build)/equivalence
VIEW_DIR = $(realpath build)/views/SS_aged
PLACED_NETLIST ?= build/layout/placed.v

.PHONY: equivalence-placed

define equivalence_inputs
	rm -rf $(EQUIVALENCE_DIR)/$(1)
	mkdir -p $(EQUIVALENCE_DIR)/$(1)/in
	gatesyn ref --top margam_te $(if $(NUM_WINDOWS),-G NUM_WINDOWS=$(NUM_WINDOWS)) $(addprefix --lib ,$(sort $(wildcard $(VIEW_DIR)/*.lib))) \
		$(3) -o $(EQUIVALENCE_DIR)/$(1)/in/reference.v --findings $(EQUIVALENCE_DIR)/$(1)/findings.txt $(shell cat $(SYNTH_FILES))
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/$(1)/in/
	libraries=$$(ls $(VIEW_DIR)/*.lib | sed "s/.*/'&'/" | paste -sd, -) && \
		sed "s|LIBERTY_FILES|[$$libraries]|" tools/equivalence/$(2) > $(EQUIVALENCE_DIR)/$(1)/job.yaml
endef

equivalence: $(SYNTH_DIR)/margam_te.v
	$(call equivalence_inputs,synth,margam_te.yaml,)
	cp $(SYNTH_DIR)/margam_te.v $(EQUIVALENCE_DIR)/synth/in/
	cd $(EQUIVALENCE_DIR)/synth && eqcheck --config job.yaml

# Scan drives scan_out, which the RTL ties low, so both sides lose that port and scan_en is held at 0.
equivalence-placed: $(PLACED_NETLIST) $(SYNTH_DIR)/margam_te.v
	$(call equivalence_inputs,placed,margam_te_scan.yaml,--remove-port scan_out)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); head, end, body = text.partition(';'); \
		head = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', head, count=1); \
		body, found = re.subn(r'\boutput\s+(\[15:0\]\s+)?scan_out\s*;', r'wire \1scan_out;', body, count=1); \
		sys.exit('no scan_out port') if not found else open(sys.argv[2], 'w').write(head + end + body)" \
		$(PLACED_NETLIST) $(EQUIVALENCE_DIR)/placed/in/netlist.v
	cd $(EQUIVALENCE_DIR)/placed && eqcheck --config job.yaml
