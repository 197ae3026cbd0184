SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -exit
SIM := poppy sim
EQUIV := eqcheck

SYNTH_THREADS := 8
QUEUE_DEPTH ?= 37
QUEUE_DEPTHS := 32 48 52 56
SLVT_PRICE ?= 0.04
SYNTH_MARGIN ?= 0.05
SLVT_LIMIT := 0.32

RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_LEVELS := dmc_channel dmc_port dmc_top

# The partitions are black boxes in the top unless TOP_BLOCK_LIBS names their
# timing views. A black box keeps any parameter that the top passes to it in
# the netlist, which the timer can't read.
TOP_BLOCK_LIBS ?=
TOP_BLACKBOXES := $(if $(strip $(TOP_BLOCK_LIBS)),,dmc_port dmc_channel)

.PHONY: synth synth-sweep equiv

synth: $(foreach level,$(SYNTH_LEVELS),$(BUILD)/syn/$(level)/netlist.v)

RESETS_dmc_channel := core_rst cold_rst ring_rst
RESETS_dmc_port := core_rst ring_rst
RESETS_dmc_top := core_rst_n ring_rst_n

# level, output folder, parameters, black boxes, block views
define run_synth
	rm -rf $(2) && mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=constraints/$(1).sdc SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_RESETS="$(RESETS_$(1))" \
	SYNTH_PARAMETERS="$(3)" SYNTH_BLACKBOXES="$(4)" SYNTH_BLOCK_LIBS="$(5)" SYNTH_SLVT_PRICE=$(SLVT_PRICE) SYNTH_MARGIN=$(SYNTH_MARGIN) \
	SYNTH_FILES="$(RTL_FILES)" $(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	@cat $(2)/counts.tsv | tr '\n' ' '; echo
	@awk -v limit=$(SLVT_LIMIT) '{count[$$1] = $$2} END {share = count["slvt"] / count["all"]; \
		if (share > limit) {printf "SLVT share %.3f over %s\n", share, limit; exit 1}}' $(2)/counts.tsv \
		|| { rm $(2)/netlist.v; exit 1; }
endef

SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/tools.mk

# the queue depth is remembered, so a new value rebuilds the channel
$(BUILD)/syn/queue_depth.txt: FORCE
	@mkdir -p $(@D)
	@echo $(QUEUE_DEPTH) | cmp -s - $@ || echo $(QUEUE_DEPTH) > $@

$(BUILD)/syn/dmc_channel/netlist.v: $(SYNTH_INPUTS) constraints/dmc_channel.sdc $(BUILD)/syn/queue_depth.txt
	$(call run_synth,dmc_channel,$(@D),QUEUE_DEPTH=$(QUEUE_DEPTH),,)

$(BUILD)/syn/dmc_port/netlist.v: $(SYNTH_INPUTS) constraints/dmc_port.sdc
	$(call run_synth,dmc_port,$(@D),,,)

$(BUILD)/syn/dmc_top/netlist.v: $(SYNTH_INPUTS) constraints/dmc_top.sdc $(TOP_BLOCK_LIBS)
	$(call run_synth,dmc_top,$(@D),,$(TOP_BLACKBOXES),$(TOP_BLOCK_LIBS))

# channel size against queue depth, one run at a time
synth-sweep: $(foreach depth,$(QUEUE_DEPTHS),$(BUILD)/syn/sweep/depth_$(depth)/netlist.v)
	@for depth in $(QUEUE_DEPTHS); do printf '%s\t' $$depth; tr '\n' ' ' < $(BUILD)/syn/sweep/depth_$$depth/counts.tsv; echo; done

.NOTPARALLEL: synth-sweep

$(BUILD)/syn/sweep/depth_%/netlist.v: $(SYNTH_INPUTS) constraints/dmc_channel.sdc
	$(call run_synth,dmc_channel,$(@D),QUEUE_DEPTH=$*,,)

FORCE:

# equivalence of the channel's placed netlist, or its synthesized one until the layout has one
EQUIV_NETLIST ?= $(firstword $(wildcard $(BUILD)/pnr/dmc_channel/place.v) $(BUILD)/syn/dmc_channel/netlist.v)
EQUIV_DIR := $(BUILD)/equiv/dmc_channel
EQUIV_WALL := 3600
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_LIB)/asap7sc7p5t_$(group))) \
	$(PLATFORM_LIB)/fakeregfile_64x64.lib $(PLATFORM_LIB)/fakeregfile_128x64.lib
comma := ,
empty :=
space := $(empty) $(empty)

# The checker refuses links and inputs in its own folder, so it runs in the
# resolved folder with every input one level down. The scan outputs are taken
# off both sides because the RTL ties them low and the layout stitches them.
equiv: $(EQUIV_NETLIST) $(BUILD)/syn/dmc_channel/netlist.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTH) ref --top dmc_channel $(addprefix --lib ,$(EQUIV_LIBS)) -G QUEUE_DEPTH=$(QUEUE_DEPTH) --ignore-assertions \
		--remove-port scan_out -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) 2> $(EQUIV_DIR)/reference.log
	python3 tools/drop_ports.py dmc_channel scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/netlist.v
	cp -r $(BUILD)/syn/dmc_channel/stages $(EQUIV_DIR)/inputs/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
		"  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
		"verilog_design1_top: 'dmc_channel'" \
		"verilog_design2_top: 'dmc_channel'" \
		"liberty_files: [$(subst $(space),$(comma)$(space),$(EQUIV_LIBS))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['core_clk', 'ring_clk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"reset: {core_rst: 1, cold_rst: 1, ring_rst: 1}" \
		"reset_cycles: 4" \
		"hints: ['inputs/stages']" \
		"threads: $(SYNTH_THREADS)" \
		"budget_wall_s: $(EQUIV_WALL)" \
		"report_json: report.json" > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

# gate-level and four-state benches of tb/gate: top, rtl or gate, sources,
# files of plusargs, log. Netlists carry no delays, so the cells' specify
# blocks are turned off. Sources with no time scale take the benches' one.
SIM_BENCH_THREADS ?= 2
SIM_OPTIONS_rtl := --timescale 1ns/1ps
SIM_OPTIONS_gate := --timescale 1ns/1ps -nospecify
sim_bench = $(SIM) --top $(1) --threads $(SIM_BENCH_THREADS) --build-threads $(SIM_BENCH_THREADS) $(SIM_OPTIONS_$(2)) \
	-I tb/gate $(3) $(addprefix -f ,$(4)) > $(5) 2>&1
PNR_HOOKS := tools/hooks
