# ============================================================================
# checks.mk  Scan, reset, BIST and target checks beside sign-off
# ============================================================================

include tools/sim_checks.mk

CHECKS           := build/checks
CHECK_CPUS       ?= 4-6
CHECK_PIN        := taskset -c $(CHECK_CPUS)

.PHONY: checks check-scan-part check-scan-cluster check-clocks-rtl check-xprop-rtl \
        check-xprop-netlist check-mbist check-mbist-rtl check-bist-egress check-powerup \
        check-targets check-faults check-bist-egress-faults check-powerup-faults \
        check-gates-netlist check-gates-netlist-fault

checks: check-scan-part check-clocks-rtl check-scan-cluster check-gates-netlist check-xprop-rtl \
        check-xprop-netlist check-mbist-rtl check-mbist check-bist-egress check-powerup \
        check-targets

# ----------------------------------------------------------------------------
# Designs under check
# ----------------------------------------------------------------------------
# The final databases after each level's ECO stage
CHECK_PART_DIR   ?= build/ftnd_part
CHECK_TOP_DIR    ?= build/ftnd_cluster
CHECK_PART_STAGE ?= 11_eco
CHECK_TOP_STAGE  ?= 11_eco
CHECK_PART_DB    := $(CHECK_PART_DIR)/$(CHECK_PART_STAGE).odb
CHECK_TOP_DB     := $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).odb
CHECK_PART_V     := $(CHECK_PART_DIR)/$(CHECK_PART_STAGE).v
CHECK_TOP_V      := $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).v
CHECK_PART_DEF   := $(CHECK_PART_DIR)/$(CHECK_PART_STAGE).def
CHECK_TOP_DEF    := $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).def

# The partition's abstract, for its pins and outline in the cluster DEF
CHECK_PART_LEF   ?= $(CHECK_PART_DIR)/ftnd_part.lef

# Runs on netlists carry the stages in their names, so that a change of
# stage runs them again.
PART_TAG         := $(CHECK_PART_STAGE)
FLAT_TAG         := $(CHECK_TOP_STAGE)-$(CHECK_PART_STAGE)

# The netlist and DEF of a level are written by the stage that writes its
# database.
$(CHECK_PART_V) $(CHECK_PART_DEF): $(CHECK_PART_DB) ;
$(CHECK_TOP_V) $(CHECK_TOP_DEF): $(CHECK_TOP_DB) ;

# ----------------------------------------------------------------------------
# Sources under check
# ----------------------------------------------------------------------------
# SOURCE_ROOT holds the rtl/ and tb/ folders of the design under check, the
# repository's own (empty or ".") or the patched copy of an ECO.
SOURCE_ROOT      ?=
SOURCE_PREFIX    := $(if $(filter-out .,$(SOURCE_ROOT:%/=%)),$(SOURCE_ROOT:%/=%)/)
CHECK_PKG        := $(SOURCE_PREFIX)rtl/common/ftnd_pkg.sv
CHECK_RTL         = $(CHECK_PKG) \
                    $(filter-out $(CHECK_PKG),$(wildcard $(SOURCE_PREFIX)rtl/common/*.sv)) \
                    $(wildcard $(SOURCE_PREFIX)rtl/top/*.sv) $(wildcard $(SOURCE_PREFIX)rtl/part/*.sv)
CHECK_MACROS     := $(wildcard $(SOURCE_PREFIX)tb/macros/ftnd_memory_test_pkg.sv) \
                    $(SOURCE_PREFIX)tb/macros/fakeram_256x64.sv $(SOURCE_PREFIX)tb/macros/fakeram7_64x28.sv
CHECK_BENCHES    := $(SOURCE_PREFIX)tb
CLOCK_GENERATOR  := $(SOURCE_PREFIX)rtl/top/clock_generator.sv
TAP_CONTROLLER   := $(SOURCE_PREFIX)rtl/top/tap_controller.sv

# A patched copy's sources include each other by paths from its root, so
# its file lists name that root as an include folder. $(1) files.
CHECK_INCLUDE    := $(call sim_include,$(SOURCE_PREFIX:%/=%))
check_files       = $(if $(CHECK_INCLUDE),$(CHECK_INCLUDE) )$(1)

# ----------------------------------------------------------------------------
# Clock of the grade
# ----------------------------------------------------------------------------
# CHECK_CLK_PERIOD is the grade's clk period in ps, empty for 1000 ps. It
# goes to the benches that run at clk speed and to every timing and power
# session. The scan benches and the shift constraints keep clk at 1000 ps
# in every grade.
CHECK_CLK_PERIOD ?=
CHECK_PERIOD_NS  := $(if $(CHECK_CLK_PERIOD),$(shell awk 'BEGIN { printf "%.10g", $(CHECK_CLK_PERIOD) / 1000 }'),1.0)

# $(1) plusargs of a bench that runs at clk speed
clock_plusargs    = $(strip $(1) $(if $(CHECK_CLK_PERIOD),+period_ns=$(CHECK_PERIOD_NS)))

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------
# The checks of release 1.1 read the ECO's partition and the patched sources,
# and write to folders of their own. The partition's views are named here by
# the checks' own variables, not by PART_VIEW_DIR, because the cluster's
# layout stamps hash the files that PART_VIEW_DIR names, and a change there
# would lay out the cluster again.
ECO1_CHECK_SETTINGS := SOURCE_ROOT=build/eco1/src CHECK_PART_STAGE=12_eco1 FLAT_PART_STAGE=12_eco1 \
                       CHECK_PART_LEF=build/ftnd_part/views_eco1/ftnd_part.lef \
                       FLAT_PART_VIEWS=build/ftnd_part/views_eco1 CHECKS=build/checks_eco1 \
                       SCAN_DIR=build/scan_eco1

# ----------------------------------------------------------------------------
# Speed grade of 1.1 GHz
# ----------------------------------------------------------------------------
# The grade's final databases and views, in its own build folder, with clk
# at 908 ps. Its netlists hold SLVT cells, so the flat sessions read the
# SLVT views as well.
GRADE1100_CHECK_SETTINGS := SOURCE_ROOT=build/g1100/src \
                       CHECK_PART_DIR=build/g1100/ftnd_part CHECK_TOP_DIR=build/g1100/ftnd_cluster \
                       CHECK_PART_STAGE=13_final CHECK_TOP_STAGE=13_final \
                       CHECK_PART_LEF=build/g1100/ftnd_part/views/ftnd_part.lef \
                       FLAT_PART_DIR=build/g1100/ftnd_part FLAT_TOP_DIR=build/g1100/ftnd_cluster \
                       FLAT_PART_STAGE=13_final FLAT_TOP_STAGE=13_final \
                       FLAT_PART_VIEWS=build/g1100/ftnd_part/views FLAT_VT_TAGS='L R SL' \
                       CHECK_CLK_PERIOD=908 CHECKS=build/checks_1100 SCAN_DIR=build/scan_1100 \
                       FLAT=build/flat_1100

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so run-time copies are made under their names, without the
# shared primitives that the RVT files already define.
KIT_MODEL_DIR    := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS       := $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_MODEL_DIR)/empty.v
CELL_MODELS      := $(KIT_MODELS) \
                    $(patsubst $(KIT_MODEL_DIR)/%,$(CHECKS)/cells/L/%,$(KIT_MODELS)) \
                    $(patsubst $(KIT_MODEL_DIR)/%,$(CHECKS)/cells/SL/%,$(KIT_MODELS))

$(CHECKS)/cells/L/%.v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS)/cells/SL/%.v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
# $(1) run name, $(2) bench top, $(3) files, $(4) plusargs, $(5) defines.
# A run passes only with a clean exit and its bench's own pass line, so a
# run that stops early, or never reaches its verdict, fails.
CHECK_LINES      := ^(CHECK|switches|mbist|macros|protocol|egress|powerup)

define check_run
	$(shell mkdir -p $(dir $(CHECKS)/$(1)))
	$(file >$(CHECKS)/$(1).f,$(call check_files,$(3)))
	@echo "check       $(1)"
	@$(CHECK_PIN) $(call check_sim,$(2),$(CHECKS)/$(1).f,$(CHECKS)/$(1).log,$(4),$(5)); \
	  status=$$?; \
	  grep -hE "$(CHECK_LINES)" $(CHECKS)/$(1).log || true; \
	  errors=$$(grep -c "^ERROR" $(CHECKS)/$(1).log); \
	  [ $$errors -eq 0 ] || echo "$$errors errors, the last ones:"; \
	  grep -h "^ERROR" $(CHECKS)/$(1).log | tail -4; \
	  if [ $$status -ne 0 ] || ! grep -q "^CHECK PASS" $(CHECKS)/$(1).log; then \
	    echo "check       $(1) FAILED, see $(CHECKS)/$(1).log"; exit 1; \
	  fi
endef

# ============================================================================
# Scan description
# ============================================================================

# The chains of each level's final DEF, with the partitions' chains inside
# the cluster's, for test and for the flushes below.
SCAN_DIR         := build/scan
SCAN_PART_FILE   := $(SCAN_DIR)/ftnd_part.scan
SCAN_TOP_FILE    := $(SCAN_DIR)/ftnd_cluster.scan
SCAN_PART_LEFS    = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(SRAM_LEFS)
SCAN_SCRIPT      := PYTHONDONTWRITEBYTECODE=1 python3 checks/scan_description.py

.PHONY: scan-description

scan-description: $(SCAN_PART_FILE) $(SCAN_TOP_FILE)

$(SCAN_PART_FILE): $(CHECK_PART_DEF) constraints/ftnd_part/shift.sdc checks/scan_description.py \
                   checks/targets.py
	@mkdir -p $(@D)
	@echo "description $@"
	@$(SCAN_SCRIPT) describe --def $(CHECK_PART_DEF) --lef $(SCAN_PART_LEFS) \
	  --sdc constraints/ftnd_part/shift.sdc --clocks 'shift_clk*' -o $@

$(SCAN_TOP_FILE): $(CHECK_TOP_DEF) $(SCAN_PART_FILE) $(CHECK_PART_LEF) \
                  constraints/ftnd_cluster/shift.sdc checks/scan_description.py checks/targets.py
	@mkdir -p $(@D)
	@echo "description $@"
	@$(SCAN_SCRIPT) describe --def $(CHECK_TOP_DEF) \
	  --lef $(SCAN_PART_LEFS) $(CHECK_PART_LEF) \
	  --sdc constraints/ftnd_cluster/shift.sdc --clocks 'shift_clk*' \
	  --block ftnd_part $(SCAN_PART_FILE) -o $@

# The flushes read each description and probe its flops by name, so the
# flop outputs of every chain are written out as a module.
PART_PROBES      := $(CHECKS)/scan_probes/ftnd_part.sv
TOP_PROBES       := $(CHECKS)/scan_probes/ftnd_cluster.sv

$(PART_PROBES): $(SCAN_PART_FILE) checks/scan_description.py
	@mkdir -p $(@D)
	@$(SCAN_SCRIPT) probes $< --root scan_part_tb.dut -o $@

$(TOP_PROBES): $(SCAN_TOP_FILE) checks/scan_description.py
	@mkdir -p $(@D)
	@$(SCAN_SCRIPT) probes $< --root scan_cluster_tb.dut -o $@

# ============================================================================
# Scan shift
# ============================================================================

SCAN_PART_FILES   = $(CHECK_PKG) $(CELL_MODELS) $(CHECK_MACROS) $(CHECK_PART_V) \
                    checks/scan_description_pkg.sv $(PART_PROBES) checks/scan_chain_check.sv \
                    checks/scan_part_tb.sv
CLOCK_RTL_FILES   = $(filter-out $(KIT_MODEL_DIR)/empty.v,$(KIT_MODELS)) $(CHECK_RTL) \
                    $(CHECK_MACROS) checks/scan_description_pkg.sv checks/scan_chain_check.sv \
                    checks/scan_cluster_tb.sv
SCAN_FLAT_FILES   = $(CHECK_PKG) $(CELL_MODELS) $(CHECK_MACROS) $(CHECK_PART_V) \
                    $(CHECK_TOP_V) checks/scan_description_pkg.sv $(TOP_PROBES) \
                    checks/scan_chain_check.sv checks/scan_cluster_tb.sv

check-scan-part:    $(CHECKS)/scan_part-$(PART_TAG).pass
check-clocks-rtl:   $(CHECKS)/clocks_rtl.pass
check-scan-cluster: $(CHECKS)/scan_cluster-$(FLAT_TAG).pass

# Every chain of the partition netlist, flushed and loaded, and held to the
# partition's scan description
$(CHECKS)/scan_part-$(PART_TAG).pass: $(SCAN_PART_FILES) $(SCAN_PART_FILE) tools/sim_checks.mk
	$(call check_run,scan_part-$(PART_TAG),scan_part_tb,$(SCAN_PART_FILES),+scan_description=$(SCAN_PART_FILE),)
	@touch $@

# Shift clocks and handovers of the cluster RTL, which has no chains
$(CHECKS)/clocks_rtl.pass: $(CLOCK_RTL_FILES) tools/sim_checks.mk
	$(call check_run,clocks_rtl,scan_cluster_tb,$(CLOCK_RTL_FILES),,)
	@touch $@

# Shift clocks, handovers, the protocol at the ports and all chains of the
# flat cluster netlist, held to the cluster's scan description
$(CHECKS)/scan_cluster-$(FLAT_TAG).pass: $(SCAN_FLAT_FILES) $(SCAN_TOP_FILE) tools/sim_checks.mk
	$(call check_run,scan_cluster-$(FLAT_TAG),scan_cluster_tb,$(SCAN_FLAT_FILES),+scan_description=$(SCAN_TOP_FILE),NETLIST)
	@touch $@

# ============================================================================
# Closed clock gates at the ports
# ============================================================================

# The cluster configuration's extra bench, which the coverage and mutant
# checks run on the RTL, on the flat cluster netlist in four states with
# both of its seeds: every output but tap_tdo holds through each span of
# closed clock gates of the scan protocol. It runs at clk 1000 ps in every
# grade, as the scan benches do.
GATES_BENCH       := tests/ftnd_cluster_gates_tb.sv
GATES_SEEDS       := 1 2
GATES_FLAT_FILES   = $(CHECK_PKG) $(CELL_MODELS) $(CHECK_MACROS) $(CHECK_PART_V) $(CHECK_TOP_V) \
                     $(GATES_BENCH)

check-gates-netlist: $(CHECKS)/gates_netlist-$(FLAT_TAG).pass

$(CHECKS)/gates_netlist-$(FLAT_TAG).pass: $(GATES_FLAT_FILES) tools/sim_checks.mk
	$(shell mkdir -p $(CHECKS))
	$(file >$(CHECKS)/gates_netlist-$(FLAT_TAG).f,$(call check_files,$(GATES_FLAT_FILES)))
	@for seed in $(GATES_SEEDS); do \
	  log=$(CHECKS)/gates_netlist-$(FLAT_TAG)-seed$$seed.log; \
	  echo "check       gates_netlist-$(FLAT_TAG) seed $$seed"; \
	  $(CHECK_PIN) $(call check_sim,ftnd_cluster_gates_tb,$(CHECKS)/gates_netlist-$(FLAT_TAG).f,$$log,+seed=$$seed); \
	  status=$$?; \
	  grep -hE "^(control|gates):|ERROR" $$log | head -4; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    echo "check       gates_netlist-$(FLAT_TAG) seed $$seed FAILED, see $$log"; exit 1; \
	  fi; \
	done
	@touch $@

# ============================================================================
# Four states after reset
# ============================================================================

XPROP_ORDERS     := 0 1 2
XPROP_RTL_FILES   = $(filter-out $(KIT_MODEL_DIR)/empty.v,$(KIT_MODELS)) $(CHECK_RTL) \
                    $(CHECK_MACROS) checks/tap_master.sv checks/xprop_tb.sv
XPROP_FLAT_FILES  = $(CHECK_PKG) $(CELL_MODELS) $(CHECK_MACROS) $(CHECK_PART_V) \
                    $(CHECK_TOP_V) checks/tap_master.sv checks/xprop_tb.sv

check-xprop-rtl:     $(foreach order,$(XPROP_ORDERS),$(CHECKS)/xprop_rtl_$(order).pass)
check-xprop-netlist: $(foreach order,$(XPROP_ORDERS),$(CHECKS)/xprop_netlist_$(order)-$(FLAT_TAG).pass)

$(CHECKS)/xprop_rtl_%.pass: $(XPROP_RTL_FILES) tools/sim_checks.mk
	$(call check_run,xprop_rtl_$*,xprop_tb,$(XPROP_RTL_FILES),$(call clock_plusargs,+order=$*),)
	@touch $@

$(CHECKS)/xprop_netlist_%-$(FLAT_TAG).pass: $(XPROP_FLAT_FILES) tools/sim_checks.mk
	$(call check_run,xprop_netlist_$*-$(FLAT_TAG),xprop_tb,$(XPROP_FLAT_FILES),$(call clock_plusargs,+order=$*),NETLIST)
	@touch $@

# ============================================================================
# Memory BIST through the TAP
# ============================================================================

MBIST_BENCH      := checks/macro_tally_pkg.sv checks/macro_activity.sv checks/tap_master.sv \
                    checks/mbist_flat_tb.sv
MBIST_RTL_FILES   = $(filter-out $(KIT_MODEL_DIR)/empty.v,$(KIT_MODELS)) $(CHECK_RTL) \
                    $(CHECK_MACROS) $(MBIST_BENCH)
MBIST_FLAT_FILES  = $(CHECK_PKG) $(CELL_MODELS) $(CHECK_MACROS) $(CHECK_PART_V) \
                    $(CHECK_TOP_V) $(MBIST_BENCH)

check-mbist-rtl: $(CHECKS)/mbist_rtl.pass
check-mbist:     $(CHECKS)/mbist_netlist-$(FLAT_TAG).pass

$(CHECKS)/mbist_rtl.pass: $(MBIST_RTL_FILES) tools/sim_checks.mk
	$(call check_run,mbist_rtl,mbist_flat_tb,$(MBIST_RTL_FILES),$(call clock_plusargs),)
	@touch $@

$(CHECKS)/mbist_netlist-$(FLAT_TAG).pass: $(MBIST_FLAT_FILES) tools/sim_checks.mk
	$(call check_run,mbist_netlist-$(FLAT_TAG),mbist_flat_tb,$(MBIST_FLAT_FILES),$(call clock_plusargs),NETLIST)
	@touch $@

# ============================================================================
# LLR words around a BIST run
# ============================================================================

# The cluster RTL with BIST runs started in mid-traffic, against the
# zero-tap case of the model
BIST_EGRESS_FILES = $(filter-out $(KIT_MODEL_DIR)/empty.v,$(KIT_MODELS)) $(CHECK_RTL) \
                    $(CHECK_MACROS) checks/tap_master.sv checks/bist_egress_tb.sv
BIST_EGRESS_CASE := $(wildcard tests/cases/zero_*.hex)

check-bist-egress: $(CHECKS)/bist_egress.pass

$(CHECKS)/bist_egress.pass: $(BIST_EGRESS_FILES) $(BIST_EGRESS_CASE) tools/sim_checks.mk
	$(call check_run,bist_egress,bist_egress_tb,$(BIST_EGRESS_FILES),$(call clock_plusargs),)
	@touch $@

# ============================================================================
# Ports in the first reset
# ============================================================================

# The cluster RTL from every power-up code of the clock generator, with the
# reset paths and port flops held, random or unknown
POWERUP_FILES     = $(filter-out $(KIT_MODEL_DIR)/empty.v,$(KIT_MODELS)) $(CHECK_RTL) \
                    $(CHECK_MACROS) checks/powerup_tb.sv

# Releases 1.3 and 2.3 AND both ports with rst_n. Their settings give
# POWERUP_GATED=1, which replaces the bound of each code with the rst_n
# rule and the partition rule.
POWERUP_GATED    ?=
POWERUP_PLUSARGS  = $(call clock_plusargs,$(if $(POWERUP_GATED),+gated_ports))

check-powerup: $(CHECKS)/powerup.pass

$(CHECKS)/powerup.pass: $(POWERUP_FILES) tools/sim_checks.mk
	$(call check_run,powerup,powerup_tb,$(POWERUP_FILES),$(POWERUP_PLUSARGS),)
	@touch $@

# ============================================================================
# Targets of the layout
# ============================================================================

# The chains traced in each DEF are compared with the lengths that the
# flushes measured, when those runs exist. $(1) cluster DEF, $(2) report.
CHECK_LEFS        = $(TECH_LEF) \
                    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(SRAM_LEFS) $(CHECK_PART_LEF)
targets_run       = python3 checks/targets.py --part-def $(CHECK_PART_DEF) --top-def $(1) \
                      --lef $(CHECK_LEFS) \
                      --flush $(wildcard $(CHECKS)/scan_part-$(PART_TAG).log \
                                $(CHECKS)/scan_cluster-$(FLAT_TAG).log) \
                      --chain-limit $(CHAIN_LIMIT) --chain-spread $(CHAIN_SPREAD_PCT) \
                      --utilization $(PART_UTILIZATION) --utilization-margin $(UTIL_MARGIN) \
                      --report $(2)

check-targets: $(CHECK_PART_DEF) $(CHECK_TOP_DEF) $(CHECK_PART_LEF) checks/targets.py
	@mkdir -p $(CHECKS)
	@echo "check       targets"
	@$(call targets_run,$(CHECK_TOP_DEF),$(CHECKS)/targets-$(FLAT_TAG).txt)

# ============================================================================
# Checks seen to fail
# ============================================================================

# Each check is run once on a design with a known fault and must reach its
# verdict and name the fault: a scan link cut in a copy of the partition
# netlist, the clock generator leaving shift before the ring round ends or
# reopening the gates at once when scan_en rises after a capture, TAP flops
# that clear only on a tck edge, a stuck read data bit in one macro
# during the BIST, a cell and an M2 strap moved into the keep-out in a
# copy of the cluster DEF, two flops of one chain swapped in a copy of
# the cluster's scan description, and the output RAM read out during the
# BIST or the egress reopened before rst_n in copies of the RTL, and the AXI
# clock gate's test enable tied high in a copy of the cluster netlist. The
# power-up check runs with its in_ready bound one edge short. The
# cluster's layout comparison of release 1.1 is fed a 1.0 DEF with one
# instance moved (eco-layout-fault).
FAULTS           := $(CHECKS)/faults
CUT_PART_V       := $(FAULTS)/part_cut.v
CUT_PART_FILES    = $(subst $(CHECK_PART_V),$(CUT_PART_V),$(SCAN_PART_FILES))
RING_RTL         := $(FAULTS)/clock_generator.sv
RING_FILES        = $(subst $(CLOCK_GENERATOR),$(RING_RTL),$(CLOCK_RTL_FILES))
HOLD_RTL         := $(FAULTS)/clock_generator_hold.sv
HOLD_FILES        = $(subst $(CLOCK_GENERATOR),$(HOLD_RTL),$(CLOCK_RTL_FILES))
TAP_RTL          := $(FAULTS)/tap_controller.sv
TAP_FILES         = $(subst $(TAP_CONTROLLER),$(TAP_RTL),$(XPROP_RTL_FILES))
KEEPOUT_DEF      := $(FAULTS)/keepout.def
SWAP_SCAN        := $(FAULTS)/ftnd_cluster_swapped.scan
SWAP_PROBES      := $(FAULTS)/ftnd_cluster_swapped.sv
SWAP_FILES        = $(subst $(TOP_PROBES),$(SWAP_PROBES),$(SCAN_FLAT_FILES))
EGRESS_RTL       := $(SOURCE_PREFIX)rtl/part/ftnd_egress.sv
COLLECTOR_RTL    := $(SOURCE_PREFIX)rtl/top/collector.sv
READ_BIST_RTL    := $(FAULTS)/ftnd_egress.sv
READ_BIST_FILES   = $(subst $(EGRESS_RTL),$(READ_BIST_RTL),$(BIST_EGRESS_FILES))
REOPEN_RTL       := $(FAULTS)/collector.sv
REOPEN_FILES      = $(subst $(COLLECTOR_RTL),$(REOPEN_RTL),$(BIST_EGRESS_FILES))
AXI_OPEN_V       := $(FAULTS)/ftnd_cluster_axi_open.v
AXI_OPEN_FILES    = $(subst $(CHECK_TOP_V),$(AXI_OPEN_V),$(GATES_FLAT_FILES))

# $(1) run name, $(2) bench top, $(3) files, $(4) plusargs, $(5) defines,
# $(6) the line that names the fault
define fault_run
	$(shell mkdir -p $(FAULTS))
	$(file >$(FAULTS)/$(1).f,$(call check_files,$(3)))
	@echo "fault       $(1)"
	@$(CHECK_PIN) $(call check_sim,$(2),$(FAULTS)/$(1).f,$(FAULTS)/$(1).log,$(4),$(5)); \
	  status=$$?; \
	  grep -h "$(6)" $(FAULTS)/$(1).log | head -2; \
	  if [ $$status -eq 0 ] || ! grep -q "CHECK FAIL" $(FAULTS)/$(1).log || \
	     ! grep -q "$(6)" $(FAULTS)/$(1).log; then \
	    echo "fault       $(1) was not found, see $(FAULTS)/$(1).log"; exit 1; \
	  fi
endef

$(CUT_PART_V): $(CHECK_PART_V) checks/make_faults.py
	@mkdir -p $(@D)
	@python3 checks/make_faults.py cut-chain $< $@

$(RING_RTL): $(CLOCK_GENERATOR) checks/make_faults.py
	@mkdir -p $(@D)
	@python3 checks/make_faults.py ring-early $< $@

$(HOLD_RTL): $(CLOCK_GENERATOR) checks/make_faults.py
	@mkdir -p $(@D)
	@python3 checks/make_faults.py hold-open $< $@

$(TAP_RTL): $(TAP_CONTROLLER) checks/make_faults.py
	@mkdir -p $(@D)
	@python3 checks/make_faults.py clear-on-tck $< $@

$(KEEPOUT_DEF): $(CHECK_TOP_DEF) checks/make_faults.py
	@mkdir -p $(@D)
	@python3 checks/make_faults.py enter-keepout $< $@

$(READ_BIST_RTL): $(EGRESS_RTL) checks/make_faults.py
	@mkdir -p $(@D)
	@python3 checks/make_faults.py read-in-bist $< $@

$(REOPEN_RTL): $(COLLECTOR_RTL) checks/make_faults.py
	@mkdir -p $(@D)
	@python3 checks/make_faults.py reopen-egress $< $@

$(AXI_OPEN_V): $(CHECK_TOP_V) checks/make_faults.py
	@mkdir -p $(@D)
	@python3 checks/make_faults.py open-axi-gate $< $@

# The extra bench of closed clock gates, whose verdict is its own
check-gates-netlist-fault: $(AXI_OPEN_FILES) tools/sim_checks.mk
	$(shell mkdir -p $(FAULTS))
	$(file >$(FAULTS)/axi_gate_open.f,$(call check_files,$(AXI_OPEN_FILES)))
	@echo "fault       axi_gate_open"
	@$(CHECK_PIN) $(call check_sim,ftnd_cluster_gates_tb,$(FAULTS)/axi_gate_open.f,$(FAULTS)/axi_gate_open.log,+seed=1); \
	  status=$$?; \
	  grep -h "with every clock gate closed" $(FAULTS)/axi_gate_open.log | head -2; \
	  if [ $$status -eq 0 ] || ! grep -q "^BENCH FAIL$$" $(FAULTS)/axi_gate_open.log || \
	     ! grep -q "^\[[0-9]*\] cycle [0-9]* ERROR load from functional operation: .* changed on clk edge [0-9]* after scan_en changed, with every clock gate closed$$" \
	       $(FAULTS)/axi_gate_open.log; then \
	    echo "fault       axi_gate_open was not found, see $(FAULTS)/axi_gate_open.log"; exit 1; \
	  fi

$(SWAP_SCAN): $(SCAN_TOP_FILE) checks/make_faults.py
	@mkdir -p $(@D)
	@python3 checks/make_faults.py swap-flops $< $@

$(SWAP_PROBES): $(SWAP_SCAN) checks/scan_description.py
	@mkdir -p $(@D)
	@$(SCAN_SCRIPT) probes $< --root scan_cluster_tb.dut -o $@

check-bist-egress-faults: $(READ_BIST_FILES) $(REOPEN_FILES) $(BIST_EGRESS_CASE) tools/sim_checks.mk
	$(call fault_run,egress_read_in_bist,bist_egress_tb,$(READ_BIST_FILES),$(call clock_plusargs),,llr_valid on clk edge)
	$(call fault_run,egress_reopened,bist_egress_tb,$(REOPEN_FILES),$(call clock_plusargs),,after mbist_run fell)

# The in_ready bound one edge short must fail on the codes that reach it.
check-powerup-faults: $(POWERUP_FILES) tools/sim_checks.mk
	$(call fault_run,powerup_short_bound,powerup_tb,$(POWERUP_FILES),$(call clock_plusargs,+short_in_ready_bound),,in_ready 1 on clk edge 6 of the first reset)

# Releases 1.3 and 2.3 run the power-up check with the rst_n and partition
# rules, whose fault runs are their own.
POWERUP_FAULTS   ?= check-powerup-faults

check-faults: check-bist-egress-faults $(POWERUP_FAULTS) eco-layout-fault check-gates-netlist-fault \
              $(CUT_PART_FILES) $(RING_FILES) $(HOLD_FILES) $(TAP_FILES) $(MBIST_FLAT_FILES) $(KEEPOUT_DEF) \
              $(SWAP_FILES) $(SWAP_SCAN) $(SCAN_PART_FILE) \
              $(CHECK_PART_DEF) $(CHECK_PART_LEF) checks/targets.py tools/sim_checks.mk
	$(call fault_run,scan_cut,scan_part_tb,$(CUT_PART_FILES),+scan_description=$(SCAN_PART_FILE),,did not come out)
	$(call fault_run,ring_early,scan_cluster_tb,$(RING_FILES),,,shift pulses)
	$(call fault_run,hold_open,scan_cluster_tb,$(HOLD_FILES),,,capture 0: 3 pulses)
	$(call fault_run,clear_on_tck,xprop_tb,$(TAP_FILES),$(call clock_plusargs,+order=1),,is x at)
	$(call fault_run,mbist_stuck,mbist_flat_tb,$(MBIST_FLAT_FILES),$(call clock_plusargs,+inject_fault),NETLIST,partitions 00100000)
	$(call fault_run,scan_swap,scan_cluster_tb,$(SWAP_FILES),+scan_description=$(SWAP_SCAN),NETLIST,listed flop)
	@echo "fault       keepout"
	@$(call targets_run,$(KEEPOUT_DEF),$(FAULTS)/keepout.txt) > $(FAULTS)/keepout.log 2>&1; \
	  status=$$?; \
	  grep -h "in the keep-out" $(FAULTS)/keepout.log; \
	  if [ $$status -eq 0 ] || [ $$(grep -c "in the keep-out" $(FAULTS)/keepout.log) -ne 2 ]; then \
	    echo "fault       keepout was not found, see $(FAULTS)/keepout.log"; exit 1; \
	  fi
	@echo "check-faults: every check failed on its fault"
