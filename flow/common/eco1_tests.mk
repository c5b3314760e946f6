# ECO-1 benches on the patched sources

ECO1_TESTS_CPUS ?= 12-14
ECO1_JOBS ?= 3
ECO1_BENCH := python3 scripts/eco1_bench.py
ECO1_MODELS := sim/fakeram_256x128.sv
ECO1_UNIT_BENCH := eco/unit/clamps_hold_tb.sv
ECO1_MUTANTS ?= eco/mutants.tsv
ECO1_NETLIST ?=
ECO1_GATESIM_DIR ?= $(ECO1_DIR)/gatesim/$(basename $(notdir $(ECO1_NETLIST)))

# The only failures that the locked bench may show on the patched RTL
ECO1_LOCKED_FAILURES := '^ID reads 0x505302' '^ID changed by a write$$' '^read 0x000 .*expected 0x505301.. got 0x505302' \
  '^read 0x004 .*expected 0x0000000[0-7] got 0x0000000[89a-f]' '^read 0x008 unused bits: expected 0x00000001 got 0x00000003' \
  '^read 0x[4-7][0-9a-f][4c] CLAMPS of view [0-7]: expected '

ECO1_TEST_TARGETS := eco1-sim eco1-locked eco1-unit eco1-mutants eco1-gatesim
.PHONY: $(ECO1_TEST_TARGETS) eco1-tests

# Pin every run to its own cores
$(ECO1_TEST_TARGETS): PIN := taskset -c $(ECO1_TESTS_CPUS)

# Patched bench on the patched RTL, every run
eco1-sim: $(ECO1_SOURCE)/applied
	@SIMULATE="$(SIMULATE_RUN)" $(ECO1_BENCH) run --source $(ECO1_SOURCE) --design designs/psv_top.json \
	  --models $(ECO1_MODELS) --jobs $(ECO1_JOBS) --out $(ECO1_DIR)/sim --label "eco1 sim"

# Locked bench on the patched RTL, which must fail on the changed expectations alone
eco1-locked: $(ECO1_SOURCE)/applied
	@SIMULATE="$(SIMULATE_RUN)" $(ECO1_BENCH) run --source $(ECO1_SOURCE) --design designs/psv_top.json \
	  --models $(ECO1_MODELS) --bench sim/ICGx1_ASAP7_75t_R.sv $(CURDIR)/tb/psv_tb.sv --jobs $(ECO1_JOBS) \
	  --out $(ECO1_DIR)/locked --label "eco1 locked bench" --allowed $(ECO1_LOCKED_FAILURES)

# Clamp count hold on the patched partition
eco1-unit: $(ECO1_SOURCE)/applied
	@SIMULATE="$(SIMULATE_RUN)" $(ECO1_BENCH) run --source $(ECO1_SOURCE) --design designs/psv_warp.json \
	  --models $(ECO1_MODELS) sim/ICGx1_ASAP7_75t_R.sv --bench $(CURDIR)/$(ECO1_UNIT_BENCH) --top clamps_hold_tb \
	  --out $(ECO1_DIR)/unit --label "eco1 unit"

# Mutants of the changed RTL lines against both benches
eco1-mutants: $(ECO1_SOURCE)/applied
	@SIMULATE="$(SIMULATE_RUN)" $(ECO1_BENCH) mutants --source $(ECO1_SOURCE) --design designs/psv_top.json \
	  --models $(ECO1_MODELS) --list $(ECO1_MUTANTS) --unit-top clamps_hold_tb --unit-design designs/psv_warp.json \
	  --unit-files sim/ICGx1_ASAP7_75t_R.sv $(CURDIR)/$(ECO1_UNIT_BENCH) --jobs $(ECO1_JOBS) --out $(ECO1_DIR)/mutants

# Patched bench on a netlist: a psv_warp netlist takes view 0, a psv_top netlist the top.
# Each start runs every run, from drawn states and from all ones.
ECO1_GATESIM_STARTS ?= random:1 random:2 random:3 1

eco1-gatesim: $(ECO1_SOURCE)/applied $(CHECKS_BUILD)/models/cells.v
	@test -n "$(ECO1_NETLIST)" || { echo "FAIL eco1 gatesim: give the netlist as ECO1_NETLIST=FILE"; exit 1; }
	@test -f "$(ECO1_NETLIST)" || { echo "FAIL eco1 gatesim: no netlist $(ECO1_NETLIST)"; exit 1; }
	@status=0; for start in $(ECO1_GATESIM_STARTS); do \
	  SIMULATE="$(SIMULATE_RUN) $(SIMULATE_GATES)" SIMULATE_START="$(SIMULATE_START)" $(ECO1_BENCH) run --source $(ECO1_SOURCE) --design designs/psv_top.json \
	    --models $(ECO1_MODELS) $(CURDIR)/sim/ICG_ASAP7_75t_L.sv --netlist $(ECO1_NETLIST) --start $$start \
	    --cells $(CURDIR)/$(CHECKS_BUILD)/models/cells.v --jobs $(ECO1_JOBS) --timeout 3600 \
	    --out $(ECO1_GATESIM_DIR)/$$(echo $$start | tr : _) --label "eco1 gatesim $$start" || status=1; \
	done; exit $$status

eco1-tests: eco1-sim eco1-locked eco1-unit eco1-mutants
