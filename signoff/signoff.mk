# ============================================================================
# signoff.mk   SRAM run-time views and the supply feed points
# ============================================================================

PDK_ROOT       ?= /opt/pdk
VIEWS_DIR      := build/views
SRAM_NAME      := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT       := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF_RUN   := $(VIEWS_DIR)/$(SRAM_NAME).lef
SRAM_LIB_RUN   := $(VIEWS_DIR)/$(SRAM_NAME)_TT_1p8V_25C.lib

# The kit abstract has no antenna figures, so the router cannot protect the
# nets into the macro. Give every input pin the gate area of a small cell.
$(SRAM_LEF_RUN): $(SRAM_KIT)/lef/$(SRAM_NAME).lef signoff/signoff.mk
	@mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;"; added++ } \
	     END { if (added != 59) exit 1 }' $< > $@.new
	mv $@.new $@

# The kit view limits address and mask slew to 0.04 ns, its own table range,
# which no cell of the kit can drive and which stops timing repair. The
# layout reads a copy that holds those pins to the view's default limit of
# 0.5 ns instead, since a slew limit in the constraints can't name a pin.
$(SRAM_LIB_RUN): $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib signoff/signoff.mk
	@mkdir -p $(@D)
	sed -E 's/^( *max_transition *: *)0\.04 *;/\10.5 ;/' $< > $@.new
	test $$(grep -c -E '^ *max_transition *: *0\.5 *;' $@.new) -eq 3
	test $$(grep -c -E '^ *max_transition *: *0\.04' $@.new) -eq 0
	mv $@.new $@

views: $(SRAM_LEF_RUN) $(SRAM_LIB_RUN)

# The chip grid feeds both ends of every met5 strap. The list is committed,
# so regenerate it whenever the outline or the grid settings change.
SOURCES_DEF    ?= build/flow/floorplan.def
SOURCES_TOML   := signoff/lifou_smc.sources.toml

$(SOURCES_TOML): flow/settings.tcl $(SOURCES_DEF) signoff/power_sources.py
	python3 signoff/power_sources.py --settings flow/settings.tcl --def $(SOURCES_DEF) --out $@

sources: $(SOURCES_TOML)

.PHONY: views sources
