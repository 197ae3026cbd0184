PICTURE_PNR_DIR ?= $(BUILD)/pnr
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOORPLAN_PICTURE ?= $(BUILD)/pictures/floorplan.png
PICTURE_WIDTH ?= 640

PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef $(foreach level,dmc_channel dmc_port,$(PICTURE_PNR_DIR)/$(level)/$(level).lef)

.PHONY: floorplan-picture

# The layouts are read as they stand and are no prerequisites, so that a
# picture never starts a rebuild of the strip. The old picture is removed
# first to avoid leaving it in place when the script fails.
floorplan-picture:
	@mkdir -p $(dir $(FLOORPLAN_PICTURE)) && rm -f $(FLOORPLAN_PICTURE)
	QT_QPA_PLATFORM=offscreen timeout 600 $(PICTURE_PYTHON) scripts/floorplan_picture.py \
	  --top-def $(PICTURE_PNR_DIR)/dmc_top/final.def \
	  --partition-def dmc_channel=$(PICTURE_PNR_DIR)/dmc_channel/final.def \
	  --partition-def dmc_port=$(PICTURE_PNR_DIR)/dmc_port/final.def \
	  $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) --width $(PICTURE_WIDTH) --out $(FLOORPLAN_PICTURE)

# a missing DEF and a file that is no DEF must each stop the script by name
PICTURE_FAULTS := missing:"missing input" notdef:"no complete COMPONENTS or PINS or SPECIALNETS section"

.PHONY: floorplan-picture-fault

floorplan-picture-fault:
	@mkdir -p $(BUILD)/pictures
	@missed=0; for fault in $(PICTURE_FAULTS); do \
	  case=$${fault%%:*}; message=$${fault#*:}; \
	  if [ $$case = missing ]; then def=$(BUILD)/pictures/none.def; else def=scripts/picture.mk; fi; \
	  QT_QPA_PLATFORM=offscreen timeout 600 $(PICTURE_PYTHON) scripts/floorplan_picture.py --top-def $$def \
	    --lef $(FLOW_HOME)/platforms/asap7/lef --out $(BUILD)/pictures/fault_$$case.png \
	    > $(BUILD)/pictures/fault_$$case.txt 2>&1; result=$$?; \
	  if [ $$result -eq 1 ] && grep -q "$$message" $(BUILD)/pictures/fault_$$case.txt && [ ! -e $(BUILD)/pictures/fault_$$case.png ]; \
	  then echo "floorplan-picture: $$case fails as it must"; else cat $(BUILD)/pictures/fault_$$case.txt; echo "floorplan-picture: $$case not detected"; missed=1; fi; \
	done; exit $$missed
