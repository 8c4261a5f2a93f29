# ============================================================================
# top_backend.mk  Clock trees, routing and GDS of the cluster
# ============================================================================

.PHONY: cts-top groute-top route-top final-top eco-top gds-top picture-top \
        views-top backend-top slack-top signoff-top

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------
TOP_BACKEND_CPUS    ?= 7-14
TOP_BACKEND_THREADS ?= 4
TOP_ROUTE_THREADS   ?= 8

# The partition's routed views
PART_VIEW_DIR       ?= $(PART)/views
PART_VIEW_FILES     := $(PART_VIEW_DIR)/ftnd_part.lef $(PART_VIEW_DIR)/ftnd_part_slow.lib \
                       $(PART_VIEW_DIR)/ftnd_part_fast.lib
PART_GDS            ?= $(PART)/ftnd_part.gds

# Clock trees: BUFx12 throughout. The bound on skew, well inside the 100 ps
# limit and the port registers' window, is the router's own option and
# comes from tools/tools.mk.
TOP_CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
TOP_CTS_BUFFERS     := BUFx12_ASAP7_75t_L
TOP_CTS_ARGS        ?= $(PNR_CTS_SKEW_ARGS)

# A buffer of the ports' own drive strength stands at every switching port.
TOP_PORT_BUFFER     := BUFx4_ASAP7_75t_R

# Repair margins in ps
TOP_SETUP_MARGIN    := 10
TOP_HOLD_MARGIN     := 15

# The ECO repairs hold on extracted wires in the mode that the layout's own
# constraints see least clearly.
TOP_ECO_SDC         := constraints/ftnd_cluster/shift.sdc
TOP_ECO_HOLD_MARGIN := 10

TOP_GRT_ADJUSTMENT  := 0.25
TOP_FILL_CELLS       = $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
TOP_CELL_GDS         = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
TOP_PYTHON          ?= $(or $(PYTHON_EXE),python3)
TOP_MICRONS_PER_PIXEL := 0.8

# The database that the GDS, the picture and sign-off take.
TOP_FINAL           := $(TOP)/11_eco

# ----------------------------------------------------------------------------
# Runners
# ----------------------------------------------------------------------------
top_backend_pin     := taskset -c $(TOP_BACKEND_CPUS)
top_backend_views    = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
                       MACRO_LEFS="$(PART_VIEW_DIR)/ftnd_part.lef" \
                       SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
                       PART_SLOW_LIB=$(PART_VIEW_DIR)/ftnd_part_slow.lib \
                       PART_FAST_LIB=$(PART_VIEW_DIR)/ftnd_part_fast.lib \
                       SDC_FILE=$(TOP_SDC) REPORT_DIR=$(TOP)/reports TOP_LAYER=$(TOP_TOP_LAYER) \
                       PNR_DONT_USE="$(PNR_DONT_USE)"
# $(1) script, $(2) log, $(3) threads
top_backend_stage    = $(top_backend_pin) $(PNR) -no_init -no_splash -exit -threads $(3) \
                       -log $(2) $(1) > /dev/null || { tail -20 $(2); exit 1; }
TOP_BACKEND_SCRIPTS := flow/top/corners.tcl flow/part/summary.tcl $(PART_VIEW_FILES)

cts-top:     $(TOP)/7_cts.odb
groute-top:  $(TOP)/8_groute.odb
route-top:   $(TOP)/9_route.odb
final-top:   $(TOP)/10_final.odb
eco-top:     $(TOP)/11_eco.odb
gds-top:     $(TOP)/ftnd_cluster.gds
picture-top: $(TOP)/layout.png
views-top:   $(TOP)/views/ftnd_cluster_slow.lib $(TOP)/views/ftnd_cluster_typical.lib \
             $(TOP)/views/ftnd_cluster_fast.lib
backend-top: gds-top picture-top views-top

# ----------------------------------------------------------------------------
# Clock trees and timing repair
# ----------------------------------------------------------------------------
$(TOP)/7_cts.stamp: $(TOP)/6_place.odb $(TOP_SDC_FILES) $(TOP_BACKEND_SCRIPTS) flow/top/cts.tcl FORCE
	$(call stamp,$(TOP_CTS_ROOT_BUFFER) $(TOP_CTS_BUFFERS) $(TOP_CTS_ARGS) $(TOP_PORT_BUFFER) \
	  $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(PNR_DONT_USE))

$(TOP)/7_cts.odb: $(TOP)/7_cts.stamp
	@echo "clock tree  ftnd_cluster"
	@$(top_backend_views) IN_DB=$(TOP)/6_place.odb OUT_DB=$@ \
	  CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) CTS_BUFFERS="$(TOP_CTS_BUFFERS)" \
	  CTS_ARGS="$(TOP_CTS_ARGS)" PORT_BUFFER=$(TOP_PORT_BUFFER) \
	  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  $(call top_backend_stage,flow/top/cts.tcl,$(TOP)/7_cts.log,$(TOP_BACKEND_THREADS))
	@grep -h "^cts:" $(TOP)/7_cts.log
	@cat $(TOP)/reports/cts.txt

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
$(TOP)/8_groute.stamp: $(TOP)/7_cts.odb $(TOP_BACKEND_SCRIPTS) flow/top/groute.tcl FORCE
	$(call stamp,$(TOP_GRT_ADJUSTMENT) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(PNR_DONT_USE))

$(TOP)/8_groute.odb: $(TOP)/8_groute.stamp
	@echo "global route ftnd_cluster"
	@$(top_backend_views) IN_DB=$(TOP)/7_cts.odb OUT_DB=$@ GRT_ADJUSTMENT=$(TOP_GRT_ADJUSTMENT) \
	  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  $(call top_backend_stage,flow/top/groute.tcl,$(TOP)/8_groute.log,$(TOP_BACKEND_THREADS))
	@grep -h "GRT-9011\|GRT-9038" $(TOP)/8_groute.log | tail -2 || true
	@cat $(TOP)/reports/groute.txt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
$(TOP)/9_route.stamp: $(TOP)/8_groute.odb $(TOP_BACKEND_SCRIPTS) flow/top/route.tcl FORCE
	$(call stamp,$(PNR_DONT_USE))

$(TOP)/9_route.odb: $(TOP)/9_route.stamp
	@echo "route       ftnd_cluster"
	@$(top_backend_views) IN_DB=$(TOP)/8_groute.odb OUT_DB=$@ \
	  $(call top_backend_stage,flow/top/route.tcl,$(TOP)/9_route.log,$(TOP_ROUTE_THREADS))
	@grep -h "DRT-0199\|DRT-9910" $(TOP)/9_route.log | tail -2 || true

# ----------------------------------------------------------------------------
# Antennas, fill and final views
# ----------------------------------------------------------------------------
$(TOP)/10_final.stamp: $(TOP)/9_route.odb $(TOP_BACKEND_SCRIPTS) flow/top/finish.tcl FORCE
	$(call stamp,$(TOP_FILL_CELLS))

$(TOP)/10_final.odb: $(TOP)/10_final.stamp
	@echo "finish      ftnd_cluster"
	@$(top_backend_views) IN_DB=$(TOP)/9_route.odb OUT_DB=$@ FILL_CELLS="$(TOP_FILL_CELLS)" \
	  OUT_DEF=$(TOP)/10_final.def OUT_NETLIST=$(TOP)/10_final.v OUT_SPEF=$(TOP)/10_final.spef \
	  $(call top_backend_stage,flow/top/finish.tcl,$(TOP)/10_final.log,$(TOP_BACKEND_THREADS))
	@cat $(TOP)/reports/final.txt

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
$(TOP)/11_eco.stamp: $(TOP)/10_final.odb $(TOP_ECO_SDC) $(TOP_BACKEND_SCRIPTS) flow/top/eco.tcl FORCE
	$(call stamp,$(TOP_ECO_HOLD_MARGIN) $(TOP_FILL_CELLS) $(PNR_DONT_USE))

$(TOP)/11_eco.odb: $(TOP)/11_eco.stamp
	@echo "eco         ftnd_cluster"
	@$(top_backend_views) IN_DB=$(TOP)/10_final.odb OUT_DB=$@ FILL_CELLS="$(TOP_FILL_CELLS)" \
	  ECO_SDC=$(TOP_ECO_SDC) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  OUT_DEF=$(TOP)/11_eco.def OUT_NETLIST=$(TOP)/11_eco.v OUT_SPEF=$(TOP)/11_eco.spef \
	  $(call top_backend_stage,flow/top/eco.tcl,$(TOP)/11_eco.log,$(TOP_ROUTE_THREADS))
	@grep -h "^eco:" $(TOP)/11_eco.log
	@cat $(TOP)/reports/eco.txt

# ----------------------------------------------------------------------------
# GDS with the partitions, and picture
# ----------------------------------------------------------------------------
$(TOP)/ftnd_cluster.gds: $(TOP_FINAL).odb $(PART_GDS) flow/gds.py
	@echo "gds         ftnd_cluster"
	@IN_DEF=$(TOP_FINAL).def OUT_GDS=$@ KLAYOUT_TECH=$(TOP_KLAYOUT_TECH) GDS_ALLOW_EMPTY='^fakeram' \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(PART_VIEW_DIR)/ftnd_part.lef" \
	  CELL_GDS="$(TOP_CELL_GDS) $(PART_GDS)" \
	  $(top_backend_pin) $(TOP_PYTHON) flow/gds.py > $(TOP)/gds.log 2>&1 \
	  || { tail $(TOP)/gds.log; exit 1; }
	@cat $(TOP)/gds.log

$(TOP)/layout.png: $(TOP_FINAL).odb flow/picture.tcl
	@echo "picture     ftnd_cluster"
	@QT_QPA_PLATFORM=offscreen IN_DEF=$(TOP_FINAL).def OUT_PNG=$@ \
	  MICRONS_PER_PIXEL=$(TOP_MICRONS_PER_PIXEL) \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(PART_VIEW_DIR)/ftnd_part.lef" \
	  $(top_backend_pin) openroad -no_init -no_splash -exit flow/picture.tcl > $(TOP)/picture.log 2>&1 \
	  || { tail $(TOP)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Views, one corner a session
# ----------------------------------------------------------------------------
# $(1) corner, $(2) its libraries, $(3) the partition's view of that corner,
# $(4) LEF to write or nothing
top_view_stage       = @mkdir -p $(TOP)/views && echo "view        ftnd_cluster $(1)" && \
                       TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
                       MACRO_LEFS="$(PART_VIEW_DIR)/ftnd_part.lef" LIBS="$(2)" MACRO_LIBS=$(3) \
                       IN_DB=$(TOP_FINAL).odb IN_SPEF=$(TOP_FINAL).spef SDC_FILE=$(TOP_SDC) \
                       CORNER=$(1) OUT_LIB=$@ OUT_LEF=$(4) \
                       $(call top_backend_stage,flow/top/views.tcl,$(TOP)/views/$(1).log,$(TOP_BACKEND_THREADS))

$(TOP)/views/ftnd_cluster_slow.lib: $(TOP_FINAL).odb flow/top/views.tcl $(TOP_SDC_FILES) \
                                    $(PART_VIEW_DIR)/ftnd_part_slow.lib
	$(call top_view_stage,slow,$(SLOW_LIBS),$(PART_VIEW_DIR)/ftnd_part_slow.lib,$(TOP)/views/ftnd_cluster.lef)

$(TOP)/views/ftnd_cluster_typical.lib: $(TOP_FINAL).odb flow/top/views.tcl $(TOP_SDC_FILES) \
                                       $(PART_VIEW_DIR)/ftnd_part_typical.lib
	$(call top_view_stage,typical,$(TYPICAL_LIBS),$(PART_VIEW_DIR)/ftnd_part_typical.lib,)

$(TOP)/views/ftnd_cluster_fast.lib: $(TOP_FINAL).odb flow/top/views.tcl $(TOP_SDC_FILES) \
                                    $(PART_VIEW_DIR)/ftnd_part_fast.lib
	$(call top_view_stage,fast,$(FAST_LIBS),$(PART_VIEW_DIR)/ftnd_part_fast.lib,)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole run takes 20 to 36 GB, so only one may run on the machine.
TOP_SIGNOFF_OUT     ?= build/signoff/ftnd_cluster

signoff-top: $(TOP)/ftnd_cluster.gds
	$(top_backend_pin) signoff run signoff/ftnd_cluster.toml --out $(TOP_SIGNOFF_OUT)

slack-top: $(TOP_FINAL).odb
	$(top_backend_pin) signoff run signoff/ftnd_cluster.toml --only slack,electrical \
	  --out $(TOP_SIGNOFF_OUT)_slack
