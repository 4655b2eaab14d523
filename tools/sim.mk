# Four-state simulation with poppy. The top's bench itself runs in sign-off.
SIM_OUT ?= build/sim
SIM_SEED ?= 1
SIM_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# X CHECK
# Every register starts unknown, so a control output still unknown after reset shows a missing reset.
.PHONY: xcheck
xcheck:
	@mkdir -p $(SIM_OUT)
	poppy sim --timescale 1ns/1ps --top xcheck_tb --seed $(SIM_SEED) $(SIM_RTL) tb/xcheck_tb.sv > $(SIM_OUT)/xcheck.log 2>&1 \
		|| { grep -E 'ERROR|XCHECK' $(SIM_OUT)/xcheck.log | head -20; false; }
	@grep 'XCHECK PASS' $(SIM_OUT)/xcheck.log
