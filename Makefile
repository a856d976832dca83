# Tailorbird-VAC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Tools, pinned to eight threads so that runs repeat exactly
THREADS := 8
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys
KLAYOUT := klayout

# Design sources from design.json
json = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("design.json")).get("$(1)", [])))' 2>/dev/null)
RTL_FILES ?= $(call json,files)
RTL_INCLUDES ?= $(call json,inc)

# Outputs
FLOW := build/flow
LOGS := $(FLOW)/logs
FLOW_SETTINGS := flow/config.tcl flow/open.tcl
export FLOW_BUILD := $(FLOW)

# Run one stage, keep its log and report its run time
define stage
	@mkdir -p $(LOGS)
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then \
	  tail -n 30 $(LOGS)/$(1).log; echo "flow: $(1) FAILED, log $(LOGS)/$(1).log"; exit 1; \
	fi; \
	echo "flow: $(1) done in $$(( $$(date +%s) - start )) s, log $(LOGS)/$(1).log"
endef

# Stage fingerprints
# A stage runs again only when the content of its inputs changes. Each stamp holds the checksums
# of a stage's inputs and is rewritten only when they differ, so file dates alone never redo a stage.
.PHONY: always
$(FLOW)/stamps/%: always
	@mkdir -p $(@D)
	@sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new 2>/dev/null || { echo "flow: an input of $* is missing"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Build each stage's checkpoint inputs before its fingerprint is taken
$(FLOW)/stamps/floorplan: $(FLOW)/synth.v
$(FLOW)/stamps/pads: $(FLOW)/floorplan.odb
$(FLOW)/stamps/macros: $(FLOW)/pads.odb
$(FLOW)/stamps/scan: $(FLOW)/macros.odb
$(FLOW)/stamps/pdn: $(FLOW)/scan.odb
$(FLOW)/stamps/place: $(FLOW)/pdn.odb
$(FLOW)/stamps/image: $(FLOW)/place.odb
$(FLOW)/stamps/stitch: $(FLOW)/place.odb
$(FLOW)/stamps/output: $(FLOW)/stitch.odb
$(FLOW)/stamps/cts: $(FLOW)/output.odb
$(FLOW)/stamps/groute: $(FLOW)/cts.odb

.PHONY: synth floorplan pads macros scan pdn place stitch output cts groute image check-floorplan flow test clean-flow

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
pads: $(FLOW)/pads.odb
macros: $(FLOW)/macros.odb
scan: $(FLOW)/scan.odb
pdn: $(FLOW)/pdn.odb
place: $(FLOW)/place.odb
stitch: $(FLOW)/stitch.odb
output: $(FLOW)/output.odb
cts: $(FLOW)/cts.odb
groute: $(FLOW)/groute.odb
image: $(FLOW)/place.png
flow: place stitch image check-floorplan

SYNTH_INPUTS = flow/synth.tcl flow/abc.script flow/config.tcl $(RTL_FILES) design.json
$(FLOW)/synth.v: $(FLOW)/stamps/synth
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL files (design.json \"files\")"; exit 1; }
	$(call stage,synth,RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" $(YOSYS) -c flow/synth.tcl)
	@grep "^synth cells" $(LOGS)/synth.log

FLOORPLAN_INPUTS = flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW)/synth.v
$(FLOW)/floorplan.odb: $(FLOW)/stamps/floorplan
	$(call stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

PADS_INPUTS = flow/pads.tcl $(FLOW_SETTINGS) $(FLOW)/floorplan.odb
$(FLOW)/pads.odb: $(FLOW)/stamps/pads
	$(call stage,pads,$(OPENROAD) flow/pads.tcl)

MACROS_INPUTS = flow/macros.tcl $(FLOW_SETTINGS) $(FLOW)/pads.odb
$(FLOW)/macros.odb: $(FLOW)/stamps/macros
	$(call stage,macros,$(OPENROAD) flow/macros.tcl)

# Scan replacement comes before the grid, since scan_replace crashes once the grid is built
SCAN_INPUTS = flow/scan.tcl $(FLOW_SETTINGS) $(FLOW)/macros.odb
$(FLOW)/scan.odb: $(FLOW)/stamps/scan
	$(call stage,scan,$(OPENROAD) flow/scan.tcl)

PDN_INPUTS = flow/pdn.tcl $(FLOW_SETTINGS) $(FLOW)/scan.odb
$(FLOW)/pdn.odb: $(FLOW)/stamps/pdn
	$(call stage,pdn,$(OPENROAD) flow/pdn.tcl)

PLACE_INPUTS = flow/place.tcl $(FLOW_SETTINGS) $(FLOW)/pdn.odb $(wildcard $(or $(FLOW_SDC),flow/constraints/tailorbird_flow.sdc flow/constraints/tailorbird_func.sdc))
$(FLOW)/place.odb: $(FLOW)/stamps/place
	$(call stage,place,$(OPENROAD) flow/place.tcl)
	@grep "^slack\|^constraints" $(LOGS)/place.log

# Scan chains stitched by location on the placed design
STITCH_INPUTS = flow/stitch.tcl flow/scan_procs.tcl $(FLOW_SETTINGS) $(FLOW)/place.odb
$(FLOW)/stitch.odb: $(FLOW)/stamps/stitch
	$(call stage,stitch,$(OPENROAD) flow/stitch.tcl)
	@grep "^stitch:" $(LOGS)/stitch.log

# Output offset chains between the output registers and their pads
OUTPUT_INPUTS = flow/output.tcl $(FLOW_SETTINGS) $(FLOW)/stitch.odb
$(FLOW)/output.odb: $(FLOW)/stamps/output
	$(call stage,output,$(OPENROAD) flow/output.tcl)
	@grep "^output:" $(LOGS)/output.log

# Clock trees, then global route, each reported by clock
CLOCK_REPORT_LINES := "^slack\|^group\|^insertion\|^port registers\|^sram clocks\|^window\|^overflow\|^clock fanout"

CTS_INPUTS = flow/cts.tcl flow/clock_reports.tcl flow/port_window.tcl $(FLOW_SETTINGS) $(FLOW)/output.odb $(wildcard $(or $(FLOW_SDC),flow/constraints/tailorbird_flow.sdc flow/constraints/tailorbird_func.sdc))
$(FLOW)/cts.odb: $(FLOW)/stamps/cts
	$(call stage,cts,$(OPENROAD) flow/cts.tcl)
	@grep $(CLOCK_REPORT_LINES) $(LOGS)/cts.log
	$(call stage,cts_window_slow,WINDOW_DB=$@ WINDOW_CORNER=slow $(OPENROAD) flow/port_window.tcl)
	$(call stage,cts_window_fast,WINDOW_DB=$@ WINDOW_CORNER=fast $(OPENROAD) flow/port_window.tcl)
	@grep -h $(CLOCK_REPORT_LINES) $(LOGS)/cts_window_*.log

GROUTE_INPUTS = flow/groute.tcl flow/route_procs.tcl flow/clock_reports.tcl $(FLOW_SETTINGS) $(FLOW)/cts.odb $(wildcard $(or $(FLOW_SDC),flow/constraints/tailorbird_flow.sdc flow/constraints/tailorbird_func.sdc))
$(FLOW)/groute.odb: $(FLOW)/stamps/groute
	$(call stage,groute,$(OPENROAD) flow/groute.tcl)
	@grep $(CLOCK_REPORT_LINES) $(LOGS)/groute.log

# Picture of the placed design
IMAGE_INPUTS = flow/image.tcl flow/image.py $(FLOW)/place.odb
$(FLOW)/place.png: $(FLOW)/stamps/image
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/image.tcl > $(LOGS)/image.log 2>&1
	$(KLAYOUT) -zz -r flow/image.py -rd boxes=$(FLOW)/place.boxes -rd image=$@ >> $(LOGS)/image.log 2>&1
	@echo "flow: image $@"

# Floorplan and scan targets held against the placed database
check-floorplan: $(FLOW)/stitch.odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep "^check"

# Back end, hand-off reports and the scan shift and memory BIST simulations
include flow/backend.mk
include flow/reports.mk
include tests/scan/scan.mk
include tests/mbist/mbist.mk
include flow/antenna.mk
include flow/drc_windows.mk

# Hand-off views in one folder: parasitics and a timing model at each corner alone, the abstract
# and both netlists at typical, the constraints of each mode, the pinout and the GDS
.PHONY: views views-check signoff
VIEWS := $(FLOW)/views
views: $(FINAL)/tailorbird.gds
	@rm -rf $(VIEWS) $(LOGS)/views_*.log
	@mkdir -p $(VIEWS)
	@printf 'file\tview\tscope\tnote\n' > $(VIEWS)/manifest.tsv
	$(call stage,views_typ,VIEWS_CORNER=typ $(OPENROAD) flow/views.tcl)
	$(call stage,views_slow,VIEWS_CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call stage,views_fast,VIEWS_CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call stage,views_typ_shift,VIEWS_CORNER=typ VIEWS_MODE=shift $(OPENROAD) flow/views.tcl)
	$(call stage,views_slow_shift,VIEWS_CORNER=slow VIEWS_MODE=shift $(OPENROAD) flow/views.tcl)
	$(call stage,views_fast_shift,VIEWS_CORNER=fast VIEWS_MODE=shift $(OPENROAD) flow/views.tcl)
	$(call stage,views_func,VIEWS_MODE=func $(OPENROAD) flow/views_sdc.tcl)
	$(call stage,views_shift,VIEWS_MODE=shift $(OPENROAD) flow/views_sdc.tcl)
	$(call stage,views_pinout,REPORT_DB=$(FINAL)/tailorbird.odb $(OPENROAD) flow/report_pinout.tcl)
	@cp $(FLOW)/reports/pinout.csv $(FINAL)/tailorbird.gds $(VIEWS)/
	@printf 'pinout.csv\tpinout\tevery corner\twritten by flow/report_pinout.tcl\n' >> $(VIEWS)/manifest.tsv
	@printf 'tailorbird.gds\tlayout\tevery corner\tsealed and filled by make final\n' >> $(VIEWS)/manifest.tsv
	@grep -h "^views:\|^PINOUT" $(addprefix $(LOGS)/views_,$(addsuffix .log,typ slow fast typ_shift slow_shift fast_shift func shift pinout))

# Read every view back, each corner and mode in a run of its own, and compare the port
# slacks with sign-off's. Sign-off's results must be of the same database, so make signoff runs
# this after the sign-off command. Every run goes ahead even after a failing one.
VIEWS_SIGNOFF ?= build/signoff/tailorbird
READBACK_RUNS := abstract slow_func typ_func fast_func slow_shift typ_shift fast_shift \
  slow_credit typ_credit fast_credit slow_func_board typ_func_board fast_func_board \
  slow_shift_board typ_shift_board fast_shift_board
# The board runs read a timing model on its own in OpenSTA, which needs no layout view to link it.
# The credit runs time sign-off's database for the credit that the functional board runs allow.
BOARD_STA := sta -no_init -no_splash -exit -threads $(THREADS)
views-check:
	@mkdir -p $(LOGS)
	@failed=""; \
	for check in $(READBACK_RUNS); do \
	  log=$(LOGS)/readback_$$check.log; \
	  script=flow/readback.tcl; tool="$(OPENROAD)"; corner=$${check%%_*}; mode=$${check#*_}; \
	  case $$check in \
	    abstract) script=flow/readback_abstract.tcl ;; \
	    *_credit) script=flow/readback_credit.tcl ;; \
	    *_board) script=flow/readback_board.tcl; tool="$(BOARD_STA)"; mode=$${mode%_board} ;; \
	  esac; \
	  echo "views-check: $$check started, log $$log"; \
	  start=$$(date +%s); \
	  READBACK_CORNER=$$corner READBACK_MODE=$$mode READBACK_SIGNOFF=$(VIEWS_SIGNOFF) \
	    $$tool $$script 2>&1 | tee $$log | grep --line-buffered "^readback\|^board\|^credit" \
	    || { failed="$$failed $$check"; grep -h "^Error\|^\[ERROR" $$log; }; \
	  echo "views-check: $$check done in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check: FAILED:$$failed"; exit 1; fi; \
	echo "views-check: every view read back and every comparison within its band"

# Board read-back of the slow models made wrong on purpose, one input 50 ps optimistic and one
# output 50 ps beyond its credit, each of which must fail. It needs make views-check's credits.
.PHONY: board-test
board-test:
	python3 tests/views/board_bands.py --flow $(FLOW) --signoff $(VIEWS_SIGNOFF) --corner slow --out build/board_test

# Full sign-off: the GDS and views, every sign-off check, then the project's own scripts
# Every part runs even after a failing one, and the target fails at the end if any failed.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv for the record check.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) final views
	@failed=""; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/tailorbird || failed="$$failed signoff"; \
	$(MAKE) eco-gate || failed="$$failed eco-gate"; \
	$(MAKE) views-check VIEWS_SIGNOFF=build/signoff/tailorbird || failed="$$failed views-check"; \
	$(MAKE) scan-sim || failed="$$failed scan-sim"; \
	$(MAKE) mbist-sim || failed="$$failed mbist-sim"; \
	$(MAKE) four-state || failed="$$failed four-state"; \
	$(MAKE) reports POWER_REPORT=build/signoff/tailorbird/report.json || failed="$$failed reports"; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# Project test, as CI runs it
SIGNOFF := signoff run signoff/tailorbird.toml -j $(THREADS)

test:
	@echo "test: reference model self-test"
	python3 model/test_model.py
	@echo "test: sign-off of lock, design, bench, coverage and mutants"
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function
	@echo "test: flow to global placement with the floorplan check"
	$(MAKE) flow
	@echo "test: four-state reset simulation"
	$(MAKE) four-state
	@echo "test: close-fill removal on synthetic layouts"
	$(MAKE) fill-test
	@echo "test: ECO gate on synthetic report logs"
	$(MAKE) eco-gate-test
	@echo "test: kit DRC window check on synthetic layouts"
	$(MAKE) drc-windows-test
	@echo "test: early sign-off of the placed and stitched database"
	$(SIGNOFF) --early $(FLOW)/stitch.odb --out build/signoff/early

clean-flow:
	rm -rf $(FLOW)/*.odb $(FLOW)/*.v $(FLOW)/*.boxes $(FLOW)/*.png* $(FLOW)/reports $(LOGS)

# Four-state reset simulation
# The kit's models are read in place. FUNCTIONAL selects the SRAMs' behavioral views.
FOUR_STATE_BUILD ?= build/four_state
FOUR_STATE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOUR_STATE_MODELS := \
	$(FOUR_STATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	$(FOUR_STATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(FOUR_STATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(FOUR_STATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(FOUR_STATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(FOUR_STATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(FOUR_STATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(FOUR_STATE_KIT)/sg13g2_io/verilog/sg13g2_io.v

.PHONY: four-state
four-state:
	@test -n "$(PDK_ROOT)" || { echo "four-state: PDK_ROOT is not set"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "four-state: no RTL files (design.json \"files\")"; exit 1; }
	@mkdir -p $(FOUR_STATE_BUILD)
	@echo "four-state: compiling, log $(FOUR_STATE_BUILD)/compile.log"
	@iverilog -g2012 -gno-specify -DFUNCTIONAL -s four_state_tb -o $(FOUR_STATE_BUILD)/four_state.vvp \
	  $(FOUR_STATE_MODELS) $(RTL_FILES) tests/four_state/four_state_tb.sv > $(FOUR_STATE_BUILD)/compile.log 2>&1 \
	  || { grep -v "sorry" $(FOUR_STATE_BUILD)/compile.log | tail -n 30; echo "four-state: compile FAILED"; exit 1; }
	@echo "four-state: running, log $(FOUR_STATE_BUILD)/run.log"
	vvp -N $(FOUR_STATE_BUILD)/four_state.vvp | tee $(FOUR_STATE_BUILD)/run.log
	@grep -q "^FOUR-STATE PASS" $(FOUR_STATE_BUILD)/run.log || { echo "four-state: no PASS line in $(FOUR_STATE_BUILD)/run.log"; exit 1; }
