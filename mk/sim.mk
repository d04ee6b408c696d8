# RTL TESTBENCH

SIM_DIR := build/tb
SIM_BIN := $(SIM_DIR)/obj/fathom_nx_tb
SIM_SEED ?= 1
SIM_RUNS := workload single_port merge errors backpressure config resets power pwrloss latency slice_resets

SIM_RTL := rtl/nx_pkg.sv $(filter-out rtl/nx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MACROS := $(sort $(wildcard macros/*.sv))
SIM_CELLS := tb/cells/ICGx2_ASAP7_75t_R.sv
SIM_BENCH := tb/nx_model.sv tb/fathom_nx_tb.sv

# The simulator's own report lines start with a dash and follow the bench's last line.
# Flops start from random values in the reset run.
SIM_ARGS_resets := +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED)

.PHONY: sim $(addprefix sim-,$(SIM_RUNS))

$(SIM_BIN): $(SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)
	TMPDIR=/tmp verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module fathom_nx_tb -Mdir $(SIM_DIR)/obj -o fathom_nx_tb \
	  $(SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH)

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_BIN)
	$(SIM_BIN) +test=$* +seed=$(SIM_SEED) $(SIM_ARGS_$*) > $(SIM_DIR)/$*.log 2>&1 || true
	@grep -E '^(FIGURE|ERROR)' $(SIM_DIR)/$*.log | head -20 || true
	@grep -v '^- ' $(SIM_DIR)/$*.log | tail -n 1 | grep -qx 'BENCH PASS' && echo "sim-$*: BENCH PASS" \
	  || { echo "sim-$*: FAIL (see $(SIM_DIR)/$*.log)"; exit 1; }

sim: $(SIM_BIN)
	@failed=""; \
	for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory sim-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "sim: failed runs:$$failed"; exit 1; fi; \
	echo "sim: every run passed"
