PNR ?= openroad -no_init -no_splash -exit
VIEWER ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
PNR_THREADS ?= 5
PNR_DIR := $(BUILD)/pnr
PARTITIONS := dmc_channel dmc_port
LEVELS := $(PARTITIONS) dmc_top

# inputs of each level, overridable while the netlists are stubs
$(foreach level,$(LEVELS),$(eval NETLIST_$(level) ?= $(BUILD)/syn/$(level)/netlist.v))
$(foreach level,$(LEVELS),$(eval SDC_$(level) ?= constraints/$(level).sdc))

FLOW_COMMON := flow/common/setup.tcl flow/common/settings.tcl flow/common/procs.tcl
stage_env = LEVEL=$(1) OUT=$(PNR_DIR)/$(1) PNR_DIR=$(PNR_DIR) FLOW_DIR=flow PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1))
run_stage = mkdir -p $(PNR_DIR)/$(1) && $(call stage_env,$(1)) $(PNR) $(3) \
  > $(PNR_DIR)/$(1)/$(2).log 2>&1 || { tail -30 $(PNR_DIR)/$(1)/$(2).log; exit 1; }

# partitions
abstract_stage = $(if $(wildcard $(PNR_DIR)/$(1)/final.odb),final,place)

# clock tree, routing, stream and timing views of the partitions
# Repair times setup at the slow corner and hold at the slow and fast ones.
# Each view has a session of its own, because a session with several
# corners gives every view the slow clock-to-output.
REPAIR_CORNERS := slow fast
REPORT_CORNERS := slow typical fast
VIEW_CORNERS := slow typical fast
FLOW_LAYOUT := flow/common/setup_corners.tcl flow/common/settings.tcl flow/common/procs.tcl
run_corner_stage = mkdir -p $(PNR_DIR)/$(1) && CORNERS="$(4)" $(call stage_env,$(1)) $(PNR) $(3) \
  > $(PNR_DIR)/$(1)/$(2).log 2>&1 || { tail -30 $(PNR_DIR)/$(1)/$(2).log; exit 1; }

# top, on the partitions' abstracts
TOP_ABSTRACTS := $(foreach level,$(PARTITIONS),$(PNR_DIR)/$(level)/$(level).lef $(PNR_DIR)/$(level)/$(level).lib)

TOP_FLOORPLAN := $(addprefix flow/dmc_top/,settings.tcl floorplan.tcl pins.tcl pdn.tcl) flow/dmc_channel/phy_pins.txt

# The top's clock tree and routing read each partition's view of each corner.
TOP_VIEWS := $(foreach level,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(PNR_DIR)/$(level)/$(level)_$(corner).lib))
TOP_LAYOUT := $(FLOW_LAYOUT) flow/dmc_top/corners.tcl flow/dmc_top/settings.tcl

# Every layout rule, unless the layouts are frozen: the checks and the
# hand-off of a layout that an ECO made are run with LAYOUT_FROZEN=1 on its
# own build folder, where no layout may be rebuilt.
ifeq ($(LAYOUT_FROZEN),)

.PHONY: place floorplan abstracts pictures $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
  $(addprefix picture-,$(LEVELS)) cts-dmc_top route-dmc_top final-dmc_top cts route final views $(addprefix cts-,$(PARTITIONS)) \
  $(addprefix route-,$(PARTITIONS)) $(addprefix final-,$(PARTITIONS)) $(addprefix views-,$(PARTITIONS))

place: $(addprefix place-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
abstracts: $(foreach level,$(PARTITIONS),$(PNR_DIR)/$(level)/$(level).lef $(PNR_DIR)/$(level)/$(level).lib)
pictures: $(addprefix picture-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(PNR_DIR)/$(level)/floorplan.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(PNR_DIR)/$(level)/place.odb))
$(foreach level,$(LEVELS),$(eval picture-$(level): $(PNR_DIR)/$(level)/place.png))

define partition_rules
$(PNR_DIR)/$(1)/floorplan.odb: $(NETLIST_$(1)) $(SDC_$(1)) $(FLOW_COMMON) flow/common/partition_floorplan.tcl \
  flow/common/partition_pdn.tcl $(wildcard flow/$(1)/*)
	$$(call run_stage,$(1),floorplan,flow/common/partition_floorplan.tcl)

$(PNR_DIR)/$(1)/place.odb $(PNR_DIR)/$(1)/place.def &: $(PNR_DIR)/$(1)/floorplan.odb $(FLOW_COMMON) \
  flow/common/partition_place.tcl flow/common/place_checks.tcl flow/$(1)/settings.tcl
	$$(call run_stage,$(1),place,flow/common/partition_place.tcl)
	python3 scripts/check_stage_log.py $(PNR_DIR)/$(1)/place.log

# the abstract comes from the routed layout once there is one
$(PNR_DIR)/$(1)/$(1).lef $(PNR_DIR)/$(1)/$(1).lib &: $(PNR_DIR)/$(1)/$(call abstract_stage,$(1)).odb $(FLOW_COMMON) \
  flow/common/abstract.tcl
	export ABSTRACT_STAGE=$(call abstract_stage,$(1)) && $$(call run_stage,$(1),abstract,flow/common/abstract.tcl)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

cts: $(addprefix cts-,$(PARTITIONS))
route: $(addprefix route-,$(PARTITIONS))
final: $(addprefix final-,$(PARTITIONS))
views: $(addprefix views-,$(PARTITIONS))

define partition_layout_rules
cts-$(1): $(PNR_DIR)/$(1)/cts.odb
route-$(1): $(PNR_DIR)/$(1)/route.odb
final-$(1): $(PNR_DIR)/$(1)/final.gds $(PNR_DIR)/$(1)/final.png
views-$(1): $(PNR_DIR)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(PNR_DIR)/$(1)/$(1)_$(corner).lib)

$(PNR_DIR)/$(1)/cts.odb: $(PNR_DIR)/$(1)/place.odb $(FLOW_LAYOUT) flow/common/partition_cts.tcl flow/common/place_checks.tcl \
  flow/$(1)/settings.tcl
	$$(call run_corner_stage,$(1),cts,flow/common/partition_cts.tcl,$(REPAIR_CORNERS))
	python3 scripts/check_stage_log.py $(PNR_DIR)/$(1)/cts.log

$(PNR_DIR)/$(1)/route.odb $(PNR_DIR)/$(1)/route.def $(PNR_DIR)/$(1)/route.v &: $(PNR_DIR)/$(1)/cts.odb $(FLOW_LAYOUT) \
  flow/common/partition_route.tcl flow/common/place_checks.tcl flow/$(1)/settings.tcl
	$$(call run_corner_stage,$(1),route,flow/common/partition_route.tcl,$(REPAIR_CORNERS))

# changes on the routed layout, each rerouted in place
$(PNR_DIR)/$(1)/final.odb $(PNR_DIR)/$(1)/final.def $(PNR_DIR)/$(1)/final.v &: $(PNR_DIR)/$(1)/route.odb $(FLOW_LAYOUT) \
  flow/common/partition_eco.tcl flow/$(1)/settings.tcl
	$$(call run_corner_stage,$(1),eco,flow/common/partition_eco.tcl,$(REPAIR_CORNERS))

$(PNR_DIR)/$(1)/final.gds: $(PNR_DIR)/$(1)/final.odb $(PNR_DIR)/$(1)/final.def $(FLOW_LAYOUT) \
  flow/common/partition_finish.tcl flow/common/stream_gds.py flow/$(1)/settings.tcl
	$$(call run_corner_stage,$(1),finish,flow/common/partition_finish.tcl,$(REPORT_CORNERS))

$(PNR_DIR)/$(1)/$(1)_%.lib: $(PNR_DIR)/$(1)/final.odb $(FLOW_LAYOUT) flow/common/abstract_corner.tcl
	$$(call run_corner_stage,$(1),view_$$*,flow/common/abstract_corner.tcl,$$*)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_layout_rules,$(level))))

$(PNR_DIR)/dmc_top/floorplan.odb: $(NETLIST_dmc_top) $(SDC_dmc_top) $(TOP_ABSTRACTS) $(FLOW_COMMON) $(TOP_FLOORPLAN)
	$(call run_stage,dmc_top,floorplan,flow/dmc_top/floorplan.tcl)

$(PNR_DIR)/dmc_top/place.odb $(PNR_DIR)/dmc_top/place.def &: $(PNR_DIR)/dmc_top/floorplan.odb $(FLOW_COMMON) \
  flow/dmc_top/settings.tcl flow/dmc_top/place.tcl
	$(call run_stage,dmc_top,place,flow/dmc_top/place.tcl)

$(PNR_DIR)/dmc_top/cts.odb: $(PNR_DIR)/dmc_top/place.odb $(TOP_VIEWS) $(TOP_LAYOUT) flow/dmc_top/cts.tcl
	$(call run_corner_stage,dmc_top,cts,flow/dmc_top/cts.tcl,$(REPAIR_CORNERS))

$(PNR_DIR)/dmc_top/route.odb $(PNR_DIR)/dmc_top/route.def $(PNR_DIR)/dmc_top/route.v &: $(PNR_DIR)/dmc_top/cts.odb \
  $(TOP_LAYOUT) flow/dmc_top/route.tcl
	$(call run_corner_stage,dmc_top,route,flow/dmc_top/route.tcl,$(REPAIR_CORNERS))

$(PNR_DIR)/dmc_top/final.odb $(PNR_DIR)/dmc_top/final.def $(PNR_DIR)/dmc_top/final.v &: $(PNR_DIR)/dmc_top/route.odb \
  $(TOP_LAYOUT) flow/common/partition_eco.tcl
	$(call run_corner_stage,dmc_top,eco,flow/common/partition_eco.tcl,$(REPAIR_CORNERS))

$(PNR_DIR)/dmc_top/final.gds: $(PNR_DIR)/dmc_top/final.odb $(PNR_DIR)/dmc_top/final.def $(TOP_LAYOUT) \
  flow/dmc_top/finish.tcl flow/common/stream_gds.py $(foreach level,$(PARTITIONS),$(PNR_DIR)/$(level)/final.gds)
	$(call run_corner_stage,dmc_top,finish,flow/dmc_top/finish.tcl,$(REPORT_CORNERS))

cts-dmc_top: $(PNR_DIR)/dmc_top/cts.odb
route-dmc_top: $(PNR_DIR)/dmc_top/route.odb
final-dmc_top: $(PNR_DIR)/dmc_top/final.gds $(PNR_DIR)/dmc_top/final.png

# pictures from the placed and the routed DEF
$(PNR_DIR)/%/place.png: $(PNR_DIR)/%/place.odb flow/common/picture.tcl
	LEVEL=$* OUT=$(PNR_DIR)/$* PNR_DIR=$(PNR_DIR) FLOW_DIR=flow $(VIEWER) flow/common/picture.tcl > $(PNR_DIR)/$*/picture.log 2>&1

$(PNR_DIR)/%/final.png: $(PNR_DIR)/%/final.def flow/common/picture.tcl
	STAGE=final LEVEL=$* OUT=$(PNR_DIR)/$* PNR_DIR=$(PNR_DIR) FLOW_DIR=flow $(VIEWER) flow/common/picture.tcl \
	  > $(PNR_DIR)/$*/picture_final.log 2>&1

else
.PHONY: place final views final-dmc_top
place final views final-dmc_top:
	@echo "$@: the layouts of $(BUILD) are frozen"
endif
