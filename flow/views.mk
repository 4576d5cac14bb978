# ============================================================================
# views.mk  Hand-off views of both levels and their manifest
# ============================================================================

HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_THREADS  = 3
RUN             ?=

TILE_HANDOFF = $(HANDOFF_DIR)/meq_tile
TOP_HANDOFF  = $(HANDOFF_DIR)/cooper_meq
HANDOFF_WORK = $(HANDOFF_DIR)/work
VIEW_CORNERS = slow typical fast

TILE_LAYOUT = $(TILE)/6_final.odb $(TILE)/6_final.gds $(TILE)/6_final.v $(TILE)/1_synth.v
TOP_LAYOUT  = $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/6_final.v $(TOP)/1_synth.v
TILE_MODELS = $(foreach corner,$(VIEW_CORNERS),$(TILE)/meq_tile_$(corner).lib)

TILE_HANDOFF_VIEWS = $(addprefix $(TILE_HANDOFF)/meq_tile, \
                       .gds.gz .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) _clock.txt \
                       .v _physical.v .spef .sdc)
TOP_HANDOFF_VIEWS  = $(addprefix $(TOP_HANDOFF)/cooper_meq, \
                       .gds.gz .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) _clock.txt \
                       .v _physical.v .spef .sdc _pins.txt)

.PHONY: handoff handoff-pins-bad handoff-lef-bad
handoff: $(HANDOFF_DIR)/manifest.txt

ifneq ($(filter handoff signoff,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN)),)
$(error name the run of the layouts, as in make handoff RUN=24 or make signoff RUN=24)
endif
endif

# Runs the OpenROAD script $(2) on level directory $(1), logged to
# $(HANDOFF_WORK)/$(3).log, with the extra environment settings $(4). A
# failed session removes its target and the files $(5).
define handoff_stage
	@mkdir -p $(HANDOFF_WORK) $(dir $@)
	LEVEL_DIR=$(1) NUM_CORES=$(HANDOFF_THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(4) \
	openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(2) 2>&1 | tee $(HANDOFF_WORK)/$(3).log; \
	test $${PIPESTATUS[0]} -eq 0 || { rm -f $@ $(5); exit 1; }
endef

# Writes the clock table $(1) from the lines of each corner $(2).
define clock_table
	{ echo "# Clock insertion delays in ps. min and max are the timing model's clock tree"; \
	  echo "# paths (rising edge, no derate), which end at a macro's clock pin. mean is the"; \
	  echo "# derated mean arrival at the level's own registers, from which the port budgets"; \
	  echo "# count."; \
	  printf '%-10s %-6s %8s %8s %8s\n' clock corner min max mean; \
	  cat $(2); } > $(1)
endef

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
# The views read the final layouts as they stand and build nothing, so that
# no stage of a finished run starts again and nothing is written into a
# level's folder. Each level's stamp holds the hash of its layout files, and
# the top's also of the tile models that its models take in.
$(HANDOFF_WORK)/meq_tile.hash: FORCE
	@for file in $(TILE_LAYOUT); do test -s $$file || { echo "missing $$file"; exit 1; }; done
	$(call stamp,$@,$(TILE_LAYOUT),$(DONT_USE_CELLS))

$(HANDOFF_WORK)/cooper_meq.hash: FORCE
	@for file in $(TOP_LAYOUT) $(TILE_MODELS); do test -s $$file || { echo "missing $$file"; exit 1; }; done
	$(call stamp,$@,$(TOP_LAYOUT) $(TILE_MODELS),$(DONT_USE_CELLS))

# ----------------------------------------------------------------------------
# meq_tile
# ----------------------------------------------------------------------------
$(TILE_HANDOFF)/meq_tile.gds.gz: $(HANDOFF_WORK)/meq_tile.hash
	@mkdir -p $(dir $@)
	gzip -n -c $(TILE)/6_final.gds > $@.new
	mv $@.new $@

$(TILE_HANDOFF)/meq_tile.spef: $(HANDOFF_WORK)/meq_tile.hash $(SCRIPTS)/extract.tcl $(COMMON)
	$(call handoff_stage,$(TILE),$(SCRIPTS)/extract.tcl,meq_tile_extract,EXTRACT_INPUT=$(TILE)/6_final.odb EXTRACT_OUTPUT=$@)

# The top was made with the tile's views in the tile's own folder, so the
# hand-off views of the tile must match them.
$(TILE_HANDOFF)/meq_tile.lef: $(HANDOFF_WORK)/meq_tile.hash $(SCRIPTS)/views_tile.tcl $(COMMON) constraints/meq_tile.sdc
	$(call handoff_stage,$(TILE),$(SCRIPTS)/views_tile.tcl,meq_tile_lef,TILE_VIEW=lef TILE_VIEW_STAGE=6_final \
	    VIEW_DIR=$(TILE_HANDOFF))
	cmp $@ $(TILE)/meq_tile.lef || { rm -f $@; exit 1; }

$(TILE_HANDOFF)/meq_tile_%.lib $(HANDOFF_WORK)/meq_tile_%_clock.txt: $(TILE_HANDOFF)/meq_tile.spef \
        $(SCRIPTS)/views_tile.tcl $(SCRIPTS)/clock_insertion.tcl $(COMMON) constraints/meq_tile.sdc
	$(call handoff_stage,$(TILE),$(SCRIPTS)/views_tile.tcl,meq_tile_$*,TILE_VIEW=$* TILE_VIEW_STAGE=6_final \
	    VIEW_DIR=$(TILE_HANDOFF) VIEW_SPEF=$(TILE_HANDOFF)/meq_tile.spef \
	    VIEW_CLOCK=$(HANDOFF_WORK)/meq_tile_$*_clock.txt,$(HANDOFF_WORK)/meq_tile_$*_clock.txt)
	cmp $(TILE_HANDOFF)/meq_tile_$*.lib $(TILE)/meq_tile_$*.lib || { rm -f $(TILE_HANDOFF)/meq_tile_$*.lib; exit 1; }

$(TILE_HANDOFF)/meq_tile_clock.txt: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/meq_tile_$(corner)_clock.txt)
	$(call clock_table,$@,$^)

# The final netlist of the flow already leaves out fill, decap and tap
# cells, so the logical netlist written here must equal it.
$(TILE_HANDOFF)/meq_tile.v $(TILE_HANDOFF)/meq_tile_physical.v &: $(HANDOFF_WORK)/meq_tile.hash $(SCRIPTS)/netlists.tcl
	$(call handoff_stage,$(TILE),$(SCRIPTS)/netlists.tcl,meq_tile_netlists,VIEW_DIR=$(TILE_HANDOFF),$(TILE_HANDOFF)/meq_tile_physical.v)
	cmp $(TILE_HANDOFF)/meq_tile.v $(TILE)/6_final.v || { rm -f $(TILE_HANDOFF)/meq_tile.v; exit 1; }

$(TILE_HANDOFF)/meq_tile.sdc: constraints/meq_tile.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# ----------------------------------------------------------------------------
# cooper_meq
# ----------------------------------------------------------------------------
$(TOP_HANDOFF)/cooper_meq.gds.gz: $(HANDOFF_WORK)/cooper_meq.hash
	@mkdir -p $(dir $@)
	gzip -n -c $(TOP)/6_final.gds > $@.new
	mv $@.new $@

$(TOP_HANDOFF)/cooper_meq.spef: $(HANDOFF_WORK)/cooper_meq.hash $(SCRIPTS)/extract.tcl $(COMMON)
	$(call handoff_stage,$(TOP),$(SCRIPTS)/extract.tcl,cooper_meq_extract,EXTRACT_INPUT=$(TOP)/6_final.odb EXTRACT_OUTPUT=$@)

$(TOP_HANDOFF)/cooper_meq.lef: $(HANDOFF_WORK)/cooper_meq.hash $(SCRIPTS)/views_top.tcl $(COMMON) constraints/cooper_meq.sdc
	$(call handoff_stage,$(TOP),$(SCRIPTS)/views_top.tcl,cooper_meq_lef,TOP_VIEW=lef VIEW_DIR=$(TOP_HANDOFF))

$(TOP_HANDOFF)/cooper_meq_%.lib $(HANDOFF_WORK)/cooper_meq_%_clock.txt: $(TOP_HANDOFF)/cooper_meq.spef \
        $(SCRIPTS)/views_top.tcl $(SCRIPTS)/clock_insertion.tcl $(COMMON) constraints/cooper_meq.sdc
	$(call handoff_stage,$(TOP),$(SCRIPTS)/views_top.tcl,cooper_meq_$*,TOP_VIEW=$* VIEW_DIR=$(TOP_HANDOFF) \
	    VIEW_SPEF=$(TOP_HANDOFF)/cooper_meq.spef VIEW_CLOCK=$(HANDOFF_WORK)/cooper_meq_$*_clock.txt, \
	    $(HANDOFF_WORK)/cooper_meq_$*_clock.txt)

$(TOP_HANDOFF)/cooper_meq_clock.txt: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/cooper_meq_$(corner)_clock.txt)
	$(call clock_table,$@,$^)

$(TOP_HANDOFF)/cooper_meq.v $(TOP_HANDOFF)/cooper_meq_physical.v &: $(HANDOFF_WORK)/cooper_meq.hash $(SCRIPTS)/netlists.tcl
	$(call handoff_stage,$(TOP),$(SCRIPTS)/netlists.tcl,cooper_meq_netlists,VIEW_DIR=$(TOP_HANDOFF),$(TOP_HANDOFF)/cooper_meq_physical.v)
	cmp $(TOP_HANDOFF)/cooper_meq.v $(TOP)/6_final.v || { rm -f $(TOP_HANDOFF)/cooper_meq.v; exit 1; }

$(TOP_HANDOFF)/cooper_meq.sdc: constraints/cooper_meq.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# Pin file, checked against the order of the interface
$(TOP_HANDOFF)/cooper_meq_pins.txt: $(HANDOFF_WORK)/cooper_meq.hash $(SCRIPTS)/pin_file.tcl $(SCRIPTS)/check_pins.py \
        doc/interface.rst
	$(call handoff_stage,$(TOP),$(SCRIPTS)/pin_file.tcl,cooper_meq_pins,PIN_FILE=$@)
	python3 $(SCRIPTS)/check_pins.py $@ --interface doc/interface.rst | tee $(HANDOFF_WORK)/check_pins.log; \
	test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }

# Passes only if the check fails on the pin file with sym_data[0] and
# sym_data[8] swapped.
handoff-pins-bad: $(TOP_HANDOFF)/cooper_meq_pins.txt
	sed -e 's/ sym_data\[0\] / sym_data_swap /' -e 's/ sym_data\[8\] / sym_data[0] /' \
	    -e 's/ sym_data_swap / sym_data[8] /' $< > $(HANDOFF_WORK)/cooper_meq_pins_bad.txt
	! python3 $(SCRIPTS)/check_pins.py $(HANDOFF_WORK)/cooper_meq_pins_bad.txt --interface doc/interface.rst \
	    > $(HANDOFF_WORK)/check_pins_bad.log 2>&1
	grep "^FAIL  north edge in the CD compensator's and carrier recovery's order" $(HANDOFF_WORK)/check_pins_bad.log
	grep '^PIN CHECK FAIL' $(HANDOFF_WORK)/check_pins_bad.log

# Passes only if the abstract's own check fails when the M8 straps are left
# out of VDD.
handoff-lef-bad: $(HANDOFF_WORK)/cooper_meq.hash
	@mkdir -p $(HANDOFF_WORK)/lef_bad
	! LEVEL_DIR=$(TOP) NUM_CORES=$(HANDOFF_THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" CHECK_FAULT=m8_straps \
	    TOP_VIEW=lef VIEW_DIR=$(HANDOFF_WORK)/lef_bad \
	    openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(SCRIPTS)/views_top.tcl \
	    > $(HANDOFF_WORK)/lef_bad.log 2>&1
	grep '^views_top.tcl: pin VDD has 48 shapes against 67 in the layout' $(HANDOFF_WORK)/lef_bad.log
	grep 'cooper_meq.lef does not match the layout' $(HANDOFF_WORK)/lef_bad.log

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
# Written afresh on every call, because it names the commit and the run.
$(HANDOFF_DIR)/manifest.txt: $(TILE_HANDOFF_VIEWS) $(TOP_HANDOFF_VIEWS) $(SCRIPTS)/manifest.py FORCE
	python3 $(SCRIPTS)/manifest.py --run "$(RUN)" --root $(HANDOFF_DIR) --output $@ \
	    --source $(TILE_LAYOUT) $(TOP_LAYOUT) -- $(TILE_HANDOFF_VIEWS) $(TOP_HANDOFF_VIEWS)
