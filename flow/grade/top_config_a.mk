# Top-level layout of the 1.5 GHz grade, revision A

GRADE_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_CONFIG_DIR)/../respin/config_a.mk
include $(GRADE_CONFIG_DIR)/top_config.mk
