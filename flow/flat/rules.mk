# FLAT TIMING
FLOW_HOME   ?= /opt/orfs/flow
THREADS     ?= 4
FLAT_BUILD  := $(or $(BUILD),build)/flat
flat_results = $(or $(BUILD),build)/$(1)/results/asap7/$(1)/base
flat_top      = $(or $(BUILD),build)/biotite_ide/results/asap7/biotite_ide/$(1)

# The base's delivered top is the timing ECO's flow variant (TOP_VARIANT). The revision north
# is the variant north, with the partitions of the base and SDCs of its own.
TOP_NETLIST   ?= $(call flat_top,$(or $(TOP_VARIANT),eco))/6_final.v
TOP_SPEF      ?= $(call flat_top,$(or $(TOP_VARIANT),eco))/6_final.spef
NORTH_NETLIST ?= $(call flat_top,north)/6_final.v
NORTH_SPEF    ?= $(call flat_top,north)/6_final.spef
LANE_NETLIST  ?= $(call flat_results,cipher_lane)/6_final.v
LANE_SPEF     ?= $(call flat_results,cipher_lane)/6_final.spef
GHASH_NETLIST ?= $(call flat_results,ghash_unit)/6_final.v
GHASH_SPEF    ?= $(call flat_results,ghash_unit)/6_final.spef

# The Liberty lists are the top's own, taken from the flow with the top's configuration, less
# the partitions' abstracts, whose netlists stand in their place. The SRAM and register file
# macros have one view, at typical conditions, which every corner reads, so their paths at SS
# and FF are estimates. The SDC derates those cells by 10% both ways for that reason.
flat_flow_variable = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/biotite_ide/config.mk print-$(1) | sed 's/^[^:]*: //')
FLAT_LIBERTY_SS ?= $(call flat_flow_variable,WC_NLDM_LIB_FILES) $(call flat_flow_variable,MACRO_LIBS)
FLAT_LIBERTY_TT ?= $(call flat_flow_variable,TC_NLDM_LIB_FILES) $(call flat_flow_variable,MACRO_LIBS)
FLAT_LIBERTY_FF ?= $(call flat_flow_variable,BC_NLDM_LIB_FILES) $(call flat_flow_variable,MACRO_LIBS)

# The arguments are the mode and corner (func_SS), settings that replace the defaults, and the
# revision, base unless north is named.
flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_north  = $(filter north,$(3))
flat_timing = FLAT_MODE=$(call flat_mode,$(1)) FLAT_CORNER=$(call flat_corner,$(1)) \
  FLAT_REVISION=$(if $(flat_north),north,base) \
  FLAT_SDC=$(if $(flat_north),eco/north,constraints)/biotite_ide.$(call flat_mode,$(1)).sdc \
  FLAT_LIBERTY='$(FLAT_LIBERTY_$(call flat_corner,$(1)))' \
  TOP_NETLIST=$(if $(flat_north),$(NORTH_NETLIST),$(TOP_NETLIST)) \
  TOP_SPEF=$(if $(flat_north),$(NORTH_SPEF),$(TOP_SPEF)) LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF=$(LANE_SPEF) \
  GHASH_NETLIST=$(GHASH_NETLIST) GHASH_SPEF=$(GHASH_SPEF) $(2) \
  sta -no_splash -threads $(THREADS) -exit flow/flat/flat_timing.tcl

# Each report is written again on every call, because its inputs come from other levels' runs.
# The summary lines are printed whether the session passes or not.
FLAT_RUNS := func_SS func_TT func_FF shift_SS shift_TT shift_FF

.PHONY: flat-timing flat-timing-north flat-timing-bad flat-timing-bad-north FORCE
flat-timing: $(foreach pair,$(FLAT_RUNS),$(FLAT_BUILD)/$(pair).txt)
flat-timing-north: $(foreach pair,$(FLAT_RUNS),$(FLAT_BUILD)/north/$(pair).txt)

$(FLAT_BUILD)/%.txt: FORCE
	@mkdir -p $(@D)
	@$(call flat_timing,$*) > $@ 2>&1; status=$$?; grep '^flat ' $@; exit $$status

$(FLAT_BUILD)/north/%.txt: FORCE
	@mkdir -p $(@D)
	@$(call flat_timing,$*,,north) > $@ 2>&1; status=$$?; grep '^flat ' $@; exit $$status

# One GHASH net loses its parasitics, then the lane netlist is missing, then the shift SDC
# leaves the output egr_valid without a delay, then the func SDC adds 500 ps to both clock
# uncertainties, far beyond the routed top's worst slacks at TT, and last the shift SDC gives
# scan_en 9.9 ns of the 10 ns shift cycle. Each run must fail for its own reason: the first
# names the removed net, the second the missing file, the third the one unconstrained endpoint,
# the fourth only setup and hold slack, and the fifth setup slack on a path from scan_en.
FLAT_BAD := $(FLAT_BUILD)/bad
flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	awk -v removed=$(FLAT_BAD)/removed_net -f tests/cases/spef_remove_net.awk $(GHASH_SPEF) \
	  > $(FLAT_BAD)/ghash_unit.spef
	@echo 'flat timing with $(FLAT_BAD)/ghash_unit.spef'
	@! $(call flat_timing,func_SS,GHASH_SPEF=$(FLAT_BAD)/ghash_unit.spef) > $(FLAT_BAD)/net_removed.txt 2>&1
	grep -F "flat func SS unannotated u_ghash/$$(cat $(FLAT_BAD)/removed_net) " $(FLAT_BAD)/net_removed.txt
	grep '^flat func SS FAIL: .*unannotated nets: 1\(;\|$$\)' $(FLAT_BAD)/net_removed.txt
	rm -f $(FLAT_BAD)/cipher_lane.v
	@echo 'flat timing with $(FLAT_BAD)/cipher_lane.v'
	@! $(call flat_timing,func_SS,LANE_NETLIST=$(FLAT_BAD)/cipher_lane.v) > $(FLAT_BAD)/lane_missing.txt 2>&1
	grep -x 'flat func SS FAIL: missing input $(FLAT_BAD)/cipher_lane.v' $(FLAT_BAD)/lane_missing.txt
	sed 's/{desc_ready ing_credit egr_valid egr_data\[\*\]}/{desc_ready ing_credit egr_data[*]}/' \
	  constraints/biotite_ide.shift.sdc > $(FLAT_BAD)/shift.sdc
	@! cmp -s constraints/biotite_ide.shift.sdc $(FLAT_BAD)/shift.sdc
	@echo 'flat timing with $(FLAT_BAD)/shift.sdc'
	@! $(call flat_timing,shift_SS,FLAT_SDC=$(FLAT_BAD)/shift.sdc) > $(FLAT_BAD)/egr_valid_free.txt 2>&1
	grep -x 'flat shift SS unconstrained egr_valid' $(FLAT_BAD)/egr_valid_free.txt
	grep '^flat shift SS FAIL: .*unconstrained endpoints: 1\(;\|$$\)' $(FLAT_BAD)/egr_valid_free.txt
	sed -e 's/^set_clock_uncertainty -setup 28 /set_clock_uncertainty -setup 528 /' \
	  -e 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 508 /' \
	  constraints/biotite_ide.func.sdc > $(FLAT_BAD)/func.sdc
	test $$(grep -c '^set_clock_uncertainty -\(setup 528\|hold 508\) ' $(FLAT_BAD)/func.sdc) -eq 2
	@echo 'flat timing with $(FLAT_BAD)/func.sdc'
	@! $(call flat_timing,func_TT,FLAT_SDC=$(FLAT_BAD)/func.sdc) > $(FLAT_BAD)/uncertainty_raised.txt 2>&1
	grep -x 'flat func TT FAIL: setup slack -[0-9.]* ps at [^ ;]*; hold slack -[0-9.]* ps at [^ ;]*' \
	  $(FLAT_BAD)/uncertainty_raised.txt
	sed 's/^set_input_delay {\*}$$outside -max 2000 \[get_ports scan_en\]$$/set_input_delay {*}$$outside -max 9900 [get_ports scan_en]/' \
	  constraints/biotite_ide.shift.sdc > $(FLAT_BAD)/scan_en_late.sdc
	test $$(grep -c -e '-max 9900 \[get_ports scan_en\]' $(FLAT_BAD)/scan_en_late.sdc) -eq 1
	@echo 'flat timing with $(FLAT_BAD)/scan_en_late.sdc'
	@! $(call flat_timing,shift_SS,FLAT_SDC=$(FLAT_BAD)/scan_en_late.sdc) > $(FLAT_BAD)/scan_en_late.txt 2>&1
	grep -x 'flat shift SS setup scan_en_ws_ps -[0-9.]*' $(FLAT_BAD)/scan_en_late.txt
	grep -x 'flat shift SS FAIL: setup slack -[0-9.]* ps at [^ ;]*' $(FLAT_BAD)/scan_en_late.txt
	@echo 'FLAT TIMING BAD PASS: all five faults were found'

# The revision north's egress gets 500 ps more output delay than its 470 ps, more than a period,
# so its run must fail on setup at an egress port.
flat-timing-bad-north:
	@mkdir -p $(FLAT_BAD)
	sed 's/^set_output_delay {\*}$$outside -max 470 /set_output_delay {*}$$outside -max 970 /' \
	  eco/north/biotite_ide.func.sdc > $(FLAT_BAD)/north_func.sdc
	test $$(grep -c -e '-max 970 \[get_ports {egr_valid egr_data\[\*\]}\]' $(FLAT_BAD)/north_func.sdc) -eq 1
	@echo 'flat timing of north with $(FLAT_BAD)/north_func.sdc'
	@! $(call flat_timing,func_SS,FLAT_SDC=$(FLAT_BAD)/north_func.sdc,north) > $(FLAT_BAD)/north_egress_late.txt 2>&1
	grep -x 'flat north func SS FAIL: \(.*; \)\?setup slack -[0-9.]* ps at egr_\(valid\|data\[[0-9]*\]\)\(;.*\)\?' \
	  $(FLAT_BAD)/north_egress_late.txt
	@echo 'FLAT TIMING BAD PASS: the late north egress was found'
