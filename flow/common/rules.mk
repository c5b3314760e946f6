# Stage rules

STAMP := python3 flow/common/stamp.py
COUNT_SLVT := python3 scripts/count_slvt.py
DESIGNS_DIR ?= designs
BUILD_DIR ?= build

quote = $(foreach word,$(1),'$(word)')
design_json = $(DESIGNS_DIR)/$(1).json
design_field = $(shell python3 flow/common/design.py $(1) $(2))
include_files = $(foreach dir,$(call design_field,$(1),inc),$(wildcard $(dir)/*.svh $(dir)/*.vh $(dir)/*.sv))

.PHONY: FORCE
FORCE:

# Library set
LIBSET_INPUTS := flow/lib/libset.py flow/lib/libset.mk $(LEF_FILES) $(GDS_FILES) \
  $(foreach corner,$(LIB_CORNERS),$(foreach vt,$(LIB_VTS),$(foreach group,$(LIB_GROUPS),\
    $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(subst :,_$(vt)_$(corner)_nldm_,$(group)).lib*)))) \
  $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)

$(LIB_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(LIBSET_INPUTS) --text "$(LIB_VTS) $(LIB_CORNERS) $(LIB_GROUPS) $(MACROS)" \
	  --text "$(DONT_USE) / $(SYNTH_DONT_USE)"

$(LIBSET_MANIFEST): $(LIB_DIR)/inputs.sha
	python3 flow/lib/libset.py --kit-lib-dir $(KIT_LIB_DIR) --out $(LIB_DIR) \
	  --vts $(LIB_VTS) --corners $(LIB_CORNERS) --groups $(LIB_GROUPS) --macros $(MACROS) \
	  --tech-lef $(TECH_LEF) --lefs $(SC_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) \
	  --dont-use $(call quote,$(DONT_USE)) --synth-dont-use $(call quote,$(SYNTH_DONT_USE)) \
	  --cells "tiehi=$(TIEHI_CELL)" "tielo=$(TIELO_CELL)" "tap=$(TAP_CELL)" "fill=$(FILL_CELLS)" \
	    "clock_buffers=$(CLOCK_BUFFERS)" "clock_gate=$(CLOCK_GATE)" "hold_buffers=$(HOLD_BUFFERS)"
	$(COUNT_SLVT) $(foreach corner,$(LIB_CORNERS),$(LIB_FILES_$(corner))) $(SC_LEFS) $(GDS_FILES)

# Synthesis of one level: $(1) top
define synthesis_rules
$(1)_SYNTH := $(BUILD_DIR)/$(1)/synth

$$($(1)_SYNTH)/inputs.sha: FORCE $(call design_json,$(1)) $(LIBSET_MANIFEST)
	@$$(STAMP) $$@ $(call design_json,$(1)) $$(call design_field,$(call design_json,$(1)),files) \
	  $$(call design_field,$(call design_json,$(1)),sdc) $$(SYNTH_SDC_$(1)) $$(call include_files,$(call design_json,$(1))) \
	  tools/synth.tcl tools/tools.mk $(LIBSET_MANIFEST) $$(SYNTH_EXTRA_LIBS_$(1)) $$(SYNTH_EXTRA_LEFS_$(1)) \
	  --text "$$(SYNTH_TOOL_VERSION)" --text "blackboxes $$(SYNTH_BLACKBOXES_$(1))" \
	  --text "gate $$(CLOCK_GATE) $$(CLOCK_GATE_MIN_BITS)" --text "dont use $$(SYNTH_DONT_USE)"

$$($(1)_SYNTH)/$(1).v: $$($(1)_SYNTH)/inputs.sha
	$$(call synthesize,$(1),$$($(1)_SYNTH),$(call design_json,$(1)))
	$$(COUNT_SLVT) $$@
	python3 flow/common/synth_summary.py $$@ --wall $$($(1)_SYNTH)/synth.log | tee $$($(1)_SYNTH)/reports/summary.txt

synth-$(1): $$($(1)_SYNTH)/$(1).v
endef

# Equivalence of a netlist with the RTL: $(1) top
define equivalence_rules
$(1)_EQ_NETLIST ?= $(BUILD_DIR)/$(1)/synth/$(1).v
$(1)_EQ_STAGE ?= synth
$(1)_EQ := $(BUILD_DIR)/$(1)/equivalence/$$($(1)_EQ_STAGE)

$$($(1)_EQ)/inputs.sha: FORCE $$($(1)_EQ_NETLIST)
	@$$(STAMP) $$@ $(call design_json,$(1)) $$(call design_field,$(call design_json,$(1)),files) \
	  $$(call include_files,$(call design_json,$(1))) $$($(1)_EQ_NETLIST) $(LIBSET_MANIFEST) \
	  $(BUILD_DIR)/$(1)/synth/hints/hints.lec tools/equivalence_job.py tools/tools.mk flow/common/drop_ports.py \
	  --text "$$(EQUIVALENCE_TOOL_VERSION)" --text "$$(EQ_REMOVE_PORTS) / $$(EQ_CONSTANTS)"

$$($(1)_EQ)/passed: $$($(1)_EQ)/inputs.sha
	rm -rf $$($(1)_EQ)/in $$($(1)_EQ)/status $$@ && mkdir -p $$($(1)_EQ)/in
	$$(call reference,$(1),$$($(1)_EQ)/in/ref.v,$(call design_json,$(1)))
	python3 flow/common/drop_ports.py $$($(1)_EQ_NETLIST) $$($(1)_EQ)/in/net.v --top $(1) \
	  $$(addprefix --port ,$$(EQ_REMOVE_PORTS))
	$$(call equivalence,$(1),$$(realpath $$($(1)_EQ)),$$(realpath $(BUILD_DIR)/$(1)/synth/hints),$(call design_json,$(1)))
	touch $$@

equivalence-$(1): $$($(1)_EQ)/passed

# Check that a changed gate fails
$(1)_MUTANT := build/flow_infra/mutant/$(1)
test-equivalence-$(1): $(BUILD_DIR)/$(1)/synth/$(1).v
	mkdir -p $$($(1)_MUTANT)
	python3 flow/common/mutate_netlist.py $$< $$($(1)_MUTANT)/$(1).v
	-$$(MAKE) --no-print-directory equivalence-$(1) $(1)_EQ_NETLIST=$$($(1)_MUTANT)/$(1).v $(1)_EQ=$$($(1)_MUTANT)/equivalence
	@status=$$$$(cat $$($(1)_MUTANT)/equivalence/status); \
	if [ "$$$$status" = 1 ]; then echo "equivalence: the changed gate was found, as it should be"; \
	else echo "equivalence: the changed gate gave exit $$$$status, not 1"; exit 1; fi
endef
