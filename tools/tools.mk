# Tool command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

THREADS ?= 8
CPUS ?= 0-7
PIN := taskset -c $(CPUS)
SDC_HELPER_DIR ?= /opt/signoff

SYNTH_TOOL_VERSION = $(shell $(GATESYN) --version)
EQUIVALENCE_TOOL_VERSION = $(shell $(EQCHECK) --version)

# Print versions
define tool_versions
	$(GATESYN) --version
	$(LAYPNR) -version
	$(POPPY) --version
	$(EQCHECK) --version
endef

# Synthesis: $(1) top, $(2) stage folder, $(3) design description
define synthesize
	@echo "synthesis: $(1) started, log in $(2)/synth.log"
	@rm -rf $(2)/stages $(2)/hints $(2)/reports && mkdir -p $(2)/reports
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(call design_field,$(3),files)" \
	SYNTH_INCLUDES="$(call design_field,$(3),inc)" \
	SYNTH_DEFINES="$(call design_field,$(3),defines)" \
	SYNTH_SDC="$(or $(SYNTH_SDC_$(1)),$(call design_field,$(3),sdc))" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_LIBS="$(LIB_FILES_SS) $(SYNTH_EXTRA_LIBS_$(1))" \
	SYNTH_LEFS="$(LEF_FILES) $(SYNTH_EXTRA_LEFS_$(1))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_TIEHI="$(TIEHI_CELL)" SYNTH_TIELO="$(TIELO_CELL)" \
	SYNTH_CLOCK_GATE=$(firstword $(CLOCK_GATE)) SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	$(PIN) /usr/bin/time -f "synthesis wall %e s, peak %M kB" \
	$(GATESYN) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	|| { tail -30 $(2)/synth.log; exit 1; }
	@grep -E "FLOW-04[012]|PROOF-001|synthesis wall" $(2)/synth.log || true
endef

# Equivalence reference: $(1) top, $(2) output, $(3) design description
define reference
	$(PIN) $(GATESYN) ref --top $(1) $(addprefix --lib ,$(LIB_FILES_SS) $(SYNTH_EXTRA_LIBS_$(1))) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$(1))) $(addprefix --remove-port ,$(EQ_REMOVE_PORTS)) \
	  $(addprefix -I ,$(call design_field,$(3),inc)) $(addprefix -D ,$(call design_field,$(3),defines)) \
	  --ignore-assertions --findings $(2).findings --threads $(THREADS) -o $(2) $(call design_field,$(3),files)
endef

# Equivalence job and run: $(1) top, $(2) real run folder, $(3) hints folder, $(4) design description
define equivalence
	python3 tools/equivalence_job.py --folder $(2) --top $(1) --golden in/ref.v --candidate in/net.v \
	  --boxes in/ref.v.boxes --libs $(realpath $(LIB_FILES_SS) $(SYNTH_EXTRA_LIBS_$(1))) \
	  --clocks $(call design_field,$(4),clocks) --hints $(3) --constants $(EQ_CONSTANTS) \
	  --findings $(2)/in/ref.v.findings --physical-cells $(TAP_CELL) $(FILL_CELLS) --threads $(THREADS) --budget $(EQ_BUDGET_S) > $(2)/job.yaml
	@echo "equivalence: $(1) started in $(2)"
	@cd $(2) && $(PIN) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; echo $$status > status; \
	  grep -E "Verdict|budget" eqcheck.log | tail -3; echo "equivalence: $(1) exit $$status"; test $$status -eq 0
endef

# Layout and simulation commands for the level makefiles
# A layout script runs as LAYOUT_RUN script.tcl; it takes OpenROAD's commands.
LAYOUT_RUN = $(PIN) $(LAYPNR) -no_init -threads $(THREADS) -exit
SIMULATE_RUN = $(PIN) $(POPPY) sim
# Netlist runs: no specify blocks, and a start state ({start}: 0, 1 or random:SEED) for one module
SIMULATE_GATES = -nospecify
SIMULATE_START = --two-state={start} --two-state-module {module}

# Layout runs
PNR ?= $(LAYPNR)

# Options of the layout tool that the layout scripts read, where it has any
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl

# Commands that a machine must have for the flow
TOOL_COMMANDS := $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)
