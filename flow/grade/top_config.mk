# Top-level layout settings of the 1.5 GHz grade: release 2.0's settings with
# the grade's constraints

export RAST_TOP_SDC = $(GRADE_CONFIG_DIR)/../../constraints/rast_top_1500_func.sdc
