# Detailed route, ECO and final views

# Kit paths for streaming, fill and the seal ring
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PYTHON := $(or $(PYTHON_EXE),python3)
FINAL := $(FLOW)/final

# Build each stage's checkpoint inputs before its fingerprint is taken
$(FLOW)/stamps/route: $(FLOW)/groute.odb
$(FLOW)/stamps/eco: $(FLOW)/route.odb
$(FLOW)/stamps/eco_third: $(FLOW)/eco.odb
$(FLOW)/stamps/final: $(FLOW)/eco_third.odb

.PHONY: route eco final
route: $(FLOW)/route.odb
eco: $(FLOW)/eco_third.odb
final: $(FINAL)/tailorbird.gds

# The route stage writes its database before it stops on router violations, so that the ECO
# stage can be run on it by hand. The ECO stage stops on any violation that it leaves.
.PRECIOUS: $(FLOW)/route.odb

ROUTE_INPUTS = flow/route.tcl flow/route_procs.tcl flow/clock_reports.tcl $(FLOW_SETTINGS) $(FLOW)/groute.odb $(wildcard $(or $(FLOW_SDC),flow/constraints/tailorbird_flow.sdc flow/constraints/tailorbird_func.sdc))
$(FLOW)/route.odb: $(FLOW)/stamps/route
	$(call stage,route,$(OPENROAD) flow/route.tcl)
	@grep "^route:\|^overflow" $(LOGS)/route.log

# The ECO runs in three kinds of session. Extraction drops the router's patches, so the routed
# database is extracted in a session of its own that writes only SPEF. The report sessions time
# it with sign-off's functional constraints, one corner a session, since clk_out's latency mixes
# loaded corners, and each writes every data port's slack. The repair session reads the SPEF and
# those slacks, sets each output bit's offset and repairs the rest. Routing moves nets that the
# repair did not touch, so a second round on the extracted result mends what the first left,
# and keeps the routes when it changes nothing. After each extraction flow/spef_opens.py lists
# the nets whose extracted wires leave pins apart, for the next round to route again; after the
# last one the stage stops on any such net.
# Ahead of the repair rounds, the report sessions of the routed design also time every output
# clock buffer at each size, flow/balance_choice.py picks the sizes that bring the output
# registers' arrivals closest at all three corners together, and the balance session resizes
# them and routes their nets again. Rerouting moves neighbouring clock wires too, so a second
# pass mends what the first one's routing moved. The repair rounds then trim the output bits
# from the balanced design's port slacks, since the registers' clocks move the output window.
ECO_INPUTS = flow/eco_extract.tcl flow/spef_opens.py flow/antenna_margin.py flow/eco_report.tcl flow/balance_trials.tcl flow/balance_choice.py flow/eco_balance.tcl flow/eco.tcl flow/output_trim.tcl flow/route_procs.tcl flow/clock_reports.tcl \
  $(FLOW_SETTINGS) $(FLOW)/route.odb $(wildcard $(or $(FLOW_SDC),flow/constraints/tailorbird_flow.sdc) flow/constraints/tailorbird_func.sdc)
ECO_REPORT_LINES := "^eco\|^balance\|^slack\|^group\|^window\|^port registers\|^output registers\|^insertion"
ECO_CORNERS := slow typ fast
define eco_reports
	$(call stage,eco_extract_$(1),EXTRACT_STAGE=$(1) $(OPENROAD) flow/eco_extract.tcl)
	python3 flow/spef_opens.py $(FLOW)/$(1)_slow.spef $(FLOW)/reports/$(1)_spef_opens.txt $(2)
	$(foreach corner,$(ECO_CORNERS),$(call stage,eco_report_$(1)_$(corner),REPORT_STAGE=$(1) REPORT_CORNER=$(corner) REPORT_TRIALS=$(3) $(OPENROAD) flow/eco_report.tcl)
	)
endef
define balance_pass
	python3 flow/balance_choice.py --trials $(foreach corner,$(ECO_CORNERS),$(FLOW)/reports/eco_$(1)_$(corner)_clock_trials.txt) \
	  --out $(FLOW)/reports/$(2)_choice.txt
	$(call stage,$(2),ECO_INPUT=$(1) ECO_OUTPUT=$(2) $(OPENROAD) flow/eco_balance.tcl)
	@grep "^balance:" $(LOGS)/$(2).log
endef
$(FLOW)/eco.odb: $(FLOW)/stamps/eco
	$(call eco_reports,route,,1)
	$(call balance_pass,route,balance)
	$(call eco_reports,balance,,1)
	$(call balance_pass,balance,balance_second)
	$(call eco_reports,balance_second)
	$(call stage,eco_first,ECO_INPUT=balance_second ECO_OUTPUT=eco_first $(OPENROAD) flow/eco.tcl)
	@grep "^trim:\|^eco:" $(LOGS)/eco_first.log
	$(call eco_reports,eco_first)
	$(call stage,eco,ECO_INPUT=eco_first ECO_OUTPUT=eco $(OPENROAD) flow/eco.tcl)
	@grep "^trim:\|^eco:" $(LOGS)/eco.log
	$(call eco_reports,eco,--fail)
	@grep -h $(ECO_REPORT_LINES) $(foreach stage,route balance balance_second eco_first eco,$(foreach corner,$(ECO_CORNERS),$(LOGS)/eco_report_$(stage)_$(corner).log))

# A third repair round on the second round's extracted result
# The repair session judges the nets that it changes by estimated wires. In run rel18 the second
# round saw the hold of pix_data[1] into pixel_in[1] at slow as +0.188 ns after its repair and left
# it at -0.060 ns once routed and extracted, and the next round's session sees the miss as it is.
# On a clean result the round changes only what the output trim moves (one offset cell in run rel19).
ECO_THIRD_INPUTS = flow/eco.tcl flow/antenna_margin.py flow/eco_extract.tcl flow/spef_opens.py flow/eco_report.tcl flow/output_trim.tcl \
  flow/route_procs.tcl flow/clock_reports.tcl $(FLOW_SETTINGS) $(FLOW)/eco.odb \
  $(wildcard $(or $(FLOW_SDC),flow/constraints/tailorbird_flow.sdc) flow/constraints/tailorbird_func.sdc)
$(FLOW)/eco_third.odb: $(FLOW)/stamps/eco_third
	$(call stage,eco_third,ECO_INPUT=eco ECO_OUTPUT=eco_third $(OPENROAD) flow/eco.tcl)
	@grep "^trim:\|^eco:" $(LOGS)/eco_third.log
	$(call eco_reports,eco_third,--fail)
	@grep -h $(ECO_REPORT_LINES) $(foreach corner,$(ECO_CORNERS),$(LOGS)/eco_report_eco_third_$(corner).log)
	$(ECO_GATE)

# Stop on a miss that the last round leaves at any corner
# Sign-off would find a setup or hold miss too, but only after the GDS and views are built, and
# it does not judge the output registers' spread against the 50 ps of the output structure.
ECO_GATE = python3 flow/eco_gate.py --stage eco_third --corners $(ECO_CORNERS) --logs $(LOGS)
.PHONY: eco-gate eco-gate-test
eco-gate:
	$(ECO_GATE)
eco-gate-test:
	python3 tests/eco_gate/eco_gate_cases.py --gate flow/eco_gate.py --out build/eco_gate_test

# Final database, DEF, netlist and constraints, then the GDS streamed, sealed and filled
# The seal ring cell's width runs along y, so it is given the die's height as its width.
FINAL_INPUTS = flow/finish.tcl flow/route_procs.tcl flow/antenna_margin.py flow/gds.py flow/fill.py $(FLOW_SETTINGS) $(FLOW)/eco_third.odb
$(FINAL)/tailorbird.gds: $(FLOW)/stamps/final
	$(call stage,finish,$(OPENROAD) flow/finish.tcl)
	$(call stage,stream,$(PYTHON) flow/gds.py --def $(FINAL)/tailorbird.def --views $(FINAL)/views.txt \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map --top tailorbird --out $(FINAL)/streamed.gds)
	$(call stage,seal,sh -c 'read x y < $(FINAL)/die_size.txt && PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) \
	  exec $(KLAYOUT) -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
	  -rd input=$(FINAL)/streamed.gds -rd output=$(FINAL)/sealed.gds -rd width=$$y -rd height=$$x')
	$(call stage,fill,$(PYTHON) flow/fill.py --gds $(FINAL)/sealed.gds --out $@)
	@grep "^fill:" $(LOGS)/fill.log
	@rm -f $(FINAL)/streamed.gds $(FINAL)/sealed.gds

# Close-fill removal on small synthetic layouts
.PHONY: fill-test
fill-test:
	$(PYTHON) tests/fill/close_fill.py --fill flow/fill.py --out build/fill_test
