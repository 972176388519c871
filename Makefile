# viu build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Stall run
# The locked bench takes the stall run as a patch. The block's runs use a
# patched copy of it, and every patched tree applies the patch last.
STALL_PATCH = tb/stall_latency.patch
BENCH_TB = build/bench/tb/viu_tb.sv
SIM_TB ?= tb/viu_stimulus.sv $(BENCH_TB)

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

KIT ?= build/kit
PLATFORM_DIR ?= $(KIT)
MACRO_CELL ?= fakeram_256x128
MACRO_COUNT ?= 8
KIT_READY = $(if $(filter $(KIT),$(PLATFORM_DIR)),$(KIT)/config.mk)
FUNC_SDC ?= constraints/viu_func.sdc
FLOW_RESULTS := build/flow
FLOW_THREADS ?= 6
FLOW_SETTINGS ?=
export PLATFORM_DIR FUNC_SDC FLOW_RESULTS FLOW_THREADS SYNTH_NETLIST FLOW_SETTINGS

R := $(FLOW_RESULTS)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/libraries.tcl $(FLOW_SETTINGS)
SDC_FILES := $(FUNC_SDC) $(filter-out $(FUNC_SDC),$(wildcard constraints/*.sdc))

.PHONY: floorplan pdn place cts route eco finish route-placed timing picture picture-final early ir-estimate check-floorplan \
	check-floorplan-selftest ci-flow clean-flow FORCE

floorplan: $(R)/3_scan.odb
pdn: $(R)/4_pdn.odb
place: $(R)/5_3_detail.odb
cts: $(R)/6_cts.odb
route: $(R)/7_route.odb
eco: $(R)/8_eco.odb
finish: $(R)/final.gds
timing: $(R)/timing.rpt
picture: $(R)/place.png
early: $(R)/early.def

# Hash the inputs of each stage
# A stage's stamp is rewritten only when the content of its inputs or
# settings changes, so make compares content rather than dates.
define stamp
# Each make call writes its own scratch file, so two calls at once do not
# trip over one another.
$(R)/$(1).sum: $(2) FORCE | $(R)
	@scratch=$$@.new.$$$$$$$$; { sha256sum $(2); echo "$(3)" | sha256sum; } > $$$$scratch; \
	if cmp -s $$$$scratch $$@; then rm $$$$scratch; else mv $$$$scratch $$@; fi
endef

# Run one layout stage
define layout_stage
$(R)/$(1).odb: $(R)/$(1).sum
	@echo "flow: $(1) with $(2)"
	$(PNR) -exit $(2) 2>&1 | tee $(R)/$(1).log
	@test -s $$@
endef

$(R):
	mkdir -p $@

# Make the run-time kit without the withdrawn macro
# The kit's stamp lies beside the kit, not in a results folder, so a make
# with another FLOW_RESULTS finds the kit current and leaves it alone.
# A derivative's KIT_SETUP lists the block's script and then its own.
KIT_STAMP = $(KIT).sum
$(KIT_STAMP): $(KIT_SETUP) FORCE
	@mkdir -p $(@D); scratch=$@.new.$$$$; sha256sum $(KIT_SETUP) > $$scratch; \
	if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; fi

$(KIT)/config.mk: $(KIT_STAMP)
	bash $(lastword $(KIT_SETUP)) $(KIT)
	@test -s $@

# Insert spare cells after global placement where SPARES is set
SPARES ?=
ifneq ($(SPARES),)
GLOBAL_STAGE := 5_1_spares
$(eval $(call stamp,5_1_spares,$(R)/5_1_global.odb $(FLOW_COMMON) flow/spares.tcl))
$(eval $(call layout_stage,5_1_spares,flow/spares.tcl))
else
GLOBAL_STAGE := 5_1_global
endif

$(eval $(call stamp,1_floorplan,$(SYNTH_NETLIST) $(KIT_READY) $(FLOW_COMMON) flow/floorplan.tcl,$(PLATFORM_DIR)))
$(eval $(call stamp,2_taps,$(R)/1_floorplan.odb $(FLOW_COMMON) flow/taps.tcl))
$(eval $(call stamp,3_scan,$(R)/2_taps.odb $(FLOW_COMMON) flow/scan_swap.tcl))
$(eval $(call stamp,4_pdn,$(R)/3_scan.odb $(FLOW_COMMON) flow/pdn.tcl))
$(eval $(call stamp,5_1_global,$(R)/4_pdn.odb $(FLOW_COMMON) flow/constraints.tcl flow/place.tcl $(SDC_FILES)))
$(eval $(call stamp,5_2_stitch,$(R)/$(GLOBAL_STAGE).odb $(FLOW_COMMON) flow/scan_stitch.tcl))
$(eval $(call stamp,5_3_detail,$(R)/5_2_stitch.odb $(FLOW_COMMON) flow/constraints.tcl flow/detail_place.tcl $(SDC_FILES)))
$(eval $(call stamp,6_1_tree,$(R)/5_3_detail.odb $(FLOW_COMMON) flow/constraints.tcl flow/cts.tcl $(SDC_FILES)))
$(eval $(call stamp,6_2_reorder,$(R)/6_1_tree.odb $(FLOW_COMMON) flow/scan_reorder.tcl flow/scan_stitch.tcl))
$(eval $(call stamp,6_cts,$(R)/6_2_reorder.odb $(FLOW_COMMON) flow/constraints.tcl flow/cts_repair.tcl $(SDC_FILES)))
$(eval $(call stamp,7_route,$(R)/6_cts.odb $(FLOW_COMMON) flow/constraints.tcl flow/route.tcl $(SDC_FILES)))
$(eval $(call stamp,8_eco,$(R)/7_route.odb $(FLOW_COMMON) flow/constraints.tcl flow/eco.tcl $(SDC_FILES)))
$(eval $(call stamp,8_skew,$(R)/8_eco.odb $(FLOW_COMMON) flow/constraints.tcl flow/port_skew.tcl $(SDC_FILES)))
$(eval $(call stamp,8_hold,$(R)/8_skew.odb $(FLOW_COMMON) flow/constraints.tcl flow/hold_fast.tcl flow/setup_check.tcl $(SDC_FILES)))
$(eval $(call stamp,final,$(R)/8_hold.odb $(FLOW_COMMON) flow/finish.tcl))
$(eval $(call stamp,timing,$(R)/5_3_detail.odb $(FLOW_COMMON) flow/constraints.tcl flow/timing.tcl $(SDC_FILES)))

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl))
$(eval $(call layout_stage,2_taps,flow/taps.tcl))
$(eval $(call layout_stage,3_scan,flow/scan_swap.tcl))
$(eval $(call layout_stage,4_pdn,flow/pdn.tcl))
$(eval $(call layout_stage,5_1_global,flow/place.tcl))
$(eval $(call layout_stage,5_2_stitch,flow/scan_stitch.tcl))
$(eval $(call layout_stage,5_3_detail,flow/detail_place.tcl))
$(eval $(call layout_stage,6_1_tree,flow/cts.tcl))
$(eval $(call layout_stage,6_2_reorder,flow/scan_reorder.tcl))
$(eval $(call layout_stage,6_cts,flow/cts_repair.tcl))
$(eval $(call layout_stage,7_route,flow/route.tcl))
$(eval $(call layout_stage,8_eco,flow/eco.tcl))
$(eval $(call layout_stage,8_skew,flow/port_skew.tcl))
$(eval $(call layout_stage,final,flow/finish.tcl))

# Repair hold at FF alone, then time setup at SS on the result
# A failed check deletes the stage's database, so no later stage reads it.
$(R)/8_hold.odb: $(R)/8_hold.sum
	@echo "flow: 8_hold with flow/hold_fast.tcl and flow/setup_check.tcl"
	$(PNR) -exit flow/hold_fast.tcl 2>&1 | tee $(R)/8_hold.log
	$(PNR) -exit flow/setup_check.tcl 2>&1 | tee $(R)/8_hold_setup.log
	@test -s $@

# The finishing stage writes the final DEF beside its database
$(R)/final.def: $(R)/final.odb
	@test -s $@

# Merge the cell layouts into the final GDS
$(R)/final.gds: $(R)/final.odb flow/merge_gds.tcl
	tclsh flow/merge_gds.tcl 2>&1 | tee $(R)/merge_gds.log
	@test -s $@

# Route the placed DEF from LEF views alone
# This needs no Liberty and no clock tree, and judges congestion on the
# placement. ROUTE_GLOBAL_ONLY=1 stops it after global routing.
ROUTE_PLACED_DIR ?= $(R)/placed_route

route-placed:
	@test -s $(PLACED_DEF) || { echo "route-placed: there is no placed DEF $(PLACED_DEF)"; exit 1; }
	@mkdir -p $(ROUTE_PLACED_DIR)
	ROUTE_PLACED_DEF=$(PLACED_DEF) FLOW_RESULTS=$(ROUTE_PLACED_DIR) \
	  $(PNR) -exit flow/route.tcl 2>&1 | tee $(ROUTE_PLACED_DIR)/route.log

$(R)/timing.rpt: $(R)/timing.sum
	@echo "flow: timing at the slow corner"
	$(PNR) -exit flow/timing.tcl 2>&1 | tee $(R)/timing.log
	@test -s $@

# Draw the placed layout
# The picture is drawn by OpenROAD from the DEF, since the layout tool's
# database is not readable there.
$(R)/place.png: $(R)/5_3_detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R)/5_3_detail.def PICTURE_FILE=$@ \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(R)/picture.log
	@test -s $@

# Draw the final layout the same way
picture-final: $(R)/final.png

$(R)/final.png: $(R)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R)/final.def PICTURE_FILE=$@ \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(R)/picture_final.log
	@test -s $@

# Estimate the static drop on the placed design
ir-estimate: $(R)/ir.rpt

$(R)/ir.rpt: $(R)/5_3_detail.odb $(FLOW_COMMON) flow/ir_estimate.tcl $(SDC_FILES)
	@echo "flow: static drop estimate"
	$(PNR) -exit flow/ir_estimate.tcl 2>&1 | tee $(R)/ir.log
	grep -E "IR drop|Worst|Average|Total power|Supply" $(R)/ir.log > $@

$(R)/early.def: $(R)/5_3_detail.odb
	cp $(R)/5_3_detail.def $@

# Check the floorplan and scan targets
CHECK_FLOORPLAN = openroad -no_splash -exit scripts/check_floorplan.tcl
PLACED_DEF ?= $(R)/5_3_detail.def

check-floorplan: $(R)/5_3_detail.odb
	CHECK_KIND=floorplan CHECK_DEF=$(R)/1_floorplan.def $(CHECK_FLOORPLAN)
	CHECK_KIND=placed CHECK_DEF=$(PLACED_DEF) $(CHECK_FLOORPLAN)

# Show that the check fails on a pin moved to the wrong edge, a die 2 um
# too wide, a macro off the origin grid, a flipped macro and, where a bank
# has two halves, the halves of a bank swapped
check-floorplan-selftest: $(R)/5_3_detail.odb
	@mkdir -p $(R)/selftest
	awk -v width=$$(awk '/^DIEAREA/ {print $$7; exit}' $(PLACED_DEF)) \
	  '/^ *- flow_tready \+ NET/ {moving = 1} \
	   moving && /PLACED/ {$$4 = width - $$4; moving = 0} {print}' \
	  $(PLACED_DEF) > $(R)/selftest/pin_moved.def
	@if CHECK_KIND=placed CHECK_DEF=$(R)/selftest/pin_moved.def $(CHECK_FLOORPLAN) \
	    > $(R)/selftest/check.log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed flow_tready on the east edge"; exit 1; \
	elif grep -q "FAIL flow_tready is on the east edge" $(R)/selftest/check.log; then \
	  echo "check-floorplan-selftest: the check failed on flow_tready as it must"; \
	else \
	  cat $(R)/selftest/check.log; echo "check-floorplan-selftest: the check failed for another reason"; exit 1; \
	fi
	awk '/^DIEAREA/ {$$7 = $$7 + 2000} {print}' $(PLACED_DEF) > $(R)/selftest/die_wide.def
	@if CHECK_KIND=placed CHECK_DEF=$(R)/selftest/die_wide.def $(CHECK_FLOORPLAN) \
	    > $(R)/selftest/die_wide.log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed a die 2 um too wide"; exit 1; \
	elif grep -q "FAIL die is .*, not 1.5" $(R)/selftest/die_wide.log; then \
	  echo "check-floorplan-selftest: the check failed on the die aspect as it must"; \
	else \
	  cat $(R)/selftest/die_wide.log; echo "check-floorplan-selftest: the die check failed for another reason"; exit 1; \
	fi
	awk '$$3 ~ /^fakeram/ && !done {$$8 = $$8 + 1080; done = 1} {print}' $(PLACED_DEF) > $(R)/selftest/macro_off_grid.def
	$(call floorplan_fails,macro_off_grid,off the 2.16 um grid)
	awk '$$3 ~ /^fakeram/ && !done {$$10 = ($$10 == "FN" ? "N" : "FN"); done = 1} {print}' $(PLACED_DEF) > $(R)/selftest/macro_flipped.def
	$(call floorplan_fails,macro_flipped,facing the channel)
	@if grep -q "^ *- tile.*high_half" $(PLACED_DEF); then \
	  awk 'NR == FNR {if ($$3 ~ /^fakeram/ && index($$2, "tile\\[0\\]")) y[$$2] = $$8; next} \
	    $$3 ~ /^fakeram/ && ($$2 in y) {for (other in y) if (other != $$2) $$8 = y[other]} {print}' \
	    $(PLACED_DEF) $(PLACED_DEF) > $(R)/selftest/halves_swapped.def; \
	fi
	$(if $(filter-out fakeram_256x128,$(MACRO_CELL)),$(call floorplan_fails,halves_swapped,where low_half belongs))

# $(call floorplan_fails,CASE,MESSAGE) passes only when the placed check fails
# on the copy CASE.def with MESSAGE
define floorplan_fails
	@if CHECK_KIND=placed CHECK_DEF=$(R)/selftest/$(1).def $(CHECK_FLOORPLAN) > $(R)/selftest/$(1).log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed $(1)"; exit 1; \
	elif grep -q "FAIL.*$(2)" $(R)/selftest/$(1).log; then \
	  echo "check-floorplan-selftest: the check failed on $(1) as it must:"; grep -m 1 "FAIL.*$(2)" $(R)/selftest/$(1).log; \
	else \
	  tail -n 20 $(R)/selftest/$(1).log; echo "check-floorplan-selftest: the check failed on $(1) for another reason"; exit 1; \
	fi
endef

# Run what CI needs of the flow
ci-flow: $(R)/5_3_detail.odb check-floorplan check-floorplan-selftest measure-selftest early

clean-flow:
	rm -rf $(R)

# Own limits of the measurements, derived in the floorplan document
# A derivative names its own on the command line.
export HOLD_BUFFER_LIMIT ?= 3500
export PLACED_CELL_LIMIT ?= 65000

# Sign-off configuration and checks
SIGNOFF_CONFIG = signoff/viu.toml
SIGNOFF_CORES ?= 8

# SIGNOFF_RECORD=--record makes each sign-off run of make signoff write its
# figures to runs/signoff.csv, for a release that changes them
SIGNOFF_RECORD ?=
CI_DIR = build/ci

.PHONY: bench mutants signoff sim-all ci ci-bench ci-lanes ci-equivalence ci-early

# Copy and patch the locked bench
$(BENCH_TB): tb/viu_tb.sv $(STALL_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp tb/viu_tb.sv $@
	patch -d build/bench -p1 --forward --no-backup-if-mismatch < $(STALL_PATCH)

# Run the testbench and the mutants through the sign-off command
bench: $(KIT)/config.mk $(BENCH_TB)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_DIR)/bench

ci-bench: $(KIT)/config.mk $(BENCH_TB)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench

# Prove the placed netlist equal to the RTL
ci-equivalence: $(R)/5_3_detail.odb
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(R)/5_3_detail.v EQUIV_DIR=$(CI_DIR)/equivalence

# Hold the placed design's constraints and taps to the limits
ci-early: $(R)/early.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(R)/early.def --out $(CI_DIR)/early

# Run every bench run in the simulator at one lane count
BENCH_RUNS = workload latency conflict strips edges weights random reset_core reset_fill reset_both

sim-all: $(BENCH_TB)
	$(MAKE) --no-print-directory $(addprefix sim-,$(BENCH_RUNS)) SIM_DIR=build/sim/lanes$(LANES)

# Run the bench at both lane counts, since both must pass
ci-lanes:
	$(MAKE) --no-print-directory sim-all LANES=3
	$(MAKE) --no-print-directory sim-all LANES=4

# Prove the blend quotient mutant and mutant 22 of the four-lane draw harmless,
# and the beats term of the apply condition redundant
# Each proof fails when an engine leaves it undecided. The abort marker proof
# runs in a folder of its own, because both proofs derive a copy of the group
# pipeline.
FORMAL_DIR = build/formal

.PHONY: formal formal-selftest

formal:
	@mkdir -p $(FORMAL_DIR)
	python3 tests/formal/blend_quotient.py $(FORMAL_DIR)
	python3 tests/formal/abort_marker.py $(FORMAL_DIR)/abort_marker
	python3 tests/formal/apply_drained.py $(FORMAL_DIR)/apply_drained

# Show that the abort marker proof fails on a mutant that closes every beat
formal-selftest:
	@mkdir -p $(FORMAL_DIR)
	@if python3 tests/formal/abort_marker.py $(FORMAL_DIR)/close_all --mutant close-all --timeout 900 \
	    > $(FORMAL_DIR)/close_all.log 2>&1; then \
	  echo "formal-selftest: the proof passed a mutant that closes every beat"; exit 1; \
	elif grep -q "Assert failed" $(FORMAL_DIR)/close_all.log; then \
	  echo "formal-selftest: the proof failed on a mutant that closes every beat, as it must"; \
	  grep -m 2 "Assert failed" $(FORMAL_DIR)/close_all.log; \
	else \
	  tail -n 20 $(FORMAL_DIR)/close_all.log; echo "formal-selftest: the proof failed for another reason"; exit 1; \
	fi
	@if python3 tests/formal/apply_drained.py $(FORMAL_DIR)/no_group --mutant no-group \
	    > $(FORMAL_DIR)/no_group.log 2>&1; then \
	  echo "formal-selftest: the apply proof passed a mutant that applies a strip while G holds a group"; exit 1; \
	elif grep -q "Assert failed" $(FORMAL_DIR)/no_group.log; then \
	  echo "formal-selftest: the apply proof failed on a mutant that applies a strip while G holds a group, as it must"; \
	  grep -m 2 "Assert failed" $(FORMAL_DIR)/no_group.log; \
	else \
	  tail -n 20 $(FORMAL_DIR)/no_group.log; echo "formal-selftest: the apply proof failed for another reason"; exit 1; \
	fi

# Run everything that CI checks
# The parts run side by side, each in a make call of its own with a log in
# build/ci/logs. scripts/ci_parts.sh lists them with their cores.
ci:
	bash scripts/ci_parts.sh

# Run the whole sign-off on the routed designs
# Every step runs even when an earlier one fails, so that one run shows
# every failure. The target fails if any step failed, and the sign-off
# command counts as passed only with SIGNOFF PASS, since an open list also
# exits 0.
# Two streams run side by side after both kits and both patched trees are
# made: release 1.1, its ECO (release 1.2), the four-lane derivative
# (release 1.3) and the derivative on 256x64 macros (release 1.6) in one,
# and the spare-cell base, its metal-only ECO (release 1.4), the 1.1 GHz
# grade (release 1.5) and the compact outline (release 1.7) in the other. The largest sign-off process holds
# about 18.5 GB, so a third stream could overrun the memory. Each
# layout keeps its pinned thread count, so it repeats as it does alone, and
# each stream's sign-off runs get half the cores.
SIGNOFF_LOGS = build/signoff_logs
SIGNOFF_STREAM_CORES ?= 7
SIGNOFF_FIRST = block-signoff eco-signoff lanes4-signoff mem64-signoff
SIGNOFF_SECOND = spare-signoff metal-signoff fast-signoff compact-signoff

.PHONY: block-signoff signoff-stream

# $(call signoff_stream,NAME,TARGETS) runs one stream in the background,
# its whole output in its log and its progress lines on the console
signoff_stream = ( $(MAKE) --no-print-directory signoff-stream STREAM="$(2)" 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log | \
	grep --line-buffered -E "^(signoff-stream|SIGNOFF)"; exit $${PIPESTATUS[0]} )

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory $(KIT)/config.mk $(BENCH_TB) eco-tree view-select-tree mem64-kit
	@echo "signoff: $(SIGNOFF_FIRST) beside $(SIGNOFF_SECOND), logs in $(SIGNOFF_LOGS)"
	@$(call signoff_stream,first,$(SIGNOFF_FIRST)) & first=$$!; \
	$(call signoff_stream,second,$(SIGNOFF_SECOND)) & second=$$!; \
	wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	grep -h "failed:" $(SIGNOFF_LOGS)/first.log $(SIGNOFF_LOGS)/second.log | grep -v "^signoff-stream" ; \
	if [ $$first_status -ne 0 ] || [ $$second_status -ne 0 ]; then echo "signoff: failed, see $(SIGNOFF_LOGS)"; exit 1; fi; \
	echo "signoff: every step passed"

# Run the targets of one stream in order, each even when one before failed
signoff-stream:
	@failed=""; \
	for target in $(STREAM); do \
	  echo "signoff-stream: $$target started at $$(date +%H:%M:%S)"; \
	  if $(MAKE) --no-print-directory $$target SIGNOFF_CORES=$(SIGNOFF_STREAM_CORES); then \
	    echo "signoff-stream: $$target passed at $$(date +%H:%M:%S)"; \
	  else \
	    echo "signoff-stream: $$target FAILED at $$(date +%H:%M:%S)"; failed="$$failed $$target"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-stream: failed:$$failed"; exit 1; fi

# Sign off release 1.1 and run the project checks on it
block-signoff:
	@failed=""; \
	$(MAKE) --no-print-directory finish || failed="$$failed finish"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) 2>&1 | tee $(R)/signoff.log; \
	grep -q '^SIGNOFF PASS' $(R)/signoff.log || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory measure || failed="$$failed measure"; \
	$(MAKE) --no-print-directory scan-sim NETLIST_DEF=$(R)/final.def || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory reset-sim NETLIST_DEF=$(R)/final.def || failed="$$failed reset-sim"; \
	if [ -n "$$failed" ]; then echo "block-signoff: failed:$$failed"; exit 1; fi; \
	echo "block-signoff: every step passed"

# Netlist simulations
# Both run on the netlist of the last layout stage, or on one written from a
# DEF given as NETLIST_DEF.
NETSIM_DIR ?= build/netsim
NETSIM_THREADS ?= 2
NETLIST_DEF ?=
ifneq ($(NETLIST_DEF),)
NETLIST ?= $(NETSIM_DIR)/viu.v
NETLIST_FROM_DEF = $(NETLIST)
else
NETLIST ?= $(R)/5_3_detail.v
NETLIST_FROM_DEF =
endif
WRITE_NETLIST = openroad -no_splash -threads $(NETSIM_THREADS) -exit flow/write_netlist.tcl
SCAN_CHAINS = openroad -no_splash -threads $(NETSIM_THREADS) -exit scripts/scan_chains.tcl
NETSIM_CELLS ?= $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODEL ?= model/fakeram_256x128.v
NETSIM_MODELS = $(MACRO_MODEL) $(addprefix $(NETSIM_CELLS)/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

.PHONY: scan-sim reset-sim scan-sim-selftest reset-sim-selftest

ifneq ($(NETLIST_DEF),)
# Write the netlist on every call, so that it always comes from the DEF named
$(NETLIST_FROM_DEF): FORCE
	@mkdir -p $(@D)
	NETLIST_DEF=$(NETLIST_DEF) NETLIST_FILE=$@ $(WRITE_NETLIST) 2>&1 | tee $@.log
	@test -s $@
endif

# Copy a netlist with the kit's RVT cell names
# The kit has Verilog models of its RVT cells only, and the LVT and SLVT
# cells of the same name have the same function.
map_cells = sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)S?L /\1R /' $(1) > $(2)

# $(call scan_sim,NETLIST,FOLDER) traces the chains and shifts through them
define scan_sim
	@test -s $(1) || { echo "scan-sim: there is no netlist $(1)"; exit 1; }
	@mkdir -p $(2)
	SCAN_NETLIST=$(1) SCAN_BENCH=$(2)/viu_scan_tb.sv $(SCAN_CHAINS) 2>&1 | tee $(2)/chains.log
	@$(call map_cells,$(1),$(2)/netlist.v)
	@echo $(2)/viu_scan_tb.sv $(2)/netlist.v $(NETSIM_MODELS) | tr ' ' '\n' > $(2)/files.f
	@$(call simulate_netlist,$(2)/files.f,viu_scan_tb,$(2)/sim.log)
	@grep -q "viu_scan_tb: PASS" $(2)/sim.log || { echo "scan-sim: the chains did not shift"; exit 1; }
endef

# $(call reset_sim,NETLIST,FOLDER) runs the four-state reset bench
define reset_sim
	@test -s $(1) || { echo "reset-sim: there is no netlist $(1)"; exit 1; }
	@mkdir -p $(2)
	@$(call map_cells,$(1),$(2)/netlist.v)
	@echo tests/netlist/reset_x_tb.sv $(2)/netlist.v $(NETSIM_MODELS) | tr ' ' '\n' > $(2)/files.f
	@$(call simulate_netlist,$(2)/files.f,reset_x_tb,$(2)/sim.log)
	@grep -q "reset_x_tb: PASS" $(2)/sim.log || { echo "reset-sim: a control output was unknown after the reset"; exit 1; }
endef

scan-sim: $(NETLIST_FROM_DEF)
	$(call scan_sim,$(NETLIST),$(NETSIM_DIR)/scan)

reset-sim: $(NETLIST_FROM_DEF)
	$(call reset_sim,$(NETLIST),$(NETSIM_DIR)/reset)

# Break a netlist copy for the self-tests
# $(call rewire,NETLIST,FLOP,PIN,NET,COPY) connects PIN of the one scan flop
# whose name holds FLOP to NET, or to the flop's own QN net for NET = QN.
rewire = awk -v flop='$(2)' -v pin='$(3)' -v net="$(4)" ' \
	index($$0, flop) && $$1 ~ /^SDF/ {inside = 1; text = ""} \
	!inside {print; next} \
	{text = text $$0 "\n"} \
	/\);$$/ { \
	  inside = 0; \
	  if (net == "QN") {start = index(text, ".QN(") + 4; net = substr(text, start, index(substr(text, start), ")") - 1)} \
	  if (index(text, "." pin "(") == 0) {exit 1} \
	  start = index(text, "." pin "(") + length(pin) + 2; \
	  printf "%s%s%s", substr(text, 1, start - 1), net, substr(text, start + index(substr(text, start), ")") - 1); \
	  changed++} \
	END {if (changed != 1) {print "rewire: " changed + 0 " scan flops named " flop " changed" > "/dev/stderr"; exit 1}}' $(1) > $(5)

# $(call expect_failure,TARGET,COPY,FOLDER,MESSAGE) passes only when TARGET
# fails on COPY with MESSAGE in its log
define expect_failure
	@if $(MAKE) --no-print-directory $(1) NETLIST=$(2) NETLIST_DEF= NETSIM_DIR=$(3) > $(3).log 2>&1; then \
	  echo "$(1) passed on $(2)"; exit 1; \
	elif grep -q "$(4)" $(3).log; then \
	  echo "$(1) failed on $(2) as it must:"; grep -m 3 "$(4)" $(3).log; \
	else \
	  tail -n 20 $(3).log; echo "$(1) failed on $(2) for another reason"; exit 1; \
	fi
endef

SELFTEST_DIR = $(NETSIM_DIR)/selftest
SCAN_SELFTEST_FLOP ?= output_stage.out_tlast
RESET_SELFTEST_FLOP ?= output_stage.out_tuser

# Show that a cut chain and a flop with its scan enable tied low fail
scan-sim-selftest: $(NETLIST_FROM_DEF)
	@mkdir -p $(SELFTEST_DIR)
	@echo "scan-sim-selftest: SI of $(SCAN_SELFTEST_FLOP) tied low"
	@$(call rewire,$(NETLIST),$(SCAN_SELFTEST_FLOP),SI,1'b0,$(SELFTEST_DIR)/scan_in_tied.v)
	$(call expect_failure,scan-sim,$(SELFTEST_DIR)/scan_in_tied.v,$(SELFTEST_DIR)/scan_in_tied,cannot be traced)
	@echo "scan-sim-selftest: SE of $(SCAN_SELFTEST_FLOP) tied low"
	@$(call rewire,$(NETLIST),$(SCAN_SELFTEST_FLOP),SE,1'b0,$(SELFTEST_DIR)/scan_enable_tied.v)
	$(call expect_failure,scan-sim,$(SELFTEST_DIR)/scan_enable_tied.v,$(SELFTEST_DIR)/scan_enable_tied,viu_scan_tb: FAIL)

# Show that an output register without its reset fails
reset-sim-selftest: $(NETLIST_FROM_DEF)
	@mkdir -p $(SELFTEST_DIR)
	@echo "reset-sim-selftest: D of $(RESET_SELFTEST_FLOP) taken from its own output"
	@$(call rewire,$(NETLIST),$(RESET_SELFTEST_FLOP),D,QN,$(SELFTEST_DIR)/reset_removed.v)
	$(call expect_failure,reset-sim,$(SELFTEST_DIR)/reset_removed.v,$(SELFTEST_DIR)/reset_removed,reset_x_tb: FAIL)

# Own layout measurements
# The clock and Gray pointer reports run once a corner, each in a session of
# its own. MEASURE_STAGE names another stage's database, such as 6_cts.
MEASURE_STAGE ?= final
MEASURE_THREADS ?= 4
MEASURE_REPORTS = $(R)/reports
MEASURE = FLOW_THREADS=$(MEASURE_THREADS) MEASURE_STAGE=$(MEASURE_STAGE) MEASURE_REPORTS=$(MEASURE_REPORTS) $(PNR) -exit

.PHONY: measure measure-selftest

measure: $(R)/$(MEASURE_STAGE).odb
	@mkdir -p $(MEASURE_REPORTS)
	MEASURE_CORNER=SS $(MEASURE) scripts/clock_report.tcl 2>&1 | tee $(MEASURE_REPORTS)/clock_ss.log
	MEASURE_CORNER=FF $(MEASURE) scripts/clock_report.tcl 2>&1 | tee $(MEASURE_REPORTS)/clock_ff.log
	MEASURE_CORNER=SS $(MEASURE) scripts/gray_spread.tcl 2>&1 | tee $(MEASURE_REPORTS)/gray_spread_ss.log
	MEASURE_CORNER=FF $(MEASURE) scripts/gray_spread.tcl 2>&1 | tee $(MEASURE_REPORTS)/gray_spread_ff.log
	$(MEASURE) scripts/cell_share.tcl 2>&1 | tee $(MEASURE_REPORTS)/cell_share.log
	$(MEASURE) scripts/hold_buffers.tcl 2>&1 | tee $(MEASURE_REPORTS)/hold_buffers.log
	MEASURE_CORNER=SS $(MEASURE) scripts/macro_timing.tcl 2>&1 | tee $(MEASURE_REPORTS)/macro_timing_ss.log
	MEASURE_CORNER=FF $(MEASURE) scripts/macro_timing.tcl 2>&1 | tee $(MEASURE_REPORTS)/macro_timing_ff.log

# Show that each measurement fails on a bad input
# The clock report gets a clock that the constraints lack, the Gray spread a
# limit of 1 ps, the cell count a copy of the placed DEF in which every
# second LVT logic cell is SLVT, and the hold buffer count a limit of 1000
# placed cells. The macro report is a table without limits.
MEASURE_SELFTEST_DIR = $(R)/selftest/measure
MEASURE_SELFTEST = FLOW_THREADS=$(MEASURE_THREADS) MEASURE_STAGE=5_3_detail MEASURE_REPORTS=$(MEASURE_SELFTEST_DIR) \
	$(PNR) -exit

# $(call measure_fails,SETTINGS,SCRIPT,CASE,MESSAGE) passes only when SCRIPT
# fails with MESSAGE under SETTINGS
define measure_fails
	@echo "measure-selftest: $(2) on $(3)"
	@if $(1) $(MEASURE_SELFTEST) scripts/$(2).tcl > $(MEASURE_SELFTEST_DIR)/$(3).log 2>&1; then \
	  echo "measure-selftest: $(2) passed on $(3)"; exit 1; \
	elif grep -q "$(4)" $(MEASURE_SELFTEST_DIR)/$(3).log; then \
	  echo "measure-selftest: $(2) failed on $(3) as it must:"; grep -m 1 "$(4)" $(MEASURE_SELFTEST_DIR)/$(3).log; \
	else \
	  tail -n 20 $(MEASURE_SELFTEST_DIR)/$(3).log; echo "measure-selftest: $(2) failed on $(3) for another reason"; exit 1; \
	fi
endef

measure-selftest: $(R)/5_3_detail.odb
	@mkdir -p $(MEASURE_SELFTEST_DIR)
	$(call measure_fails,MEASURE_CORNER=SS MEASURE_CLOCKS="clk fill_clock",clock_report,wrong_clock,FAIL no clock named fill_clock)
	$(call measure_fails,MEASURE_CORNER=SS GRAY_SPREAD_LIMIT=1,gray_spread,low_limit,FAIL 4 Gray buses spread over their limit)
	awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
	  inside && $$1 == "-" && $$3 ~ /_ASAP7_75t_L$$/ && $$3 !~ /^(TAPCELL|FILLER|DECAP)/ && turn++ % 2 == 0 \
	  {sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ")} {print}' $(R)/5_3_detail.def > $(MEASURE_SELFTEST_DIR)/half_slvt.def
	$(call measure_fails,CELL_SHARE_DEF=$(MEASURE_SELFTEST_DIR)/half_slvt.def,cell_share,half_slvt,FAIL SLVT share)
	$(call measure_fails,PLACED_CELL_LIMIT=1000,hold_buffers,low_cell_limit,placed standard cells. above 1000)

# Report one path in full, for tracing a slack
# PATH_FROM and PATH_TO name a port or pin each. MEASURE_CORNER=SS gives the
# setup path, FF the hold path; the report goes to the reports folder.
# It is a report, not a check: it fails only when the database, a pin or
# the path is missing, as path-report-selftest shows.
PATH_FROM ?=
PATH_TO ?=
PATH_CORNER ?= SS
PATH_REPORT = $(MEASURE_REPORTS)/path_$(PATH_CORNER).log

.PHONY: path-report path-report-selftest

path-report: $(R)/$(MEASURE_STAGE).odb
	@mkdir -p $(MEASURE_REPORTS)
	PATH_FROM='$(PATH_FROM)' PATH_TO='$(PATH_TO)' MEASURE_CORNER=$(PATH_CORNER) $(MEASURE) scripts/path_report.tcl 2>&1 | tee $(PATH_REPORT)
	@grep -q "^path_report: done" $(PATH_REPORT)

path-report-selftest: $(R)/$(MEASURE_STAGE).odb
	@mkdir -p $(MEASURE_SELFTEST_DIR)
	@if PATH_FROM=no_such_port PATH_TO=out_tvalid MEASURE_CORNER=SS $(MEASURE) scripts/path_report.tcl \
	    > $(MEASURE_SELFTEST_DIR)/path_report.log 2>&1 && grep -q "^path_report: done" $(MEASURE_SELFTEST_DIR)/path_report.log; then \
	  echo "path-report-selftest: the report passed a port that does not exist"; exit 1; \
	elif grep -q "^path_report: FAIL there is no port or pin no_such_port" $(MEASURE_SELFTEST_DIR)/path_report.log; then \
	  echo "path-report-selftest: the report failed on a port that does not exist, as it must"; \
	else \
	  tail -n 20 $(MEASURE_SELFTEST_DIR)/path_report.log; echo "path-report-selftest: the report failed for another reason"; exit 1; \
	fi

# Hand-off views
# The views come from the final database as it stands, which is the ECO
# layout of release 1.2. VIEWS_RESULTS = build/flow gives those of release
# 1.1. To use a database that make would otherwise rebuild, run
# `make -o $(VIEWS_RESULTS)/final.odb views`.
VIEWS_RESULTS ?= build/eco/flow
VIEWS ?= build/views
VIEWS_RUN = $(VIEWS)/run
VIEWS_THREADS ?= 4
VIEWS_CORNERS = SS TT FF
VIEWS_PORTS = $(VIEWS_RUN)/ports.txt
VIEWS_MODEL_SDC = $(VIEWS_RUN)/model_sdc
VIEWS_MODEL_FUNC = $(VIEWS_MODEL_SDC)/$(patsubst constraints/%,%,$(FUNC_SDC))
SDC_DIR = $(patsubst %/,%,$(dir $(FUNC_SDC)))
VIEWS_SESSION = FLOW_RESULTS=$(VIEWS_RESULTS) FLOW_THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS) $(PNR) -exit flow/views.tcl
VIEWS_INPUTS = $(VIEWS_RESULTS)/final.odb flow/views.tcl flow/settings.tcl flow/libraries.tcl flow/constraints.tcl
VIEWS_SDC = $(addprefix $(VIEWS)/,viu_func.sdc viu_shift.sdc)
VIEWS_SDC_RUN = $(VIEWS_RUN)/sdc
VIEWS_SDC_RECORDS = $(foreach mode,func shift,$(VIEWS_SDC_RUN)/project_$(mode)_SS.txt $(VIEWS_SDC_RUN)/project_$(mode)_FF.txt)
VIEWS_SDC_CHECKED = $(VIEWS_SDC_RUN)/func.checked $(VIEWS_SDC_RUN)/shift.checked
VIEWS_SDC_TOLERANCE = 0.05
VIEWS_WITHOUT_GDS = $(VIEWS)/viu.lef $(VIEWS)/viu.v $(VIEWS_SDC) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/viu_$(corner).lib $(VIEWS)/viu_$(corner).spef)

.PHONY: views views-without-gds views-selftest

# The views of the derivative and of release 1.4 are built too, each in a
# folder of its own
VIEWS_DERIVATIVES ?= lanes4-views metal-views fast-views mem64-views compact-views

views: views-without-gds $(VIEWS)/viu.gds $(VIEWS_DERIVATIVES)

views-without-gds: $(VIEWS_WITHOUT_GDS) $(VIEWS_SDC_RECORDS) $(VIEWS_SDC_CHECKED)
	@ls -l $(VIEWS_WITHOUT_GDS)

$(VIEWS_RUN):
	mkdir -p $@

# $(call list_ports,NETLIST,LIST) writes each port bit of the top with its
# direction
list_ports = awk '/^ *(wire|endmodule)/ {exit} \
	/^ *(input|output|inout) / { \
	  sub(/;.*/, ""); \
	  if (NF == 3) { \
	    range = $$2; gsub(/\[|\]/, "", range); split(range, bound, ":"); \
	    low = bound[1] < bound[2] ? bound[1] : bound[2]; high = bound[1] + bound[2] - low; \
	    for (bit = low; bit <= high; bit++) print $$1, $$3 "[" bit "]"} \
	  else print $$1, $$2}' $(1) > $(2)

# $(call check_netlist,NETLIST,PORTS) holds the ports to the final DEF's
# signal pins and fails on a physical-only cell
check_netlist = awk -v ports=$(2) -v def=$(VIEWS_RESULTS)/final.def ' \
	BEGIN { \
	  while ((getline line < ports) > 0) bits++; \
	  while ((getline line < def) > 0) { \
	    if (line ~ /^PINS/) inside = 1; else if (line ~ /^END PINS/) break; \
	    else if (inside && line ~ /USE SIGNAL/) pins++}} \
	/^module viu / {top = 1} \
	/^endmodule/ {ended = 1} \
	$$1 ~ /^(TAPCELL|FILLER|DECAP)/ {physical++} \
	$$1 == "$(MACRO_CELL)" {macros++} \
	END { \
	  if (!top || !ended) fail = fail "\n  there is no whole module viu"; \
	  if (bits == 0 || bits != pins) fail = fail "\n  " bits + 0 " port bits against " pins + 0 " signal pins in the final DEF"; \
	  if (physical) fail = fail "\n  " physical " physical-only instances"; \
	  if (macros != $(MACRO_COUNT)) fail = fail "\n  " macros + 0 " $(MACRO_CELL) instances, not $(MACRO_COUNT)"; \
	  if (fail != "") {print "views: FAIL " FILENAME ":" fail; exit 1} \
	  print "views: " FILENAME " has " bits " port bits, " macros " macros and no physical-only cell"}' $(1)

# $(call check_lef,LEF,PORTS) looks for every port as a PIN, the final DEF's
# M9 supply pins and obstructions on M1 to M7
check_lef = awk -v ports=$(2) -v def=$(VIEWS_RESULTS)/final.def ' \
	BEGIN { \
	  while ((getline line < ports) > 0) {split(line, field, " "); wanted[field[2]] = toupper(field[1]); count++} \
	  while ((getline line < def) > 0) { \
	    if (line ~ /^PINS/) inside = 1; else if (line ~ /^END PINS/) break; \
	    else if (inside && line ~ /^ *- /) {split(line, field, " "); pin = field[2]} \
	    else if (inside && line ~ /LAYER M9 /) grid[pin]++}} \
	/^MACRO viu *$$/ {macro = 1} \
	/^  PIN / {pin = $$2; blocking = 0} \
	/^  OBS/ {pin = ""; blocking = 1} \
	/^ +DIRECTION / && pin != "" {direction[pin] = $$2} \
	/^ +USE / && pin != "" {use[pin] = $$2} \
	/^ +LAYER / {layer = $$2; if (blocking) blocked[layer] = 1} \
	/^ +RECT / && pin != "" && layer == "M9" {straps[pin]++} \
	END { \
	  if (!macro) fail = fail "\n  there is no MACRO viu"; \
	  if (count == 0) fail = fail "\n  the port list is empty"; \
	  for (port in wanted) { \
	    if (!(port in direction)) {missing++; if (missing <= 5) fail = fail "\n  no PIN " port} \
	    else if (direction[port] != wanted[port]) fail = fail "\n  PIN " port " is " direction[port] ", the netlist has " wanted[port]} \
	  if (missing > 5) fail = fail "\n  and " missing - 5 " more ports without a PIN"; \
	  if (use["VDD"] != "POWER" || use["VSS"] != "GROUND") fail = fail "\n  VDD and VSS are not the supply pins"; \
	  if (!grid["VDD"] || !grid["VSS"]) fail = fail "\n  the final DEF has no M9 supply pins"; \
	  for (net in grid) if (straps[net] != grid[net]) fail = fail "\n  " net " has " straps[net] + 0 " M9 shapes against " grid[net] " in the final DEF"; \
	  for (level = 1; level <= 7; level++) if (!(("M" level) in blocked)) fail = fail "\n  no obstruction on M" level; \
	  if (fail != "") {print "views: FAIL " FILENAME ":" fail; exit 1} \
	  print "views: " FILENAME " has all " count " ports, " straps["VDD"] " VDD and " straps["VSS"] " VSS straps on M9, and M1 to M7 obstructed"}' $(1)

# $(call check_liberty,LIBERTY,PORTS,VOLTAGE) looks for every port as a pin
# of cell viu, a clocked arc on every output and the corner's voltage
check_liberty = awk -v ports=$(2) -v voltage=$(3) ' \
	BEGIN {while ((getline line < ports) > 0) {split(line, field, " "); wanted[field[2]] = field[1]; count++}} \
	/^ *cell *\( *"?viu"? *\)/ {cell = 1} \
	/^ *nom_voltage *:/ {nominal = $$3; sub(/;/, "", nominal)} \
	/^ *bus *\(/ {pin = ""} \
	/^ *pin *\(/ {pin = $$0; sub(/^ *pin *\( *"?/, "", pin); sub(/"? *\).*/, "", pin); seen[pin] = 1} \
	/^ *direction *:/ && pin != "" {direction[pin] = $$3; sub(/;/, "", direction[pin])} \
	/^ *timing_type *: *rising_edge/ && pin != "" {clocked[pin]++} \
	END { \
	  if (!cell) fail = fail "\n  there is no cell viu"; \
	  if (count == 0) fail = fail "\n  the port list is empty"; \
	  if (voltage == "" || nominal + 0 != voltage + 0) fail = fail "\n  nom_voltage " nominal " against " voltage " V of the corner cells"; \
	  for (port in wanted) { \
	    if (!(port in seen)) {missing++; if (missing <= 5) fail = fail "\n  no pin " port} \
	    else if (direction[port] != wanted[port]) fail = fail "\n  pin " port " is " direction[port] ", the netlist has " wanted[port]; \
	    else if (wanted[port] == "output" && !clocked[port]) fail = fail "\n  output " port " has no clocked arc"; \
	    else if (wanted[port] == "output") outputs++} \
	  if (missing > 5) fail = fail "\n  and " missing - 5 " more ports without a pin"; \
	  if (fail != "") {print "views: FAIL " FILENAME ":" fail; exit 1} \
	  print "views: " FILENAME " has all " count " ports at " nominal " V, with clocked arcs on all " outputs " outputs"}' $(1)

# $(call corner_voltage,CORNER) is the nominal voltage of the corner's cells
corner_voltage = $(shell sed -n 's/^ *nom_voltage *: *\([0-9.]*\).*/\1/p' \
	$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_$(1)_nldm_*.lib)))

# $(call check_spef,SPEF,PORTS,NETLIST) looks for the design, every port and
# a net for nearly every net of the netlist
# Nets without a load, such as unused carry outputs and the unread TLAST
# inputs, have no wire to extract, so 1% of the nets may be missing.
check_spef = awk -v ports=$(2) -v netlist=$(3) ' \
	BEGIN { \
	  while ((getline line < ports) > 0) {split(line, field, " "); wanted[field[2]] = 1; count++} \
	  while ((getline line < netlist) > 0) if (line ~ /^ *wire /) { \
	    if (split(line, field, " ") == 3) { \
	      range = field[2]; gsub(/\[|\]/, "", range); split(range, bound, ":"); \
	      span = bound[1] - bound[2]; wires += (span < 0 ? -span : span) + 1} \
	    else wires++}} \
	/^\*DESIGN "viu"/ {design = 1} \
	/^\*[A-Z_]+/ {section = ""} \
	/^\*NAME_MAP/ {section = "map"} \
	/^\*PORTS/ {section = "ports"} \
	/^\*D_NET / {nets++} \
	/^\*END/ {ends++} \
	section == "map" && /^\*[0-9]+ / {name[$$1] = $$2} \
	section == "ports" && /^[^*]|^\*[0-9]/ {port = ($$1 in name) ? name[$$1] : $$1; listed[port] = 1} \
	END { \
	  if (!design) fail = fail "\n  there is no *DESIGN viu"; \
	  if (count == 0) fail = fail "\n  the port list is empty"; \
	  for (port in wanted) if (!(port in listed)) {missing++; if (missing <= 5) fail = fail "\n  no port " port} \
	  if (missing > 5) fail = fail "\n  and " missing - 5 " more ports missing"; \
	  if (nets == 0 || nets != ends) fail = fail "\n  " nets + 0 " D_NET sections against " ends + 0 " END lines"; \
	  if (nets < 0.99 * (wires + count)) fail = fail "\n  " nets + 0 " nets against " wires + count " nets in the netlist"; \
	  if (fail != "") {print "views: FAIL " FILENAME ":" fail; exit 1} \
	  print "views: " FILENAME " has all " count " ports and " nets " of the netlist " wires + count " nets"}' $(1)

# $(call check_model_sdc,FOLDER) fails on a driving cell left in the copy
check_model_sdc = ( \
	test -s $(1)/viu_func.sdc && test -s $(1)/viu_common.sdc || { echo "views: FAIL $(1) lacks the functional constraints"; exit 1; }; \
	if grep -n set_driving_cell $(1)/*.sdc; then echo "views: FAIL the model constraints in $(1) set a driving cell"; exit 1; fi; \
	echo "views: the model constraints in $(1) set no driving cell" )

# $(call check_sdc,SDC) wants both clocks and the port delays, and nothing
# that reads another file, the environment or the port budget helper
check_sdc = ( \
	if grep -nE 'at_mean_arrival|SIGNOFF_HOME|env\(|reference_pin' $(1) || grep -nE '^[^\#]*(^|[[;{ ])source ' $(1); then \
	  echo "views: FAIL $(1) depends on more than its own text"; exit 1; \
	fi; \
	for clock in clk fill_clk; do \
	  grep -q "^create_clock -name $$clock " $(1) || { echo "views: FAIL $(1) does not create $$clock"; exit 1; }; \
	done; \
	grep -q '^set_input_delay ' $(1) && grep -q '^set_output_delay ' $(1) || { echo "views: FAIL $(1) has no port delays"; exit 1; }; \
	echo "views: $(1) stands alone and creates both clocks" )

# $(call check_sdc_timing,MODE,PROJECT SS,PROJECT FF,HAND-OFF SS,HAND-OFF FF)
# holds the port slacks of the hand-off constraints to the project's, setup
# at SS and hold at FF
# Without the reconvergence credit every port must agree to the tolerance.
# With it the hand-off may only be worse, because a delay from the clock
# port earns no credit.
check_sdc_timing = awk -v mode=$(1) -v ports=$(VIEWS_PORTS) -v tolerance=$(VIEWS_SDC_TOLERANCE) \
	-v project_slow=$(2) -v project_fast=$(3) -v handoff_slow=$(4) -v handoff_fast=$(5) ' \
	function load(file, source, check, column,   line, field, count) { \
	  while ((getline line < file) > 0) if (split(line, field, " ") == 6 && field[1] == "port") { \
	    credited[source, check, field[2]] = field[column]; bare[source, check, field[2]] = field[column + 2]; count++} \
	  if (!count) fail = fail "\n  " file " holds no port slacks"} \
	function finite(slack) {return slack ~ /^-?[0-9.]+(e[-+]?[0-9]+)?$$/} \
	function worse(worst, slack) {return finite(slack) && (!finite(worst) || slack + 0 < worst + 0) ? slack : worst} \
	function shown(slack) {return finite(slack) ? sprintf("%.2f", slack) : "none"} \
	BEGIN { \
	  while ((getline line < ports) > 0) {split(line, field, " "); direction[field[2]] = field[1]; count++} \
	  if (!count) fail = fail "\n  the port list is empty"; \
	  load(project_slow, "project", "setup", 3); load(handoff_slow, "handoff", "setup", 3); \
	  load(project_fast, "project", "hold", 4); load(handoff_fast, "handoff", "hold", 4); \
	  split("setup hold", checks, " "); \
	  for (port in direction) for (each = 1; each <= 2; each++) { \
	    check = checks[each]; ours = bare["handoff", check, port]; theirs = bare["project", check, port]; \
	    if (ours == "" || theirs == "") {missing++; continue} \
	    if (finite(ours) && finite(theirs)) {gap = ours - theirs; if (gap < 0) gap = -gap; if (gap > widest) widest = gap; compared++} \
	    else gap = ours == theirs ? 0 : tolerance + 1; \
	    if (gap > tolerance) { \
	      apart++; if (apart <= 5) fail = fail "\n  " check " of " port " is " ours " ps against " theirs " ps with the project constraints"} \
	    group = check " " direction[port]; \
	    worst["handoff", group] = worse(worst["handoff", group], credited["handoff", check, port]); \
	    worst["project", group] = worse(worst["project", group], credited["project", check, port])} \
	  if (missing) fail = fail "\n  " missing " port slacks are missing from the records"; \
	  if (apart > 5) fail = fail "\n  and " apart - 5 " more port slacks apart"; \
	  split("setup input,setup output,hold input,hold output", groups, ","); \
	  for (each = 1; each <= 4; each++) { \
	    group = groups[each]; ours = worst["handoff", group]; theirs = worst["project", group]; \
	    print "views: " mode " " group " at " (group ~ /setup/ ? "SS" : "FF") ", worst slack " shown(ours) \
	      " ps with the hand-off and " shown(theirs) " ps with the project constraints"; \
	    if (finite(ours) != finite(theirs) || ours - theirs > tolerance) fail = fail "\n  the worst " group " slack is better than with the project constraints"} \
	  if (fail != "") {print "views: FAIL " handoff_slow " and " handoff_fast ":" fail; exit 1} \
	  printf "views: %s hand-off constraints time %d port slacks within %.3f ps of the project constraints without the reconvergence credit\n", \
	    mode, compared, widest}'

# $(call check_gds,GDS) wants viu as the only top cell, and not empty
check_gds = python3 -c 'import sys, klayout.db as db; \
	layout = db.Layout(); layout.read(sys.argv[1]); tops = [cell.name for cell in layout.top_cells()]; \
	good = tops == ["viu"] and not layout.top_cell().bbox().empty(); \
	print("views: " + sys.argv[1] + " has the top cell viu" if good else "views: FAIL " + sys.argv[1] + ": top cells " + " ".join(tops)); \
	sys.exit(0 if good else 1)' $(1)

# Write the abstract and the netlist
$(VIEWS)/viu.lef $(VIEWS)/viu.v &: $(VIEWS_INPUTS) | $(VIEWS_RUN)
	@echo "views: abstract and netlist from $(VIEWS_RESULTS)/final.odb"
	$(VIEWS_SESSION) 2>&1 | tee $(VIEWS_RUN)/layout.log
	@$(call list_ports,$(VIEWS)/viu.v,$(VIEWS_PORTS))
	@$(call check_netlist,$(VIEWS)/viu.v,$(VIEWS_PORTS))
	@$(call check_lef,$(VIEWS)/viu.lef,$(VIEWS_PORTS))

$(VIEWS_PORTS): $(VIEWS)/viu.v | $(VIEWS_RUN)
	@$(call list_ports,$<,$@)

# Copy the functional constraints without the port drivers
# A speed grade's constraints read the block's from the folder above, so
# the copy keeps that layout.
$(VIEWS_MODEL_FUNC): $(FUNC_SDC) constraints/viu_func.sdc constraints/viu_common.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell ' constraints/viu_common.sdc > $(VIEWS_MODEL_SDC)/viu_common.sdc
	cp constraints/viu_func.sdc $(VIEWS_MODEL_SDC)/viu_func.sdc
	cp $(FUNC_SDC) $@
	@$(call check_model_sdc,$(VIEWS_MODEL_SDC))

# Write one corner's parasitics and timing model
$(VIEWS)/viu_%.spef $(VIEWS)/viu_%.lib: $(VIEWS_INPUTS) $(VIEWS_MODEL_FUNC) $(VIEWS)/viu.v $(VIEWS_PORTS) | $(VIEWS_RUN)
	@echo "views: parasitics and timing model at $*"
	VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_MODEL_FUNC) $(VIEWS_SESSION) 2>&1 | tee $(VIEWS_RUN)/$*.log
	@$(call check_spef,$(VIEWS)/viu_$*.spef,$(VIEWS_PORTS),$(VIEWS)/viu.v)
	@$(call check_liberty,$(VIEWS)/viu_$*.lib,$(VIEWS_PORTS),$(call corner_voltage,$*))

# $(call views_timing,CORNER,SDC,RECORD) records the port slacks of the
# final database at one corner
views_timing = VIEWS_CORNER=$(1) VIEWS_SDC=$(2) VIEWS_RECORD=$(3) FLOW_RESULTS=$(VIEWS_RESULTS) FLOW_THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS) \
	$(PNR) -exit flow/views_timing.tcl 2>&1 | tee $(basename $(3)).log

# Time the project's constraints of a mode at SS and FF
$(VIEWS_SDC_RUN)/project_%_SS.txt $(VIEWS_SDC_RUN)/project_%_FF.txt: $(SDC_DIR)/viu_%.sdc $(SDC_FILES) \
		$(VIEWS_INPUTS) flow/views_timing.tcl $(VIEWS)/viu_SS.spef $(VIEWS)/viu_FF.spef
	@mkdir -p $(@D)
	@test -f "$(SIGNOFF_HOME)/sdc.tcl" || { echo "views: FAIL no sdc.tcl in SIGNOFF_HOME ($(SIGNOFF_HOME))"; exit 1; }
	@echo "views: port timing of the project's mode $* at SS and FF"
	for corner in SS FF; do \
	  $(call views_timing,$$corner,$(SDC_DIR)/viu_$*.sdc,$(VIEWS_SDC_RUN)/project_$*_$$corner.txt) || exit 1; \
	done

# Write the hand-off constraints of a mode
# Each budget becomes a delay from the clock edge at the port, so the copy
# needs neither the port budget helper nor the common file.
$(VIEWS)/viu_%.sdc: $(VIEWS_SDC_RUN)/project_%_SS.txt $(VIEWS_SDC_RUN)/project_%_FF.txt flow/views_sdc.tcl
	@rm -f $(VIEWS)/viu_common.sdc
	tclsh flow/views_sdc.tcl $* $(SDC_DIR)/viu_$*.sdc $(word 1,$^) $(word 2,$^) $@
	@$(call check_sdc,$@)

# $(call check_handoff,MODE,SDC,FOLDER) times SDC at SS and FF without the
# sign-off installation and holds its port slacks to the project's
check_handoff = ( \
	for corner in SS FF; do \
	  env -u SIGNOFF_HOME $(call views_timing,$$corner,$(2),$(3)/handoff_$(1)_$$corner.txt) || exit 1; \
	done; \
	$(call check_sdc_timing,$(1),$(VIEWS_SDC_RUN)/project_$(1)_SS.txt,$(VIEWS_SDC_RUN)/project_$(1)_FF.txt,$(3)/handoff_$(1)_SS.txt,$(3)/handoff_$(1)_FF.txt) )

# Time the hand-off constraints of a mode
$(VIEWS_SDC_RUN)/%.checked: $(VIEWS)/viu_%.sdc $(VIEWS_SDC_RUN)/project_%_SS.txt $(VIEWS_SDC_RUN)/project_%_FF.txt $(VIEWS_PORTS)
	@echo "views: port timing of $< at SS and FF without SIGNOFF_HOME"
	@$(call check_handoff,$*,$<,$(VIEWS_SDC_RUN))
	@touch $@

# Copy the merged GDS
# The merge needs the platform's cell GDS. Where it is missing there is no
# GDS view, and the target stops with the reason.
$(VIEWS)/viu.gds: FORCE | $(VIEWS_RUN)
	@rm -f $@
	@if [ ! -s $(VIEWS_RESULTS)/final.gds ]; then \
	  echo "views: FAIL there is no GDS view, because $(VIEWS_RESULTS)/final.gds has not been merged"; \
	  if [ -s $(VIEWS_RESULTS)/merge_gds.log ]; then echo "views: the GDS merge stopped with: $$(grep -m 1 . $(VIEWS_RESULTS)/merge_gds.log)"; \
	  else echo "views: make finish (release 1.1) or make eco-finish (release 1.2) merges it"; fi; \
	  echo "views: make views-without-gds builds the other views"; \
	  exit 1; \
	fi
	@if [ $(VIEWS_RESULTS)/final.gds -ot $(VIEWS_RESULTS)/final.odb ]; then echo "views: FAIL $(VIEWS_RESULTS)/final.gds is older than final.odb"; exit 1; fi
	cp $(VIEWS_RESULTS)/final.gds $@
	@$(call check_gds,$@)

# Show that each view check fails on a broken copy
VIEWS_SELFTEST = $(VIEWS_RUN)/selftest

# $(call views_fails,CASE,CHECK,MESSAGE) passes only when CHECK fails on
# CASE with MESSAGE
define views_fails
	@echo "views-selftest: $(1)"
	@if $(2) > $(VIEWS_SELFTEST)/$(1).log 2>&1; then \
	  cat $(VIEWS_SELFTEST)/$(1).log; echo "views-selftest: the check passed $(1)"; exit 1; \
	elif grep -q "$(3)" $(VIEWS_SELFTEST)/$(1).log; then \
	  echo "views-selftest: the check failed on $(1) as it must:"; grep "$(3)" $(VIEWS_SELFTEST)/$(1).log; \
	else \
	  cat $(VIEWS_SELFTEST)/$(1).log; echo "views-selftest: the check failed on $(1) for another reason"; exit 1; \
	fi
endef

views-selftest: views-without-gds $(VIEWS_PORTS) $(addsuffix -selftest,$(VIEWS_DERIVATIVES))
	@rm -rf $(VIEWS_SELFTEST)
	@mkdir -p $(VIEWS_SELFTEST)/driver_kept $(VIEWS_SELFTEST)/helper_kept
	awk '/^endmodule/ {print " TAPCELL_ASAP7_75t_L extra_tap ();"} {print}' $(VIEWS)/viu.v > $(VIEWS_SELFTEST)/tap_kept.v
	$(call views_fails,tap_kept,$(call check_netlist,$(VIEWS_SELFTEST)/tap_kept.v,$(VIEWS_PORTS)),1 physical-only instances)
	awk '/^  PIN out_tvalid *$$/ {skip = 1} !skip {print} /^  END out_tvalid *$$/ {skip = 0}' $(VIEWS)/viu.lef \
	  > $(VIEWS_SELFTEST)/pin_missing.lef
	$(call views_fails,pin_missing,$(call check_lef,$(VIEWS_SELFTEST)/pin_missing.lef,$(VIEWS_PORTS)),no PIN out_tvalid)
	awk '/^ *pin\(/ {inside = /"out_tvalid"/} inside {sub(/rising_edge/, "combinational")} {print}' $(VIEWS)/viu_FF.lib \
	  > $(VIEWS_SELFTEST)/arc_missing.lib
	$(call views_fails,arc_missing,$(call check_liberty,$(VIEWS_SELFTEST)/arc_missing.lib,$(VIEWS_PORTS),$(call corner_voltage,FF)),output out_tvalid has no clocked arc)
	$(call views_fails,wrong_corner,$(call check_liberty,$(VIEWS)/viu_SS.lib,$(VIEWS_PORTS),$(call corner_voltage,FF)),nom_voltage 0.63 against 0.77)
	head -n $$(( $$(wc -l < $(VIEWS)/viu_SS.spef) / 2 )) $(VIEWS)/viu_SS.spef > $(VIEWS_SELFTEST)/half.spef
	$(call views_fails,half,$(call check_spef,$(VIEWS_SELFTEST)/half.spef,$(VIEWS_PORTS),$(VIEWS)/viu.v),nets against)
	cp $(FUNC_SDC) constraints/viu_common.sdc $(VIEWS_SELFTEST)/driver_kept
	$(call views_fails,driver_kept,$(call check_model_sdc,$(VIEWS_SELFTEST)/driver_kept),set a driving cell)
	awk 'NR == 2 {print "source [file join [file dirname [info script]] viu_common.sdc]"} {print}' $(VIEWS)/viu_func.sdc \
	  > $(VIEWS_SELFTEST)/source_line.sdc
	$(call views_fails,source_line,$(call check_sdc,$(VIEWS_SELFTEST)/source_line.sdc),depends on more than its own text)
	cp constraints/viu_func.sdc constraints/viu_common.sdc $(VIEWS_SELFTEST)/helper_kept
	$(call views_fails,helper_kept,$(call check_handoff,func,$(VIEWS_SELFTEST)/helper_kept/viu_func.sdc,$(VIEWS_SELFTEST)/helper_kept),env(SIGNOFF_HOME))
	sed 's/get_ports flow_tready/get_ports flow_tready_gone/' $(VIEWS)/viu_func.sdc > $(VIEWS_SELFTEST)/port_renamed.sdc
	$(call views_fails,port_renamed,$(call check_handoff,func,$(VIEWS_SELFTEST)/port_renamed.sdc,$(VIEWS_SELFTEST)),get_ports flow_tready_gone)
	grep -v '^set_output_delay .*get_ports .*out_' $(VIEWS)/viu_func.sdc > $(VIEWS_SELFTEST)/output_open.sdc
	$(call views_fails,output_open,$(call check_handoff,func,$(VIEWS_SELFTEST)/output_open.sdc,$(VIEWS_SELFTEST)),unconstrained or unclocked endpoints)
	awk '/^set_input_delay .* -max .*flow_tdata/ {$$5 -= 50} {print}' $(VIEWS)/viu_func.sdc > $(VIEWS_SELFTEST)/budget_changed.sdc
	$(call views_fails,budget_changed,$(call check_handoff,func,$(VIEWS_SELFTEST)/budget_changed.sdc,$(VIEWS_SELFTEST)),setup of flow_t)
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); cell = layout.create_cell("other"); \
	  cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000)); layout.write(sys.argv[1])' $(VIEWS_SELFTEST)/other_top.gds
	$(call views_fails,other_top,$(call check_gds,$(VIEWS_SELFTEST)/other_top.gds),top cells other)
	@echo "views-selftest: every check failed on its broken copy"

# Release 1.2 curve scale
# The block's RTL, model and testbench are copied and patched in a tree of
# their own, so that the block's sources stay as they are.
ECO_DIR = build/eco
ECO_TREE = $(ECO_DIR)/tree
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
ECO_TREE_PATCHES = $(ECO_PATCHES) $(STALL_PATCH)
ECO_SOURCES = rtl/files.f $(shell sed -e 's@//.*@@' -e '/^ *+/d' rtl/files.f) $(wildcard rtl/*.vh) $(wildcard model/*) $(wildcard tb/*)
ECO_SYNTH_DIR = $(ECO_DIR)/synth

.PHONY: eco-tree eco-synth

eco-tree: $(ECO_TREE)/rtl/files.f

# Copy and patch the block's sources
$(ECO_DIR)/tree.sum: $(ECO_TREE_PATCHES) $(ECO_SOURCES) FORCE
	@mkdir -p $(@D); scratch=$@.new.$$$$; sha256sum $(ECO_TREE_PATCHES) $(ECO_SOURCES) > $$scratch; \
	if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; fi

$(ECO_TREE)/rtl/files.f: $(ECO_DIR)/tree.sum
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl model tb $(ECO_TREE)/
	for patch in $(ECO_TREE_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_TREE) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -e 's@^+incdir+rtl@+incdir+$(ECO_TREE)/rtl@' -e 's@^rtl/@$(ECO_TREE)/rtl/@' rtl/files.f > $@

# Layout of the patched RTL
# Release 1.2 came as an ECO on the routed release 1.1 layout
# (eco/derive_patch.py and eco/curve_scale.tcl). Release 1.9 changes the
# block's own RTL, so the patched tree is laid out from synthesis with the
# block's settings, in folders of its own, and each target calls make again
# with its variables.
ECO_FLOW = $(ECO_DIR)/flow
ECO_THREADS ?= 8
ECO_SIGNOFF_CONFIG = signoff/viu_eco.toml
ECO_NETSIM = $(ECO_DIR)/netsim

ECO_MAKE = $(MAKE) --no-print-directory LANES=3 RTL_LIST=$(ECO_TREE)/rtl/files.f SYNTH_DIR=$(ECO_SYNTH_DIR) \
	FLOW_RESULTS=$(ECO_FLOW) FLOW_THREADS=$(ECO_THREADS) \
	SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) CI_DIR=$(CI_DIR)/eco NETSIM_DIR=$(ECO_NETSIM) \
	SIM_MODELS="$(wildcard $(ECO_TREE)/model/*.v $(ECO_TREE)/model/*.sv)" SIM_TB="$(wildcard $(ECO_TREE)/tb/*.sv)"

.PHONY: eco eco-finish eco-signoff eco-ci ci-eco-bench

# Synthesize the patched RTL
eco-synth: $(ECO_TREE)/rtl/files.f
	$(ECO_MAKE) synth

eco: $(ECO_TREE)/rtl/files.f
	$(ECO_MAKE) route

eco-finish: $(ECO_TREE)/rtl/files.f
	$(ECO_MAKE) finish

# Run what CI needs of the layout
eco-ci: $(ECO_TREE)/rtl/files.f
	$(ECO_MAKE) ci-flow ci-equivalence ci-early

# Sign off the layout and run the project checks on it
eco-signoff: $(ECO_TREE)/rtl/files.f
	@failed=""; \
	$(ECO_MAKE) finish || failed="$$failed eco-finish"; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) 2>&1 | tee $(ECO_DIR)/signoff.log; \
	grep -q '^SIGNOFF PASS' $(ECO_DIR)/signoff.log || failed="$$failed eco-sign-off"; \
	$(ECO_MAKE) check-floorplan PLACED_DEF=$(ECO_FLOW)/final.def || failed="$$failed eco-check-floorplan"; \
	$(ECO_MAKE) measure || failed="$$failed eco-measure"; \
	$(ECO_MAKE) scan-sim NETLIST_DEF=$(ECO_FLOW)/final.def || failed="$$failed eco-scan-sim"; \
	$(ECO_MAKE) reset-sim NETLIST_DEF=$(ECO_FLOW)/final.def || failed="$$failed eco-reset-sim"; \
	$(MAKE) --no-print-directory eco-equivalence || failed="$$failed eco-equivalence"; \
	$(MAKE) --no-print-directory eco-narrow || failed="$$failed eco-narrow"; \
	if [ -n "$$failed" ]; then echo "eco-signoff: failed:$$failed"; exit 1; fi; \
	echo "eco-signoff: every step passed"

# Run the patched RTL's bench, mutants and coverage
ci-eco-bench: $(ECO_TREE)/rtl/files.f $(KIT)/config.mk
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/eco_bench

# Prove the final netlist equal to the patched RTL
$(ECO_DIR)/final.v: $(ECO_FLOW)/final.odb flow/write_netlist.tcl
	NETLIST_DEF=$(ECO_FLOW)/final.def NETLIST_FILE=$@ $(WRITE_NETLIST) 2>&1 | tee $@.log
	@test -s $@

.PHONY: eco-equivalence

# The inner make takes the netlist as it stands, so that it never reaches
# back into the layout stages.
eco-equivalence: $(ECO_DIR)/final.v $(ECO_TREE)/rtl/files.f
	$(MAKE) --no-print-directory -o $(ECO_DIR)/final.v equivalence EQUIV_RTL_LIST=$(ECO_TREE)/rtl/files.f \
	  EQUIV_STAGES=$(ECO_SYNTH_DIR)/stages EQUIV_NETLIST=$(ECO_DIR)/final.v EQUIV_DIR=$(ECO_DIR)/equivalence

# Run the workload and latency at every other curve scale
# The bench only notes a rate under the goal, so the run's figures are held
# to the specification here: at least 0.8 pixels per lane and cycle, and at
# most 16 cycles of conflict-free latency.
ECO_SCALES = 1 2 3
ECO_RATE_GOAL = 0.8
ECO_LATENCY_BOUND = 16
ECO_SIM = $(MAKE) --no-print-directory RTL_LIST=$(ECO_TREE)/rtl/files.f \
	SIM_MODELS="$(wildcard $(ECO_TREE)/model/*.v $(ECO_TREE)/model/*.sv)" SIM_TB="$(wildcard $(ECO_TREE)/tb/*.sv)"

# $(call check_figures,LOG,NAME) holds a run's figures to the goals and
# prints them under NAME, eco-scales by default
check_figures = awk -v rate_goal=$(ECO_RATE_GOAL) -v latency_bound=$(ECO_LATENCY_BOUND) -v name=$(or $(2),eco-scales) \
	'/^FIGURE pixels_per_lane_cycle / {rate = $$3; rates++} /^FIGURE latency_cycles / {latency = $$3; latencies++} \
	END { \
	  if (!latencies) {print name ": FAIL " FILENAME " gives no latency"; exit 1} \
	  if (latency > latency_bound) {print name ": FAIL " FILENAME ": latency " latency " cycles over " latency_bound; exit 1} \
	  if (rates && rate < rate_goal) {print name ": FAIL " FILENAME ": " rate " pixels per lane and cycle under " rate_goal; exit 1} \
	  print name ": " FILENAME ": latency " latency " cycles" (rates ? ", " rate " pixels per lane and cycle" : "")}' $(1)

.PHONY: eco-scales eco-scales-selftest

eco-scales: $(ECO_TREE)/rtl/files.f
	@for scale in $(ECO_SCALES); do \
	  for run in workload latency; do \
	    $(ECO_SIM) sim-$$run SIM_PLUSARGS=+curve_scale=$$scale SIM_DIR=$(ECO_DIR)/sim/scale$$scale > /dev/null || \
	      { echo "eco-scales: $$run at curve_scale $$scale did not pass"; exit 1; }; \
	    $(call check_figures,$(ECO_DIR)/sim/scale$$scale/$$run.log) || exit 1; \
	  done; \
	done

# Show that the figure check fails on a rate goal of 0.99
eco-scales-selftest: $(ECO_TREE)/rtl/files.f
	@test -s $(ECO_DIR)/sim/scale1/workload.log || { echo "eco-scales-selftest: run make eco-scales first"; exit 1; }
	@if $(MAKE) --no-print-directory eco-scales-check ECO_RATE_GOAL=0.99 > $(ECO_DIR)/sim/selftest.log 2>&1; then \
	  echo "eco-scales-selftest: the check passed a rate goal of 0.99"; exit 1; \
	elif grep -q "under 0.99" $(ECO_DIR)/sim/selftest.log; then \
	  echo "eco-scales-selftest: the check failed on a rate goal of 0.99 as it must"; \
	else \
	  cat $(ECO_DIR)/sim/selftest.log; echo "eco-scales-selftest: the check failed for another reason"; exit 1; \
	fi

.PHONY: eco-scales-check

eco-scales-check:
	@$(call check_figures,$(ECO_DIR)/sim/scale1/workload.log)

# Four-lane derivative
# The derivative builds the release 1.2 sources at four lanes, in folders
# of its own and with its own flow settings. Each target calls make again
# with the derivative's variables, so it runs the block's own stages and
# checks.
LANES4_DIR = build/lanes4
LANES4_FLOW = $(LANES4_DIR)/flow
LANES4_SETTINGS = flow/settings_lanes4.tcl
LANES4_SIGNOFF_CONFIG = signoff/viu_lanes4.toml
LANES4_THREADS ?= 8
LANES4_VIEWS ?= build/views_lanes4
LANES4_NETSIM = $(LANES4_DIR)/netsim

# Sources
# The derivative takes the release 1.2 tree at four lanes, in a copy of its
# own, so that its synthesis reads the paths that its layout was built from.
LANES4_TREE = $(LANES4_DIR)/tree

# Copy the release 1.2 tree
$(LANES4_DIR)/tree.sum: $(ECO_DIR)/tree.sum FORCE
	@mkdir -p $(@D); scratch=$@.new.$$$$; sha256sum $(ECO_DIR)/tree.sum > $$scratch; \
	if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; fi

$(LANES4_TREE)/rtl/files.f: $(LANES4_DIR)/tree.sum $(ECO_TREE)/rtl/files.f
	rm -rf $(LANES4_TREE)
	mkdir -p $(LANES4_TREE)
	cp -r $(ECO_TREE)/rtl $(ECO_TREE)/model $(ECO_TREE)/tb $(LANES4_TREE)/
	sed -e 's@^+incdir+rtl@+incdir+$(LANES4_TREE)/rtl@' -e 's@^rtl/@$(LANES4_TREE)/rtl/@' rtl/files.f > $@

# Own limits of the measurements, derived in the derivative's run record
LANES4_HOLD_BUFFER_LIMIT = 3400
LANES4_PLACED_CELL_LIMIT = 78000

LANES4_MAKE = $(MAKE) --no-print-directory LANES=4 RTL_LIST=$(LANES4_TREE)/rtl/files.f SYNTH_DIR=$(LANES4_DIR)/synth \
	FLOW_RESULTS=$(LANES4_FLOW) FLOW_SETTINGS=$(LANES4_SETTINGS) FLOW_THREADS=$(LANES4_THREADS) \
	SIGNOFF_CONFIG=$(LANES4_SIGNOFF_CONFIG) CI_DIR=$(CI_DIR)/lanes4 NETSIM_DIR=$(LANES4_NETSIM) \
	VIEWS=$(LANES4_VIEWS) VIEWS_RESULTS=$(LANES4_FLOW) VIEWS_DERIVATIVES= \
	HOLD_BUFFER_LIMIT=$(LANES4_HOLD_BUFFER_LIMIT) PLACED_CELL_LIMIT=$(LANES4_PLACED_CELL_LIMIT) \
	SIM_MODELS="$(wildcard $(LANES4_TREE)/model/*.v $(LANES4_TREE)/model/*.sv)" SIM_TB="$(wildcard $(LANES4_TREE)/tb/*.sv)"

.PHONY: lanes4-signoff lanes4-ci lanes4-ci-layout lanes4-ci-bench lanes4-narrow lanes4-narrow-selftest lanes4-views lanes4-views-selftest

# Run any target of the block on the derivative, as lanes4-TARGET
lanes4-%: $(LANES4_TREE)/rtl/files.f
	$(LANES4_MAKE) $*

# Narrow strips
# The bench holds each run to the rate that the specification states for
# its width, 0.8 of the fill's bound of W / (20 LANES) and at most 0.8, and
# prints the stall cycles by cause. The widths lie on both sides of the
# four-lane bound's knee at 80 columns. Release 1.2 runs at three lanes
# below and above its knee at 60.
LANES4_NARROW_WIDTHS = 104 80 64
ECO_NARROW_WIDTHS = 64 48

# $(call narrow_runs,MAKE,WIDTHS,FOLDER,NAME) runs the narrow test at each width
define narrow_runs
	@for width in $(2); do \
	  $(1) sim-narrow SIM_PLUSARGS=+width=$$width SIM_DIR=$(3)/width$$width > /dev/null || \
	    { tail -n 5 $(3)/width$$width/narrow.log; echo "$(4): the run at W $$width did not pass"; exit 1; }; \
	  grep -E "^narrow|^FIGURE narrow" $(3)/width$$width/narrow.log; \
	done
endef

lanes4-narrow: $(LANES4_TREE)/rtl/files.f
	$(call narrow_runs,$(LANES4_MAKE),$(LANES4_NARROW_WIDTHS),$(LANES4_DIR)/sim,lanes4-narrow)

.PHONY: eco-narrow

eco-narrow: $(ECO_TREE)/rtl/files.f
	$(call narrow_runs,$(ECO_SIM) LANES=3,$(ECO_NARROW_WIDTHS),$(ECO_DIR)/sim,eco-narrow)

# Show that the narrow run fails when held to a rate of 0.99
lanes4-narrow-selftest: $(LANES4_TREE)/rtl/files.f
	@if $(LANES4_MAKE) sim-narrow SIM_PLUSARGS="+width=64 +rate_floor=0.99" SIM_DIR=$(LANES4_DIR)/sim/selftest \
	    > $(LANES4_DIR)/sim/selftest.log 2>&1; then \
	  echo "lanes4-narrow-selftest: the run passed a rate of 0.99"; exit 1; \
	elif grep -q "under 0.9900" $(LANES4_DIR)/sim/selftest/narrow.log; then \
	  echo "lanes4-narrow-selftest: the run failed on a rate of 0.99 as it must"; \
	else \
	  tail -n 20 $(LANES4_DIR)/sim/selftest.log; echo "lanes4-narrow-selftest: the run failed for another reason"; exit 1; \
	fi

# Narrow run at the knee on several seeds
# The bench takes its seed from +seed, which changes the flow, the image
# texture and the phase of fill_clk. The simulator's own seed does not reach
# it, so SIM_SEED alone repeats the same run. Every run is listed, and the
# target fails if any of them falls under the stated rate.
LANES4_KNEE_WIDTH = 80
LANES4_NARROW_SEEDS = 1 2 3 4 5
LANES4_SEEDS_DIR ?= $(LANES4_DIR)/sim/seeds
LANES4_SEEDS_PLUSARGS ?=

.PHONY: lanes4-narrow-seeds lanes4-narrow-seeds-selftest

lanes4-narrow-seeds: $(LANES4_TREE)/rtl/files.f
	@failed=""; lowest=""; \
	for seed in $(LANES4_NARROW_SEEDS); do \
	  folder=$(LANES4_SEEDS_DIR)/width$(LANES4_KNEE_WIDTH)_seed$$seed; \
	  $(LANES4_MAKE) sim-narrow SIM_PLUSARGS="+width=$(LANES4_KNEE_WIDTH) +seed=$$seed $(LANES4_SEEDS_PLUSARGS)" \
	    SIM_SEED=$$seed SIM_DIR=$$folder > /dev/null || failed="$$failed $$seed"; \
	  rate=$$(awk '/^FIGURE narrow_pixels_per_lane_cycle/ {print $$3}' $$folder/narrow.log); \
	  echo "lanes4-narrow-seeds: W $(LANES4_KNEE_WIDTH) seed $$seed: $${rate:-no figure} pixels per lane and cycle"; \
	  if [ -n "$$rate" ] && { [ -z "$$lowest" ] || awk -v a=$$rate -v b=$$lowest 'BEGIN {exit !(a < b)}'; }; then \
	    lowest=$$rate; lowest_seed=$$seed; \
	  fi; \
	done; \
	echo "lanes4-narrow-seeds: lowest $${lowest:-none} at seed $${lowest_seed:-none}"; \
	if [ -n "$$failed" ]; then echo "lanes4-narrow-seeds: failed at seed$$failed"; exit 1; fi

# Show that the seed runs fail when held to 0.85
lanes4-narrow-seeds-selftest: $(LANES4_TREE)/rtl/files.f
	@mkdir -p $(LANES4_SEEDS_DIR)
	@if $(MAKE) --no-print-directory lanes4-narrow-seeds LANES4_SEEDS_PLUSARGS=+rate_floor=0.85 \
	    LANES4_SEEDS_DIR=$(LANES4_SEEDS_DIR)/selftest > $(LANES4_SEEDS_DIR)/selftest.log 2>&1; then \
	  echo "lanes4-narrow-seeds-selftest: the runs passed a rate of 0.85"; exit 1; \
	elif grep -q "failed at seed" $(LANES4_SEEDS_DIR)/selftest.log; then \
	  echo "lanes4-narrow-seeds-selftest: the runs failed on a rate of 0.85 as they must:"; \
	  grep "failed at seed" $(LANES4_SEEDS_DIR)/selftest.log; \
	else \
	  tail -n 20 $(LANES4_SEEDS_DIR)/selftest.log; echo "lanes4-narrow-seeds-selftest: the runs failed for another reason"; exit 1; \
	fi

# Run what CI needs of the derivative
# CI runs the layout half and the bench half as two parts side by side.
# With make -j, the checks, the equivalence and the early sign-off of the
# placement run side by side. The narrow runs follow one at a time.
lanes4-ci: lanes4-ci-layout lanes4-ci-bench

lanes4-ci-layout: $(LANES4_TREE)/rtl/files.f
	$(LANES4_MAKE) ci-flow ci-equivalence ci-early
	@for goal in lanes4-narrow lanes4-narrow-selftest lanes4-narrow-seeds lanes4-narrow-seeds-selftest eco-narrow; do \
	  $(MAKE) --no-print-directory $$goal || exit 1; \
	done

lanes4-ci-bench: $(LANES4_TREE)/rtl/files.f
	$(LANES4_MAKE) ci-bench

# Sign off the derivative and run the project checks on it
lanes4-signoff: $(LANES4_TREE)/rtl/files.f
	@failed=""; \
	$(LANES4_MAKE) finish || failed="$$failed lanes4-finish"; \
	signoff run $(LANES4_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) 2>&1 | tee $(LANES4_DIR)/signoff.log; \
	grep -q '^SIGNOFF PASS' $(LANES4_DIR)/signoff.log || failed="$$failed lanes4-sign-off"; \
	$(LANES4_MAKE) check-floorplan || failed="$$failed lanes4-check-floorplan"; \
	$(LANES4_MAKE) measure || failed="$$failed lanes4-measure"; \
	$(LANES4_MAKE) scan-sim NETLIST_DEF=$(LANES4_FLOW)/final.def || failed="$$failed lanes4-scan-sim"; \
	$(LANES4_MAKE) reset-sim NETLIST_DEF=$(LANES4_FLOW)/final.def || failed="$$failed lanes4-reset-sim"; \
	$(MAKE) --no-print-directory lanes4-narrow || failed="$$failed lanes4-narrow"; \
	$(MAKE) --no-print-directory lanes4-narrow-seeds || failed="$$failed lanes4-narrow-seeds"; \
	if [ -n "$$failed" ]; then echo "lanes4-signoff: failed:$$failed"; exit 1; fi; \
	echo "lanes4-signoff: every step passed"

# Build and check the derivative's hand-off views
lanes4-views: $(LANES4_TREE)/rtl/files.f
	$(LANES4_MAKE) views

lanes4-views-selftest: $(LANES4_TREE)/rtl/files.f
	$(LANES4_MAKE) views-selftest

# Stall run self-test
# The stall run must fail at three lanes on the sources without the
# admission rule, which tests/cases/admission_removed.patch takes out of a
# copy of the release 1.2 tree.
STALL_SELFTEST_DIR = build/stall_selftest
STALL_SELFTEST_TREE = $(STALL_SELFTEST_DIR)/tree
STALL_SELFTEST_PATCH = tests/cases/admission_removed.patch

$(STALL_SELFTEST_DIR)/tree.sum: $(STALL_SELFTEST_PATCH) $(ECO_DIR)/tree.sum FORCE
	@mkdir -p $(@D); scratch=$@.new.$$$$; sha256sum $(STALL_SELFTEST_PATCH) $(ECO_DIR)/tree.sum > $$scratch; \
	if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; fi

$(STALL_SELFTEST_TREE)/rtl/files.f: $(STALL_SELFTEST_DIR)/tree.sum $(ECO_TREE)/rtl/files.f
	rm -rf $(STALL_SELFTEST_TREE)
	mkdir -p $(STALL_SELFTEST_TREE)
	cp -r $(ECO_TREE)/rtl $(ECO_TREE)/model $(ECO_TREE)/tb $(STALL_SELFTEST_TREE)/
	patch -d $(STALL_SELFTEST_TREE) -p1 --forward --no-backup-if-mismatch < $(STALL_SELFTEST_PATCH)
	sed -e 's@^+incdir+rtl@+incdir+$(STALL_SELFTEST_TREE)/rtl@' -e 's@^rtl/@$(STALL_SELFTEST_TREE)/rtl/@' rtl/files.f > $@

.PHONY: stall-selftest

stall-selftest: $(STALL_SELFTEST_TREE)/rtl/files.f
	@if $(MAKE) --no-print-directory LANES=3 RTL_LIST=$(STALL_SELFTEST_TREE)/rtl/files.f \
	    SIM_MODELS="$(wildcard $(STALL_SELFTEST_TREE)/model/*.v $(STALL_SELFTEST_TREE)/model/*.sv)" \
	    SIM_TB="$(wildcard $(STALL_SELFTEST_TREE)/tb/*.sv)" SIM_DIR=$(STALL_SELFTEST_DIR)/sim \
	    sim-stall_latency > $(STALL_SELFTEST_DIR)/run.log 2>&1; then \
	  echo "stall-selftest: the stall run passed the sources without the admission rule"; exit 1; \
	elif grep -q "^stall_latency: worst 17 cycles" $(STALL_SELFTEST_DIR)/sim/stall_latency.log; then \
	  echo "stall-selftest: the stall run failed without the admission rule, as it must:"; \
	  grep -E "stall_latency: W .*(lead|stalls 1 to 20)|^stall_latency: worst" $(STALL_SELFTEST_DIR)/sim/stall_latency.log; \
	else \
	  tail -n 20 $(STALL_SELFTEST_DIR)/run.log; echo "stall-selftest: the stall run failed for another reason"; exit 1; \
	fi

# Release 1.4 view select
# The second patch set applies after the release 1.2 patches, to a copy of
# the block's sources, so that the block's RTL and the release 1.2 tree
# stay as they are.
VIEW_SELECT_DIR = build/view_select
VIEW_SELECT_TREE = $(VIEW_SELECT_DIR)/tree
VIEW_SELECT_PATCHES = $(ECO_PATCHES) eco/view_select/rtl.patch eco/view_select/model.patch eco/view_select/bench.patch \
	$(STALL_PATCH)

.PHONY: view-select-tree

view-select-tree: $(VIEW_SELECT_TREE)/rtl/files.f

$(VIEW_SELECT_DIR)/tree.sum: $(VIEW_SELECT_PATCHES) $(ECO_SOURCES) FORCE
	@mkdir -p $(@D); scratch=$@.new.$$$$; sha256sum $(VIEW_SELECT_PATCHES) $(ECO_SOURCES) > $$scratch; \
	if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; fi

$(VIEW_SELECT_TREE)/rtl/files.f: $(VIEW_SELECT_DIR)/tree.sum
	rm -rf $(VIEW_SELECT_TREE)
	mkdir -p $(VIEW_SELECT_TREE)
	cp -r rtl model tb $(VIEW_SELECT_TREE)/
	for patch in $(VIEW_SELECT_PATCHES); do \
	  echo "view select: applying $$patch"; \
	  patch -d $(VIEW_SELECT_TREE) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -e 's@^+incdir+rtl@+incdir+$(VIEW_SELECT_TREE)/rtl@' -e 's@^rtl/@$(VIEW_SELECT_TREE)/rtl/@' rtl/files.f > $@

# Run the simulator on the doubly patched tree, as view-select-sim-RUN
VIEW_SELECT_SIM = $(MAKE) --no-print-directory RTL_LIST=$(VIEW_SELECT_TREE)/rtl/files.f \
	SIM_MODELS="$(wildcard $(VIEW_SELECT_TREE)/model/*.v $(VIEW_SELECT_TREE)/model/*.sv)" \
	SIM_TB="$(wildcard $(VIEW_SELECT_TREE)/tb/*.sv)"

view-select-sim-%: $(VIEW_SELECT_TREE)/rtl/files.f
	$(VIEW_SELECT_SIM) sim-$* SIM_DIR=$(VIEW_SELECT_DIR)/sim

# Spare-cell base
# The base builds the release 1.2 sources, the patched tree, at three lanes
# with spare clusters, in folders of its own. Each target calls make again
# with the base's variables, as spare-TARGET.
SPARE_DIR = build/spare
SPARE_FLOW = $(SPARE_DIR)/flow
SPARE_SETTINGS = flow/settings_spare.tcl
SPARE_SIGNOFF_CONFIG = signoff/viu_spare.toml
SPARE_THREADS ?= 8
SPARE_NETSIM = $(SPARE_DIR)/netsim

# Own limits of the measurements, derived in the floorplan document
SPARE_HOLD_BUFFER_LIMIT = 3900
SPARE_PLACED_CELL_LIMIT = 66500

SPARE_MAKE = $(MAKE) --no-print-directory LANES=3 SPARES=1 RTL_LIST=$(ECO_TREE)/rtl/files.f SYNTH_DIR=$(SPARE_DIR)/synth \
	FLOW_RESULTS=$(SPARE_FLOW) FLOW_SETTINGS=$(SPARE_SETTINGS) FLOW_THREADS=$(SPARE_THREADS) \
	SIGNOFF_CONFIG=$(SPARE_SIGNOFF_CONFIG) CI_DIR=$(CI_DIR)/spare NETSIM_DIR=$(SPARE_NETSIM) \
	HOLD_BUFFER_LIMIT=$(SPARE_HOLD_BUFFER_LIMIT) PLACED_CELL_LIMIT=$(SPARE_PLACED_CELL_LIMIT) \
	SIM_MODELS="$(wildcard $(ECO_TREE)/model/*.v $(ECO_TREE)/model/*.sv)" SIM_TB="$(wildcard $(ECO_TREE)/tb/*.sv)"

.PHONY: spare-signoff spare-ci

# Run any target of the block on the base, as spare-TARGET
spare-%: $(ECO_TREE)/rtl/files.f
	$(SPARE_MAKE) $*

# Rank the view select's patch points by slack
.PHONY: patch-points

patch-points: $(R)/$(MEASURE_STAGE).odb
	@mkdir -p $(MEASURE_REPORTS)
	$(MEASURE) scripts/patch_points.tcl 2>&1 | tee $(MEASURE_REPORTS)/patch_points_$(MEASURE_STAGE).log

# Show that each spare check fails on a broken copy of the placed base
# One copy changes a spare NOR2 into a NAND2, one moves a whole cluster onto
# another, one takes a spare input off its tie, and one puts a spare flop on
# the clock. A share range that the layout misses stands in for a wrong
# count.
SPARE_SELFTEST = $(SPARE_FLOW)/selftest/spares
SPARE_PLACED = $(SPARE_FLOW)/5_3_detail.def
SPARE_CHECK = CHECK_KIND=placed FLOW_SETTINGS=$(SPARE_SETTINGS) $(CHECK_FLOORPLAN)

# $(call spare_fails,CASE,SETTINGS,MESSAGE) passes only when the check fails
# on CASE.def with MESSAGE
define spare_fails
	@if $(2) CHECK_DEF=$(SPARE_SELFTEST)/$(1).def $(SPARE_CHECK) > $(SPARE_SELFTEST)/$(1).log 2>&1; then \
	  echo "spare-selftest: the check passed $(1)"; exit 1; \
	elif grep -q "$(3)" $(SPARE_SELFTEST)/$(1).log; then \
	  echo "spare-selftest: the check failed on $(1) as it must:"; grep -m 2 "$(3)" $(SPARE_SELFTEST)/$(1).log; \
	else \
	  tail -n 20 $(SPARE_SELFTEST)/$(1).log; echo "spare-selftest: the check failed on $(1) for another reason"; exit 1; \
	fi
endef

.PHONY: spare-selftest

# The same self-test runs on another layout with spares, placed beforehand
# (SPARE_SELFTEST_PLACE=true), whose results and settings replace the
# base's and whose cluster holds SPARE_NAND2_CHANGED NAND2 after the change.
SPARE_SELFTEST_PLACE ?= $(SPARE_MAKE) place
SPARE_NAND2_CHANGED ?= 4
SPARE_SELFTEST_SHARE ?= 2.0 2.5

spare-selftest: $(ECO_TREE)/rtl/files.f
	$(SPARE_SELFTEST_PLACE)
	@mkdir -p $(SPARE_SELFTEST)
	awk '$$1 == "-" && $$2 == "spare_south_1_4_nor2x1_0" {sub(/NOR2x1_/, "NAND2x1_")} {print}' \
	  $(SPARE_PLACED) > $(SPARE_SELFTEST)/kind_changed.def
	$(call spare_fails,kind_changed,,cluster spare_south_1_4 holds $(SPARE_NAND2_CHANGED) NAND2x1)
	awk '$$1 == "-" && $$2 == "spare_north_0_0_tie0" {x = $$(NF - 4); y = $$(NF - 3)} \
	  $$1 == "-" && index($$2, "spare_south_1_4_") == 1 && /PLACED/ {$$(NF - 4) = x; $$(NF - 3) = y} {print}' \
	  $(SPARE_PLACED) > $(SPARE_SELFTEST)/cluster_moved.def
	$(call spare_fails,cluster_moved,,from the nearest spare cluster)
	sed 's/ ( spare_south_1_4_nor2x1_0 A )//' $(SPARE_PLACED) > $(SPARE_SELFTEST)/input_untied.def
	$(call spare_fails,input_untied,,unused spare spare_south_1_4_nor2x1_0 has 1 inputs off the tie cells)
	sed -e 's/ ( spare_south_1_4_sdfhx1_0 CLK )//' \
	  -e 's/^\( *- clk ( PIN clk )\)/\1 ( spare_south_1_4_sdfhx1_0 CLK )/' $(SPARE_PLACED) > $(SPARE_SELFTEST)/flop_clocked.def
	$(call spare_fails,flop_clocked,,unused spare flop spare_south_1_4_sdfhx1_0 has a clock)
	$(call spare_fails,flop_clocked,,1 scan flops are on no chain)
	cp $(SPARE_PLACED) $(SPARE_SELFTEST)/share.def
	$(call spare_fails,share,SPARE_SHARE_LIMITS="$(SPARE_SELFTEST_SHARE)",outside $(word 1,$(SPARE_SELFTEST_SHARE))% to $(word 2,$(SPARE_SELFTEST_SHARE))%)
	@echo "spare-selftest: every spare check failed on its broken copy"

# Run what CI needs of the base
# The flow runs through placement with the spares, and the floorplan check
# with its spare checks, the early sign-off and the equivalence of the
# placed netlist run on it. The placement and its early DEF come first, so
# that the make calls that follow, side by side with make -j, find them made.
spare-ci: $(ECO_TREE)/rtl/files.f
	$(SPARE_MAKE) place early
	$(MAKE) --no-print-directory spare-ci-flow spare-ci-equivalence spare-ci-early spare-selftest

# Sign off the base and run the project checks on it
spare-signoff: $(ECO_TREE)/rtl/files.f
	@failed=""; \
	$(SPARE_MAKE) finish || failed="$$failed spare-finish"; \
	signoff run $(SPARE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) 2>&1 | tee $(SPARE_DIR)/signoff.log; \
	grep -q '^SIGNOFF PASS' $(SPARE_DIR)/signoff.log || failed="$$failed spare-sign-off"; \
	$(SPARE_MAKE) check-floorplan PLACED_DEF=$(SPARE_FLOW)/final.def || failed="$$failed spare-check-floorplan"; \
	$(MAKE) --no-print-directory spare-selftest || failed="$$failed spare-selftest"; \
	$(SPARE_MAKE) measure || failed="$$failed spare-measure"; \
	$(SPARE_MAKE) scan-sim NETLIST_DEF=$(SPARE_FLOW)/final.def || failed="$$failed spare-scan-sim"; \
	$(SPARE_MAKE) reset-sim NETLIST_DEF=$(SPARE_FLOW)/final.def || failed="$$failed spare-reset-sim"; \
	$(MAKE) --no-print-directory spare-equivalence || failed="$$failed spare-equivalence"; \
	if [ -n "$$failed" ]; then echo "spare-signoff: failed:$$failed"; exit 1; fi; \
	echo "spare-signoff: every step passed"

# Prove the base's final netlist equal to the release 1.2 RTL
$(SPARE_DIR)/final.v: $(SPARE_FLOW)/final.odb flow/write_netlist.tcl
	NETLIST_DEF=$(SPARE_FLOW)/final.def NETLIST_FILE=$@ $(WRITE_NETLIST) 2>&1 | tee $@.log
	@test -s $@

.PHONY: spare-equivalence

spare-equivalence: $(SPARE_DIR)/final.v $(ECO_TREE)/rtl/files.f
	$(SPARE_MAKE) -o $(SPARE_DIR)/final.v equivalence EQUIV_RTL_LIST=$(ECO_TREE)/rtl/files.f \
	  EQUIV_STAGES=$(SPARE_DIR)/synth/stages EQUIV_NETLIST=$(SPARE_DIR)/final.v EQUIV_DIR=$(SPARE_DIR)/equivalence

# Release 1.4 view select
# Release 1.4 came as a metal-only ECO on the routed spare-cell base
# (eco/view_select/derive.py and metal_eco.tcl). Release 1.9 changes the
# block's own RTL, so the doubly patched tree is laid out from synthesis
# with the spare base's settings, spare clusters included, in folders of
# its own, and each target calls make again with its variables.
METAL_DIR = build/metal_eco
METAL_FLOW = $(METAL_DIR)/flow
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_SIGNOFF_CONFIG = signoff/viu_metal_eco.toml
METAL_THREADS ?= 8
METAL_NETSIM = $(METAL_DIR)/netsim
METAL_VIEWS ?= build/views_metal_eco

METAL_MAKE = $(MAKE) --no-print-directory LANES=3 SPARES=1 RTL_LIST=$(VIEW_SELECT_TREE)/rtl/files.f \
	SYNTH_DIR=$(METAL_SYNTH_DIR) FLOW_RESULTS=$(METAL_FLOW) FLOW_SETTINGS=$(SPARE_SETTINGS) FLOW_THREADS=$(METAL_THREADS) \
	SIGNOFF_CONFIG=$(METAL_SIGNOFF_CONFIG) CI_DIR=$(CI_DIR)/metal_eco NETSIM_DIR=$(METAL_NETSIM) \
	VIEWS=$(METAL_VIEWS) VIEWS_RESULTS=$(METAL_FLOW) VIEWS_DERIVATIVES= \
	HOLD_BUFFER_LIMIT=$(SPARE_HOLD_BUFFER_LIMIT) PLACED_CELL_LIMIT=$(SPARE_PLACED_CELL_LIMIT) \
	SIM_MODELS="$(wildcard $(VIEW_SELECT_TREE)/model/*.v $(VIEW_SELECT_TREE)/model/*.sv)" \
	SIM_TB="$(wildcard $(VIEW_SELECT_TREE)/tb/*.sv)"

.PHONY: metal-synth metal-finish metal-ci metal-signoff metal-equivalence metal-views metal-views-selftest

# Synthesize the doubly patched RTL
metal-synth: $(VIEW_SELECT_TREE)/rtl/files.f
	$(METAL_MAKE) synth

metal-finish: $(VIEW_SELECT_TREE)/rtl/files.f
	$(METAL_MAKE) finish

# Run what CI needs of the layout
metal-ci: $(VIEW_SELECT_TREE)/rtl/files.f
	$(METAL_MAKE) ci-flow ci-equivalence ci-early

# Prove the final netlist equal to the doubly patched RTL
$(METAL_DIR)/final.v: $(METAL_FLOW)/final.odb flow/write_netlist.tcl
	NETLIST_DEF=$(METAL_FLOW)/final.def NETLIST_FILE=$@ $(WRITE_NETLIST) 2>&1 | tee $@.log
	@test -s $@

metal-equivalence: $(METAL_DIR)/final.v $(VIEW_SELECT_TREE)/rtl/files.f
	$(METAL_MAKE) -o $(METAL_DIR)/final.v equivalence EQUIV_RTL_LIST=$(VIEW_SELECT_TREE)/rtl/files.f \
	  EQUIV_STAGES=$(METAL_SYNTH_DIR)/stages EQUIV_NETLIST=$(METAL_DIR)/final.v EQUIV_DIR=$(METAL_DIR)/equivalence

# Run the workload and latency at every view select value
# The figures are held to the specification as eco-scales holds them.
# VIEW_SELECT_PLUSARGS and VIEW_SELECT_RUNS give a speed grade's period and
# folder.
VIEW_SELECT_VALUES = 1 2 3
VIEW_SELECT_PLUSARGS ?=
VIEW_SELECT_RUNS ?= $(VIEW_SELECT_DIR)/sim

.PHONY: view-select-values view-select-ci

view-select-values: $(VIEW_SELECT_TREE)/rtl/files.f
	@for value in $(VIEW_SELECT_VALUES); do \
	  for run in workload latency; do \
	    $(VIEW_SELECT_SIM) sim-$$run SIM_PLUSARGS="+view_select=$$value $(VIEW_SELECT_PLUSARGS)" \
	      SIM_DIR=$(VIEW_SELECT_RUNS)/value$$value > /dev/null || \
	      { echo "view-select-values: $$run at view_select $$value did not pass"; exit 1; }; \
	    $(call check_figures,$(VIEW_SELECT_RUNS)/value$$value/$$run.log,view-select-values) || exit 1; \
	  done; \
	done

# Run what CI needs of the view select in the simulator
view-select-ci: $(VIEW_SELECT_TREE)/rtl/files.f
	$(VIEW_SELECT_SIM) sim-view_select SIM_DIR=$(VIEW_SELECT_DIR)/sim/ci
	$(VIEW_SELECT_SIM) sim-apply_drained SIM_DIR=$(VIEW_SELECT_DIR)/sim/ci
	$(MAKE) --no-print-directory view-select-values view-select-drain-selftest

# Show that the apply_drained run fails on a configuration applied too early
# Each mutant of the apply condition goes onto a copy of the doubly patched
# tree in a folder of its own, and the run must fail on it with its own
# message. Dropping beats == 0 is no mutant here, because the apply_drained
# proof shows that the term never changes the condition.
VIEW_SELECT_DRAIN_MUTANTS = no_group_drained
VIEW_SELECT_DRAIN_DIR = $(VIEW_SELECT_DIR)/drain_selftest

# A simulator that stops at its first error prints only the wrong last row
VIEW_SELECT_DRAIN_MESSAGE = row 2 beat 0 at view_select [0-3]: expected|came out wrong while the next configuration beat was held

.PHONY: view-select-drain-selftest

view-select-drain-selftest: $(VIEW_SELECT_TREE)/rtl/files.f
	@for mutant in $(VIEW_SELECT_DRAIN_MUTANTS); do \
	  folder=$(VIEW_SELECT_DRAIN_DIR)/$$mutant; \
	  echo "view-select-drain-selftest: apply_drained on $$mutant"; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(VIEW_SELECT_TREE)/rtl $(VIEW_SELECT_TREE)/model $(VIEW_SELECT_TREE)/tb $$folder/ || exit 1; \
	  patch -d $$folder -p1 --forward --no-backup-if-mismatch --quiet < eco/view_select/mutants/$$mutant.patch || \
	    { echo "view-select-drain-selftest: $$mutant does not apply to the tree"; exit 1; }; \
	  sed -e "s@^+incdir+rtl@+incdir+$$folder/rtl@" -e "s@^rtl/@$$folder/rtl/@" rtl/files.f > $$folder/rtl/files.f; \
	  if $(MAKE) --no-print-directory sim-apply_drained RTL_LIST=$$folder/rtl/files.f \
	      SIM_MODELS="$$(echo $$folder/model/*.v $$folder/model/*.sv)" SIM_TB="$$(echo $$folder/tb/*.sv)" \
	      SIM_DIR=$$folder/sim > $$folder/sim.log 2>&1; then \
	    echo "view-select-drain-selftest: the run passed $$mutant"; exit 1; \
	  elif grep -qE "$(VIEW_SELECT_DRAIN_MESSAGE)" $$folder/sim/apply_drained.log; then \
	    echo "view-select-drain-selftest: the run failed on $$mutant as it must:"; \
	    grep "^ERROR at cycle" $$folder/sim/apply_drained.log; \
	  else \
	    tail -n 20 $$folder/sim.log; echo "view-select-drain-selftest: the run failed on $$mutant for another reason"; exit 1; \
	  fi; \
	done
	@echo "view-select-drain-selftest: the run failed on every mutant"

# Sign off the layout and run the project checks on it
# The floorplan check reads the final DEF as a placed design with the spare
# checks.
metal-signoff: $(VIEW_SELECT_TREE)/rtl/files.f
	@failed=""; \
	$(METAL_MAKE) finish || failed="$$failed metal-finish"; \
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) 2>&1 | tee $(METAL_DIR)/signoff.log; \
	grep -q '^SIGNOFF PASS' $(METAL_DIR)/signoff.log || failed="$$failed metal-sign-off"; \
	$(METAL_MAKE) check-floorplan PLACED_DEF=$(METAL_FLOW)/final.def || failed="$$failed metal-check-floorplan"; \
	$(METAL_MAKE) measure || failed="$$failed metal-measure"; \
	$(METAL_MAKE) scan-sim NETLIST_DEF=$(METAL_FLOW)/final.def || failed="$$failed metal-scan-sim"; \
	$(METAL_MAKE) reset-sim NETLIST_DEF=$(METAL_FLOW)/final.def || failed="$$failed metal-reset-sim"; \
	$(MAKE) --no-print-directory metal-equivalence || failed="$$failed metal-equivalence"; \
	$(MAKE) --no-print-directory view-select-values || failed="$$failed view-select-values"; \
	if [ -n "$$failed" ]; then echo "metal-signoff: failed:$$failed"; exit 1; fi; \
	echo "metal-signoff: every step passed"

# Build and check the hand-off views of release 1.4
metal-views: $(VIEW_SELECT_TREE)/rtl/files.f
	$(METAL_MAKE) -o $(METAL_FLOW)/final.odb views

metal-views-selftest: $(VIEW_SELECT_TREE)/rtl/files.f
	$(METAL_MAKE) -o $(METAL_FLOW)/final.odb views-selftest

# Release 1.5 speed grade
# The release 1.4 function, the doubly patched tree, at three lanes and a
# 1.1 GHz core clock, with the spare clusters of the spare-cell base, in
# folders of its own. Each target calls make again with the grade's
# variables, as fast-TARGET.
FAST_DIR = build/fast
FAST_FLOW = $(FAST_DIR)/flow
FAST_SETTINGS = flow/settings_fast.tcl
FAST_SDC = constraints/fast/viu_func.sdc
FAST_SIGNOFF_CONFIG = signoff/viu_fast.toml
FAST_THREADS ?= 8
FAST_NETSIM = $(FAST_DIR)/netsim
FAST_VIEWS ?= build/views_fast
FAST_SYNTH_FIGURES ?= leak_price 0.04 aim 0.9

FAST_MAKE = $(MAKE) --no-print-directory LANES=3 SPARES=1 RTL_LIST=$(VIEW_SELECT_TREE)/rtl/files.f \
	SYNTH_DIR=$(FAST_DIR)/synth SYNTH_VT="LVT SLVT" SYNTH_FIGURES="$(FAST_SYNTH_FIGURES)" SYNTH_SDC=$(FAST_SDC) FUNC_SDC=$(FAST_SDC) \
	FLOW_RESULTS=$(FAST_FLOW) FLOW_SETTINGS=$(FAST_SETTINGS) FLOW_THREADS=$(FAST_THREADS) \
	SIGNOFF_CONFIG=$(FAST_SIGNOFF_CONFIG) CI_DIR=$(CI_DIR)/fast NETSIM_DIR=$(FAST_NETSIM) \
	VIEWS=$(FAST_VIEWS) VIEWS_RESULTS=$(FAST_FLOW) VIEWS_DERIVATIVES= \
	HOLD_BUFFER_LIMIT=$(FAST_HOLD_BUFFER_LIMIT) PLACED_CELL_LIMIT=$(FAST_PLACED_CELL_LIMIT) \
	SIM_MODELS="$(wildcard $(VIEW_SELECT_TREE)/model/*.v $(VIEW_SELECT_TREE)/model/*.sv)" \
	SIM_TB="$(wildcard $(VIEW_SELECT_TREE)/tb/*.sv)"

# Run any target of the block on the speed grade, as fast-TARGET
fast-%: $(VIEW_SELECT_TREE)/rtl/files.f
	$(FAST_MAKE) $*

# Own limits of the measurements, derived in the floorplan document from the
# grade's first routed layout
FAST_HOLD_BUFFER_LIMIT = 3500
FAST_PLACED_CELL_LIMIT = 66000

.PHONY: fast-signoff fast-ci fast-equivalence fast-narrow fast-view-select fast-group-slack

# Prove the grade's final netlist equal to the doubly patched RTL
$(FAST_DIR)/final.v: $(FAST_FLOW)/final.odb flow/write_netlist.tcl
	NETLIST_DEF=$(FAST_FLOW)/final.def NETLIST_FILE=$@ $(WRITE_NETLIST) 2>&1 | tee $@.log
	@test -s $@

fast-equivalence: $(FAST_DIR)/final.v $(VIEW_SELECT_TREE)/rtl/files.f
	$(FAST_MAKE) -o $(FAST_DIR)/final.v equivalence EQUIV_RTL_LIST=$(VIEW_SELECT_TREE)/rtl/files.f \
	  EQUIV_STAGES=$(FAST_DIR)/synth/stages EQUIV_NETLIST=$(FAST_DIR)/final.v EQUIV_DIR=$(FAST_DIR)/equivalence

# Bench runs at 1.1 GHz
# The bench keeps fill_clk at 1.25 ns, so a row takes 22 core cycles and the
# fill bounds the rate at W / (22 LANES). Each narrow run is held to 0.8 of
# that bound and at most 0.8. The widths lie on both sides of the knee at
# 66 columns.
FAST_PERIOD = +period_ns=0.909
FAST_NARROW_WIDTHS = 80 64 48

fast-narrow: $(VIEW_SELECT_TREE)/rtl/files.f
	@for width in $(FAST_NARROW_WIDTHS); do \
	  floor=$$(awk -v width=$$width 'BEGIN {bound = width / (22 * 3); printf "%.4f", 0.8 * (bound < 1 ? bound : 1)}'); \
	  $(VIEW_SELECT_SIM) LANES=3 sim-narrow SIM_PLUSARGS="+width=$$width +rate_floor=$$floor $(FAST_PERIOD)" \
	    SIM_DIR=$(FAST_DIR)/sim/width$$width > /dev/null || \
	    { tail -n 5 $(FAST_DIR)/sim/width$$width/narrow.log; echo "fast-narrow: the run at W $$width did not pass"; exit 1; }; \
	  grep -E "^narrow|^FIGURE narrow" $(FAST_DIR)/sim/width$$width/narrow.log; \
	done

fast-view-select: $(VIEW_SELECT_TREE)/rtl/files.f
	$(VIEW_SELECT_SIM) LANES=3 sim-view_select SIM_PLUSARGS="$(FAST_PERIOD)" SIM_DIR=$(FAST_DIR)/sim/view_select
	$(VIEW_SELECT_SIM) LANES=3 sim-apply_drained SIM_PLUSARGS="$(FAST_PERIOD)" SIM_DIR=$(FAST_DIR)/sim/view_select
	$(MAKE) --no-print-directory view-select-values VIEW_SELECT_PLUSARGS="$(FAST_PERIOD)" VIEW_SELECT_RUNS=$(FAST_DIR)/sim

# Time each group of the placed grade at 1.0 and 1.1 GHz
fast-group-slack: $(VIEW_SELECT_TREE)/rtl/files.f
	$(FAST_MAKE) place
	@mkdir -p $(FAST_FLOW)/reports
	for clock in 1000:constraints/viu_func.sdc 909:$(FAST_SDC); do \
	  FLOW_RESULTS=$(FAST_FLOW) FLOW_SETTINGS=$(FAST_SETTINGS) FLOW_THREADS=4 FUNC_SDC=$${clock#*:} MEASURE_STAGE=5_3_detail \
	    $(PNR) -exit scripts/group_slack.tcl 2>&1 | tee $(FAST_FLOW)/reports/group_slack_$${clock%%:*}.log; \
	  grep -q "^group_slack: done" $(FAST_FLOW)/reports/group_slack_$${clock%%:*}.log || exit 1; \
	done

# Run what CI needs of the grade
# The flow runs through placement with the spares, and the floorplan check
# with its spare checks, the early sign-off and the equivalence of the
# placed netlist run on it.
fast-ci: $(VIEW_SELECT_TREE)/rtl/files.f
	$(FAST_MAKE) ci-flow ci-equivalence ci-early

# Sign off the grade and run the project checks on it
fast-signoff: $(VIEW_SELECT_TREE)/rtl/files.f
	@failed=""; \
	$(FAST_MAKE) finish || failed="$$failed fast-finish"; \
	signoff run $(FAST_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) 2>&1 | tee $(FAST_DIR)/signoff.log; \
	grep -q '^SIGNOFF PASS' $(FAST_DIR)/signoff.log || failed="$$failed fast-sign-off"; \
	$(FAST_MAKE) check-floorplan PLACED_DEF=$(FAST_FLOW)/final.def || failed="$$failed fast-check-floorplan"; \
	$(FAST_MAKE) measure || failed="$$failed fast-measure"; \
	$(FAST_MAKE) scan-sim NETLIST_DEF=$(FAST_FLOW)/final.def || failed="$$failed fast-scan-sim"; \
	$(FAST_MAKE) reset-sim NETLIST_DEF=$(FAST_FLOW)/final.def || failed="$$failed fast-reset-sim"; \
	$(MAKE) --no-print-directory fast-equivalence || failed="$$failed fast-equivalence"; \
	$(MAKE) --no-print-directory fast-view-select || failed="$$failed fast-view-select"; \
	$(MAKE) --no-print-directory fast-narrow || failed="$$failed fast-narrow"; \
	if [ -n "$$failed" ]; then echo "fast-signoff: failed:$$failed"; exit 1; fi; \
	echo "fast-signoff: every step passed"

# Build and check the grade's hand-off views
fast-views: $(VIEW_SELECT_TREE)/rtl/files.f
	$(FAST_MAKE) -o $(FAST_FLOW)/final.odb views

fast-views-selftest: $(VIEW_SELECT_TREE)/rtl/files.f
	$(FAST_MAKE) -o $(FAST_FLOW)/final.odb views-selftest

# Release 1.6 derivative on 256x64 macros
# The derivative builds the doubly patched tree at three lanes with its own
# tile bank wrapper, which pairs two 256x64 macros a bank, on a kit from
# which the 256x128 is withdrawn as well. It runs in folders of its own,
# and each target calls make again with its variables, as mem64-TARGET.
MEM64_DIR = build/mem64
MEM64_FLOW = $(MEM64_DIR)/flow
MEM64_KIT = build/kit_mem64
MEM64_RTL_LIST = rtl/mem64/files.f
MEM64_SETTINGS = flow/settings_mem64.tcl
MEM64_SDC = constraints/mem64/viu_func.sdc
MEM64_SIGNOFF_CONFIG = signoff/viu_mem64.toml
MEM64_THREADS ?= 8
MEM64_NETSIM = $(MEM64_DIR)/netsim
MEM64_VIEWS ?= build/views_mem64

MEM64_MAKE = $(MAKE) --no-print-directory LANES=3 SPARES=1 RTL_LIST=$(MEM64_RTL_LIST) \
	KIT=$(MEM64_KIT) PLATFORM_DIR=$(MEM64_KIT) KIT_SETUP="flow/kit_setup.sh flow/kit_setup_mem64.sh" \
	MACRO_CELL=fakeram_256x64 MACRO_COUNT=16 MACRO_MODEL=model/fakeram_256x64.v \
	SYNTH_DIR=$(MEM64_DIR)/synth SYNTH_SDC=$(MEM64_SDC) FUNC_SDC=$(MEM64_SDC) \
	FLOW_RESULTS=$(MEM64_FLOW) FLOW_SETTINGS=$(MEM64_SETTINGS) FLOW_THREADS=$(MEM64_THREADS) \
	SIGNOFF_CONFIG=$(MEM64_SIGNOFF_CONFIG) CI_DIR=$(CI_DIR)/mem64 NETSIM_DIR=$(MEM64_NETSIM) \
	VIEWS=$(MEM64_VIEWS) VIEWS_RESULTS=$(MEM64_FLOW) VIEWS_DERIVATIVES= \
	HOLD_BUFFER_LIMIT=$(MEM64_HOLD_BUFFER_LIMIT) PLACED_CELL_LIMIT=$(MEM64_PLACED_CELL_LIMIT) \
	SIM_MODELS="$(wildcard $(VIEW_SELECT_TREE)/model/*.v $(VIEW_SELECT_TREE)/model/*.sv)" \
	SIM_TB="$(wildcard $(VIEW_SELECT_TREE)/tb/*.sv)"

# Run any target of the block on the derivative, as mem64-TARGET
mem64-%: $(VIEW_SELECT_TREE)/rtl/files.f
	$(MEM64_MAKE) $*

# Make the derivative's kit
mem64-kit:
	$(MEM64_MAKE) $(MEM64_KIT)/config.mk

# Own limits of the measurements, derived in the floorplan document from the
# derivative's first routed layout
MEM64_HOLD_BUFFER_LIMIT = 3500
MEM64_PLACED_CELL_LIMIT = 66500

.PHONY: mem64-kit mem64-signoff mem64-ci mem64-equivalence mem64-link-selftest mem64-layers mem64-group-slack \
	mem64-figures mem64-figures-selftest mem64-wrapper-mutants

# Show that the derivative's kit refuses the old shape
# A copy of the derivative's file list with the block's wrapper, which
# still names the 256x128, must fail to link in synthesis.
MEM64_LINK_SELFTEST = $(MEM64_DIR)/link_selftest
MEM64_LINK_MESSAGE = $(SYNTH_LINK_FAILURE).*fakeram_256x128

mem64-link-selftest: $(VIEW_SELECT_TREE)/rtl/files.f
	@rm -rf $(MEM64_LINK_SELFTEST) && mkdir -p $(MEM64_LINK_SELFTEST)
	sed 's@^rtl/mem64/viu_sram.v@$(VIEW_SELECT_TREE)/rtl/viu_sram.v@' $(MEM64_RTL_LIST) > $(MEM64_LINK_SELFTEST)/files.f
	@if $(MEM64_MAKE) synth RTL_LIST=$(MEM64_LINK_SELFTEST)/files.f SYNTH_DIR=$(MEM64_LINK_SELFTEST)/synth \
	    > $(MEM64_LINK_SELFTEST)/synth.log 2>&1; then \
	  echo "mem64-link-selftest: synthesis linked a design that names fakeram_256x128"; exit 1; \
	elif grep -qiE "$(MEM64_LINK_MESSAGE)" $(MEM64_LINK_SELFTEST)/synth.log; then \
	  echo "mem64-link-selftest: synthesis failed to link fakeram_256x128 as it must:"; \
	  grep -m 2 -iE "$(MEM64_LINK_MESSAGE)" $(MEM64_LINK_SELFTEST)/synth.log; \
	else \
	  tail -n 20 $(MEM64_LINK_SELFTEST)/synth.log; echo "mem64-link-selftest: synthesis failed for another reason"; exit 1; \
	fi

# Prove the derivative's final netlist equal to its RTL
$(MEM64_DIR)/final.v: $(MEM64_FLOW)/final.odb flow/write_netlist.tcl
	NETLIST_DEF=$(MEM64_FLOW)/final.def NETLIST_FILE=$@ PLATFORM_DIR=$(MEM64_KIT) FLOW_SETTINGS=$(MEM64_SETTINGS) \
	  $(WRITE_NETLIST) 2>&1 | tee $@.log
	@test -s $@

mem64-equivalence: $(MEM64_DIR)/final.v $(VIEW_SELECT_TREE)/rtl/files.f
	$(MEM64_MAKE) -o $(MEM64_DIR)/final.v equivalence EQUIV_NETLIST=$(MEM64_DIR)/final.v \
	  EQUIV_STAGES=$(MEM64_DIR)/synth/stages EQUIV_DIR=$(MEM64_DIR)/equivalence

# Compare the derivative's GDS with the spare base's, layer by layer
# Every layer of a new layout differs. The report shows that the derivative
# draws on no layer that the base leaves out.
LAYER_PROPERTIES = $(PLATFORM_DIR)/KLayout/asap7.lyp

mem64-layers: $(VIEW_SELECT_TREE)/rtl/files.f
	@test -s $(SPARE_FLOW)/final.gds || { echo "mem64-layers: there is no spare base GDS, make spare-finish first"; exit 1; }
	$(MEM64_MAKE) finish
	python3 scripts/layer_diff.py $(SPARE_FLOW)/final.gds $(MEM64_FLOW)/final.gds $(LAYER_PROPERTIES) $(MEM64_DIR)/layers.rpt
	@cat $(MEM64_DIR)/layers.rpt

# Time each group of the placed derivative beside the spare base
mem64-group-slack: $(VIEW_SELECT_TREE)/rtl/files.f
	$(MEM64_MAKE) place
	$(SPARE_MAKE) place
	@mkdir -p $(MEM64_FLOW)/reports $(SPARE_FLOW)/reports
	FLOW_RESULTS=$(MEM64_FLOW) FLOW_SETTINGS=$(MEM64_SETTINGS) PLATFORM_DIR=$(MEM64_KIT) FLOW_THREADS=4 FUNC_SDC=$(MEM64_SDC) \
	  MEASURE_STAGE=5_3_detail $(PNR) -exit scripts/group_slack.tcl 2>&1 | tee $(MEM64_FLOW)/reports/group_slack.log
	FLOW_RESULTS=$(SPARE_FLOW) FLOW_SETTINGS=$(SPARE_SETTINGS) FLOW_THREADS=4 MEASURE_STAGE=5_3_detail \
	  $(PNR) -exit scripts/group_slack.tcl 2>&1 | tee $(SPARE_FLOW)/reports/group_slack.log
	@grep -q "^group_slack: done" $(MEM64_FLOW)/reports/group_slack.log && grep -q "^group_slack: done" $(SPARE_FLOW)/reports/group_slack.log

# Bench figures against the metal ECO
# The derivative is cycle for cycle the release 1.4 function, so every
# figure of every run must equal that of the metal ECO's RTL. Each case is
# RUN or RUN:PLUSARGS.
MEM64_FIGURE_CASES = workload latency conflict strips edges weights random reset_core reset_fill reset_both scale \
	view_select apply_drained workload:+view_select=1 latency:+view_select=1 workload:+view_select=2 \
	latency:+view_select=2 workload:+view_select=3 latency:+view_select=3 narrow:+width=64 narrow:+width=48
MEM64_FIGURES = $(MEM64_DIR)/figures
MEM64_SIM = $(MEM64_MAKE) RTL_LIST=$(MEM64_RTL_LIST)

# $(call compare_figures,REFERENCE,DERIVATIVE,LABEL) prints both side by side
# and fails on a figure that differs or is missing from either
compare_figures = awk -v label=$(3) 'FNR == 1 {side++} {value[side, $$1 " " $$2] = $$3; names[$$1 " " $$2] = 1} \
	END { \
	  for (name in names) {count++; for (place = count; place > 1 && order[place - 1] > name; place--) order[place] = order[place - 1]; order[place] = name} \
	  for (place = 1; place <= count; place++) { \
	    name = order[place]; \
	    if (!((1, name) in value) || !((2, name) in value)) {print label ": FAIL " name " is missing from one side"; failed++} \
	    else if (value[1, name] != value[2, name]) {print label ": FAIL " name ": metal ECO " value[1, name] ", derivative " value[2, name]; failed++} \
	    else {printf "%s: %-44s %12s %12s\n", label, name, value[1, name], value[2, name]; same++}} \
	  if (same == 0 || failed) {print label ": " failed + 0 " figures differ or are missing"; exit 1} \
	  print label ": all " same " figures equal"}' $(1) $(2)

# $(call figures_run,LABEL,SIM,FOLDER) runs each case on the metal ECO's RTL
# and on the derivative's SIM and compares the figures
define figures_run
	@rm -rf $(3) && mkdir -p $(3)
	@for case in $(MEM64_FIGURE_CASES); do \
	  run=$${case%%:*}; plusargs=$$(echo "$${case#$$run}" | tr -d ':'); folder=$$(echo "$$case" | tr ':+=' '___'); \
	  for side in metal_eco derivative; do \
	    if [ $$side = derivative ]; then \
	      $(2) sim-$$run SIM_PLUSARGS="$$plusargs" SIM_DIR=$(3)/$$side/$$folder > /dev/null; \
	    else \
	      $(VIEW_SELECT_SIM) LANES=3 sim-$$run SIM_PLUSARGS="$$plusargs" SIM_DIR=$(3)/$$side/$$folder > /dev/null; \
	    fi || { echo "$(1): $$case did not pass on the $$side side"; exit 1; }; \
	    awk -v run=$$folder '$$1 == "FIGURE" {print run, $$2, $$3}' $(3)/$$side/$$folder/$$run.log \
	      >> $(3)/$$side.txt; \
	  done; \
	  echo "$(1): $$case ran on both sides"; \
	done
	@$(call compare_figures,$(3)/metal_eco.txt,$(3)/derivative.txt,$(1)) | tee $(3)/compare.txt
endef

# $(call figures_selftest,LABEL,FOLDER) shows that the comparison fails on
# one figure changed
define figures_selftest
	@test -s $(2)/derivative.txt || { echo "$(1)-selftest: run $(1) first"; exit 1; }
	awk '$$2 == "latency_cycles" && !done {$$3 = $$3 + 1; done = 1} {print}' $(2)/derivative.txt > $(2)/changed.txt
	@if $(call compare_figures,$(2)/metal_eco.txt,$(2)/changed.txt,$(1)) > $(2)/selftest.log; then \
	  echo "$(1)-selftest: the comparison passed a changed latency"; exit 1; \
	else \
	  grep "FAIL" $(2)/selftest.log; echo "$(1)-selftest: the comparison failed as it must"; \
	fi
endef

mem64-figures: $(VIEW_SELECT_TREE)/rtl/files.f
	$(call figures_run,mem64-figures,$(MEM64_SIM),$(MEM64_FIGURES))

# Show that the comparison fails on one figure changed
mem64-figures-selftest:
	$(call figures_selftest,mem64-figures,$(MEM64_FIGURES))

# Mutants of the derivative's wrapper
# Each mutant swaps, drops or ties a half on a copy of the wrapper, and the
# workload run, which compares every pixel with the reference model, must
# fail on it.
MEM64_MUTANTS = $(patsubst tests/cases/mem64_mutants/%.patch,%,$(wildcard tests/cases/mem64_mutants/*.patch))
MEM64_MUTANT_DIR = $(MEM64_DIR)/mutants

mem64-wrapper-mutants: $(VIEW_SELECT_TREE)/rtl/files.f
	@test -n "$(MEM64_MUTANTS)" || { echo "mem64-wrapper-mutants: there are no mutants"; exit 1; }
	@for mutant in $(MEM64_MUTANTS); do \
	  folder=$(MEM64_MUTANT_DIR)/$$mutant; \
	  rm -rf $$folder && mkdir -p $$folder/rtl/mem64 && cp rtl/mem64/viu_sram.v $$folder/rtl/mem64/ || exit 1; \
	  patch -d $$folder -p1 --forward --no-backup-if-mismatch --quiet < tests/cases/mem64_mutants/$$mutant.patch || \
	    { echo "mem64-wrapper-mutants: $$mutant does not apply"; exit 1; }; \
	  sed "s@^rtl/mem64/viu_sram.v@$$folder/rtl/mem64/viu_sram.v@" $(MEM64_RTL_LIST) > $$folder/files.f; \
	  if $(MEM64_SIM) RTL_LIST=$$folder/files.f sim-workload SIM_DIR=$$folder/sim > $$folder/sim.log 2>&1; then \
	    echo "mem64-wrapper-mutants: $$mutant survived the workload run"; exit 1; \
	  elif grep -q "^BENCH FAIL\|ERROR" $$folder/sim/workload.log; then \
	    echo "mem64-wrapper-mutants: $$mutant killed:"; grep -m 1 "^BENCH FAIL\|ERROR" $$folder/sim/workload.log; \
	  else \
	    tail -n 20 $$folder/sim.log; echo "mem64-wrapper-mutants: $$mutant failed for another reason"; exit 1; \
	  fi; \
	done
	@echo "mem64-wrapper-mutants: every mutant was killed"

# Run what CI needs of the derivative
# The flow runs through placement with the spares, and the floorplan check
# with its spare checks, the early sign-off and the equivalence of the
# placed netlist run on it.
mem64-ci: $(VIEW_SELECT_TREE)/rtl/files.f
	$(MEM64_MAKE) ci-flow ci-equivalence ci-early

# Sign off the derivative and run the project checks on it
mem64-signoff: $(VIEW_SELECT_TREE)/rtl/files.f
	@failed=""; \
	$(MEM64_MAKE) finish || failed="$$failed mem64-finish"; \
	signoff run $(MEM64_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) 2>&1 | tee $(MEM64_DIR)/signoff.log; \
	grep -q '^SIGNOFF PASS' $(MEM64_DIR)/signoff.log || failed="$$failed mem64-sign-off"; \
	$(MEM64_MAKE) check-floorplan PLACED_DEF=$(MEM64_FLOW)/final.def || failed="$$failed mem64-check-floorplan"; \
	$(MEM64_MAKE) measure || failed="$$failed mem64-measure"; \
	$(MEM64_MAKE) scan-sim NETLIST_DEF=$(MEM64_FLOW)/final.def || failed="$$failed mem64-scan-sim"; \
	$(MEM64_MAKE) reset-sim NETLIST_DEF=$(MEM64_FLOW)/final.def || failed="$$failed mem64-reset-sim"; \
	$(MAKE) --no-print-directory mem64-equivalence || failed="$$failed mem64-equivalence"; \
	$(MAKE) --no-print-directory mem64-layers || failed="$$failed mem64-layers"; \
	$(MAKE) --no-print-directory mem64-figures mem64-figures-selftest || failed="$$failed mem64-figures"; \
	$(MAKE) --no-print-directory mem64-wrapper-mutants || failed="$$failed mem64-wrapper-mutants"; \
	$(MAKE) --no-print-directory mem64-link-selftest || failed="$$failed mem64-link-selftest"; \
	if [ -n "$$failed" ]; then echo "mem64-signoff: failed:$$failed"; exit 1; fi; \
	echo "mem64-signoff: every step passed"

# Build and check the derivative's hand-off views
mem64-views: $(VIEW_SELECT_TREE)/rtl/files.f
	$(MEM64_MAKE) -o $(MEM64_FLOW)/final.odb views

mem64-views-selftest: $(VIEW_SELECT_TREE)/rtl/files.f
	$(MEM64_MAKE) -o $(MEM64_FLOW)/final.odb views-selftest

# Release 1.7 derivative in the compact outline
# The derivative builds the doubly patched tree at three lanes, as the
# speed grade does, at 1.0 GHz with the block's constraints, on an outline
# that comes from the chip's 34,000 um2 slot. It runs in folders of its
# own, and each target calls make again with its variables, as
# compact-TARGET.
COMPACT_DIR = build/compact
COMPACT_FLOW = $(COMPACT_DIR)/flow
COMPACT_SETTINGS = flow/settings_compact.tcl
COMPACT_SIGNOFF_CONFIG = signoff/viu_compact.toml
COMPACT_THREADS ?= 8
COMPACT_NETSIM = $(COMPACT_DIR)/netsim
COMPACT_VIEWS ?= build/views_compact

COMPACT_MAKE = $(MAKE) --no-print-directory LANES=3 SPARES=1 RTL_LIST=$(VIEW_SELECT_TREE)/rtl/files.f \
	SYNTH_DIR=$(COMPACT_DIR)/synth FLOW_RESULTS=$(COMPACT_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) \
	FLOW_THREADS=$(COMPACT_THREADS) SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) CI_DIR=$(CI_DIR)/compact \
	NETSIM_DIR=$(COMPACT_NETSIM) VIEWS=$(COMPACT_VIEWS) VIEWS_RESULTS=$(COMPACT_FLOW) VIEWS_DERIVATIVES= \
	HOLD_BUFFER_LIMIT=$(COMPACT_HOLD_BUFFER_LIMIT) PLACED_CELL_LIMIT=$(COMPACT_PLACED_CELL_LIMIT) \
	SIM_MODELS="$(wildcard $(VIEW_SELECT_TREE)/model/*.v $(VIEW_SELECT_TREE)/model/*.sv)" \
	SIM_TB="$(wildcard $(VIEW_SELECT_TREE)/tb/*.sv)"

# Run any target of the block on the derivative, as compact-TARGET
compact-%: $(VIEW_SELECT_TREE)/rtl/files.f
	$(COMPACT_MAKE) $*

# Own limits of the measurements, derived in the floorplan document from the
# derivative's first routed layout
COMPACT_HOLD_BUFFER_LIMIT = 3400
COMPACT_PLACED_CELL_LIMIT = 66500

.PHONY: compact-signoff compact-ci compact-equivalence compact-floorplan-selftest compact-spare-selftest \
	compact-group-slack compact-figures compact-figures-selftest

# Show that the slot's checks fail on a copy over the slot
# One copy of the floorplan grows the synthesized cells by swapping every
# one-drive flop for its three-drive kind, which takes the starting
# utilization over 61%. One widens the die by 2.16 um and heightens it by
# 1.44 um, which keeps 1.5:1 and takes the die over 34,000 um2.
COMPACT_SELFTEST = $(COMPACT_FLOW)/selftest/slot
COMPACT_CHECK = FLOW_SETTINGS=$(COMPACT_SETTINGS) $(CHECK_FLOORPLAN)

# $(call slot_fails,KIND,CASE,MESSAGE) passes only when the check of KIND
# fails on CASE.def with MESSAGE
define slot_fails
	@if CHECK_KIND=$(1) CHECK_DEF=$(COMPACT_SELFTEST)/$(2).def $(COMPACT_CHECK) > $(COMPACT_SELFTEST)/$(2).log 2>&1; then \
	  echo "compact-floorplan-selftest: the check passed $(2)"; exit 1; \
	elif grep -q "FAIL.*$(3)" $(COMPACT_SELFTEST)/$(2).log; then \
	  echo "compact-floorplan-selftest: the check failed on $(2) as it must:"; grep -m 1 "FAIL.*$(3)" $(COMPACT_SELFTEST)/$(2).log; \
	else \
	  tail -n 20 $(COMPACT_SELFTEST)/$(2).log; echo "compact-floorplan-selftest: the check failed on $(2) for another reason"; exit 1; \
	fi
endef

compact-floorplan-selftest: $(VIEW_SELECT_TREE)/rtl/files.f
	$(COMPACT_MAKE) place
	@mkdir -p $(COMPACT_SELFTEST)
	awk '$$1 == "-" && $$3 == "DFFHQNx1_ASAP7_75t_L" {$$3 = "DFFHQNx3_ASAP7_75t_L"} {print}' \
	  $(COMPACT_FLOW)/1_floorplan.def > $(COMPACT_SELFTEST)/grown.def
	$(call slot_fails,floorplan,grown,starting utilization .* over the slot's limit of 61%)
	awk '/^DIEAREA/ {$$7 = $$7 + 2160; $$8 = $$8 + 1440} {print}' $(COMPACT_FLOW)/5_3_detail.def > $(COMPACT_SELFTEST)/over_slot.def
	$(call slot_fails,placed,over_slot,over the slot's 34000 um2)
	@echo "compact-floorplan-selftest: both slot checks failed on their copies"

# Show that each spare check fails on a broken copy of the placed derivative
compact-spare-selftest: $(VIEW_SELECT_TREE)/rtl/files.f
	$(COMPACT_MAKE) place
	$(MAKE) --no-print-directory spare-selftest SPARE_SELFTEST_PLACE=true \
	  SPARE_FLOW=$(COMPACT_FLOW) SPARE_SETTINGS=$(COMPACT_SETTINGS) SPARE_NAND2_CHANGED=5 SPARE_SELFTEST_SHARE="2.5 3.0"

# Prove the derivative's final netlist equal to the doubly patched RTL
$(COMPACT_DIR)/final.v: $(COMPACT_FLOW)/final.odb flow/write_netlist.tcl
	NETLIST_DEF=$(COMPACT_FLOW)/final.def NETLIST_FILE=$@ FLOW_SETTINGS=$(COMPACT_SETTINGS) \
	  $(WRITE_NETLIST) 2>&1 | tee $@.log
	@test -s $@

compact-equivalence: $(COMPACT_DIR)/final.v $(VIEW_SELECT_TREE)/rtl/files.f
	$(COMPACT_MAKE) -o $(COMPACT_DIR)/final.v equivalence EQUIV_NETLIST=$(COMPACT_DIR)/final.v \
	  EQUIV_STAGES=$(COMPACT_DIR)/synth/stages EQUIV_DIR=$(COMPACT_DIR)/equivalence

# Time each group of the placed derivative beside the spare base
compact-group-slack: $(VIEW_SELECT_TREE)/rtl/files.f
	$(COMPACT_MAKE) place
	$(SPARE_MAKE) place
	@mkdir -p $(COMPACT_FLOW)/reports $(SPARE_FLOW)/reports
	FLOW_RESULTS=$(COMPACT_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) FLOW_THREADS=4 MEASURE_STAGE=5_3_detail \
	  $(PNR) -exit scripts/group_slack.tcl 2>&1 | tee $(COMPACT_FLOW)/reports/group_slack.log
	FLOW_RESULTS=$(SPARE_FLOW) FLOW_SETTINGS=$(SPARE_SETTINGS) FLOW_THREADS=4 MEASURE_STAGE=5_3_detail \
	  $(PNR) -exit scripts/group_slack.tcl 2>&1 | tee $(SPARE_FLOW)/reports/group_slack.log
	@grep -q "^group_slack: done" $(COMPACT_FLOW)/reports/group_slack.log && grep -q "^group_slack: done" $(SPARE_FLOW)/reports/group_slack.log

# Bench figures against the metal ECO
# The derivative runs the release 1.4 function, so every figure of every
# run, the view select and narrow runs included, must equal that of the
# metal ECO's RTL.
COMPACT_FIGURES = $(COMPACT_DIR)/figures
COMPACT_SIM = $(COMPACT_MAKE)

compact-figures: $(VIEW_SELECT_TREE)/rtl/files.f
	$(call figures_run,compact-figures,$(COMPACT_SIM),$(COMPACT_FIGURES))

compact-figures-selftest:
	$(call figures_selftest,compact-figures,$(COMPACT_FIGURES))

# Run what CI needs of the derivative
# The flow runs through placement with the spares, and the floorplan check
# with the slot's and the spare checks and their self-tests, the early
# sign-off and the equivalence of the placed netlist run on it. The
# placement and its early DEF come first, so that the make calls that
# follow, side by side with make -j, find them made.
compact-ci: $(VIEW_SELECT_TREE)/rtl/files.f
	$(COMPACT_MAKE) place early
	$(MAKE) --no-print-directory compact-ci-flow compact-ci-equivalence compact-ci-early \
	  compact-floorplan-selftest compact-spare-selftest

# Sign off the derivative and run the project checks on it
compact-signoff: $(VIEW_SELECT_TREE)/rtl/files.f
	@failed=""; \
	$(COMPACT_MAKE) finish || failed="$$failed compact-finish"; \
	signoff run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) 2>&1 | tee $(COMPACT_DIR)/signoff.log; \
	grep -q '^SIGNOFF PASS' $(COMPACT_DIR)/signoff.log || failed="$$failed compact-sign-off"; \
	$(COMPACT_MAKE) check-floorplan PLACED_DEF=$(COMPACT_FLOW)/final.def || failed="$$failed compact-check-floorplan"; \
	$(MAKE) --no-print-directory compact-floorplan-selftest || failed="$$failed compact-floorplan-selftest"; \
	$(MAKE) --no-print-directory compact-spare-selftest || failed="$$failed compact-spare-selftest"; \
	$(COMPACT_MAKE) measure || failed="$$failed compact-measure"; \
	$(COMPACT_MAKE) scan-sim NETLIST_DEF=$(COMPACT_FLOW)/final.def || failed="$$failed compact-scan-sim"; \
	$(COMPACT_MAKE) reset-sim NETLIST_DEF=$(COMPACT_FLOW)/final.def || failed="$$failed compact-reset-sim"; \
	$(MAKE) --no-print-directory compact-equivalence || failed="$$failed compact-equivalence"; \
	$(MAKE) --no-print-directory compact-figures compact-figures-selftest || failed="$$failed compact-figures"; \
	if [ -n "$$failed" ]; then echo "compact-signoff: failed:$$failed"; exit 1; fi; \
	echo "compact-signoff: every step passed"

# Build and check the derivative's hand-off views
compact-views: $(VIEW_SELECT_TREE)/rtl/files.f
	$(COMPACT_MAKE) -o $(COMPACT_FLOW)/final.odb views

compact-views-selftest: $(VIEW_SELECT_TREE)/rtl/files.f
	$(COMPACT_MAKE) -o $(COMPACT_FLOW)/final.odb views-selftest
