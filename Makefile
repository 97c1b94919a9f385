# carambola_ipa implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
# Detailed routing runs alone and takes most of the time, so it has a thread count of its own. Each
# count gives its own, repeatable result.
ROUTE_THREADS ?= 12
BUILD ?= build/flow
DESIGN_JSON ?= design.json
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad

design_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); v = d[sys.argv[2]]; print(" ".join(v) if isinstance(v, list) else v)' $(DESIGN_JSON) $(1) 2>/dev/null)
DESIGN_TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)

export THREADS BUILD PLATFORM_DIR DESIGN_TOP RTL_FILES

.PHONY: integration-figures all synth floorplan place cts groute route eco final gds picture views lef liberty netlist spef sdc \
  check-floorplan signoff-early signoff-full signoff clean FORCE
all: final views

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb $(BUILD)/place.png
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.png
gds: $(BUILD)/final.gds
picture: $(BUILD)/final.png

# Stage inputs
# A stage runs again only when the checksum of its inputs changes, so a rewritten but identical file
# upstream stops the rebuild there.
# design.json is read for its file list only, so bench settings in it do not start a new synthesis.
INPUTS_synth = $(RTL_FILES) flow/synth.tcl
INPUTS_floorplan = $(BUILD)/synth.v flow/common.tcl flow/floorplan.tcl constraints/func.sdc
INPUTS_place = $(BUILD)/floorplan.odb flow/common.tcl flow/place.tcl flow/scan_swap.tcl flow/scan.tcl constraints/func.sdc
INPUTS_cts = $(BUILD)/place.odb flow/common.tcl flow/timing.tcl flow/cts.tcl constraints/func.sdc
INPUTS_groute = $(BUILD)/cts.odb flow/common.tcl flow/timing.tcl flow/groute.tcl constraints/func.sdc
INPUTS_route = $(BUILD)/groute.odb flow/common.tcl flow/route.tcl constraints/func.sdc
INPUTS_eco = $(BUILD)/route.odb flow/common.tcl flow/timing.tcl flow/eco_timing.tcl flow/eco.tcl \
  constraints/func.sdc constraints/shift.sdc
INPUTS_final = $(BUILD)/eco.odb flow/common.tcl flow/timing.tcl flow/final.tcl constraints/func.sdc

$(BUILD)/%.sum: FORCE
	@mkdir -p $(BUILD)
	@test -n "$(DESIGN_TOP)" || { echo "error: no top module in $(DESIGN_JSON)" >&2; exit 1; }
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan.sum: $(BUILD)/synth.v
$(BUILD)/place.sum: $(BUILD)/floorplan.odb
$(BUILD)/cts.sum: $(BUILD)/place.odb
$(BUILD)/groute.sum: $(BUILD)/cts.odb
$(BUILD)/route.sum: $(BUILD)/groute.odb
$(BUILD)/eco.sum: $(BUILD)/route.odb
$(BUILD)/final.sum: $(BUILD)/eco.odb

# Stages
define run_stage
	@start=$$(date +%s); \
	/usr/bin/time -f %M -o $(BUILD)/$(2).memory $(1) > $(BUILD)/$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(2).log >&2; echo "error: $(2) failed, see $(BUILD)/$(2).log" >&2; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s, peak memory $$(( $$(tail -n 1 $(BUILD)/$(2).memory) / 1024 )) MB" | tee $(BUILD)/$(2).time
endef

$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(call run_stage,$(YOSYS) -c flow/synth.tcl,synth)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(call run_stage,$(OPENROAD) -no_init -exit -threads $(THREADS) flow/floorplan.tcl,floorplan)

KIT_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_128x64.lef)

$(BUILD)/place.odb: $(BUILD)/place.sum
	$(call run_stage,$(OPENROAD) -no_init -exit -threads $(THREADS) flow/place.tcl,place)

$(BUILD)/place.png: $(BUILD)/place.odb flow/image.py
	klayout -zz -r flow/image.py -rd placed=$(BUILD)/place.def -rd lefs="$(KIT_LEFS)" -rd out=$@

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(call run_stage,$(OPENROAD) -no_init -exit -threads $(THREADS) flow/cts.tcl,cts)

$(BUILD)/groute.odb: $(BUILD)/groute.sum
	$(call run_stage,$(OPENROAD) -no_init -exit -threads $(THREADS) flow/groute.tcl,groute)

$(BUILD)/route.odb: $(BUILD)/route.sum
	$(call run_stage,env THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -exit -threads $(ROUTE_THREADS) flow/route.tcl,route)

# Setup and hold ECO: the routed timing in each mode, then the mends of flow/eco.tcl, in two rounds
# The router can stop on an untouched pin that has lost its access (DRT-1231). That pin's net is then
# routed again as well, in a new attempt from the same database. A clock buffer that the first round moves
# shifts the arrival at its flops, so the second round times the mended database again and mends hold.
ECO_MARGIN ?= 6
ECO_SWAPS ?= 1
export ECO_MARGIN ECO_SWAPS

# eco_round START END NAME
define eco_round
	$(call run_stage,env ECO_MODE=func ECO_START=$(1) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/eco_timing.tcl,$(3)_func)
	$(call run_stage,env ECO_MODE=shift ECO_START=$(1) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/eco_timing.tcl,$(3)_shift)
	@rm -f $(BUILD)/eco_access.txt
	@for attempt in 1 2 3 4; do \
	  if env THREADS=$(ROUTE_THREADS) ECO_START=$(1) ECO_END=$(2) $(OPENROAD) -no_init -exit -threads $(ROUTE_THREADS) \
	      flow/eco.tcl > $(BUILD)/$(3)_$$attempt.log 2>&1; then \
	    cp $(BUILD)/$(3)_$$attempt.log $(BUILD)/$(3).log; echo "$(3): attempt $$attempt routed"; exit 0; \
	  fi; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(BUILD)/$(3)_$$attempt.log); \
	  if [ -z "$$pins" ]; then tail -n 30 $(BUILD)/$(3)_$$attempt.log >&2; echo "error: $(3) failed, see $(BUILD)/$(3)_$$attempt.log" >&2; exit 1; fi; \
	  echo "$(3): attempt $$attempt stopped on a pin without access: $$pins"; \
	  echo "$$pins" >> $(BUILD)/eco_access.txt; \
	done; echo "error: $(3) did not route in 4 attempts" >&2; exit 1
endef

$(BUILD)/eco.odb: $(BUILD)/eco.sum
	$(call eco_round,route,eco_first,eco)
	$(call eco_round,eco_first,eco,eco_second)

# Later changes
# A change after sign-off is a patch in eco/, applied to an export of the committed checkout, so that
# the frozen RTL and scripts here keep rebuilding the signed-off database.
ECO_ROOT ?= build/eco
.PHONY: eco-apply
eco-apply:
	@test -n "$(ECO)" || { echo "error: name the change, as in make eco-apply ECO=name" >&2; exit 1; }
	@test -f eco/$(ECO).patch || { echo "error: eco/$(ECO).patch not found" >&2; exit 1; }
	rm -rf $(ECO_ROOT)/$(ECO)
	mkdir -p $(ECO_ROOT)/$(ECO)
	git archive HEAD | tar -x -C $(ECO_ROOT)/$(ECO)
	patch -d $(ECO_ROOT)/$(ECO) -p1 --batch --forward --no-backup-if-mismatch < eco/$(ECO).patch
	mkdir -p $(ECO_ROOT)/$(ECO).build/flow
	ln -s ../$(ECO).build $(ECO_ROOT)/$(ECO)/build

$(BUILD)/final.odb: $(BUILD)/final.sum
	$(call run_stage,$(OPENROAD) -no_init -exit -threads $(THREADS) flow/final.tcl,final)

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.sdc $(BUILD)/final_ss.spef $(BUILD)/final_ff.spef: $(BUILD)/final.odb

# Layout and picture
# The register files have no GDS and stay black boxes in the stream.
KIT_GDS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)
GDS_ALLOW_EMPTY ?= fake.*

$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	$(call run_stage,klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd routed=$< \
	  -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd top=$(DESIGN_TOP) -rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd out=$@,gds)

$(BUILD)/final.png: $(BUILD)/final.def flow/image.py
	klayout -zz -r flow/image.py -rd placed=$< -rd lefs="$(KIT_LEFS)" -rd out=$@

# Committed picture of the routed layout (runs/final.png)
runs/final.png: $(BUILD)/final.def flow/image.py
	klayout -zz -r flow/image.py -rd placed=$< -rd lefs="$(KIT_LEFS)" -rd out=$@ -rd width=800 -rd height=500

# Hand-off views
VIEWS ?= $(BUILD)/views
export VIEWS
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN_TOP),.gds .lef _ss.lib _ff.lib .v _ss.spef _ff.spef _func.sdc _shift.sdc)

views: $(VIEW_FILES) check-views
lef: $(VIEWS)/$(DESIGN_TOP).lef
liberty: $(VIEWS)/$(DESIGN_TOP)_ss.lib $(VIEWS)/$(DESIGN_TOP)_ff.lib
netlist: $(VIEWS)/$(DESIGN_TOP).v
spef: $(VIEWS)/$(DESIGN_TOP)_ss.spef $(VIEWS)/$(DESIGN_TOP)_ff.spef
sdc: $(VIEWS)/$(DESIGN_TOP)_func.sdc $(VIEWS)/$(DESIGN_TOP)_shift.sdc

# The views folder holds its own copy of the stream, so it can be handed over as it is.
$(VIEWS)/$(DESIGN_TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN_TOP).lef: $(BUILD)/final.odb flow/abstract.tcl
	@mkdir -p $(VIEWS)
	$(OPENROAD) -no_init -exit -threads $(THREADS) flow/abstract.tcl > $(VIEWS)/abstract.log 2>&1

# The timing views come from constraints without the driving cell, which the view would otherwise
# count into every arc.
$(VIEWS)/func_undriven.sdc: constraints/func.sdc
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN_TOP)_%.lib: $(BUILD)/final.odb $(BUILD)/final_%.spef $(VIEWS)/func_undriven.sdc flow/timing_model.tcl
	CORNER=$* $(OPENROAD) -no_init -exit -threads $(THREADS) flow/timing_model.tcl > $(VIEWS)/timing_model_$*.log 2>&1

$(VIEWS)/$(DESIGN_TOP).v: $(BUILD)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN_TOP)_%.spef: $(BUILD)/final_%.spef
	@mkdir -p $(VIEWS)
	cp $< $@

# Each mode's constraints are read on the routed block and written out again, with the port budgets'
# reference registers and every list resolved, so the view needs no script of the flow or of sign-off.
$(VIEWS)/$(DESIGN_TOP)_%.sdc: constraints/%.sdc $(BUILD)/final.odb $(BUILD)/final_ss.spef $(BUILD)/final_ff.spef \
    flow/common.tcl flow/sdc_view.tcl
	@mkdir -p $(VIEWS)
	MODE=$* $(OPENROAD) -no_init -exit -threads $(THREADS) flow/sdc_view.tcl > $(VIEWS)/sdc_view_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/sdc_view_$*.log >&2; exit 1; }

# Checks
# The views check reads every view back against the final netlist. Its fault test gives it an abstract
# without hsel and with cand_valid on M6, and the committed shift constraints with a pin that does not
# exist, and must see each fault.
.PHONY: check-views check-views-fault

check-views: $(VIEW_FILES)
	THREADS=$(CHECK_THREADS) scripts/check_views.sh

check-views-fault: $(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).v $(VIEWS)/$(DESIGN_TOP)_ss.lib $(VIEWS)/$(DESIGN_TOP)_ff.lib
	@mkdir -p $(VIEWS)/fault
	sed -e '/^  PIN hsel$$/,/^  END hsel$$/d' -e '/^  PIN cand_valid$$/,/^  END cand_valid$$/s/LAYER M4 ;/LAYER M6 ;/' \
	  $(VIEWS)/$(DESIGN_TOP).lef > $(VIEWS)/fault/bad.lef
	{ cat constraints/shift.sdc; echo 'set_false_path -hold -to [get_pins {u_missing/D}]'; } > $(VIEWS)/fault/bad.sdc
	@if CHECK_LEF=$(VIEWS)/fault/bad.lef CHECK_SDC=$(VIEWS)/fault/bad.sdc VIEWS_CHECK_PARTS="ports shift" \
	    VIEWS_CHECK_FOLDER=$(VIEWS)/fault THREADS=$(CHECK_THREADS) scripts/check_views.sh > $(VIEWS)/fault/check.log 2>&1; then \
	  echo "error: the views check passed bad views, see $(VIEWS)/fault/check.log" >&2; exit 1; \
	fi; \
	for name in lef_ports lef_pin_sides sdc_shift_text sdc_shift_read; do \
	  grep "^FAIL $$name" $(VIEWS)/fault/check.log || { echo "error: the views check missed $$name" >&2; exit 1; }; \
	done

FLOORPLAN_DB ?= $(BUILD)/place.odb
check-floorplan:
	CHECK_DB=$(FLOORPLAN_DB) CHECK_SYNTH_REPORT=$(BUILD)/synth_stat.rpt \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl

signoff-full:
	signoff run signoff/carambola_ipa.toml --out build/signoff-full

signoff-early:
	signoff run signoff/carambola_ipa.toml --early $(BUILD)/place.odb --out build/signoff-early

# Committed picture of the placed layout (runs/place.png)
runs/place.png: $(BUILD)/place.odb flow/image.py
	klayout -zz -r flow/image.py -rd placed=$(BUILD)/place.def -rd lefs="$(KIT_LEFS)" -rd out=$@ -rd width=800 -rd height=500

# Full sign-off: every stage and view, the sign-off command, then the project's own checks on the final layout
# SIGNOFF_FLAGS=--record writes runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final views
	@status=0; \
	signoff run signoff/carambola_ipa.toml $(SIGNOFF_FLAGS) --out build/signoff-full || status=1; \
	$(MAKE) --no-print-directory own-checks SCAN_DB=$(BUILD)/final.odb SHARES_DB=$(BUILD)/final.odb \
	  CLOCK_DB=$(BUILD)/final.odb FLOORPLAN_DB=$(BUILD)/final.odb RESET_NETLIST=$(BUILD)/final.v \
	  RESET_MODELS=build/checks/scan/physical.v || status=1; \
	$(MAKE) --no-print-directory integration-figures || status=1; \
	exit $$status

# Pin groups and the scan_en settling time of the final layout, quoted in the integration notes
integration-figures:
	@mkdir -p build/checks/integration
	PINS_DB=$(BUILD)/final.odb $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/pin_groups.tcl \
	  > build/checks/integration/pins.log 2>&1 || { tail -n 5 build/checks/integration/pins.log; exit 1; }
	SETTLE_DB=$(BUILD)/final.odb SETTLE_SPEF=$(BUILD)/final_ss.spef $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) \
	  scripts/scan_en_settle.tcl > build/checks/integration/scan_en.log 2>&1 || { tail -n 5 build/checks/integration/scan_en.log; exit 1; }
	grep -E '^(PINS|SUPPLY|SETTLE|BUDGET|SINKS|scan_en tree)' build/checks/integration/pins.log build/checks/integration/scan_en.log

# FRAME_ERRORS carries
# The fault test holds the carry into bit 16 at 0 in a copy of the counters, as survivor 30 of the
# mutants check does, and the bench must fail on it.
CARRY_BUILD ?= build/counter_carry
.PHONY: check-counter-carry check-counter-carry-fault

check-counter-carry:
	tb/run_counter_carry.sh rtl $(CARRY_BUILD)/design

check-counter-carry-fault:
	rm -rf $(CARRY_BUILD)/fault
	mkdir -p $(CARRY_BUILD)/fault/rtl
	cp rtl/*.v $(CARRY_BUILD)/fault/rtl
	sed -i 's/ones\[i\] = ones\[i\] & ones\[i-step\];/ones[i] = ones[i] \& ones[i-step] \& !(step == 8 \&\& i == 15);/' \
	  $(CARRY_BUILD)/fault/rtl/ipa_core_counters.v
	@if cmp -s rtl/ipa_core_counters.v $(CARRY_BUILD)/fault/rtl/ipa_core_counters.v; then \
	  echo "error: the carry fault did not apply to the copy" >&2; exit 1; \
	fi
	@if tb/run_counter_carry.sh $(CARRY_BUILD)/fault/rtl $(CARRY_BUILD)/fault > $(CARRY_BUILD)/fault/check.log 2>&1; then \
	  echo "error: the bench passed with the carry into bit 16 held at 0, see $(CARRY_BUILD)/fault/check.log" >&2; exit 1; \
	fi
	@grep 'BENCH FAIL counter_carry: FRAME_ERRORS' $(CARRY_BUILD)/fault/check.log \
	  || { echo "error: the bench did not fail on FRAME_ERRORS, see $(CARRY_BUILD)/fault/check.log" >&2; exit 1; }

# Checks on every landing
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)

# Own checks
# Each takes its database or netlist as a variable, for example make check-scan SCAN_DB=build/flow/final.odb.
CHECK_THREADS ?= 4
SCAN_DB ?= $(BUILD)/place.odb
RESET_NETLIST ?= $(BUILD)/synth.v
SHARES_DB ?= $(BUILD)/place.odb
CLOCK_DB ?= $(BUILD)/cts.odb
OWN_CHECKS = check-floorplan check-scan check-reset check-shares check-clock

.PHONY: $(OWN_CHECKS) own-checks

check-scan:
	SCAN_DB=$(SCAN_DB) SCAN_REPORT=$(BUILD)/scan_chains.rpt THREADS=$(CHECK_THREADS) scripts/check_scan.sh

RESET_MODELS ?=

check-reset:
	RESET_NETLIST=$(RESET_NETLIST) RESET_MODELS=$(RESET_MODELS) scripts/check_reset.sh

check-shares:
	SHARES_DB=$(SHARES_DB) SHARES_SYNTH_REPORT=$(BUILD)/synth_stat.rpt \
	  $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/check_shares.tcl

check-clock:
	CLOCK_DB=$(CLOCK_DB) THREADS=$(CHECK_THREADS) scripts/check_clock.sh

# Every check runs even when an earlier one fails.
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
