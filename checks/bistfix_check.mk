# ============================================================================
# bistfix_check.mk  BIST status across rst_n: bench and view checks
# ============================================================================

.PHONY: bistfix-bench bistfix-bench-fault check-view-arcs-bistfix powerup-netlist14 powerup-netlist24

BISTFIX_BENCH_DIR      := build/bf_bench
BISTFIX_BENCH_SECONDS  ?= 180
BISTFIX14_BENCH_CONFIG ?= signoff/ftnd_cluster_bistfix.toml
BISTFIX24_BENCH_CONFIG ?= signoff/ftnd_cluster_1100_bistfix.toml
BISTFIX14_PERIOD_NS    := 1.0
BISTFIX24_PERIOD_NS    := $(GRADE1100_PERIOD_NS)

# $(1) release tag, $(2) source root: the bench's file list
bistfix_bench_list = { printf '%s\n' $(PORTFIX_CELL_MODELS); \
                       python3 flow/bench_files.py --design $(BISTFIX$(1)_DESIGNS)/ftnd_cluster.json \
                         --config $(BISTFIX$(1)_BENCH_CONFIG) --root $(BISTFIX$(1)_SRC)=$(BISTFIX$(1)_SRC) \
                       | sed 's|$(BISTFIX$(1)_SRC)/|$(2)/|'; }

# $(1) folder, $(2) run name, $(3) file list, $(4) plusargs. The exit
# status and seconds go beside the log.
define bistfix_bench_sim
start=$$(date +%s); \
	  $(FUNCTION_PIN) timeout $(BISTFIX_BENCH_SECONDS) \
	    $(call check_sim,ftnd_cluster_tb,$(3),$(1)/$(2).log,$(4)); \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(1)/$(2).exit
endef

# ----------------------------------------------------------------------------
# Every run of each grade's design file
# ----------------------------------------------------------------------------
# Each run must end in BENCH PASS, and the mbist run must report the whole
# sweep of rst_n across the status capture and every capture after the done
# rise, on its planned edge.
BISTFIX_SWEEP_LINE := ^mbist status reset: 24 trials, [0-9]* reads, swept captures 24 at 3ff, 0 at 000$$
BISTFIX_DONE_LINE  := ^mbist status after done: 70 trials on tck edges 2 to 8, 70 on the planned edge, 40 at 3ff, 30 at 000, done first on edge 5$$

# $(1) release tag
define bistfix_bench_grade
	@mkdir -p $(BISTFIX_BENCH_DIR)/$(1)
	@$(call bistfix_bench_list,$(1),$(BISTFIX$(1)_SRC)) > $(BISTFIX_BENCH_DIR)/$(1)/bench.f
	@echo "bench       release $(BISTFIX$(1)_NAME), clk $(BISTFIX$(1)_PERIOD_NS) ns"
	@failed=0; \
	  for args in $$(python3 -c 'import json, sys; \
	      [print(run.replace(" ", ",")) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
	      $(BISTFIX$(1)_DESIGNS)/ftnd_cluster.json); do \
	    name=$$(echo $$args | tr -d +); \
	    plusargs=$$(echo $$args | tr , ' '); \
	    $(call bistfix_bench_sim,$(BISTFIX_BENCH_DIR)/$(1),$$name,$(BISTFIX_BENCH_DIR)/$(1)/bench.f,$$plusargs); \
	    read status seconds < $(BISTFIX_BENCH_DIR)/$(1)/$$name.exit; \
	    last=$$(tail -1 $(BISTFIX_BENCH_DIR)/$(1)/$$name.log); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	      echo "  $$name: pass ($$seconds s)"; \
	    else \
	      echo "  $$name: FAILED, exit $$status, last line '$$last', see $(BISTFIX_BENCH_DIR)/$(1)/$$name.log"; \
	      failed=1; \
	    fi; \
	  done; \
	  sweep=$$(grep -h "^mbist status reset: " $(BISTFIX_BENCH_DIR)/$(1)/test=mbist*.log); \
	  echo "  $$sweep"; \
	  echo "$$sweep" | grep -q '$(BISTFIX_SWEEP_LINE)' || { echo "  the mbist run swept no capture"; failed=1; }; \
	  after=$$(grep -h "^mbist status after done: " $(BISTFIX_BENCH_DIR)/$(1)/test=mbist*.log); \
	  echo "  $$after"; \
	  echo "$$after" | grep -q '$(BISTFIX_DONE_LINE)' \
	    || { echo "  the mbist run missed captures after the done rise"; failed=1; }; \
	  [ $$failed -eq 0 ]
endef

bistfix-bench: $(BISTFIX14_DIR)/source.done $(BISTFIX24_DIR)/source.done flow/bench_files.py
	$(call bistfix_bench_grade,14)
	$(call bistfix_bench_grade,24)

# ----------------------------------------------------------------------------
# Bench fault runs: the TAP of releases 1.3 and 2.3, and two wrong mends
# ----------------------------------------------------------------------------
# Each grade's copy must fail the mbist run on a capture that reads done with
# the fail bits cleared. With the RTL patch taken back the sweep fails. With
# done shown straight from the synchronizer the capture on tck edge 3 after
# the done rise fails, and with the fail bits sampled until done is shown the
# capture on edge 5 fails.
BISTFIX_FAULT_DIR                := build/bf_faults

BISTFIX_tap_1_3_PATCH            := -R -i $(CURDIR)/$(BISTFIX_RTL_PATCH)
BISTFIX_tap_1_3_LINE             := MBIST_STATUS 001, expected 3ff or 000
BISTFIX_tap_1_3_NAME              = TAP of release $(PORTFIX$(BISTFIX$(1)_FROM)_NAME)

BISTFIX_status_done_synced_PATCH := -i $(CURDIR)/eco/bistfix_fault_status.patch
BISTFIX_status_done_synced_LINE  := tck edge 3 after done, rst_n fell [0-9.]* ns before Capture-DR: MBIST_STATUS 001, expected 3ff or 000
BISTFIX_status_done_synced_NAME   = done shown from the synchronizer, release $(BISTFIX$(1)_NAME)

BISTFIX_fail_sampled_late_PATCH  := -i $(CURDIR)/eco/bistfix_fault_sample.patch
BISTFIX_fail_sampled_late_LINE   := tck edge 5 after done, rst_n fell [0-9.]* ns before Capture-DR: MBIST_STATUS 001, expected 3ff or 000
BISTFIX_fail_sampled_late_NAME    = fail bits sampled until done shows, release $(BISTFIX$(1)_NAME)

# $(1) release tag, $(2) fault
define bistfix_bench_fault
	@rm -rf $(BISTFIX_FAULT_DIR)/$(1)/$(2) && mkdir -p $(BISTFIX_FAULT_DIR)/$(1)/$(2)
	@cp -r $(BISTFIX$(1)_SRC)/rtl $(BISTFIX$(1)_SRC)/tb $(BISTFIX_FAULT_DIR)/$(1)/$(2)/
	@patch -s -p1 -d $(BISTFIX_FAULT_DIR)/$(1)/$(2) $(BISTFIX_$(2)_PATCH)
	@$(call bistfix_bench_list,$(1),$(BISTFIX_FAULT_DIR)/$(1)/$(2)) > $(BISTFIX_FAULT_DIR)/$(1)/$(2)/bench.f
	@$(call bistfix_bench_sim,$(BISTFIX_FAULT_DIR)/$(1)/$(2),mbist,$(BISTFIX_FAULT_DIR)/$(1)/$(2)/bench.f,\
	  +test=mbist +period_ns=$(BISTFIX$(1)_PERIOD_NS))
	@log=$(BISTFIX_FAULT_DIR)/$(1)/$(2)/mbist.log; \
	  read status seconds < $(BISTFIX_FAULT_DIR)/$(1)/$(2)/mbist.exit; \
	  grep -m 2 "$(BISTFIX_$(2)_LINE)" $$log; \
	  if [ $$status -eq 0 ] || ! grep -q "^BENCH FAIL$$" $$log || ! grep -q "$(BISTFIX_$(2)_LINE)" $$log; then \
	    echo "fault       $(BISTFIX_$(2)_NAME): the mbist run did not fail on it, see $$log"; \
	    exit 1; \
	  fi
	@echo "fault       $(BISTFIX_$(2)_NAME): caught by the mbist run"
endef

bistfix-bench-fault: $(BISTFIX14_DIR)/source.done $(BISTFIX24_DIR)/source.done flow/bench_files.py
	$(call bistfix_bench_fault,14,tap_1_3)
	$(call bistfix_bench_fault,24,tap_1_3)
	$(call bistfix_bench_fault,14,status_done_synced)
	$(call bistfix_bench_fault,24,status_done_synced)
	$(call bistfix_bench_fault,14,fail_sampled_late)
	$(call bistfix_bench_fault,24,fail_sampled_late)

# ----------------------------------------------------------------------------
# Arcs of the new clusters' views
# ----------------------------------------------------------------------------
check-view-arcs-bistfix: $(foreach t,14 24,$(foreach c,slow fast,$(BISTFIX$(t)_TOP_VIEWS)/ftnd_cluster_$(c).lib)) \
                         checks/view_arcs.py
	@echo "check       view arcs $(BISTFIX14_NAME) and $(BISTFIX24_NAME)"
	@$(call view_arcs,$(BISTFIX14_TOP_VIEWS),$(PORTFIX13_BOUND_PS)) > $(BISTFIX14_TOP)/view_arcs.log \
	  || { cat $(BISTFIX14_TOP)/view_arcs.log; exit 1; }
	@$(call view_arcs,$(BISTFIX24_TOP_VIEWS),$(PORTFIX23_BOUND_PS)) > $(BISTFIX24_TOP)/view_arcs.log \
	  || { cat $(BISTFIX24_TOP)/view_arcs.log; exit 1; }
	@cat $(BISTFIX14_TOP)/view_arcs.log $(BISTFIX24_TOP)/view_arcs.log

# ----------------------------------------------------------------------------
# Power-up check on each new netlist
# ----------------------------------------------------------------------------
powerup-netlist14:
	$(MAKE) check-powerup-netlist -o $(BISTFIX14_FINAL).odb -o $(SPARE12_PART)/14_spare.odb \
	  $(BISTFIX14_CHECK_SETTINGS)
powerup-netlist24:
	$(MAKE) check-powerup-netlist -o $(BISTFIX24_FINAL).odb -o $(SPARE22_PART)/14_spare.odb \
	  $(BISTFIX24_CHECK_SETTINGS)
