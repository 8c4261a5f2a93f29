# ============================================================================
# grade.sdc  Functional periods of the speed grade
# ============================================================================

# FTND_CLK_PERIOD gives the grade's clk period in ps. Releases 1.0 and 1.1
# run at 1000 ps. axi_clk is clk divided by two.
if {[info exists ::env(FTND_CLK_PERIOD)]} {
  set core_period $::env(FTND_CLK_PERIOD)
} else {
  set core_period 1000
}
set bus_period [expr {2 * $core_period}]
