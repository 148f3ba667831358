# Hackberry-MSF build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := msf_top
BUILD := build/flow
THREADS := 4

# Layout threads
# Synthesis and the layout stages give the same result only at the same thread count, so they always
# run at 8 whatever THREADS says. The committed views and the sign-off record rest on that.
FLOW_JOBS := 8

.DEFAULT_GOAL := all
include tools/tools.mk

# Sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*.sv)
endif

# Kit views, read in place at run time
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_128x64.lef
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
# LVT comes first, so it gives the flops and the clock buffers
CELL_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS)
FAST_CELL_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_128x64.lib

# Flow scripts
FLOW_COMMON := flow/setup.tcl flow/timing.tcl constraints/func.sdc
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/power_grid.tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl flow/report.tcl
CTS_SCRIPTS := flow/cts.tcl flow/report.tcl
ROUTE_SCRIPTS := flow/route.tcl flow/clock_trunk.tcl flow/fill.tcl flow/report.tcl $(LAYOUT_ROUTE_HOOK)
ECO_SCRIPTS := flow/eco.tcl flow/clock_trunk.tcl flow/fill.tcl flow/report.tcl $(LAYOUT_ROUTE_HOOK)
ECO_SCRIPT ?= flow/eco_timing.tcl
RULES := $(BUILD)/rules/msf_rules.tcl

# Settings that the scripts read
export PLATFORM_DIR
export FLOW_BUILD := $(CURDIR)/$(BUILD)
export FLOW_SCRIPTS := $(CURDIR)/flow
export FLOW_THREADS := $(FLOW_JOBS)
export FLOW_LEFS := $(CELL_LEFS) $(MACRO_LEFS)
export FLOW_LIBS := $(CELL_LIBS) $(MACRO_LIBS)
export FLOW_FAST_LIBS := $(FAST_CELL_LIBS) $(MACRO_LIBS)
export FLOW_SDC := $(CURDIR)/constraints/func.sdc
export FLOW_RULES := $(CURDIR)/$(RULES)
export FLOW_NETLIST := $(CURDIR)/$(BUILD)/synth/$(DESIGN).v
export FLOW_ROUTE_HOOK := $(LAYOUT_ROUTE_HOOK)

.PHONY: all test lint lint-bad model formal probes readme-picture gds views signoff synth floorplan place cts route eco picture rules-report flow-checks equiv early \
        check-floorplan check-floorplan-bad ci-flow clean-flow own-checks bad-cases scan-shift scan-shift-bad four-state \
        four-state-bad slvt-share slvt-share-bad outline outline-bad idle-power idle-power-bad FORCE

all: eco

# Stage stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so a stage
# reruns on a change of content and never on a date alone. Each stamp hashes the one before it.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@D) inputs changed"; fi
endef

$(BUILD)/rules/stamp: FORCE
	$(call stamp,flow/rules/write_rules.py $(TECH_LEF) $(TRACKS) $(CELL_LEFS))

$(BUILD)/synth/stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT_FILES) constraints/func.sdc $(CELL_LIBS) $(MACRO_LIBS),$(TOOL_VERSIONS) $(RTL_FILES))

$(BUILD)/floorplan/stamp: $(BUILD)/synth/stamp $(BUILD)/rules/stamp FORCE
	$(call stamp,$(BUILD)/synth/stamp $(BUILD)/rules/stamp $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS))

$(BUILD)/place/stamp: $(BUILD)/floorplan/stamp FORCE
	$(call stamp,$(BUILD)/floorplan/stamp $(FLOW_COMMON) $(PLACE_SCRIPTS))

$(BUILD)/cts/stamp: $(BUILD)/place/stamp FORCE
	$(call stamp,$(BUILD)/place/stamp $(FLOW_COMMON) $(CTS_SCRIPTS))

$(BUILD)/route/stamp: $(BUILD)/cts/stamp FORCE
	$(call stamp,$(BUILD)/cts/stamp $(FLOW_COMMON) $(ROUTE_SCRIPTS))

$(BUILD)/eco/stamp: $(BUILD)/route/stamp FORCE
	$(call stamp,$(BUILD)/route/stamp $(FLOW_COMMON) $(ECO_SCRIPTS) $(ECO_SCRIPT))

# Rules file from the installed kit
$(RULES): $(BUILD)/rules/stamp
	python3 flow/rules/write_rules.py --tech-lef $(TECH_LEF) --tracks $(TRACKS) \
	  $(addprefix --cell-lef ,$(CELL_LEFS)) --output $@

# Synthesis
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/stamp
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	rm -rf $(BUILD)/synth/stages
	SYNTH_OUT=$(CURDIR)/$(BUILD)/synth SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(CURDIR)/constraints/func.sdc \
	SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" TECH_LEF=$(TECH_LEF) \
	SYNTH_THREADS=$(FLOW_JOBS) $(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	cp constraints/func.sdc $(BUILD)/synth/$(DESIGN).sdc
	$(SYNTH_SUMMARY) $(BUILD)/synth/synth.log $(BUILD)/synth/$(DESIGN).v

synth: $(BUILD)/synth/$(DESIGN).v

# Layout stages, each saving its database
$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/stamp | $(BUILD)/synth/$(DESIGN).v $(RULES)
	$(LAYOUT_RUN) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || { tail -30 $(BUILD)/floorplan/floorplan.log; exit 1; }
	grep -E '^(floorplan|pins|scan):' $(BUILD)/floorplan/floorplan.log

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/stamp | $(BUILD)/floorplan/$(DESIGN).odb
	$(LAYOUT_RUN) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || { tail -30 $(BUILD)/place/place.log; exit 1; }
	grep -E '^scan:' $(BUILD)/place/place.log
	head -9 $(BUILD)/place/timing.rpt

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/stamp | $(BUILD)/place/$(DESIGN).odb
	$(LAYOUT_RUN) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || { tail -30 $(BUILD)/cts/cts.log; exit 1; }
	grep -E '^cts:' $(BUILD)/cts/cts.log
	head -9 $(BUILD)/cts/timing.rpt

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/stamp | $(BUILD)/cts/$(DESIGN).odb
	$(LAYOUT_RUN) flow/route.tcl > $(BUILD)/route/route.log 2>&1 || { tail -30 $(BUILD)/route/route.log; exit 1; }
	grep -E '^route:' $(BUILD)/route/route.log
	head -9 $(BUILD)/route/timing.rpt

# ECO round on the routed database
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/stamp | $(BUILD)/route/$(DESIGN).odb
	ECO_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) $(LAYOUT_RUN) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 || { tail -30 $(BUILD)/eco/eco.log; exit 1; }
	grep -E '^eco:' $(BUILD)/eco/eco.log
	head -9 $(BUILD)/eco/timing.rpt

# Stream the routed design with the cells' drawn layouts
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/eco/$(DESIGN).odb flow/gds.py
	mkdir -p $(@D)
	klayout -zz -r flow/gds.py -rd def=$(CURDIR)/$(BUILD)/eco/$(DESIGN).def -rd out=$(CURDIR)/$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd gds="$(GDS_CELLS)" > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	grep '^gds:' $(BUILD)/final/gds.log

gds: $(BUILD)/final/$(DESIGN).gds

# Supply feed points under the chip's bumps, from the final DEF
signoff/feed_points.toml: $(BUILD)/eco/$(DESIGN).odb scripts/feed_points.py
	python3 scripts/feed_points.py --def $(BUILD)/eco/$(DESIGN).def --output $@

# Figures to runs/signoff.csv with RECORD=1, and the release bars with RELEASE=1
# The release compares its figures with the record, so the sign-off refuses the two in one run.
ifneq ($(RECORD),)
ifneq ($(RELEASE),)
$(error RECORD=1 and RELEASE=1 need runs of their own: record first, commit runs/signoff.csv, then release)
endif
endif
SIGNOFF_RECORD := $(if $(RECORD),--record) $(if $(RELEASE),--release)

# The whole sign-off, on the routed design and its GDS, and the project's own checks beside it
# The own checks measure the idle power's workload window themselves, so they need nothing from the
# sign-off and run while it does. Both always finish, so one run shows every miss.
signoff: gds views signoff/feed_points.toml
	mkdir -p $(CHECK_DIR)
	status=0; \
	$(MAKE) --no-print-directory -k own-checks > $(CHECK_DIR)/own-checks.log 2>&1 & own=$$!; \
	signoff run signoff/msf.toml -j $(THREADS) $(SIGNOFF_RECORD) || status=1; \
	wait $$own || status=1; \
	cat $(CHECK_DIR)/own-checks.log; \
	exit $$status

# Hand-off views: timing models at SS and FF, abstract, netlist, parasitics, constraints and pin order
# The models' constraints leave out the driving cells, which the chip's own drivers replace. Each view
# that is committed under views/ carries the same first line as its built copy, so the two compare equal.
VIEWS := $(BUILD)/views
VIEW_HEADER := Generated by make views from the routed design. Do not edit.
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_pins.txt
.PHONY: views-update model-check model-check-bad

views: $(BUILD)/final/$(DESIGN).gds $(RULES)
	mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEWS)/$(DESIGN)_model.sdc
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner VIEW_HEADER="$(VIEW_HEADER)" $(LAYOUT_RUN) flow/views.tcl > $(VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS)/views_$$corner.log; exit 1; }; \
	  grep '^views:' $(VIEWS)/views_$$corner.log; \
	done
	python3 scripts/pin_table.py --def $(BUILD)/eco/$(DESIGN).def --output $(VIEWS)/$(DESIGN)_pins.txt --header "$(VIEW_HEADER)"
	cp constraints/func.sdc constraints/shift.sdc $(BUILD)/eco/eco.spef $(BUILD)/final/$(DESIGN).gds $(VIEWS)/
	@echo "views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and pin order in $(VIEWS)"

# Copy the built views over the committed ones
views-update:
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

# Timing models against the routed block, one corner a session
# The block's figures come from the same routed database, wires and constraints as the models.
model-check:
	status=0; \
	for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_SDC=$(CURDIR)/$(VIEWS)/$(DESIGN)_model.sdc CHECK_OUTPUT=$(CURDIR)/$(VIEWS)/block_$$corner.txt \
	    $(LAYOUT_RUN) scripts/block_timing.tcl > $(VIEWS)/block_$$corner.log 2>&1 || { tail -20 $(VIEWS)/block_$$corner.log; exit 1; }; \
	  grep 'mean arrival' $(VIEWS)/block_$$corner.log; \
	  python3 scripts/model_check.py --sdc $(VIEWS)/$(DESIGN)_model.sdc --corner $$corner --model $(VIEWS)/$(DESIGN)_$$corner.lib --block $(VIEWS)/block_$$corner.txt || status=1; \
	done; \
	exit $$status

# The check must refuse a model whose ingress hold arc was raised by 25 ps
# Both inputs are committed cases, so the bad case runs without a routed design.
model-check-bad:
	$(call expect_failure,$@,python3 scripts/model_check.py --sdc constraints/func.sdc --corner slow --model tests/cases/model_changed_arc.lib --block tests/cases/model_block_slow.txt,^model-check: FAIL: slow: .*ingress hold)

floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb

# Picture of the routed design
$(BUILD)/eco/$(DESIGN).png: $(BUILD)/eco/$(DESIGN).odb flow/image.tcl
	IMAGE_DEF=$(CURDIR)/$(BUILD)/eco/$(DESIGN).def IMAGE_PNG=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/image.tcl > $(BUILD)/eco/image.log 2>&1 || { tail -20 $(BUILD)/eco/image.log; exit 1; }
	@echo "picture: $@"

picture: $(BUILD)/eco/$(DESIGN).png

# The README's small picture, made from the routed picture with ImageMagick
doc/images/msf_routed.png: $(BUILD)/eco/$(DESIGN).png
	mkdir -p $(@D)
	convert $< -resize 640x -colors 16 PNG8:$@

readme-picture: doc/images/msf_routed.png

# Rules report on the latest database, placed or routed
RULES_STAGE ?= place
rules-report: $(BUILD)/$(RULES_STAGE)/$(DESIGN).odb $(RULES)
	RULES_DB=$(CURDIR)/$< RULES_REPORT=$(CURDIR)/$(BUILD)/$(RULES_STAGE)/rules.rpt \
	  $(LAYOUT_RUN) flow/rules/report_rules.tcl > $(BUILD)/$(RULES_STAGE)/rules.log 2>&1 || { cat $(BUILD)/$(RULES_STAGE)/rules.rpt; exit 1; }
	cat $(BUILD)/$(RULES_STAGE)/rules.rpt

# Constraint, macro and supply checks on the placed design, in both modes
flow-checks: $(BUILD)/place/$(DESIGN).odb
	for mode in func shift; do \
	  CHECK_DB=$(CURDIR)/$< CHECK_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    $(LAYOUT_RUN) flow/checks.tcl > $(BUILD)/place/checks_$$mode.log 2>&1 || { tail -30 $(BUILD)/place/checks_$$mode.log; exit 1; }; \
	  grep '^checks:' $(BUILD)/place/checks_$$mode.log; \
	done
	$(LOG_CHECK) $(BUILD)/synth/synth.log $(BUILD)/place/checks_func.log $(BUILD)/place/checks_shift.log $(BUILD)/floorplan/floorplan.log $(BUILD)/place/place.log

# Equivalence of the placed netlist with the RTL
equiv: $(BUILD)/place/$(DESIGN).odb
	EQUIV_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" EQUIV_THREADS=$(THREADS) \
	  $(EQUIV_RUN) $(BUILD)/equiv $(BUILD)/place/$(DESIGN).v $(BUILD)/synth/stages $(RTL_FILES)

# Early sign-off on the placed DEF
early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/msf.toml --early $(BUILD)/place/$(DESIGN).def --out build/signoff/early -j $(THREADS)

# Floorplan and scan targets
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/$(DESIGN).def \
	  --placed $(BUILD)/place/$(DESIGN).def --chains $(BUILD)/place/scan_chains.txt --flow flow

# The check must fail on a floorplan that breaks its targets
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --floorplan tests/cases/bad_floorplan.def \
	  --placed tests/cases/bad_floorplan.def --chains tests/cases/bad_scan_chains.txt --flow flow; then \
	  echo "check-floorplan-bad: FAIL, the bad floorplan passed"; exit 1; \
	else echo "check-floorplan-bad: pass, the bad floorplan was refused"; fi

# Own checks of the targets that sign-off does not measure
# They only read what the flow left under CHECK_BUILD and build nothing. To check another build, set
# CHECK_BUILD and not BUILD, which would make the flow targets write there.
CHECK_BUILD := $(BUILD)
CHECK_DIR := build/checks
FINAL_STAGE := eco
SYNTH_NETLIST := $(CHECK_BUILD)/synth/$(DESIGN).v
PLACED_NETLIST := $(CHECK_BUILD)/place/$(DESIGN).v
FINAL_NETLIST := $(CHECK_BUILD)/$(FINAL_STAGE)/$(DESIGN).v
FINAL_DEF := $(CHECK_BUILD)/$(FINAL_STAGE)/$(DESIGN).def
FLOORPLAN_DEF := $(CHECK_BUILD)/floorplan/$(DESIGN).def
SCAN_CHAINS := $(CHECK_BUILD)/place/scan_chains.txt
FOUR_STATE_NETLISTS := $(SYNTH_NETLIST) $(FINAL_NETLIST)
POWER_THREADS := 2
WORKLOAD_REPORT :=
OWN_CHECKS := scan-shift four-state slvt-share outline idle-power

# Run one check at a time, because the simulations and the power runs are heavy
.NOTPARALLEL: own-checks bad-cases
own-checks: $(OWN_CHECKS)

# Cell models for gate-level simulation
# The kit ships RVT models only. LVT and SLVT cells have the same functions, so each set is the RVT set renamed.
CELL_MODEL_FILES := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SIM_MODELS := $(CHECK_DIR)/models/cells_L.v $(CHECK_DIR)/models/cells_SL.v tb/models/fakeram_256x128.sv \
              tb/models/fakeram7_128x64.sv

$(CHECK_DIR)/models/cells_%.v: $(CELL_MODEL_FILES)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# Check commands
SCAN_SHIFT = python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --models $(SIM_MODELS) --bench scripts/gate_tb.sv \
             --sim "$(SIM_RUN)"
FOUR_STATE = python3 scripts/four_state.py --models $(SIM_MODELS) --bench scripts/gate_tb.sv --sim "$(SIM_RUN)"
OUTLINE = python3 scripts/outline.py --lef $(CELL_LEFS) $(MACRO_LEFS)

# Scan shift through every chain of the final netlist
scan-shift: $(SIM_MODELS)
	$(SCAN_SHIFT) --netlist $(FINAL_NETLIST) --work $(CHECK_DIR)/scan_shift

# Control outputs after reset, from an all-X start
# Synthesis ties scan_out low, so the final netlist, where the chains drive it, is run too.
four-state: $(SIM_MODELS)
	status=0; \
	for netlist in $(FOUR_STATE_NETLISTS); do \
	  $(FOUR_STATE) --netlist $$netlist --work $(CHECK_DIR)/four_state/$$(basename $$(dirname $$netlist)) || status=1; \
	done; \
	exit $$status

# SLVT share of the final netlist
slvt-share:
	python3 scripts/slvt_share.py --netlist $(FINAL_NETLIST)

# Utilization and outline at the floorplan and after routing
outline:
	$(OUTLINE) --floorplan $(FLOORPLAN_DEF) --routed $(FINAL_DEF)

# Idle standard-cell power against the workload's
# Sign-off measures both windows on the design that signoff/msf.toml names, whatever CHECK_BUILD says.
idle-power:
	python3 scripts/idle_power.py --config signoff/msf.toml --work $(CHECK_DIR)/idle_power --threads $(POWER_THREADS) \
	  $(if $(WORKLOAD_REPORT),--workload-report $(WORKLOAD_REPORT))

# Run a check on a bad input, which must fail with the finding that the pattern matches
define expect_failure
	@mkdir -p $(CHECK_DIR)
	@if $(2) 2>&1 | tee $(CHECK_DIR)/$(1).log; then \
	  echo "$(1): FAIL, the bad input passed"; exit 1; \
	fi
	@if ! grep -qE '$(3)' $(CHECK_DIR)/$(1).log; then \
	  echo "$(1): FAIL, the check stopped without the expected finding"; exit 1; \
	fi
	@echo "$(1): pass, the bad input was refused"
endef

# Bad inputs, each of which must fail
# The broken chain is made in the placed netlist, which CI builds, so the case runs without routing.
scan-shift-bad: $(SIM_MODELS)
	$(call expect_failure,$@,$(SCAN_SHIFT) --netlist $(PLACED_NETLIST) --work $(CHECK_DIR)/scan_shift_bad --break-chain 5,^scan: chain 5 length .*: FAIL)

four-state-bad: $(SIM_MODELS)
	$(call expect_failure,$@,$(FOUR_STATE) --netlist $(SYNTH_NETLIST) --work $(CHECK_DIR)/four_state_bad --unreset m0_axis_tlast,^four-state: FAIL: .*m0_axis_tlast)

slvt-share-bad:
	$(call expect_failure,$@,python3 scripts/slvt_share.py --netlist tests/cases/slvt_over.v,^slvt: FAIL: SLVT share)

outline-bad:
	$(call expect_failure,$@,$(OUTLINE) --floorplan tests/cases/bad_outline_floorplan.def --routed tests/cases/bad_outline_routed.def,^outline: 4 failed)

idle-power-bad:
	$(call expect_failure,$@,python3 scripts/idle_power.py --judge tests/cases/idle_power_workload.json tests/cases/idle_power_idle.json,^idle: FAIL: idle standard-cell power)

# Bad cases for CI, after ci-flow has built the placed design
CI_BAD_CASES := check-floorplan-bad lint-bad scan-shift-bad four-state-bad slvt-share-bad outline-bad idle-power-bad \
                model-check-bad

bad-cases: $(CI_BAD_CASES)

# Continuous integration: synthesis through placement, then the checks
ci-flow: place flow-checks check-floorplan check-floorplan-bad rules-report equiv early

clean-flow:
	rm -rf $(BUILD)

# Testbench, design and lock checks of the sign-off, as CI runs them
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants
test:
	signoff run signoff/msf.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/test -j $(THREADS)

# RTL lint, and the case that it must refuse
lint:
	$(LINT_RUN) msf_top $(RTL_FILES)

lint-bad:
	@if $(LINT_RUN) forward_top tests/cases/forward_net.sv; then \
	  echo "lint-bad: FAIL, the forward reference passed"; exit 1; \
	else echo "lint-bad: pass, the forward reference was refused"; fi

# Protocol and read-side models, outside CI
model: formal
	model/murphi/run.sh
	python3 model/readside.py

# Proofs of the mutant survivors
formal:
	model/formal/run.sh

# Every bench run again, with the internal probes bound into the RTL
probes:
	python3 tb/probes/run.py --work build/probes --jobs $(THREADS)
