# psv_top layout

PSV_TOP_RUN ?= $(LAYOUT_RUN)
PSV_TOP_BUILD := build/psv_top
PSV_TOP_DEV := build/psv_top_dev
PSV_TOP_SCRIPTS := flow/psv_top

# Use the partition's views once they exist, else the development stand-in
# They are named by their full path, which matches none of the partition's
# rules, so that a top stage takes them as they stand and never rebuilds the
# partition. The slow view alone is read, because the stages time one corner.
PSV_WARP_READY := $(CURDIR)/build/psv_warp/views
PSV_WARP_LEF ?= $(firstword $(wildcard $(PSV_WARP_READY)/psv_warp.lef) $(PSV_TOP_DEV)/psv_warp.lef)
PSV_WARP_LIBS ?= $(wildcard $(PSV_WARP_READY)/psv_warp_SS.lib)
PSV_TOP_NETLIST ?= build/psv_top/synth/psv_top.v
PSV_TOP_SDC ?= constraints/psv_top_func.sdc

psv_top_env = PSV_TOP_BUILD=$(PSV_TOP_BUILD) PSV_TOP_THREADS=$(THREADS) CLOCK_PLAN=$(CLOCK_PLAN) BASE_PLAN=$(BASE_PLAN) \
  PSV_TOP_NETLIST=$(PSV_TOP_NETLIST) PSV_WARP_LEF=$(PSV_WARP_LEF) PSV_WARP_LIBS="$(PSV_WARP_LIBS)" \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" \
  LIB_FILES="$(LIB_FILES_SS)" TAP_CELL="$(TAP_CELL)" PSV_TOP_SDC=$(PSV_TOP_SDC) DONT_USE="$(DONT_USE)" OPEN_ROAD=$(OPEN_ROAD)

# Run one stage script with its log
define psv_top_stage
	@mkdir -p $(PSV_TOP_BUILD)/logs
	@echo "psv_top: $(1) started, log in $(PSV_TOP_BUILD)/logs/$(2).log"
	@start=$$(date +%s); \
	if $(psv_top_env) $(PSV_TOP_RUN) $(PSV_TOP_SCRIPTS)/$(1).tcl \
	  > $(PSV_TOP_BUILD)/logs/$(2).log 2>&1 \
	  && ! grep -E "WARNING STA-[0-9]+\].* not found" $(PSV_TOP_BUILD)/logs/$(2).log; then \
	  grep -E "^(scan|timing|repair|psv_top: .*(cells|buffers))" $(PSV_TOP_BUILD)/logs/$(2).log || true; \
	  echo "psv_top: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(PSV_TOP_BUILD)/logs/$(2).log; echo "psv_top: $(1) failed"; exit 1; \
	fi
endef

.PHONY: psv_top-floorplan psv_top-pdn psv_top-place psv_top-clean

psv_top-floorplan: $(PSV_TOP_BUILD)/1_floorplan.odb
psv_top-pdn: $(PSV_TOP_BUILD)/2_pdn.odb
psv_top-place: $(PSV_TOP_BUILD)/3_place.odb

$(PSV_TOP_BUILD)/1_floorplan.odb: $(PSV_TOP_SCRIPTS)/floorplan.tcl $(PSV_TOP_SCRIPTS)/pins.tcl \
  $(PSV_TOP_SCRIPTS)/setup.tcl flow/common/scan_swap.tcl $(PSV_TOP_NETLIST) $(PSV_WARP_LEF) $(LIBSET_MANIFEST)
	$(call psv_top_stage,floorplan,1_floorplan)

$(PSV_TOP_BUILD)/2_pdn.odb: $(PSV_TOP_SCRIPTS)/pdn.tcl $(PSV_TOP_SCRIPTS)/bumps.tcl $(PSV_TOP_BUILD)/1_floorplan.odb
	$(call psv_top_stage,pdn,2_pdn)

# Copy the bump feed points into the sign-off configuration
.PHONY: psv_top-power-sources
psv_top-power-sources: $(PSV_TOP_BUILD)/2_pdn.odb
	python3 scripts/power_sources.py --sources $(PSV_TOP_BUILD)/reports/power_sources.toml --config signoff/psv_top.common.toml

$(PSV_TOP_BUILD)/3_place.odb: $(PSV_TOP_SCRIPTS)/place.tcl $(PSV_TOP_SCRIPTS)/hub.tcl $(PSV_TOP_SCRIPTS)/scan.tcl flow/common/scan_stitch.tcl \
  flow/common/spares.tcl $(PSV_TOP_SCRIPTS)/setup.tcl $(LAYOUT_HOOKS) $(PSV_TOP_BUILD)/clock_plan.sha $(PSV_TOP_SDC) $(PSV_WARP_LIBS) $(PSV_TOP_BUILD)/2_pdn.odb
	$(call psv_top_stage,place,3_place)

psv_top-clean:
	rm -rf $(PSV_TOP_BUILD)/[0-9]_* $(PSV_TOP_BUILD)/logs $(PSV_TOP_BUILD)/reports

# Hold the placed top to its floorplan and scan targets
.PHONY: psv_top-check-floorplan test-check-floorplan-top

psv_top-check-floorplan: $(PSV_TOP_BUILD)/3_place.odb
	@CHECK_DB=$< $(PSV_TOP_RUN) scripts/check_floorplan_top.tcl > $(PSV_TOP_BUILD)/reports/check_floorplan.log 2>&1; \
	status=$$?; grep "^check_floorplan_top" $(PSV_TOP_BUILD)/reports/check_floorplan.log; exit $$status

# Check that the floorplan check fails on a placed top with a turned
# partition, a pin off its edge and a chain of two clock domains
PSV_TOP_BAD := $(PSV_TOP_BUILD)/check_bad
test-check-floorplan-top: $(PSV_TOP_BUILD)/3_place.odb
	@mkdir -p $(PSV_TOP_BAD)
	@echo "check_floorplan_top: writing the bad case from $<"
	@CHECK_DB=$< BAD_DB=$(PSV_TOP_BAD)/3_place.odb $(PSV_TOP_RUN) tests/cases/floorplan_top_bad.tcl \
	  > $(PSV_TOP_BAD)/make.log 2>&1 || { tail -n 20 $(PSV_TOP_BAD)/make.log; exit 1; }
	@grep "^floorplan_top_bad" $(PSV_TOP_BAD)/make.log
	@CHECK_DB=$(PSV_TOP_BAD)/3_place.odb $(PSV_TOP_RUN) scripts/check_floorplan_top.tcl \
	  > $(PSV_TOP_BAD)/check.log 2>&1; status=$$?; grep "FAIL" $(PSV_TOP_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "check_floorplan_top: bad input gave exit $$status, not 1"; exit 1; fi; \
	for item in partition_orientation pin_edge chain_domain_; do \
	  grep -q "FAIL $$item" $(PSV_TOP_BAD)/check.log || { echo "check_floorplan_top: $$item not caught"; exit 1; }; \
	done; echo "check_floorplan_top: bad input rejected as it should be"

# psv_top layout, clock tree to GDS
# Later stages time the slow and the fast corner, each with the partition's
# view of that corner.
PSV_WARP_FAST_LIBS ?= $(wildcard $(PSV_WARP_READY)/psv_warp_FF.lib)
PSV_WARP_GDS ?= $(PSV_WARP_READY)/psv_warp.gds
# The ECO under 1p1 also times the final netlists of both levels flat, in a
# session of the layout tool of its own.
PSV_TOP_FLAT_NETLIST ?= $(CURDIR)/build/psv_warp/final.v
PSV_TOP_FLAT_SPEF ?= $(CURDIR)/build/psv_warp/final.spef
psv_top_corner_env = $(psv_top_env) FAST_LIB_FILES="$(LIB_FILES_FF)" PSV_WARP_FAST_LIBS="$(PSV_WARP_FAST_LIBS)" \
  CLOCK_BUFFERS="$(CLOCK_BUFFERS)" FILL_CELLS="$(FILL_CELLS)" \
  PSV_WARP_NETLIST=$(PSV_TOP_FLAT_NETLIST) PSV_WARP_SPEF=$(PSV_TOP_FLAT_SPEF) \
  PSV_WARP_INSTANCES="u_warp0 u_warp1 u_warp2 u_warp3 u_warp4 u_warp5 u_warp6 u_warp7" FLAT_RUN="$(LAYOUT_RUN)"
PSV_TOP_CORNERS := $(PSV_TOP_SCRIPTS)/corners.tcl scripts/extract_open.tcl $(PSV_TOP_SCRIPTS)/hub.tcl $(PSV_TOP_SDC) $(PSV_WARP_LIBS) $(PSV_WARP_FAST_LIBS) $(LAYOUT_HOOKS)

# Run one later stage script with its log, and show its timing lines
define psv_top_late_stage
	@mkdir -p $(PSV_TOP_BUILD)/logs
	@echo "psv_top: $(1) started, log in $(PSV_TOP_BUILD)/logs/$(2).log"
	@if $(psv_top_corner_env) /usr/bin/time -f "stage wall %e s, peak %M kB" $(PSV_TOP_RUN) $(PSV_TOP_SCRIPTS)/$(1).tcl \
	  > $(PSV_TOP_BUILD)/logs/$(2).log 2>&1 \
	  && ! grep -E "WARNING STA-[0-9]+\].* not found" $(PSV_TOP_BUILD)/logs/$(2).log; then \
	  grep -E "^(timing|drc|antenna|repair:|partition clock|register clock|stage wall|psv_top: .*(buffered|overflow))|GRT-0(096|211)" \
	    $(PSV_TOP_BUILD)/logs/$(2).log || true; \
	else \
	  tail -n 20 $(PSV_TOP_BUILD)/logs/$(2).log; echo "psv_top: $(1) failed"; exit 1; \
	fi
endef

.PHONY: psv_top-cts psv_top-groute psv_top-route psv_top-final psv_top-gds psv_top-views psv_top-picture
psv_top-cts: $(PSV_TOP_BUILD)/4_cts.odb
psv_top-groute: $(PSV_TOP_BUILD)/5_groute.odb
psv_top-route: $(PSV_TOP_BUILD)/6_route.odb
psv_top-final: $(PSV_TOP_BUILD)/final.odb
psv_top-gds: $(PSV_TOP_BUILD)/final.gds

# The clock plan is a setting, so its stamp changes only with its value
$(PSV_TOP_BUILD)/clock_plan.sha: FORCE
	@$(STAMP) $@ --text "$(LAYOUT_PLAN_TEXT)"

$(PSV_TOP_BUILD)/4_cts.odb: $(PSV_TOP_SCRIPTS)/clock.tcl $(PSV_TOP_SCRIPTS)/clock_tree.tcl flow/common/clock_tree.tcl \
  $(PSV_TOP_SCRIPTS)/clock_balance.tcl \
  $(PSV_TOP_BUILD)/clock_plan.sha $(PSV_TOP_CORNERS) $(PSV_TOP_BUILD)/3_place.odb
	$(call psv_top_late_stage,clock,4_cts)

$(PSV_TOP_BUILD)/5_groute.odb: $(PSV_TOP_SCRIPTS)/groute.tcl $(PSV_TOP_SCRIPTS)/clock_balance.tcl flow/common/clock_tree.tcl \
  $(PSV_TOP_CORNERS) $(PSV_TOP_BUILD)/4_cts.odb
	$(call psv_top_late_stage,groute,5_groute)

$(PSV_TOP_BUILD)/6_route.odb: $(PSV_TOP_SCRIPTS)/route.tcl $(PSV_TOP_CORNERS) $(PSV_TOP_BUILD)/5_groute.odb
	$(call psv_top_late_stage,route,6_route)

# Repair on the extracted wires
$(PSV_TOP_BUILD)/7_repair.odb: $(PSV_TOP_SCRIPTS)/finish.tcl $(PSV_TOP_SCRIPTS)/clock_balance.tcl flow/common/clock_tree.tcl \
  $(PSV_TOP_CORNERS) $(PSV_TOP_BUILD)/6_route.odb
	$(call psv_top_late_stage,finish,7_finish)

# ECO on the repaired database, then the sign-off database, netlist and SPEF
$(PSV_TOP_BUILD)/final.odb: $(PSV_TOP_SCRIPTS)/eco.tcl scripts/flat_hold_ends.tcl $(PSV_TOP_CORNERS) $(PSV_TOP_BUILD)/7_repair.odb
	$(call psv_top_late_stage,eco,8_eco)

# Stream the top with the kit's cells and the partition's own GDS. The
# partition's SRAMs have no layout in the kit and stay empty cells.
$(PSV_TOP_BUILD)/final.gds: $(PSV_TOP_SCRIPTS)/merge_gds.py $(PSV_TOP_BUILD)/final.odb $(PSV_WARP_GDS)
	@echo "psv_top: merging the GDS"
	@$(PIN) python3 $(PSV_TOP_SCRIPTS)/merge_gds.py --def $(PSV_TOP_BUILD)/final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEFS) $(PSV_WARP_LEF) \
	  --gds $(GDS_FILES) --blocks $(PSV_WARP_GDS) --empty $(MACROS) --top psv_top --out $@

# Views for hand-off, one corner in each session
PSV_TOP_VIEWS := $(PSV_TOP_BUILD)/views
psv_top-views: $(addprefix $(PSV_TOP_VIEWS)/psv_top,.lef _SS.lib _TT.lib _FF.lib)

$(PSV_TOP_VIEWS)/psv_top_%.lib: $(PSV_TOP_SCRIPTS)/views.tcl $(PSV_TOP_BUILD)/final.odb
	@mkdir -p $(PSV_TOP_BUILD)/logs
	@echo "psv_top: $* views started, log in $(PSV_TOP_BUILD)/logs/views_$*.log"
	@$(psv_top_env) VIEW_CORNER=$* VIEW_LIB_FILES="$(LIB_FILES_$*)" VIEW_WARP_LIBS="$(PSV_WARP_READY)/psv_warp_$*.lib" \
	  $(PSV_TOP_RUN) $(PSV_TOP_SCRIPTS)/views.tcl > $(PSV_TOP_BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -n 20 $(PSV_TOP_BUILD)/logs/views_$*.log; exit 1; }
	@grep -E "^views" $(PSV_TOP_BUILD)/logs/views_$*.log

$(PSV_TOP_VIEWS)/psv_top.lef: $(PSV_TOP_VIEWS)/psv_top_SS.lib

# Layout picture for the documents
psv_top-picture: $(PSV_TOP_BUILD)/final.gds
	@$(PIN) python3 $(PSV_TOP_SCRIPTS)/picture.py --gds $< --def $(PSV_TOP_BUILD)/final.def \
	  $(addprefix --spares ,$(wildcard build/checks/spare_cells/psv_top.csv)) --out doc/psv_top_layout.png
