# ==============================================================================
# grade_133.mk
# Closure settings of the 133.3 MHz grade
# ==============================================================================

export TGEN_CORE_PERIOD       = 7.5
export TGEN_CFG_PERIOD        = 15.0
export ABC_CLOCK_PERIOD_IN_PS = 7500

# SRAM clock lead window at the tree, slow corner (ns)
export TGEN_SRAM_LEAD_WINDOWS = u_x0 0.10 0.30 u_x1 0.10 0.30 u_y0 0.10 0.30 u_y1 0.10 0.30 \
                                u_tc0 0.10 0.30 u_tc1 0.10 0.30 u_tail 0.10 0.30
# Clock steps after routing added in release 1.4: SRAM leads back into their
# windows, and clk_cfg stages added as well as removed
export TGEN_CLOCK_ROUTE_STEPS = 0

# Sign-off configurations that judge this grade's layout
TGEN_CONFIGS = tgen
