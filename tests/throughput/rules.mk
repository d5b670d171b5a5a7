# DESCRIPTOR BURSTS AT A FIXED GAP
# The top bench's workload run with its burst's descriptors offered BURST_GAP cycles apart
# while the data flits still go one every 4 cycles. BURST_LDS is the number of LDs in turn,
# BURST_DELAY the cycles by which the burst's first flit follows its lead, and BURST_ONLY=1
# leaves out the workload stream ahead of the burst. The run must end in BENCH PASS, with at
# most 4,000 cycles per 1,000 flits and no late flit. The sign-off bench runs the burst with
# no gap (the descriptor queue kept full). The clock gate cell comes from the kit's model.
THROUGHPUT_BUILD := $(or $(BUILD),build)/throughput
THROUGHPUT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_DIR          ?= rtl
BURST_GAP        ?= 3
BURST_LDS        ?= 16
BURST_DELAY      ?= 0
BURST_ONLY       ?=
THROUGHPUT_ARGS  := +burst_gap=$(BURST_GAP) +burst_lds=$(BURST_LDS) +burst_delay=$(BURST_DELAY) \
                    $(if $(filter 1,$(BURST_ONLY)),+burst_only)
THROUGHPUT_LOG   := $(THROUGHPUT_BUILD)/gap$(BURST_GAP)_lds$(BURST_LDS)_delay$(BURST_DELAY)$(if $(filter 1,$(BURST_ONLY)),_only).log

# RTL_DIR takes the RTL from another folder with the same layout as rtl/. The folder is kept in
# a file of the build, so a change of folder alone rebuilds the bench.
$(THROUGHPUT_BUILD)/rtl_dir: FORCE
	mkdir -p $(@D)
	echo '$(abspath $(RTL_DIR))' | cmp -s - $@ || echo '$(abspath $(RTL_DIR))' > $@

FORCE:

$(THROUGHPUT_BUILD)/obj/bench: $(wildcard $(RTL_DIR)/*.sv $(RTL_DIR)/models/*.sv tb/*.sv) tests/throughput/rules.mk \
                               $(THROUGHPUT_BUILD)/rtl_dir
	rm -rf $(THROUGHPUT_BUILD)/obj
	mkdir -p $(THROUGHPUT_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique -O1 -j 4 --Mdir $(THROUGHPUT_BUILD)/obj \
	  --top-module biotite_ide_tb -o bench -Itb -I$(RTL_DIR) $(THROUGHPUT_CELLS) $(RTL_DIR)/models/*.sv \
	  $(filter-out $(RTL_DIR)/models/%,$(wildcard $(RTL_DIR)/*.sv)) tb/ide_reference_pkg.sv tb/ide_scoreboard_pkg.sv \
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

# LOADS AT THE SUSTAINED RATE
# One target for each row of the long-batch load (batch flits, epoch length, LDs), the
# KEY_INSTALL inside the 1-flit stream (INSTALL_AFTER and SWITCH_AFTER give its data flits) and
# the STATUS reads beside 64-flit batches. Each must end in BENCH PASS. throughput-loads runs
# them all and fails if any fails.
LONG_ROWS     := b48-e16-n2 b56-e16-n2 b63-e16-n2 b64-e16-n16 b56-e64-n2 b62-e64-n2 b64-e64-n2
INSTALL_AFTER ?= 300
SWITCH_AFTER  ?=

define throughput_run
$(THROUGHPUT_BUILD)/obj/bench +verilator+seed+1 $(1) +period_ns=0.943 > $(2) 2>&1; \
  grep -E '^(long|install_stream|install_ready)|FAIL|^BENCH|Verilator: cpu' $(2) | head -n 20
test "$$(grep -E '^BENCH' $(2) | tail -n 1)" = "BENCH PASS"
! grep -q 'BENCH FAIL' $(2)
endef

long_word = $(patsubst $(1)%,%,$(filter $(1)%,$(subst -, ,$(2))))
LONG_ARGS = +test=long +batch_flits=$(call long_word,b,$*) +epoch=$(call long_word,e,$*) +lds=$(call long_word,n,$*)
STREAM_ARGS = +test=install_stream +install_after=$(INSTALL_AFTER) $(if $(SWITCH_AFTER),+switch_after=$(SWITCH_AFTER))

.PHONY: $(addprefix throughput-long-,$(LONG_ROWS)) throughput-install-stream throughput-install-ready throughput-loads
$(addprefix throughput-long-,$(LONG_ROWS)): throughput-long-%: $(THROUGHPUT_BUILD)/obj/bench
	$(call throughput_run,$(LONG_ARGS),$(THROUGHPUT_BUILD)/long_$*.log)

throughput-install-stream: $(THROUGHPUT_BUILD)/obj/bench
	$(call throughput_run,$(STREAM_ARGS),$(THROUGHPUT_BUILD)/install_stream_$(INSTALL_AFTER).log)

throughput-install-ready: $(THROUGHPUT_BUILD)/obj/bench
	$(call throughput_run,+test=install_ready,$(THROUGHPUT_BUILD)/install_ready.log)

throughput-loads: $(THROUGHPUT_BUILD)/obj/bench
	status=0; \
	for target in $(addprefix throughput-long-,$(LONG_ROWS)) throughput-install-stream throughput-install-ready; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
