# HAND-OFF VIEWS
HANDOFF := build/handoff
HANDOFF_THREADS := 4
HANDOFF_OPENROAD := openroad -exit -no_init -threads $(HANDOFF_THREADS)
LIBERTY_SUPPLIES := tclsh $(FLOW_COMMON)/liberty_supplies.tcl

.PHONY: handoff fathom_nx-abstract fathom_nx-liberty fathom_nx-netlist-pg nx_slice-netlist-pg

fathom_nx-abstract: $(TOP_VIEWS)/fathom_nx.lef
fathom_nx-liberty: $(TOP_VIEWS)/fathom_nx_slow.lib
fathom_nx-netlist-pg: $(TOP_BUILD)/6_final_pg.v
nx_slice-netlist-pg: $(SLICE_DIR)/6_final_pg.v

$(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb
$(TOP_VIEWS)/nx_slice_typical.lib: $(TOP_VIEWS)/nx_slice.lef

# CONTENT STAMPS
$(TOP_BUILD)/abstract.inputs: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/bumps.csv $(TOP_FLOW)/abstract.tcl FORCE
	$(content_stamp)

$(TOP_BUILD)/liberty.inputs: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef constraints/fathom_nx_func.sdc \
		$(foreach corner,slow typical fast,$(TOP_VIEWS)/nx_slice_$(corner).lib) $(FLOW_COMMON)/settings.tcl \
		$(TOP_FLOW)/liberty.tcl FORCE
	$(content_stamp)

$(TOP_BUILD)/netlist_pg.inputs: $(TOP_BUILD)/6_final.odb $(FLOW_COMMON)/netlist.tcl FORCE
	$(content_stamp)

$(SLICE_DIR)/netlist_pg.inputs: $(SLICE_DIR)/6_final.odb $(FLOW_COMMON)/netlist.tcl FORCE
	$(content_stamp)

$(TOP_BUILD)/handoff_liberty.inputs: $(foreach corner,slow typical fast,$(TOP_VIEWS)/fathom_nx_$(corner).lib) \
		$(FLOW_COMMON)/liberty_supplies.tcl FORCE
	$(content_stamp)

$(SLICE_DIR)/handoff_liberty.inputs: $(foreach corner,slow typical fast,$(TOP_VIEWS)/nx_slice_$(corner).lib) \
		$(FLOW_COMMON)/liberty_supplies.tcl FORCE
	$(content_stamp)

# TOP ABSTRACT
$(TOP_VIEWS)/fathom_nx.lef: $(TOP_BUILD)/abstract.inputs
	$(call run_stage,INPUT_DB=$(TOP_BUILD)/6_final.odb BUMP_TABLE=$(TOP_FLOW)/bumps.csv OUTPUT_LEF=$@ \
		$(HANDOFF_OPENROAD) $(TOP_FLOW)/abstract.tcl,abstract,$(TOP_BUILD)/abstract.log)

# TOP LIBERTY
# One session for each corner, as for the slice's views. The slow view is written last, so a failed corner
# leaves the stage to run again.
TOP_LIBERTY_ENV := INPUT_DB=$(TOP_BUILD)/6_final.odb INPUT_SPEF=$(TOP_BUILD)/6_final.spef \
	BLOCK_SDC=constraints/fathom_nx_func.sdc
TOP_LIBERTY := $(HANDOFF_OPENROAD) $(TOP_FLOW)/liberty.tcl

$(TOP_VIEWS)/fathom_nx_slow.lib: $(TOP_BUILD)/liberty.inputs
	$(call run_stage,$(TOP_LIBERTY_ENV) CORNER=typical SLICE_LIB=$(TOP_VIEWS)/nx_slice_typical.lib \
		OUTPUT_LIB=$(TOP_VIEWS)/fathom_nx_typical.lib $(TOP_LIBERTY),typical Liberty,$(TOP_BUILD)/liberty_typical.log)
	$(call run_stage,$(TOP_LIBERTY_ENV) CORNER=fast SLICE_LIB=$(TOP_VIEWS)/nx_slice_fast.lib \
		OUTPUT_LIB=$(TOP_VIEWS)/fathom_nx_fast.lib $(TOP_LIBERTY),fast Liberty,$(TOP_BUILD)/liberty_fast.log)
	$(call run_stage,$(TOP_LIBERTY_ENV) CORNER=slow SLICE_LIB=$(TOP_VIEWS)/nx_slice_slow.lib \
		OUTPUT_LIB=$@ $(TOP_LIBERTY),slow Liberty,$(TOP_BUILD)/liberty_slow.log)
$(TOP_VIEWS)/fathom_nx_typical.lib $(TOP_VIEWS)/fathom_nx_fast.lib: $(TOP_VIEWS)/fathom_nx_slow.lib

# POWER-AWARE NETLISTS
$(TOP_BUILD)/6_final_pg.v: $(TOP_BUILD)/netlist_pg.inputs
	$(call run_stage,INPUT_DB=$(TOP_BUILD)/6_final.odb OUTPUT_NETLIST=$@ $(HANDOFF_OPENROAD) \
		$(FLOW_COMMON)/netlist.tcl,power-aware netlist,$(TOP_BUILD)/6_final_pg.log)

$(SLICE_DIR)/6_final_pg.v: $(SLICE_DIR)/netlist_pg.inputs
	$(call run_stage,INPUT_DB=$(SLICE_DIR)/6_final.odb OUTPUT_NETLIST=$@ $(HANDOFF_OPENROAD) \
		$(FLOW_COMMON)/netlist.tcl,power-aware netlist,$(SLICE_DIR)/6_final_pg.log)

# HAND-OFF LIBERTY
# The supply ports become pg_pins, so that the Liberty agrees with the abstract and the power-aware netlist.
$(HANDOFF)/fathom_nx/fathom_nx_slow.lib: $(TOP_BUILD)/handoff_liberty.inputs
	@mkdir -p $(@D)
	$(foreach corner,typical fast slow,$(LIBERTY_SUPPLIES) $(TOP_VIEWS)/fathom_nx_$(corner).lib \
		$(@D)/fathom_nx_$(corner).lib VDD:primary_power VDD_X:primary_power VSS:primary_ground && ) true
$(HANDOFF)/fathom_nx/fathom_nx_typical.lib $(HANDOFF)/fathom_nx/fathom_nx_fast.lib: $(HANDOFF)/fathom_nx/fathom_nx_slow.lib

$(HANDOFF)/nx_slice/nx_slice_slow.lib: $(SLICE_DIR)/handoff_liberty.inputs
	@mkdir -p $(@D)
	$(foreach corner,typical fast slow,$(LIBERTY_SUPPLIES) $(TOP_VIEWS)/nx_slice_$(corner).lib \
		$(@D)/nx_slice_$(corner).lib VDD:primary_power VSS:primary_ground && ) true
$(HANDOFF)/nx_slice/nx_slice_typical.lib $(HANDOFF)/nx_slice/nx_slice_fast.lib: $(HANDOFF)/nx_slice/nx_slice_slow.lib

# COPIES
# Each entry gives the name in the hand-off, its source, and for the manifest the stage or file that made it,
# which may hold no comma.
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_VIEWS += $(1)
MADE_BY.$(1) := $(3)
endef

define handoff_view
HANDOFF_VIEWS += $(1)
MADE_BY.$(1) := $(2)
endef

$(eval $(call handoff_copy,fathom_nx/fathom_nx.gds,$(TOP_BUILD)/6_final.gds,stage fathom_nx-gds (def2stream.py and flow/fathom_nx/sram_pins.py)))
$(eval $(call handoff_copy,fathom_nx/fathom_nx.lef,$(TOP_VIEWS)/fathom_nx.lef,stage fathom_nx-abstract (flow/fathom_nx/abstract.tcl)))
$(foreach corner,slow typical fast,$(eval $(call handoff_view,fathom_nx/fathom_nx_$(corner).lib,stage fathom_nx-liberty (flow/fathom_nx/liberty.tcl CORNER=$(corner)) then flow/common/liberty_supplies.tcl)))
$(eval $(call handoff_copy,fathom_nx/fathom_nx.v,$(TOP_BUILD)/6_final.v,stage fathom_nx-final (flow/fathom_nx/final.tcl)))
$(eval $(call handoff_copy,fathom_nx/fathom_nx_pg.v,$(TOP_BUILD)/6_final_pg.v,stage fathom_nx-netlist-pg (flow/common/netlist.tcl)))
$(eval $(call handoff_copy,fathom_nx/fathom_nx.spef,$(TOP_BUILD)/6_final.spef,stage fathom_nx-final (flow/fathom_nx/final.tcl)))
$(foreach mode,func xoff shift,$(eval $(call handoff_copy,fathom_nx/fathom_nx_$(mode).sdc,constraints/fathom_nx_$(mode).sdc,committed constraints/fathom_nx_$(mode).sdc)))
$(eval $(call handoff_copy,fathom_nx/fathom_nx.upf,upf/fathom_nx.upf,committed upf/fathom_nx.upf))
$(eval $(call handoff_copy,fathom_nx/bumps.csv,$(TOP_FLOW)/bumps.csv,committed; generated by flow/fathom_nx/bumps.tcl (make fathom_nx-bumps)))

$(eval $(call handoff_copy,nx_slice/nx_slice.gds,$(SLICE_DIR)/6_final.gds,stage nx_slice-gds (def2stream.py)))
$(eval $(call handoff_copy,nx_slice/nx_slice.lef,$(TOP_VIEWS)/nx_slice.lef,stage nx_slice-views (flow/common/views.tcl) as copied for the top by flow/fathom_nx/slice_views.py))
$(foreach corner,slow typical fast,$(eval $(call handoff_view,nx_slice/nx_slice_$(corner).lib,stage nx_slice-views (flow/common/views.tcl CORNER=$(corner)) then flow/common/liberty_supplies.tcl)))
$(eval $(call handoff_copy,nx_slice/nx_slice.v,$(SLICE_DIR)/6_final.v,stage nx_slice-final (flow/common/final.tcl)))
$(eval $(call handoff_copy,nx_slice/nx_slice_pg.v,$(SLICE_DIR)/6_final_pg.v,stage nx_slice-netlist-pg (flow/common/netlist.tcl)))
$(eval $(call handoff_copy,nx_slice/nx_slice.spef,$(SLICE_DIR)/6_final.spef,stage nx_slice-final (flow/common/final.tcl)))
$(foreach mode,func shift,$(eval $(call handoff_copy,nx_slice/nx_slice_$(mode).sdc,constraints/nx_slice_$(mode).sdc,committed constraints/nx_slice_$(mode).sdc)))
$(eval $(call handoff_copy,nx_slice/nx_slice.upf,upf/nx_slice.upf,committed upf/nx_slice.upf))

# MANIFEST
# Written at every run, because the commit and the state of the tree may have changed without any view.
$(HANDOFF)/MANIFEST.tsv: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) FORCE
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF)/$$view || { echo "FAILED: $(HANDOFF)/$$view is missing or empty"; exit 1; }; \
	done
	@commit=$$(git rev-parse HEAD) && status=$$(git status --porcelain) && \
	  tree=$$(if [ -z "$$status" ]; then echo clean; else echo dirty; fi) && \
	  { printf 'file\tbytes\tmd5\tmade_by\tcommit\ttree\n'; \
	    $(foreach view,$(HANDOFF_VIEWS),printf '%s\t%s\t%s\t%s\t%s\t%s\n' $(view) \
	      $$(stat -c %s $(HANDOFF)/$(view)) $$(md5sum < $(HANDOFF)/$(view) | cut -d' ' -f1) \
	      '$(MADE_BY.$(view))' $$commit $$tree &&) true; } > $@.new
	@mv $@.new $@

handoff: nx_slice-gds nx_slice-views fathom_nx-gds $(HANDOFF)/MANIFEST.tsv
	@cut -f1,2,4 $(HANDOFF)/MANIFEST.tsv | column -t -s $$'\t'
	@tail -1 $(HANDOFF)/MANIFEST.tsv | cut -f5,6 | sed 's/^/commit /; s/\t/, tree /'
