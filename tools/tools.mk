# Aalst-ENC tool commands
# The project's Makefile includes this file; every command line of the four tools stands here.

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# slow-corner Liberty, RVT first for the units, macros last
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
# fast-corner Liberty, from the clock tree on
FAST_LIBS := $(foreach vt,RVT LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
# typical-corner Liberty, for the hand-off timing model only
TYPICAL_LIBS := $(foreach vt,RVT LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
MACRO_NAMES := fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# synthesis (gatesyn), with the crossings of the functional mode as register lists (constraints/func.sdc)
SYNTH_EFFORT ?= 2
SYNTH_LEAK_PRICE ?= 0.04
define run_synthesis
	SDC_REGISTER_CROSSINGS=1 SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_SDC=$(2) SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
		|| { tail -30 $(1)/synth.log; exit 1; }
endef

# layout steps (laypnr, with OpenROAD's commands)
PNR := laypnr -threads $(THREADS) -no_splash -exit

# picture (OpenROAD itself, since laypnr draws none)
PICTURE := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# equivalence of the placed netlist with the RTL (eqcheck), in two proofs: RTL to synthesis with gatesyn's
# hints, then synthesis to layout register by register; scan_out is taken off all three and scan_en held at 0
EQUIV_WALL ?= 600
EQUIV_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
define run_equivalence
	@echo "== equivalence"
	@rm -rf $(1) && mkdir -p $(1)/rtl/in $(1)/layout/in
	@gatesyn ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out -o $(1)/rtl/in/golden.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
		|| { tail -20 $(1)/ref.log; exit 1; }
	@python3 tools/equiv_netlist.py $(3) $(1)/rtl/in/net.v
	@cp -r $(4) $(1)/rtl/in/hints
	@python3 tools/equiv_job.py rtl $(EQUIV_WALL) $(THREADS) $(EQUIV_LIBS) > $(1)/rtl/job.yaml
	@cp $(1)/rtl/in/net.v $(1)/layout/in/golden.v
	@python3 tools/equiv_netlist.py $(2) $(1)/layout/in/net.v
	@python3 tools/equiv_job.py layout $(EQUIV_WALL) $(THREADS) $(EQUIV_LIBS) > $(1)/layout/job.yaml
	@echo "   synthesis against the RTL"; cd $(1)/rtl && eqcheck --config job.yaml > equiv.log 2>&1; rtl=$$?; \
		tail -1 equiv.log | cut -c1-400; \
		echo "   layout against synthesis"; cd $(1)/layout && eqcheck --config job.yaml > equiv.log 2>&1; layout=$$?; \
		tail -1 equiv.log | cut -c1-400; \
		test $$rtl -eq 0 && test $$layout -eq 0
endef

# bench runs in the simulator (poppy), two-state from a random start of the design
SIM_MODELS = $(wildcard rtl/mem/models/*.v) rtl/lib/models/ICGx1_ASAP7_75t_R.sv
define run_simulation
	poppy sim -f tb/files.f $(RTL_FILES) $(SIM_MODELS) --top aalst_enc_tb --timescale 1ns/1ps \
		--two-state=random:$(2) --two-state-module $(TOP) --threads $(THREADS) +test=$(1) +period_ns=1.0
endef

# one bench run in the simulator (poppy) on the given sources, with more plusargs
define run_simulation_on
	poppy sim -f tb/files.f $(3) $(SIM_MODELS) --top aalst_enc_tb --timescale 1ns/1ps \
		--two-state=random:$(2) --two-state-module $(TOP) --threads $(THREADS) +test=$(1) $(4) +period_ns=1.0
endef

# the bench's checkers against the model's cases in the simulator (poppy), without the design
define run_bench_check
	poppy sim -f tests/unit/bench/files.f --top bench_check_tb --timescale 1ns/1ps --threads 1
endef

# a unit testbench in the simulator (poppy): $(1) top module, $(2) sources, $(3) seed of its
# random stalls, $(4) plusargs
define run_unit_simulation
	poppy sim $(2) --top $(1) --timescale 1ns/1ps --seed $(3) --threads 1 $(4)
endef

# four-state run of the reset testbench in the simulator (poppy): without --two-state every
# register and macro word starts unknown
define run_four_state
	poppy sim -f tests/reset/files.f $(1) $(SIM_MODELS) --top reset_tb --timescale 1ns/1ps \
		--threads $(THREADS) +period_ns=1.0
endef
