# ============================================================================
# handoff.mk  Hand-off views of the partition and the cluster
# ============================================================================

.PHONY: handoff handoff-fault

HANDOFF             := build/handoff
HANDOFF_MODES       := func shift capture mbist
HANDOFF_THREADS     := 4
HANDOFF_PART_REPORT ?= build/signoff/ftnd_part/report.json
HANDOFF_TOP_REPORT  ?= build/signoff/ftnd_cluster/report.json
SCAN_DESCRIPTIONS   := build/scan/ftnd_part.scan build/scan/ftnd_cluster.scan

# The IR figures and maps by the names that ir-sum writes
HANDOFF_IR_REPORT    = $(FLAT)/ir-$(FLAT_STAGES).txt
handoff_ir_map       = $(FLAT)/ir-map-$(FLAT_STAGES)-$(1).png

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------
# The mode files source common files and the sign-off command's helper, and
# count port budgets from the mean clock arrival. The timer reads each mode
# on the final database and writes it back as plain commands, so every
# hand-off SDC stands alone. They are written as the views are, with
# abstract_view set, so no driving cell stands on the inputs.
define handoff_sdc_script
source flow/platform.tcl
read_db $$::env(IN_DB)
set abstract_view 1
set ::clock_tree_built 1
read_sdc $$::env(SDC_FILE)
read_spef $$::env(IN_SPEF)
write_sdc -no_timestamp $$::env(OUT_SDC)
endef

HANDOFF_PART_SDC    := $(foreach mode,$(HANDOFF_MODES),$(PART)/handoff/ftnd_part_$(mode).sdc)
HANDOFF_TOP_SDC     := $(foreach mode,$(HANDOFF_MODES),$(TOP)/handoff/ftnd_cluster_$(mode).sdc)

$(HANDOFF_PART_SDC) $(HANDOFF_TOP_SDC): private THREADS = $(HANDOFF_THREADS)

$(PART)/handoff/write_sdc.tcl $(TOP)/handoff/write_sdc.tcl: flow/handoff.mk
	@$(shell mkdir -p $(@D))$(file >$@,$(handoff_sdc_script))

# The SPEF is the last file of the final stage and has no rule of its own,
# so a changed database writes the constraints again without starting the
# layout from here.
$(PART)/handoff/ftnd_part_%.sdc: $(PART_FINAL).spef constraints/ftnd_part/%.sdc \
                                 constraints/ftnd_part/common.sdc $(PART)/handoff/write_sdc.tcl
	@echo "sdc         ftnd_part $*"
	@$(part_views) IN_DB=$(PART_FINAL).odb IN_SPEF=$(PART_FINAL).spef \
	  SDC_FILE=constraints/ftnd_part/$*.sdc OUT_SDC=$@ \
	  $(call layout_stage,$(PART)/handoff/write_sdc.tcl,$(PART)/handoff/$*.log)
	@grep -q "^create_clock" $@ || { echo "$@ has no clock"; rm -f $@; exit 1; }

$(TOP)/handoff/ftnd_cluster_%.sdc: $(TOP_FINAL).spef constraints/ftnd_cluster/%.sdc \
                                   constraints/ftnd_cluster/common.sdc $(TOP)/handoff/write_sdc.tcl
	@echo "sdc         ftnd_cluster $*"
	@TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(PART_VIEW_DIR)/ftnd_part.lef" \
	  LIBS="$(SLOW_LIBS)" MACRO_LIBS=$(PART_VIEW_DIR)/ftnd_part_slow.lib \
	  IN_DB=$(TOP_FINAL).odb IN_SPEF=$(TOP_FINAL).spef \
	  SDC_FILE=constraints/ftnd_cluster/$*.sdc OUT_SDC=$@ \
	  $(call layout_stage,$(TOP)/handoff/write_sdc.tcl,$(TOP)/handoff/$*.log)
	@grep -q "^create_clock" $@ || { echo "$@ has no clock"; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Files of each level
# ----------------------------------------------------------------------------
# $(1) level, $(2) its final stage, $(3) its views, $(4) its sign-off report
handoff_files       = $(1).gds=$(dir $(2))$(1).gds $(1).def=$(2).def $(1).v=$(2).v \
                      $(1).spef=$(2).spef $(1).lef=$(3)/$(1).lef \
                      $(foreach corner,slow typical fast,$(1)_$(corner).lib=$(3)/$(1)_$(corner).lib) \
                      $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc=$(dir $(2))handoff/$(1)_$(mode).sdc) \
                      $(1).scan=build/scan/$(1).scan integration.rst=doc/integration.rst \
                      $(1)_ir.txt=$(HANDOFF_IR_REPORT) $(1)_signoff.json=$(4)

HANDOFF_PART_FILES   = $(call handoff_files,ftnd_part,$(PART_FINAL),$(PART_VIEW_DIR),$(HANDOFF_PART_REPORT))
HANDOFF_TOP_FILES    = $(call handoff_files,ftnd_cluster,$(TOP_FINAL),$(TOP)/views,$(HANDOFF_TOP_REPORT)) \
                       $(foreach mode,func shift,ftnd_cluster_ir_$(mode).png=$(call handoff_ir_map,$(mode)))

# The IR figures count only if they were taken on the final databases.
HANDOFF_SAME         = --same $(FLAT_PART)/level.def=$(PART_FINAL).def \
                       --same $(FLAT_TOP)/level.def=$(TOP_FINAL).def

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Each level is held to its own whole sign-off run, and the partition also
# to the cluster's, which hashed the partition's GDS and views.
handoff: scan-description $(SCAN_DESCRIPTIONS) $(HANDOFF_PART_SDC) $(HANDOFF_TOP_SDC)
	@$(PIN) python3 flow/handoff.py collect --name ftnd_part --out $(HANDOFF)/ftnd_part \
	  --report $(HANDOFF_PART_REPORT) --report $(HANDOFF_TOP_REPORT) $(HANDOFF_SAME) \
	  --ir-report ftnd_part_ir.txt $(HANDOFF_PART_FILES)
	@$(PIN) python3 flow/handoff.py collect --name ftnd_cluster --out $(HANDOFF)/ftnd_cluster \
	  --report $(HANDOFF_TOP_REPORT) $(HANDOFF_SAME) --ir-report ftnd_cluster_ir.txt $(HANDOFF_TOP_FILES)

# ----------------------------------------------------------------------------
# Hand-off seen to fail
# ----------------------------------------------------------------------------
# Copies of the partition's report, one with the GDS hash changed and one
# with its verdict OPEN, and a report that is missing must each stop the
# hand-off with their reason.
HANDOFF_FAULTS      := $(FAULTS)/handoff

# $(1) fault, $(2) the line that names it
define handoff_fault_run
	@echo "fault       handoff $(1)"
	@rm -rf $(HANDOFF_FAULTS)/$(1)
	@$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_FAULTS)/$(1) \
	  HANDOFF_PART_REPORT=$(HANDOFF_FAULTS)/$(1).json > $(HANDOFF_FAULTS)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -h "$(2)" $(HANDOFF_FAULTS)/$(1).log | head -2; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL, nothing handed off" $(HANDOFF_FAULTS)/$(1).log || \
	     ! grep -q "$(2)" $(HANDOFF_FAULTS)/$(1).log || [ -e $(HANDOFF_FAULTS)/$(1)/ftnd_part ]; then \
	    echo "fault       handoff $(1) was not found, see $(HANDOFF_FAULTS)/$(1).log"; exit 1; \
	  fi
endef

handoff-fault:
	@mkdir -p $(HANDOFF_FAULTS)
	@python3 flow/handoff.py fault --report $(HANDOFF_PART_REPORT) --out $(HANDOFF_FAULTS)/gds_hash.json \
	  --input $(PART)/ftnd_part.gds
	@python3 flow/handoff.py fault --report $(HANDOFF_PART_REPORT) --out $(HANDOFF_FAULTS)/verdict.json \
	  --verdict OPEN
	$(call handoff_fault_run,gds_hash,ftnd_part.gds ($(PART)/ftnd_part.gds) is not the file)
	$(call handoff_fault_run,verdict,says OPEN)
	@rm -f $(HANDOFF_FAULTS)/missing.json
	$(call handoff_fault_run,missing,no sign-off report)
	@echo "handoff-fault: the hand-off failed on each fault"
