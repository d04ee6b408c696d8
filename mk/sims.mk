# NETLIST AND FOUR-STATE SIMULATIONS

SIMS_DIR    := build/sims
SIMS_BENCH  := tests/powercycle
SIMS_SCRIPT := python3 scripts/netlist_sim.py
SIMS_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIMS_MODELS := $(addprefix $(SIMS_CELLS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SIMS_MACROS := $(sort $(wildcard macros/*.sv))
SIMS_IVERILOG := iverilog -g2012

SLICE_NETLIST := build/nx_slice/6_final.v

# The top's final netlist is used once it exists. Until then a netlist is written from its latest database,
# and the run says which one.
TOP_FINAL_NETLIST := build/fathom_nx/6_final.v
TOP_LATEST_DB = $(firstword $(wildcard $(addprefix build/fathom_nx/,6_final.odb 5_3_eco.odb 5_2_route.odb \
	5_1_grt.odb 4_cts.odb 3_place.odb)))
TOP_NETLIST = $(if $(wildcard $(TOP_FINAL_NETLIST)),$(TOP_FINAL_NETLIST),$(SIMS_DIR)/fathom_nx_db.v)

.PHONY: powercycle scan-shift xcheck sims sims-selftest powercycle-selftest powercycle-spare-selftest \
	scan-shift-selftest xcheck-selftest sims-netlists

sims: powercycle scan-shift xcheck

# NETLISTS
# Instances that share a net's name are renamed in the copies, because Icarus keeps one name space for both.
sims-netlists:
	@mkdir -p $(SIMS_DIR)
	@test -f $(SLICE_NETLIST) || { echo "FAIL slice netlist $(SLICE_NETLIST) is missing"; exit 1; }
	@if [ ! -f $(TOP_FINAL_NETLIST) ]; then \
	  test -n "$(TOP_LATEST_DB)" || { echo "FAIL fathom_nx has no netlist and no database"; exit 1; }; \
	  echo "top netlist written from $(TOP_LATEST_DB), since $(TOP_FINAL_NETLIST) does not exist yet"; \
	  printf 'read_db %s\nwrite_verilog %s\n' $(TOP_LATEST_DB) $(SIMS_DIR)/fathom_nx_db.v > $(SIMS_DIR)/write_netlist.tcl; \
	  timeout 300 openroad -exit -no_init -no_splash -threads 1 $(SIMS_DIR)/write_netlist.tcl \
	    > $(SIMS_DIR)/write_netlist.log 2>&1 || { echo "FAIL cannot write the top netlist"; exit 1; }; \
	fi
	$(SIMS_SCRIPT) rename --output $(SIMS_DIR)/nx_slice.v $(SLICE_NETLIST)
	$(SIMS_SCRIPT) rename --output $(SIMS_DIR)/fathom_nx.v $(TOP_NETLIST)
	$(SIMS_SCRIPT) cells $(SIMS_DIR)/nx_slice.v $(SIMS_DIR)/fathom_nx.v --output $(SIMS_DIR)/cells.v \
	  --models $(SIMS_MODELS) --local fakeram7_128x64 fakeram_256x64 fakeregfile_128x64
	$(SIMS_SCRIPT) probes --slice $(SIMS_DIR)/nx_slice.v --top $(SIMS_DIR)/fathom_nx.v --output $(SIMS_DIR)/probes.vh
	$(SIMS_SCRIPT) chains --slice $(SIMS_DIR)/nx_slice.v --top $(SIMS_DIR)/fathom_nx.v --output $(SIMS_DIR)/chains.vh

SIMS_GATES = $(SIMS_DIR)/fathom_nx.v $(SIMS_DIR)/nx_slice.v $(SIMS_DIR)/cells.v $(SIMS_MODELS) $(SIMS_MACROS)

# Runs a compiled bench with a time limit and passes only on its own pass line with no error before it.
# Arguments: compiled bench, log, pass line, plusargs.
define sims_run
	@start=$$(date +%s); \
	timeout 1500 vvp -n $(1) $(4) > $(2) 2>&1; status=$$?; \
	echo "$(notdir $(2)): $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -E '^(FIGURE|ERROR)' $(2) | head -40; \
	if [ $$status -ne 0 ] || grep -q '^ERROR' $(2) || ! grep -qx '$(3)' $(2); then \
	  echo "FAIL $(notdir $(2)) (see $(2))"; exit 1; \
	fi; \
	echo "$(3)"
endef

# POWER CYCLE
powercycle: sims-netlists
	$(SIMS_IVERILOG) -I $(SIMS_DIR) -s powercycle_tb -o $(SIMS_DIR)/powercycle.vvp \
	  $(SIMS_BENCH)/powercycle_tb.sv $(SIMS_GATES) > $(SIMS_DIR)/powercycle_build.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(SIMS_DIR)/powercycle_build.log | tail -20; exit 1; }
	$(call sims_run,$(SIMS_DIR)/powercycle.vvp,$(SIMS_DIR)/powercycle.log,POWERCYCLE PASS,)

# SCAN SHIFT
scan-shift: sims-netlists
	$(SIMS_IVERILOG) -I $(SIMS_DIR) -s scan_slice_tb -o $(SIMS_DIR)/scan_slice.vvp \
	  $(SIMS_BENCH)/scan_shift_tb.sv $(SIMS_DIR)/nx_slice.v $(SIMS_DIR)/cells.v $(SIMS_MODELS) $(SIMS_MACROS) \
	  > $(SIMS_DIR)/scan_slice_build.log 2>&1 || { grep -v 'sorry: ifnone' $(SIMS_DIR)/scan_slice_build.log | tail -20; exit 1; }
	$(SIMS_IVERILOG) -I $(SIMS_DIR) -s scan_top_tb -o $(SIMS_DIR)/scan_top.vvp \
	  $(SIMS_BENCH)/scan_shift_tb.sv $(SIMS_GATES) > $(SIMS_DIR)/scan_top_build.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(SIMS_DIR)/scan_top_build.log | tail -20; exit 1; }
	$(call sims_run,$(SIMS_DIR)/scan_slice.vvp,$(SIMS_DIR)/scan_slice.log,SCAN PASS,)
	$(call sims_run,$(SIMS_DIR)/scan_top.vvp,$(SIMS_DIR)/scan_top.log,SCAN PASS,)

# FOUR-STATE RESET CHECK
# Icarus cannot index a packed two-dimensional array with a loop variable, which nx_fire_merge does, so that one
# module is elaborated by Yosys without optimization and the rest of the RTL is read as written.
XCHECK_SRC ?= rtl
XCHECK_RTL := $(XCHECK_SRC)/nx_pkg.sv \
	$(filter-out $(XCHECK_SRC)/nx_pkg.sv $(XCHECK_SRC)/nx_fire_merge.sv,$(sort $(wildcard $(XCHECK_SRC)/*.sv)))
XCHECK_CELLS := $(SIMS_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

define xcheck_build
	@mkdir -p $(SIMS_DIR)
	yosys -q -l $(SIMS_DIR)/xcheck_merge.log -p "read_slang --top nx_fire_merge $(XCHECK_SRC)/nx_pkg.sv \
	  $(XCHECK_SRC)/nx_fire_merge.sv; proc; opt_clean; write_verilog -noattr $(SIMS_DIR)/nx_fire_merge.v"
	$(SIMS_IVERILOG) -s xcheck_tb -o $(1) $(SIMS_BENCH)/xcheck_tb.sv $(2) $(SIMS_DIR)/nx_fire_merge.v \
	  $(SIMS_MACROS) $(XCHECK_CELLS) > $(1).log 2>&1 || { grep -v 'sorry' $(1).log | tail -20; exit 1; }
endef

xcheck:
	$(call xcheck_build,$(SIMS_DIR)/xcheck.vvp,$(XCHECK_RTL))
	$(call sims_run,$(SIMS_DIR)/xcheck.vvp,$(SIMS_DIR)/xcheck.log,XCHECK PASS,)

# SELF-TESTS
# Each bad input must make its check fail with the expected message.
define sims_expect_fail
	@if grep -qx '$(2)' $(1); then echo "selftest: $(notdir $(1)) passed a bad input"; exit 1; fi
	@grep -q '$(3)' $(1) || { echo "selftest: $(notdir $(1)) failed without '$(3)'"; exit 1; }
	@echo "selftest: $(notdir $(1)) fails as expected"
endef

sims-selftest: powercycle-selftest powercycle-spare-selftest scan-shift-selftest xcheck-selftest

# VDD_X switched off two cycles after pwr_good falls, before the clamps have closed.
powercycle-selftest: sims-netlists
	$(SIMS_IVERILOG) -I $(SIMS_DIR) -s powercycle_tb -o $(SIMS_DIR)/powercycle.vvp \
	  $(SIMS_BENCH)/powercycle_tb.sv $(SIMS_GATES) > $(SIMS_DIR)/powercycle_build.log 2>&1
	-$(call sims_run,$(SIMS_DIR)/powercycle.vvp,$(SIMS_DIR)/selftest_powercycle.log,POWERCYCLE PASS,\
	  $$(cat tests/cases/powercycle_early_switch_off.args))
	$(call sims_expect_fail,$(SIMS_DIR)/selftest_powercycle.log,POWERCYCLE PASS,unknown in top flop)

# A spare flip-flop in the top whose output a metal-only change has connected. Its clock is still tied, so it holds
# an unknown, and the run must report it like any other top flop.
SPARE_SIM_DIR := $(SIMS_DIR)/spare_connected

powercycle-spare-selftest: sims-netlists
	@mkdir -p $(SPARE_SIM_DIR)
	sed -f tests/cases/spare_flop_connected.sed $(SIMS_DIR)/fathom_nx.v > $(SPARE_SIM_DIR)/fathom_nx.v
	@! cmp -s $(SIMS_DIR)/fathom_nx.v $(SPARE_SIM_DIR)/fathom_nx.v || { echo "selftest: sed changed nothing"; exit 1; }
	$(SIMS_SCRIPT) probes --slice $(SIMS_DIR)/nx_slice.v --top $(SPARE_SIM_DIR)/fathom_nx.v --output $(SPARE_SIM_DIR)/probes.vh \
	  | tee $(SPARE_SIM_DIR)/probes.log
	@grep -q 'connected spare flops probed in the top: spare_0_dff0$$' $(SPARE_SIM_DIR)/probes.log || \
	  { echo "selftest: the connected spare flop is not probed"; exit 1; }
	$(SIMS_IVERILOG) -I $(SPARE_SIM_DIR) -I $(SIMS_DIR) -s powercycle_tb -o $(SPARE_SIM_DIR)/powercycle.vvp \
	  $(SIMS_BENCH)/powercycle_tb.sv $(SPARE_SIM_DIR)/fathom_nx.v $(filter-out $(SIMS_DIR)/fathom_nx.v,$(SIMS_GATES)) \
	  > $(SPARE_SIM_DIR)/powercycle_build.log 2>&1
	-$(call sims_run,$(SPARE_SIM_DIR)/powercycle.vvp,$(SIMS_DIR)/selftest_spare.log,POWERCYCLE PASS,)
	$(call sims_expect_fail,$(SIMS_DIR)/selftest_spare.log,POWERCYCLE PASS,unknown in top flop spare_0_dff0)

# A chain record one flop short, as left by an older netlist.
scan-shift-selftest: sims-netlists
	$(SIMS_IVERILOG) -I tests/cases/scan_stale_record -I $(SIMS_DIR) -s scan_slice_tb -o $(SIMS_DIR)/scan_stale.vvp \
	  $(SIMS_BENCH)/scan_shift_tb.sv $(SIMS_DIR)/nx_slice.v $(SIMS_DIR)/cells.v $(SIMS_MODELS) $(SIMS_MACROS) \
	  > $(SIMS_DIR)/scan_stale_build.log 2>&1
	-$(call sims_run,$(SIMS_DIR)/scan_stale.vvp,$(SIMS_DIR)/selftest_scan.log,SCAN PASS,)
	$(call sims_expect_fail,$(SIMS_DIR)/selftest_scan.log,SCAN PASS,scan_out)

# The power sequencer's pwr_req register without its reset.
xcheck-selftest:
	@mkdir -p $(SIMS_DIR)/lost_reset
	sed -f tests/cases/xcheck_lost_reset.sed rtl/nx_power_seq.sv > $(SIMS_DIR)/lost_reset/nx_power_seq.sv
	@! cmp -s rtl/nx_power_seq.sv $(SIMS_DIR)/lost_reset/nx_power_seq.sv || { echo "selftest: sed changed nothing"; exit 1; }
	$(call xcheck_build,$(SIMS_DIR)/xcheck_lost_reset.vvp,\
	  $(filter-out rtl/nx_power_seq.sv,$(XCHECK_RTL)) $(SIMS_DIR)/lost_reset/nx_power_seq.sv)
	-$(call sims_run,$(SIMS_DIR)/xcheck_lost_reset.vvp,$(SIMS_DIR)/selftest_xcheck.log,XCHECK PASS,)
	$(call sims_expect_fail,$(SIMS_DIR)/selftest_xcheck.log,XCHECK PASS,unknown control output)
