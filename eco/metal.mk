# Metal revision 1 of the top: the ID register at 0x52
#
# The grade's RTL patch and bench patch are applied to copies under
# $(BUILD)/metal, which the designs/hoiho_dfe*_metal.json descriptions read.
# The frozen RTL and bench stay as they are.

METAL := $(BUILD)/metal
METAL_RTL_PATCH := eco/$(call stem,id_register).rtl.patch
METAL_TB_PATCH := eco/$(call stem,id_register).tb.patch
METAL_CFG_PORT := $(METAL)/rtl/top/dfe_cfg_port.sv
METAL_BENCH_FILES := tb/hoiho_dfe_tb.sv tb/hoiho_dfe_reference.sv
METAL_BENCH := $(addprefix $(METAL)/,$(METAL_BENCH_FILES))
METAL_ID_VALUE_1100 := 0xd511
# The compact derivative carries ID in its base layers, from the same kind of
# patched copies: its top is synthesized from them (Makefile, TOP_SOURCES).
METAL_ID_VALUE_compact := 0xd521
METAL_ID_VALUE := $(if $(GRADE),$(METAL_ID_VALUE_$(GRADE)),0xd501)

# $(call apply_patch,PATCH,FROM,WORK_DIR,FILES) copies FILES from folder FROM
# into WORK_DIR and applies PATCH there with patch -p1. It fails unless every
# hunk applies at its own line numbers and the patch touches no other file.
# patch accepts a hunk at an offset without fuzz, so its log must name the
# patched files and nothing else.
apply_patch = rm -rf $(3) && mkdir -p $(3) && \
    for file in $(4); do mkdir -p $(3)/$$(dirname $$file) && cp $(2)/$$file $(3)/$$file || exit 1; done && \
    patch -d $(3) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- < $(1) > $(3)/patch.log 2>&1 && \
    grep -q '^patching file ' $(3)/patch.log && \
    ! grep -q -v -x -F $(foreach file,$(4),-e 'patching file $(file)') $(3)/patch.log \
    || { cat $(3)/patch.log; echo "FAIL $(1) does not apply cleanly to $(4)"; exit 1; }

# The bench patch comes with the bench's tests of ID. Until it is there, the
# bench target fails, and no bench copy is left for the sign-off to read.
$(METAL_RTL_PATCH) $(METAL_TB_PATCH):
	@rm -f $(if $(filter $@,$(METAL_TB_PATCH)),$(METAL_BENCH),$(METAL_CFG_PORT))
	@echo "FAIL metal: $@ does not exist, so the $(if $(filter $@,$(METAL_TB_PATCH)),bench,RTL) of metal revision 1 cannot be made"
	@exit 1

# patched copies
$(METAL_CFG_PORT): $(call sums,rtl/top/dfe_cfg_port.sv $(METAL_RTL_PATCH))
	$(call apply_patch,$(METAL_RTL_PATCH),.,$(METAL)/patch_rtl,rtl/top/dfe_cfg_port.sv)
	mkdir -p $(@D)
	mv $(METAL)/patch_rtl/rtl/top/dfe_cfg_port.sv $@

$(METAL_BENCH) &: $(call sums,$(METAL_BENCH_FILES) $(METAL_TB_PATCH))
	$(call apply_patch,$(METAL_TB_PATCH),.,$(METAL)/patch_tb,$(METAL_BENCH_FILES))
	mkdir -p $(METAL)/tb
	for file in $(METAL_BENCH_FILES); do mv $(METAL)/patch_tb/$$file $(METAL)/$$file || exit 1; done

metal-rtl: $(METAL_CFG_PORT)
metal-tb: $(METAL_BENCH)
metal-sources: metal-rtl metal-tb

# Synthesis of the patched top, with the recipe, libraries, constraints and
# black box of the base top's (synth-top in the Makefile). The Makefile sets
# those variables after it includes this file, so the kit libraries are named
# in a second expansion of the stamp's prerequisites.
METAL_SYNTH := $(BUILD)/hoiho_dfe/metal_synth
METAL_SOURCES = $(patsubst rtl/top/dfe_cfg_port.sv,$(METAL_CFG_PORT),$(TOP_SOURCES))

.SECONDEXPANSION:

$(METAL_SYNTH)/inputs.sha256: FORCE $$(TOP_LIBS) $(METAL_CFG_PORT)
	$(if $(filter $(METAL_CFG_PORT),$(METAL_SOURCES)),,$(error TOP_SOURCES has no rtl/top/dfe_cfg_port.sv to replace))
	$(call refresh_stamp,$@,$(METAL_SOURCES) $(TOP_SDC) $(TOP_LIBS) $(TOP_LEFS) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl,\
	    $(DONT_USE_CELLS) $(TOP_BLACKBOXES) $(THREADS) $(shell $(SYNTH_VERSION)))

$(METAL_SYNTH)/hoiho_dfe.v: $(METAL_SYNTH)/inputs.sha256
	$(call synth_netlist,hoiho_dfe,$(@D),$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS),$(DONT_USE_CELLS),$(METAL_SOURCES),$(TOP_BLACKBOXES))

synth-top-metal: $(METAL_SYNTH)/hoiho_dfe.v
	@cat $(METAL_SYNTH)/cells.txt

# The patched port may differ from the frozen one by the grade's ID lines only.
metal_patch_check = $(PYTHON) scripts/metal_patch.py --base rtl/top/dfe_cfg_port.sv --patched $(1) --id $(2)

check-metal-patch: $(METAL_CFG_PORT)
	$(call metal_patch_check,$<,$(METAL_ID_VALUE))

# Three bad inputs: a scratch patch that also moves COMMIT to 0x53 must fail
# the check, and so must the other grade's ID. The grade's patch on a port
# with one more line at its head must fail to apply.
METAL_NEGATIVE := $(BUILD)/checks/metal_patch_negative
METAL_OTHER_PATCH := eco/id_register$(if $(GRADE),,_1100).rtl.patch

check-metal-patch-negative: $(METAL_CFG_PORT) $(METAL_OTHER_PATCH)
	rm -rf $(METAL_NEGATIVE)
	mkdir -p $(METAL_NEGATIVE)/a/rtl/top $(METAL_NEGATIVE)/b/rtl/top
	cp rtl/top/dfe_cfg_port.sv $(METAL_NEGATIVE)/a/rtl/top/
	sed "s/COMMIT_ADDR = 8'h50;/COMMIT_ADDR = 8'h53;/" $(METAL_CFG_PORT) > $(METAL_NEGATIVE)/b/rtl/top/dfe_cfg_port.sv
	cd $(METAL_NEGATIVE) && ! diff -u a/rtl/top/dfe_cfg_port.sv b/rtl/top/dfe_cfg_port.sv > scratch.patch
	$(call apply_patch,$(METAL_NEGATIVE)/scratch.patch,.,$(METAL_NEGATIVE)/scratch,rtl/top/dfe_cfg_port.sv)
	! $(call metal_patch_check,$(METAL_NEGATIVE)/scratch/rtl/top/dfe_cfg_port.sv,$(METAL_ID_VALUE)) \
	    | tee $(METAL_NEGATIVE)/scratch.log
	grep -q "^  line .* added: .*COMMIT_ADDR = 8'h53;" $(METAL_NEGATIVE)/scratch.log
	grep -q '^FAIL check-metal-patch: ' $(METAL_NEGATIVE)/scratch.log
	$(call apply_patch,$(METAL_OTHER_PATCH),.,$(METAL_NEGATIVE)/other,rtl/top/dfe_cfg_port.sv)
	! $(call metal_patch_check,$(METAL_NEGATIVE)/other/rtl/top/dfe_cfg_port.sv,$(METAL_ID_VALUE)) \
	    | tee $(METAL_NEGATIVE)/other.log
	grep -q '^FAIL check-metal-patch: ' $(METAL_NEGATIVE)/other.log
	mkdir -p $(METAL_NEGATIVE)/shifted/rtl/top
	{ echo '// one more line'; cat rtl/top/dfe_cfg_port.sv; } > $(METAL_NEGATIVE)/shifted/rtl/top/dfe_cfg_port.sv
	! ( $(call apply_patch,$(METAL_RTL_PATCH),$(METAL_NEGATIVE)/shifted,$(METAL_NEGATIVE)/offset,rtl/top/dfe_cfg_port.sv) ) \
	    | tee $(METAL_NEGATIVE)/offset.log
	grep -q '^Hunk #1 succeeded at .* (offset 1 line)' $(METAL_NEGATIVE)/offset.log
	grep -q '^FAIL .* does not apply cleanly' $(METAL_NEGATIVE)/offset.log
	@echo "PASS check-metal-patch-negative: a patch that changes COMMIT_ADDR and the other grade's ID fail the check, and an offset hunk fails to apply"

.PHONY: metal-rtl metal-tb metal-sources synth-top-metal check-metal-patch check-metal-patch-negative

# Metal ECO of the released top: the leakage ECO's database, rewired on its
# spare cells (eco/metal.tcl). The tile stays the leakage ECO's.
$(TOP_DIR)/metal/hoiho_dfe.spef: $(call sums,$(TOP_DIR)/eco/hoiho_dfe.odb $(TILE_ECO_VIEWS) eco/metal.tcl eco/metal_wires.tcl $(TOP_COMMON))
	$(if $(PNR_RUN),,$(error PNR_RUN is not set, see tools/tools.mk))
	@mkdir -p $(@D)
	DESIGN=hoiho_dfe GRADE=$(GRADE) STAGE=metal BUILD_DIR=$(TOP_DIR) PNR_HOOKS=$(PNR_HOOKS) START=$(TOP_DIR)/eco/hoiho_dfe \
	OUT_DIR=$(TOP_DIR)/metal ID_VALUE=$(METAL_ID_VALUE) TILE_VIEWS_DIR=$(TILE_DIR)/eco/views \
	$(STAGE_TIME) -o $(TOP_DIR)/metal/hoiho_dfe.time $(PNR_RUN) eco/metal.tcl > $(TOP_DIR)/metal/hoiho_dfe.log 2>&1 \
	    || { tail -n 40 $(TOP_DIR)/metal/hoiho_dfe.log; exit 1; }
	@grep -E '^eco: [0-9]+ spares' $(TOP_DIR)/metal/hoiho_dfe.log
	@echo "hoiho_dfe metal: `cat $(TOP_DIR)/metal/hoiho_dfe.time`"

$(TOP_DIR)/metal/hoiho_dfe.def $(TOP_DIR)/metal/hoiho_dfe.odb $(TOP_DIR)/metal/hoiho_dfe.v: $(TOP_DIR)/metal/hoiho_dfe.spef ;

$(TOP_DIR)/metal/hoiho_dfe.gds: $(call sums,$(TOP_DIR)/metal/hoiho_dfe.def $(TILE_DIR)/eco/dfe_tile.gds \
		$(TILE_DIR)/eco/views/dfe_tile.lef flow/gds_merge.py)
	$(call gds_merge,$(TOP_DIR)/metal/hoiho_dfe.def,$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    $(TILE_DIR)/eco/views/dfe_tile.lef,$(TILE_DIR)/eco/dfe_tile.gds,fakeregfile_128x64|fakeram7_64x256)

$(eval $(call top_view_rules,$(TOP_DIR)/metal,$(TOP_DIR)/metal/views,$(TILE_DIR)/eco/views,top-metal))
TOP_METAL_VIEWS = $(TOP_DIR)/metal/views/hoiho_dfe.lef $(TILE_CORNERS:%=$(TOP_DIR)/metal/views/hoiho_dfe_%.lib)

top-metal: $(TOP_DIR)/metal/hoiho_dfe.gds $(TOP_METAL_VIEWS)

.PHONY: top-metal

# The whole RTL of revision 1, for checks that read a folder of it
METAL_RTL_TREE := $(METAL)/rtl_tree

$(METAL_RTL_TREE)/top/dfe_cfg_port.sv: $(METAL_CFG_PORT) $(call sums,$(sort $(wildcard rtl/*.sv rtl/*/*.sv)))
	rm -rf $(METAL_RTL_TREE)
	mkdir -p $(METAL_RTL_TREE)
	cp -r rtl/. $(METAL_RTL_TREE)/
	cp $(METAL_CFG_PORT) $@

metal-rtl-tree: $(METAL_RTL_TREE)/top/dfe_cfg_port.sv

.PHONY: metal-rtl-tree

# Release 1.2's metal layout, built again from the release's own ECO script
# and flow, for the comparisons with the present one. Its GDS must be byte
# for byte the one whose DRC draws are recorded, which same_windows.py checks.
METAL_RELEASE := 75bf4c1
METAL_RELEASE_DIR := $(TOP_DIR)/metal_1_2
METAL_RELEASE_RECORD := runs/excerpts/release_1_2.drc_draws_$(call stem,hoiho_dfe)_metal.json

$(METAL_RELEASE_DIR)/hoiho_dfe.def: $(call sums,$(TOP_DIR)/eco/hoiho_dfe.odb $(TILE_ECO_VIEWS))
	$(if $(PNR_RUN),,$(error PNR_RUN is not set, see tools/tools.mk))
	rm -rf $(@D)
	mkdir -p $(@D)/source
	git archive $(METAL_RELEASE) eco/metal.tcl flow | tar -x -C $(@D)/source
	DESIGN=hoiho_dfe GRADE=$(GRADE) STAGE=metal_1_2 BUILD_DIR=$(TOP_DIR) PNR_HOOKS=$(PNR_HOOKS) START=$(TOP_DIR)/eco/hoiho_dfe \
	OUT_DIR=$(@D) ID_VALUE=$(METAL_ID_VALUE) TILE_VIEWS_DIR=$(TILE_DIR)/eco/views \
	$(PNR_RUN) $(@D)/source/eco/metal.tcl > $(@D)/hoiho_dfe.log 2>&1 || { tail -n 40 $(@D)/hoiho_dfe.log; exit 1; }

$(METAL_RELEASE_DIR)/hoiho_dfe.gds: $(METAL_RELEASE_DIR)/hoiho_dfe.def $(TILE_DIR)/eco/dfe_tile.gds
	$(call gds_merge,$<,$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    $(TILE_DIR)/eco/views/dfe_tile.lef,$(TILE_DIR)/eco/dfe_tile.gds,fakeregfile_128x64|fakeram7_64x256)

# Layers and nets that the ECO changed, from the two DEF files: every other
# net must keep its shapes, and the configuration's frozen layers theirs.
# The release 1.2 layout, whose router moved other nets, must fail it.
metal_layers = $(PYTHON_EXE) scripts/eco_layers.py --before $(TOP_DIR)/eco/hoiho_dfe.def --after $(1) \
    --own $(2) --others-kept --frozen $(call config,hoiho_dfe,_metal)

check-metal-layers: $(TOP_DIR)/metal/hoiho_dfe.def
	$(call metal_layers,$<,$(TOP_DIR)/metal/reports/metal_eco.txt) --out $(TOP_DIR)/metal/reports/eco_layers.txt

check-metal-layers-negative: $(METAL_RELEASE_DIR)/hoiho_dfe.def
	mkdir -p $(BUILD)/checks
	! $(call metal_layers,$<,$(METAL_RELEASE_DIR)/reports/metal_eco.txt) | tee $(BUILD)/checks/metal_layers_negative.log
	grep -q '^FAIL eco layers: .* nets that are not the ECO.s own changed' $(BUILD)/checks/metal_layers_negative.log
	@echo "PASS check-metal-layers-negative: release 1.2's metal layout, which moved other nets, fails the check"

.PHONY: check-metal-layers check-metal-layers-negative

# Windows whose shapes are the same in release 1.2's metal GDS and the
# present one keep the judgement of the release's draws (drc-draws-top-metal).
METAL_SAME_WINDOWS = $(SIGNOFF_OUT)/same_windows_$(call stem,hoiho_dfe)_metal.json

metal-same-windows: $(METAL_RELEASE_DIR)/hoiho_dfe.gds $(TOP_DIR)/metal/hoiho_dfe.gds
	mkdir -p $(SIGNOFF_OUT)
	$(PYTHON_EXE) scripts/same_windows.py --before $< --after $(TOP_DIR)/metal/hoiho_dfe.gds \
	    --record $(METAL_RELEASE_RECORD) --out $(METAL_SAME_WINDOWS)

# Bad inputs: one box added in window 20,10 must change that window alone, a
# layout other than the recorded one must fail as the layout before, and a
# comparison of another layout must fail the count.
SAME_WINDOWS_NEGATIVE := $(BUILD)/checks/same_windows_negative

check-same-windows-negative: $(METAL_RELEASE_DIR)/hoiho_dfe.gds
	rm -rf $(SAME_WINDOWS_NEGATIVE)
	mkdir -p $(SAME_WINDOWS_NEGATIVE)
	$(PYTHON_EXE) -c "import klayout.db as db, json, sys; \
	    grid = json.load(open('$(METAL_RELEASE_RECORD)')); layout = db.Layout(); layout.read('$<'); top = layout.top_cell(); \
	    x = 20.5 * grid['die_um'][0] / grid['grid'][0]; y = 10.5 * grid['die_um'][1] / grid['grid'][1]; \
	    top.shapes(layout.layer(30, 0)).insert(db.DBox(x, y, x + 0.5, y + 0.018)); \
	    options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; \
	    layout.write('$(SAME_WINDOWS_NEGATIVE)/box.gds', options)"
	$(PYTHON_EXE) scripts/same_windows.py --before $< --after $(SAME_WINDOWS_NEGATIVE)/box.gds \
	    --record $(METAL_RELEASE_RECORD) --out $(SAME_WINDOWS_NEGATIVE)/box.json | tee $(SAME_WINDOWS_NEGATIVE)/box.log
	grep -q ' 1 of [0-9]* windows changed: 20,10$$' $(SAME_WINDOWS_NEGATIVE)/box.log
	! $(PYTHON_EXE) scripts/same_windows.py --before $(SAME_WINDOWS_NEGATIVE)/box.gds --after $< \
	    --record $(METAL_RELEASE_RECORD) --out $(SAME_WINDOWS_NEGATIVE)/other.json | tee $(SAME_WINDOWS_NEGATIVE)/other.log
	grep -q '^FAIL same windows: .* is not the layout that' $(SAME_WINDOWS_NEGATIVE)/other.log
	! $(PYTHON_EXE) scripts/drc_windows.py --layout $< --recorded $(METAL_RELEASE_RECORD) \
	    --carry $(SAME_WINDOWS_NEGATIVE)/box.json | tee $(SAME_WINDOWS_NEGATIVE)/carry.log
	grep -q '^FAIL drc windows: .* compares another layout' $(SAME_WINDOWS_NEGATIVE)/carry.log
	@echo "PASS check-same-windows-negative: one added box changes its window alone, another layout before fails, and so does a comparison of another layout"

.PHONY: metal-same-windows check-same-windows-negative

# floorplan and scan targets of the metal revision's top; the spares that the
# ECO wired are named by its report
check-floorplan-metal: $(TOP_DIR)/metal/hoiho_dfe.def
	DESIGN=hoiho_dfe DEF=$< SPARES_USED=$(TOP_DIR)/metal/reports/metal_eco.txt \
	    $(LAYOUT_VIEWER) scripts/check_floorplan.tcl

.PHONY: check-floorplan-metal

# Hand-off set of metal revision 1, beside revision 0's: the metal ECO's top
# with the leakage ECO's tile, and constraints of the top written on the
# metal revision's layout.
HANDOFF_METAL := $(BUILD)/handoff_metal
TOP_METAL_SDCS = $(foreach corner,$(TILE_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
    $(TOP_DIR)/handoff_sdc_metal/hoiho_dfe_$(corner).$(mode).sdc))
TOP_METAL_SDC_INPUTS = $(TOP_DIR)/metal/hoiho_dfe.odb $(TOP_DIR)/metal/hoiho_dfe.spef $(TILE_ECO_VIEWS) \
    eco/handoff_sdc.tcl $(TOP_COMMON) $(foreach mode,$(HANDOFF_MODES),$(call mode_sdc,hoiho_dfe,$(mode))) /opt/signoff/sdc.tcl

$(TOP_DIR)/handoff_sdc_metal/inputs.sha256: FORCE $(TOP_DIR)/metal/hoiho_dfe.spef $(TILE_ECO_VIEWS)
	$(call refresh_stamp,$@,$(TOP_METAL_SDC_INPUTS),$(shell $(PNR_VERSION)))

$(TOP_DIR)/handoff_sdc_metal/hoiho_dfe_%.sdc: $(TOP_DIR)/handoff_sdc_metal/inputs.sha256
	$(call handoff_sdc_stage,hoiho_dfe,STAGE=handoff_sdc_metal SOURCE_STAGE=metal TILE_VIEWS_DIR=$(TILE_DIR)/eco/views)

handoff-metal: tile-eco top-metal $(call handoff_sdc_files,dfe_tile) $(TOP_METAL_SDCS)
	rm -rf $(HANDOFF_METAL)
	mkdir -p $(HANDOFF_METAL)/dfe_tile $(HANDOFF_METAL)/hoiho_dfe
	cp $(TILE_DIR)/eco/dfe_tile.gds $(TILE_DIR)/eco/dfe_tile.v $(TILE_DIR)/eco/views/dfe_tile.lef $(HANDOFF_METAL)/dfe_tile/
	cp $(TOP_DIR)/metal/hoiho_dfe.gds $(TOP_DIR)/metal/hoiho_dfe.v $(TOP_DIR)/metal/views/hoiho_dfe.lef $(HANDOFF_METAL)/hoiho_dfe/
	for corner in $(TILE_CORNERS); do \
	    cp $(TILE_DIR)/eco/views/dfe_tile_$$corner.lib $(HANDOFF_METAL)/dfe_tile/ && \
	    cp $(TILE_DIR)/eco/dfe_tile.spef $(HANDOFF_METAL)/dfe_tile/dfe_tile_$$corner.spef && \
	    cp $(TOP_DIR)/metal/views/hoiho_dfe_$$corner.lib $(HANDOFF_METAL)/hoiho_dfe/ && \
	    cp $(TOP_DIR)/metal/hoiho_dfe.spef $(HANDOFF_METAL)/hoiho_dfe/hoiho_dfe_$$corner.spef || exit 1; \
	    for mode in $(HANDOFF_MODES); do \
	        cp $(TILE_DIR)/handoff_sdc/dfe_tile_$$corner.$$mode.sdc $(HANDOFF_METAL)/dfe_tile/ && \
	        cp $(TOP_DIR)/handoff_sdc_metal/hoiho_dfe_$$corner.$$mode.sdc $(HANDOFF_METAL)/hoiho_dfe/ || exit 1; \
	    done; \
	done
	cd $(HANDOFF_METAL) && { echo "metal revision 1, ID $(METAL_ID_VALUE)"; \
	    echo "commit $$(git -C $(CURDIR) rev-parse HEAD)$$(git -C $(CURDIR) diff --quiet HEAD -- . \
	    ':!runs/signoff.csv' || echo ' with local changes')"; \
	    find . -type f ! -name MANIFEST | sort | xargs sha256sum; } > MANIFEST
	@cat $(HANDOFF_METAL)/MANIFEST

check-handoff-sdc-metal: handoff-metal $(CHECK_LIBS_SS) $(CHECK_LIBS_TT) $(CHECK_LIBS_FF)
	$(subst --handoff $(HANDOFF),--handoff $(HANDOFF_METAL),$(handoff_sdc)) $(foreach case,$(HANDOFF_SDC_CASES),--case $(case)) \
	    --work $(CHECKS)/handoff_sdc_metal

# Views of the metal revision, committed beside revision 0's
update-views-metal: top-metal
	mkdir -p views/$(call stem,hoiho_dfe)_metal
	for file in hoiho_dfe.lef $(TILE_CORNERS:%=hoiho_dfe_%.lib); do \
	    cp $(TOP_DIR)/metal/views/$$file views/$(call stem,hoiho_dfe)_metal/$$file || exit 1; done

# sign-off of the metal revision, after the leakage ECO's
signoff-top-metal: signoff-top-eco top-metal synth-top-metal metal-sources
	$(SIGNOFF) $(call config,hoiho_dfe,_metal) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/hoiho_dfe_metal

signoff-checks-metal: top-metal
	$(MAKE) project-checks check-floorplan-metal CHECK_STAGE=metal

# The release bars need the patched copies and the synthesized netlist of
# the revision, which make signoff builds before them.
release-metal: synth-top-metal metal-sources
	$(SIGNOFF) $(call config,hoiho_dfe,_metal) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/release_hoiho_dfe_metal

.PHONY: handoff-metal check-handoff-sdc-metal update-views-metal signoff-top-metal signoff-checks-metal release-metal

# lock, design description and bench of the metal revision, on the patched
# copies
bench-top-metal: metal-sources
	$(SIGNOFF) $(call config,hoiho_dfe,_metal) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top_metal

.PHONY: bench-top-metal

# Draws of the sign-off DRC's windows on the metal revision's top, as
# drc-draws-top does on the leakage ECO's (Makefile). Besides the share of
# the die, every window that holds a net which the ECO changed (its wires
# before or after, scripts/eco_windows.py on the two DEF files) must be among
# those judged. The recipe reads the built layouts and rebuilds nothing.
DRC_RECORD_METAL ?= $(wildcard runs/excerpts/drc_draws_$(call stem,hoiho_dfe)_metal.json)
DRC_SEEDS_METAL ?=
METAL_ECO_WINDOWS = $(SIGNOFF_OUT)/eco_windows_$(call stem,hoiho_dfe)_metal.txt

metal-eco-windows:
	$(PYTHON_EXE) scripts/eco_windows.py --before $(TOP_DIR)/eco/hoiho_dfe.def --after $(TOP_DIR)/metal/hoiho_dfe.def \
	    --out $(METAL_ECO_WINDOWS) --nets $(METAL_ECO_WINDOWS:.txt=.nets)

drc-draws-top-metal: metal-eco-windows $(if $(DRC_RECORD_METAL),,metal-same-windows)
	$(foreach seed,$(DRC_SEEDS_METAL),$(SIGNOFF) $(call config,hoiho_dfe,_metal) --only drc $(call drc_seed_option,$(seed)) \
	    -j $(DRC_DRAW_JOBS) --out $(SIGNOFF_OUT)/drc_hoiho_dfe_metal_seed$(seed) &&) true
	$(drc_windows) --layout $(TOP_DIR)/metal/hoiho_dfe.gds \
	    $(if $(DRC_RECORD_METAL),--recorded $(DRC_RECORD_METAL),--recorded $(METAL_RELEASE_RECORD) --carry $(METAL_SAME_WINDOWS)) \
	    --must-judge $(METAL_ECO_WINDOWS) --record $(SIGNOFF_OUT)/drc_draws_hoiho_dfe_metal.json \
	    $(DRC_SEEDS_METAL:%=$(SIGNOFF_OUT)/drc_hoiho_dfe_metal_seed%/drc) \
	    $(if $(DRC_SIGNOFF_DRAW),$(wildcard $(SIGNOFF_OUT)/hoiho_dfe_metal/drc))

# The revision-0 top (the leakage ECO's) shares its base layers with the
# metal revision: its own draws are counted here, with no bar.
drc-windows-top-rev0:
	$(PYTHON_EXE) scripts/drc_windows.py -j $(DRC_DRAW_JOBS) --at-least 0 $(SIGNOFF_OUT)/hoiho_dfe_eco/drc

# Bad inputs of the two scripts: a list that holds a window that the draw
# did not judge must fail the count, and two equal DEF files must fail
# eco_windows.py, which finds no changed net. Needs the release run's whole
# draw of the metal revision.
METAL_WINDOWS_NEGATIVE := $(BUILD)/checks/eco_windows_negative
check-eco-windows-negative:
	rm -rf $(METAL_WINDOWS_NEGATIVE)
	mkdir -p $(METAL_WINDOWS_NEGATIVE)
	! $(PYTHON_EXE) scripts/eco_windows.py --before $(TOP_DIR)/metal/hoiho_dfe.def --after $(TOP_DIR)/metal/hoiho_dfe.def \
	    --out $(METAL_WINDOWS_NEGATIVE)/same.txt | tee $(METAL_WINDOWS_NEGATIVE)/same.log
	grep -q '^FAIL eco windows: no net differs' $(METAL_WINDOWS_NEGATIVE)/same.log
	$(PYTHON_EXE) scripts/drc_windows.py --at-least 0 $(SIGNOFF_OUT)/hoiho_dfe_metal/drc \
	    | sed -n 's/^not judged (column, row): \([0-9]*,[0-9]*\).*/\1/p' > $(METAL_WINDOWS_NEGATIVE)/unjudged.txt
	test -s $(METAL_WINDOWS_NEGATIVE)/unjudged.txt
	! $(PYTHON_EXE) scripts/drc_windows.py --at-least 0 --must-judge $(METAL_WINDOWS_NEGATIVE)/unjudged.txt \
	    $(SIGNOFF_OUT)/hoiho_dfe_metal/drc | tee $(METAL_WINDOWS_NEGATIVE)/must.log
	grep -q '^FAIL drc windows: .* 1 of 1 windows that must be judged are not' $(METAL_WINDOWS_NEGATIVE)/must.log
	@echo "PASS check-eco-windows-negative: equal layouts give no ECO window, and an unjudged window that must be judged fails the count"

.PHONY: metal-eco-windows drc-draws-top-metal drc-windows-top-rev0 check-eco-windows-negative
