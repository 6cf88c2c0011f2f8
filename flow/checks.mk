# Amalthea-ULBF own checks beside the signoff command

CHECKS_MK := $(lastword $(MAKEFILE_LIST))
BUILD_DIR ?= build/amalthea_ulbf
PYTHON_EXE ?= python3
CHECKS := build/checks

# Database under check, for example CHECK_DB=build/amalthea_ulbf/7_cts.odb
CHECK_DB ?= $(BUILD_DIR)/final.odb
CHECK_CHAINS ?= $(BUILD_DIR)/scan_chains.tsv
CHECK_RUN ?= $(CHECKS)/$(basename $(notdir $(CHECK_DB)))
CHECK_CELLS := $(CHECKS)/cells/asap7_cells.v
CHECK_OPENROAD := openroad -no_init -no_splash -exit
OWN_CHECKS := scan-shift reset-x clock-tree vt-share fanout latency

# RTL files that replace those of design.json of the same name in the RTL
# runs, such as the patched copy of an ECO
CHECK_RTL ?=
RESET_X_RUN ?= $(CHECKS)/reset_x
LATENCY_RTL_RUN ?= $(CHECKS)/latency_rtl

# Transform latency of the RTL at LANES 4, as the interface document gives it
LATENCY_CYCLES := 13

.PHONY: own-checks check-netlist $(OWN_CHECKS) hold-cells \
    scan-shift-demo reset-x-demo clock-tree-demo vt-share-demo fanout-demo latency-demo hold-cells-demo

define require_file
	@test -f $(1) || { echo "$(1) does not exist"; exit 2; }
endef

# Every check runs, also after an earlier one has failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory -f $(CHECKS_MK) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# Netlist and cell models for the zero-delay simulations
check-netlist:
	$(call require_file,$(CHECK_DB))
	@mkdir -p $(CHECK_RUN) $(dir $(CHECK_CELLS))
	CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$(CHECK_RUN)/netlist.v $(CHECK_OPENROAD) tests/scan_shift/write_netlist.tcl
	CHECK_CELLS=$(CHECK_CELLS) yosys -q -c tests/scan_shift/cell_models.tcl

# Scan shift through all chains
scan-shift: check-netlist
	$(call require_file,$(CHECK_CHAINS))
	$(PYTHON_EXE) tests/scan_shift/run.py --netlist $(CHECK_RUN)/netlist.v --cells $(CHECK_CELLS) \
	    --chains $(CHECK_CHAINS) --build $(CHECK_RUN)/scan_shift

# Four-state reset of the RTL
reset-x:
	tests/reset_x/run.sh $(RESET_X_RUN) $(CHECK_RTL)

# Clock tree at both corners, one session each
clock-tree:
	$(call require_file,$(CHECK_DB))
	@status=0; \
	for corner in SS FF; do \
	    CHECK_DB=$(CHECK_DB) CHECK_CORNER=$$corner CHECK_BUILD=$(CHECK_RUN) \
	        $(CHECK_OPENROAD) flow/check_clock_tree.tcl || status=1; \
	done; \
	exit $$status

vt-share:
	$(call require_file,$(CHECK_DB))
	CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) flow/check_vt.tcl

fanout:
	$(call require_file,$(CHECK_DB))
	CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) flow/check_fanout.tcl

# Transform latency of the netlist and of the RTL
latency: check-netlist
	@status=0; \
	$(PYTHON_EXE) tests/latency/run.py --netlist $(CHECK_RUN)/netlist.v --cells $(CHECK_CELLS) \
	    --expect $(LATENCY_CYCLES) --build $(CHECK_RUN)/latency || status=1; \
	$(PYTHON_EXE) tests/latency/run.py --rtl --expect $(LATENCY_CYCLES) --build $(LATENCY_RTL_RUN) \
	    $(addprefix --file ,$(CHECK_RTL)) || status=1; \
	exit $$status

# Hold delay cells by the class of endpoint they serve
# A routed database is timed with the SPEF of the same name beside it.
# HOLD_BASELINE names the sram_hold.tsv of an earlier stage, against which
# the SRAM inputs' loss of hold slack is given.
HOLD_SPEF ?= $(wildcard $(basename $(CHECK_DB)).spef)
HOLD_BASELINE ?=

hold-cells:
	$(call require_file,$(CHECK_DB))
	@mkdir -p $(CHECK_RUN)
	@rm -f $(CHECK_RUN)/hold_cells.txt
	@CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(HOLD_SPEF) CHECK_CHAINS=$(CHECK_CHAINS) CHECK_SRAM_BASELINE=$(HOLD_BASELINE) \
	    CHECK_BUILD=$(CHECK_RUN) $(CHECK_OPENROAD) flow/hold_cells.tcl > $(CHECK_RUN)/hold_cells.log 2>&1; \
	status=$$?; \
	cat $(CHECK_RUN)/hold_cells.txt 2>/dev/null; \
	if [ $$status -ne 0 ]; then tail -n 5 $(CHECK_RUN)/hold_cells.log; fi; \
	exit $$status

# Failing demonstrations
# Each builds a bad input from the real one and passes only if its check
# fails on it with the expected line.
CHECK_DEMO_DIR := $(CHECKS)/demo

define expect_failure
	@mkdir -p $(CHECK_DEMO_DIR)
	@if $(1) > $(CHECK_DEMO_DIR)/$(2).log 2>&1; then \
	    cat $(CHECK_DEMO_DIR)/$(2).log; echo "$(2): the check passed a bad input"; exit 1; fi
	@grep -e '$(3)' $(CHECK_DEMO_DIR)/$(2).log || { cat $(CHECK_DEMO_DIR)/$(2).log; echo "$(2): no line matches '$(3)'"; exit 1; }
	@echo "$(2): the check failed on the bad input, as it should"
endef

scan-shift-demo:
	$(call require_file,$(CHECK_DB))
	@mkdir -p $(CHECK_DEMO_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_CHAINS=$(CHECK_CHAINS) CHECK_DEMO_DB=$(CHECK_DEMO_DIR)/broken_chain.odb \
	    $(CHECK_OPENROAD) tests/scan_shift/break_chain.tcl
	$(MAKE) --no-print-directory -f $(CHECKS_MK) check-netlist CHECK_DB=$(CHECK_DEMO_DIR)/broken_chain.odb CHECK_RUN=$(CHECK_DEMO_DIR)/broken_chain
	$(call expect_failure,$(PYTHON_EXE) tests/scan_shift/run.py --netlist $(CHECK_DEMO_DIR)/broken_chain/netlist.v \
	    --cells $(CHECK_CELLS) --chains $(CHECK_CHAINS) --build $(CHECK_DEMO_DIR)/broken_chain/scan_shift,scan-shift-demo,^FAIL chain 5:)

# The stream ports lose the reset of their skid count, so tready turns X.
reset-x-demo:
	@mkdir -p $(CHECK_DEMO_DIR)/reset_x
	sed 's/^            skid_count <= 2.d0;$$/            skid_count <= skid_count;/' rtl/ulbf_skid_buffer.v \
	    > $(CHECK_DEMO_DIR)/reset_x/ulbf_skid_buffer.v
	@! cmp -s rtl/ulbf_skid_buffer.v $(CHECK_DEMO_DIR)/reset_x/ulbf_skid_buffer.v || { echo "reset-x-demo: the edit found nothing"; exit 2; }
	$(call expect_failure,tests/reset_x/run.sh $(CHECK_DEMO_DIR)/reset_x $(CHECK_DEMO_DIR)/reset_x/ulbf_skid_buffer.v,reset-x-demo,X on antenna_tready)

clock-tree-demo:
	$(call require_file,$(CHECK_DB))
	@mkdir -p $(CHECK_DEMO_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_DEMO=clock CHECK_DEMO_DB=$(CHECK_DEMO_DIR)/slow_leaf.odb $(CHECK_OPENROAD) flow/checks_demo.tcl
	$(call expect_failure,CHECK_DB=$(CHECK_DEMO_DIR)/slow_leaf.odb CHECK_CORNER=SS CHECK_BUILD=$(CHECK_DEMO_DIR) \
	    $(CHECK_OPENROAD) flow/check_clock_tree.tcl,clock-tree-demo,^FAIL clk: skew)

vt-share-demo:
	$(call require_file,$(CHECK_DB))
	@mkdir -p $(CHECK_DEMO_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_DEMO=vt CHECK_DEMO_DB=$(CHECK_DEMO_DIR)/all_slvt.odb $(CHECK_OPENROAD) flow/checks_demo.tcl
	$(call expect_failure,CHECK_DB=$(CHECK_DEMO_DIR)/all_slvt.odb $(CHECK_OPENROAD) flow/check_vt.tcl,vt-share-demo,^FAIL SLVT)

fanout-demo:
	$(call require_file,$(CHECK_DB))
	@mkdir -p $(CHECK_DEMO_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_DEMO=fanout CHECK_DEMO_DB=$(CHECK_DEMO_DIR)/merged_reset.odb $(CHECK_OPENROAD) flow/checks_demo.tcl
	$(call expect_failure,CHECK_DB=$(CHECK_DEMO_DIR)/merged_reset.odb $(CHECK_OPENROAD) flow/check_fanout.tcl,fanout-demo,^FAIL compute_reset_tree)

hold-cells-demo:
	$(call require_file,$(CHECK_DB))
	@mkdir -p $(CHECK_DEMO_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_DEMO=hold CHECK_DEMO_DB=$(CHECK_DEMO_DIR)/floating_hold.odb $(CHECK_OPENROAD) flow/checks_demo.tcl
	$(call expect_failure,CHECK_DB=$(CHECK_DEMO_DIR)/floating_hold.odb CHECK_CHAINS=$(CHECK_CHAINS) \
	    CHECK_BUILD=$(CHECK_DEMO_DIR)/floating_hold $(CHECK_OPENROAD) flow/hold_cells.tcl,hold-cells-demo,^FAIL .* drives no endpoint)

# The first word of each RE is fixed at 0, so the word with the last layer
# is no longer written last and the latency follows the layer count.
latency-demo:
	@mkdir -p $(CHECK_DEMO_DIR)/latency
	sed 's/job_first_word = job_last_layer\[3:2\] + 2.d1;/job_first_word = 2'"'"'d0;/' rtl/ulbf_row_scheduler.v \
	    > $(CHECK_DEMO_DIR)/latency/ulbf_row_scheduler.v
	@! cmp -s rtl/ulbf_row_scheduler.v $(CHECK_DEMO_DIR)/latency/ulbf_row_scheduler.v || { echo "latency-demo: the edit found nothing"; exit 2; }
	$(call expect_failure,$(PYTHON_EXE) tests/latency/run.py --rtl --file $(CHECK_DEMO_DIR)/latency/ulbf_row_scheduler.v \
	    --expect $(LATENCY_CYCLES) --build $(CHECK_DEMO_DIR)/latency,latency-demo,^FAIL latency is not the same)
