# ============================================================================
# grade.mk  Layout of the 1.1 GHz speed grade
# ============================================================================

.PHONY: grade-synth-trial grade-part grade-part-views grade-part-gds grade-top grade-top-views \
        grade-top-gds grade1100

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The grade starts from release 1.1's routed databases and keeps their
# outline, pins, macros and placement. SLVT cells, which the 1.0 GHz grade
# never uses, come in by threshold swaps of the same footprint.
GRADE_PART          := $(GRADE1100)/ftnd_part
GRADE_TOP           := $(GRADE1100)/ftnd_cluster
GRADE_PERIOD        := FTND_CLK_PERIOD=$(GRADE1100_PERIOD_PS)
GRADE_FLAVOURS      := LVT RVT SLVT
GRADE_SLOW_LIBS      = $(call corner_libs,SS,$(GRADE_FLAVOURS))
GRADE_FAST_LIBS      = $(call corner_libs,FF,$(GRADE_FLAVOURS))
GRADE_TYPICAL_LIBS   = $(call corner_libs,TT,$(GRADE_FLAVOURS))
GRADE_SLVT_LEF      := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GRADE_CELL_LEFS      = $(CELL_LEFS) $(GRADE_SLVT_LEF)
GRADE_CELL_GDS       = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GRADE_FILL_CELLS     = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# Repair keeps the ECO's hold margin of 15 ps and aims 20 ps past the
# period at both levels. The partition's forward RAM read path rests on a
# typical-only SRAM model, and at the cluster sign-off read an AXI input
# into the tap registers 7 ps worse than the flow (run GSC1).
GRADE_SETUP_MARGIN  := 20
GRADE_TOP_SETUP_MARGIN := 20
GRADE_HOLD_MARGIN   := $(ECO_HOLD_MARGIN)
GRADE_ROUNDS        := 2

GRADE_CPUS          ?= 7-14
GRADE_THREADS       ?= 8
grade_pin           := taskset -c $(GRADE_CPUS)
# $(1) script, $(2) log
grade_stage          = $(grade_pin) $(PNR) -no_init -no_splash -exit -threads $(GRADE_THREADS) \
                       -log $(2) $(1) > /dev/null || { tail -20 $(2); exit 1; }
GRADE_SCRIPTS       := flow/grade_repair.tcl flow/grade_classes.tcl flow/part/summary.tcl

# ============================================================================
# Partition
# ============================================================================
GRADE_PART_FINAL    := $(GRADE_PART)/13_final
GRADE_PART_VIEWS    := $(GRADE_PART)/views
GRADE_PART_LEF      := $(GRADE_PART_VIEWS)/ftnd_part.lef
GRADE_PART_GDS      := $(GRADE_PART)/ftnd_part_1100.gds

$(GRADE_PART_FINAL).stamp: $(ECO1_PART_FINAL).odb $(PART_SDC_FILES) $(GRADE_SCRIPTS) \
                           flow/part/corners.tcl FORCE
	$(call stamp,$(GRADE_PERIOD) $(GRADE_SETUP_MARGIN) $(GRADE_HOLD_MARGIN) $(GRADE_ROUNDS) \
	  $(GRADE_SLOW_LIBS) $(GRADE_FAST_LIBS) $(GRADE_FILL_CELLS) $(PNR_DONT_USE) $(GRADE_THREADS))

$(GRADE_PART_FINAL).odb: $(GRADE_PART_FINAL).stamp
	@echo "grade       ftnd_part 1100"
	@mkdir -p $(GRADE_PART)/reports
	@$(GRADE_PERIOD) LEVEL=ftnd_part CORNERS_SCRIPT=flow/part/corners.tcl \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(SRAM_LEFS)" GRADE_LEF=$(GRADE_SLVT_LEF) \
	  SLOW_LIBS="$(GRADE_SLOW_LIBS)" FAST_LIBS="$(GRADE_FAST_LIBS)" MACRO_LIBS="$(SRAM_LIBS)" \
	  SDC_FILE=$(PART_SDC) PNR_DONT_USE="$(PNR_DONT_USE)" TOP_LAYER=$(PART_TOP_LAYER) \
	  REPORT_DIR=$(GRADE_PART)/reports SETUP_MARGIN=$(GRADE_SETUP_MARGIN) HOLD_MARGIN=$(GRADE_HOLD_MARGIN) \
	  ROUNDS=$(GRADE_ROUNDS) FILL_CELLS="$(GRADE_FILL_CELLS)" IN_DB=$(ECO1_PART_FINAL).odb OUT_DB=$@ \
	  OUT_DEF=$(GRADE_PART_FINAL).def OUT_NETLIST=$(GRADE_PART_FINAL).v OUT_SPEF=$(GRADE_PART_FINAL).spef \
	  $(call grade_stage,flow/grade_repair.tcl,$(GRADE_PART_FINAL).log)
	@cd $(GRADE_PART)/reports && cat grade_start.txt grade_final.txt && paste grade_start_classes.txt \
	  grade_final_classes.txt | awk -F'\t' '{ print $$1 "  " substr($$2, 36) }'

grade-part: $(GRADE_PART_FINAL).odb

# ----------------------------------------------------------------------------
# Views, one corner a session, and the abstract held to release 1.1's
# ----------------------------------------------------------------------------
# The abstract may differ from release 1.1's only by the obstruction on the
# SLVT implant layers, which covers the outline as those of LVT and RVT do.
# $(1) corner, $(2) its libraries, $(3) LEF to write or nothing
grade_part_view      = @mkdir -p $(GRADE_PART_VIEWS) && echo "view        ftnd_part 1100 $(1)" && \
                       $(GRADE_PERIOD) TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(GRADE_CELL_LEFS)" \
                       MACRO_LEFS="$(SRAM_LEFS)" LIBS="$(2)" MACRO_LIBS="$(SRAM_LIBS)" \
                       IN_DB=$(GRADE_PART_FINAL).odb IN_SPEF=$(GRADE_PART_FINAL).spef \
                       SDC_FILE=$(PART_SDC) CORNER=$(1) OUT_LIB=$@ OUT_LEF=$(3) \
                       $(call grade_stage,flow/part/views.tcl,$(GRADE_PART_VIEWS)/$(1).log)

$(GRADE_PART_VIEWS)/ftnd_part_slow.lib: $(GRADE_PART_FINAL).odb flow/part/views.tcl $(PART_SDC_FILES)
	$(call grade_part_view,slow,$(GRADE_SLOW_LIBS),$(GRADE_PART_LEF))
	@sed '/LAYER SLVT[NP] ;/,+1d' $(GRADE_PART_LEF) | cmp -s - $(ECO1_PART_VIEWS)/ftnd_part.lef \
	  || { echo "the grade's partition abstract differs from release 1.1's"; rm -f $@; exit 1; }

$(GRADE_PART_VIEWS)/ftnd_part_typical.lib: $(GRADE_PART_FINAL).odb flow/part/views.tcl $(PART_SDC_FILES)
	$(call grade_part_view,typical,$(GRADE_TYPICAL_LIBS),)

$(GRADE_PART_VIEWS)/ftnd_part_fast.lib: $(GRADE_PART_FINAL).odb flow/part/views.tcl $(PART_SDC_FILES)
	$(call grade_part_view,fast,$(GRADE_FAST_LIBS),)

grade-part-views: $(GRADE_PART_VIEWS)/ftnd_part_slow.lib $(GRADE_PART_VIEWS)/ftnd_part_typical.lib \
                  $(GRADE_PART_VIEWS)/ftnd_part_fast.lib

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
$(GRADE_PART_GDS): $(GRADE_PART_FINAL).odb flow/gds.py
	@echo "gds         ftnd_part 1100"
	@IN_DEF=$(GRADE_PART_FINAL).def OUT_GDS=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(GRADE_CELL_LEFS)" MACRO_LEFS="$(SRAM_LEFS)" CELL_GDS="$(GRADE_CELL_GDS)" \
	  $(grade_pin) $(PYTHON_EXE) flow/gds.py > $(GRADE_PART)/gds.log 2>&1 \
	  || { tail $(GRADE_PART)/gds.log; exit 1; }
	@cat $(GRADE_PART)/gds.log

$(GRADE_PART)/layout.png: $(GRADE_PART_FINAL).odb flow/picture.tcl
	@echo "picture     ftnd_part 1100"
	@QT_QPA_PLATFORM=offscreen IN_DEF=$(GRADE_PART_FINAL).def OUT_PNG=$@ MICRONS_PER_PIXEL=$(MICRONS_PER_PIXEL) \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(GRADE_CELL_LEFS)" MACRO_LEFS="$(SRAM_LEFS)" \
	  $(grade_pin) openroad -no_init -no_splash -exit flow/picture.tcl > $(GRADE_PART)/picture.log 2>&1 \
	  || { tail $(GRADE_PART)/picture.log; exit 1; }

grade-part-gds: $(GRADE_PART_GDS) $(GRADE_PART)/layout.png

# ============================================================================
# Cluster
# ============================================================================
# The cluster's own logic is repaired at the grade's period with the
# grade's partition views, then hold in shift as in release 1.0's ECO.
GRADE_TOP_REPAIR    := $(GRADE_TOP)/13_1_repair
GRADE_TOP_FINAL     := $(GRADE_TOP)/13_final
GRADE_TOP_VIEWS     := $(GRADE_TOP)/views
GRADE_TOP_GDS       := $(GRADE_TOP)/ftnd_cluster_1100.gds
GRADE_PART_TIMING   := $(GRADE_PART_LEF) $(GRADE_PART_VIEWS)/ftnd_part_slow.lib \
                       $(GRADE_PART_VIEWS)/ftnd_part_fast.lib

grade_top_env        = $(GRADE_PERIOD) TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
                       MACRO_LEFS="$(GRADE_PART_LEF)" GRADE_LEF=$(GRADE_SLVT_LEF) \
                       SLOW_LIBS="$(GRADE_SLOW_LIBS)" FAST_LIBS="$(GRADE_FAST_LIBS)" \
                       PART_SLOW_LIB=$(GRADE_PART_VIEWS)/ftnd_part_slow.lib \
                       PART_FAST_LIB=$(GRADE_PART_VIEWS)/ftnd_part_fast.lib \
                       PNR_DONT_USE="$(PNR_DONT_USE)" TOP_LAYER=$(TOP_TOP_LAYER) \
                       REPORT_DIR=$(GRADE_TOP)/reports FILL_CELLS="$(GRADE_FILL_CELLS)"

$(GRADE_TOP_REPAIR).stamp: $(ECO1_TOP_FINAL).odb $(GRADE_PART_TIMING) $(TOP_SDC_FILES) $(GRADE_SCRIPTS) \
                           flow/top/corners.tcl FORCE
	$(call stamp,$(GRADE_PERIOD) $(GRADE_TOP_SETUP_MARGIN) $(GRADE_HOLD_MARGIN) $(GRADE_ROUNDS) \
	  $(GRADE_SLOW_LIBS) $(GRADE_FAST_LIBS) $(GRADE_FILL_CELLS) $(PNR_DONT_USE) $(GRADE_THREADS))

$(GRADE_TOP_REPAIR).odb: $(GRADE_TOP_REPAIR).stamp
	@echo "grade       ftnd_cluster 1100"
	@mkdir -p $(GRADE_TOP)/reports
	@$(grade_top_env) LEVEL=ftnd_cluster CORNERS_SCRIPT=flow/top/corners.tcl SDC_FILE=$(TOP_SDC) \
	  SETUP_MARGIN=$(GRADE_TOP_SETUP_MARGIN) HOLD_MARGIN=$(GRADE_HOLD_MARGIN) ROUNDS=$(GRADE_ROUNDS) \
	  IN_DB=$(ECO1_TOP_FINAL).odb OUT_DB=$@ OUT_DEF=$(GRADE_TOP_REPAIR).def \
	  OUT_NETLIST=$(GRADE_TOP_REPAIR).v OUT_SPEF=$(GRADE_TOP_REPAIR).spef \
	  $(call grade_stage,flow/grade_repair.tcl,$(GRADE_TOP_REPAIR).log)
	@cd $(GRADE_TOP)/reports && cat grade_start.txt grade_final.txt && paste grade_start_classes.txt \
	  grade_final_classes.txt | awk -F'\t' '{ print $$1 "  " substr($$2, 36) }'

$(GRADE_TOP_FINAL).stamp: $(GRADE_TOP_REPAIR).odb $(TOP_ECO_SDC) flow/top/eco.tcl flow/top/corners.tcl \
                          flow/part/summary.tcl FORCE
	$(call stamp,$(TOP_ECO_HOLD_MARGIN) $(GRADE_FILL_CELLS) $(PNR_DONT_USE) $(GRADE_THREADS))

$(GRADE_TOP_FINAL).odb: $(GRADE_TOP_FINAL).stamp
	@echo "eco         ftnd_cluster 1100"
	@$(grade_top_env) CELL_LEFS="$(GRADE_CELL_LEFS)" IN_DB=$(GRADE_TOP_REPAIR).odb OUT_DB=$@ \
	  ECO_SDC=$(TOP_ECO_SDC) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  OUT_DEF=$(GRADE_TOP_FINAL).def OUT_NETLIST=$(GRADE_TOP_FINAL).v OUT_SPEF=$(GRADE_TOP_FINAL).spef \
	  $(call grade_stage,flow/top/eco.tcl,$(GRADE_TOP_FINAL).log)
	@grep -h "^eco:" $(GRADE_TOP_FINAL).log
	@cat $(GRADE_TOP)/reports/eco.txt

grade-top: $(GRADE_TOP_FINAL).odb

# ----------------------------------------------------------------------------
# GDS with the grade's partitions, picture and views
# ----------------------------------------------------------------------------
$(GRADE_TOP_GDS): $(GRADE_TOP_FINAL).odb $(GRADE_PART_GDS) flow/gds.py
	@echo "gds         ftnd_cluster 1100"
	@IN_DEF=$(GRADE_TOP_FINAL).def OUT_GDS=$@ KLAYOUT_TECH=$(TOP_KLAYOUT_TECH) GDS_ALLOW_EMPTY='^fakeram' \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(GRADE_CELL_LEFS)" MACRO_LEFS="$(GRADE_PART_LEF)" \
	  CELL_GDS="$(GRADE_CELL_GDS) $(GRADE_PART_GDS)" \
	  $(grade_pin) $(TOP_PYTHON) flow/gds.py > $(GRADE_TOP)/gds.log 2>&1 \
	  || { tail $(GRADE_TOP)/gds.log; exit 1; }
	@grep "^gds:" $(GRADE_TOP)/gds.log

$(GRADE_TOP)/layout.png: $(GRADE_TOP_FINAL).odb flow/picture.tcl
	@echo "picture     ftnd_cluster 1100"
	@QT_QPA_PLATFORM=offscreen IN_DEF=$(GRADE_TOP_FINAL).def OUT_PNG=$@ \
	  MICRONS_PER_PIXEL=$(TOP_MICRONS_PER_PIXEL) \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(GRADE_CELL_LEFS)" MACRO_LEFS="$(GRADE_PART_LEF)" \
	  $(grade_pin) openroad -no_init -no_splash -exit flow/picture.tcl > $(GRADE_TOP)/picture.log 2>&1 \
	  || { tail $(GRADE_TOP)/picture.log; exit 1; }

# $(1) corner, $(2) its libraries, $(3) LEF to write or nothing
grade_top_view       = @mkdir -p $(GRADE_TOP_VIEWS) && echo "view        ftnd_cluster 1100 $(1)" && \
                       $(GRADE_PERIOD) TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(GRADE_CELL_LEFS)" \
                       MACRO_LEFS="$(GRADE_PART_LEF)" LIBS="$(2)" \
                       MACRO_LIBS=$(GRADE_PART_VIEWS)/ftnd_part_$(1).lib \
                       IN_DB=$(GRADE_TOP_FINAL).odb IN_SPEF=$(GRADE_TOP_FINAL).spef SDC_FILE=$(TOP_SDC) \
                       CORNER=$(1) OUT_LIB=$@ OUT_LEF=$(3) \
                       $(call grade_stage,flow/top/views.tcl,$(GRADE_TOP_VIEWS)/$(1).log)

$(GRADE_TOP_VIEWS)/ftnd_cluster_slow.lib: $(GRADE_TOP_FINAL).odb flow/top/views.tcl $(TOP_SDC_FILES) \
                                          $(GRADE_PART_VIEWS)/ftnd_part_slow.lib
	$(call grade_top_view,slow,$(GRADE_SLOW_LIBS),$(GRADE_TOP_VIEWS)/ftnd_cluster.lef)

$(GRADE_TOP_VIEWS)/ftnd_cluster_typical.lib: $(GRADE_TOP_FINAL).odb flow/top/views.tcl $(TOP_SDC_FILES) \
                                             $(GRADE_PART_VIEWS)/ftnd_part_typical.lib
	$(call grade_top_view,typical,$(GRADE_TYPICAL_LIBS),)

$(GRADE_TOP_VIEWS)/ftnd_cluster_fast.lib: $(GRADE_TOP_FINAL).odb flow/top/views.tcl $(TOP_SDC_FILES) \
                                          $(GRADE_PART_VIEWS)/ftnd_part_fast.lib
	$(call grade_top_view,fast,$(GRADE_FAST_LIBS),)

grade-top-views: $(GRADE_TOP_VIEWS)/ftnd_cluster_slow.lib $(GRADE_TOP_VIEWS)/ftnd_cluster_typical.lib \
                 $(GRADE_TOP_VIEWS)/ftnd_cluster_fast.lib
grade-top-gds: $(GRADE_TOP_GDS) $(GRADE_TOP)/layout.png

grade1100: grade-source grade-part grade-part-views grade-part-gds grade-top grade-top-views grade-top-gds

# ============================================================================
# Synthesis trial
# ============================================================================
# A new synthesis at the grade's period would replace the ECO only if its
# cells fit the outline within the utilization bound. The trial synthesizes
# release 1.1's RTL at the grade's period and prints the growth in cell
# area over release 1.1's synthesis, against the room that the routed 1.1
# partition leaves under the bound.
GRADE_TRIAL         := $(GRADE1100)/synth_trial

$(GRADE_TRIAL)/synth.v: $(PART)/12_1_synth.v $(SYNTH_SCRIPT) $(PART_SDC_FILES)
	@echo "synthesis   ftnd_part 1100 trial"
	@rm -rf $(GRADE_TRIAL) && mkdir -p $(GRADE_TRIAL)
	@$(GRADE_PERIOD) DESIGN=ftnd_part OUT_DIR=$(GRADE_TRIAL) THREADS=$(THREADS) \
	  RTL_FILES="$(ECO1_PART_RTL)" LIB_FILES="$(SLOW_LIBS)" MACRO_LIB_FILES="$(SRAM_LIBS)" \
	  DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) BLACKBOXES= \
	  SDC_FILE=$(PART_SDC) \
	  $(PIN) $(SYNTH_RUN) > $(GRADE_TRIAL)/synth.log 2>&1 \
	  || { tail -20 $(GRADE_TRIAL)/synth.log; exit 1; }

grade-synth-trial: $(GRADE_TRIAL)/synth.v $(ECO1_PART_FINAL).odb
	@PYTHONDONTWRITEBYTECODE=1 python3 flow/grade_trial.py --trial $(GRADE_TRIAL)/results.txt \
	  --release $(PART)/synth_eco1/results.txt --def $(ECO1_PART_FINAL).def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --bound $$(( $(PART_UTILIZATION) + $(UTIL_MARGIN) ))

# ============================================================================
# Sign-off of release 2.1
# ============================================================================
GRADE_SIGNOFF_FLAGS ?= --release

.PHONY: signoff-grade-part signoff-grade-top

signoff-grade-part: grade1100
	signoff run signoff/ftnd_part_1100.toml $(GRADE_SIGNOFF_FLAGS) --out build/signoff/ftnd_part_1100

signoff-grade-top: grade1100
	$(top_backend_pin) signoff run signoff/ftnd_cluster_1100.toml $(GRADE_SIGNOFF_FLAGS) \
	  --out build/signoff/ftnd_cluster_1100
