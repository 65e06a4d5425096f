# Alness-TRK build

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 6
PYTHON ?= python3

export TMPDIR ?= /tmp

# OpenROAD-flow-scripts, run from the repository root so that the constraints find their parts. Its
# Makefile writes some results as side effects, so it runs one job at a time under make ci's -j.
# The release's settings are the defaults. The four-lane derivative gives its own (L4_VARS).
FLOW_WORK ?= $(ROOT)/build/flow
CHECKS_WORK ?= $(ROOT)/build
FLOW_DESIGN ?= alness_trk
FLOW_CONFIG ?= flow/config.mk
FLOW_CONFIG_FILES ?= flow/config.mk
DESIGN_FILE ?= design.json
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(FLOW_DESIGN)/base
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS) $(if $(LANES),LANES=$(LANES)) $(FLOW_ARGS)
OPENROAD = openroad -no_init -threads $(THREADS) -exit
PLACED = $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: signoff-quick-eco1
.PHONY: ci-parts restart synth floorplan global-place place flow-checks check-floorplan check-floorplan-bad \
  flow-checks-bad ci-flow early timing-report clean-flow ci signoff-quick picture cts clock-report \
  clock-report-bad

# Each stage's database is kept. A stage is redone when the content of its inputs changes, not
# their dates, since a new checkout dates every file anew (flow/restart.py). Where only synthesis's
# inputs changed, later results are held while synthesis runs again, and kept if its database and
# constraints come out the same byte for byte.
RESTART = $(PYTHON) $(ROOT)/flow/restart.py --root $(ROOT) --results $(FLOW_RESULTS) --stamps $(FLOW_WORK)/stamps \
  --objects $(FLOW_WORK)/objects/ihp-sg13g2/$(FLOW_DESIGN)/base --logs $(FLOW_WORK)/logs/ihp-sg13g2/$(FLOW_DESIGN)/base \
  --eco-results $(FLOW_WORK)/results/ihp-sg13g2/$(FLOW_DESIGN)/eco --eco-logs $(FLOW_WORK)/logs/ihp-sg13g2/$(FLOW_DESIGN)/eco \
  --design $(DESIGN_FILE) $(foreach config,$(FLOW_CONFIG_FILES),--config $(config)) --placement-settings "$(FLOW_ARGS)"
restart:
	@$(RESTART)
	@if [ -e $(FLOW_WORK)/stamps/held.json ]; then $(ORFS) synth && $(RESTART) --after-synthesis; fi

synth: restart
	$(ORFS) synth

floorplan: restart
	$(ORFS) floorplan

global-place: restart
	$(ORFS) $(PLACED)

# Thread counts of the layout's stages. Placement, the clock tree and routing repeat exactly only at
# a fixed count, so these stay as r16 to r20 ran them. At them a new build takes about 85 minutes to
# the ECO's layout on a 15-core machine; at 6 threads throughout, 5 h 33 min.
PLACE_THREADS = 8
CTS_THREADS = 6
ROUTE_THREADS = 8
ECO_THREADS = 8

place: restart
	$(ORFS) NUM_CORES=$(PLACE_THREADS) place

cts: place
	$(ORFS) NUM_CORES=$(CTS_THREADS) cts

# Insertion delay and skew by clock region, the gated share and the gate enables, at the slow corner
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/$(FLOW_DESIGN)/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/$(FLOW_DESIGN)/base
CLOCK_WIRE_LAYER := $(shell sed -n 's/^export CLOCK_WIRE_LAYER *= *//p' $(addprefix $(ROOT)/,$(FLOW_CONFIG_FILES)) | tail -1)
CLOCK_REPORT_OPENROAD = FLOW_HOME=$(FLOW_HOME) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) $(OPENROAD) $(ROOT)/flow/clock_report.tcl
clock-report: cts
	CLOCK_DB=$(FLOW_RESULTS)/4_cts.odb CLOCK_SDC=$(FLOW_RESULTS)/4_cts.sdc CLOCK_REPORT=$(FLOW_REPORTS)/clock_report.txt \
	  $(CLOCK_REPORT_OPENROAD) 2>&1 | tee $(FLOW_LOGS)/clock_report.log; test $${PIPESTATUS[0]} -eq 0

# The same report on the routed layout with the slow corner's parasitics. The flow's own SPEF is
# the nominal extraction, which read clk_core's insertion 94 ps short on r14's ECO layout.
.PHONY: clock-report-final
clock-report-final: eco views-spef
	CLOCK_DB=$(ECO_DB) CLOCK_SDC=$(ECO_RESULTS)/6_final.sdc CLOCK_SPEF=$(VIEWS_DIR)/$(FLOW_DESIGN)_slow.spef \
	  CLOCK_REPORT=$(FLOW_REPORTS)/clock_report_final.txt \
	  $(CLOCK_REPORT_OPENROAD) 2>&1 | tee $(FLOW_LOGS)/clock_report_final.log; test $${PIPESTATUS[0]} -eq 0

# The report must reject a clk_core macro clock pin that hangs on the trunk. The case edits the
# database in the flow's own session, which then runs the report.
CLOCK_REPORT_RUN = $(ORFS) run CORNERS=slow CLOCK_DB=4_cts.odb CLOCK_SDC=4_cts.sdc
clock-report-bad: cts
	@if $(CLOCK_REPORT_RUN) RUN_SCRIPT=$(ROOT)/tests/cases/clock_report_bad/macro_on_trunk.tcl \
	  RUN_LOG_NAME_STEM=clock_report_bad CLOCK_REPORT=$(FLOW_LOGS)/clock_report_bad.txt; then \
	  echo "clock_report accepted a macro clock pin on the trunk"; exit 1; \
	elif grep -q "FAIL: macro clock pin .* is not behind a gate" $(FLOW_LOGS)/clock_report_bad.txt; then \
	  echo "clock_report rejected the macro clock pin on the trunk, as expected"; \
	else echo "clock_report failed without naming the macro clock pin"; exit 1; fi

# Per-region report of the final layout: the clock report and the idle power ratio in one, judged
# against the specification's targets. Every part runs even when one misses a target, and the
# report then fails with every miss listed. The clock part reads the slow corner's parasitics,
# which the region report extracts as the views do, and the power part the flow's nominal ones.
REGION_WORK ?= $(CHECKS_WORK)/region_report
REGION_DB ?= $(ECO_DB)
REGION_SDC ?= $(ECO_RESULTS)/6_final.sdc
REGION_SPEF ?= $(ECO_RESULTS)/6_final.spef
REGION_SLOW_SPEF ?= $(REGION_WORK)/parasitics/$(FLOW_DESIGN)_slow.spef
.PHONY: region-report region-report-bad
region-report: $(if $(SIGNOFF_BUILT),,$(if $(filter $(ECO_DB),$(REGION_DB)),eco))
	mkdir -p $(REGION_WORK) && rm -f $(REGION_WORK)/clock_report.txt $(REGION_WORK)/region_report.txt
	$(if $(filter $(REGION_WORK)/parasitics/%,$(REGION_SLOW_SPEF)),-rm -rf $(REGION_WORK)/parasitics && \
	  $(MAKE) --no-print-directory views-spef VIEWS_DB=$(REGION_DB) VIEWS_DIR=$(REGION_WORK)/parasitics)
	-CLOCK_DB=$(REGION_DB) CLOCK_SDC=$(REGION_SDC) CLOCK_SPEF=$(REGION_SLOW_SPEF) CLOCK_REPORT=$(REGION_WORK)/clock_report.txt \
	  $(CLOCK_REPORT_OPENROAD) > $(REGION_WORK)/clock_report.log 2>&1
	-$(MAKE) --no-print-directory idle-power POWER_DB=$(REGION_DB) POWER_SPEF=$(REGION_SPEF) POWER_WORK=$(REGION_WORK)/power \
	  > $(REGION_WORK)/idle_power.log 2>&1
	$(PYTHON) $(ROOT)/flow/region_report.py --clock $(REGION_WORK)/clock_report.txt \
	  --power $(REGION_WORK)/power/idle/idle_power.rpt --out $(REGION_WORK)/region_report.txt

# The report must reject copies of those two reports with one region's insertion delay over the
# limit and the gate enable section cut out
REGION_BAD = $(REGION_WORK)/bad
region-report-bad:
	$(PYTHON) $(ROOT)/tests/cases/region_report_bad/break_reports.py --clock $(REGION_WORK)/clock_report.txt \
	  --power $(REGION_WORK)/power/idle/idle_power.rpt --out $(REGION_BAD)
	@if $(PYTHON) $(ROOT)/flow/region_report.py --clock $(REGION_BAD)/clock_report.txt --power $(REGION_BAD)/idle_power.rpt \
	  --out $(REGION_BAD)/region_report.txt > /dev/null; then \
	  echo "the region report accepted the broken reports"; exit 1; \
	elif grep -q "^FAIL: clk_core insertion 2.950 ns to a flop in g_lane\[0\] is over 2.7 ns" $(REGION_BAD)/region_report.txt && \
	  grep -q "^FAIL: section missing: gate enable setup slack" $(REGION_BAD)/region_report.txt; then \
	  grep "^FAIL" $(REGION_BAD)/region_report.txt; echo "the region report rejected the broken reports, as expected"; \
	else echo "the region report failed without naming the insertion delay and the missing section"; exit 1; fi

# Unconstrained endpoints, unmatched constraints, macro legality and supply connections
flow-checks: global-place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/flow_checks.tcl PLACED_DB=$(PLACED) RUN_LOG_NAME_STEM=flow_checks

# The flow checks must reject constraints that name a missing port
flow-checks-bad: global-place
	@if CHECKED_SDC=$(ROOT)/tests/cases/flow_checks_bad/alness_trk_flow.sdc \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/flow_checks.tcl PLACED_DB=$(PLACED) RUN_LOG_NAME_STEM=flow_checks_bad; then \
	  echo "flow checks accepted constraints that match nothing"; exit 1; \
	else echo "flow checks rejected the bad constraints, as expected"; fi

# Floorplan and scan targets, read from the flow's configuration files in order
FLOORPLAN_CHECK = $(OPENROAD) -python $(ROOT)/flow/check_floorplan.py $(foreach config,$(FLOW_CONFIG_FILES),--config $(ROOT)/$(config))
check-floorplan: $(if $(SIGNOFF_BUILT),,global-place)
	$(FLOORPLAN_CHECK) --floorplan $(FLOW_RESULTS)/2_1_floorplan.odb --placed $(PLACED)

# The check must reject a floorplan that breaks its targets
check-floorplan-bad:
	@if $(OPENROAD) -python $(ROOT)/flow/check_floorplan.py \
	  --config $(ROOT)/tests/cases/floorplan_bad/config.mk \
	  --def $(ROOT)/tests/cases/floorplan_bad/alness_trk.def; then \
	  echo "check_floorplan accepted a bad floorplan"; exit 1; \
	else echo "check_floorplan rejected the bad floorplan, as expected"; fi

# The check must reject the derivative's floorplan with the histogram buried beside the
# accumulator, whose pins then face the histogram's back across one 40 um channel (design review
# row L1). The floorplan step runs again on the flow's synthesis in a work area of its own, with
# the case's settings on its command line.
FLOORPLAN_BURIED = $(ROOT)/tests/cases/floorplan_buried/settings.mk
FLOORPLAN_BURIED_WORK = $(FLOW_WORK)_floorplan_buried
FLOORPLAN_BURIED_RESULTS = $(FLOORPLAN_BURIED_WORK)/results/ihp-sg13g2/$(FLOW_DESIGN)/base
.PHONY: check-floorplan-buried
check-floorplan-buried: $(if $(SIGNOFF_BUILT),,global-place)
	rm -rf $(FLOORPLAN_BURIED_WORK) && mkdir -p $(FLOORPLAN_BURIED_RESULTS)
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc $(FLOORPLAN_BURIED_RESULTS)
	$(ORFS) WORK_HOME=$(FLOORPLAN_BURIED_WORK) \
	  $$(sed -n 's/^export *\([A-Z_]*\) *= *\(.*\)$$/\1=\2/p' $(FLOORPLAN_BURIED)) do-2_1_floorplan \
	  > $(FLOORPLAN_BURIED_WORK)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_BURIED_WORK)/floorplan.log; exit 1; }
	@grep "Floorplan: u_bit_sync" $(FLOORPLAN_BURIED_WORK)/floorplan.log
	@if $(FLOORPLAN_CHECK) --config $(FLOORPLAN_BURIED) --floorplan $(FLOORPLAN_BURIED_RESULTS)/2_1_floorplan.odb \
	  > $(FLOORPLAN_BURIED_WORK)/check.log 2>&1; then \
	  echo "check_floorplan accepted the buried histogram"; exit 1; \
	elif grep -q "^FAIL: macro u_wipe.* faces its pins west at u_bit_sync.* inside its .* pin channel" $(FLOORPLAN_BURIED_WORK)/check.log && \
	  ! grep "^FAIL" $(FLOORPLAN_BURIED_WORK)/check.log | grep -v -q "pin channel$$"; then \
	  grep "^FAIL" $(FLOORPLAN_BURIED_WORK)/check.log; echo "check_floorplan rejected the buried histogram, as expected"; \
	else cat $(FLOORPLAN_BURIED_WORK)/check.log; echo "check_floorplan failed the buried histogram without naming the accumulator's pin channel alone"; exit 1; fi

ci-flow: global-place flow-checks flow-checks-bad check-floorplan check-floorplan-bad

SIGNOFF_CONFIG ?= signoff/$(FLOW_DESIGN).toml
early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)

# Continuous integration, quick checks first
signoff-quick:
	signoff run signoff/alness_trk.toml --only lock,design,bench,coverage,mutants --out $(ROOT)/build/signoff/ci

# The same on the ECO's patched copy: its bench, coverage and mutants
signoff-quick-eco1: eco1-src
	signoff run signoff/alness_trk_eco1.toml --only lock,design,bench,coverage,mutants --out $(ROOT)/build/signoff/ci_eco1

# And on the four-lane derivative's copy
.PHONY: signoff-quick-l4
signoff-quick-l4: l4-src
	signoff run signoff/alness_trk_l4.toml --only lock,design,bench,coverage,mutants --out $(ROOT)/build/signoff/ci_l4

# The sign-off checks, the flow and the simulations run side by side. CI places without the
# timing- and routability-driven passes of global placement, which would double its time and add
# no check: every check in CI reads the placed netlist, the keep-out, the pins and the chains.
CI_FLOW_ARGS = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
ci:
	$(MAKE) --no-print-directory -j4 --output-sync=target ci-parts FLOW_ARGS="$(CI_FLOW_ARGS)"

ci-parts: model-tests vectors-check signoff-quick signoff-quick-eco3 signoff-quick-l4 ci-eco3 spef-opens-bad \
  l4-ci-derivative

# ECO 3's flow through global placement with its checks, the four-state and scan shift simulations,
# the reset-load check and their bad inputs, made in its copy as eco3-ci-release so that one make
# runs its flow once, then signoff run --early on its placed database. ECO 2's (ci-eco2) is no
# longer part of CI.
.PHONY: ci-release ci-eco2 ci-eco3
ci-release: ci-flow fourstate scan-shift scan-shift-bad fourstate-bad reset-loads reset-loads-bad

ci-eco2: eco2-ci-release
	signoff run signoff/alness_trk_eco2.toml --early $(ECO2_FLOW)/results/ihp-sg13g2/alness_trk/base/3_3_place_gp.odb

ci-eco3: eco3-ci-release
	signoff run signoff/alness_trk_eco3.toml --early $(ECO3_FLOW)/results/ihp-sg13g2/alness_trk/base/3_3_place_gp.odb

# The derivative's flow through global placement with its checks, made as l4-ci-derivative, so
# that one make runs its flow once
.PHONY: ci-derivative
ci-derivative: global-place flow-checks flow-checks-bad check-floorplan check-floorplan-buried early fourstate scan-shift

timing-report: global-place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/timing_report.tcl PLACED_DB=$(PLACED) RUN_LOG_NAME_STEM=timing_report

clean-flow:
	rm -rf $(FLOW_WORK)

-include model/vectors.mk

# Small layout picture of the placed design (needs ImageMagick's convert)
picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(FLOW_RESULTS)/3_place.odb PICTURE_PNG=$(ROOT)/build/placed_full.png \
	  PICTURE_WIDTH=1400 openroad -no_init -gui $(ROOT)/flow/layout_picture.tcl
	convert $(ROOT)/build/placed_full.png -resize 720x -colors 64 $(ROOT)/build/placed.png

# The same picture of the routed layout, with its signal and clock wires
.PHONY: picture-routed
picture-routed: eco
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(ECO_RESULTS)/6_final.odb PICTURE_PNG=$(ROOT)/build/routed_full.png \
	  PICTURE_WIDTH=1400 PICTURE_NETS=1 openroad -no_init -gui $(ROOT)/flow/layout_picture.tcl
	convert $(ROOT)/build/routed_full.png -resize 720x -colors 64 $(ROOT)/build/routed.png

# Simulation views of the kit's cells and of the macros that design.json lists
PDK_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
DESIGN_TOP := $(shell $(PYTHON) -c "import json; print(json.load(open('$(ROOT)/$(DESIGN_FILE)'))['top'])")
DESIGN_MACROS := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ROOT)/$(DESIGN_FILE)'))['macros']))")
RTL_FILES := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ROOT)/$(DESIGN_FILE)'))['files']))"))
MACRO_MODELS = $(foreach macro,$(DESIGN_MACROS),$(PDK_VIEWS)/sg13g2_sram/verilog/$(macro).v) \
  $(PDK_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
IVERILOG = iverilog -g2012 -DFUNCTIONAL
# The kit's cell models draw a "sorry" from Icarus for every edge-sensitive ifnone path
IVERILOG_NOISE = ifnone with an edge-sensitive path is not supported

.PHONY: fourstate fourstate-bad scan-shift scan-shift-bad

# Four-state reset simulation (Icarus) on a netlist that Yosys writes from the RTL
FOURSTATE_WORK ?= $(CHECKS_WORK)/fourstate
FOURSTATE_EDIT ?=
fourstate:
	rm -rf $(FOURSTATE_WORK) && mkdir -p $(FOURSTATE_WORK)
	FOURSTATE_NETLIST=$(FOURSTATE_WORK)/alness_trk_rtl.v FOURSTATE_EDIT=$(FOURSTATE_EDIT) FOURSTATE_TOP=$(DESIGN_TOP) \
	  FOURSTATE_SOURCES="$(RTL_FILES)" FOURSTATE_PARAMS="$(if $(LANES),LANES=$(LANES))" \
	  FOURSTATE_LIBERTY="$(STDCELL_LIBERTY) $(foreach macro,$(DESIGN_MACROS),$(PDK_VIEWS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)" \
	  yosys -q -l $(FOURSTATE_WORK)/yosys.log -c $(ROOT)/tb/fourstate/rtl_netlist.tcl >/dev/null
	$(IVERILOG) -DDESIGN_TOP=$(DESIGN_TOP) -s alness_trk_fourstate_tb -o $(FOURSTATE_WORK)/fourstate.vvp -c $(FOURSTATE_WORK)/alness_trk_rtl.v.args \
	  $(ROOT)/tb/fourstate/alness_trk_fourstate_tb.sv $(FOURSTATE_WORK)/alness_trk_rtl.v \
	  $(PDK_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PDK_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(MACRO_MODELS) 2>&1 | grep -v "$(IVERILOG_NOISE)"; test $${PIPESTATUS[0]} -eq 0
	timeout 600 vvp -n $(FOURSTATE_WORK)/fourstate.vvp 2>&1 | tee $(FOURSTATE_WORK)/fourstate.log; test $${PIPESTATUS[0]} -eq 0
	@grep -q "^FOURSTATE PASS" $(FOURSTATE_WORK)/fourstate.log

# The simulation must fail when the meas_valid register loses its reset
fourstate-bad:
	@if $(MAKE) --no-print-directory fourstate FOURSTATE_WORK=$(CHECKS_WORK)/fourstate_bad \
	  FOURSTATE_EDIT=$(ROOT)/tests/cases/fourstate_bad/unreset_meas_valid.tcl; then \
	  echo "the four-state simulation passed with meas_valid unreset"; exit 1; \
	elif grep -q "^FOURSTATE FAIL: meas_valid x" $(CHECKS_WORK)/fourstate_bad/fourstate.log; then \
	  echo "the four-state simulation found meas_valid unknown, as expected"; \
	else echo "the four-state simulation failed without naming meas_valid"; exit 1; fi

# Flops without reset that another domain reads, judged against the asserting reset
RESET_LOADS_WORK ?= $(CHECKS_WORK)/reset_loads_bad
.PHONY: reset-loads reset-loads-bad
reset-loads:
	$(PYTHON) $(ROOT)/flow/check_reset_loads.py $(ROOT)/$(DESIGN_FILE)

# The check must fail on the capture's asynchronous word clear and on queue words published
# in their own write edge
reset-loads-bad:
	rm -rf $(RESET_LOADS_WORK) && mkdir -p $(RESET_LOADS_WORK)
	cp -r $(ROOT)/rtl $(RESET_LOADS_WORK)/
	patch -s -d $(RESET_LOADS_WORK) -p1 < $(ROOT)/tests/cases/reset_loads_bad/loads_from_reset.patch
	@if $(PYTHON) $(ROOT)/flow/check_reset_loads.py $(ROOT)/$(DESIGN_FILE) --root $(RESET_LOADS_WORK) > $(RESET_LOADS_WORK)/check.log; then \
	  echo "check_reset_loads passed the bad loads"; exit 1; \
	elif grep -q "^FAIL pointer u_capture.wptr_gray" $(RESET_LOADS_WORK)/check.log && \
	  grep -q "^FAIL word u_cmd_queue.store" $(RESET_LOADS_WORK)/check.log && \
	  grep -q "^FAIL word u_resp_queue.store" $(RESET_LOADS_WORK)/check.log; then \
	  tail -n 1 $(RESET_LOADS_WORK)/check.log; echo "check_reset_loads rejected the bad loads, as expected"; \
	else tail -n 5 $(RESET_LOADS_WORK)/check.log; echo "check_reset_loads failed without naming the pointer and both queues"; exit 1; fi

# Scan shift through every chain of a placed or routed database (Icarus, cells from Liberty)
SCAN_DB ?= $(PLACED)
SCAN_WORK ?= $(CHECKS_WORK)/scan_shift
SCAN_SWAP ?=
scan-shift: $(if $(filter $(PLACED),$(SCAN_DB)),global-place)
	@test -f $(SCAN_DB) || { echo "no database $(SCAN_DB)"; exit 1; }
	rm -rf $(SCAN_WORK) && mkdir -p $(SCAN_WORK)
	SCAN_DB=$(SCAN_DB) SCAN_WORK=$(SCAN_WORK) timeout 1200 $(OPENROAD) $(ROOT)/tb/scan/find_chains.tcl \
	  > $(SCAN_WORK)/find_chains.log 2>&1 || { tail -20 $(SCAN_WORK)/find_chains.log; exit 1; }
	@grep "^Scan chains" $(SCAN_WORK)/find_chains.log
	$(if $(SCAN_SWAP),$(PYTHON) $(ROOT)/tests/cases/scan_shift_bad/swap_scan_pins.py --chains $(SCAN_WORK)/chains.flops \
	  --netlist $(SCAN_WORK)/alness_trk_scan.v --output $(SCAN_WORK)/alness_trk_scan.v)
	yosys -q -p "read_liberty -ignore_miss_func $(STDCELL_LIBERTY); write_verilog -noattr $(SCAN_WORK)/stdcell_models.v"
	$(IVERILOG) -DDESIGN_TOP=$(DESIGN_TOP) -s alness_trk_scan_tb -o $(SCAN_WORK)/scan.vvp -c $(SCAN_WORK)/chains.args \
	  $(ROOT)/tb/scan/alness_trk_scan_tb.sv $(ROOT)/tb/scan/clock_gate_models.v $(SCAN_WORK)/stdcell_models.v \
	  $(SCAN_WORK)/alness_trk_scan.v $(MACRO_MODELS)
	timeout 600 vvp -n $(SCAN_WORK)/scan.vvp +chains=$(SCAN_WORK)/chains.memh 2>&1 | tee $(SCAN_WORK)/scan.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@grep -q "^SCAN PASS" $(SCAN_WORK)/scan.log

# The same shift through the routed layout's netlist, with its hold buffers and repairs
.PHONY: scan-shift-final
scan-shift-final: $(if $(SIGNOFF_BUILT),,eco)
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(ECO_RESULTS)/6_final.odb SCAN_WORK=$(CHECKS_WORK)/scan_shift_final

# The simulation must fail on a netlist with the scan-data pins of two flops swapped
scan-shift-bad: $(if $(filter $(PLACED),$(SCAN_DB)),global-place)
	@if $(MAKE) --no-print-directory scan-shift SCAN_WORK=$(CHECKS_WORK)/scan_shift_bad SCAN_SWAP=1; then \
	  echo "the scan shift simulation passed a netlist with two scan pins swapped"; exit 1; \
	elif grep -q "^SCAN FAIL: chain .* bits wrong" $(CHECKS_WORK)/scan_shift_bad/scan.log; then \
	  echo "the scan shift simulation rejected the swapped pins, as expected"; \
	else echo "the scan shift simulation failed before comparing the chains"; exit 1; fi

.PHONY: final idle-power idle-power-bad views views-gds views-lef views-netlist views-spef views-liberty \
  views-sdc signoff signoff-run

# Whole flow to the routed, filled layout and its GDS
final: cts
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) finish

# Clock slew repair and timing ECO on the routed layout, as the flow variant eco. The first buffers
# each clock leaf whose register pins exceed 135 ps at the typical corner (sign-off's limit is
# 150 ps there), and passes the layout on unchanged where none does. Its filled database then takes
# the flow's own report and GDS steps, which write 6_final.odb, .gds, .def, .v and .spef there. The
# ECO's layout is the one that is signed off and handed over.
.PHONY: eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(FLOW_DESIGN)/eco
ECO_DB = $(ECO_RESULTS)/6_final.odb
CLOCK_SLEW_LIMIT_NS = 0.135
eco: final
	$(MAKE) --no-print-directory $(ECO_DB)

$(ECO_DB): $(FLOW_RESULTS)/6_final.odb $(ROOT)/flow/clock_slew.tcl $(ROOT)/flow/eco.tcl $(ROOT)/flow/eco_common.tcl \
  $(ROOT)/flow/spef_opens.py
	cd $(ROOT) && $(ORFS) run NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco RUN_SCRIPT=$(ROOT)/flow/clock_slew.tcl \
	  RUN_LOG_NAME_STEM=6_0_clock_slew CLOCK_SLEW_SOURCE_DB=$(FLOW_RESULTS)/6_final.odb \
	  CLOCK_SLEW_SOURCE_SPEF=$(FLOW_RESULTS)/6_final.spef CLOCK_SLEW_LIMIT_NS=$(CLOCK_SLEW_LIMIT_NS) \
	  ECO_SDC=$(ROOT)/constraints/alness_trk_flow.sdc
	cd $(ROOT) && $(ORFS) run NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SOURCE_DB=$(ECO_RESULTS)/6_0_clock_slew.odb ECO_SOURCE_SPEF=$(ECO_RESULTS)/6_0_clock_slew.spef \
	  ECO_SDC=$(ROOT)/constraints/alness_trk_flow.sdc
	cd $(ROOT) && $(ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	@$(PYTHON) $(ROOT)/flow/spef_opens.py $(ECO_RESULTS)/6_final.spef | tail -20; \
	if [ $${PIPESTATUS[0]} -ne 0 ]; then mv $(ECO_DB) $(ECO_RESULTS)/6_final_open.odb; \
	  echo "the ECO's layout has open nets: 6_final.odb kept as 6_final_open.odb"; exit 1; fi

# The open-net check must reject a net whose resistors leave a load apart from its driver
.PHONY: spef-opens-bad
spef-opens-bad:
	@if $(PYTHON) $(ROOT)/flow/spef_opens.py $(ROOT)/tests/cases/spef_opens/branch_open.spef > $(ROOT)/build/spef_opens_bad.log; then \
	  echo "the open-net check accepted an open net"; exit 1; \
	elif grep -q "^OPEN branch_out pieces 2$$" $(ROOT)/build/spef_opens_bad.log && ! grep -q whole_net $(ROOT)/build/spef_opens_bad.log; then \
	  echo "the open-net check rejected the open net, as expected"; \
	else cat $(ROOT)/build/spef_opens_bad.log; echo "the open-net check failed without naming the open net alone"; exit 1; fi

# Idle power ratio from the testbench's workload, replayed on the final netlist. A placed database
# can be given with POWER_ESTIMATE=1, and its wires are then estimated from placement.
POWER_WORK ?= $(CHECKS_WORK)/power
POWER_DB ?= $(ECO_RESULTS)/6_final.odb
POWER_SPEF ?= $(ECO_RESULTS)/6_final.spef
POWER_CHECKOUT ?= $(ROOT)
IDLE_WINDOWS ?= full=load_start_ns:load_end_ns,idle=idle_start_ns:idle_end_ns
IDLE_POWER = FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(ROOT)/flow/idle_power.py --db $(POWER_DB) --checkout $(POWER_CHECKOUT) --threads $(THREADS) \
  $(if $(POWER_ESTIMATE),--estimate,--spef $(POWER_SPEF))

idle-power:
	$(IDLE_POWER) --out $(POWER_WORK)/idle --windows $(IDLE_WINDOWS)

# The check must reject the full-load and idle windows swapped
idle-power-bad:
	@if $(IDLE_POWER) --out $(POWER_WORK)/swapped \
	  --windows full=idle_start_ns:idle_end_ns,idle=load_start_ns:load_end_ns; then \
	  echo "idle power accepted the swapped windows"; exit 1; \
	elif grep -q "^FAIL idle power is" $(POWER_WORK)/swapped/idle_power.rpt; then \
	  echo "idle power rejected the swapped windows, as expected"; \
	else echo "idle power failed before comparing the windows"; exit 1; fi

# Hand-off views of the final layout, each written in an OpenROAD session of its own. A placed
# database can be given with VIEWS_PLACED=1 for LEF, Liberty and SDC on estimated wires.
VIEWS_DIR ?= $(CHECKS_WORK)/views
VIEWS_DB ?= $(ECO_RESULTS)/6_final.odb
VIEWS_GDS ?= $(ECO_RESULTS)/6_final.gds
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEWS_OPENROAD = FLOW_HOME=$(FLOW_HOME) VIEWS_DESIGN=$(FLOW_DESIGN) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) $(if $(VIEWS_PLACED),VIEWS_PLACED=1) \
  $(OPENROAD) $(ROOT)/flow/views.tcl

views: views-gds views-lef views-netlist $(if $(VIEWS_PLACED),,views-spef) views-liberty views-sdc

views-gds:
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(FLOW_DESIGN).gds

views-lef views-netlist views-spef:
	mkdir -p $(VIEWS_DIR)
	cd $(ROOT) && VIEW=$(subst views-,,$@) $(VIEWS_OPENROAD) > $(VIEWS_DIR)/$(subst views-,,$@).log 2>&1 || \
	  { tail -20 $(VIEWS_DIR)/$(subst views-,,$@).log; exit 1; }

# Each corner in a session of its own: with several corners loaded, write_timing_model gives
# the fast view the slow corner's clock-to-output.
views-liberty: $(if $(VIEWS_PLACED),,views-spef)
	mkdir -p $(VIEWS_DIR)
	cd $(ROOT) && for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  VIEW=liberty VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEWS_OPENROAD) > $(VIEWS_DIR)/liberty_$${mode}_$$corner.log 2>&1 || \
	    { tail -20 $(VIEWS_DIR)/liberty_$${mode}_$$corner.log; exit 1; }; \
	done; done

views-sdc: $(if $(VIEWS_PLACED),,views-spef)
	mkdir -p $(VIEWS_DIR)
	cd $(ROOT) && for mode in $(VIEW_MODES); do \
	  VIEW=sdc VIEW_MODE=$$mode $(VIEWS_OPENROAD) > $(VIEWS_DIR)/sdc_$$mode.log 2>&1 || \
	    { tail -20 $(VIEWS_DIR)/sdc_$$mode.log; exit 1; }; \
	done

# Read-back of the views: pins of the netlist, LEF and Liberty agree, every data port has its arcs
# against its clock at each corner, the SPEF differ by corner, and the SDC read on the netlist.
.PHONY: views-check views-check-bad
VIEWS_CHECK_STEPS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),liberty:$(mode):$(corner)) corners:$(mode)) \
  $(foreach mode,$(VIEW_MODES),sdc:$(mode))
VIEWS_CHECK_LOG = $(VIEWS_DIR)/check.log
views-check:
	@rm -f $(VIEWS_CHECK_LOG) $(VIEWS_DIR)/check_*; failed=""; \
	for step in $(VIEWS_CHECK_STEPS); do \
	  IFS=: read view mode corner <<< "$$step"; log=$(VIEWS_DIR)/check_$${step//:/_}.log; \
	  CHECK_VIEW=$$view CHECK_MODE=$$mode CHECK_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DESIGN=$(FLOW_DESIGN) \
	    $(OPENROAD) $(ROOT)/flow/check_views.tcl > $$log 2>&1 || failed="$$failed $$step"; \
	  grep -v -e '^\[INFO' -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' $$log | tee -a $(VIEWS_CHECK_LOG); \
	done; \
	if [ -n "$$failed" ]; then echo "views check failed:$$failed"; exit 1; fi

# Figures that the integration notes quote, read from a build folder after make signoff
FIGURES_BUILD ?= $(ROOT)/build
integration-figures:
	$(PYTHON) $(ROOT)/flow/integration_figures.py $(FIGURES_BUILD)

# The check must reject a copy of the views whose fast Liberty view lost the hold arc of meas_ready
VIEWS_BAD_DIR ?= $(VIEWS_DIR)_bad
views-check-bad:
	$(PYTHON) $(ROOT)/tests/cases/views_bad/remove_arc.py --views $(VIEWS_DIR) --out $(VIEWS_BAD_DIR) \
	  --library $(FLOW_DESIGN)_fast.lib --pin meas_ready --timing-type hold_rising
	@if $(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_BAD_DIR) > /dev/null; then \
	  echo "the views check accepted a view without the hold arc of meas_ready"; exit 1; \
	elif grep -q "^FAIL: meas_ready has no hold arc against clk_core in $(FLOW_DESIGN)_fast.lib" $(VIEWS_BAD_DIR)/check.log; then \
	  grep "^FAIL" $(VIEWS_BAD_DIR)/check.log; echo "the views check rejected the missing arc, as expected"; \
	else echo "the views check failed without naming the missing arc"; exit 1; fi

# Sign-off from a clean checkout: ECO 3's layout, built by the release's flow in its copy, then the
# sign-off command (with --record, which writes its rows of runs/signoff.csv) in the background
# while the project's own checks read the same databases. The checks are told that the layout is
# built (SIGNOFF_BUILT), because the flow's final stage remakes its merged GDS at every call. Every
# step runs even when one before it failed, and the run then fails at the end with a list of what
# failed. The command's output goes to build/signoff_run_eco3.log. Releases 1.1 and 1.2 (r20 and
# ECO 1 on it) are no longer built here: make signoff at the tag v1.2 builds and signs off both,
# and ECO 2's layout r24 was signed off at 8e4d14d (make signoff there builds it).
SIGNOFF_CHECKS = eco3-check-floorplan eco3-fourstate eco3-scan-shift-final eco3-region-report eco3-views \
  eco3-views-check eco3-reset-loads eco3-reset-loads-bad
SIGNOFF_CORES ?= 6
SIGNOFF_ECO3_LOG = $(ROOT)/build/signoff_run_eco3.log
SIGNOFF_FAILED = $(ROOT)/build/signoff_failed.txt
signoff:
	@rm -f $(SIGNOFF_FAILED); \
	$(MAKE) --no-print-directory eco3-eco || echo eco3-eco >> $(SIGNOFF_FAILED); \
	echo "sign-off command of ECO 3 started; its output goes to $(SIGNOFF_ECO3_LOG)"; \
	$(MAKE) --no-print-directory signoff-run-eco3 > $(SIGNOFF_ECO3_LOG) 2>&1 & signoff_pid=$$!; \
	for target in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$target SIGNOFF_BUILT=1 || echo $$target >> $(SIGNOFF_FAILED); \
	done 2>&1 | tee $(ROOT)/build/signoff_checks.log; \
	wait $$signoff_pid || echo signoff-run-eco3 >> $(SIGNOFF_FAILED); \
	tail -40 $(SIGNOFF_ECO3_LOG); \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi; \
	echo "make signoff passed"

# Supply sources for the drop analysis, where the chip's TopMetal2 straps cross ours. The grid is
# drawn at the floorplan, so any later database gives the same points.
POWER_SOURCES_DB ?= $(ECO_RESULTS)/6_final.odb
POWER_SOURCES ?= $(ROOT)/signoff/$(FLOW_DESIGN).power.toml
.PHONY: power-sources
power-sources:
	openroad -python -exit $(ROOT)/flow/power_sources.py --odb $(POWER_SOURCES_DB) --out $(POWER_SOURCES)

signoff-run:
	signoff run signoff/alness_trk.toml -j $(SIGNOFF_CORES) --record

# Functional ECO 1: register map revision 2 on the released layout
# The released RTL and scripts stay as they are. make eco1 lays a copy of this checkout in build/eco1/src
# with the patch in eco/ applied, synthesizes the patched RTL there as the reference for the
# equivalence check, and runs flow/eco1.tcl on the released ECO's database as the flow variant eco1.
# Its layout is redone only when the released ECO's stamp or the ECO's own scripts change in content.
.PHONY: eco1-src eco1-synth eco1 eco1-views eco1-views-check eco1-checks signoff-run-eco1
ECO1_WORK = $(ROOT)/build/eco1
ECO1_SRC = $(ECO1_WORK)/src
ECO1_PATCH = $(ROOT)/eco/register_map_rev2.patch
ECO1_FLOW = $(ECO1_WORK)/flow
ECO1_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/alness_trk/eco1
ECO1_DB = $(ECO1_RESULTS)/6_final.odb
ECO1_STAMP = $(FLOW_WORK)/stamps/eco1.sha1
ECO1_INPUTS = $(FLOW_WORK)/stamps/eco.sha1 $(ROOT)/flow/eco1.tcl $(ROOT)/flow/eco_common.tcl $(ROOT)/flow/spef_opens.py
# The ECO repeats exactly only at a fixed thread count, like the stages before it
ECO1_THREADS = 8

eco1-src:
	$(PYTHON) $(ROOT)/flow/eco_copy.py --root $(ROOT) --patch $(ECO1_PATCH) --out $(ECO1_SRC) --design $(ECO1_WORK)/design.json

eco1-synth: eco1-src
	$(MAKE) --no-print-directory -C $(ECO1_SRC) synth FLOW_WORK=$(ECO1_FLOW) THREADS=$(ECO1_THREADS)

eco1: eco eco1-synth
	@stamp=$$(cat $(ECO1_INPUTS) | sha1sum | cut -c1-40); \
	if [ -f $(ECO1_DB) ] && [ "$$stamp" = "$$(cat $(ECO1_STAMP) 2>/dev/null)" ]; then \
	  echo "ECO1 layout kept: its inputs are unchanged"; exit 0; fi; \
	rm -rf $(ECO1_RESULTS) $(ECO1_STAMP) && cd $(ROOT) && \
	$(ORFS) run NUM_CORES=$(ECO1_THREADS) FLOW_VARIANT=eco1 RUN_SCRIPT=$(ROOT)/flow/eco1.tcl RUN_LOG_NAME_STEM=6_eco1 \
	  ECO1_SOURCE_DB=$(ECO_DB) ECO1_SOURCE_SPEF=$(ECO_RESULTS)/6_final.spef \
	  ECO_SDC=$(ROOT)/constraints/alness_trk_flow.sdc && \
	$(ORFS) NUM_CORES=$(ECO1_THREADS) FLOW_VARIANT=eco1 do-6_report do-gds && \
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc && \
	$(PYTHON) $(ROOT)/flow/spef_opens.py $(ECO1_RESULTS)/6_final.spef | tail -5; \
	if [ $${PIPESTATUS[0]} -ne 0 ]; then mv $(ECO1_DB) $(ECO1_RESULTS)/6_final_open.odb; \
	  echo "the ECO's layout has open nets: 6_final.odb kept as 6_final_open.odb"; exit 1; fi; \
	echo $$stamp > $(ECO1_STAMP)

# Hand-off views of the ECO's layout, read back as the release's are
ECO1_VIEWS = $(ECO1_WORK)/views
eco1-views: $(if $(SIGNOFF_BUILT),,eco1)
	$(MAKE) --no-print-directory views VIEWS_DB=$(ECO1_DB) VIEWS_GDS=$(ECO1_RESULTS)/6_final.gds VIEWS_DIR=$(ECO1_VIEWS)

eco1-views-check:
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(ECO1_VIEWS)

# The project's own checks on the ECO's layout: the floorplan and scan targets, the four-state
# reset simulation of the patched RTL, the scan shift through every chain and the region report,
# whose power part replays the patched bench's workload
.PHONY: check-floorplan-eco1 fourstate-eco1 scan-shift-eco1 region-report-eco1 picture-eco1
check-floorplan-eco1: $(if $(SIGNOFF_BUILT),,eco1)
	$(OPENROAD) -python $(ROOT)/flow/check_floorplan.py \
	  --config $(ROOT)/flow/config.mk --floorplan $(FLOW_RESULTS)/2_1_floorplan.odb --placed $(ECO1_DB)

fourstate-eco1: eco1-src
	$(MAKE) --no-print-directory -C $(ECO1_SRC) fourstate FOURSTATE_WORK=$(ECO1_WORK)/fourstate

scan-shift-eco1: $(if $(SIGNOFF_BUILT),,eco1)
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(ECO1_DB) SCAN_WORK=$(ECO1_WORK)/scan_shift

region-report-eco1: $(if $(SIGNOFF_BUILT),,eco1)
	$(MAKE) --no-print-directory region-report REGION_DB=$(ECO1_DB) REGION_SDC=$(ECO1_RESULTS)/6_final.sdc \
	  REGION_SPEF=$(ECO1_RESULTS)/6_final.spef REGION_WORK=$(ECO1_WORK)/region_report POWER_CHECKOUT=$(ECO1_SRC)

picture-eco1: eco1
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(ECO1_DB) PICTURE_PNG=$(ECO1_WORK)/routed_full.png \
	  PICTURE_WIDTH=1400 PICTURE_NETS=1 openroad -no_init -gui $(ROOT)/flow/layout_picture.tcl
	convert $(ECO1_WORK)/routed_full.png -resize 720x -colors 64 $(ECO1_WORK)/routed.png
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(ECO1_DB) PICTURE_PNG=$(ECO1_WORK)/changed_full.png \
	  PICTURE_WIDTH=1400 PICTURE_AREA="1350 650 2450 1350" PICTURE_HIGHLIGHT="eco1_*" \
	  openroad -no_init -gui $(ROOT)/flow/layout_picture.tcl
	convert $(ECO1_WORK)/changed_full.png -resize 720x -colors 64 $(ECO1_WORK)/changed.png

signoff-run-eco1:
	signoff run signoff/alness_trk_eco1.toml -j $(SIGNOFF_CORES) --record

# ECO 2: mends of five functional defects of release 1.2, laid out anew as r24 (signed off at 8e4d14d)
# make eco2-src lays a copy of this checkout in build/eco2/src with register map revision 2 and the
# mends applied. Every eco2-TARGET runs TARGET in that copy's own Makefile, with its flow and checks
# in build/eco2, so the copy's layout is built by the same scripts as the release's.
ECO2_WORK = $(ROOT)/build/eco2
ECO2_SRC = $(ECO2_WORK)/src
ECO2_PATCHES = $(ROOT)/eco/register_map_rev2.patch $(ROOT)/eco/eco2_fixes.patch
ECO2_FLOW = $(ECO2_WORK)/flow
ECO2_RESULTS = $(ECO2_FLOW)/results/ihp-sg13g2/alness_trk/eco
.PHONY: eco2-src signoff-quick-eco2 signoff-run-eco2
eco2-src:
	$(PYTHON) $(ROOT)/flow/eco_copy.py --root $(ROOT) $(foreach patch,$(ECO2_PATCHES),--patch $(patch)) \
	  --out $(ECO2_SRC) --design $(ECO2_WORK)/design.json

eco2-%: eco2-src
	$(MAKE) --no-print-directory -C $(ECO2_SRC) $* FLOW_WORK=$(ECO2_FLOW) CHECKS_WORK=$(ECO2_WORK)

# Picture of ECO 2's routed layout, signal and clock wires
.PHONY: picture-eco2
picture-eco2:
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(ECO2_RESULTS)/6_final.odb PICTURE_PNG=$(ECO2_WORK)/routed_full.png \
	  PICTURE_WIDTH=1400 PICTURE_NETS=1 openroad -no_init -gui $(ROOT)/flow/layout_picture.tcl
	convert $(ECO2_WORK)/routed_full.png -resize 720x -colors 64 $(ECO2_WORK)/routed.png

signoff-quick-eco2: eco2-src
	signoff run signoff/alness_trk_eco2.toml --only lock,design,bench,coverage,mutants --out $(ROOT)/build/signoff/ci_eco2

signoff-run-eco2:
	signoff run signoff/alness_trk_eco2.toml -j $(SIGNOFF_CORES) --record

# ECO 3: ECO 2 with the mends of two defects in the scheduler's handling of a sample restart
# while passes run, laid out anew. make eco3-src lays a copy of this checkout in build/eco3/src
# with register map revision 2, ECO 2's mends and eco/eco3_fixes.patch applied, and every
# eco3-TARGET runs TARGET in that copy's own Makefile, with its flow and checks in build/eco3.
# ECO 2's targets above still build r24's design, outside make signoff and CI.
ECO3_WORK = $(ROOT)/build/eco3
ECO3_SRC = $(ECO3_WORK)/src
ECO3_PATCHES = $(ECO2_PATCHES) $(ROOT)/eco/eco3_fixes.patch
ECO3_FLOW = $(ECO3_WORK)/flow
ECO3_RESULTS = $(ECO3_FLOW)/results/ihp-sg13g2/alness_trk/eco
.PHONY: eco3-src signoff-quick-eco3 signoff-run-eco3 picture-eco3
eco3-src:
	$(PYTHON) $(ROOT)/flow/eco_copy.py --root $(ROOT) $(foreach patch,$(ECO3_PATCHES),--patch $(patch)) \
	  --out $(ECO3_SRC) --design $(ECO3_WORK)/design.json

eco3-%: eco3-src
	$(MAKE) --no-print-directory -C $(ECO3_SRC) $* FLOW_WORK=$(ECO3_FLOW) CHECKS_WORK=$(ECO3_WORK)

# Picture of ECO 3's routed layout, signal and clock wires
picture-eco3:
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(ECO3_RESULTS)/6_final.odb PICTURE_PNG=$(ECO3_WORK)/routed_full.png \
	  PICTURE_WIDTH=1400 PICTURE_NETS=1 openroad -no_init -gui $(ROOT)/flow/layout_picture.tcl
	convert $(ECO3_WORK)/routed_full.png -resize 720x -colors 64 $(ECO3_WORK)/routed.png

signoff-quick-eco3: eco3-src
	signoff run signoff/alness_trk_eco3.toml --only lock,design,bench,coverage,mutants --out $(ROOT)/build/signoff/ci_eco3

signoff-run-eco3:
	signoff run signoff/alness_trk_eco3.toml -j $(SIGNOFF_CORES) --record

# Four-lane derivative
# make l4-src lays a copy of this checkout in build/l4/src with register map revision 2, the mends
# of ECO 2 and ECO 3 and the derivative's patch applied. Its flow has its own configuration and work area, and every l4-TARGET
# runs the release's TARGET with the derivative's settings.
L4_WORK = $(ROOT)/build/l4
L4_SRC = $(L4_WORK)/src
L4_PATCHES = $(ROOT)/eco/register_map_rev2.patch $(ROOT)/eco/eco2_fixes.patch $(ROOT)/eco/eco3_fixes.patch \
  $(ROOT)/eco/alness_trk_l4.patch
L4_VARS = FLOW_WORK=$(L4_WORK)/flow FLOW_DESIGN=alness_trk_l4 FLOW_CONFIG=flow/alness_trk_l4.mk \
  FLOW_CONFIG_FILES="flow/config.mk flow/alness_trk_l4.mk" DESIGN_FILE=build/l4/design.json CHECKS_WORK=$(L4_WORK) \
  POWER_CHECKOUT=$(L4_SRC)
.PHONY: l4-src
l4-src:
	$(PYTHON) $(ROOT)/flow/eco_copy.py --root $(ROOT) $(foreach patch,$(L4_PATCHES),--patch $(patch)) \
	  --out $(L4_SRC) --design $(L4_WORK)/design.json

l4-%: l4-src
	$(MAKE) --no-print-directory $* $(L4_VARS)
