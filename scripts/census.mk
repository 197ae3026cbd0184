CENSUS_PNR_DIR ?= $(BUILD)/pnr
CENSUS_SYN_DIR ?= $(BUILD)/syn
CENSUS_DIR := $(BUILD)/census
CENSUS_LEVELS := dmc_channel dmc_port dmc_top
CENSUS_VIEWS := fast_func slow_func fast_shift
CENSUS_PLACE_LEVELS := dmc_channel dmc_port
CENSUS_PLACE_VARIANTS := as_released no_repair
CENSUS_GPL_as_released :=
CENSUS_GPL_no_repair := -keep_resize_below_overflow 0

.PHONY: census

# level, corner, mode, script, output, extra environment
census_session = CORNERS=$(2) SIGNOFF_MODE=$(3) LEVEL=$(1) OUT=$(CENSUS_PNR_DIR)/$(1) PNR_DIR=$(CENSUS_PNR_DIR) FLOW_DIR=flow \
  PNR_THREADS=1 SDC=constraints/$(1).sdc CENSUS_DB=$(CENSUS_PNR_DIR)/$(1)/final.odb CENSUS_SPEF=$(CENSUS_PNR_DIR)/$(1)/final.spef \
  $(6) $(PNR) $(4) > $(5).log 2>&1 || { tail -20 $(5).log; exit 1; }

$(CENSUS_DIR)/clock_%.tsv: scripts/census_clock.tcl
	@mkdir -p $(@D)
	$(eval parts := $(subst _, ,$*))
	$(call census_session,$(word 1,$(parts))_$(word 2,$(parts)),$(word 3,$(parts)),$(word 4,$(parts)),scripts/census_clock.tcl,$(basename $@),CENSUS_OUT=$@)

$(CENSUS_DIR)/paths/%.log: $(CENSUS_DIR)/paths/%.txt scripts/census_paths.tcl
	$(eval parts := $(subst _, ,$*))
	$(call census_session,$(word 1,$(parts))_$(word 2,$(parts)),$(word 3,$(parts)),func,scripts/census_paths.tcl,$(basename $@),CENSUS_PATH_LIST=$<)

$(CENSUS_DIR)/paths/%.txt: scripts/census_paths.txt
	@mkdir -p $(@D)
	awk -v level=$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)) '$$1 == level {$$1 = ""; print substr($$0, 2)}' $< > $@

# global placement of a partition again from its floorplan, with and without the placer's own repair
$(CENSUS_DIR)/place/%.def: scripts/census_place.tcl
	@mkdir -p $(@D)
	$(eval level := $(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)))
	$(eval variant := $(subst $(level)_,,$*))
	CENSUS_GPL_OPTIONS="$(CENSUS_GPL_$(variant))" LEVEL=$(level) OUT=$(@D) PNR_DIR=$(CENSUS_PNR_DIR) FLOW_DIR=flow PNR_THREADS=1 \
	  SDC=constraints/$(level).sdc CENSUS_DB=$(CENSUS_PNR_DIR)/$(level)/floorplan.odb CENSUS_OUT=$@ \
	  $(PNR) scripts/census_place.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

CENSUS_INPUTS := $(foreach level,$(CENSUS_LEVELS),$(foreach view,$(CENSUS_VIEWS),$(CENSUS_DIR)/clock_$(level)_$(view).tsv)) \
  $(foreach level,$(CENSUS_LEVELS),$(foreach corner,fast slow,$(CENSUS_DIR)/paths/$(level)_$(corner).log)) \
  $(foreach level,$(CENSUS_PLACE_LEVELS),$(foreach variant,$(CENSUS_PLACE_VARIANTS),$(CENSUS_DIR)/place/$(level)_$(variant).def))

census: $(CENSUS_INPUTS) scripts/census.py scripts/census_db.py scripts/census_picture.py
	python3 scripts/census.py $(CENSUS_PNR_DIR) $(CENSUS_SYN_DIR) $(CENSUS_DIR) $(CENSUS_DIR)/census.txt
	python3 scripts/census_picture.py $(CENSUS_PNR_DIR) $(CENSUS_DIR) $(CENSUS_DIR)/port.png

# synthesis with the platform's bar on xp cells lifted for the inverting gates alone
CENSUS_SYNTH_LEVELS := dmc_channel dmc_port
CENSUS_XP_DONT_USE := *DFFHQx4* *x1p*_ASAP7* INVxp*_ASAP7* BUFxp*_ASAP7* HB*_ASAP7* HAxp*_ASAP7* XOR2xp*_ASAP7* \
  XNOR2xp*_ASAP7* MAJIxp*_ASAP7* A2O1A1*_ASAP7* O2A1O1I*_ASAP7* SDF*

$(CENSUS_DIR)/synth/synth_xp.tcl: tools/synth.tcl
	@mkdir -p $(@D)
	sed 's/^set_dont_use .*/set_dont_use {$(CENSUS_XP_DONT_USE)}/' $< > $@
	grep -q 'INVxp' $@

$(CENSUS_DIR)/synth/%/counts.tsv: $(CENSUS_DIR)/synth/synth_xp.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_SDC=constraints/$*.sdc SYNTH_THREADS=2 SYNTH_RESETS="$(RESETS_$*)" \
	  SYNTH_PARAMETERS="$(if $(filter dmc_channel,$*),QUEUE_DEPTH=$(QUEUE_DEPTH))" SYNTH_BLACKBOXES= SYNTH_BLOCK_LIBS= \
	  SYNTH_SLVT_PRICE=$(SLVT_PRICE) SYNTH_MARGIN=$(SYNTH_MARGIN) SYNTH_FILES="$(RTL_FILES)" \
	  $(SYNTH) $< > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

census: $(foreach level,$(CENSUS_SYNTH_LEVELS),$(CENSUS_DIR)/synth/$(level)/counts.tsv)

# the channel's ties through placement and repair_design, without the tie repair
$(CENSUS_DIR)/ties.log: scripts/census_ties.tcl
	@mkdir -p $(@D)
	LEVEL=dmc_channel OUT=$(@D) PNR_DIR=$(CENSUS_PNR_DIR) FLOW_DIR=flow PNR_THREADS=1 SDC=constraints/dmc_channel.sdc \
	  CENSUS_DB=$(CENSUS_PNR_DIR)/dmc_channel/floorplan.odb $(PNR) scripts/census_ties.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }

census: $(CENSUS_DIR)/ties.log

# hold cells, buffers and inverters on the host inputs of the port and the top
.PHONY: host-census
host-census:
	BUILD=$(BUILD) python3 scripts/host_census.py $(CENSUS_PNR_DIR)/dmc_port/final.def $(CENSUS_PNR_DIR)/dmc_top/final.def
