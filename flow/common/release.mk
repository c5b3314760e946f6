# Sign-off of every level, the hand-off views and the release

.PHONY: signoff release handoff handoff-views handoff-copy handoff-sdc handoff-tables handoff-manifest test-handoff-sdc

# Rebuild both levels to GDS, run the sign-off command on each and the own checks
signoff:
	scripts/signoff_all.sh

# The same, then the hand-off views from the signed-off databases
release:
	scripts/signoff_all.sh --release

# Build the layouts the views come from, then gather the views
handoff: psv_top-gds psv_top-views psv_warp-views
	@$(MAKE) --no-print-directory handoff-views

# Hand-off folder and the sources of its views
HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LEVELS := psv_warp psv_top

HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_TOP_BUILD ?= build/psv_top
HANDOFF_TOP_DB ?= $(HANDOFF_TOP_BUILD)/final.odb
HANDOFF_TOP_DEF ?= $(HANDOFF_TOP_BUILD)/final.def
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_BUILD)/final.gds
HANDOFF_TOP_NETLIST ?= $(HANDOFF_TOP_BUILD)/final.v
HANDOFF_TOP_SYNTH ?= $(HANDOFF_TOP_BUILD)/synth/psv_top.v
HANDOFF_TOP_VIEWS ?= $(HANDOFF_TOP_BUILD)/views
HANDOFF_TOP_BUMPS ?= $(HANDOFF_TOP_BUILD)/reports/bumps.csv
HANDOFF_TOP_SIGNOFF ?= build/signoff/psv_top
HANDOFF_TOP_GATESIM ?= $(HANDOFF_TOP_SIGNOFF)/gatesim/final
HANDOFF_TOP_BENCH ?= $(HANDOFF_TOP_SIGNOFF)/bench
HANDOFF_TOP_CONFIG ?= signoff/psv_top.common.toml

HANDOFF_WARP_BUILD ?= build/psv_warp
HANDOFF_WARP_DB ?= $(HANDOFF_WARP_BUILD)/final.odb
HANDOFF_WARP_DEF ?= $(HANDOFF_WARP_BUILD)/final.def
HANDOFF_WARP_NETLIST ?= $(HANDOFF_WARP_BUILD)/final.v
HANDOFF_WARP_SYNTH ?= $(HANDOFF_WARP_BUILD)/synth/psv_warp.v
HANDOFF_WARP_VIEWS ?= $(HANDOFF_WARP_BUILD)/views
HANDOFF_WARP_SIGNOFF ?= build/signoff/psv_warp

HANDOFF_DB_psv_top = $(HANDOFF_TOP_DB)
HANDOFF_DB_psv_warp = $(HANDOFF_WARP_DB)
HANDOFF_LIBS_psv_top = $(LIB_FILES_$(1)) $(HANDOFF)/psv_warp_$(1).lib
HANDOFF_LIBS_psv_warp = $(LIB_FILES_$(1))
HANDOFF_CLOCKS_psv_top := clk hclk
HANDOFF_CLOCKS_psv_warp := clk

# Output groups of the integration notes, each a name and its port patterns
HANDOFF_OUTPUT_GROUPS_psv_top := feature {feat*_ready} voxel {vox_valid vox_data*} ahb {hrdata* hreadyout hresp hirq} \
  scan {scan_out*}
HANDOFF_OUTPUT_GROUPS_psv_warp := configuration {cfg_rdata*} feature {feat_ready} results {res_valid res_data* sts_*} \
  scan {scan_out*}
HANDOFF_SCAN_CHAINS := 216
HANDOFF_PARTITIONS := 8
HANDOFF_SRAMS := 64

HANDOFF_VIEWS := psv_top.gds psv_top.lef psv_warp.gds psv_warp.lef psv_top.v psv_warp.v \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode)_$(corner).sdc)))
HANDOFF_TABLES := vt_mix.csv vt_mix.txt slvt.txt outline.csv pins.csv pin_groups.csv partitions.csv bumps.csv \
  power.csv scan_chains.csv throughput.csv clock_arrival.csv sdc_timing.csv

# Gather, write and check every view, then list them
handoff-views:
	@$(MAKE) --no-print-directory handoff-copy
	@$(MAKE) --no-print-directory handoff-sdc
	@$(MAKE) --no-print-directory handoff-tables
	@$(MAKE) --no-print-directory handoff-manifest
	@echo "handoff: views in $(HANDOFF)"

# Copy the layouts, abstracts, timing views, netlists and sign-off's parasitics
handoff-copy:
	@rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@echo "handoff: copying the views into $(HANDOFF)"
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/psv_top.gds
	cp $(HANDOFF_TOP_VIEWS)/psv_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/psv_top_$(corner).lib) $(HANDOFF)/
	cp $(HANDOFF_WARP_VIEWS)/psv_warp.lef $(HANDOFF_WARP_VIEWS)/psv_warp.gds \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WARP_VIEWS)/psv_warp_$(corner).lib) $(HANDOFF)/
	cp $(HANDOFF_TOP_NETLIST) $(HANDOFF)/psv_top.v
	cp $(HANDOFF_WARP_NETLIST) $(HANDOFF)/psv_warp.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef $(HANDOFF)/psv_top_$(corner).spef && \
	  cp $(HANDOFF_WARP_SIGNOFF)/parasitics/$(corner).spef $(HANDOFF)/psv_warp_$(corner).spef &&) true
	@$(PIN) python3 scripts/check_handoff_gds.py $(HANDOFF)/psv_top.gds --top psv_top --block psv_warp=$(HANDOFF_PARTITIONS) \
	  --block $(MACROS)=$(HANDOFF_SRAMS) --empty $(MACROS)

# Session that writes one resolved SDC: $(1) level, $(2) mode, $(3) corner, $(4) file
handoff_sdc_write = HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_OUT=$(4) \
  HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_SPEF=$(HANDOFF)/$(1)_$(3).spef HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)/$(1)_$(2).sdc \
  HANDOFF_LIBS="$(call HANDOFF_LIBS_$(1),$(3))" HANDOFF_OUTPUT_GROUPS="$(HANDOFF_OUTPUT_GROUPS_$(1))" \
  $(LAYOUT_RUN) scripts/handoff_sdc.tcl

# Write one resolved SDC, read it back and keep it: $(1) level, $(2) mode, $(3) corner
define handoff_sdc
	@echo "handoff: $(1) $(2) constraints at $(3), log in $(HANDOFF_WORK)/$(1)_$(2)_$(3).log"
	@$(call handoff_sdc_write,$(1),$(2),$(3),$(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc) > $(HANDOFF_WORK)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1)_$(2)_$(3).log; echo "handoff: $(1) $(2) $(3) constraints failed"; exit 1; }
	@grep -E "^handoff sdc: .*(slack|credit|resolved)" $(HANDOFF_WORK)/$(1)_$(2)_$(3).log
	@LAYOUT="$(LAYOUT_RUN)" python3 scripts/check_handoff_sdc.py $(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc \
	  --netlist $(HANDOFF)/$(1).v --top $(1) --libs $(call HANDOFF_LIBS_$(1),$(3)) --spef $(HANDOFF)/$(1)_$(3).spef \
	  --slacks $(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc.slacks
	@cp $(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc $(HANDOFF)/

endef

handoff-sdc:
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_sdc,$(level),$(mode),$(corner)))))

# Tables for the integration notes
handoff-tables:
	@echo "handoff: Vt mix"
	@rm -f $(HANDOFF)/vt_mix.csv
	@echo "level,class,vt,cells,area_um2" > $(HANDOFF)/vt_mix.csv
	@{ python3 scripts/vt_mix.py --name psv_top --netlist $(HANDOFF)/psv_top.v --def $(HANDOFF_TOP_DEF) \
	    --lef $(LEF_FILES) $(HANDOFF)/psv_warp.lef --clocks $(HANDOFF_CLOCKS_psv_top) --csv $(HANDOFF)/vt_mix.csv && \
	  python3 scripts/vt_mix.py --name psv_warp --netlist $(HANDOFF)/psv_warp.v --def $(HANDOFF_WARP_DEF) \
	    --lef $(LEF_FILES) --clocks $(HANDOFF_CLOCKS_psv_warp) --csv $(HANDOFF)/vt_mix.csv; } | tee $(HANDOFF)/vt_mix.txt
	@echo "handoff: SLVT counts"
	@$(PIN) $(COUNT_SLVT) $(HANDOFF_WARP_SYNTH) $(HANDOFF)/psv_warp.v $(HANDOFF_WARP_DEF) $(HANDOFF)/psv_warp.gds \
	  $(HANDOFF_TOP_SYNTH) $(HANDOFF)/psv_top.v $(HANDOFF_TOP_DEF) $(HANDOFF)/psv_top.gds \
	  $(wildcard $(HANDOFF)/*.lib) $(HANDOFF)/psv_top.lef $(HANDOFF)/psv_warp.lef | tee $(HANDOFF)/slvt.txt
	@echo "handoff: outline, pins and partitions"
	@python3 scripts/handoff_layout.py --def $(HANDOFF_TOP_DEF) --lef $(HANDOFF)/psv_warp.lef --out $(HANDOFF)
	@echo "handoff: scan chains"
	@python3 scripts/scan_chains.py --netlist $(HANDOFF)/psv_top.v --part $(HANDOFF)/psv_warp.v \
	  --lef $(LEF_FILES) $(HANDOFF)/psv_warp.lef --clocks $(HANDOFF_CLOCKS_psv_top) --chains $(HANDOFF_SCAN_CHAINS) \
	  --csv $(HANDOFF)/scan_chains.csv
	@echo "handoff: bumps, rails, clock arrivals and throughput"
	@cp $(HANDOFF_TOP_BUMPS) $(HANDOFF)/bumps.csv
	@python3 scripts/handoff_figures.py --report $(HANDOFF_TOP_SIGNOFF)/report.json $(HANDOFF_WARP_SIGNOFF)/report.json \
	  --gatesim $(HANDOFF_TOP_GATESIM) --bench $(HANDOFF_TOP_BENCH) --arrivals $(wildcard $(HANDOFF_WORK)/*.sdc.arrivals) \
	  --readback-logs $(wildcard $(HANDOFF_WORK)/*.sdc.readback.log) --bumps $(HANDOFF)/bumps.csv \
	  --config $(HANDOFF_TOP_CONFIG) --liberty $(firstword $(LIB_FILES_TT)) --out $(HANDOFF) \
	  --judged $(HANDOFF)/psv_top.gds=$(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_TOP_DEF)=$(HANDOFF_TOP_BUILD)/final.def \
	    $(HANDOFF_WARP_DEF)=$(HANDOFF_WARP_BUILD)/final.def $(HANDOFF)/psv_warp.gds=$(HANDOFF_WARP_VIEWS)/psv_warp.gds \
	    $(foreach view,psv_warp.lef $(foreach corner,$(HANDOFF_CORNERS),psv_warp_$(corner).lib),\
	      $(HANDOFF)/$(view)=$(HANDOFF_WARP_VIEWS)/$(view)) \
	    $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	      $(HANDOFF_CONSTRAINTS)/$(level)_$(mode).sdc=constraints/$(level)_$(mode).sdc))

# List every file with its size and checksum
handoff-manifest:
	@$(PIN) python3 scripts/handoff_manifest.py $(HANDOFF) --expect $(HANDOFF_VIEWS) $(HANDOFF_TABLES)

# Check that the SDC check fails on the sign-off constraints, on a reference pin, on a port
# that the netlist lacks, on outputs without their credits in the header, and on the
# top's FF outputs written without the credit with one minimum output delay 300 ps
# tighter, whose hold then reads below zero. Without the credit alone, release 1.2's top
# reads every output hold above zero.
HANDOFF_SDC_BAD := $(HANDOFF_WORK)/bad
HANDOFF_SDC_WARP_CASE := --netlist $(HANDOFF)/psv_warp.v --top psv_warp --libs $(LIB_FILES_SS) --spef $(HANDOFF)/psv_warp_SS.spef
HANDOFF_SDC_TOP_CASE := --netlist $(HANDOFF)/psv_top.v --top psv_top --libs $(call HANDOFF_LIBS_psv_top,FF) \
  --spef $(HANDOFF)/psv_top_FF.spef --slacks $(HANDOFF_SDC_BAD)/uncredited.sdc.slacks
test-handoff-sdc:
	@rm -rf $(HANDOFF_SDC_BAD) && mkdir -p $(HANDOFF_SDC_BAD)
	@for file in psv_warp_func_SS.sdc psv_top_func_FF.sdc; do \
	  test -f $(HANDOFF)/$$file || { echo "FAIL test-handoff-sdc: no $(HANDOFF)/$$file"; exit 1; }; \
	done
	@cp $(HANDOFF_CONSTRAINTS)/psv_warp_func.sdc $(HANDOFF_SDC_BAD)/committed.sdc
	@awk '/^set_input_delay/ && !done { sub(/ \[get_ports/, " -reference_pin [get_pins {u_config.read_data[0]$$_SDFFE_PP0P_/CLK}] [get_ports"); done = 1 } 1' \
	  $(HANDOFF)/psv_warp_func_SS.sdc > $(HANDOFF_SDC_BAD)/reference.sdc
	@{ cat $(HANDOFF)/psv_warp_func_SS.sdc; echo "set_input_delay 10.0000 -clock [get_clocks {core_clk}] -max [get_ports {no_such_port}]"; } \
	  > $(HANDOFF_SDC_BAD)/port.sdc
	@grep -v "^# output group" $(HANDOFF)/psv_top_func_FF.sdc > $(HANDOFF_SDC_BAD)/unstated.sdc
	@echo "test-handoff-sdc: writing the top's func FF constraints without the credit"
	@HANDOFF_CREDIT=0 $(call handoff_sdc_write,psv_top,func,FF,$(HANDOFF_SDC_BAD)/uncredited.sdc) \
	  > $(HANDOFF_SDC_BAD)/uncredited.write.log 2>&1 || { tail -n 20 $(HANDOFF_SDC_BAD)/uncredited.write.log; exit 1; }
	@awk '/^set_output_delay/ && / -min / && !done { $$2 = sprintf("%.4f", $$2 - 300.0); done = 1 } 1' \
	  $(HANDOFF_SDC_BAD)/uncredited.sdc > $(HANDOFF_SDC_BAD)/tightened.sdc
	@for name in committed reference port unstated tightened; do \
	  case $$name in unstated|tightened) arguments="$(HANDOFF_SDC_TOP_CASE)";; *) arguments="$(HANDOFF_SDC_WARP_CASE)";; esac; \
	  LAYOUT="$(LAYOUT_RUN)" python3 scripts/check_handoff_sdc.py $(HANDOFF_SDC_BAD)/$$name.sdc $$arguments \
	    > $(HANDOFF_SDC_BAD)/$$name.log 2>&1; \
	  status=$$?; grep -m 3 "check_handoff_sdc: .*:" $(HANDOFF_SDC_BAD)/$$name.log; \
	  if [ $$status -ne 1 ]; then echo "FAIL test-handoff-sdc: $$name gave exit $$status, not 1"; exit 1; fi; \
	  echo "test-handoff-sdc: $$name rejected as it should be"; \
	done
	@grep -q "below zero where the sign-off constraints read it positive" $(HANDOFF_SDC_BAD)/tightened.log \
	  || { echo "FAIL test-handoff-sdc: tightened was not rejected for its hold reading"; exit 1; }
	@echo "PASS test-handoff-sdc"
