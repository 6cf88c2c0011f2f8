# Timing checks of the hand-off views, which also run alone with
# make -f flow/views_timing.mk

# flow/views.mk names this file in VIEWS_TIMING_MK before it includes it,
# so the guard against a second inclusion has a name of its own.
ifndef VIEWS_TIMING_INCLUDED
VIEWS_TIMING_INCLUDED := 1
VIEWS_TIMING_MK ?= $(lastword $(MAKEFILE_LIST))

BUILD_DIR ?= build/amalthea_ulbf
VIEWS_DIR ?= $(BUILD_DIR)/views

# The block the views were written from, beside the views folder as make
# views leaves it. For route-3:
#   VIEWS_DIR=/var/cache/amalthea/flowfix/amalthea_ulbf/views
VIEWS_BLOCK_DB ?= $(VIEWS_DIR)/../eco_final.odb
VIEWS_BLOCK_SPEF ?= $(VIEWS_DIR)/../eco_final.spef

VIEWS_CHECKS := build/checks/views
VIEWS_OPENROAD := openroad -no_init -no_splash -exit
VIEWS_STA := sta -no_init -no_splash -exit
VIEWS_CORNERS := ss ff

.PHONY: check-views-liberty check-views-chip check-views-sdc check-views-liberty-demo check-views-chip-demo check-views-sdc-demo

define views_require
	@test -f $(1) || { echo "$(1) does not exist"; exit 2; }
endef

# Block timing of each port, one session a corner
# Rerun when the database, its SPEF or the check change; the model session
# also refuses slacks that name another database.
$(VIEWS_CHECKS)/block_%.txt: $(VIEWS_BLOCK_DB) $(VIEWS_BLOCK_SPEF) flow/check_views_liberty.tcl constraints/func.sdc
	@mkdir -p $(VIEWS_CHECKS)
	VIEWS_SESSION=block VIEWS_CORNER=$* VIEWS_WORK=$(VIEWS_CHECKS) VIEWS_DB=$(VIEWS_BLOCK_DB) VIEWS_SPEF=$(VIEWS_BLOCK_SPEF) \
	    $(VIEWS_OPENROAD) flow/check_views_liberty.tcl > $(VIEWS_CHECKS)/block_$*.log 2>&1 \
	    || { tail -n 20 $(VIEWS_CHECKS)/block_$*.log; exit 2; }

# Liberty models against the block, both corners even after a failure
check-views-liberty: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECKS)/block_$(corner).txt)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	    VIEWS_SESSION=model VIEWS_CORNER=$$corner VIEWS_WORK=$(VIEWS_CHECKS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_BLOCK_DB) \
	        $(VIEWS_STA) flow/check_views_liberty.tcl || status=1; \
	done; \
	exit $$status

# Block timing of each mode for the SDC view check, one session a mode
$(VIEWS_CHECKS)/sdc_block_%.txt: $(VIEWS_BLOCK_DB) $(VIEWS_BLOCK_SPEF) flow/check_views_sdc.tcl constraints/%.sdc
	@mkdir -p $(VIEWS_CHECKS)
	VIEWS_SESSION=block VIEWS_MODE=$* VIEWS_WORK=$(VIEWS_CHECKS) VIEWS_DB=$(VIEWS_BLOCK_DB) VIEWS_SPEF=$(VIEWS_BLOCK_SPEF) \
	    $(VIEWS_OPENROAD) flow/check_views_sdc.tcl > $(VIEWS_CHECKS)/sdc_block_$*.log 2>&1 \
	    || { tail -n 20 $(VIEWS_CHECKS)/sdc_block_$*.log; exit 2; }

# Netlist, SDC and SPEF views against the block, both modes even after a
# failure
check-views-sdc: $(foreach mode,func shift,$(VIEWS_CHECKS)/sdc_block_$(mode).txt)
	@status=0; \
	for mode in func shift; do \
	    VIEWS_SESSION=view VIEWS_MODE=$$mode VIEWS_WORK=$(VIEWS_CHECKS) VIEWS_DIR=$(VIEWS_DIR) \
	        $(VIEWS_STA) flow/check_views_sdc.tcl || status=1; \
	done; \
	exit $$status

# Four instances at chip level from the LEF and Liberty views
check-views-chip:
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	    VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner CHIP_DIR=$(VIEWS_CHECKS)/four_instances \
	        $(VIEWS_OPENROAD) flow/check_four_instances.tcl || status=1; \
	done; \
	exit $$status

# Failing demonstrations
# Each passes only if its check fails on the bad input with the expected
# line.
VIEWS_DEMO := $(VIEWS_CHECKS)/demo

define views_expect_failure
	@mkdir -p $(VIEWS_DEMO)
	@if $(1) > $(VIEWS_DEMO)/$(2).log 2>&1; then \
	    cat $(VIEWS_DEMO)/$(2).log; echo "$(2): the check passed a bad input"; exit 1; fi
	@grep -e '$(3)' $(VIEWS_DEMO)/$(2).log || { cat $(VIEWS_DEMO)/$(2).log; echo "$(2): no line matches '$(3)'"; exit 1; }
	@echo "$(2): the check failed on the bad input, as it should"
endef

# The SS setup arc of antenna_tvalid is stretched to 600 ps, past its budget.
check-views-liberty-demo: $(VIEWS_CHECKS)/block_ss.txt
	$(call views_require,$(VIEWS_DIR)/amalthea_ulbf_ss.lib)
	@mkdir -p $(VIEWS_DEMO)
	awk '/pin\("antenna_tvalid"\)/ { pin = 1 } pin && /setup_rising/ { arc = 1 } \
	    arc && /values\(/ { sub(/values\("[^"]*"\)/, "values(\"600.0\")"); pin = 0; arc = 0 } { print }' \
	    $(VIEWS_DIR)/amalthea_ulbf_ss.lib > $(VIEWS_DEMO)/stretched_ss.lib
	@! cmp -s $(VIEWS_DIR)/amalthea_ulbf_ss.lib $(VIEWS_DEMO)/stretched_ss.lib || { echo "check-views-liberty-demo: the edit found nothing"; exit 2; }
	$(call views_expect_failure,VIEWS_SESSION=model VIEWS_CORNER=ss VIEWS_WORK=$(VIEWS_CHECKS) VIEWS_LIB=$(VIEWS_DEMO)/stretched_ss.lib \
	    VIEWS_DB=$(VIEWS_BLOCK_DB) $(VIEWS_STA) flow/check_views_liberty.tcl,check-views-liberty-demo,^FAIL antenna_tvalid: setup slack)

# The clock period of the functional SDC view is 1200 ps in place of 941.
check-views-sdc-demo: $(VIEWS_CHECKS)/sdc_block_func.txt
	$(call views_require,$(VIEWS_DIR)/amalthea_ulbf_func.sdc)
	@mkdir -p $(VIEWS_DEMO)
	sed -e '/create_clock -name clk /s/-period [0-9.]*/-period 1200.000/' $(VIEWS_DIR)/amalthea_ulbf_func.sdc > $(VIEWS_DEMO)/slow_clock_func.sdc
	@! cmp -s $(VIEWS_DIR)/amalthea_ulbf_func.sdc $(VIEWS_DEMO)/slow_clock_func.sdc || { echo "check-views-sdc-demo: the edit found nothing"; exit 2; }
	$(call views_expect_failure,VIEWS_SESSION=view VIEWS_MODE=func VIEWS_WORK=$(VIEWS_CHECKS) VIEWS_DIR=$(VIEWS_DIR) \
	    VIEWS_SDC=$(VIEWS_DEMO)/slow_clock_func.sdc $(VIEWS_STA) flow/check_views_sdc.tcl,check-views-sdc-demo,^FAIL func ss max: worst slack)

# A 300 um channel makes each ring hop too long for one repeater, and
# ring_clk reaching ulbf2 250 ps late breaks hold on the hop into it.
check-views-chip-demo:
	$(call views_expect_failure,VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=ss CHIP_DIR=$(VIEWS_DEMO)/long_hop CHIP_SPACING=300 \
	    $(VIEWS_OPENROAD) flow/check_four_instances.tcl,check-views-chip-demo-hop,^FAIL ulbf0 -> ulbf1: slew)
	$(call views_expect_failure,VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=ff CHIP_DIR=$(VIEWS_DEMO)/late_clock CHIP_LATE_RING_CLK="ulbf2 250" \
	    $(VIEWS_OPENROAD) flow/check_four_instances.tcl,check-views-chip-demo-clock,^FAIL ulbf1 -> ulbf2: hold slack)

endif
