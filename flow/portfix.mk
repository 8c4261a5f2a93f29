# ============================================================================
# portfix.mk  Releases 1.3 and 2.3: the ports in reset
# ============================================================================
# Architecture plan, section 13. Each handshake port is ANDed with rst_n on
# spare gates of releases 1.2 and 2.2, in the metal and via layers alone.
# The partition of each release is that of 1.2 or 2.2.

.PHONY: portfix-source portfix-synth

PORTFIX            := build/portfix
PORTFIX_RTL_PATCH  := eco/portfix.patch
PORTFIX_BENCH_PATCH := eco/portfix_bench.patch

# ----------------------------------------------------------------------------
# Patched copies and their design files
# ----------------------------------------------------------------------------
# Release 1.3 takes release 1.2's sources (those of 1.1), release 2.3 those of
# 2.2 (those of 2.1); both add the port gates and the bench patch.
PORTFIX13_NAME     := 1.3
PORTFIX13_DIR      := build/portfix13
PORTFIX13_PATCHES  := $(ECO1_PATCHES) $(PORTFIX_RTL_PATCH) $(PORTFIX_BENCH_PATCH)
PORTFIX13_CLOCKS   :=

PORTFIX23_NAME     := 2.3
PORTFIX23_DIR      := build/portfix23
PORTFIX23_PATCHES  := $(GRADE1100_PATCHES) $(PORTFIX_RTL_PATCH) $(PORTFIX_BENCH_PATCH)
PORTFIX23_CLOCKS   := --clock clk=$(GRADE1100_PERIOD_NS) --plusarg=+period_ns=$(GRADE1100_PERIOD_NS)
PORTFIX23_TOP_CLOCKS := --clock clk=$(GRADE1100_PERIOD_NS) --clock axi_clk=$(GRADE1100_AXI_NS) \
                      --clock tck=$(GRADE1100_TCK_NS) --plusarg=+period_ns=$(GRADE1100_PERIOD_NS)

# $(1) release tag (13 or 23)
define portfix_source
PORTFIX$(1)_SRC     := $$(PORTFIX$(1)_DIR)/src
PORTFIX$(1)_DESIGNS := $$(PORTFIX$(1)_DIR)/designs

$$(PORTFIX$(1)_DIR)/source.stamp: $$(ECO1_SOURCES) $$(PORTFIX$(1)_PATCHES) designs/ftnd_part.json \
                                  designs/ftnd_cluster.json flow/eco_design.py flow/portfix.mk FORCE
	$$(call stamp,$$(PORTFIX$(1)_CLOCKS) $$(PORTFIX$(1)_TOP_CLOCKS) $$(ECO1_PART_RUNS) $$(ECO1_TOP_RUNS) \
	  $$(ECO1_BENCH_FIRST) $$(ECO1_INCLUDE))

$$(PORTFIX$(1)_DIR)/source.done: $$(PORTFIX$(1)_DIR)/source.stamp
	@echo "portfix source $$(PORTFIX$(1)_NAME)"
	@rm -rf $$(PORTFIX$(1)_SRC) $$(PORTFIX$(1)_DESIGNS) && mkdir -p $$(PORTFIX$(1)_SRC)
	@cp -r rtl tb $$(PORTFIX$(1)_SRC)/
	@for patch in $$(PORTFIX$(1)_PATCHES); do \
	  patch -s -p1 -d $$(PORTFIX$(1)_SRC) -i $$(CURDIR)/$$$$patch || exit 1; \
	done
	@python3 flow/eco_design.py --design designs/ftnd_part.json --root $$(PORTFIX$(1)_SRC) \
	  $$(if $$(ECO1_BENCH_FIRST),--bench-first $$(ECO1_BENCH_FIRST)) \
	  $$(foreach run,$$(ECO1_PART_RUNS),--run=$$(run)) --inc $$(ECO1_INCLUDE) $$(PORTFIX$(1)_CLOCKS) \
	  --out $$(PORTFIX$(1)_DESIGNS)/ftnd_part.json
	@python3 flow/eco_design.py --design designs/ftnd_cluster.json --root $$(PORTFIX$(1)_SRC) \
	  $$(if $$(ECO1_BENCH_FIRST),--bench-first $$(ECO1_BENCH_FIRST)) \
	  $$(foreach run,$$(ECO1_TOP_RUNS),--run=$$(run)) --inc $$(ECO1_INCLUDE) $$(PORTFIX$(1)_TOP_CLOCKS) \
	  --out $$(PORTFIX$(1)_DESIGNS)/ftnd_cluster.json
	@touch $$@
endef

$(eval $(call portfix_source,13))
$(eval $(call portfix_source,23))

portfix-source: $(PORTFIX13_DIR)/source.done $(PORTFIX23_DIR)/source.done

# ----------------------------------------------------------------------------
# Synthesis of the patched cluster
# ----------------------------------------------------------------------------
# The RTL of both releases is the same, so one netlist serves both as the
# reference of equivalence. The partition is its release 1.0 slow view, as
# in the synthesis of release 1.0.
PORTFIX_SYNTH      := $(PORTFIX)/ftnd_cluster/synth
PORTFIX_SYNTH_V    := $(PORTFIX)/ftnd_cluster/1_synth.v
# The copy is made in the same make, and make keeps the folder listings that
# it read before, so the files are listed by the shell.
portfix_list        = $(shell LC_ALL=C ls $(PORTFIX13_SRC)/rtl/$(1)/*.sv 2>/dev/null)
PORTFIX_SYNTH_RTL     = $(PORTFIX13_SRC)/rtl/common/ftnd_pkg.sv \
                      $(filter-out $(PORTFIX13_SRC)/rtl/common/ftnd_pkg.sv,$(call portfix_list,common)) \
                      $(call portfix_list,top) $(call portfix_list,part)

$(PORTFIX)/ftnd_cluster/1_synth.stamp: $(PORTFIX13_DIR)/source.done $(SYNTH_SCRIPT) $(TOP_SDC_FILES) \
                                       $(PART_VIEWS) FORCE
	$(call stamp,$(SLOW_LIBS) $(SRAM_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) \
	  $(sort $(shell cat $(PORTFIX_SYNTH_RTL) 2>/dev/null | sha256sum)))

$(PORTFIX_SYNTH_V): $(PORTFIX)/ftnd_cluster/1_synth.stamp
	@echo "synthesis   ftnd_cluster 1.3 and 2.3"
	@rm -rf $(PORTFIX_SYNTH) && mkdir -p $(PORTFIX_SYNTH)
	@DESIGN=ftnd_cluster OUT_DIR=$(PORTFIX_SYNTH) THREADS=$(THREADS) \
	  RTL_FILES="$(PORTFIX_SYNTH_RTL)" LIB_FILES="$(SLOW_LIBS)" \
	  MACRO_LIB_FILES="$(SRAM_LIBS) $(PART)/ftnd_part_slow.lib" \
	  DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) BLACKBOXES=ftnd_part \
	  SDC_FILE=$(TOP_SDC) \
	  $(PIN) $(SYNTH_RUN) > $(PORTFIX_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(PORTFIX_SYNTH)/synth.log; exit 1; }
	@cp $(PORTFIX_SYNTH)/synth.v $@
	@grep -E "^(cells|registers|area|worst)" $(PORTFIX_SYNTH)/results.txt

portfix-synth: $(PORTFIX_SYNTH_V)

# ============================================================================
# Metal-only stage
# ============================================================================
# One list of spares serves both grades. It is written again only by hand
# (make portfix-spares), from the final cluster of each spare release, which
# must agree, and committed; the stage reads the committed list.
.PHONY: portfix-spares portfix13 portfix23 portfix-fault

PORTFIX_SPARES     := flow/portfix/ftnd_cluster.spares
PORTFIX_SCRIPTS    := flow/portfix_edit.tcl flow/portfix_route.tcl flow/portfix_splice.py \
                      flow/portfix_final.tcl flow/platform.tcl
PORTFIX_CPUS       ?= 7-14
PORTFIX_THREADS    ?= 8
portfix_pin        := taskset -c $(PORTFIX_CPUS)
# $(1) script, $(2) log
portfix_run         = $(portfix_pin) $(PNR) -no_init -no_splash -exit -threads $(PORTFIX_THREADS) \
                      -log $(2) $(1) > /dev/null || { tail -20 $(2); exit 1; }

portfix-spares: $(SPARE12_TOP)/14_spare.odb $(SPARE22_TOP)/14_spare.odb flow/portfix_spares.tcl
	@mkdir -p $(dir $(PORTFIX_SPARES)) $(PORTFIX)
	@for tag in 12 22; do \
	  IN_DB=build/spare$$tag/ftnd_cluster/14_spare.odb SITES_FILE=$(SPARE_SITES_TOP) \
	  OUT_LIST=$(PORTFIX)/spares_$$tag.txt \
	  $(portfix_pin) $(PNR) -no_init -no_splash -exit -threads 1 -log $(PORTFIX)/spares_$$tag.log \
	  flow/portfix_spares.tcl > /dev/null || exit 1; done
	@cmp -s $(PORTFIX)/spares_12.txt $(PORTFIX)/spares_22.txt \
	  || { echo "portfix: the two spare releases choose different spares"; exit 1; }
	@cp $(PORTFIX)/spares_12.txt $(PORTFIX_SPARES)
	@grep "^port" $(PORTFIX_SPARES)

# Release 1.3 starts from release 1.2, release 2.3 from release 2.2.
PORTFIX13_SPARE    := 12
PORTFIX23_SPARE    := 22

# $(1) release tag (13 or 23)
define portfix_release
PORTFIX$(1)_FROM       := $$(PORTFIX$(1)_SPARE)
PORTFIX$(1)_TOP        := $$(PORTFIX$(1)_DIR)/ftnd_cluster
PORTFIX$(1)_START      := $$(SPARE$$(PORTFIX$(1)_FROM)_TOP)/14_spare
PORTFIX$(1)_PART_VIEWS := $$(SPARE$$(PORTFIX$(1)_FROM)_PART_VIEWS)
PORTFIX$(1)_PART_GDS   := $$(SPARE$$(PORTFIX$(1)_FROM)_PART_GDS)
PORTFIX$(1)_TOP_VIEWS  := $$(PORTFIX$(1)_TOP)/views
PORTFIX$(1)_TOP_GDS    := $$(PORTFIX$(1)_TOP)/ftnd_cluster_portfix.gds
PORTFIX$(1)_FINAL      := $$(PORTFIX$(1)_TOP)/15_portfix
PORTFIX$(1)_CELL_LEFS   = $$(SPARE$$(PORTFIX$(1)_FROM)_CELL_LEFS)
PORTFIX$(1)_PERIOD      = $$(SPARE$$(PORTFIX$(1)_FROM)_PERIOD)
portfix$(1)_env         = PLATFORM_DIR=$$(PLATFORM_DIR) TECH_LEF="$$(TECH_LEF)" \
                          CELL_LEFS="$$(PORTFIX$(1)_CELL_LEFS)" \
                          MACRO_LEFS="$$(PORTFIX$(1)_PART_VIEWS)/ftnd_part.lef" LIBS= MACRO_LIBS=

$$(PORTFIX$(1)_FINAL).stamp: $$(PORTFIX$(1)_START).odb $$(PORTFIX_SPARES) $$(PORTFIX_SCRIPTS) \
                             $$(PORTFIX$(1)_PART_VIEWS)/ftnd_part_slow.lib FORCE
	$$(call stamp,$$(PORTFIX$(1)_CELL_LEFS) $$(SPARE$$(PORTFIX$(1)_FROM)_SLOW) $$(TOP_TOP_LAYER) $$(PORTFIX_THREADS))

# Edit on the database, routing in a scratch session from the DEF, splice,
# and the final database read from the spliced DEF.
$$(PORTFIX$(1)_FINAL).odb: $$(PORTFIX$(1)_FINAL).stamp
	@echo "portfix     ftnd_cluster $$(PORTFIX$(1)_NAME)"
	@rm -rf $$(PORTFIX$(1)_TOP)/reports $$(PORTFIX$(1)_TOP)/scratch
	@mkdir -p $$(PORTFIX$(1)_TOP)/reports $$(PORTFIX$(1)_TOP)/scratch
	@$$(portfix$(1)_env) IN_DB=$$(PORTFIX$(1)_START).odb SPARES_FILE=$$(PORTFIX_SPARES) \
	  REPORT_DIR=$$(PORTFIX$(1)_TOP)/reports OUT_CHANGED=$$(PORTFIX$(1)_TOP)/15_1_changed.txt \
	  OUT_DEF=$$(PORTFIX$(1)_TOP)/15_1_edit.def \
	  $$(call portfix_run,flow/portfix_edit.tcl,$$(PORTFIX$(1)_TOP)/15_1_edit.log)
	@grep -h "^portfix:" $$(PORTFIX$(1)_TOP)/15_1_edit.log
	@$$(portfix$(1)_env) IN_DEF=$$(PORTFIX$(1)_TOP)/15_1_edit.def \
	  CHANGED_FILE=$$(PORTFIX$(1)_TOP)/15_1_changed.txt SPARES_FILE=$$(PORTFIX_SPARES) \
	  OUT_ROUTED=$$(PORTFIX$(1)_TOP)/15_2_routed.txt TOP_LAYER=$$(TOP_TOP_LAYER) \
	  SCRATCH_DIR=$$(PORTFIX$(1)_TOP)/scratch REPORT_DIR=$$(PORTFIX$(1)_TOP)/reports \
	  OUT_DEF=$$(PORTFIX$(1)_TOP)/scratch/15_2_route.def \
	  $$(call portfix_run,flow/portfix_route.tcl,$$(PORTFIX$(1)_TOP)/15_2_route.log)
	@grep -h "^portfix:" $$(PORTFIX$(1)_TOP)/15_2_route.log | cut -c1-160
	@test ! -s $$(PORTFIX$(1)_TOP)/reports/portfix_drc.rpt \
	  || { echo "portfix: the router left violations, see $$(PORTFIX$(1)_TOP)/reports/portfix_drc.rpt"; exit 1; }
	@python3 flow/portfix_splice.py --edited $$(PORTFIX$(1)_TOP)/15_1_edit.def \
	  --routed $$(PORTFIX$(1)_TOP)/scratch/15_2_route.def --nets $$(PORTFIX$(1)_TOP)/15_2_routed.txt \
	  --out $$(PORTFIX$(1)_TOP)/15_3_spliced.def
	@$$(portfix$(1)_env) LIBS="$$(SPARE$$(PORTFIX$(1)_FROM)_SLOW)" \
	  MACRO_LIBS=$$(PORTFIX$(1)_PART_VIEWS)/ftnd_part_slow.lib \
	  IN_DEF=$$(PORTFIX$(1)_TOP)/15_3_spliced.def OUT_DB=$$@ \
	  OUT_DEF=$$(PORTFIX$(1)_FINAL).def OUT_NETLIST=$$(PORTFIX$(1)_FINAL).v OUT_SPEF=$$(PORTFIX$(1)_FINAL).spef \
	  $$(call portfix_run,flow/portfix_final.tcl,$$(PORTFIX$(1)_TOP)/15_portfix.log)
	@rm -rf $$(PORTFIX$(1)_TOP)/scratch

# Views, one corner a session
$$(PORTFIX$(1)_TOP_VIEWS)/ftnd_cluster_%.lib: $$(PORTFIX$(1)_FINAL).odb flow/top/views.tcl $$(TOP_SDC_FILES) \
                                              $$(PORTFIX$(1)_PART_VIEWS)/ftnd_part_%.lib
	@mkdir -p $$(@D) && echo "view        ftnd_cluster $$(PORTFIX$(1)_NAME) $$*"
	@$$(PORTFIX$(1)_PERIOD) TECH_LEF="$$(TECH_LEF)" CELL_LEFS="$$(PORTFIX$(1)_CELL_LEFS)" \
	  MACRO_LEFS="$$(PORTFIX$(1)_PART_VIEWS)/ftnd_part.lef" \
	  LIBS="$$(SPARE$$(PORTFIX$(1)_FROM)_$$(call spare_corner,$$*))" \
	  MACRO_LIBS=$$(PORTFIX$(1)_PART_VIEWS)/ftnd_part_$$*.lib \
	  IN_DB=$$(PORTFIX$(1)_FINAL).odb IN_SPEF=$$(PORTFIX$(1)_FINAL).spef SDC_FILE=$$(TOP_SDC) \
	  CORNER=$$* OUT_LIB=$$@ OUT_LEF=$$(if $$(filter slow,$$*),$$(PORTFIX$(1)_TOP_VIEWS)/ftnd_cluster.lef) \
	  $$(call portfix_run,flow/top/views.tcl,$$(PORTFIX$(1)_TOP_VIEWS)/$$*.log)

$$(PORTFIX$(1)_TOP_GDS): $$(PORTFIX$(1)_FINAL).odb $$(PORTFIX$(1)_PART_GDS) flow/gds.py
	@echo "gds         ftnd_cluster $$(PORTFIX$(1)_NAME)"
	@IN_DEF=$$(PORTFIX$(1)_FINAL).def OUT_GDS=$$@ KLAYOUT_TECH=$$(TOP_KLAYOUT_TECH) GDS_ALLOW_EMPTY='^fakeram' \
	  TECH_LEF="$$(TECH_LEF)" CELL_LEFS="$$(PORTFIX$(1)_CELL_LEFS)" \
	  MACRO_LEFS="$$(PORTFIX$(1)_PART_VIEWS)/ftnd_part.lef" \
	  CELL_GDS="$$(SPARE$$(PORTFIX$(1)_FROM)_CELL_GDS) $$(PORTFIX$(1)_PART_GDS)" \
	  $$(portfix_pin) $$(TOP_PYTHON) flow/gds.py > $$(PORTFIX$(1)_TOP)/gds.log 2>&1 \
	  || { tail $$(PORTFIX$(1)_TOP)/gds.log; exit 1; }
	@grep "^gds:" $$(PORTFIX$(1)_TOP)/gds.log

portfix$(1): $$(PORTFIX$(1)_FINAL).odb $$(PORTFIX$(1)_TOP_GDS) \
             $$(foreach c,slow typical fast,$$(PORTFIX$(1)_TOP_VIEWS)/ftnd_cluster_$$(c).lib)
endef

$(eval $(call portfix_release,13))
$(eval $(call portfix_release,23))

# ----------------------------------------------------------------------------
# Fault run: a design cell in the list
# ----------------------------------------------------------------------------
# The list is copied with the last buffer of the in_ready branch replaced by
# the port buffer of in_ready, a design cell; the edit must stop on it with
# its message and write no DEF, on release 1.2's database.
PORTFIX_FAULTS      := build/portfix_faults
PORTFIX_FAULT_SPARE := spare_g16_buf4
PORTFIX_FAULT_CELL  := rebuffer1871

portfix-fault: $(PORTFIX13_START).odb $(PORTFIX_SPARES) flow/portfix_edit.tcl flow/platform.tcl
	@echo "fault       portfix list naming a design cell"
	@rm -rf $(PORTFIX_FAULTS) && mkdir -p $(PORTFIX_FAULTS)/reports
	@sed 's/ $(PORTFIX_FAULT_SPARE)$$/ $(PORTFIX_FAULT_CELL)/' $(PORTFIX_SPARES) > $(PORTFIX_FAULTS)/ftnd_cluster.spares
	@! cmp -s $(PORTFIX_SPARES) $(PORTFIX_FAULTS)/ftnd_cluster.spares \
	  || { echo "fault       $(PORTFIX_FAULT_SPARE) is not the last buffer of a branch"; exit 1; }
	@$(portfix13_env) IN_DB=$(PORTFIX13_START).odb SPARES_FILE=$(PORTFIX_FAULTS)/ftnd_cluster.spares \
	  REPORT_DIR=$(PORTFIX_FAULTS)/reports OUT_CHANGED=$(PORTFIX_FAULTS)/changed.txt \
	  OUT_DEF=$(PORTFIX_FAULTS)/edit.def \
	  $(portfix_pin) $(PNR) -no_init -no_splash -exit -threads $(PORTFIX_THREADS) \
	  -log $(PORTFIX_FAULTS)/edit.log flow/portfix_edit.tcl > /dev/null 2>&1; \
	  status=$$?; grep -h "^portfix:" $(PORTFIX_FAULTS)/edit.log; \
	  if [ $$status -eq 0 ] || [ -e $(PORTFIX_FAULTS)/edit.def ] \
	     || ! grep -q "$(PORTFIX_FAULT_CELL) is not a spare with tied inputs" $(PORTFIX_FAULTS)/edit.log \
	     || ! grep -q "a listed instance is not a tied spare, so the stage stops" $(PORTFIX_FAULTS)/edit.log; then \
	    echo "fault       the stage did not stop on the design cell, see $(PORTFIX_FAULTS)/edit.log"; exit 1; \
	  fi

# ============================================================================
# Slack of the port gates
# ============================================================================
# The bound D from rst_n and the clk paths through each gate, in every mode
# at both corners, on the final database and its extraction. The table of
# each release is committed under runs/portfix/. The port register paths are
# also timed on the start database (1.2 or 2.2), which has no gates and no
# path from rst_n, for the before-and-after table; those tables stay in the
# build folder.
.PHONY: portfix-timing portfix-timing-start

PORTFIX_MODES      := func shift capture mbist
PORTFIX_SDC        := constraints/portfix/ftnd_cluster.sdc
PORTFIX_RUNS       := runs/portfix
PORTFIX_GATES       = $(shell awk '$$1 == "port" { print $$2, $$3 }' $(PORTFIX_SPARES))
PORTFIX_PORTS       = $(shell awk '$$1 == "port" { print $$2 }' $(PORTFIX_SPARES))

# $(1) release tag, $(2) database without suffix, $(3) constraints read after
# each mode's, $(4) gates, $(5) report folder
portfix_timing_runs = for mode in $(PORTFIX_MODES); do for corner in slow fast; do \
  if [ $$corner = slow ]; then libs="$(SPARE$(PORTFIX$(1)_FROM)_SLOW)"; \
  else libs="$(SPARE$(PORTFIX$(1)_FROM)_FAST)"; fi; \
  $(PORTFIX$(1)_PERIOD) TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(PORTFIX$(1)_CELL_LEFS)" \
  MACRO_LEFS="$(PORTFIX$(1)_PART_VIEWS)/ftnd_part.lef" LIBS="$$libs" \
  MACRO_LIBS=$(PORTFIX$(1)_PART_VIEWS)/ftnd_part_$$corner.lib \
  IN_DB=$(2).odb IN_SPEF=$(2).spef \
  SDC_FILES="constraints/ftnd_cluster/$$mode.sdc $(3)" MODE=$$mode CORNER=$$corner \
  GATES="$(4)" PORTS="$(PORTFIX_PORTS)" OUT_REPORT=$(5)/$${mode}_$$corner.txt \
  $(call portfix_run,flow/portfix_timing.tcl,$(5)/$${mode}_$$corner.log); \
  done; done

# $(1) paths, $(2) release name, $(3) make target, $(4) database without
# suffix, $(5) report folder
portfix_timing_table = { echo "\# Slack of the $(1), release $(2), written by make $(3)"; \
  echo "\# (flow/portfix_timing.tcl) from $(strip $(4)).odb and its extraction; ps"; \
  printf '%-8s %-5s %-34s %9s %9s  %s\n' mode corner path slack arrival "start point"; \
  for mode in $(PORTFIX_MODES); do for corner in slow fast; do \
    cat $(strip $(5))/$${mode}_$$corner.txt; done; done; }

# $(1) release tag
define portfix_timing
PORTFIX$(1)_TIMING       := $$(PORTFIX$(1)_TOP)/timing
PORTFIX$(1)_START_NAME   := $$(SPARE$$(PORTFIX$(1)_FROM)_NAME)
PORTFIX$(1)_TIMING_START := $$(PORTFIX$(1)_TOP)/timing_start/timing_$$(PORTFIX$(1)_START_NAME).txt

$$(PORTFIX_RUNS)/timing_$$(PORTFIX$(1)_NAME).txt: $$(PORTFIX$(1)_FINAL).odb flow/portfix_timing.tcl $$(PORTFIX_SDC) \
                                                  $$(TOP_SDC_FILES) $$(PORTFIX_SPARES)
	@echo "timing      ftnd_cluster $$(PORTFIX$(1)_NAME) port gates"
	@mkdir -p $$(PORTFIX$(1)_TIMING) $$(PORTFIX_RUNS)
	@$$(call portfix_timing_runs,$(1),$$(PORTFIX$(1)_FINAL),$$(PORTFIX_SDC),$$(PORTFIX_GATES),$$(PORTFIX$(1)_TIMING))
	@$$(call portfix_timing_table,port gates,$$(PORTFIX$(1)_NAME),portfix-timing,\
	  $$(PORTFIX$(1)_FINAL),$$(PORTFIX$(1)_TIMING)) > $$@
	@cat $$@

# The start has neither the gates nor the release's own constraints.
$$(PORTFIX$(1)_TIMING_START): $$(PORTFIX$(1)_START).odb flow/portfix_timing.tcl $$(TOP_SDC_FILES) $$(PORTFIX_SPARES)
	@echo "timing      ftnd_cluster $$(PORTFIX$(1)_START_NAME) port register paths"
	@mkdir -p $$(@D)
	@$$(call portfix_timing_runs,$(1),$$(PORTFIX$(1)_START),,,$$(@D))
	@$$(call portfix_timing_table,port register paths,$$(PORTFIX$(1)_START_NAME),portfix-timing-start,\
	  $$(PORTFIX$(1)_START),$$(@D)) > $$@
	@cat $$@
endef

$(eval $(call portfix_timing,13))
$(eval $(call portfix_timing,23))

portfix-timing: $(PORTFIX_RUNS)/timing_1.3.txt $(PORTFIX_RUNS)/timing_2.3.txt
portfix-timing-start: $(PORTFIX13_TIMING_START) $(PORTFIX23_TIMING_START)

# ============================================================================
# Own checks on the port fix netlists
# ============================================================================
# The checks of releases 1.2 and 2.2, pointed at the metal-only cluster and
# the spare partition of each grade, in folders of their own. The flat
# sessions read the release's own constraints after each mode's, and the
# spare check takes the list of spares that the stage used.
PORTFIX13_CHECK_SETTINGS := SOURCE_ROOT=build/portfix13/src POWERUP_GATED=1 \
                       POWERUP_FAULTS=check-powerup-portfix-faults \
                       CHECK_PART_DIR=build/spare12/ftnd_part CHECK_TOP_DIR=build/portfix13/ftnd_cluster \
                       CHECK_PART_STAGE=14_spare CHECK_TOP_STAGE=15_portfix \
                       CHECK_PART_LEF=build/spare12/ftnd_part/views/ftnd_part.lef \
                       FLAT_PART_DIR=build/spare12/ftnd_part FLAT_TOP_DIR=build/portfix13/ftnd_cluster \
                       FLAT_PART_STAGE=14_spare FLAT_TOP_STAGE=15_portfix \
                       FLAT_PART_VIEWS=build/spare12/ftnd_part/views FLAT_EXTRA_SDC=$(PORTFIX_SDC) \
                       CHECKS=build/checks_portfix13 SCAN_DIR=build/scan_portfix13 FLAT=build/flat_portfix13 \
                       SPARE_CHECK_DIR=build/portfix13 SPARE_FAULTS_DIR=build/spare_check_faults_portfix13 \
                       SPARE_CHECK_PART_DIR=build/spare12 \
                       SPARE_CHECK_TOP_STAGE=15_portfix SPARE_CHECK_USED=$(PORTFIX_SPARES) \
                       SPARE_CHECK_PART_LEF=build/spare12/ftnd_part/views/ftnd_part.lef

PORTFIX23_CHECK_SETTINGS := SOURCE_ROOT=build/portfix23/src POWERUP_GATED=1 \
                       POWERUP_FAULTS=check-powerup-portfix-faults \
                       CHECK_PART_DIR=build/spare22/ftnd_part CHECK_TOP_DIR=build/portfix23/ftnd_cluster \
                       CHECK_PART_STAGE=14_spare CHECK_TOP_STAGE=15_portfix \
                       CHECK_PART_LEF=build/spare22/ftnd_part/views/ftnd_part.lef \
                       FLAT_PART_DIR=build/spare22/ftnd_part FLAT_TOP_DIR=build/portfix23/ftnd_cluster \
                       FLAT_PART_STAGE=14_spare FLAT_TOP_STAGE=15_portfix \
                       FLAT_PART_VIEWS=build/spare22/ftnd_part/views FLAT_VT_TAGS='L R SL' \
                       FLAT_EXTRA_SDC=$(PORTFIX_SDC) CHECK_CLK_PERIOD=908 \
                       CHECKS=build/checks_portfix23 SCAN_DIR=build/scan_portfix23 FLAT=build/flat_portfix23 \
                       SPARE_CHECK_DIR=build/portfix23 SPARE_FAULTS_DIR=build/spare_check_faults_portfix23 \
                       SPARE_CHECK_PART_DIR=build/spare22 \
                       SPARE_CHECK_TOP_STAGE=15_portfix SPARE_CHECK_USED=$(PORTFIX_SPARES) \
                       SPARE_CHECK_PART_LEF=build/spare22/ftnd_part/views/ftnd_part.lef

# ============================================================================
# Before and after
# ============================================================================
# The cluster of each grade against release 1.2 or 2.2: the sign-off reports,
# the flat timing and the targets of the own checks, and the port paths of
# both databases. Run after make signoff, which writes every input; the table
# is committed under runs/portfix/. The held layers come from each
# configuration's [frozen] table, and the changed masks are listed below.
.PHONY: portfix-compare

PORTFIX_COMPARE_OUT   ?= $(PORTFIX_RUNS)/before_after.rst
PORTFIX_MASKS_CHANGED ?= M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

PORTFIX12_REPORT      ?= build/signoff/ftnd_cluster_spare/report.json
PORTFIX12_TARGETS     ?= build/checks_spare12/targets-14_spare-14_spare.txt
PORTFIX12_FLAT        ?= build/flat_spare12/timing-14_spare-14_spare.txt
PORTFIX13_REPORT      ?= build/signoff/ftnd_cluster_portfix/report.json
PORTFIX13_TARGETS     ?= build/checks_portfix13/targets-15_portfix-14_spare.txt
PORTFIX13_FLAT        ?= build/flat_portfix13/timing-15_portfix-14_spare.txt
PORTFIX13_CONFIG      ?= signoff/ftnd_cluster_portfix.toml

PORTFIX22_REPORT      ?= build/signoff/ftnd_cluster_1100_spare/report.json
PORTFIX22_TARGETS     ?= build/checks_spare22/targets-14_spare-14_spare.txt
PORTFIX22_FLAT        ?= build/flat_spare22/timing-14_spare-14_spare.txt
PORTFIX23_REPORT      ?= build/signoff/ftnd_cluster_1100_portfix/report.json
PORTFIX23_TARGETS     ?= build/checks_portfix23/targets-15_portfix-14_spare.txt
PORTFIX23_FLAT        ?= build/flat_portfix23/timing-15_portfix-14_spare.txt
PORTFIX23_CONFIG      ?= signoff/ftnd_cluster_1100_portfix.toml

# $(1) release name, $(2) its tag (12, 13, 22 or 23), $(3) its table of port paths
portfix_column         = '$(1)|$(PORTFIX$(2)_REPORT)|$(PORTFIX$(2)_TARGETS)|$(PORTFIX$(2)_FLAT)|$(3)'

portfix-compare: flow/portfix_compare.py flow/spare_compare.py $(PORTFIX13_TIMING_START) \
                 $(PORTFIX23_TIMING_START) $(PORTFIX_RUNS)/timing_1.3.txt $(PORTFIX_RUNS)/timing_2.3.txt
	@mkdir -p $(dir $(PORTFIX_COMPARE_OUT))
	@python3 flow/portfix_compare.py --out $(PORTFIX_COMPARE_OUT) --masks-changed '$(PORTFIX_MASKS_CHANGED)' \
	  --column $(call portfix_column,1.2,12,$(PORTFIX13_TIMING_START)) \
	  --column $(call portfix_column,1.3,13,$(PORTFIX_RUNS)/timing_1.3.txt) --frozen $(PORTFIX13_CONFIG) \
	  --column $(call portfix_column,2.2,22,$(PORTFIX23_TIMING_START)) \
	  --column $(call portfix_column,2.3,23,$(PORTFIX_RUNS)/timing_2.3.txt) --frozen $(PORTFIX23_CONFIG)

# ============================================================================
# Arcs of the cluster's views
# ============================================================================
# The slow and fast views of each release carry an arc from rst_n to each
# handshake port, every table entry within D. Release 1.2's views have no
# such arc, so the check must fail on them.
.PHONY: check-view-arcs check-view-arcs-fault

PORTFIX13_BOUND_PS := 1000
PORTFIX23_BOUND_PS := $(shell awk 'BEGIN { printf "%.10g", $(GRADE1100_PERIOD_NS) * 1000 }')
VIEW_ARCS_FAULT_VIEWS := $(SPARE12_TOP_VIEWS)

# $(1) views folder, $(2) D in ps
view_arcs           = python3 checks/view_arcs.py --lib $(1)/ftnd_cluster_slow.lib $(1)/ftnd_cluster_fast.lib \
                        --cell ftnd_cluster --from rst_n --to in_ready out_valid --bound-ps $(2)

check-view-arcs: $(foreach t,13 23,$(foreach c,slow fast,$(PORTFIX$(t)_TOP_VIEWS)/ftnd_cluster_$(c).lib)) \
                 checks/view_arcs.py
	@echo "check       view arcs $(PORTFIX13_NAME) and $(PORTFIX23_NAME)"
	@$(call view_arcs,$(PORTFIX13_TOP_VIEWS),$(PORTFIX13_BOUND_PS)) > $(PORTFIX13_TOP)/view_arcs.log \
	  || { cat $(PORTFIX13_TOP)/view_arcs.log; exit 1; }
	@$(call view_arcs,$(PORTFIX23_TOP_VIEWS),$(PORTFIX23_BOUND_PS)) > $(PORTFIX23_TOP)/view_arcs.log \
	  || { cat $(PORTFIX23_TOP)/view_arcs.log; exit 1; }
	@cat $(PORTFIX13_TOP)/view_arcs.log $(PORTFIX23_TOP)/view_arcs.log

check-view-arcs-fault: checks/view_arcs.py
	@echo "fault       view arcs on release 1.2's views"
	@mkdir -p $(PORTFIX)
	@$(call view_arcs,$(VIEW_ARCS_FAULT_VIEWS),$(PORTFIX13_BOUND_PS)) > $(PORTFIX)/view_arcs_fault.log; \
	  status=$$?; grep "no arc\|FAIL" $(PORTFIX)/view_arcs_fault.log; \
	  if [ $$status -ne 1 ] || [ $$(grep -c "no arc from rst_n to" $(PORTFIX)/view_arcs_fault.log) -ne 4 ]; then \
	    echo "fault       the check did not fail on release 1.2's views, see $(PORTFIX)/view_arcs_fault.log"; exit 1; \
	  fi
	@echo "fault       view arcs: caught on release 1.2's views"

# ============================================================================
# Released files of releases 1.0 to 2.2
# ============================================================================
# Synthesized netlists, final databases with their DEF, netlist and
# extraction, GDS and views of both levels. The list with the SHA-256 of run
# SF5 is committed; make release-sha writes it again from a build folder
# (RELEASE_BUILD), and make release-compare checks the current build.
.PHONY: release-sha release-compare

RELEASE_SHA        := runs/release/sf5.sha256
RELEASE_BUILD      ?= build
RELEASE_RUN        ?= SF5
RELEASE_TYPES      := odb def v spef gds lib lef
RELEASE_STAGES     := ftnd_part/1_synth ftnd_part/10_final ftnd_part/11_eco ftnd_part/12_1_synth \
                      ftnd_part/12_eco1 ftnd_part/ftnd_part ftnd_part/ftnd_part_* \
                      ftnd_part/views/* ftnd_part/views_eco1/* \
                      ftnd_cluster/1_synth ftnd_cluster/10_final ftnd_cluster/11_eco ftnd_cluster/12_eco1 \
                      ftnd_cluster/ftnd_cluster ftnd_cluster/ftnd_cluster_eco1 \
                      ftnd_cluster/views/* ftnd_cluster/views_eco1/* \
                      $(foreach level,ftnd_part ftnd_cluster,g1100/$(level)/13_final g1100/$(level)/$(level)_1100 \
                        g1100/$(level)/views/*) \
                      $(foreach release,spare12 spare22,$(foreach level,ftnd_part ftnd_cluster, \
                        $(release)/$(level)/14_spare $(release)/$(level)/$(level)_spare $(release)/$(level)/views/*))
release_files       = $(sort $(patsubst $(RELEASE_BUILD)/%,%,$(wildcard $(foreach stage,$(RELEASE_STAGES),\
                        $(foreach type,$(RELEASE_TYPES),$(RELEASE_BUILD)/$(stage).$(type))))))

release-sha:
	@mkdir -p $(dir $(RELEASE_SHA))
	@{ echo "# SHA-256 of the released files of releases 1.0 to 2.2, written by make release-sha from run $(RELEASE_RUN)"; \
	  cd $(RELEASE_BUILD) && sha256sum $(release_files); } > $(RELEASE_SHA).new
	@mv $(RELEASE_SHA).new $(RELEASE_SHA)
	@echo "release-sha: $$(grep -vc '^#' $(RELEASE_SHA)) files of releases 1.0 to 2.2 from $(RELEASE_BUILD)"

release-compare: $(RELEASE_SHA)
	@grep -v '^#' $(RELEASE_SHA) | (cd build && sha256sum --quiet --strict -c -) \
	  || { echo "release-compare: released files differ from run SF5"; exit 1; }
	@echo "release-compare: $$(grep -vc '^#' $(RELEASE_SHA)) files of releases 1.0 to 2.2 equal run SF5's"

# ============================================================================
# Pictures
# ============================================================================
# The cluster of each release with the wiring of every net that the stage
# routed and the spares that it used.
# $(1) release tag
define portfix_picture
$$(PORTFIX$(1)_TOP)/layout.png: $$(PORTFIX$(1)_FINAL).odb $$(PORTFIX_SPARES) flow/picture.tcl \
                                flow/portfix_picture.py flow/spare_picture.py
	@echo "picture     ftnd_cluster $$(PORTFIX$(1)_NAME)"
	@QT_QPA_PLATFORM=offscreen IN_DEF=$$(PORTFIX$(1)_FINAL).def OUT_PNG=$$@ \
	  MICRONS_PER_PIXEL=$$(TOP_MICRONS_PER_PIXEL) TECH_LEF="$$(TECH_LEF)" CELL_LEFS="$$(PORTFIX$(1)_CELL_LEFS)" \
	  MACRO_LEFS="$$(PORTFIX$(1)_PART_VIEWS)/ftnd_part.lef" \
	  $$(portfix_pin) openroad -no_init -no_splash -exit flow/picture.tcl > $$(PORTFIX$(1)_TOP)/picture.log 2>&1 \
	  || { tail $$(PORTFIX$(1)_TOP)/picture.log; exit 1; }
	@$$(PYTHON_EXE) flow/portfix_picture.py --png $$@ --def $$(PORTFIX$(1)_FINAL).def \
	  --nets $$(PORTFIX$(1)_TOP)/15_2_routed.txt --used $$(PORTFIX_SPARES) \
	  --microns-per-pixel $$(TOP_MICRONS_PER_PIXEL)
endef

$(eval $(call portfix_picture,13))
$(eval $(call portfix_picture,23))

.PHONY: portfix-pictures
portfix-pictures: $(PORTFIX13_TOP)/layout.png $(PORTFIX23_TOP)/layout.png
