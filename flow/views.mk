# Checks of the hand-off views against the block

# Views under check, for example CHECK_VIEWS_DIR=/path/to/amalthea_ulbf/views
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
VIEWS_CHECK_DIR := $(BUILD_DIR)/views_check
VIEWS_BLOCK := $(VIEWS_CHECK_DIR)/block.txt
VIEWS_DEMO_DIR := $(VIEWS_CHECK_DIR)/demo
VIEWS_TIMING_MK ?= flow/views_timing.mk
VIEWS_BASE := $(CHECK_VIEWS_DIR)/amalthea_ulbf
VIEWS_PARTS := check-views-lef check-views-gds check-views-netlist check-views-liberty check-views-sdc check-views-chip
VIEWS_DEMOS := check-views-scan-demo check-views-lef-demo check-views-gds-demo check-views-netlist-demo \
    check-views-hook-demo check-views-liberty-demo check-views-sdc-demo check-views-chip-demo

.PHONY: check-views check-views-demo $(VIEWS_PARTS) $(VIEWS_DEMOS)

define require_view
	@test -f $(1) || { echo "$(1) does not exist"; exit 2; }
endef

# Every part runs, also after an earlier one has failed.
check-views:
	@failed=""; \
	$(MAKE) --no-print-directory $(VIEWS_BLOCK) || failed=" block"; \
	for part in $(VIEWS_PARTS); do \
	    echo "== $$part"; \
	    $(MAKE) --no-print-directory -o $(VIEWS_BLOCK) $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "view checks failed:$$failed"; exit 1; fi; \
	echo "view checks passed: $(VIEWS_PARTS)"

# Block facts
# The expected die comes from the settings. VIEWS_EXPECT_DIE="WIDTH HEIGHT"
# replaces it, to try the checks on a layout of another size.
$(VIEWS_BLOCK): FORCE
	@rm -f $@
	$(call require_view,$(VIEWS_DB))
	@mkdir -p $(VIEWS_CHECK_DIR)
	@VIEWS_BLOCK=$@ $(OPENROAD) flow/views_block.tcl > $(VIEWS_CHECK_DIR)/block.log 2>&1 || \
	    { tail -n 20 $(VIEWS_CHECK_DIR)/block.log; exit 2; }
	@grep '^views_block:' $(VIEWS_CHECK_DIR)/block.log

check-views-lef: $(VIEWS_BLOCK)
	$(call require_view,$(VIEWS_BLOCK))
	$(call require_view,$(VIEWS_BASE).lef)
	$(PYTHON_EXE) flow/check_views_lef.py --lef $(VIEWS_BASE).lef --block $(VIEWS_BLOCK)

check-views-gds: $(VIEWS_BLOCK)
	$(call require_view,$(VIEWS_BLOCK))
	$(call require_view,$(VIEWS_BASE).gds)
	$(call require_view,$(VIEWS_BASE).lef)
	$(PYTHON_EXE) flow/check_views_gds.py --gds $(VIEWS_BASE).gds --lef $(VIEWS_BASE).lef --block $(VIEWS_BLOCK)

check-views-netlist: $(VIEWS_BLOCK)
	$(call require_view,$(VIEWS_BLOCK))
	$(call require_view,$(VIEWS_BASE).v)
	$(call require_view,$(VIEWS_BASE)_scan.txt)
	$(PYTHON_EXE) flow/check_views_netlist.py --netlist $(VIEWS_BASE).v --block $(VIEWS_BLOCK) --scan $(VIEWS_BASE)_scan.txt

# Timing views
# The Liberty and chip checks live in their own fragment. Without it these
# parts fail, so that check-views never passes with them unrun.
ifneq ($(wildcard $(VIEWS_TIMING_MK)),)
include $(VIEWS_TIMING_MK)
else
check-views-liberty check-views-sdc check-views-chip:
	@echo "$@: $(VIEWS_TIMING_MK) is missing, so the timing views cannot be checked"; exit 2
endif

# Failing demonstrations
# Each builds a bad copy of a view from the real one and passes only if its
# check fails on it with the expected lines.
check-views-demo:
	@failed=""; \
	$(MAKE) --no-print-directory $(VIEWS_BLOCK) || failed=" block"; \
	for demo in $(VIEWS_DEMOS); do \
	    echo "== $$demo"; \
	    $(MAKE) --no-print-directory -o $(VIEWS_BLOCK) $$demo || failed="$$failed $$demo"; \
	done; \
	if [ -n "$$failed" ]; then echo "view check demonstrations failed:$$failed"; exit 1; fi; \
	echo "every view check failed on its bad input, as it should"

define expect_view_failure
	@mkdir -p $(VIEWS_DEMO_DIR)
	@if $(1) > $(VIEWS_DEMO_DIR)/$(2).log 2>&1; then \
	    cat $(VIEWS_DEMO_DIR)/$(2).log; echo "$(2): the check passed a bad input"; exit 1; fi
endef

define expect_view_line
	@grep -m 1 -e '$(2)' $(VIEWS_DEMO_DIR)/$(1).log || \
	    { cat $(VIEWS_DEMO_DIR)/$(1).log; echo "$(1): no line matches '$(2)'"; exit 1; }
endef

# Two neighbours of chain 3 swap places in the flow's order.
check-views-scan-demo:
	$(call require_view,$(VIEWS_DB))
	$(call require_view,$(VIEWS_CHAINS))
	@mkdir -p $(VIEWS_DEMO_DIR)
	$(PYTHON_EXE) flow/views_demo.py chains $(VIEWS_CHAINS) $(VIEWS_DEMO_DIR)/swapped_chains.tsv
	$(call expect_view_failure,VIEWS_CHAINS=$(VIEWS_DEMO_DIR)/swapped_chains.tsv VIEWS_SCAN=$(VIEWS_DEMO_DIR)/scan.txt \
	    $(OPENROAD) flow/scan_description.tcl,check-views-scan-demo)
	$(call expect_view_line,check-views-scan-demo,^FAIL chain 3 differs)
	@echo "check-views-scan-demo: the description failed on a changed chain order, as it should"

# A larger die, an obstruction over clk and a VDD bump pin off its site
check-views-lef-demo: $(VIEWS_BLOCK)
	$(call require_view,$(VIEWS_BASE).lef)
	@mkdir -p $(VIEWS_DEMO_DIR)
	$(PYTHON_EXE) flow/views_demo.py lef $(VIEWS_BASE).lef $(VIEWS_DEMO_DIR)/bad.lef
	$(call expect_view_failure,$(PYTHON_EXE) flow/check_views_lef.py --lef $(VIEWS_DEMO_DIR)/bad.lef \
	    --block $(VIEWS_BLOCK),check-views-lef-demo)
	$(call expect_view_line,check-views-lef-demo,^FAIL SIZE)
	$(call expect_view_line,check-views-lef-demo,^FAIL pin clk .* covered up to the outline)
	$(call expect_view_line,check-views-lef-demo,^FAIL VDD has 0 M9 pins at the bump site)
	@echo "check-views-lef-demo: the LEF check failed on the bad LEF, as it should"

# A smaller outline and the clk pin box one M5 pitch off
check-views-gds-demo: $(VIEWS_BLOCK)
	$(call require_view,$(VIEWS_BASE).gds)
	$(call require_view,$(VIEWS_BASE).lef)
	@mkdir -p $(VIEWS_DEMO_DIR)
	$(PYTHON_EXE) flow/views_demo.py gds $(VIEWS_BASE).gds $(VIEWS_DEMO_DIR)/bad.gds --block $(VIEWS_BLOCK)
	$(call expect_view_failure,$(PYTHON_EXE) flow/check_views_gds.py --gds $(VIEWS_DEMO_DIR)/bad.gds \
	    --lef $(VIEWS_BASE).lef --block $(VIEWS_BLOCK),check-views-gds-demo)
	$(call expect_view_line,check-views-gds-demo,^FAIL the outline layer)
	$(call expect_view_line,check-views-gds-demo,^FAIL pin clk M5)
	@echo "check-views-gds-demo: the GDS check failed on the bad GDS, as it should"

# A flop of chain 5 bypassed and a filler cell left in
check-views-netlist-demo: $(VIEWS_BLOCK)
	$(call require_view,$(VIEWS_BASE).v)
	$(call require_view,$(VIEWS_BASE)_scan.txt)
	@mkdir -p $(VIEWS_DEMO_DIR)
	$(PYTHON_EXE) flow/views_demo.py netlist $(VIEWS_BASE).v $(VIEWS_DEMO_DIR)/bad.v --scan $(VIEWS_BASE)_scan.txt
	$(call expect_view_failure,$(PYTHON_EXE) flow/check_views_netlist.py --netlist $(VIEWS_DEMO_DIR)/bad.v \
	    --block $(VIEWS_BLOCK) --scan $(VIEWS_BASE)_scan.txt,check-views-netlist-demo)
	$(call expect_view_line,check-views-netlist-demo,^FAIL chain 5 .*/SI comes from)
	$(call expect_view_line,check-views-netlist-demo,^FAIL FILLER_ASAP7_75t_R: 1 instances in the netlist)
	@echo "check-views-netlist-demo: the netlist check failed on the bad netlist, as it should"

# The timing fragment is missing.
check-views-hook-demo:
	$(call expect_view_failure,$(MAKE) --no-print-directory check-views-liberty \
	    VIEWS_TIMING_MK=$(VIEWS_DEMO_DIR)/missing_views_timing.mk,check-views-hook-demo)
	$(call expect_view_line,check-views-hook-demo,missing_views_timing.mk is missing)
	@echo "check-views-hook-demo: check-views-liberty failed without its fragment, as it should"
