# Layout of dfe_tile and hoiho_dfe through placement

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BUILD ?= build
TILE_DIR = $(BUILD)/dfe_tile
TOP_DIR = $(BUILD)/hoiho_dfe
TILE_CORNERS = slow typical fast

# Pictures come from the open layout viewer, without a display.
LAYOUT_VIEWER ?= openroad -no_init -exit
STAGE_TIME = /usr/bin/time -f "%e s, %M kB"

# $(call layout_stage,level,stage,script,extra environment)
define layout_stage
	$(if $(PNR_RUN),,$(error PNR_RUN is not set, see tools/tools.mk))
	@mkdir -p $(@D)
	DESIGN=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/$(1).v \
	SDC=constraints/$(1).func.sdc $(4) \
	$(STAGE_TIME) -o $(basename $@).time $(PNR_RUN) flow/$(3) > $(basename $@).log 2>&1 \
	    || { tail -n 40 $(basename $@).log; exit 1; }
	@echo "$(notdir $@): `cat $(basename $@).time`"
endef

stage_db = $(BUILD)/$(1)/$(2)/$(1).$(2).odb

TILE_COMMON = flow/common.tcl flow/dfe_tile.settings.tcl
TOP_COMMON = flow/common.tcl flow/hoiho_dfe.settings.tcl

# tile
$(call stage_db,dfe_tile,floorplan): $(TILE_DIR)/synth/dfe_tile.v constraints/dfe_tile.func.sdc \
		$(TILE_COMMON) flow/tile_floorplan.tcl
	$(call layout_stage,dfe_tile,floorplan,tile_floorplan.tcl)

$(call stage_db,dfe_tile,scan): $(call stage_db,dfe_tile,floorplan) flow/scan_swap.tcl
	$(call layout_stage,dfe_tile,scan,scan_swap.tcl)

$(call stage_db,dfe_tile,pdn): $(call stage_db,dfe_tile,scan) flow/tile_pdn.tcl
	$(call layout_stage,dfe_tile,pdn,tile_pdn.tcl)

$(call stage_db,dfe_tile,gplace): $(call stage_db,dfe_tile,pdn) flow/gplace.tcl \
		flow/scan_stitch.tcl flow/tile_chains.tcl
	$(call layout_stage,dfe_tile,gplace,gplace.tcl)

$(call stage_db,dfe_tile,place): $(call stage_db,dfe_tile,gplace) flow/place.tcl
	$(call layout_stage,dfe_tile,place,place.tcl)

$(TILE_DIR)/views/dfe_tile.lef: $(call stage_db,dfe_tile,place) flow/views.tcl
	$(call layout_stage,dfe_tile,views,views.tcl,VIEW=lef)

$(TILE_DIR)/views/dfe_tile_%.lib: $(call stage_db,dfe_tile,place) flow/views.tcl
	$(call layout_stage,dfe_tile,views,views.tcl,VIEW=$*)

TILE_VIEWS = $(TILE_DIR)/views/dfe_tile.lef $(TILE_CORNERS:%=$(TILE_DIR)/views/dfe_tile_%.lib)

# top
$(call stage_db,hoiho_dfe,floorplan): $(TOP_DIR)/synth/hoiho_dfe.v constraints/hoiho_dfe.func.sdc \
		$(TILE_VIEWS) $(TOP_COMMON) flow/top_floorplan.tcl
	$(call layout_stage,hoiho_dfe,floorplan,top_floorplan.tcl)

$(call stage_db,hoiho_dfe,scan): $(call stage_db,hoiho_dfe,floorplan) flow/scan_swap.tcl
	$(call layout_stage,hoiho_dfe,scan,scan_swap.tcl)

$(call stage_db,hoiho_dfe,pdn): $(call stage_db,hoiho_dfe,scan) flow/top_pdn.tcl
	$(call layout_stage,hoiho_dfe,pdn,top_pdn.tcl)

$(call stage_db,hoiho_dfe,gplace): $(call stage_db,hoiho_dfe,pdn) flow/gplace.tcl \
		flow/scan_stitch.tcl flow/top_chains.tcl
	$(call layout_stage,hoiho_dfe,gplace,gplace.tcl)

$(call stage_db,hoiho_dfe,place): $(call stage_db,hoiho_dfe,gplace) flow/place.tcl
	$(call layout_stage,hoiho_dfe,place,place.tcl)

# pictures of the placed levels
define layout_picture
	@mkdir -p $(@D)
	DESIGN=$(1) DEF=$(BUILD)/$(1)/place/$(1).place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(LAYOUT_VIEWER) flow/picture.tcl > $(BUILD)/$(1)/place/picture.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$(1)/place/picture.log; exit 1; }
endef

doc/images/dfe_tile.place.png: $(call stage_db,dfe_tile,place) flow/picture.tcl $(TILE_COMMON)
	$(call layout_picture,dfe_tile)

doc/images/hoiho_dfe.place.png: $(call stage_db,hoiho_dfe,place) flow/picture.tcl $(TOP_COMMON)
	$(call layout_picture,hoiho_dfe)

# floorplan and scan targets of the placed levels
check-floorplan-tile: $(call stage_db,dfe_tile,place)
	DESIGN=dfe_tile DEF=$(TILE_DIR)/place/dfe_tile.place.def $(LAYOUT_VIEWER) scripts/check_floorplan.tcl

check-floorplan-top: $(call stage_db,hoiho_dfe,place)
	DESIGN=hoiho_dfe DEF=$(TOP_DIR)/place/hoiho_dfe.place.def $(LAYOUT_VIEWER) scripts/check_floorplan.tcl

check-floorplan: check-floorplan-tile check-floorplan-top

tile-place: $(call stage_db,dfe_tile,place)
tile-views: $(TILE_VIEWS)
top-place: $(call stage_db,hoiho_dfe,place)
layout-pictures: doc/images/dfe_tile.place.png doc/images/hoiho_dfe.place.png

.PHONY: check-floorplan check-floorplan-tile check-floorplan-top tile-place tile-views top-place \
	layout-pictures
