H_SIM := $(BUILD)/gate_sim
PNR_DIR ?= $(BUILD)/pnr
GATE_DIR := $(H_SIM)/gate
SCAN_DIR := $(H_SIM)/scan
XSTATE_DIR := $(H_SIM)/xstate
SCAN_CHAINS := 15

KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(H_SIM)/cells/asap7.v
GATE_MODELS := $(CELL_MODELS) tests/models/icg_cell.sv rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv
# the grade's core_clk period, which the bench takes as a plusarg
BENCH_PERIOD_NS := 1.0

RTL_BENCH_FILES = $(RTL_FILES) rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv tests/models/icg_cell.sv

# the top's routed netlist once the layout has one, its placed one until then
TOP_GATE_NETLIST = $(firstword $(wildcard $(PNR_DIR)/dmc_top/final.v) $(PNR_DIR)/dmc_top/place.v)
GATE_NETLISTS := $(GATE_DIR)/dmc_top.v $(GATE_DIR)/dmc_port.v $(GATE_DIR)/dmc_channel.v
SCAN_FAULTS := "FAIL chain 0:" "FAIL ch1_phy_cs_n 0 "
XSTATE_FAULT_PATCH := tests/faults/cke_no_reset.patch
XSTATE_FAULTS := "FAIL ch0_phy_cke is" "FAIL ch3_phy_cke is"

.PHONY: gate-netlists scan-chains scan-shift scan-shift-fault xstate xstate-rtl xstate-gate xstate-fault

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(KIT_CELL_MODELS) --output $@ --skip ICGx1_ASAP7_75t_L

# Copies without fill, tap and decap cells, which have no pins. They are
# taken on every run and never named as prerequisites, so that make leaves the
# layout's own rules alone. A copy that does not end its module was taken
# while the layout was writing it.
gate_copy = grep -v -E '^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$' $(1) > $(2).part \
	  && tail -1 $(2).part | grep -q '^endmodule' && mv $(2).part $(2) && echo "read $(1)" \
	  || { echo "$(1): missing or incomplete netlist"; rm -f $(2).part; exit 1; }

gate-netlists:
	@mkdir -p $(GATE_DIR)
	@$(call gate_copy,$(TOP_GATE_NETLIST),$(GATE_DIR)/dmc_top.v)
	@$(call gate_copy,$(PNR_DIR)/dmc_port/final.v,$(GATE_DIR)/dmc_port.v)
	@$(call gate_copy,$(PNR_DIR)/dmc_channel/final.v,$(GATE_DIR)/dmc_channel.v)

scan-chains: gate-netlists
	@mkdir -p $(SCAN_DIR)
	python3 scripts/trace_scan.py --top dmc_top --chains $(SCAN_CHAINS) --table $(SCAN_DIR)/chains.tsv \
	  --plusargs $(SCAN_DIR)/chains.f $(GATE_NETLISTS) > $(SCAN_DIR)/trace.log 2>&1; status=$$?; \
	  cat $(SCAN_DIR)/trace.log; exit $$status

# a bench passes on a clean exit with its pass line, and fails on anything else
define bench_result
	status=$$?; grep -E '^(FAIL|chain|commands|start-up|[A-Z]+ (PASS|FAIL))' $(2) | head -40; \
	  if [ $$status -eq 0 ] && grep -qx '$(1) PASS' $(2) && ! grep -q '^FAIL' $(2); then echo "$(3): pass ($(2))"; \
	  else echo "$(3): FAIL, exit $$status ($(2))"; exit 1; fi
endef

scan-shift: $(GATE_MODELS) scan-chains
	@$(call sim_bench,scan_tb,gate,$(GATE_MODELS) $(GATE_NETLISTS) tb/gate/scan_tb.sv,$(SCAN_DIR)/chains.f,$(SCAN_DIR)/scan.log); \
	  $(call bench_result,SCAN,$(SCAN_DIR)/scan.log,scan-shift)

# the faulty top must fail with each of its faults named, against the chains traced on the good one
scan-shift-fault: $(GATE_MODELS) scan-chains
	@mkdir -p $(SCAN_DIR)/fault
	python3 scripts/scan_fault.py $(GATE_DIR)/dmc_top.v $(SCAN_DIR)/fault/dmc_top.v
	@$(call sim_bench,scan_tb,gate,$(GATE_MODELS) $(SCAN_DIR)/fault/dmc_top.v $(GATE_DIR)/dmc_port.v $(GATE_DIR)/dmc_channel.v \
	  tb/gate/scan_tb.sv,$(SCAN_DIR)/chains.f,$(SCAN_DIR)/fault/scan.log); status=$$?; missed=0; \
	  grep -E '^(chain|commands|FAIL chain 0: (first|the)|SCAN)' $(SCAN_DIR)/fault/scan.log; \
	  for fault in $(SCAN_FAULTS); do grep -q "^$$fault" $(SCAN_DIR)/fault/scan.log || { echo "not detected: $$fault"; missed=1; }; done; \
	  if [ $$status -ne 0 ] && grep -qx 'SCAN FAIL' $(SCAN_DIR)/fault/scan.log && [ $$missed -eq 0 ]; then \
	    echo "scan-shift-fault: the faulty netlist fails on every fault it holds"; \
	  else echo "scan-shift-fault: a fault went undetected (exit $$status)"; exit 1; fi

xstate: xstate-rtl xstate-gate

xstate-rtl:
	@mkdir -p $(XSTATE_DIR)
	@$(call sim_bench,xstate_tb,rtl,$(RTL_BENCH_FILES) tb/gate/xstate_tb.sv,,$(XSTATE_DIR)/rtl.log); \
	  $(call bench_result,XSTATE,$(XSTATE_DIR)/rtl.log,xstate-rtl)

xstate-gate: $(GATE_MODELS) gate-netlists
	@mkdir -p $(XSTATE_DIR)
	@$(call sim_bench,xstate_tb,gate,$(GATE_MODELS) $(GATE_NETLISTS) tb/gate/xstate_tb.sv,,$(XSTATE_DIR)/gate.log); \
	  $(call bench_result,XSTATE,$(XSTATE_DIR)/gate.log,xstate-gate)

# the RTL with the patch applied must fail on the register that it leaves without reset
xstate-fault:
	rm -rf $(XSTATE_DIR)/fault && mkdir -p $(XSTATE_DIR)/fault
	cp -r rtl $(XSTATE_DIR)/fault/rtl
	patch -s -p1 -d $(XSTATE_DIR)/fault < $(XSTATE_FAULT_PATCH)
	@$(call sim_bench,xstate_tb,rtl,$(addprefix $(XSTATE_DIR)/fault/,$(filter rtl/%,$(RTL_BENCH_FILES))) \
	  $(filter-out rtl/%,$(RTL_BENCH_FILES)) tb/gate/xstate_tb.sv,,$(XSTATE_DIR)/fault/rtl.log); status=$$?; missed=0; \
	  grep -E '^(FAIL|XSTATE)' $(XSTATE_DIR)/fault/rtl.log | head -5; \
	  for fault in $(XSTATE_FAULTS); do grep -q "^$$fault" $(XSTATE_DIR)/fault/rtl.log || { echo "not detected: $$fault"; missed=1; }; done; \
	  if [ $$status -ne 0 ] && grep -qx 'XSTATE FAIL' $(XSTATE_DIR)/fault/rtl.log && [ $$missed -eq 0 ]; then \
	    echo "xstate-fault: $(XSTATE_FAULT_PATCH) fails as it must"; \
	  else echo "xstate-fault: the register without reset went undetected (exit $$status)"; exit 1; fi

# every run of the top-level testbench on the RTL in the team's simulator;
# sign-off runs the same bench in its own
BENCH_DIR := $(H_SIM)/bench
BENCH_TOP := dmc_tb
BENCH_DESIGN ?= designs/dmc_top.json
BENCH_FAULT_PATCH := tests/faults/same_line_sweep_late.patch
BENCH_FAULT_TEST := latency

.PHONY: bench-rtl bench-rtl-fault

bench-rtl:
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	@python3 scripts/bench_runs.py --design $(BENCH_DESIGN) --out $(BENCH_DIR)
	@status=0; for args in $(BENCH_DIR)/run*.f; do run=$$(basename $$args .f); \
	  $(call sim_bench,$(BENCH_TOP),rtl,$(RTL_BENCH_FILES) $$(cat $(BENCH_DIR)/sources.txt),$$args,$(BENCH_DIR)/$$run.log); \
	  result=$$?; \
	  if [ $$result -eq 0 ] && grep -qx 'BENCH PASS' $(BENCH_DIR)/$$run.log && ! grep -q '^BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    echo "PASS $$run"; else echo "FAIL $$run, exit $$result ($(BENCH_DIR)/$$run.log)"; \
	    grep -m 10 -E 'FAIL|Error|error' $(BENCH_DIR)/$$run.log; status=1; fi; \
	done; exit $$status

# the bench with its same-line sweep moved late must fail its latency run
bench-rtl-fault:
	@rm -rf $(BENCH_DIR)/fault && mkdir -p $(BENCH_DIR)/fault
	@cp -r tb $(BENCH_DIR)/fault/tb
	@patch -s -p1 -d $(BENCH_DIR)/fault < $(BENCH_FAULT_PATCH)
	@python3 scripts/bench_runs.py --design designs/dmc_top.json --out $(BENCH_DIR)/fault --only $(BENCH_FAULT_TEST)
	@$(call sim_bench,$(BENCH_TOP),rtl,$(RTL_BENCH_FILES) $$(sed 's#tb/#$(BENCH_DIR)/fault/tb/#g' $(BENCH_DIR)/fault/sources.txt),$$(ls $(BENCH_DIR)/fault/run*.f),$(BENCH_DIR)/fault/run.log); \
	  result=$$?; grep -m 5 '^BENCH FAIL' $(BENCH_DIR)/fault/run.log; \
	  if [ $$result -ne 0 ] || grep -q '^BENCH FAIL' $(BENCH_DIR)/fault/run.log; then \
	    echo "bench-rtl-fault: $(BENCH_FAULT_PATCH) fails the $(BENCH_FAULT_TEST) run as it must"; \
	  else echo "bench-rtl-fault: the faulty bench passed"; exit 1; fi

# The credits run reads the channels' link ports through its probe, which
# sign-off's runs of the bench go without, so it runs here. The fault case is
# the same run without the probe, which must fail on it.
CREDITS_BENCH := $(addprefix tb/,dmc_tb_pkg.sv dmc_dram.sv dmc_host.sv dmc_ring.sv dmc_tb.sv) \
	+test=credits +seed=12 +period_ns=$(BENCH_PERIOD_NS)

.PHONY: bench-credits bench-credits-fault

bench-credits:
	@mkdir -p $(BENCH_DIR)
	@$(call sim_bench,$(BENCH_TOP),rtl,$(RTL_BENCH_FILES) $(CREDITS_BENCH) tb/gate/credit_probe.sv,,$(BENCH_DIR)/credits.log); \
	  $(call bench_result,BENCH,$(BENCH_DIR)/credits.log,bench-credits)

bench-credits-fault:
	@mkdir -p $(BENCH_DIR)
	@$(call sim_bench,$(BENCH_TOP),rtl,$(RTL_BENCH_FILES) $(CREDITS_BENCH),,$(BENCH_DIR)/credits_fault.log); \
	  status=$$?; grep -m 3 '^BENCH FAIL' $(BENCH_DIR)/credits_fault.log; \
	  if grep -q '^BENCH FAIL.*needs the link probe' $(BENCH_DIR)/credits_fault.log && ! grep -qx 'BENCH PASS' $(BENCH_DIR)/credits_fault.log; then \
	    echo "bench-credits-fault: the run without its probe fails as it must"; \
	  else echo "bench-credits-fault: the run without its probe went undetected (exit $$status)"; exit 1; fi
