# ==============================================================================
# release.mk
# Database and configurations of the release
# ==============================================================================

# The own checks of make signoff and the hand-off views read the final
# database of one flow variant: eco, the counter clear fix on release 1.5's
# database (release 1.6), or base, release 1.5 itself.
TGEN_RELEASE ?= eco

ifeq ($(TGEN_RELEASE),eco)
TGEN_RELEASE_CONFIGS = $(addsuffix _eco,$(TGEN_CONFIGS))
TGEN_RELEASE_STAGE   = eco-fix
else ifeq ($(TGEN_RELEASE),base)
TGEN_RELEASE_CONFIGS = $(TGEN_CONFIGS)
TGEN_RELEASE_STAGE   = final
else
$(error TGEN_RELEASE=$(TGEN_RELEASE) is neither eco nor base)
endif

TGEN_RELEASE_RESULTS = $(abspath $(TGEN_BUILD_ROOT))/flow/results/ihp-sg13g2/tgen/$(TGEN_RELEASE)
TGEN_RELEASE_REPORTS = $(abspath $(TGEN_BUILD_ROOT))/flow/reports/ihp-sg13g2/tgen/$(TGEN_RELEASE)
TGEN_RELEASE_PARASITICS = $(abspath $(TGEN_BUILD_ROOT))/flow/parasitics/$(if $(filter eco,$(TGEN_RELEASE)),eco,final)
