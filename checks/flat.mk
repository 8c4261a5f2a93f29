# ============================================================================
# flat.mk  Flat timing, flat skew and summed IR drop of both levels
# ============================================================================

FLAT             := build/flat
FLAT_CPUS        ?= 4-6
FLAT_THREADS     ?= 3
FLAT_PIN         := taskset -c $(FLAT_CPUS)

.PHONY: flat-timing flat-skew ir-sum flat-faults

# The router's sessions here take the thread count of this file alone.
$(FLAT)/%: private THREADS = $(FLAT_THREADS)

# ----------------------------------------------------------------------------
# Designs under check
# ----------------------------------------------------------------------------
# Each level is read at its ECO stage once that stage has written its
# extraction, the last of its files, then at its final stage, and the
# cluster at its placement before. A stage from the clock tree on has a
# tree; a stage without its own extraction gets estimated parasitics.
FLAT_PART_DIR    ?= build/ftnd_part
FLAT_TOP_DIR     ?= build/ftnd_cluster
flat_stage        = $(or $(firstword $(foreach stage,11_eco 10_final,\
                      $(if $(wildcard $(1)/$(stage).spef),$(stage)))),$(2))
FLAT_PART_STAGE  ?= $(call flat_stage,$(FLAT_PART_DIR),10_final)
FLAT_TOP_STAGE   ?= $(call flat_stage,$(FLAT_TOP_DIR),6_place)
FLAT_PART_VIEWS  ?= $(PART)/views
FLAT_STAGES      := $(FLAT_TOP_STAGE)-$(FLAT_PART_STAGE)
FLAT_TOP_TREE    := $(if $(filter 1_% 2_% 3_% 4_% 5_% 6_%,$(FLAT_TOP_STAGE)),0,1)
FLAT_ESTIMATE    := $(if $(wildcard $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).spef),0,1)
# Threshold flavours of the netlists under check. A grade's own setting
# names them here, never by VT_TAGS, which the layout's stamps read.
FLAT_VT_TAGS     ?= $(VT_TAGS)
FLAT_FLAVOURS     = $(patsubst SL,SLVT,$(patsubst R,RVT,$(patsubst L,LVT,$(FLAT_VT_TAGS))))
FLAT_CELL_LEFS    = $(foreach vt,$(FLAT_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLAT_LEFS         = $(TECH_LEF) $(FLAT_CELL_LEFS) $(SRAM_LEFS)
flat_libs         = $(call corner_libs,$(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT)),$(FLAT_FLAVOURS)) \
                    $(SRAM_LIBS)

# ----------------------------------------------------------------------------
# Copies of the levels
# ----------------------------------------------------------------------------
# Each level's files are copied together, so that a stage that runs again
# meanwhile cannot mix two of its runs into one check, and the checks run
# again when the stage's files change. The levels are built by their own
# targets. Files of one copy must come from one run of the stage.
FLAT_PART         = $(FLAT)/levels/ftnd_part-$(FLAT_PART_STAGE)
FLAT_TOP          = $(FLAT)/levels/ftnd_cluster-$(FLAT_TOP_STAGE)
level_files       = $(foreach kind,v def $(if $(filter 0,$(2)),spef),$(1).$(kind))

# $(1) source files, $(2) copy folder. The database goes along with them,
# without being a prerequisite, so that its own stage is not started here.
define level_copy
	@rm -rf $(2) && mkdir -p $(2)
	@newest=0; oldest=9999999999; for file in $(1) $(basename $(firstword $(1))).odb; do \
	  stamp=$$(stat -c %Y $$file); cp $$file $(2)/level.$${file##*.}; \
	  [ $$stamp -gt $$newest ] && newest=$$stamp; [ $$stamp -lt $$oldest ] && oldest=$$stamp; \
	done; [ $$((newest - oldest)) -lt 120 ] || { echo "$(2): files from different runs"; exit 1; }
	@touch $(2)/copied
endef

$(FLAT_PART)/copied: $(call level_files,$(FLAT_PART_DIR)/$(FLAT_PART_STAGE),0)
	$(call level_copy,$^,$(@D))

$(FLAT_TOP)/copied: $(call level_files,$(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE),$(FLAT_ESTIMATE))
	$(call level_copy,$^,$(@D))

$(FLAT)/levels/%/level.v $(FLAT)/levels/%/level.def $(FLAT)/levels/%/level.odb \
$(FLAT)/levels/%/level.spef: $(FLAT)/levels/%/copied ;

FLAT_PART_SPEF    = $(FLAT_PART)/level.spef
FLAT_TOP_SPEF     = $(if $(filter 0,$(FLAT_ESTIMATE)),$(FLAT_TOP)/level.spef,$(FLAT_TOP)/estimate.spef)
FLAT_PART_V       = $(FLAT_PART)/timing.v
FLAT_TOP_V        = $(FLAT_TOP)/timing.v

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
# $(1) clk period in ps or nothing, for the constraints of a grade
flat_clock        = $(if $(1),FTND_CLK_PERIOD=$(1) )

# $(1) script, $(2) log. Parasitics that name pins the netlist lacks come
# from another run of the level's stage, so the session fails on them.
flat_run          = $(FLAT_PIN) $(PNR_RUN) -log $(2) $(1) > /dev/null || { tail -20 $(2); exit 1; }; \
                    ! grep -m 3 -E "STA-(1647|1654)" $(2) || { echo "parasitics and netlist differ"; exit 1; }

# ----------------------------------------------------------------------------
# Netlists without physical cells
# ----------------------------------------------------------------------------
# Fill and tap cells have no timing view and no function, and the eight
# copies of the partition would carry 160,000 of them each.
PHYSICAL_CELLS   := ^ *(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$

$(FLAT)/levels/%/timing.v: $(FLAT)/levels/%/copied
	@grep -v -E '$(PHYSICAL_CELLS)' $(@D)/level.v > $@

# ----------------------------------------------------------------------------
# Estimated parasitics of the cluster before its extraction
# ----------------------------------------------------------------------------
$(FLAT_TOP)/estimate.spef: $(FLAT_TOP)/copied checks/top_parasitics.tcl
	@echo "parasitics  ftnd_cluster $(FLAT_TOP_STAGE) (estimate)"
	@$(call flat_clock,$(CHECK_CLK_PERIOD))FLAT_TOP_DB=$(@D)/level.odb FLAT_TOP_SPEF=$@ TOP_TOP_LAYER=$(TOP_TOP_LAYER) \
	  FLAT_LIBS="$(call flat_libs,slow) $(FLAT_PART_VIEWS)/ftnd_part_slow.lib" \
	  $(call flat_run,checks/top_parasitics.tcl,$(@D)/estimate.log)

# ----------------------------------------------------------------------------
# Session settings
# ----------------------------------------------------------------------------
# A release's own constraints, read after each mode's SDC in the timing and
# skew sessions; releases 1.0 to 2.2 have none.
FLAT_EXTRA_SDC   ?=

# $(1) mode, $(2) corner, $(3) SDC, $(4) fault scripts, $(5) summary, $(6) reports,
# $(7) clk period in ps instead of the grade's
flat_env          = $(call flat_clock,$(or $(7),$(CHECK_CLK_PERIOD)))FLAT_LEFS="$(FLAT_LEFS)" \
                    FLAT_LIBS="$(call flat_libs,$(2))" \
                    FLAT_PART_NETLIST=$(FLAT_PART_V) FLAT_TOP_NETLIST=$(FLAT_TOP_V) \
                    FLAT_PART_SPEF=$(FLAT_PART_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
                    FLAT_TOP_TREE=$(FLAT_TOP_TREE) FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
                    FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(strip $(3)) FLAT_EXTRA_SDC="$(FLAT_EXTRA_SDC)" \
                    FLAT_FAULT="$(strip $(4))" \
                    FLAT_SUMMARY=$(strip $(5)) FLAT_REPORTS=$(strip $(6)) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT)
FLAT_INPUTS       = $(FLAT_PART_V) $(FLAT_TOP_V) $(FLAT_PART_SPEF) $(FLAT_TOP_SPEF) \
                    checks/flat_design.tcl $(wildcard constraints/ftnd_cluster/*.sdc) $(FLAT_EXTRA_SDC)
flat_mode         = $(word 1,$(subst _, ,$(1)))
flat_corner       = $(word 2,$(subst _, ,$(1)))

# ============================================================================
# Flat timing
# ============================================================================
# Every mode at the slow and the fast corner, each in a session of its own,
# with the partitions' routed parasitics under their instances.
FLAT_MODES       := func shift capture mbist
FLAT_CORNERS     := slow fast
FLAT_TIMING      := $(FLAT)/timing/$(FLAT_STAGES)
FLAT_TIMING_RUNS := $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(FLAT_TIMING)/$(m)_$(c).txt))

$(FLAT_TIMING)/%.txt: $(FLAT_INPUTS) checks/flat_timing.tcl
	@mkdir -p $(@D)/$*
	@echo "flat timing $(call flat_mode,$*) $(call flat_corner,$*)"
	@$(call flat_env,$(call flat_mode,$*),$(call flat_corner,$*),\
	  constraints/ftnd_cluster/$(call flat_mode,$*).sdc,,$@.new,$(@D)/$*) \
	  $(call flat_run,checks/flat_timing.tcl,$(@D)/$*/session.log)
	@mv $@.new $@

# A run passes when every session wrote its figures and none has a
# negative slack; figures on estimated parasitics say so in each line.
flat-timing: $(FLAT_TIMING_RUNS)
	@cat $^ | grep -v verdict | tee $(FLAT)/timing-$(FLAT_STAGES).txt
	@sessions=$$(cat $^ | grep -c " verdict "); failed=$$(cat $^ | grep -c " verdict FAIL"); \
	  echo "flat timing $(FLAT_STAGES): $$sessions sessions, $$failed failed"; \
	  [ $$sessions -eq $(words $^) ] && [ $$failed -eq 0 ]

# ============================================================================
# Flat skew
# ============================================================================
# The clock trees are the same in func, capture and mbist, so func stands
# for those three and shift gives the four shift phases.
FLAT_SKEW_LIMIT  := 100
FLAT_SKEW        := $(FLAT)/skew/$(FLAT_STAGES)
FLAT_SKEW_RUNS   := $(foreach m,func shift,$(foreach c,$(FLAT_CORNERS),$(FLAT_SKEW)/$(m)_$(c).txt))

$(FLAT_SKEW)/%.txt: $(FLAT_INPUTS) checks/flat_skew.tcl
	@mkdir -p $(@D)/$*
	@echo "flat skew   $(call flat_mode,$*) $(call flat_corner,$*)"
	@$(call flat_env,$(call flat_mode,$*),$(call flat_corner,$*),\
	  constraints/ftnd_cluster/$(call flat_mode,$*).sdc,,$@.new,$(@D)/$*) \
	  $(call flat_run,checks/flat_skew.tcl,$(@D)/$*/session.log)
	@mv $@.new $@

# Before the cluster's clock tree, its registers are not measured and the
# check stays open, which fails it.
flat-skew: $(FLAT_SKEW_RUNS)
	@cat $^ | grep -v verdict | tee $(FLAT)/skew-$(FLAT_STAGES).txt
	@cat $^ | grep verdict
	@sessions=$$(cat $^ | grep -c " verdict "); passed=$$(cat $^ | grep -c " verdict PASS"); \
	  [ $$sessions -eq $(words $^) ] && [ $$passed -eq $$sessions ]

# ============================================================================
# Activity of the sustained workload
# ============================================================================
# The benches' sustained runs on the netlists at the grade's clk, dumped
# over whole pair periods in steady state: 1,328 cycles of the partition
# bench from cycle 10,000, and 1,440 of the cluster bench from cycle 1,800
# (rounds of 720).
PART_WINDOW      := 10000 1328
TOP_WINDOW       := 1800 1440
ACTIVITY         := $(FLAT)/activity
PART_ACTIVITY    := $(ACTIVITY)/ftnd_part-$(FLAT_PART_STAGE).vcd
PASS2_ACTIVITY   := $(ACTIVITY)/ftnd_part-$(FLAT_PART_STAGE)-pass2.vcd
TOP_ACTIVITY     := $(ACTIVITY)/ftnd_cluster-$(FLAT_STAGES).vcd
ACTIVITY_BENCH    = $(CHECK_PKG) $(CELL_MODELS) $(CHECK_MACROS)

# $(1) cycles, $(2) unit in ns
cycles_to         = $(shell awk 'BEGIN { printf "%.10g", $(1) * $(CHECK_PERIOD_NS) / $(2) }')

# $(1) bench, $(2) netlists, $(3) window, $(4) dump file
# The run counts only if it reached the end of its window and the bench
# reported no error from the window's start on.
define activity_run
	$(shell mkdir -p $(ACTIVITY))
	$(file >$(4).f,$(call check_files,$(ACTIVITY_BENCH) $(2) $(CHECK_BENCHES)/$(1).sv checks/activity_window.sv))
	@echo "activity    $(1) $(3)"
	@$(FLAT_PIN) $(call check_sim,activity_window,$(4).f,$(4).log,+test=sustained +period_ns=$(CHECK_PERIOD_NS) \
	  +dump_file=$(4).new +from_ns=$(call cycles_to,$(word 1,$(3)),1) \
	  +length_ns=$(call cycles_to,$(word 2,$(3)),1),BENCH=$(1) DUMP_DEPTH=1) \
	  || true
	@grep -q "^ACTIVITY window" $(4).log || { tail -5 $(4).log; exit 1; }
	@awk -v from=$(call cycles_to,$(word 1,$(3)),0.001) '/ERROR/ { if (match($$0, /^\[[0-9]+\]/) && \
	  substr($$0, 2, RLENGTH - 2) + 0 < from) next; print; bad = 1 } END { exit bad }' $(4).log
	@mv $(4).new $(4)
endef

$(PART_ACTIVITY): $(FLAT_PART_V) $(CHECK_BENCHES)/ftnd_part_tb.sv checks/activity_window.sv $(CELL_MODELS)
	$(call activity_run,ftnd_part_tb,$(FLAT_PART_V),$(PART_WINDOW),$@)

$(TOP_ACTIVITY): $(FLAT_PART_V) $(FLAT_TOP_V) $(CHECK_BENCHES)/ftnd_cluster_tb.sv checks/activity_window.sv \
                 $(CELL_MODELS)
	$(call activity_run,ftnd_cluster_tb,$(FLAT_PART_V) $(FLAT_TOP_V),$(TOP_WINDOW),$@)

# Pass 2 everywhere. Each engine spends about half of the partition's dump
# in pass 1, so the average weighs pass-2 work, the canceller's above all,
# at about half. The scheduler's state registers give the first whole pass 2
# of each engine in the dump, and each net takes its waveform from the one
# of these two windows in which it toggles more.
$(PASS2_ACTIVITY): $(PART_ACTIVITY) $(FLAT_PART_V) checks/pass2_activity.py
	@echo "activity    ftnd_part pass 2 of both engines"
	@$(FLAT_PIN) python3 checks/pass2_activity.py --netlist $(FLAT_PART_V) --dump $(PART_ACTIVITY) \
	  --out $@.new --summary $@.txt
	@mv $@.new $@

# ============================================================================
# IR drop of both levels
# ============================================================================
# Each level is analysed at the typical corner, as its power is, and fed at
# its top pins (the partition, over its M6 straps) or at its bumps (the
# cluster, each as its pad on the M9 strap of its net). The partition's
# power goes into the cluster's analysis at each copy. In func the partition
# runs pass 2 in both engines and the spine its sustained activity, and a
# power run of the partition at its average activity shows that this load
# is not the smaller one.
IR               := $(FLAT)/ir/$(FLAT_STAGES)
IR_SUPPLY        := 0.70
IR_UPPER_RES     := 0.01
IR_LIMIT_PCT     := 3.0
IR_LOAD_FACTOR   := 1.25
BUMPS             = $(FLAT_TOP)/bumps.toml

# SRAM power in mW, as the specification gives it: full access in func at
# 1000 ps, which a grade's faster clk raises in proportion. In shift each
# macro is clocked once in 4 ns and its enable is a scan cell, high in half
# the shifts, so it draws an eighth of full access.
SRAM_FULL_MW     := fakeram_256x64=2.0 fakeram7_64x28=0.6
SRAM_IDLE_MW     := 0.05
SRAM_SHIFT_SHARE := 0.125

$(BUMPS): $(FLAT_TOP)/copied flow/bumps.py
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(FLAT_CELL_LEFS)" MACRO_LEFS="$(SRAM_LEFS) $(FLAT_PART_VIEWS)/ftnd_part.lef" \
	  IN_DEF=$(FLAT_TOP)/level.def OUT_TOML=$@ \
	  $(FLAT_PIN) $(ODB_PYTHON) flow/bumps.py > $@.log 2>&1 || { tail $@.log; exit 1; }

$(IR)/sram_%.txt: checks/ir_sum.py
	@mkdir -p $(@D)
	@python3 checks/ir_sum.py sram --mode $* --full $(SRAM_FULL_MW) --idle $(SRAM_IDLE_MW) \
	  --shift-share $(SRAM_SHIFT_SHARE)$(if $(CHECK_CLK_PERIOD), --period-ps $(CHECK_CLK_PERIOD)) > $@

# $(1) level, $(2) mode, $(3) database, $(4) libraries, $(5) SDC, $(6) parasitics,
# $(7) dump or nothing, $(8) shift clock, $(9) power file, $(10) bumps or nothing,
# $(11) fault scripts, $(12) result suffix, $(13) 1 for the power alone
ir_env            = $(call flat_clock,$(CHECK_CLK_PERIOD))IR_DB=$(strip $(3)) IR_LIBS="$(strip $(4))" \
                    IR_SDC=$(strip $(5)) \
                    IR_SPEF=$(strip $(6)) IR_VCD=$(strip $(7)) IR_SCOPE=activity_window/bench/dut \
                    IR_SHIFT_CLOCK=$(strip $(8)) IR_SCAN_CELL=$(SCAN_CELL) IR_INST_POWER=$(strip $(9)) \
                    IR_BUMPS=$(strip $(10)) IR_SUPPLY=$(IR_SUPPLY) IR_POINT_SIZE=4 \
                    IR_UPPER_RESISTANCE=$(IR_UPPER_RES) IR_FAULT="$(strip $(11))" \
                    IR_OUT=$(IR)/$(1)_$(2)$(strip $(12)) IR_POWER_ONLY=$(or $(strip $(13)),0)
ir_stage          = @echo "ir          $(1) $(2)$(12)" && \
                    $(call ir_env,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(9),$(10),$(11),$(12),$(13)) \
                    $(call flat_run,checks/ir_grid.tcl,$(IR)/$(1)_$(2)$(12).log)

IR_PART_INPUTS    = $(FLAT_PART)/copied checks/ir_grid.tcl \
                    constraints/ftnd_part/func.sdc constraints/ftnd_part/shift.sdc
IR_TOP_INPUTS     = $(FLAT_TOP)/copied $(FLAT_TOP_SPEF) $(BUMPS) checks/ir_grid.tcl \
                    constraints/ftnd_cluster/func.sdc constraints/ftnd_cluster/shift.sdc
IR_PART_LIBS      = $(call flat_libs,typical)
IR_TOP_LIBS       = $(call flat_libs,typical) $(FLAT_PART_VIEWS)/ftnd_part_typical.lib

$(IR)/ftnd_part_func.done: $(IR_PART_INPUTS) $(PASS2_ACTIVITY) $(IR)/sram_func.txt
	$(call ir_stage,ftnd_part,func,$(FLAT_PART)/level.odb,$(IR_PART_LIBS),constraints/ftnd_part/func.sdc,\
	  $(FLAT_PART_SPEF),$(PASS2_ACTIVITY),,$(IR)/sram_func.txt,,)
	@touch $@

$(IR)/ftnd_part_func_average.done: $(IR_PART_INPUTS) $(PART_ACTIVITY) $(IR)/sram_func.txt
	$(call ir_stage,ftnd_part,func,$(FLAT_PART)/level.odb,$(IR_PART_LIBS),constraints/ftnd_part/func.sdc,\
	  $(FLAT_PART_SPEF),$(PART_ACTIVITY),,$(IR)/sram_func.txt,,,_average,1)
	@touch $@

$(IR)/ftnd_part_shift.done: $(IR_PART_INPUTS) $(IR)/sram_shift.txt
	$(call ir_stage,ftnd_part,shift,$(FLAT_PART)/level.odb,$(IR_PART_LIBS),constraints/ftnd_part/shift.sdc,\
	  $(FLAT_PART_SPEF),,shift_clk,$(IR)/sram_shift.txt,,)
	@touch $@

# The cluster takes each partition copy at the partition's own power.
$(IR)/partition_%.txt: $(IR)/ftnd_part_%.done checks/ir_sum.py
	@python3 checks/ir_sum.py block --result $(IR)/ftnd_part_$* --master ftnd_part > $@

$(IR)/ftnd_cluster_func.done: $(IR_TOP_INPUTS) $(TOP_ACTIVITY) $(IR)/partition_func.txt
	$(call ir_stage,ftnd_cluster,func,$(FLAT_TOP)/level.odb,$(IR_TOP_LIBS),constraints/ftnd_cluster/func.sdc,\
	  $(FLAT_TOP_SPEF),$(TOP_ACTIVITY),,$(IR)/partition_func.txt,$(BUMPS),)
	@touch $@

$(IR)/ftnd_cluster_shift.done: $(IR_TOP_INPUTS) $(IR)/partition_shift.txt
	$(call ir_stage,ftnd_cluster,shift,$(FLAT_TOP)/level.odb,$(IR_TOP_LIBS),constraints/ftnd_cluster/shift.sdc,\
	  $(FLAT_TOP_SPEF),,shift_clk0,$(IR)/partition_shift.txt,$(BUMPS),)
	@touch $@

IR_RESULTS       := $(foreach l,ftnd_part ftnd_cluster,$(foreach m,func shift,$(IR)/$(l)_$(m).done)) \
                    $(IR)/ftnd_part_func_average.done

# Both levels' drops are added at 1.25 times each mode's load and held to
# 3% of the supply per rail; the maps show the sum over the cluster. The
# sum also fails when the pass-2 load of func is below the average one.
ir_sum_run        = python3 checks/ir_sum.py sum --results $(1) --top-def $(FLAT_TOP)/level.def \
                      --part-def $(FLAT_PART)/level.def --supply $(IR_SUPPLY) \
                      --limit-pct $(IR_LIMIT_PCT) --load-factor $(IR_LOAD_FACTOR) \
                      --estimate $(FLAT_ESTIMATE) --windows $(PASS2_ACTIVITY).txt \
                      --part-window $(PART_WINDOW) --top-window $(TOP_WINDOW) \
                      --report $(2)$(if $(CHECK_CLK_PERIOD), --period-ps $(CHECK_CLK_PERIOD))

ir-sum: $(IR_RESULTS) checks/ir_sum.py
	@$(call ir_sum_run,$(IR),$(FLAT)/ir-$(FLAT_STAGES).txt) --maps $(FLAT)/ir-map-$(FLAT_STAGES)

# ============================================================================
# Checks seen to fail
# ============================================================================
# Each check runs once on an input with a known fault and must fail on it:
# the func constraints with clk 100 ps shorter than the grade's (flat timing
# at the slow corner), one leaf clock buffer of u_part6 slowed to 150 ps
# (flat skew in func at the slow corner), the partition's M1 to M6 at ten
# times their resistance (IR sum, both modes), and the partition's pass-2
# and average power of func swapped (IR sum, load of func).
FLAT_FAULTS      := $(FLAT)/faults/$(FLAT_STAGES)
TIGHT_PERIOD     := $(shell expr $(or $(CHECK_CLK_PERIOD),1000) - 100)
LATE_LEAF        := $(FLAT_FAULTS)/late_leaf.tcl
THIN_GRID        := $(FLAT_FAULTS)/thin_grid.tcl

$(LATE_LEAF):
	@mkdir -p $(@D)
	@printf '%s\n' 'set leaf [lindex [get_cells u_part6/clkbuf_leaf_*] 0]' \
	  'set_assigned_delay -cell -from [get_pins -of_objects $$leaf -filter "direction==input"] \' \
	  '  -to [get_pins -of_objects $$leaf -filter "direction==output"] 150' \
	  'puts "fault: [get_full_name $$leaf] at 150 ps"' > $@

$(THIN_GRID): $(PLATFORM_DIR)/setRC.tcl
	@mkdir -p $(@D)
	@awk '/^set_layer_rc -layer M[1-6] / { for (i = 1; i <= NF; i++) if ($$i == "-resistance") \
	  $$(i + 1) = 10 * $$(i + 1); print }' $< > $@
	@[ $$(grep -c resistance $@) -eq 6 ]

$(FLAT_FAULTS)/timing.txt: $(FLAT_INPUTS) checks/flat_timing.tcl
	@mkdir -p $(@D)
	@echo "fault       flat timing, clk at $(TIGHT_PERIOD) ps"
	@$(call flat_env,func,slow,constraints/ftnd_cluster/func.sdc,,$@.new,$(@D)/timing,$(TIGHT_PERIOD)) \
	  $(call flat_run,checks/flat_timing.tcl,$(@D)/timing.log)
	@mv $@.new $@

$(FLAT_FAULTS)/skew.txt: $(FLAT_INPUTS) checks/flat_skew.tcl $(LATE_LEAF)
	@mkdir -p $(@D)/skew
	@echo "fault       flat skew, a late leaf buffer in u_part6"
	@$(call flat_env,func,slow,constraints/ftnd_cluster/func.sdc,$(LATE_LEAF),$@.new,$(@D)/skew) \
	  $(call flat_run,checks/flat_skew.tcl,$(@D)/skew.log)
	@mv $@.new $@

$(IR)/ftnd_part_%_thin.done: $(IR_PART_INPUTS) $(PASS2_ACTIVITY) $(IR)/sram_%.txt $(THIN_GRID)
	$(call ir_stage,ftnd_part,$*,$(FLAT_PART)/level.odb,$(IR_PART_LIBS),constraints/ftnd_part/$*.sdc,\
	  $(FLAT_PART_SPEF),$(if $(filter func,$*),$(PASS2_ACTIVITY)),$(if $(filter shift,$*),shift_clk),\
	  $(IR)/sram_$*.txt,,$(THIN_GRID),_thin)
	@touch $@

# The clean sum is taken again beside the fault's, since the fault must
# also raise the partition's figures.
$(FLAT_FAULTS)/ir.txt: $(IR)/ftnd_part_func_thin.done $(IR)/ftnd_part_shift_thin.done $(IR_RESULTS) \
                       checks/ir_sum.py
	@echo "fault       ir sum, partition grid at ten times its resistance"
	@rm -rf $(FLAT_FAULTS)/ir $(FLAT_FAULTS)/ir_*.txt && mkdir -p $(FLAT_FAULTS)/ir
	@for mode in func shift; do \
	  cp -r $(IR)/ftnd_part_$${mode}_thin $(FLAT_FAULTS)/ir/ftnd_part_$$mode; \
	  cp -r $(IR)/ftnd_cluster_$$mode $(FLAT_FAULTS)/ir/ftnd_cluster_$$mode; \
	done
	@cp -r $(IR)/ftnd_part_func_average $(FLAT_FAULTS)/ir/
	@$(call ir_sum_run,$(IR),$(FLAT_FAULTS)/ir_clean.txt) > /dev/null || [ $$? -eq 1 ]
	@$(call ir_sum_run,$(FLAT_FAULTS)/ir,$(FLAT_FAULTS)/ir_fault.txt) > /dev/null || [ $$? -eq 1 ]
	@cat $(FLAT_FAULTS)/ir_fault.txt > $@.new
	@python3 checks/ir_sum.py compare --clean $(FLAT_FAULTS)/ir_clean.txt \
	  --fault $(FLAT_FAULTS)/ir_fault.txt >> $@.new
	@mv $@.new $@

POWER_FILES      := power.json fixed_power.json fixed.txt

$(FLAT_FAULTS)/load.txt: $(IR_RESULTS) checks/ir_sum.py
	@echo "fault       ir sum, pass-2 and average power of func swapped"
	@rm -rf $(FLAT_FAULTS)/load && mkdir -p $(FLAT_FAULTS)/load/ftnd_part_func_average
	@cp -r $(IR)/ftnd_part_func $(IR)/ftnd_part_shift $(IR)/ftnd_cluster_func $(IR)/ftnd_cluster_shift \
	  $(FLAT_FAULTS)/load/
	@for file in $(POWER_FILES); do \
	  cp $(IR)/ftnd_part_func/$$file $(FLAT_FAULTS)/load/ftnd_part_func_average/; \
	  cp $(IR)/ftnd_part_func_average/$$file $(FLAT_FAULTS)/load/ftnd_part_func/; \
	done
	@$(call ir_sum_run,$(FLAT_FAULTS)/load,$(FLAT_FAULTS)/load_sum.txt) > /dev/null || [ $$? -eq 1 ]
	@grep "func load verdict" $(FLAT_FAULTS)/load_sum.txt > $@.new
	@mv $@.new $@

# A release's own bound from rst_n to in_ready, cut to 100 ps from pin to
# pin, must fail that class alone.
SHORT_RESET      := $(FLAT_FAULTS)/short_reset_bound.tcl
RESET_FAULTS     := $(if $(FLAT_EXTRA_SDC),reset)

$(SHORT_RESET):
	@mkdir -p $(@D)
	@printf '%s\n' 'set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports in_ready]' \
	  'puts "fault: rst_n to in_ready bounded to 100 ps from pin to pin"' > $@

$(FLAT_FAULTS)/reset.txt: $(FLAT_INPUTS) checks/flat_timing.tcl $(SHORT_RESET)
	@mkdir -p $(@D)
	@echo "fault       flat timing, rst_n to in_ready within 100 ps"
	@$(call flat_env,func,slow,constraints/ftnd_cluster/func.sdc,$(SHORT_RESET),$@.new,$(@D)/reset) \
	  $(call flat_run,checks/flat_timing.tcl,$(@D)/reset.log)
	@grep -q "reset_in_ready *setup *-" $@.new && ! grep -q "reset_out_valid *setup *-" $@.new \
	  || { echo "fault       the short bound did not fail reset_in_ready alone, see $@.new"; exit 1; }
	@mv $@.new $@

# Each fault must be reported as a failure by its own check.
flat-faults: $(FLAT_FAULTS)/timing.txt $(FLAT_FAULTS)/skew.txt $(FLAT_FAULTS)/ir.txt \
             $(FLAT_FAULTS)/load.txt $(foreach check,$(RESET_FAULTS),$(FLAT_FAULTS)/$(check).txt)
	@for check in timing skew ir load $(RESET_FAULTS); do \
	  verdict=$$(grep -h "verdict" $(FLAT_FAULTS)/$$check.txt | tail -1); \
	  echo "fault       $$check: $$verdict"; \
	  echo "$$verdict" | grep -q FAIL || { echo "fault       $$check was not caught"; exit 1; }; \
	done
