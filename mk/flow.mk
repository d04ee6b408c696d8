# SLICE FLOW
SLICE_DIR := build/nx_slice
SLICE_FLOW := flow/nx_slice
FLOW_COMMON := flow/common

# Every slice stage runs on six threads, so a rerun gives the same database.
SLICE_THREADS := 6

# The design file names the RTL. Macro models are left out because synthesis reads the macros' Liberty.
ifneq ($(wildcard designs/nx_slice.json),)
SLICE_RTL := $(filter-out macros/%,$(shell jq -r '.files[]' designs/nx_slice.json))
else
SLICE_RTL := rtl/nx_pkg.sv $(sort $(wildcard rtl/nx_sram_*.sv rtl/nx_sync.sv rtl/nx_slice*.sv rtl/nx_skid*.sv \
	rtl/nx_scoreboard*.sv rtl/nx_fire*.sv rtl/nx_event*.sv rtl/nx_vw*.sv))
endif

SLICE_ENV := THREADS=$(SLICE_THREADS) DESIGN=nx_slice BLOCK_DIR=$(SLICE_FLOW) REPORT_DIR=$(SLICE_DIR) \
	SDC_FILE=constraints/nx_slice_func.sdc

.PHONY: nx_slice-synth nx_slice-floorplan nx_slice-gpl nx_slice-place FORCE

nx_slice-synth: $(SLICE_DIR)/1_synth.v
nx_slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
nx_slice-gpl: $(SLICE_DIR)/3_gpl.odb
nx_slice-place: $(SLICE_DIR)/3_place.odb

# CONTENT STAMPS
# A stage's stamp lists the checksums of its inputs and is rewritten only when one changes, so a stage reruns
# when the content of an input changes and not when a file is merely touched.
define content_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage with its log, and shows the log's end when the stage fails.
define run_stage
	@echo "$(1): $(2)"
	@$(1) > $(3) 2>&1 || { tail -30 $(3); echo "FAILED: see $(3)"; exit 1; }
endef

$(SLICE_DIR)/synth.inputs: $(SLICE_RTL) $(FLOW_COMMON)/settings.tcl $(FLOW_COMMON)/synth.tcl \
		$(FLOW_COMMON)/cell_count.awk mk/flow.mk FORCE
	$(content_stamp)

$(SLICE_DIR)/floorplan.inputs: $(SLICE_DIR)/1_synth.v constraints/nx_slice_func.sdc $(FLOW_COMMON)/settings.tcl \
		$(FLOW_COMMON)/open.tcl $(FLOW_COMMON)/scan.tcl $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/floorplan.tcl \
		$(SLICE_FLOW)/pdn.tcl FORCE
	$(content_stamp)

$(SLICE_DIR)/gpl.inputs: $(SLICE_DIR)/2_floorplan.odb constraints/nx_slice_func.sdc $(FLOW_COMMON)/settings.tcl \
		$(FLOW_COMMON)/open.tcl $(FLOW_COMMON)/scan.tcl $(FLOW_COMMON)/global_place.tcl $(SLICE_FLOW)/setup.tcl FORCE
	$(content_stamp)

$(SLICE_DIR)/place.inputs: $(SLICE_DIR)/3_gpl.odb constraints/nx_slice_func.sdc $(FLOW_COMMON)/settings.tcl \
		$(FLOW_COMMON)/open.tcl $(FLOW_COMMON)/detail_place.tcl $(FLOW_COMMON)/spares.tcl $(SLICE_FLOW)/setup.tcl FORCE
	$(content_stamp)

# STAGES
$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/synth.inputs
	$(call run_stage,DESIGN=nx_slice OUT_DIR=$(SLICE_DIR) \
		RTL_FILES="$(SLICE_RTL)" yosys -c $(FLOW_COMMON)/synth.tcl,synthesis,$(SLICE_DIR)/1_synth.log)
	awk -f $(FLOW_COMMON)/cell_count.awk $(SLICE_DIR)/synth_stat.txt > $(SLICE_DIR)/CELLS.txt
	@cat $(SLICE_DIR)/CELLS.txt

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/floorplan.inputs
	$(call run_stage,$(SLICE_ENV) INPUT_NETLIST=$(SLICE_DIR)/1_synth.v OUTPUT_DB=$@ \
		openroad -exit -no_init -threads $(SLICE_THREADS) $(SLICE_FLOW)/floorplan.tcl,floorplan,$(SLICE_DIR)/2_floorplan.log)

$(SLICE_DIR)/3_gpl.odb: $(SLICE_DIR)/gpl.inputs
	$(call run_stage,$(SLICE_ENV) INPUT_DB=$(SLICE_DIR)/2_floorplan.odb OUTPUT_DB=$@ \
		openroad -exit -no_init -threads $(SLICE_THREADS) $(FLOW_COMMON)/global_place.tcl,global placement,$(SLICE_DIR)/3_gpl.log)

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/place.inputs
	$(call run_stage,$(SLICE_ENV) INPUT_DB=$(SLICE_DIR)/3_gpl.odb OUTPUT_DB=$@ \
		openroad -exit -no_init -threads $(SLICE_THREADS) $(FLOW_COMMON)/detail_place.tcl,detailed placement,$(SLICE_DIR)/3_place.log)

# CLOCK TREE
.PHONY: nx_slice-cts
nx_slice-cts: $(SLICE_DIR)/4_cts.odb

$(SLICE_DIR)/cts.inputs: $(SLICE_DIR)/3_place.odb constraints/nx_slice_func.sdc $(FLOW_COMMON)/settings.tcl \
		$(FLOW_COMMON)/open.tcl $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/clock.tcl FORCE
	$(content_stamp)

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/cts.inputs
	$(call run_stage,$(SLICE_ENV) INPUT_DB=$(SLICE_DIR)/3_place.odb OUTPUT_DB=$@ \
		openroad -exit -no_init -threads $(SLICE_THREADS) $(SLICE_FLOW)/clock.tcl,clock tree,$(SLICE_DIR)/4_cts.log)

# ROUTING AND FINAL
# Stages after the tree read the SDC once parasitics exist, so that the port delays count from the tree's mean
# arrival.
SLICE_ROUTED_ENV := $(SLICE_ENV) BLOCK_SDC=constraints/nx_slice_func.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SLICE_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: nx_slice-grt nx_slice-route nx_slice-final nx_slice-gds nx_slice-eco nx_slice-views
nx_slice-grt: $(SLICE_DIR)/5_1_grt.odb
nx_slice-route: $(SLICE_DIR)/5_2_route.odb
nx_slice-final: $(SLICE_DIR)/6_final.odb
nx_slice-gds: $(SLICE_DIR)/6_final.gds
nx_slice-eco: $(SLICE_DIR)/5_3_eco.odb
nx_slice-views: $(SLICE_DIR)/views/nx_slice.lef

$(SLICE_DIR)/grt.inputs: $(SLICE_DIR)/4_cts.odb constraints/nx_slice_func.sdc $(FLOW_COMMON)/settings.tcl \
		$(FLOW_COMMON)/open.tcl $(FLOW_COMMON)/global_route.tcl $(SLICE_FLOW)/setup.tcl FORCE
	$(content_stamp)

$(SLICE_DIR)/route.inputs: $(SLICE_DIR)/5_1_grt.odb $(FLOW_COMMON)/settings.tcl $(FLOW_COMMON)/open.tcl \
		$(FLOW_COMMON)/detail_route.tcl $(SLICE_FLOW)/setup.tcl FORCE
	$(content_stamp)

$(SLICE_DIR)/eco.inputs: $(SLICE_DIR)/5_2_route.odb constraints/nx_slice_func.sdc $(FLOW_COMMON)/settings.tcl \
		$(FLOW_COMMON)/open.tcl $(FLOW_COMMON)/extract.tcl $(FLOW_COMMON)/eco_route.tcl $(SLICE_FLOW)/setup.tcl \
		$(SLICE_FLOW)/eco.tcl FORCE
	$(content_stamp)

$(SLICE_DIR)/final.inputs: $(SLICE_DIR)/5_3_eco.odb constraints/nx_slice_func.sdc $(FLOW_COMMON)/settings.tcl \
		$(FLOW_COMMON)/open.tcl $(FLOW_COMMON)/final.tcl $(SLICE_FLOW)/setup.tcl FORCE
	$(content_stamp)

$(SLICE_DIR)/gds.inputs: $(SLICE_DIR)/6_final.def $(SLICE_LEFS) $(SLICE_CELL_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(FLOW_COMMON)/sram_cells.py FORCE
	$(content_stamp)

$(SLICE_DIR)/views.inputs: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef constraints/nx_slice_func.sdc \
		$(FLOW_COMMON)/settings.tcl $(FLOW_COMMON)/open.tcl $(FLOW_COMMON)/views.tcl FORCE
	$(content_stamp)

$(SLICE_DIR)/5_1_grt.odb: $(SLICE_DIR)/grt.inputs
	$(call run_stage,$(SLICE_ROUTED_ENV) INPUT_DB=$(SLICE_DIR)/4_cts.odb OUTPUT_DB=$@ \
		openroad -exit -no_init -threads $(SLICE_THREADS) $(FLOW_COMMON)/global_route.tcl,global route,$(SLICE_DIR)/5_1_grt.log)

$(SLICE_DIR)/5_2_route.odb: $(SLICE_DIR)/route.inputs
	$(call run_stage,$(SLICE_ROUTED_ENV) INPUT_DB=$(SLICE_DIR)/5_1_grt.odb OUTPUT_DB=$@ \
		openroad -exit -no_init -threads $(SLICE_THREADS) $(FLOW_COMMON)/detail_route.tcl,detailed route,$(SLICE_DIR)/5_2_route.log)

# ROUTED ECO
# The last hold misses are repaired on the routed database with its own extraction, before fill.
$(SLICE_DIR)/5_3_eco.odb: $(SLICE_DIR)/eco.inputs
	$(call run_stage,$(SLICE_ROUTED_ENV) INPUT_DB=$(SLICE_DIR)/5_2_route.odb OUTPUT_SPEF=$(SLICE_DIR)/5_2_route.spef \
		openroad -exit -no_init -threads $(SLICE_THREADS) $(FLOW_COMMON)/extract.tcl,extraction,$(SLICE_DIR)/5_2_extract.log)
	$(call run_stage,$(SLICE_ROUTED_ENV) INPUT_DB=$(SLICE_DIR)/5_2_route.odb INPUT_SPEF=$(SLICE_DIR)/5_2_route.spef \
		OUTPUT_DB=$@ openroad -exit -no_init -threads $(SLICE_THREADS) $(SLICE_FLOW)/eco.tcl,eco,$(SLICE_DIR)/5_3_eco.log)
	@grep '^eco:' $(SLICE_DIR)/5_3_eco.log

$(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.spef: $(SLICE_DIR)/6_final.odb
$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/final.inputs
	$(call run_stage,$(SLICE_ROUTED_ENV) INPUT_DB=$(SLICE_DIR)/5_3_eco.odb OUTPUT_DB=$@ \
		openroad -exit -no_init -threads $(SLICE_THREADS) $(FLOW_COMMON)/final.tcl,fill and final,$(SLICE_DIR)/6_final.log)

# The technology file is a run-time copy whose LEF paths count from the DEF's folder, where KLayout looks for
# them. The kit has no layout for the SRAMs, so their cells are streamed empty and then get stand-in pins from
# their LEF. The stream is moved into place only once those pins are drawn, so a failed step leaves no GDS that
# make would take as up to date.
SLICE_SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SLICE_STREAM := $(SLICE_DIR)/6_final_part.gds

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/gds.inputs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(SLICE_DIR)/klayout.lyt --reference-dir $(SLICE_DIR) --lef-files $(SLICE_LEFS)
	$(call run_stage,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=nx_slice -rd in_def=$(SLICE_DIR)/6_final.def \
		-rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(SLICE_DIR)/klayout.lyt \
		-rd out_file=$(SLICE_STREAM) -r $(FLOW_HOME)/util/def2stream.py,stream,$(SLICE_DIR)/6_final_gds.log)
	$(call run_stage,klayout -zz -rd gds=$(SLICE_STREAM) -rd lefs="$(SLICE_SRAM_LEFS)" \
		-r $(FLOW_COMMON)/sram_cells.py,SRAM cells,$(SLICE_DIR)/6_final_sram.log)
	@cat $(SLICE_DIR)/6_final_sram.log
	mv $(SLICE_STREAM) $@

# VIEWS
# Each corner's Liberty is written in a session of its own, because with several corners loaded the fast view
# takes the slow clock-to-output.
SLICE_VIEW_ENV := $(SLICE_ROUTED_ENV) INPUT_DB=$(SLICE_DIR)/6_final.odb INPUT_SPEF=$(SLICE_DIR)/6_final.spef \
	VIEW_DIR=$(SLICE_DIR)/views

$(SLICE_DIR)/views/nx_slice.lef: $(SLICE_DIR)/views.inputs
	@mkdir -p $(@D)
	$(call run_stage,$(SLICE_VIEW_ENV) CORNER=slow openroad -exit -no_init -threads $(SLICE_THREADS) \
		$(FLOW_COMMON)/views.tcl,slow view,$(SLICE_DIR)/views_slow.log)
	$(call run_stage,$(SLICE_VIEW_ENV) CORNER=fast openroad -exit -no_init -threads $(SLICE_THREADS) \
		$(FLOW_COMMON)/views.tcl,fast view,$(SLICE_DIR)/views_fast.log)
	$(call run_stage,$(SLICE_VIEW_ENV) CORNER=typical openroad -exit -no_init -threads $(SLICE_THREADS) \
		$(FLOW_COMMON)/views.tcl,typical view,$(SLICE_DIR)/views_typical.log)

# LAYOUT PICTURE
.PHONY: nx_slice-picture
nx_slice-picture: $(SLICE_DIR)/6_final.png

$(SLICE_DIR)/6_final.png: $(SLICE_DIR)/6_final.gds $(FLOW_COMMON)/picture.py
	klayout -zz -rd gds=$< -rd layer_properties=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd png=$@ \
		-rd width=1000 -rd height=520 -r $(FLOW_COMMON)/picture.py
