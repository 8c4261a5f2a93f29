# ============================================================================
# spare.mk  Releases 1.2 and 2.2: spare cells in the base layers
# ============================================================================
# Architecture plan, section 12. One list of sites for each level serves
# both grades; the same stage adds the groups to release 1.1's final
# databases (release 1.2) and to release 2.1's (release 2.2). Nothing of the
# start databases moves: only fill gives way, and the tie nets are routed
# into the routed layouts.

.PHONY: spare-sites spare-site-fault spare-table spare12 spare22 signoff-spare12 signoff-spare22

SPARE_SITES_PART  := flow/spares/ftnd_part.sites
SPARE_SITES_TOP   := flow/spares/ftnd_cluster.sites
SPARE_SCRIPTS     := flow/spare_stage.tcl flow/platform.tcl

SPARE_CPUS        ?= 7-14
SPARE_THREADS     ?= 8
spare_pin         := taskset -c $(SPARE_CPUS)
# $(1) script, $(2) log
spare_run          = $(spare_pin) $(PNR) -no_init -no_splash -exit -threads $(SPARE_THREADS) \
                     -log $(2) $(1) > /dev/null || { tail -20 $(2); exit 1; }

# ----------------------------------------------------------------------------
# The list of sites
# ----------------------------------------------------------------------------
# Written again only by hand (make spare-sites), from the final layouts of
# both grades, and committed; the stage reads the committed list.
SPARE_SITE_LEFS    = $(TECH_LEF) $(GRADE_CELL_LEFS) $(SRAM_LEFS)

spare-sites: $(ECO1_PART_FINAL).def $(GRADE_PART_FINAL).def $(ECO1_TOP_FINAL).def $(GRADE_TOP_FINAL).def
	@mkdir -p flow/spares
	@python3 flow/spare_sites.py --level ftnd_part --def $(ECO1_PART_FINAL).def \
	  --def $(GRADE_PART_FINAL).def --lef $(SPARE_SITE_LEFS) --out $(SPARE_SITES_PART)
	@python3 flow/spare_sites.py --level ftnd_cluster --def $(ECO1_TOP_FINAL).def \
	  --def $(GRADE_TOP_FINAL).def --lef $(SPARE_SITE_LEFS) $(ECO1_PART_VIEWS)/ftnd_part.lef \
	  --out $(SPARE_SITES_TOP)

# ----------------------------------------------------------------------------
# Releases
# ----------------------------------------------------------------------------
# Each release names its start databases, views, cells and clock.
SPARE12_NAME        := 1.2
SPARE12_DIR         := build/spare12
SPARE12_PART_START  := $(ECO1_PART_FINAL)
SPARE12_TOP_START   := $(ECO1_TOP_FINAL)
SPARE12_PART_LEF0   := $(ECO1_PART_VIEWS)/ftnd_part.lef
SPARE12_CELL_LEFS    = $(CELL_LEFS)
SPARE12_SLOW         = $(SLOW_LIBS)
SPARE12_TYPICAL      = $(TYPICAL_LIBS)
SPARE12_FAST         = $(FAST_LIBS)
SPARE12_FILL         = $(FILL_CELLS)
SPARE12_CELL_GDS     = $(CELL_GDS)
SPARE12_PERIOD      :=

SPARE22_NAME        := 2.2
SPARE22_DIR         := build/spare22
SPARE22_PART_START  := $(GRADE_PART_FINAL)
SPARE22_TOP_START   := $(GRADE_TOP_FINAL)
SPARE22_PART_LEF0   := $(GRADE_PART_LEF)
SPARE22_CELL_LEFS    = $(GRADE_CELL_LEFS)
SPARE22_SLOW         = $(GRADE_SLOW_LIBS)
SPARE22_TYPICAL      = $(GRADE_TYPICAL_LIBS)
SPARE22_FAST         = $(GRADE_FAST_LIBS)
SPARE22_FILL         = $(GRADE_FILL_CELLS)
SPARE22_CELL_GDS     = $(GRADE_CELL_GDS)
SPARE22_PERIOD      := $(GRADE_PERIOD)

# $(1) release tag (12 or 22). Each release's partition and cluster: the
# stage, views one corner a session, GDS and picture.
define spare_release
SPARE$(1)_PART      := $$(SPARE$(1)_DIR)/ftnd_part
SPARE$(1)_TOP       := $$(SPARE$(1)_DIR)/ftnd_cluster
SPARE$(1)_PART_VIEWS := $$(SPARE$(1)_PART)/views
SPARE$(1)_TOP_VIEWS := $$(SPARE$(1)_TOP)/views
SPARE$(1)_PART_GDS  := $$(SPARE$(1)_PART)/ftnd_part_spare.gds
SPARE$(1)_TOP_GDS   := $$(SPARE$(1)_TOP)/ftnd_cluster_spare.gds

# Partition stage
$$(SPARE$(1)_PART)/14_spare.stamp: $$(SPARE$(1)_PART_START).odb $$(SPARE_SITES_PART) $$(SPARE_SCRIPTS) FORCE
	$$(call stamp,$$(SPARE$(1)_FILL) $$(PART_TOP_LAYER) $$(SPARE_THREADS))

$$(SPARE$(1)_PART)/14_spare.odb: $$(SPARE$(1)_PART)/14_spare.stamp
	@echo "spare       ftnd_part $$(SPARE$(1)_NAME)"
	@mkdir -p $$(SPARE$(1)_PART)/reports
	@TECH_LEF="$$(TECH_LEF)" CELL_LEFS="$$(SPARE$(1)_CELL_LEFS)" MACRO_LEFS="$$(SRAM_LEFS)" LIBS= MACRO_LIBS= \
	  TOP_LAYER=$$(PART_TOP_LAYER) IN_DB=$$(SPARE$(1)_PART_START).odb SITES_FILE=$$(SPARE_SITES_PART) \
	  REPORT_DIR=$$(SPARE$(1)_PART)/reports FILL_CELLS="$$(SPARE$(1)_FILL)" OUT_DB=$$@ \
	  OUT_DEF=$$(SPARE$(1)_PART)/14_spare.def OUT_NETLIST=$$(SPARE$(1)_PART)/14_spare.v \
	  OUT_SPEF=$$(SPARE$(1)_PART)/14_spare.spef \
	  $$(call spare_run,flow/spare_stage.tcl,$$(SPARE$(1)_PART)/14_spare.log)
	@grep -h "^spare:" $$(SPARE$(1)_PART)/14_spare.log

# Partition views, one corner a session; the abstract must equal the
# start's, so the cluster keeps its pins and obstructions.
$$(SPARE$(1)_PART_VIEWS)/ftnd_part_%.lib: $$(SPARE$(1)_PART)/14_spare.odb flow/part/views.tcl $$(PART_SDC_FILES)
	@mkdir -p $$(@D) && echo "view        ftnd_part $$(SPARE$(1)_NAME) $$*"
	@$$(SPARE$(1)_PERIOD) TECH_LEF="$$(TECH_LEF)" CELL_LEFS="$$(SPARE$(1)_CELL_LEFS)" MACRO_LEFS="$$(SRAM_LEFS)" \
	  LIBS="$$(SPARE$(1)_$$(call spare_corner,$$*))" MACRO_LIBS="$$(SRAM_LIBS)" \
	  IN_DB=$$(SPARE$(1)_PART)/14_spare.odb IN_SPEF=$$(SPARE$(1)_PART)/14_spare.spef \
	  SDC_FILE=$$(PART_SDC) CORNER=$$* OUT_LIB=$$@ \
	  OUT_LEF=$$(if $$(filter slow,$$*),$$(SPARE$(1)_PART_VIEWS)/ftnd_part.lef) \
	  $$(call spare_run,flow/part/views.tcl,$$(SPARE$(1)_PART_VIEWS)/$$*.log)
	@$$(if $$(filter slow,$$*),cmp -s $$(SPARE$(1)_PART_VIEWS)/ftnd_part.lef $$(SPARE$(1)_PART_LEF0) \
	  || { echo "the spare partition's abstract differs from its start's"; rm -f $$@; exit 1; },true)

$$(SPARE$(1)_PART_GDS): $$(SPARE$(1)_PART)/14_spare.odb flow/gds.py
	@echo "gds         ftnd_part $$(SPARE$(1)_NAME)"
	@IN_DEF=$$(SPARE$(1)_PART)/14_spare.def OUT_GDS=$$@ KLAYOUT_TECH=$$(KLAYOUT_TECH) \
	  GDS_ALLOW_EMPTY='$$(GDS_ALLOW_EMPTY)' TECH_LEF="$$(TECH_LEF)" CELL_LEFS="$$(SPARE$(1)_CELL_LEFS)" \
	  MACRO_LEFS="$$(SRAM_LEFS)" CELL_GDS="$$(SPARE$(1)_CELL_GDS)" \
	  $$(spare_pin) $$(PYTHON_EXE) flow/gds.py > $$(SPARE$(1)_PART)/gds.log 2>&1 \
	  || { tail $$(SPARE$(1)_PART)/gds.log; exit 1; }
	@grep "^gds:" $$(SPARE$(1)_PART)/gds.log

$$(SPARE$(1)_PART)/layout.png: $$(SPARE$(1)_PART)/14_spare.odb flow/picture.tcl flow/spare_picture.py
	@echo "picture     ftnd_part $$(SPARE$(1)_NAME)"
	@QT_QPA_PLATFORM=offscreen IN_DEF=$$(SPARE$(1)_PART)/14_spare.def OUT_PNG=$$@ \
	  MICRONS_PER_PIXEL=$$(MICRONS_PER_PIXEL) TECH_LEF="$$(TECH_LEF)" CELL_LEFS="$$(SPARE$(1)_CELL_LEFS)" \
	  MACRO_LEFS="$$(SRAM_LEFS)" \
	  $$(spare_pin) openroad -no_init -no_splash -exit flow/picture.tcl > $$(SPARE$(1)_PART)/picture.log 2>&1 \
	  || { tail $$(SPARE$(1)_PART)/picture.log; exit 1; }
	@$$(PYTHON_EXE) flow/spare_picture.py --png $$@ --def $$(SPARE$(1)_PART)/14_spare.def \
	  --sites $$(SPARE_SITES_PART) --microns-per-pixel $$(MICRONS_PER_PIXEL)

# Cluster stage on the spare partition's abstract
$$(SPARE$(1)_TOP)/14_spare.stamp: $$(SPARE$(1)_TOP_START).odb $$(SPARE_SITES_TOP) $$(SPARE_SCRIPTS) \
                                  $$(SPARE$(1)_PART_VIEWS)/ftnd_part_slow.lib FORCE
	$$(call stamp,$$(SPARE$(1)_FILL) $$(TOP_TOP_LAYER) $$(SPARE_THREADS))

$$(SPARE$(1)_TOP)/14_spare.odb: $$(SPARE$(1)_TOP)/14_spare.stamp
	@echo "spare       ftnd_cluster $$(SPARE$(1)_NAME)"
	@mkdir -p $$(SPARE$(1)_TOP)/reports
	@TECH_LEF="$$(TECH_LEF)" CELL_LEFS="$$(SPARE$(1)_CELL_LEFS)" MACRO_LEFS="$$(SPARE$(1)_PART_VIEWS)/ftnd_part.lef" \
	  LIBS= MACRO_LIBS= TOP_LAYER=$$(TOP_TOP_LAYER) IN_DB=$$(SPARE$(1)_TOP_START).odb \
	  SITES_FILE=$$(SPARE_SITES_TOP) REPORT_DIR=$$(SPARE$(1)_TOP)/reports FILL_CELLS="$$(SPARE$(1)_FILL)" \
	  OUT_DB=$$@ OUT_DEF=$$(SPARE$(1)_TOP)/14_spare.def OUT_NETLIST=$$(SPARE$(1)_TOP)/14_spare.v \
	  OUT_SPEF=$$(SPARE$(1)_TOP)/14_spare.spef \
	  $$(call spare_run,flow/spare_stage.tcl,$$(SPARE$(1)_TOP)/14_spare.log)
	@grep -h "^spare:" $$(SPARE$(1)_TOP)/14_spare.log

$$(SPARE$(1)_TOP_VIEWS)/ftnd_cluster_%.lib: $$(SPARE$(1)_TOP)/14_spare.odb flow/top/views.tcl $$(TOP_SDC_FILES) \
                                             $$(SPARE$(1)_PART_VIEWS)/ftnd_part_%.lib
	@mkdir -p $$(@D) && echo "view        ftnd_cluster $$(SPARE$(1)_NAME) $$*"
	@$$(SPARE$(1)_PERIOD) TECH_LEF="$$(TECH_LEF)" CELL_LEFS="$$(SPARE$(1)_CELL_LEFS)" \
	  MACRO_LEFS="$$(SPARE$(1)_PART_VIEWS)/ftnd_part.lef" LIBS="$$(SPARE$(1)_$$(call spare_corner,$$*))" \
	  MACRO_LIBS=$$(SPARE$(1)_PART_VIEWS)/ftnd_part_$$*.lib \
	  IN_DB=$$(SPARE$(1)_TOP)/14_spare.odb IN_SPEF=$$(SPARE$(1)_TOP)/14_spare.spef SDC_FILE=$$(TOP_SDC) \
	  CORNER=$$* OUT_LIB=$$@ OUT_LEF=$$(if $$(filter slow,$$*),$$(SPARE$(1)_TOP_VIEWS)/ftnd_cluster.lef) \
	  $$(call spare_run,flow/top/views.tcl,$$(SPARE$(1)_TOP_VIEWS)/$$*.log)

$$(SPARE$(1)_TOP_GDS): $$(SPARE$(1)_TOP)/14_spare.odb $$(SPARE$(1)_PART_GDS) flow/gds.py
	@echo "gds         ftnd_cluster $$(SPARE$(1)_NAME)"
	@IN_DEF=$$(SPARE$(1)_TOP)/14_spare.def OUT_GDS=$$@ KLAYOUT_TECH=$$(TOP_KLAYOUT_TECH) GDS_ALLOW_EMPTY='^fakeram' \
	  TECH_LEF="$$(TECH_LEF)" CELL_LEFS="$$(SPARE$(1)_CELL_LEFS)" MACRO_LEFS="$$(SPARE$(1)_PART_VIEWS)/ftnd_part.lef" \
	  CELL_GDS="$$(SPARE$(1)_CELL_GDS) $$(SPARE$(1)_PART_GDS)" \
	  $$(spare_pin) $$(TOP_PYTHON) flow/gds.py > $$(SPARE$(1)_TOP)/gds.log 2>&1 \
	  || { tail $$(SPARE$(1)_TOP)/gds.log; exit 1; }
	@grep "^gds:" $$(SPARE$(1)_TOP)/gds.log

$$(SPARE$(1)_TOP)/layout.png: $$(SPARE$(1)_TOP)/14_spare.odb flow/picture.tcl flow/spare_picture.py
	@echo "picture     ftnd_cluster $$(SPARE$(1)_NAME)"
	@QT_QPA_PLATFORM=offscreen IN_DEF=$$(SPARE$(1)_TOP)/14_spare.def OUT_PNG=$$@ \
	  MICRONS_PER_PIXEL=$$(TOP_MICRONS_PER_PIXEL) TECH_LEF="$$(TECH_LEF)" CELL_LEFS="$$(SPARE$(1)_CELL_LEFS)" \
	  MACRO_LEFS="$$(SPARE$(1)_PART_VIEWS)/ftnd_part.lef" \
	  $$(spare_pin) openroad -no_init -no_splash -exit flow/picture.tcl > $$(SPARE$(1)_TOP)/picture.log 2>&1 \
	  || { tail $$(SPARE$(1)_TOP)/picture.log; exit 1; }
	@$$(PYTHON_EXE) flow/spare_picture.py --png $$@ --def $$(SPARE$(1)_TOP)/14_spare.def \
	  --sites $$(SPARE_SITES_TOP) --microns-per-pixel $$(TOP_MICRONS_PER_PIXEL)

spare$(1)-part: $$(SPARE$(1)_PART)/14_spare.odb $$(SPARE$(1)_PART_GDS) $$(SPARE$(1)_PART)/layout.png \
                $$(foreach c,slow typical fast,$$(SPARE$(1)_PART_VIEWS)/ftnd_part_$$(c).lib)
spare$(1)-top: spare$(1)-part $$(SPARE$(1)_TOP)/14_spare.odb $$(SPARE$(1)_TOP_GDS) $$(SPARE$(1)_TOP)/layout.png \
               $$(foreach c,slow typical fast,$$(SPARE$(1)_TOP_VIEWS)/ftnd_cluster_$$(c).lib)
spare$(1): spare$(1)-part spare$(1)-top
endef

# Libraries of a corner's name: slow -> SLOW
spare_corner       = $(if $(filter slow,$(1)),SLOW,$(if $(filter fast,$(1)),FAST,TYPICAL))

$(eval $(call spare_release,12))
$(eval $(call spare_release,22))

.PHONY: spare12-part spare12-top spare22-part spare22-top

# ----------------------------------------------------------------------------
# Fault run: a listed site that a grade's buffer holds
# ----------------------------------------------------------------------------
# The list is copied with one spare moved onto a cell that release 2.1 has
# and release 1.1 has not (a buffer of the grade's repair); the stage must
# stop on it with its message, on release 2.1's database.
SPARE_FAULTS       := build/spare_faults

spare-site-fault: $(GRADE_PART_FINAL).odb $(ECO1_PART_FINAL).def $(SPARE_SITES_PART) flow/spare_fault.py \
                  $(SPARE_SCRIPTS)
	@echo "fault       spare site taken by a buffer of the grade"
	@rm -rf $(SPARE_FAULTS) && mkdir -p $(SPARE_FAULTS)/reports
	@python3 flow/spare_fault.py --sites $(SPARE_SITES_PART) --start $(ECO1_PART_FINAL).def \
	  --grade $(GRADE_PART_FINAL).def --out $(SPARE_FAULTS)/ftnd_part.sites
	@TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(GRADE_CELL_LEFS)" MACRO_LEFS="$(SRAM_LEFS)" LIBS= MACRO_LIBS= \
	  TOP_LAYER=$(PART_TOP_LAYER) IN_DB=$(GRADE_PART_FINAL).odb SITES_FILE=$(SPARE_FAULTS)/ftnd_part.sites \
	  REPORT_DIR=$(SPARE_FAULTS)/reports FILL_CELLS="$(GRADE_FILL_CELLS)" OUT_DB=$(SPARE_FAULTS)/fault.odb \
	  OUT_DEF=$(SPARE_FAULTS)/fault.def OUT_NETLIST=$(SPARE_FAULTS)/fault.v OUT_SPEF=$(SPARE_FAULTS)/fault.spef \
	  $(spare_pin) $(PNR) -no_init -no_splash -exit -threads $(SPARE_THREADS) -log $(SPARE_FAULTS)/stage.log \
	  flow/spare_stage.tcl > /dev/null 2>&1; \
	  status=$$?; grep -h "^spare:" $(SPARE_FAULTS)/stage.log; \
	  if [ $$status -eq 0 ] || [ -e $(SPARE_FAULTS)/fault.odb ] \
	     || ! grep -q "a listed site is taken, so the stage stops" $(SPARE_FAULTS)/stage.log; then \
	    echo "fault       the stage did not stop on the taken site, see $(SPARE_FAULTS)/stage.log"; exit 1; \
	  fi

# ============================================================================
# Own checks on the spare netlists
# ============================================================================
# The checks of releases 1.1 and 2.1, pointed at the spare databases and
# views, in folders of their own.
SPARE12_CHECK_SETTINGS := SOURCE_ROOT=build/eco1/src \
                       CHECK_PART_DIR=build/spare12/ftnd_part CHECK_TOP_DIR=build/spare12/ftnd_cluster \
                       CHECK_PART_STAGE=14_spare CHECK_TOP_STAGE=14_spare \
                       CHECK_PART_LEF=build/spare12/ftnd_part/views/ftnd_part.lef \
                       FLAT_PART_DIR=build/spare12/ftnd_part FLAT_TOP_DIR=build/spare12/ftnd_cluster \
                       FLAT_PART_STAGE=14_spare FLAT_TOP_STAGE=14_spare \
                       FLAT_PART_VIEWS=build/spare12/ftnd_part/views \
                       CHECKS=build/checks_spare12 SCAN_DIR=build/scan_spare12 FLAT=build/flat_spare12 \
                       SPARE_CHECK_DIR=build/spare12

SPARE22_CHECK_SETTINGS := SOURCE_ROOT=build/g1100/src \
                       CHECK_PART_DIR=build/spare22/ftnd_part CHECK_TOP_DIR=build/spare22/ftnd_cluster \
                       CHECK_PART_STAGE=14_spare CHECK_TOP_STAGE=14_spare \
                       CHECK_PART_LEF=build/spare22/ftnd_part/views/ftnd_part.lef \
                       FLAT_PART_DIR=build/spare22/ftnd_part FLAT_TOP_DIR=build/spare22/ftnd_cluster \
                       FLAT_PART_STAGE=14_spare FLAT_TOP_STAGE=14_spare \
                       FLAT_PART_VIEWS=build/spare22/ftnd_part/views FLAT_VT_TAGS='L R SL' \
                       CHECK_CLK_PERIOD=908 CHECKS=build/checks_spare22 SCAN_DIR=build/scan_spare22 \
                       FLAT=build/flat_spare22 SPARE_CHECK_DIR=build/spare22 \
                       SPARE_CHECK_PART_LEF=build/spare22/ftnd_part/views/ftnd_part.lef

# ============================================================================
# Sign-off of releases 1.2 and 2.2
# ============================================================================
SPARE_SIGNOFF_FLAGS ?= --release

signoff-spare12: spare12
	signoff run signoff/ftnd_part_spare.toml $(SPARE_SIGNOFF_FLAGS) --out build/signoff/ftnd_part_spare
	$(top_backend_pin) signoff run signoff/ftnd_cluster_spare.toml $(SPARE_SIGNOFF_FLAGS) \
	  --out build/signoff/ftnd_cluster_spare

signoff-spare22: spare22
	signoff run signoff/ftnd_part_1100_spare.toml $(SPARE_SIGNOFF_FLAGS) --out build/signoff/ftnd_part_1100_spare
	$(top_backend_pin) signoff run signoff/ftnd_cluster_1100_spare.toml $(SPARE_SIGNOFF_FLAGS) \
	  --out build/signoff/ftnd_cluster_1100_spare

# ----------------------------------------------------------------------------
# Table of the groups in the integration notes
# ----------------------------------------------------------------------------
# Written from the final layouts of both releases, which must agree, and
# committed under doc/.
spare-table: $(SPARE12_PART)/14_spare.odb $(SPARE22_PART)/14_spare.odb $(SPARE12_TOP)/14_spare.odb \
             $(SPARE22_TOP)/14_spare.odb flow/spare_table.py
	@python3 flow/spare_table.py --level ftnd_part --sites $(SPARE_SITES_PART) \
	  --def $(SPARE12_PART)/14_spare.def $(SPARE22_PART)/14_spare.def --out doc/spare_groups_part.rst
	@python3 flow/spare_table.py --level ftnd_cluster --sites $(SPARE_SITES_TOP) \
	  --def $(SPARE12_TOP)/14_spare.def $(SPARE22_TOP)/14_spare.def --out doc/spare_groups_cluster.rst

# ----------------------------------------------------------------------------
# Before and after
# ----------------------------------------------------------------------------
# Each level of each grade against its start: the sign-off reports of the
# whole runs, the flat timing and the targets of the own checks, and the
# spares counted in the final DEF. Run after make signoff, which writes
# every input; the table is committed under runs/spare/.
SPARE_COMPARE_OUT    ?= runs/spare/before_after.rst
spare_column          = '$(1)|$(2)|build/signoff/$(3)/report.json|$(4)|$(5)|$(6).def'
SPARE_COMPARE_COLUMNS = \
  $(call spare_column,1.1,partition,ftnd_part_eco1,build/checks_eco1/targets-11_eco-12_eco1.txt,build/flat/timing-11_eco-12_eco1.txt,$(ECO1_PART_FINAL)) \
  $(call spare_column,1.2,partition,ftnd_part_spare,build/checks_spare12/targets-14_spare-14_spare.txt,build/flat_spare12/timing-14_spare-14_spare.txt,$(SPARE12_PART)/14_spare) \
  $(call spare_column,1.1,cluster,ftnd_cluster_eco1,build/checks_eco1/targets-11_eco-12_eco1.txt,build/flat/timing-11_eco-12_eco1.txt,$(ECO1_TOP_FINAL)) \
  $(call spare_column,1.2,cluster,ftnd_cluster_spare,build/checks_spare12/targets-14_spare-14_spare.txt,build/flat_spare12/timing-14_spare-14_spare.txt,$(SPARE12_TOP)/14_spare) \
  $(call spare_column,2.1,partition,ftnd_part_1100,build/checks_1100/targets-13_final-13_final.txt,build/flat_1100/timing-13_final-13_final.txt,$(GRADE_PART_FINAL)) \
  $(call spare_column,2.2,partition,ftnd_part_1100_spare,build/checks_spare22/targets-14_spare-14_spare.txt,build/flat_spare22/timing-14_spare-14_spare.txt,$(SPARE22_PART)/14_spare) \
  $(call spare_column,2.1,cluster,ftnd_cluster_1100,build/checks_1100/targets-13_final-13_final.txt,build/flat_1100/timing-13_final-13_final.txt,$(GRADE_TOP_FINAL)) \
  $(call spare_column,2.2,cluster,ftnd_cluster_1100_spare,build/checks_spare22/targets-14_spare-14_spare.txt,build/flat_spare22/timing-14_spare-14_spare.txt,$(SPARE22_TOP)/14_spare)

.PHONY: spare-compare
spare-compare: flow/spare_compare.py
	@mkdir -p $(dir $(SPARE_COMPARE_OUT))
	@python3 flow/spare_compare.py --out $(SPARE_COMPARE_OUT) --lef $(GRADE_CELL_LEFS) \
	  $(foreach c,$(SPARE_COMPARE_COLUMNS),--column $(c))
