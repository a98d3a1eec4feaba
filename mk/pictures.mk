# Placement pictures by unit, of every revision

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
	@test -f $(BUILD_base)/9_route.def || { echo "unit-pictures: no $(BUILD_base)/9_route.def, run make first"; exit 1; }
	@test -f $(BUILD_base)/eco_route.def || { echo "unit-pictures: no $(BUILD_base)/eco_route.def, run make eco first"; exit 1; }
	@test -f $(BUILD_compact)/9_route.def || { echo "unit-pictures: no $(BUILD_compact)/9_route.def, run make OUTLINE=compact first"; exit 1; }
	$(UNIT_PICTURE) $(BUILD_base)/9_route.def --out doc/floorplan_units.png \
	  --title "$(TOP) base revision, placement by unit ($(BUILD_base)/9_route.def)" \
	  --mark $(FREE_CORNER) --mark-label "no cells, free rows"
	$(UNIT_PICTURE) $(BUILD_base)/eco_route.def --out doc/eco_pins.png \
	  --title "$(TOP) ECO revision, descriptor unit and pins ($(BUILD_base)/eco_route.def)" \
	  --highlight descriptor --highlight-pins desc
	$(UNIT_PICTURE) $(BUILD_compact)/9_route.def --out doc/compact_units.png \
	  --title "$(TOP) compact derivative, placement by unit ($(BUILD_compact)/9_route.def)"

# The 1.2 GHz grade's super-low-Vt cells over its units
.PHONY: flavor-picture
flavor-picture:
	@test -f $(BUILD_fast)/9_route.def || { echo "flavor-picture: no $(BUILD_fast)/9_route.def, run make GRADE=fast first"; exit 1; }
	$(UNIT_PICTURE) $(BUILD_fast)/9_route.def --out doc/fast_slvt.png --flavor SL \
	  --title "$(TOP) 1.2 GHz grade, super-low-Vt cells over the units ($(BUILD_fast)/9_route.def)"

# The base with the metal fix: its spare cells, and those that the fix took
.PHONY: spares-picture
spares-picture:
	@test -f $(BUILD_base)/rco_route.def || { echo "spares-picture: no $(BUILD_base)/rco_route.def, run make rco first"; exit 1; }
	$(UNIT_PICTURE) $(BUILD_base)/rco_route.def --out doc/spares.png --spares --used $(BUILD_base)/reports/rco_route_spares.txt \
	  --title "$(TOP) base with the remote-offload metal fix, spare cells over the units ($(BUILD_base)/rco_route.def)"

# The base's hold buffers over its units. Release 1.3's picture was drawn from
# the base built at commit fdea008, with HOLD_PICTURE_DEF naming its routed DEF.
HOLD_PICTURE_DEF ?= $(BUILD_base)/9_route.def
HOLD_PICTURE_OUT ?= doc/hold_buffers.png
HOLD_PICTURE_TITLE ?= $(TOP) base, hold buffers over the units ($(HOLD_PICTURE_DEF))
.PHONY: hold-picture
hold-picture:
	@test -f $(HOLD_PICTURE_DEF) || { echo "hold-picture: no $(HOLD_PICTURE_DEF)"; exit 1; }
	$(UNIT_PICTURE) $(HOLD_PICTURE_DEF) --out $(HOLD_PICTURE_OUT) --hold --title "$(HOLD_PICTURE_TITLE)"
