# ============================================================================
# pictures.mk  Layout pictures of the levels for the run records
# ============================================================================

PYTHON_EXE ?= python3

# RUN names the run in every title of the top's pictures, for example
# make pictures-top RUN=19. PICTURES_DIR takes them.
RUN           ?=
PICTURES_DIR  ?= $(TOP)/reports
PICTURE_WIDTH ?= 2000
PICTURE_CORES  = 2

# The worst paths are timed on PATHS_STAGE with its own SPEF where it has
# one, otherwise with the placement estimate. A path file of another origin
# can be drawn instead by naming it in PATHS_FILE.
PATHS_STAGE ?= 6_final
PATHS_SPEF  ?= $(wildcard $(TOP)/$(PATHS_STAGE).spef)
PATHS_COUNT ?= 10
PATHS_FILE  ?=

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: pictures pictures-top picture-run picture-units picture-routes picture-clock picture-paths \
        worst-paths

# ----------------------------------------------------------------------------
# Final layouts from the GDS
# ----------------------------------------------------------------------------
pictures: $(TILE)/reports/6_final.png $(TOP)/reports/6_final.png
$(TILE)/reports/6_final.png: $(TILE)/6_final.gds $(SCRIPTS)/gds_image.py
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$< \
	    -rd png=$@ -rd width=1200 -rd height=1080 -r $(SCRIPTS)/gds_image.py
$(TOP)/reports/6_final.png: $(TOP)/6_final.gds $(SCRIPTS)/gds_image.py
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$< \
	    -rd png=$@ -rd width=2000 -rd height=800 -r $(SCRIPTS)/gds_image.py

# ----------------------------------------------------------------------------
# Top pictures from the databases
# ----------------------------------------------------------------------------
# The targets read the databases as they stand and build nothing, so a
# stage that was not run fails. Each picture is drawn afresh, because its
# title carries the run.
picture-run:
	@test -n "$(RUN)" || { echo "RUN must name the run, for example make pictures-top RUN=19"; exit 1; }

# Writes the records of database $(TOP)/$(1).odb for picture $(2).
define picture_data
	@mkdir -p $(PICTURES_DIR)
	test -f $(TOP)/$(1).odb
	PICTURE_INPUT=$(TOP)/$(1).odb PICTURE_DATA=$(PICTURES_DIR)/$(2)_records.txt \
	openroad -no_init -no_splash -exit -threads $(PICTURE_CORES) $(SCRIPTS)/picture_data.tcl \
	> $(PICTURES_DIR)/$(2)_records.log 2>&1 || { cat $(PICTURES_DIR)/$(2)_records.log; false; }
endef

# Draws picture $(1) of kind $(2) from its records, with the stage $(3) in
# the title and the extra arguments $(4).
define picture_draw
	$(PYTHON_EXE) $(SCRIPTS)/pictures.py $(2) --data $(PICTURES_DIR)/$(1)_records.txt \
	    --png $(PICTURES_DIR)/$(1).png --run "$(RUN)" --stage "$(3)" --width $(PICTURE_WIDTH) $(4)
	rm -f $(PICTURES_DIR)/$(1)_records.txt $(PICTURES_DIR)/$(1)_records.log
endef

picture_lefs = $(subst $(space),$(comma),$(strip $(TOP_GDS_LEFS)))

pictures-top: picture-units picture-routes picture-clock picture-paths

UNITS_STAGE ?= 6_final
picture-units: picture-run
	$(call picture_data,$(UNITS_STAGE),$(UNITS_STAGE)_units)
	$(call picture_draw,$(UNITS_STAGE)_units,units,$(UNITS_STAGE))

picture-routes: picture-run
	test -f $(TOP)/6_final.def
	$(call picture_data,6_final,6_final_routes)
	$(call picture_draw,6_final_routes,routes,6_final,--def $(TOP)/6_final.def --lefs $(picture_lefs))

CLOCK_STAGE ?= 4_cts
picture-clock: picture-run
	$(call picture_data,$(CLOCK_STAGE),$(CLOCK_STAGE)_clock)
	$(call picture_draw,$(CLOCK_STAGE)_clock,clock,$(CLOCK_STAGE))

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
paths_file = $(or $(PATHS_FILE),$(PICTURES_DIR)/$(PATHS_STAGE)_paths.txt)

worst-paths:
	@mkdir -p $(PICTURES_DIR)
	test -f $(TOP)/$(PATHS_STAGE).odb
	LEVEL_DIR=$(TOP) NUM_CORES=$(PICTURE_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	PATHS_INPUT=$(TOP)/$(PATHS_STAGE).odb PATHS_SPEF=$(PATHS_SPEF) PATHS_COUNT=$(PATHS_COUNT) \
	PATHS_OUTPUT=$(PICTURES_DIR)/$(PATHS_STAGE)_paths.txt \
	openroad -no_init -no_splash -exit -threads $(PICTURE_CORES) $(SCRIPTS)/worst_paths.tcl \
	2>&1 | tee $(PICTURES_DIR)/$(PATHS_STAGE)_paths.log; test $${PIPESTATUS[0]} -eq 0

picture-paths: picture-run $(if $(PATHS_FILE),,worst-paths)
	$(call picture_data,$(PATHS_STAGE),$(PATHS_STAGE)_paths)
	$(call picture_draw,$(PATHS_STAGE)_paths,paths,$(PATHS_STAGE),--paths $(paths_file))
