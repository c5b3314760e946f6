# ECO-1 on the release 1.2 RTL

ECO1_DIR := $(BUILD_DIR)/eco1
ECO1_SOURCE := $(ECO1_DIR)/source
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_TREES := rtl tb tests model
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_LEVELS := psv_warp psv_top

.PHONY: eco1-source eco1-synth eco1-count test-eco1-count $(addprefix eco1-synth-,$(ECO1_LEVELS))

# Copy the trees and apply every patch in name order
$(ECO1_SOURCE)/inputs.sha: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) $(shell find $(ECO1_TREES) -type f | sort)

$(ECO1_SOURCE)/applied: $(ECO1_SOURCE)/inputs.sha
	rm -rf $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb $(ECO1_SOURCE)/tests $(ECO1_SOURCE)/model $@
	cp -r $(ECO1_TREES) $(ECO1_SOURCE)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done
	@echo "eco1: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SOURCE)"
	touch $@

eco1-source: $(ECO1_SOURCE)/applied

# Synthesize the patched RTL of one level with the level's own settings: $(1) top
define eco1_synthesis_rules
$(ECO1_SYNTH)/$(1)/$(1).json: $(ECO1_SOURCE)/applied $(call design_json,$(1)) scripts/eco1_design.py
	@mkdir -p $$(@D)
	python3 scripts/eco1_design.py $(call design_json,$(1)) $(ECO1_SOURCE) $$@

$(ECO1_SYNTH)/$(1)/inputs.sha: FORCE $(ECO1_SYNTH)/$(1)/$(1).json $(LIBSET_MANIFEST)
	@$$(STAMP) $$@ $(ECO1_SYNTH)/$(1)/$(1).json $$(call design_field,$(ECO1_SYNTH)/$(1)/$(1).json,files) \
	  $$(call design_field,$(call design_json,$(1)),sdc) $$(SYNTH_SDC_$(1)) \
	  tools/synth.tcl tools/tools.mk $(LIBSET_MANIFEST) $$(SYNTH_EXTRA_LIBS_$(1)) $$(SYNTH_EXTRA_LEFS_$(1)) \
	  --text "$$(SYNTH_TOOL_VERSION)" --text "blackboxes $$(SYNTH_BLACKBOXES_$(1))" \
	  --text "gate $$(CLOCK_GATE) $$(CLOCK_GATE_MIN_BITS)" --text "dont use $$(SYNTH_DONT_USE)"

$(ECO1_SYNTH)/$(1)/$(1).v: $(ECO1_SYNTH)/$(1)/inputs.sha
	$$(call synthesize,$(1),$(ECO1_SYNTH)/$(1),$(ECO1_SYNTH)/$(1)/$(1).json)
	$$(COUNT_SLVT) $$@
	python3 flow/common/synth_summary.py $$@ --wall $(ECO1_SYNTH)/$(1)/synth.log | tee $(ECO1_SYNTH)/$(1)/reports/summary.txt

eco1-synth-$(1): $(ECO1_SYNTH)/$(1)/$(1).v
endef

$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_synthesis_rules,$(level))))

eco1-synth: $(addprefix eco1-synth-,$(ECO1_LEVELS))

# Count the cells of each item against the release 1.2 netlists, and write
# each level's edit list for its layout stage
$(ECO1_DIR)/eco1_psv_top.tcl $(ECO1_DIR)/eco1_psv_warp.tcl: $(ECO1_DIR)/count.csv

$(ECO1_DIR)/count.csv: scripts/eco1_count.py $(foreach level,$(ECO1_LEVELS),$(ECO1_SYNTH)/$(level)/$(level).v $(BUILD_DIR)/$(level)/synth/$(level).v)
	$(PIN) python3 scripts/eco1_count.py --liberty $(LIB_DIR)/SS \
	  --warp $(BUILD_DIR)/psv_warp/synth/psv_warp.v $(ECO1_SYNTH)/psv_warp/psv_warp.v \
	  --top $(BUILD_DIR)/psv_top/synth/psv_top.v $(ECO1_SYNTH)/psv_top/psv_top.v \
	  --csv $@ --text $(ECO1_DIR)/count.txt --edits $(ECO1_DIR)

eco1-count: $(ECO1_DIR)/count.csv

# Check that the count fails on a wrong gate
test-eco1-count: $(ECO1_DIR)/count.csv
	@if $(PIN) python3 scripts/eco1_count.py --mutate --liberty $(LIB_DIR)/SS \
	  --warp $(BUILD_DIR)/psv_warp/synth/psv_warp.v $(ECO1_SYNTH)/psv_warp/psv_warp.v \
	  --top $(BUILD_DIR)/psv_top/synth/psv_top.v $(ECO1_SYNTH)/psv_top/psv_top.v \
	  --csv $(ECO1_DIR)/mutant.csv --text $(ECO1_DIR)/mutant.txt; then \
	  echo "eco1_count: the wrong gate passed"; exit 1; \
	else echo "eco1_count: the wrong gate was found, as it should be"; fi

# ECO-1 in metal only on release 1.2's final partition: the stage, then its GDS
# and views by the level's own rules
ECO1_WARP := $(BUILD_DIR)/psv_warp_eco1
.PHONY: eco1-warp eco1-masks-warp eco1-paths-warp
$(ECO1_WARP)/final.odb: flow/psv_warp/eco1.tcl $(PSV_WARP_CORNERS) $(PSV_WARP_BUILD)/final.odb
	@mkdir -p $(ECO1_WARP)/logs
	@echo "eco1: partition stage started, log in $(ECO1_WARP)/logs/eco1.log"
	@$(psv_warp_corner_env) BUILD_DIR=$(ECO1_WARP) $(LAYOUT_RUN) flow/psv_warp/eco1.tcl > $(ECO1_WARP)/logs/eco1.log 2>&1 \
	  || { tail -n 20 $(ECO1_WARP)/logs/eco1.log; echo "eco1: partition stage failed"; exit 1; }
	@grep -E "^(eco1|timing|drc)" $(ECO1_WARP)/logs/eco1.log

eco1-warp: $(ECO1_WARP)/final.odb
	@$(MAKE) --no-print-directory PSV_WARP_BUILD=$(ECO1_WARP) -o $(ECO1_WARP)/final.odb \
	  $(ECO1_WARP)/final.gds $(addprefix $(ECO1_WARP)/views/psv_warp,.lef .gds _SS.lib _TT.lib _FF.lib)

# Layers of the partition's GDS that ECO-1 changed, the masks to remake
eco1-masks-warp: $(ECO1_WARP)/final.gds $(PSV_WARP_BUILD)/final.gds
	@$(PIN) python3 scripts/gds_layer_diff.py --before $(PSV_WARP_BUILD)/final.gds --after $(ECO1_WARP)/final.gds \
	  --top psv_warp --out $(ECO1_WARP)/masks.csv

# Setup at SS and hold at FF of the paths through the partition ECO's new nets,
# on the wires of its sign-off run (ECO1_SIGNOFF)
ECO1_SIGNOFF ?= $(BUILD_DIR)/signoff/psv_warp_eco1
eco1-paths-warp:
	@for corner in SS FF; do \
	  libs="$(LIB_FILES_SS)"; [ $$corner = FF ] && libs="$(LIB_FILES_FF)"; \
	  PATHS_LIBS="$$libs" PATHS_DB=$(ECO1_WARP)/final.odb PATHS_SDC=constraints/psv_warp_func.sdc \
	    PATHS_SPEF=$(ECO1_SIGNOFF)/parasitics/$$corner.spef PATHS_NETS="eco1_clamps_*" PATHS_CORNER=$$corner \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) scripts/eco1_paths.tcl > $(ECO1_WARP)/paths_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO1_WARP)/paths_$$corner.log; exit 1; }; \
	  grep "^eco paths" $(ECO1_WARP)/paths_$$corner.log; \
	done

# ECO-1 at the top on release 1.2's final top, with the partition's ECO views:
# the stage, then its GDS and views by the level's own rules
ECO1_TOP := $(BUILD_DIR)/psv_top_eco1
ECO1_WARP_VIEWS := $(ECO1_WARP)/views
.PHONY: eco1-top eco1-masks-top
$(ECO1_TOP)/final.odb: flow/psv_top/eco1.tcl $(PSV_TOP_CORNERS) $(PSV_TOP_BUILD)/final.odb $(ECO1_DIR)/eco1_psv_top.tcl \
  $(addprefix $(ECO1_WARP_VIEWS)/psv_warp,.lef _SS.lib _FF.lib)
	@mkdir -p $(ECO1_TOP)/logs $(ECO1_TOP)/reports
	@echo "eco1: top stage started, log in $(ECO1_TOP)/logs/eco1.log"
	@$(psv_top_corner_env) PSV_TOP_BUILD=$(ECO1_TOP) ECO1_START=$(PSV_TOP_BUILD)/final.odb ECO1_EDITS=$(ECO1_DIR)/eco1_psv_top.tcl \
	  PSV_WARP_LEF=$(ECO1_WARP_VIEWS)/psv_warp.lef PSV_WARP_LIBS=$(ECO1_WARP_VIEWS)/psv_warp_SS.lib \
	  PSV_WARP_FAST_LIBS=$(ECO1_WARP_VIEWS)/psv_warp_FF.lib \
	  $(PSV_TOP_RUN) flow/psv_top/eco1.tcl > $(ECO1_TOP)/logs/eco1.log 2>&1 \
	  || { tail -n 20 $(ECO1_TOP)/logs/eco1.log; echo "eco1: top stage failed"; exit 1; }
	@grep -E "^(eco1|timing|drc)" $(ECO1_TOP)/logs/eco1.log

eco1-top: $(ECO1_TOP)/final.odb
	@$(MAKE) --no-print-directory PSV_TOP_BUILD=$(ECO1_TOP) PSV_WARP_READY=$(ECO1_WARP_VIEWS) -o $(ECO1_TOP)/final.odb \
	  $(ECO1_TOP)/final.gds $(addprefix $(ECO1_TOP)/views/psv_top,.lef _SS.lib _TT.lib _FF.lib)

# Layers of the top's GDS that ECO-1 changed, partitions included
eco1-masks-top: $(ECO1_TOP)/final.gds $(PSV_TOP_BUILD)/final.gds
	@$(PIN) python3 scripts/gds_layer_diff.py --before $(PSV_TOP_BUILD)/final.gds --after $(ECO1_TOP)/final.gds \
	  --top psv_top --out $(ECO1_TOP)/masks.csv

# Setup at SS and hold at FF of the paths through the top ECO's new nets, on
# the wires of its sign-off run (ECO1_TOP_SIGNOFF)
ECO1_TOP_SIGNOFF ?= $(BUILD_DIR)/signoff/psv_top_eco1
.PHONY: eco1-paths-top eco1-targets eco1-slvt
eco1-paths-top:
	@for corner in SS FF; do \
	  libs="$(LIB_FILES_SS) $(ECO1_WARP_VIEWS)/psv_warp_SS.lib"; \
	  [ $$corner = FF ] && libs="$(LIB_FILES_FF) $(ECO1_WARP_VIEWS)/psv_warp_FF.lib"; \
	  PATHS_LIBS="$$libs" PATHS_DB=$(ECO1_TOP)/final.odb PATHS_SDC=constraints/psv_top_func.sdc \
	    PATHS_SPEF=$(ECO1_TOP_SIGNOFF)/parasitics/$$corner.spef PATHS_LIST=$(ECO1_TOP)/reports/eco1_paths.txt PATHS_CORNER=$$corner \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) scripts/eco1_paths.tcl > $(ECO1_TOP)/paths_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO1_TOP)/paths_$$corner.log; exit 1; }; \
	  grep "^eco paths" $(ECO1_TOP)/paths_$$corner.log; \
	done

# Throughput, latency and the shared figures of ECO-1's sign-off runs, with
# the latency measured on the patched RTL
eco1-targets: $(ECO1_SYNTH)/psv_top/psv_top.json
	@$(MAKE) --no-print-directory targets LATENCY_BUILD=$(ECO1_DIR)/latency \
	  LATENCY_FILES="$(call design_field,$(ECO1_SYNTH)/psv_top/psv_top.json,files) sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv $(ECO1_SOURCE)/tb/unit/hub_top_tb.sv" \
	  TARGETS_WARP_REPORT=$(ECO1_SIGNOFF)/report.json TARGETS_TOP_REPORT=$(ECO1_TOP_SIGNOFF)/report.json

# SLVT cells in ECO-1's netlists, layouts and views
eco1-slvt:
	@$(PIN) $(COUNT_SLVT) $(ECO1_SYNTH)/psv_warp/psv_warp.v $(ECO1_WARP)/final.v $(ECO1_WARP)/final.def $(ECO1_WARP)/final.gds \
	  $(ECO1_SYNTH)/psv_top/psv_top.v $(ECO1_TOP)/final.v $(ECO1_TOP)/final.def $(ECO1_TOP)/final.gds

# Hand-off of release 1.2.1: HANDOFF_OF=eco1 points every view at ECO-1's
# databases and sign-off runs. The bumps and the constraints are release 1.2's.
ifeq ($(HANDOFF_OF),eco1)
HANDOFF_TOP_BUILD := $(ECO1_TOP)
HANDOFF_WARP_BUILD := $(ECO1_WARP)
HANDOFF_TOP_SYNTH := $(ECO1_SYNTH)/psv_top/psv_top.v
HANDOFF_WARP_SYNTH := $(ECO1_SYNTH)/psv_warp/psv_warp.v
HANDOFF_TOP_SIGNOFF := $(ECO1_TOP_SIGNOFF)
HANDOFF_WARP_SIGNOFF := $(ECO1_SIGNOFF)
HANDOFF_TOP_BUMPS := $(PSV_TOP_BUILD)/reports/bumps.csv
endif

# make signoff and make release follow release 1.2 with ECO-1 on its spare
# cells; ECO1=0 stops at release 1.2
ECO1 ?= 1
.PHONY: print-eco1
print-eco1:
	@echo $(if $(filter 1p2,$(BASE_PLAN)),$(ECO1),0)

# Every endpoint's setup at SS and hold at FF before and after ECO-1, each on
# its own sign-off run's wires. An endpoint off the new paths may fall by at
# most 1 ps. $(1) level, $(2) release 1.2 database, $(3) its sign-off folder,
# $(4) ECO database, $(5) its sign-off folder, $(6) extra Liberty before,
# $(7) extra Liberty after (each with CORNER in place of the corner), $(8) points file
ECO1_COMPARE := $(ECO1_DIR)/compare
define eco1_compare
	@mkdir -p $(ECO1_COMPARE)
	@for run in before after; do for check in setup hold; do \
	  corner=SS; [ $$check = hold ] && corner=FF; \
	  if [ $$run = before ]; then db=$(2); spef=$(3)/parasitics/$$corner.spef; extra="$(6)"; points=; \
	  else db=$(4); spef=$(5)/parasitics/$$corner.spef; extra="$(7)"; points=$(8); fi; \
	  libs="$(LIB_FILES_SS) $${extra//CORNER/SS}"; [ $$corner = FF ] && libs="$(LIB_FILES_FF) $${extra//CORNER/FF}"; \
	  out=$(ECO1_COMPARE)/$(1)_$${run}_$$check.tsv; \
	  ENDS_LIBS="$$libs" ENDS_DB=$$db ENDS_SDC=constraints/$(1)_func.sdc ENDS_SPEF=$$spef ENDS_CHECK=$$check \
	    ENDS_OUT=$$out ENDS_POINTS=$$points PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT_RUN) scripts/eco1_endpoints.tcl > $$out.log 2>&1 || { tail -n 20 $$out.log; exit 1; }; \
	  grep "^endpoints" $$out.log; \
	done; done
	@status=0; for check in setup hold; do \
	  cat $(ECO1_COMPARE)/$(1)_after_$$check.tsv.new $(ECO1_COMPARE)/$(1)_after_setup.tsv.new 2>/dev/null | sort -u \
	    > $(ECO1_COMPARE)/$(1)_new_$$check.txt; \
	  python3 scripts/eco1_slack_compare.py --before $(ECO1_COMPARE)/$(1)_before_$$check.tsv \
	    --after $(ECO1_COMPARE)/$(1)_after_$$check.tsv --new $(ECO1_COMPARE)/$(1)_new_$$check.txt \
	    --label "$(1) $$check" || status=1; \
	done; exit $$status
endef

.PHONY: eco1-compare-warp eco1-compare-top test-eco1-compare
eco1-compare-warp:
	@mkdir -p $(ECO1_COMPARE) && echo 'net eco1_clamps_*' > $(ECO1_COMPARE)/psv_warp_points.txt
	$(call eco1_compare,psv_warp,$(PSV_WARP_BUILD)/final.odb,$(BUILD_DIR)/signoff/psv_warp,$(ECO1_WARP)/final.odb,$(ECO1_SIGNOFF),,,$(ECO1_COMPARE)/psv_warp_points.txt)

eco1-compare-top:
	$(call eco1_compare,psv_top,$(PSV_TOP_BUILD)/final.odb,$(BUILD_DIR)/signoff/psv_top,$(ECO1_TOP)/final.odb,$(ECO1_TOP_SIGNOFF),$(PSV_WARP_BUILD)/views/psv_warp_CORNER.lib,$(ECO1_WARP_VIEWS)/psv_warp_CORNER.lib,$(ECO1_TOP)/reports/eco1_paths.txt)

# Check that the comparison fails on an endpoint that fell by 2 ps
test-eco1-compare:
	@mkdir -p $(ECO1_COMPARE)/bad
	@printf 'a/D\t10.0\nb/D\t20.0\n' > $(ECO1_COMPARE)/bad/before.tsv
	@printf 'a/D\t10.0\nb/D\t18.0\n' > $(ECO1_COMPARE)/bad/after.tsv
	@if python3 scripts/eco1_slack_compare.py --before $(ECO1_COMPARE)/bad/before.tsv --after $(ECO1_COMPARE)/bad/after.tsv \
	  --label "bad case"; then echo "FAIL test-eco1-compare: a 2 ps drop passed"; exit 1; \
	else echo "PASS test-eco1-compare: a 2 ps drop was found, as it should be"; fi
