# ECO REVISION NORTH
# Read after flow/biotite_ide/rules.mk, whose top, top_route and top_finish it uses. The script
# runs on the delivered base top (TOP_VARIANT) and writes the flow variant north, which the
# base's final steps then finish. The route repeats on eight threads. Its constraints are copies
# of the base's, with the revision's flit budgets in the functional mode.
north_eco = $(top_route) FLOW_VARIANT=north CORNERS="slow typ fast" ECO_SOURCE=$(TOP_VARIANT) \
  NORTH_SDC=$(CURDIR)/eco/north/biotite_ide.func.sdc \
  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 ECO_SLEW_MARGIN=5 ECO_CAP_MARGIN=5
$(eval $(call stamp,$(top),north,eco/north/north.tcl eco/north/biotite_ide.func.sdc \
  $(eco_scripts) flow/lib/clock_hold.tcl flow/lib/supplies.tcl,$(north_eco) $(eco_route_settings)))

$(BUILD)/$(top)/north.done: $(BUILD)/$(top)/eco.done $(BUILD)/$(top)/north.inputs
	mkdir -p $(BUILD)/$(top)/results/asap7/$(top)/north
	$(north_eco) do-script SCRIPT=$(CURDIR)/eco/north/north.tcl
	$(call eco_hold,$(BUILD)/$(top)/results/asap7/$(top)/north)
	$(call eco_route,$(BUILD)/$(top)/results/asap7/$(top)/north,$(top_route) FLOW_VARIANT=north NUM_CORES=8)
	$(call top_finish,north)
	touch $@

.PHONY: north-$(top)
north-$(top): $(BUILD)/$(top)/north.done

# COUNT
# The revision may add, remove, move or resize at most 10% of the base's instances, by the
# [frozen] figures of its own sign-off run. The bad inputs must fail: one over the limit, one
# without the figures.
NORTH_SIGNOFF := $(BUILD)/signoff/biotite_ide_north
north_report  := $(BUILD)/$(top)/reports/asap7/$(top)/north/north.txt

.PHONY: north-count north-count-bad
north-count:
	python3 eco/north/count.py --signoff $(NORTH_SIGNOFF)/report.json --eco $(north_report)

north-count-bad:
	! python3 eco/north/count.py --signoff tests/cases/north/report_over.json \
	  --eco tests/cases/north/north.txt > $(BUILD)/north_count_over.txt
	grep -x 'COUNT FAIL: 21500 of 209278 base instances changed (10.27%, limit 10%): .*' \
	  $(BUILD)/north_count_over.txt
	! python3 eco/north/count.py --signoff tests/cases/north/report_missing.json \
	  --eco tests/cases/north/north.txt > $(BUILD)/north_count_missing.txt
	grep -x 'COUNT FAIL: .* has no figure cells_moved, cells_resized' $(BUILD)/north_count_missing.txt
