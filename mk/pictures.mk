# Placement pictures by unit, of both revisions

PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
UNIT_PICTURE = $(PICTURE_PYTHON) scripts/unit_picture.py --lef-dir $(PLATFORM_DIR)/lef

# The base's free north-east corner: from the lookup cells beside the SRAM
# halo to the descriptor port buffers at the east edge, and from the highest
# logic cell there to the top of the core (um)
FREE_CORNER := 91.6 195.0 141.0 212.76

.PHONY: unit-pictures

# They read the built revisions as they stand and build nothing, so that a
# picture never starts a layout run
unit-pictures:
	@test -f $(BUILD)/9_route.def || { echo "unit-pictures: no $(BUILD)/9_route.def, run make first"; exit 1; }
	@test -f $(BUILD)/eco_route.def || { echo "unit-pictures: no $(BUILD)/eco_route.def, run make eco first"; exit 1; }
	$(UNIT_PICTURE) $(BUILD)/9_route.def --out doc/floorplan_units.png \
	  --title "$(TOP) base revision, placement by unit ($(BUILD)/9_route.def)" \
	  --mark $(FREE_CORNER) --mark-label "no cells, free rows"
	$(UNIT_PICTURE) $(BUILD)/eco_route.def --out doc/eco_pins.png \
	  --title "$(TOP) ECO revision, descriptor unit and pins ($(BUILD)/eco_route.def)" \
	  --highlight descriptor --highlight-pins desc
