# ============================================================================
# eco1.mk  Release 1.1, the memory BIST comparator ECO
# ============================================================================

.PHONY: eco-source eco-synth eco-part eco-views eco-gds eco-top eco-frozen eco1 \
        signoff-eco-part signoff-eco-top eco-layout-fault

ECO1             := build/eco1
ECO1_SRC         := $(ECO1)/src
ECO1_DESIGNS     := $(ECO1)/designs
ECO1_PATCHES     := eco/mbist_comparator.patch eco/bench.patch

# Registers whose next state the patch changes or adds
ECO1_REGISTERS   := u_mbist.fail u_mbist.read_issued

# The controller's chain takes the new flops ahead of this register, and
# they are clocked from its leaf.
ECO1_ANCHOR      := u_mbist.fail

# Buffer between a 1.0 register and the new cones that it feeds, where a
# new load lies farther than this from the register
ECO1_INPUT_BUFFER := BUFx2_ASAP7_75t_R
ECO1_INPUT_UM     := 10

# Nets of more pins than this don't pull new cells when they are placed
ECO1_SPREAD_PINS  := 12

# Repair keeps the 1.0 hold margin.
ECO1_SETUP_MARGIN := 0

# Runs that the bench patch adds to each level's bench
ECO1_PART_RUNS   := "+test=mbist_traffic" "+test=mbist_faults"
ECO1_TOP_RUNS    :=
ECO1_BENCH_FIRST := tb/macros/ftnd_memory_test_pkg.sv
ECO1_INCLUDE     := tb/macros

# ----------------------------------------------------------------------------
# Patched copy and its design files
# ----------------------------------------------------------------------------
# The copy is made again whenever the release 1.0 sources or the patches
# change; release 1.0's own files are never written.
ECO1_SOURCES      = $(shell find rtl tb -type f | sort)

$(ECO1)/source.stamp: $(ECO1_SOURCES) $(ECO1_PATCHES) designs/ftnd_part.json \
                      designs/ftnd_cluster.json flow/eco_design.py flow/eco1.mk FORCE
	$(call stamp,$(ECO1_PART_RUNS) $(ECO1_TOP_RUNS) $(ECO1_BENCH_FIRST) $(ECO1_INCLUDE))

$(ECO1)/source.done: $(ECO1)/source.stamp
	@echo "eco source  release 1.1"
	@rm -rf $(ECO1_SRC) $(ECO1_DESIGNS) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	@python3 flow/eco_design.py --design designs/ftnd_part.json --root $(ECO1_SRC) \
	  $(if $(ECO1_BENCH_FIRST),--bench-first $(ECO1_BENCH_FIRST)) \
	  $(foreach run,$(ECO1_PART_RUNS),--run=$(run)) --inc $(ECO1_INCLUDE) --out $(ECO1_DESIGNS)/ftnd_part.json
	@python3 flow/eco_design.py --design designs/ftnd_cluster.json --root $(ECO1_SRC) \
	  $(if $(ECO1_BENCH_FIRST),--bench-first $(ECO1_BENCH_FIRST)) \
	  $(foreach run,$(ECO1_TOP_RUNS),--run=$(run)) --inc $(ECO1_INCLUDE) --out $(ECO1_DESIGNS)/ftnd_cluster.json
	@touch $@

eco-source: $(ECO1)/source.done

# ----------------------------------------------------------------------------
# Synthesis of the patched partition
# ----------------------------------------------------------------------------
ECO1_PART_RTL     = $(ECO1_SRC)/rtl/common/ftnd_pkg.sv \
                    $(filter-out $(ECO1_SRC)/rtl/common/ftnd_pkg.sv,$(wildcard $(ECO1_SRC)/rtl/common/*.sv)) \
                    $(wildcard $(ECO1_SRC)/rtl/part/*.sv)

$(PART)/12_1_synth.stamp: $(ECO1)/source.done $(SYNTH_SCRIPT) $(PART_SDC_FILES) FORCE
	$(call stamp,$(SLOW_LIBS) $(SRAM_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) \
	  $(sort $(shell cat $(ECO1_PART_RTL) 2>/dev/null | sha256sum)))

$(PART)/12_1_synth.v: $(PART)/12_1_synth.stamp
	@echo "synthesis   ftnd_part 1.1"
	@rm -rf $(PART)/synth_eco1 && mkdir -p $(PART)/synth_eco1
	@DESIGN=ftnd_part OUT_DIR=$(PART)/synth_eco1 THREADS=$(THREADS) \
	  RTL_FILES="$(ECO1_PART_RTL)" LIB_FILES="$(SLOW_LIBS)" MACRO_LIB_FILES="$(SRAM_LIBS)" \
	  DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) BLACKBOXES= \
	  SDC_FILE=$(PART_SDC) \
	  $(PIN) $(SYNTH_RUN) > $(PART)/synth_eco1/synth.log 2>&1 \
	  || { tail -20 $(PART)/synth_eco1/synth.log; exit 1; }
	@cp $(PART)/synth_eco1/synth.v $@
	@grep -E "^(cells|registers|area|worst)" $(PART)/synth_eco1/results.txt

eco-synth: $(PART)/12_1_synth.v

# ----------------------------------------------------------------------------
# Cones of the changed registers
# ----------------------------------------------------------------------------
$(PART)/12_1_cone.tcl: $(PART)/12_1_synth.v flow/eco_cone.py flow/eco1.mk
	@python3 flow/eco_cone.py --netlist $< --lef $(CELL_LEFS) $(SRAM_LEFS) \
	  --registers $(ECO1_REGISTERS) --out $@

# ----------------------------------------------------------------------------
# Patch of the routed 1.0 database
# ----------------------------------------------------------------------------
$(PART)/12_2_patch.stamp: $(PART_FINAL).odb $(PART)/12_1_cone.tcl flow/platform.tcl \
                          flow/part/eco1_patch.tcl FORCE
	$(call stamp,$(ECO1_ANCHOR) $(ECO1_INPUT_BUFFER) $(ECO1_INPUT_UM) $(ECO1_SPREAD_PINS) $(PNR_DONT_USE))

$(PART)/12_2_patch.odb: private THREADS = $(BACKEND_THREADS)
$(PART)/12_2_patch.odb: $(PART)/12_2_patch.stamp
	@echo "eco patch   ftnd_part 1.1"
	@$(backend_views) IN_DB=$(PART_FINAL).odb OUT_DB=$@ CONE_FILE=$(PART)/12_1_cone.tcl \
	  ADDED_FILE=$(PART)/12_2_added.txt \
	  ANCHOR=$(ECO1_ANCHOR) ISOLATION_BUFFER=$(ECO1_INPUT_BUFFER) ISOLATION_UM=$(ECO1_INPUT_UM) SPREAD_PINS=$(ECO1_SPREAD_PINS) \
	  $(call backend_stage,flow/part/eco1_patch.tcl,$(PART)/12_2_patch.log)
	@grep -h "^eco1:" $(PART)/12_2_patch.log

# ----------------------------------------------------------------------------
# Repair, routing and fill
# ----------------------------------------------------------------------------
$(PART)/12_eco1.stamp: $(PART)/12_2_patch.odb $(BACKEND_SCRIPTS) flow/part/eco1_repair.tcl FORCE
	$(call stamp,$(ECO1_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(FILL_CELLS) $(PNR_DONT_USE))

$(PART)/12_eco1.odb: private THREADS = $(BACKEND_THREADS)
$(PART)/12_eco1.odb: $(PART)/12_eco1.stamp
	@echo "eco repair  ftnd_part 1.1"
	@$(backend_views) IN_DB=$(PART)/12_2_patch.odb OUT_DB=$@ FILL_CELLS="$(FILL_CELLS)" \
	  ADDED_FILE=$(PART)/12_2_added.txt \
	  ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  OUT_DEF=$(PART)/12_eco1.def OUT_NETLIST=$(PART)/12_eco1.v OUT_SPEF=$(PART)/12_eco1.spef \
	  $(call backend_stage,flow/part/eco1_repair.tcl,$(PART)/12_eco1.log)
	@grep -h "^eco1:" $(PART)/12_eco1.log
	@cat $(PART)/reports/eco1_start.txt $(PART)/reports/eco1.txt

eco-part: $(PART)/12_eco1.odb

# ----------------------------------------------------------------------------
# Views, one corner a session, GDS and picture
# ----------------------------------------------------------------------------
ECO1_PART_FINAL  := $(PART)/12_eco1
ECO1_PART_VIEWS  := $(PART)/views_eco1
ECO1_PART_GDS    := $(PART)/ftnd_part_eco1.gds

# $(1) corner, $(2) its libraries, $(3) LEF to write or nothing
eco1_view_stage   = @mkdir -p $(ECO1_PART_VIEWS) && echo "view        ftnd_part 1.1 $(1)" && \
                    $(part_views) LIBS="$(2)" IN_DB=$(ECO1_PART_FINAL).odb IN_SPEF=$(ECO1_PART_FINAL).spef \
                    SDC_FILE=$(PART_SDC) CORNER=$(1) OUT_LIB=$@ OUT_LEF=$(3) \
                    $(call backend_stage,flow/part/views.tcl,$(ECO1_PART_VIEWS)/$(1).log)

$(ECO1_PART_VIEWS)/ftnd_part_slow.lib: $(ECO1_PART_FINAL).odb flow/part/views.tcl $(PART_SDC_FILES)
	$(call eco1_view_stage,slow,$(SLOW_LIBS),$(ECO1_PART_VIEWS)/ftnd_part.lef)

$(ECO1_PART_VIEWS)/ftnd_part_typical.lib: $(ECO1_PART_FINAL).odb flow/part/views.tcl $(PART_SDC_FILES)
	$(call eco1_view_stage,typical,$(TYPICAL_LIBS),)

$(ECO1_PART_VIEWS)/ftnd_part_fast.lib: $(ECO1_PART_FINAL).odb flow/part/views.tcl $(PART_SDC_FILES)
	$(call eco1_view_stage,fast,$(FAST_LIBS),)

$(ECO1_PART_GDS): $(ECO1_PART_FINAL).odb flow/gds.py
	@echo "gds         ftnd_part 1.1"
	@IN_DEF=$(ECO1_PART_FINAL).def OUT_GDS=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(SRAM_LEFS)" CELL_GDS="$(CELL_GDS)" \
	  $(backend_pin) $(PYTHON_EXE) flow/gds.py > $(PART)/gds_eco1.log 2>&1 \
	  || { tail $(PART)/gds_eco1.log; exit 1; }
	@cat $(PART)/gds_eco1.log

$(PART)/layout_eco1.png: $(ECO1_PART_FINAL).odb flow/picture.tcl
	@echo "picture     ftnd_part 1.1"
	@QT_QPA_PLATFORM=offscreen IN_DEF=$(ECO1_PART_FINAL).def OUT_PNG=$@ MICRONS_PER_PIXEL=$(MICRONS_PER_PIXEL) \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(SRAM_LEFS)" \
	  $(backend_pin) openroad -no_init -no_splash -exit flow/picture.tcl > $(PART)/picture_eco1.log 2>&1 \
	  || { tail $(PART)/picture_eco1.log; exit 1; }

eco-views: $(ECO1_PART_VIEWS)/ftnd_part_slow.lib $(ECO1_PART_VIEWS)/ftnd_part_typical.lib \
           $(ECO1_PART_VIEWS)/ftnd_part_fast.lib
eco-gds: $(ECO1_PART_GDS) $(PART)/layout_eco1.png

# ============================================================================
# Cluster with the 1.1 partition
# ============================================================================
# The partition keeps its pins and outline, so the cluster's 1.0 database
# stands; its GDS takes the new partition and its views the new timing.
ECO1_TOP_FINAL   := $(TOP)/12_eco1
ECO1_TOP_GDS     := $(TOP)/ftnd_cluster_eco1.gds
ECO1_TOP_VIEWS   := $(TOP)/views_eco1

# The DEF written from the 1.1 database must equal the 1.0 DEF byte for
# byte. $(1) 1.0 DEF, $(2) DEF held to it
eco1_same_layout  = cmp -s $(1) $(2) || { echo "the 1.1 cluster layout differs from 1.0's"; false; }

$(ECO1_TOP_FINAL).odb: $(TOP_FINAL).odb $(ECO1_PART_VIEWS)/ftnd_part_slow.lib flow/platform.tcl \
                       flow/top/eco1_database.tcl
	@echo "database    ftnd_cluster 1.1"
	@cmp -s $(ECO1_PART_VIEWS)/ftnd_part.lef $(PART_VIEW_DIR)/ftnd_part.lef \
	  || { echo "the 1.1 partition's abstract differs from 1.0's"; exit 1; }
	@TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(ECO1_PART_VIEWS)/ftnd_part.lef" \
	  LIBS="$(SLOW_LIBS)" MACRO_LIBS=$(ECO1_PART_VIEWS)/ftnd_part_slow.lib \
	  IN_DB=$(TOP_FINAL).odb OUT_DB=$@ OUT_DEF=$(ECO1_TOP_FINAL).def OUT_NETLIST=$(ECO1_TOP_FINAL).v \
	  $(call top_backend_stage,flow/top/eco1_database.tcl,$(ECO1_TOP_FINAL).log,$(TOP_BACKEND_THREADS))
	@$(call eco1_same_layout,$(TOP_FINAL).def,$(ECO1_TOP_FINAL).def) || { rm -f $@; exit 1; }
	@cp $(TOP_FINAL).spef $(ECO1_TOP_FINAL).spef

# A copy of the 1.0 DEF with one instance moved by a site must stop the
# same comparison with its message.
ECO1_FAULTS      := $(ECO1)/faults
ECO1_MOVED_DEF   := $(ECO1_FAULTS)/ftnd_cluster_moved.def

$(ECO1_MOVED_DEF): $(TOP_FINAL).def checks/make_faults.py
	@mkdir -p $(@D)
	@python3 checks/make_faults.py move-instance $< $@

eco-layout-fault: $(TOP_FINAL).def $(ECO1_MOVED_DEF)
	@echo "fault       cluster layout with one instance moved"
	@{ $(call eco1_same_layout,$(TOP_FINAL).def,$(ECO1_MOVED_DEF)); } > $(ECO1_FAULTS)/layout.log 2>&1; \
	  status=$$?; cat $(ECO1_FAULTS)/layout.log; \
	  if [ $$status -eq 0 ] || ! grep -q "layout differs from 1.0's" $(ECO1_FAULTS)/layout.log; then \
	    echo "fault       cluster layout was not found, see $(ECO1_FAULTS)/layout.log"; exit 1; \
	  fi

$(ECO1_TOP_GDS): $(ECO1_TOP_FINAL).odb $(ECO1_PART_GDS) flow/gds.py
	@echo "gds         ftnd_cluster 1.1"
	@IN_DEF=$(ECO1_TOP_FINAL).def OUT_GDS=$@ KLAYOUT_TECH=$(TOP_KLAYOUT_TECH) GDS_ALLOW_EMPTY='^fakeram' \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(ECO1_PART_VIEWS)/ftnd_part.lef" \
	  CELL_GDS="$(TOP_CELL_GDS) $(ECO1_PART_GDS)" \
	  $(top_backend_pin) $(TOP_PYTHON) flow/gds.py > $(TOP)/gds_eco1.log 2>&1 \
	  || { tail $(TOP)/gds_eco1.log; exit 1; }
	@grep "^gds:" $(TOP)/gds_eco1.log

# $(1) corner, $(2) its libraries, $(3) LEF to write or nothing
eco1_top_view     = @mkdir -p $(ECO1_TOP_VIEWS) && echo "view        ftnd_cluster 1.1 $(1)" && \
                    TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
                    MACRO_LEFS="$(ECO1_PART_VIEWS)/ftnd_part.lef" LIBS="$(2)" \
                    MACRO_LIBS=$(ECO1_PART_VIEWS)/ftnd_part_$(1).lib \
                    IN_DB=$(ECO1_TOP_FINAL).odb IN_SPEF=$(ECO1_TOP_FINAL).spef SDC_FILE=$(TOP_SDC) \
                    CORNER=$(1) OUT_LIB=$@ OUT_LEF=$(3) \
                    $(call top_backend_stage,flow/top/views.tcl,$(ECO1_TOP_VIEWS)/$(1).log,$(TOP_BACKEND_THREADS))

$(ECO1_TOP_VIEWS)/ftnd_cluster_slow.lib: $(ECO1_TOP_FINAL).odb flow/top/views.tcl $(TOP_SDC_FILES) \
                                         $(ECO1_PART_VIEWS)/ftnd_part_slow.lib
	$(call eco1_top_view,slow,$(SLOW_LIBS),$(ECO1_TOP_VIEWS)/ftnd_cluster.lef)

$(ECO1_TOP_VIEWS)/ftnd_cluster_typical.lib: $(ECO1_TOP_FINAL).odb flow/top/views.tcl $(TOP_SDC_FILES) \
                                            $(ECO1_PART_VIEWS)/ftnd_part_typical.lib
	$(call eco1_top_view,typical,$(TYPICAL_LIBS),)

$(ECO1_TOP_VIEWS)/ftnd_cluster_fast.lib: $(ECO1_TOP_FINAL).odb flow/top/views.tcl $(TOP_SDC_FILES) \
                                         $(ECO1_PART_VIEWS)/ftnd_part_fast.lib
	$(call eco1_top_view,fast,$(FAST_LIBS),)

eco-top: $(ECO1_TOP_GDS) $(ECO1_TOP_VIEWS)/ftnd_cluster_slow.lib \
         $(ECO1_TOP_VIEWS)/ftnd_cluster_typical.lib $(ECO1_TOP_VIEWS)/ftnd_cluster_fast.lib
eco1: eco-source eco-part eco-views eco-gds eco-top

# ----------------------------------------------------------------------------
# Frozen table of the sign-off configuration
# ----------------------------------------------------------------------------
# The table is committed beside the configuration, so a patch that removes
# other cells stops here until the new table is committed.
ECO1_FROZEN      := signoff/ftnd_part_eco1_frozen.toml

eco-frozen: $(ECO1_PART_FINAL).odb flow/eco_frozen.py
	@python3 flow/eco_frozen.py --report $(PART)/reports/eco1_patch.txt \
	  --start $(PART_FINAL).def --out $(PART)/eco1_frozen.toml
	@cmp -s $(PART)/eco1_frozen.toml $(ECO1_FROZEN) \
	  || { echo "eco-frozen: $(ECO1_FROZEN) differs from $(PART)/eco1_frozen.toml"; exit 1; }

# ============================================================================
# Sign-off of release 1.1
# ============================================================================
# Release 1.1 is signed off with the release bars, so that nothing may stand
# open; the report is the one that the hand-off is held to.
ECO1_SIGNOFF_FLAGS ?= --release

signoff-eco-part: eco1 eco-frozen
	signoff run signoff/ftnd_part_eco1.toml $(ECO1_SIGNOFF_FLAGS)

signoff-eco-top: eco1
	$(top_backend_pin) signoff run signoff/ftnd_cluster_eco1.toml $(ECO1_SIGNOFF_FLAGS) \
	  --out build/signoff/ftnd_cluster_eco1
