# Release 1.2: a functional ECO on release 1.1's routed layouts.
#
# rtl/, tb/ and model/ stay release 1.1's, so that make still rebuilds its
# layouts. The change is the patches in eco/, applied to a copy of them. The
# patched RTL is synthesized, the ECO plan takes the changed registers' cones
# from that netlist, and each level that the plan changes gets them by a
# scripted stage on its routed database of 1.1: the partitions first, then
# the top on their new views.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PNR := $(ECO_DIR)/pnr
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/gate/*.sv model/*.py model/murphi/*.m)
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_LEVELS := dmc_channel dmc_port
ECO_BLOCK_VIEWS = $(foreach level,$(ECO_LEVELS),$(PNR_DIR)/$(level)/$(level)_slow.lib)
ECO_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))

.PHONY: eco-src eco-synth eco-plan eco-layout eco-views eco-checks eco-plan-fault

eco-src: $(ECO_SRC)/.patched
eco-synth: $(foreach level,$(SYNTH_LEVELS),$(ECO_DIR)/syn/$(level)/netlist.v)
eco-plan: $(foreach level,$(ECO_LEVELS) dmc_top,$(ECO_DIR)/plan/$(level).tcl)
eco-layout: $(foreach level,$(ECO_LEVELS),$(ECO_PNR)/$(level)/final.gds $(ECO_PNR)/$(level)/final.png) \
  $(ECO_PNR)/dmc_top/final.gds $(ECO_PNR)/dmc_top/final.png
eco-views: $(foreach level,$(ECO_LEVELS),$(ECO_PNR)/$(level)/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_PNR)/$(level)/$(level)_$(corner).lib))

# the patched copy, rebuilt whenever a patch or a source changes
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# synthesis of the patched RTL, as of the released one
$(ECO_DIR)/syn/dmc_channel/netlist.v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO_DIR)/syn/dmc_channel/netlist.v: $(ECO_SRC)/.patched tools/synth.tcl tools/tools.mk constraints/dmc_channel.sdc \
  $(BUILD)/syn/queue_depth.txt
	$(call run_synth,dmc_channel,$(@D),QUEUE_DEPTH=$(QUEUE_DEPTH),,)

$(ECO_DIR)/syn/dmc_port/netlist.v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO_DIR)/syn/dmc_port/netlist.v: $(ECO_SRC)/.patched tools/synth.tcl tools/tools.mk constraints/dmc_port.sdc
	$(call run_synth,dmc_port,$(@D),,,)

$(ECO_DIR)/syn/dmc_top/netlist.v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO_DIR)/syn/dmc_top/netlist.v: $(ECO_SRC)/.patched tools/synth.tcl tools/tools.mk constraints/dmc_top.sdc
	$(call run_synth,dmc_top,$(@D),,$(TOP_BLACKBOXES),$(TOP_BLOCK_LIBS))

# the plan of each level: the changed registers' cones, as edits; the top's
# partitions are blocks, read from their views of release 1.1
$(ECO_DIR)/plan/%.tcl: $(BUILD)/syn/%/netlist.v $(ECO_DIR)/syn/%/netlist.v scripts/eco_plan.py
	@mkdir -p $(@D)
	python3 scripts/eco_plan.py --old $(BUILD)/syn/$*/netlist.v --new $(ECO_DIR)/syn/$*/netlist.v \
	  --tcl $@ --summary $(@D)/$*.txt --liberty $(ECO_LIBERTY) $(if $(filter dmc_top,$*),--blocks $(ECO_BLOCK_VIEWS))

$(ECO_DIR)/plan/dmc_top.tcl: $(ECO_BLOCK_VIEWS)

# stages of the ECO, in the ECO's own layout folder
eco_env = LEVEL=$(1) OUT=$(ECO_PNR)/$(1) PNR_DIR=$(ECO_PNR) FLOW_DIR=flow PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
  NETLIST=$(ECO_DIR)/syn/$(1)/netlist.v SDC=$(SDC_$(1))
run_eco_stage = mkdir -p $(ECO_PNR)/$(1)/reports && $(if $(4),CORNERS="$(4)") ECO_LOG=$(ECO_PNR)/$(1)/$(2).log $(call eco_env,$(1)) $(PNR) $(3) \
  > $(ECO_PNR)/$(1)/$(2).log 2>&1 || { tail -30 $(ECO_PNR)/$(1)/$(2).log; exit 1; }

define eco_partition_rules
$(ECO_PNR)/$(1)/final.odb $(ECO_PNR)/$(1)/final.def $(ECO_PNR)/$(1)/final.v &: $(PNR_DIR)/$(1)/final.odb \
  $(ECO_DIR)/plan/$(1).tcl $(FLOW_LAYOUT) flow/common/partition_functional_eco.tcl flow/$(1)/settings.tcl
	export START_DB=$(PNR_DIR)/$(1)/final.odb ECO_EDITS=$(ECO_DIR)/plan/$(1).tcl && \
	  $$(call run_eco_stage,$(1),eco,flow/common/partition_functional_eco.tcl,$(REPAIR_CORNERS))
	python3 scripts/check_stage_log.py $(ECO_PNR)/$(1)/eco.log

$(ECO_PNR)/$(1)/final.gds: $(ECO_PNR)/$(1)/final.odb $(ECO_PNR)/$(1)/final.def $(FLOW_LAYOUT) \
  flow/common/partition_finish.tcl flow/common/stream_gds.py flow/$(1)/settings.tcl
	$$(call run_eco_stage,$(1),finish,flow/common/partition_finish.tcl,$(REPORT_CORNERS))

$(ECO_PNR)/$(1)/$(1).lef $(ECO_PNR)/$(1)/$(1).lib &: $(ECO_PNR)/$(1)/final.odb $(FLOW_COMMON) flow/common/abstract.tcl
	export ABSTRACT_STAGE=final && $$(call run_eco_stage,$(1),abstract,flow/common/abstract.tcl,)

$(ECO_PNR)/$(1)/$(1)_%.lib: $(ECO_PNR)/$(1)/final.odb $(FLOW_LAYOUT) flow/common/abstract_corner.tcl
	$$(call run_eco_stage,$(1),view_$$*,flow/common/abstract_corner.tcl,$$*)

$(ECO_PNR)/$(1)/final.png: $(ECO_PNR)/$(1)/final.def flow/common/picture.tcl
	STAGE=final LEVEL=$(1) OUT=$(ECO_PNR)/$(1) PNR_DIR=$(ECO_PNR) FLOW_DIR=flow $(VIEWER) flow/common/picture.tcl \
	  > $(ECO_PNR)/$(1)/picture_final.log 2>&1
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_partition_rules,$(level))))

# The top's own ECO, on the partitions' new views. Their abstracts must be
# those that the top was built on, apart from their header, or the top would
# need its floorplan again. As for the top's other stages, its log is not
# held to the stage-log check: the timer lists the reset pins and scan inputs
# that the top's constraints leave to sign-off's modes.
ECO_TOP_VIEWS := $(foreach level,$(ECO_LEVELS),$(ECO_PNR)/$(level)/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_PNR)/$(level)/$(level)_$(corner).lib))

$(ECO_PNR)/dmc_top/final.odb $(ECO_PNR)/dmc_top/final.def $(ECO_PNR)/dmc_top/final.v &: $(PNR_DIR)/dmc_top/final.odb \
  $(PNR_DIR)/dmc_top/power_sources.toml $(ECO_DIR)/plan/dmc_top.tcl $(ECO_TOP_VIEWS) $(TOP_LAYOUT) \
  flow/common/partition_functional_eco.tcl
	for level in $(ECO_LEVELS); do \
	  if ! diff <(grep -v '^#' $(PNR_DIR)/$$level/$$level.lef) <(grep -v '^#' $(ECO_PNR)/$$level/$$level.lef) > /dev/null; then \
	    echo "$$level: the ECO changed the abstract, so the top can't keep its floorplan"; exit 1; fi; \
	done
	mkdir -p $(ECO_PNR)/dmc_top && cp $(PNR_DIR)/dmc_top/power_sources.toml $(ECO_PNR)/dmc_top/
	export START_DB=$(PNR_DIR)/dmc_top/final.odb ECO_EDITS=$(ECO_DIR)/plan/dmc_top.tcl && \
	  $(call run_eco_stage,dmc_top,eco,flow/common/partition_functional_eco.tcl,$(REPAIR_CORNERS))

$(ECO_PNR)/dmc_top/final.gds: $(ECO_PNR)/dmc_top/final.odb $(ECO_PNR)/dmc_top/final.def $(TOP_LAYOUT) flow/dmc_top/finish.tcl \
  flow/common/stream_gds.py $(foreach level,$(ECO_LEVELS),$(ECO_PNR)/$(level)/final.gds $(ECO_PNR)/$(level)/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_PNR)/$(level)/$(level)_$(corner).lib))
	$(call run_eco_stage,dmc_top,finish,flow/dmc_top/finish.tcl,$(REPORT_CORNERS))

$(ECO_PNR)/dmc_top/final.png: $(ECO_PNR)/dmc_top/final.def flow/common/picture.tcl $(ECO_PNR)/dmc_top/final.gds
	STAGE=final LEVEL=dmc_top OUT=$(ECO_PNR)/dmc_top PNR_DIR=$(ECO_PNR) FLOW_DIR=flow $(VIEWER) flow/common/picture.tcl \
	  > $(ECO_PNR)/dmc_top/picture_final.log 2>&1

# The project's checks and the hand-off, on the ECO's layouts, patched RTL
# and patched bench. They run in a make of their own on the ECO's folder,
# where the layouts are frozen.
ECO_SIGNOFF_REPORTS := $(foreach level,dmc_top dmc_port dmc_channel,$(level)=$(BUILD)/signoff/$(level)_eco)
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) LAYOUT_FROZEN=1 RTL_FILES="$(ECO_RTL_FILES)" BENCH_TB=$(ECO_SRC)/tb \
  BENCH_DESIGN=designs/dmc_top_eco.json TARGETS_REPORTS="$(ECO_SIGNOFF_REPORTS)"

eco-checks: eco-layout eco-views
	@status=0; for check in $(PROJECT_CHECKS); do $(eco_make) $$check || status=1; done; exit $$status

eco-%: eco-layout eco-views
	$(eco_make) $*

# the plan on hand-written netlists: a removed register, and an output that
# a register drives straight, must stop it; a changed output must move to its
# new cone, a changed gate must be the one change, and the same logic drawn
# from other cells must be none
ECO_PLAN_CASES := tests/cases/eco_plan_bad

eco-plan-fault:
	@mkdir -p $(BUILD)/checks/eco_plan
	@status=0; run() { python3 scripts/eco_plan.py --old $(ECO_PLAN_CASES)/old.v --new $(ECO_PLAN_CASES)/$$1.v \
	    --tcl $(BUILD)/checks/eco_plan/$$1.tcl --summary $(BUILD)/checks/eco_plan/$$1.txt --liberty $(ECO_LIBERTY) \
	    > $(BUILD)/checks/eco_plan/$$1.log 2>&1; }; \
	  if run new_lost_register || ! grep -q "registers removed by the patch.*'r2'" $(BUILD)/checks/eco_plan/new_lost_register.log; then \
	    echo "eco-plan: a removed register went undetected"; status=1; fi; \
	  if ! run new_output || ! grep -q "^eco_output_port {y} \[eco_new_net " $(BUILD)/checks/eco_plan/new_output.tcl; then \
	    echo "eco-plan: the changed output was not moved to its new cone"; status=1; fi; \
	  if run new_output_register || ! grep -q "output port y changes to a net that no new cell drives" \
	      $(BUILD)/checks/eco_plan/new_output_register.log; then \
	    echo "eco-plan: an output moved to a register went undetected"; status=1; fi; \
	  if ! run new_gate || ! grep -qx "endpoints changed	1" $(BUILD)/checks/eco_plan/new_gate.txt \
	      || ! grep -q "^endpoint	r1/D	" $(BUILD)/checks/eco_plan/new_gate.txt; then \
	    echo "eco-plan: the changed gate was not the one change"; status=1; fi; \
	  if ! run new_same || ! grep -qx "endpoints changed	0" $(BUILD)/checks/eco_plan/new_same.txt; then \
	    echo "eco-plan: equal logic from other cells was taken for a change"; status=1; fi; \
	  [ $$status -eq 0 ] && echo "eco-plan: every hand-written case gives the plan it must"; exit $$status

# The credits run of the patched bench reads the channels' link ports
# through its probe, which sign-off's runs of the bench go without. It runs
# here, on the RTL and bench of the make that calls it; the fault case is the
# same run without the probe, which must fail on it.
CREDITS_BENCH = $(addprefix $(BENCH_TB)/,dmc_tb_pkg.sv dmc_dram.sv dmc_host.sv dmc_ring.sv dmc_tb.sv)

.PHONY: bench-credits bench-credits-fault eco-credits eco-credits-fault

# the same on the patched copy, with no layout
eco-credits eco-credits-fault: eco-%: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory bench-$* BENCH_TB=$(ECO_SRC)/tb RTL_FILES="$(ECO_RTL_FILES)"

bench-credits:
	@mkdir -p $(BENCH_DIR)
	@$(call sim_bench,$(BENCH_TOP),rtl,$(RTL_BENCH_FILES) $(CREDITS_BENCH) $(BENCH_TB)/gate/credit_probe.sv \
	  +test=credits +seed=12,,$(BENCH_DIR)/credits.log); \
	  $(call bench_result,BENCH,$(BENCH_DIR)/credits.log,bench-credits)

bench-credits-fault:
	@mkdir -p $(BENCH_DIR)
	@$(call sim_bench,$(BENCH_TOP),rtl,$(RTL_BENCH_FILES) $(CREDITS_BENCH) +test=credits +seed=12,,$(BENCH_DIR)/credits_fault.log); \
	  status=$$?; grep -m 3 '^BENCH FAIL' $(BENCH_DIR)/credits_fault.log; \
	  if grep -q '^BENCH FAIL.*needs the link probe' $(BENCH_DIR)/credits_fault.log && ! grep -qx 'BENCH PASS' $(BENCH_DIR)/credits_fault.log; then \
	    echo "bench-credits-fault: the run without its probe fails as it must"; \
	  else echo "bench-credits-fault: the run without its probe went undetected (exit $$status)"; exit 1; fi
