# ==============================================================================
#  Makefile    build targets of the vpd block
# ==============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c

TOP            ?= vpd
CYCLES_PER_RAY ?= 3
NUM_CORES      ?= 8
CORE_PERIOD    ?= 8.333

RTL_DIR        ?= rtl
FLOW_DIR       := flow
FLOW_BUILD     ?= build/flow
SDC_FILE       ?= constraints/vpd.sdc
PYTHON         ?= python3
OPENROAD       ?= openroad
YOSYS          ?= yosys
KLAYOUT        ?= klayout

export TOP CYCLES_PER_RAY NUM_CORES CORE_PERIOD RTL_DIR FLOW_DIR FLOW_BUILD SDC_FILE

# Abc hangs with a long TMPDIR.
export TMPDIR  := /tmp

.PHONY: all
all: route

# ==============================================================================
#  Flow
# ==============================================================================

STAMPS         := $(FLOW_BUILD)/stamps
LOGS           := $(FLOW_BUILD)/logs
STAMP          := $(PYTHON) $(FLOW_DIR)/stamp.py
RTL            := $(sort $(wildcard $(RTL_DIR)/*.sv))
COMMON         := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/extraction.tcl $(FLOW_BUILD)/tech/tech.tcl $(FLOW_BUILD)/tech/layer_rc.tcl \
                  $(wildcard $(FLOW_DIR)/layer_rc_fitted.tcl $(FLOW_DIR)/layer_rc_routed.tcl)
SDC_INPUTS     := $(sort $(wildcard $(dir $(SDC_FILE))*.sdc)) SDC_FILE=$(SDC_FILE)
RUN_ROAD        = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: tech synth floorplan pdn place cts grt route eco final gds flow-clean FORCE
FORCE:

tech:      $(FLOW_BUILD)/tech/tech.tcl
synth:     $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn:       $(FLOW_BUILD)/3_pdn.odb
place:     $(FLOW_BUILD)/4_place.odb
cts:       $(FLOW_BUILD)/5_cts.odb
grt:       $(FLOW_BUILD)/6_grt.odb
route:     $(FLOW_BUILD)/7_route.odb
eco:       $(FLOW_BUILD)/7_1_eco.odb
final:     $(FLOW_BUILD)/8_final.odb
gds:       $(FLOW_BUILD)/8_final.gds

# Each stage depends on a stamp that is rewritten only when the content of its
# inputs or settings changes, so a touched file alone never reruns a stage.
$(STAMPS)/%: FORCE
	@mkdir -p $(STAMPS) $(LOGS)
	@$(STAMP) $@ $(STAMP_INPUTS)

# ------------------------------------------------------------------------------
#  Technology set-up
# ------------------------------------------------------------------------------

$(STAMPS)/tech: STAMP_INPUTS = $(FLOW_DIR)/tech.py PDK_ROOT=$(PDK_ROOT)
$(FLOW_BUILD)/tech/tech.tcl $(FLOW_BUILD)/tech/layer_rc.tcl &: $(STAMPS)/tech
	$(PYTHON) $(FLOW_DIR)/tech.py $(FLOW_BUILD)/tech 2>&1 | tee $(LOGS)/0_tech.log

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

$(STAMPS)/synth: $(FLOW_BUILD)/tech/tech.tcl
$(STAMPS)/synth: STAMP_INPUTS = $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(FLOW_BUILD)/tech/tech.tcl $(RTL) \
                 TOP=$(TOP) CYCLES_PER_RAY=$(CYCLES_PER_RAY) CORE_PERIOD=$(CORE_PERIOD)
$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth
	$(YOSYS) -q -l $(LOGS)/1_synth.log -c $(FLOW_DIR)/synth.tcl

# ------------------------------------------------------------------------------
#  Physical stages
# ------------------------------------------------------------------------------

# OpenROAD reads its script as it runs, so an edit to a flow script during a
# stage stops that stage. Each stage runs its own copy of the scripts.
# stage_rule NAME, SCRIPT, CHECKPOINT, PREVIOUS, EXTRA INPUTS
define stage_rule
$(STAMPS)/$(1): $(4)
$(STAMPS)/$(1): STAMP_INPUTS = $(FLOW_DIR)/$(2).tcl $(COMMON) $(SDC_INPUTS) $(4) $(5) NUM_CORES=$(NUM_CORES) \
                REPAIR_MARGIN=$(call repair_margin,$(basename $(3)))
$(FLOW_BUILD)/$(3): $(STAMPS)/$(1)
	@rm -rf $(FLOW_BUILD)/scripts/$(1) && mkdir -p $(FLOW_BUILD)/scripts/$(1)
	@cp $(FLOW_DIR)/*.tcl $(FLOW_BUILD)/scripts/$(1)/
	FLOW_DIR=$(FLOW_BUILD)/scripts/$(1) REPAIR_MARGIN=$(call repair_margin,$(basename $(3))) \
	    $(RUN_ROAD) -log $(LOGS)/$(basename $(3)).log $(FLOW_BUILD)/scripts/$(1)/$(2).tcl
endef

# The setup margin that a checkpoint repairs to: its margin where positive,
# else zero (flow/common.tcl). Stages without a margin get none.
repair_margin = $(shell awk '$$1 == "$(1)" {print ($$2 > 0 ? $$2 : 0)}' $(FLOW_DIR)/stage_margins.txt)

$(eval $(call stage_rule,floorplan,floorplan,2_floorplan.odb,$(FLOW_BUILD)/1_synth.v,))
$(eval $(call stage_rule,pdn,pdn,3_pdn.odb,$(FLOW_BUILD)/2_floorplan.odb,$(FLOW_DIR)/scan.tcl))
$(eval $(call stage_rule,place,place,4_place.odb,$(FLOW_BUILD)/3_pdn.odb,$(FLOW_DIR)/scan.tcl))
$(eval $(call stage_rule,cts,cts,5_cts.odb,$(FLOW_BUILD)/4_place.odb,$(FLOW_DIR)/corners.tcl))
$(eval $(call stage_rule,grt,grt,6_grt.odb,$(FLOW_BUILD)/5_cts.odb,$(FLOW_DIR)/corners.tcl))
$(eval $(call stage_rule,route,route,7_route.odb,$(FLOW_BUILD)/6_grt.odb,$(FLOW_DIR)/corners.tcl))
$(eval $(call stage_rule,eco,eco,7_1_eco.odb,$(FLOW_BUILD)/7_route.odb,$(FLOW_DIR)/corners.tcl $(FLOW_DIR)/extract_db.tcl))
$(eval $(call stage_rule,final,final,8_final.odb,$(FLOW_BUILD)/7_1_eco.odb,$(FLOW_DIR)/corners.tcl))

$(STAMPS)/gds: $(FLOW_BUILD)/8_final.odb
$(STAMPS)/gds: STAMP_INPUTS = $(FLOW_DIR)/gds.py $(FLOW_BUILD)/tech/tech.tcl $(FLOW_BUILD)/8_final.odb $(FLOW_BUILD)/8_final.def TOP=$(TOP)
$(FLOW_BUILD)/8_final.gds: $(STAMPS)/gds
	$(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py -rd build=$(FLOW_BUILD) -rd top=$(TOP) 2>&1 | tee $(LOGS)/8_gds.log

flow-clean:
	rm -rf $(FLOW_BUILD)

# ==============================================================================
#  Hand-off views
# ==============================================================================

VIEWS          := $(FLOW_BUILD)/views
VIEW_CORNERS   := slow typ fast
VIEW_MODES     := func shift
VIEW_SPEF      := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEW_FILES     := $(TOP).gds $(TOP).lef $(TOP).v $(TOP).physical.v $(TOP).pins $(TOP).port_timing.txt \
                  $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
                  $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc)

.PHONY: views
views: $(VIEWS)/$(TOP).sha256

# Each session runs views.tcl on the final database for one corner (model,
# SPEF and port timing), one mode (SDC) or the abstract (LEF, netlists, pins).
# A corner session also reads its model as the chip does, with
# model_reading.tcl in sessions of its own.
# view_rule SESSION, OUTPUTS, EXTRA INPUTS
define view_rule
$(STAMPS)/views_$(1): $(FLOW_BUILD)/8_final.odb $(3)
$(STAMPS)/views_$(1): STAMP_INPUTS = $(FLOW_DIR)/views.tcl $(COMMON) $(SDC_INPUTS) $(FLOW_BUILD)/8_final.odb $(3) VIEW=$(1)
$(2) &: $(STAMPS)/views_$(1)
	@rm -rf $(FLOW_BUILD)/scripts/views_$(1) && mkdir -p $(FLOW_BUILD)/scripts/views_$(1)
	@cp $(FLOW_DIR)/*.tcl $(FLOW_BUILD)/scripts/views_$(1)/
	FLOW_DIR=$(FLOW_BUILD)/scripts/views_$(1) VIEW=$(1) \
	    $(RUN_ROAD) -log $(LOGS)/9_views_$(1).log $(FLOW_BUILD)/scripts/views_$(1)/views.tcl
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner),\
    $(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef $(VIEWS)/$(TOP)_$(corner).port_timing.txt,\
    $(FLOW_DIR)/model_reading.tcl)))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_rule,$(mode),$(VIEWS)/$(TOP)_$(mode).sdc,$(VIEW_SPEF))))
$(eval $(call view_rule,abstract,$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).physical.v $(VIEWS)/$(TOP).pins,))

$(VIEWS)/$(TOP).gds: $(FLOW_BUILD)/8_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# One table of all corners, under the first corner's header
$(VIEWS)/$(TOP).port_timing.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).port_timing.txt)
	{ head -n 2 $<; for part in $^; do tail -n +3 $$part; done; } > $@

$(VIEWS)/$(TOP).sha256: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	cd $(VIEWS) && sha256sum ../8_final.odb $(VIEW_FILES) > $(notdir $@)
	@ls -l $(addprefix $(VIEWS)/,$(VIEW_FILES))

# ==============================================================================
#  Verification and sign-off
# ==============================================================================

SIGNOFF_BUILD  ?= build/signoff

.PHONY: model test signoff

# Regenerate the bench cases from the reference model
model:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The README's test command
test: ci

# ------------------------------------------------------------------------------
#  Scan shift and four-state checks
# ------------------------------------------------------------------------------

DFT_BUILD      ?= build/dft
SCAN_DB        ?= $(FLOW_BUILD)/4_place.odb
SCAN_RUN       := scripts/scan_shift/run.sh
FOUR_STATE_RUN := scripts/four_state/run.sh
FAULTY_RTL     := $(DFT_BUILD)/four_state/out_flags_rtl

.PHONY: check-scan check-scan-cases check-scan-open-chain check-scan-hold-gate check-scan-off-chain
.PHONY: check-four-state check-four-state-case

check-scan: $(SCAN_DB)
	$(SCAN_RUN) $(SCAN_DB) $(DFT_BUILD)/scan/$(basename $(notdir $(SCAN_DB)))

check-scan-cases: check-scan-open-chain check-scan-hold-gate check-scan-off-chain

# The check must reject chain 3 opened at its middle flop.
check-scan-open-chain: $(SCAN_DB)
	@mkdir -p $(DFT_BUILD)
	@if $(SCAN_RUN) $(SCAN_DB) $(DFT_BUILD)/scan/open_chain open-chain=3 > $(DFT_BUILD)/scan_open_chain.log 2>&1; then \
	    echo "scan check passed a netlist with chain 3 open"; exit 1; fi
	@grep -q '^FAIL  trace  chain 3 is tied to a constant' $(DFT_BUILD)/scan_open_chain.log || \
	    { echo "scan check failed the open chain for another reason"; cat $(DFT_BUILD)/scan_open_chain.log; exit 1; }
	@echo "scan check rejects chain 3 opened at its middle flop"

# The check must reject a clock gate whose test enable is tied low.
check-scan-hold-gate: $(SCAN_DB)
	@mkdir -p $(DFT_BUILD)
	@if $(SCAN_RUN) $(SCAN_DB) $(DFT_BUILD)/scan/hold_gate hold-gate > $(DFT_BUILD)/scan_hold_gate.log 2>&1; then \
	    echo "scan check passed a netlist with a clock gate closed in shift"; exit 1; fi
	@grep -q '^FAIL  shift  chain [0-7] cycle' $(DFT_BUILD)/scan_hold_gate.log || \
	    { echo "scan check failed the closed clock gate for another reason"; cat $(DFT_BUILD)/scan_hold_gate.log; exit 1; }
	@echo "scan check rejects a clock gate closed in shift"

# The check must reject a functional flop left off its chain, which it would
# otherwise pass over as a spare.
check-scan-off-chain: $(SCAN_DB)
	@mkdir -p $(DFT_BUILD)
	@if $(SCAN_RUN) $(SCAN_DB) $(DFT_BUILD)/scan/off_chain off-chain=2 > $(DFT_BUILD)/scan_off_chain.log 2>&1; then \
	    echo "scan check passed a netlist with a flop off chain 2"; exit 1; fi
	@grep -q '^FAIL  trace  .* is on no chain' $(DFT_BUILD)/scan_off_chain.log || \
	    { echo "scan check failed the flop off chain 2 for another reason"; cat $(DFT_BUILD)/scan_off_chain.log; exit 1; }
	@echo "scan check rejects a functional flop left off chain 2"

check-four-state: $(RTL)
	$(FOUR_STATE_RUN) $(RTL_DIR) $(DFT_BUILD)/four_state/rtl

# The check must reject stream_out without the reset of out_flags.
check-four-state-case: $(RTL) tests/cases/four_state_out_flags.sed
	@rm -rf $(FAULTY_RTL)
	@mkdir -p $(FAULTY_RTL)
	@cp $(RTL) $(FAULTY_RTL)/
	@sed -i -f tests/cases/four_state_out_flags.sed $(FAULTY_RTL)/stream_out.sv
	@if cmp -s $(RTL_DIR)/stream_out.sv $(FAULTY_RTL)/stream_out.sv; then \
	    echo "tests/cases/four_state_out_flags.sed no longer matches $(RTL_DIR)/stream_out.sv"; exit 1; fi
	@if $(FOUR_STATE_RUN) $(FAULTY_RTL) $(DFT_BUILD)/four_state/out_flags > $(DFT_BUILD)/four_state_out_flags.log 2>&1; then \
	    echo "four-state check passed stream_out without the reset of out_flags"; exit 1; fi
	@grep -q '^FAIL  four_state  out_flags is x' $(DFT_BUILD)/four_state_out_flags.log || \
	    { echo "four-state check failed for another reason"; cat $(DFT_BUILD)/four_state_out_flags.log; exit 1; }
	@echo "four-state check rejects stream_out without the reset of out_flags"

# ------------------------------------------------------------------------------
#  Node bench: ring requests against short core resets
# ------------------------------------------------------------------------------

VERILATOR      ?= verilator
NODE_BUILD     ?= build/node
NODE_BENCH     := tb/ring_node_reset_tb.sv tb/clock_gate_model.sv tb/sync2_model.sv
NODE_RTL       := $(RTL_DIR)/reset_sync.sv $(RTL_DIR)/event_counter.sv
# seeds and ring_clk periods: the rated 40 ns, and a slower ring
NODE_RUNS      := +seed=1,+trials=10000 +seed=2,+trials=10000 +seed=3,+trials=10000,+ring_ns=100 \
                  +seed=4,+trials=10000,+ring_ns=33.3
NODE_CASES     := ring_node_ready_on_request_low ring_node_tag_free

.PHONY: check-ring-reset check-ring-reset-case

NODE_VERILATE   = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ring_node_reset_tb

check-ring-reset: $(NODE_BENCH) $(NODE_RTL) $(RTL_DIR)/ring_node.sv
	@rm -rf $(NODE_BUILD)/rtl && mkdir -p $(NODE_BUILD)/rtl
	@$(NODE_VERILATE) -Mdir $(NODE_BUILD)/rtl/obj $(NODE_BENCH) $(NODE_RTL) $(RTL_DIR)/ring_node.sv \
	    > $(NODE_BUILD)/rtl/build.log 2>&1 || { cat $(NODE_BUILD)/rtl/build.log; exit 1; }
	@for run in $(NODE_RUNS); do \
	    $(NODE_BUILD)/rtl/obj/Vring_node_reset_tb $$(echo $$run | tr ',' ' ') > $(NODE_BUILD)/rtl/run.log 2>&1; \
	    grep -v '^- ' $(NODE_BUILD)/rtl/run.log; \
	    grep -v '^- ' $(NODE_BUILD)/rtl/run.log | tail -n 1 | grep -q '^NODE BENCH PASS$$' || \
	        { echo "FAIL  node bench $$run"; exit 1; }; \
	done
	@echo "PASS  node bench, $(words $(NODE_RUNS)) runs"

# The node bench must reject the ring node with each change of tests/cases/NAME.sed:
# ring_node_ready_on_request_low sets core_ready as soon as the request line is seen low
# (the node before the reset tag); ring_node_tag_free lets the tag toggle in each cycle
# of the reset instead of taking the inverse of the echo.
check-ring-reset-case: $(NODE_BENCH) $(NODE_RTL) $(RTL_DIR)/ring_node.sv $(foreach case,$(NODE_CASES),tests/cases/$(case).sed)
	@for case in $(NODE_CASES); do \
	    rm -rf $(NODE_BUILD)/$$case && mkdir -p $(NODE_BUILD)/$$case; \
	    sed -f tests/cases/$$case.sed $(RTL_DIR)/ring_node.sv > $(NODE_BUILD)/$$case/ring_node.sv; \
	    if cmp -s $(RTL_DIR)/ring_node.sv $(NODE_BUILD)/$$case/ring_node.sv; then \
	        echo "tests/cases/$$case.sed no longer matches $(RTL_DIR)/ring_node.sv"; exit 1; fi; \
	    $(NODE_VERILATE) -Mdir $(NODE_BUILD)/$$case/obj $(NODE_BENCH) $(NODE_RTL) $(NODE_BUILD)/$$case/ring_node.sv \
	        > $(NODE_BUILD)/$$case/build.log 2>&1 || { cat $(NODE_BUILD)/$$case/build.log; exit 1; }; \
	    $(NODE_BUILD)/$$case/obj/Vring_node_reset_tb +seed=1 +trials=10000 > $(NODE_BUILD)/$$case/run.log 2>&1; \
	    if grep -q '^NODE BENCH PASS$$' $(NODE_BUILD)/$$case/run.log; then \
	        echo "node bench passed the ring node of tests/cases/$$case.sed"; exit 1; fi; \
	    grep -q 'reported not accepted, yet carried out' $(NODE_BUILD)/$$case/run.log || \
	        { echo "node bench failed tests/cases/$$case.sed for another reason"; cat $(NODE_BUILD)/$$case/run.log; exit 1; }; \
	    echo "node bench rejects the ring node of tests/cases/$$case.sed"; \
	done


# ------------------------------------------------------------------------------
#  RC fit, correlation and stage margins
# ------------------------------------------------------------------------------

RC_BUILD       ?= build/rc
RC_ROAD         = $(OPENROAD) -no_init -no_splash -exit -threads 4
FINAL_DB       := $(FLOW_BUILD)/8_final.odb
FINAL_SPEF     := $(RC_BUILD)/8_final.nom.spef $(RC_BUILD)/8_final.slow.spef $(RC_BUILD)/8_final.fast.spef
RC_TABLE       ?= $(FLOW_DIR)/layer_rc_routed.tcl
STAGE_TABLES   ?= $(FLOW_BUILD)/tech/layer_rc.tcl $(wildcard $(FLOW_DIR)/layer_rc_fitted.tcl)
CHECKPOINTS    := 1_synth 4_place 5_cts 6_grt
RC_SCRIPTS     := scripts/rc/common.tcl flow/extraction.tcl
SIGNOFF_OUT    ?= $(SIGNOFF_BUILD)/vpd
SIGNOFF_SPEF   ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef

export RC_BUILD

.PHONY: rc-extract rc-fit rc-correlation stage-margins implementation-report rc-cases \
        $(foreach stage,$(CHECKPOINTS),stage-margin-$(stage))

$(FINAL_SPEF) &: $(FINAL_DB) scripts/rc/extract.tcl $(RC_SCRIPTS)
	DATABASE=$(FINAL_DB) $(RC_ROAD) scripts/rc/extract.tcl

# The fit and the correlation read the sign-off command's own slow-corner
# parasitics. The fitted table goes to RC_BUILD, and is copied into the flow
# by running the fit with RC_TABLE=$(FLOW_DIR)/layer_rc_fitted.tcl.
$(SIGNOFF_SPEF):
	@echo "rc: no sign-off parasitics at $@. Run sign-off with --out $(SIGNOFF_OUT), or set SIGNOFF_OUT to its out folder."
	@exit 1

$(RC_BUILD)/layer_rc_fitted.tcl: $(SIGNOFF_SPEF) scripts/rc/fit.tcl $(RC_SCRIPTS)
	DATABASE=$(FINAL_DB) SPEF=$(SIGNOFF_SPEF) RC_TABLE=$@ $(RC_ROAD) scripts/rc/fit.tcl

rc-extract: $(FINAL_SPEF)
rc-fit: $(RC_BUILD)/layer_rc_fitted.tcl

rc-correlation: $(RC_TABLE) $(SIGNOFF_SPEF)
	DATABASE=$(FINAL_DB) SPEF=$(SIGNOFF_SPEF) RC_TABLE=$(RC_TABLE) $(RC_ROAD) scripts/rc/correlation.tcl

# Each checkpoint is timed in a session of its own. The loss is counted to
# the sign-off command's own setup WNS, read from SIGNOFF_OUT/report.json.
stage-margin-1_synth: $(FLOW_BUILD)/1_synth.v
stage-margin-4_place: $(FLOW_BUILD)/4_place.odb
stage-margin-5_cts:   $(FLOW_BUILD)/5_cts.odb
stage-margin-6_grt:   $(FLOW_BUILD)/6_grt.odb
$(foreach stage,$(CHECKPOINTS),stage-margin-$(stage)):
	STAGE=$(@:stage-margin-%=%) RC_TABLES="$(STAGE_TABLES) $(if $(filter stage-margin-6_grt,$@),$(FLOW_DIR)/layer_rc_routed.tcl)" \
	    $(RC_ROAD) scripts/stage_margins.tcl

$(SIGNOFF_OUT)/report.json:
	@echo "stage-margins: no sign-off report at $@. Run sign-off with --out $(SIGNOFF_OUT), or set SIGNOFF_OUT to its out folder."
	@exit 1

stage-margins: $(SIGNOFF_OUT)/report.json $(foreach stage,$(CHECKPOINTS),stage-margin-$(stage))
	SIGNOFF_OUT=$(SIGNOFF_OUT) $(RC_ROAD) scripts/stage_margins_table.tcl

implementation-report: $(SIGNOFF_OUT)/report.json
	DATABASE=$(FINAL_DB) SIGNOFF_OUT=$(SIGNOFF_OUT) $(RC_ROAD) scripts/implementation_report.tcl

# The clock power by part of the tree, on sign-off's workload activity and
# typical parasitics, against sign-off's own clock figure.
.PHONY: clock-power hold-cells views-timing
clock-power: $(SIGNOFF_OUT)/report.json
	DATABASE=$(FINAL_DB) SIGNOFF_OUT=$(SIGNOFF_OUT) $(RC_ROAD) scripts/clock_power.tcl

# The workload-rise check must reject a rise above 1.0 mW: against a release
# 1.3 figure of 30.0 mW, in place of its 31.3167, every recorded run of the
# spares (about 32.4 mW) rises by over 2 mW.
CLOCK_POWER_CASES := build/clock_power_cases

.PHONY: clock-power-case
clock-power-case: $(SIGNOFF_OUT)/report.json
	@rm -rf $(CLOCK_POWER_CASES) && mkdir -p $(CLOCK_POWER_CASES)
	@if POWER_REFERENCE=30.0 RC_BUILD=$(CLOCK_POWER_CASES) DATABASE=$(FINAL_DB) SIGNOFF_OUT=$(SIGNOFF_OUT) \
	    $(RC_ROAD) scripts/clock_power.tcl > $(CLOCK_POWER_CASES)/rise.log 2>&1; then \
	    echo "clock-power passed a workload power over 2 mW above its reference"; exit 1; fi
	@grep -q '^FAIL  workload_rise  .* mW over release 1.3.s 30.0000 mW' $(CLOCK_POWER_CASES)/rise.log || \
	    { echo "clock-power failed the raised workload power for another reason"; tail -12 $(CLOCK_POWER_CASES)/rise.log; exit 1; }
	@echo "clock-power rejects a workload power more than 1.0 mW above its reference"

hold-cells: $(SIGNOFF_OUT)/report.json
	DATABASE=$(FINAL_DB) SIGNOFF_OUT=$(SIGNOFF_OUT) $(RC_ROAD) scripts/hold_cells_report.tcl

views-timing: $(SIGNOFF_OUT)/report.json
	SIGNOFF_OUT=$(SIGNOFF_OUT) $(TCLSH) scripts/views_timing.tcl

# The Liberty check must reject a slow model whose out_valid arc is 0.1 ns
# late.
VIEWS_CASES    := build/views_timing_cases
LATE_MODEL     := $(VIEWS_CASES)/models/$(TOP)_slow.lib

.PHONY: views-timing-case
views-timing-case: $(SIGNOFF_OUT)/report.json $(VIEWS)/$(TOP)_slow.lib tests/cases/liberty_out_valid_late.awk
	@rm -rf $(VIEWS_CASES) && mkdir -p $(dir $(LATE_MODEL))
	@awk -f tests/cases/liberty_out_valid_late.awk $(VIEWS)/$(TOP)_slow.lib > $(LATE_MODEL)
	@if [ "$$(diff $(VIEWS)/$(TOP)_slow.lib $(LATE_MODEL) | grep -c '^>')" != 2 ]; then \
	    echo "tests/cases/liberty_out_valid_late.awk no longer shifts the two out_valid tables"; exit 1; fi
	@if SIGNOFF_OUT=$(SIGNOFF_OUT) MODELS=$(dir $(LATE_MODEL)) VIEWS_TIMING=$(VIEWS_CASES)/results \
	    VIEWS_CORNERS=slow VIEWS_MODES=func $(TCLSH) scripts/views_timing.tcl > $(VIEWS_CASES)/out_valid_late.log 2>&1; then \
	    echo "views-timing passed a block Liberty with out_valid 0.1 ns late"; exit 1; fi
	@grep -q '^FAIL  liberty      func slow out_\* late  *+[0-9.]* ps at out_valid,' $(VIEWS_CASES)/out_valid_late.log || \
	    { echo "views-timing failed the late out_valid for another reason"; cat $(VIEWS_CASES)/out_valid_late.log; exit 1; }
	@echo "views-timing rejects a block Liberty with out_valid 0.1 ns late"

# A known residual must stand only while the kit's cell Liberty alone gives
# it: with the kit's swap figures made equal to sign-off's, the ring_in_*
# setup residual at slow must fail. It reads the last views-timing results.
VIEWS_RESULTS  := build/views_timing
SWAP_CASE      := $(VIEWS_CASES)/swap

.PHONY: views-timing-swap-case
views-timing-swap-case: $(VIEWS_RESULTS)/views_timing.txt
	@rm -rf $(SWAP_CASE) && mkdir -p $(SWAP_CASE)
	@cp $(VIEWS_RESULTS)/views_*_slow.txt $(VIEWS_RESULTS)/views_swap_slow_*.txt $(SWAP_CASE)/
	@cp $(SWAP_CASE)/views_swap_slow_signoff.txt $(SWAP_CASE)/views_swap_slow_kit.txt
	@if VIEWS_CORNERS=slow VIEWS_MODES=func $(PYTHON) scripts/doc/views_compare.py $(VIEWS) $(SIGNOFF_OUT) $(SWAP_CASE) \
	    > $(SWAP_CASE)/swap.log 2>&1; then \
	    echo "views-timing passed the ring_in_* residual with no difference between the two Liberty files"; exit 1; fi
	@grep -q "^FAIL  liberty      func slow ring_in_\* setup .*kit's cell Liberty alone gives +0.0 ps" $(SWAP_CASE)/swap.log || \
	    { echo "views-timing failed the swap case for another reason"; cat $(SWAP_CASE)/swap.log; exit 1; }
	@echo "views-timing rejects a known residual that the kit's cell Liberty does not give"

# The spare cells of the final database against those of placement
.PHONY: spare-report spare-report-cases
spare-report:
	DATABASE=$(FINAL_DB) REFERENCE=$(FLOW_BUILD)/4_place.odb $(RC_ROAD) scripts/spare_report.tcl

# The README's picture, with the spare groups of the spare report's listing
.PHONY: layout-picture
layout-picture:
	$(KLAYOUT) -zz -r scripts/doc/layout_picture.py -rd gds=$(FLOW_BUILD)/8_final.gds \
	    -rd listing=$(RC_BUILD)/spare_report_8_final.cells.txt -rd tech=$(FLOW_BUILD)/tech/tech.tcl -rd picture=runs/layout.png

# Each script must reject its bad input, and for the stated reason.
RC_CASES       := $(RC_BUILD)/cases

define rc_case
	@mkdir -p $(RC_CASES)
	@if $(2) > $(RC_CASES)/$(1).log 2>&1; then echo "$(1): the script passed its bad input"; exit 1; fi
	@grep -q '$(3)' $(RC_CASES)/$(1).log || { echo "$(1): the script failed for another reason"; cat $(RC_CASES)/$(1).log; exit 1; }
	@echo "$(1): rejected as expected"
endef

rc-cases: $(FLOW_BUILD)/4_place.odb $(FINAL_DB)
	$(call rc_case,extract_unrouted,DATABASE=$(FLOW_BUILD)/4_place.odb $(RC_ROAD) scripts/rc/extract.tcl,^FAIL  routing .*holds no detailed routing)
	$(call rc_case,fit_unrouted,DATABASE=$(FLOW_BUILD)/4_place.odb $(RC_ROAD) scripts/rc/fit.tcl,^FAIL  routing .*holds no detailed routing)
	$(call rc_case,fit_nominal_spef,SPEF=tests/cases/nominal_header.spef $(RC_ROAD) scripts/rc/fit.tcl,^FAIL  calibration .*needs the slow corner)
	$(call rc_case,breakdown_unrouted,DATABASE=$(FLOW_BUILD)/4_place.odb $(RC_ROAD) scripts/rc/breakdown.tcl,^FAIL  routing .*holds no detailed routing)
	$(call rc_case,correlation_units,RC_TABLE=tests/cases/layer_rc_ohm_ff.tcl $(RC_ROAD) scripts/rc/correlation.tcl,^FAIL  table .*Metal1 resistance 0.84375 is outside)
	$(call rc_case,margins_no_cts,STAGE_RESULTS=tests/cases/stage_margins_no_cts $(RC_ROAD) scripts/stage_margins_table.tcl,^FAIL  5_cts .*no result at)
	$(call rc_case,margins_below_loss,MARGINS=tests/cases/stage_margins_below_loss.txt $(RC_ROAD) scripts/stage_margins_table.tcl,^FAIL  4_place .*margin of -0.500)
	$(call rc_case,margins_other_run,STAGE_RESULTS=tests/cases/stage_margins_other_run SIGNOFF_OUT=tests/cases/signoff_open $(RC_ROAD) scripts/stage_margins_table.tcl,^FAIL  signoff .*was not made from)
	$(call rc_case,implementation_no_tree,DATABASE=$(FLOW_BUILD)/4_place.odb $(RC_ROAD) scripts/implementation_report.tcl,^FAIL  tree .*holds no clock tree)

# Each bad database is written from the final one by its script in tests/cases.
spare_case      = DATABASE=$(FINAL_DB) OUT=$(RC_CASES)/$(1).odb $(RC_ROAD) tests/cases/$(1).tcl > $(RC_CASES)/$(1)_make.log 2>&1 || \
                  { cat $(RC_CASES)/$(1)_make.log; exit 1; }

spare-report-cases:
	@mkdir -p $(RC_CASES)
	@$(call spare_case,spare_group_removed)
	$(call rc_case,spare_group_removed,DATABASE=$(RC_CASES)/spare_group_removed.odb REFERENCE=$(FLOW_BUILD)/4_place.odb $(RC_ROAD) scripts/spare_report.tcl,^FAIL  missing  *[1-9][0-9]* of [0-9]* spares of the reference missing)
	@$(call spare_case,spare_output_loaded)
	$(call rc_case,spare_output_loaded,DATABASE=$(RC_CASES)/spare_output_loaded.odb REFERENCE=$(FLOW_BUILD)/4_place.odb $(RC_ROAD) scripts/spare_report.tcl,^FAIL  outputs .*/Y is loaded on its output)

# ------------------------------------------------------------------------------
#  Repeatability of the final and GDS stages
# ------------------------------------------------------------------------------

REPEAT_BUILD   ?= build/repeat
REPEAT_FILES   := 8_final.odb 8_final.def 8_final.v 8_final.gds
REPEAT_CHECK   := $(PYTHON) scripts/repeat_check.py

.PHONY: repeat-check repeat-check-case

# Each build starts from a copy of the routed database and the technology
# set-up. The -o options keep the sub-make from rebuilding any stage before
# final, whose stamps are not in the copy.
# repeat_build FOLDER
define repeat_build
	@test -s $(FLOW_BUILD)/7_1_eco.odb -a -s $(FLOW_BUILD)/tech/tech.tcl -a -s $(FLOW_BUILD)/tech/layer_rc.tcl || \
	    { echo "repeat: no routed database or technology set-up in $(FLOW_BUILD)"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(FLOW_BUILD)/tech $(FLOW_BUILD)/7_1_eco.odb $(1)/
	start=$$(date +%s) && \
	    $(MAKE) --no-print-directory FLOW_BUILD=$(1) -o $(1)/7_1_eco.odb -o $(1)/tech/tech.tcl -o $(1)/tech/layer_rc.tcl gds && \
	    echo "repeat: $(1) built in $$(( $$(date +%s) - start )) s"
endef

# Two builds of final and GDS from one routed database must give the same
# bytes. The flow's own folder is reported beside them and fails nothing.
repeat-check:
	$(call repeat_build,$(REPEAT_BUILD)/first)
	$(call repeat_build,$(REPEAT_BUILD)/second)
	$(REPEAT_CHECK) $(REPEAT_BUILD)/first $(REPEAT_BUILD)/second --reference $(FLOW_BUILD) $(REPEAT_FILES) \
	    | tee $(REPEAT_BUILD)/repeat_check.txt

# The check must reject a DEF with one byte changed.
repeat-check-case: repeat-check tests/cases/repeat_def_byte.sed
	@rm -rf $(REPEAT_BUILD)/case && mkdir -p $(REPEAT_BUILD)/case
	@cp -l $(addprefix $(REPEAT_BUILD)/first/,$(REPEAT_FILES)) $(REPEAT_BUILD)/case/
	@sed -i -f tests/cases/repeat_def_byte.sed $(REPEAT_BUILD)/case/8_final.def
	@if cmp -s $(REPEAT_BUILD)/first/8_final.def $(REPEAT_BUILD)/case/8_final.def; then \
	    echo "tests/cases/repeat_def_byte.sed no longer matches 8_final.def"; exit 1; fi
	@if $(REPEAT_CHECK) $(REPEAT_BUILD)/first $(REPEAT_BUILD)/case $(REPEAT_FILES) > $(REPEAT_BUILD)/case.log 2>&1; then \
	    echo "repeat check passed a DEF with one byte changed"; exit 1; fi
	@grep -q '^8_final.def .* DIFFERS' $(REPEAT_BUILD)/case.log && \
	 grep -q '^FAIL  repeat  1 of 4 files differ' $(REPEAT_BUILD)/case.log || \
	    { echo "repeat check failed the changed DEF for another reason"; cat $(REPEAT_BUILD)/case.log; exit 1; }
	@cat $(REPEAT_BUILD)/case.log
	@echo "repeat check rejects a DEF with one byte changed"

# ------------------------------------------------------------------------------
#  Kit Liberty
# ------------------------------------------------------------------------------

# Sign-off reads the ORFS platform's Liberty (standard cells 0.1.3), and the
# kit holds a later characterization (0.1.4), 2 to 5% slower. Sign-off's slack
# check is run again with the kit's standard-cell and SRAM Liberty at every
# corner and in both modes, on its own extraction of the same database.
KIT_OUT        ?= $(SIGNOFF_BUILD)/kit
KIT_LIBERTY    := -D cell_liberty='$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib' \
                  -D sram_liberty='$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib'

.PHONY: kit-liberty
kit-liberty:
	$(SIGNOFF) run signoff/vpd.toml -D build=$(FLOW_BUILD) $(KIT_LIBERTY) --only slack --out $(KIT_OUT)

# ------------------------------------------------------------------------------
#  Full sign-off
# ------------------------------------------------------------------------------

# Rebuilds every stage to GDS and the hand-off views, then runs the sign-off
# command and the own scripts on the final database. Each step runs even when
# an earlier one fails, so that one pass gives every figure. The summary then
# fails the target unless the verdict is SIGNOFF PASS and every own script
# passes with nothing open.
SIGNOFF_STEPS  := $(SIGNOFF_BUILD)/steps
SIGNOFF_CASES  := $(SIGNOFF_BUILD)/cases
OWN_CHECKS     := kit-liberty check-scan check-four-state rc-correlation stage-margins implementation-report \
                  clock-power hold-cells spare-report views-timing
TCLSH          ?= tclsh

.PHONY: signoff-summary-case

# signoff_step NAME, COMMAND
define signoff_step
	$(2) 2>&1 | tee $(SIGNOFF_STEPS)/$(1).log; echo "exit $$?" >> $(SIGNOFF_STEPS)/$(1).log
endef

signoff: gds views
	@rm -rf $(SIGNOFF_STEPS) && mkdir -p $(SIGNOFF_STEPS)
	$(call signoff_step,signoff,$(SIGNOFF) run signoff/vpd.toml --out $(SIGNOFF_OUT))
	$(call signoff_step,kit-liberty,$(MAKE) kit-liberty)
	$(call signoff_step,check-scan,$(MAKE) check-scan SCAN_DB=$(FLOW_BUILD)/8_final.odb)
	$(call signoff_step,check-four-state,$(MAKE) check-four-state)
	$(call signoff_step,rc-correlation,$(MAKE) rc-correlation)
	$(call signoff_step,stage-margins,$(MAKE) stage-margins)
	$(call signoff_step,implementation-report,$(MAKE) implementation-report)
	$(call signoff_step,clock-power,$(MAKE) clock-power)
	$(call signoff_step,hold-cells,$(MAKE) hold-cells)
	$(call signoff_step,spare-report,$(MAKE) spare-report)
	$(call signoff_step,views-timing,$(MAKE) views-timing)
	@$(TCLSH) scripts/signoff_summary.tcl $(SIGNOFF_OUT) $(SIGNOFF_STEPS) $(OWN_CHECKS)

# The summary must refuse a pass whose verdict is SIGNOFF OPEN, even with
# every own script passing.
signoff-summary-case:
	@mkdir -p $(SIGNOFF_CASES)
	@if $(TCLSH) scripts/signoff_summary.tcl tests/cases/signoff_open tests/cases/signoff_open $(OWN_CHECKS) \
	    > $(SIGNOFF_CASES)/signoff_open.log 2>&1; then \
	    echo "signoff_summary passed tests/cases/signoff_open (SIGNOFF OPEN)"; exit 1; fi
	@grep -q '^signoff  .* OPEN  *SIGNOFF OPEN in tests/cases/signoff_open/report.json' $(SIGNOFF_CASES)/signoff_open.log && \
	 grep -q 'not signed off, 1 of 11 steps short of PASS' $(SIGNOFF_CASES)/signoff_open.log || \
	    { echo "signoff_summary failed tests/cases/signoff_open for another reason"; cat $(SIGNOFF_CASES)/signoff_open.log; exit 1; }
	@echo "signoff_summary rejects tests/cases/signoff_open (SIGNOFF OPEN)"

# ==============================================================================
#  Continuous integration
# ==============================================================================

CI_BUILD       ?= build/ci
SIGNOFF        ?= signoff
PLACED_DB      := $(FLOW_BUILD)/4_place.odb
FLOORPLAN_DB   := $(FLOW_BUILD)/2_floorplan.odb

.PHONY: ci ci-sources ci-early check-floorplan check-floorplan-case check-floorplan-off-chain

ci: ci-sources signoff-summary-case check-four-state check-four-state-case check-ring-reset check-ring-reset-case \
    place ci-early check-floorplan-case \
    check-floorplan-off-chain check-floorplan check-scan check-scan-cases

ci-sources:
	$(SIGNOFF) run signoff/vpd.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/sources

ci-early: place
	$(SIGNOFF) run signoff/vpd.toml --early $(PLACED_DB) --out $(CI_BUILD)/early

check-floorplan: place
	PLACED=$(PLACED_DB) FLOORPLAN=$(FLOORPLAN_DB) FLOW_DIR=$(FLOW_DIR) \
	    $(RUN_ROAD) scripts/check_floorplan.tcl

# The checker must reject a pin on the wrong edge.
check-floorplan-case:
	@mkdir -p $(CI_BUILD)
	@if PLACED=tests/cases/floorplan_pin_edge.def PENDING= FLOW_DIR=$(FLOW_DIR) \
	    $(RUN_ROAD) scripts/check_floorplan.tcl > $(CI_BUILD)/floorplan_pin_edge.log 2>&1; then \
	    echo "check_floorplan passed tests/cases/floorplan_pin_edge.def"; exit 1; fi
	@grep -q '^FAIL  pins .*in_valid on east, wanted west' $(CI_BUILD)/floorplan_pin_edge.log || \
	    { echo "check_floorplan failed tests/cases/floorplan_pin_edge.def for another reason"; \
	      cat $(CI_BUILD)/floorplan_pin_edge.log; exit 1; }
	@echo "check_floorplan rejects tests/cases/floorplan_pin_edge.def (in_valid on the east edge)"

# The checker must reject a functional flop left off its chain, which it would
# otherwise pass over as a spare.
check-floorplan-off-chain: place
	@mkdir -p $(CI_BUILD)
	PLACED=$(PLACED_DB) OUT=$(CI_BUILD)/floorplan_off_chain.odb \
	    $(RUN_ROAD) tests/cases/floorplan_off_chain.tcl > $(CI_BUILD)/floorplan_off_chain_make.log 2>&1 || \
	    { cat $(CI_BUILD)/floorplan_off_chain_make.log; exit 1; }
	@if PLACED=$(CI_BUILD)/floorplan_off_chain.odb FLOORPLAN=$(FLOORPLAN_DB) FLOW_DIR=$(FLOW_DIR) \
	    $(RUN_ROAD) scripts/check_floorplan.tcl > $(CI_BUILD)/floorplan_off_chain.log 2>&1; then \
	    echo "check_floorplan passed a placed database with a flop off its chain"; exit 1; fi
	@grep -q '^FAIL  chains .*1 registers on no chain' $(CI_BUILD)/floorplan_off_chain.log || \
	    { echo "check_floorplan failed the flop off its chain for another reason"; \
	      cat $(CI_BUILD)/floorplan_off_chain.log; exit 1; }
	@echo "check_floorplan rejects a functional flop left off its chain"
