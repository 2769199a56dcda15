# Aalst-ENC flow configuration

TOP := aalst_enc
PLATFORM := asap7
FLOW_BUILD ?= build/flow
RTL_FILES ?= $(shell python3 scripts/design_files.py)
FLOW_SDC := constraints/func.sdc

# kit views for the GDS merge
PYTHON_EXE ?= python3
KIT_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_LAYERS = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
