# ============================================================================
# sim_checks.mk  Simulator command line of the project's own checks
# ============================================================================

CHECK_THREADS    ?= 3
CHECK_SEED       ?= 1

# A check bench in four states: $(1) bench top, $(2) file list, $(3) log,
# $(4) plusargs, $(5) defines. Cell models run without their specify blocks,
# so every cell is a function of zero delay. The simulator exits non-zero on
# an $error.
check_sim         = $(SIM) sim -nospecify --threads $(CHECK_THREADS) --seed $(CHECK_SEED) \
                      $(addprefix -D,$(5)) --top $(1) -f $(2) $(4) > $(3) 2>&1

# An include folder in a file list: $(1) folder, or nothing
sim_include       = $(if $(1),+incdir+$(1))
