# Tools of the flow and their command lines

# Every tool runs on four threads, so that runs repeat and share the machine.
THREADS := 4

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(SYNTH) --version

# place and route, which takes OpenROAD's commands and Tcl scripts
PNR := laypnr
PNR_RUN := $(PNR) -threads $(THREADS) -no_splash -exit
PNR_VERSION := $(PNR) -version

# The router stamps its name and version on the first line of every LEF,
# Liberty and SDC file that it writes. The view rules put a line of their own
# there, and the hand-off constraints keep the header of their script.
PNR_VIEW_UNSTAMP := sed -i -E '1{/^(\#|\/\*) generated-by: $(PNR) /d}'
PNR_SDC_UNSTAMP := sed -i -E '1,8{/^\# generated-by: $(PNR) /d}'

# simulation
SIM := poppy
SIM_RUN := $(SIM) sim
SIM_VERSION := $(SIM) --version

# equivalence
EQUIV := eqcheck
EQUIV_VERSION := $(EQUIV) --version
EQUIV_WALL_S := 3600
EQUIV_JOBS := tools/eqcheck

# $(call synth_netlist,TOP,OUT_DIR,SDC,LIBS,LEFS,DONT_USE,RTL,BLACKBOXES)
# writes OUT_DIR/TOP.v with its reports and OUT_DIR/synth.log
define synth_netlist
	rm -rf $(2)/stages
	mkdir -p $(2)
	$(SYNTH) $(SYNTH_SCRIPT) top $(1) out $(2) threads $(THREADS) \
	    sdc $(3) sdc_dir /opt/signoff libs "$(4)" lefs "$(5)" \
	    dont_use "$(6)" rtl "$(7)" blackbox "$(8)" \
	    > $(2)/synth.log 2>&1 || { tail -n 30 $(2)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR)|FLOW-04[0-2]' $(2)/synth.log || true
endef

# $(call equiv_check,TOP,NETLIST,WORK_DIR,LIBS,RTL,BLACKBOXES,STAGES)
# proves NETLIST equal to the RTL with scan_en held at 0 and the scan outputs
# taken off both sides; writes WORK_DIR/equivalent only on a pass. An x of the
# RTL must match whatever value the netlist gives it (golden_x: free), so a
# finding of unknown values in the reference can fail the proof.
define equiv_check
	rm -rf $(3)
	mkdir -p $(3)/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) \
	    $(foreach box,$(6),--blackbox $(box)) --remove-port scan_out \
	    --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(5) \
	    > $(3)/ref.log 2>&1 || { tail -n 30 $(3)/ref.log; exit 1; }
	tclsh $(EQUIV_JOBS)/remove_ports.tcl $(1) $(2) $(3)/in/net.v scan_out
	cp -r $(7) $(3)/in/stages
	grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $(3)/in/findings.txt || true
	liberty=$$(for lib in $(4); do path=$$(realpath -e $$lib) || exit 1; printf "'%s', " $$path; done) || exit 1; \
	    sed -e "s|@LIBERTY@|$${liberty%, }|; s|@WALL@|$(EQUIV_WALL_S)|; s|@THREADS@|$(THREADS)|" \
	    $(EQUIV_JOBS)/$(1).yaml > $(3)/job.yaml
	cd "$$(realpath -e $(3))" && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; } && \
	    tail -n 3 eqcheck.out && \
	    if [ $$status -ne 0 ]; then echo "equivalence not proved (exit $$status)"; exit 1; fi
	touch $(3)/equivalent
endef

# the version line of every tool, for tools/README.rst
tool-versions:
	@$(SYNTH_VERSION)
	@$(PNR_VERSION)
	@$(SIM_VERSION)
	@$(EQUIV_VERSION)

.PHONY: tool-versions
