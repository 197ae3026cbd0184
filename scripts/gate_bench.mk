LATENCY_DIR := $(H_SIM)/latency
LATENCY_BENCH := $(addprefix tb/,dmc_tb_pkg.sv dmc_dram.sv dmc_host.sv dmc_ring.sv dmc_tb.sv) \
	tb/gate/latency_probe.sv +test=latency +period_ns=$(BENCH_PERIOD_NS)
REQUEST_BOUND := 6
RESPONSE_BOUND := 8
LATENCY_FAULTS := "BENCH FAIL .*request path of 7 cycles on ch2" "BENCH FAIL .*response path of 9 cycles" \
	"ch2 request path of 7 cycles, above the bound of 6" "ch1 response path of 9 cycles, above the bound of 8"

.PHONY: gate-latency gate-latency-fault

# Per channel, the longest request path of the bench's four latency reads
# and the probe's response paths, held to the bounds. Every channel must
# show four latency reads, at least their 16 beats returned (the run's
# same-line sweep reads more), none left over, and the bench's figures
# must equal the largest of them.
define latency_summary
	awk -v request_bound=$(REQUEST_BOUND) -v response_bound=$(RESPONSE_BOUND) ' \
	  /^ch[0-3] alignment [0-3], a latency read: .*request path [0-9]+$$/ { c = substr($$1, 3); reads[c]++; \
	    if (!(c in request) || $$NF + 0 > request[c]) request[c] = $$NF + 0 } \
	  /^LATENCY ch[0-3] response / { c = substr($$2, 3); shortest[c] = $$4; longest[c] = $$6 + 0; \
	    beats[c] = $$8; left[c] = $$10 } \
	  /^LATENCY responses with no beat on rddata / { unmatched = $$NF } \
	  /^FIGURE request_latency_cycles / { figure_request = $$3 } \
	  /^FIGURE response_latency_cycles / { figure_response = $$3 } \
	  END { \
	    printf "channel  request  response  beats\n"; \
	    for (c = 0; c < 4; c++) { \
	      printf "ch%d      %-8s %-9s %s\n", c, (c in request) ? request[c] : "-", \
	        (c in longest) ? shortest[c] "-" longest[c] : "-", (c in beats) ? beats[c] : "-"; \
	      if (reads[c] != 4) { print "ch" c ": " reads[c] + 0 " latency reads, 4 expected"; bad = 1 } \
	      else if (request[c] > request_bound) { \
	        print "ch" c " request path of " request[c] " cycles, above the bound of " request_bound; bad = 1 } \
	      if (!(c in longest) || beats[c] < 16 || left[c] != 0) { \
	        print "ch" c ": " beats[c] + 0 " beats timed and " left[c] + 0 " not returned, at least 16 and 0 expected"; bad = 1 } \
	      else if (longest[c] > response_bound) { \
	        print "ch" c " response path of " longest[c] " cycles, above the bound of " response_bound; bad = 1 } \
	      if (request[c] > most_request) most_request = request[c]; \
	      if (longest[c] > most_response) most_response = longest[c] \
	    } \
	    if (unmatched == "" || unmatched != 0) { print "responses with no beat on rddata: " unmatched; bad = 1 } \
	    if (figure_request == "" || figure_request != most_request || figure_response == "" \
	        || figure_response != most_response) { \
	      print "bench figures " figure_request " and " figure_response " against " most_request " and " \
	        most_response " per channel"; bad = 1 } \
	    exit bad }' $(1)
endef

# the routed strip with the partitions' routed netlists and no RTL of the design
gate-latency: $(GATE_MODELS) gate-netlists
	@mkdir -p $(LATENCY_DIR)
	@start=$$SECONDS; $(call sim_bench,dmc_tb,gate,$(GATE_MODELS) $(GATE_NETLISTS) $(LATENCY_BENCH),,$(LATENCY_DIR)/latency.log); \
	  status=$$?; grep -E '^(BENCH|FIGURE)' $(LATENCY_DIR)/latency.log | head -40; \
	  $(call latency_summary,$(LATENCY_DIR)/latency.log); summary=$$?; \
	  echo "run time $$((SECONDS - start)) s"; \
	  if [ $$status -eq 0 ] && [ $$summary -eq 0 ] && grep -qx 'BENCH PASS' $(LATENCY_DIR)/latency.log \
	      && ! grep -q 'BENCH FAIL' $(LATENCY_DIR)/latency.log; then \
	    echo "gate-latency: pass ($(LATENCY_DIR)/latency.log)"; \
	  else echo "gate-latency: FAIL, exit $$status ($(LATENCY_DIR)/latency.log)"; exit 1; fi

# The routed channel is renamed and wrapped by tb/gate/latency_fault.sv,
# which adds two registers on channel 2's request path and three on channel
# 1's response path. The run must fail on both, by channel.
gate-latency-fault: $(GATE_MODELS) gate-netlists
	@mkdir -p $(LATENCY_DIR)/fault
	sed 's/^module dmc_channel (/module dmc_channel_routed (/' $(GATE_DIR)/dmc_channel.v > $(LATENCY_DIR)/fault/dmc_channel.v
	grep -q '^module dmc_channel_routed (' $(LATENCY_DIR)/fault/dmc_channel.v
	@start=$$SECONDS; $(call sim_bench,dmc_tb,gate,$(GATE_MODELS) $(GATE_DIR)/dmc_top.v $(GATE_DIR)/dmc_port.v \
	  $(LATENCY_DIR)/fault/dmc_channel.v tb/gate/latency_fault.sv $(LATENCY_BENCH),,$(LATENCY_DIR)/fault/latency.log); \
	  status=$$?; grep -E '^(BENCH|FIGURE)' $(LATENCY_DIR)/fault/latency.log | head -40; \
	  $(call latency_summary,$(LATENCY_DIR)/fault/latency.log) > $(LATENCY_DIR)/fault/summary.txt; summary=$$?; \
	  cat $(LATENCY_DIR)/fault/summary.txt; echo "run time $$((SECONDS - start)) s"; missed=0; \
	  for fault in $(LATENCY_FAULTS); do cat $(LATENCY_DIR)/fault/latency.log $(LATENCY_DIR)/fault/summary.txt \
	    | grep -q -E "^$$fault" || { echo "not detected: $$fault"; missed=1; }; done; \
	  if [ $$summary -ne 0 ] && grep -q '^BENCH FAIL' $(LATENCY_DIR)/fault/latency.log && [ $$missed -eq 0 ]; then \
	    echo "gate-latency-fault: the late channels fail by name (exit $$status)"; \
	  else echo "gate-latency-fault: a late path went undetected (exit $$status)"; exit 1; fi
