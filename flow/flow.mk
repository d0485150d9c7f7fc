# Layout of dfe_tile and hoiho_dfe

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BUILD ?= build
PNR_HOOKS ?= tools/hooks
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
	DESIGN=$(1) GRADE=$(GRADE) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/$(1).v PNR_HOOKS=$(PNR_HOOKS) \
	SDC=$(call mode_sdc,$(1),func) $(4) \
	$(STAGE_TIME) -o $(basename $@).time $(PNR_RUN) flow/$(3) > $(basename $@).log 2>&1 \
	    || { tail -n 40 $(basename $@).log; exit 1; }
	@echo "$(notdir $@): `cat $(basename $@).time`"
endef

stage_db = $(BUILD)/$(1)/$(2)/$(1).$(2).odb

# A stage depends on the checksum of each input, under $(BUILD)/sums, which is
# rewritten only when the input's content changes. So a stage reruns on new
# content, not on a new date, and a stage whose output comes out the same
# leaves the later stages alone.
sums = $(patsubst %,$(BUILD)/sums/%.sha256,$(1))

$(BUILD)/sums/%.sha256: %
	@mkdir -p $(@D)
	@sha256sum $< | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(BUILD)/sums/%.sha256

# GDS merge with KLayout, from the platform's layer map and cell layouts.
# The kit ships no layout for its memories, which stay empty cells.
PYTHON_EXE ?= python3
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_GDS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# $(call gds_merge,def,macro lefs,macro gds,cells allowed empty)
define gds_merge
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds_merge.py --def $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(LAYOUT_LEFS) $(2),--lef $(lef)) $(foreach gds,$(CELL_GDS) $(3),--gds $(gds)) \
	    --allow-empty '$(4)' --out $@ > $(basename $@).gds.log 2>&1 || { tail -n 20 $(basename $@).gds.log; exit 1; }
	@tail -n 1 $(basename $@).gds.log
endef

# A product's settings file changes the level's for that product. A speed
# grade's pins come from the committed abstract of release 1.0; a
# derivative places its own.
TILE_COMMON = flow/common.tcl flow/dfe_tile.settings.tcl $(if $(GRADE),flow/dfe_tile_$(GRADE).settings.tcl) \
    $(if $(SDC_GRADE),views/dfe_tile/dfe_tile.lef)
TOP_COMMON = flow/common.tcl flow/hoiho_dfe.settings.tcl $(if $(GRADE),flow/hoiho_dfe_$(GRADE).settings.tcl) \
    $(if $(SDC_GRADE),views/hoiho_dfe/hoiho_dfe.lef)

# tile
$(call stage_db,dfe_tile,floorplan): $(call sums,$(TILE_DIR)/synth/dfe_tile.v $(call mode_sdc,dfe_tile,func) \
		$(TILE_COMMON) flow/tile_floorplan.tcl)
	$(call layout_stage,dfe_tile,floorplan,tile_floorplan.tcl)

$(call stage_db,dfe_tile,scan): $(call sums,$(call stage_db,dfe_tile,floorplan) flow/scan_swap.tcl $(TILE_COMMON))
	$(call layout_stage,dfe_tile,scan,scan_swap.tcl)

$(call stage_db,dfe_tile,pdn): $(call sums,$(call stage_db,dfe_tile,scan) flow/tile_pdn.tcl $(TILE_COMMON))
	$(call layout_stage,dfe_tile,pdn,tile_pdn.tcl)

$(call stage_db,dfe_tile,gplace): $(call sums,$(call stage_db,dfe_tile,pdn) flow/gplace.tcl \
		flow/scan_stitch.tcl flow/tile_chains.tcl flow/spares.tcl $(TILE_COMMON))
	$(call layout_stage,dfe_tile,gplace,gplace.tcl)

$(call stage_db,dfe_tile,place): $(call sums,$(call stage_db,dfe_tile,gplace) flow/place.tcl $(TILE_COMMON))
	$(call layout_stage,dfe_tile,place,place.tcl)

$(call stage_db,dfe_tile,cts): $(call sums,$(call stage_db,dfe_tile,place) flow/cts.tcl $(TILE_COMMON))
	$(call layout_stage,dfe_tile,cts,cts.tcl)

$(call stage_db,dfe_tile,grt): $(call sums,$(call stage_db,dfe_tile,cts) flow/grt.tcl $(TILE_COMMON))
	$(call layout_stage,dfe_tile,grt,grt.tcl)

$(call stage_db,dfe_tile,shift_hold): $(call sums,$(call stage_db,dfe_tile,grt) flow/shift_hold.tcl $(TILE_COMMON) \
		$(call mode_sdc,dfe_tile,shift))
	$(call layout_stage,dfe_tile,shift_hold,shift_hold.tcl,SDC=$(call mode_sdc,dfe_tile,shift))

$(call stage_db,dfe_tile,route): $(call sums,$(call stage_db,dfe_tile,shift_hold) flow/route.tcl $(TILE_COMMON))
	$(call layout_stage,dfe_tile,route,route.tcl)

$(TILE_DIR)/final/dfe_tile.spef: $(call sums,$(call stage_db,dfe_tile,route) flow/final.tcl $(TILE_COMMON))
	$(call layout_stage,dfe_tile,final,final.tcl)

$(TILE_DIR)/final/dfe_tile.def $(TILE_DIR)/final/dfe_tile.odb $(TILE_DIR)/final/dfe_tile.final.v: \
	$(TILE_DIR)/final/dfe_tile.spef ;

$(TILE_DIR)/final/dfe_tile.gds: $(call sums,$(TILE_DIR)/final/dfe_tile.def flow/gds_merge.py)
	$(call gds_merge,$(TILE_DIR)/final/dfe_tile.def,$(PLATFORM_DIR)/lef/fakeram7_64x256.lef,,fakeram7_64x256)

$(TILE_DIR)/timing_%/timing.txt: $(call sums,$(TILE_DIR)/final/dfe_tile.spef flow/timing.tcl \
		$(call mode_sdc,dfe_tile,%))
	$(call layout_stage,dfe_tile,timing_$*,timing.tcl,SDC=$(call mode_sdc,dfe_tile,$*))

# First line of a view, naming the rule that wrote it, in place of the
# router's own stamp. It holds no path of the build folder, so that a rebuilt
# view stays equal to the committed copy.
# $(call view_stamp,FILE,TEXT)
hash := \#
define view_stamp
	$(PNR_VIEW_UNSTAMP) $(1)
	sed -i '1i $(2)' $(1)
endef

# Views of a routed level, from the database in SOURCE into VIEWS, made by
# the make target TARGET. The final stage's go to views/, an ECO's beside its
# database.
# $(call tile_view_rules,SOURCE,VIEWS,TARGET)
define tile_view_rules
$(2)/dfe_tile.lef: $(call sums,$(1)/dfe_tile.odb flow/views.tcl)
	$$(call layout_stage,dfe_tile,views,views.tcl,VIEW=lef VIEW_SOURCE=$(1) VIEWS_DIR=$(2))
	$$(call view_stamp,$$@,$$(hash) dfe_tile abstract from $(notdir $(1))/dfe_tile.odb by flow/views.tcl (make $(3)))

$(2)/dfe_tile_%.lib: $(call sums,$(1)/dfe_tile.spef flow/views.tcl)
	$$(call layout_stage,dfe_tile,views,views.tcl,VIEW=$$* VIEW_SOURCE=$(1) VIEWS_DIR=$(2))
	$$(call view_stamp,$$@,/* dfe_tile timing model at the $$* corner from $(notdir $(1))/dfe_tile.odb and its SPEF by flow/views.tcl (make $(3)) */)
endef

$(eval $(call tile_view_rules,$(TILE_DIR)/final,$(TILE_DIR)/views,tile-views))
TILE_VIEWS = $(TILE_DIR)/views/dfe_tile.lef $(TILE_CORNERS:%=$(TILE_DIR)/views/dfe_tile_%.lib)

# top
$(call stage_db,hoiho_dfe,floorplan): $(call sums,$(TOP_DIR)/synth/hoiho_dfe.v \
		$(call mode_sdc,hoiho_dfe,func) $(TILE_VIEWS) $(TOP_COMMON) flow/top_floorplan.tcl)
	$(call layout_stage,hoiho_dfe,floorplan,top_floorplan.tcl)

$(call stage_db,hoiho_dfe,scan): $(call sums,$(call stage_db,hoiho_dfe,floorplan) flow/scan_swap.tcl $(TOP_COMMON))
	$(call layout_stage,hoiho_dfe,scan,scan_swap.tcl)

$(call stage_db,hoiho_dfe,pdn): $(call sums,$(call stage_db,hoiho_dfe,scan) flow/top_pdn.tcl $(TOP_COMMON))
	$(call layout_stage,hoiho_dfe,pdn,top_pdn.tcl)

$(call stage_db,hoiho_dfe,gplace): $(call sums,$(call stage_db,hoiho_dfe,pdn) flow/gplace.tcl \
		flow/scan_stitch.tcl flow/top_chains.tcl flow/spares.tcl $(TOP_COMMON))
	$(call layout_stage,hoiho_dfe,gplace,gplace.tcl)

$(call stage_db,hoiho_dfe,place): $(call sums,$(call stage_db,hoiho_dfe,gplace) flow/place.tcl $(TOP_COMMON))
	$(call layout_stage,hoiho_dfe,place,place.tcl)

$(call stage_db,hoiho_dfe,cts): $(call sums,$(call stage_db,hoiho_dfe,place) flow/cts.tcl $(TOP_COMMON))
	$(call layout_stage,hoiho_dfe,cts,cts.tcl)

$(call stage_db,hoiho_dfe,grt): $(call sums,$(call stage_db,hoiho_dfe,cts) flow/grt.tcl $(TOP_COMMON))
	$(call layout_stage,hoiho_dfe,grt,grt.tcl)

$(call stage_db,hoiho_dfe,shift_hold): $(call sums,$(call stage_db,hoiho_dfe,grt) flow/shift_hold.tcl $(TOP_COMMON) \
		$(call mode_sdc,hoiho_dfe,shift))
	$(call layout_stage,hoiho_dfe,shift_hold,shift_hold.tcl,SDC=$(call mode_sdc,hoiho_dfe,shift))

$(call stage_db,hoiho_dfe,route): $(call sums,$(call stage_db,hoiho_dfe,shift_hold) flow/route.tcl $(TOP_COMMON))
	$(call layout_stage,hoiho_dfe,route,route.tcl)

$(TOP_DIR)/final/hoiho_dfe.spef: $(call sums,$(call stage_db,hoiho_dfe,route) flow/final.tcl $(TOP_COMMON))
	$(call layout_stage,hoiho_dfe,final,final.tcl)

$(TOP_DIR)/final/hoiho_dfe.def $(TOP_DIR)/final/hoiho_dfe.odb $(TOP_DIR)/final/hoiho_dfe.final.v: \
	$(TOP_DIR)/final/hoiho_dfe.spef ;

$(TOP_DIR)/final/hoiho_dfe.gds: $(call sums,$(TOP_DIR)/final/hoiho_dfe.def $(TILE_DIR)/final/dfe_tile.gds \
		flow/gds_merge.py)
	$(call gds_merge,$(TOP_DIR)/final/hoiho_dfe.def,$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    $(TILE_DIR)/views/dfe_tile.lef,$(TILE_DIR)/final/dfe_tile.gds,fakeregfile_128x64|fakeram7_64x256)

$(TOP_DIR)/timing_%/timing.txt: $(call sums,$(TOP_DIR)/final/hoiho_dfe.spef flow/timing.tcl \
		$(call mode_sdc,hoiho_dfe,%))
	$(call layout_stage,hoiho_dfe,timing_$*,timing.tcl,SDC=$(call mode_sdc,hoiho_dfe,$*))

# The top's Liberty sees each tile through the tile's Liberty of the same
# corner, from TILE_VIEWS.
# $(call top_view_rules,SOURCE,VIEWS,TILE_VIEWS,TARGET)
define top_view_rules
$(2)/hoiho_dfe.lef: $(call sums,$(1)/hoiho_dfe.odb flow/views.tcl)
	$$(call layout_stage,hoiho_dfe,views,views.tcl,VIEW=lef VIEW_SOURCE=$(1) VIEWS_DIR=$(2) TILE_VIEWS_DIR=$(3))
	$$(call view_stamp,$$@,$$(hash) hoiho_dfe abstract from $(notdir $(1))/hoiho_dfe.odb by flow/views.tcl (make $(4)))

$(2)/hoiho_dfe_%.lib: $(call sums,$(1)/hoiho_dfe.spef $(3)/dfe_tile_%.lib flow/views.tcl \
		$(call mode_sdc,hoiho_dfe,func))
	$$(call layout_stage,hoiho_dfe,views,views.tcl,VIEW=$$* VIEW_SOURCE=$(1) VIEWS_DIR=$(2) TILE_VIEWS_DIR=$(3))
	$$(call view_stamp,$$@,/* hoiho_dfe timing model at the $$* corner from $(notdir $(1))/hoiho_dfe.odb and its SPEF by flow/views.tcl (make $(4)) */)
endef

$(eval $(call top_view_rules,$(TOP_DIR)/final,$(TOP_DIR)/views,$(TILE_DIR)/views,top-views))
TOP_VIEWS = $(TOP_DIR)/views/hoiho_dfe.lef $(TILE_CORNERS:%=$(TOP_DIR)/views/hoiho_dfe_%.lib)

# pictures of the placed levels
define layout_picture
	@mkdir -p $(@D)
	DESIGN=$(1) DEF=$(BUILD)/$(1)/place/$(1).place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(LAYOUT_VIEWER) flow/picture.tcl > $(BUILD)/$(1)/place/picture.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$(1)/place/picture.log; exit 1; }
endef

# pictures of the routed levels
define routed_picture
	@mkdir -p $(@D)
	DESIGN=$(1) DEF=$(BUILD)/$(1)/final/$(1).def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(LAYOUT_VIEWER) flow/picture.tcl > $(BUILD)/$(1)/final/picture.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$(1)/final/picture.log; exit 1; }
endef

doc/images/dfe_tile.final.png: $(call sums,$(TILE_DIR)/final/dfe_tile.gds flow/picture.tcl $(TILE_COMMON))
	$(call routed_picture,dfe_tile)

doc/images/hoiho_dfe.final.png: $(call sums,$(TOP_DIR)/final/hoiho_dfe.gds flow/picture.tcl $(TOP_COMMON))
	$(call routed_picture,hoiho_dfe)

doc/images/dfe_tile.place.png: $(call sums,$(call stage_db,dfe_tile,place) flow/picture.tcl $(TILE_COMMON))
	$(call layout_picture,dfe_tile)

doc/images/hoiho_dfe.place.png: $(call sums,$(call stage_db,hoiho_dfe,place) flow/picture.tcl $(TOP_COMMON))
	$(call layout_picture,hoiho_dfe)

# floorplan and scan targets of the placed levels
check-floorplan-tile: $(call stage_db,dfe_tile,place)
	DESIGN=dfe_tile GRADE=$(GRADE) DEF=$(TILE_DIR)/place/dfe_tile.place.def $(LAYOUT_VIEWER) scripts/check_floorplan.tcl

check-floorplan-top: $(call stage_db,hoiho_dfe,place)
	DESIGN=hoiho_dfe GRADE=$(GRADE) DEF=$(TOP_DIR)/place/hoiho_dfe.place.def $(LAYOUT_VIEWER) scripts/check_floorplan.tcl

# A derivative's placed tile must fail the band of the level's own settings.
check-floorplan-band-negative: $(call stage_db,dfe_tile,place)
	@test -n "$(DERIVATIVE)" || { echo "FAIL check-floorplan-band-negative: GRADE names no derivative"; exit 1; }
	mkdir -p $(TILE_DIR)/negative
	if DESIGN=dfe_tile GRADE= DEF=$(TILE_DIR)/place/dfe_tile.place.def $(LAYOUT_VIEWER) scripts/check_floorplan.tcl \
	    > $(TILE_DIR)/negative/band.log 2>&1; then \
	    echo "check-floorplan-band-negative: the check passed the derivative's tile in the 1.0 GHz grade's band"; exit 1; fi
	grep "FAIL utilization" $(TILE_DIR)/negative/band.log

check-floorplan: check-floorplan-tile check-floorplan-top

tile-place: $(call stage_db,dfe_tile,place)
tile-cts: $(call stage_db,dfe_tile,cts)
tile-grt: $(call stage_db,dfe_tile,grt)
tile-route: $(call stage_db,dfe_tile,route)
tile-final: $(TILE_DIR)/final/dfe_tile.gds
tile-timing: $(TILE_DIR)/timing_func/timing.txt $(TILE_DIR)/timing_shift/timing.txt
tile-views: $(TILE_VIEWS)
top-place: $(call stage_db,hoiho_dfe,place)
top-cts: $(call stage_db,hoiho_dfe,cts)
top-grt: $(call stage_db,hoiho_dfe,grt)
top-route: $(call stage_db,hoiho_dfe,route)
top-final: $(TOP_DIR)/final/hoiho_dfe.gds
top-timing: $(TOP_DIR)/timing_func/timing.txt $(TOP_DIR)/timing_shift/timing.txt
top-views: $(TOP_VIEWS)
layout-pictures: doc/images/dfe_tile.place.png doc/images/hoiho_dfe.place.png \
	doc/images/dfe_tile.final.png doc/images/hoiho_dfe.final.png

.PHONY: check-floorplan check-floorplan-tile check-floorplan-top tile-place tile-cts tile-grt tile-route \
	tile-final tile-timing tile-views top-place top-cts top-grt top-route top-final top-timing top-views layout-pictures

# The floorplan check must fail on a tile whose first write-data pin is moved
# to the south edge.
check-floorplan-negative: $(call stage_db,dfe_tile,place)
	mkdir -p $(BUILD)/dfe_tile/negative
	awk '/^    - wr_data\[0\] /{moved=1} moved && /PLACED/{sub(/\( [0-9]+ [0-9]+ \)/, "( 26796 42 )"); moved=0} {print}' \
	    $(TILE_DIR)/place/dfe_tile.place.def > $(BUILD)/dfe_tile/negative/moved_pin.def
	test "$$(diff $(TILE_DIR)/place/dfe_tile.place.def $(BUILD)/dfe_tile/negative/moved_pin.def | grep -c '^>')" = 1
	if DESIGN=dfe_tile DEF=$(BUILD)/dfe_tile/negative/moved_pin.def $(LAYOUT_VIEWER) scripts/check_floorplan.tcl \
	    > $(BUILD)/dfe_tile/negative/check.log 2>&1; then \
	    echo "check-floorplan-negative: the check passed a moved pin"; exit 1; fi
	grep "FAIL pin_sides" $(BUILD)/dfe_tile/negative/check.log

# The spare-cell checks must fail on a tile whose control group is moved to
# the south-west corner, and on one whose spare XOR of a FIR group is LVT.
check-floorplan-spares-negative: $(call stage_db,dfe_tile,place)
	mkdir -p $(BUILD)/dfe_tile/negative
	awk '/^    - spare_ctrl_0_/{sub(/\( [0-9]+ [0-9]+ \)/, "( 2000 1350 )")} {print}' \
	    $(TILE_DIR)/place/dfe_tile.place.def > $(BUILD)/dfe_tile/negative/moved_spares.def
	test "$$(diff $(TILE_DIR)/place/dfe_tile.place.def $(BUILD)/dfe_tile/negative/moved_spares.def | grep -c '^>')" = 18
	if DESIGN=dfe_tile DEF=$(BUILD)/dfe_tile/negative/moved_spares.def $(LAYOUT_VIEWER) scripts/check_floorplan.tcl \
	    > $(BUILD)/dfe_tile/negative/moved_spares.log 2>&1; then \
	    echo "check-floorplan-spares-negative: the check passed a moved spare group"; exit 1; fi
	grep "FAIL spare_spread" $(BUILD)/dfe_tile/negative/moved_spares.log
	sed -E 's/^(    - spare_fir_0_xor2x1_0 XOR2x1_ASAP7_75t_)R /\1L /' \
	    $(TILE_DIR)/place/dfe_tile.place.def > $(BUILD)/dfe_tile/negative/lvt_spare.def
	test "$$(diff $(TILE_DIR)/place/dfe_tile.place.def $(BUILD)/dfe_tile/negative/lvt_spare.def | grep -c '^>')" = 1
	if DESIGN=dfe_tile DEF=$(BUILD)/dfe_tile/negative/lvt_spare.def $(LAYOUT_VIEWER) scripts/check_floorplan.tcl \
	    > $(BUILD)/dfe_tile/negative/lvt_spare.log 2>&1; then \
	    echo "check-floorplan-spares-negative: the check passed an LVT spare"; exit 1; fi
	grep "FAIL spare_cells" $(BUILD)/dfe_tile/negative/lvt_spare.log

.PHONY: check-floorplan-negative check-floorplan-spares-negative check-floorplan-band-negative

# Wires and cells in the routed top's spine, for the specification's sizing
# of the spine (Compact derivative). The measurement must fail on the placed
# top, which has no routed wire.
SPINE_LEFS = $(LAYOUT_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TILE_DIR)/views/dfe_tile.lef
spine_wires = $(PYTHON_EXE) scripts/spine_wires.py $(foreach lef,$(SPINE_LEFS),--lef $(lef))

spine-wires: $(TOP_DIR)/final/hoiho_dfe.def
	$(spine_wires) --def $< | tee $(TOP_DIR)/final/spine_wires.txt

spine-wires-negative: $(call stage_db,hoiho_dfe,place)
	! $(spine_wires) --def $(TOP_DIR)/place/hoiho_dfe.place.def | tee $(TOP_DIR)/place/spine_wires_negative.log
	grep -q '^FAIL spine_wires: no routed horizontal signal wire' $(TOP_DIR)/place/spine_wires_negative.log
	@echo "PASS spine-wires-negative: the placed top, without routed wires, fails the measurement"

.PHONY: spine-wires spine-wires-negative
