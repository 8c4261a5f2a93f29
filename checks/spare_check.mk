# ============================================================================
# spare_check.mk  Spare groups checked in both levels
# ============================================================================

.PHONY: check-spares check-spares-faults

SPARE_CHECK_CPUS     ?= 4
SPARE_CHECK_PIN      := taskset -c $(SPARE_CHECK_CPUS)

# ----------------------------------------------------------------------------
# Release under check
# ----------------------------------------------------------------------------
# build/spare12 by default; SPARE_CHECK_DIR=build/spare22 checks release 2.2.
# Releases 1.3 and 2.3 take the partition of their spare release and the
# cluster of their own stage.
SPARE_CHECK_DIR      ?= build/spare12
SPARE_CHECK_PART_DIR ?= $(SPARE_CHECK_DIR)
SPARE_CHECK_TOP_STAGE ?= 14_spare
SPARE_CHECK_PART_DEF ?= $(SPARE_CHECK_PART_DIR)/ftnd_part/14_spare.def
SPARE_CHECK_PART_V   ?= $(SPARE_CHECK_PART_DIR)/ftnd_part/14_spare.v
SPARE_CHECK_TOP_DEF  ?= $(SPARE_CHECK_DIR)/ftnd_cluster/$(SPARE_CHECK_TOP_STAGE).def
SPARE_CHECK_TOP_V    ?= $(SPARE_CHECK_DIR)/ftnd_cluster/$(SPARE_CHECK_TOP_STAGE).v
SPARE_CHECK_PART_LEF ?= build/ftnd_part/views_eco1/ftnd_part.lef
SPARE_CHECK_STAMP    := $(SPARE_CHECK_DIR)/spare_check.pass

# Spares that a metal-only stage has wired into the cluster, or nothing
SPARE_CHECK_USED     ?=

SPARE_CHECK_LEFS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_CHECK_SITES    := flow/spares/ftnd_part.sites flow/spares/ftnd_cluster.sites

# $(1) level, $(2) DEF, $(3) netlist, $(4) more LEFs and options
spare_check           = $(SPARE_CHECK_PIN) python3 checks/spare_check.py --level $(1) \
                        --sites flow/spares/$(1).sites --def $(2) --netlist $(3) \
                        --lef $(SPARE_CHECK_LEFS) $(4)
SPARE_CHECK_USED_OPTION = $(if $(SPARE_CHECK_USED),--used $(SPARE_CHECK_USED))

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------
check-spares: $(SPARE_CHECK_STAMP)

$(SPARE_CHECK_STAMP): $(SPARE_CHECK_PART_DEF) $(SPARE_CHECK_PART_V) $(SPARE_CHECK_TOP_DEF) $(SPARE_CHECK_TOP_V) \
                      $(SPARE_CHECK_PART_LEF) $(SPARE_CHECK_SITES) checks/spare_check.py $(SPARE_CHECK_USED)
	@echo "check       spares $(SPARE_CHECK_DIR)"
	@rm -f $@
	@$(call spare_check,ftnd_part,$(SPARE_CHECK_PART_DEF),$(SPARE_CHECK_PART_V))
	@$(call spare_check,ftnd_cluster,$(SPARE_CHECK_TOP_DEF),$(SPARE_CHECK_TOP_V),$(SPARE_CHECK_PART_LEF) \
	  $(SPARE_CHECK_USED_OPTION))
	@sha256sum $^ > $@

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------
# Each faulty copy must fail with its own message: a spare input moved onto
# a design net in the partition netlist, and one group left out of the
# cluster DEF's components.
SPARE_FAULTS_DIR     ?= build/spare_check_faults
SPARE_FAULT_INPUT    := spare_g00_and2
SPARE_FAULT_GROUP    := spare_g05

check-spares-faults: $(SPARE_CHECK_PART_DEF) $(SPARE_CHECK_PART_V) $(SPARE_CHECK_TOP_DEF) $(SPARE_CHECK_TOP_V) \
                     $(SPARE_CHECK_PART_LEF) $(SPARE_CHECK_SITES) checks/spare_check.py checks/spare_faults.py \
                     $(SPARE_CHECK_USED)
	@rm -rf $(SPARE_FAULTS_DIR) && mkdir -p $(SPARE_FAULTS_DIR)

	@echo "fault       spare input on a design net"
	@python3 checks/spare_faults.py input-on-signal --instance $(SPARE_FAULT_INPUT) --pin A \
	  --input $(SPARE_CHECK_PART_V) --output $(SPARE_FAULTS_DIR)/input_on_signal.v
	@$(call spare_check,ftnd_part,$(SPARE_CHECK_PART_DEF),$(SPARE_FAULTS_DIR)/input_on_signal.v) \
	  > $(SPARE_FAULTS_DIR)/input_on_signal.log; \
	  status=$$?; grep "FAIL\|$(SPARE_FAULT_INPUT) A is on net" $(SPARE_FAULTS_DIR)/input_on_signal.log; \
	  if [ $$status -ne 1 ] || ! grep -q "Verilog: $(SPARE_FAULT_INPUT) A is on net .*, not on a tie net" \
	       $(SPARE_FAULTS_DIR)/input_on_signal.log; then \
	    echo "fault       the check did not fail on the moved input, see $(SPARE_FAULTS_DIR)/input_on_signal.log"; \
	    exit 1; \
	  fi

	@echo "fault       spare group missing from the cluster DEF"
	@python3 checks/spare_faults.py group-removed --group $(SPARE_FAULT_GROUP) \
	  --input $(SPARE_CHECK_TOP_DEF) --output $(SPARE_FAULTS_DIR)/group_removed.def
	@$(call spare_check,ftnd_cluster,$(SPARE_FAULTS_DIR)/group_removed.def,$(SPARE_CHECK_TOP_V),$(SPARE_CHECK_PART_LEF) \
	  $(SPARE_CHECK_USED_OPTION)) > $(SPARE_FAULTS_DIR)/group_removed.log; \
	  status=$$?; grep "FAIL\|DEF: $(SPARE_FAULT_GROUP)_dffr is missing" $(SPARE_FAULTS_DIR)/group_removed.log; \
	  if [ $$status -ne 1 ] || ! grep -q "DEF: $(SPARE_FAULT_GROUP)_dffr is missing" \
	       $(SPARE_FAULTS_DIR)/group_removed.log; then \
	    echo "fault       the check did not fail on the missing group, see $(SPARE_FAULTS_DIR)/group_removed.log"; \
	    exit 1; \
	  fi
	@echo "fault       both spare faults caught"
	$(if $(SPARE_CHECK_USED),$(spare_used_fault))

# A list of used spares with the first two buffers of its first branch
# swapped must fail on the order of that branch.
define spare_used_fault
@echo "fault       used spares listed out of order"
	@python3 checks/spare_faults.py used-reordered --input $(SPARE_CHECK_USED) \
	  --output $(SPARE_FAULTS_DIR)/used_reordered.spares
	@$(SPARE_CHECK_PIN) python3 checks/spare_check.py --level ftnd_cluster --sites flow/spares/ftnd_cluster.sites \
	  --def $(SPARE_CHECK_TOP_DEF) --netlist $(SPARE_CHECK_TOP_V) --lef $(SPARE_CHECK_LEFS) $(SPARE_CHECK_PART_LEF) \
	  --used $(SPARE_FAULTS_DIR)/used_reordered.spares > $(SPARE_FAULTS_DIR)/used_reordered.log; \
	  status=$$?; grep "FAIL\|branch is not in the listed order" $(SPARE_FAULTS_DIR)/used_reordered.log; \
	  if [ $$status -ne 1 ] || [ $$(grep -c "branch is not in the listed order" $(SPARE_FAULTS_DIR)/used_reordered.log) -ne 2 ]; then \
	    echo "fault       the check did not fail on the order of the branch, see $(SPARE_FAULTS_DIR)/used_reordered.log"; \
	    exit 1; \
	  fi
	@echo "fault       used spares out of order caught"
endef
