# Scan shift and reset checks

CHECKS_BUILD := build/checks
CHECKS_CPUS ?= 11-14
CHECKS_THREADS := 4
CHECK_TARGETS := scan-shift test-scan-shift x-after-reset test-x-after-reset $(CHECKS_BUILD)/models/cells.v

# Pin every check to its own four cores
$(CHECK_TARGETS): PIN := taskset -c $(CHECKS_CPUS)
$(CHECK_TARGETS): THREADS := $(CHECKS_THREADS)

.PHONY: scan-shift test-scan-shift x-after-reset test-x-after-reset

# Cell models from the slow Liberty. The clock gate has no function there and
# comes from sim/, as does the SRAM.
CHECK_CELL_LIBS := $(filter-out $(foreach macro,$(MACROS),%/$(macro).lib),$(LIB_FILES_SS))
CHECK_SIM_MODELS := sim/ICGx1_ASAP7_75t_R.sv sim/ICG_ASAP7_75t_L.sv sim/fakeram_256x128.sv

$(CHECKS_BUILD)/models/cells.v: $(CHECK_CELL_LIBS)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Scan shift through every chain of a stitched layout. At the top the
# partition's netlist is written as well, from SCAN_SHIFT_PART_DB.
SCAN_SHIFT_DESIGN ?= psv_warp
SCAN_SHIFT_DB_psv_warp := build/psv_warp/place.odb
SCAN_SHIFT_DB_psv_top := build/psv_top/3_place.odb
SCAN_SHIFT_DB ?= $(SCAN_SHIFT_DB_$(SCAN_SHIFT_DESIGN))
SCAN_SHIFT_STAGE ?= $(basename $(notdir $(SCAN_SHIFT_DB)))
SCAN_SHIFT_CHAINS_psv_warp := 24
SCAN_SHIFT_CHAINS_psv_top := 216
SCAN_SHIFT_CHAINS ?= $(SCAN_SHIFT_CHAINS_$(SCAN_SHIFT_DESIGN))
SCAN_SHIFT_CLOCKS ?= $(call design_field,designs/$(SCAN_SHIFT_DESIGN).json,clocks)
SCAN_SHIFT_PART_DB_psv_top := build/psv_warp/place.odb
SCAN_SHIFT_PART_DB ?= $(SCAN_SHIFT_PART_DB_$(SCAN_SHIFT_DESIGN))
SCAN_SHIFT_DIR = $(CHECKS_BUILD)/scan_shift/$(SCAN_SHIFT_DESIGN)_$(SCAN_SHIFT_STAGE)
SCAN_SHIFT_BAD = $(CHECKS_BUILD)/scan_shift/$(SCAN_SHIFT_DESIGN)_$(SCAN_SHIFT_STAGE)_cut

# Write a netlist from a layout: $(1) layout, $(2) netlist, $(3) cut one chain
define scan_shift_netlist
	@test -f $(1) || { echo "FAIL scan shift: no layout $(1)"; exit 1; }
	@echo "scan shift: writing the netlist of $(1)"
	@CHECK_DB=$(1) CHECK_NETLIST=$(2) CUT_SCAN=$(3) PHYSICAL_CELLS="$(TAP_CELL) $(FILL_CELLS)" \
	  $(LAYOUT_RUN) scripts/scan_shift.tcl > $(2).log 2>&1 \
	  || { tail -n 20 $(2).log; echo "FAIL scan shift: no netlist from $(1)"; exit 1; }
	@grep "^scan shift:" $(2).log || true
endef

# Write the netlists of one run: $(1) folder, $(2) cut one chain
define scan_shift_netlists
	@rm -rf $(1) && mkdir -p $(1)
	$(if $(SCAN_SHIFT_PART_DB),$(call scan_shift_netlist,$(SCAN_SHIFT_PART_DB),$(1)/part.v,0))
	$(call scan_shift_netlist,$(SCAN_SHIFT_DB),$(1)/netlist.v,$(2))
endef

scan_shift_run = SIMULATE="$(SIMULATE_RUN)" python3 scripts/scan_shift.py --netlist $(1)/netlist.v \
  $(if $(SCAN_SHIFT_PART_DB),--parts $(1)/part.v) --top $(SCAN_SHIFT_DESIGN) --chains $(SCAN_SHIFT_CHAINS) \
  --clocks $(SCAN_SHIFT_CLOCKS) --models $(CHECKS_BUILD)/models/cells.v $(CHECK_SIM_MODELS) \
  --bench tests/scan/scan_shift_tb.sv --out $(1)

scan-shift: $(CHECKS_BUILD)/models/cells.v
	$(call scan_shift_netlists,$(SCAN_SHIFT_DIR),0)
	@$(call scan_shift_run,$(SCAN_SHIFT_DIR))

# Check that a chain with one scan input cut fails in simulation
test-scan-shift: $(CHECKS_BUILD)/models/cells.v
	$(call scan_shift_netlists,$(SCAN_SHIFT_BAD),1)
	@$(call scan_shift_run,$(SCAN_SHIFT_BAD)) > $(SCAN_SHIFT_BAD)/check.log; status=$$?; \
	cat $(SCAN_SHIFT_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "FAIL test-scan-shift: cut chain gave exit $$status, not 1"; exit 1; fi; \
	grep -q "^scan shift: chain [0-9]* does not shift" $(SCAN_SHIFT_BAD)/check.log \
	  || { echo "FAIL test-scan-shift: the simulation did not show the cut chain"; exit 1; }; \
	echo "PASS test-scan-shift: cut chain rejected as it should be"

# Known control outputs after both resets, at the top and in the partition
X_AFTER_RESET_DIR := $(CHECKS_BUILD)/x_after_reset
X_AFTER_RESET_BAD ?= rtl/top/hub_fifo.sv:count <= 4'd0;

x_after_reset_run = SIMULATE="$(SIMULATE_RUN)" python3 scripts/x_after_reset.py \
  --files $(call design_field,designs/$(1).json,files) --models $(CHECK_SIM_MODELS) \
  --bench $(2) --bench-top $(basename $(notdir $(2))) --out $(X_AFTER_RESET_DIR)/$(3)

x-after-reset:
	@$(call x_after_reset_run,psv_top,tests/reset/x_after_reset_tb.sv,psv_top)
	@$(call x_after_reset_run,psv_warp,tests/reset/x_after_reset_warp_tb.sv,psv_warp)

# Check that a copy of the RTL with one reset removed fails
test-x-after-reset:
	@mkdir -p $(X_AFTER_RESET_DIR)
	@$(call x_after_reset_run,psv_top,tests/reset/x_after_reset_tb.sv,bad) --drop-reset "$(X_AFTER_RESET_BAD)" \
	  > $(X_AFTER_RESET_DIR)/bad.log; status=$$?; cat $(X_AFTER_RESET_DIR)/bad.log; \
	if [ $$status -ne 1 ]; then echo "FAIL test-x-after-reset: missing reset gave exit $$status, not 1"; exit 1; fi; \
	grep -q "samples, [1-9][0-9]* unknown" $(X_AFTER_RESET_DIR)/bad.log \
	  || { echo "FAIL test-x-after-reset: no unknown output shown"; exit 1; }; \
	echo "PASS test-x-after-reset: missing reset rejected as it should be"

# The same benches on the netlists, from X with the cell models. The top runs
# on both netlists, the partition on its own.
X_NETLIST_TOP ?= build/psv_top/final.v
X_NETLIST_WARP ?= build/psv_warp/final.v
X_NETLIST_TIMEOUT ?= 3600
X_NETLIST_DIR := $(CHECKS_BUILD)/x_after_reset_netlist
X_NETLIST_PACKAGES := $(filter %_pkg.sv,$(call design_field,designs/psv_warp.json,files))
X_NETLIST_BAD_OUTPUT ?= sts_band_ready
X_NETLIST_BAD_TOP_FLOPS ?= u_reset.u_core_sync.*
X_NETLIST_BAD_TOP_PIN ?= RESETN

# The AHB reset's condition reads the state that it resets, so from X the
# simulator keeps hresp unknown. Rerun the top from every start of these flops.
X_NETLIST_RESOLVE ?= u_ahb.state* u_ahb.reset_seen* u_ahb.hresp*
X_NETLIST_TARGETS := x-after-reset-netlist test-x-after-reset-netlist

$(X_NETLIST_TARGETS): PIN := taskset -c $(CHECKS_CPUS)
.PHONY: $(X_NETLIST_TARGETS)

# Run one bench on netlists: $(1) netlists, $(2) bench, $(3) output folder
x_netlist_run = SIMULATE="$(SIMULATE_RUN) $(SIMULATE_GATES)" python3 scripts/x_after_reset.py \
  --files $(X_NETLIST_PACKAGES) --netlists $(1) --models $(CHECKS_BUILD)/models/cells.v $(CHECK_SIM_MODELS) \
  --bench $(2) --bench-top $(basename $(notdir $(2))) --timeout $(X_NETLIST_TIMEOUT) --out $(X_NETLIST_DIR)/$(3)

x_netlist_name = $(notdir $(patsubst %/,%,$(dir $(1))))
x_netlist_resolve = --resolve $(foreach pattern,$(X_NETLIST_RESOLVE),'$(pattern)')

x-after-reset-netlist: $(CHECKS_BUILD)/models/cells.v
	@$(call x_netlist_run,$(X_NETLIST_WARP),tests/reset/x_after_reset_warp_tb.sv,$(call x_netlist_name,$(X_NETLIST_WARP)))
	@$(call x_netlist_run,$(X_NETLIST_TOP) $(X_NETLIST_WARP),tests/reset/x_after_reset_tb.sv,$(call x_netlist_name,$(X_NETLIST_TOP))) \
	  $(x_netlist_resolve)

# Check that a partition netlist with the reset term of one output's flop left
# open fails, and that a top netlist with the core reset synchronizer's reset
# pins open fails from the starts of the resolved flops as well
test-x-after-reset-netlist: $(CHECKS_BUILD)/models/cells.v
	@mkdir -p $(X_NETLIST_DIR)/bad
	@python3 scripts/x_after_reset_open.py --netlist $(X_NETLIST_WARP) --module psv_warp --reset rst_n \
	  --output $(X_NETLIST_BAD_OUTPUT) --out $(X_NETLIST_DIR)/bad/psv_warp.v
	@$(call x_netlist_run,$(X_NETLIST_DIR)/bad/psv_warp.v,tests/reset/x_after_reset_warp_tb.sv,bad) \
	  > $(X_NETLIST_DIR)/bad.log; status=$$?; cat $(X_NETLIST_DIR)/bad.log; \
	if [ $$status -ne 1 ]; then echo "FAIL test-x-after-reset-netlist: open reset term gave exit $$status, not 1"; exit 1; fi; \
	grep -q "samples, [1-9][0-9]* unknown" $(X_NETLIST_DIR)/bad.log && grep -q " $(X_NETLIST_BAD_OUTPUT) x" $(X_NETLIST_DIR)/bad.log \
	  || { echo "FAIL test-x-after-reset-netlist: $(X_NETLIST_BAD_OUTPUT) not shown unknown"; exit 1; }; \
	echo "PASS test-x-after-reset-netlist: open reset term rejected as it should be"
	@mkdir -p $(X_NETLIST_DIR)/bad_top
	@python3 scripts/x_after_reset_open.py --netlist $(X_NETLIST_TOP) --module psv_top \
	  --instances '$(X_NETLIST_BAD_TOP_FLOPS)' --pin $(X_NETLIST_BAD_TOP_PIN) --out $(X_NETLIST_DIR)/bad_top/psv_top.v
	@$(call x_netlist_run,$(X_NETLIST_DIR)/bad_top/psv_top.v $(X_NETLIST_WARP),tests/reset/x_after_reset_tb.sv,bad_top) \
	  $(x_netlist_resolve) > $(X_NETLIST_DIR)/bad_top.log; status=$$?; cat $(X_NETLIST_DIR)/bad_top.log; \
	if [ $$status -ne 1 ]; then echo "FAIL test-x-after-reset-netlist: open top reset gave exit $$status, not 1"; exit 1; fi; \
	grep -q "^x after reset: from X: .*, [1-9][0-9]* unknown" $(X_NETLIST_DIR)/bad_top.log \
	  && grep -Eq "^FAIL x after reset: ([1-9][0-9]*) of \1 starts" $(X_NETLIST_DIR)/bad_top.log \
	  || { echo "FAIL test-x-after-reset-netlist: open top reset not shown unknown from X and from every start"; exit 1; }; \
	echo "PASS test-x-after-reset-netlist: open top reset rejected from every start of the resolved flops"

# Hold buffers of a layout, by the class of the pins that they pad, and each
# class's delay at the fast corner. The wires come from HOLD_BUFFERS_SPEF, or are
# estimated from placement without it.
HOLD_BUFFERS_DB ?= build/psv_warp/final.odb
HOLD_BUFFERS_LIBS ?= $(LIB_FILES_FF) $(if $(findstring psv_top,$(HOLD_BUFFERS_DB)),build/psv_warp/views/psv_warp_FF.lib)
HOLD_BUFFERS_SPEF ?=
.PHONY: hold-buffers
hold-buffers:
	@test -f $(HOLD_BUFFERS_DB) || { echo "FAIL hold buffers: no layout $(HOLD_BUFFERS_DB)"; exit 1; }
	@CHECK_DB=$(HOLD_BUFFERS_DB) HOLD_LIBS="$(strip $(HOLD_BUFFERS_LIBS))" HOLD_SPEF=$(HOLD_BUFFERS_SPEF) HOLD_CORNER=FF \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) scripts/hold_buffers.tcl > $(HOLD_BUFFERS_DB).hold.log 2>&1 \
	  || { tail -n 20 $(HOLD_BUFFERS_DB).hold.log; exit 1; }
	@grep "^hold buffer" $(HOLD_BUFFERS_DB).hold.log

# Hold at the partition's input-port registers at FF, with and without the delay
# of the hold buffers on each path, on sign-off's FF wires
INPUT_HOLD_DB ?= build/psv_warp/final.odb
INPUT_HOLD_SPEF ?= build/signoff/psv_warp/parasitics/FF.spef
INPUT_HOLD_SDC ?= constraints/psv_warp_func.sdc
INPUT_HOLD_MARGIN ?= 5.0
INPUT_HOLD_LOG ?= build/checks/input_hold_miss.log
.PHONY: input-hold-miss test-input-hold-miss
input-hold-miss:
	@mkdir -p $(dir $(INPUT_HOLD_LOG))
	@INPUT_HOLD_DB=$(INPUT_HOLD_DB) INPUT_HOLD_LIBS="$(strip $(LIB_FILES_FF))" INPUT_HOLD_SPEF=$(INPUT_HOLD_SPEF) \
	  INPUT_HOLD_SDC=$(INPUT_HOLD_SDC) INPUT_HOLD_MARGIN=$(INPUT_HOLD_MARGIN) \
	  $(LAYOUT_RUN) scripts/input_hold_miss.tcl > $(INPUT_HOLD_LOG) 2>&1; status=$$?; \
	  grep "^input_hold_miss" $(INPUT_HOLD_LOG); \
	  if [ $$status -ne 0 ]; then grep -q "^input_hold_miss: FAIL" $(INPUT_HOLD_LOG) || tail -n 20 $(INPUT_HOLD_LOG); exit 1; fi

# A missing SPEF must stop the measurement
test-input-hold-miss:
	@if $(MAKE) --no-print-directory input-hold-miss INPUT_HOLD_SPEF=build/checks/no_such.spef \
	  INPUT_HOLD_LOG=build/checks/input_hold_miss_bad.log; then \
	  echo "FAIL test-input-hold-miss: a missing SPEF passed"; exit 1; fi; \
	  echo "PASS test-input-hold-miss: a missing SPEF stops the measurement"

# Fast-corner hold of a routed level read with the fast corner alone (as sign-off
# reads it) and with both corners loaded (as the flow reads it), against sign-off's
# own reading. A level fails where the fast-only session reads an endpoint more than
# HOLD_SESSIONS_TOLERANCE ps above sign-off. HOLD_SESSIONS_BUILD may name another
# build's folder, which is only read.
HOLD_SESSIONS_LEVELS ?= psv_warp psv_top
HOLD_SESSIONS_BUILD ?= build
HOLD_SESSIONS_DIR ?= build/hold_sessions
HOLD_SESSIONS_MODE ?= func
HOLD_SESSIONS_TOLERANCE ?= 0.3
HOLD_SESSIONS_VIEWS ?= $(HOLD_SESSIONS_BUILD)/psv_warp/views
HOLD_SESSIONS_TARGETS := $(addprefix hold-sessions-,$(HOLD_SESSIONS_LEVELS))

# Liberty of one corner at one level: $(1) level, $(2) corner
hold_sessions_libs = $(patsubst $(LIB_DIR)/%,$(HOLD_SESSIONS_BUILD)/lib/%,$(LIB_FILES_$(2))) \
  $(if $(filter psv_top,$(1)),$(HOLD_SESSIONS_VIEWS)/psv_warp_$(2).lib)

.PHONY: hold-sessions $(HOLD_SESSIONS_TARGETS)
hold-sessions: $(HOLD_SESSIONS_TARGETS)

$(HOLD_SESSIONS_TARGETS): hold-sessions-%:
	@mkdir -p $(HOLD_SESSIONS_DIR)/$*
	@for session in fast both; do \
	  echo "hold sessions: $* $$session session, log in $(HOLD_SESSIONS_DIR)/$*/$$session.log"; \
	  HOLD_SESSION=$$session HOLD_DB=$(HOLD_SESSIONS_BUILD)/$*/final.odb HOLD_SDC=constraints/$*_$(HOLD_SESSIONS_MODE).sdc \
	  HOLD_SLOW_LIBS="$(call hold_sessions_libs,$*,SS)" HOLD_FAST_LIBS="$(call hold_sessions_libs,$*,FF)" \
	  HOLD_SLOW_SPEF=$(HOLD_SESSIONS_BUILD)/signoff/$*/parasitics/SS.spef \
	  HOLD_FAST_SPEF=$(HOLD_SESSIONS_BUILD)/signoff/$*/parasitics/FF.spef \
	  HOLD_OUT=$(HOLD_SESSIONS_DIR)/$*/$$session.txt HOLD_THREADS=$(THREADS) \
	  $(LAYOUT_RUN) scripts/hold_sessions.tcl > $(HOLD_SESSIONS_DIR)/$*/$$session.log 2>&1 \
	    || { tail -n 20 $(HOLD_SESSIONS_DIR)/$*/$$session.log; echo "FAIL hold sessions $*: $$session session stopped"; exit 1; }; \
	  grep "^hold sessions:" $(HOLD_SESSIONS_DIR)/$*/$$session.log; \
	done
	@python3 scripts/hold_sessions_compare.py --level $* --tolerance $(HOLD_SESSIONS_TOLERANCE) \
	  --fast $(HOLD_SESSIONS_DIR)/$*/fast.txt --both $(HOLD_SESSIONS_DIR)/$*/both.txt \
	  --signoff $(HOLD_SESSIONS_BUILD)/signoff/$*/timing/$(HOLD_SESSIONS_MODE)/FF/sta.tsv \
	  | tee $(HOLD_SESSIONS_DIR)/$*/compare.txt

# Spare cells of each level's layout: the mix of every group, its ties, clock
# and chain, the share of the cells, each logic cell's distance to a group,
# and the groups inside the register blocks
SPARE_CELLS_DIR := $(CHECKS_BUILD)/spare_cells
SPARE_CELLS_LIMIT ?= 25
SPARE_CELLS_DEF_psv_warp ?= build/psv_warp/final.def
SPARE_CELLS_DEF_psv_top ?= build/psv_top/final.def
SPARE_CELLS_ARGS_psv_warp := --clocks clk --enable scan_en --block config=u_config.*:2-3 \
  --reach eco1_item3=u_config.clamps*
SPARE_CELLS_ARGS_psv_top := --clocks clk hclk --enable scan_en --block ahb_bridge=u_ahb.*,u_bridge_fabric.*,u_bridge_core.*:2-3 \
  --block-clock ahb_bridge=hclk --reach eco1_item2=u_ahb.* --reach eco1_item3=u_registers.*

spare_cells_run = python3 scripts/spare_cells.py --def $(2) --lef $(LEF_FILES) --level $(1) --limit $(SPARE_CELLS_LIMIT) \
  $(SPARE_CELLS_ARGS_$(1)) --out $(SPARE_CELLS_DIR)/$(3).csv

.PHONY: spare-cells test-spare-cells
spare-cells:
	@mkdir -p $(SPARE_CELLS_DIR)
	@$(call spare_cells_run,psv_warp,$(SPARE_CELLS_DEF_psv_warp),psv_warp) | tee $(SPARE_CELLS_DIR)/psv_warp.log
	@$(call spare_cells_run,psv_top,$(SPARE_CELLS_DEF_psv_top),psv_top) | tee $(SPARE_CELLS_DIR)/psv_top.log

# Check that a partition without its first ten groups fails
test-spare-cells:
	@mkdir -p $(SPARE_CELLS_DIR)
	@grep -v -E '^ *- spare_0[0-9]_' $(SPARE_CELLS_DEF_psv_warp) > $(SPARE_CELLS_DIR)/bad.def
	@$(call spare_cells_run,psv_warp,$(SPARE_CELLS_DIR)/bad.def,bad) > $(SPARE_CELLS_DIR)/bad.log; status=$$?; \
	cat $(SPARE_CELLS_DIR)/bad.log; \
	if [ $$status -ne 1 ]; then echo "FAIL test-spare-cells: ten groups removed gave exit $$status, not 1"; exit 1; fi; \
	grep -q "FAIL .* logic cells farther than" $(SPARE_CELLS_DIR)/bad.log \
	  || { echo "FAIL test-spare-cells: the distance to a group was not caught"; exit 1; }; \
	echo "PASS test-spare-cells: a layout with ten groups removed rejected as it should be"
