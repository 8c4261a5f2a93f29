# ============================================================================
# portfix_check.mk  Ports in reset: bench patch and power-up rules
# ============================================================================

.PHONY: portfix-bench portfix-bench-faults portfix-copies check-powerup-portfix-faults \
        check-powerup-netlist check-powerup-netlist-fault

PORTFIX_BENCH_DIR     := build/pf_bench
PORTFIX_POWERUP_DIR   := build/pf_powerup
PORTFIX_FAULT_DIR     := build/pf_faults
PORTFIX_BENCH_SECONDS ?= 120

# The macro models of each release's sign-off configuration
PORTFIX13_BENCH_CONFIG ?= signoff/ftnd_cluster_portfix.toml
PORTFIX13_BENCH_ROOT   ?= build/portfix13/src
PORTFIX23_BENCH_CONFIG ?= signoff/ftnd_cluster_1100_portfix.toml
PORTFIX23_BENCH_ROOT   ?= build/portfix23/src
PORTFIX13_PERIOD_NS    := 1.0
PORTFIX23_PERIOD_NS    := $(GRADE1100_PERIOD_NS)

# The RTL's clock gates and clock multiplexer are kit cells.
PORTFIX_CELL_MODELS    = $(filter-out $(KIT_MODEL_DIR)/empty.v,$(KIT_MODELS))

# ----------------------------------------------------------------------------
# Faulty copies
# ----------------------------------------------------------------------------
# Each grade's patched copy with release 1.2's ports (the RTL patch taken
# back) and with one port's AND removed. The bench patch stays in all three.
PORTFIX_FAULT_KINDS   := rtl12 ungated_in_ready ungated_out_valid
PORTFIX_TOP_RTL       := rtl/top/ftnd_cluster.sv

# $(1) release tag (13 or 23)
define portfix_copies
$$(PORTFIX_FAULT_DIR)/$(1)/copies.done: $$(PORTFIX$(1)_DIR)/source.done $$(PORTFIX_RTL_PATCH) checks/make_faults.py
	@rm -rf $$(PORTFIX_FAULT_DIR)/$(1) && mkdir -p $$(PORTFIX_FAULT_DIR)/$(1)
	@for kind in $$(PORTFIX_FAULT_KINDS); do \
	  mkdir -p $$(PORTFIX_FAULT_DIR)/$(1)/$$$$kind && \
	  cp -r $$(PORTFIX$(1)_SRC)/rtl $$(PORTFIX$(1)_SRC)/tb $$(PORTFIX_FAULT_DIR)/$(1)/$$$$kind/ || exit 1; \
	done
	@patch -s -R -p1 -d $$(PORTFIX_FAULT_DIR)/$(1)/rtl12 -i $$(CURDIR)/$$(PORTFIX_RTL_PATCH)
	@echo "release 1.2 ports: $$$$(diff $$(PORTFIX$(1)_SRC)/$$(PORTFIX_TOP_RTL) \
	  $$(PORTFIX_FAULT_DIR)/$(1)/rtl12/$$(PORTFIX_TOP_RTL) | grep -c '^[<>]') lines differ in $$(PORTFIX_TOP_RTL)"
	@python3 checks/make_faults.py ungate-in-ready $$(PORTFIX$(1)_SRC)/$$(PORTFIX_TOP_RTL) \
	  $$(PORTFIX_FAULT_DIR)/$(1)/ungated_in_ready/$$(PORTFIX_TOP_RTL)
	@python3 checks/make_faults.py ungate-out-valid $$(PORTFIX$(1)_SRC)/$$(PORTFIX_TOP_RTL) \
	  $$(PORTFIX_FAULT_DIR)/$(1)/ungated_out_valid/$$(PORTFIX_TOP_RTL)
	@touch $$@
endef

$(eval $(call portfix_copies,13))
$(eval $(call portfix_copies,23))

portfix-copies: $(PORTFIX_FAULT_DIR)/13/copies.done $(PORTFIX_FAULT_DIR)/23/copies.done

# ============================================================================
# Bench patch
# ============================================================================

# $(1) release tag, $(2) source root: the bench's file list
portfix_bench_list = { printf '%s\n' $(PORTFIX_CELL_MODELS); \
                       python3 flow/bench_files.py --design $(PORTFIX$(1)_DESIGNS)/ftnd_cluster.json \
                         --config $(PORTFIX$(1)_BENCH_CONFIG) --root $(PORTFIX$(1)_BENCH_ROOT)=$(PORTFIX$(1)_SRC) \
                       | sed 's|$(PORTFIX$(1)_SRC)/|$(2)/|'; }

# $(1) folder, $(2) run name, $(3) file list, $(4) plusargs. The exit
# status and seconds go beside the log.
define portfix_bench_sim
start=$$(date +%s); \
	  $(FUNCTION_PIN) timeout $(PORTFIX_BENCH_SECONDS) \
	    $(call check_sim,ftnd_cluster_tb,$(3),$(1)/$(2).log,$(4)); \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(1)/$(2).exit
endef

# Every run of the design file on the patched RTL must end in BENCH PASS and
# report the falls of rst_n that it checked. $(1) release tag
define portfix_bench_grade
	@mkdir -p $(PORTFIX_BENCH_DIR)/$(1)
	@$(call portfix_bench_list,$(1),$(PORTFIX$(1)_SRC)) > $(PORTFIX_BENCH_DIR)/$(1)/bench.f
	@echo "bench       release $(PORTFIX$(1)_NAME), clk $(PORTFIX$(1)_PERIOD_NS) ns"
	@failed=0; \
	  for args in $$(python3 -c 'import json, sys; \
	      [print(run.replace(" ", ",")) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
	      $(PORTFIX$(1)_DESIGNS)/ftnd_cluster.json); do \
	    name=$$(echo $$args | tr -d +); \
	    plusargs=$$(echo $$args | tr , ' '); \
	    $(call portfix_bench_sim,$(PORTFIX_BENCH_DIR)/$(1),$$name,$(PORTFIX_BENCH_DIR)/$(1)/bench.f,$$plusargs); \
	    read status seconds < $(PORTFIX_BENCH_DIR)/$(1)/$$name.exit; \
	    falls=$$(sed -n 's/^ports low from the first step after each fall of rst_n: \([0-9]*\) falls checked$$/\1/p' \
	      $(PORTFIX_BENCH_DIR)/$(1)/$$name.log); \
	    last=$$(tail -1 $(PORTFIX_BENCH_DIR)/$(1)/$$name.log); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -n "$$falls" ] && [ "$$falls" -gt 0 ]; then \
	      echo "  $$name: pass, $$falls falls of rst_n checked ($$seconds s)"; \
	    else \
	      echo "  $$name: FAILED, exit $$status, last line '$$last', see $(PORTFIX_BENCH_DIR)/$(1)/$$name.log"; \
	      failed=1; \
	    fi; \
	  done; \
	  [ $$failed -eq 0 ]
endef

portfix-bench: $(PORTFIX13_DIR)/source.done $(PORTFIX23_DIR)/source.done flow/bench_files.py
	$(call portfix_bench_grade,13)
	$(call portfix_bench_grade,23)

# ----------------------------------------------------------------------------
# Bench fault runs
# ----------------------------------------------------------------------------
# The reset test makes 28 resets, some in mid-traffic with both ports high,
# and takes a few seconds. Each copy must fail with the port rule's message
# carrying a high port, and the copies with one AND removed only on that
# port.
PORTFIX_FAULT_TEST    := +test=reset +seed=4
PORTFIX_RULE_LINE      = ERROR $(1) 1 while rst_n is low

# $(1) release tag, $(2) kind, $(3) ports that must be reported, $(4) port
# that must not
define portfix_bench_fault
	@$(call portfix_bench_list,$(1),$(PORTFIX_FAULT_DIR)/$(1)/$(2)) > $(PORTFIX_BENCH_DIR)/faults_$(1)/$(2).f
	@$(call portfix_bench_sim,$(PORTFIX_BENCH_DIR)/faults_$(1),$(2),$(PORTFIX_BENCH_DIR)/faults_$(1)/$(2).f,\
	  $(PORTFIX_FAULT_TEST) +period_ns=$(PORTFIX$(1)_PERIOD_NS))
	@log=$(PORTFIX_BENCH_DIR)/faults_$(1)/$(2).log; \
	  read status seconds < $(PORTFIX_BENCH_DIR)/faults_$(1)/$(2).exit; \
	  grep -m 2 "while rst_n is low" $$log; \
	  caught=1; \
	  for port in $(3); do \
	    grep -q "$(call PORTFIX_RULE_LINE,$$port)" $$log || caught=0; \
	  done; \
	  $(if $(4),! grep -q "ERROR $(4) . while rst_n is low" $$log || caught=0;) \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qx "BENCH FAIL" $$log && [ $$caught -eq 1 ]; then \
	    echo "fault       $(2) $(PORTFIX$(1)_NAME): caught, $$(grep -c 'while rst_n is low' $$log) port reports," \
	      "$$(grep -c '^\[.*ERROR' $$log) errors ($$seconds s)"; \
	  else \
	    echo "fault       $(2) $(PORTFIX$(1)_NAME) was not found (exit $$status), see $$log"; exit 1; \
	  fi
endef

portfix-bench-faults: $(PORTFIX_FAULT_DIR)/13/copies.done $(PORTFIX_FAULT_DIR)/23/copies.done flow/bench_files.py
	@mkdir -p $(PORTFIX_BENCH_DIR)/faults_13 $(PORTFIX_BENCH_DIR)/faults_23
	$(call portfix_bench_fault,13,rtl12,in_ready out_valid,)
	$(call portfix_bench_fault,13,ungated_in_ready,in_ready,out_valid)
	$(call portfix_bench_fault,13,ungated_out_valid,out_valid,in_ready)
	$(call portfix_bench_fault,23,rtl12,in_ready out_valid,)
	$(call portfix_bench_fault,23,ungated_in_ready,in_ready,out_valid)
	$(call portfix_bench_fault,23,ungated_out_valid,out_valid,in_ready)
	@echo "portfix-bench-faults: the bench patch failed on every copy"

# ============================================================================
# Power-up rules
# ============================================================================

# $(1) source root: the power-up bench on its RTL
portfix_powerup_files = $(call sim_include,$(1)) $(PORTFIX_CELL_MODELS) $(1)/rtl/common/ftnd_pkg.sv \
                        $(filter-out $(1)/rtl/common/ftnd_pkg.sv,$(wildcard $(1)/rtl/common/*.sv)) \
                        $(wildcard $(1)/rtl/top/*.sv) $(wildcard $(1)/rtl/part/*.sv) \
                        $(1)/tb/macros/ftnd_memory_test_pkg.sv $(1)/tb/macros/fakeram_256x64.sv \
                        $(1)/tb/macros/fakeram7_64x28.sv checks/powerup_tb.sv

# Trials that failed a rule, over the codes run: $(1) log, $(2) rule
portfix_rule_count = $$(sed -n 's/.*$(2) rule on, failed in \([0-9]*\) trials.*/\1/p' $(1) \
                       | awk '{ sum += $$1 } END { print sum + 0 }')

# $(1) run name, $(2) source root, $(3) plusargs, $(4) defines, $(5) the
# line that names the fault, $(6) rule that must fail. Netlist runs pass
# their files in $(2) as they are.
define portfix_powerup_fault
	$(shell mkdir -p $(PORTFIX_POWERUP_DIR))
	$(file >$(PORTFIX_POWERUP_DIR)/$(1).f,$(if $(4),$(2),$(call portfix_powerup_files,$(2))))
	@echo "fault       $(1)"
	@start=$$(date +%s); \
	  $(FUNCTION_PIN) $(call check_sim,powerup_tb,$(PORTFIX_POWERUP_DIR)/$(1).f,$(PORTFIX_POWERUP_DIR)/$(1).log,$(3),$(4)); \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  log=$(PORTFIX_POWERUP_DIR)/$(1).log; \
	  grep -h "$(5)" $$log | head -2; \
	  grep -h "rule on, failed in" $$log; \
	  failed=$(call portfix_rule_count,$$log,$(6)); \
	  if [ $$status -eq 0 ] || ! grep -q "CHECK FAIL" $$log || ! grep -q "$(5)" $$log \
	     || [ -z "$$failed" ] || [ "$$failed" -eq 0 ]; then \
	    echo "fault       $(1) was not found, see $$log"; exit 1; \
	  fi; \
	  echo "fault       $(1): caught, $(6) rule failed in $$failed trials," \
	    "$$(sed -n 's/.*CHECK FAIL.*: \([0-9]*\) errors in \([0-9]*\) trials.*/\1 errors in \2 trials/p' $$log | head -1)" \
	    "($$seconds s)"
endef

# ----------------------------------------------------------------------------
# Power-up fault runs
# ----------------------------------------------------------------------------
# The partition rule alone on release 1.2's RTL (release 1.1's sources of
# each grade) must fail, from SHIFT at least on the trials of record PU1
# in which in_ready was high after a partition had entered reset. The rule
# fails on every such trial, so the check holds the figure of those trials
# to PU1's, which shows that the random starts are PU1's own. The rst_n
# rule alone must fail on the patched RTL with the AND of in_ready removed.
PORTFIX_PU1_SHIFT     := 111

# $(1) release tag, $(2) release 1.2's source root
define portfix_powerup_faults
	$(call portfix_powerup_fault,partition_rule_$(1),$(2),\
	  +gated_ports +no_rst_n_rule +period_ns=$(PORTFIX$(1)_PERIOD_NS),,(partition rule),partition)
	@log=$(PORTFIX_POWERUP_DIR)/partition_rule_$(1).log; \
	  shift=$$(sed -n 's/^powerup SHIFT (1): rst_n rule off, failed in [0-9]* trials; partition rule on, failed in \([0-9]*\) trials$$/\1/p' $$log); \
	  ahead=$$(sed -n "s/^powerup SHIFT (1): .*in_ready high after a partition's entry in \([0-9]*\) trials.*/\1/p" $$log); \
	  if [ -z "$$shift" ] || [ "$$ahead" != "$(PORTFIX_PU1_SHIFT)" ] || [ $$shift -lt $$ahead ]; then \
	    echo "fault       partition_rule_$(1): SHIFT failed in '$$shift' trials, in_ready high after a partition's" \
	      "entry in '$$ahead', expected the $(PORTFIX_PU1_SHIFT) starts of record PU1"; exit 1; \
	  fi; \
	  echo "fault       partition_rule_$(1): SHIFT failed in $$shift trials, among them the $$ahead of record PU1"
	$(call portfix_powerup_fault,rst_n_rule_$(1),$(PORTFIX_FAULT_DIR)/$(1)/ungated_in_ready,\
	  +gated_ports +no_partition_rule +period_ns=$(PORTFIX$(1)_PERIOD_NS),,in_ready 1 while rst_n is low,rst_n)
endef

check-powerup-portfix-faults: $(ECO1)/source.done $(GRADE1100)/source.done $(PORTFIX_FAULT_DIR)/13/copies.done \
                              $(PORTFIX_FAULT_DIR)/23/copies.done checks/powerup_tb.sv tools/sim_checks.mk
	$(call portfix_powerup_faults,13,$(ECO1_SRC))
	$(call portfix_powerup_faults,23,$(GRADE1100_SRC))
	@echo "check-powerup-portfix-faults: each rule failed on its fault"

# ----------------------------------------------------------------------------
# Netlist from the codes of edge 6
# ----------------------------------------------------------------------------
# The flat cluster netlist from SHIFT, CLOSE, SETTLE and CAPTURE, the codes
# that gave edge 6 in record PU1, with both rules on. The netlist of the
# settings by default, or POWERUP_NETLIST and POWERUP_PART_NETLIST. On
# release 1.2's netlist the rst_n rule must fail.
POWERUP_NETLIST       ?= $(CHECK_TOP_V)
POWERUP_PART_NETLIST  ?= $(CHECK_PART_V)
POWERUP_NETLIST_CODES := 1e
POWERUP_NETLIST_TAG    = $(notdir $(basename $(POWERUP_NETLIST)))-$(notdir $(basename $(POWERUP_PART_NETLIST)))
POWERUP_FAULT_NETLIST ?= build/spare12/ftnd_cluster/14_spare.v
POWERUP_FAULT_PART    ?= build/spare12/ftnd_part/14_spare.v

# $(1) cluster netlist, $(2) partition netlist, $(3) folder of the cells file
powerup_netlist_files  = $(call sim_include,$(3)) $(CHECK_PKG) $(CELL_MODELS) $(CHECK_MACROS) $(2) $(1) \
                         checks/powerup_tb.sv
powerup_netlist_args   = $(call clock_plusargs,+gated_ports +codes=$(POWERUP_NETLIST_CODES))

# $(1) cluster netlist, $(2) partition netlist, $(3) folder of the cells file
powerup_cells          = mkdir -p $(3) && python3 checks/powerup_cells.py --top $(1) --part $(2) \
                           -o $(3)/powerup_cells.svh

check-powerup-netlist: $(CHECKS)/powerup_netlist-$(POWERUP_NETLIST_TAG).pass

$(CHECKS)/powerup_netlist-$(POWERUP_NETLIST_TAG).pass: $(POWERUP_NETLIST) $(POWERUP_PART_NETLIST) $(CELL_MODELS) \
                                                      checks/powerup_tb.sv checks/powerup_cells.py tools/sim_checks.mk
	@$(call powerup_cells,$(POWERUP_NETLIST),$(POWERUP_PART_NETLIST),$(CHECKS)/powerup_cells/check)
	$(call check_run,powerup_netlist-$(POWERUP_NETLIST_TAG),powerup_tb,\
	  $(call powerup_netlist_files,$(POWERUP_NETLIST),$(POWERUP_PART_NETLIST),$(CHECKS)/powerup_cells/check),\
	  $(powerup_netlist_args),NETLIST)
	@touch $@

check-powerup-netlist-fault: $(POWERUP_FAULT_NETLIST) $(POWERUP_FAULT_PART) $(CELL_MODELS) checks/powerup_tb.sv \
                             checks/powerup_cells.py tools/sim_checks.mk
	@$(call powerup_cells,$(POWERUP_FAULT_NETLIST),$(POWERUP_FAULT_PART),$(PORTFIX_POWERUP_DIR)/cells_fault)
	$(call portfix_powerup_fault,powerup_netlist_$(notdir $(basename $(POWERUP_FAULT_NETLIST))),\
	  $(call powerup_netlist_files,$(POWERUP_FAULT_NETLIST),$(POWERUP_FAULT_PART),$(PORTFIX_POWERUP_DIR)/cells_fault),\
	  $(powerup_netlist_args),NETLIST,in_ready 1 while rst_n is low,rst_n)
