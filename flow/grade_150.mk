# ==============================================================================
# grade_150.mk
# Closure settings of the 150 MHz grade
# ==============================================================================

export TGEN_CORE_PERIOD       = 6.667
export TGEN_CFG_PERIOD        = 13.334
export ABC_CLOCK_PERIOD_IN_PS = 6667

# SRAM clock lead windows, slow corner (ns), held at the tree and again after
# routing (specification, section 12.4)
export TGEN_SRAM_LEAD_WINDOWS = u_x0 0.05 0.20 u_x1 0.05 0.20 u_y0 0.05 0.20 u_y1 0.05 0.20 \
                                u_tc0 0.10 0.30 u_tc1 0.10 0.30 u_tail 0.10 0.30
# Clock steps after routing added in release 1.4: SRAM leads back into their
# windows, and clk_cfg stages added as well as removed
export TGEN_CLOCK_ROUTE_STEPS = 1

# Sign-off configurations that judge this grade's layout
TGEN_CONFIGS = tgen tgen_150
