LAYOUT_CONFIG ?= flow/config.mk
include $(LAYOUT_CONFIG)
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

# The levels' own timing views are left out, since their netlists stand in for them.
LEVEL_VIEWS = $(foreach level,$(LEVELS),%/$(level)_SS.lib %/$(level)_TT.lib %/$(level)_FF.lib)

.PHONY: slow-libraries fast-libraries view-libraries
slow-libraries:
	@echo $(filter-out $(LEVEL_VIEWS),$(SLOW_LIB_FILES))

fast-libraries:
	@echo $(filter-out $(LEVEL_VIEWS),$(FAST_LIB_FILES))

# the cell libraries that a partition's timing view of VIEW_CORNER was written with
VIEW_LIBRARY_SET = $(or $(filter WC TC BC,$(subst SS,WC,$(subst TT,TC,$(subst FF,BC,$(VIEW_CORNER))))),$(error VIEW_CORNER must be SS, TT or FF))

view-libraries:
	@echo $($(VIEW_LIBRARY_SET)_NLDM_LIB_FILES)
