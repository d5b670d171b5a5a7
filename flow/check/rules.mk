# FINAL LAYOUT CHECKS
# Read after the root Makefile, whose orfs and results macros they use. They read what a level's
# final stage left and build nothing, so a missing database fails them. FINAL_DIR points them at
# another copy of a level's 6_final files, and FINAL_ODB at another database.
LEVELS        := $(PARTITIONS) biotite_ide
CLOCK_CORNERS := slow typ fast
CHECK_BAD     := $(BUILD)/check_bad

final_dir  = $(if $(FINAL_DIR),$(FINAL_DIR),$(CURDIR)/$(call final_results,$(1)))
final_odb  = $(if $(FINAL_ODB),$(FINAL_ODB),$(call final_dir,$(1))/6_final.odb)
final_sdc  = $(call final_dir,$(1))/6_final.sdc
final_spef = $(call final_dir,$(1))/6_final.spef

.PHONY: final-checks ir-split final-check-bad
final-checks: $(foreach level,$(LEVELS),final-check-$(level) clock-check-$(level)) ir-split

define final_checks
.PHONY: final-check-$(1) clock-check-$(1)
final-check-$(1):
	$(call orfs,$(1)) do-script SCRIPT=$(CURDIR)/flow/check/final_check.tcl CHECK_DB=$(call final_odb,$(1)) \
	  REVISION=base

# Every corner is run before the verdict, so that one failing corner does not hide the others.
clock-check-$(1):
	status=0; $(foreach corner,$(CLOCK_CORNERS),$(call orfs,$(1)) do-script \
	  SCRIPT=$(CURDIR)/flow/check/clock_check.tcl CLOCK_CORNER=$(corner) CHECK_DB=$(call final_odb,$(1)) \
	  CHECK_SDC=$(call final_sdc,$(1)) CHECK_SPEF=$(call final_spef,$(1)) || status=1;) exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call final_checks,$(level))))

# IR DROP SPLIT
# Each level's whole sign-off run leaves its drops in build/signoff/NAME/report.json.
IR_TOP        ?= $(BUILD)/signoff/biotite_ide
IR_PARTITIONS ?= $(foreach block,$(PARTITIONS),$(BUILD)/signoff/$(block))

ir-split:
	python3 flow/check/ir_split.py --top $(IR_TOP) $(addprefix --partition ,$(IR_PARTITIONS))

# REVISION NORTH
# The revision's layout is the top's flow variant north, on the partitions of the base. It gets
# the top's checks with its own pin sides, and its IR split reads its own sign-off run.
NORTH_DIR ?= $(CURDIR)/$(BUILD)/biotite_ide/results/asap7/biotite_ide/north
IR_NORTH  ?= $(BUILD)/signoff/biotite_ide_north

.PHONY: final-checks-north final-check-north clock-check-north ir-split-north final-check-bad-north
final-checks-north: final-check-north clock-check-north ir-split-north

final-check-north:
	$(call orfs,biotite_ide) do-script SCRIPT=$(CURDIR)/flow/check/final_check.tcl \
	  CHECK_DB=$(NORTH_DIR)/6_final.odb REVISION=north

clock-check-north:
	status=0; $(foreach corner,$(CLOCK_CORNERS),$(call orfs,biotite_ide) do-script \
	  SCRIPT=$(CURDIR)/flow/check/clock_check.tcl CLOCK_CORNER=$(corner) CHECK_DB=$(NORTH_DIR)/6_final.odb \
	  CHECK_SDC=$(NORTH_DIR)/6_final.sdc CHECK_SPEF=$(NORTH_DIR)/6_final.spef || status=1;) exit $$$$status

ir-split-north:
	python3 flow/check/ir_split.py --top $(IR_NORTH) $(addprefix --partition ,$(IR_PARTITIONS))

# DAMAGED INPUTS
# Every check must fail on a copy that breaks its targets, with the expected line and no other.
# The lane, whose routed database meets its targets, is damaged for the partition checks, and
# its SPEF loses the clock root net.
BAD_LANE_DIR   ?= $(CURDIR)/$(call results,cipher_lane)
BAD_TOP_ODB    ?= $(CURDIR)/$(call final_results,biotite_ide)/6_final.odb
BAD_IR_REPORT  ?= $(BUILD)/signoff/ghash_unit/report.json

final-check-bad:
	mkdir -p $(CHECK_BAD)
	$(call orfs,cipher_lane) do-script SCRIPT=$(CURDIR)/flow/check/damage.tcl \
	  DAMAGE_IN=$(BAD_LANE_DIR)/6_final.odb DAMAGE_OUT=$(CURDIR)/$(CHECK_BAD)/cipher_lane.odb \
	  DAMAGE=$(CURDIR)/tests/cases/final_damage.tcl
	! $(call orfs,cipher_lane) do-script SCRIPT=$(CURDIR)/flow/check/final_check.tcl \
	  CHECK_DB=$(CURDIR)/$(CHECK_BAD)/cipher_lane.odb > $(CHECK_BAD)/final_cipher_lane.log
	grep -q 'FINAL CHECK FAIL: SLVT 4[0-9]\.[0-9]% of' $(CHECK_BAD)/final_cipher_lane.log
	grep -q 'FINAL CHECK FAIL: utilization 5[0-9]\.[0-9]%' $(CHECK_BAD)/final_cipher_lane.log
	! grep 'FAIL:' $(CHECK_BAD)/final_cipher_lane.log | grep -v -e 'FAIL: SLVT' -e 'FAIL: utilization'
	awk -v net=clknet_0_clk -f tests/cases/spef_damage.awk $(BAD_LANE_DIR)/6_final.spef \
	  > $(CHECK_BAD)/cipher_lane.spef
	! $(call orfs,cipher_lane) do-script SCRIPT=$(CURDIR)/flow/check/clock_check.tcl CLOCK_CORNER=slow \
	  CHECK_DB=$(CURDIR)/$(CHECK_BAD)/cipher_lane.odb CHECK_SDC=$(BAD_LANE_DIR)/6_final.sdc \
	  CHECK_SPEF=$(CURDIR)/$(CHECK_BAD)/cipher_lane.spef > $(CHECK_BAD)/clock_cipher_lane.log
	grep -q 'CLOCK CHECK FAIL: SS 3 register clock pins have no clock arrival' $(CHECK_BAD)/clock_cipher_lane.log
	grep -q 'CLOCK CHECK FAIL: SS 1 clock nets have no parasitics from the SPEF (clknet_0_clk)' \
	  $(CHECK_BAD)/clock_cipher_lane.log
	! grep 'FAIL:' $(CHECK_BAD)/clock_cipher_lane.log | grep -v -e 'FAIL: SS 3 register clock pins' \
	  -e 'FAIL: SS 1 clock nets have no parasitics'
	$(call orfs,biotite_ide) do-script SCRIPT=$(CURDIR)/flow/check/damage.tcl \
	  DAMAGE_IN=$(BAD_TOP_ODB) DAMAGE_OUT=$(CURDIR)/$(CHECK_BAD)/biotite_ide.odb \
	  DAMAGE=$(CURDIR)/tests/cases/top_damage.tcl
	! $(call orfs,biotite_ide) do-script SCRIPT=$(CURDIR)/flow/check/final_check.tcl \
	  CHECK_DB=$(CURDIR)/$(CHECK_BAD)/biotite_ide.odb REVISION=base > $(CHECK_BAD)/final_biotite_ide.log
	grep -q 'FINAL CHECK FAIL: outline 415.692 x 300.000 um' $(CHECK_BAD)/final_biotite_ide.log
	grep -q 'FINAL CHECK FAIL: channel of 12.2[0-9] um between u_counters.u_macro and u_key_store.u_macro' \
	  $(CHECK_BAD)/final_biotite_ide.log
	grep -q 'FINAL CHECK FAIL: [0-9]* channels, the widest 12.2' $(CHECK_BAD)/final_biotite_ide.log
	grep -q 'FINAL CHECK FAIL: 1 of 546 ing_\* pins off the west edge (ing_data\[0\])' $(CHECK_BAD)/final_biotite_ide.log
	grep -q 'FINAL CHECK FAIL: 1 of 12 desc_\* pins off the west edge (desc_valid)' $(CHECK_BAD)/final_biotite_ide.log
	grep -q 'FINAL CHECK FAIL: 1 of 546 egr_\* pins off the east edge (egr_valid)' $(CHECK_BAD)/final_biotite_ide.log
	! grep 'FAIL:' $(CHECK_BAD)/final_biotite_ide.log | grep -v -e 'FAIL: outline' -e 'FAIL: channel of' \
	  -e 'channels, the widest' -e 'pins off the'
	! $(call orfs,biotite_ide) do-script SCRIPT=$(CURDIR)/flow/check/final_check.tcl \
	  CHECK_DB=$(CURDIR)/$(CHECK_BAD)/biotite_ide.odb REVISION=north > $(CHECK_BAD)/final_biotite_ide_as_north.log
	grep -q 'FINAL CHECK FAIL: 546 of 546 egr_\* pins off the east half of the north edge' \
	  $(CHECK_BAD)/final_biotite_ide_as_north.log
	! $(call orfs,biotite_ide) do-script SCRIPT=$(CURDIR)/flow/check/final_check.tcl \
	  CHECK_DB=$(CURDIR)/$(CHECK_BAD)/biotite_ide.odb REVISION=eco > $(CHECK_BAD)/final_biotite_ide_eco.log
	grep -qx 'FINAL CHECK FAIL: REVISION must be one of base, north' $(CHECK_BAD)/final_biotite_ide_eco.log
	python3 tests/cases/ir_damage.py $(BAD_IR_REPORT) $(CHECK_BAD)/ir
	! python3 flow/check/ir_split.py --top $(CHECK_BAD)/ir/top --partition $(CHECK_BAD)/ir/partition \
	  --partition $(CHECK_BAD)/ir/unreadable > $(CHECK_BAD)/ir_split.log
	grep -q 'IR SPLIT FAIL: biotite_ide VDD 1.950% (at most 1.8%' $(CHECK_BAD)/ir_split.log
	grep -q 'IR SPLIT FAIL: ghash_unit VDD 0.930% (at most 0.7%' $(CHECK_BAD)/ir_split.log
	grep -q 'IR SPLIT FAIL: VDD biotite_ide 1.950% + ghash_unit 0.930% = 2.880% (at most 2.5%)' $(CHECK_BAD)/ir_split.log
	grep -q "IR SPLIT FAIL: .*cannot read drop/VSS: 'the solver did not converge'" $(CHECK_BAD)/ir_split.log
	! grep 'FAIL:' $(CHECK_BAD)/ir_split.log | grep -v -e 'VDD 1.950% (at' -e 'VDD 0.930% (at' -e '= 2.880%' \
	  -e 'cannot read drop/VSS'

# The revision north is damaged apart, since it is built after the base: one egress pin goes to
# the west half of the north edge and egr_credit back to the east edge. The undamaged revision
# must also fail the base's pin sides.
BAD_NORTH_ODB ?= $(NORTH_DIR)/6_final.odb

final-check-bad-north:
	mkdir -p $(CHECK_BAD)
	$(call orfs,biotite_ide) do-script SCRIPT=$(CURDIR)/flow/check/damage.tcl \
	  DAMAGE_IN=$(BAD_NORTH_ODB) DAMAGE_OUT=$(CURDIR)/$(CHECK_BAD)/biotite_ide_north.odb \
	  DAMAGE=$(CURDIR)/tests/cases/north_damage.tcl
	! $(call orfs,biotite_ide) do-script SCRIPT=$(CURDIR)/flow/check/final_check.tcl \
	  CHECK_DB=$(CURDIR)/$(CHECK_BAD)/biotite_ide_north.odb REVISION=north > $(CHECK_BAD)/final_north.log
	grep -q 'FINAL CHECK FAIL: 2 of 546 egr_\* pins off the east half of the north edge (egr_credit, egr_data\[0\])' \
	  $(CHECK_BAD)/final_north.log
	! grep 'FAIL:' $(CHECK_BAD)/final_north.log | grep -v 'FAIL: 2 of 546 egr_'
	! $(call orfs,biotite_ide) do-script SCRIPT=$(CURDIR)/flow/check/final_check.tcl \
	  CHECK_DB=$(BAD_NORTH_ODB) REVISION=base > $(CHECK_BAD)/final_north_as_base.log
	grep -q 'FINAL CHECK FAIL: 546 of 546 egr_\* pins off the east edge' $(CHECK_BAD)/final_north_as_base.log
	! grep 'FAIL:' $(CHECK_BAD)/final_north_as_base.log | grep -v 'FAIL: 546 of 546 egr_'

# SUPPLY SOURCES
# Sign-off feeds the top's grid at the bump points that the floorplan wrote; the copy that it
# reads must equal them. The bad input moves one point.
SOURCES_COPY  := signoff/biotite_ide.sources.toml
SOURCES_BUILT := $(BUILD)/biotite_ide/reports/asap7/biotite_ide/base/power_sources.toml

.PHONY: sources-check sources-check-bad
sources-check:
	tail -n +3 $(SOURCES_COPY) | cmp - $(SOURCES_BUILT)

sources-check-bad:
	mkdir -p $(CHECK_BAD)
	sed '0,/55\.080, 32\.510/s//55.080, 33.510/' $(SOURCES_BUILT) > $(CHECK_BAD)/power_sources.toml
	! tail -n +3 $(SOURCES_COPY) | cmp - $(CHECK_BAD)/power_sources.toml
