# Four-state simulation with poppy. Sign-off runs the same bench in its own two-state simulator.
SIM_OUT ?= build/sim
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_RUNS = python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]'

# X CHECK
# Every register starts unknown, so a control output still unknown after reset shows a missing reset.
.PHONY: xcheck
xcheck:
	@mkdir -p $(SIM_OUT)
	poppy sim --timescale 1ns/1ps --top xcheck_tb --seed $(SIM_SEED) $(SIM_RTL) tb/xcheck_tb.sv > $(SIM_OUT)/xcheck.log 2>&1 \
		|| { grep -E 'ERROR|XCHECK' $(SIM_OUT)/xcheck.log | head -20; false; }
	@grep 'XCHECK PASS' $(SIM_OUT)/xcheck.log

# BENCH IN FOUR STATES
# Every run of the top's bench, from unknown register values instead of zeros.
.PHONY: bench-4state
bench-4state:
	@mkdir -p $(SIM_OUT)
	@$(SIM_RUNS) | while read -r args; do \
		name=$${args%% *}; name=$${name#+test=}; \
		poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --top mlse_tb --seed $(SIM_SEED) $(SIM_RTL) tb/mlse_tb.sv \
			$$args +period_ns=0.941176 > $(SIM_OUT)/bench.$$name.log 2>&1 \
			|| { echo "$$name: $$(grep -m1 -E 'ERROR|BENCH FAIL' $(SIM_OUT)/bench.$$name.log)"; exit 1; }; \
		grep -q '^BENCH PASS' $(SIM_OUT)/bench.$$name.log || { echo "$$name: no BENCH PASS"; exit 1; }; \
		echo "$$name: BENCH PASS"; \
	done

# ACTIVITY OF THE POWER RUNS
# Each run is dumped from time zero to its end, because sign-off averages power over that span.
ACTIVITY_OUT ?= $(SIM_OUT)/activity
ACTIVITY_RUNS = workload virus

# ACTIVITY_TREE names another checkout whose bench and case files the runs take, such as the
# patched copy of an ECO, with SIM_RTL its RTL.
ACTIVITY_TREE ?= .
$(ACTIVITY_OUT)/%.vcd: $(SIM_RTL) $(ACTIVITY_TREE)/tb/mlse_tb.sv $(ACTIVITY_TREE)/tests/cases/%.stim $(ACTIVITY_TREE)/tests/cases/%.exp
	@mkdir -p $(ACTIVITY_OUT)
	poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --top mlse_tb --seed $(SIM_SEED) $(SIM_RTL) $(ACTIVITY_TREE)/tb/mlse_tb.sv \
		+test=$* +cases=$(ACTIVITY_TREE)/tests/cases +period_ns=0.941176 -vcd $(ACTIVITY_OUT)/$*.part.vcd > $(ACTIVITY_OUT)/$*.log 2>&1 \
		|| { grep -m1 -E 'ERROR|BENCH FAIL' $(ACTIVITY_OUT)/$*.log; false; }
	@grep -q '^BENCH PASS' $(ACTIVITY_OUT)/$*.log || { echo "$*: no BENCH PASS"; false; }
	mv $(ACTIVITY_OUT)/$*.part.vcd $@

.PHONY: activity
activity: $(ACTIVITY_RUNS:%=$(ACTIVITY_OUT)/%.vcd)
	python3 scripts/toggle_rates.py --detail $(ACTIVITY_OUT)/rates.tsv --check virus,workload \
		$(foreach run,$(ACTIVITY_RUNS),$(run)=$(ACTIVITY_OUT)/$(run).vcd) > $(ACTIVITY_OUT)/rates.txt; \
		status=$$?; cat $(ACTIVITY_OUT)/rates.txt; exit $$status

# VIRUS ACTIVITY FOR THE HAND-OFF
HANDOFF_ACTIVITY ?= build/handoff/activity

.PHONY: virus-activity
virus-activity: $(HANDOFF_ACTIVITY)/mlse_top_virus.vcd.gz

$(HANDOFF_ACTIVITY)/mlse_top_virus.vcd.gz: $(ACTIVITY_OUT)/virus.vcd
	@mkdir -p $(@D)
	gzip -c $< > $@.part
	mv $@.part $@

# CROSSING TIMING
# The register file and the crossing alone, with the random synchronizer of tb/ in place of
# the RTL's. Each seed draws its own hclk period and phase. Each seed also runs the power-up
# starts, before each of which $poppy_redraw draws every flop of the crossing, the register
# file and the synchronizers anew.
CROSSING_OUT ?= $(SIM_OUT)/crossing
CROSSING_SEEDS ?= 1 2 3 4 5 6 7 8
CROSSING_TRIALS ?= 4000
CROSSING_STARTS ?= 300
CROSSING_ARGS ?=
CROSSING_RTL = rtl/mlse_pkg.sv tb/sync_cell_random.sv rtl/handshake_send.sv rtl/handshake_receive.sv \
	rtl/ahb_regs.sv rtl/cfg_cdc.sv
CROSSING_DRAW = --two-state=random:$$seed --two-state-module cfg_cdc --two-state-module ahb_regs \
	--two-state-module sync_cell '+define+DRAW_STATE=$$poppy_redraw'

.PHONY: crossing-timing
crossing-timing:
	@rm -rf $(CROSSING_OUT)
	@mkdir -p $(CROSSING_OUT)
	@status=0; \
	for seed in $(CROSSING_SEEDS); do \
		poppy sim --timescale 1ns/1ps --threads 1 --top crossing_timing_tb --seed $$seed $(CROSSING_RTL) \
			tb/crossing_timing_tb.sv +seed=$$seed +trials=$(CROSSING_TRIALS) $(CROSSING_ARGS) \
			> $(CROSSING_OUT)/seed$$seed.log 2>&1 \
			|| { echo "seed $$seed: $$(grep -m1 -E 'ERROR|FAIL' $(CROSSING_OUT)/seed$$seed.log)"; status=1; }; \
		poppy sim --timescale 1ns/1ps --threads 1 --top crossing_timing_tb --seed $$seed $(CROSSING_DRAW) \
			$(CROSSING_RTL) tb/crossing_timing_tb.sv +seed=$$seed +power_up=$(CROSSING_STARTS) \
			> $(CROSSING_OUT)/power_up$$seed.log 2>&1 \
			|| { echo "power-up seed $$seed: $$(grep -m1 -E 'ERROR|FAIL' $(CROSSING_OUT)/power_up$$seed.log)"; status=1; }; \
	done; \
	python3 scripts/crossing_timing.py $(foreach seed,$(CROSSING_SEEDS),$(CROSSING_OUT)/seed$(seed).log) \
		$(foreach seed,$(CROSSING_SEEDS),$(CROSSING_OUT)/power_up$(seed).log) || status=1; \
	exit $$status

CI_CHECKS += crossing-timing
