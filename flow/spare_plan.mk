# ============================================================================
# spare_plan.mk  Trial of the port gates from spares
# ============================================================================

.PHONY: spare-port-plan

SPARE_PLAN_CPUS    ?= 0-3
SPARE_PLAN_THREADS ?= 4
SPARE_PLAN_RUNS    := runs/spare
SPARE12_PLAN_LEF   :=
SPARE22_PLAN_LEF    = $(GRADE_SLVT_LEF)

# The spare databases are inputs, never rebuilt here: the trial only reads
# them and writes no database.
# $(1) release tag (12 or 22)
define spare_plan
	@echo "plan        ftnd_cluster $(SPARE$(1)_NAME)"
	@for file in $(SPARE$(1)_TOP)/14_spare.odb $(SPARE$(1)_TOP)/14_spare.spef \
	             $(SPARE$(1)_PART_VIEWS)/ftnd_part_slow.lib $(SPARE$(1)_PART_VIEWS)/ftnd_part_fast.lib; do \
	  test -e $$file || { echo "plan: $$file is missing"; exit 1; }; done
	@mkdir -p $(SPARE_PLAN_RUNS) $(SPARE$(1)_DIR)/port_plan
	@$(SPARE$(1)_PERIOD) TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
	  MACRO_LEFS="$(SPARE$(1)_PART_VIEWS)/ftnd_part.lef" GRADE_LEF="$(SPARE$(1)_PLAN_LEF)" \
	  SLOW_LIBS="$(SPARE$(1)_SLOW)" FAST_LIBS="$(SPARE$(1)_FAST)" \
	  PART_SLOW_LIB=$(SPARE$(1)_PART_VIEWS)/ftnd_part_slow.lib \
	  PART_FAST_LIB=$(SPARE$(1)_PART_VIEWS)/ftnd_part_fast.lib \
	  IN_DB=$(SPARE$(1)_TOP)/14_spare.odb IN_SPEF=$(SPARE$(1)_TOP)/14_spare.spef \
	  SDC_FILE=constraints/ftnd_cluster/func.sdc SITES_FILE=$(SPARE_SITES_TOP) RELEASE=$(SPARE$(1)_NAME) \
	  SCRATCH_DIR=$(SPARE$(1)_DIR)/port_plan OUT_REPORT=$(SPARE_PLAN_RUNS)/port_plan_$(SPARE$(1)_NAME).txt \
	  taskset -c $(SPARE_PLAN_CPUS) $(PNR) -no_init -no_splash -exit -threads $(SPARE_PLAN_THREADS) \
	  -log $(SPARE$(1)_DIR)/port_plan/plan.log flow/spare_port_plan.tcl > /dev/null \
	  || { tail -20 $(SPARE$(1)_DIR)/port_plan/plan.log; exit 1; }
endef

spare-port-plan:
	$(call spare_plan,12)
	$(call spare_plan,22)
