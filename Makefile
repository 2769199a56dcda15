# Aalst-ENC build

THREADS := 8
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include flow/config.mk
include tools/tools.mk

export FLOW_BUILD THREADS SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS CELL_LEFS MACRO_LEFS
export FLOW_NETLIST := $(FLOW_BUILD)/synth/synth.v
export FLOW_SDC

.PHONY: all synth floorplan macros pins grid scan place stitch detail report picture check-floorplan \
	cts clock-report check-clock-tree check-clock-tree-fails groute route final gds routed-picture signoff \
	listed-equiv listed-floorplan listed-review model-test bench-check sim sim-run handoff handoff-all check-handoff check-handoff-all \
	compare-handoff-sdc compare-handoff-sdc-fails \
	check-floorplan-fails equiv early signoff-ci ci clean-flow FORCE listed-clock-tree listed-cells listed-floorplan-fails check-workload-rate-fails \
	own-checks own-checks-fails check-scan-shift check-scan-shift-fails check-four-state-reset \
	check-four-state-reset-fails check-cells check-cells-fails check-floorplan-routed check-floorplan-routed-fails \
	check-array-forms check-array-forms-fails check-axi-order check-axi-order-fails \
	check-table-rows check-table-rows-fails check-lane-pick check-lane-pick-fails check-lane-restart check-lane-restart-fails \
	check-head-words check-head-words-fails check-tokenizer check-tokenizer-fails
.DELETE_ON_ERROR:

all: report

# content stamps: a stage reruns only when the content of one of its inputs changes
hashed = $(patsubst %,$(FLOW_BUILD)/hash/%.md5,$(1))
$(FLOW_BUILD)/hash/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run one layout step with its log
define layout_step
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "== $(1)"
	@start=$$(date +%s); $(PNR) -log $(FLOW_BUILD)/logs/$(1).log flow/$(2).tcl > $(FLOW_BUILD)/logs/$(1).out 2>&1 \
		|| { tail -25 $(FLOW_BUILD)/logs/$(1).out; exit 1; }; \
		echo "   $(1) took $$(( $$(date +%s) - start )) s"
	@python3 tools/check_log.py $(FLOW_BUILD)/logs/$(1).out
endef

CROSSING_FILES := constraints/crossings.sdc constraints/crossings_registers.sdc
LAYOUT_COMMON := flow/config.mk flow/common.tcl flow/settings.tcl constraints/func.sdc $(CROSSING_FILES) tools/tools.mk

# synthesis
synth: $(FLOW_BUILD)/synth/synth.v
$(FLOW_BUILD)/synth/synth.v: $(call hashed,tools/synth.tcl tools/tools.mk constraints/func.sdc $(CROSSING_FILES) $(RTL_FILES))
	@mkdir -p $(@D)
	@echo "== synthesis"
	@$(call run_synthesis,$(FLOW_BUILD)/synth,constraints/func.sdc)
	@python3 scripts/check_synthesis.py $@

# floorplan from the synthesized area
floorplan: $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_BUILD)/1_floorplan.odb: $(call hashed,flow/floorplan.tcl $(LAYOUT_COMMON) $(FLOW_BUILD)/synth/synth.v)
	$(call layout_step,1_floorplan,floorplan)

macros: $(FLOW_BUILD)/2_macros.odb
$(FLOW_BUILD)/2_macros.odb: $(call hashed,flow/macros.tcl $(LAYOUT_COMMON) $(FLOW_BUILD)/1_floorplan.odb)
	$(call layout_step,2_macros,macros)

pins: $(FLOW_BUILD)/3_pins.odb
$(FLOW_BUILD)/3_pins.odb: $(call hashed,flow/pins.tcl flow/pins.tsv $(LAYOUT_COMMON) $(FLOW_BUILD)/2_macros.odb)
	$(call layout_step,3_pins,pins)

grid: $(FLOW_BUILD)/4_grid.odb
$(FLOW_BUILD)/4_grid.odb: $(call hashed,flow/grid.tcl $(LAYOUT_COMMON) $(FLOW_BUILD)/3_pins.odb)
	$(call layout_step,4_grid,grid)

scan: $(FLOW_BUILD)/5_scan.odb
$(FLOW_BUILD)/5_scan.odb: $(call hashed,flow/scan_insert.tcl $(LAYOUT_COMMON) $(FLOW_BUILD)/4_grid.odb)
	$(call layout_step,5_scan,scan_insert)

place: $(FLOW_BUILD)/6_global.odb
$(FLOW_BUILD)/6_global.odb: $(call hashed,flow/global_place.tcl $(LAYOUT_COMMON) $(FLOW_BUILD)/5_scan.odb)
	$(call layout_step,6_global,global_place)

stitch: $(FLOW_BUILD)/7_stitch.odb
$(FLOW_BUILD)/7_stitch.odb: $(call hashed,flow/scan_stitch.tcl $(LAYOUT_COMMON) $(FLOW_BUILD)/6_global.odb)
	$(call layout_step,7_stitch,scan_stitch)

detail: $(FLOW_BUILD)/8_detail.odb
$(FLOW_BUILD)/8_detail.odb: $(call hashed,flow/detail_place.tcl $(LAYOUT_COMMON) $(FLOW_BUILD)/7_stitch.odb)
	$(call layout_step,8_detail,detail_place)

# placed timing at the slow corner, DEF and netlist for the checks
report: $(FLOW_BUILD)/placed.def
$(FLOW_BUILD)/placed.def: $(call hashed,flow/report.tcl $(LAYOUT_COMMON) $(FLOW_BUILD)/8_detail.odb)
	$(call layout_step,9_report,report)
	@cat $(FLOW_BUILD)/reports/timing_summary.txt

# clock tree and repair at both corners
cts: $(FLOW_BUILD)/9_cts.odb
$(FLOW_BUILD)/9_cts.odb: $(call hashed,flow/clock_tree.tcl $(LAYOUT_COMMON) $(FLOW_BUILD)/8_detail.odb)
	$(call layout_step,9_cts,clock_tree)

# clock arrivals of the tree and their check
clock-report: $(FLOW_BUILD)/reports/clock_arrivals.tsv
$(FLOW_BUILD)/reports/clock_arrivals.tsv: $(call hashed,flow/clock_report.tcl $(LAYOUT_COMMON) $(FLOW_BUILD)/9_cts.odb)
	$(call layout_step,9_clock_report,clock_report)

check-clock-tree: $(FLOW_BUILD)/reports/clock_arrivals.tsv
	python3 scripts/check_clock_tree.py --arrivals $<

# prove that the check fails on a bad tree
check-clock-tree-fails:
	python3 scripts/check_clock_tree.py --expect-failure --arrivals tests/cases/bad_clock_arrivals.tsv

# global route, antennas and timing on the routes
groute: $(FLOW_BUILD)/10_groute.odb
$(FLOW_BUILD)/10_groute.odb: $(call hashed,flow/global_route.tcl $(LAYOUT_COMMON) $(FLOW_BUILD)/9_cts.odb)
	$(call layout_step,10_groute,global_route)

# detailed route
route: $(FLOW_BUILD)/11_route.odb
$(FLOW_BUILD)/11_route.odb: $(call hashed,flow/detail_route.tcl $(LAYOUT_COMMON) $(FLOW_BUILD)/10_groute.odb)
	$(call layout_step,11_route,detail_route)

# fill, final database, DEF and netlist, and the routed report
final: $(FLOW_BUILD)/final.def
$(FLOW_BUILD)/final.def: $(call hashed,flow/final.tcl $(LAYOUT_COMMON) $(FLOW_BUILD)/11_route.odb)
	$(call layout_step,12_final,final)
	@cat $(FLOW_BUILD)/reports/final_summary.txt $(FLOW_BUILD)/reports/final_timing.txt

# GDS: the final DEF merged with the kit's cell layouts; the macros have none and are drawn from their LEF pins
gds: $(FLOW_BUILD)/final.gds
$(FLOW_BUILD)/final.gds: $(call hashed,flow/stream_gds.py flow/config.mk $(FLOW_BUILD)/final.def)
	@echo "== gds"
	@start=$$(date +%s); $(PYTHON_EXE) flow/stream_gds.py --def $(FLOW_BUILD)/final.def --tech $(KIT_LAYERS) \
		--tech-lef $(KIT_TECH_LEF) --lef $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --abstract $(MACRO_NAMES) \
		--output $@ > $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }; \
		echo "   gds took $$(( $$(date +%s) - start )) s"

# hand-off views of one revision, each redone only when its inputs change
# The base revision is the routed database of this flow, and each late change writes its own under build/eco1 or build/eco2.
REVISION ?= base
REVISIONS := base eco1 eco2
ifeq ($(filter $(REVISION),$(REVISIONS)),)
$(error REVISION must be one of $(REVISIONS))
endif
revision_input = $(if $(filter base,$(1)),$(FLOW_BUILD),build/$(1))
HANDOFF_INPUT := $(call revision_input,$(REVISION))
HANDOFF := build/handoff/$(REVISION)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_MODE_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/$(mode)_$(corner).sdc))
HANDOFF_MODEL_SDC := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/func_model_$(corner).sdc)
HANDOFF_SDC := $(HANDOFF_MODE_SDC) $(HANDOFF_MODEL_SDC) $(HANDOFF)/sdc/crossings.sdc
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDC)
HANDOFF_COMMON := flow/config.mk flow/settings.tcl tools/tools.mk $(HANDOFF_INPUT)/final.odb
HANDOFF_GENERATOR := scripts/handoff_sdc.py $(CROSSING_FILES)
# the crossings file that each mode's sign-off branch sources
MODE_CROSSINGS_func := constraints/crossings.sdc
MODE_CROSSINGS_shift := constraints/crossings_registers.sdc

# run one hand-off step of this revision with its log
define handoff_step
	@mkdir -p $(HANDOFF)/logs
	@echo "== $(REVISION) $(1)"
	@start=$$(date +%s); HANDOFF_INPUT=$(HANDOFF_INPUT) HANDOFF_VIEWS=$(HANDOFF) $(3) \
		$(PNR) -log $(HANDOFF)/logs/$(1).log flow/$(2).tcl > $(HANDOFF)/logs/$(1).out 2>&1 \
		|| { tail -25 $(HANDOFF)/logs/$(1).out; exit 1; }; \
		echo "   $(1) took $$(( $$(date +%s) - start )) s"
	@python3 tools/check_log.py $(HANDOFF)/logs/$(1).out
endef

handoff: $(HANDOFF_VIEWS)
	@$(MAKE) --no-print-directory check-handoff compare-handoff-sdc REVISION=$(REVISION)

# every revision, each to its end, failing if any fails
handoff-all:
	@failed=""; for revision in $(REVISIONS); do \
		$(MAKE) --no-print-directory handoff REVISION=$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off failed for:$$failed"; exit 1; fi

# the final step writes the database together with the DEF
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.def ;

$(HANDOFF)/$(TOP).gds: $(call hashed,$(HANDOFF_INPUT)/final.gds)
	@mkdir -p $(@D)
	cp $(HANDOFF_INPUT)/final.gds $@

$(HANDOFF)/$(TOP).lef: $(call hashed,flow/handoff_lef.tcl $(HANDOFF_COMMON))
	$(call handoff_step,lef,handoff_lef)

$(HANDOFF)/$(TOP).v: $(call hashed,flow/handoff_netlist.tcl $(HANDOFF_COMMON))
	$(call handoff_step,netlist,handoff_netlist)

# parasitics, one extraction a corner
$(HANDOFF_SPEFS): $(HANDOFF)/$(TOP)_%.spef: $(call hashed,flow/handoff_spef.tcl $(HANDOFF_COMMON))
	$(call handoff_step,spef_$*,handoff_spef,HANDOFF_CORNER=$*)

# clock arrivals of each mode and corner, and the standalone constraints written from them
define handoff_mode_rules
$(HANDOFF)/arrivals/$(1)_$(2).tsv: $(call hashed,flow/handoff_arrivals.tcl constraints/$(1).sdc $(CROSSING_FILES) \
		$(HANDOFF_COMMON) $(HANDOFF)/$(TOP)_$(2).spef)
	$$(call handoff_step,arrivals_$(1)_$(2),handoff_arrivals,HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2))

$(HANDOFF)/sdc/$(1)_$(2).sdc: $(call hashed,$(HANDOFF_GENERATOR) constraints/$(1).sdc $(HANDOFF)/arrivals/$(1)_$(2).tsv)
	@python3 scripts/handoff_sdc.py --constraints constraints/$(1).sdc --crossings $(MODE_CROSSINGS_$(1)) \
		--arrivals $(HANDOFF)/arrivals/$(1)_$(2).tsv --mode $(1) --corner $(2) --revision $(REVISION) --output $$@

$(HANDOFF)/reports/port_slack_$(1)_$(2)_%.tsv: $(call hashed,flow/handoff_port_slack.tcl constraints/$(1).sdc \
		$(CROSSING_FILES) $(HANDOFF_COMMON) $(HANDOFF)/$(TOP)_$(2).spef $(HANDOFF)/sdc/$(1)_$(2).sdc)
	$$(call handoff_step,port_slack_$(1)_$(2)_$$*,handoff_port_slack,HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_CONSTRAINTS=$$*)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_mode_rules,$(mode),$(corner)))))

# functional constraints for the timing models, without the input drivers
$(HANDOFF_MODEL_SDC): $(HANDOFF)/sdc/func_model_%.sdc: $(call hashed,$(HANDOFF_GENERATOR) constraints/func.sdc) \
		$(HANDOFF)/arrivals/func_%.tsv $(FLOW_BUILD)/hash/$(HANDOFF)/arrivals/func_%.tsv.md5
	@python3 scripts/handoff_sdc.py --constraints constraints/func.sdc --crossings constraints/crossings.sdc \
		--arrivals $(HANDOFF)/arrivals/func_$*.tsv --mode func --corner $* --revision $(REVISION) --no-drivers --output $@

$(HANDOFF)/sdc/crossings.sdc: $(call hashed,$(HANDOFF_GENERATOR))
	@python3 scripts/handoff_sdc.py --crossings constraints/crossings.sdc --crossings-only --output $@

# one session a corner, with only that corner's cells loaded
$(HANDOFF_LIBS): $(HANDOFF)/$(TOP)_%.lib: $(call hashed,flow/handoff_liberty.tcl $(HANDOFF_COMMON)) \
		$(FLOW_BUILD)/hash/$(HANDOFF)/$(TOP)_%.spef.md5 $(FLOW_BUILD)/hash/$(HANDOFF)/sdc/func_model_%.sdc.md5
	$(call handoff_step,liberty_$*,handoff_liberty,HANDOFF_CORNER=$*)

check-handoff:
	python3 scripts/check_handoff.py --revision $(REVISION) $(HANDOFF_INPUT)/final.def $(HANDOFF)

# every revision's views in one check
check-handoff-all:
	python3 scripts/check_handoff.py $(foreach revision,$(REVISIONS),--revision $(revision) $(call revision_input,$(revision))/final.def build/handoff/$(revision))

# port slack under the standalone constraints against the signed-off ones, at every mode and corner
HANDOFF_PAIRS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SLACK := $(foreach pair,$(HANDOFF_PAIRS),$(foreach constraints,signoff handoff,$(HANDOFF)/reports/port_slack_$(pair)_$(constraints).tsv))
compare-handoff-sdc: $(HANDOFF_SLACK)
	python3 scripts/compare_port_slack.py $(foreach pair,$(HANDOFF_PAIRS),\
		--pair $(pair) $(HANDOFF)/reports/port_slack_$(pair)_signoff.tsv $(HANDOFF)/reports/port_slack_$(pair)_handoff.tsv)

# prove that the comparison fails on an optimistic port
compare-handoff-sdc-fails:
	python3 scripts/compare_port_slack.py --expect-failure \
		--pair func_slow tests/cases/bad_handoff/slack/signoff.tsv tests/cases/bad_handoff/slack/handoff.tsv

# prove that the check fails on bad views
check-handoff-fails:
	python3 scripts/check_handoff.py --expect-failure --expected-faults tests/cases/bad_handoff/expected_faults.txt \
		--revision base tests/cases/bad_handoff/ports.def tests/cases/bad_handoff/base \
		--revision eco1 tests/cases/bad_handoff/ports.def tests/cases/bad_handoff/eco1 \
		--revision eco2 tests/cases/bad_handoff/eco2/final.def tests/cases/bad_handoff/eco2

# routed layout picture
routed-picture: $(FLOW_BUILD)/reports/routed.png
$(FLOW_BUILD)/reports/routed.png: $(call hashed,flow/routed_picture.tcl $(FLOW_BUILD)/final.def)
	@echo "== routed picture"
	$(PICTURE) flow/routed_picture.tcl > $(FLOW_BUILD)/logs/routed_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/routed_picture.log; exit 1; }

# whole sign-off of the base and of each late change in turn, each followed by the project's own
# checks on it, which run even where sign-off fails
SIGNOFF_OWN_CHECKS := listed-clock-tree check-clock-tree-fails own-checks own-checks-fails
# Four jobs keep a whole run of this size within the machine's memory.
SIGNOFF_JOBS ?= 4
# Each level records its figures in runs/signoff.csv and its time in build/signoff/signoff_levels.tsv.
# A level whose inputs are unchanged since its last whole run is not run again, and a stopped
# run goes on at the level it stopped in. The own checks run through a plain make, not $$(MAKE),
# so that make -n does not run them.
SIGNOFF_CHECK_INPUTS := signoff/pending $(wildcard scripts/check_*.py) scripts/listed.sh tests/scan/scan_shift.cpp \
	tests/reset/reset_tb.sv
signoff: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/reports/routed.png build/eco1/final.gds build/eco2/final.gds
	@status=0; \
	python3 scripts/signoff_level.py --level base --config signoff/aalst_enc.toml --out build/signoff/aalst_enc \
		--jobs $(SIGNOFF_JOBS) --extra $(SIGNOFF_CHECK_INPUTS) $(FLOW_BUILD)/final.v $(FLOW_BUILD)/reports/scan_chains.txt \
		--checks make --no-print-directory -k $(SIGNOFF_OWN_CHECKS) || status=1; \
	for level in eco1 eco2; do \
		python3 scripts/signoff_level.py --level $$level --config signoff/aalst_enc_$$level.toml \
			--out build/signoff/aalst_enc_$$level --jobs $(SIGNOFF_JOBS) \
			--extra $(SIGNOFF_CHECK_INPUTS) build/$$level/final.v build/$$level/reports/scan_chains.txt \
			--checks make --no-print-directory -k eco-own-checks ECO=$$level || status=1; \
	done; \
	exit $$status

picture: $(FLOW_BUILD)/reports/layout.png
$(FLOW_BUILD)/reports/layout.png: $(call hashed,flow/picture.tcl $(FLOW_BUILD)/placed.def)
	@echo "== picture"
	$(PICTURE) flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/picture.log; exit 1; }

# the project's own floorplan and scan check
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/placed.def \
	--chains $(FLOW_BUILD)/reports/scan_chains.txt --floorplan $(FLOW_BUILD)/reports/floorplan.txt
check-floorplan: $(FLOW_BUILD)/placed.def
	$(CHECK_FLOORPLAN)

# A row of signoff/pending lists one miss of a check within its figure. Run check $(3) under
# key $(1) on a bad input and pass only if it stops with exit status $(2) all the same.
define listed_fails
	@status=0; sh scripts/listed.sh $(1) $(3) || status=$$?; \
	if [ $$status -ne $(2) ]; then echo "listed $(1) ended with exit $$status on a bad input, not $(2)"; exit 1; fi; \
	echo "listed $(1) stopped with exit $(2) on the bad input, as it must"
endef

# prove that the check fails on a bad floorplan, also under its listed key, and when it cannot run
check-floorplan-fails:
	python3 scripts/check_floorplan.py --expect-failure --def tests/cases/bad_floorplan.def --chains tests/cases/bad_scan_chains.txt
	$(call listed_fails,check_floorplan,1,python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def \
		--chains tests/cases/bad_scan_chains.txt)
	$(call listed_fails,check_floorplan,2,python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def \
		--chains tests/cases/no_scan_chains.txt)

# a starting utilization over the listed figure fails on the present layout
listed-floorplan-fails: $(FLOW_BUILD)/placed.def
	$(call listed_fails,check_floorplan,1,python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/placed.def \
		--chains $(FLOW_BUILD)/reports/scan_chains.txt --floorplan tests/cases/bad_start_floorplan.txt)

# equivalence of the placed netlist with the RTL
equiv: $(FLOW_BUILD)/placed.def
	$(call run_equivalence,$(realpath $(FLOW_BUILD))/equiv,$(FLOW_BUILD)/placed.v,$(FLOW_BUILD)/synth/synth.v,$(FLOW_BUILD)/synth/hints)

# constraints and taps on the placed DEF
early: $(FLOW_BUILD)/placed.def
	signoff run signoff/aalst_enc.toml --early $(FLOW_BUILD)/placed.def

signoff-ci:
	signoff run signoff/aalst_enc.toml --only lock,design,bench,mutants,coverage -j 8

# own checks, each under its key in signoff/pending
listed-equiv: $(FLOW_BUILD)/placed.def
	@sh scripts/listed.sh equivalence $(MAKE) --no-print-directory equiv

listed-floorplan: $(FLOW_BUILD)/placed.def
	@sh scripts/listed.sh check_floorplan $(CHECK_FLOORPLAN)

listed-cells: $(FLOW_BUILD)/placed.def
	@sh scripts/listed.sh cell_check $(CHECK_CELLS)

listed-clock-tree:
	@sh scripts/listed.sh clock_tree $(MAKE) --no-print-directory check-clock-tree

listed-review:
	@sh scripts/listed.sh review_slot_order python3 model/review_cases.py slot-order
	@sh scripts/listed.sh review_odd_distance python3 model/review_cases.py odd-distance

# every bench run in the simulator as well as Verilator
BENCH_RUNS := workload worst groups stalls reset_core reset_fab reset_both bridge_reset saturate firmware sweep random
sim:
	@mkdir -p $(FLOW_BUILD)/sim
	@for run in $(BENCH_RUNS); do \
		sh scripts/listed.sh sim_$$run $(MAKE) --no-print-directory sim-run RUN=$$run || exit 1; \
	done
	@sh scripts/listed.sh sim_workload_rate python3 scripts/check_workload_rate.py $(FLOW_BUILD)/sim/workload.log

# The workload run takes +figures_only, as in design.json, so that it is judged on its function
# and its first-pass rate by the rate check above.
SIM_PLUSARGS_workload := +figures_only

# prove that the rate check fails on a slower run, also under its listed key, and when it cannot run
check-workload-rate-fails:
	python3 scripts/check_workload_rate.py --expect-failure tests/cases/bad_workload_run.txt
	$(call listed_fails,sim_workload_rate,1,python3 scripts/check_workload_rate.py tests/cases/bad_workload_run.txt)
	$(call listed_fails,sim_workload_rate,2,python3 scripts/check_workload_rate.py tests/cases/no_workload_run.txt)

# one bench run in the simulator
sim-run:
	@$(call run_simulation_on,$(RUN),1,$(RTL_FILES),$(SIM_PLUSARGS_$(RUN))) > $(FLOW_BUILD)/sim/$(RUN).log 2>&1; \
	if tail -1 $(FLOW_BUILD)/sim/$(RUN).log | grep -qx "BENCH PASS"; then echo "   $(RUN) passed"; \
	else echo "   $(RUN) FAILED"; tail -5 $(FLOW_BUILD)/sim/$(RUN).log; exit 1; fi

# A passed search frees its walk context: the checker of tests/lanes, bound into every match lane,
# on four bench runs in the simulator, and on a copy of the lane whose context 1 never aborts, where
# it must fail. The bench alone passes on that copy, which only costs first-pass cycles.
LANE_ABORT_RUNS := workload groups random stalls
LANE_ABORT_BUILD := $(FLOW_BUILD)/lane_abort
LANE_ABORT_BAD := $(LANE_ABORT_BUILD)/bad/match_lane.sv
LANE_COUNT := $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/aalst_enc.sv)
define lane_abort_runs
	@mkdir -p $(LANE_ABORT_BUILD)
	@for run in $(2); do \
		{ $(call run_simulation_on,$$run,1,$(1) tests/lanes/lane_abort_check.sv,+figures_only); echo "simulator exit $$?"; } \
			> $(LANE_ABORT_BUILD)/$(3)$$run.log 2>&1; \
	done
endef

check-lane-abort:
	$(call lane_abort_runs,$(RTL_FILES),$(LANE_ABORT_RUNS),)
	python3 tests/lanes/lane_abort_result.py --lanes $(LANE_COUNT) $(foreach run,$(LANE_ABORT_RUNS),$(LANE_ABORT_BUILD)/$(run).log)

check-lane-abort-fails:
	@mkdir -p $(dir $(LANE_ABORT_BAD))
	@sed 's/abort\[c\] = busy\[c\] && 16/abort[c] = (c != 1) \&\& busy[c] \&\& 16/' rtl/match_lane.sv > $(LANE_ABORT_BAD)
	@if cmp -s rtl/match_lane.sv $(LANE_ABORT_BAD); then \
		echo "ERROR lane abort check cannot run: the abort line of rtl/match_lane.sv was not found"; exit 2; fi
	$(call lane_abort_runs,$(patsubst rtl/match_lane.sv,$(LANE_ABORT_BAD),$(RTL_FILES)),workload groups,bad_)
	python3 tests/lanes/lane_abort_result.py --expect-failure --lanes $(LANE_COUNT) $(LANE_ABORT_BUILD)/bad_workload.log $(LANE_ABORT_BUILD)/bad_groups.log

# The write order queue follows the handshakes: the checker of tests/axi, bound into axi_master,
# on four bench runs in the simulator, and on a copy whose order count adds a push in every cycle,
# where it must fail. The bench alone passes on that copy, whose count only delays writes.
AXI_ORDER_RUNS := workload groups random stalls
AXI_ORDER_BUILD := $(FLOW_BUILD)/axi_order
AXI_ORDER_BAD := $(AXI_ORDER_BUILD)/bad/axi_master.sv
define axi_order_runs
	@mkdir -p $(AXI_ORDER_BUILD)
	@for run in $(2); do \
		{ $(call run_simulation_on,$$run,1,$(1) tests/axi/axi_order_check.sv,+figures_only); echo "simulator exit $$?"; } \
			> $(AXI_ORDER_BUILD)/$(3)$$run.log 2>&1; \
	done
endef

check-axi-order:
	$(call axi_order_runs,$(RTL_FILES),$(AXI_ORDER_RUNS),)
	python3 tests/axi/axi_order_result.py $(foreach run,$(AXI_ORDER_RUNS),$(AXI_ORDER_BUILD)/$(run).log)

check-axi-order-fails:
	@mkdir -p $(dir $(AXI_ORDER_BAD))
	@sed "s/order_count + 3'(order_push) - 3'(order_pop)/order_count + 3'd1 - 3'(order_pop)/" rtl/axi_master.sv > $(AXI_ORDER_BAD)
	@if cmp -s rtl/axi_master.sv $(AXI_ORDER_BAD); then \
		echo "ERROR axi order check cannot run: the order count line of rtl/axi_master.sv was not found"; exit 2; fi
	$(call axi_order_runs,$(patsubst rtl/axi_master.sv,$(AXI_ORDER_BAD),$(RTL_FILES)),workload groups,bad_)
	python3 tests/axi/axi_order_result.py --expect-failure $(AXI_ORDER_BUILD)/bad_workload.log $(AXI_ORDER_BUILD)/bad_groups.log

# Firmware's ANS table entries sit in the rows that the specification gives: the checker of tests/tables,
# bound into the coder, reads both table macros after every firmware write and at every pass start, on
# four bench runs in the simulator and on a copy whose u_table_mem0 address bit 6 is inverted, where it
# must fail. Every access to that macro goes through the one address pin, so the bench passes there.
TABLE_ROWS_RUNS := workload groups firmware bridge_reset
TABLE_ROWS_BUILD := $(FLOW_BUILD)/table_rows
TABLE_ROWS_BAD := $(TABLE_ROWS_BUILD)/bad/ans_coder.sv
define table_rows_runs
	@mkdir -p $(TABLE_ROWS_BUILD)
	@for run in $(2); do \
		{ $(call run_simulation_on,$$run,1,$(1) tests/tables/table_rows_check.sv,+figures_only); echo "simulator exit $$?"; } \
			> $(TABLE_ROWS_BUILD)/$(3)$$run.log 2>&1; \
	done
endef

check-table-rows:
	$(call table_rows_runs,$(RTL_FILES),$(TABLE_ROWS_RUNS),)
	python3 tests/tables/table_rows_result.py $(foreach run,$(TABLE_ROWS_RUNS),$(TABLE_ROWS_BUILD)/$(run).log)

check-table-rows-fails:
	@mkdir -p $(dir $(TABLE_ROWS_BAD))
	@sed '/sram_128x64 u_table_mem0/,/);/s/(table_address)/({~table_address[6], table_address[5:0]})/' rtl/ans_coder.sv > $(TABLE_ROWS_BAD)
	@if cmp -s rtl/ans_coder.sv $(TABLE_ROWS_BAD); then \
		echo "ERROR table rows check cannot run: the u_table_mem0 address of rtl/ans_coder.sv was not found"; exit 2; fi
	$(call table_rows_runs,$(patsubst rtl/ans_coder.sv,$(TABLE_ROWS_BAD),$(RTL_FILES)),workload groups,bad_)
	python3 tests/tables/table_rows_result.py --expect-failure $(TABLE_ROWS_BUILD)/bad_workload.log $(TABLE_ROWS_BUILD)/bad_groups.log

# A commit changes only its own bucket of the head word (specification, section Head table): the
# checker of tests/heads, bound into head_table, follows every write of the head banks on four bench
# runs in the simulator, and on a copy whose search slot 9 loads its held word on the wrong read hit,
# where it must fail. The word's other buckets then go back wrong, which only loses candidates, so the
# bench passes there.
HEAD_WORDS_RUNS := workload groups random stalls
HEAD_WORDS_BUILD := $(FLOW_BUILD)/head_words
HEAD_WORDS_BAD := $(HEAD_WORDS_BUILD)/bad/head_table.sv
define head_words_runs
	@mkdir -p $(HEAD_WORDS_BUILD)
	@for run in $(2); do \
		{ $(call run_simulation_on,$$run,1,$(1) tests/heads/head_words_check.sv,+figures_only); echo "simulator exit $$?"; } \
			> $(HEAD_WORDS_BUILD)/$(3)$$run.log 2>&1; \
	done
endef

check-head-words:
	$(call head_words_runs,$(RTL_FILES),$(HEAD_WORDS_RUNS),)
	python3 tests/heads/head_words_result.py $(foreach run,$(HEAD_WORDS_RUNS),$(HEAD_WORDS_BUILD)/$(run).log)

check-head-words-fails:
	@mkdir -p $(dir $(HEAD_WORDS_BAD))
	@sed 's/if (read_hit\[0\])$$/if (read_hit[0] ^ (e == 9 \&\& k == 3))/' rtl/head_table.sv > $(HEAD_WORDS_BAD)
	@if cmp -s rtl/head_table.sv $(HEAD_WORDS_BAD); then \
		echo "ERROR head word check cannot run: the read hit line of rtl/head_table.sv was not found"; exit 2; fi
	$(call head_words_runs,$(patsubst rtl/head_table.sv,$(HEAD_WORDS_BAD),$(RTL_FILES)),workload groups,bad_)
	python3 tests/heads/head_words_result.py --expect-failure $(HEAD_WORDS_BUILD)/bad_workload.log $(HEAD_WORDS_BUILD)/bad_groups.log

# The tokenizer's two output handshakes: its unit bench drives random parse steps with random
# stalls of the step input and of both outputs, and checks that every record and histogram
# update comes once and in order, on three seeds of steps and five stall patterns. The bad copy
# offers a record again after it was taken while the histogram side held the tokenizer, the
# change of control mutant 109 of the late changes' draws, which survived their bench runs: a
# stall of that kind comes in few of them, if any (once in the random run of the late change
# eco1 in the simulator).
TOKENIZER_BUILD := $(FLOW_BUILD)/tokenizer
TOKENIZER_BAD := $(TOKENIZER_BUILD)/bad/tokenizer.sv
TOKENIZER_SEEDS := 1 2 3
TOKENIZER_STALLS := 0/0/0 30/30/30 0/70/10 0/10/70 60/0/0
TOKENIZER_SOURCES := tests/unit/back_end/tokenizer_tb.sv rtl/lib/clock_gate.sv rtl/lib/models/ICGx1_ASAP7_75t_R.sv
TOKENIZER_LOGS = $(foreach seed,$(TOKENIZER_SEEDS),$(foreach stalls,$(TOKENIZER_STALLS),$(TOKENIZER_BUILD)/$(1)seed$(seed)_$(subst /,_,$(stalls)).log))

# $(1) the tokenizer source, $(2) a prefix of the logs
define tokenizer_runs
	@mkdir -p $(TOKENIZER_BUILD)
	@for seed in $(TOKENIZER_SEEDS); do \
		python3 tests/unit/back_end/gen_tokenizer.py $(TOKENIZER_BUILD)/steps$$seed $$seed || exit 2; \
		for stalls in $(TOKENIZER_STALLS); do \
			set -- $$(echo $$stalls | tr / ' '); \
			{ $(call run_unit_simulation,tokenizer_tb,$(1) $(TOKENIZER_SOURCES),$$seed,+dir=$(TOKENIZER_BUILD)/steps$$seed \
				+stall_step=$$1 +stall_hist=$$2 +stall_rec=$$3); echo "simulator exit $$?"; } \
				> $(TOKENIZER_BUILD)/$(2)seed$${seed}_$$1_$$2_$$3.log 2>&1; \
		done; \
	done
endef

check-tokenizer:
	$(call tokenizer_runs,rtl/tokenizer.sv,)
	python3 tests/unit/back_end/tokenizer_result.py $(call TOKENIZER_LOGS,)

check-tokenizer-fails:
	@mkdir -p $(dir $(TOKENIZER_BAD))
	@sed 's/^        rec_valid <= 1.b0;$$/        rec_valid <= 1'"'"'b1;/' rtl/tokenizer.sv > $(TOKENIZER_BAD)
	@if [ "$$(diff rtl/tokenizer.sv $(TOKENIZER_BAD) | grep -c '^>')" != 1 ]; then \
		echo "ERROR tokenizer check cannot run: the one held-record line of rtl/tokenizer.sv was not found"; exit 2; fi
	$(call tokenizer_runs,$(TOKENIZER_BAD),bad_)
	python3 tests/unit/back_end/tokenizer_result.py --expect-failure $(call TOKENIZER_LOGS,bad_)

# The window word pick and the restart order of the match lanes: a checker of tests/lanes, bound
# into every match lane, on four bench runs each, and on a copy of the lane where it must fail. A
# copy takes a parameter MUTANT, which front_end sets for one lane only. The bench alone passes on
# both copies, which only move first-pass cycles.
LANE_RULE_RUNS_pick := workload groups random stalls
LANE_RULE_RUNS_restart := workload random stalls saturate
LANE_MUTANT_PARAMETER := s/parameter int URGENT_SPAN = 3/parameter int URGENT_SPAN = 3, parameter bit MUTANT = 1'b0/
define lane_rule_runs
	@mkdir -p $(FLOW_BUILD)/lane_$(1)
	@for run in $(3); do \
		{ $(call run_simulation_on,$$run,1,$(2) tests/lanes/lane_$(1)_check.sv,+figures_only); echo "simulator exit $$?"; } \
			> $(FLOW_BUILD)/lane_$(1)/$(4)$$run.log 2>&1; \
	done
endef

# copy the lane with the line change $(2) and give MUTANT to lane $(3)
define lane_rule_copy
	@mkdir -p $(FLOW_BUILD)/lane_$(1)/bad
	@sed -e "$(LANE_MUTANT_PARAMETER)" -e "$(2)" rtl/match_lane.sv > $(FLOW_BUILD)/lane_$(1)/bad/match_lane.sv
	@sed "s/\.WALKS(WALKS)/.WALKS(WALKS), .MUTANT(l == $(3))/" rtl/front_end.sv > $(FLOW_BUILD)/lane_$(1)/bad/front_end.sv
	@if [ "$$(grep -c MUTANT $(FLOW_BUILD)/lane_$(1)/bad/match_lane.sv)" -ne 2 ] \
		|| ! grep -q "MUTANT(l == $(3))" $(FLOW_BUILD)/lane_$(1)/bad/front_end.sv; then \
		echo "ERROR lane $(1) check cannot run: a line of rtl/match_lane.sv or rtl/front_end.sv was not found"; exit 2; fi
endef
lane_rule_bad = $(foreach file,$(RTL_FILES),$(if $(filter rtl/match_lane.sv rtl/front_end.sv,$(file)),$(FLOW_BUILD)/lane_$(1)/bad/$(notdir $(file)),$(file)))

check-lane-pick:
	$(call lane_rule_runs,pick,$(RTL_FILES),$(LANE_RULE_RUNS_pick),)
	python3 tests/lanes/lane_rule_result.py --check pick --lanes $(LANE_COUNT) \
		$(foreach run,$(LANE_RULE_RUNS_pick),$(FLOW_BUILD)/lane_pick/$(run).log)

# lane 0 gives an op with two words in flight no further word
LANE_PICK_MUTANT := s/inflight == 2'd1 || inflight == 2'd2/inflight == 2'd1 || (inflight == 2'd2 \&\& !MUTANT)/
check-lane-pick-fails:
	$(call lane_rule_copy,pick,$(LANE_PICK_MUTANT),0)
	$(call lane_rule_runs,pick,$(call lane_rule_bad,pick),workload groups,bad_)
	python3 tests/lanes/lane_rule_result.py --check pick --expect-failure --lanes $(LANE_COUNT) \
		$(FLOW_BUILD)/lane_pick/bad_workload.log $(FLOW_BUILD)/lane_pick/bad_groups.log

check-lane-restart:
	$(call lane_rule_runs,restart,$(RTL_FILES),$(LANE_RULE_RUNS_restart),)
	python3 tests/lanes/lane_rule_result.py --check restart --lanes $(LANE_COUNT) \
		$(foreach run,$(LANE_RULE_RUNS_restart),$(FLOW_BUILD)/lane_restart/$(run).log)

# lane 1 holds the equal step of span 4 into bit 14 of its restart order at 0
LANE_RESTART_MUTANT := s/equal\[i\]  = equal\[i\] \&\& equal\[i - span\];/equal[i]  = equal[i] \&\& equal[i - span] \&\& !(MUTANT \&\& span == 4 \&\& i == 14);/
check-lane-restart-fails:
	$(call lane_rule_copy,restart,$(LANE_RESTART_MUTANT),1)
	$(call lane_rule_runs,restart,$(call lane_rule_bad,restart),workload random,bad_)
	python3 tests/lanes/lane_rule_result.py --check restart --expect-failure --lanes $(LANE_COUNT) \
		$(FLOW_BUILD)/lane_restart/bad_workload.log $(FLOW_BUILD)/lane_restart/bad_random.log

model-test:
	python3 model/aalst_model.py --self-test

# the bench's parse, normalization, table image and decoder on every case, and each on a bad input
bench-check:
	@mkdir -p $(FLOW_BUILD)/sim
	@$(call run_bench_check) > $(FLOW_BUILD)/sim/bench_check.log 2>&1; \
		if tail -1 $(FLOW_BUILD)/sim/bench_check.log | grep -qx "BENCH PASS"; then echo "   bench checkers agree with the model"; \
		else echo "   bench checkers FAILED"; tail -5 $(FLOW_BUILD)/sim/bench_check.log; exit 1; fi

# The project's own sign-off checks, for what the sign-off command does not measure. Each
# target NAME-fails runs its check on a bad input from tests/cases and passes only if the
# check fails there.
CHECKS_BUILD := build/checks
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_BUILD)/final.v) $(FLOW_BUILD)/placed.v)
CELLS_DEF ?= $(firstword $(wildcard $(FLOW_BUILD)/final.def) $(FLOW_BUILD)/placed.def)

own-checks:
	@sh scripts/listed.sh scan_shift $(MAKE) --no-print-directory check-scan-shift
	@sh scripts/listed.sh four_state_reset $(MAKE) --no-print-directory check-four-state-reset
	@sh scripts/listed.sh cell_check $(CHECK_CELLS)
	@sh scripts/listed.sh check_floorplan_routed $(MAKE) --no-print-directory check-floorplan-routed
	@sh scripts/listed.sh crossing_forms $(MAKE) --no-print-directory check-crossing-forms

own-checks-fails: check-scan-shift-fails check-four-state-reset-fails check-cells-fails check-floorplan-routed-fails \
	check-eco-cells-fails check-crossing-forms-fails

check-scan-shift:
	python3 scripts/check_scan_shift.py --netlist $(SCAN_NETLIST) --chains $(FLOW_BUILD)/reports/scan_chains.txt

check-scan-shift-fails:
	python3 scripts/check_scan_shift.py --expect-failure --netlist $(SCAN_NETLIST) --chains tests/cases/bad_shift_chains.txt

check-four-state-reset:
	@mkdir -p $(CHECKS_BUILD)
	@echo "== four-state reset check on the RTL"
	@{ timeout 1800 $(call run_four_state,$(RTL_FILES)); echo "exit status $$?"; } 2>&1 \
		| tee $(CHECKS_BUILD)/four_state_reset.log | grep -v "warning:"
	@grep -qx "exit status 0" $(CHECKS_BUILD)/four_state_reset.log \
		&& test "$$(grep -v '^exit status' $(CHECKS_BUILD)/four_state_reset.log | tail -1)" = "BENCH PASS"

check-four-state-reset-fails:
	@mkdir -p $(CHECKS_BUILD)
	@echo "== four-state reset check on tests/cases/unreset_control"
	@{ timeout 1800 $(call run_four_state,tests/cases/unreset_control/aalst_enc.sv); echo "exit status $$?"; } 2>&1 \
		| tee $(CHECKS_BUILD)/four_state_reset_fails.log | grep -v "warning:"
	@grep -q "^BENCH FAIL unknown control output after reset" $(CHECKS_BUILD)/four_state_reset_fails.log
	@echo "four-state reset check failed on the bad input, as it must"

CHECK_CELLS = python3 scripts/check_cells.py --synth $(FLOW_BUILD)/synth/synth.v --def $(CELLS_DEF)
check-cells:
	$(CHECK_CELLS)

check-cells-fails:
	python3 scripts/check_cells.py --expect-failure --synth tests/cases/bad_cells.v --def tests/cases/bad_cells.def
	$(call listed_fails,cell_check,1,python3 scripts/check_cells.py --synth tests/cases/bad_cells.v --def tests/cases/bad_cells.def)
	$(call listed_fails,cell_check,1,python3 scripts/check_cells.py --synth tests/cases/bad_cells_start.v \
		--def tests/cases/bad_cells_start.def)
	$(call listed_fails,cell_check,2,python3 scripts/check_cells.py --synth tests/cases/no_cells.v --def tests/cases/bad_cells.def)

check-floorplan-routed:
	python3 scripts/check_floorplan.py --routed --def $(FLOW_BUILD)/final.def --chains $(FLOW_BUILD)/reports/scan_chains.txt

check-floorplan-routed-fails:
	python3 scripts/check_floorplan.py --routed --expect-failure --def tests/cases/bad_routed_floorplan.def \
		--chains tests/cases/bad_scan_chains.txt

# The functional mode's crossings by clock pair time the same paths between the clocks as the register
# lists, on the routed database of this level; in the shift mode, where scan_en is an input of both
# clocks, they do not, which is the bad input that the check must fail on.
CROSSING_BUILD = $(FLOW_BUILD)/crossings
define crossing_paths
	@mkdir -p $(CROSSING_BUILD)
	@echo "   paths between the clocks in mode $(1) with $(2)"
	@CROSSING_INPUT=$(FLOW_BUILD) CROSSING_MODE=$(1) CROSSING_SDC=$(2) CROSSING_OUTPUT=$(CROSSING_BUILD)/$(3).tsv \
		$(PNR) -log $(CROSSING_BUILD)/$(3).log flow/crossing_paths.tcl > $(CROSSING_BUILD)/$(3).out 2>&1 \
		|| { tail -20 $(CROSSING_BUILD)/$(3).out; exit 1; }
endef

check-crossing-forms:
	$(call crossing_paths,func,constraints/crossings.sdc,func_clocks)
	$(call crossing_paths,func,constraints/crossings_registers.sdc,func_registers)
	python3 scripts/check_crossing_forms.py $(CROSSING_BUILD)/func_clocks.tsv $(CROSSING_BUILD)/func_registers.tsv \
		--logs $(CROSSING_BUILD)/func_clocks.out $(CROSSING_BUILD)/func_registers.out

check-crossing-forms-fails:
	$(call crossing_paths,shift,constraints/crossings.sdc,shift_clocks)
	$(call crossing_paths,shift,constraints/crossings_registers.sdc,shift_registers)
	python3 scripts/check_crossing_forms.py --expect-failure $(CROSSING_BUILD)/shift_clocks.tsv \
		$(CROSSING_BUILD)/shift_registers.tsv --logs $(CROSSING_BUILD)/shift_clocks.out $(CROSSING_BUILD)/shift_registers.out

# array forms whose register names or indexes the RTL readers take differently, on every RTL file
check-array-forms:
	python3 scripts/check_array_forms.py $(RTL_FILES)

check-array-forms-fails:
	python3 scripts/check_array_forms.py --expect-failure tests/cases/bad_array_forms.sv

ci: signoff-ci bench-check sim check-floorplan-fails check-cells-fails check-clock-tree-fails check-four-state-reset-fails \
	check-handoff-fails compare-handoff-sdc-fails check-eco-cells-fails check-array-forms check-array-forms-fails check-four-state-reset model-test \
	listed-review check-lane-abort check-lane-abort-fails check-axi-order check-axi-order-fails check-table-rows \
	check-table-rows-fails check-lane-pick check-lane-pick-fails check-lane-restart check-lane-restart-fails \
	check-head-words check-head-words-fails check-tokenizer check-tokenizer-fails report
	$(MAKE) -k -j2 listed-equiv early listed-floorplan listed-floorplan-fails listed-cells check-workload-rate-fails

clean-flow:
	rm -rf $(FLOW_BUILD)

# late changes on the routed database
include flow/eco.mk
