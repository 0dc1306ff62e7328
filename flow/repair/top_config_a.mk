# Top-level layout of release 2.1, revision A

REPAIR_TOP_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(REPAIR_TOP_CONFIG_DIR)/../respin/config_a.mk
include $(REPAIR_TOP_CONFIG_DIR)/top_config.mk
