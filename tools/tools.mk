# ============================================================================
# tools.mk   tool commands and the recipes that name a tool
# ============================================================================

TOP            ?= lifou_smc
DESIGN_JSON    ?= design.json

# ============================================================================
# Tool commands
# ============================================================================

SYNTH          := gatesyn
PNR            := laypnr
SIM            := poppy
EQUIV          := eqcheck

SYNTH_THREADS  ?= 4
PNR_THREADS    ?= 8
SIM_THREADS    ?= 4
EQ_THREADS     ?= 4

# Place and route: append -log FILE SCRIPT.tcl. The script sees OpenROAD's Tcl.
PNR_RUN         = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# Options of laypnr's own that the layout scripts take, sourced by them.
PNR_HOOKS      := tools/pnr_hooks.tcl

# Simulation: compile and run in one call, four-state; exits 1 on $error.
SIM_RUN         = $(SIM) sim --threads $(SIM_THREADS)
SIM_VERILATE    = $(SIM) verilate

# Netlists, and the kit cells of the RTL, run on the kit's own models with a
# unit delay on every flop and none on the logic, so that no clock buffer
# races the data. $(call sim_cells,TOP) is followed by the files.
SIM_CELL_MODELS = $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v \
                  $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
sim_cells       = $(SIM_RUN) --timescale 1ns/1ps -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 \
                  --top $(1) $(SIM_CELL_MODELS)

# ============================================================================
# Kit views
# ============================================================================

PDK_ROOT       ?= /opt/pdk
KIT_REF        := $(PDK_ROOT)/sky130A/libs.ref
LIB_SLOW       := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF       := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SRAM_LIB       := $(KIT_REF)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SIGNOFF_SDC_DIR ?= /opt/signoff

# ============================================================================
# Sources
# ============================================================================

# The RTL list is the one that sign-off reads. RTL_FILES may be given on the
# command line to build another top for a trial.
design_list     = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d.get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES      ?= $(call design_list,files)
RTL_INCLUDES   ?= $(call design_list,inc)
RTL_DEFINES    ?= $(call design_list,defines)

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_DIR      := build/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC      ?= constraints/func.sdc

# Barred from synthesis: probe and power-domain cells, the spare-cell macro,
# delay cells, three-state drivers, and scan flops, since the layout swaps
# each flop for its scan twin.
SYNTH_DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
                  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__macro_sparecell \
                  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* \
                  sky130_fd_sc_hd__dlymetal6s* sky130_fd_sc_hd__ebufn_* \
                  sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_* \
                  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

# Constraints that synthesis reads but does not use, netlist queries that it
# answers from the RTL (the scan chains do not exist yet), and the SRAM clock
# pins' uncertainty, which it applies to every clock at those pins, where
# only core_clk arrives. Any other SDC warning stops the build, since a
# constraint failed or matched nothing.
SYNTH_SDC_UNREAD := a limit on such an object is not read|follows the text: in the netlist it may find less|set_clock_uncertainty: on a pin it is read for every clock, where it is larger

SYNTH_SETTINGS  = $(TOP) $(LIB_SLOW) $(SRAM_LIB) $(TECH_LEF) $(SYNTH_DONT_USE) $(RTL_INCLUDES) $(RTL_DEFINES)
SYNTH_INPUTS    = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl

# The stamp changes only when an input's content or a setting changes, so a
# fresh checkout does not resynthesize on file dates alone.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) && echo '$(SYNTH_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL files in $(DESIGN_JSON)"; exit 1; }
	rm -f $@
	SYNTH_TOP='$(TOP)' SYNTH_FILES='$(RTL_FILES)' SYNTH_INCLUDES='$(RTL_INCLUDES)' \
	SYNTH_DEFINES='$(RTL_DEFINES)' SYNTH_SDC='$(SYNTH_SDC)' SYNTH_LIBS='$(LIB_SLOW) $(SRAM_LIB)' \
	SYNTH_LEF='$(TECH_LEF)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_OUT='$(SYNTH_DIR)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' SIGNOFF_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -E 'SDC-00[23]' $(SYNTH_DIR)/synth.log | grep -v -E '$(SYNTH_SDC_UNREAD)'; then echo "synthesis: a constraint failed or named nothing"; rm -f $@; exit 1; fi
	@grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# ============================================================================
# Equivalence
# ============================================================================

# The flow's last netlist, with scan stitched. The top Makefile may name
# another one.
EQ_NETLIST     ?= build/flow/place.v
EQ_DIR         := build/eq
EQ_BUDGET_S    ?= 1800
EQ_CLOCKS      := core_clk pix_clk mem_clk scan_clk
EQ_IGNORED     := sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* \
                  sky130_fd_sc_hd__diode_2

# The layout's copies of each local clock gate are folded back into the gate,
# after a check that each copy shares the gate's clock and, through buffers,
# its enable and test enable, so that every flop meets the gate that the RTL
# gives it.
# Scan is compared in functional mode: scan_en is held low, and scan_out,
# which only the layout drives, is taken off both designs. Where the RTL
# leaves a value open (a read past the end of an array), the reference's x
# may take any value that the netlist chose.
eq: $(SYNTH_NETLIST)
	@test -f $(EQ_NETLIST) || { echo "equivalence: $(EQ_NETLIST) is missing"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(TOP) --lib $(LIB_SLOW) --lib $(SRAM_LIB) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v \
	    $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -D ,$(RTL_DEFINES)) $(RTL_FILES) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/fold_gate_copies.py < $(EQ_NETLIST) | python3 tools/remove_ports.py scan_out > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(LIB_SLOW), $(SRAM_LIB)|' \
	    -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(EQ_CLOCKS))|' \
	    -e 's|@IGNORED@|$(subst $(space),$(comma) ,$(strip $(EQ_IGNORED)))|' \
	    -e 's|@BUDGET@|$(EQ_BUDGET_S)|' -e 's|@THREADS@|$(EQ_THREADS)|' \
	    -e "s|@GOLDEN_X@|$$(grep -q -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.found && echo dont_care || echo free)|" \
	    tools/eq_job.yaml.in > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQUIV) --config job.yaml > eq.log 2>&1; status=$$?; \
	    tail -5 eq.log; test $$status -eq 0 || { echo "equivalence: exit $$status"; exit 1; }

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: synth eq FORCE
FORCE:

# The fold must take a copy whose enable is its gate's through a buffer, and
# stop on one whose enable is another net.
FOLD_CASES     := tests/cases/fold_gate_copies

test-fold-gate-copies:
	@mkdir -p $(EQ_DIR)
	python3 tools/fold_gate_copies.py < $(FOLD_CASES)/good.v > $(EQ_DIR)/fold_good.v
	@! grep -q 'u_cell_1\|gated_1' $(EQ_DIR)/fold_good.v || { echo "test-fold-gate-copies: the copy was not folded"; exit 1; }
	@if python3 tools/fold_gate_copies.py < $(FOLD_CASES)/bad.v > /dev/null 2> $(EQ_DIR)/fold_bad.log; then \
	    echo "test-fold-gate-copies: a copy on another enable was folded"; exit 1; fi
	@grep 'GATE comes from scan_en' $(EQ_DIR)/fold_bad.log
	@echo "test-fold-gate-copies: the fold stops on a copy with another enable"

.PHONY: test-fold-gate-copies
