# Project checks beside the sign-off command, each run under build/checks
#
# Every check prints a PASS or FAIL line and fails make on FAIL. Each
# check-*-negative target feeds its check a bad input and passes only when
# the check fails on it.

include tools/sim_xcheck.mk

# An ECO's layouts are checked in a folder of their own.
CHECKS := $(BUILD)/checks$(if $(filter eco metal,$(CHECK_STAGE)),/$(CHECK_STAGE))
CHECK_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3
comma := ,
empty :=
space := $(empty) $(empty)
comma_list = $(subst $(space),$(comma),$(strip $(1)))

# The placed levels are checked unless CHECK_STAGE names the final ones or
# those of the leakage ECO (final, eco).
CHECK_STAGE ?= place
ifeq ($(CHECK_STAGE),final)
check_netlist = $(BUILD)/$(1)/final/$(1).final.v
check_def = $(BUILD)/$(1)/final/$(1).def
check_layout = $(call check_netlist,$(1)) $(call check_def,$(1))
check_spef = $(BUILD)/$(1)/final/$(1).spef
CHECK_TILE_VIEWS := $(BUILD)/dfe_tile/views
CHECK_TOP_VIEWS := $(BUILD)/hoiho_dfe/views
PARASITICS := extracted parasitics of the routed levels
CLOCK_TREE := --clock-tree
TREE_STAGE := --tree-stage final
else ifeq ($(CHECK_STAGE),eco)
check_netlist = $(BUILD)/$(1)/eco/$(1).v
check_def = $(BUILD)/$(1)/eco/$(1).def
check_layout = $(call check_netlist,$(1)) $(call check_def,$(1))
check_spef = $(BUILD)/$(1)/eco/$(1).spef
CHECK_TILE_VIEWS := $(BUILD)/dfe_tile/eco/views
CHECK_TOP_VIEWS := $(BUILD)/hoiho_dfe/eco/views
PARASITICS := extracted parasitics of the routed levels after the leakage ECO
CLOCK_TREE := --clock-tree
TREE_STAGE := --tree-stage eco
else ifeq ($(CHECK_STAGE),metal)
# metal revision 1: the top of the metal ECO over the tile of the leakage ECO
check_stage_of = $(if $(filter hoiho_dfe,$(1)),metal,eco)
check_netlist = $(BUILD)/$(1)/$(call check_stage_of,$(1))/$(1).v
check_def = $(BUILD)/$(1)/$(call check_stage_of,$(1))/$(1).def
check_layout = $(call check_netlist,$(1)) $(call check_def,$(1))
check_spef = $(BUILD)/$(1)/$(call check_stage_of,$(1))/$(1).spef
CHECK_TILE_VIEWS := $(BUILD)/dfe_tile/eco/views
CHECK_TOP_VIEWS := $(BUILD)/hoiho_dfe/metal/views
PARASITICS := extracted parasitics of the metal revision's top and the leakage ECO's tile
CLOCK_TREE := --clock-tree
TREE_STAGE := --tree-stage dfe_tile=eco --tree-stage hoiho_dfe=metal
CHECK_RTL := $(BUILD)/metal/rtl_tree
else
check_netlist = $(BUILD)/$(1)/place/$(1).place.v
check_def = $(BUILD)/$(1)/place/$(1).place.def
check_layout = $(call stage_db,$(1),place)
check_spef = $(CHECKS)/parasitics/$(1).place.spef
CHECK_TILE_VIEWS := $(BUILD)/dfe_tile/views
CHECK_TOP_VIEWS := $(BUILD)/hoiho_dfe/views
PARASITICS := placement-estimated parasitics, no routed SPEF yet
CLOCK_TREE :=
TREE_STAGE :=
endif

# kit Liberty, unpacked at run time
check_kit_libs = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach flavor,RVT LVT SLVT,\
    $(patsubst %.gz,%,$(addprefix $(CHECKS)/lib/,$(notdir $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_$(1)_nldm_*.lib*))))))
CHECK_LIBS_TT := $(call check_kit_libs,TT)
CHECK_LIBS_SS := $(call check_kit_libs,SS)
CHECK_LIBS_FF := $(call check_kit_libs,FF)
CHECK_MACRO_LIBS := $(RAM_LIB) $(REGFILE_LIB)
CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
TILE_CHECK_LEFS := $(CHECK_LEFS) $(RAM_LEF)
TOP_CHECK_LEFS := $(CHECK_LEFS) $(REGFILE_LEF) $(CHECK_TILE_VIEWS)/dfe_tile.lef

$(CHECKS)/lib/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	mkdir -p $(@D)
	gunzip -c $< > $@

$(CHECKS)/lib/%.lib: $(KIT_LIB_DIR)/%.lib
	mkdir -p $(@D)
	cp $< $@

MACRO_MODELS := tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_128x64.sv
CELL_MODELS := scripts/cells/clock_gate_latch.v

# parasitics of the placed levels, from their placement
$(CHECKS)/parasitics/dfe_tile.place.spef: $(call stage_db,dfe_tile,place) $(CHECK_LIBS_SS) scripts/estimate_spef.tcl
	mkdir -p $(@D)
	DEF=$(BUILD)/dfe_tile/place/dfe_tile.place.def SPEF=$@ LEFS="$(TILE_CHECK_LEFS)" \
	    LIBS="$(CHECK_LIBS_SS) $(RAM_LIB)" openroad -no_init -exit -threads $(THREADS) scripts/estimate_spef.tcl \
	    > $(@:.spef=.log) 2>&1 || { tail -n 20 $(@:.spef=.log); exit 1; }

$(CHECKS)/parasitics/hoiho_dfe.place.spef: $(call stage_db,hoiho_dfe,place) $(CHECK_LIBS_SS) scripts/estimate_spef.tcl
	mkdir -p $(@D)
	DEF=$(BUILD)/hoiho_dfe/place/hoiho_dfe.place.def SPEF=$@ LEFS="$(TOP_CHECK_LEFS)" \
	    LIBS="$(CHECK_LIBS_SS) $(REGFILE_LIB) $(CHECK_TILE_VIEWS)/dfe_tile_slow.lib" \
	    openroad -no_init -exit -threads $(THREADS) scripts/estimate_spef.tcl \
	    > $(@:.spef=.log) 2>&1 || { tail -n 20 $(@:.spef=.log); exit 1; }

# scan shift through every chain
scan_shift = $(CHECK_PYTHON) scripts/scan_shift.py $(foreach lib,$(CHECK_LIBS_TT) $(CHECK_MACRO_LIBS),--lib $(lib)) \
    --own-models $(CELL_MODELS) $(foreach model,$(MACRO_MODELS),--macro-model $(model)) --threads $(THREADS)

check-scan-tile: $(CHECK_LIBS_TT) $(call check_layout,dfe_tile)
	$(scan_shift) --top dfe_tile --netlist $(call check_netlist,dfe_tile) --clock clk --work $(CHECKS)/scan_shift/dfe_tile

check-scan-top: $(CHECK_LIBS_TT) $(call check_layout,dfe_tile) $(call check_layout,hoiho_dfe)
	$(scan_shift) --top hoiho_dfe --netlist $(call check_netlist,hoiho_dfe) --netlist $(call check_netlist,dfe_tile) \
	    --clock clk --clock cfg_clk --hier-block dfe_tile --work $(CHECKS)/scan_shift/hoiho_dfe

check-scan: check-scan-tile check-scan-top

check-scan-negative: $(CHECK_LIBS_TT) $(call check_layout,dfe_tile)
	rm -rf $(CHECKS)/scan_negative
	mkdir -p $(CHECKS)/scan_negative
	$(CHECK_PYTHON) scripts/break_chain.py $(call check_netlist,dfe_tile) $(CHECKS)/scan_negative/dfe_tile.v
	! $(scan_shift) --top dfe_tile --netlist $(CHECKS)/scan_negative/dfe_tile.v --clock clk \
	    --work $(CHECKS)/scan_negative/work | tee $(CHECKS)/scan_negative/check.log
	grep -q '^  simulation chain .*: FAIL$$' $(CHECKS)/scan_negative/check.log
	@echo "PASS check-scan-negative: the shift simulation fails on a chain with one SI rewired"

# four-state run from unknown registers
xcheck = $(CHECK_PYTHON) scripts/xcheck.py $(foreach model,$(MACRO_MODELS),--macro-model $(model))

# The metal revision's check, and a derivative's at every stage, runs on
# the patched RTL.
CHECK_RTL ?= $(if $(DERIVATIVE),$(METAL_RTL_TREE),rtl)

check-xcheck: $(if $(or $(filter metal,$(CHECK_STAGE)),$(DERIVATIVE)),metal-rtl-tree)
	$(xcheck) --rtl $(CHECK_RTL) --file-list $(CHECKS)/xcheck/files.f \
	    --simulator "$(call sim_four_state,$(CHECKS)/xcheck/files.f,xcheck_bench,1)"

# The ingress loses its reset, so its valid flags stay unknown.
check-xcheck-negative:
	rm -rf $(CHECKS)/xcheck_negative
	mkdir -p $(CHECKS)/xcheck_negative
	cp -r rtl $(CHECKS)/xcheck_negative/rtl
	sed -i '0,/if (!rst_n) begin/s//if (1 == 0) begin/' $(CHECKS)/xcheck_negative/rtl/top/dfe_ingress.sv
	! cmp -s rtl/top/dfe_ingress.sv $(CHECKS)/xcheck_negative/rtl/top/dfe_ingress.sv
	! $(xcheck) --rtl $(CHECKS)/xcheck_negative/rtl --file-list $(CHECKS)/xcheck_negative/files.f \
	    --simulator "$(call sim_four_state,$(CHECKS)/xcheck_negative/files.f,xcheck_bench,1)" \
	    | tee $(CHECKS)/xcheck_negative/check.log
	grep -q '^FAIL xcheck .*unknown control outputs' $(CHECKS)/xcheck_negative/check.log
	@echo "PASS check-xcheck-negative: unknown outputs are found in RTL with one reset removed"

# threshold-voltage mix
vt_mix = $(CHECK_PYTHON) scripts/vt_mix.py --macro dfe_tile --macro fakeram7_64x256 --macro fakeregfile_128x64

check-vt-mix: $(call check_layout,dfe_tile) $(call check_layout,hoiho_dfe)
	$(vt_mix) --level dfe_tile=$(call check_def,dfe_tile) --level hoiho_dfe=$(call check_def,hoiho_dfe)

check-vt-mix-negative: $(call check_layout,dfe_tile)
	mkdir -p $(CHECKS)/vt_mix_negative
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /g' $(call check_def,dfe_tile) > $(CHECKS)/vt_mix_negative/dfe_tile.def
	! $(vt_mix) --level dfe_tile=$(CHECKS)/vt_mix_negative/dfe_tile.def | tee $(CHECKS)/vt_mix_negative/check.log
	grep -q '^FAIL vt_mix: dfe_tile SLVT .*dfe_tile RVT' $(CHECKS)/vt_mix_negative/check.log
	@echo "PASS check-vt-mix-negative: a tile with its RVT cells made SLVT fails both limits"

# idle against full-load power, from the testbench's workload run on the netlists
POWER_DIR := $(CHECKS)/idle_power
POWER_WINDOWS := $(POWER_DIR)/load.window.saif $(POWER_DIR)/idle.window.saif
IDLE_POWER_LIMIT_PCT := 15

$(POWER_WINDOWS) &: $(CHECK_LIBS_TT) $(call check_layout,dfe_tile) $(call check_layout,hoiho_dfe) \
		tb/files.f tb/hoiho_dfe_tb.sv tb/hoiho_dfe_reference.sv $(MACRO_MODELS) $(CELL_MODELS) \
		scripts/idle_power.py scripts/power_harness.cpp scripts/liberty.py scripts/netlist.py
	$(CHECK_PYTHON) scripts/idle_power.py activity --bench-files tb/files.f --test workload \
	    --top-netlist $(call check_netlist,hoiho_dfe) --tile-netlist $(call check_netlist,dfe_tile) \
	    $(foreach lib,$(CHECK_LIBS_TT),--lib $(lib)) --own-models $(CELL_MODELS) \
	    $(foreach model,$(MACRO_MODELS),--macro-model $(model)) --hier-block dfe_tile \
	    --threads $(THREADS) --work $(POWER_DIR)

idle_power = $(CHECK_PYTHON) scripts/idle_power.py power \
    --top-netlist $(POWER_DIR)/hoiho_dfe.v --tile-netlist $(POWER_DIR)/dfe_tile.v \
    --top-spef $(call check_spef,hoiho_dfe) --tile-spef $(call check_spef,dfe_tile) \
    --sdc $(call mode_sdc,hoiho_dfe,func) $(foreach lib,$(CHECK_LIBS_TT) $(CHECK_MACRO_LIBS),--lib $(lib)) \
    --parasitics "$(PARASITICS)" $(CLOCK_TREE) --limit-pct $(IDLE_POWER_LIMIT_PCT)

check-idle-power: $(POWER_WINDOWS) $(call check_spef,hoiho_dfe) $(call check_spef,dfe_tile)
	$(idle_power) --load-saif $(POWER_DIR)/load.window.saif --idle-saif $(POWER_DIR)/idle.window.saif \
	    --work $(POWER_DIR)/power

# The full-load activity stands in for the idle one.
check-idle-power-negative: $(POWER_WINDOWS) $(call check_spef,hoiho_dfe) $(call check_spef,dfe_tile)
	mkdir -p $(CHECKS)/idle_power_negative
	! $(idle_power) --load-saif $(POWER_DIR)/load.window.saif --idle-saif $(POWER_DIR)/load.window.saif \
	    --work $(CHECKS)/idle_power_negative | tee $(CHECKS)/idle_power_negative/check.log
	grep -q '^FAIL idle_power hoiho_dfe: idle at 100.0%' $(CHECKS)/idle_power_negative/check.log
	@echo "PASS check-idle-power-negative: full-load activity in the idle window fails the limit"

# flat timing across the hierarchy
flat_timing = $(CHECK_PYTHON) scripts/flat_timing.py \
    --top-netlist $(call check_netlist,hoiho_dfe) --tile-netlist $(call check_netlist,dfe_tile) \
    --top-spef $(call check_spef,hoiho_dfe) \
    --corner slow=$(call comma_list,$(CHECK_LIBS_SS) $(CHECK_MACRO_LIBS)) \
    --corner fast=$(call comma_list,$(CHECK_LIBS_FF) $(CHECK_MACRO_LIBS)) \
    --mode func=$(call mode_sdc,hoiho_dfe,func) --mode shift=$(call mode_sdc,hoiho_dfe,shift) \
    --parasitics "$(PARASITICS)" $(CLOCK_TREE) --sessions $(THREADS)

check-flat-timing: $(CHECK_LIBS_SS) $(CHECK_LIBS_FF) $(call check_layout,dfe_tile) $(call check_layout,hoiho_dfe) \
		$(call check_spef,hoiho_dfe) $(call check_spef,dfe_tile)
	$(flat_timing) --tile-spef $(call check_spef,dfe_tile) --work $(CHECKS)/flat_timing

check-flat-timing-negative: $(CHECK_LIBS_SS) $(CHECK_LIBS_FF) $(call check_layout,dfe_tile) $(call check_layout,hoiho_dfe) \
		$(call check_spef,hoiho_dfe)
	mkdir -p $(CHECKS)/flat_timing_negative
	! $(flat_timing) --tile-spef $(CHECKS)/flat_timing_negative/dfe_tile.spef --work $(CHECKS)/flat_timing_negative \
	    | tee $(CHECKS)/flat_timing_negative/check.log
	grep -q '^FAIL flat_timing hoiho_dfe: missing input .*dfe_tile.spef' $(CHECKS)/flat_timing_negative/check.log
	@echo "PASS check-flat-timing-negative: a missing tile SPEF fails the check"

# port arcs of the top's Liberty views against flat timing of both levels
LIBERTY_ARCS_VIEWS ?= $(CHECK_TOP_VIEWS)
LIBERTY_ARCS_TOP_NETLIST ?= $(call check_netlist,hoiho_dfe)
LIBERTY_ARCS_TILE_NETLIST ?= $(call check_netlist,dfe_tile)
LIBERTY_ARCS_TOP_SPEF ?= $(call check_spef,hoiho_dfe)
LIBERTY_ARCS_TILE_SPEF ?= $(call check_spef,dfe_tile)
LIBERTY_ARCS_SDC ?= $(call mode_sdc,hoiho_dfe,func)
LIBERTY_ARCS_INPUTS = $(LIBERTY_ARCS_TOP_NETLIST) $(LIBERTY_ARCS_TILE_NETLIST) $(LIBERTY_ARCS_TOP_SPEF) \
    $(LIBERTY_ARCS_TILE_SPEF) $(CHECK_LIBS_SS) $(CHECK_LIBS_TT) $(CHECK_LIBS_FF) \
    $(foreach corner,slow typical fast,$(LIBERTY_ARCS_VIEWS)/hoiho_dfe_$(corner).lib)

liberty_arcs = $(CHECK_PYTHON) scripts/liberty_arcs.py --timer "$(PNR_RUN)" \
    --top-netlist $(LIBERTY_ARCS_TOP_NETLIST) --tile-netlist $(LIBERTY_ARCS_TILE_NETLIST) \
    --top-spef $(LIBERTY_ARCS_TOP_SPEF) --tile-spef $(LIBERTY_ARCS_TILE_SPEF) --sdc $(LIBERTY_ARCS_SDC) \
    --corner slow=$(call comma_list,$(CHECK_LIBS_SS) $(CHECK_MACRO_LIBS)) \
    --corner typical=$(call comma_list,$(CHECK_LIBS_TT) $(CHECK_MACRO_LIBS)) \
    --corner fast=$(call comma_list,$(CHECK_LIBS_FF) $(CHECK_MACRO_LIBS))
liberty_arcs_views = $(foreach corner,slow typical fast,--view $(corner)=$(1)/hoiho_dfe_$(corner).lib)

check-liberty-arcs: $(LIBERTY_ARCS_INPUTS)
	$(liberty_arcs) $(call liberty_arcs_views,$(LIBERTY_ARCS_VIEWS)) --work $(CHECKS)/liberty_arcs

# The fast view's late rising clock-to-output of dec_valid is made 20% slower,
# and a set of views without the typical one must fail before any timing.
check-liberty-arcs-negative: $(LIBERTY_ARCS_INPUTS)
	rm -rf $(CHECKS)/liberty_arcs_negative
	mkdir -p $(CHECKS)/liberty_arcs_negative/views
	cp $(LIBERTY_ARCS_VIEWS)/hoiho_dfe_slow.lib $(LIBERTY_ARCS_VIEWS)/hoiho_dfe_typical.lib $(CHECKS)/liberty_arcs_negative/views/
	$(CHECK_PYTHON) scripts/scale_arc.py --pin dec_valid --table cell_rise --factor 1.2 \
	    $(LIBERTY_ARCS_VIEWS)/hoiho_dfe_fast.lib $(CHECKS)/liberty_arcs_negative/views/hoiho_dfe_fast.lib
	! $(liberty_arcs) $(call liberty_arcs_views,$(CHECKS)/liberty_arcs_negative/views) \
	    --work $(CHECKS)/liberty_arcs_negative/work | tee $(CHECKS)/liberty_arcs_negative/check.log
	grep -q '^FAIL liberty_arcs hoiho_dfe: fast dec_valid late rise view' $(CHECKS)/liberty_arcs_negative/check.log
	rm $(CHECKS)/liberty_arcs_negative/views/hoiho_dfe_typical.lib
	! $(liberty_arcs) $(call liberty_arcs_views,$(CHECKS)/liberty_arcs_negative/views) \
	    --work $(CHECKS)/liberty_arcs_negative/work | tee $(CHECKS)/liberty_arcs_negative/missing.log
	grep -q '^FAIL liberty_arcs hoiho_dfe: missing input .*hoiho_dfe_typical.lib' $(CHECKS)/liberty_arcs_negative/missing.log
	awk '/^\*D_NET/ && !dropped {skip=1} !skip {print} skip && /^\*END/ {skip=0; dropped=1}' \
	    $(LIBERTY_ARCS_TOP_SPEF) > $(CHECKS)/liberty_arcs_negative/hoiho_dfe.spef
	! $(liberty_arcs) $(call liberty_arcs_views,$(LIBERTY_ARCS_VIEWS)) --top-spef $(CHECKS)/liberty_arcs_negative/hoiho_dfe.spef \
	    --work $(CHECKS)/liberty_arcs_negative/spef | tee $(CHECKS)/liberty_arcs_negative/spef.log
	grep -q 'loaded drivers without parasitics' $(CHECKS)/liberty_arcs_negative/spef/slow/flat.log
	@echo "PASS check-liberty-arcs-negative: a slowed clock-to-output arc, a missing view and a net without parasitics all fail the check"

# utilization, skew and insertion delay of each level
level_figures = $(CHECK_PYTHON) scripts/level_figures.py
TILE_FIGURE_INPUTS := $(call comma_list,$(TILE_CHECK_LEFS)):$(call comma_list,$(CHECK_LIBS_SS) $(RAM_LIB)):$(call mode_sdc,dfe_tile,func)
TOP_FIGURE_INPUTS := $(call comma_list,$(TOP_CHECK_LEFS)):$(call comma_list,$(CHECK_LIBS_SS) $(REGFILE_LIB) \
    $(CHECK_TILE_VIEWS)/dfe_tile_slow.lib):$(call mode_sdc,hoiho_dfe,func)

check-level-figures: $(CHECK_LIBS_SS) $(call check_layout,dfe_tile) $(call check_layout,hoiho_dfe)
	$(level_figures) --build $(BUILD) --work $(CHECKS)/level_figures $(TREE_STAGE) \
	    --level dfe_tile:$(TILE_FIGURE_INPUTS) --level hoiho_dfe:$(TOP_FIGURE_INPUTS)

# The placed tile is cut off after its first thousand lines.
check-level-figures-negative: $(CHECK_LIBS_SS) $(call check_layout,dfe_tile)
	rm -rf $(CHECKS)/level_figures_negative
	mkdir -p $(CHECKS)/level_figures_negative/build/dfe_tile/place
	head -n 1000 $(BUILD)/dfe_tile/place/dfe_tile.place.def \
	    > $(CHECKS)/level_figures_negative/build/dfe_tile/place/dfe_tile.place.def
	! $(level_figures) --build $(CHECKS)/level_figures_negative/build --work $(CHECKS)/level_figures_negative \
	    --level dfe_tile:$(TILE_FIGURE_INPUTS) | tee $(CHECKS)/level_figures_negative/check.log
	grep -q '^FAIL level_figures: dfe_tile place' $(CHECKS)/level_figures_negative/check.log
	@echo "PASS check-level-figures-negative: a cut placed DEF fails the measurement"

# hand-off constraints, read alone, against the block's own
handoff_sdc = $(CHECK_PYTHON) scripts/handoff_sdc.py --timer "$(PNR_RUN)" --handoff $(HANDOFF) $(SDC_GRADE:%=--grade %) \
    --corner slow=$(call comma_list,$(CHECK_LIBS_SS)) --corner typical=$(call comma_list,$(CHECK_LIBS_TT)) \
    --corner fast=$(call comma_list,$(CHECK_LIBS_FF)) $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
    --memory dfe_tile=$(RAM_LIB),$(RAM_LEF) --memory hoiho_dfe=$(REGFILE_LIB),$(REGFILE_LEF)
HANDOFF_SDC_CASES := dfe_tile.func dfe_tile.shift hoiho_dfe.func hoiho_dfe.shift

check-handoff-sdc: handoff-grade $(CHECK_LIBS_SS) $(CHECK_LIBS_TT) $(CHECK_LIBS_FF)
	$(handoff_sdc) $(foreach case,$(HANDOFF_SDC_CASES),--case $(case)) --work $(CHECKS)/handoff_sdc

# The tile's functional SDC from constraints/ stands in for its hand-off SDC.
check-handoff-sdc-negative: handoff-grade $(CHECK_LIBS_SS) $(CHECK_LIBS_TT) $(CHECK_LIBS_FF)
	rm -rf $(CHECKS)/handoff_sdc_negative
	mkdir -p $(CHECKS)/handoff_sdc_negative
	! $(handoff_sdc) --case dfe_tile.func=$(call mode_sdc,dfe_tile,func) --work $(CHECKS)/handoff_sdc_negative \
	    | tee $(CHECKS)/handoff_sdc_negative/check.log
	grep -q '^FAIL handoff_sdc: .*dfe_tile func slow: the hand-off SDC did not read (.*couldn.t read file "/opt/signoff/sdc.tcl"' \
	    $(CHECKS)/handoff_sdc_negative/check.log
	@echo "PASS check-handoff-sdc-negative: the sign-off's own SDC stops where it sources the procedure file"

# A grade's abstracts keep the size and every pin of release 1.0's committed
# ones, so that the grade drops into 1.0's place.
same_pins = $(CHECK_PYTHON) scripts/same_pins.py --label grade_pins

check-grade-pins: tile-eco top-eco
	@test -n "$(GRADE)" || { echo "FAIL grade_pins: GRADE names no grade"; exit 1; }
	$(same_pins) views/dfe_tile/dfe_tile.lef $(BUILD)/dfe_tile/eco/views/dfe_tile.lef
	$(same_pins) views/hoiho_dfe/hoiho_dfe.lef $(BUILD)/hoiho_dfe/eco/views/hoiho_dfe.lef

# The committed tile abstract with wr_data[0] moved one track east
check-grade-pins-negative:
	mkdir -p $(CHECKS)/grade_pins_negative
	awk '/^  PIN wr_data\[0\]$$/{moved=1} moved && $$1 == "RECT" {$$2 = sprintf("%.3f", $$2 + 0.144); $$4 = sprintf("%.3f", $$4 + 0.144); moved=0} {print}' \
	    views/dfe_tile/dfe_tile.lef > $(CHECKS)/grade_pins_negative/dfe_tile.lef
	! $(same_pins) views/dfe_tile/dfe_tile.lef $(CHECKS)/grade_pins_negative/dfe_tile.lef | tee $(CHECKS)/grade_pins_negative/check.log
	grep -q '^  pin wr_data\[0\] at' $(CHECKS)/grade_pins_negative/check.log
	@echo "PASS check-grade-pins-negative: an abstract with one pin moved fails the check"

PROJECT_CHECKS := check-scan check-xcheck check-vt-mix check-idle-power check-flat-timing check-level-figures \
    check-liberty-arcs $(if $(SDC_GRADE),check-grade-pins)
PROJECT_CHECK_NEGATIVES := $(addsuffix -negative,check-scan check-xcheck check-vt-mix check-idle-power \
    check-flat-timing check-level-figures check-liberty-arcs check-grade-pins)

project-checks: $(PROJECT_CHECKS)
project-check-negatives: $(PROJECT_CHECK_NEGATIVES)

.PHONY: $(PROJECT_CHECKS) $(PROJECT_CHECK_NEGATIVES) check-grade-pins check-scan-tile check-scan-top project-checks \
    project-check-negatives check-handoff-sdc check-handoff-sdc-negative
