# ============================================================================
# grade_source.mk  Sources and design files of the 1.1 GHz grade
# ============================================================================

.PHONY: grade-source

GRADE1100           := build/g1100
GRADE1100_SRC       := $(GRADE1100)/src
GRADE1100_DESIGNS   := $(GRADE1100)/designs

# Clocks of func, capture and mbist, with axi_clk at clk / 2
GRADE1100_PERIOD_PS := 908
GRADE1100_PERIOD_NS := $(shell awk 'BEGIN { printf "%g", $(GRADE1100_PERIOD_PS) / 1000 }')
GRADE1100_AXI_NS    := $(shell awk 'BEGIN { printf "%g", 2 * $(GRADE1100_PERIOD_PS) / 1000 }')
GRADE1100_TCK_NS    := 20

# Release 1.1's patches, then the grade's own bench patch
GRADE1100_PATCHES   := $(ECO1_PATCHES) grade/bench_1100.patch

# ----------------------------------------------------------------------------
# Patched copy and its design files
# ----------------------------------------------------------------------------
$(GRADE1100)/source.stamp: $(ECO1_SOURCES) $(GRADE1100_PATCHES) designs/ftnd_part.json \
                           designs/ftnd_cluster.json flow/eco_design.py flow/grade_source.mk FORCE
	$(call stamp,$(GRADE1100_PERIOD_NS) $(GRADE1100_AXI_NS) $(GRADE1100_TCK_NS) \
	  $(ECO1_PART_RUNS) $(ECO1_TOP_RUNS) $(ECO1_BENCH_FIRST) $(ECO1_INCLUDE))

$(GRADE1100)/source.done: $(GRADE1100)/source.stamp
	@echo "grade source 1.1 GHz"
	@rm -rf $(GRADE1100_SRC) $(GRADE1100_DESIGNS) && mkdir -p $(GRADE1100_SRC)
	@cp -r rtl tb $(GRADE1100_SRC)/
	@for patch in $(GRADE1100_PATCHES); do \
	  patch -s -p1 -d $(GRADE1100_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	@python3 flow/eco_design.py --design designs/ftnd_part.json --root $(GRADE1100_SRC) \
	  $(if $(ECO1_BENCH_FIRST),--bench-first $(ECO1_BENCH_FIRST)) \
	  $(foreach run,$(ECO1_PART_RUNS),--run=$(run)) --inc $(ECO1_INCLUDE) \
	  --clock clk=$(GRADE1100_PERIOD_NS) --plusarg=+period_ns=$(GRADE1100_PERIOD_NS) \
	  --out $(GRADE1100_DESIGNS)/ftnd_part.json
	@python3 flow/eco_design.py --design designs/ftnd_cluster.json --root $(GRADE1100_SRC) \
	  $(if $(ECO1_BENCH_FIRST),--bench-first $(ECO1_BENCH_FIRST)) \
	  $(foreach run,$(ECO1_TOP_RUNS),--run=$(run)) --inc $(ECO1_INCLUDE) \
	  --clock clk=$(GRADE1100_PERIOD_NS) --clock axi_clk=$(GRADE1100_AXI_NS) \
	  --clock tck=$(GRADE1100_TCK_NS) --plusarg=+period_ns=$(GRADE1100_PERIOD_NS) \
	  --out $(GRADE1100_DESIGNS)/ftnd_cluster.json
	@touch $@

grade-source: $(GRADE1100)/source.done

# ----------------------------------------------------------------------------
# Polled BIST count on a short March
# ----------------------------------------------------------------------------
# The cluster's +test=mbist on the grade's copy and on a second copy whose
# March stops one element early, the short_march fault of the cluster's
# sign-off configuration. Sign-off cannot show that fault, because another
# claim of that run fails without it. The clean run must read done at the
# derived count in every BIST session, and the short March must fail the
# derived-count claim. Either bench fails on its other claims, so a run
# counts as complete by its verdict line, not by its exit status.
.PHONY: grade-bench-fault

GRADE1100_BENCH_RUNS   := $(GRADE1100)/bench_fault
GRADE1100_FAULT        := $(GRADE1100)/fault_short_march
GRADE1100_FAULT_SRC    := $(GRADE1100_FAULT)/src
GRADE1100_MARCH_RTL    := rtl/part/ftnd_mbist.sv
GRADE1100_SHORT_MARCH  ?= s/(element == LAST_ELEMENT) begin/(element + 1 == LAST_ELEMENT) begin/
GRADE1100_BIST_SESSIONS := 5
GRADE1100_POLLED       := 2941
GRADE1100_BENCH_SECONDS ?= 300

# Bench lines: the derived-count claim, the polled count and the verdict
GRADE1100_COUNT_CLAIM  := ERROR claim not met: .*done seen [0-9]+ cycles after the command
GRADE1100_COUNT_LINE   := ^FIGURE mbist_cycles
GRADE1100_VERDICT      := ^BENCH (PASS|FAIL)$$

# The copy is made again when the expression changes.
$(GRADE1100_FAULT)/copy.stamp: $(GRADE1100)/source.done FORCE
	$(call stamp,$(GRADE1100_SHORT_MARCH))

$(GRADE1100_FAULT)/copy.done: $(GRADE1100_FAULT)/copy.stamp $(GRADE1100)/source.done
	@rm -rf $(GRADE1100_FAULT_SRC) && mkdir -p $(GRADE1100_FAULT_SRC)
	@cp -r $(GRADE1100_SRC)/rtl $(GRADE1100_SRC)/tb $(GRADE1100_FAULT_SRC)/
	@sed -i '$(GRADE1100_SHORT_MARCH)' $(GRADE1100_FAULT_SRC)/$(GRADE1100_MARCH_RTL)
	@echo "short March: changed lines in $(GRADE1100_MARCH_RTL): $$(diff $(GRADE1100_SRC)/$(GRADE1100_MARCH_RTL) \
	  $(GRADE1100_FAULT_SRC)/$(GRADE1100_MARCH_RTL) | grep -c '^>')"
	@touch $@

# The RTL's clock gates and clock multiplexer are kit cells.
GRADE1100_CELL_MODELS   = $(filter-out $(KIT_MODEL_DIR)/empty.v,$(KIT_MODELS))

# $(1) run name, $(2) source root, $(3) clk period in ns or nothing
define grade_bench_run
	@mkdir -p $(GRADE1100_BENCH_RUNS)
	@{ printf '%s\n' $(GRADE1100_CELL_MODELS); \
	  python3 flow/bench_files.py --design $(GRADE1100_DESIGNS)/ftnd_cluster.json \
	    --config signoff/ftnd_cluster_1100.toml --root $(GRADE1100_SRC)=$(2); } \
	  > $(GRADE1100_BENCH_RUNS)/$(1).f
	@rm -f $(GRADE1100_BENCH_RUNS)/$(1).log
	@start=$$(date +%s); \
	  $(FUNCTION_PIN) timeout $(GRADE1100_BENCH_SECONDS) $(call check_sim,ftnd_cluster_tb,\
	    $(GRADE1100_BENCH_RUNS)/$(1).f,$(GRADE1100_BENCH_RUNS)/$(1).log,\
	    +test=mbist +period_ns=$(or $(3),$(GRADE1100_PERIOD_NS))); \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(GRADE1100_BENCH_RUNS)/$(1).exit
endef

# Time-out or no verdict, with its line: $(1) run name
define grade_bench_incomplete
{ read status seconds < $(GRADE1100_BENCH_RUNS)/$(1).exit; \
	  if [ $$status -eq 124 ]; then \
	    echo "$(1): FAILED, time-out after $(GRADE1100_BENCH_SECONDS) s"; \
	  elif ! grep -qE "$(GRADE1100_VERDICT)" $(GRADE1100_BENCH_RUNS)/$(1).log; then \
	    echo "$(1): FAILED, no verdict (exit $$status), see $(GRADE1100_BENCH_RUNS)/$(1).log"; \
	  else \
	    false; \
	  fi; }
endef

# $(1) run name, $(2) pattern: lines of its log
grade_bench_count = $$(grep -cE "$(2)" $(GRADE1100_BENCH_RUNS)/$(1).log)

grade-bench-fault: $(GRADE1100)/source.done $(GRADE1100_FAULT)/copy.done flow/bench_files.py
	@echo "grade bench clean and short March, clk $(GRADE1100_PERIOD_NS) ns"
	$(call grade_bench_run,clean,$(GRADE1100_SRC))
	$(call grade_bench_run,short_march,$(GRADE1100_FAULT_SRC))
	@failed=0; \
	  if $(call grade_bench_incomplete,clean); then \
	    failed=1; \
	  else \
	    counts=$(call grade_bench_count,clean,$(GRADE1100_COUNT_LINE) ); \
	    polled=$(call grade_bench_count,clean,$(GRADE1100_COUNT_LINE) $(GRADE1100_POLLED)$$); \
	    claims=$(call grade_bench_count,clean,$(GRADE1100_COUNT_CLAIM)); \
	    verdict=$$(grep -E "$(GRADE1100_VERDICT)" $(GRADE1100_BENCH_RUNS)/clean.log); \
	    if [ $$counts -eq $(GRADE1100_BIST_SESSIONS) ] && [ $$polled -eq $$counts ] \
	       && [ $$claims -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	      echo "clean: pass, count $(GRADE1100_POLLED) in $$polled sessions ($$seconds s)"; \
	    else \
	      echo "clean: FAILED, $$verdict, $$polled of $$counts counts at $(GRADE1100_POLLED)," \
	        "$(GRADE1100_BIST_SESSIONS) sessions expected, $$claims derived-count claims" \
	        "failed ($$seconds s)"; \
	      failed=1; \
	    fi; \
	  fi; \
	  if $(call grade_bench_incomplete,short_march); then \
	    failed=1; \
	  else \
	    seen=$$(grep -E "$(GRADE1100_COUNT_LINE) " $(GRADE1100_BENCH_RUNS)/short_march.log \
	      | awk '{ print $$3 }' | sort -u | paste -sd,); \
	    claims=$(call grade_bench_count,short_march,$(GRADE1100_COUNT_CLAIM)); \
	    if [ $$claims -gt 0 ]; then \
	      echo "short_march: caught, derived-count claim failed in $$claims sessions" \
	        "(counts $$seen, $$seconds s)"; \
	    else \
	      echo "short_march: FAILED, the derived-count claim passed" \
	        "(counts $${seen:-none}, $$seconds s)"; \
	      failed=1; \
	    fi; \
	  fi; \
	  if [ $$failed -eq 0 ]; then \
	    echo "grade bench fault: clean run passes, short March caught"; \
	  else \
	    echo "grade bench fault: FAILED, logs in $(GRADE1100_BENCH_RUNS)"; exit 1; \
	  fi

# ----------------------------------------------------------------------------
# Release 1.0's comparator under traffic
# ----------------------------------------------------------------------------
# The grade's copy without the comparator fix of release 1.1. Functional
# reads in flight at the start of the traffic session return into the
# comparator, so that session must end with a fail bit set.
.PHONY: grade-bench-comparator

GRADE1100_OLD_COMPARE     := $(GRADE1100)/fault_comparator
GRADE1100_OLD_COMPARE_SRC := $(GRADE1100_OLD_COMPARE)/src
GRADE1100_COMPARE_FIX     := eco/mbist_comparator.patch
GRADE1100_TRAFFIC_STATUS  := ERROR with traffic: MBIST_STATUS [0-9a-f]+, expected 001

$(GRADE1100_OLD_COMPARE)/copy.done: $(GRADE1100)/source.done
	@rm -rf $(GRADE1100_OLD_COMPARE_SRC) && mkdir -p $(GRADE1100_OLD_COMPARE_SRC)
	@cp -r rtl tb $(GRADE1100_OLD_COMPARE_SRC)/
	@for patch in $(filter-out $(GRADE1100_COMPARE_FIX),$(GRADE1100_PATCHES)); do \
	  patch -s -p1 -d $(GRADE1100_OLD_COMPARE_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	@touch $@

grade-bench-comparator: $(GRADE1100)/source.done $(GRADE1100_OLD_COMPARE)/copy.done flow/bench_files.py
	@echo "grade bench on release 1.0's comparator, clk $(GRADE1100_PERIOD_NS) ns"
	$(call grade_bench_run,comparator_1_0,$(GRADE1100_OLD_COMPARE_SRC))
	@if $(call grade_bench_incomplete,comparator_1_0); then \
	  exit 1; \
	fi; \
	  read status seconds < $(GRADE1100_BENCH_RUNS)/comparator_1_0.exit; \
	  line=$$(grep -oE "$(GRADE1100_TRAFFIC_STATUS)" $(GRADE1100_BENCH_RUNS)/comparator_1_0.log); \
	  status=$$(echo "$$line" | awk '{ print $$5 }' | tr -d ,); \
	  if [ -n "$$status" ] && [ $$(( 0x$$status & 0x3fe )) -ne 0 ]; then \
	    echo "comparator_1_0: caught, traffic session MBIST_STATUS $$status ($$seconds s)"; \
	  else \
	    echo "comparator_1_0: FAILED, no fail bit in the traffic session" \
	      "($${line:-no status line}, $$seconds s)"; \
	    exit 1; \
	  fi

# ----------------------------------------------------------------------------
# Traffic session's start across periods
# ----------------------------------------------------------------------------
# Reads of each macro kind in flight when the traffic session's March
# starts, and the verdict, at each period.
.PHONY: grade-bench-periods

GRADE1100_BENCH_PERIODS ?= 0.900 0.904 0.908 0.912 1.0

$(GRADE1100_BENCH_RUNS)/period_%.exit: $(GRADE1100)/source.done flow/bench_files.py FORCE
	$(call grade_bench_run,period_$*,$(GRADE1100_SRC),$*)

grade-bench-periods: $(foreach period,$(GRADE1100_BENCH_PERIODS),$(GRADE1100_BENCH_RUNS)/period_$(period).exit)
	@failed=0; \
	  for period in $(GRADE1100_BENCH_PERIODS); do \
	    if $(call grade_bench_incomplete,period_$$period); then failed=1; continue; fi; \
	    log=$(GRADE1100_BENCH_RUNS)/period_$$period.log; \
	    reads=$$(grep -E "^mbist with traffic: [0-9]+ .* reads in flight" $$log | awk '{ print $$4 }' | paste -sd/); \
	    echo "clk $$period ns: reads in flight $${reads:-none} (fwd/smp/llr1/out), $$(grep -E '$(GRADE1100_VERDICT)' $$log)"; \
	    grep -q "^BENCH PASS$$" $$log || failed=1; \
	  done; \
	  [ $$failed -eq 0 ] || { echo "grade bench periods: FAILED, logs in $(GRADE1100_BENCH_RUNS)"; exit 1; }
