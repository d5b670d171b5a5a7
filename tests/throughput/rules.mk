# DESCRIPTOR BURSTS AT A FIXED GAP
# The top bench's workload run with its burst's descriptors offered BURST_GAP cycles apart
# while the data flits still go one every 4 cycles. BURST_LDS is the number of LDs in turn,
# BURST_DELAY the cycles by which the burst's first flit follows its lead, and BURST_ONLY=1
# leaves out the workload stream ahead of the burst. The run must end in BENCH PASS, with at
# most 4,000 cycles per 1,000 flits and no late flit. The sign-off bench runs the burst with
# no gap (the descriptor queue kept full). The clock gate cell comes from the kit's model.
THROUGHPUT_BUILD := $(or $(BUILD),build)/throughput
THROUGHPUT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BURST_GAP        ?= 3
BURST_LDS        ?= 16
BURST_DELAY      ?= 0
BURST_ONLY       ?=
THROUGHPUT_ARGS  := +burst_gap=$(BURST_GAP) +burst_lds=$(BURST_LDS) +burst_delay=$(BURST_DELAY) \
                    $(if $(filter 1,$(BURST_ONLY)),+burst_only)
THROUGHPUT_LOG   := $(THROUGHPUT_BUILD)/gap$(BURST_GAP)_lds$(BURST_LDS)_delay$(BURST_DELAY)$(if $(filter 1,$(BURST_ONLY)),_only).log

$(THROUGHPUT_BUILD)/obj/bench: $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv) tests/throughput/rules.mk
	rm -rf $(THROUGHPUT_BUILD)/obj
	mkdir -p $(THROUGHPUT_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique -O1 -j 4 --Mdir $(THROUGHPUT_BUILD)/obj \
	  --top-module biotite_ide_tb -o bench -Itb -Irtl $(THROUGHPUT_CELLS) rtl/models/*.sv \
	  $(filter-out rtl/models/%,$(wildcard rtl/*.sv)) tb/ide_reference_pkg.sv tb/ide_scoreboard_pkg.sv \
	  tb/ide_stimulus_pkg.sv tb/biotite_ide_tb.sv > $(THROUGHPUT_BUILD)/compile.log 2>&1 \
	  || { tail -n 30 $(THROUGHPUT_BUILD)/compile.log; exit 1; }

.PHONY: throughput-burst
throughput-burst: $(THROUGHPUT_BUILD)/obj/bench
	$(THROUGHPUT_BUILD)/obj/bench +verilator+seed+1 +test=workload $(THROUGHPUT_ARGS) \
	  +period_ns=0.943 > $(THROUGHPUT_LOG) 2>&1; \
	  grep -E '^(workload|burst):|FAIL|^BENCH' $(THROUGHPUT_LOG) | head -n 20
	test "$$(grep -E '^BENCH' $(THROUGHPUT_LOG) | tail -n 1)" = "BENCH PASS"
	! grep -q 'BENCH FAIL' $(THROUGHPUT_LOG)

# The burst of the sign-off bench, then the two loads on which the RTL misses the rate (listed
# as open): descriptors 3 cycles apart with the burst's first flit 1 cycle after its lead and
# no workload stream before it, and 14 cycles after its lead behind the workload stream.
.PHONY: throughput-checks
throughput-checks:
	status=0; \
	$(MAKE) --no-print-directory throughput-burst BURST_GAP=0 || status=1; \
	$(MAKE) --no-print-directory throughput-burst BURST_GAP=3 BURST_DELAY=1 BURST_ONLY=1 || status=1; \
	$(MAKE) --no-print-directory throughput-burst BURST_GAP=3 BURST_DELAY=14 || status=1; \
	exit $$status
