# Leakage recovery on the closed levels, their views and the hand-off set

# Setup margin of every path through a swapped cell, in the ECO's own timing
# (derived in the specification, Leakage recovery)
ECO_SETUP_MARGIN_PS := 20
ECO_HOLD_MARGIN_PS := 10

# $(call eco_stage,level,extra environment)
define eco_stage
	$(if $(PNR_RUN),,$(error PNR_RUN is not set, see tools/tools.mk))
	@mkdir -p $(@D)
	DESIGN=$(1) GRADE=$(GRADE) STAGE=eco BUILD_DIR=$(BUILD)/$(1) PNR_HOOKS=$(PNR_HOOKS) START=$(BUILD)/$(1)/final/$(1) \
	OUT_DIR=$(BUILD)/$(1)/eco SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) $(2) \
	$(STAGE_TIME) -o $(BUILD)/$(1)/eco/$(1).time $(PNR_RUN) eco/leakage.tcl > $(BUILD)/$(1)/eco/$(1).log 2>&1 \
	    || { tail -n 40 $(BUILD)/$(1)/eco/$(1).log; exit 1; }
	@grep -E '^(before|after|swapped|clean-up|cells)' $(BUILD)/$(1)/eco/$(1).log
	@echo "$(1) eco: `cat $(BUILD)/$(1)/eco/$(1).time`"
endef

# tile
$(TILE_DIR)/eco/dfe_tile.spef: $(call sums,$(TILE_DIR)/final/dfe_tile.spef $(TILE_DIR)/final/dfe_tile.odb \
		eco/leakage.tcl $(TILE_COMMON) $(call mode_sdc,dfe_tile,func) $(call mode_sdc,dfe_tile,shift))
	$(call eco_stage,dfe_tile)

$(TILE_DIR)/eco/dfe_tile.def $(TILE_DIR)/eco/dfe_tile.odb $(TILE_DIR)/eco/dfe_tile.v: $(TILE_DIR)/eco/dfe_tile.spef ;

$(TILE_DIR)/eco/dfe_tile.gds: $(call sums,$(TILE_DIR)/eco/dfe_tile.def flow/gds_merge.py)
	$(call gds_merge,$(TILE_DIR)/eco/dfe_tile.def,$(PLATFORM_DIR)/lef/fakeram7_64x256.lef,,fakeram7_64x256)

$(eval $(call tile_view_rules,$(TILE_DIR)/eco,$(TILE_DIR)/eco/views,tile-eco))
TILE_ECO_VIEWS = $(TILE_DIR)/eco/views/dfe_tile.lef $(TILE_CORNERS:%=$(TILE_DIR)/eco/views/dfe_tile_%.lib)

# top, timed with the tile's views from the tile's ECO
$(TOP_DIR)/eco/hoiho_dfe.spef: $(call sums,$(TOP_DIR)/final/hoiho_dfe.spef $(TOP_DIR)/final/hoiho_dfe.odb \
		$(TILE_ECO_VIEWS) eco/leakage.tcl $(TOP_COMMON) $(call mode_sdc,hoiho_dfe,func) \
		$(call mode_sdc,hoiho_dfe,shift))
	$(call eco_stage,hoiho_dfe,TILE_VIEWS_DIR=$(TILE_DIR)/eco/views)

$(TOP_DIR)/eco/hoiho_dfe.def $(TOP_DIR)/eco/hoiho_dfe.odb $(TOP_DIR)/eco/hoiho_dfe.v: $(TOP_DIR)/eco/hoiho_dfe.spef ;

$(TOP_DIR)/eco/hoiho_dfe.gds: $(call sums,$(TOP_DIR)/eco/hoiho_dfe.def $(TILE_DIR)/eco/dfe_tile.gds \
		$(TILE_DIR)/eco/views/dfe_tile.lef flow/gds_merge.py)
	$(call gds_merge,$(TOP_DIR)/eco/hoiho_dfe.def,$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    $(TILE_DIR)/eco/views/dfe_tile.lef,$(TILE_DIR)/eco/dfe_tile.gds,fakeregfile_128x64|fakeram7_64x256)

$(eval $(call top_view_rules,$(TOP_DIR)/eco,$(TOP_DIR)/eco/views,$(TILE_DIR)/eco/views,top-eco))
TOP_ECO_VIEWS = $(TOP_DIR)/eco/views/hoiho_dfe.lef $(TILE_CORNERS:%=$(TOP_DIR)/eco/views/hoiho_dfe_%.lib)

tile-eco: $(TILE_DIR)/eco/dfe_tile.gds $(TILE_ECO_VIEWS)
top-eco: $(TOP_DIR)/eco/hoiho_dfe.gds $(TOP_ECO_VIEWS)

# Committed views, which the ECO configurations hold equal to the rebuilt ones
VIEW_FILES = dfe_tile/dfe_tile.lef $(TILE_CORNERS:%=dfe_tile/dfe_tile_%.lib) \
    hoiho_dfe/hoiho_dfe.lef $(TILE_CORNERS:%=hoiho_dfe/hoiho_dfe_%.lib)

# Each grade's views stand in a folder of their own, views/dfe_tile_1100 for
# the tile of the 1.1 GHz grade.
update-views: tile-eco top-eco
	mkdir -p views/$(call stem,dfe_tile) views/$(call stem,hoiho_dfe)
	for file in $(VIEW_FILES); do level=$${file%%/*}; \
	    cp $(BUILD)/$$level/eco/views/$${file#*/} views/$${level}$(if $(GRADE),_$(GRADE))/$${file#*/} || exit 1; done

# Constraints for the hand-off set, one file for each mode and corner, which
# name the register that the port budgets count from instead of sourcing the
# sign-off's procedures. The stamp holds the content of every input.
HANDOFF_MODES := func shift
handoff_sdc_files = $(foreach corner,$(TILE_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
    $(BUILD)/$(1)/handoff_sdc/$(1)_$(corner).$(mode).sdc))
HANDOFF_SDCS = $(call handoff_sdc_files,dfe_tile) $(call handoff_sdc_files,hoiho_dfe)

# $(call handoff_sdc_stage,level,extra environment), for a target LEVEL_CORNER.MODE.sdc
define handoff_sdc_stage
	$(if $(PNR_RUN),,$(error PNR_RUN is not set, see tools/tools.mk))
	@mkdir -p $(@D)
	DESIGN=$(1) GRADE=$(GRADE) STAGE=handoff_sdc BUILD_DIR=$(BUILD)/$(1) CORNER=$(basename $*) MODE=$(subst .,,$(suffix $*)) $(2) \
	$(STAGE_TIME) -o $(basename $@).time $(PNR_RUN) eco/handoff_sdc.tcl > $(basename $@).log 2>&1 \
	    || { tail -n 40 $(basename $@).log; exit 1; }
	$(PNR_SDC_UNSTAMP) $@
	@echo "$(notdir $@): `cat $(basename $@).time`"
endef

TILE_SDC_INPUTS = $(TILE_DIR)/eco/dfe_tile.odb $(TILE_DIR)/eco/dfe_tile.spef eco/handoff_sdc.tcl $(TILE_COMMON) \
    $(foreach mode,$(HANDOFF_MODES),$(call mode_sdc,dfe_tile,$(mode))) /opt/signoff/sdc.tcl

$(TILE_DIR)/handoff_sdc/inputs.sha256: FORCE $(TILE_DIR)/eco/dfe_tile.spef
	$(call refresh_stamp,$@,$(TILE_SDC_INPUTS),$(shell $(PNR_VERSION)))

$(TILE_DIR)/handoff_sdc/dfe_tile_%.sdc: $(TILE_DIR)/handoff_sdc/inputs.sha256
	$(call handoff_sdc_stage,dfe_tile)

TOP_SDC_INPUTS = $(TOP_DIR)/eco/hoiho_dfe.odb $(TOP_DIR)/eco/hoiho_dfe.spef $(TILE_ECO_VIEWS) eco/handoff_sdc.tcl \
    $(TOP_COMMON) $(foreach mode,$(HANDOFF_MODES),$(call mode_sdc,hoiho_dfe,$(mode))) /opt/signoff/sdc.tcl

$(TOP_DIR)/handoff_sdc/inputs.sha256: FORCE $(TOP_DIR)/eco/hoiho_dfe.spef $(TILE_ECO_VIEWS)
	$(call refresh_stamp,$@,$(TOP_SDC_INPUTS),$(shell $(PNR_VERSION)))

$(TOP_DIR)/handoff_sdc/hoiho_dfe_%.sdc: $(TOP_DIR)/handoff_sdc/inputs.sha256
	$(call handoff_sdc_stage,hoiho_dfe,TILE_VIEWS_DIR=$(TILE_DIR)/eco/views)

handoff-sdc: $(HANDOFF_SDCS)

# Hand-off set for chip integration: GDS, LEF, Liberty, SPEF and the
# constraints of each mode per corner, and the final netlist, with their
# checksums. The kit has one extraction corner, so the three SPEF files are
# equal. A sign-off run with --record rewrites runs/signoff.csv, which does
# not count as a local change.
HANDOFF := $(BUILD)/handoff

handoff-grade: tile-eco top-eco $(HANDOFF_SDCS)
	rm -rf $(HANDOFF)
	for level in dfe_tile hoiho_dfe; do \
	    out=$(HANDOFF)/$$level; eco=$(BUILD)/$$level/eco; mkdir -p $$out; \
	    cp $$eco/$$level.gds $$eco/$$level.v $$eco/views/$$level.lef $$out/ || exit 1; \
	    for corner in $(TILE_CORNERS); do \
	        cp $$eco/views/$${level}_$$corner.lib $$out/ && cp $$eco/$$level.spef $$out/$${level}_$$corner.spef || exit 1; \
	        for mode in $(HANDOFF_MODES); do cp $(BUILD)/$$level/handoff_sdc/$${level}_$$corner.$$mode.sdc $$out/ || exit 1; done; \
	    done; \
	done
	cd $(HANDOFF) && { echo "commit $$(git -C $(CURDIR) rev-parse HEAD)$$(git -C $(CURDIR) diff --quiet HEAD -- . \
	    ':!runs/signoff.csv' || echo ' with local changes')"; \
	    find . -type f ! -name MANIFEST | sort | xargs sha256sum; } > MANIFEST
	@cat $(HANDOFF)/MANIFEST

# Picture of the released top, from the ECO's DEF, one for each grade
doc/images/$(call stem,hoiho_dfe).release.png: $(call sums,$(TOP_DIR)/eco/hoiho_dfe.gds flow/picture.tcl $(TOP_COMMON))
	@mkdir -p $(@D)
	DESIGN=hoiho_dfe DEF=$(TOP_DIR)/eco/hoiho_dfe.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(LAYOUT_VIEWER) flow/picture.tcl > $(TOP_DIR)/eco/picture.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/eco/picture.log; exit 1; }

.PHONY: tile-eco top-eco update-views handoff-sdc handoff-grade
