# METAL-ONLY ECO OF THE TOP (fathom_nx_eco)

ECO_SRC     := build/eco/src
ECO_RUN     := build/eco/synth
ECO_BUILD   := build/fathom_nx_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN  := $(sort $(wildcard rtl/*.sv macros/*.sv tb/*.sv tb/*/*.sv)) tb/pending

.PHONY: eco-src fathom_nx_eco-synth fathom_nx_eco-final fathom_nx_eco-gds signoff-eco-ci

eco-src: build/eco/src.done
fathom_nx_eco-synth: $(ECO_BUILD)/1_synth.v

# PATCHED COPY
# The frozen sources are copied afresh and every patch in eco/ is applied in name order. A patch that is already
# applied, or that would need fuzz, fails the rule.
build/eco/src.inputs: $(ECO_FROZEN) $(ECO_PATCHES) mk/eco.mk FORCE
	$(content_stamp)

build/eco/src.done: build/eco/src.inputs
	@rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb macros $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "FAILED: $$patch does not apply to the frozen sources"; exit 1; }; \
	done
	touch $@

# SYNTHESIS
# The top's own synthesis and scan scripts run unchanged. They write to build/fathom_nx relative to the folder they
# run in, so they run in a folder of links where that path leads to the ECO's build folder and rtl to the patched
# copy. The release top's files are never written.
# The patch makes queue_full an output of the ready queues, so synthesis names those 16 registers after the top's
# wire (queue_full[e]_reg). They get back the names that they have in release 1.2's netlist and layout, because the
# equivalence check pairs the layout's registers with the synthesized ones by name, and left unpaired they and
# everything that they feed fail it.
ECO_SETUP := flow/fathom_nx/synth.tcl flow/fathom_nx/scan.tcl flow/fathom_nx/setup.tcl flow/common/settings.tcl \
	build/fathom_nx/views/nx_slice.lef build/fathom_nx/views/nx_slice_slow.lib build/fathom_nx/views/nx_slice_fast.lib

$(ECO_BUILD)/synth.inputs: build/eco/src.done $(ECO_SETUP) mk/eco.mk FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_SRC)/rtl/*.sv $(filter-out build/eco/src.done FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.inputs
	rm -rf $(ECO_RUN) $@
	mkdir -p $(ECO_RUN)/build
	ln -s $(CURDIR)/flow $(ECO_RUN)/flow
	ln -s $(CURDIR)/$(ECO_SRC)/rtl $(ECO_RUN)/rtl
	ln -s $(CURDIR)/$(ECO_BUILD) $(ECO_RUN)/build/fathom_nx
	cd $(ECO_RUN) && export LC_ALL=C && RTL_FILES="rtl/nx_pkg.sv $$(ls rtl/*.sv | grep -vx rtl/nx_pkg.sv | tr '\n' ' ')" \
	  yosys -c flow/fathom_nx/synth.tcl > $(CURDIR)/$(ECO_BUILD)/1_synth.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(ECO_BUILD)/1_synth.log; echo "FAILED: see $(ECO_BUILD)/1_synth.log"; exit 1; }
	cd $(ECO_RUN) && SLICE_LEF=$(abspath $(SLICE_LEF)) SLICE_LIB_SLOW=$(abspath $(SLICE_LIB_SLOW)) \
	  SLICE_LIB_FAST=$(abspath $(SLICE_LIB_FAST)) $(OPENROAD) flow/fathom_nx/scan.tcl \
	  > $(CURDIR)/$(ECO_BUILD)/1_scan.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(ECO_BUILD)/1_scan.log; echo "FAILED: see $(ECO_BUILD)/1_scan.log"; exit 1; }
	@grep '^SCAN chain' $(ECO_BUILD)/1_scan.log
	@test -s $@ || { echo "FAILED: the scan step wrote no $@"; exit 1; }
	sed -i -E 's/^( +[A-Za-z0-9_]+ )\\queue_full\[([0-9]+)\]_reg /\1\\u_ready_queues.queue_full[\2]_reg /' $@
	@test $$(grep -c '^ *[A-Za-z0-9_]* \\u_ready_queues\.queue_full\[[0-9]*\]_reg ' $@) -eq 16 \
	  || { echo "FAILED: $@ does not hold the 16 registers u_ready_queues.queue_full[e]_reg"; exit 1; }

# METAL-ONLY STAGE
# The release top's routed database is read as a plain file and is no prerequisite, so this stage never starts
# the top's own rules. It is counted in the stamp, and the rule fails when it is missing. This file is read before
# the top's, so prerequisites name their paths and the top's variables appear only in recipes.
ECO_BASE := build/fathom_nx/6_final
ECO_METAL_SETUP := flow/fathom_nx/eco_metal.tcl flow/fathom_nx/eco_route.tcl flow/fathom_nx/setup.tcl \
	flow/common/settings.tcl build/fathom_nx/views/nx_slice.lef build/fathom_nx/views/nx_slice_slow.lib \
	build/fathom_nx/views/nx_slice_fast.lib

fathom_nx_eco-final: $(ECO_BUILD)/6_final.odb
fathom_nx_eco-gds: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.spef

$(ECO_BUILD)/metal.inputs: $(ECO_METAL_SETUP) FORCE
	@test -s $(ECO_BASE).odb || { echo "FAILED: $(ECO_BASE).odb is missing, make fathom_nx-final first"; exit 1; }
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) $(ECO_BASE).odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v: $(ECO_BUILD)/6_final.odb
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/metal.inputs
	ECO_BASE=$(ECO_BASE) ECO_OUTPUT=$(ECO_BUILD)/6_final $(OPENROAD) $(TOP_FLOW)/eco_metal.tcl \
	  > $(ECO_BUILD)/6_final.log 2>&1 || { tail -20 $(ECO_BUILD)/6_final.log; echo "FAILED: see $(ECO_BUILD)/6_final.log"; exit 1; }
	@grep '^eco_metal:' $(ECO_BUILD)/6_final.log

# The flag of ERROR.queue_full is the one spare flip-flop that the stage connects. The spare report takes it as used,
# and still fails on any other spare flip-flop that differs from the placed top.
ECO_SPARES_USED := spare_10_dff1

$(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb flow/fathom_nx/extract.tcl
	INPUT_DB=$< OUTPUT_SPEF=$@ $(OPENROAD) $(TOP_FLOW)/extract.tcl > $(ECO_BUILD)/6_final_extract.log 2>&1

# GDS
# The release top's GDS rule, streamed from the ECO's DEF into its own folder.
$(ECO_BUILD)/gds.inputs: $(ECO_BUILD)/6_final.def flow/common/sram_cells.py FORCE
	@test -s $(TOP_SLICE_GDS) || { echo "FAILED: $(TOP_SLICE_GDS) is missing, make nx_slice-gds first"; exit 1; }
	@md5sum $(filter-out FORCE,$^) $(TOP_CELL_GDS) $(TOP_SRAM_LEFS) $(TOP_SLICE_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/gds.inputs
	$(call stream_top,$(ECO_BUILD))

# SIGN-OFF GROUPS RUN IN CI
signoff-eco-ci: eco-src
	signoff run signoff/fathom_nx_eco.toml --only lock,design,bench --out build/signoff/fathom_nx_eco.ci
