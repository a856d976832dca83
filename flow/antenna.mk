# Stricter antenna check on the final GDS

# The kit's antenna deck counts a gate as protected by any diode on its net, even one that only a
# higher metal joins. The copy made here counts a diode only where its area exceeds 0.16 um2 and
# gives it no credit otherwise, which shows the SRAM inputs that the sign-off antenna check cannot
# see. The copy is written into the build folder at run time. A run takes about half an hour.
# The deck resolves a relative report path against the GDS's folder, so both paths are absolute.
ANTENNA_GDS ?= $(FINAL)/tailorbird.gds
ANTENNA_BUILD := $(FLOW)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_RATIO_STANDS := 220

.PHONY: antenna-strict
antenna-strict:
	@test -f $(ANTENNA_DECKS)/antenna.drc || { echo "antenna-strict: no kit deck $(ANTENNA_DECKS)/antenna.drc"; exit 1; }
	@test -f $(ANTENNA_GDS) || { echo "antenna-strict: no GDS $(ANTENNA_GDS)"; exit 1; }
	@mkdir -p $(ANTENNA_BUILD)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_BUILD)/strict.drc
	@grep -q '"d" => diode' $(ANTENNA_BUILD)/strict.drc || { echo "antenna-strict: the kit deck did not take the stricter diode rule"; exit 1; }
	$(call stage,antenna_strict,$(KLAYOUT) -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=tailorbird -rd report=$(abspath $(ANTENNA_BUILD))/antenna.lyrdb)
	python3 flow/antenna_report.py --report $(ANTENNA_BUILD)/antenna.lyrdb --stands $(ANTENNA_RATIO_STANDS)
