# Targets beside sign-off: latency, the levels' shared figures

TARGETS_BUILD := build/targets
LATENCY_BUILD := $(TARGETS_BUILD)/latency
LATENCY_FILES := $(call design_field,designs/psv_top.json,files) sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv tb/unit/hub_top_tb.sv

.PHONY: latency targets test-targets

# Measure issue to vox_valid on the RTL with the hub's unit bench, which sees the issue bus
latency:
	@mkdir -p $(LATENCY_BUILD)
	@echo "latency: building the hub bench"
	@$(PIN) verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module hub_top_tb \
	  -Mdir $(LATENCY_BUILD)/obj $(LATENCY_FILES) > $(LATENCY_BUILD)/build.log 2>&1 \
	  || { tail -20 $(LATENCY_BUILD)/build.log; exit 1; }
	@$(LATENCY_BUILD)/obj/Vhub_top_tb > $(LATENCY_BUILD)/run.log 2>&1; status=$$?; \
	  grep -E "latency|BENCH" $(LATENCY_BUILD)/run.log | tail -5; exit $$status

# Hold the figures that no single level's sign-off judges
TARGETS_WARP_REPORT ?= build/signoff/psv_warp/report.json
TARGETS_TOP_REPORT ?= build/signoff/psv_top/report.json
targets: latency
	python3 scripts/targets.py --warp-report $(TARGETS_WARP_REPORT) \
	  --top-report $(TARGETS_TOP_REPORT) --latency-log $(LATENCY_BUILD)/run.log

# Check that targets fails on reports over their limits
test-targets:
	@mkdir -p $(TARGETS_BUILD)/bad
	@echo '{"figures": {"ir_drop_pct": 1.2, "utilisation_pct": 52.7}}' > $(TARGETS_BUILD)/bad/warp.json
	@echo '{"figures": {"ir_drop_pct": 1.4}}' > $(TARGETS_BUILD)/bad/top.json
	@printf 'latency 33\nBENCH PASS\n' > $(TARGETS_BUILD)/bad/latency.log
	@if python3 scripts/targets.py --warp-report $(TARGETS_BUILD)/bad/warp.json --top-report $(TARGETS_BUILD)/bad/top.json \
	  --latency-log $(TARGETS_BUILD)/bad/latency.log; then echo "targets: bad reports passed"; exit 1; \
	  else echo "targets: bad reports rejected, as they should be"; fi
