# ============================================================================
# handoff.mk  Hand-off views of the partition and the cluster
# ============================================================================

.PHONY: handoff handoff-fault handoff-scan

HANDOFF_MODES        := func shift capture mbist
HANDOFF_THREADS      := 4

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# Release 1.1 is the partition's memory BIST ECO beside the cluster's 1.0
# layout, whose GDS is merged again and whose views are written again with
# the ECO's partition views. The cluster's 1.1 database is that layout read
# again with those views (12_eco1, the same DEF as 11_eco), which its
# sign-off hashed, so the flat checks may take either. RELEASE=1.0 hands off
# release 1.0 as it was signed off.
RELEASE              ?= 1.1

ifeq ($(RELEASE),1.0)
HANDOFF              := build/handoff
HANDOFF_PART_REPORT  ?= build/signoff/ftnd_part/report.json
HANDOFF_TOP_REPORT   ?= build/signoff/ftnd_cluster/report.json
HANDOFF_PART_RUN     := ftnd_part
HANDOFF_TOP_RUN      := ftnd_cluster
HANDOFF_PART_STAGE   := $(PART_FINAL)
HANDOFF_TOP_STAGE    := $(TOP_FINAL)
HANDOFF_PART_GDS     := $(PART)/ftnd_part.gds
HANDOFF_TOP_GDS      := $(TOP)/ftnd_cluster.gds
HANDOFF_PART_VIEWS   := $(PART_VIEW_DIR)
HANDOFF_TOP_VIEWS    := $(TOP)/views
HANDOFF_PART_SDC_DIR := $(PART)/handoff
HANDOFF_TOP_SDC_DIR  := $(TOP)/handoff
HANDOFF_SCAN_DIR     := $(SCAN_DIR)
HANDOFF_FLAT_PART     = $(FLAT_PART)
HANDOFF_FLAT_TOP      = $(FLAT_TOP)
HANDOFF_FLAT_STAGES   = $(FLAT_STAGES)
HANDOFF_FAULTS       := $(FAULTS)/handoff
else ifeq ($(RELEASE),1.1)
HANDOFF              := build/handoff_eco1
HANDOFF_PART_REPORT  ?= build/signoff/ftnd_part_eco1/report.json
HANDOFF_TOP_REPORT   ?= build/signoff/ftnd_cluster_eco1/report.json
HANDOFF_PART_RUN     := ftnd_part_eco1
HANDOFF_TOP_RUN      := ftnd_cluster_eco1
HANDOFF_PART_STAGE   := $(PART)/12_eco1
HANDOFF_TOP_STAGE    := $(TOP)/12_eco1
HANDOFF_PART_GDS     := $(PART)/ftnd_part_eco1.gds
HANDOFF_TOP_GDS      := $(TOP)/ftnd_cluster_eco1.gds
HANDOFF_PART_VIEWS   := $(PART)/views_eco1
HANDOFF_TOP_VIEWS    := $(TOP)/views_eco1
HANDOFF_PART_SDC_DIR := $(PART)/handoff_eco1
HANDOFF_TOP_SDC_DIR  := $(TOP)/handoff_eco1
HANDOFF_SCAN_DIR     := build/scan_eco1
HANDOFF_FLAT_PART    := $(FLAT)/levels/ftnd_part-12_eco1
HANDOFF_FLAT_TOP     := $(FLAT)/levels/ftnd_cluster-11_eco
HANDOFF_FLAT_STAGES  := 11_eco-12_eco1
HANDOFF_FAULTS       := $(FAULTS)/handoff_eco1
else ifneq ($(filter handoff handoff-fault,$(MAKECMDGOALS)),)
$(error RELEASE is $(RELEASE), and only releases 1.0 and 1.1 are handed off)
endif

HANDOFF_PART_LEF     := $(HANDOFF_PART_VIEWS)/ftnd_part.lef
HANDOFF_TOP_LEF      := $(HANDOFF_TOP_VIEWS)/ftnd_cluster.lef

# The IR figures and maps by the names that ir-sum writes
HANDOFF_IR_REPORT     = $(FLAT)/ir-$(HANDOFF_FLAT_STAGES).txt
handoff_ir_map        = $(FLAT)/ir-map-$(HANDOFF_FLAT_STAGES)-$(1).png

# ----------------------------------------------------------------------------
# Scan descriptions
# ----------------------------------------------------------------------------
# Release 1.1 takes the descriptions that the checks write with their 1.1
# settings, in a make of its own.
ifeq ($(RELEASE),1.0)
HANDOFF_SCAN         := scan-description $(HANDOFF_SCAN_DIR)/ftnd_part.scan \
                       $(HANDOFF_SCAN_DIR)/ftnd_cluster.scan
else
HANDOFF_SCAN         := handoff-scan
endif

handoff-scan:
	@$(MAKE) --no-print-directory scan-description $(filter-out SCAN_DIR=%,$(ECO1_CHECK_SETTINGS)) \
	  SCAN_DIR=$(HANDOFF_SCAN_DIR)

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

HANDOFF_PART_SDC     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PART_SDC_DIR)/ftnd_part_$(mode).sdc)
HANDOFF_TOP_SDC      := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP_SDC_DIR)/ftnd_cluster_$(mode).sdc)

$(HANDOFF_PART_SDC) $(HANDOFF_TOP_SDC): private THREADS = $(HANDOFF_THREADS)

$(HANDOFF_PART_SDC_DIR)/write_sdc.tcl $(HANDOFF_TOP_SDC_DIR)/write_sdc.tcl: flow/handoff.mk
	@$(shell mkdir -p $(@D))$(file >$@,$(handoff_sdc_script))

# The SPEF is the last file of the final stage and has no rule of its own,
# so a changed database writes the constraints again without starting the
# layout from here. The cluster is timed with the partition views of its
# release.
$(HANDOFF_PART_SDC_DIR)/ftnd_part_%.sdc: $(HANDOFF_PART_STAGE).spef constraints/ftnd_part/%.sdc \
                                         constraints/ftnd_part/common.sdc $(HANDOFF_PART_SDC_DIR)/write_sdc.tcl
	@echo "sdc         ftnd_part $*"
	@$(part_views) IN_DB=$(HANDOFF_PART_STAGE).odb IN_SPEF=$(HANDOFF_PART_STAGE).spef \
	  SDC_FILE=constraints/ftnd_part/$*.sdc OUT_SDC=$@ \
	  $(call layout_stage,$(HANDOFF_PART_SDC_DIR)/write_sdc.tcl,$(HANDOFF_PART_SDC_DIR)/$*.log)
	@grep -q "^create_clock" $@ || { echo "$@ has no clock"; rm -f $@; exit 1; }

$(HANDOFF_TOP_SDC_DIR)/ftnd_cluster_%.sdc: $(HANDOFF_TOP_STAGE).spef constraints/ftnd_cluster/%.sdc \
                                           constraints/ftnd_cluster/common.sdc $(HANDOFF_TOP_SDC_DIR)/write_sdc.tcl
	@echo "sdc         ftnd_cluster $*"
	@TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(HANDOFF_PART_VIEWS)/ftnd_part.lef" \
	  LIBS="$(SLOW_LIBS)" MACRO_LIBS=$(HANDOFF_PART_VIEWS)/ftnd_part_slow.lib \
	  IN_DB=$(HANDOFF_TOP_STAGE).odb IN_SPEF=$(HANDOFF_TOP_STAGE).spef \
	  SDC_FILE=constraints/ftnd_cluster/$*.sdc OUT_SDC=$@ \
	  $(call layout_stage,$(HANDOFF_TOP_SDC_DIR)/write_sdc.tcl,$(HANDOFF_TOP_SDC_DIR)/$*.log)
	@grep -q "^create_clock" $@ || { echo "$@ has no clock"; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Files of each level
# ----------------------------------------------------------------------------
# The written-back SDC loses the comments, so the constraint files go along
# as written, under their own paths, for the reasons of the exceptions.
HANDOFF_SOURCES      := common $(HANDOFF_MODES)

# $(1) level, $(2) PART or TOP, which picks the level's settings above
handoff_files         = $(1).gds=$(HANDOFF_$(2)_GDS) $(1).lef=$(HANDOFF_$(2)_LEF) \
                       $(foreach kind,def v spef,$(1).$(kind)=$(HANDOFF_$(2)_STAGE).$(kind)) \
                       $(foreach corner,slow typical fast,$(1)_$(corner).lib=$(HANDOFF_$(2)_VIEWS)/$(1)_$(corner).lib) \
                       $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc=$(HANDOFF_$(2)_SDC_DIR)/$(1)_$(mode).sdc) \
                       $(foreach file,$(HANDOFF_SOURCES),constraints/$(1)/$(file).sdc=constraints/$(1)/$(file).sdc) \
                       $(1).scan=$(HANDOFF_SCAN_DIR)/$(1).scan integration.rst=doc/integration.rst \
                       $(1)_ir.txt=$(HANDOFF_IR_REPORT) $(1)_signoff.json=$(HANDOFF_$(2)_REPORT)

# Which files the integrator reads for timing and which for the reasons
handoff_roles         = $(foreach mode,$(HANDOFF_MODES),--timing $(1)_$(mode).sdc) \
                       $(foreach file,$(HANDOFF_SOURCES),--reasons constraints/$(1)/$(file).sdc)

HANDOFF_PART_FILES    = $(call handoff_files,ftnd_part,PART)
HANDOFF_TOP_FILES     = $(call handoff_files,ftnd_cluster,TOP) \
                       $(foreach mode,func shift,ftnd_cluster_ir_$(mode).png=$(call handoff_ir_map,$(mode)))

# The IR figures count only if they were taken on the final databases.
HANDOFF_SAME          = --same $(HANDOFF_FLAT_PART)/level.def=$(HANDOFF_PART_STAGE).def \
                       --same $(HANDOFF_FLAT_TOP)/level.def=$(HANDOFF_TOP_STAGE).def

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Each level is held to its own whole sign-off run, and the partition also
# to the cluster's, which hashed the partition's GDS and views.
handoff: $(HANDOFF_SCAN) $(HANDOFF_PART_SDC) $(HANDOFF_TOP_SDC)
	@$(PIN) python3 flow/handoff.py collect --name ftnd_part --report-name $(HANDOFF_PART_RUN) \
	  --release $(RELEASE) --out $(HANDOFF)/ftnd_part \
	  --report $(HANDOFF_PART_REPORT) --report $(HANDOFF_TOP_REPORT) $(HANDOFF_SAME) \
	  --ir-report ftnd_part_ir.txt $(call handoff_roles,ftnd_part) $(HANDOFF_PART_FILES)
	@$(PIN) python3 flow/handoff.py collect --name ftnd_cluster --report-name $(HANDOFF_TOP_RUN) \
	  --release $(RELEASE) --out $(HANDOFF)/ftnd_cluster \
	  --report $(HANDOFF_TOP_REPORT) $(HANDOFF_SAME) \
	  --ir-report ftnd_cluster_ir.txt $(call handoff_roles,ftnd_cluster) $(HANDOFF_TOP_FILES)

# ----------------------------------------------------------------------------
# Hand-off seen to fail
# ----------------------------------------------------------------------------
# Copies of the partition's report, one with the GDS hash changed and one
# with its verdict OPEN, a report that is missing, and a copy of the
# cluster's abstract with its keep-out obstructed below M8 must each stop
# the hand-off of their level with their reason.

# $(1) fault, $(2) the line that names it, $(3) the settings that bring it
# in, $(4) the level that must not be handed off
define handoff_fault_run
	@echo "fault       handoff $(1)"
	@rm -rf $(HANDOFF_FAULTS)/$(1)
	@$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_FAULTS)/$(1) $(3) > $(HANDOFF_FAULTS)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -h "$(2)" $(HANDOFF_FAULTS)/$(1).log | head -2; \
	  if [ $$status -eq 0 ] || ! grep -q "$(4): FAIL, nothing handed off" $(HANDOFF_FAULTS)/$(1).log || \
	     ! grep -q "$(2)" $(HANDOFF_FAULTS)/$(1).log || [ -e $(HANDOFF_FAULTS)/$(1)/$(4) ]; then \
	    echo "fault       handoff $(1) was not found, see $(HANDOFF_FAULTS)/$(1).log"; exit 1; \
	  fi
	@rm -rf $(HANDOFF_FAULTS)/$(1)
endef

HANDOFF_GDS_FAULT    := $(HANDOFF_FAULTS)/gds_hash.json
HANDOFF_OPEN_FAULT   := $(HANDOFF_FAULTS)/verdict.json
HANDOFF_NO_REPORT    := $(HANDOFF_FAULTS)/missing.json
HANDOFF_KEEPOUT_LEF  := $(HANDOFF_FAULTS)/keepout.lef

handoff-fault:
	@mkdir -p $(HANDOFF_FAULTS)
	@python3 flow/handoff.py fault --report $(HANDOFF_PART_REPORT) --out $(HANDOFF_GDS_FAULT) \
	  --input $(HANDOFF_PART_GDS)
	@python3 flow/handoff.py fault --report $(HANDOFF_PART_REPORT) --out $(HANDOFF_OPEN_FAULT) \
	  --verdict OPEN
	@python3 flow/handoff.py fault --lef $(HANDOFF_TOP_LEF) --def $(HANDOFF_TOP_STAGE).def \
	  --out $(HANDOFF_KEEPOUT_LEF)
	$(call handoff_fault_run,gds_hash,ftnd_part.gds ($(HANDOFF_PART_GDS)) is not the file,HANDOFF_PART_REPORT=$(HANDOFF_GDS_FAULT),ftnd_part)
	$(call handoff_fault_run,verdict,says OPEN,HANDOFF_PART_REPORT=$(HANDOFF_OPEN_FAULT),ftnd_part)
	@rm -f $(HANDOFF_NO_REPORT)
	$(call handoff_fault_run,missing,no sign-off report,HANDOFF_PART_REPORT=$(HANDOFF_NO_REPORT),ftnd_part)
	$(call handoff_fault_run,keepout,obstructs the DEF's keep-out on,HANDOFF_TOP_LEF=$(HANDOFF_KEEPOUT_LEF),ftnd_cluster)
	@echo "handoff-fault: the hand-off failed on each fault"
