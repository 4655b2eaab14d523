# Scan shift simulation of every chain, in the four-state simulator with the PDK's cell models.
SCAN_OUT ?= build/scan
SCAN_TILE_NETLIST ?= build/mlse_tile/7_placed.v
SCAN_TOP_NETLIST ?= build/mlse_top/8_placed.v
SCAN_SIMULATOR = poppy sim -nospecify --threads 2 --build-threads 2 --top scan_tb

# The netlists are written with the databases of the same name, which the Makefile builds.
.PHONY: scan-tile scan-top
scan-tile: $(SCAN_TILE_NETLIST:.v=.odb) tests/scan/shift.tcl tests/scan/scan_tb.sv
	SCAN_SIMULATOR="$(SCAN_SIMULATOR)" tclsh tests/scan/shift.tcl -level tile -chains 4 \
		-out $(SCAN_OUT)/tile $(SCAN_TILE_NETLIST)

# The tiles are simulated from their own netlist, so that the top's chains 0 to 31 run through them.
scan-top: $(SCAN_TILE_NETLIST:.v=.odb) $(SCAN_TOP_NETLIST:.v=.odb) tests/scan/shift.tcl tests/scan/scan_tb.sv
	SCAN_SIMULATOR="$(SCAN_SIMULATOR)" tclsh tests/scan/shift.tcl -level top -chains 35 \
		-out $(SCAN_OUT)/top $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)

CI_CHECKS += scan-tile
