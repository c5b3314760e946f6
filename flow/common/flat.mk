# Flat timing across the hierarchy

FLAT_BUILD := build/flat
FLAT_MAKEFILE := $(firstword $(MAKEFILE_LIST))
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_INSTANCES := $(foreach n,0 1 2 3 4 5 6 7,u_warp$(n))
FLAT_PATHS ?= 10

# Port slack counts from the flat mean clock arrival, so by default the top's
# sign-off judges it and the flat run only reports it.
FLAT_JUDGE_PORTS ?= 0

# Partition: the layout flow's own final files
# The flow extracts one SPEF, because ASAP7 has one set of RC rules. A
# per-corner file can be named with $(1) for the corner.
FLAT_PART_NETLIST ?= build/psv_warp/final.v
FLAT_PART_SPEF ?= build/psv_warp/final.spef

# Partition clock before the top has a tree
# 20 ps is the slew at the root buffer's input in the partition's own timing
# at SS (20.4 ps rising), where a BUFx4 drives its clock port.
FLAT_PART_CLOCK ?= core_clk
FLAT_PART_CLOCK_PIN ?= clk
FLAT_ROOT_SLEW ?= 20

# Top: its routed files once they exist, else wires estimated from placement
FLAT_TOP_FINAL_NETLIST ?= build/psv_top/final.v
FLAT_SCENE_SS := slow
FLAT_SCENE_FF := fast
FLAT_TOP_FINAL_SPEF ?= build/psv_top/final_$(FLAT_SCENE_$(1)).spef
FLAT_TOP_PLACED_DB ?= build/psv_top/3_place.odb
FLAT_TOP_PLACED_NETLIST ?= build/psv_top/3_place.v
FLAT_TOP_ESTIMATE_SPEF := $(FLAT_BUILD)/estimate/psv_top.spef
FLAT_ESTIMATE ?= $(if $(and $(wildcard $(FLAT_TOP_FINAL_NETLIST)),$(wildcard $(call FLAT_TOP_FINAL_SPEF,SS))),0,1)
FLAT_TOP_NETLIST ?= $(if $(filter 1,$(FLAT_ESTIMATE)),$(FLAT_TOP_PLACED_NETLIST),$(FLAT_TOP_FINAL_NETLIST))
flat_top_spef = $(if $(filter 1,$(FLAT_ESTIMATE)),$(FLAT_TOP_ESTIMATE_SPEF),$(call FLAT_TOP_FINAL_SPEF,$(1)))
flat_sdc = constraints/psv_top_$(1).sdc

# Run one session: $(1) mode, $(2) corner, $(3) folder, $(4) SDC
define flat_session
	@mkdir -p $(3)
	@echo "flat_timing: $(1) $(2) started, log in $(3)/flat.log"
	@FLAT_STAGE=time FLAT_OUT=$(3) FLAT_THREADS=$(THREADS) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_JUDGE_PORTS=$(FLAT_JUDGE_PORTS) \
	FLAT_ESTIMATE=$(FLAT_ESTIMATE) FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_PATHS=$(FLAT_PATHS) \
	FLAT_PART_CLOCK=$(FLAT_PART_CLOCK) FLAT_PART_CLOCK_PIN=$(FLAT_PART_CLOCK_PIN) FLAT_ROOT_SLEW=$(FLAT_ROOT_SLEW) \
	FLAT_LIBS="$(LIB_FILES_$(2))" FLAT_SDC=$(4) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(call FLAT_PART_SPEF,$(2)) \
	/usr/bin/time -o $(3)/usage.txt -f "%e s, peak %M kB" $(LAYOUT_RUN) scripts/flat_timing.tcl > $(3)/flat.log 2>&1; \
	status=$$?; grep "^flat_timing" $(3)/flat.log; \
	if grep -m 5 -E "WARNING STA-[0-9]+\] .*(not found|\.spef:)|^Error" $(3)/flat.log; then \
	  echo "flat_timing: FAIL $(1) $(2): names not found, a SPEF unlike its netlist, or errors in $(3)/flat.log"; status=1; \
	fi; \
	if ! grep -q "^flat_timing: \(PASS\|FAIL\)" $(3)/flat.log; then \
	  tail -n 20 $(3)/flat.log; echo "flat_timing: FAIL $(1) $(2): the session ended without a verdict"; status=1; \
	fi; \
	echo "flat_timing: $(1) $(2) took $$(cat $(3)/usage.txt | tail -n 1)"; exit $$status
endef

.PHONY: flat-timing test-flat-timing $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

# Estimate the top's wires from its placement
$(FLAT_TOP_ESTIMATE_SPEF): scripts/flat_timing.tcl $(FLAT_TOP_PLACED_DB) $(LIBSET_MANIFEST)
	@mkdir -p $(@D)
	@echo "flat_timing: estimating the top's wires, log in $(@D)/estimate.log"
	@FLAT_STAGE=estimate FLAT_OUT=$(@D) FLAT_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLAT_LIBS="$(LIB_FILES_SS)" FLAT_TOP_DB=$(FLAT_TOP_PLACED_DB) FLAT_TOP_SPEF=$@ $(LAYOUT_RUN) scripts/flat_timing.tcl > $(@D)/estimate.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(@D)/estimate.log; exit 1; }
	@grep "^flat_timing" $(@D)/estimate.log

FLAT_ESTIMATE_PREREQ := $(if $(filter 1,$(FLAT_ESTIMATE)),$(FLAT_TOP_ESTIMATE_SPEF))

# Time each mode at each corner, one corner a session
define flat_rules
flat-timing-$(1)-$(2): $(FLAT_ESTIMATE_PREREQ) $(LIBSET_MANIFEST)
	$$(call flat_session,$(1),$(2),$(FLAT_BUILD)/$(1)_$(2),$(call flat_sdc,$(1)))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))

# Run every session, then give one verdict
flat-timing: $(FLAT_ESTIMATE_PREREQ) $(LIBSET_MANIFEST)
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) flat-timing-$$mode-$$corner || failed=$$((failed + 1)); \
	done; done; \
	echo "flat_timing: summary"; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  grep -E "^(PASS|FAIL) " $(FLAT_BUILD)/$${mode}_$$corner/summary.txt 2>/dev/null || echo "FAIL $$mode $$corner: no summary"; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "flat_timing: FAIL in $$failed sessions"; exit 1; fi; \
	echo "flat_timing: PASS in every session"

# Check that a short core period, a missing partition SPEF, a partition left
# without its SPEF, a SPEF unlike its netlist, an unclocked partition and a
# partition SPEF with doubled capacitance each fail
FLAT_BAD := $(FLAT_BUILD)/bad
FLAT_BAD_RUN := $(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) flat-session-bad
test-flat-timing: $(FLAT_ESTIMATE_PREREQ) $(LIBSET_MANIFEST)
	@mkdir -p $(FLAT_BAD)
	@echo "flat_timing: writing a func SDC with a 500 ps core period"
	@sed 's/^set core_period .*/set core_period 500/' $(call flat_sdc,func) > $(FLAT_BAD)/short_period.sdc
	@grep -q "^set core_period 500$$" $(FLAT_BAD)/short_period.sdc
	@if $(FLAT_BAD_RUN) FLAT_BAD_NAME=short_period FLAT_BAD_SDC=$(FLAT_BAD)/short_period.sdc; then \
	  echo "flat_timing: a 500 ps core period passed, which it must not"; exit 1; fi
	@grep -q "^flat_timing: FAIL func SS .*setup on core_clk" $(FLAT_BAD)/short_period/flat.log \
	  || { echo "flat_timing: the short period failed without its FAIL line"; exit 1; }
	@echo "flat_timing: short period rejected as it should be"
	@echo "flat_timing: writing a func SDC without the voxel link's output delays"
	@sed '/set_output_delay.*vox_valid vox_data/d' $(call flat_sdc,func) > $(FLAT_BAD)/no_output_delay.sdc
	@! grep -q "set_output_delay.*vox_valid" $(FLAT_BAD)/no_output_delay.sdc
	@if $(FLAT_BAD_RUN) FLAT_BAD_NAME=no_output_delay FLAT_BAD_SDC=$(FLAT_BAD)/no_output_delay.sdc; then \
	  echo "flat_timing: outputs without a delay passed, which they must not"; exit 1; fi
	@grep -q "^flat_timing: FAIL func SS .*clocks or constraints" $(FLAT_BAD)/no_output_delay/flat.log \
	  || { echo "flat_timing: the outputs without a delay failed without their FAIL line"; exit 1; }
	@echo "flat_timing: outputs without a delay rejected as they should be, beside the unread inputs set aside"
	@rm -f $(FLAT_BAD)/absent.spef
	@if $(FLAT_BAD_RUN) FLAT_BAD_NAME=missing_spef FLAT_PART_SPEF=$(FLAT_BAD)/absent.spef; then \
	  echo "flat_timing: a missing partition SPEF passed, which it must not"; exit 1; fi
	@grep -q "^flat_timing: FAIL missing file $(FLAT_BAD)/absent.spef" $(FLAT_BAD)/missing_spef/flat.log \
	  || { echo "flat_timing: the missing SPEF failed without its FAIL line"; exit 1; }
	@echo "flat_timing: missing SPEF rejected as it should be"
	@if $(FLAT_BAD_RUN) FLAT_BAD_NAME=unannotated FLAT_INSTANCES="$(filter-out u_warp7,$(FLAT_INSTANCES))"; then \
	  echo "flat_timing: u_warp7 without its SPEF passed, which it must not"; exit 1; fi
	@grep -q "^flat_timing: FAIL func SS .*unannotated nets" $(FLAT_BAD)/unannotated/flat.log \
	  || { echo "flat_timing: u_warp7 without its SPEF failed without its FAIL line"; exit 1; }
	@echo "flat_timing: u_warp7 without its SPEF rejected as it should be"
	@echo "flat_timing: writing a partition SPEF that names a net the netlist lacks"
	@sed '0,/^\*1 /s/^\*1 .*/*1 no_such_net/' $(call FLAT_PART_SPEF,SS) > $(FLAT_BAD)/renamed.spef
	@if $(FLAT_BAD_RUN) FLAT_BAD_NAME=renamed_net FLAT_PART_SPEF=$(FLAT_BAD)/renamed.spef | tee $(FLAT_BAD)/renamed_net.log; then \
	  echo "flat_timing: a SPEF unlike its netlist passed, which it must not"; exit 1; fi
	@grep -q "^flat_timing: FAIL func SS: names not found, a SPEF unlike its netlist" $(FLAT_BAD)/renamed_net.log \
	  || { echo "flat_timing: the renamed net failed without its FAIL line"; exit 1; }
	@rm -f $(FLAT_BAD)/renamed.spef
	@echo "flat_timing: SPEF unlike its netlist rejected as it should be"
	@echo "flat_timing: writing a top netlist whose u_warp3 has no clock"
	@sed '/psv_warp u_warp3 (/,/;/s/\.$(FLAT_PART_CLOCK_PIN)([^)]*)/.$(FLAT_PART_CLOCK_PIN)(1'"'"'b0)/' $(FLAT_TOP_NETLIST) > $(FLAT_BAD)/unclocked.v
	@grep -q ".$(FLAT_PART_CLOCK_PIN)(1'b0)" $(FLAT_BAD)/unclocked.v
	@if $(FLAT_BAD_RUN) FLAT_BAD_NAME=unclocked FLAT_TOP_NETLIST=$(FLAT_BAD)/unclocked.v; then \
	  echo "flat_timing: an unclocked partition passed, which it must not"; exit 1; fi
	@grep -qE "^flat_timing: FAIL (func SS .*clocks or constraints|u_warp3/.* is not reached)" $(FLAT_BAD)/unclocked/flat.log \
	  || { echo "flat_timing: the unclocked partition failed without its FAIL line"; exit 1; }
	@echo "flat_timing: unclocked partition rejected as it should be"
	@echo "flat_timing: writing a partition SPEF with every capacitance doubled"
	@awk '/^\*D_NET/ {$$3 *= 2} /^\*(CONN|RES|END)/ {cap = 0} cap && NF >= 3 {$$NF *= 2} /^\*CAP/ {cap = 1} {print}' \
	  $(call FLAT_PART_SPEF,SS) > $(FLAT_BAD)/doubled.spef
	@! cmp -s $(call FLAT_PART_SPEF,SS) $(FLAT_BAD)/doubled.spef
	@if $(FLAT_BAD_RUN) FLAT_BAD_NAME=doubled_cap FLAT_PART_SPEF=$(FLAT_BAD)/doubled.spef; then \
	  echo "flat_timing: doubled partition capacitance passed, which it must not"; exit 1; fi
	@grep -q "^flat_timing: FAIL func SS partition registers: setup -" $(FLAT_BAD)/doubled_cap/flat.log \
	  || { echo "flat_timing: the doubled capacitance failed without the partition registers' FAIL line"; exit 1; }
	@rm -f $(FLAT_BAD)/doubled.spef
	@echo "flat_timing: doubled partition capacitance rejected in the partitions' own paths as it should be"

FLAT_BAD_SDC ?= $(call flat_sdc,func)
.PHONY: flat-session-bad
flat-session-bad:
	$(call flat_session,func,SS,$(FLAT_BAD)/$(FLAT_BAD_NAME),$(FLAT_BAD_SDC))
