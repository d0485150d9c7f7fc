# Hoiho-DFE build
#
# A stage reruns when the content of its inputs changes, not their dates.
# Synthesis and equivalence depend on a stamp (inputs.sha256) that holds the
# sha256 of every input file and of the stage's settings, and the layout
# stages on one checksum for each input under build/sums. Either is rewritten
# only when its content changes.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# GRADE picks the product: empty for the 1.0 GHz grade, 1100 for the 1.1 GHz
# grade and compact for the compact derivative of the 1.0 GHz grade. A
# product builds under build/GRADE from settings, design descriptions and
# sign-off configurations named after the level and the product
# (flow/dfe_tile_1100.settings.tcl, signoff/dfe_tile_compact.toml).
# A speed grade (GRADES) has constraints of its own and keeps the outline and
# pins of release 1.0; a derivative (DERIVATIVES) keeps the 1.0 GHz grade's
# constraints and has an outline and pins of its own, and ID in its base
# layers (eco/metal.mk).
GRADE ?=
GRADES := 1100
DERIVATIVES := compact
BUILD := build$(if $(GRADE),/$(GRADE))
# $(call stem,LEVEL): a level's name in the product's file names
stem = $(1)$(if $(GRADE),_$(GRADE))
# the speed grade whose constraints the product is timed with
SDC_GRADE := $(filter-out $(DERIVATIVES),$(GRADE))
# $(call mode_sdc,LEVEL,MODE): the product's constraints of a level and mode
mode_sdc = constraints/$(1)$(if $(SDC_GRADE),_$(SDC_GRADE)).$(2).sdc
# set when GRADE names a derivative
DERIVATIVE := $(filter $(DERIVATIVES),$(GRADE))
# $(call config,LEVEL,SUFFIX): the grade's sign-off configuration of a level
config = signoff/$(call stem,$(1))$(2).toml
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# the Python 3 that runs the model's tests and the project's scripts (needs pytest)
PYTHON ?= python3

include tools/tools.mk
-include flow/flow.mk
include eco/eco.mk
include eco/metal.mk

# kit: ASAP7 at the slow corner (SS, 0.63 V, 100 C), unpacked at run time
KIT := $(BUILD)/kit
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_GROUPS := AO INVBUF OA SIMPLE SEQ
kit_libs = $(foreach flavor,$(1),$(foreach group,$(KIT_GROUPS),\
    $(patsubst %.gz,%,$(addprefix $(KIT)/,$(notdir $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*))))))
SYNTH_KIT_LIBS := $(call kit_libs,RVT LVT)
EQUIV_KIT_LIBS := $(call kit_libs,RVT LVT SLVT)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

RAM_LIB := $(KIT_LIB_DIR)/fakeram7_64x256.lib
RAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
REGFILE_LIB := $(KIT_LIB_DIR)/fakeregfile_128x64.lib
REGFILE_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Every flop maps to DFFHQNx1..x3, whose scan twins SDFHx1..x3 the layout
# swaps in. Latches, other flops and the fractional drives are left out.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* SDF*

$(KIT)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	mkdir -p $(@D)
	gunzip -c $< > $@

$(KIT)/%.lib: $(KIT_LIB_DIR)/%.lib
	mkdir -p $(@D)
	cp $< $@

# RTL
PACKAGE := rtl/dfe_pkg.sv
LIB_RTL := $(sort $(wildcard rtl/lib/*.sv))
TILE_RTL := $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL := $(sort $(wildcard rtl/top/*.sv))

# $(call refresh_stamp,STAMP,FILES,SETTINGS)
define refresh_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); printf '%s\n' '$(strip $(3))'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# tile synthesis, TAPS=N for a trial with another tap count
ifdef TAPS
TILE_SYNTH := $(BUILD)/dfe_tile/synth-taps$(TAPS)
TILE_PACKAGE := $(TILE_SYNTH)/dfe_pkg.sv

$(TILE_PACKAGE): $(PACKAGE) FORCE
	mkdir -p $(@D)
	sed -E 's/(localparam int TAPS = )[0-9]+;/\1$(TAPS);/' $< > $@.new
	grep -q 'localparam int TAPS = $(TAPS);' $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
else
TILE_SYNTH := $(BUILD)/dfe_tile/synth
TILE_PACKAGE := $(PACKAGE)
endif

TILE_SDC := $(call mode_sdc,dfe_tile,func)
TILE_LIBS := $(SYNTH_KIT_LIBS) $(RAM_LIB)
TILE_LEFS := $(KIT_LEFS) $(RAM_LEF)
TILE_SOURCES := $(TILE_PACKAGE) $(LIB_RTL) $(TILE_RTL)

$(TILE_SYNTH)/inputs.sha256: FORCE $(TILE_LIBS) $(TILE_PACKAGE)
	$(call refresh_stamp,$@,$(TILE_SOURCES) $(TILE_SDC) $(TILE_LIBS) $(TILE_LEFS) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl,\
	    $(DONT_USE_CELLS) $(THREADS) $(shell $(SYNTH_VERSION)))

$(TILE_SYNTH)/dfe_tile.v: $(TILE_SYNTH)/inputs.sha256
	$(call synth_netlist,dfe_tile,$(@D),$(TILE_SDC),$(TILE_LIBS),$(TILE_LEFS),$(DONT_USE_CELLS),$(TILE_SOURCES))

synth-tile: $(TILE_SYNTH)/dfe_tile.v
	@cat $(TILE_SYNTH)/cells.txt

# top synthesis, with the tile as a black box. Synthesis takes its outputs to
# come at 400 ps and its inputs to be due at 600 ps, as the tile's budgets give.
TOP_SYNTH := $(BUILD)/hoiho_dfe/synth
TOP_SDC := $(call mode_sdc,hoiho_dfe,func)
TOP_LIBS := $(SYNTH_KIT_LIBS) $(REGFILE_LIB)
TOP_LEFS := $(KIT_LEFS) $(REGFILE_LEF)
# A derivative's top is synthesized from the ID-patched copy of the
# register port (eco/metal.mk).
TOP_SOURCES := $(PACKAGE) $(LIB_RTL) $(if $(DERIVATIVE),$(patsubst rtl/top/dfe_cfg_port.sv,$(METAL_CFG_PORT),$(TOP_RTL)),\
    $(TOP_RTL)) rtl/tile/dfe_tile.sv
TOP_BLACKBOXES := dfe_tile

$(TOP_SYNTH)/inputs.sha256: FORCE $(TOP_LIBS) $(if $(DERIVATIVE),$(METAL_CFG_PORT))
	$(call refresh_stamp,$@,$(TOP_SOURCES) $(TOP_SDC) $(TOP_LIBS) $(TOP_LEFS) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl,\
	    $(DONT_USE_CELLS) $(TOP_BLACKBOXES) $(THREADS) $(shell $(SYNTH_VERSION)))

$(TOP_SYNTH)/hoiho_dfe.v: $(TOP_SYNTH)/inputs.sha256
	$(call synth_netlist,hoiho_dfe,$(@D),$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS),$(DONT_USE_CELLS),$(TOP_SOURCES),$(TOP_BLACKBOXES))

synth-top: $(TOP_SYNTH)/hoiho_dfe.v
	@cat $(TOP_SYNTH)/cells.txt

synth: synth-tile synth-top

# equivalence of the tile's last netlist with its RTL; EQUIV_NETLIST picks
# another netlist of the tile, such as the synthesized one
EQUIV_NETLIST ?= $(BUILD)/dfe_tile/place/dfe_tile.place.v
TILE_EQUIV := $(BUILD)/dfe_tile/equiv/$(basename $(notdir $(EQUIV_NETLIST)))
TILE_EQUIV_LIBS := $(EQUIV_KIT_LIBS) $(RAM_LIB)
TILE_EQUIV_SOURCES := $(PACKAGE) $(LIB_RTL) $(TILE_RTL)

$(TILE_EQUIV)/inputs.sha256: FORCE $(EQUIV_NETLIST) $(TILE_EQUIV_LIBS) $(BUILD)/dfe_tile/synth/dfe_tile.v
	$(call refresh_stamp,$@,$(EQUIV_NETLIST) $(TILE_EQUIV_SOURCES) $(TILE_EQUIV_LIBS) $(EQUIV_JOBS)/dfe_tile.yaml \
	    $(EQUIV_JOBS)/remove_ports.tcl $(BUILD)/dfe_tile/synth/dfe_tile.v,$(EQUIV_WALL_S) $(THREADS) $(shell $(EQUIV_VERSION)))

$(TILE_EQUIV)/equivalent: $(TILE_EQUIV)/inputs.sha256
	$(call equiv_check,dfe_tile,$(EQUIV_NETLIST),$(@D),$(TILE_EQUIV_LIBS),$(TILE_EQUIV_SOURCES),,$(BUILD)/dfe_tile/synth/stages)

equiv-tile: $(TILE_EQUIV)/equivalent

# The placement stage writes the tile's netlist beside its database.
$(BUILD)/dfe_tile/place/dfe_tile.place.v: $(BUILD)/dfe_tile/place/dfe_tile.place.odb ;

# reference model
model-test:
	$(PYTHON) -m pytest -q model

# sign-off, which reads signoff/NAME.toml; each call gets its own folder
SIGNOFF := signoff run
SIGNOFF_OUT := $(BUILD)/signoff
# A whole run's checks run twelve at a time; the top's DRC windows take
# most of its time.
SIGNOFF_JOBS := 12

# A derivative's top bench reads the ID-patched copies (eco/metal.mk).
TOP_BENCH_SOURCES = $(if $(DERIVATIVE),metal-sources)

bench-tile:
	$(SIGNOFF) $(call config,dfe_tile) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_tile

bench-top: $(TOP_BENCH_SOURCES)
	$(SIGNOFF) $(call config,hoiho_dfe) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top

# The bench at other clk periods, with cfg_clk at 4 ns, for a bench that
# must serve other core periods. Each run reads copies of a level's design
# description and configuration under build/periods, with the period given
# in ps. The committed descriptions stay at 1.0 ns.
BENCH_PERIODS := 1000 0909 0800
BENCH_PERIOD_JOBS := 4
BENCH_PERIOD_RUNS := $(foreach level,tile top,$(foreach period,$(BENCH_PERIODS),bench-period-$(level)-$(period)))
run_level = $(if $(filter tile-%,$(1)),dfe_tile,hoiho_dfe)
run_period = $(lastword $(subst -, ,$(1)))

$(BENCH_PERIOD_RUNS): bench-period-%:
	$(PYTHON) scripts/bench_period.py $(call run_level,$*) $(call run_period,$*) --out $(BUILD)/periods
	$(SIGNOFF) $(BUILD)/periods/$(call run_level,$*).p$(call run_period,$*).toml --only design,bench \
	    -j $(BENCH_PERIOD_JOBS) --out $(SIGNOFF_OUT)/bench_$(subst -,_,$*)

bench-periods: $(BENCH_PERIOD_RUNS)

mutants-tile:
	$(SIGNOFF) $(call config,dfe_tile) --only mutants --out $(SIGNOFF_OUT)/mutants_tile

mutants-top: $(TOP_BENCH_SOURCES)
	$(SIGNOFF) $(call config,hoiho_dfe) --only mutants --out $(SIGNOFF_OUT)/mutants_top

# bench, coverage and mutants in one call, as CI runs them
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function-tile:
	$(SIGNOFF) $(call config,dfe_tile) --only $(FUNCTION_CHECKS) -j 6 --out $(SIGNOFF_OUT)/function_tile

function-top: $(TOP_BENCH_SOURCES)
	$(SIGNOFF) $(call config,hoiho_dfe) --only $(FUNCTION_CHECKS) -j 6 --out $(SIGNOFF_OUT)/function_top

early-tile: $(BUILD)/dfe_tile/place/dfe_tile.place.odb
	$(SIGNOFF) $(call config,dfe_tile) --early $(BUILD)/dfe_tile/place/dfe_tile.place.def --out $(SIGNOFF_OUT)/early_tile

early-top: $(TOP_SYNTH)/hoiho_dfe.v
	$(SIGNOFF) $(call config,hoiho_dfe) --early $(TOP_SYNTH)/hoiho_dfe.v --out $(SIGNOFF_OUT)/early_top

# Other groups list their targets in these variables.
BENCH_TARGETS ?= bench-tile bench-top
MODEL_TARGETS ?= model-test
CHECK_TARGETS ?= equiv-tile check-floorplan-tile check-floorplan-top check-xcheck check-vt-mix check-scan-tile
# A derivative has no metal revision yet.
METAL_SIGNOFF_TARGETS := $(if $(DERIVATIVE),,signoff-top-metal signoff-checks-metal check-metal-layers \
    check-metal-layers-negative handoff-metal check-handoff-sdc-metal)
SIGNOFF_TARGETS ?= signoff-tile signoff-tile-eco signoff-top signoff-top-eco signoff-checks \
    signoff-checks-eco handoff-grade check-handoff-sdc check-handoff-sdc-negative $(METAL_SIGNOFF_TARGETS)

# Whole sign-off of each level, the tile first: the top's check of its
# hardened blocks reads the tile's report from build/signoff/dfe_tile. The
# leakage ECO of each level has a configuration of its own. One whole run
# goes at a time, in the order tile, tile ECO, top, top ECO and the top of
# metal revision 1 (eco/metal.mk).
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which the release bars
# (make release) then compare with.
SIGNOFF_FLAGS ?=

signoff-tile: tile-final
	$(SIGNOFF) $(call config,dfe_tile) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dfe_tile

signoff-tile-eco: signoff-tile tile-eco
	$(SIGNOFF) $(call config,dfe_tile,_eco) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dfe_tile_eco

signoff-top: signoff-tile-eco top-final check-bumps $(TOP_BENCH_SOURCES)
	$(SIGNOFF) $(call config,hoiho_dfe) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/hoiho_dfe

signoff-top-eco: signoff-top top-eco $(TOP_BENCH_SOURCES)
	$(SIGNOFF) $(call config,hoiho_dfe,_eco) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/hoiho_dfe_eco

# The release bars on both ECO configurations, after make signoff: nothing
# may be open, and the figures must match runs/signoff.csv. The top's run
# reads the tile's ECO report of make signoff.
release-grade: $(TOP_BENCH_SOURCES) $(if $(DERIVATIVE),$(TOP_SYNTH)/hoiho_dfe.v)
	$(SIGNOFF) $(call config,dfe_tile,_eco) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/release_dfe_tile_eco
	$(SIGNOFF) $(call config,hoiho_dfe,_eco) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/release_hoiho_dfe_eco
	$(if $(DERIVATIVE),,$(MAKE) release-metal)

# make signoff, release and handoff serve every product, 1.0 GHz first, one
# after the other; the -grade targets serve the one that GRADE names.
ALL_GRADES := 1000 $(GRADES) $(DERIVATIVES)
grade_value = $(filter-out 1000,$(1))

release:
	$(foreach grade,$(ALL_GRADES),$(MAKE) release-grade GRADE=$(call grade_value,$(grade)) &&) true

# Draws of the sign-off DRC's windows on the ECO layouts, each run whole in
# a folder of its own; they need the ECO layouts (make tile-eco top-eco) and
# nothing of make signoff. The share of each die that the draws judged is
# counted from the window files. Each count writes every draw that it counted,
# with its windows, to $(SIGNOFF_OUT)/drc_draws_LEVEL.json; a copy of that
# under runs/excerpts/ is counted again, without its window files, for as
# long as the ECO GDS is byte for byte the one that its draws judged. Only
# draws that ran whole count; "default" is the draw of a run without --seed. To draw the
# recorded seeds again: DRC_RECORD_TILE= DRC_SEEDS_TILE="..." and the same
# for the top.
# A record that is not there yet counts as none: the first draws of a new
# layout start it.
DRC_RECORD_TILE ?= $(wildcard runs/excerpts/drc_draws_$(call stem,dfe_tile).json)
DRC_RECORD_TOP ?= $(wildcard runs/excerpts/drc_draws_$(call stem,hoiho_dfe).json)
DRC_SEEDS_TILE ?=
DRC_SEEDS_TOP ?=
# DRC_SIGNOFF_DRAW=1 counts the whole default draw of make signoff's ECO run
# (or metal run) too, if its folder is there
DRC_SIGNOFF_DRAW ?=
DRC_WINDOWS_AT_LEAST := 90
DRC_DRAW_JOBS ?= 4
drc_windows = $(PYTHON_EXE) scripts/drc_windows.py -j $(DRC_DRAW_JOBS) --at-least $(DRC_WINDOWS_AT_LEAST)
drc_seed_option = $(if $(filter default,$(1)),,--seed $(1))

drc-draws-tile: LEVEL := dfe_tile
drc-draws-tile: SEEDS = $(DRC_SEEDS_TILE)
drc-draws-tile: RECORD = $(DRC_RECORD_TILE)
drc-draws-top: LEVEL := hoiho_dfe
drc-draws-top: SEEDS = $(DRC_SEEDS_TOP)
drc-draws-top: RECORD = $(DRC_RECORD_TOP)
drc-draws-tile drc-draws-top:
	$(foreach seed,$(SEEDS),$(SIGNOFF) $(call config,$(LEVEL),_eco) --only drc $(call drc_seed_option,$(seed)) \
	    -j $(DRC_DRAW_JOBS) --out $(SIGNOFF_OUT)/drc_$(LEVEL)_seed$(seed) &&) true
	$(drc_windows) --layout $(BUILD)/$(LEVEL)/eco/$(LEVEL).gds $(RECORD:%=--recorded %) \
	    --record $(SIGNOFF_OUT)/drc_draws_$(LEVEL).json $(SEEDS:%=$(SIGNOFF_OUT)/drc_$(LEVEL)_seed%/drc) \
	    $(if $(DRC_SIGNOFF_DRAW),$(wildcard $(SIGNOFF_OUT)/$(LEVEL)_eco/drc))

# A whole die as one window file must not pass for a window.
check-drc-windows-negative: $(BUILD)/dfe_tile/eco/dfe_tile.gds
	rm -rf $(BUILD)/checks/drc_windows_negative
	mkdir -p $(BUILD)/checks/drc_windows_negative
	cp $< $(BUILD)/checks/drc_windows_negative/window0.gds
	! $(drc_windows) $(BUILD)/checks/drc_windows_negative | tee $(BUILD)/checks/drc_windows_negative/check.log
	grep -q '^FAIL drc windows: .*window0.gds' $(BUILD)/checks/drc_windows_negative/check.log
	@echo "PASS check-drc-windows-negative: a whole die read as one window fails the count"

# A draw counts only if it ran to its verdict: the default draw's windows
# without its report, and then with one window's deck report taken away,
# must both fail the count. Needs a whole draw of the tile: that of
# make signoff-tile-eco, or another named by DRC_WINDOWS_DRAW.
DRC_WINDOWS_DRAW ?= $(SIGNOFF_OUT)/dfe_tile_eco
check-drc-windows-unfinished:
	rm -rf $(BUILD)/checks/drc_windows_unfinished
	mkdir -p $(BUILD)/checks/drc_windows_unfinished/run
	cp -al $(DRC_WINDOWS_DRAW)/drc $(BUILD)/checks/drc_windows_unfinished/run/drc
	! $(drc_windows) $(BUILD)/checks/drc_windows_unfinished/run/drc | tee $(BUILD)/checks/drc_windows_unfinished/no_report.log
	grep -q '^FAIL drc windows: .*no report.json' $(BUILD)/checks/drc_windows_unfinished/no_report.log
	cp $(DRC_WINDOWS_DRAW)/report.json $(BUILD)/checks/drc_windows_unfinished/run/
	rm $(BUILD)/checks/drc_windows_unfinished/run/drc/window0.lyrdb
	! $(drc_windows) $(BUILD)/checks/drc_windows_unfinished/run/drc | tee $(BUILD)/checks/drc_windows_unfinished/no_deck.log
	grep -q '^FAIL drc windows: .*no report for window0.gds' $(BUILD)/checks/drc_windows_unfinished/no_deck.log
	@echo "PASS check-drc-windows-unfinished: a draw without its verdict or a window's deck report fails the count"

# A recorded draw counts only for the GDS that it judged: a record of that
# draw, counted again with the same GDS, must give the same windows, and with
# a GDS that differs by one byte it must fail. Needs the draw named above.
check-drc-windows-record: $(BUILD)/dfe_tile/eco/dfe_tile.gds
	rm -rf $(BUILD)/checks/drc_windows_record
	mkdir -p $(BUILD)/checks/drc_windows_record
	$(drc_windows) --layout $< --record $(BUILD)/checks/drc_windows_record/record.json \
	    $(DRC_WINDOWS_DRAW)/drc > $(BUILD)/checks/drc_windows_record/draw.log || true
	$(drc_windows) --layout $< --recorded $(BUILD)/checks/drc_windows_record/record.json \
	    > $(BUILD)/checks/drc_windows_record/recorded.log || true
	grep -e '^not judged' -e '^[A-Z]* drc windows: [0-9]' $(BUILD)/checks/drc_windows_record/draw.log | sed 's/^[A-Z]* //' > $(BUILD)/checks/drc_windows_record/draw.verdict
	grep -e '^not judged' -e '^[A-Z]* drc windows: [0-9]' $(BUILD)/checks/drc_windows_record/recorded.log | sed 's/^[A-Z]* //' > $(BUILD)/checks/drc_windows_record/recorded.verdict
	grep -q 'judged' $(BUILD)/checks/drc_windows_record/draw.verdict
	cmp $(BUILD)/checks/drc_windows_record/draw.verdict $(BUILD)/checks/drc_windows_record/recorded.verdict
	cp $< $(BUILD)/checks/drc_windows_record/other.gds
	printf '\0' >> $(BUILD)/checks/drc_windows_record/other.gds
	! $(drc_windows) --layout $(BUILD)/checks/drc_windows_record/other.gds \
	    --recorded $(BUILD)/checks/drc_windows_record/record.json | tee $(BUILD)/checks/drc_windows_record/other.log
	grep -q '^FAIL drc windows: .*another layout' $(BUILD)/checks/drc_windows_record/other.log
	@echo "PASS check-drc-windows-record: a recorded draw counts as its window files did, and not for another GDS"

# The top's drop analysis is fed at the bumps' points on its M9 straps. The
# committed map must be the one that the routed top gives.
TOP_BUMPS := $(BUILD)/hoiho_dfe/final/hoiho_dfe.bumps.toml
TOP_BUMP_MAP := signoff/$(call stem,hoiho_dfe).bumps.toml

$(TOP_BUMPS): $(BUILD)/hoiho_dfe/final/hoiho_dfe.def scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $< --out $@

check-bumps: $(TOP_BUMPS)
	@cmp $< $(TOP_BUMP_MAP) || { echo "FAIL check-bumps: $(TOP_BUMP_MAP) differs from $<"; exit 1; }
	@echo "PASS check-bumps: the committed bump map is the routed top's"

# How much of the tile's port budgets the routed top uses, for the
# specification's derivation of them (Timing budgets). The tile's mean clock
# arrival comes from its sign-off report; the result is a report, not a check.
TILE_BUDGETS := $(BUILD)/hoiho_dfe/final/tile_budgets.txt
tile_latency_ps = $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1]))["figures"]["clock_arrival_clk_func_SS_ns"]; \
    print(1000 * (value["value"] if isinstance(value, dict) else value))'

$(TILE_BUDGETS): $(BUILD)/hoiho_dfe/final/hoiho_dfe.spef $(SIGNOFF_OUT)/dfe_tile/report.json scripts/tile_budgets.tcl
	latency=$$($(tile_latency_ps) $(SIGNOFF_OUT)/dfe_tile/report.json) && \
	DESIGN=hoiho_dfe GRADE=$(GRADE) STAGE=budgets BUILD_DIR=$(BUILD)/hoiho_dfe SDC=$(call mode_sdc,hoiho_dfe,func) \
	    TILE_LATENCY_PS=$$latency OUT=$@ $(PNR_RUN) scripts/tile_budgets.tcl > $(@:.txt=.log) 2>&1 \
	    || { tail -n 20 $(@:.txt=.log); exit 1; }
	@cat $@

tile-budgets: $(TILE_BUDGETS)

# the project's own checks on the routed levels: scan shift, unknowns after
# reset, Vt mix, idle power, flat timing, the figures across the levels and
# the top's Liberty views against flat timing
signoff-checks: top-final top-views
	$(MAKE) project-checks CHECK_STAGE=final

signoff-checks-eco: top-eco
	$(MAKE) project-checks CHECK_STAGE=eco

bench: $(BENCH_TARGETS)
	@test -n "$^" || { echo "bench: no testbench run is listed in BENCH_TARGETS"; exit 1; }

model: $(MODEL_TARGETS)
	@test -n "$^" || { echo "model: no model run is listed in MODEL_TARGETS"; exit 1; }

check: $(CHECK_TARGETS)

signoff-grade: $(SIGNOFF_TARGETS)
	@test -n "$^" || { echo "signoff: no level is listed in SIGNOFF_TARGETS"; exit 1; }

signoff:
	$(foreach grade,$(ALL_GRADES),$(MAKE) signoff-grade GRADE=$(call grade_value,$(grade)) &&) true

handoff:
	$(foreach grade,$(ALL_GRADES),$(MAKE) handoff-grade $(if $(filter $(DERIVATIVES),$(grade)),,handoff-metal) \
	    GRADE=$(call grade_value,$(grade)) &&) true

FORCE:

# continuous integration, the README's test command: the function checks at
# both levels, the bench at 0.8 ns and with each grade's and derivative's
# configuration, the flow through placement, equivalence of the placed tile,
# early sign-off of every level of every grade, the floorplan targets with
# the spare cells, the derivative's tile through placement with its own
# floorplan band, and the patches, design description and bench of each
# grade's metal revision. The grades' bench runs stand in for the bench at
# 0.909 ns.
ci:
	$(MAKE) model-test
	$(MAKE) function-tile function-top
	$(MAKE) $(filter %-0800,$(BENCH_PERIOD_RUNS))
	$(foreach grade,$(GRADES) $(DERIVATIVES),$(MAKE) bench-tile bench-top GRADE=$(grade) &&) true
	$(MAKE) tile-place top-place
	$(MAKE) check-floorplan-tile check-floorplan-top check-floorplan-negative check-floorplan-spares-negative
	$(foreach grade,$(DERIVATIVES),$(MAKE) tile-place check-floorplan-tile check-floorplan-band-negative GRADE=$(grade) &&) true
	$(foreach grade,$(ALL_GRADES),$(MAKE) check-metal-patch check-metal-patch-negative \
	    $(if $(filter $(DERIVATIVES),$(grade)),,bench-top-metal) GRADE=$(call grade_value,$(grade)) &&) true
	$(MAKE) check-xcheck check-xcheck-negative check-vt-mix check-vt-mix-negative
	$(MAKE) check-scan-tile check-scan-negative
	$(MAKE) equiv-tile
	$(MAKE) early-tile early-top
	$(foreach grade,$(GRADES),$(MAKE) early-tile early-top GRADE=$(grade) &&) true

.PHONY: drc-draws-tile drc-draws-top check-drc-windows-negative check-drc-windows-unfinished synth synth-tile synth-top equiv-tile bench model check \
	signoff FORCE ci model-test bench-tile bench-top bench-periods $(BENCH_PERIOD_RUNS) mutants-tile mutants-top \
	early-tile early-top function-tile function-top \
	signoff-tile signoff-top signoff-checks check-bumps tile-budgets signoff-tile-eco signoff-top-eco signoff-checks-eco release \
	release-grade signoff-grade handoff

include scripts/checks.mk
