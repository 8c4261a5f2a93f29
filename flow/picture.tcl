# ============================================================================
# picture.tcl  Small picture of a routed block
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IN_DEF)

# The supply mesh, the cell rails and the dense lowest layers would hide the
# macros and the signal routing at this scale.
save_image -resolution $::env(MICRONS_PER_PIXEL) \
           -display_option {Layers/M1 false} \
           -display_option {Layers/V1 false} \
           -display_option {Layers/M2 false} \
           -display_option {Layers/V2 false} \
           -display_option {Instances/Physical/Fill\ cell false} \
           -display_option {Nets/Power false} \
           -display_option {Nets/Ground false} \
           $::env(OUT_PNG)
