include flow/config.mk
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

.PHONY: slow-libraries
slow-libraries:
	@echo $(SLOW_LIB_FILES)
