# psv_warp layout, floorplan to placement

PNR ?= openroad
PSV_WARP_BUILD := build/psv_warp
PSV_WARP_SCRIPTS := flow/psv_warp
PSV_WARP_NETLIST ?= build/psv_warp/synth/psv_warp.v
PSV_WARP_SDC ?= constraints/psv_warp_func.sdc
PSV_WARP_THREADS := 8

psv_warp_env = BUILD_DIR=$(PSV_WARP_BUILD) THREADS=$(PSV_WARP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_PLAN=$(CLOCK_PLAN) BASE_PLAN=$(BASE_PLAN) \
  NETLIST=$(PSV_WARP_NETLIST) SDC=$(PSV_WARP_SDC) LEF_FILES="$(LEF_FILES)" LIB_FILES="$(LIB_FILES_SS)" \
  DONT_USE="$(DONT_USE)" TAP_CELL=$(TAP_CELL) OPEN_STA=$(OPEN_STA)

# Run one stage script with its log
define psv_warp_stage
	@mkdir -p $(PSV_WARP_BUILD)/logs
	@echo "psv_warp: $(1) started, log in $(PSV_WARP_BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	if $(psv_warp_env) $(PIN) $(PNR) -no_init -threads $(PSV_WARP_THREADS) \
	  -exit $(PSV_WARP_SCRIPTS)/$(1).tcl > $(PSV_WARP_BUILD)/logs/$(1).log 2>&1 \
	  && ! grep -E "WARNING STA-[0-9]+\].* not found" $(PSV_WARP_BUILD)/logs/$(1).log; then \
	  grep -E "^(floorplan|scan|check_floorplan)|^worst slack|^tns|^Design area" $(PSV_WARP_BUILD)/logs/$(1).log; \
	  echo "psv_warp: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(PSV_WARP_BUILD)/logs/$(1).log; echo "psv_warp: $(1) failed"; exit 1; \
	fi
endef

PSV_WARP_COMMON := $(PSV_WARP_SCRIPTS)/settings.tcl $(PSV_WARP_SCRIPTS)/setup.tcl $(LIBSET_MANIFEST) \
  $(PSV_WARP_BUILD)/clock_plan.sha

# The clock plan is a setting, so its stamp changes only with its value
$(PSV_WARP_BUILD)/clock_plan.sha: FORCE
	@$(STAMP) $@ --text "$(LAYOUT_PLAN_TEXT)"

.PHONY: psv_warp-floorplan psv_warp-place psv_warp-check-floorplan test-check-floorplan psv_warp-clean

psv_warp-floorplan: $(PSV_WARP_BUILD)/floorplan.odb
psv_warp-place: $(PSV_WARP_BUILD)/place.odb

$(PSV_WARP_BUILD)/floorplan.odb: $(PSV_WARP_SCRIPTS)/floorplan.tcl $(PSV_WARP_SCRIPTS)/pdn.tcl \
  flow/common/scan_swap.tcl $(PSV_WARP_COMMON) $(PSV_WARP_NETLIST) $(PSV_WARP_SDC)
	$(call psv_warp_stage,floorplan)

$(PSV_WARP_BUILD)/place.odb: $(PSV_WARP_SCRIPTS)/place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl \
  $(PSV_WARP_COMMON) $(PSV_WARP_BUILD)/floorplan.odb
	$(call psv_warp_stage,place)

# Hold the placed design to the floorplan and scan targets
psv_warp-check-floorplan: $(PSV_WARP_BUILD)/place.odb
	@$(psv_warp_env) CHECK_DB=$< $(PNR) -no_init -threads $(PSV_WARP_THREADS) -exit scripts/check_floorplan.tcl

psv_warp-clean:
	rm -rf $(PSV_WARP_BUILD)/floorplan.* $(PSV_WARP_BUILD)/place.* $(PSV_WARP_BUILD)/logs $(PSV_WARP_BUILD)/reports

# Check that the floorplan check fails on a placed design with a turned macro,
# a pin off the hub edge and a cut chain
PSV_WARP_BAD := $(PSV_WARP_BUILD)/check_bad
test-check-floorplan: $(PSV_WARP_BUILD)/place.odb
	@mkdir -p $(PSV_WARP_BAD)
	@CHECK_DB=$< BAD_DB=$(PSV_WARP_BAD)/place.odb $(PNR) -no_init -exit tests/cases/floorplan_bad.tcl > $(PSV_WARP_BAD)/make.log 2>&1
	@$(psv_warp_env) CHECK_DB=$(PSV_WARP_BAD)/place.odb $(PNR) -no_init -exit scripts/check_floorplan.tcl \
	  > $(PSV_WARP_BAD)/check.log 2>&1; status=$$?; grep "FAIL" $(PSV_WARP_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "check_floorplan: bad input gave exit $$status, not 1"; exit 1; fi; \
	for item in macro_orientation pin_side chain_balance; do \
	  grep -q "FAIL $$item" $(PSV_WARP_BAD)/check.log || { echo "check_floorplan: $$item not caught"; exit 1; }; \
	done; echo "check_floorplan: bad input rejected as it should be"

# psv_warp layout, clock tree to views

psv_warp_corner_env = $(psv_warp_env) FAST_LIB_FILES="$(LIB_FILES_FF)" \
  CLOCK_BUFFERS="$(CLOCK_BUFFERS)" FILL_CELLS="$(FILL_CELLS)"
PSV_WARP_CORNERS := $(PSV_WARP_SCRIPTS)/corners.tcl $(PSV_WARP_SCRIPTS)/settings.tcl $(LIBSET_MANIFEST) $(PSV_WARP_SDC) $(LAYOUT_HOOKS)

# Run one later stage script with its log, and show its timing lines
define psv_warp_late_stage
	@mkdir -p $(PSV_WARP_BUILD)/logs
	@echo "psv_warp: $(1) started, log in $(PSV_WARP_BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	if $(psv_warp_corner_env) $(LAYOUT_RUN) $(PSV_WARP_SCRIPTS)/$(1).tcl > $(PSV_WARP_BUILD)/logs/$(1).log 2>&1; then \
	  grep -E "^(timing|drc|antenna|sram clock)|GRT-9011|GRT-9038" $(PSV_WARP_BUILD)/logs/$(1).log; \
	  echo "psv_warp: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(PSV_WARP_BUILD)/logs/$(1).log; echo "psv_warp: $(1) failed"; exit 1; \
	fi
endef

# Clock tree and repair
.PHONY: psv_warp-cts
psv_warp-cts: $(PSV_WARP_BUILD)/cts.odb

$(PSV_WARP_BUILD)/cts.odb: $(PSV_WARP_SCRIPTS)/clock.tcl $(PSV_WARP_SCRIPTS)/clock_tree.tcl flow/common/clock_tree.tcl \
  $(PSV_WARP_CORNERS) $(PSV_WARP_BUILD)/place.odb
	$(call psv_warp_late_stage,clock)

# Global and detailed route, then repair on the extracted wires
.PHONY: psv_warp-groute psv_warp-route
psv_warp-groute: $(PSV_WARP_BUILD)/groute.odb
psv_warp-route: $(PSV_WARP_BUILD)/eco.odb

$(PSV_WARP_BUILD)/groute.odb: $(PSV_WARP_SCRIPTS)/groute.tcl $(PSV_WARP_CORNERS) $(PSV_WARP_BUILD)/cts.odb
	$(call psv_warp_late_stage,groute)

$(PSV_WARP_BUILD)/route.odb: $(PSV_WARP_SCRIPTS)/route.tcl $(PSV_WARP_CORNERS) $(PSV_WARP_BUILD)/groute.odb
	$(call psv_warp_late_stage,route)

$(PSV_WARP_BUILD)/eco.odb: $(PSV_WARP_SCRIPTS)/eco.tcl $(PSV_WARP_CORNERS) $(PSV_WARP_BUILD)/route.odb \
  flow/common/slew_sizing.tcl scripts/slew_drivers.tcl
	$(call psv_warp_late_stage,eco)

# Final database, netlist and GDS
.PHONY: psv_warp-final psv_warp-gds
psv_warp-final: $(PSV_WARP_BUILD)/final.odb
psv_warp-gds: $(PSV_WARP_BUILD)/final.gds

$(PSV_WARP_BUILD)/final.odb: $(PSV_WARP_SCRIPTS)/finish.tcl $(PSV_WARP_CORNERS) $(PSV_WARP_BUILD)/eco.odb
	$(call psv_warp_late_stage,finish)

# Stream the final layout with the cells' GDS. The SRAM has no layout in the
# kit, so it stays an empty cell, a black box at sign-off.
$(PSV_WARP_BUILD)/final.gds: $(PSV_WARP_SCRIPTS)/merge_gds.py $(PSV_WARP_BUILD)/final.odb
	@echo "psv_warp: merging the GDS"
	@python3 $(PSV_WARP_SCRIPTS)/merge_gds.py --def $(PSV_WARP_BUILD)/final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) --gds $(GDS_FILES) \
	  --empty $(MACROS) --top psv_warp --out $@

# Views for the top, one corner in each session
PSV_WARP_VIEWS := $(PSV_WARP_BUILD)/views
.PHONY: psv_warp-views
psv_warp-views: $(addprefix $(PSV_WARP_VIEWS)/psv_warp,.lef .gds _SS.lib _TT.lib _FF.lib)

$(PSV_WARP_VIEWS)/psv_warp_%.lib: $(PSV_WARP_SCRIPTS)/views.tcl $(PSV_WARP_BUILD)/final.odb
	@mkdir -p $(PSV_WARP_BUILD)/logs
	@echo "psv_warp: $* views started, log in $(PSV_WARP_BUILD)/logs/views_$*.log"
	@$(psv_warp_env) VIEW_CORNER=$* VIEW_LIB_FILES="$(LIB_FILES_$*)" $(LAYOUT_RUN) $(PSV_WARP_SCRIPTS)/views.tcl \
	  > $(PSV_WARP_BUILD)/logs/views_$*.log 2>&1 || { tail -n 20 $(PSV_WARP_BUILD)/logs/views_$*.log; exit 1; }
	@grep -E "^views" $(PSV_WARP_BUILD)/logs/views_$*.log

$(PSV_WARP_VIEWS)/psv_warp.lef: $(PSV_WARP_VIEWS)/psv_warp_SS.lib

$(PSV_WARP_VIEWS)/psv_warp.gds: $(PSV_WARP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Layout picture for the documents
.PHONY: psv_warp-picture
psv_warp-picture: $(PSV_WARP_BUILD)/final.gds
	@python3 $(PSV_WARP_SCRIPTS)/picture.py --gds $< --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  $(addprefix --spares ,$(wildcard build/checks/spare_cells/psv_warp.csv)) --out doc/psv_warp_layout.png
