# Aalst-ENC flow configuration

TOP := aalst_enc
PLATFORM := asap7
FLOW_BUILD ?= build/flow
RTL_FILES ?= $(shell python3 scripts/design_files.py)
FLOW_SDC := constraints/func.sdc
