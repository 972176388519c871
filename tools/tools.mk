# viu tool commands

SYNTH = gatesyn
PNR = laypnr -no_splash
SIM = poppy sim
EQCHECK = eqcheck

# Sign-off helper for the constraints
# The constraints load the port budget helper from here wherever the
# sign-off timer has not loaded it already.
SIGNOFF_HOME ?= $(patsubst %/bin/signoff,%,$(realpath $(shell command -v signoff)))
export SIGNOFF_HOME

# Build settings
LANES ?= $(shell sed -n 's/^`define VIU_LANES *\([0-9][0-9]*\).*/\1/p' rtl/viu_defines.vh)
KIT ?= build/kit
KIT_SETUP ?= flow/kit_setup.sh
RTL_LIST = rtl/files.f
RTL_FILES = $(shell sed -e 's@//.*@@' -e '/^ *+/d' $(RTL_LIST))

# Slow-corner libraries as synthesis reads them
LIB_DIR = $(KIT)/lib/NLDM
SYNTH_VT ?= LVT
SYNTH_GROUPS = INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz \
	OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(SYNTH_GROUPS))))
MACRO_LIBS = $(sort $(wildcard $(LIB_DIR)/fakeram*.lib))

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/viu.v
SYNTH_SDC = constraints/viu_func.sdc
SYNTH_THREADS ?= 4
SYNTH_FIGURES ?=
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(wildcard rtl/*.vh) constraints/viu_common.sdc $(SYNTH_SDC) \
	$(filter-out $(SYNTH_SDC),constraints/viu_func.sdc) tools/synth.tcl $(KIT_SETUP)
SYNTH_OPTIONS = $(if $(SYNTH_FIGURES),figures "$(SYNTH_FIGURES)")

# Message of a module that fails to link, such as a withdrawn macro
SYNTH_LINK_FAILURE = there is no module, interface, program or primitive

.PHONY: synth synth-count equivalence tools-inputs

# Record the synthesis inputs by content
# The record is rewritten only when a hash changes, so an edit that leaves
# every file as it was does not start synthesis again. Each make call
# writes its own scratch file, because two calls can check one record at
# once.
$(SYNTH_DIR)/inputs.sha256: tools-inputs
	@mkdir -p $(@D)
	@scratch=$@.new.$$$$; \
	{ sha256sum $(SYNTH_INPUTS) && echo "lanes $(LANES) vt $(SYNTH_VT)$(if $(SYNTH_FIGURES), figures $(SYNTH_FIGURES))"; } > $$scratch || { rm -f $$scratch; exit 1; }; \
	if cmp -s $$scratch $@; then rm -f $$scratch; else mv $$scratch $@; echo "synthesis: inputs changed"; fi

tools-inputs:

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 | $(KIT)/config.mk
	@test -f "$(SIGNOFF_HOME)/sdc.tcl" || { echo "synthesis: no sdc.tcl in SIGNOFF_HOME ($(SIGNOFF_HOME))"; exit 1; }
	@test -n "$(LANES)" || { echo "synthesis: LANES is not set"; exit 1; }
	@rm -f $@
	{ $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl top viu lanes $(LANES) files $(RTL_LIST) \
		kit $(KIT) vt "$(SYNTH_VT)" sdc $(SYNTH_SDC) helper $(SIGNOFF_HOME) out $(SYNTH_DIR) \
		threads $(SYNTH_THREADS) $(SYNTH_OPTIONS) 2>&1; echo $$? > $(SYNTH_DIR)/synth.status; } | tee $(SYNTH_DIR)/synth.log
	@exit $$(cat $(SYNTH_DIR)/synth.status)
	@test -s $@

synth: $(SYNTH_NETLIST)

# Count cells at both lane counts
synth-count:
	$(MAKE) --no-print-directory SYNTH_DIR=$(SYNTH_DIR)/lanes3 LANES=3 synth
	$(MAKE) --no-print-directory SYNTH_DIR=$(SYNTH_DIR)/lanes4 LANES=4 synth
	@for lanes in 3 4; do \
		awk -v lanes=$$lanes -f tools/count_cells.awk $(SYNTH_DIR)/lanes$$lanes/cells.rpt || exit 1; \
	done

# Equivalence of a netlist with the RTL
# eqcheck refuses paths through links, so it runs in the real folder with
# its inputs one folder below.
# EQUIV_RTL_LIST names another RTL, such as the ECO's patched copy, and
# EQUIV_STAGES the synthesis stages that give the proof its hints.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(SYNTH_DIR)/eqcheck
EQUIV_RTL_LIST ?= $(RTL_LIST)
EQUIV_RTL_FILES = $(shell sed -e 's@//.*@@' -e '/^ *+/d' $(EQUIV_RTL_LIST))
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQCHECK_BUDGET ?= 3600
EQCHECK_IGNORED ?= TAPCELL* FILLER* DECAP*

equivalence: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top viu $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) -D VIU_LANES=$(LANES) \
		$(addprefix -I ,$(sort $(dir $(EQUIV_RTL_FILES)))) --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL_FILES)
	test ! -d $(EQUIV_STAGES) || cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/st
	tclsh tools/eqcheck_job.tcl netlist $(EQUIV_NETLIST) folder $(EQUIV_DIR) top viu clocks "clk fill_clk" \
		libraries "$(SYNTH_LIBS) $(MACRO_LIBS)" ignored "$(EQCHECK_IGNORED)" budget $(EQCHECK_BUDGET) threads $(SYNTH_THREADS)
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml

# Simulation
# $(call simulate,FILE LIST,TOP,SEED,PLUSARGS,LOG) runs one bench and keeps
# the simulator's own exit status, which is 1 on $error or a failed assertion.
SIM_SEED ?= 1
SIM_DIR ?= build/sim
SIM_MODELS ?= $(wildcard model/*.v model/*.sv)
SIM_TB ?= $(wildcard tb/*.sv)
SIM_PLUSARGS ?=
SIM_INCLUDES = $(addprefix -I ,$(sort $(dir $(RTL_FILES))))
simulate = { $(SIM) -f $(1) --top $(2) --seed $(3) -DVIU_LANES=$(LANES) $(SIM_INCLUDES) $(4) 2>&1; \
	echo $$? > $(5).status; } | tee $(5); exit $$(cat $(5).status)

# Run a unit bench of tests/unit
sim-unit-%: tests/unit/%_tb.sv
	@mkdir -p $(SIM_DIR)
	@echo $(RTL_FILES) $(SIM_MODELS) $< | tr ' ' '\n' > $(SIM_DIR)/$*.f
	@$(call simulate,$(SIM_DIR)/$*.f,$*_tb,$(SIM_SEED),,$(SIM_DIR)/$*.log)
	@grep -q "$*_tb: PASS" $(SIM_DIR)/$*.log || { echo "simulation: $*_tb did not pass"; exit 1; }

# Run one test of the top-level bench, as sim-TEST
sim-%: $(SIM_TB)
	@mkdir -p $(SIM_DIR)
	@echo $(RTL_FILES) $(SIM_MODELS) $(SIM_TB) | tr ' ' '\n' > $(SIM_DIR)/viu_tb.f
	@$(call simulate,$(SIM_DIR)/viu_tb.f,viu_tb,$(SIM_SEED),+test=$* $(SIM_PLUSARGS),$(SIM_DIR)/$*.log)
	@tail -n 1 $(SIM_DIR)/$*.log | grep -qx "BENCH PASS" || { echo "simulation: test $* did not pass"; exit 1; }

# Netlist simulation
# $(call simulate_netlist,FILE LIST,TOP,LOG) runs a gate-level bench in four
# states from X. Specify blocks are off, so the kit's zero-limit timing checks
# never set a notifier in a zero-delay run.
simulate_netlist = { $(SIM) -f $(1) --top $(2) --seed $(SIM_SEED) -nospecify --threads $(NETSIM_THREADS) 2>&1; \
	echo $$? > $(3).status; } | tee $(3); exit $$(cat $(3).status)
