# EQUIVALENCE
# eqcheck proves the placed and stitched netlist equal to the RTL, guided by
# the stages and hints of the same synthesis run.
EQCHECK_DIR = $(BUILD)/eqcheck
EQCHECK_BUDGET_S ?= 1800
eqcheck_command = SYNTH_HINTS=$(SYNTH_DIR)/hints EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) tools/eqcheck.sh

.PHONY: equivalence equivalence-fault equivalence-x-fault
equivalence: $(PLACED_NETLIST)
	$(eqcheck_command) $(PLACED_NETLIST) $(EQCHECK_DIR)/placed

# BAD INPUT
# A copy of the placed netlist with its first XOR2x2_ASAP7_75t_R turned into
# the XNOR of the same pins. The target passes only if eqcheck finds the
# difference (exit 1); no answer (exit 2) or a refused job fails it.
EQCHECK_FAULT_NETLIST = $(EQCHECK_DIR)/fault/3_place_xnor.v
equivalence-fault: $(PLACED_NETLIST)
	@mkdir -p $(dir $(EQCHECK_FAULT_NETLIST))
	sed -E '0,/^ XOR2x2_ASAP7_75t_R /s// XNOR2x2_ASAP7_75t_R /' $(PLACED_NETLIST) > $(EQCHECK_FAULT_NETLIST)
	@if cmp -s $(PLACED_NETLIST) $(EQCHECK_FAULT_NETLIST); then echo "no gate was swapped"; exit 1; fi
	@diff $(PLACED_NETLIST) $(EQCHECK_FAULT_NETLIST) || true
	@status=0; $(eqcheck_command) $(EQCHECK_FAULT_NETLIST) $(EQCHECK_DIR)/fault/run || status=$$?; \
	    if [ $$status -eq 1 ]; then echo "swapped gate found: eqcheck exit 1"; \
	    else echo "swapped gate not found: eqcheck exit $$status"; exit 1; fi

# X IN THE REFERENCE
# The placed netlist against a reference whose read response is x in its
# low bit, where the RTL ties it to OKAY. The netlist drives zero there, so
# the job, with the x free, must not pass. eqcheck gives a plain difference
# as exit 1, and one that rests on an x of the reference as no answer
# (exit 2) with the line 'Found difference'. On the whole block that line
# has so far read 'NOT VERIFIED' at the end of the budget, with no trace.
# Its diagnosis in report.json then lists a few differing points with the
# values that part them. Exit 2 passes only where that list holds
# axi_rresp[0] with an open net of the reference as its one cause, the
# planted x; the others rest on registers that the search left unpaired.
# Any other outcome fails. With golden_x: dont_care the same job passes.
EQCHECK_X_DIR = $(EQCHECK_DIR)/x_fault
EQCHECK_X_RTL = $(EQCHECK_X_DIR)/rdc_regs.sv
EQCHECK_X_CAUSE = .diagnosis.failing[] | select(.golden == \"axi_rresp[0]\" and .values == [1, 0] and (.leaves | length > 0 and (keys | all(startswith(\"open net\"))))) | .leaves
equivalence-x-fault: EQCHECK_BUDGET_S = 600
equivalence-x-fault: $(PLACED_NETLIST)
	@mkdir -p $(EQCHECK_X_DIR)
	sed -E "s/^( *assign axi_rresp = )2'b00;/\12'b0x;/" rtl/rdc_regs.sv > $(EQCHECK_X_RTL)
	@if cmp -s rtl/rdc_regs.sv $(EQCHECK_X_RTL); then echo "no response was changed"; exit 1; fi
	@diff rtl/rdc_regs.sv $(EQCHECK_X_RTL) || true
	jq '.files |= map(if . == "rtl/rdc_regs.sv" then "$(EQCHECK_X_RTL)" else . end)' $(DESIGN_JSON) > $(EQCHECK_X_DIR)/design.json
	@status=0; DESIGN_JSON=$(EQCHECK_X_DIR)/design.json $(eqcheck_command) $(PLACED_NETLIST) $(EQCHECK_X_DIR)/run || status=$$?; \
	    if [ $$status -eq 1 ]; then echo "x of the reference found: eqcheck exit 1"; \
	    elif [ $$status -eq 2 ] && grep -q 'Found difference' $(EQCHECK_X_DIR)/run/run.log \
	        && jq -e "$(EQCHECK_X_CAUSE)" $(EQCHECK_X_DIR)/run/report.json > /dev/null; then \
	        echo "no pass, and the diagnosis names the planted x: eqcheck exit 2, $$(grep -o 'Found difference.*' $(EQCHECK_X_DIR)/run/run.log)"; \
	        echo "diagnosis: $$(jq -c "$(EQCHECK_X_CAUSE)" $(EQCHECK_X_DIR)/run/report.json)"; \
	    else echo "x of the reference not found: eqcheck exit $$status"; exit 1; fi

# ECO 1
# The netlist of the ECO's final database against the patched RTL, guided by
# the stages and hints of the patched RTL's synthesis. The patched inputs are
# given in the recipe, since target variables would reach the release's own
# stages through the prerequisites.
.PHONY: eco1-equivalence
eco1-equivalence: $(ECO1_SYNTH_NETLIST) $(ECO1_NETLIST)
	DESIGN_JSON=$(ECO1_DESIGN_JSON) SYNTH_HINTS=$(ECO1_SYNTH_DIR)/hints EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) \
	    tools/eqcheck.sh $(ECO1_NETLIST) $(EQCHECK_DIR)/eco1
