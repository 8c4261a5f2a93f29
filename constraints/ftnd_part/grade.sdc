# ============================================================================
# grade.sdc  Functional period of the speed grade
# ============================================================================

# FTND_CLK_PERIOD gives the grade's clk period in ps. Releases 1.0 and 1.1
# run at 1000 ps.
if {[info exists ::env(FTND_CLK_PERIOD)]} {
  set core_period $::env(FTND_CLK_PERIOD)
} else {
  set core_period 1000
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The cluster's side of a port path keeps the share of the window left by
# the setup uncertainty that it has at 1000 ps, 450 of 970 ps, which is
# 407 ps at 908 ps.
set data_budget  [expr {round(($core_period - 30) * 450.0 / 970.0)}]
set scan_budget  $data_budget
