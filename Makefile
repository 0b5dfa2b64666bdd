#==============================================================================
# Makefile  Build targets of the lifou_smc block
#==============================================================================

include tools/tools.mk
include signoff/signoff.mk
include scripts/checks.mk
include scripts/mutant_proof.mk

.DEFAULT_GOAL := place

FLOW_DIR        := build/flow
FLOW_SDC        := constraints/func.sdc
FLOW_SCRIPTS    := flow/setup.tcl flow/settings.tcl $(PNR_HOOKS)
LAYOUT_VIEWER   ?= openroad -no_init -no_splash -exit
IMAGE_SHRINK    ?= convert -resize 640x -colors 48

# Environment of every layout step.
FLOW_ENV         = FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) \
                   FLOW_VIEWS=$(VIEWS_DIR) FLOW_OVERRIDES=$(FLOW_OVERRIDES) FLOW_HOOKS=$(PNR_HOOKS)

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------
# A stage's stamp lists the sums of its inputs and its settings. It is
# rewritten only when they change, so a stage reruns on new content, never
# on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(FLOW_ENV) $(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SRAM_LEF_RUN) $(SRAM_LIB_RUN) $(FLOW_SCRIPTS) \
                   flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl

$(FLOW_DIR)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sum
	rm -f $@
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl > /dev/null \
	    || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }
	@grep '^floorplan: die\|^floorplan: cells\|^floorplan: util' $(FLOW_DIR)/floorplan.log

floorplan: $(FLOW_DIR)/floorplan.odb

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
PLACE_INPUTS     = $(FLOW_DIR)/floorplan.odb $(FLOW_SDC) $(FLOW_SCRIPTS) flow/place.tcl flow/scan.tcl

$(FLOW_DIR)/place.sum: $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(PLACE_INPUTS),place)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sum
	rm -f $@
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_DIR)/place.log flow/place.tcl > /dev/null \
	    || { grep '^place' $(FLOW_DIR)/place.log; tail -5 $(FLOW_DIR)/place.log; exit 1; }
	@grep '^global \|^placed \|^place:' $(FLOW_DIR)/place.log

place: $(FLOW_DIR)/place.odb

# CI stops after global placement, which must leave no unconstrained
# endpoint, no constraint that matches nothing, no illegal macro and no
# unconnected supply. The floorplan check then reads its DEF.
$(FLOW_DIR)/global_place.sum: $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(PLACE_INPUTS),global_place)

$(FLOW_DIR)/global_place.def: $(FLOW_DIR)/global_place.sum
	rm -f $@
	$(FLOW_ENV) FLOW_LAST_STEP=global_place $(PNR_RUN) -log $(FLOW_DIR)/global_place.log flow/place.tcl > /dev/null \
	    || { grep '^place' $(FLOW_DIR)/global_place.log; tail -5 $(FLOW_DIR)/global_place.log; exit 1; }
	@grep '^global \|^place:' $(FLOW_DIR)/global_place.log

ci-flow: $(FLOW_DIR)/global_place.def
	$(MAKE) check-floorplan CHECK_DEF=$(FLOW_DIR)/global_place.def CHECK_STAGE=global_place

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------
CTS_INPUTS       = $(FLOW_DIR)/place.odb $(FLOW_SDC) $(FLOW_SCRIPTS) flow/cts.tcl flow/report.tcl

$(FLOW_DIR)/cts.sum: $(CTS_INPUTS) FORCE
	$(call content_stamp,$(CTS_INPUTS),cts)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sum
	rm -f $@
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_DIR)/cts.log flow/cts.tcl > /dev/null \
	    || { grep '^cts' $(FLOW_DIR)/cts.log; tail -5 $(FLOW_DIR)/cts.log; exit 1; }
	@grep '^cts' $(FLOW_DIR)/cts.log

cts: $(FLOW_DIR)/cts.odb

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
ROUTE_INPUTS     = $(FLOW_DIR)/cts.odb $(FLOW_SDC) $(FLOW_SCRIPTS) flow/route.tcl flow/report.tcl

$(FLOW_DIR)/route.sum: $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$(ROUTE_INPUTS),route)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.sum
	rm -f $@ $(FLOW_DIR)/route.misses
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_DIR)/route.log flow/route.tcl > /dev/null \
	    || { grep '^route\|^global \|^repaired ' $(FLOW_DIR)/route.log; tail -5 $(FLOW_DIR)/route.log; exit 1; }
	@grep '^route' $(FLOW_DIR)/route.log

route: $(FLOW_DIR)/route.odb

#------------------------------------------------------------------------------
# ECO
#------------------------------------------------------------------------------
# Timing repair on the routed design, from sign-off's parasitics where a run
# has left them.
ECO_INPUTS       = $(FLOW_DIR)/route.odb $(FLOW_SDC) constraints/shift.sdc $(FLOW_SCRIPTS) flow/eco.tcl flow/clock_trim.tcl \
                   flow/report.tcl

$(FLOW_DIR)/eco.sum: $(ECO_INPUTS) FORCE
	$(call content_stamp,$(ECO_INPUTS),eco)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sum
	rm -f $@
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_DIR)/eco.log flow/eco.tcl > /dev/null \
	    || { grep '^eco\|^before ' $(FLOW_DIR)/eco.log; tail -5 $(FLOW_DIR)/eco.log; exit 1; }
	@grep '^eco' $(FLOW_DIR)/eco.log

eco: $(FLOW_DIR)/eco.odb

#------------------------------------------------------------------------------
# Clock reroute
#------------------------------------------------------------------------------
REROUTE_INPUTS   = $(FLOW_DIR)/eco.odb $(FLOW_SDC) $(FLOW_SCRIPTS) flow/reroute.tcl flow/report.tcl

$(FLOW_DIR)/reroute.sum: $(REROUTE_INPUTS) FORCE
	$(call content_stamp,$(REROUTE_INPUTS),reroute)

$(FLOW_DIR)/reroute.odb: $(FLOW_DIR)/reroute.sum
	rm -f $@
	$(FLOW_ENV) $(PNR_RUN) -log $(FLOW_DIR)/reroute.log flow/reroute.tcl > /dev/null \
	    || { grep '^reroute' $(FLOW_DIR)/reroute.log; tail -5 $(FLOW_DIR)/reroute.log; exit 1; }
	@grep '^reroute' $(FLOW_DIR)/reroute.log

reroute: $(FLOW_DIR)/reroute.odb

#------------------------------------------------------------------------------
# Final views
#------------------------------------------------------------------------------
# The final views start from the clock reroute after the ECO stage, which
# also repairs hold, port skew and slew in the shift mode that routing does
# not time.
FINAL_FROM       = reroute
FINAL_INPUTS     = $(FLOW_SCRIPTS) flow/finish.tcl flow/find_holes.py flow/stream_gds.py flow/report.tcl

$(FLOW_DIR)/final.sum: $(FLOW_DIR)/route.odb $(FINAL_INPUTS) FORCE
	@test -f $(FLOW_DIR)/route.misses || { echo "final: $(FLOW_DIR)/route.misses is missing"; exit 1; }
	$(if $(filter-out route,$(FINAL_FROM)),$(MAKE) $(FINAL_FROM))
	$(call content_stamp,$(FLOW_DIR)/$(FINAL_FROM).odb $(FINAL_INPUTS),final $(FINAL_FROM))

$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.sum
	rm -f $@ $(FLOW_DIR)/final.v
	$(FLOW_ENV) FLOW_FINAL_FROM=$(FINAL_FROM) $(PNR_RUN) -log $(FLOW_DIR)/final.log flow/finish.tcl > /dev/null \
	    || { tail -5 $(FLOW_DIR)/final.log; exit 1; }
	@grep '^final' $(FLOW_DIR)/final.log

$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.def

# The GDS joins the cells' and SRAMs' own layouts to the routed DEF.
LAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR     = $(FLOW_HOME)/platforms/sky130hd
GDS_LEFS         = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                   $(SRAM_LEF_RUN)
GDS_CELLS        = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_KIT)/gds/$(SRAM_NAME).gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/stream_gds.py
	rm -f $@
	$(LAYOUT_PYTHON) flow/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/sky130hd.lyt --top $(TOP) \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --out $@.new \
	    > $(FLOW_DIR)/gds.log 2>&1 || { tail -5 $(FLOW_DIR)/gds.log; exit 1; }
	mv $@.new $@
	@cat $(FLOW_DIR)/gds.log

final: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.gds

gds: $(FLOW_DIR)/final.gds

#------------------------------------------------------------------------------
# Floorplan and scan check
#------------------------------------------------------------------------------
CHECK_DEF       ?= $(FLOW_DIR)/place.def
CHECK_STAGE     ?= place

check-floorplan: $(SRAM_LEF_RUN) $(SRAM_LIB_RUN)
	@test -f $(CHECK_DEF) || { echo "check-floorplan: $(CHECK_DEF) is missing"; exit 1; }
	$(FLOW_ENV) CHECK_DEF=$(CHECK_DEF) CHECK_STAGE=$(CHECK_STAGE) $(PNR_RUN) -log $(FLOW_DIR)/check_floorplan.log \
	    scripts/check_floorplan.tcl > /dev/null || { grep '^check' $(FLOW_DIR)/check_floorplan.log; exit 1; }
	@grep '^check' $(FLOW_DIR)/check_floorplan.log

# The check must fail on a layout whose pin has left its edge.
test-check-floorplan: $(SRAM_LEF_RUN) $(SRAM_LIB_RUN)
	@test -f $(CHECK_DEF) || { echo "test-check-floorplan: $(CHECK_DEF) is missing"; exit 1; }
	$(FLOW_ENV) CHECK_DEF=$(CHECK_DEF) BAD_DEF=$(FLOW_DIR)/bad_pin.def $(PNR_RUN) \
	    -log $(FLOW_DIR)/bad_pin.log tests/floorplan/move_pin.tcl > /dev/null
	@if $(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/bad_pin.def $(PNR_RUN) -log $(FLOW_DIR)/check_bad_pin.log \
	    scripts/check_floorplan.tcl > /dev/null; then echo "test-check-floorplan: a moved pin passed"; exit 1; fi
	@grep '^check: FAIL pin: comp_valid' $(FLOW_DIR)/check_bad_pin.log
	@echo "test-check-floorplan: the check fails on the moved pin"

#------------------------------------------------------------------------------
# Pictures
#------------------------------------------------------------------------------
# The picture is committed, so it is kept small: 640 pixels, 48 colours.
runs/place.png: $(FLOW_DIR)/place.def flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_IMAGE=$(FLOW_DIR)/place_full.png QT_QPA_PLATFORM=offscreen $(FLOW_ENV) \
	    $(LAYOUT_VIEWER) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -5 $(FLOW_DIR)/picture.log; exit 1; }
	$(IMAGE_SHRINK) $(FLOW_DIR)/place_full.png $@

runs/route.png: $(FLOW_DIR)/final.def flow/route_picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_IMAGE=$(FLOW_DIR)/route_full.png QT_QPA_PLATFORM=offscreen $(FLOW_ENV) \
	    $(LAYOUT_VIEWER) flow/route_picture.tcl > $(FLOW_DIR)/route_picture.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/route_picture.log; exit 1; }
	$(IMAGE_SHRINK) $(FLOW_DIR)/route_full.png $@

picture: runs/place.png

route-picture: runs/route.png

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------
# The model, the cases, the documents, the sign-off command's function checks,
# the flow through global placement with its floorplan check, equivalence of
# that flow's netlist with the RTL, and the early constraint check.
ci:
	bash scripts/ci.sh

#------------------------------------------------------------------------------
# Housekeeping
#------------------------------------------------------------------------------
clean:
	rm -rf $(FLOW_DIR) $(VIEWS_DIR) $(SYNTH_DIR)

.PHONY: ci floorplan place cts route eco reroute final gds ci-flow check-floorplan test-check-floorplan picture \
        route-picture clean
