SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python
export FLOW_HOME PDK_ROOT PYTHON_EXE

BUILD ?= build/flow
NUM_CORES ?= 8
VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))

WORK := $(abspath $(BUILD))
RESULTS := $(WORK)/results/ihp-sg13g2/fec_decoder/base
REPORTS := $(WORK)/reports/ihp-sg13g2/fec_decoder/base
LOGS := $(WORK)/logs/ihp-sg13g2/fec_decoder/base
STAMPS := $(WORK)/stamps
# the final block: the routed block after the third ECO round (stage eco)
FINAL := $(WORK)/results/ihp-sg13g2/fec_decoder/eco3
FINAL_LOGS := $(WORK)/logs/ihp-sg13g2/fec_decoder/eco3
FINAL_REPORTS := $(WORK)/reports/ihp-sg13g2/fec_decoder/eco3
# the ECO round's margins below sign-off's clock slew limit and above zero setup slack (ns)
ECO_CLOCK_SLEW_MARGIN ?= 0.015
# The round's timer estimates the nets that it changes, where sign-off reads routed wires;
# flow4's rounds, which read those nets without any parasitics (EST-0027), were 0.13 to
# 0.15 ns better than sign-off, so setup repair aims that far above zero.
ECO_SETUP_MARGIN ?= 0.15

# The outline is frozen since RTL freeze. Derived from the cell area, it moved by 4.8 um
# with a synthesis that kept 264 more flip-flops.
DIE_AREA ?= 0 0 2235.84 1719.90
CORE_AREA ?= 10.08 11.34 2225.76 1708.56
OUTLINE_ARGS := $(if $(DIE_AREA),DIE_AREA="$(DIE_AREA)" CORE_AREA="$(CORE_AREA)")

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) WORK_HOME=$(WORK) \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(VERILOG_FILES))" $(OUTLINE_ARGS)
OPENROAD = openroad -no_splash -threads $(NUM_CORES) -exit

.PHONY: all synth floorplan global-place place cts route gds eco ci-flow loop-report check-floorplan early \
  clock-gates picture bench cases clean signoff eco scan-shift reset-x proofs targets views check-views bad-inputs bad-views \
  picture-routed rc-calibration reset-skew antenna-strict bad-antenna FORCE
all: place

# content stamps
# A stamp changes only when the content of its files or settings changes, so a stage reruns
# on an edit and not on a touch or a fresh checkout. Section names are single words, since
# make splits them at spaces (clock.tree matches the heading "clock tree").
define stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) /dev/null; $(foreach section,$(4),sed -n '/^# $(section)$$$$/,/^$$$$/p' flow/config.mk;) echo '$(3)'; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_INPUTS = $(VERILOG_FILES) flow/synthesis.tcl flow/parasitics.tcl
FLOORPLAN_INPUTS = constraints/fec_decoder.sdc flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power_grid.tcl \
  flow/tracks.tcl flow/setup.tcl
PLACE_INPUTS = flow/input_channel.tcl flow/global_place.tcl flow/scan_chains.tcl flow/ties.tcl
REPAIR_INPUTS = flow/placement.tcl
CTS_INPUTS = flow/clock_trunk.tcl flow/clock_tree.tcl flow/macro_diodes.tcl
$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(VERILOG_FILES),design memories corners synthesis))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(DIE_AREA) $(CORE_AREA),floorplan))
$(eval $(call stamp,place,$(PLACE_INPUTS),$(GPL_TIMING_DRIVEN),placement))
$(eval $(call stamp,repair,$(REPAIR_INPUTS),,placement))
$(eval $(call stamp,cts,$(CTS_INPUTS),,clock.tree))
$(eval $(call stamp,route,flow/route_diodes.tcl flow/macro_diodes.tcl,,routing))
$(eval $(call stamp,eco,flow/eco.tcl flow/eco_ties.tcl flow/eco_clock_slew.tcl flow/eco_limits.tcl flow/macro_diodes.tcl,$(ECO_CLOCK_SLEW_MARGIN) $(ECO_SETUP_MARGIN),))

# synthesis
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

# floorplan: scan replacement, outline, macros, pins, power grid
floorplan: $(STAMPS)/floorplan.done
# the constraints enter here, so that an edit of them does not repeat synthesis
$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.sha
	cp constraints/fec_decoder.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

# placement: global placement with scan stitching, then repair and legalization
global-place: $(STAMPS)/global_place.done
$(STAMPS)/global_place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# the CI flow stops at a legal placement, without setup repair
$(STAMPS)/legal.done: $(STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp PLACE_REPAIR=0
	touch $@

place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/legal.done $(STAMPS)/repair.sha
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc PLACE_REPAIR=1
	ODB=$(RESULTS)/3_place.odb $(OPENROAD) scripts/placed_timing.tcl -log $(LOGS)/3_6_placed_timing.log < /dev/null
	touch $@

# clock tree, routing, layout
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.sha
	$(ORFS) do-cts
	touch $@

route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/cts.done $(STAMPS)/route.sha
	$(ORFS) do-route
	touch $@

gds: $(STAMPS)/gds.done
$(STAMPS)/gds.done: $(STAMPS)/route.done
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# timing ECO on the routed database, in three rounds
# Each round starts from sign-off's own extraction of the block before it (parasitics, with
# slack, electrical and clocks, which record that block's state), and writes a flow variant:
# eco from the routed block (base), eco2 from eco, eco3 from eco2. A single round on flow4
# left 5 setup endpoints and 8 capacitance pins, and flow10's second round sped up an SRAM
# data input to mend its slew, which its timer read as +0.05 ns of hold and sign-off as
# -0.03 ns: nets that a round changes are estimated, not extracted.
# A round whose reading of the block before it passes parasitics, slack, electrical and clocks
# (scripts/eco_reading_clean.sh) has nothing to repair, and its variant is a copy of that
# block: a round changes nets that its timer only estimates, so a round on a clean block can
# only add misses. A reading that the script can't read runs the round.
# OpenROAD reads a script as it runs it, so each round runs a copy of the ECO scripts.
# $(1) round's variant, $(2) the variant before it, $(3) the stamp before it
define eco_round
$(STAMPS)/$(1)_signoff.done: $(3)
	signoff run signoff/fec_decoder.toml -D build=$(BUILD) -D variant=$(2) -j $(NUM_CORES) \
	  --only parasitics,slack,electrical,clocks --out $(WORK)/signoff_$(2) > $(WORK)/signoff_$(2).log 2>&1 || true
	tail -40 $(WORK)/signoff_$(2).log
	ls $(WORK)/signoff_$(2)/parasitics/*.spef
	touch $$@

$(STAMPS)/$(1).done: $(STAMPS)/$(1)_signoff.done $(STAMPS)/eco.sha
	rm -rf $(WORK)/results/ihp-sg13g2/fec_decoder/$(1) $(WORK)/eco_scripts_$(1)
	rm -rf $(WORK)/logs/ihp-sg13g2/fec_decoder/$(1) $(WORK)/reports/ihp-sg13g2/fec_decoder/$(1)
	if sh scripts/eco_reading_clean.sh $(WORK)/signoff_$(2).log; then \
	  echo "eco: $(2) has nothing to repair; $(1) is a copy of it"; \
	  for kind in results logs reports; do \
	    cp -a $(WORK)/$$$$kind/ihp-sg13g2/fec_decoder/$(2) $(WORK)/$$$$kind/ihp-sg13g2/fec_decoder/$(1); \
	  done; \
	else \
	  mkdir -p $(WORK)/results/ihp-sg13g2/fec_decoder/$(1) $(WORK)/eco_scripts_$(1) && \
	  cp flow/eco.tcl flow/eco_ties.tcl flow/eco_clock_slew.tcl flow/eco_limits.tcl flow/macro_diodes.tcl $(WORK)/eco_scripts_$(1)/ && \
	  cp $(WORK)/results/ihp-sg13g2/fec_decoder/$(2)/6_final.odb $(WORK)/results/ihp-sg13g2/fec_decoder/$(1)/6_0_route.odb && \
	  cp $(WORK)/results/ihp-sg13g2/fec_decoder/$(2)/6_final.sdc $(WORK)/results/ihp-sg13g2/fec_decoder/$(1)/6_0_route.sdc && \
	  ECO_SPEF_DIR=$(WORK)/signoff_$(2)/parasitics ECO_CLOCK_SLEW_MARGIN=$(ECO_CLOCK_SLEW_MARGIN) \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_PORT_BUFFER=sg13g2_buf_4 $(ORFS) FLOW_VARIANT=$(1) CORNERS="slow fast typ" \
	    run RUN_SCRIPT=$(WORK)/eco_scripts_$(1)/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	  test -s $(WORK)/results/ihp-sg13g2/fec_decoder/$(1)/6_1_fill.odb && \
	  cp $(WORK)/results/ihp-sg13g2/fec_decoder/$(1)/6_1_fill.sdc $(WORK)/results/ihp-sg13g2/fec_decoder/$(1)/6_final.sdc && \
	  $(ORFS) FLOW_VARIANT=$(1) do-6_report && \
	  $(ORFS) FLOW_VARIANT=$(1) do-gds; \
	fi
	touch $$@
endef
$(eval $(call eco_round,eco,base,$(STAMPS)/gds.done))
$(eval $(call eco_round,eco2,eco,$(STAMPS)/eco.done))
$(eval $(call eco_round,eco3,eco2,$(STAMPS)/eco2.done))

eco: $(STAMPS)/eco3.done

# checks
ci-flow: $(STAMPS)/legal.done
	ODB=$(RESULTS)/3_5_place_dp.odb $(OPENROAD) flow/checks.tcl -log $(LOGS)/ci_checks.log < /dev/null

check-floorplan: $(STAMPS)/legal.done
	ODB=$(RESULTS)/3_5_place_dp.odb $(OPENROAD) scripts/check_floorplan.tcl -log $(LOGS)/check_floorplan.log < /dev/null

early: $(STAMPS)/legal.done
	signoff run signoff/fec_decoder.toml --early $(RESULTS)/3_5_place_dp.odb

# at most one clock gate between a clock port and any register or macro clock pin
clock-gates: $(STAMPS)/synth.done
	$(PYTHON_EXE) scripts/check_clock_gates.py $(RESULTS)/1_2_yosys.v

loop-report: $(STAMPS)/place.done
	$(OPENROAD) scripts/loop_report.tcl -log $(REPORTS)/loop_report.log < /dev/null

# sign-off and the project's own checks on the routed block
# Every step runs even when one before it fails, so that one pass shows every miss.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
signoff: $(STAMPS)/eco3.done
	@status=0; \
	signoff run signoff/fec_decoder.toml -D build=$(BUILD) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(WORK)/signoff || status=1; \
	for check in views scan-shift reset-x targets antenna-strict; do \
	  $(MAKE) --no-print-directory $$check BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) || { echo "FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

scan-shift: $(STAMPS)/eco3.done
	SCAN_DIR=$(WORK)/scan_shift tb/scan/run_scan.sh $(FINAL)/6_final.v $(REPORTS)/scan_chains.txt

reset-x: $(STAMPS)/eco3.done
	RESET_X_DIR=$(WORK)/reset_x sh tb/reset_x/run_reset_x.sh $(FINAL)/6_final.v

# the handshake units with one domain's reset arriving late at a synchronizer of the other
reset-skew:
	sh tb/unit/run_reset_skew.sh

# equivalence proofs of the mutants that the bench leaves alive, outside make signoff
# Each proof runs up to PROOF_SECONDS (default 1800) on one thread.
proofs:
	PROOF_DIR=$(WORK)/proofs sh tb/formal/run_proofs.sh

# The kit's antenna rules on the final GDS, with a diode or driver counted only from the metal
# that joins it. Sign-off's antenna check (check_antennas) sees an SRAM only through its LEF,
# and the kit's own deck counts a diode that only a higher metal joins ('signoff help closing',
# ihp-sg13g2); scripts/antenna_strict.py writes the stricter copy of the deck at run time.
ANTENNA_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef)
antenna-strict: $(STAMPS)/eco3.done
	$(PYTHON_EXE) scripts/antenna_strict.py --gds $(FINAL)/6_final.gds --top fec_decoder \
	  --out $(WORK)/antenna_strict --def $(FINAL)/6_final.def $(foreach lef,$(ANTENNA_LEFS),--lef $(lef)) \
	  --threads $(NUM_CORES) | tee $(FINAL_REPORTS)/antenna_strict.txt

# the same check on a small layout with planted faults (scripts/antenna_bad_gds.py)
bad-antenna:
	mkdir -p $(WORK)/antenna_bad
	$(PYTHON_EXE) scripts/antenna_bad_gds.py $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(WORK)/antenna_bad/bad.gds
	$(PYTHON_EXE) scripts/antenna_strict.py --gds $(WORK)/antenna_bad/bad.gds --top antenna_test \
	  --out $(WORK)/antenna_bad --threads $(NUM_CORES) --expect-bad

targets: $(STAMPS)/eco3.done
	ODB=$(FINAL)/6_final.odb SPEF=$(FINAL)/6_final.spef START_ODB=$(RESULTS)/3_1_place_gp_skip_io.odb \
	  $(OPENROAD) scripts/measure_targets.tcl \
	  -log $(FINAL_LOGS)/measure_targets.log < /dev/null

# The project's own checks on planted faults: each must fail, so each of these passes only
# when its check caught the fault.
bad-inputs: $(STAMPS)/eco3.done
	SCAN_DIR=$(WORK)/scan_shift tb/scan/run_scan.sh --bad $(FINAL)/6_final.v $(REPORTS)/scan_chains.txt
	RESET_X_DIR=$(WORK)/reset_x sh tb/reset_x/run_reset_x.sh --bad $(FINAL)/6_final.v
	PROOF_DIR=$(WORK)/proofs sh tb/formal/run_proofs.sh --bad
	ODB=$(FINAL)/6_final.odb $(OPENROAD) scripts/measure_targets_bad.tcl -log $(FINAL_LOGS)/measure_targets_bad.log < /dev/null
	$(PYTHON_EXE) scripts/check_clock_gates.py --bad $(RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory bad-antenna
	$(MAKE) --no-print-directory bad-views

# the view checks on planted faults: an emptied SRAM, an abstract without VDD, and in a
# shipped SDC a budget changed, a port name that matches nothing and a reference register
# far from the mean (the reset synchronizer's)
bad-views:
	$(PYTHON_EXE) scripts/check_layout_views.py --bad $(VIEWS)
	mkdir -p $(VIEWS)/bad
	sed 's/ -max 2.9 / -max 3.0 /' $(VIEWS)/fec_decoder_func.sdc > $(VIEWS)/bad/budget.sdc
	sed 's/sym_last/sym_end/' $(VIEWS)/fec_decoder_func.sdc > $(VIEWS)/bad/unmatched.sdc
	sed 's#-clock clk_core -reference_pin \[get_pins {[^}]*}\]#-clock clk_core -reference_pin [get_pins {u_core_reset.stage2$$_DFF_PN0_/CLK}]#' \
	  $(VIEWS)/fec_decoder_func.sdc > $(VIEWS)/bad/reference.sdc
	for fault in "budget:endpoints differ from sign-off" "unmatched:FAIL func slow: sdc: Warning" \
	  "reference:the reference register lies"; do \
	  log=$(VIEWS)/bad/$${fault%%:*}.log; \
	  CHECK_SDC=$(VIEWS)/bad/$${fault%%:*}.sdc CHECK_MODE=func CHECK_CORNER=slow VIEWS=$(VIEWS) SIGNOFF_OUT=$(SIGNOFF_OUT) \
	    sta -no_splash -threads $(NUM_CORES) -exit scripts/check_views_sdc.tcl > $$log 2>&1 \
	    && { echo "BAD INPUT MISSED: $${fault%%:*}"; exit 1; }; \
	  grep "$${fault#*:}" $$log || { echo "BAD INPUT MISSED: $${fault%%:*}"; exit 1; }; \
	  echo "BAD INPUT CAUGHT: $${fault%%:*}"; \
	done

# hand-off views: layout, abstract, timing models by corner, netlist, parasitics, constraints,
# loop report
VIEWS := $(WORK)/views
# The timing models, the shipped constraints, their check and the loop report read sign-off's
# own extraction of the final block at each corner (the parasitics of make signoff's run),
# which scales the kit's single set of rules by corner.
SIGNOFF_OUT := $(WORK)/signoff
SIGNOFF_SPEF := $(SIGNOFF_OUT)/parasitics
views: $(STAMPS)/eco3.done
	test -s $(SIGNOFF_OUT)/report.json || { echo "views: no sign-off run in $(SIGNOFF_OUT) (make signoff runs it)"; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  spef=$(SIGNOFF_SPEF)/$${corner#*:}.spef; \
	  test -s $$spef || { echo "views: no sign-off extraction $$spef"; exit 1; }; \
	  VIEW_CORNER=$${corner%%:*} VIEWS=$(VIEWS) ODB=$(FINAL)/6_final.odb SPEF=$$spef \
	    $(OPENROAD) flow/views.tcl -log $(FINAL_LOGS)/views_$${corner%%:*}.log < /dev/null; \
	  cp $$spef $(VIEWS)/fec_decoder_$${corner%%:*}.spef; \
	done
	for mode in func shift; do \
	  VIEW_MODE=$$mode VIEWS=$(VIEWS) ODB=$(FINAL)/6_final.odb SPEF_DIR=$(SIGNOFF_SPEF) \
	    $(OPENROAD) flow/views_sdc.tcl -log $(FINAL_LOGS)/views_sdc_$$mode.log < /dev/null; \
	done
	cp $(FINAL)/6_final.gds $(VIEWS)/fec_decoder.gds
	cp $(REPORTS)/scan_chains.txt $(VIEWS)/fec_decoder_scan_chains.txt
	ODB=$(FINAL)/6_final.odb SPEF_DIR=$(SIGNOFF_SPEF) REPORTS=$(VIEWS) \
	  $(OPENROAD) scripts/loop_report.tcl -log $(FINAL_LOGS)/loop_report.log < /dev/null
	$(MAKE) --no-print-directory check-views
	grep -h "^views: .* insertion" $(FINAL_LOGS)/views_slow.log $(FINAL_LOGS)/views_fast.log

# The shipped layout, abstract and constraints, each against the final block and sign-off's
# timing of it. Each constraint check reads the views alone in a plain OpenSTA session.
check-views:
	@status=0; \
	$(PYTHON_EXE) scripts/check_layout_views.py $(VIEWS) || status=1; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(FINAL_LOGS)/check_views_sdc_$${mode}_$$corner.log; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner VIEWS=$(VIEWS) SIGNOFF_OUT=$(SIGNOFF_OUT) \
	      sta -no_splash -threads $(NUM_CORES) -exit scripts/check_views_sdc.tcl > $$log 2>&1 || status=1; \
	    grep -v "^  " $$log | grep -E "^(func|shift|check_views_sdc)" || { echo "check_views_sdc: no result in $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# wire RC of the flow's estimates against sign-off's extraction of the routed block (base):
# the per-layer fit for flow/parasitics.tcl, and the timing at global route set against
# the extracted block's
RC_WORK := $(WORK)/rc
RC_SPEF := $(WORK)/signoff_base/parasitics
rc-calibration: $(STAMPS)/eco_signoff.done
	mkdir -p $(RC_WORK)
	ODB=$(RESULTS)/6_final.odb WIRES=$(RC_WORK)/wires.tsv \
	  $(OPENROAD) scripts/rc_wires.tcl -log $(RC_WORK)/wires.log < /dev/null
	ODB=$(RESULTS)/6_final.odb SPEF_SLOW=$(RC_SPEF)/slow_1p08V_125C.spef SPEF_FAST=$(RC_SPEF)/fast_1p32V_m40C.spef \
	  REPORT=$(RC_WORK)/extracted.txt ENDPOINTS=$(RC_WORK)/extracted_ends.tsv CLOCK_PINS=$(RC_WORK)/extracted_clocks.tsv \
	  $(OPENROAD) scripts/rc_timing.tcl -log $(RC_WORK)/extracted.log < /dev/null
	ODB=$(RESULTS)/5_1_grt.odb RC_FILE=$(CURDIR)/flow/parasitics.tcl SPEF_PREFIX=$(RC_WORK)/global_route \
	  REPORT=$(RC_WORK)/global_route.txt ENDPOINTS=$(RC_WORK)/global_route_ends.tsv \
	  CLOCK_PINS=$(RC_WORK)/global_route_clocks.tsv ROUTES=$(RC_WORK)/global_routes.txt STEINER_PREFIX=$(RC_WORK)/steiner \
	  $(OPENROAD) scripts/rc_timing.tcl -log $(RC_WORK)/global_route.log < /dev/null
	$(PYTHON_EXE) scripts/rc_fit.py --wires $(RC_WORK)/wires.tsv \
	  --slow $(RC_SPEF)/slow_1p08V_125C.spef --fast $(RC_SPEF)/fast_1p32V_m40C.spef \
	  --estimate global_route:$(RC_WORK)/global_route_slow.spef:$(RC_WORK)/global_route_fast.spef \
	  --estimate steiner:$(RC_WORK)/steiner_slow.spef:$(RC_WORK)/steiner_fast.spef \
	  --global-routes $(RC_WORK)/global_routes.txt --values $(RC_WORK)/values.tcl --run "$(BUILD), routed block" \
	  | tee $(RC_WORK)/fit.txt
	$(PYTHON_EXE) scripts/rc_slack.py --reference $(RC_WORK)/extracted_ends.tsv:$(RC_WORK)/extracted_clocks.tsv \
	  global_route:$(RC_WORK)/global_route_ends.tsv:$(RC_WORK)/global_route_clocks.tsv | tee $(RC_WORK)/slack.txt
	cat $(RC_WORK)/extracted.txt $(RC_WORK)/global_route.txt

picture: $(STAMPS)/place.done
	ODB=$(RESULTS)/3_place.odb DEF=$(RESULTS)/3_place.def $(OPENROAD) scripts/picture.tcl < /dev/null
	$(PYTHON_EXE) scripts/picture.py $(RESULTS)/3_place.def $(REPORTS)/3_place.png

picture-routed: $(STAMPS)/eco3.done
	$(PYTHON_EXE) scripts/picture.py $(FINAL)/6_final.def $(FINAL_REPORTS)/6_final.png 1600 routed

# hooks for the testbench and the test cases
bench:
cases:

clean:
	rm -rf $(WORK)

export RESULTS REPORTS LOGS FINAL
export SDC_FILE := $(CURDIR)/constraints/fec_decoder.sdc
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
