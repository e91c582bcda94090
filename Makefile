# PARSLEY-UBA

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# An experiment builds in a folder of its own with settings on top of
# flow/config.tcl, for example BUILD=build/flow/speed FLOW_SETTINGS=build/flow/speed/settings.tcl.
BUILD ?= build/flow
FLOW_SETTINGS ?=
export FLOW_SETTINGS
export FLOW_BUILD := $(BUILD)
PYTHON ?= python3
OPENROAD := openroad -no_splash -no_init -threads 4 -exit
YOSYS := yosys
export TMPDIR := /tmp

# Runs may be pinned to cores of their own, for example CORES=0-3.
CORES ?=
PIN := $(if $(CORES),taskset -c $(CORES))

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

SETUP := flow/lib/setup.tcl flow/lib/layer_rc.tcl flow/config.tcl $(FLOW_SETTINGS)
LAYOUT_SETUP := $(SETUP) flow/config_layout.tcl
MODES := func shift capture
SDC := $(MODES:%=constraints/%.sdc) constraints/scan_chains.tcl

# stage inputs, whose checksums decide whether a stage runs again
synth_inputs := flow/1_synth.tcl $(filter-out flow/lib/layer_rc.tcl,$(SETUP)) design.json $(RTL_FILES)
floorplan_inputs := flow/2_floorplan.tcl $(SETUP) flow/lib/floorplan.tcl flow/lib/scan.tcl $(BUILD)/synth.v
scan_inputs := flow/3_scan.tcl $(SETUP) flow/lib/scan.tcl $(BUILD)/floorplan.odb
grid_inputs := flow/4_grid.tcl $(SETUP) $(BUILD)/scan.odb
global_inputs := flow/5_global.tcl $(SETUP) flow/lib/floorplan.tcl $(SDC) $(BUILD)/grid.odb
stitch_inputs := flow/6_stitch.tcl $(SETUP) flow/lib/scan.tcl constraints/scan_chains.tcl $(BUILD)/global.odb
detail_inputs := flow/7_detail.tcl flow/mirror.tcl $(SETUP) $(BUILD)/stitch.odb
timing_inputs := flow/timing.tcl $(SETUP) $(SDC) $(BUILD)/detail.odb
cts_inputs := flow/8_cts.tcl $(LAYOUT_SETUP) flow/lib/clock.tcl $(SDC) $(BUILD)/detail.odb
hold_shift_inputs := flow/9_hold_shift.tcl $(LAYOUT_SETUP) $(SDC) $(BUILD)/cts.odb
repair_inputs := flow/10_repair.tcl flow/mirror.tcl $(LAYOUT_SETUP) $(SDC) $(BUILD)/hold_shift.odb
groute_inputs := flow/11_groute.tcl $(LAYOUT_SETUP) $(SDC) $(BUILD)/repair.odb
route_inputs := flow/12_route.tcl $(LAYOUT_SETUP) $(BUILD)/groute.odb
extract_inputs := flow/13_extract.tcl $(LAYOUT_SETUP) $(BUILD)/route.odb
eco_shift_inputs := flow/13_eco_shift.tcl flow/lib/eco.tcl $(LAYOUT_SETUP) $(SDC) $(BUILD)/route.odb $(BUILD)/route.spef
eco_inputs := flow/13_eco.tcl flow/lib/eco.tcl flow/lib/clock.tcl $(LAYOUT_SETUP) $(SDC) $(BUILD)/eco_shift.odb $(BUILD)/route.spef
extract_eco_inputs := flow/13_extract.tcl $(LAYOUT_SETUP) $(BUILD)/eco.odb
eco2_inputs := flow/13_eco2.tcl flow/lib/eco.tcl flow/lib/clock.tcl $(LAYOUT_SETUP) $(SDC) $(BUILD)/eco.odb $(BUILD)/eco.spef
extract_eco2_inputs := flow/13_extract.tcl $(LAYOUT_SETUP) $(BUILD)/eco2.odb
eco_hold_inputs := flow/13_eco_hold.tcl flow/lib/eco.tcl $(LAYOUT_SETUP) $(SDC) $(BUILD)/eco2.odb $(BUILD)/eco2.spef
extract_eco_hold_inputs := flow/13_extract.tcl $(LAYOUT_SETUP) $(BUILD)/eco_hold.odb
eco3_inputs := flow/13_eco2.tcl flow/lib/eco.tcl flow/lib/clock.tcl $(LAYOUT_SETUP) $(SDC) $(BUILD)/eco_hold.odb $(BUILD)/eco_hold.spef
extract_eco3_inputs := flow/13_extract.tcl $(LAYOUT_SETUP) $(BUILD)/eco3.odb
eco_hold3_inputs := flow/13_eco_hold.tcl flow/lib/eco.tcl $(LAYOUT_SETUP) $(SDC) $(BUILD)/eco3.odb $(BUILD)/eco3.spef
eco_loop_inputs := flow/13_eco_loop.tcl flow/lib/eco.tcl $(LAYOUT_SETUP) $(BUILD)/eco_hold3.odb
final_inputs := flow/14_final.tcl $(LAYOUT_SETUP) $(BUILD)/eco_loop.odb
gds_inputs := scripts/stream_gds.py $(BUILD)/final.odb

STAGES := synth floorplan scan grid global stitch detail timing cts hold_shift repair groute route extract eco_shift eco extract_eco eco2 extract_eco2 eco_hold extract_eco_hold eco3 extract_eco3 eco_hold3 eco_loop final gds

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on a changed input and not on a new date.
# Each make writes its own temporary file, because CI runs several at once.
# The build folder's own files are named without the folder, so that the
# same folder given another way (an absolute path, or a copy) keeps its
# stamps: run F's hand-off views were rebuilt in place by a make that named
# the folder by its absolute path.
define stamp
$(BUILD)/stamps/$(1): $(filter $(BUILD)/%,$($(1)_inputs)) FORCE
	@mkdir -p $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports
	@new=$$@.new.$$$$$$$$; sha256sum $($(1)_inputs) > $$$$new.sums && \
	  sed 's#  $(BUILD)/#  BUILD/#' $$$$new.sums > $$$$new && rm $$$$new.sums && \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "stamp: $(1) inputs changed"; fi
endef
$(foreach stage,$(STAGES),$(eval $(call stamp,$(stage))))

.PHONY: FORCE
FORCE:

# stages
$(BUILD)/synth.v: $(BUILD)/stamps/synth
	$(PIN) $(YOSYS) -c flow/1_synth.tcl > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -E "^(parsley_uba|u_cap|u_cmp) " $(BUILD)/reports/synth_units.txt
	@grep "Chip area" $(BUILD)/reports/synth_stat.txt

$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	$(PIN) $(OPENROAD) flow/2_floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 || { tail -20 $(BUILD)/logs/floorplan.log; exit 1; }

$(BUILD)/scan.odb: $(BUILD)/stamps/scan
	$(PIN) $(OPENROAD) flow/3_scan.tcl > $(BUILD)/logs/scan.log 2>&1 || { tail -20 $(BUILD)/logs/scan.log; exit 1; }

$(BUILD)/grid.odb: $(BUILD)/stamps/grid
	$(PIN) $(OPENROAD) flow/4_grid.tcl > $(BUILD)/logs/grid.log 2>&1 || { tail -20 $(BUILD)/logs/grid.log; exit 1; }

$(BUILD)/global.odb: $(BUILD)/stamps/global
	$(PIN) $(OPENROAD) flow/5_global.tcl > $(BUILD)/logs/global.log 2>&1 || { tail -20 $(BUILD)/logs/global.log; exit 1; }

$(BUILD)/stitch.odb: $(BUILD)/stamps/stitch
	$(PIN) $(OPENROAD) flow/6_stitch.tcl > $(BUILD)/logs/stitch.log 2>&1 || { tail -20 $(BUILD)/logs/stitch.log; exit 1; }

$(BUILD)/detail.odb: $(BUILD)/stamps/detail
	$(PIN) $(OPENROAD) flow/7_detail.tcl > $(BUILD)/logs/detail.log 2>&1 || { tail -20 $(BUILD)/logs/detail.log; exit 1; }
	MIRROR_FROM=detail_legal MIRROR_TO=detail $(PIN) $(OPENROAD) flow/mirror.tcl > $(BUILD)/logs/detail_mirror.log 2>&1 || { tail -20 $(BUILD)/logs/detail_mirror.log; exit 1; }

$(BUILD)/cts.odb: $(BUILD)/stamps/cts
	$(PIN) $(OPENROAD) flow/8_cts.tcl > $(BUILD)/logs/cts.log 2>&1 || { tail -20 $(BUILD)/logs/cts.log; exit 1; }
	@grep "^clock:" $(BUILD)/logs/cts.log

$(BUILD)/hold_shift.odb: $(BUILD)/stamps/hold_shift
	$(PIN) $(OPENROAD) flow/9_hold_shift.tcl > $(BUILD)/logs/hold_shift.log 2>&1 || { tail -20 $(BUILD)/logs/hold_shift.log; exit 1; }

$(BUILD)/repair.odb: $(BUILD)/stamps/repair
	$(PIN) $(OPENROAD) flow/10_repair.tcl > $(BUILD)/logs/repair.log 2>&1 || { tail -20 $(BUILD)/logs/repair.log; exit 1; }
	MIRROR_FROM=repair_legal MIRROR_TO=repair $(PIN) $(OPENROAD) flow/mirror.tcl > $(BUILD)/logs/repair_mirror.log 2>&1 || { tail -20 $(BUILD)/logs/repair_mirror.log; exit 1; }

$(BUILD)/groute.odb: $(BUILD)/stamps/groute
	$(PIN) $(OPENROAD) flow/11_groute.tcl > $(BUILD)/logs/groute.log 2>&1 || { tail -20 $(BUILD)/logs/groute.log; exit 1; }

$(BUILD)/route.odb: $(BUILD)/stamps/route
	$(PIN) $(OPENROAD) flow/12_route.tcl > $(BUILD)/logs/route.log 2>&1 || { tail -20 $(BUILD)/logs/route.log; exit 1; }

$(BUILD)/route.spef: $(BUILD)/stamps/extract
	$(PIN) $(OPENROAD) flow/13_extract.tcl > $(BUILD)/logs/extract.log 2>&1 || { tail -20 $(BUILD)/logs/extract.log; exit 1; }

$(BUILD)/eco_shift.odb: $(BUILD)/stamps/eco_shift
	$(PIN) $(OPENROAD) flow/13_eco_shift.tcl > $(BUILD)/logs/eco_shift.log 2>&1 || { tail -20 $(BUILD)/logs/eco_shift.log; exit 1; }

$(BUILD)/eco.odb: $(BUILD)/stamps/eco
	$(PIN) $(OPENROAD) flow/13_eco.tcl > $(BUILD)/logs/eco.log 2>&1 || { tail -20 $(BUILD)/logs/eco.log; exit 1; }

$(BUILD)/eco.spef: $(BUILD)/stamps/extract_eco
	EXTRACT_STAGE=eco $(PIN) $(OPENROAD) flow/13_extract.tcl > $(BUILD)/logs/extract_eco.log 2>&1 || { tail -20 $(BUILD)/logs/extract_eco.log; exit 1; }

$(BUILD)/eco2.odb: $(BUILD)/stamps/eco2
	$(PIN) $(OPENROAD) flow/13_eco2.tcl > $(BUILD)/logs/eco2.log 2>&1 || { tail -20 $(BUILD)/logs/eco2.log; exit 1; }

$(BUILD)/eco2.spef: $(BUILD)/stamps/extract_eco2
	EXTRACT_STAGE=eco2 $(PIN) $(OPENROAD) flow/13_extract.tcl > $(BUILD)/logs/extract_eco2.log 2>&1 || { tail -20 $(BUILD)/logs/extract_eco2.log; exit 1; }

$(BUILD)/eco_hold.odb: $(BUILD)/stamps/eco_hold
	$(PIN) $(OPENROAD) flow/13_eco_hold.tcl > $(BUILD)/logs/eco_hold.log 2>&1 || { tail -20 $(BUILD)/logs/eco_hold.log; exit 1; }

$(BUILD)/eco_hold.spef: $(BUILD)/stamps/extract_eco_hold
	EXTRACT_STAGE=eco_hold $(PIN) $(OPENROAD) flow/13_extract.tcl > $(BUILD)/logs/extract_eco_hold.log 2>&1 || { tail -20 $(BUILD)/logs/extract_eco_hold.log; exit 1; }

$(BUILD)/eco3.odb: $(BUILD)/stamps/eco3
	ECO_FROM=eco_hold ECO_TO=eco3 $(PIN) $(OPENROAD) flow/13_eco2.tcl > $(BUILD)/logs/eco3.log 2>&1 || { tail -20 $(BUILD)/logs/eco3.log; exit 1; }

$(BUILD)/eco3.spef: $(BUILD)/stamps/extract_eco3
	EXTRACT_STAGE=eco3 $(PIN) $(OPENROAD) flow/13_extract.tcl > $(BUILD)/logs/extract_eco3.log 2>&1 || { tail -20 $(BUILD)/logs/extract_eco3.log; exit 1; }

$(BUILD)/eco_hold3.odb: $(BUILD)/stamps/eco_hold3
	HOLD_FROM=eco3 HOLD_TO=eco_hold3 $(PIN) $(OPENROAD) flow/13_eco_hold.tcl > $(BUILD)/logs/eco_hold3.log 2>&1 || { tail -20 $(BUILD)/logs/eco_hold3.log; exit 1; }

$(BUILD)/eco_loop.odb: $(BUILD)/stamps/eco_loop
	$(PIN) $(OPENROAD) flow/13_eco_loop.tcl > $(BUILD)/logs/eco_loop.log 2>&1 || { tail -20 $(BUILD)/logs/eco_loop.log; exit 1; }

$(BUILD)/final.odb: $(BUILD)/stamps/final
	$(PIN) $(OPENROAD) flow/14_final.tcl > $(BUILD)/logs/final.log 2>&1 || { tail -20 $(BUILD)/logs/final.log; exit 1; }

$(BUILD)/final.gds: $(BUILD)/stamps/gds
	$(PIN) klayout -zz -rd def=$(BUILD)/final.def -rd out=$@ -r scripts/stream_gds.py > $(BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

$(BUILD)/reports/timing_detail_%.txt: $(BUILD)/stamps/timing
	MODE=$* $(PIN) $(OPENROAD) flow/timing.tcl > $(BUILD)/logs/timing_$*.log 2>&1 || { tail -20 $(BUILD)/logs/timing_$*.log; exit 1; }

.PHONY: synth floorplan scan grid global stitch detail cts hold-shift repair groute route eco-shift eco eco2 eco-hold eco-loop final gds place
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
grid: $(BUILD)/grid.odb
global: $(BUILD)/global.odb
stitch: $(BUILD)/stitch.odb
detail: $(BUILD)/detail.odb
cts: $(BUILD)/cts.odb
hold-shift: $(BUILD)/hold_shift.odb
repair: $(BUILD)/repair.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco-shift: $(BUILD)/eco_shift.odb
eco: $(BUILD)/eco.odb
eco2: $(BUILD)/eco2.odb
eco-hold: $(BUILD)/eco_hold.odb
eco-loop: $(BUILD)/eco_loop.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
place: $(BUILD)/reports/timing_detail_func.txt $(BUILD)/reports/timing_detail_capture.txt check-floorplan

# hand-off views, from the final database
# They are built from what the final stage left, and their rules never run
# the flow again, so that they can be built in any finished build folder.
# The stamp holds the checksums of the final stage's outputs.
HANDOFF := $(BUILD)/handoff
THREADS ?= 1
HANDOFF_OPENROAD := openroad -no_splash -no_init -threads $(THREADS) -exit
HANDOFF_ENV := FLOW_THREADS=$(THREADS)
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MODELS := $(CORNERS:%=func_%) shift_slow_1p08V_125C shift_fast_1p32V_m40C capture_slow_1p08V_125C capture_fast_1p32V_m40C
VIEWS := parsley_uba.lef parsley_uba_pins.txt parsley_uba_chains.txt $(MODES:%=parsley_uba_%.sdc) $(MODELS:%=parsley_uba_%.lib)
HANDOFF_FILES := $(VIEWS:%=$(HANDOFF)/%) $(HANDOFF)/parsley_uba.gds $(HANDOFF)/parsley_uba.v $(HANDOFF)/parsley_uba.spef \
  $(CORNERS:%=$(HANDOFF)/parsley_uba_%.spef)
final_outputs := $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.gds $(BUILD)/reports/scan_chains.txt

$(HANDOFF)/stamps/final: FORCE
	@for file in $(final_outputs); do \
	  [ -f $$file ] || { echo "handoff: $$file not found, build it with make gds BUILD=$(BUILD)"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF)/stamps $(HANDOFF)/logs
	@sha256sum $(final_outputs) > $@.sums
	@sed 's#  $(BUILD)/#  BUILD/#' $@.sums > $@.new && rm $@.sums
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: final database changed"; fi

$(HANDOFF)/parsley_uba.gds: $(HANDOFF)/stamps/final
	cp $(BUILD)/final.gds $@

$(HANDOFF)/parsley_uba.v: $(HANDOFF)/stamps/final
	cp $(BUILD)/final.v $@

$(HANDOFF)/parsley_uba.spef: $(HANDOFF)/stamps/final flow/handoff/extract.tcl flow/lib/handoff.tcl
	$(HANDOFF_ENV) $(PIN) $(HANDOFF_OPENROAD) flow/handoff/extract.tcl > $(HANDOFF)/logs/extract.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/extract.log; exit 1; }

# flow/handoff/extract.tcl writes each corner's copy beside the SPEF, with
# sign-off's capacitance scale.
$(CORNERS:%=$(HANDOFF)/parsley_uba_%.spef): $(HANDOFF)/parsley_uba.spef
	test -f $@ && ! test -L $@

$(HANDOFF)/parsley_uba.lef $(HANDOFF)/parsley_uba_pins.txt &: $(HANDOFF)/stamps/final flow/handoff/abstract.tcl \
    flow/lib/handoff.tcl scripts/check_abstract.tcl
	$(HANDOFF_ENV) $(PIN) $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl > $(HANDOFF)/logs/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/abstract.log; rm -f $(HANDOFF)/parsley_uba.lef; exit 1; }
	$(PIN) $(HANDOFF_OPENROAD) scripts/check_abstract.tcl > $(HANDOFF)/logs/check_abstract.log 2>&1 \
	  || { grep "check_abstract:" $(HANDOFF)/logs/check_abstract.log; rm -f $(HANDOFF)/parsley_uba.lef; exit 1; }
	@grep "check_abstract:" $(HANDOFF)/logs/check_abstract.log

$(HANDOFF)/parsley_uba_chains.txt: $(HANDOFF)/stamps/final flow/handoff/chains.tcl flow/lib/handoff.tcl
	$(HANDOFF_ENV) $(PIN) $(HANDOFF_OPENROAD) flow/handoff/chains.tcl > $(HANDOFF)/logs/chains.log 2>&1 \
	  || { grep "handoff:\|Error" $(HANDOFF)/logs/chains.log; exit 1; }

$(HANDOFF)/parsley_uba_%.sdc: $(HANDOFF)/parsley_uba.spef flow/handoff/constraints.tcl flow/lib/handoff.tcl $(SDC)
	MODE=$* $(HANDOFF_ENV) $(PIN) $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl > $(HANDOFF)/logs/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/sdc_$*.log; exit 1; }

# A model's stem is MODE_CORNER.
$(HANDOFF)/parsley_uba_%.lib: $(HANDOFF)/parsley_uba.spef $(MODES:%=$(HANDOFF)/parsley_uba_%.sdc) flow/handoff/model.tcl flow/lib/handoff.tcl
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) $(HANDOFF_ENV) \
	  $(PIN) $(HANDOFF_OPENROAD) flow/handoff/model.tcl > $(HANDOFF)/logs/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/model_$*.log; exit 1; }

.PHONY: handoff views check-standalone-sdc read-views check-handoff-fails
handoff: $(HANDOFF_FILES)
	@ls -lL $(HANDOFF_FILES) | awk '{print "handoff:", $$5, $$NF}'

# Copy the small views into views/ for a commit; make signoff compares them with rebuilt ones.
views: handoff
	cp $(VIEWS:%=$(HANDOFF)/%) views/

# The standalone constraints must time the flat block as the mode files do.
check-standalone-sdc: handoff
	$(PIN) bash scripts/check_standalone_sdc.sh --build $(BUILD) --threads $(THREADS)

# The views around a top level, against the flat block
read-views: handoff
	$(PIN) bash scripts/read_views.sh --build $(BUILD) --threads $(THREADS)

# Endpoints of every timing exception, for the integration notes
.PHONY: exception-endpoints
exception-endpoints: handoff
	@for mode in $(MODES); do \
	  MODE=$$mode $(HANDOFF_ENV) $(PIN) $(HANDOFF_OPENROAD) scripts/exception_endpoints.tcl > $(HANDOFF)/logs/exceptions_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/exceptions_$$mode.log; exit 1; }; \
	  grep "exception_endpoints:" $(HANDOFF)/logs/exceptions_$$mode.log; \
	done

check-handoff-fails: handoff
	@if LEF=tests/cases/abstract_bad.lef $(PIN) $(HANDOFF_OPENROAD) scripts/check_abstract.tcl \
	    > $(HANDOFF)/logs/case_abstract.log 2>&1; then echo "check_abstract passed tests/cases/abstract_bad.lef"; exit 1; fi
	@grep -q "obstructions on TopMetal2" $(HANDOFF)/logs/case_abstract.log
	@grep -q "VDD is USE SIGNAL" $(HANDOFF)/logs/case_abstract.log
	@echo "check-handoff-fails: check_abstract fails on tests/cases/abstract_bad.lef"
	@if CHAINS=tests/cases/scan_chains_short.txt $(HANDOFF_ENV) $(PIN) $(HANDOFF_OPENROAD) flow/handoff/chains.tcl \
	    > $(HANDOFF)/logs/case_chains.log 2>&1; then echo "chains.tcl passed tests/cases/scan_chains_short.txt"; exit 1; fi
	@grep -q "chain 0 has 621 flops in the database and 2 in" $(HANDOFF)/logs/case_chains.log
	@echo "check-handoff-fails: chains.tcl fails on tests/cases/scan_chains_short.txt"
	@$(PIN) bash scripts/check_standalone_sdc.sh --build $(BUILD) --threads $(THREADS) --expect-fail
	@echo "check-handoff-fails: check_standalone_sdc fails on tests/cases/standalone_uncertainty.sdc"

# checks of the placed design
.PHONY: ci-flow check-constraints check-layout check-floorplan
ci-flow: check-constraints check-layout check-floorplan

check-constraints: $(BUILD)/stitch.odb
	@for mode in $(MODES); do \
	  MODE=$$mode $(PIN) $(OPENROAD) -log $(BUILD)/logs/check_constraints_$$mode.log scripts/check_constraints.tcl > /dev/null \
	    || { grep "check_constraints:" $(BUILD)/logs/check_constraints_$$mode.log; exit 1; }; \
	  grep "check_constraints: $$mode" $(BUILD)/logs/check_constraints_$$mode.log; \
	done

check-layout: $(BUILD)/global.odb
	$(PIN) $(OPENROAD) -log $(BUILD)/logs/check_layout.log scripts/check_layout.tcl > /dev/null \
	  || { grep "check_layout:" $(BUILD)/logs/check_layout.log; exit 1; }
	@grep "check_layout:" $(BUILD)/logs/check_layout.log | tail -1

check-floorplan: $(BUILD)/detail.odb
	ODB=$(BUILD)/detail.odb $(PIN) $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	  || { grep "check_floorplan:" $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep "check_floorplan:" $(BUILD)/logs/check_floorplan.log

# supply feed points of the IR analysis, from the grid
.PHONY: feed-points
feed-points: $(BUILD)/grid.odb
	openroad -python -exit scripts/feed_points.py $(BUILD)/grid.odb signoff/parsley_uba.power.toml

# clock tree targets in func and capture at both corners
.PHONY: clock-tree
clock-tree: $(BUILD)/cts.odb
	$(PIN) bash scripts/check_clock_tree.sh --odb $(BUILD)/cts.odb --out $(BUILD)/clock_tree

# layer RC fit on a routed build folder, for example
# make rc-fit BUILD=build/flow/p11 RC_RUN=P11
# It reads groute.odb, route.odb and route.spef and rewrites flow/lib/layer_rc.tcl.
RC_RUN ?= $(notdir $(BUILD))
PLATFORM_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
.PHONY: rc-fit
rc-fit:
	@mkdir -p $(BUILD)/logs
	@for stage in groute route; do \
	  STAGE=$$stage $(PIN) $(OPENROAD) scripts/rc_lengths.tcl > $(BUILD)/logs/rc_lengths_$$stage.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/rc_lengths_$$stage.log; exit 1; }; \
	  grep "^rc_lengths:" $(BUILD)/logs/rc_lengths_$$stage.log; \
	done
	$(PIN) $(PYTHON) scripts/fit_rc.py fit --build $(BUILD) --platform $(PLATFORM_RC) --out flow/lib/layer_rc.tcl --run "$(RC_RUN)"
	@for check in groute:platform groute:fit route:extracted; do \
	  STAGE=$${check%:*} RC=$${check#*:} $(PIN) $(OPENROAD) scripts/rc_check.tcl > $(BUILD)/logs/rc_check_$${check/:/_}.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/rc_check_$${check/:/_}.log; exit 1; }; \
	  grep "^rc_check:\|^worst slack\|^tns" $(BUILD)/logs/rc_check_$${check/:/_}.log; \
	done
	$(PIN) $(PYTHON) scripts/fit_rc.py check --build $(BUILD)

# own simulations
.PHONY: fourstate scan-shift bus-latency occ-routed
bus-latency: $(BUILD)/synth.v
	$(PIN) bash scripts/bus_latency_sim.sh
	$(PIN) bash scripts/bus_latency_sim.sh --expect-fail
	$(PIN) bash scripts/bus_latency_sim.sh --netlist $(BUILD)/synth.v

fourstate:
	bash scripts/fourstate_sim.sh

scan-shift: $(BUILD)/detail.odb
	bash scripts/scan_shift_sim.sh --odb $(BUILD)/detail.odb --chains $(BUILD)/reports/scan_chains.txt

# The routed controller pulses take the parasitics that the signoff command
# extracted, so run them after it. CI has no final database, so the bad
# input of this check runs here and in make signoff, not in check-fails.
OCC_SPEF_DIR ?= build/signoff/parsley_uba/parasitics
occ-routed: $(BUILD)/final.odb
	$(PIN) bash scripts/occ_sim.sh --routed --odb $(BUILD)/final.odb --spef-dir $(OCC_SPEF_DIR) --out $(BUILD)/occ
	$(PIN) bash scripts/occ_sim.sh --routed --expect-fail --odb $(BUILD)/final.odb --spef-dir $(OCC_SPEF_DIR) \
	  --out $(BUILD)/occ_cases

# power by group and by unit, from the signoff command's power check
.PHONY: power-units
power-units:
	python3 scripts/power_units.py --signoff build/signoff/parsley_uba

# each own check must fail on its bad case
.PHONY: check-fails
check-fails: $(BUILD)/stitch.odb $(BUILD)/global.odb $(BUILD)/detail.odb $(BUILD)/cts.odb
	@if MODE=func SDC=tests/cases/unmatched.sdc $(OPENROAD) -log $(BUILD)/logs/case_unmatched.log \
	    scripts/check_constraints.tcl > /dev/null; then echo "check_constraints passed tests/cases/unmatched.sdc"; exit 1; fi
	@grep -q "bus_output" $(BUILD)/logs/case_unmatched.log
	@echo "check-fails: check_constraints fails on tests/cases/unmatched.sdc"
	@if MODE=func SDC=tests/cases/unclocked.sdc $(OPENROAD) -log $(BUILD)/logs/case_unclocked.log \
	    scripts/check_constraints.tcl > /dev/null; then echo "check_constraints passed tests/cases/unclocked.sdc"; exit 1; fi
	@grep -q "check_constraints: unconstrained endpoints: [1-9]" $(BUILD)/logs/case_unclocked.log
	@echo "check-fails: check_constraints fails on tests/cases/unclocked.sdc"
	@$(OPENROAD) -log $(BUILD)/logs/case_bad_layout.log tests/cases/bad_layout.tcl > /dev/null
	@if ODB=$(BUILD)/cases/bad_layout.odb $(OPENROAD) -log $(BUILD)/logs/case_check_layout.log \
	    scripts/check_layout.tcl > /dev/null; then echo "check_layout passed tests/cases/bad_layout.tcl"; exit 1; fi
	@grep -q "overlaps" $(BUILD)/logs/case_check_layout.log
	@grep -q "supply pins are on no supply net" $(BUILD)/logs/case_check_layout.log
	@echo "check-fails: check_layout fails on tests/cases/bad_layout.tcl"
	@if ODB=$(BUILD)/detail.odb FLOW_SETTINGS=tests/cases/floorplan_wrong_settings.tcl $(OPENROAD) \
	    -log $(BUILD)/logs/case_floorplan.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check_floorplan passed tests/cases/floorplan_wrong_settings.tcl"; exit 1; fi
	@grep -q "pins on the wrong edge" $(BUILD)/logs/case_floorplan.log
	@grep -q "u_buf1 is R0, not MX" $(BUILD)/logs/case_floorplan.log
	@grep -q "lane 0's band holds" $(BUILD)/logs/case_floorplan.log
	@echo "check-fails: check_floorplan fails on tests/cases/floorplan_wrong_settings.tcl"
	@bash scripts/check_clock_tree.sh --odb $(BUILD)/cts.odb --out $(BUILD)/clock_tree_cases --expect-fail > /dev/null \
	  || { echo "check_clock_tree passed a bad case in tests/cases"; exit 1; }
	@echo "check-fails: check_clock_tree fails on tests/cases/clock_targets_tight.tcl, clock_slew_limit.sdc and clock_weak_buffers.tcl"

# continuous integration
.PHONY: ci signoff signoff-function signoff-early
# The whole sign-off: every stage to GDS, the signoff command and the
# project's own checks.
signoff: $(BUILD)/final.gds
	$(MAKE) handoff
	BUILD=$(BUILD) bash scripts/signoff.sh

ci:
	bash scripts/ci.sh

signoff-function:
	signoff run signoff/parsley_uba.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

signoff-early: $(BUILD)/detail.odb
	signoff run signoff/parsley_uba.toml --early $(BUILD)/detail.odb

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)
