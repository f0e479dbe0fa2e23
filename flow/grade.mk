# ==============================================================================
# grade.mk
# Speed grade that the flow closes to
# ==============================================================================

# TGEN_GRADE=133 builds release 1.3's closure at 133.3 MHz under build/grade_133.
# The default, 150, closes at 150 MHz (specification, section 12) under build.
TGEN_GRADE_DEFAULT := 150
TGEN_GRADE         ?= $(TGEN_GRADE_DEFAULT)

ifeq ($(wildcard $(dir $(lastword $(MAKEFILE_LIST)))grade_$(TGEN_GRADE).mk),)
$(error TGEN_GRADE=$(TGEN_GRADE) has no flow/grade_$(TGEN_GRADE).mk)
endif
include $(dir $(lastword $(MAKEFILE_LIST)))grade_$(TGEN_GRADE).mk

export TGEN_GRADE
TGEN_BUILD_ROOT ?= build$(if $(filter-out $(TGEN_GRADE_DEFAULT),$(TGEN_GRADE)),/grade_$(TGEN_GRADE))
