# Aalst-ENC late changes

ECO_SOURCES := design.json rtl tb model tests doc
ECO_SOURCE_FILES := $(shell find $(ECO_SOURCES) -type f -not -name '*.pyc')
ECO_RTL := $(shell python3 scripts/design_files.py)
BASE_ODB := $(FLOW_BUILD)/final.odb
BASE_SYNTH := $(FLOW_BUILD)/synth/synth.v

.PHONY: eco1 eco2 eco-sources check-eco-cells check-eco-cells-fails

eco1: build/eco1/final.gds
eco2: build/eco2/final.gds
eco-sources: build/eco1/src.md5 build/eco2/src.md5

# patched copy of the sources: eco1 on the checkout, eco2 on eco1's copy
build/eco1/src.md5: $(call hashed,$(ECO_SOURCE_FILES) $(sort $(wildcard eco/eco1/*.patch)) scripts/eco_copy.py)
	@python3 scripts/eco_copy.py --from . --sources $(ECO_SOURCES) --patches $(sort $(wildcard eco/eco1/*.patch)) --to build/eco1 --generate

build/eco2/src.md5: $(call hashed,build/eco1/src.md5 $(sort $(wildcard eco/eco2/*.patch)) scripts/eco_copy.py)
	@python3 scripts/eco_copy.py --from build/eco1/src --sources $(ECO_SOURCES) --patches $(sort $(wildcard eco/eco2/*.patch)) --to build/eco2 --generate

# the RTL of a copy alone, so that a test patch does not redo synthesis
build/eco1/rtl.md5: build/eco1/src.md5
build/eco2/rtl.md5: build/eco2/src.md5
build/eco1/rtl.md5 build/eco2/rtl.md5:
	@grep -E ' (rtl/|design.json)' $< > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis of each patched copy with the base's script and constraints
build/eco1/synth/synth.v: RTL_FILES = $(addprefix build/eco1/src/,$(ECO_RTL))
build/eco2/synth/synth.v: RTL_FILES = $(addprefix build/eco2/src/,$(ECO_RTL))
build/eco%/synth/synth.v: $(call hashed,tools/synth.tcl tools/tools.mk constraints/func.sdc $(CROSSING_FILES)) \
		$(FLOW_BUILD)/hash/build/eco%/rtl.md5.md5
	@mkdir -p $(@D)
	@echo "== synthesis of eco$*"
	@start=$$(date +%s); $(call run_synthesis,$(@D),constraints/func.sdc); echo "   synthesis took $$(( $$(date +%s) - start )) s"
	@python3 scripts/check_synthesis.py $@

# logic difference: the changed registers' cones in the resynthesized netlist
ECO_LEFS = $(CELL_LEFS) $(MACRO_LEFS)
build/eco1/cones.txt: $(call hashed,scripts/eco_cones.py eco/eco1/points $(FLOW_BUILD)/final.v build/eco1/synth/synth.v)
	python3 scripts/eco_cones.py --base $(FLOW_BUILD)/final.v --revised build/eco1/synth/synth.v --points eco/eco1/points --lef $(ECO_LEFS) --prefix eco1_ --output $@
build/eco2/cones.txt: $(call hashed,scripts/eco_cones.py eco/eco2/points build/eco1/final.v build/eco2/synth/synth.v)
	python3 scripts/eco_cones.py --base build/eco1/final.v --revised build/eco2/synth/synth.v --points eco/eco2/points --lef $(ECO_LEFS) --prefix eco2_ --output $@

# prove that the cone script refuses a point that is not a kept net
.PHONY: eco-cones-fails
eco-cones-fails: build/eco1/synth/synth.v
	python3 scripts/eco_cones.py --expect-failure --base $(FLOW_BUILD)/final.v --revised build/eco1/synth/synth.v \
		--points tests/cases/bad_eco_points --lef $(ECO_LEFS) --prefix bad_ --output build/eco1/bad_cones.txt

# layout stage on the previous revision's routed database
define eco_layout
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "== $(1) layout"
	@start=$$(date +%s); ECO_START=$(2) ECO_CONES=build/$(1)/cones.txt ECO_NAME=$(1) ECO_CHAINS=$(3) FLOW_BUILD=build/$(1) \
		$(PNR) -log build/$(1)/logs/layout.log flow/eco.tcl > build/$(1)/logs/layout.out 2>&1 \
		|| { tail -25 build/$(1)/logs/layout.out; exit 1; }; \
		echo "   $(1) layout took $$(( $$(date +%s) - start )) s"
	@python3 tools/check_log.py build/$(1)/logs/layout.out
	@cat build/$(1)/reports/eco_summary.txt build/$(1)/reports/final_timing.txt
endef

ECO_LAYOUT := flow/eco.tcl $(LAYOUT_COMMON)
build/eco1/final.def: $(call hashed,$(ECO_LAYOUT) $(BASE_ODB) build/eco1/cones.txt $(FLOW_BUILD)/reports/scan_chains.txt)
	$(call eco_layout,eco1,$(BASE_ODB),$(FLOW_BUILD)/reports/scan_chains.txt)
build/eco2/final.def: $(call hashed,$(ECO_LAYOUT) build/eco1/final.odb build/eco2/cones.txt build/eco1/reports/scan_chains.txt)
	$(call eco_layout,eco2,build/eco1/final.odb,build/eco1/reports/scan_chains.txt)
build/eco1/final.odb build/eco1/final.v build/eco1/final.spef build/eco1/reports/scan_chains.txt: build/eco1/final.def ;
build/eco2/final.odb build/eco2/final.v build/eco2/final.spef build/eco2/reports/scan_chains.txt: build/eco2/final.def ;

# GDS of each revision, merged as the base's
build/eco%/final.gds: $(call hashed,flow/stream_gds.py flow/config.mk) $(FLOW_BUILD)/hash/build/eco%/final.def.md5
	@echo "== eco$* gds"
	@start=$$(date +%s); $(PYTHON_EXE) flow/stream_gds.py --def build/eco$*/final.def --tech $(KIT_LAYERS) \
		--tech-lef $(KIT_TECH_LEF) --lef $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --abstract $(MACRO_NAMES) \
		--output $@ > build/eco$*/logs/gds.log 2>&1 || { tail -20 build/eco$*/logs/gds.log; exit 1; }; \
		echo "   gds took $$(( $$(date +%s) - start )) s"

# keep the stamps and netlists that make would otherwise take for intermediate files
.SECONDARY: $(foreach eco,eco1 eco2,build/$(eco)/rtl.md5 build/$(eco)/synth/synth.v build/$(eco)/final.v \
	build/$(eco)/final.odb build/$(eco)/final.spef build/$(eco)/reports/scan_chains.txt \
	$(FLOW_BUILD)/hash/build/$(eco)/rtl.md5.md5 $(FLOW_BUILD)/hash/build/$(eco)/final.def.md5)

# every bench run on a patched copy, from the copy's folder so that it reads the copy's cases,
# the workload run judged on its function as in make sim;
# a failing run does not stop the others, and the target fails at the end
ECO_BENCH_RUNS = $(BENCH_RUNS)
.PHONY: eco1-sim eco2-sim
eco1-sim eco2-sim: eco%-sim: build/eco%/src.md5
	@mkdir -p build/eco$*/sim
	@cd build/eco$*/src && failed=""; for run in $(ECO_BENCH_RUNS); do \
		case $$run in workload) extra="$(SIM_PLUSARGS_workload)";; *) extra="";; esac; \
		$(call run_simulation,$$run $$extra,1) > ../sim/$$run.log 2>&1; \
		if tail -1 ../sim/$$run.log | grep -qx "BENCH PASS"; then echo "   eco$* $$run passed"; \
		else echo "   eco$* $$run FAILED"; tail -3 ../sim/$$run.log; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "   eco$* failed runs:$$failed"; exit 1; fi

# own checks of a late change's layout, each under its key in signoff/pending
ECO ?= eco1
ECO_START_DEF = $(if $(filter eco1,$(ECO)),$(FLOW_BUILD)/final.def,build/eco1/final.def)
.PHONY: eco-own-checks eco-layout-checks eco-listed-clock-tree eco-listed-cells eco-clock-tree
eco-own-checks: eco-layout-checks eco-listed-clock-tree eco-listed-cells

eco-layout-checks:
	@$(MAKE) --no-print-directory -k FLOW_BUILD=build/$(ECO) RTL_FILES="$(addprefix build/$(ECO)/src/,$(ECO_RTL))" own-checks

eco-listed-clock-tree:
	@sh scripts/listed.sh clock_tree $(MAKE) --no-print-directory eco-clock-tree ECO=$(ECO)

eco-listed-cells:
	@sh scripts/listed.sh eco_cells $(MAKE) --no-print-directory check-eco-cells ECO=$(ECO)

# clock arrivals of the change's routed database, by the base's report step
eco-clock-tree:
	@mkdir -p build/$(ECO)/clock/reports
	@ln -sf ../final.odb build/$(ECO)/clock/9_cts.odb
	@FLOW_BUILD=build/$(ECO)/clock $(PNR) -log build/$(ECO)/clock/clock_report.log flow/clock_report.tcl \
		> build/$(ECO)/clock/clock_report.out 2>&1 || { tail -20 build/$(ECO)/clock/clock_report.out; exit 1; }
	python3 scripts/check_clock_tree.py --arrivals build/$(ECO)/clock/reports/clock_arrivals.tsv

# added plus moved cells within the limit, and no macro or clock-tree cell touched
check-eco-cells:
	python3 scripts/check_eco_cells.py --start $(ECO_START_DEF) --final build/$(ECO)/final.def

# prove that the check fails on a bad change
check-eco-cells-fails:
	python3 scripts/check_eco_cells.py --expect-failure --start tests/cases/bad_eco/start.def --final tests/cases/bad_eco/final.def
