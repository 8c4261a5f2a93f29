# ============================================================================
# settings.mk  Flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
FLOW_HOME        ?= /opt/orfs/flow
PLATFORM_DIR     := $(FLOW_HOME)/platforms/asap7
LIB_DIR          := $(PLATFORM_DIR)/lib/NLDM

# Threshold flavours in order of preference; SLVT may be added up to a
# quarter of the cells.
VT_TAGS          ?= L R
VT_NAMES          = $(patsubst SL,SLVT,$(patsubst R,RVT,$(patsubst L,LVT,$(VT_TAGS))))

# $(1) corner, $(2) flavours where not those above
corner_libs       = $(foreach vt,$(or $(2),$(VT_NAMES)), \
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS         = $(call corner_libs,SS)
FAST_LIBS         = $(call corner_libs,FF)
TYPICAL_LIBS      = $(call corner_libs,TT)

SRAM_NAMES       := fakeram_256x64 fakeram7_64x28
SRAM_LIBS        := $(foreach m,$(SRAM_NAMES),$(LIB_DIR)/$(m).lib)
SRAM_LEFS        := $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)

TECH_LEF         := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS         = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the scan flops and clock gates come only by
# the swap after the floorplan and by the RTL's own wrappers.
SYNTH_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*
SYNTH_EFFORT     ?= medium

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
PNR_DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*
TAP_CELL         := TAPCELL_ASAP7_75t_R
SCAN_CELL        := SDFH
PLAIN_FLOP       := DFFHQN

# ----------------------------------------------------------------------------
# Partition floorplan
# ----------------------------------------------------------------------------
# Placed cells and taps take 3,865 um2 and the six SRAMs 1,755 um2, so 53%
# utilization needs 10,600 um2 of core: 2396 sites by 304 rows (129.4 x
# 82.1 um), inside a die ten sites and one row larger on each side
# (130.5 x 82.6 um, 1.58:1). The die is a whole number of 0.432 um steps
# (eight sites, nine M5 tracks), so that every copy's pins fall on the
# cluster's tracks.
PART_DIE         := 0 0 130.464 82.620
PART_CORE        := 0.540 0.270 129.924 82.350
PART_DENSITY     ?= 0.62
PART_TOP_LAYER   := M6

# ----------------------------------------------------------------------------
# Cluster floorplan
# ----------------------------------------------------------------------------
# Four partition columns and three channels of 11.664 um (27 steps of
# 0.432 um) take 556.8 um, with 1.5 um on each side. The spine is 52 um
# tall, so that the neck between the 40 um keep-out and the south row is
# 12 um like the channels: with a 46 um spine that 6 um neck was the only
# east-west path past the keep-out below M7, and global routing overflowed
# there in 827 cells. Spine, two partition rows and the channel between
# them take 229.2 um, with a row to spare at the north edge. The core is
# 10368 sites by 851 rows, 2.44:1.
TOP_DIE          := 0 0 560.952 230.310
TOP_CORE         := 0.540 0.270 560.412 230.040
TOP_DENSITY      ?= 0.55
TOP_TOP_LAYER    := M7
TOP_SUPPLY_LAYER := M9

# ----------------------------------------------------------------------------
# Targets held by the checks
# ----------------------------------------------------------------------------
PART_UTILIZATION := 53
UTIL_MARGIN      := 3
PART_ASPECT      := 1.0 1.6
TOP_ASPECT       := 2.4 2.6
CHAIN_LIMIT      := 700
CHAIN_SPREAD_PCT := 10
MACRO_CHANNEL_UM := 5
MACRO_ORIENTS    := R0 MY
