#==============================================================================
# checks.mk  Own checks, hand-off views and the sign-off run
#==============================================================================

CHECKS_DIR      ?= build/checks
FINAL_DB        ?= $(FLOW_DIR)/final.odb
FINAL_NETLIST   ?= $(FLOW_DIR)/final.v
FINAL_DEF       ?= $(FLOW_DIR)/final.def
FINAL_GDS       ?= $(FLOW_DIR)/final.gds
SIM_MODELS      ?= signoff/sram_model.v

#------------------------------------------------------------------------------
# Clock latency, skew, gate coverage and clock slew
#------------------------------------------------------------------------------
# One session for each corner and mode, the typical corner in functional
# mode only. The limits bind at the slow corner in functional mode, a clock
# slew limit of the constraints everywhere.
CLOCK_DB        ?= $(FLOW_DIR)/cts.odb
CLOCK_SESSIONS  ?= slow.func slow.shift typical.func fast.func fast.shift
CLOCK_OUT       ?= $(FLOW_DIR)
CLOCK_LATENCY   ?= $(CLOCK_OUT)/clock_latency.rpt

clock_run = $(FLOW_ENV) CLOCK_DB=$(1) CLOCK_CORNER=$(2) CLOCK_MODE=$(3) $(4) \
            $(PNR_RUN) -log $(CHECKS_DIR)/$(5).log scripts/clock_report.tcl > /dev/null

clock-report: $(SRAM_LEF_RUN) $(SRAM_LIB_RUN)
	@mkdir -p $(CHECKS_DIR)
	@test -f $(CLOCK_DB) || { echo "clock-report: $(CLOCK_DB) is missing"; exit 1; }
	@rm -f $(CLOCK_LATENCY) $(CLOCK_OUT)/clock_latency.*.rpt
	@status=0; \
	for session in $(CLOCK_SESSIONS); do \
	    report=$(CLOCK_OUT)/clock_latency.$$session.rpt; \
	    $(call clock_run,$(CLOCK_DB),$${session%.*},$${session#*.},CLOCK_REPORT=$$report,clock_$$session) \
	        || status=1; \
	    grep -q '^clock: all clock targets met' $(CHECKS_DIR)/clock_$$session.log || status=1; \
	    grep '^clock: \(FAIL\|INFO\|all\)' $(CHECKS_DIR)/clock_$$session.log | sed "s/^/$$session  /"; \
	    test -f $$report || { echo "clock-report: no report for $$session"; \
	        tail -3 $(CHECKS_DIR)/clock_$$session.log; status=1; }; \
	done; \
	for session in $(CLOCK_SESSIONS); do \
	    cat $(CLOCK_OUT)/clock_latency.$$session.rpt && echo; \
	done > $(CLOCK_LATENCY) 2> /dev/null; \
	echo "clock-report: latency report in $(CLOCK_LATENCY)"; \
	exit $$status

# The report must fail on a missing database, on a region whose clock is
# late, and on a clock slew limit that the tree does not meet.
test-clock-report: $(SRAM_LEF_RUN) $(SRAM_LIB_RUN)
	@mkdir -p $(CHECKS_DIR)/slew_sdc
	@test -f $(CLOCK_DB) || { echo "test-clock-report: $(CLOCK_DB) is missing"; exit 1; }
	@if $(call clock_run,$(CHECKS_DIR)/missing.odb,slow,func,,clock_missing); then \
	    echo "test-clock-report: a missing database passed"; exit 1; fi
	@grep '^clock: FAIL setup: .* is missing' $(CHECKS_DIR)/clock_missing.log
	$(FLOW_ENV) CLOCK_DB=$(CLOCK_DB) BAD_DB=$(CHECKS_DIR)/late_packer.odb $(PNR_RUN) \
	    -log $(CHECKS_DIR)/late_packer.log tests/clock_report/late_region.tcl > /dev/null
	@if $(call clock_run,$(CHECKS_DIR)/late_packer.odb,slow,func,CLOCK_REPORT=$(CHECKS_DIR)/late_packer.rpt,clock_late_packer); then \
	    echo "test-clock-report: a late packer clock passed"; exit 1; fi
	@grep '^clock: FAIL region: packer' $(CHECKS_DIR)/clock_late_packer.log
	@$(call clock_run,$(CLOCK_DB),slow,func,CLOCK_REPORT=$(CHECKS_DIR)/unchanged.rpt,clock_unchanged) || true
	@before=$$(awk '$$1 == "core_clk" && $$2 == "packer" { print $$9 }' $(CHECKS_DIR)/unchanged.rpt); \
	after=$$(awk '$$1 == "core_clk" && $$2 == "packer" { print $$9 }' $(CHECKS_DIR)/late_packer.rpt); \
	echo "test-clock-report: packer late arrival $$before ns, $$after ns behind the delay cells"; \
	awk -v before="$$before" -v after="$$after" 'BEGIN { exit !(before != "" && after - before > 3.0) }'
	@cp constraints/*.sdc $(CHECKS_DIR)/slew_sdc/
	@printf '\n# Clock slew limit that no tree meets\nset_max_transition 0.1 -clock_path [all_clocks]\n' \
	    >> $(CHECKS_DIR)/slew_sdc/func.sdc
	@if $(call clock_run,$(CLOCK_DB),slow,func,CLOCK_SDC_DIR=$(CHECKS_DIR)/slew_sdc CLOCK_REPORT=$(CHECKS_DIR)/slew.rpt,clock_slew); then \
	    echo "test-clock-report: a clock slew limit of 0.1 ns passed"; exit 1; fi
	@grep -m 1 '^clock: FAIL slew: [0-9]' $(CHECKS_DIR)/clock_slew.log
	@echo "test-clock-report: the report fails on a missing database, a late region and a slew limit"

#------------------------------------------------------------------------------
# SRAM address and mask slew
#------------------------------------------------------------------------------
# One session for each corner and mode, on the final views.
SLEW_DB         ?= $(FINAL_DB)
SLEW_SESSIONS   ?= slow.func slow.shift typical.func typical.shift fast.func fast.shift
SLEW_REPORT     ?= $(CHECKS_DIR)/sram_pin_slew.rpt

slew_run = $(FLOW_ENV) SLEW_DB=$(1) SLEW_CORNER=$(2) SLEW_MODE=$(3) SLEW_REPORT=$(4) \
           $(PNR_RUN) -log $(CHECKS_DIR)/$(5).log scripts/sram_pin_slew.tcl > /dev/null

sram-pin-slew: $(SRAM_LEF_RUN) $(SRAM_LIB_RUN)
	@mkdir -p $(CHECKS_DIR)
	@test -f $(SLEW_DB) || { echo "sram-pin-slew: $(SLEW_DB) is missing"; exit 1; }
	@rm -f $(SLEW_REPORT) $(CHECKS_DIR)/sram_pin_slew.*.rpt
	@status=0; \
	for session in $(SLEW_SESSIONS); do \
	    report=$(CHECKS_DIR)/sram_pin_slew.$$session.rpt; \
	    $(call slew_run,$(SLEW_DB),$${session%.*},$${session#*.},$$report,sram_slew_$$session) || status=1; \
	    grep -q '^sram_slew: PASS ' $(CHECKS_DIR)/sram_slew_$$session.log || status=1; \
	    grep '^sram_slew: \(PASS\|FAIL\|[0-9]\)' $(CHECKS_DIR)/sram_slew_$$session.log | sed "s/^/$$session  /" \
	        || { echo "sram-pin-slew: no verdict for $$session"; tail -3 $(CHECKS_DIR)/sram_slew_$$session.log; }; \
	    test -f $$report && cat $$report >> $(SLEW_REPORT) && echo >> $(SLEW_REPORT) \
	        || { echo "sram-pin-slew: no report for $$session"; status=1; }; \
	done; \
	echo "sram-pin-slew: report in $(SLEW_REPORT)"; \
	exit $$status

# The check must fail on a missing database and on an address pin whose
# driver is swapped for the weakest buffer.
test-sram-pin-slew: $(SRAM_LEF_RUN) $(SRAM_LIB_RUN)
	@mkdir -p $(CHECKS_DIR)
	@test -f $(SLEW_DB) || { echo "test-sram-pin-slew: $(SLEW_DB) is missing"; exit 1; }
	@if $(call slew_run,$(CHECKS_DIR)/missing.odb,slow,func,$(CHECKS_DIR)/missing.rpt,sram_slew_missing); then \
	    echo "test-sram-pin-slew: a missing database passed"; exit 1; fi
	@grep '^sram_slew: FAIL setup: .* is missing' $(CHECKS_DIR)/sram_slew_missing.log
	$(FLOW_ENV) SLEW_DB=$(SLEW_DB) BAD_DB=$(CHECKS_DIR)/weak_driver.odb $(PNR_RUN) \
	    -log $(CHECKS_DIR)/weak_driver.log tests/sram_pin_slew/weak_driver.tcl > /dev/null \
	    || { tail -3 $(CHECKS_DIR)/weak_driver.log; exit 1; }
	@grep '^test: ' $(CHECKS_DIR)/weak_driver.log
	@if $(call slew_run,$(CHECKS_DIR)/weak_driver.odb,slow,func,$(CHECKS_DIR)/weak_driver.rpt,sram_slew_weak_driver); then \
	    echo "test-sram-pin-slew: a weak address driver passed"; exit 1; fi
	@pin=$$(sed -n 's|^test: \([^ ]*\) driven by .*|\1|p' $(CHECKS_DIR)/weak_driver.log); \
	grep -F "sram_slew: FAIL slew: $$pin " $(CHECKS_DIR)/sram_slew_weak_driver.log
	@rm -f $(CHECKS_DIR)/weak_driver.odb
	@echo "test-sram-pin-slew: the check fails on a missing database and a weak address driver"

#------------------------------------------------------------------------------
# Scan flush
#------------------------------------------------------------------------------
# The chain lengths come from the stitching step's report.
SCAN_NETLIST    ?= $(FLOW_DIR)/place.v
SCAN_REPORT     ?= $(FLOW_DIR)/place.log

scan_run = SCAN_SIM="$(call sim_cells,scan_flush_tb)" scripts/scan_flush/run.sh $(1) $(SCAN_REPORT) \
           $(CHECKS_DIR)/$(2).log $(SIM_MODELS)

scan-flush:
	@mkdir -p $(CHECKS_DIR)
	@$(call scan_run,$(SCAN_NETLIST),scan_flush)

# The flush must fail on a netlist whose chain is cut at one flop.
test-scan-flush:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(SCAN_NETLIST) || { echo "test-scan-flush: $(SCAN_NETLIST) is missing"; exit 1; }
	tclsh tests/scan_flush/cut_chain.tcl $(SCAN_NETLIST) $(CHECKS_DIR)/cut_chain.v
	@if $(call scan_run,$(CHECKS_DIR)/cut_chain.v,scan_flush_cut); then \
	    echo "test-scan-flush: a cut chain passed"; exit 1; fi
	@grep '^scan_flush: FAIL 1 of 16 chains broken' $(CHECKS_DIR)/scan_flush_cut.log
	@echo "test-scan-flush: the flush fails on the cut chain"

#------------------------------------------------------------------------------
# Four-state reset check
#------------------------------------------------------------------------------
XCHECK_NETLIST  ?= $(SYNTH_NETLIST)

xcheck_run = XCHECK_SIM="$(call sim_cells,xcheck_tb)" scripts/xcheck/run.sh $(1) $(CHECKS_DIR)/$(2).log \
             $(SIM_MODELS) $(3)

xcheck:
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(RTL_FILES)" || { echo "xcheck: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@status=0; \
	$(call xcheck_run,rtl,xcheck_rtl,$(RTL_FILES)) || status=1; \
	$(call xcheck_run,netlist,xcheck_netlist,$(XCHECK_NETLIST)) || status=1; \
	exit $$status

# The check must fail on a copy of the RTL that has lost one reset.
test-xcheck:
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(RTL_FILES)" || { echo "test-xcheck: no RTL files in $(DESIGN_JSON)"; exit 1; }
	tclsh tests/xcheck/drop_reset.tcl $(CHECKS_DIR)/drop_reset $(RTL_FILES)
	@if $(call xcheck_run,lost_reset,xcheck_lost_reset,$(addprefix $(CHECKS_DIR)/drop_reset/,$(notdir $(RTL_FILES)))); then \
	    echo "test-xcheck: RTL without the flag reset passed"; exit 1; fi
	@grep '^xcheck: FAIL stat_flags unknown' $(CHECKS_DIR)/xcheck_lost_reset.log
	@echo "test-xcheck: the check fails on the lost reset"

#------------------------------------------------------------------------------
# Late reset requests at the FIFOs
#------------------------------------------------------------------------------
# The bench's reset_min run with every FIFO half's reset request delayed
# into its synchronizer, behind the pointers, through a bound module that
# the sign-off bench may not hold. It runs on Verilator, since the bound
# module sees no events in the project's simulator (tools/README.rst).
LATE_DIR        ?= $(CHECKS_DIR)/late_request

late-request:
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(RTL_FILES)" || { echo "late-request: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@scripts/late_request/run.sh $(LATE_DIR)/build $(CHECKS_DIR)/late_request.log $(RTL_FILES)

# The run must fail on a FIFO that clears its pointers at its own request.
test-late-request:
	@mkdir -p $(LATE_DIR)/early_clear/rtl
	@test -n "$(RTL_FILES)" || { echo "test-late-request: no RTL files in $(DESIGN_JSON)"; exit 1; }
	cp $(RTL_FILES) $(LATE_DIR)/early_clear/rtl/
	patch -s -d $(LATE_DIR)/early_clear -p0 < tests/cases/late_request/early_clear.patch
	@if scripts/late_request/run.sh $(LATE_DIR)/early_clear/build $(CHECKS_DIR)/late_request_early_clear.log \
	    $(addprefix $(LATE_DIR)/early_clear/rtl/,$(notdir $(RTL_FILES))); then \
	    echo "test-late-request: the early pointer clear passed"; exit 1; fi
	@grep -m 1 'BENCH ERROR' $(CHECKS_DIR)/late_request_early_clear.log
	@echo "test-late-request: the run fails on the early pointer clear"

test-checks: test-clock-report test-sram-pin-slew test-scan-flush test-xcheck test-liberty-check test-fold-gate-copies \
             test-late-request

#------------------------------------------------------------------------------
# Tests of the reset mends
#------------------------------------------------------------------------------
# Each patch in tests/cases/mends puts back one RTL line as it stood before a
# mend. The bench run that tests the mend must pass on the RTL and fail on
# the patched copy with an error of that test.
MENDS_DIR       ?= $(CHECKS_DIR)/mends

# $(call mend_test,PATCH,PLUSARGS,ERROR PATTERN)
define mend_test
	@rm -rf $(MENDS_DIR)/$(1) && mkdir -p $(MENDS_DIR)/$(1)/rtl
	cp $(RTL_FILES) $(MENDS_DIR)/$(1)/rtl/
	patch -s -d $(MENDS_DIR)/$(1) -p0 < tests/cases/mends/$(1).patch
	@$(call sim_cells,lifou_smc_tb) $(SIM_MODELS) $(RTL_FILES) tb/lifou_smc_tb.sv $(2) \
	    > $(MENDS_DIR)/$(1)/rtl.log 2>&1; status=$$?; \
	if test $$status -ne 0 || grep -q 'BENCH FAIL' $(MENDS_DIR)/$(1)/rtl.log || \
	    ! grep -qx 'BENCH PASS' $(MENDS_DIR)/$(1)/rtl.log; then \
	    grep -m 3 'BENCH ERROR\|BENCH FAIL' $(MENDS_DIR)/$(1)/rtl.log; \
	    echo "test-mends: $(2) failed on the RTL, log in $(MENDS_DIR)/$(1)/rtl.log"; exit 1; fi
	@$(call sim_cells,lifou_smc_tb) $(SIM_MODELS) $(addprefix $(MENDS_DIR)/$(1)/rtl/,$(notdir $(RTL_FILES))) \
	    tb/lifou_smc_tb.sv $(2) > $(MENDS_DIR)/$(1)/patched.log 2>&1; \
	if grep -qx 'BENCH PASS' $(MENDS_DIR)/$(1)/patched.log; then \
	    echo "test-mends: $(2) passed with $(1).patch"; exit 1; fi
	@grep -m 2 'BENCH ERROR.*\($(3)\)' $(MENDS_DIR)/$(1)/patched.log || \
	    { echo "test-mends: $(2) failed with $(1).patch, but not in its test"; exit 1; }
	@echo "test-mends: $(2) fails with $(1).patch"
endef

test-mends:
	@mkdir -p $(MENDS_DIR)
	@test -n "$(RTL_FILES)" || { echo "test-mends: no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call mend_test,fill_rule,+test=resets,after power-up\|after core reset [0-9] in mid-frame)
	$(call mend_test,head_clear,+test=reset_min,behind a waiting frame start)

.PHONY: test-mends

#------------------------------------------------------------------------------
# Drain time of a full-size frame
#------------------------------------------------------------------------------
# One 1920 x 720 frame with the panel's blanking and twelve-bit maps, run
# outside CI. The run fails when the drain and the refill of the next map do
# not fit in the vertical blanking.
DRAIN_LOG       ?= $(CHECKS_DIR)/drain_time.log
DRAIN_PLUSARGS  ?=

drain-time:
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(RTL_FILES)" || { echo "drain-time: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@$(call sim_cells,lifou_smc_tb) $(SIM_MODELS) $(RTL_FILES) tb/lifou_smc_tb.sv \
	    +test=capacity +drain_time $(DRAIN_PLUSARGS) > $(DRAIN_LOG) 2>&1; status=$$?; \
	grep '^drain: \|^FIGURE ' $(DRAIN_LOG); \
	if test $$status -ne 0 || grep -q 'BENCH FAIL' $(DRAIN_LOG) || ! grep -qx 'BENCH PASS' $(DRAIN_LOG); then \
	    grep -m 3 'BENCH ERROR\|BENCH FAIL\|error' $(DRAIN_LOG); echo "drain-time: failed, log in $(DRAIN_LOG)"; exit 1; fi

.PHONY: drain-time

#------------------------------------------------------------------------------
# Hand-off views
#------------------------------------------------------------------------------
# LEF, netlist, SDC of each mode, and SPEF and Liberty of each corner, each
# kind in a session of its own, with the GDS beside them. Each corner's
# Liberty model is then timed against the full block with that corner's SPEF.
VIEWS_DB        ?= $(FINAL_DB)
VIEW_KINDS      ?= abstract sdc.func sdc.shift timing.slow timing.fast timing.typical
LIBERTY_CORNERS ?= slow fast typical
LIBERTY_DIR     ?= $(CHECKS_DIR)/liberty

liberty_run = $(FLOW_ENV) VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_DIR) CHECK_DIR=$(LIBERTY_DIR) \
              CHECK_CORNER=$(1) CHECK_SIDE=$(2) $(3) $(PNR_RUN) -log $(LIBERTY_DIR)/$(4).log \
              scripts/liberty_check.tcl > /dev/null

handoff: $(SRAM_LEF_RUN) $(SRAM_LIB_RUN)
	@mkdir -p $(CHECKS_DIR) $(VIEWS_DIR) $(LIBERTY_DIR)
	@test -f $(VIEWS_DB) || { echo "handoff: $(VIEWS_DB) is missing"; exit 1; }
	@test -f $(FINAL_GDS) || { echo "handoff: $(FINAL_GDS) is missing"; exit 1; }
	@status=0; \
	for kind in $(VIEW_KINDS); do \
	    $(FLOW_ENV) VIEWS_DB=$(VIEWS_DB) VIEWS_KIND=$$kind $(PNR_RUN) -log $(CHECKS_DIR)/views_$$kind.log \
	        scripts/views.tcl > /dev/null || { status=1; tail -3 $(CHECKS_DIR)/views_$$kind.log; }; \
	    grep '^views: ' $(CHECKS_DIR)/views_$$kind.log; \
	done; \
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).gds || status=1; \
	for corner in $(LIBERTY_CORNERS); do \
	    $(call liberty_run,$$corner,full,,full_$$corner) || status=1; \
	    $(call liberty_run,$$corner,model,,model_$$corner) || status=1; \
	    grep -h '^liberty: \(PASS\|FAIL\)' $(LIBERTY_DIR)/full_$$corner.log $(LIBERTY_DIR)/model_$$corner.log \
	        || { echo "handoff: no Liberty verdict at $$corner"; status=1; }; \
	done; \
	exit $$status

# The Liberty check must fail on the fast model timed against the slow
# block. It reads the views of a finished make handoff.
test-liberty-check:
	@mkdir -p $(LIBERTY_DIR)
	@test -f $(VIEWS_DIR)/$(TOP).ff_n40C_1v95.lib || { echo "test-liberty-check: run make handoff first"; exit 1; }
	@$(call liberty_run,slow,full,,full_slow) || { tail -3 $(LIBERTY_DIR)/full_slow.log; exit 1; }
	@if $(call liberty_run,slow,model,CHECK_MODEL=$(VIEWS_DIR)/$(TOP).ff_n40C_1v95.lib,swapped_corner); then \
	    echo "test-liberty-check: the fast model passed against the slow block"; exit 1; fi
	@grep '^liberty: FAIL ss_100C_1v60 worst difference' $(LIBERTY_DIR)/swapped_corner.log
	@echo "test-liberty-check: the check fails on a model of the other corner"

#------------------------------------------------------------------------------
# Cell growth
#------------------------------------------------------------------------------
# Cells of each stage's database by the cause that added them.
GROWTH_STAGES   ?= place cts route eco

cell-growth:
	@mkdir -p $(CHECKS_DIR)
	@for stage in $(GROWTH_STAGES); do \
	    test -f $(FLOW_DIR)/$$stage.odb || { echo "cell-growth: $(FLOW_DIR)/$$stage.odb is missing"; exit 1; }; \
	    $(FLOW_ENV) GROWTH_DB=$(FLOW_DIR)/$$stage.odb $(PNR_RUN) -log $(CHECKS_DIR)/growth_$$stage.log \
	        scripts/cell_growth.tcl > /dev/null || { tail -3 $(CHECKS_DIR)/growth_$$stage.log; exit 1; }; \
	    grep '^growth' $(CHECKS_DIR)/growth_$$stage.log | sed "s/^growth/$$stage/"; \
	done

# The growth of the cell area from the floorplan's netlist, scan twins
# counted, to the final views' layout. It sizes the core (placement_growth).
placement-growth:
	@$(MAKE) --no-print-directory cell-growth GROWTH_STAGES="floorplan $(FINAL_FROM)" > /dev/null
	@awk '/^growth area/ { area[++count] = $$3 } \
	     END { printf "placement growth %.3f: %.0f um2 of cells in %s, %.0f um2 in the floorplan\n", \
	           area[2] / area[1], area[2], "$(FINAL_FROM)", area[1] }' \
	    $(CHECKS_DIR)/growth_floorplan.log $(CHECKS_DIR)/growth_$(FINAL_FROM).log

#------------------------------------------------------------------------------
# Setup paths by kind
#------------------------------------------------------------------------------
# The worst setup paths of a stage, one for each net of high fanout or start
# point, each marked as high fanout, long wire or deep logic.
PATHS_STAGE     ?= global_place
PATHS_COUNT     ?= 20

setup-paths:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(FLOW_DIR)/$(PATHS_STAGE).odb || { echo "setup-paths: $(FLOW_DIR)/$(PATHS_STAGE).odb is missing"; exit 1; }
	$(FLOW_ENV) PATHS_STAGE=$(PATHS_STAGE) PATHS_COUNT=$(PATHS_COUNT) $(PNR_RUN) \
	    -log $(CHECKS_DIR)/paths_$(PATHS_STAGE).log scripts/setup_paths.tcl > /dev/null \
	    || { tail -3 $(CHECKS_DIR)/paths_$(PATHS_STAGE).log; exit 1; }
	@grep '^paths' $(CHECKS_DIR)/paths_$(PATHS_STAGE).log

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------
# Every level is rebuilt to GDS, then the sign-off command and the project's
# own checks run on the final layout. Each step's output goes to its log in
# CHECKS_DIR, and the run fails if any step fails.
SIGNOFF_BUILD   ?= final
SIGNOFF_RUN     ?= signoff run signoff/$(TOP).toml

# The command's verdict is its last line: SIGNOFF PASS, alone or followed by
# its count. OPEN, PARTIAL, FAIL and ERROR are not signed off.
signoff_passed = tail -1 $(1) | grep -qE '^SIGNOFF PASS( |$$)'

signoff_step = { $(2); } > $(CHECKS_DIR)/signoff_$(1).log 2>&1 \
               && echo "PASS  $(1)" \
               || { echo "FAIL  $(1)"; echo $(1) >> $(CHECKS_DIR)/signoff.failed; \
                    tail -5 $(CHECKS_DIR)/signoff_$(1).log | sed 's/^/      /'; }

signoff:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/signoff.failed
	$(if $(SIGNOFF_BUILD),$(MAKE) $(SIGNOFF_BUILD))
	@$(call signoff_step,command,$(SIGNOFF_RUN) && \
	    $(call signoff_passed,$(CHECKS_DIR)/signoff_command.log))
	@$(call signoff_step,clock,$(MAKE) clock-report CLOCK_DB=$(FINAL_DB))
	@$(call signoff_step,sram_slew,$(MAKE) sram-pin-slew SLEW_DB=$(FINAL_DB))
	@$(call signoff_step,scan,$(MAKE) scan-flush SCAN_NETLIST=$(FINAL_NETLIST))
	@$(call signoff_step,xcheck,$(MAKE) xcheck)
	@$(call signoff_step,late_request,$(MAKE) late-request)
	@$(call signoff_step,floorplan,$(MAKE) check-floorplan CHECK_DEF=$(FINAL_DEF) CHECK_STAGE=final)
	@$(call signoff_step,handoff,$(MAKE) handoff)
	@if test -s $(CHECKS_DIR)/signoff.failed; then \
	    echo "make signoff: failed:" $$(cat $(CHECKS_DIR)/signoff.failed); exit 1; fi
	@echo "make signoff: the sign-off command and every own check pass"

.PHONY: cell-growth placement-growth setup-paths clock-report test-clock-report sram-pin-slew test-sram-pin-slew scan-flush test-scan-flush xcheck test-xcheck test-checks \
        late-request test-late-request \
        handoff test-liberty-check signoff
