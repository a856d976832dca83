# Kit DRC decks on the pad band and the SRAMs, with the kit's cells drawn in full

# Sign-off reads the kit's pads and SRAMs as black boxes and, on a die of this size, leaves the
# extra rules out, so it cannot see a fault between the grid's shapes and those inside a kit cell.
# This check cuts out the pad band, from the die's edge to the core, and each SRAM with its halo,
# each with a margin of 40 um more, and runs the kit's main and maximal decks on the cut-out. A
# marker counts where it touches the band or an SRAM with its halo. Markers only in the margin,
# where the cut ends wires, are counted apart and not judged. The decks read the kit cells' own
# devices and take over an hour, so this runs beside make signoff, as make antenna-strict does.
DRC_WINDOWS_GDS ?= $(FINAL)/tailorbird.gds
DRC_WINDOWS_DEF ?= $(FINAL)/tailorbird.def
DRC_WINDOWS_BUILD ?= $(FLOW)/drc_windows
DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

.PHONY: drc-windows
drc-windows:
	@test -f $(DRC_WINDOWS_GDS) || { echo "drc-windows: no GDS $(DRC_WINDOWS_GDS)"; exit 1; }
	@test -f $(DRC_WINDOWS_DEF) || { echo "drc-windows: no DEF $(DRC_WINDOWS_DEF)"; exit 1; }
	@mkdir -p $(LOGS)
	$(PYTHON) flow/drc_windows.py --gds $(DRC_WINDOWS_GDS) --def $(DRC_WINDOWS_DEF) --decks $(DRC_DECKS) \
	  --out $(DRC_WINDOWS_BUILD) --jobs $(THREADS) 2>&1 | tee $(LOGS)/drc_windows.log

# Window check on small layouts with faults put in and out of the windows
.PHONY: drc-windows-test
drc-windows-test:
	$(PYTHON) tests/drc_windows/drc_windows_cases.py --check flow/drc_windows.py --decks $(DRC_DECKS) \
	  --out build/drc_windows_test
