# ====================================================================
# equivalence.mk   Proof of the last layout netlist against the RTL
# ====================================================================

include flow/settings.mk
include tools/tools.mk

# The proof refuses paths through links and inputs in its own folder.
PROOF    := $(realpath $(dir $(NETLIST_DB))..)/eqcheck
LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY  := $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(foreach family,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
                    AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(family).lib.gz)) \
            $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib

.PHONY: proof
proof:
	rm -rf $(PROOF) && mkdir -p $(PROOF)/in
	$(REFERENCE) --top rxw $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out \
	    --findings $(PROOF)/in/findings.txt -o $(PROOF)/in/ref.v $(RTL) > $(PROOF)/ref.log 2>&1 \
	    || { tail -20 $(PROOF)/ref.log; exit 1; }
	STAGE_IN=$(NETLIST_DB) EQ_NETLIST=$(PROOF)/in/net.v $(LAYOUT) tools/eqcheck_netlist.tcl > $(PROOF)/netlist.log 2>&1 \
	    || { tail -20 $(PROOF)/netlist.log; exit 1; }
	cp -r $(realpath $(dir $(NETLIST_DB))../synth/stages) $(PROOF)/in/stages
	sed "s|@LIBERTY@|$(shell printf "'%s', " $(LIBERTY) | sed 's/, $$//')|" tools/eqcheck.yaml > $(PROOF)/job.yaml
	cd $(PROOF) && $(EQUIVALENCE) --config job.yaml > proof.log 2>&1; status=$$?; tail -15 proof.log; exit $$status
