# ==============================================================================
# grade.mk
# Speed grade that the flow closes to
# ==============================================================================

# TGEN_GRADE=150 builds the 150 MHz closure (specification, section 12) under
# build/grade_150. The default grade builds under build.
TGEN_GRADE_DEFAULT := 133
TGEN_GRADE         ?= $(TGEN_GRADE_DEFAULT)

ifeq ($(wildcard $(dir $(lastword $(MAKEFILE_LIST)))grade_$(TGEN_GRADE).mk),)
$(error TGEN_GRADE=$(TGEN_GRADE) has no flow/grade_$(TGEN_GRADE).mk)
endif
include $(dir $(lastword $(MAKEFILE_LIST)))grade_$(TGEN_GRADE).mk

export TGEN_GRADE
TGEN_BUILD_ROOT ?= build$(if $(filter-out $(TGEN_GRADE_DEFAULT),$(TGEN_GRADE)),/grade_$(TGEN_GRADE))
