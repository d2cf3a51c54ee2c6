LAYOUT_CONFIG ?= flow/config.mk
include $(LAYOUT_CONFIG)
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

# The levels' own timing views are left out, since their netlists stand in for them.
LEVEL_VIEWS = $(foreach level,$(LEVELS),%/$(level)_SS.lib %/$(level)_TT.lib %/$(level)_FF.lib)

.PHONY: slow-libraries fast-libraries
slow-libraries:
	@echo $(filter-out $(LEVEL_VIEWS),$(SLOW_LIB_FILES))

fast-libraries:
	@echo $(filter-out $(LEVEL_VIEWS),$(FAST_LIB_FILES))
