# ============================================================================
# handoff.mk  Hand-off views of the partition and the cluster
# ============================================================================

.PHONY: handoff handoff-release handoff-fault handoff-scan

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
# release 1.0 as it was signed off. RELEASE=2.1 hands off the 1.1 GHz grade
# from its own build and sign-off runs, never from those of release 1.1.
# Releases 1.2 and 2.2 are 1.1 and 2.1 with the spare groups, releases 1.3
# and 2.3 their clusters with the ports in reset, releases 1.4 and 2.4 those
# with the BIST status held in tck, and 1.4 is the default of
# handoff-release and handoff-fault.
RELEASE              ?= 1.4

# Releases 1.0 and 1.1 run at the constraints' own 1000 ps on LVT and RVT
# cells, and their manifests name no grade.
HANDOFF_FLAT          = $(FLAT)
HANDOFF_PERIOD       :=
HANDOFF_VT_TAGS      :=
HANDOFF_GRADE        :=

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
HANDOFF_CHECKS        = $(ECO1_CHECK_SETTINGS)
HANDOFF_FLAT_PART    := $(FLAT)/levels/ftnd_part-12_eco1
HANDOFF_FLAT_TOP     := $(FLAT)/levels/ftnd_cluster-11_eco
HANDOFF_FLAT_STAGES  := 11_eco-12_eco1
HANDOFF_FAULTS       := $(FAULTS)/handoff_eco1
else ifeq ($(RELEASE),2.1)
HANDOFF              := build/handoff_1100
HANDOFF_PART_REPORT  ?= build/signoff/ftnd_part_1100/report.json
HANDOFF_TOP_REPORT   ?= build/signoff/ftnd_cluster_1100/report.json
HANDOFF_PART_RUN     := ftnd_part_1100
HANDOFF_TOP_RUN      := ftnd_cluster_1100
HANDOFF_PART_STAGE   := build/g1100/ftnd_part/13_final
HANDOFF_TOP_STAGE    := build/g1100/ftnd_cluster/13_final
HANDOFF_PART_GDS     := build/g1100/ftnd_part/ftnd_part_1100.gds
HANDOFF_TOP_GDS      := build/g1100/ftnd_cluster/ftnd_cluster_1100.gds
HANDOFF_PART_VIEWS   := build/g1100/ftnd_part/views
HANDOFF_TOP_VIEWS    := build/g1100/ftnd_cluster/views
HANDOFF_PART_SDC_DIR := build/g1100/ftnd_part/handoff
HANDOFF_TOP_SDC_DIR  := build/g1100/ftnd_cluster/handoff
HANDOFF_SCAN_DIR     := build/scan_1100
# Only the settings that the scan descriptions read. The checks' VT_TAGS
# would change the stamps of release 1.0's stages, on which the grade's
# final databases depend, and start the layout again.
HANDOFF_CHECKS       := CHECK_PART_DIR=build/g1100/ftnd_part CHECK_TOP_DIR=build/g1100/ftnd_cluster \
                        CHECK_PART_STAGE=13_final CHECK_TOP_STAGE=13_final \
                        CHECK_PART_LEF=build/g1100/ftnd_part/views/ftnd_part.lef
HANDOFF_FLAT         := build/flat_1100
HANDOFF_FLAT_PART    := $(HANDOFF_FLAT)/levels/ftnd_part-13_final
HANDOFF_FLAT_TOP     := $(HANDOFF_FLAT)/levels/ftnd_cluster-13_final
HANDOFF_FLAT_STAGES  := 13_final-13_final
HANDOFF_FAULTS       := $(FAULTS)/handoff_1100
HANDOFF_PERIOD        = $(GRADE1100_PERIOD_PS)
HANDOFF_VT_TAGS      := L R SL
HANDOFF_GRADE        := 1.1 GHz
else ifeq ($(RELEASE),1.2)
HANDOFF              := build/handoff_spare12
HANDOFF_PART_REPORT  ?= build/signoff/ftnd_part_spare/report.json
HANDOFF_TOP_REPORT   ?= build/signoff/ftnd_cluster_spare/report.json
HANDOFF_PART_RUN     := ftnd_part_spare
HANDOFF_TOP_RUN      := ftnd_cluster_spare
HANDOFF_PART_STAGE   := build/spare12/ftnd_part/14_spare
HANDOFF_TOP_STAGE    := build/spare12/ftnd_cluster/14_spare
HANDOFF_PART_GDS     := build/spare12/ftnd_part/ftnd_part_spare.gds
HANDOFF_TOP_GDS      := build/spare12/ftnd_cluster/ftnd_cluster_spare.gds
HANDOFF_PART_VIEWS   := build/spare12/ftnd_part/views
HANDOFF_TOP_VIEWS    := build/spare12/ftnd_cluster/views
HANDOFF_PART_SDC_DIR := build/spare12/ftnd_part/handoff
HANDOFF_TOP_SDC_DIR  := build/spare12/ftnd_cluster/handoff
HANDOFF_SCAN_DIR     := build/scan_spare12
HANDOFF_CHECKS        = $(SPARE12_CHECK_SETTINGS)
HANDOFF_FLAT         := build/flat_spare12
HANDOFF_FLAT_PART    := $(HANDOFF_FLAT)/levels/ftnd_part-14_spare
HANDOFF_FLAT_TOP     := $(HANDOFF_FLAT)/levels/ftnd_cluster-14_spare
HANDOFF_FLAT_STAGES  := 14_spare-14_spare
HANDOFF_FAULTS       := $(FAULTS)/handoff_spare12
else ifeq ($(RELEASE),2.2)
HANDOFF              := build/handoff_spare22
HANDOFF_PART_REPORT  ?= build/signoff/ftnd_part_1100_spare/report.json
HANDOFF_TOP_REPORT   ?= build/signoff/ftnd_cluster_1100_spare/report.json
HANDOFF_PART_RUN     := ftnd_part_1100_spare
HANDOFF_TOP_RUN      := ftnd_cluster_1100_spare
HANDOFF_PART_STAGE   := build/spare22/ftnd_part/14_spare
HANDOFF_TOP_STAGE    := build/spare22/ftnd_cluster/14_spare
HANDOFF_PART_GDS     := build/spare22/ftnd_part/ftnd_part_spare.gds
HANDOFF_TOP_GDS      := build/spare22/ftnd_cluster/ftnd_cluster_spare.gds
HANDOFF_PART_VIEWS   := build/spare22/ftnd_part/views
HANDOFF_TOP_VIEWS    := build/spare22/ftnd_cluster/views
HANDOFF_PART_SDC_DIR := build/spare22/ftnd_part/handoff
HANDOFF_TOP_SDC_DIR  := build/spare22/ftnd_cluster/handoff
HANDOFF_SCAN_DIR     := build/scan_spare22
HANDOFF_CHECKS       := CHECK_PART_DIR=build/spare22/ftnd_part CHECK_TOP_DIR=build/spare22/ftnd_cluster \
                        CHECK_PART_STAGE=14_spare CHECK_TOP_STAGE=14_spare \
                        CHECK_PART_LEF=build/spare22/ftnd_part/views/ftnd_part.lef
HANDOFF_FLAT         := build/flat_spare22
HANDOFF_FLAT_PART    := $(HANDOFF_FLAT)/levels/ftnd_part-14_spare
HANDOFF_FLAT_TOP     := $(HANDOFF_FLAT)/levels/ftnd_cluster-14_spare
HANDOFF_FLAT_STAGES  := 14_spare-14_spare
HANDOFF_FAULTS       := $(FAULTS)/handoff_spare22
HANDOFF_PERIOD        = $(GRADE1100_PERIOD_PS)
HANDOFF_VT_TAGS      := L R SL
HANDOFF_GRADE        := 1.1 GHz
else ifeq ($(RELEASE),1.3)
HANDOFF              := build/handoff_portfix13
HANDOFF_PART_REPORT  ?= build/signoff/ftnd_part_spare/report.json
HANDOFF_TOP_REPORT   ?= build/signoff/ftnd_cluster_portfix/report.json
HANDOFF_PART_RUN     := ftnd_part_spare
HANDOFF_TOP_RUN      := ftnd_cluster_portfix
HANDOFF_PART_STAGE   := build/spare12/ftnd_part/14_spare
HANDOFF_TOP_STAGE    := build/portfix13/ftnd_cluster/15_portfix
HANDOFF_PART_GDS     := build/spare12/ftnd_part/ftnd_part_spare.gds
HANDOFF_TOP_GDS      := build/portfix13/ftnd_cluster/ftnd_cluster_portfix.gds
HANDOFF_PART_VIEWS   := build/spare12/ftnd_part/views
HANDOFF_TOP_VIEWS    := build/portfix13/ftnd_cluster/views
HANDOFF_PART_SDC_DIR := build/spare12/ftnd_part/handoff
HANDOFF_TOP_SDC_DIR  := build/portfix13/ftnd_cluster/handoff
HANDOFF_SCAN_DIR     := build/scan_portfix13
HANDOFF_CHECKS        = $(PORTFIX13_CHECK_SETTINGS)
HANDOFF_FLAT         := build/flat_portfix13
HANDOFF_FLAT_PART    := $(HANDOFF_FLAT)/levels/ftnd_part-14_spare
HANDOFF_FLAT_TOP     := $(HANDOFF_FLAT)/levels/ftnd_cluster-15_portfix
HANDOFF_FLAT_STAGES  := 15_portfix-14_spare
HANDOFF_FAULTS       := $(FAULTS)/handoff_portfix13
HANDOFF_TOP_EXTRA_SDC := constraints/portfix/ftnd_cluster.sdc
else ifeq ($(RELEASE),2.3)
HANDOFF              := build/handoff_portfix23
HANDOFF_PART_REPORT  ?= build/signoff/ftnd_part_1100_spare/report.json
HANDOFF_TOP_REPORT   ?= build/signoff/ftnd_cluster_1100_portfix/report.json
HANDOFF_PART_RUN     := ftnd_part_1100_spare
HANDOFF_TOP_RUN      := ftnd_cluster_1100_portfix
HANDOFF_PART_STAGE   := build/spare22/ftnd_part/14_spare
HANDOFF_TOP_STAGE    := build/portfix23/ftnd_cluster/15_portfix
HANDOFF_PART_GDS     := build/spare22/ftnd_part/ftnd_part_spare.gds
HANDOFF_TOP_GDS      := build/portfix23/ftnd_cluster/ftnd_cluster_portfix.gds
HANDOFF_PART_VIEWS   := build/spare22/ftnd_part/views
HANDOFF_TOP_VIEWS    := build/portfix23/ftnd_cluster/views
HANDOFF_PART_SDC_DIR := build/spare22/ftnd_part/handoff
HANDOFF_TOP_SDC_DIR  := build/portfix23/ftnd_cluster/handoff
HANDOFF_SCAN_DIR     := build/scan_portfix23
HANDOFF_CHECKS       := CHECK_PART_DIR=build/spare22/ftnd_part CHECK_TOP_DIR=build/portfix23/ftnd_cluster \
                        CHECK_PART_STAGE=14_spare CHECK_TOP_STAGE=15_portfix \
                        CHECK_PART_LEF=build/spare22/ftnd_part/views/ftnd_part.lef
HANDOFF_FLAT         := build/flat_portfix23
HANDOFF_FLAT_PART    := $(HANDOFF_FLAT)/levels/ftnd_part-14_spare
HANDOFF_FLAT_TOP     := $(HANDOFF_FLAT)/levels/ftnd_cluster-15_portfix
HANDOFF_FLAT_STAGES  := 15_portfix-14_spare
HANDOFF_FAULTS       := $(FAULTS)/handoff_portfix23
HANDOFF_PERIOD        = $(GRADE1100_PERIOD_PS)
HANDOFF_VT_TAGS      := L R SL
HANDOFF_GRADE        := 1.1 GHz
HANDOFF_TOP_EXTRA_SDC := constraints/portfix/ftnd_cluster.sdc
else ifeq ($(RELEASE),1.4)
HANDOFF              := build/handoff_bistfix14
HANDOFF_PART_REPORT  ?= build/signoff/ftnd_part_spare/report.json
HANDOFF_TOP_REPORT   ?= build/signoff/ftnd_cluster_bistfix/report.json
HANDOFF_PART_RUN     := ftnd_part_spare
HANDOFF_TOP_RUN      := ftnd_cluster_bistfix
HANDOFF_PART_STAGE   := build/spare12/ftnd_part/14_spare
HANDOFF_TOP_STAGE    := build/bistfix14/ftnd_cluster/16_bistfix
HANDOFF_PART_GDS     := build/spare12/ftnd_part/ftnd_part_spare.gds
HANDOFF_TOP_GDS      := build/bistfix14/ftnd_cluster/ftnd_cluster_bistfix.gds
HANDOFF_PART_VIEWS   := build/spare12/ftnd_part/views
HANDOFF_TOP_VIEWS    := build/bistfix14/ftnd_cluster/views
HANDOFF_PART_SDC_DIR := build/spare12/ftnd_part/handoff
HANDOFF_TOP_SDC_DIR  := build/bistfix14/ftnd_cluster/handoff
HANDOFF_SCAN_DIR     := build/scan_bistfix14
HANDOFF_CHECKS        = $(BISTFIX14_CHECK_SETTINGS)
HANDOFF_FLAT         := build/flat_bistfix14
HANDOFF_FLAT_PART    := $(HANDOFF_FLAT)/levels/ftnd_part-14_spare
HANDOFF_FLAT_TOP     := $(HANDOFF_FLAT)/levels/ftnd_cluster-16_bistfix
HANDOFF_FLAT_STAGES  := 16_bistfix-14_spare
HANDOFF_FAULTS       := $(FAULTS)/handoff_bistfix14
HANDOFF_TOP_EXTRA_SDC := constraints/portfix/ftnd_cluster.sdc
else ifeq ($(RELEASE),2.4)
HANDOFF              := build/handoff_bistfix24
HANDOFF_PART_REPORT  ?= build/signoff/ftnd_part_1100_spare/report.json
HANDOFF_TOP_REPORT   ?= build/signoff/ftnd_cluster_1100_bistfix/report.json
HANDOFF_PART_RUN     := ftnd_part_1100_spare
HANDOFF_TOP_RUN      := ftnd_cluster_1100_bistfix
HANDOFF_PART_STAGE   := build/spare22/ftnd_part/14_spare
HANDOFF_TOP_STAGE    := build/bistfix24/ftnd_cluster/16_bistfix
HANDOFF_PART_GDS     := build/spare22/ftnd_part/ftnd_part_spare.gds
HANDOFF_TOP_GDS      := build/bistfix24/ftnd_cluster/ftnd_cluster_bistfix.gds
HANDOFF_PART_VIEWS   := build/spare22/ftnd_part/views
HANDOFF_TOP_VIEWS    := build/bistfix24/ftnd_cluster/views
HANDOFF_PART_SDC_DIR := build/spare22/ftnd_part/handoff
HANDOFF_TOP_SDC_DIR  := build/bistfix24/ftnd_cluster/handoff
HANDOFF_SCAN_DIR     := build/scan_bistfix24
HANDOFF_CHECKS       := CHECK_PART_DIR=build/spare22/ftnd_part CHECK_TOP_DIR=build/bistfix24/ftnd_cluster \
                        CHECK_PART_STAGE=14_spare CHECK_TOP_STAGE=16_bistfix \
                        CHECK_PART_LEF=build/spare22/ftnd_part/views/ftnd_part.lef
HANDOFF_FLAT         := build/flat_bistfix24
HANDOFF_FLAT_PART    := $(HANDOFF_FLAT)/levels/ftnd_part-14_spare
HANDOFF_FLAT_TOP     := $(HANDOFF_FLAT)/levels/ftnd_cluster-16_bistfix
HANDOFF_FLAT_STAGES  := 16_bistfix-14_spare
HANDOFF_FAULTS       := $(FAULTS)/handoff_bistfix24
HANDOFF_PERIOD        = $(GRADE1100_PERIOD_PS)
HANDOFF_VT_TAGS      := L R SL
HANDOFF_GRADE        := 1.1 GHz
HANDOFF_TOP_EXTRA_SDC := constraints/portfix/ftnd_cluster.sdc
else ifneq ($(filter handoff handoff-release handoff-fault,$(MAKECMDGOALS)),)
$(error RELEASE is $(RELEASE), and only releases 1.0, 1.1, 1.2, 1.3, 1.4, 2.1, 2.2, 2.3 and 2.4 are handed off)
endif

# Releases 1.3 to 2.4 add their own constraints of the cluster to every
# mode, read after the mode's file.
HANDOFF_TOP_EXTRA_SDC ?=

HANDOFF_PART_LEF     := $(HANDOFF_PART_VIEWS)/ftnd_part.lef
HANDOFF_TOP_LEF      := $(HANDOFF_TOP_VIEWS)/ftnd_cluster.lef

# The IR figures and maps by the names that ir-sum writes
HANDOFF_IR_REPORT     = $(HANDOFF_FLAT)/ir-$(HANDOFF_FLAT_STAGES).txt
handoff_ir_map        = $(HANDOFF_FLAT)/ir-map-$(HANDOFF_FLAT_STAGES)-$(1).png

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# The manifest of a grade names it, with its integration conditions as the
# integration notes give them in sections 2 and 5.5.
HANDOFF_GRADE_LINE    = $(HANDOFF_GRADE), under the integration conditions below (Integration \
                        Notes, sections 2 and 5.5)
HANDOFF_CONDITIONS   := shift function capture axi tap bist
condition_shift      := clk at 1.0 GHz from the rise of scan_en until the internal scan enable \
                        has switched back after its fall, on the 9th clk edge after the last \
                        shift pulse, so that the shift clocks run at 250 MHz, 1 ns apart
condition_function   := clk at up to 1.101 GHz (0.908 ns) in functional operation and memory BIST
condition_capture    := capture pulses at up to 1.1 GHz, timed at 0.908 ns, with clk changed to \
                        1.1 GHz only between the 9th and the 17th clk edge after the last shift \
                        pulse, while all clock gates are closed
condition_axi        := axi_clk at 550.7 MHz (1.816 ns), clk divided by 2, each rising edge on a \
                        rising edge of clk
condition_tap        := TAP unchanged, tck at most 50 MHz
condition_bist       := memory BIST polled through the TAP shows done first 2,941 clk cycles of \
                        0.908 ns after the Update-DR of MBIST_CTRL, with the TAP sequence unchanged

# The clocks that the written constraints must give, in ps. Shift keeps
# release 1.0's clk and shift clocks.
HANDOFF_CLOCKS        = $(foreach mode,func capture mbist,ftnd_part_$(mode).sdc:clk=$(HANDOFF_PERIOD) \
                          ftnd_cluster_$(mode).sdc:clk=$(HANDOFF_PERIOD) \
                          ftnd_cluster_$(mode).sdc:axi_clk=$(shell expr 2 \* $(HANDOFF_PERIOD))) \
                        ftnd_part_shift.sdc:shift_clk=4000 ftnd_cluster_shift.sdc:clk=1000

# $(1) level
handoff_grade         = $(if $(HANDOFF_GRADE), --grade "$(HANDOFF_GRADE_LINE)" \
                          $(foreach condition,$(HANDOFF_CONDITIONS),--condition "$(condition_$(condition))") \
                          --variable FTND_CLK_PERIOD=$(HANDOFF_PERIOD) \
                          $(addprefix --clock ,$(filter $(1)_%,$(HANDOFF_CLOCKS))))

# ----------------------------------------------------------------------------
# Scan descriptions
# ----------------------------------------------------------------------------
# Releases 1.1 and 2.1 take the descriptions that the checks write with
# their own settings, in a make of its own.
ifeq ($(RELEASE),1.0)
HANDOFF_SCAN         := scan-description $(HANDOFF_SCAN_DIR)/ftnd_part.scan \
                       $(HANDOFF_SCAN_DIR)/ftnd_cluster.scan
else
HANDOFF_SCAN         := handoff-scan
endif

handoff-scan:
	@$(MAKE) --no-print-directory scan-description $(filter-out SCAN_DIR=%,$(HANDOFF_CHECKS)) \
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
foreach sdc $$::env(SDC_FILE) {
  read_sdc $$sdc
}
read_spef $$::env(IN_SPEF)
write_sdc -no_timestamp $$::env(OUT_SDC)
endef

HANDOFF_PART_SDC     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PART_SDC_DIR)/ftnd_part_$(mode).sdc)
HANDOFF_TOP_SDC      := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP_SDC_DIR)/ftnd_cluster_$(mode).sdc)

$(HANDOFF_PART_SDC) $(HANDOFF_TOP_SDC): private THREADS = $(HANDOFF_THREADS)

# A grade reads its clk period from the environment, and its databases hold
# SLVT cells, which the timer must have views of.
handoff_clock         = $(if $(HANDOFF_PERIOD),FTND_CLK_PERIOD=$(HANDOFF_PERIOD) )
ifneq ($(HANDOFF_VT_TAGS),)
$(HANDOFF_PART_SDC) $(HANDOFF_TOP_SDC): private VT_TAGS := $(HANDOFF_VT_TAGS)
endif

$(HANDOFF_PART_SDC_DIR)/write_sdc.tcl $(HANDOFF_TOP_SDC_DIR)/write_sdc.tcl: flow/handoff.mk
	@$(shell mkdir -p $(@D))$(file >$@,$(handoff_sdc_script))

# The SPEF is the last file of the final stage and has no rule of its own,
# so a changed database writes the constraints again without starting the
# layout from here. The cluster is timed with the partition views of its
# release.
$(HANDOFF_PART_SDC_DIR)/ftnd_part_%.sdc: $(HANDOFF_PART_STAGE).spef constraints/ftnd_part/%.sdc \
                                         constraints/ftnd_part/common.sdc constraints/ftnd_part/grade.sdc \
                                         $(HANDOFF_PART_SDC_DIR)/write_sdc.tcl
	@echo "sdc         ftnd_part $*"
	@$(handoff_clock)$(part_views) IN_DB=$(HANDOFF_PART_STAGE).odb IN_SPEF=$(HANDOFF_PART_STAGE).spef \
	  SDC_FILE=constraints/ftnd_part/$*.sdc OUT_SDC=$@ \
	  $(call layout_stage,$(HANDOFF_PART_SDC_DIR)/write_sdc.tcl,$(HANDOFF_PART_SDC_DIR)/$*.log)
	@grep -q "^create_clock" $@ || { echo "$@ has no clock"; rm -f $@; exit 1; }

$(HANDOFF_TOP_SDC_DIR)/ftnd_cluster_%.sdc: $(HANDOFF_TOP_STAGE).spef constraints/ftnd_cluster/%.sdc \
                                           constraints/ftnd_cluster/common.sdc constraints/ftnd_cluster/grade.sdc \
                                           $(HANDOFF_TOP_EXTRA_SDC) $(HANDOFF_TOP_SDC_DIR)/write_sdc.tcl
	@echo "sdc         ftnd_cluster $*"
	@$(handoff_clock)TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(HANDOFF_PART_VIEWS)/ftnd_part.lef" \
	  LIBS="$(SLOW_LIBS)" MACRO_LIBS=$(HANDOFF_PART_VIEWS)/ftnd_part_slow.lib \
	  IN_DB=$(HANDOFF_TOP_STAGE).odb IN_SPEF=$(HANDOFF_TOP_STAGE).spef \
	  SDC_FILE="constraints/ftnd_cluster/$*.sdc $(HANDOFF_TOP_EXTRA_SDC)" OUT_SDC=$@ \
	  $(call layout_stage,$(HANDOFF_TOP_SDC_DIR)/write_sdc.tcl,$(HANDOFF_TOP_SDC_DIR)/$*.log)
	@grep -q "^create_clock" $@ || { echo "$@ has no clock"; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Files of each level
# ----------------------------------------------------------------------------
# The written-back SDC loses the comments, so the constraint files go along
# as written, under their own paths, for the reasons of the exceptions.
HANDOFF_SOURCES      := common grade $(HANDOFF_MODES)

# Where the written mode constraints are taken from
HANDOFF_PART_TIMING  := $(HANDOFF_PART_SDC_DIR)
HANDOFF_TOP_TIMING   := $(HANDOFF_TOP_SDC_DIR)

# $(1) level, $(2) PART or TOP, which picks the level's settings above
handoff_files         = $(1).gds=$(HANDOFF_$(2)_GDS) $(1).lef=$(HANDOFF_$(2)_LEF) \
                       $(foreach kind,def v spef,$(1).$(kind)=$(HANDOFF_$(2)_STAGE).$(kind)) \
                       $(foreach corner,slow typical fast,$(1)_$(corner).lib=$(HANDOFF_$(2)_VIEWS)/$(1)_$(corner).lib) \
                       $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc=$(HANDOFF_$(2)_TIMING)/$(1)_$(mode).sdc) \
                       $(foreach file,$(HANDOFF_SOURCES),constraints/$(1)/$(file).sdc=constraints/$(1)/$(file).sdc) \
                       $(1).scan=$(HANDOFF_SCAN_DIR)/$(1).scan integration.rst=doc/integration.rst \
                       $(1)_ir.txt=$(HANDOFF_IR_REPORT) $(1)_signoff.json=$(HANDOFF_$(2)_REPORT)

# Which files the integrator reads for timing and which for the reasons
handoff_roles         = $(foreach mode,$(HANDOFF_MODES),--timing $(1)_$(mode).sdc) \
                       $(foreach file,$(HANDOFF_SOURCES),--reasons constraints/$(1)/$(file).sdc)

HANDOFF_PART_FILES    = $(call handoff_files,ftnd_part,PART)
HANDOFF_TOP_FILES     = $(call handoff_files,ftnd_cluster,TOP) \
                       $(foreach file,$(HANDOFF_TOP_EXTRA_SDC),$(file)=$(file)) \
                       $(foreach mode,func shift,ftnd_cluster_ir_$(mode).png=$(call handoff_ir_map,$(mode)))

# The IR figures count only if they were taken on the final databases.
HANDOFF_SAME          = --same $(HANDOFF_FLAT_PART)/level.def=$(HANDOFF_PART_STAGE).def \
                       --same $(HANDOFF_FLAT_TOP)/level.def=$(HANDOFF_TOP_STAGE).def

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Each level is held to its own whole sign-off run, and the partition also
# to the cluster's, which hashed the partition's GDS and views.
# Without RELEASE on the command line both grades of the current release
# are handed off, release 1.4 (1.0 GHz) and release 2.4 (1.1 GHz), each into
# its own folder; RELEASE names an earlier one.
ifeq ($(origin RELEASE),command line)
handoff: handoff-release
else
handoff:
	$(MAKE) handoff-release RELEASE=1.4
	$(MAKE) handoff-release RELEASE=2.4
endif

handoff-release: $(HANDOFF_SCAN) $(HANDOFF_PART_SDC) $(HANDOFF_TOP_SDC)
	@$(PIN) python3 flow/handoff.py collect --name ftnd_part --report-name $(HANDOFF_PART_RUN) \
	  --release $(RELEASE)$(call handoff_grade,ftnd_part) --out $(HANDOFF)/ftnd_part \
	  --report $(HANDOFF_PART_REPORT) --report $(HANDOFF_TOP_REPORT) $(HANDOFF_SAME) \
	  --ir-report ftnd_part_ir.txt $(call handoff_roles,ftnd_part) $(HANDOFF_PART_FILES)
	@$(PIN) python3 flow/handoff.py collect --name ftnd_cluster --report-name $(HANDOFF_TOP_RUN) \
	  --release $(RELEASE)$(call handoff_grade,ftnd_cluster) --out $(HANDOFF)/ftnd_cluster \
	  --report $(HANDOFF_TOP_REPORT) $(HANDOFF_SAME) \
	  --ir-report ftnd_cluster_ir.txt $(call handoff_roles,ftnd_cluster) \
	  $(foreach file,$(HANDOFF_TOP_EXTRA_SDC),--reasons $(file)) $(HANDOFF_TOP_FILES)

# ----------------------------------------------------------------------------
# Hand-off seen to fail
# ----------------------------------------------------------------------------
# Copies of the partition's report, one with the GDS hash changed and one
# with its verdict OPEN, a report that is missing, a copy of the cluster's
# abstract with its keep-out obstructed below M8, and constraint copies
# without grade.sdc, which the mode files source, must each stop the
# hand-off of their level with their reason. A grade's partition is also
# fed a func SDC with clk at the 1000 ps that the constraints take when
# FTND_CLK_PERIOD is not set.

# $(1) fault, $(2) the line that names it, $(3) the settings that bring it
# in, $(4) the level that must not be handed off
define handoff_fault_run
	@echo "fault       handoff $(1)"
	@rm -rf $(HANDOFF_FAULTS)/$(1)
	@$(MAKE) --no-print-directory handoff-release HANDOFF=$(HANDOFF_FAULTS)/$(1) $(3) > $(HANDOFF_FAULTS)/$(1).log 2>&1; \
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
HANDOFF_CLOCK_FAULT  := $(HANDOFF_FAULTS)/timing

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
	$(call handoff_fault_run,grade_sdc,sources constraints/ftnd_part/grade.sdc,HANDOFF_SOURCES='common $(HANDOFF_MODES)',ftnd_part)
ifneq ($(HANDOFF_GRADE),)
	@rm -rf $(HANDOFF_CLOCK_FAULT) && mkdir -p $(HANDOFF_CLOCK_FAULT) && cp $(HANDOFF_PART_SDC) $(HANDOFF_CLOCK_FAULT)/
	@python3 flow/handoff.py fault --sdc $(HANDOFF_PART_SDC_DIR)/ftnd_part_func.sdc --clock clk=1000 \
	  --out $(HANDOFF_CLOCK_FAULT)/ftnd_part_func.sdc
	$(call handoff_fault_run,clock,ftnd_part_func.sdc gives clk at 1000 ps,HANDOFF_PART_TIMING=$(HANDOFF_CLOCK_FAULT),ftnd_part)
endif
# The keep-out is judged only where the cluster's report passes, so this
# fault comes last.
	$(call handoff_fault_run,keepout,obstructs the DEF's keep-out on,HANDOFF_TOP_LEF=$(HANDOFF_KEEPOUT_LEF),ftnd_cluster)
	@echo "handoff-fault: the hand-off failed on each fault"
