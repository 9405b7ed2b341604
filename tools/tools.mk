# Tool commands of the lsa flow

# Each recipe below runs one tool on one step. The Makefile names the inputs and
# outputs and stays free of tool names.

PNR_HOOKS = tools/laypnr_hooks.tcl
PNR_ENV = LSA_BUILD=$(BUILD) LSA_DESIGN=$(TOP) LSA_THREADS=$(NPROC) LSA_HOOKS=$(PNR_HOOKS)

# synthesis to build/lsa/synth.v
define run_synthesis
	LSA_BUILD=$(BUILD) LSA_DESIGN=$(TOP) LSA_THREADS=$(NPROC) LSA_FILES="$(DESIGN_FILES)" LSA_SDC=$(MAIN_SDC) \
	    LSA_REGISTERS=$(BUILD)/rtl_registers.txt \
	    gatesyn tools/synth.tcl > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	grep -h 'FLOW-040\|FLOW-046' $(BUILD)/synth.log
endef

# one layout step: $(1) is the script, $(2) the stage name
define run_layout
	$(PNR_ENV) laypnr -exit -no_init -no_splash -threads $(NPROC) -log $(BUILD)/$(2).log $(1) \
	    > /dev/null 2>&1 || { grep -h 'ERROR\|Error' $(BUILD)/$(2).log | tail -20; exit 1; }
endef

# one session on the hand-off views: $(1) the script, $(2) the run name, $(3) a views folder
# other than $(VIEWS), such as a spoilt copy
define run_views
	LSA_DESIGN=$(TOP) LSA_LAYOUT=$(VIEWS_LAYOUT) LSA_VIEWS=$(or $(3),$(VIEWS)) LSA_BUILD=$(VIEWS_WORK) \
	    LSA_THREADS=$(VIEWS_THREADS) laypnr -exit -no_init -no_splash -threads $(VIEWS_THREADS) \
	    -log $(VIEWS_WORK)/$(2).log $(1) > /dev/null 2>&1 || { grep -h 'ERROR\|Error' $(VIEWS_WORK)/$(2).log | tail -20; exit 1; }
endef

# picture of a DEF: $(1) the DEF, $(2) the image
define run_image
	LSA_DEF=$(1) LSA_IMAGE=$(2) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/image.tcl > $(BUILD)/image.log 2>&1
endef

# Equivalence of the last netlist of the flow with the RTL: $(1) the netlist, $(2) an optional
# cell swap that spoils it, $(3) -ne where the check must not pass. Only exit 0 is a pass.
# The checker refuses inputs in its own folder and paths through links, so it runs in the
# real build folder with inputs one level down.
EQ_DIR = $(BUILD)/eq
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

define run_equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --names slang --remove-port scan_out \
	    -o $(EQ_DIR)/in/ref.v $(DESIGN_FILES) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 scripts/remove_port.py scan_out $(1) $(EQ_DIR)/in/netlist.v
	$(if $(2),python3 scripts/swap_cell.py $(2) $(EQ_DIR)/in/netlist.v $(EQ_DIR)/in/netlist.v)
	cp -r $(BUILD)/stages $(EQ_DIR)/in/stages
	python3 tools/eqcheck_job.py --top $(TOP) $(EQ_DIR)/job.yaml $(EQ_LIBS)
	cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -15 eqcheck.log; test $$status $(or $(3),-eq) 0
endef

# constraints and taps before routing
define run_early
	signoff run signoff/$(DESIGN).toml --early $(1)
endef

# Netlist simulation from an unknown start, in four states, with the kit's cell models: $(1) the run
# folder that holds files.f, $(2) the bench in tests/. The models' specify blocks carry only zero delays
# and checks, so they are left out. The exit status is kept in a file, because on a bad input a failing
# run is the expected outcome and the judge step decides.
GATE_THREADS ?= 2

define run_gate_sim
	timeout 900 poppy sim -f $(1)/files.f -I tests tests/$(2).sv --top $(2) -nospecify \
	    --threads $(GATE_THREADS) > $(1)/sim.log 2>&1; echo $$? > $(1)/status
	@tail -30 $(1)/sim.log
endef

# One bench run on its own, in four states: $(1) the run folder, which holds files.f, $(2) the test,
# $(3) more plusargs. Its time in seconds goes to $(1)/seconds, and its exit status to $(1)/status
# for the judge step. A netlist runs some 700 times slower than the RTL, so give it a longer limit.
BENCH_ALONE_THREADS ?= 2
BENCH_ALONE_LIMIT ?= 7200

define run_bench_alone
	@echo "bench run $(2) alone, in $(1)"
	start=$$(date +%s); timeout $(BENCH_ALONE_LIMIT) poppy sim -f $(1)/files.f -I tb --top lsa_tb --timescale 1ns/1ps -nospecify \
	    --threads $(BENCH_ALONE_THREADS) +test=$(2) $(3) +period_ns=$(BENCH_PERIOD) > $(1)/sim.log 2>&1; \
	    echo $$? > $(1)/status; echo $$(( $$(date +%s) - start )) > $(1)/seconds
	@tail -4 $(1)/sim.log
	@echo "run time $$(cat $(1)/seconds) s"
endef
