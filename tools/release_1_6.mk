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

.PHONY: ends-1-3 ends-1-6
ends-1-3: $(RELEASE16_ENDS_1_3)
	@cat $<
ends-1-6: $(RELEASE16_ENDS_1_6)
	@cat $<

.DEFAULT_GOAL := $(RELEASE16_SAVED_GOAL)
