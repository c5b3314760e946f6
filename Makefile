# Modena-PSV flow

.DEFAULT_GOAL := help
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/lib/libset.mk
include tools/tools.mk
include flow/common/rules.mk

DESIGNS := $(sort psv_warp psv_top $(basename $(notdir $(wildcard $(DESIGNS_DIR)/*.json))))

# Clock plan: 1p1 (release 1.1, the default) builds both levels' trees by
# plan; 1p0 builds release 1.0's trees with the builder's stock settings
CLOCK_PLAN ?= 1p1
ifeq ($(filter 1p0 1p1,$(CLOCK_PLAN)),)
$(error CLOCK_PLAN must be 1p0 or 1p1, not '$(CLOCK_PLAN)')
endif

# Base layers: 1p2 (release 1.2, the default) adds spare cells and release
# 1.2's layout fixes on the 1p1 clock plan; 1p1 builds release 1.1's
BASE_PLAN ?= 1p2
ifeq ($(filter 1p1 1p2,$(BASE_PLAN)),)
$(error BASE_PLAN must be 1p1 or 1p2, not '$(BASE_PLAN)')
endif
ifeq ($(BASE_PLAN)-$(CLOCK_PLAN),1p2-1p0)
$(error BASE_PLAN 1p2 needs CLOCK_PLAN 1p1)
endif
print-base-plan:
	@echo $(BASE_PLAN)

# The stamp text of the layout setting: release 1.1's stays as it was
LAYOUT_PLAN_TEXT := $(CLOCK_PLAN)$(if $(filter 1p2,$(BASE_PLAN)), base $(BASE_PLAN))

# The open timer, which stands in for the layout tool's slew reading (scripts/slew_drivers.tcl)
OPEN_STA ?= sta
OPEN_ROAD ?= openroad

# Synthesis settings
# Gate only words of 32 bits and more: on psv_warp that gave 185 gates and
# 1.7% less area than 969 gates at 4 bits, with the same slack.
CLOCK_GATE_MIN_BITS ?= 32

# Layout keeps every flop in the first Vt. Placement repair otherwise resized 4,653
# of the partition's scan flops to RVT, 24 ps slower from clock to output.
DONT_USE += $(foreach tag,$(OTHER_TAGS),SDF*_ASAP7_75t_$(tag))

# Partition views at the top
# psv_warp stays a box; its slow timing view is read once the partition has one.
SYNTH_BLACKBOXES_psv_top := psv_warp
# The top is synthesized with more setup margin on the core clock, see the SDC
SYNTH_SDC_psv_top := constraints/psv_top_func.sdc constraints/psv_top_synth.sdc
SYNTH_EXTRA_LIBS_psv_top ?= $(firstword $(wildcard $(addprefix build/psv_warp/views/psv_warp_,SS.lib ss.lib slow.lib)))

# Equivalence settings
EQ_REMOVE_PORTS ?= scan_out
EQ_CONSTANTS ?= scan_en=0
EQ_BUDGET_S ?= 3600

$(foreach design,$(DESIGNS),$(eval $(call synthesis_rules,$(design))))
$(foreach design,$(DESIGNS),$(eval $(call equivalence_rules,$(design))))

# Layout stages of each level
-include $(wildcard flow/psv_*/*.mk)
include flow/common/checks.mk
include flow/common/targets.mk
include flow/common/flat.mk
include flow/common/release.mk
include flow/common/clock_trees.mk
include flow/common/eco1.mk
include flow/common/eco1_tests.mk

.PHONY: help ci check-tools lib versions test-count-slvt $(foreach stage,synth equivalence test-equivalence,$(addprefix $(stage)-,$(DESIGNS)))

help:
	@echo "make ci                       the checks that CI runs (scripts/ci.sh)"
	@echo "make lib                      library set in $(LIB_DIR)"
	@echo "make synth-DESIGN             netlist in build/DESIGN/synth ($(DESIGNS))"
	@echo "make equivalence-DESIGN       netlist against the RTL (DESIGN_EQ_NETLIST, DESIGN_EQ_STAGE)"
	@echo "make test-equivalence-DESIGN  equivalence of a netlist with one gate changed, which must fail"
	@echo "make test-count-slvt          SLVT counter on good and bad cases"
	@echo "make versions                 tool versions"

lib: $(LIBSET_MANIFEST)

ci:
	scripts/ci.sh

# Stop early when a design tool or an open tool is missing
check-tools:
	@for command in $(TOOL_COMMANDS) $(OPEN_STA) $(OPEN_ROAD) signoff yosys verilator klayout python3 taskset; do \
	  command -v $$command > /dev/null || { echo "check-tools: $$command is not installed"; exit 1; }; \
	done
	@test -d "$(PLATFORM_DIR)" || { echo "check-tools: no kit platform folder at '$(PLATFORM_DIR)' (set FLOW_HOME or PLATFORM_DIR)"; exit 1; }
	@echo "check-tools: every tool is installed, kit platform at $(PLATFORM_DIR)"

versions:
	$(tool_versions)

# Check the SLVT counter
SLVT_CASES := build/flow_infra/slvt_cases
test-count-slvt:
	rm -rf $(SLVT_CASES) && python3 flow/common/slvt_cases.py $(SLVT_CASES)
	$(COUNT_SLVT) $(SLVT_CASES)/good.v $(SLVT_CASES)/good.def $(SLVT_CASES)/good.gds
	for bad in $(SLVT_CASES)/bad.v $(SLVT_CASES)/bad.def $(SLVT_CASES)/bad.gds $(SLVT_CASES)/bad_implant.gds; do \
	  $(COUNT_SLVT) $$bad; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "count_slvt: $$bad gave exit $$status, not 1"; exit 1; fi; \
	  echo "count_slvt: $$bad rejected as it should be"; \
	done
