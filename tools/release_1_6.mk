# Release 1.6: the register files' ends and clocks, read on the final databases

RELEASE16_SAVED_GOAL := $(.DEFAULT_GOAL)

# Worst paths at the register files' ends, read in the router's timer on
# release 1.3's final engine (the floor) and on release 1.6's, each on its
# own level's settings
RELEASE16_ENDS_1_3 = $(ENGINE16_FINAL)/macro_ends_1_3.tsv
RELEASE16_ENDS_1_6 = $(ENGINE16_FINAL)/macro_ends_1_6.tsv
$(RELEASE16_ENDS_1_3): $(call stamp,$(ENGINE1250_RESULTS)/6_final.odb flow/scripts/macro_ends.tcl)
	mkdir -p $(@D)
	$(ENGINE1250_ORFS) run RUN_SCRIPT=flow/scripts/macro_ends.tcl RUN_LOG_NAME_STEM=ends_1_3 ECO_HOOKS=$(ECO_HOOKS) \
	  ENDS_ODB=$(ENGINE1250_RESULTS)/6_final.odb ENDS_REPORT=$@
	test -s $@

$(RELEASE16_ENDS_1_6): $(call stamp,$(ENGINE16_RESULTS)/6_final.odb flow/scripts/macro_ends.tcl)
	mkdir -p $(@D)
	$(ENGINE16_ORFS) run RUN_SCRIPT=flow/scripts/macro_ends.tcl RUN_LOG_NAME_STEM=ends_1_6 ECO_HOOKS=$(ECO_HOOKS) \
	  ENDS_ODB=$(ENGINE16_RESULTS)/6_final.odb ENDS_REPORT=$@
	test -s $@

# The gates' clock-gating checks at the first placement, with the gates'
# clock pins at their planned latencies
include flow/pce_engine_1250_1_6/planned_clocks.mk
RELEASE16_PLANNED = $(ENGINE16_FINAL)/gating_planned.tsv
$(RELEASE16_PLANNED): $(call stamp,$(ENGINE16_RESULTS)/3_5_place_dp.odb flow/scripts/gate_planned_clocks.tcl \
  flow/pce_engine_1250_1_6/planned_clocks.mk)
	mkdir -p $(@D)
	rm -f $@
	$(ENGINE16_ORFS) run RUN_SCRIPT=flow/scripts/gate_planned_clocks.tcl RUN_LOG_NAME_STEM=gating_planned \
	  PLANNED_ODB=$(ENGINE16_RESULTS)/3_5_place_dp.odb PLANNED_REPORT=$@ \
	  GATE_PLANNED_DELAY_SS=$(GATE_PLANNED_DELAY_SS) GATE_PLANNED_DELAY_FF=$(GATE_PLANNED_DELAY_FF)
	test -s $@

# The same check seen failing, with each gate's clock planned a whole
# period earlier at SS
gating-planned-probe-1-6: $(call stamp,$(ENGINE16_RESULTS)/3_5_place_dp.odb flow/scripts/gate_planned_clocks.tcl)
	mkdir -p $(ENGINE16_FINAL)
	! $(ENGINE16_ORFS) run RUN_SCRIPT=flow/scripts/gate_planned_clocks.tcl RUN_LOG_NAME_STEM=gating_planned_probe \
	  PLANNED_ODB=$(ENGINE16_RESULTS)/3_5_place_dp.odb PLANNED_REPORT=$(ENGINE16_FINAL)/gating_planned_probe.tsv \
	  GATE_PLANNED_DELAY_SS=800 GATE_PLANNED_DELAY_FF=$(GATE_PLANNED_DELAY_FF)

# Each register file's ends and clock pins' arrivals, on release 1.3's and
# release 1.6's final databases
RELEASE16_ENDS_TABLES = $(ENGINE16_FINAL)/macro_ends_table_1_3.tsv $(ENGINE16_FINAL)/macro_ends_table_1_6.tsv
$(ENGINE16_FINAL)/macro_ends_table_1_3.tsv: $(call stamp,$(ENGINE1250_RESULTS)/6_final.odb flow/scripts/macro_ends_table.tcl)
	mkdir -p $(@D)
	$(ENGINE1250_ORFS) run RUN_SCRIPT=flow/scripts/macro_ends_table.tcl RUN_LOG_NAME_STEM=ends_table_1_3 \
	  ECO_HOOKS=$(ECO_HOOKS) ENDS_ODB=$(ENGINE1250_RESULTS)/6_final.odb ENDS_REPORT=$@
	test -s $@

$(ENGINE16_FINAL)/macro_ends_table_1_6.tsv: $(call stamp,$(ENGINE16_RESULTS)/6_final.odb flow/scripts/macro_ends_table.tcl)
	mkdir -p $(@D)
	$(ENGINE16_ORFS) run RUN_SCRIPT=flow/scripts/macro_ends_table.tcl RUN_LOG_NAME_STEM=ends_table_1_6 \
	  ECO_HOOKS=$(ECO_HOOKS) ENDS_ODB=$(ENGINE16_RESULTS)/6_final.odb ENDS_REPORT=$@
	test -s $@

.PHONY: ends-tables-1-6
ends-tables-1-6: $(RELEASE16_ENDS_TABLES)
	@cat $(RELEASE16_ENDS_TABLES)

.PHONY: ends-1-3 ends-1-6 gating-planned-1-6 gating-planned-probe-1-6
gating-planned-1-6: $(RELEASE16_PLANNED)
	@cat $<
ends-1-3: $(RELEASE16_ENDS_1_3)
	@cat $<
ends-1-6: $(RELEASE16_ENDS_1_6)
	@cat $<

.DEFAULT_GOAL := $(RELEASE16_SAVED_GOAL)
