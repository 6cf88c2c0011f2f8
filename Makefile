# Amalthea-ULBF physical flow

THREADS ?= 8
PYTHON_EXE ?= python3
BUILD_DIR := build/amalthea_ulbf
DESIGN_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export THREADS PYTHON_EXE BUILD_DIR DESIGN_FILES

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
OPENROAD := openroad -no_init -exit
COMMON := flow/common.tcl constraints/func.sdc
LATE := $(COMMON) flow/late_common.tcl

.PHONY: all synth floorplan scan pdn global-place place cts global-route detail-route finish eco gds views signoff signoff-release-1.0 own-checks \
	check-floorplan check-floorplan-demo early clean FORCE
.DELETE_ON_ERROR:

all: place

# Content stamps
# A stage reruns when the hash of its inputs changes, not when a date does,
# so an unchanged checkpoint from an earlier stage stops the rebuild there.
# Each stamp holds the hashes of the stage's files, of the sections of
# flow/settings.tcl that it reads, the thread count and the design files.
SECTIONS := Design and kit|Synthesis|Floorplan|Scan|Power grid|Placement|Routing layers|Corners|Clock tree|Global routing|Detailed routing|ECO|Finishing
settings = awk '/^\# ($(SECTIONS))$$/ { keep = ($$0 ~ /^\# (Design and kit|$(1))$$/) } keep' flow/settings.tcl

define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@{ sha256sum $(1); $(call settings,$(2)) | sha256sum; echo "threads $(THREADS)"; echo "files $(DESIGN_FILES)"; $(if $(LANES),echo "lanes $(LANES)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage runner: log, elapsed time, peak memory and exit status
define run
	@echo "== $(1)"
	@start=$$(date +%s); \
	/usr/bin/time -o $(LOGS)/$(1).memory -f "%M" sh -c '$(2)' > $(LOGS)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	memory=$$(tail -n 1 $(LOGS)/$(1).memory); \
	sed -i "/^$(1) /d" $(REPORTS)/runtime.txt 2>/dev/null; \
	echo "$(1) $$seconds s, peak $$(( memory / 1024 )) MB, exit $$status" >> $(REPORTS)/runtime.txt; \
	tail -n 5 $(LOGS)/$(1).log; \
	exit $$status
endef

# Synthesis
$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(DESIGN_FILES) flow/synth.tcl flow/merge_liberty.py flow/cell_report.py,Synthesis)

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sum
	$(call run,synth,yosys -c flow/synth.tcl)
	$(PYTHON_EXE) flow/cell_report.py $(REPORTS)/synth_stat.txt "Cells after synthesis" > $(REPORTS)/synth_cells.txt

synth: $(BUILD_DIR)/1_synth.v

# Floorplan with macros, taps and pins
$(STAMPS)/floorplan.sum: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(COMMON),Floorplan)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

floorplan: $(BUILD_DIR)/2_floorplan.odb

# Scan replacement
$(STAMPS)/scan.sum: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/scan.tcl $(COMMON),Scan)

$(BUILD_DIR)/3_scan.odb: $(STAMPS)/scan.sum
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

scan: $(BUILD_DIR)/3_scan.odb

# Power grid
$(STAMPS)/pdn.sum: $(BUILD_DIR)/3_scan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(COMMON),Floorplan|Power grid)

$(BUILD_DIR)/4_pdn.odb: $(STAMPS)/pdn.sum
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

pdn: $(BUILD_DIR)/4_pdn.odb

# Global placement and scan stitching
$(STAMPS)/global_place.sum: $(BUILD_DIR)/4_pdn.odb FORCE
	$(call stamp,$< flow/global_place.tcl flow/scan_order.py $(COMMON),Synthesis|Scan|Placement|Routing layers)

$(BUILD_DIR)/5_global_place.odb: $(STAMPS)/global_place.sum
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)

global-place: $(BUILD_DIR)/5_global_place.odb

# Repair, detailed placement and reports
$(STAMPS)/place.sum: $(BUILD_DIR)/5_global_place.odb FORCE
	$(call stamp,$< flow/place.tcl flow/cell_report.py flow/place_image.py $(COMMON),Synthesis|Placement|Routing layers)

$(BUILD_DIR)/6_place.odb: $(STAMPS)/place.sum
	$(call run,place,$(OPENROAD) flow/place.tcl)
	$(PYTHON_EXE) flow/cell_report.py $(REPORTS)/place_cells_raw.txt "Cells after placement" > $(REPORTS)/place_cells.txt
	$(PYTHON_EXE) flow/place_image.py $(REPORTS)/place_shapes.txt $(REPORTS)/place.png

place: $(BUILD_DIR)/6_place.odb

# Clock tree, scan chains in tree order, SRAM clock buffers and repair at
# both corners
$(STAMPS)/cts.sum: $(BUILD_DIR)/6_place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/cts_sram.tcl flow/scan_order.py $(LATE),Synthesis|Scan|Corners|Clock tree|Routing layers)

# The SRAM clock buffers go in after the tree in a session of their own,
# because buffers removed from the tree leave stale parasitics behind
# (EST-0104) that new nets then pick up.
$(BUILD_DIR)/7_cts.odb: $(STAMPS)/cts.sum
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
	$(call run,cts_sram,$(OPENROAD) flow/cts_sram.tcl)

cts: $(BUILD_DIR)/7_cts.odb

# Global routing, repair and antennas
$(STAMPS)/global_route.sum: $(BUILD_DIR)/7_cts.odb FORCE
	$(call stamp,$< flow/global_route.tcl $(LATE),Synthesis|Corners|Clock tree|Routing layers|Global routing)

$(BUILD_DIR)/8_global_route.odb: $(STAMPS)/global_route.sum
	$(call run,global_route,$(OPENROAD) flow/global_route.tcl)

global-route: $(BUILD_DIR)/8_global_route.odb

# Detailed routing
$(STAMPS)/detail_route.sum: $(BUILD_DIR)/8_global_route.odb FORCE
	$(call stamp,$< flow/detail_route.tcl $(COMMON),Routing layers|Detailed routing)

$(BUILD_DIR)/9_route.odb: $(STAMPS)/detail_route.sum
	$(call run,detail_route,$(OPENROAD) flow/detail_route.tcl)

detail-route: $(BUILD_DIR)/9_route.odb

# Filler, database, DEF and GDS
$(STAMPS)/finish.sum: $(BUILD_DIR)/9_route.odb FORCE
	$(call stamp,$< flow/finish.tcl flow/stream_gds.py flow/routed_common.tcl $(LATE),Corners|Finishing)

$(BUILD_DIR)/final.odb: $(STAMPS)/finish.sum
	$(call run,finish,$(OPENROAD) flow/finish.tcl)
	$(PYTHON_EXE) flow/cell_report.py $(REPORTS)/final_cells_raw.txt "Cells after routing" > $(REPORTS)/final_cells.txt

finish gds: $(BUILD_DIR)/final.odb

# Scripted ECO on the routed block, finished and streamed again
$(STAMPS)/eco.sum: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/finish.tcl flow/stream_gds.py flow/routed_common.tcl $(LATE),Synthesis|Placement|Corners|Clock tree|Routing layers|Global routing|Detailed routing|ECO|Finishing)

$(BUILD_DIR)/eco_final.odb: $(STAMPS)/eco.sum
	$(call run,eco,$(OPENROAD) flow/eco.tcl)
	$(call run,eco_finish,FINISH_SOURCE=$(BUILD_DIR)/eco.odb FINISH_NAME=eco_final $(OPENROAD) flow/finish.tcl)
	$(PYTHON_EXE) flow/cell_report.py $(REPORTS)/eco_final_cells_raw.txt "Cells after the ECO" > $(REPORTS)/eco_final_cells.txt

eco: $(BUILD_DIR)/eco_final.odb

# Hand-off views of the final layout
# VIEWS_DB, VIEWS_SPEF and VIEWS_CHAINS name another layout and its scan
# order to try them on, with make's -o on that database so that its stage
# does not run again. With VIEWS_SPEF empty the wires are estimated from
# placement, and with VIEWS_GDS empty no GDS is copied.
VIEWS_DB ?= $(BUILD_DIR)/eco_final.odb
VIEWS_SPEF ?= $(BUILD_DIR)/eco_final.spef
VIEWS_GDS ?= $(BUILD_DIR)/eco_final.gds
VIEWS_CHAINS ?= $(BUILD_DIR)/scan_chains.tsv
VIEWS_DIR := $(BUILD_DIR)/views
export VIEWS_DB VIEWS_SPEF VIEWS_CHAINS

views: $(VIEWS_DB)
	@mkdir -p $(VIEWS_DIR) $(LOGS) $(REPORTS)
	$(call run,views_ss,VIEWS_CORNER=ss $(OPENROAD) flow/views.tcl)
	$(call run,views_ff,VIEWS_CORNER=ff $(OPENROAD) flow/views.tcl)
	$(call run,views_func,VIEWS_MODE=func $(OPENROAD) flow/views_constraints.tcl)
	$(call run,views_shift,VIEWS_MODE=shift $(OPENROAD) flow/views_constraints.tcl)
	$(call run,views_scan,$(OPENROAD) flow/scan_description.tcl)
	$(if $(VIEWS_GDS),cp $(VIEWS_GDS) $(VIEWS_DIR)/amalthea_ulbf.gds)
	$(if $(VIEWS_SPEF),cp $(VIEWS_SPEF) $(VIEWS_DIR)/amalthea_ulbf.spef)

# Sign-off
# Release 1.0 and the saturation ECO on its layout (release 1.1), each with
# the project's own checks on its own layout. The ECO's stages run beside
# release 1.0's sign-off, and its own sign-off follows that one, so that
# the two never write runs/signoff.csv at once (SIGNOFF_FLAGS=--record).
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) -k -j2 --output-sync=target signoff-release-1.0 signoff-saturation

signoff-release-1.0: $(BUILD_DIR)/eco_final.odb
	@status=0; \
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/amalthea_ulbf.toml --out build/signoff/amalthea_ulbf || status=1; \
	$(MAKE) own-checks CHECK_DB=$(BUILD_DIR)/eco_final.odb || status=1; \
	exit $$status

# The project's own checks come from flow/checks.mk when it is there.
ifeq ($(wildcard flow/checks.mk),)
own-checks:
	@echo "no own checks are listed"
endif

# Floorplan and scan check
check-floorplan: $(BUILD_DIR)/6_place.odb
	$(OPENROAD) flow/check_floorplan.tcl

# The check must fail on a database with a moved macro, and on settings
# with another utilization or another die; this target passes only if all
# three fail.
check-floorplan-demo: $(BUILD_DIR)/6_place.odb
	@mkdir -p $(BUILD_DIR)/demo
	$(OPENROAD) flow/check_floorplan_demo.tcl
	@if CHECK_DB=$(BUILD_DIR)/demo/moved_macro.odb $(OPENROAD) flow/check_floorplan.tcl; then \
	    echo "check_floorplan passed a moved macro"; exit 1; fi
	@sed 's/^set start_utilization .*/set start_utilization 0.60/' flow/settings.tcl > $(BUILD_DIR)/demo/settings.tcl
	@if FLOW_SETTINGS=$(BUILD_DIR)/demo/settings.tcl $(OPENROAD) flow/check_floorplan.tcl; then \
	    echo "check_floorplan passed a changed utilization"; exit 1; fi
	@sed 's/^set die_width .*/set die_width 210.708/' flow/settings.tcl > $(BUILD_DIR)/demo/die.tcl
	@if FLOW_SETTINGS=$(BUILD_DIR)/demo/die.tcl $(OPENROAD) flow/check_floorplan.tcl; then \
	    echo "check_floorplan passed another die"; exit 1; fi
	@echo "check_floorplan failed on all three bad inputs, as it should"

# Sign-off constraints and taps before routing
early: $(BUILD_DIR)/6_place.odb
	signoff run -j $(THREADS) signoff/amalthea_ulbf.toml --early $(BUILD_DIR)/6_place.odb --out build/signoff-early

clean:
	rm -rf $(BUILD_DIR)

FORCE:

include tests/test.mk
-include flow/checks.mk
include flow/views.mk
include flow/eco_saturation.mk
