# Clock trees of both levels

# Layouts and library set, and sign-off's results for them
CLOCK_TREES_BUILD ?= build
CLOCK_TREES_SIGNOFF ?= $(CLOCK_TREES_BUILD)/signoff
CLOCK_TREES_CONSTRAINTS ?= constraints
CLOCK_TREES_OUT ?= build/clock_trees
CLOCK_TREES_BAD := $(CLOCK_TREES_OUT)_bad

CLOCK_TREES_LEVELS := psv_warp psv_top
CLOCK_TREES_CORNERS := SS TT FF
CLOCK_TREES_MODE := func
CLOCK_TREES_HOLD_CORNER := FF
CLOCK_TREES_CLOCKS_psv_warp := core_clk
CLOCK_TREES_CLOCKS_psv_top := core_clk fabric_clk
CLOCK_TREES_PORTS_psv_warp := clk
CLOCK_TREES_PORTS_psv_top := clk hclk

# Liberty of a level at a corner: $(1) level, $(2) corner
# The top reads the partition's own timing view of that corner.
CLOCK_TREES_VIEWS := $(CLOCK_TREES_BUILD)/psv_warp/views
clock_trees_libs = $(patsubst $(LIB_DIR)/%,$(CLOCK_TREES_BUILD)/lib/%,$(LIB_FILES_$(2))) \
  $(if $(filter psv_top,$(1)),$(CLOCK_TREES_VIEWS)/psv_warp_$(2).lib)
clock_trees_spef = $(CLOCK_TREES_SIGNOFF)/$(1)/parasitics/$(2).spef
CLOCK_TREES_LEFS_psv_warp = $(LEF_FILES)
CLOCK_TREES_LEFS_psv_top = $(LEF_FILES) $(CLOCK_TREES_VIEWS)/psv_warp.lef

# Settings of one session: $(1) level, $(2) corner, $(3) folder, $(4) SPEF
clock_trees_env = CLOCK_TREE_LEVEL=$(1) CLOCK_TREE_CORNER=$(2) CLOCK_TREE_DB=$(CLOCK_TREES_BUILD)/$(1)/final.odb \
  CLOCK_TREE_LIBS="$(strip $(call clock_trees_libs,$(1),$(2)))" CLOCK_TREE_SPEF=$(4) \
  CLOCK_TREE_SDC=$(CLOCK_TREES_CONSTRAINTS)/$(1)_$(CLOCK_TREES_MODE).sdc CLOCK_TREE_CLOCKS="$(CLOCK_TREES_CLOCKS_$(1))" \
  CLOCK_TREE_SRAMS="$(MACROS)" CLOCK_TREE_OUT=$(3)/$(1)_$(2).tsv CLOCK_TREE_THREADS=$(THREADS)

# Arrivals and stages of one level at one corner: $(1) level, $(2) corner
define clock_trees_session
	@echo "clock trees: $(1) $(2) started, log in $(CLOCK_TREES_OUT)/$(1)_$(2).log"
	@$(call clock_trees_env,$(1),$(2),$(CLOCK_TREES_OUT),$(call clock_trees_spef,$(1),$(2))) \
	  /usr/bin/time -o $(CLOCK_TREES_OUT)/$(1)_$(2).time -f "%e s, peak %M kB" $(LAYOUT_RUN) scripts/clock_tree_report.tcl \
	  > $(CLOCK_TREES_OUT)/$(1)_$(2).log 2>&1; status=$$?; \
	  grep "^clock_tree_report" $(CLOCK_TREES_OUT)/$(1)_$(2).log; \
	  if [ $$status -ne 0 ]; then \
	    grep -q "^clock_tree_report: FAIL" $(CLOCK_TREES_OUT)/$(1)_$(2).log || tail -n 20 $(CLOCK_TREES_OUT)/$(1)_$(2).log; \
	    echo "clock trees: FAIL $(1) $(2): the session ended with exit $$status"; exit 1; \
	  fi; \
	  echo "clock trees: $(1) $(2) took $$(tail -n 1 $(CLOCK_TREES_OUT)/$(1)_$(2).time)"

endef

# Hold buffers by class with their delays at the fast corner: $(1) level
define clock_trees_hold
	@test -f $(CLOCK_TREES_BUILD)/$(1)/final.odb || { echo "clock trees: FAIL no layout $(CLOCK_TREES_BUILD)/$(1)/final.odb"; exit 1; }
	@echo "clock trees: $(1) hold buffers at $(CLOCK_TREES_HOLD_CORNER), log in $(CLOCK_TREES_OUT)/$(1)_hold.log"
	@CHECK_DB=$(CLOCK_TREES_BUILD)/$(1)/final.odb HOLD_CORNER=$(CLOCK_TREES_HOLD_CORNER) PLATFORM_DIR=$(PLATFORM_DIR) \
	  HOLD_LIBS="$(strip $(call clock_trees_libs,$(1),$(CLOCK_TREES_HOLD_CORNER)))" \
	  HOLD_SPEF=$(call clock_trees_spef,$(1),$(CLOCK_TREES_HOLD_CORNER)) \
	  $(LAYOUT_RUN) scripts/hold_buffers.tcl > $(CLOCK_TREES_OUT)/$(1)_hold.log 2>&1 \
	  || { tail -n 20 $(CLOCK_TREES_OUT)/$(1)_hold.log; echo "clock trees: FAIL $(1) hold buffers"; exit 1; }
	@grep "^hold buffer" $(CLOCK_TREES_OUT)/$(1)_hold.log

endef

# One table of a level: $(1) level, $(2) folder, $(3) sessions
clock_trees_figures = $(PIN) python3 scripts/clock_tree_figures.py --level $(1) --mode $(CLOCK_TREES_MODE) \
  --sessions $(3) --corners $(CLOCK_TREES_CORNERS) \
  --clocks $(CLOCK_TREES_CLOCKS_$(1)) --ports $(CLOCK_TREES_PORTS_$(1)) \
  --netlist $(CLOCK_TREES_BUILD)/$(1)/final.v --lef $(CLOCK_TREES_LEFS_$(1)) \
  --power $(CLOCK_TREES_SIGNOFF)/$(1)/power/instances.tsv --report $(CLOCK_TREES_SIGNOFF)/$(1)/report.json \
  --hold $(CLOCK_TREES_OUT)/$(1)_hold.log --csv $(2)/$(1).csv --summary $(2)/$(1).txt
clock_trees_sessions = $(foreach corner,$(CLOCK_TREES_CORNERS),$(CLOCK_TREES_OUT)/$(1)_$(corner).tsv)

define clock_trees_table
	@echo "clock trees: $(1) table in $(CLOCK_TREES_OUT)/$(1).csv"
	@$(call clock_trees_figures,$(1),$(CLOCK_TREES_OUT),$(call clock_trees_sessions,$(1)))

endef

.PHONY: clock-trees test-clock-trees

# Every figure of both levels' trees, one table a level
clock-trees:
	@rm -rf $(CLOCK_TREES_OUT) && mkdir -p $(CLOCK_TREES_OUT)
	$(foreach level,$(CLOCK_TREES_LEVELS),$(foreach corner,$(CLOCK_TREES_CORNERS),\
	  $(call clock_trees_session,$(level),$(corner)))$(call clock_trees_hold,$(level)))
	$(foreach level,$(CLOCK_TREES_LEVELS),$(call clock_trees_table,$(level)))
	@echo "clock trees: tables in $(CLOCK_TREES_OUT)"

# Check that a session fails on a missing SPEF and on the other level's SPEF, and
# that the table fails on a session cut short and on a sign-off item it can't read
test-clock-trees:
	@rm -rf $(CLOCK_TREES_BAD) && mkdir -p $(CLOCK_TREES_BAD)
	@for case in missing other; do \
	  spef=$(CLOCK_TREES_BAD)/missing.spef; \
	  if [ $$case = other ]; then spef=$(call clock_trees_spef,psv_top,SS); fi; \
	  $(call clock_trees_env,psv_warp,SS,$(CLOCK_TREES_BAD),$$spef) \
	    $(LAYOUT_RUN) scripts/clock_tree_report.tcl > $(CLOCK_TREES_BAD)/$$case.log 2>&1; status=$$?; \
	  grep "^clock_tree_report: FAIL" $(CLOCK_TREES_BAD)/$$case.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^clock_tree_report: FAIL" $(CLOCK_TREES_BAD)/$$case.log; then \
	    echo "FAIL test-clock-trees: the $$case SPEF gave exit $$status and no FAIL line"; exit 1; \
	  fi; \
	  echo "test-clock-trees: the $$case SPEF rejected as it should be"; \
	done
	@test -f $(CLOCK_TREES_OUT)/psv_warp_SS.tsv || { echo "FAIL test-clock-trees: run make clock-trees first"; exit 1; }
	@head -n 6 $(CLOCK_TREES_OUT)/psv_warp_SS.tsv > $(CLOCK_TREES_BAD)/psv_warp_SS.tsv
	@$(call clock_trees_figures,psv_warp,$(CLOCK_TREES_BAD),$(CLOCK_TREES_BAD)/psv_warp_SS.tsv \
	    $(filter-out %_SS.tsv,$(call clock_trees_sessions,psv_warp))) > $(CLOCK_TREES_BAD)/cut.log; status=$$?; \
	  grep "FAIL" $(CLOCK_TREES_BAD)/cut.log; \
	  if [ $$status -ne 1 ]; then echo "FAIL test-clock-trees: a cut session gave exit $$status, not 1"; exit 1; fi; \
	  echo "test-clock-trees: the cut session rejected as it should be"
	@sed 's/port registers over/port registers late/' $(CLOCK_TREES_SIGNOFF)/psv_warp/report.json > $(CLOCK_TREES_BAD)/report.json
	@$(call clock_trees_figures,psv_warp,$(CLOCK_TREES_BAD),$(call clock_trees_sessions,psv_warp)) \
	    --report $(CLOCK_TREES_BAD)/report.json > $(CLOCK_TREES_BAD)/report.log; status=$$?; \
	  grep "FAIL" $(CLOCK_TREES_BAD)/report.log; \
	  if [ $$status -ne 1 ]; then echo "FAIL test-clock-trees: an unreadable clocks item gave exit $$status, not 1"; exit 1; fi; \
	  echo "test-clock-trees: the unreadable clocks item rejected as it should be"
	@echo "PASS test-clock-trees"
