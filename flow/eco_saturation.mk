# Release 1.1: symmetric saturation as a functional ECO on release 1.0's
# layout after its own ECO. The patch is applied to a copy of rtl/ and tb/,
# which the frozen synthesis script reads in place of the project's files.

ECO_NAME := saturation
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_DIR := build/amalthea_ulbf_$(ECO_NAME)
ECO_SOURCE := $(ECO_DIR)/source
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS := $(ECO_DIR)/logs
ECO_REPORTS := $(ECO_DIR)/reports
# Nets on which the saturation ECO's route stopped with DRT-1231 in earlier
# runs on release 1.0's layout (generated, see the file's head)
ECO_ROUTE_KNOWN := eco/$(ECO_NAME)_route_freed.txt
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(shell sed -n 's|^+++ b/\(rtl/[^ \t]*\).*|\1|p' $(ECO_PATCH)))
ECO_DESIGN_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')
ECO_ENV := BUILD_DIR=$(ECO_DIR) ECO_NAME=$(ECO_NAME) ECO_START_DIR=$(BUILD_DIR) \
	ECO_START_NETLIST=$(BUILD_DIR)/1_synth.v ECO_PATCHED_NETLIST=$(ECO_DIR)/1_synth.v \
	ECO_CHANGES=$(ECO_DIR)/changes.txt ECO_CONES=$(ECO_DIR)/cones.tcl ECO_DERIVATION=$(ECO_REPORTS)/eco_derivation.txt

.PHONY: eco-source eco-synth eco-cones eco-patch eco-saturation signoff-saturation own-checks-saturation

# Stage runner of the ECO, as run above but with its own logs
define eco_run
	@echo "== $(1)"
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS) $(ECO_DIR)/objects
	@start=$$(date +%s); \
	/usr/bin/time -o $(ECO_LOGS)/$(1).memory -f "%M" sh -c '$(2)' > $(ECO_LOGS)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	memory=$$(tail -n 1 $(ECO_LOGS)/$(1).memory); \
	sed -i "/^$(1) /d" $(ECO_REPORTS)/runtime.txt 2>/dev/null; \
	echo "$(1) $$seconds s, peak $$(( memory / 1024 )) MB, exit $$status" >> $(ECO_REPORTS)/runtime.txt; \
	tail -n 5 $(ECO_LOGS)/$(1).log; \
	exit $$status
endef

define eco_stamp
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum $(1); $(call settings,$(2)) | sha256sum; echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Patched copy
# Remade on every run, since it takes a second. Its design JSON names the
# copy's files where the patch changes them.
eco-source:
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_SOURCE)/
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCH)
	$(PYTHON_EXE) flow/eco_source.py $(ECO_PATCH) $(ECO_SOURCE) > $(ECO_DIR)/design.json.new
	@if cmp -s $(ECO_DIR)/design.json.new $(ECO_DIR)/design.json; then rm $(ECO_DIR)/design.json.new; \
	else mv $(ECO_DIR)/design.json.new $(ECO_DIR)/design.json; fi

# Synthesis of the patched copy with the frozen script and settings
$(ECO_STAMPS)/synth.sum: eco-source FORCE
	$(call eco_stamp,$(ECO_PATCH) $(DESIGN_FILES) flow/synth.tcl flow/merge_liberty.py,Synthesis)

$(ECO_DIR)/1_synth.v: $(ECO_STAMPS)/synth.sum
	$(call eco_run,synth,$(ECO_ENV) DESIGN_FILES="$(ECO_DESIGN_FILES)" yosys -c flow/synth.tcl)

eco-synth: $(ECO_DIR)/1_synth.v

# Changed inputs, cones and the expected figures
$(ECO_STAMPS)/cones.sum: $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v FORCE
	$(call eco_stamp,$(filter-out FORCE,$^) flow/eco_compare.tcl flow/eco_compare_models.v flow/eco_cones.tcl flow/eco_derive.tcl flow/eco_common.tcl,Synthesis)

$(ECO_DIR)/cones.tcl: $(ECO_STAMPS)/cones.sum
	$(call eco_run,compare,$(ECO_ENV) yosys -c flow/eco_compare.tcl)
	$(call eco_run,cones,$(ECO_ENV) $(OPENROAD) flow/eco_cones.tcl)
	$(call eco_run,derive,$(ECO_ENV) $(OPENROAD) flow/eco_derive.tcl)
	@cat $(ECO_REPORTS)/eco_derivation.txt

eco-cones: $(ECO_DIR)/cones.tcl

# Patch, route, repair and finish on the start layout
$(ECO_STAMPS)/patch.sum: $(BUILD_DIR)/eco_final.odb $(ECO_DIR)/cones.tcl FORCE
	$(call eco_stamp,$(filter-out FORCE,$^) $(BUILD_DIR)/eco_final.spef flow/eco_patch.tcl flow/eco_route.tcl $(ECO_ROUTE_KNOWN) flow/eco_repair.tcl flow/eco_common.tcl flow/spef_without.py \
		flow/finish.tcl flow/stream_gds.py flow/routed_common.tcl $(LATE),Placement|Corners|Clock tree|Routing layers|Global routing|Detailed routing|ECO|Finishing)

$(ECO_DIR)/eco_final.odb: $(ECO_STAMPS)/patch.sum
	$(call eco_run,patch,$(ECO_ENV) $(OPENROAD) flow/eco_patch.tcl)
	$(call eco_run,route,$(call eco_route,eco_placed,eco_routed,$(ECO_REPORTS)/eco_changed_nets.txt,$(ECO_ROUTE_KNOWN)))
	$(call eco_run,routed_finish,$(ECO_ENV) FINISH_SOURCE=$(ECO_DIR)/eco_routed.odb FINISH_NAME=routed $(OPENROAD) flow/finish.tcl)
	$(call eco_run,repair,$(ECO_ENV) ECO_REPAIR_SOURCE=routed $(OPENROAD) flow/eco_repair.tcl)
	@if [ -f $(ECO_DIR)/eco_repaired.odb ]; then $(MAKE) --no-print-directory eco-repair-route; fi
	$(call eco_run,finish,$(ECO_ENV) FINISH_SOURCE=$(ECO_DIR)/eco.odb FINISH_NAME=eco_final $(OPENROAD) flow/finish.tcl)
	$(PYTHON_EXE) flow/cell_report.py $(ECO_REPORTS)/eco_final_cells_raw.txt "Cells after the saturation ECO" > $(ECO_REPORTS)/eco_final_cells.txt

eco-patch eco-saturation: $(ECO_DIR)/eco_final.odb

# Detailed route of an edited database (1) into another (2), of the nets
# listed in (3); again in a new session after each DRT-1231 (exit status 3
# of flow/eco_route.tcl), four rounds at most. (4) optionally lists the nets
# that earlier runs freed after DRT-1231, freed here before the first round.
eco_route = for round in 1 2 3 4; do $(ECO_ENV) ECO_ROUTE_SOURCE=$(1) ECO_ROUTE_TARGET=$(2) ECO_ROUTE_NETS=$(3) ECO_ROUTE_KNOWN=$(4) \
	ECO_ROUTE_ROUND=$$round $(OPENROAD) flow/eco_route.tcl; status=$$?; [ $$status -eq 3 ] || exit $$status; done; \
	echo "ECO route: DRT-1231 in four rounds"; exit 1

# Route of the repair's changes, when it made any
.PHONY: eco-repair-route
eco-repair-route:
	$(call eco_run,repair_route,$(call eco_route,eco_repaired,eco,$(ECO_REPORTS)/eco_repair_changed_nets.txt))

# Sign-off of the ECO and the own checks on its layout, after release 1.0's.
# The scan chains are those of the start layout, since the ECO adds no flop.
signoff-saturation: $(ECO_DIR)/eco_final.odb signoff-release-1.0
	@status=0; \
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/amalthea_ulbf_saturation.toml --out build/signoff/amalthea_ulbf_saturation || status=1; \
	$(MAKE) own-checks-saturation || status=1; \
	exit $$status

own-checks-saturation: eco-source
	$(MAKE) own-checks CHECK_DB=$(ECO_DIR)/eco_final.odb CHECK_RUN=build/checks/$(ECO_NAME)_eco_final \
	    CHECK_RTL="$(ECO_RTL)" RESET_X_RUN=build/checks/$(ECO_NAME)_reset_x \
	    LATENCY_RTL_RUN=build/checks/$(ECO_NAME)_latency_rtl

# Picture of the ECO's layout with its added cells
.PHONY: eco-image
eco-image:
	$(ECO_ENV) $(OPENROAD) flow/eco_image.tcl
	$(PYTHON_EXE) flow/place_image.py $(ECO_REPORTS)/eco_shapes.txt $(ECO_REPORTS)/eco.png

# Views of the ECO layout, beside its own build, and their comparison with
# release 1.0's. The start layout's scan order serves, as the ECO moves no
# flop.
ECO_VIEWS := BUILD_DIR=$(ECO_DIR) VIEWS_CHAINS=$(BUILD_DIR)/scan_chains.tsv -o $(ECO_DIR)/eco_final.odb

.PHONY: views-saturation check-views-saturation compare-views-saturation compare-views-demo

views-saturation: $(ECO_DIR)/eco_final.odb
	$(MAKE) views $(ECO_VIEWS)

check-views-saturation:
	$(MAKE) check-views $(ECO_VIEWS)

compare-views-saturation:
	$(PYTHON_EXE) flow/compare_views.py --lef $(VIEWS_DIR)/amalthea_ulbf.lef $(ECO_DIR)/views/amalthea_ulbf.lef \
	    --lib $(VIEWS_DIR)/amalthea_ulbf_ss.lib $(ECO_DIR)/views/amalthea_ulbf_ss.lib \
	    --lib $(VIEWS_DIR)/amalthea_ulbf_ff.lib $(ECO_DIR)/views/amalthea_ulbf_ff.lib

# The comparison must fail on a LEF with one pin moved by one track
compare-views-demo:
	@mkdir -p $(ECO_DIR)/views_demo
	@awk '/^  PIN layer_tdata\[0\]$$/ { pin = 1 } pin && /^ *RECT/ && !done { $$3 = $$3 + 0.144; $$5 = $$5 + 0.144; done = 1 } { print }' \
	    $(VIEWS_DIR)/amalthea_ulbf.lef > $(ECO_DIR)/views_demo/moved_pin.lef
	@if $(PYTHON_EXE) flow/compare_views.py --lef $(VIEWS_DIR)/amalthea_ulbf.lef $(ECO_DIR)/views_demo/moved_pin.lef \
	    > $(ECO_DIR)/views_demo/moved_pin.log; then cat $(ECO_DIR)/views_demo/moved_pin.log; \
	    echo "compare_views passed a moved pin"; exit 1; fi
	@grep 'FAIL LEF pin layer_tdata\[0\] differs' $(ECO_DIR)/views_demo/moved_pin.log
	@echo "compare_views failed on a moved pin, as it should"
