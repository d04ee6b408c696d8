# TOP LEVEL (fathom_nx) THROUGH PLACEMENT

TOP_BUILD   := build/fathom_nx
TOP_FLOW    := flow/fathom_nx
TOP_THREADS := 6
SLICE_VIEWS ?= build/nx_slice/views
TOP_VIEWS   := $(TOP_BUILD)/views

export SLICE_LEF      ?= $(TOP_VIEWS)/nx_slice.lef
export SLICE_LIB_SLOW ?= $(TOP_VIEWS)/nx_slice_slow.lib
export SLICE_LIB_FAST ?= $(TOP_VIEWS)/nx_slice_fast.lib
export SLICE_INSERTION ?= $(TOP_VIEWS)/nx_slice_slow_insertion.txt
export SLICE_INSERTION_FAST ?= $(TOP_VIEWS)/nx_slice_fast_insertion.txt

TOP_RTL     := rtl/nx_pkg.sv $(filter-out rtl/nx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC     := $(wildcard constraints/fathom_nx_*.sdc)
OPENROAD    := openroad -exit -no_init -threads $(TOP_THREADS)

.PHONY: fathom_nx-synth fathom_nx-floorplan fathom_nx-place

# SLICE VIEWS
# The slice's views are read as plain files, never through the slice's own rules. The copies are made at every top
# build and are rewritten only when the slice's views change.
$(TOP_VIEWS)/nx_slice.lef: $(TOP_FLOW)/slice_views.py FORCE
	python3 $(TOP_FLOW)/slice_views.py $(SLICE_VIEWS) $(TOP_VIEWS)
$(TOP_VIEWS)/nx_slice_slow.lib $(TOP_VIEWS)/nx_slice_fast.lib $(SLICE_INSERTION) $(SLICE_INSERTION_FAST): \
		$(TOP_VIEWS)/nx_slice.lef

fathom_nx-synth: $(TOP_BUILD)/1_synth.v
fathom_nx-floorplan: $(TOP_BUILD)/2_floorplan.odb
fathom_nx-place: $(TOP_BUILD)/3_place.odb

# CONTENT STAMPS
# Each stage depends on a stamp of its inputs' checksums (content_stamp, as in the slice's flow), so a fresh
# checkout of the same files reruns no stage. Every stage sources the block setup, which reads the slice's views.
TOP_SETUP  := $(TOP_FLOW)/setup.tcl $(FLOW_COMMON)/settings.tcl $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
TOP_TIMING := $(TOP_FLOW)/flow.sdc $(TOP_SDC)

$(TOP_BUILD)/synth.inputs: $(TOP_RTL) $(TOP_FLOW)/synth.tcl $(TOP_FLOW)/scan.tcl $(TOP_SETUP) FORCE
	$(content_stamp)

$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_SETUP) FORCE
	$(content_stamp)

$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/place.tcl $(FLOW_COMMON)/spares.tcl $(TOP_SETUP) \
		$(TOP_TIMING) FORCE
	$(content_stamp)

# STAGES
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.inputs
	mkdir -p $(TOP_BUILD)
	RTL_FILES="$(TOP_RTL)" yosys -c $(TOP_FLOW)/synth.tcl > $(TOP_BUILD)/1_synth.log 2>&1
	$(OPENROAD) $(TOP_FLOW)/scan.tcl > $(TOP_BUILD)/1_scan.log 2>&1

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/2_floorplan.log 2>&1

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.inputs
	$(OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/3_place.log 2>&1

# BUMP TABLE
# The table and the sign-off feed points are generated from the floorplan and committed.
.PHONY: fathom_nx-bumps
fathom_nx-bumps: $(TOP_BUILD)/2_floorplan.odb
	$(OPENROAD) $(TOP_FLOW)/bumps.tcl > $(TOP_BUILD)/2_bumps.log 2>&1

# CLOCK TREE
.PHONY: fathom_nx-cts
fathom_nx-cts: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/clock.tcl $(SLICE_INSERTION) $(SLICE_INSERTION_FAST) \
		$(TOP_SETUP) $(TOP_TIMING) FORCE
	$(content_stamp)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.inputs
	$(OPENROAD) $(TOP_FLOW)/clock.tcl > $(TOP_BUILD)/4_cts.log 2>&1

# LAYOUT PICTURE
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

runs/fathom_nx_place.png: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/picture.py
	python3 $(TOP_FLOW)/picture.py $(TOP_BUILD)/3_place.def $@ $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x64.lef \
	  $(PLATFORM_LEF)/fakeregfile_128x64.lef $(SLICE_LEF)

# ROUTING
.PHONY: fathom_nx-grt fathom_nx-route fathom_nx-eco fathom_nx-final fathom_nx-gds

fathom_nx-grt: $(TOP_BUILD)/5_1_grt.odb
fathom_nx-route: $(TOP_BUILD)/5_2_route.odb
fathom_nx-eco: $(TOP_BUILD)/5_3_eco.odb
fathom_nx-final: $(TOP_BUILD)/6_final.odb
fathom_nx-gds: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/grt.inputs: $(TOP_BUILD)/4_cts.odb $(TOP_FLOW)/trunk_route.tcl $(TOP_FLOW)/global_route.tcl $(TOP_SETUP) \
		$(TOP_TIMING) FORCE
	$(content_stamp)

$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/5_1_grt.odb $(TOP_FLOW)/detail_route.tcl $(TOP_SETUP) FORCE
	$(content_stamp)

$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/5_2_route.odb $(TOP_FLOW)/eco.tcl $(FLOW_COMMON)/eco_route.tcl $(TOP_FLOW)/extract.tcl \
		$(TOP_SETUP) $(TOP_TIMING) FORCE
	$(content_stamp)

$(TOP_BUILD)/final.inputs: $(TOP_BUILD)/5_3_eco.odb $(TOP_FLOW)/final.tcl $(TOP_SETUP) $(TOP_TIMING) FORCE
	$(content_stamp)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/grt.inputs
	$(OPENROAD) $(TOP_FLOW)/global_route.tcl > $(TOP_BUILD)/5_1_grt.log 2>&1
	$(OPENROAD) $(TOP_FLOW)/trunk_route.tcl > $(TOP_BUILD)/5_1_trunk.log 2>&1

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/route.inputs
	$(OPENROAD) $(TOP_FLOW)/detail_route.tcl > $(TOP_BUILD)/5_2_route.log 2>&1

# The ECO stage runs on every build. It repairs what the routed parasitics show and leaves a clean database as it is.
# A second round repairs from the parasitics of the first round's routes, because rerouting the changed nets cost
# up to 55 ps that the first round could not see. The second round's reroute left four data pins up to 2 ps over the
# 320 ps slew limit in one build, so a third round reads its parasitics too. On a clean database it changes nothing.
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/eco.inputs
	INPUT_DB=$(TOP_BUILD)/5_2_route.odb OUTPUT_SPEF=$(TOP_BUILD)/5_2_route.spef \
	  $(OPENROAD) $(TOP_FLOW)/extract.tcl > $(TOP_BUILD)/5_2_extract.log 2>&1
	ECO_INPUT=$(TOP_BUILD)/5_2_route ECO_OUTPUT=$(TOP_BUILD)/5_3_eco_1 \
	  $(OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/5_3_eco_1.log 2>&1
	@grep '^eco:' $(TOP_BUILD)/5_3_eco_1.log
	INPUT_DB=$(TOP_BUILD)/5_3_eco_1.odb OUTPUT_SPEF=$(TOP_BUILD)/5_3_eco_1.spef \
	  $(OPENROAD) $(TOP_FLOW)/extract.tcl > $(TOP_BUILD)/5_3_extract.log 2>&1
	ECO_INPUT=$(TOP_BUILD)/5_3_eco_1 ECO_OUTPUT=$(TOP_BUILD)/5_3_eco_2 \
	  $(OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/5_3_eco_2.log 2>&1
	@grep '^eco:' $(TOP_BUILD)/5_3_eco_2.log
	INPUT_DB=$(TOP_BUILD)/5_3_eco_2.odb OUTPUT_SPEF=$(TOP_BUILD)/5_3_eco_2.spef \
	  $(OPENROAD) $(TOP_FLOW)/extract.tcl > $(TOP_BUILD)/5_3_extract_2.log 2>&1
	ECO_INPUT=$(TOP_BUILD)/5_3_eco_2 ECO_OUTPUT=$(TOP_BUILD)/5_3_eco \
	  $(OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/5_3_eco.log 2>&1
	@grep '^eco:' $(TOP_BUILD)/5_3_eco.log

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/final.inputs
	$(OPENROAD) $(TOP_FLOW)/final.tcl > $(TOP_BUILD)/6_final.log 2>&1

# GDS
# Cells stay instances. The slice's layout is merged, and the SRAMs have none in the kit, so their cells are streamed
# empty and then get stand-in pins from their LEF, as in the slice's GDS. The slice's SRAM cells are drawn again
# from the same LEF, so they stay exactly as the slice's GDS holds them.
TOP_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef $(abspath $(SLICE_LEF))
TOP_SRAM_LEFS := $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef \
	$(PLATFORM_LEF)/fakeram7_128x64.lef
# The slice's GDS is read as it stands and is no prerequisite, so this rule never starts the slice's own rules.
# It is named here and tested when the rule runs, not looked up when make reads this file, because in a build from
# a clean checkout it does not exist yet at that time and the top would be streamed with an empty slice cell.
TOP_CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_SLICE_GDS := build/nx_slice/6_final.gds
TOP_GDS_IN := $(TOP_CELL_GDS) $(TOP_SLICE_GDS)

# The slice's GDS is counted in the stamp without being a prerequisite.
$(TOP_BUILD)/gds.inputs: $(TOP_BUILD)/6_final.def $(TOP_CELL_GDS) $(TOP_SRAM_LEFS) $(FLOW_COMMON)/sram_cells.py FORCE
	@test -s $(TOP_SLICE_GDS) || { echo "FAILED: $(TOP_SLICE_GDS) is missing, make nx_slice-gds first"; exit 1; }
	@md5sum $(filter-out FORCE,$^) $(TOP_SLICE_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The stream of the DEF in folder $(1) is moved into place only once the SRAM cells are drawn, as in the slice's
# rule. A later metal-only ECO streams its own layout by the same recipe.
define stream_top
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  --output $(1)/klayout.lyt --reference-dir $(1) --lef-files $(TOP_LEFS)
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=fathom_nx -rd in_def=$(1)/6_final.def \
  -rd in_files="$(TOP_GDS_IN)" -rd seal_file= -rd layer_map= -rd tech_file=$(1)/klayout.lyt \
  -rd out_file=$(1)/6_final_part.gds -r $(FLOW_HOME)/util/def2stream.py > $(1)/6_final_gds.log 2>&1
klayout -zz -rd gds=$(1)/6_final_part.gds -rd lefs="$(TOP_SRAM_LEFS)" -r $(FLOW_COMMON)/sram_cells.py \
  >> $(1)/6_final_gds.log 2>&1
@grep '^sram_cells:' $(1)/6_final_gds.log
mv $(1)/6_final_part.gds $(1)/6_final.gds
endef

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds.inputs
	$(call stream_top,$(TOP_BUILD))

# CLOCK PICTURE
# The trunk is drawn by layer over the leaf trees, with the slices and SRAMs as outlines.
runs/fathom_nx_clock.png: $(TOP_BUILD)/6_final.def $(TOP_FLOW)/clock_picture.py $(TOP_FLOW)/picture.py
	python3 $(TOP_FLOW)/clock_picture.py $< $@ $(PLATFORM_LEF)/fakeram_256x64.lef \
	  $(PLATFORM_LEF)/fakeregfile_128x64.lef $(SLICE_LEF)

# ROUTED PICTURE
runs/fathom_nx_route.png: $(TOP_BUILD)/6_final.gds
	klayout -zz -rd gds=$< -rd layer_properties=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$@ \
	  -rd width=600 -rd height=900 -r flow/common/picture.py
