# ============================================================================
# Makefile  Build of the detector cluster
# ============================================================================

include tools/tools.mk
include flow/settings.mk

THREADS          ?= 8
CPUS             ?= 7-14
PIN              := taskset -c $(CPUS)
ODB_PYTHON       := openroad -python -no_init -no_splash -exit

# build/ is a link to a cache folder, which a new machine may not have yet.
$(shell [ -L build ] && mkdir -p "$$(readlink build)")

export FLOW_HOME PLATFORM_DIR TECH_LEF TAP_CELL SCAN_CELL PLAIN_FLOP
export PNR_DONT_USE := $(PNR_DONT_USE)

.PHONY: all FORCE synth-part floorplan-part place-part abstract-part check-part \
        equiv-part early-part ci-part synth-top floorplan-top place-top check-top \
        early-top ci-top ci bumps-top clean-part clean-top
.DELETE_ON_ERROR:

all: place-part

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and its settings, and is
# rewritten only when they change, so a stage runs again only when what it
# reads has changed, whatever the files' dates.
define stamp
	@$(shell mkdir -p $(@D))$(file >$@.settings,$(strip $(1)))
	@sha256sum $(filter-out FORCE,$^) $@.settings > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Stage runners
# ----------------------------------------------------------------------------
# $(1) script, $(2) log; the environment comes before the call.
layout_stage = $(PIN) $(PNR_RUN) -log $(2) $(1) > /dev/null \
               || { tail -20 $(2); exit 1; }
python_stage = $(PIN) $(ODB_PYTHON) $(1) > $(2) 2>&1 \
               || { tail -20 $(2); exit 1; }

# ============================================================================
# Partition
# ============================================================================
PART             := build/ftnd_part
PART_RTL          = rtl/common/ftnd_pkg.sv \
                    $(filter-out rtl/common/ftnd_pkg.sv,$(wildcard rtl/common/*.sv)) \
                    $(wildcard rtl/part/*.sv)
PART_SDC         := constraints/ftnd_part/layout.sdc
PART_SDC_FILES   := $(wildcard constraints/ftnd_part/*.sdc)

part_views        = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
                    MACRO_LEFS="$(SRAM_LEFS)" LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(SRAM_LIBS)" \
                    TOP_LAYER=$(PART_TOP_LAYER)
part_scan         = SCAN_IN_PORT=scan_in \
                    SCAN_OUT_PORT=scan_out SCAN_ENABLE_NET=scan_en SCAN_EXCLUDE= \
                    SCAN_BAND_UM=4.32

synth-part:     $(PART)/1_synth.v
floorplan-part: $(PART)/2_floorplan.def
place-part:     $(PART)/6_place.odb

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(PART)/1_synth.stamp: $(PART_RTL) $(SYNTH_SCRIPT) $(PART_SDC_FILES) FORCE
	$(call stamp,$(SLOW_LIBS) $(SRAM_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(PART)/1_synth.v: $(PART)/1_synth.stamp
	@echo "synthesis   ftnd_part"
	@rm -rf $(PART)/synth && mkdir -p $(PART)/synth
	@DESIGN=ftnd_part OUT_DIR=$(PART)/synth THREADS=$(THREADS) \
	  RTL_FILES="$(PART_RTL)" LIB_FILES="$(SLOW_LIBS)" MACRO_LIB_FILES="$(SRAM_LIBS)" \
	  DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) BLACKBOXES= \
	  SDC_FILE=$(PART_SDC) \
	  $(PIN) $(SYNTH_RUN) > $(PART)/synth/synth.log 2>&1 \
	  || { tail -20 $(PART)/synth/synth.log; exit 1; }
	@cp $(PART)/synth/synth.v $@
	@grep -E "^(cells|registers|area|worst)" $(PART)/synth/results.txt

# ----------------------------------------------------------------------------
# Floorplan, macros and pins
# ----------------------------------------------------------------------------
$(PART)/2_floorplan.stamp: $(PART)/1_synth.v flow/platform.tcl flow/part/floorplan.tcl \
                           flow/layout_db.py flow/place_macros.py flow/place_pins.py FORCE
	$(call stamp,$(PART_DIE) $(PART_CORE))

$(PART)/2_floorplan.def: $(PART)/2_floorplan.stamp
	@echo "floorplan   ftnd_part"
	@$(part_views) NETLIST=$(PART)/1_synth.v DIE="$(PART_DIE)" CORE="$(PART_CORE)" \
	  OUT_DEF=$(PART)/2_1_die.def \
	  $(call layout_stage,flow/part/floorplan.tcl,$(PART)/2_1_die.log)
	@$(part_views) IN_DEF=$(PART)/2_1_die.def OUT_DEF=$(PART)/2_2_macros.def \
	  $(call python_stage,flow/place_macros.py,$(PART)/2_2_macros.log)
	@$(part_views) IN_DEF=$(PART)/2_2_macros.def OUT_DEF=$@ \
	  $(call python_stage,flow/place_pins.py,$(PART)/2_3_pins.log)
	@grep -h "place_" $(PART)/2_2_macros.log $(PART)/2_3_pins.log

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
$(PART)/3_scan.stamp: $(PART)/2_floorplan.def flow/platform.tcl flow/scan_swap.tcl FORCE
	$(call stamp,$(part_scan))

$(PART)/3_scan.odb: $(PART)/3_scan.stamp
	@echo "scan swap   ftnd_part"
	@$(part_views) $(part_scan) IN_DEF=$(PART)/2_floorplan.def OUT_DB=$@ \
	  $(call layout_stage,flow/scan_swap.tcl,$(PART)/3_scan.log)
	@grep "scan_swap:" $(PART)/3_scan.log

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
$(PART)/4_pdn.stamp: $(PART)/3_scan.odb flow/platform.tcl flow/part/pdn.tcl FORCE
	$(call stamp,$(TAP_CELL))

$(PART)/4_pdn.odb: $(PART)/4_pdn.stamp
	@echo "power grid  ftnd_part"
	@$(part_views) IN_DB=$(PART)/3_scan.odb OUT_DB=$@ \
	  $(call layout_stage,flow/part/pdn.tcl,$(PART)/4_pdn.log)

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------
$(PART)/5_1_global.stamp: $(PART)/4_pdn.odb $(PART_SDC_FILES) flow/platform.tcl \
                          flow/part/place.tcl FORCE
	$(call stamp,$(PART_DENSITY) $(PNR_DONT_USE) $(PART_TOP_LAYER))

$(PART)/5_1_global.odb: $(PART)/5_1_global.stamp
	@echo "global      ftnd_part"
	@$(part_views) IN_DB=$(PART)/4_pdn.odb OUT_DB=$@ SDC_FILE=$(PART_SDC) \
	  DENSITY=$(PART_DENSITY) \
	  $(call layout_stage,flow/part/place.tcl,$(PART)/5_1_global.log)

$(PART)/5_2_stitch.stamp: $(PART)/5_1_global.odb flow/platform.tcl flow/scan_stitch.tcl FORCE
	$(call stamp,$(part_scan))

$(PART)/5_2_stitch.odb: $(PART)/5_2_stitch.stamp
	@echo "scan chains ftnd_part"
	@$(part_views) $(part_scan) IN_DB=$(PART)/5_1_global.odb OUT_DB=$@ \
	  $(call layout_stage,flow/scan_stitch.tcl,$(PART)/5_2_stitch.log)
	@grep "scan_stitch:" $(PART)/5_2_stitch.log

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
$(PART)/6_place.stamp: $(PART)/5_2_stitch.odb $(PART_SDC_FILES) flow/platform.tcl \
                       flow/part/detail.tcl flow/part/report.tcl FORCE
	$(call stamp,$(PNR_DONT_USE) $(PART_TOP_LAYER))

$(PART)/6_place.odb: $(PART)/6_place.stamp
	@echo "detail      ftnd_part"
	@$(part_views) IN_DB=$(PART)/5_2_stitch.odb OUT_DB=$@ SDC_FILE=$(PART_SDC) \
	  OUT_DEF=$(PART)/6_place.def OUT_NETLIST=$(PART)/6_place.v \
	  REPORT_DIR=$(PART)/reports \
	  $(call layout_stage,flow/part/detail.tcl,$(PART)/6_place.log)
	@cat $(PART)/reports/classes.txt $(PART)/reports/flavours.txt

# ----------------------------------------------------------------------------
# Abstract views, one corner a session
# ----------------------------------------------------------------------------
PART_ABSTRACT    := $(PART)/ftnd_part.lef $(PART)/ftnd_part_slow.lib \
                    $(PART)/ftnd_part_fast.lib $(PART)/ftnd_part_typical.lib

abstract-part: $(PART_ABSTRACT)

$(PART)/7_abstract.stamp: $(PART)/6_place.odb $(PART_SDC_FILES) flow/platform.tcl \
                          flow/part/abstract.tcl FORCE
	$(call stamp,$(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS))

$(PART_ABSTRACT) &: $(PART)/7_abstract.stamp
	@echo "abstract    ftnd_part slow"
	@$(part_views) IN_DB=$(PART)/6_place.odb SDC_FILE=$(PART_SDC) CORNER=slow \
	  OUT_LIB=$(PART)/ftnd_part_slow.lib OUT_LEF=$(PART)/ftnd_part.lef \
	  $(call layout_stage,flow/part/abstract.tcl,$(PART)/7_abstract_slow.log)
	@echo "abstract    ftnd_part fast"
	@$(part_views) LIBS="$(FAST_LIBS)" IN_DB=$(PART)/6_place.odb SDC_FILE=$(PART_SDC) \
	  CORNER=fast OUT_LIB=$(PART)/ftnd_part_fast.lib OUT_LEF= \
	  $(call layout_stage,flow/part/abstract.tcl,$(PART)/7_abstract_fast.log)
	@echo "abstract    ftnd_part typical"
	@$(part_views) LIBS="$(TYPICAL_LIBS)" IN_DB=$(PART)/6_place.odb SDC_FILE=$(PART_SDC) \
	  CORNER=typical OUT_LIB=$(PART)/ftnd_part_typical.lib OUT_LEF= \
	  $(call layout_stage,flow/part/abstract.tcl,$(PART)/7_abstract_typical.log)

# ----------------------------------------------------------------------------
# Checks of the placed partition
# ----------------------------------------------------------------------------
# Constraints of every mode must match, the flow's and the modes without
# scan enable must leave no endpoint unconstrained, and macros and supplies
# must be legal; then the placed design is held to its floorplan and scan
# targets.
PART_MODES       := func shift capture mbist layout
PART_COUNTED     := func capture mbist layout

check-part: $(PART)/6_place.odb
	@for mode in $(PART_MODES); do \
	  echo "check       ftnd_part $$mode"; \
	  $(part_views) IN_DB=$(PART)/6_place.odb SDC_FILE=constraints/ftnd_part/$$mode.sdc \
	    COUNT_ENDPOINTS=$(if $(filter $$mode,$(PART_COUNTED)),1,0) MACRO_ORIENTS="$(MACRO_ORIENTS)" \
	    $(call layout_stage,flow/check_flow.tcl,$(PART)/check_$$mode.log) || exit 1; \
	  grep "check_flow:" $(PART)/check_$$mode.log; \
	done
	@$(part_views) IN_DEF=$(PART)/6_place.def LIMITS=signoff/ftnd_part.limits.toml \
	  TOP_LAYER=$(PART_TOP_LAYER) TOP_SUPPLY_LAYER=$(PART_TOP_LAYER) ASPECT_RANGE="$(PART_ASPECT)" \
	  UTILIZATION_PCT=$(PART_UTILIZATION) UTILIZATION_MARGIN_PCT=$(UTIL_MARGIN) \
	  MACRO_CHANNEL_UM=$(MACRO_CHANNEL_UM) NORTH_EDGE_MACROS="$(SRAM_NAMES)" \
	  CHAIN_LIMIT=$(CHAIN_LIMIT) CHAIN_SPREAD_PCT=$(CHAIN_SPREAD_PCT) CHAIN_REPORT=$(PART)/chains.txt \
	  SCAN_CELL=$(SCAN_CELL) \
	  $(call python_stage,flow/check_targets.py,$(PART)/check_targets.log); \
	  status=$$?; grep "check_targets:" $(PART)/check_targets.log; exit $$status

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
$(PART)/reference.v: $(PART_RTL)
	@$(SYNTH_REFERENCE) --top ftnd_part $(addprefix --lib ,$(SLOW_LIBS) $(SRAM_LIBS)) \
	  --remove-port scan_out --findings $(PART)/reference.found -o $@ $(PART_RTL) \
	  > $(PART)/reference.log 2>&1 || { tail $(PART)/reference.log; exit 1; }

equiv-part: $(PART)/6_place.odb $(PART)/reference.v
	@echo "equivalence ftnd_part"
	$(call equiv_run,ftnd_part,$(PART)/equiv,$(PART)/6_place.v,$(PART)/reference.v,\
	  $(PART)/synth/stages,scan_out,$(SLOW_LIBS) $(SRAM_LIBS))

# ----------------------------------------------------------------------------
# Early sign-off and CI
# ----------------------------------------------------------------------------
early-part: $(PART)/6_place.odb
	$(PIN) signoff run signoff/ftnd_part.toml --early $(PART)/6_place.def

ci-part: check-part equiv-part early-part

clean-part:
	rm -rf $(PART)

# ============================================================================
# Cluster
# ============================================================================
TOP              := build/ftnd_cluster
TOP_RTL           = rtl/common/ftnd_pkg.sv \
                    $(filter-out rtl/common/ftnd_pkg.sv,$(wildcard rtl/common/*.sv)) \
                    $(wildcard rtl/top/*.sv) $(wildcard rtl/part/*.sv)
TOP_SDC          := constraints/ftnd_cluster/layout.sdc
TOP_SDC_FILES    := $(wildcard constraints/ftnd_cluster/*.sdc)
PART_VIEWS       := $(PART)/ftnd_part.lef $(PART)/ftnd_part_slow.lib

top_views         = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
                    MACRO_LEFS="$(SRAM_LEFS) $(PART)/ftnd_part.lef" LIBS="$(SLOW_LIBS)" \
                    MACRO_LIBS="$(SRAM_LIBS) $(PART)/ftnd_part_slow.lib" TOP_LAYER=$(TOP_TOP_LAYER)
top_scan          = SCAN_IN_PORT=scan_in SCAN_OUT_PORT=scan_out SCAN_ENABLE_REGISTER=u_clock_generator.scan_enable \
                    SCAN_EXCLUDE='^(u_clock_generator|u_reset_control)\.' SCAN_BAND_UM=4.32

synth-top:     $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.def
place-top:     $(TOP)/6_place.odb

# ----------------------------------------------------------------------------
# Synthesis, with the partition as its slow view
# ----------------------------------------------------------------------------
$(TOP)/1_synth.stamp: $(TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SDC_FILES) $(PART_VIEWS) FORCE
	$(call stamp,$(SLOW_LIBS) $(SRAM_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	@echo "synthesis   ftnd_cluster"
	@rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	@DESIGN=ftnd_cluster OUT_DIR=$(TOP)/synth THREADS=$(THREADS) \
	  RTL_FILES="$(TOP_RTL)" LIB_FILES="$(SLOW_LIBS)" \
	  MACRO_LIB_FILES="$(SRAM_LIBS) $(PART)/ftnd_part_slow.lib" \
	  DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) BLACKBOXES=ftnd_part \
	  SDC_FILE=$(TOP_SDC) \
	  $(PIN) $(SYNTH_RUN) > $(TOP)/synth/synth.log 2>&1 \
	  || { tail -20 $(TOP)/synth/synth.log; exit 1; }
	@cp $(TOP)/synth/synth.v $@
	@grep -E "^(cells|registers|area|worst)" $(TOP)/synth/results.txt

# ----------------------------------------------------------------------------
# Floorplan, partitions, keep-out and pins
# ----------------------------------------------------------------------------
$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v $(PART_VIEWS) flow/platform.tcl flow/top/floorplan.tcl \
                          flow/layout_db.py flow/place_partitions.py flow/place_pins.py FORCE
	$(call stamp,$(TOP_DIE) $(TOP_CORE))

$(TOP)/2_floorplan.def: $(TOP)/2_floorplan.stamp
	@echo "floorplan   ftnd_cluster"
	@$(top_views) NETLIST=$(TOP)/1_synth.v DIE="$(TOP_DIE)" CORE="$(TOP_CORE)" \
	  OUT_DEF=$(TOP)/2_1_die.def \
	  $(call layout_stage,flow/top/floorplan.tcl,$(TOP)/2_1_die.log)
	@$(top_views) IN_DEF=$(TOP)/2_1_die.def OUT_DEF=$(TOP)/2_2_partitions.def \
	  $(call python_stage,flow/place_partitions.py,$(TOP)/2_2_partitions.log)
	@$(top_views) IN_DEF=$(TOP)/2_2_partitions.def OUT_DEF=$@ \
	  $(call python_stage,flow/place_pins.py,$(TOP)/2_3_pins.log)
	@grep -h "place_" $(TOP)/2_2_partitions.log $(TOP)/2_3_pins.log

# ----------------------------------------------------------------------------
# Scan flops and power grid
# ----------------------------------------------------------------------------
$(TOP)/3_scan.stamp: $(TOP)/2_floorplan.def flow/platform.tcl flow/scan_swap.tcl FORCE
	$(call stamp,$(top_scan))

$(TOP)/3_scan.odb: $(TOP)/3_scan.stamp
	@echo "scan swap   ftnd_cluster"
	@$(top_views) $(top_scan) IN_DEF=$(TOP)/2_floorplan.def OUT_DB=$@ \
	  $(call layout_stage,flow/scan_swap.tcl,$(TOP)/3_scan.log)
	@grep "scan_swap:" $(TOP)/3_scan.log

$(TOP)/4_pdn.stamp: $(TOP)/3_scan.odb flow/platform.tcl flow/top/pdn.tcl FORCE
	$(call stamp,$(TAP_CELL))

$(TOP)/4_pdn.odb: $(TOP)/4_pdn.stamp
	@echo "power grid  ftnd_cluster"
	@$(top_views) IN_DB=$(TOP)/3_scan.odb OUT_DB=$@ \
	  $(call layout_stage,flow/top/pdn.tcl,$(TOP)/4_pdn.log)

# ----------------------------------------------------------------------------
# Placement and scan chains
# ----------------------------------------------------------------------------
$(TOP)/5_1_global.stamp: $(TOP)/4_pdn.odb $(TOP_SDC_FILES) flow/platform.tcl flow/top/place.tcl FORCE
	$(call stamp,$(TOP_DENSITY) $(PNR_DONT_USE) $(TOP_TOP_LAYER))

$(TOP)/5_1_global.odb: $(TOP)/5_1_global.stamp
	@echo "global      ftnd_cluster"
	@$(top_views) IN_DB=$(TOP)/4_pdn.odb OUT_DB=$@ SDC_FILE=$(TOP_SDC) DENSITY=$(TOP_DENSITY) \
	  $(call layout_stage,flow/top/place.tcl,$(TOP)/5_1_global.log)

$(TOP)/5_2_stitch.stamp: $(TOP)/5_1_global.odb flow/platform.tcl flow/scan_stitch.tcl FORCE
	$(call stamp,$(top_scan))

$(TOP)/5_2_stitch.odb: $(TOP)/5_2_stitch.stamp
	@echo "scan chains ftnd_cluster"
	@$(top_views) $(top_scan) IN_DB=$(TOP)/5_1_global.odb OUT_DB=$@ \
	  $(call layout_stage,flow/scan_stitch.tcl,$(TOP)/5_2_stitch.log)
	@grep "scan_stitch:" $(TOP)/5_2_stitch.log

$(TOP)/6_place.stamp: $(TOP)/5_2_stitch.odb $(TOP_SDC_FILES) flow/platform.tcl \
                      flow/top/detail.tcl flow/top/report.tcl FORCE
	$(call stamp,$(PNR_DONT_USE) $(TOP_TOP_LAYER))

$(TOP)/6_place.odb: $(TOP)/6_place.stamp
	@echo "detail      ftnd_cluster"
	@$(top_views) IN_DB=$(TOP)/5_2_stitch.odb OUT_DB=$@ SDC_FILE=$(TOP_SDC) \
	  OUT_DEF=$(TOP)/6_place.def OUT_NETLIST=$(TOP)/6_place.v REPORT_DIR=$(TOP)/reports \
	  $(call layout_stage,flow/top/detail.tcl,$(TOP)/6_place.log)
	@cat $(TOP)/reports/classes.txt $(TOP)/reports/cells.txt

# ----------------------------------------------------------------------------
# Checks of the placed cluster
# ----------------------------------------------------------------------------
TOP_MODES        := func shift capture mbist layout

check-top: $(TOP)/6_place.odb check-part
	@for mode in $(TOP_MODES); do \
	  echo "check       ftnd_cluster $$mode"; \
	  $(top_views) IN_DB=$(TOP)/6_place.odb SDC_FILE=constraints/ftnd_cluster/$$mode.sdc \
	    COUNT_ENDPOINTS=1 MACRO_ORIENTS=R0 \
	    $(call layout_stage,flow/check_flow.tcl,$(TOP)/check_$$mode.log) || exit 1; \
	  grep "check_flow:" $(TOP)/check_$$mode.log; \
	done
	@$(top_views) IN_DEF=$(TOP)/6_place.def LIMITS=signoff/ftnd_cluster.limits.toml \
	  TOP_LAYER=$(TOP_TOP_LAYER) TOP_SUPPLY_LAYER=$(TOP_SUPPLY_LAYER) ASPECT_RANGE="$(TOP_ASPECT)" \
	  MACRO_CHANNEL_UM=$(MACRO_CHANNEL_UM) KEEPOUT_UM=40 KEEPOUT_LOWEST_LAYER=M8 \
	  CHANNEL_LIMIT_UM=12 CHAIN_LIMIT=$(CHAIN_LIMIT) CHAIN_SPREAD_PCT=$(CHAIN_SPREAD_PCT) \
	  CHAIN_REPORT=$(TOP)/chains.txt OTHER_CHAINS=$(PART)/chains.txt SCAN_CELL=$(SCAN_CELL) \
	  $(call python_stage,flow/check_targets.py,$(TOP)/check_targets.log); \
	  status=$$?; grep "check_targets:" $(TOP)/check_targets.log; exit $$status

# ----------------------------------------------------------------------------
# Supply bumps as sign-off feed points
# ----------------------------------------------------------------------------
bumps-top: $(TOP)/6_place.odb flow/bumps.py
	@$(top_views) IN_DEF=$(TOP)/6_place.def OUT_TOML=signoff/ftnd_cluster_bumps.toml \
	  $(call python_stage,flow/bumps.py,$(TOP)/bumps.log)
	@grep "bumps:" $(TOP)/bumps.log

early-top: $(TOP)/6_place.odb
	$(PIN) signoff run signoff/ftnd_cluster.toml --early $(TOP)/6_place.def -D part_views=$(PART)

ci-top: check-top early-top

# The whole CI: the partition through placement, its checks, its proof and
# its early sign-off, then the cluster on the partition's views.
ci: ci-function ci-part ci-top

clean-top:
	rm -rf $(TOP)

include flow/part_backend.mk
include checks/checks.mk
include checks/flat.mk

# ============================================================================
# Function checks of every landing
# ============================================================================
# The model's tests, the vectors against a fresh model run, and the benches
# with coverage and mutants at both levels, on the cores that the layout
# stages leave free.
FUNCTION_CPUS    ?= 0-6
FUNCTION_PIN     := taskset -c $(FUNCTION_CPUS)

.PHONY: ci-function ci-model ci-bench-part ci-bench-top ci-bench-eco ci-bench-grade ci-bench-portfix \
        ci-bench-bistfix ci-bench-fault

ci-model:
	python3 -m unittest discover -s model
	python3 model/make_vectors.py --check

ci-bench-part: ci-model
	$(FUNCTION_PIN) signoff run signoff/ftnd_part.toml \
	  --only lock,design,bench,coverage,mutants --out build/ci/ftnd_part

ci-bench-top: ci-bench-part
	$(FUNCTION_PIN) signoff run signoff/ftnd_cluster.toml \
	  --only lock,design,bench,coverage,mutants --out build/ci/ftnd_cluster

# Release 1.1's benches, on the patched copy
ci-bench-eco: ci-bench-top eco-source
	$(FUNCTION_PIN) signoff run signoff/ftnd_part_eco1.toml \
	  --only lock,design,bench --out build/ci/ftnd_part_eco1
	$(FUNCTION_PIN) signoff run signoff/ftnd_cluster_eco1.toml \
	  --only lock,design,bench --out build/ci/ftnd_cluster_eco1

# The 1.1 GHz grade's benches, on its own copy
ci-bench-grade: ci-bench-eco grade-source
	$(MAKE) grade-bench-comparator
	$(FUNCTION_PIN) signoff run signoff/ftnd_part_1100.toml \
	  --only lock,design,bench --out build/ci/ftnd_part_1100
	$(FUNCTION_PIN) signoff run signoff/ftnd_cluster_1100.toml \
	  --only lock,design,bench --out build/ci/ftnd_cluster_1100

# Releases 1.3 and 2.3: the cluster's benches with the port rule, on their
# own copies
ci-bench-portfix: ci-bench-grade portfix-source
	$(FUNCTION_PIN) signoff run signoff/ftnd_cluster_portfix.toml \
	  --only lock,design,bench --out build/ci/ftnd_cluster_portfix
	$(FUNCTION_PIN) signoff run signoff/ftnd_cluster_1100_portfix.toml \
	  --only lock,design,bench --out build/ci/ftnd_cluster_1100_portfix

# Releases 1.4 and 2.4: the cluster's benches with the sweep of rst_n across
# the status capture, on their own copies, and the mbist run on the TAP of
# releases 1.3 and 2.3 and on two wrong mends of it, which must fail. They
# take the layout's cores once the cluster is placed, beside the benches of
# the earlier releases.
ci-bench-bistfix: ci-model ci-top bistfix-source
	$(MAKE) bistfix-bench-fault FUNCTION_CPUS=$(CPUS)
	$(PIN) signoff run signoff/ftnd_cluster_bistfix.toml \
	  --only lock,design,bench --out build/ci/ftnd_cluster_bistfix
	$(PIN) signoff run signoff/ftnd_cluster_1100_bistfix.toml \
	  --only lock,design,bench --out build/ci/ftnd_cluster_1100_bistfix

# Bench fault runs: each copies the sources, applies a one-line fault and
# runs one run of a cluster bench, which must fail with the line given. The
# fault of the clock generator holds its sequence in reset while the core
# reset is released, so that scan_en leaves every gate open; the extra bench
# of closed gates in scan shows it at the cluster's ports.
BENCH_FAULT_DIR     := build/ci/bench_faults
BENCH_FAULT_SECONDS := 180

BENCH_FAULT_clock_sequence_reset_PATCH := tests/faults/clock_generator_reset.patch
BENCH_FAULT_clock_sequence_reset_TOP   := ftnd_cluster_gates_tb
BENCH_FAULT_clock_sequence_reset_RUN   := +seed=1
BENCH_FAULT_clock_sequence_reset_LINE  := ERROR load from functional operation: .* changed on clk edge [0-9]* after scan_en changed, with every clock gate closed$$

# $(1) fault
define bench_fault
	@rm -rf $(BENCH_FAULT_DIR)/$(1) && mkdir -p $(BENCH_FAULT_DIR)/$(1)
	@cp -r rtl tb $(BENCH_FAULT_DIR)/$(1)/
	@patch -s -p1 -d $(BENCH_FAULT_DIR)/$(1) -i $(CURDIR)/$(BENCH_FAULT_$(1)_PATCH)
	@{ printf '%s\n' $(PORTFIX_CELL_MODELS); \
	  python3 flow/bench_files.py --design designs/ftnd_cluster.json --config signoff/ftnd_cluster.toml \
	    --extra $(BENCH_FAULT_$(1)_TOP) \
	  | sed -E 's#^(rtl|tb)/#$(BENCH_FAULT_DIR)/$(1)/\1/#'; } > $(BENCH_FAULT_DIR)/$(1)/bench.f
	@$(FUNCTION_PIN) timeout $(BENCH_FAULT_SECONDS) \
	  $(call check_sim,$(BENCH_FAULT_$(1)_TOP),$(BENCH_FAULT_DIR)/$(1)/bench.f,$(BENCH_FAULT_DIR)/$(1)/run.log,\
	    $(BENCH_FAULT_$(1)_RUN)); \
	  status=$$?; log=$(BENCH_FAULT_DIR)/$(1)/run.log; \
	  grep -m 2 -E "$(BENCH_FAULT_$(1)_LINE)" $$log; \
	  if [ $$status -eq 0 ] || ! grep -q "^BENCH FAIL$$" $$log \
	     || ! grep -qE "$(BENCH_FAULT_$(1)_LINE)" $$log; then \
	    echo "fault       $(1): $(BENCH_FAULT_$(1)_TOP) $(BENCH_FAULT_$(1)_RUN) did not fail on it, see $$log"; \
	    exit 1; \
	  fi
	@echo "fault       $(1): caught by $(BENCH_FAULT_$(1)_TOP) $(BENCH_FAULT_$(1)_RUN)"
endef

ci-bench-fault: ci-model
	$(call bench_fault,clock_sequence_reset)

ci-function: ci-model ci-bench-part ci-bench-top ci-bench-eco ci-bench-grade ci-bench-portfix ci-bench-bistfix \
             ci-bench-fault
include flow/top_backend.mk

# ============================================================================
# Sign-off
# ============================================================================
# Sign-off
# ============================================================================
# make signoff builds every release from the sources, compares the released
# files of releases 1.0 to 2.2 with their SHA-256 of run SF5, and signs off
# the current releases, 1.4 (1.0 GHz) and 2.4 (1.1 GHz): the TAP's new
# registers and capture cones copied into the final clusters of 1.3 and 2.3,
# the project's own checks with their fault runs on the new netlists, and
# the whole sign-off, with --release, of the partitions of 1.2 and 2.2 and
# of both new clusters. Each earlier release keeps its own target
# (signoff-1.0, signoff-1000, signoff-1100, signoff-spare, signoff-portfix).
# Each step is a make of its own, so that the
# cluster finds the partition's routed LEF, which no rule names, and the
# checks find the stages that the layout has written. Only one sign-off may
# run on the machine at a time. The targets are phony because the folder
# signoff/ would otherwise stand for them.
# The flat sessions run four at a time on every core, since nothing else
# runs then; each keeps its own thread count.
SIGNOFF_FLAT_CPUS ?= 0-14

.PHONY: signoff signoff-1000 signoff-1100 signoff-1.0 signoff-spare signoff-portfix signoff-bistfix \
        build-releases

signoff:
	$(MAKE) build-releases
	$(MAKE) release-compare
	$(MAKE) portfix-source portfix-synth portfix13 portfix23
	$(MAKE) signoff-bistfix

# Releases 1.0 to 2.2 built, without their sign-off runs
build-releases:
	$(MAKE) backend-part power-part
	$(MAKE) backend-top bumps-top
	$(MAKE) eco1
	$(MAKE) grade1100
	$(MAKE) spare12 spare22

# Releases 1.3 and 2.3
signoff-portfix:
	$(MAKE) portfix-source portfix-synth portfix13 portfix23 portfix-fault portfix-timing portfix-pictures
	$(MAKE) portfix-bench portfix-bench-faults
	$(MAKE) -j3 check-powerup-netlist-fault powerup-netlist13 powerup-netlist23
	$(MAKE) check-view-arcs check-view-arcs-fault
	$(MAKE) check-spares check-spares-faults $(PORTFIX13_CHECK_SETTINGS)
	$(MAKE) checks check-faults check-targets scan-description $(PORTFIX13_CHECK_SETTINGS)
	$(MAKE) -j4 flat-timing flat-skew ir-sum flat-faults FLAT_CPUS=$(SIGNOFF_FLAT_CPUS) $(PORTFIX13_CHECK_SETTINGS)
	$(MAKE) check-spares check-spares-faults $(PORTFIX23_CHECK_SETTINGS)
	$(MAKE) checks check-faults check-targets scan-description $(PORTFIX23_CHECK_SETTINGS)
	$(MAKE) -j4 flat-timing flat-skew ir-sum flat-faults FLAT_CPUS=$(SIGNOFF_FLAT_CPUS) $(PORTFIX23_CHECK_SETTINGS)
	signoff run signoff/ftnd_part_spare.toml --release --out build/signoff/ftnd_part_spare
	$(top_backend_pin) signoff run signoff/ftnd_cluster_portfix.toml --release --out build/signoff/ftnd_cluster_portfix
	signoff run signoff/ftnd_part_1100_spare.toml --release --out build/signoff/ftnd_part_1100_spare
	$(top_backend_pin) signoff run signoff/ftnd_cluster_1100_portfix.toml --release \
	  --out build/signoff/ftnd_cluster_1100_portfix

# Releases 1.4 and 2.4: the stage and every own check, then the sign-off
.PHONY: bistfix-checks

signoff-bistfix:
	$(MAKE) bistfix-checks
	signoff run signoff/ftnd_part_spare.toml --release --out build/signoff/ftnd_part_spare
	$(top_backend_pin) signoff run signoff/ftnd_cluster_bistfix.toml --release --out build/signoff/ftnd_cluster_bistfix
	signoff run signoff/ftnd_part_1100_spare.toml --release --out build/signoff/ftnd_part_1100_spare
	$(top_backend_pin) signoff run signoff/ftnd_cluster_1100_bistfix.toml --release \
	  --out build/signoff/ftnd_cluster_1100_bistfix

bistfix-checks:
	$(MAKE) bistfix-source bistfix-synth bistfix14 bistfix24 bistfix-pictures
	$(MAKE) bistfix-bench bistfix-bench-fault
	$(MAKE) -j3 check-powerup-netlist-fault powerup-netlist14 powerup-netlist24
	$(MAKE) check-view-arcs-bistfix check-view-arcs-fault
	$(MAKE) check-spares check-spares-faults $(BISTFIX14_CHECK_SETTINGS)
	$(MAKE) checks check-faults check-targets scan-description $(BISTFIX14_CHECK_SETTINGS)
	$(MAKE) -j4 flat-timing flat-skew ir-sum flat-faults FLAT_CPUS=$(SIGNOFF_FLAT_CPUS) $(BISTFIX14_CHECK_SETTINGS)
	$(MAKE) check-spares check-spares-faults $(BISTFIX24_CHECK_SETTINGS)
	$(MAKE) checks check-faults check-targets scan-description $(BISTFIX24_CHECK_SETTINGS)
	$(MAKE) -j4 flat-timing flat-skew ir-sum flat-faults FLAT_CPUS=$(SIGNOFF_FLAT_CPUS) $(BISTFIX24_CHECK_SETTINGS)

# The power-up check on each final netlist, beside its fault run. The
# databases are built by then, and are taken as they are, so that the
# parallel makes never evaluate the layout's stamps at once.
.PHONY: powerup-netlist13 powerup-netlist23
powerup-netlist13:
	$(MAKE) check-powerup-netlist -o $(PORTFIX13_FINAL).odb -o $(SPARE12_PART)/14_spare.odb \
	  $(PORTFIX13_CHECK_SETTINGS)
powerup-netlist23:
	$(MAKE) check-powerup-netlist -o $(PORTFIX23_FINAL).odb -o $(SPARE22_PART)/14_spare.odb \
	  $(PORTFIX23_CHECK_SETTINGS)

# Releases 1.2 and 2.2: the spare stage on the final databases of both
# grades, the spare check and the stage's fault runs, the own checks on the
# new netlists and the whole sign-off of the four spare configurations.
signoff-spare:
	$(MAKE) spare12 spare22 spare-site-fault
	$(MAKE) check-spares check-spares-faults $(SPARE12_CHECK_SETTINGS)
	$(MAKE) checks check-faults check-targets scan-description $(SPARE12_CHECK_SETTINGS)
	$(MAKE) -j4 flat-timing flat-skew ir-sum flat-faults FLAT_CPUS=$(SIGNOFF_FLAT_CPUS) $(SPARE12_CHECK_SETTINGS)
	$(MAKE) check-spares check-spares-faults $(SPARE22_CHECK_SETTINGS)
	$(MAKE) checks check-faults check-targets scan-description $(SPARE22_CHECK_SETTINGS)
	$(MAKE) -j4 flat-timing flat-skew ir-sum flat-faults FLAT_CPUS=$(SIGNOFF_FLAT_CPUS) $(SPARE22_CHECK_SETTINGS)
	$(MAKE) signoff-spare12
	$(MAKE) signoff-spare22

signoff-1000:
	$(MAKE) backend-part power-part
	$(MAKE) backend-top bumps-top
	$(MAKE) eco1 eco-frozen
	$(MAKE) checks check-faults check-targets scan-description $(ECO1_CHECK_SETTINGS)
	$(MAKE) -j4 flat-timing flat-skew ir-sum flat-faults FLAT_CPUS=$(SIGNOFF_FLAT_CPUS) $(ECO1_CHECK_SETTINGS)
	$(MAKE) signoff-eco-part
	$(MAKE) signoff-eco-top

signoff-1100:
	$(MAKE) backend-part power-part
	$(MAKE) backend-top bumps-top
	$(MAKE) eco1
	$(MAKE) grade1100
	$(MAKE) grade-bench-fault grade-bench-comparator grade-bench-periods
	$(MAKE) checks check-faults check-targets scan-description $(GRADE1100_CHECK_SETTINGS)
	$(MAKE) -j4 flat-timing flat-skew ir-sum flat-faults FLAT_CPUS=$(SIGNOFF_FLAT_CPUS) $(GRADE1100_CHECK_SETTINGS)
	$(MAKE) signoff-grade-part
	$(MAKE) signoff-grade-top

signoff-1.0:
	$(MAKE) backend-part power-part
	$(MAKE) backend-top bumps-top
	$(MAKE) checks check-faults check-targets scan-description
	$(MAKE) -j4 flat-timing flat-skew ir-sum flat-faults FLAT_CPUS=$(SIGNOFF_FLAT_CPUS)
	$(MAKE) signoff-part
	$(MAKE) signoff-top

include flow/handoff.mk
include flow/eco1.mk
include flow/grade_source.mk
include flow/grade.mk
include flow/spare.mk
include checks/spare_check.mk
include flow/spare_plan.mk
include flow/portfix.mk
include checks/portfix_check.mk
include flow/bistfix.mk
include checks/bistfix_check.mk
