export DESIGN_NAME     = mdet_engine
export DESIGN_NICKNAME = mdet_engine
MDET_SDC_NAME          = mdet_engine.sdc

include $(dir $(lastword $(MAKEFILE_LIST)))partition.mk

