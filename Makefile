# Build of lsa

# DESIGN=lsa16 builds the 16-lane derivative, which holds the block as its instance u_lsa, with
# its own settings, constraints and build folder. Without DESIGN, make signoff signs off both.
SIGNOFF_BOTH := $(if $(filter undefined,$(origin DESIGN)),yes)
DESIGN ?= lsa
TOP := $(DESIGN)
NPROC ?= 8
BUILD := build/$(DESIGN)
MAIN_SDC := constraints/$(DESIGN)_func.sdc
DESIGN_JSON := $(if $(filter lsa,$(DESIGN)),design.json,design_$(DESIGN).json)
FLOW_CONFIG := $(if $(filter lsa,$(DESIGN)),flow/config.tcl,flow/config_$(DESIGN).tcl)
FEEDS := signoff/$(DESIGN).feeds.toml
HIER := $(if $(filter lsa,$(DESIGN)),,u_lsa.)

# RTL files come from the design's description, in its order
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

CONSTRAINTS := $(wildcard constraints/*.sdc)
LAYOUT_SETUP := $(FLOW_CONFIG) flow/setup.tcl $(CONSTRAINTS)

include tools/tools.mk

.PHONY: all ci synth floorplan scan place stitch place-detail image equivalence equivalence-mutant early check-floorplan \
    check-vt check-modes check-floorplan-cases test-checks test-flow-checks flow-case clean

all: place

# continuous integration, step by step
ci:
	python3 scripts/run_ci.py

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.def
scan: $(BUILD)/scan.def
place: $(BUILD)/place_global.def check-modes check-floorplan check-vt
stitch: $(BUILD)/stitch.def
place-detail: $(BUILD)/place_detail.def

# Signatures hold the content of a stage's scripts and sources. Each is rewritten only when
# that content changes, so a stage reruns when what it reads has changed, not when a file was touched.
$(BUILD)/%.sig: FORCE
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(BUILD)/synth.sig: $(DESIGN_FILES) tools/synth.tcl $(CONSTRAINTS) $(BUILD)/rtl_registers.txt
$(BUILD)/floorplan.sig: $(LAYOUT_SETUP) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl
$(BUILD)/scan.sig: $(LAYOUT_SETUP) flow/scan_swap.tcl
$(BUILD)/place_global.sig: $(LAYOUT_SETUP) flow/place.tcl $(PNR_HOOKS)
$(BUILD)/stitch.sig: $(LAYOUT_SETUP) flow/scan_stitch.tcl
$(BUILD)/place_detail.sig: $(LAYOUT_SETUP) flow/place_detail.tcl $(PNR_HOOKS)

# The RTL's register names as the sign-off comparison reads them, for synthesis to keep
MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

$(BUILD)/rtl_registers.txt: $(DESIGN_FILES) scripts/rtl_registers.py
	@mkdir -p $(@D)
	python3 scripts/rtl_registers.py --top $(TOP) $(addprefix --lib ,$(MACRO_LIBS)) --out $@ $(DESIGN_FILES)

# Synthesis, with the cell count by unit and the share of SLVT cells. The netlist is replaced
# only when it differs, so an unchanged netlist leaves the later stages alone.
$(BUILD)/synth.stamp: $(BUILD)/synth.sig
	@echo "synthesis of $(TOP)"
	$(run_synthesis)
	@if cmp -s $(BUILD)/synth.v.new $(BUILD)/synth.v; then rm $(BUILD)/synth.v.new; \
	    else mv $(BUILD)/synth.v.new $(BUILD)/synth.v; fi
	python3 scripts/count_cells.py $(BUILD)/synth.v $(if $(HIER),--under $(HIER)) | tee $(BUILD)/cells_by_unit.rpt
	python3 scripts/check_vt.py $(BUILD)/synth.v
	@touch $@

$(BUILD)/synth.v: $(BUILD)/synth.stamp ;

# floorplan, pins and power grid, then the scan flop swap
$(BUILD)/floorplan.def: $(BUILD)/synth.v $(BUILD)/floorplan.sig
	@echo "floorplan"
	$(call run_layout,flow/floorplan.tcl,floorplan)

$(BUILD)/scan.def: $(BUILD)/floorplan.def $(BUILD)/scan.sig
	@echo "scan flop swap"
	$(call run_layout,flow/scan_swap.tcl,scan)

# global placement, which continuous integration runs
$(BUILD)/place_global.def: $(BUILD)/scan.def $(BUILD)/place_global.sig
	@echo "global placement"
	$(call run_layout,flow/place.tcl,place_global)
	@cat $(BUILD)/place_global_wns.rpt
	python3 scripts/paths_by_unit.py $(BUILD)/place_global_paths.rpt $(if $(HIER),--under $(HIER))

# Scan chains stitched by location, and their description in the build folder. The committed
# description comes from the final layout (make scan-chains-doc), and the scan shift runs check
# the final netlist against it.
$(BUILD)/stitch.def: $(BUILD)/place_global.def $(BUILD)/stitch.sig
	@echo "scan chain stitching"
	$(call run_layout,flow/scan_stitch.tcl,stitch)
	@grep -h 'chain .*flops\|stitching wire' $(BUILD)/stitch.log
	python3 scripts/check_floorplan.py --def $@ --config $(FLOW_CONFIG) --netlist $(BUILD)/synth.v
	python3 scripts/scan_chains.py $@ --design $(DESIGN) -o $(BUILD)/scan_chains.txt

$(BUILD)/stitch.v: $(BUILD)/stitch.def ;

# repair and detailed placement for the trial layout
$(BUILD)/place_detail.def: $(BUILD)/stitch.def $(BUILD)/place_detail.sig
	@echo "repair and detailed placement"
	$(call run_layout,flow/place_detail.tcl,place_detail)
	@cat $(BUILD)/place_detail_wns.rpt
	$(call check_modes,place_detail)
	python3 scripts/check_floorplan.py --def $@ --config $(FLOW_CONFIG) --netlist $(BUILD)/synth.v --legal
	python3 scripts/check_vt.py $@
	python3 scripts/paths_by_unit.py $(BUILD)/place_detail_paths.rpt $(if $(HIER),--under $(HIER))
	$(call run_image,$@,$(BUILD)/place_detail.png)

image: $(BUILD)/place_detail.def
	$(call run_image,$<,$(BUILD)/place_detail.png)

# clock trees, routing, GDS, the picture of the routed layout and the supply feed points
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts route eco gds final feed-points-case

cts: $(BUILD)/cts.def
route: $(BUILD)/route.def
eco: $(BUILD)/final.def
gds: $(BUILD)/final.gds
final: $(BUILD)/final.gds $(BUILD)/final.png $(FEEDS)

$(BUILD)/cts.sig: $(LAYOUT_SETUP) flow/scenes.tcl flow/cts.tcl
$(BUILD)/route.sig: $(LAYOUT_SETUP) flow/scenes.tcl flow/route.tcl
$(BUILD)/eco.sig: $(LAYOUT_SETUP) flow/scenes.tcl flow/eco.tcl

$(BUILD)/cts.def: $(BUILD)/place_detail.def $(BUILD)/cts.sig
	@echo "clock trees"
	$(call run_layout,flow/cts.tcl,cts)
	@cat $(BUILD)/cts_wns.rpt $(BUILD)/cts_macros.rpt

$(BUILD)/route.def: $(BUILD)/cts.def $(BUILD)/route.sig
	@echo "routing"
	$(call run_layout,flow/route.tcl,route)
	@cat $(BUILD)/route_wns.rpt
	@echo "router violations: $$(grep -c 'violation type' $(BUILD)/route_drc.rpt)"

$(BUILD)/route.v: $(BUILD)/route.def ;

# repair on the extracted routed layout, which writes the final layout
$(BUILD)/final.def: $(BUILD)/route.def $(BUILD)/eco.sig
	@echo "repair of the routed layout"
	@rm -f $(BUILD)/eco_after_wns.rpt $(BUILD)/eco_drc.rpt
	$(call run_layout,flow/eco.tcl,eco)
	@cat $(BUILD)/eco_before_wns.rpt
	@if [ -f $(BUILD)/eco_after_wns.rpt ]; then cat $(BUILD)/eco_after_wns.rpt; \
	    echo "router violations: $$(grep -c 'violation type' $(BUILD)/eco_drc.rpt)"; fi

$(BUILD)/final.v: $(BUILD)/final.def ;

# The SRAMs have no layout in the kit, so they stay empty cells that sign-off takes as black boxes.
$(BUILD)/final.gds: $(BUILD)/final.def scripts/merge_gds.py
	@echo "GDS"
	python3 scripts/merge_gds.py --def $< --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --black-box 'fakeram.*' --out $@

$(BUILD)/final.png: $(BUILD)/final.gds scripts/layout_image.py
	python3 scripts/layout_image.py --gds $< --out $@

$(FEEDS): $(BUILD)/final.def scripts/feed_points.py
	python3 scripts/feed_points.py --def $< --design $(DESIGN) --out $@

# The feed points must not be written for a bump that covers no strap of its own rail.
feed-points-case:
	@echo "feed points of a grid with a VSS bump over VDD straps alone, which must fail"
	! python3 scripts/feed_points.py --def tests/cases/feed_points_missing_vss.def --out $(BUILD)/feeds_case.toml
	@echo "pass: the feed points were refused"

# checks
check-floorplan: $(BUILD)/place_global.def
	python3 scripts/check_floorplan.py --def $< --config $(FLOW_CONFIG) --netlist $(BUILD)/synth.v

# Every mode's constraints read cleanly on a placed layout and reach every endpoint.
# $(1) is the stage.
MODES := func mbist scan_shift scan_capture
define check_modes
	@$(foreach mode,$(MODES),echo "constraints of mode $(mode) on $(1)" && \
	    LSA_STAGE=$(1) LSA_MODE=$(mode) $(call run_layout,flow/check_mode.tcl,$(1)_$(mode)) && \
	    cat $(BUILD)/$(1)_$(mode).rpt &&) true
endef

check-modes: $(BUILD)/place_global.def
	$(call check_modes,place_global)

check-vt: $(BUILD)/place_global.def
	python3 scripts/check_vt.py $<

# the checks themselves, on good and bad inputs
check-floorplan-cases: test-checks test-flow-checks

test-checks:
	python3 tests/test_floorplan_checks.py

# The flow's own checks must stop it on each bad case. flow-case runs one case, CASE=name.
test-flow-checks: $(BUILD)/place_global.def
	python3 tests/test_flow_checks.py

flow-case:
	LSA_CASE=tests/cases/$(CASE).tcl $(call run_layout,tests/flow_case.tcl,case_$(CASE))

equivalence: $(BUILD)/place_global.def
	@echo "equivalence of the placed netlist with the RTL"
	$(call run_equivalence,$(BUILD)/place_global.v)

# The check must not pass a netlist with one gate changed.
equivalence-mutant: $(BUILD)/place_global.def
	@echo "equivalence of a spoilt netlist with the RTL, which must not pass"
	$(call run_equivalence,$(BUILD)/place_global.v,tests/cases/eq_and_to_or.txt,-ne)
	@echo "pass: the spoilt netlist did not pass"

early: $(BUILD)/place_global.def
	$(call run_early,$<)

# Netlist simulations: reset from an unknown start, and memory BIST from the TAP. Each has a
# second target that runs it on a bad input from tests/cases, which it must fail.
GATE_NETLIST ?= $(BUILD)/synth.v
GATE_BUILD := build/gatecheck$(if $(HIER),/$(DESIGN))

# $(1) run name, $(2) bench, $(3) word of its verdict line, $(4) bad input or nothing
define gate_check
	python3 scripts/gate_sim.py prepare --top $(TOP) --netlist $(GATE_NETLIST) --out $(GATE_BUILD)/$(1) $(if $(4),--case $(4))
	$(call run_gate_sim,$(GATE_BUILD)/$(1),$(2))
	python3 scripts/gate_sim.py judge --run $(GATE_BUILD)/$(1) --verdict $(3) $(if $(4),--case $(4))
endef

.PHONY: reset-x reset-x-lost-reset bist-sim bist-sim-stuck-bit gate-checks

reset-x:
	$(call gate_check,reset_x,reset_x_tb,RESET-X)

reset-x-lost-reset:
	$(call gate_check,reset_x_lost_reset,reset_x_tb,RESET-X,tests/cases/reset_x_lost_reset.txt)

bist-sim:
	$(call gate_check,bist,mbist_tb,MBIST)

bist-sim-stuck-bit:
	$(call gate_check,bist_stuck_bit,mbist_tb,MBIST,tests/cases/bist_stuck_bit.txt)

gate-checks: reset-x reset-x-lost-reset bist-sim bist-sim-stuck-bit

# The time base wraps by itself only after 2**27 clk cycles, which is far beyond the bench's time
# budget, so that run of the testbench stands on its own. WRAP_NETLIST runs it on a netlist instead
# of the RTL. bench-wrap-bad gives it expected results that take the sync at the wrap for a jump,
# which it must fail.
WRAP_BUILD ?= build/bench_wrap$(if $(filter lsa,$(DESIGN)),,_$(DESIGN))
BENCH_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"].get("defines", [])))')
WRAP_NETLIST ?=
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench-wrap bench-wrap-bad bench-bucket-wrap

# the bench's sources for $(1): the RTL with the bench's models, or the netlist with the cell models
define wrap_sources
	$(if $(WRAP_NETLIST),python3 scripts/gate_sim.py prepare --top $(TOP) --netlist $(WRAP_NETLIST) --out $(1) && \
	    $(foreach name,$(BENCH_DEFINES),echo +define+$(name) >> $(1)/files.f &&) \
	    echo $(CURDIR)/tb/lsa_tb.sv >> $(1)/files.f,python3 tb/run_bench.py --design $(DESIGN_JSON) --build $(1) --file-list $(1)/files.f)
endef

bench-wrap:
	$(call wrap_sources,$(WRAP_BUILD)/tbase_wrap)
	$(call run_bench_alone,$(WRAP_BUILD)/tbase_wrap,tbase_wrap)
	python3 scripts/gate_sim.py judge --run $(WRAP_BUILD)/tbase_wrap --verdict BENCH

bench-wrap-bad:
	$(call wrap_sources,$(WRAP_BUILD)/wrap_sync_as_jump)
	$(call run_bench_alone,$(WRAP_BUILD)/wrap_sync_as_jump,tbase_wrap,+script=tests/cases/wrap_sync_as_jump.txt)
	! python3 scripts/gate_sim.py judge --run $(WRAP_BUILD)/wrap_sync_as_jump --verdict BENCH
	grep -m 3 'BENCH ERROR.*unexpected latency' $(WRAP_BUILD)/wrap_sync_as_jump/sim.log
	@echo "pass: the bench failed on the results of a jump at the wrap"

# full buckets stamped on both sides of the wrap, met by a transmit after the next jump
bench-bucket-wrap:
	$(call wrap_sources,$(WRAP_BUILD)/bucket_wrap)
	$(call run_bench_alone,$(WRAP_BUILD)/bucket_wrap,bucket_wrap)
	python3 scripts/gate_sim.py judge --run $(WRAP_BUILD)/bucket_wrap --verdict BENCH

# Scan shift through every chain of a netlist, as the committed description describes them, and the
# same on a copy with one chain cut, which the run must catch. SCAN_NETLIST picks the netlist, such
# as the routed one, and SCAN_CHAINS the description, such as $(BUILD)/scan_chains.txt of the stitch.
SCAN_NETLIST ?= $(BUILD)/stitch.v
SCAN_CHAINS_DOC := doc/scan_chains$(if $(filter lsa,$(DESIGN)),,_$(DESIGN)).txt
SCAN_CHAINS ?= $(SCAN_CHAINS_DOC)
SCAN_THREADS ?= 4

.PHONY: scan-sim scan-sim-cut scan-wire test-scan-checks

scan-sim: $(SCAN_NETLIST)
	python3 scripts/scan_shift_sim.py --top $(TOP) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --out $(BUILD)/scan_sim --threads $(SCAN_THREADS)

scan-sim-cut: $(SCAN_NETLIST)
	python3 scripts/scan_shift_sim.py --top $(TOP) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --out $(BUILD)/scan_sim_cut --threads $(SCAN_THREADS) --case tests/cases/scan_chain_cut.txt

# stitching wire against the routed wire, with the chain checks
scan-wire: $(BUILD)/final.def
	python3 scripts/check_floorplan.py --def $< --config $(FLOW_CONFIG) --legal --routed

# the chain checks on good and bad layouts
test-scan-checks:
	python3 tests/test_scan_checks.py

# The lockup latch exceptions of the functional modes each reach a flop in the final layout, and
# a copy with the latch outputs cut must fail.
.PHONY: lockup-paths lockup-paths-cut

lockup-paths: $(BUILD)/final.def
	@$(foreach mode,func mbist,echo "lockup latch paths in mode $(mode)" && \
	    LSA_MODE=$(mode) $(call run_layout,flow/check_lockup_paths.tcl,lockup_paths_$(mode)) && \
	    grep -h 'lockup\|^  \|pass:' $(BUILD)/lockup_paths_$(mode).log &&) true

lockup-paths-cut: $(BUILD)/final.def
	@echo "lockup latch paths with the latch outputs cut, which must fail"
	! LSA_MODE=func LSA_CUT_LOCKUPS=1 $(call run_layout,flow/check_lockup_paths.tcl,lockup_paths_cut)
	@grep -h 'lockup step\|FLW-002' $(BUILD)/lockup_paths_cut.log
	@echo "pass: the cut latches were caught"

# Hand-off views of the final layout. VIEWS_LAYOUT names the layout folder, such as a saved copy
# of build/lsa, whose final.def, final.gds and final.v the views are built from. The views of lsa
# are in build/views and those of a derivative in a folder of its own, such as build/views_lsa16,
# each file named after the design.
VIEWS_LAYOUT ?= $(BUILD)
VIEWS := build/views$(if $(filter lsa,$(DESIGN)),,_$(DESIGN))
VIEWS_WORK := $(VIEWS)/work
VIEW := $(VIEWS)/$(TOP)
VIEWS_THREADS ?= 4
CORNERS := slow typical fast
VIEW_SPEFS := $(foreach corner,$(CORNERS),$(VIEW)_$(corner).spef)
VIEW_LIBS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEW)_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach mode,$(MODES),$(VIEW)_$(mode).sdc)
VIEW_SCAN_ENABLE := $(foreach corner,$(CORNERS),$(VIEWS_WORK)/scan_enable_$(corner).rpt)

# the final report of the layout repair, from after the repair where it ran
FLOW_REPORT = $(firstword $(wildcard $(VIEWS_LAYOUT)/eco_after_wns.rpt) $(VIEWS_LAYOUT)/eco_before_wns.rpt)

.PHONY: views views-check views-check-bad

views: $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_pg.v $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_SCAN_ENABLE)

# The layout folder is kept in a signature, so that views of another folder are rebuilt.
$(VIEWS_WORK)/layout.sig: FORCE
	@mkdir -p $(@D)
	@echo $(abspath $(VIEWS_LAYOUT)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEW).gds: $(VIEWS_LAYOUT)/final.gds $(VIEWS_LAYOUT)/final.def scripts/views_gds.py $(VIEWS_WORK)/layout.sig
	@echo "GDS with fill"
	python3 scripts/views_gds.py --def $(VIEWS_LAYOUT)/final.def --gds $< --top $(TOP) --out $@

$(VIEW).v: $(VIEWS_LAYOUT)/final.v $(VIEWS_WORK)/layout.sig
	cp $< $@

# abstract, netlist with supplies and parasitics
$(VIEWS_WORK)/layout.stamp: $(VIEWS_LAYOUT)/final.def flow/views_layout.tcl flow/views_setup.tcl $(LAYOUT_SETUP) \
    $(VIEWS_WORK)/layout.sig
	@echo "abstract, netlist with supplies and parasitics"
	$(call run_views,flow/views_layout.tcl,views_layout)
	@touch $@

$(VIEWS_WORK)/$(TOP)_abstract.lef $(VIEW)_pg.v $(VIEW_SPEFS): $(VIEWS_WORK)/layout.stamp ;

$(VIEW).lef: $(VIEWS_WORK)/$(TOP)_abstract.lef $(VIEWS_LAYOUT)/final.def scripts/views_lef.py \
    scripts/feed_points.py $(FLOW_CONFIG)
	@echo "abstract with the supply pins under the bumps"
	python3 scripts/views_lef.py --abstract $< --def $(VIEWS_LAYOUT)/final.def --config $(FLOW_CONFIG) \
	    --cell $(TOP) --out $@

# slack of the final layout by mode and corner, and each mode's constraints
$(VIEWS_WORK)/timing.stamp: $(VIEWS_LAYOUT)/final.def $(VIEW_SPEFS) flow/views_timing.tcl flow/views_setup.tcl \
    $(LAYOUT_SETUP)
	@echo "slack by mode and corner, and the constraints of each mode"
	$(call run_views,flow/views_timing.tcl,views_timing)
	@grep -h '^#\|^mode\|worst' $(VIEWS_WORK)/$(TOP)_slack.rpt
	@touch $@

MODEL_SDCS := $(foreach mode,$(MODES),$(VIEWS_WORK)/$(TOP)_model_$(mode).sdc)

$(VIEWS_WORK)/$(TOP)_slack.rpt $(MODEL_SDCS) $(VIEW_SDCS): $(VIEWS_WORK)/timing.stamp ;

# A model's stem is its mode and corner, such as scan_shift_fast. Each takes its supply voltage
# from the kit's sequential RVT library of its corner.
model_corner = $(lastword $(subst _, ,$(1)))
model_mode = $(patsubst %_$(call model_corner,$(1)),%,$(1))
corner_library = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(strip \
    $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF)))_nldm_220123.lib

# timing models, one mode and corner a session
$(VIEW)_%.lib: $(VIEW).v $(VIEW_SPEFS) $(VIEWS_WORK)/timing.stamp flow/views_model.tcl flow/views_setup.tcl \
    scripts/views_liberty.py
	@echo "timing model of $(call model_mode,$*) at the $(call model_corner,$*) corner"
	LSA_MODE=$(call model_mode,$*) LSA_CORNER=$(call model_corner,$*) $(call run_views,flow/views_model.tcl,views_model_$*)
	python3 scripts/views_liberty.py finish --model $(VIEWS_WORK)/$(TOP)_$*_written.lib --cell $(TOP) \
	    --cell-library $(call corner_library,$(call model_corner,$*)) --asynchronous rst_n trst_n:tck --out $@

# delay of the scan_en tree and the slack of its change, one corner a session
$(VIEWS_WORK)/scan_enable_%.rpt: $(VIEW).v $(VIEW)_%.spef $(VIEW)_scan_capture.sdc \
    flow/views_scan_enable.tcl flow/views_setup.tcl
	@echo "scan_en tree at the $* corner"
	LSA_CORNER=$* $(call run_views,flow/views_scan_enable.tcl,views_scan_enable_$*)
	@cat $@

# The views read back as integration reads them. The abstract and the functional models place the
# block in a small top. Every model must hold the pins and supplies of the abstract and the
# netlists, and a check or an arc for every port budget of its mode. The netlist, parasitics and
# constraints must give the final layout's slack of every mode and corner within 1 ps, and the
# models in the small top the flat boundary slack within the bound of scripts/compare_views_slack.py.
# Every supply pin of the netlist with supplies must be on its rail. Four copies of the abstract,
# one in each orientation and placed by the design's placement rule under a bump grid, must have
# every bump over supply pins of its own rail and a routing track through every signal pin.
VIEW_CHECKS := $(foreach corner,$(CORNERS),$(VIEWS_WORK)/check_$(corner).rpt)
MODEL_CHECKS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS_WORK)/model_$(mode)_$(corner).rpt))

$(VIEWS_WORK)/$(TOP)_top.v: $(VIEW).v scripts/views_top.py
	python3 scripts/views_top.py --netlist $< --module $(TOP) --out $@

# netlist, parasitics and constraints at one corner, with the boundary slack and the budgets of the top
$(VIEWS_WORK)/check_%.rpt: $(VIEW).v $(VIEW)_%.spef $(VIEW_SDCS) flow/check_views.tcl \
    flow/check_views_model_paths.tcl flow/views_setup.tcl
	@echo "netlist, parasitics and constraints at the $* corner"
	LSA_CORNER=$* LSA_CHECK=check_$* $(call run_views,flow/check_views.tcl,check_$*)
	@grep -h 'drivers without parasitics' $(VIEWS_WORK)/check_$*.log

# boundary slack through one model in the small top
$(VIEWS_WORK)/model_%.rpt: $(VIEW)_%.lib $(VIEWS_WORK)/$(TOP)_top.v $(VIEW_CHECKS) flow/check_views_model.tcl \
    flow/check_views_model_paths.tcl flow/views_setup.tcl
	@echo "model of $(call model_mode,$*) at the $(call model_corner,$*) corner in the small top"
	LSA_MODE=$(call model_mode,$*) LSA_CORNER=$(call model_corner,$*) LSA_TOP=$(VIEWS_WORK)/$(TOP)_top.v \
	    $(call run_views,flow/check_views_model.tcl,model_$*)

# The placement rule comes from the design's feed points and abstract. It takes a second, so it is
# derived again on every read-back.
PLACEMENT_RULE = python3 scripts/placement_rule.py --feeds $(FEEDS) --cell $(TOP) \
    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(VIEWS_WORK)/placement_rule.tcl: $(VIEW).lef scripts/placement_rule.py FORCE
	@echo "placement rule of $(TOP) from $(FEEDS) and its abstract"
	$(PLACEMENT_RULE) --lef $(VIEW).lef --out $@

# pins, supplies and budgets of the models
MODEL_READ_BACK = python3 scripts/views_liberty.py check --cell $(TOP) --modes $(MODES) --netlist $(VIEW).v \
    --pg-netlist $(VIEW)_pg.v --constraints $(VIEWS)

views-check: views $(VIEWS_WORK)/$(TOP)_top.v $(VIEW_CHECKS) $(MODEL_CHECKS) $(VIEWS_WORK)/placement_rule.tcl
	@echo "abstract and functional models in a small top"
	LSA_TOP=$(VIEWS_WORK)/$(TOP)_top.v $(call run_views,flow/check_views_macro.tcl,check_macro)
	@grep -h 'FLW-\|pins as the abstract\|clock-to-output' $(VIEWS_WORK)/check_macro.log
	@cat $(VIEWS_WORK)/check_macro.rpt
	@echo "models against the abstract, the netlists and the port budgets"
	$(MODEL_READ_BACK) --lef $(VIEW).lef --models $(VIEW_LIBS)
	@echo "netlist with supply pins"
	$(call run_views,flow/check_views_pg.tcl,check_pg)
	@grep -h 'supply pins' $(VIEWS_WORK)/check_pg.log
	@echo "four copies of the abstract under the chip's bumps and tracks"
	$(call run_views,flow/check_views_orient.tcl,check_orient)
	@grep -h '^chip bumps\|^rule of\|^u_\|^pass' $(VIEWS_WORK)/check_orient.log
	@echo "slack of the views against the final layout, and of the models against the flat timing"
	python3 scripts/compare_views_slack.py --reference $(VIEWS_WORK)/$(TOP)_slack.rpt --read-back $(VIEW_CHECKS) \
	    --flow-report $(FLOW_REPORT) --config $(FLOW_CONFIG) --boundary $(VIEW_CHECKS:.rpt=_boundary.rpt) \
	    --boundary-credit $(VIEW_CHECKS:.rpt=_boundary_credit.rpt) --models $(MODEL_CHECKS) \
	    --out $(VIEWS_WORK)/views_check.rpt

# The read-back must fail on copies of the views with one pin taken out of the abstract, with
# the clock nets taken out of the parasitics, with the clock uncertainty taken out of the
# functional constraints, with one check and one arc taken out of a model, with a model without
# its ground pin, with a netlist that leaves one supply pin open, with copies placed off the
# placement rule, and with one pin of the abstract narrowed to a wire, from which no placement
# rule may be derived either.
views-check-bad: views $(VIEWS_WORK)/$(TOP)_top.v $(VIEWS_WORK)/placement_rule.tcl
	@echo "read-back of an abstract without haddr[6], which must fail"
	python3 scripts/spoil_views.py --views $(VIEWS) --out $(VIEWS_WORK)/bad_lef --file $(TOP).lef --drop-pin 'haddr[6]'
	! LSA_TOP=$(VIEWS_WORK)/$(TOP)_top.v $(call run_views,flow/check_views_macro.tcl,check_macro_bad_lef,$(VIEWS_WORK)/bad_lef)
	@grep -h 'FLW-0072' $(VIEWS_WORK)/check_macro_bad_lef.log
	@echo "read-back of parasitics without the clock nets, which must fail"
	python3 scripts/spoil_views.py --views $(VIEWS) --out $(VIEWS_WORK)/bad_spef --file $(TOP)_slow.spef --drop-nets 'clknet_*'
	! LSA_CORNER=slow LSA_CHECK=check_bad_spef $(call run_views,flow/check_views.tcl,check_bad_spef,$(VIEWS_WORK)/bad_spef)
	@grep -h 'FLW-0065' $(VIEWS_WORK)/check_bad_spef.log
	@echo "read-back of functional constraints without clock uncertainty, which must fail"
	python3 scripts/spoil_views.py --views $(VIEWS) --out $(VIEWS_WORK)/bad_sdc --file $(TOP)_func.sdc \
	    --drop-command set_clock_uncertainty
	LSA_CORNER=slow LSA_CHECK=check_bad_sdc $(call run_views,flow/check_views.tcl,check_bad_sdc,$(VIEWS_WORK)/bad_sdc)
	! python3 scripts/compare_views_slack.py --reference $(VIEWS_WORK)/$(TOP)_slack.rpt \
	    --read-back $(VIEWS_WORK)/check_bad_sdc.rpt --corners slow > $(VIEWS_WORK)/check_bad_sdc.txt
	@grep -h 'FAIL func slow' $(VIEWS_WORK)/check_bad_sdc.txt | head -3
	@echo "read-back of a model without the setup check of haddr[0], which must fail"
	python3 scripts/spoil_views.py --views $(VIEWS) --out $(VIEWS_WORK)/bad_check --file $(TOP)_func_slow.lib \
	    --drop-timing 'haddr[0]:setup_rising'
	! $(MODEL_READ_BACK) --lef $(VIEW).lef --models $(VIEWS_WORK)/bad_check/$(TOP)_func_slow.lib \
	    > $(VIEWS_WORK)/bad_check.txt
	@grep -h 'FAIL' $(VIEWS_WORK)/bad_check.txt
	@echo "read-back of a model without the clock-to-output arcs of hrdata[0], which must fail"
	python3 scripts/spoil_views.py --views $(VIEWS) --out $(VIEWS_WORK)/bad_arc --file $(TOP)_mbist_fast.lib \
	    --drop-timing 'hrdata[0]:rising_edge'
	! $(MODEL_READ_BACK) --lef $(VIEW).lef --models $(VIEWS_WORK)/bad_arc/$(TOP)_mbist_fast.lib \
	    > $(VIEWS_WORK)/bad_arc.txt
	@grep -h 'FAIL' $(VIEWS_WORK)/bad_arc.txt
	@echo "read-back of a model without the pg_pin VSS, which must fail"
	python3 scripts/spoil_views.py --views $(VIEWS) --out $(VIEWS_WORK)/bad_pg_pin --file $(TOP)_scan_shift_typical.lib \
	    --drop-pg-pin VSS
	! $(MODEL_READ_BACK) --lef $(VIEW).lef --models $(VIEWS_WORK)/bad_pg_pin/$(TOP)_scan_shift_typical.lib \
	    > $(VIEWS_WORK)/bad_pg_pin.txt
	@grep -h 'FAIL' $(VIEWS_WORK)/bad_pg_pin.txt
	@echo "read-back of a netlist with one supply pin left open, which must fail"
	python3 scripts/spoil_views.py --views $(VIEWS) --out $(VIEWS_WORK)/bad_pg --file $(TOP)_pg.v --open-supply VDD
	! $(call run_views,flow/check_views_pg.tcl,check_pg_bad,$(VIEWS_WORK)/bad_pg)
	@grep -h 'FLW-0142' $(VIEWS_WORK)/check_pg_bad.log
	@echo "copy FN 50 um off the placement rule, which must fail"
	! LSA_OFF_RULE=FN $(call run_views,flow/check_views_orient.tcl,check_orient_bad_parity)
	@grep -h 'FLW-0131' $(VIEWS_WORK)/check_orient_bad_parity.log
	@echo "copy S at the offset of orientation N, which must fail"
	! LSA_OFF_RULE=S LSA_OFF_RULE_AS=N $(call run_views,flow/check_views_orient.tcl,check_orient_bad_offset)
	@grep -h 'FLW-0131' $(VIEWS_WORK)/check_orient_bad_offset.log
	@echo "abstract with tck narrowed to a wire, which must fail"
	python3 scripts/spoil_views.py --views $(VIEWS) --out $(VIEWS_WORK)/bad_track --file $(TOP).lef --narrow-pin 'tck:0.032'
	! $(call run_views,flow/check_views_orient.tcl,check_orient_bad_track,$(VIEWS_WORK)/bad_track)
	@grep -h 'FLW-0131' $(VIEWS_WORK)/check_orient_bad_track.log
	@echo "placement rule from the abstract with tck narrowed to a wire, which must fail"
	! $(PLACEMENT_RULE) --lef $(VIEWS_WORK)/bad_track/$(TOP).lef --out $(VIEWS_WORK)/bad_rule.tcl > $(VIEWS_WORK)/bad_rule.txt
	@grep -h 'FAIL' $(VIEWS_WORK)/bad_rule.txt
	@echo "pass: the read-back failed on each spoilt view"

clean:
	rm -rf $(BUILD)

# The whole sign-off of one design: the layout to GDS, the project's own checks on the final
# netlist and layout with the hand-off views and their read-back, the sign-off command on every
# check, and the hand-off GDS against the run's report.
.PHONY: signoff final-checks signoff-command

final-checks: $(BUILD)/final.gds
	$(MAKE) reset-x reset-x-lost-reset bist-sim bist-sim-stuck-bit GATE_NETLIST=$(BUILD)/final.v
	$(MAKE) scan-sim scan-sim-cut SCAN_NETLIST=$(BUILD)/final.v
	python3 scripts/check_vt.py $(BUILD)/final.def
	$(MAKE) scan-wire test-scan-checks feed-points-case
	$(MAKE) lockup-paths lockup-paths-cut
	$(MAKE) views
	$(MAKE) views-check views-check-bad

# SIGNOFF_ARGS passes options to the command, such as -j 6 --record. A whole run takes most of the
# machine's memory, so runs take a lock and never overlap, not even from two make sessions.
SIGNOFF_ARGS ?=

signoff-command:
	flock build/signoff.lock signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS)
	$(MAKE) handoff-check handoff-check-bad

# Without DESIGN, make signoff signs off both designs. Each builds its layout and runs its own checks
# beside the other, and then waits for the lock to run the sign-off command. A miss of one design
# leaves the other to go on, and make fails at the end.
SIGNOFF_DESIGNS := lsa lsa16
.PHONY: signoff-both $(SIGNOFF_DESIGNS:%=signoff-layout-%) $(SIGNOFF_DESIGNS:%=signoff-command-%)

ifeq ($(SIGNOFF_BOTH),yes)
signoff:
	$(MAKE) -j 2 -k signoff-both
else
signoff: final final-checks
	$(MAKE) signoff-command
endif

signoff-both: $(SIGNOFF_DESIGNS:%=signoff-command-%)

$(SIGNOFF_DESIGNS:%=signoff-layout-%): signoff-layout-%:
	$(MAKE) DESIGN=$* final final-checks

$(SIGNOFF_DESIGNS:%=signoff-command-%): signoff-command-%: signoff-layout-%
	$(MAKE) DESIGN=$* signoff-command

# The hand-off GDS must be the file whose checksum the sign-off run recorded for its DRC and LVS.
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
.PHONY: handoff-check handoff-check-bad

handoff-check:
	python3 scripts/check_handoff.py --report $(SIGNOFF_REPORT) --gds $(VIEW).gds --layout-gds $(BUILD)/final.gds

handoff-check-bad:
	@echo "hand-off check of the GDS with one byte added, which must fail"
	cp $(VIEW).gds $(VIEWS_WORK)/bad.gds
	printf '\0' >> $(VIEWS_WORK)/bad.gds
	! python3 scripts/check_handoff.py --report $(SIGNOFF_REPORT) --gds $(VIEWS_WORK)/bad.gds --layout-gds $(BUILD)/final.gds
	rm $(VIEWS_WORK)/bad.gds
	@echo "pass: the hand-off check failed on a changed GDS"

# small picture of the placed cells by unit, for the runs record
.PHONY: placement-picture
placement-picture: $(BUILD)/place_detail.def
	$(PYTHON_EXE) scripts/placement_image.py --def $< --out runs/place_detail.png

# Hand-off descriptions of the final layout. Each names the script and the layout that made it.
# SCAN_LAYOUT and PIN_LAYOUT pick a saved copy of the layout, or the LEF abstract for the pins.
.PHONY: scan-chains-doc pin-table

SCAN_LAYOUT ?= $(BUILD)/final.def
PIN_LAYOUT ?= $(BUILD)/final.def

scan-chains-doc: $(SCAN_LAYOUT)
	python3 scripts/scan_chains.py $< --design $(DESIGN) -o $(SCAN_CHAINS_DOC)

pin-table:
	python3 scripts/pin_table.py $(PIN_LAYOUT) --macro $(DESIGN) --into doc/integration.rst
