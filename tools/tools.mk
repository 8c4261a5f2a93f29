# ============================================================================
# tools.mk  Tool commands and options of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH            := gatesyn
SYNTH_SCRIPT     := tools/synth.tcl
SYNTH_RUN         = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_REFERENCE   = $(SYNTH) ref --threads $(THREADS)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR              := laypnr
PNR_RUN           = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# Bounds on clock skew of the router's tree builder, in ps
PNR_PART_CTS_ARGS := -max_skew 40
PNR_CTS_SKEW_ARGS := -max_skew 30

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM              := poppy
SIM_RUN           = $(SIM) sim

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQCHECK          := eqcheck
EQCHECK_JOB      := tools/equiv_job.tcl

# A proof of a netlist against its RTL: $(1) top, $(2) work folder, $(3) netlist,
# $(4) reference, $(5) stages folder, $(6) scan outputs, $(7) libraries.
# The checker refuses links and inputs in its own folder, so it runs in the
# resolved folder with every input one level below.
define equiv_run
	@rm -rf $(2) && mkdir -p $(2)/in
	@cp $(3) $(2)/in/netlist.v
	@cp $(4) $(2)/in/reference.v
	@cp $(4).boxes $(2)/in/reference.v.boxes
	@cp -r $(5) $(2)/in/stages
	@tclsh $(EQCHECK_JOB) $(1) $(2)/in "$(6)" "$(7)" > $(2)/job.yaml
	@cd $$(readlink -f $(2)) && $(PIN) $(EQCHECK) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; grep -E "Verdict|PASS|EQUIVALENT" equiv.log | tail -2; exit $$status
endef
