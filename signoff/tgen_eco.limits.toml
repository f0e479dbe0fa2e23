# ==============================================================================
# tgen_eco.limits.toml
# Sign-off limits of the counter-clear fix at 133.3 MHz
# ==============================================================================

# The metal-only fix of release 1.6 is held to the limits and goals of its
# grade, unchanged. Its frozen table and its own goals follow the fix, so they
# stand in the configuration.
include = "signoff/tgen.limits.toml"
