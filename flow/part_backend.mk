# ============================================================================
# part_backend.mk  Clock tree, routing and hand-off views of the partition
# ============================================================================

.PHONY: cts-part groute-part route-part final-part eco-part views-part gds-part \
        picture-part backend-part power-part signoff-part slack-part

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------
BACKEND_CPUS     ?= 0-3
BACKEND_THREADS  ?= 4

# Clock tree: BUFx12 throughout, on the fastest flavour that the flow allows.
CTS_ROOT_BUFFER  := BUFx12_ASAP7_75t_L
CTS_BUFFERS      := BUFx12_ASAP7_75t_L
CTS_MACRO_BUFFER := BUFx12_ASAP7_75t_L
CTS_ARGS         ?= $(PNR_PART_CTS_ARGS)
PORT_BUFFER      := BUFx4_ASAP7_75t_R

# Repair margins in ps, against the difference between estimated and
# extracted wires.
SETUP_MARGIN     := 10
HOLD_MARGIN      := 10

# The ECO repairs on extracted wires and keeps hold 15 ps clear at FF, since
# flat timing at the cluster reads hold inside a block 4 to 6 ps worse.
ECO_SETUP_MARGIN := 0
ECO_HOLD_MARGIN  := 15

GRT_ADJUSTMENT   := 0.25
FILL_CELLS        = $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

CELL_GDS          = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY  := ^fakeram
KLAYOUT_TECH     := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE       ?= python3
MICRONS_PER_PIXEL := 0.3

# Sign-off feeds the partition where the cluster's M7 straps (flow/top/pdn.tcl,
# 0.544 um wide) cross its M6 supply pins: VDD 2.0 um and VSS 3.088 um from
# the west edge, then every pitch.
SOURCE_PITCH_UM  := 5.4
SOURCE_VDD_UM    := 2.272
SOURCE_VSS_UM    := 3.360

# The database that the hand-off views and sign-off take.
PART_FINAL       := $(PART)/11_eco

# ----------------------------------------------------------------------------
# Runners
# ----------------------------------------------------------------------------
backend_pin      := taskset -c $(BACKEND_CPUS)
backend_views     = $(part_views) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
                    SDC_FILE=$(PART_SDC) REPORT_DIR=$(PART)/reports PNR_DONT_USE="$(PNR_DONT_USE)"
# $(1) script, $(2) log
backend_stage     = $(backend_pin) $(PNR_RUN) -log $(2) $(1) > /dev/null || { tail -20 $(2); exit 1; }
BACKEND_SCRIPTS  := flow/part/corners.tcl flow/part/summary.tcl
BACKEND_STAGES   := $(PART)/7_cts.odb $(PART)/8_groute.odb $(PART)/9_route.odb $(PART)/10_final.odb \
                    $(PART)/11_eco.odb $(PART)/views/ftnd_part_slow.lib \
                    $(PART)/views/ftnd_part_typical.lib $(PART)/views/ftnd_part_fast.lib

$(BACKEND_STAGES): private THREADS = $(BACKEND_THREADS)

cts-part:     $(PART)/7_cts.odb
groute-part:  $(PART)/8_groute.odb
route-part:   $(PART)/9_route.odb
final-part:   $(PART)/10_final.odb
eco-part:     $(PART)/11_eco.odb
views-part:   $(PART)/views/ftnd_part_slow.lib $(PART)/views/ftnd_part_typical.lib \
              $(PART)/views/ftnd_part_fast.lib
gds-part:     $(PART)/ftnd_part.gds
picture-part: $(PART)/layout.png
backend-part: views-part gds-part picture-part

# One whole sign-off may run on the machine at a time; slack-part is the
# check between layouts.
signoff-part: backend-part
	signoff run signoff/ftnd_part.toml

slack-part: backend-part
	signoff run signoff/ftnd_part.toml --only slack,electrical --out $(PART)/slack

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
$(PART)/7_cts.stamp: $(PART)/6_place.odb $(PART_SDC_FILES) $(BACKEND_SCRIPTS) flow/part/cts.tcl FORCE
	$(call stamp,$(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_MACRO_BUFFER) $(CTS_ARGS) $(PORT_BUFFER) \
	  $(SETUP_MARGIN) $(HOLD_MARGIN) $(PNR_DONT_USE))

$(PART)/7_cts.odb: $(PART)/7_cts.stamp
	@echo "clock tree  ftnd_part"
	@$(backend_views) IN_DB=$(PART)/6_place.odb OUT_DB=$@ \
	  CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS="$(CTS_BUFFERS)" \
	  CTS_MACRO_BUFFER=$(CTS_MACRO_BUFFER) CTS_ARGS="$(CTS_ARGS)" PORT_BUFFER=$(PORT_BUFFER) \
	  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
	  $(call backend_stage,flow/part/cts.tcl,$(PART)/7_cts.log)
	@cat $(PART)/reports/cts.txt

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
$(PART)/8_groute.stamp: $(PART)/7_cts.odb $(BACKEND_SCRIPTS) flow/part/groute.tcl FORCE
	$(call stamp,$(GRT_ADJUSTMENT) $(SETUP_MARGIN) $(HOLD_MARGIN) $(PNR_DONT_USE))

$(PART)/8_groute.odb: $(PART)/8_groute.stamp
	@echo "global route ftnd_part"
	@$(backend_views) IN_DB=$(PART)/7_cts.odb OUT_DB=$@ GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) \
	  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
	  $(call backend_stage,flow/part/groute.tcl,$(PART)/8_groute.log)
	@grep -h "GRT-9011\|GRT-9038" $(PART)/8_groute.log | tail -2
	@cat $(PART)/reports/groute.txt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
$(PART)/9_route.stamp: $(PART)/8_groute.odb $(BACKEND_SCRIPTS) flow/part/route.tcl FORCE
	$(call stamp,$(PNR_DONT_USE))

$(PART)/9_route.odb: $(PART)/9_route.stamp
	@echo "route       ftnd_part"
	@$(backend_views) IN_DB=$(PART)/8_groute.odb OUT_DB=$@ \
	  $(call backend_stage,flow/part/route.tcl,$(PART)/9_route.log)
	@grep -h "Violations left\|violations are left\|DRT-9910" $(PART)/9_route.log || true

# ----------------------------------------------------------------------------
# Antennas, fill and final views
# ----------------------------------------------------------------------------
$(PART)/10_final.stamp: $(PART)/9_route.odb $(BACKEND_SCRIPTS) flow/part/finish.tcl FORCE
	$(call stamp,$(FILL_CELLS))

$(PART)/10_final.odb: $(PART)/10_final.stamp
	@echo "finish      ftnd_part"
	@$(backend_views) IN_DB=$(PART)/9_route.odb OUT_DB=$@ FILL_CELLS="$(FILL_CELLS)" \
	  OUT_DEF=$(PART)/10_final.def OUT_NETLIST=$(PART)/10_final.v OUT_SPEF=$(PART)/10_final.spef \
	  $(call backend_stage,flow/part/finish.tcl,$(PART)/10_final.log)
	@cat $(PART)/reports/final.txt

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
$(PART)/11_eco.stamp: $(PART)/10_final.odb $(BACKEND_SCRIPTS) flow/part/eco.tcl FORCE
	$(call stamp,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(FILL_CELLS) $(PNR_DONT_USE))

$(PART)/11_eco.odb: $(PART)/11_eco.stamp
	@echo "eco         ftnd_part"
	@$(backend_views) IN_DB=$(PART)/10_final.odb OUT_DB=$@ FILL_CELLS="$(FILL_CELLS)" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  OUT_DEF=$(PART)/11_eco.def OUT_NETLIST=$(PART)/11_eco.v OUT_SPEF=$(PART)/11_eco.spef \
	  $(call backend_stage,flow/part/eco.tcl,$(PART)/11_eco.log)
	@grep -h "^eco:" $(PART)/11_eco.log
	@cat $(PART)/reports/eco.txt

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
$(PART)/ftnd_part.gds: $(PART_FINAL).odb flow/gds.py
	@echo "gds         ftnd_part"
	@IN_DEF=$(PART_FINAL).def OUT_GDS=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(SRAM_LEFS)" CELL_GDS="$(CELL_GDS)" \
	  $(backend_pin) $(PYTHON_EXE) flow/gds.py > $(PART)/gds.log 2>&1 || { tail $(PART)/gds.log; exit 1; }
	@cat $(PART)/gds.log

$(PART)/layout.png: $(PART_FINAL).odb flow/picture.tcl
	@echo "picture     ftnd_part"
	@QT_QPA_PLATFORM=offscreen IN_DEF=$(PART_FINAL).def OUT_PNG=$@ MICRONS_PER_PIXEL=$(MICRONS_PER_PIXEL) \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(SRAM_LEFS)" \
	  $(backend_pin) openroad -no_init -no_splash -exit flow/picture.tcl > $(PART)/picture.log 2>&1 \
	  || { tail $(PART)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Views, one corner a session
# ----------------------------------------------------------------------------
# $(1) corner, $(2) its libraries, $(3) LEF to write or nothing
view_stage        = @mkdir -p $(PART)/views && echo "view        ftnd_part $(1)" && \
                    $(part_views) LIBS="$(2)" IN_DB=$(PART_FINAL).odb IN_SPEF=$(PART_FINAL).spef \
                    SDC_FILE=$(PART_SDC) CORNER=$(1) OUT_LIB=$@ OUT_LEF=$(3) \
                    $(call backend_stage,flow/part/views.tcl,$(PART)/views/$(1).log)

$(PART)/views/ftnd_part_slow.lib: $(PART_FINAL).odb flow/part/views.tcl $(PART_SDC_FILES)
	$(call view_stage,slow,$(SLOW_LIBS),$(PART)/views/ftnd_part.lef)

$(PART)/views/ftnd_part_typical.lib: $(PART_FINAL).odb flow/part/views.tcl $(PART_SDC_FILES)
	$(call view_stage,typical,$(TYPICAL_LIBS),)

$(PART)/views/ftnd_part_fast.lib: $(PART_FINAL).odb flow/part/views.tcl $(PART_SDC_FILES)
	$(call view_stage,fast,$(FAST_LIBS),)

# ----------------------------------------------------------------------------
# Supply sources for sign-off
# ----------------------------------------------------------------------------
# The sources are committed beside the configuration, so they are written
# again only when the grid or the cluster's straps change.
power-part: $(PART)/views/ftnd_part_slow.lib flow/power_sources.py
	@IN_LEF=$(PART)/views/ftnd_part.lef OUT_TOML=signoff/ftnd_part_power.toml PIN_LAYER=$(PART_TOP_LAYER) \
	  STRAP_PITCH_UM=$(SOURCE_PITCH_UM) VDD_OFFSET_UM=$(SOURCE_VDD_UM) VSS_OFFSET_UM=$(SOURCE_VSS_UM) \
	  python3 flow/power_sources.py
