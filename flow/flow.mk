PNR ?= openroad -no_init -no_splash -exit
VIEWER ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
PNR_THREADS ?= 4
PNR_DIR := $(BUILD)/pnr
PARTITIONS := dmc_channel dmc_port
LEVELS := $(PARTITIONS) dmc_top

# inputs of each level, overridable while the netlists are stubs
$(foreach level,$(LEVELS),$(eval NETLIST_$(level) ?= $(BUILD)/syn/$(level)/netlist.v))
$(foreach level,$(LEVELS),$(eval SDC_$(level) ?= constraints/$(level).sdc))

FLOW_COMMON := flow/common/setup.tcl flow/common/settings.tcl flow/common/procs.tcl
stage_env = LEVEL=$(1) OUT=$(PNR_DIR)/$(1) PNR_DIR=$(PNR_DIR) FLOW_DIR=flow PNR_THREADS=$(PNR_THREADS) \
  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1))
run_stage = mkdir -p $(PNR_DIR)/$(1) && $(call stage_env,$(1)) $(PNR) $(3) \
  > $(PNR_DIR)/$(1)/$(2).log 2>&1 || { tail -30 $(PNR_DIR)/$(1)/$(2).log; exit 1; }

.PHONY: place floorplan abstracts pictures $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
  $(addprefix picture-,$(LEVELS)) route-dmc_top

place: $(addprefix place-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
abstracts: $(foreach level,$(PARTITIONS),$(PNR_DIR)/$(level)/$(level).lef $(PNR_DIR)/$(level)/$(level).lib)
pictures: $(addprefix picture-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(PNR_DIR)/$(level)/floorplan.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(PNR_DIR)/$(level)/place.odb))
$(foreach level,$(LEVELS),$(eval picture-$(level): $(PNR_DIR)/$(level)/place.png))

# partitions
define partition_rules
$(PNR_DIR)/$(1)/floorplan.odb: $(NETLIST_$(1)) $(SDC_$(1)) $(FLOW_COMMON) flow/common/partition_floorplan.tcl \
  flow/common/partition_pdn.tcl $(wildcard flow/$(1)/*)
	$$(call run_stage,$(1),floorplan,flow/common/partition_floorplan.tcl)

$(PNR_DIR)/$(1)/place.odb $(PNR_DIR)/$(1)/place.def &: $(PNR_DIR)/$(1)/floorplan.odb $(FLOW_COMMON) \
  flow/common/partition_place.tcl flow/$(1)/settings.tcl
	$$(call run_stage,$(1),place,flow/common/partition_place.tcl)

$(PNR_DIR)/$(1)/$(1).lef $(PNR_DIR)/$(1)/$(1).lib &: $(PNR_DIR)/$(1)/place.odb $(FLOW_COMMON) flow/common/abstract.tcl
	$$(call run_stage,$(1),abstract,flow/common/abstract.tcl)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

# top, on the partitions' abstracts
TOP_ABSTRACTS := $(foreach level,$(PARTITIONS),$(PNR_DIR)/$(level)/$(level).lef $(PNR_DIR)/$(level)/$(level).lib)

TOP_FLOORPLAN := $(addprefix flow/dmc_top/,settings.tcl floorplan.tcl pins.tcl pdn.tcl) flow/dmc_channel/phy_pins.txt

$(PNR_DIR)/dmc_top/floorplan.odb: $(NETLIST_dmc_top) $(SDC_dmc_top) $(TOP_ABSTRACTS) $(FLOW_COMMON) $(TOP_FLOORPLAN)
	$(call run_stage,dmc_top,floorplan,flow/dmc_top/floorplan.tcl)

$(PNR_DIR)/dmc_top/place.odb $(PNR_DIR)/dmc_top/place.def &: $(PNR_DIR)/dmc_top/floorplan.odb $(FLOW_COMMON) \
  flow/dmc_top/settings.tcl flow/dmc_top/place.tcl
	$(call run_stage,dmc_top,place,flow/dmc_top/place.tcl)

$(PNR_DIR)/dmc_top/route.odb: $(PNR_DIR)/dmc_top/place.odb $(FLOW_COMMON) flow/dmc_top/route.tcl
	$(call run_stage,dmc_top,route,flow/dmc_top/route.tcl)

route-dmc_top: $(PNR_DIR)/dmc_top/route.odb

# pictures from the placed DEF
$(PNR_DIR)/%/place.png: $(PNR_DIR)/%/place.odb flow/common/picture.tcl
	LEVEL=$* OUT=$(PNR_DIR)/$* PNR_DIR=$(PNR_DIR) FLOW_DIR=flow $(VIEWER) flow/common/picture.tcl > $(PNR_DIR)/$*/picture.log 2>&1
