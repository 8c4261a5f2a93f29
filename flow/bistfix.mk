# ============================================================================
# bistfix.mk  Releases 1.4 and 2.4: the BIST status held in tck
# ============================================================================
# The TAP samples the fail bits in tck and holds them from the rise of the
# synchronized done. The new registers and the changed capture cones are
# copied into the routed clusters of releases 1.3 and 2.3; the partition of
# each release is that of 1.2 or 2.2.

.PHONY: bistfix-source bistfix-synth bistfix14 bistfix24 bistfix-pictures bistfix-fault

BISTFIX              := build/bistfix
BISTFIX_RTL_PATCH    := eco/bistfix.patch
BISTFIX_BENCH_PATCH  := eco/bistfix_bench.patch
BISTFIX_GRADE_PATCH  := eco/bistfix_grade_bench.patch
BISTFIX_TOP_RUNS     :=

# ----------------------------------------------------------------------------
# Patched copies and their design files
# ----------------------------------------------------------------------------
BISTFIX14_NAME       := 1.4
BISTFIX14_DIR        := build/bistfix14
BISTFIX14_PATCHES    := $(PORTFIX13_PATCHES) $(BISTFIX_RTL_PATCH) $(BISTFIX_BENCH_PATCH)
BISTFIX14_CLOCKS     :=
BISTFIX14_TOP_CLOCKS :=

BISTFIX24_NAME       := 2.4
BISTFIX24_DIR        := build/bistfix24
BISTFIX24_PATCHES    := $(PORTFIX23_PATCHES) $(BISTFIX_RTL_PATCH) $(BISTFIX_BENCH_PATCH) $(BISTFIX_GRADE_PATCH)
BISTFIX24_CLOCKS     := $(PORTFIX23_CLOCKS)
BISTFIX24_TOP_CLOCKS := $(PORTFIX23_TOP_CLOCKS)

# $(1) release tag (14 or 24)
define bistfix_source
BISTFIX$(1)_SRC     := $$(BISTFIX$(1)_DIR)/src
BISTFIX$(1)_DESIGNS := $$(BISTFIX$(1)_DIR)/designs

$$(BISTFIX$(1)_DIR)/source.stamp: $$(ECO1_SOURCES) $$(BISTFIX$(1)_PATCHES) designs/ftnd_part.json \
                                  designs/ftnd_cluster.json flow/eco_design.py flow/bistfix.mk FORCE
	$$(call stamp,$$(BISTFIX$(1)_CLOCKS) $$(BISTFIX$(1)_TOP_CLOCKS) $$(ECO1_PART_RUNS) $$(BISTFIX_TOP_RUNS) \
	  $$(ECO1_BENCH_FIRST) $$(ECO1_INCLUDE))

$$(BISTFIX$(1)_DIR)/source.done: $$(BISTFIX$(1)_DIR)/source.stamp
	@echo "bistfix source $$(BISTFIX$(1)_NAME)"
	@rm -rf $$(BISTFIX$(1)_SRC) $$(BISTFIX$(1)_DESIGNS) && mkdir -p $$(BISTFIX$(1)_SRC)
	@cp -r rtl tb $$(BISTFIX$(1)_SRC)/
	@for patch in $$(BISTFIX$(1)_PATCHES); do \
	  patch -s -p1 -d $$(BISTFIX$(1)_SRC) -i $$(CURDIR)/$$$$patch || exit 1; \
	done
	@python3 flow/eco_design.py --design designs/ftnd_part.json --root $$(BISTFIX$(1)_SRC) \
	  $$(if $$(ECO1_BENCH_FIRST),--bench-first $$(ECO1_BENCH_FIRST)) \
	  $$(foreach run,$$(ECO1_PART_RUNS),--run=$$(run)) --inc $$(ECO1_INCLUDE) $$(BISTFIX$(1)_CLOCKS) \
	  --out $$(BISTFIX$(1)_DESIGNS)/ftnd_part.json
	@python3 flow/eco_design.py --design designs/ftnd_cluster.json --root $$(BISTFIX$(1)_SRC) \
	  $$(if $$(ECO1_BENCH_FIRST),--bench-first $$(ECO1_BENCH_FIRST)) \
	  $$(foreach run,$$(BISTFIX_TOP_RUNS),--run=$$(run)) --inc $$(ECO1_INCLUDE) $$(BISTFIX$(1)_TOP_CLOCKS) \
	  --out $$(BISTFIX$(1)_DESIGNS)/ftnd_cluster.json
	@touch $$@
endef

$(eval $(call bistfix_source,14))
$(eval $(call bistfix_source,24))

bistfix-source: $(BISTFIX14_DIR)/source.done $(BISTFIX24_DIR)/source.done

# ----------------------------------------------------------------------------
# Synthesis of the patched cluster
# ----------------------------------------------------------------------------
# The RTL of both releases is the same, so one netlist serves both, as the
# source of the cones and as the reference of equivalence.
BISTFIX_SYNTH        := $(BISTFIX)/ftnd_cluster/synth
BISTFIX_SYNTH_V      := $(BISTFIX)/ftnd_cluster/1_synth.v
bistfix_list          = $(shell LC_ALL=C ls $(BISTFIX14_SRC)/rtl/$(1)/*.sv 2>/dev/null)
BISTFIX_SYNTH_RTL     = $(BISTFIX14_SRC)/rtl/common/ftnd_pkg.sv \
                        $(filter-out $(BISTFIX14_SRC)/rtl/common/ftnd_pkg.sv,$(call bistfix_list,common)) \
                        $(call bistfix_list,top) $(call bistfix_list,part)

$(BISTFIX)/ftnd_cluster/1_synth.stamp: $(BISTFIX14_DIR)/source.done $(SYNTH_SCRIPT) $(TOP_SDC_FILES) \
                                       $(PART_VIEWS) FORCE
	$(call stamp,$(SLOW_LIBS) $(SRAM_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) \
	  $(sort $(shell cat $(BISTFIX_SYNTH_RTL) 2>/dev/null | sha256sum)))

$(BISTFIX_SYNTH_V): $(BISTFIX)/ftnd_cluster/1_synth.stamp
	@echo "synthesis   ftnd_cluster 1.4 and 2.4"
	@rm -rf $(BISTFIX_SYNTH) && mkdir -p $(BISTFIX_SYNTH)
	@DESIGN=ftnd_cluster OUT_DIR=$(BISTFIX_SYNTH) THREADS=$(THREADS) \
	  RTL_FILES="$(BISTFIX_SYNTH_RTL)" LIB_FILES="$(SLOW_LIBS)" \
	  MACRO_LIB_FILES="$(SRAM_LIBS) $(PART)/ftnd_part_slow.lib" \
	  DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) BLACKBOXES=ftnd_part \
	  SDC_FILE=$(TOP_SDC) \
	  $(PIN) $(SYNTH_RUN) > $(BISTFIX_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(BISTFIX_SYNTH)/synth.log; exit 1; }
	@cp $(BISTFIX_SYNTH)/synth.v $@
	@grep -E "^(cells|registers|area|worst)" $(BISTFIX_SYNTH)/results.txt

bistfix-synth: $(BISTFIX_SYNTH_V)

# ----------------------------------------------------------------------------
# Cones of the changed and new registers
# ----------------------------------------------------------------------------
# The capture bits of MBIST_STATUS change their data cones. The new
# registers take the clock of the done synchronizer's last stage and the
# clear and preset of the BIST request register, so only data pins are
# copied.
BISTFIX_REGISTERS    := $(foreach bit,0 1 2 3 4 5 6 7 8 9,u_tap_controller.data_shift[$(bit)]) \
                        u_tap_controller.done_seen u_tap_controller.done_steady u_tap_controller.fail_held
BISTFIX_ANCHOR       := u_tap_controller.u_done_sync.synced
BISTFIX_CLEAR_ANCHOR := u_tap_controller.mbist_request
BISTFIX_DATA_PINS    := D
BISTFIX_SPREAD_PINS  := 12
BISTFIX_CONE         := $(BISTFIX)/ftnd_cluster/cone.tcl

$(BISTFIX_CONE): $(BISTFIX_SYNTH_V) flow/eco_cone.py flow/bistfix.mk $(PART)/ftnd_part.lef
	@python3 flow/eco_cone.py --netlist $< --lef $(GRADE_CELL_LEFS) $(SRAM_LEFS) $(PART)/ftnd_part.lef \
	  --registers $(BISTFIX_REGISTERS) --data-pins $(BISTFIX_DATA_PINS) --out $@

# ============================================================================
# Stage on the routed clusters
# ============================================================================
BISTFIX_SCRIPTS      := flow/bistfix_edit.tcl flow/portfix_route.tcl flow/portfix_splice.py \
                        flow/portfix_final.tcl flow/platform.tcl
BISTFIX_CPUS         ?= 7-14
BISTFIX_THREADS      ?= 8
bistfix_pin          := taskset -c $(BISTFIX_CPUS)
# $(1) script, $(2) log
bistfix_run           = $(bistfix_pin) $(PNR) -no_init -no_splash -exit -threads $(BISTFIX_THREADS) \
                        -log $(2) $(1) > /dev/null || { tail -20 $(2); exit 1; }

# The routing session frees held nets over spare outputs named in a list;
# this stage lists its own nets, so the list is empty.
BISTFIX_NO_SPARES    := $(BISTFIX)/no_spares.txt

$(BISTFIX_NO_SPARES):
	@mkdir -p $(@D) && : > $@

# Release 1.4 starts from release 1.3, release 2.4 from release 2.3.
BISTFIX14_FROM       := 13
BISTFIX24_FROM       := 23

# $(1) release tag (14 or 24)
define bistfix_release
BISTFIX$(1)_TOP        := $$(BISTFIX$(1)_DIR)/ftnd_cluster
BISTFIX$(1)_START      := $$(PORTFIX$$(BISTFIX$(1)_FROM)_FINAL)
BISTFIX$(1)_SPARE      := $$(PORTFIX$$(BISTFIX$(1)_FROM)_SPARE)
BISTFIX$(1)_PART_VIEWS := $$(PORTFIX$$(BISTFIX$(1)_FROM)_PART_VIEWS)
BISTFIX$(1)_PART_GDS   := $$(PORTFIX$$(BISTFIX$(1)_FROM)_PART_GDS)
BISTFIX$(1)_TOP_VIEWS  := $$(BISTFIX$(1)_TOP)/views
BISTFIX$(1)_TOP_GDS    := $$(BISTFIX$(1)_TOP)/ftnd_cluster_bistfix.gds
BISTFIX$(1)_FINAL      := $$(BISTFIX$(1)_TOP)/16_bistfix
BISTFIX$(1)_CELL_LEFS   = $$(SPARE$$(BISTFIX$(1)_SPARE)_CELL_LEFS)
BISTFIX$(1)_PERIOD      = $$(SPARE$$(BISTFIX$(1)_SPARE)_PERIOD)
bistfix$(1)_env         = PLATFORM_DIR=$$(PLATFORM_DIR) TECH_LEF="$$(TECH_LEF)" \
                          CELL_LEFS="$$(BISTFIX$(1)_CELL_LEFS)" \
                          MACRO_LEFS="$$(BISTFIX$(1)_PART_VIEWS)/ftnd_part.lef" LIBS= MACRO_LIBS=

$$(BISTFIX$(1)_FINAL).stamp: $$(BISTFIX$(1)_START).odb $$(BISTFIX_CONE) $$(BISTFIX_SCRIPTS) \
                             $$(BISTFIX$(1)_PART_VIEWS)/ftnd_part_slow.lib FORCE
	$$(call stamp,$$(BISTFIX$(1)_CELL_LEFS) $$(SPARE$$(BISTFIX$(1)_SPARE)_SLOW) $$(SPARE$$(BISTFIX$(1)_SPARE)_FILL) \
	  $$(BISTFIX_ANCHOR) $$(BISTFIX_CLEAR_ANCHOR) $$(BISTFIX_SPREAD_PINS) $$(TOP_TOP_LAYER) $$(BISTFIX_THREADS))

# Edit on the database, routing in a scratch session from the DEF, splice,
# and the final database read from the spliced DEF.
$$(BISTFIX$(1)_FINAL).odb: $$(BISTFIX$(1)_FINAL).stamp $$(BISTFIX_NO_SPARES)
	@echo "bistfix     ftnd_cluster $$(BISTFIX$(1)_NAME)"
	@rm -rf $$(BISTFIX$(1)_TOP)/reports $$(BISTFIX$(1)_TOP)/scratch
	@mkdir -p $$(BISTFIX$(1)_TOP)/reports $$(BISTFIX$(1)_TOP)/scratch
	@$$(bistfix$(1)_env) IN_DB=$$(BISTFIX$(1)_START).odb CONE_FILE=$$(BISTFIX_CONE) \
	  ANCHOR=$$(BISTFIX_ANCHOR) CLEAR_ANCHOR=$$(BISTFIX_CLEAR_ANCHOR) SPREAD_PINS=$$(BISTFIX_SPREAD_PINS) \
	  FILL_CELLS="$$(SPARE$$(BISTFIX$(1)_SPARE)_FILL)" REPORT_DIR=$$(BISTFIX$(1)_TOP)/reports \
	  OUT_CHANGED=$$(BISTFIX$(1)_TOP)/16_1_changed.txt OUT_ADDED=$$(BISTFIX$(1)_TOP)/16_1_added.txt \
	  OUT_DEF=$$(BISTFIX$(1)_TOP)/16_1_edit.def \
	  $$(call bistfix_run,flow/bistfix_edit.tcl,$$(BISTFIX$(1)_TOP)/16_1_edit.log)
	@grep -h "^bistfix:" $$(BISTFIX$(1)_TOP)/16_1_edit.log
	@$$(bistfix$(1)_env) IN_DEF=$$(BISTFIX$(1)_TOP)/16_1_edit.def \
	  CHANGED_FILE=$$(BISTFIX$(1)_TOP)/16_1_changed.txt SPARES_FILE=$$(BISTFIX_NO_SPARES) \
	  OUT_ROUTED=$$(BISTFIX$(1)_TOP)/16_2_routed.txt TOP_LAYER=$$(TOP_TOP_LAYER) \
	  SCRATCH_DIR=$$(BISTFIX$(1)_TOP)/scratch REPORT_DIR=$$(BISTFIX$(1)_TOP)/reports \
	  OUT_DEF=$$(BISTFIX$(1)_TOP)/scratch/16_2_route.def \
	  $$(call bistfix_run,flow/portfix_route.tcl,$$(BISTFIX$(1)_TOP)/16_2_route.log)
	@grep -h "^portfix:" $$(BISTFIX$(1)_TOP)/16_2_route.log | cut -c1-160
	@test ! -s $$(BISTFIX$(1)_TOP)/reports/portfix_drc.rpt \
	  || { echo "bistfix: the router left violations, see $$(BISTFIX$(1)_TOP)/reports/portfix_drc.rpt"; exit 1; }
	@python3 flow/portfix_splice.py --edited $$(BISTFIX$(1)_TOP)/16_1_edit.def \
	  --routed $$(BISTFIX$(1)_TOP)/scratch/16_2_route.def --nets $$(BISTFIX$(1)_TOP)/16_2_routed.txt \
	  --out $$(BISTFIX$(1)_TOP)/16_3_spliced.def
	@$$(bistfix$(1)_env) LIBS="$$(SPARE$$(BISTFIX$(1)_SPARE)_SLOW)" \
	  MACRO_LIBS=$$(BISTFIX$(1)_PART_VIEWS)/ftnd_part_slow.lib \
	  IN_DEF=$$(BISTFIX$(1)_TOP)/16_3_spliced.def OUT_DB=$$@ \
	  OUT_DEF=$$(BISTFIX$(1)_FINAL).def OUT_NETLIST=$$(BISTFIX$(1)_FINAL).v OUT_SPEF=$$(BISTFIX$(1)_FINAL).spef \
	  $$(call bistfix_run,flow/portfix_final.tcl,$$(BISTFIX$(1)_TOP)/16_bistfix.log)
	@rm -rf $$(BISTFIX$(1)_TOP)/scratch

# Views, one corner a session
$$(BISTFIX$(1)_TOP_VIEWS)/ftnd_cluster_%.lib: $$(BISTFIX$(1)_FINAL).odb flow/top/views.tcl $$(TOP_SDC_FILES) \
                                              $$(BISTFIX$(1)_PART_VIEWS)/ftnd_part_%.lib
	@mkdir -p $$(@D) && echo "view        ftnd_cluster $$(BISTFIX$(1)_NAME) $$*"
	@$$(BISTFIX$(1)_PERIOD) TECH_LEF="$$(TECH_LEF)" CELL_LEFS="$$(BISTFIX$(1)_CELL_LEFS)" \
	  MACRO_LEFS="$$(BISTFIX$(1)_PART_VIEWS)/ftnd_part.lef" \
	  LIBS="$$(SPARE$$(BISTFIX$(1)_SPARE)_$$(call spare_corner,$$*))" \
	  MACRO_LIBS=$$(BISTFIX$(1)_PART_VIEWS)/ftnd_part_$$*.lib \
	  IN_DB=$$(BISTFIX$(1)_FINAL).odb IN_SPEF=$$(BISTFIX$(1)_FINAL).spef SDC_FILE=$$(TOP_SDC) \
	  CORNER=$$* OUT_LIB=$$@ OUT_LEF=$$(if $$(filter slow,$$*),$$(BISTFIX$(1)_TOP_VIEWS)/ftnd_cluster.lef) \
	  $$(call bistfix_run,flow/top/views.tcl,$$(BISTFIX$(1)_TOP_VIEWS)/$$*.log)

$$(BISTFIX$(1)_TOP_GDS): $$(BISTFIX$(1)_FINAL).odb $$(BISTFIX$(1)_PART_GDS) flow/gds.py
	@echo "gds         ftnd_cluster $$(BISTFIX$(1)_NAME)"
	@IN_DEF=$$(BISTFIX$(1)_FINAL).def OUT_GDS=$$@ KLAYOUT_TECH=$$(TOP_KLAYOUT_TECH) GDS_ALLOW_EMPTY='^fakeram' \
	  TECH_LEF="$$(TECH_LEF)" CELL_LEFS="$$(BISTFIX$(1)_CELL_LEFS)" \
	  MACRO_LEFS="$$(BISTFIX$(1)_PART_VIEWS)/ftnd_part.lef" \
	  CELL_GDS="$$(SPARE$$(BISTFIX$(1)_SPARE)_CELL_GDS) $$(BISTFIX$(1)_PART_GDS)" \
	  $$(bistfix_pin) $$(TOP_PYTHON) flow/gds.py > $$(BISTFIX$(1)_TOP)/gds.log 2>&1 \
	  || { tail $$(BISTFIX$(1)_TOP)/gds.log; exit 1; }
	@grep "^gds:" $$(BISTFIX$(1)_TOP)/gds.log

# The cluster with the rerouted nets and the new gates marked
$$(BISTFIX$(1)_TOP)/layout.png: $$(BISTFIX$(1)_FINAL).odb flow/picture.tcl flow/portfix_picture.py \
                                flow/spare_picture.py
	@echo "picture     ftnd_cluster $$(BISTFIX$(1)_NAME)"
	@QT_QPA_PLATFORM=offscreen IN_DEF=$$(BISTFIX$(1)_FINAL).def OUT_PNG=$$@ \
	  MICRONS_PER_PIXEL=$$(TOP_MICRONS_PER_PIXEL) TECH_LEF="$$(TECH_LEF)" CELL_LEFS="$$(BISTFIX$(1)_CELL_LEFS)" \
	  MACRO_LEFS="$$(BISTFIX$(1)_PART_VIEWS)/ftnd_part.lef" \
	  $$(bistfix_pin) openroad -no_init -no_splash -exit flow/picture.tcl > $$(BISTFIX$(1)_TOP)/picture.log 2>&1 \
	  || { tail $$(BISTFIX$(1)_TOP)/picture.log; exit 1; }
	@{ printf 'port bistfix'; awk '$$$$1 == "added" && $$$$2 ~ /^bistfix_/ { printf " %s", $$$$2 }' \
	  $$(BISTFIX$(1)_TOP)/16_1_added.txt; echo; } > $$(BISTFIX$(1)_TOP)/picture_cells.txt
	@$$(PYTHON_EXE) flow/portfix_picture.py --png $$@ --def $$(BISTFIX$(1)_FINAL).def \
	  --nets $$(BISTFIX$(1)_TOP)/16_2_routed.txt --used $$(BISTFIX$(1)_TOP)/picture_cells.txt \
	  --microns-per-pixel $$(TOP_MICRONS_PER_PIXEL)

bistfix$(1): $$(BISTFIX$(1)_FINAL).odb $$(BISTFIX$(1)_TOP_GDS) \
             $$(foreach c,slow typical fast,$$(BISTFIX$(1)_TOP_VIEWS)/ftnd_cluster_$$(c).lib)
endef

$(eval $(call bistfix_release,14))
$(eval $(call bistfix_release,24))

bistfix-pictures: $(BISTFIX14_TOP)/layout.png $(BISTFIX24_TOP)/layout.png

# ============================================================================
# Own checks on the new netlists
# ============================================================================
# The checks of releases 1.3 and 2.3, pointed at the new cluster of each
# grade in folders of their own.
BISTFIX14_CHECK_SETTINGS := SOURCE_ROOT=build/bistfix14/src POWERUP_GATED=1 \
                       POWERUP_FAULTS=check-powerup-portfix-faults \
                       CHECK_PART_DIR=build/spare12/ftnd_part CHECK_TOP_DIR=build/bistfix14/ftnd_cluster \
                       CHECK_PART_STAGE=14_spare CHECK_TOP_STAGE=16_bistfix \
                       CHECK_PART_LEF=build/spare12/ftnd_part/views/ftnd_part.lef \
                       FLAT_PART_DIR=build/spare12/ftnd_part FLAT_TOP_DIR=build/bistfix14/ftnd_cluster \
                       FLAT_PART_STAGE=14_spare FLAT_TOP_STAGE=16_bistfix \
                       FLAT_PART_VIEWS=build/spare12/ftnd_part/views FLAT_EXTRA_SDC=$(PORTFIX_SDC) \
                       CHECKS=build/checks_bistfix14 SCAN_DIR=build/scan_bistfix14 FLAT=build/flat_bistfix14 \
                       SPARE_CHECK_DIR=build/bistfix14 SPARE_FAULTS_DIR=build/spare_check_faults_bistfix14 \
                       SPARE_CHECK_PART_DIR=build/spare12 \
                       SPARE_CHECK_TOP_STAGE=16_bistfix SPARE_CHECK_USED=$(PORTFIX_SPARES) \
                       SPARE_CHECK_PART_LEF=build/spare12/ftnd_part/views/ftnd_part.lef

BISTFIX24_CHECK_SETTINGS := SOURCE_ROOT=build/bistfix24/src POWERUP_GATED=1 \
                       POWERUP_FAULTS=check-powerup-portfix-faults \
                       CHECK_PART_DIR=build/spare22/ftnd_part CHECK_TOP_DIR=build/bistfix24/ftnd_cluster \
                       CHECK_PART_STAGE=14_spare CHECK_TOP_STAGE=16_bistfix \
                       CHECK_PART_LEF=build/spare22/ftnd_part/views/ftnd_part.lef \
                       FLAT_PART_DIR=build/spare22/ftnd_part FLAT_TOP_DIR=build/bistfix24/ftnd_cluster \
                       FLAT_PART_STAGE=14_spare FLAT_TOP_STAGE=16_bistfix \
                       FLAT_PART_VIEWS=build/spare22/ftnd_part/views FLAT_VT_TAGS='L R SL' \
                       FLAT_EXTRA_SDC=$(PORTFIX_SDC) CHECK_CLK_PERIOD=908 \
                       CHECKS=build/checks_bistfix24 SCAN_DIR=build/scan_bistfix24 FLAT=build/flat_bistfix24 \
                       SPARE_CHECK_DIR=build/bistfix24 SPARE_FAULTS_DIR=build/spare_check_faults_bistfix24 \
                       SPARE_CHECK_PART_DIR=build/spare22 \
                       SPARE_CHECK_TOP_STAGE=16_bistfix SPARE_CHECK_USED=$(PORTFIX_SPARES) \
                       SPARE_CHECK_PART_LEF=build/spare22/ftnd_part/views/ftnd_part.lef
