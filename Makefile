# sse_engine implementation flow

ifndef FLOW_HOME
$(error FLOW_HOME must name the ORFS flow directory)
endif

BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
ASAP7_USE_VT ?= LVT RVT SLVT
NUM_CORES := 8
FLOW_VARIANT ?= base
CELL := $(if $(filter dual,$(FLOW_VARIANT)),sse_engine_dual,sse_engine)

RESULTS := $(BUILD)/results/asap7/sse_engine/$(FLOW_VARIANT)
REPORTS := $(BUILD)/reports/asap7/sse_engine/$(FLOW_VARIANT)
LOGS := $(BUILD)/logs/asap7/sse_engine/$(FLOW_VARIANT)
STAMPS := $(BUILD)/stamps

.PHONY: ci ci-function ci-layout ci-place-func ci-place-flow ci-floorplan ci-early all synth floorplan scan_insert tapcell pdn global_place scan_stitch resize detail_place place \
        report cts global_route detail_route route eco finish gds image check own own-bad signoff sources views views-check \
        views-check-bad eco1 eco1-views eco-final eco-views clean g900-tree lef-check signoff-900 worst-paths grade-clocks grade-clocks-bad \
        dual-tree dual-sources pin-order pin-order-bad signoff-dual ci-dual FORCE
.DELETE_ON_ERROR:

all: report check

# Every stage has a stamp that holds a hash of its inputs, its settings and the stamp of the
# stage before. The stamp is rewritten only when that hash changes, so a stage reruns on a
# change of content, never of date alone.
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# synthesis
# ORFS overwrites DONT_USE_CELLS in its platform file, so the list goes on its command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD)) PROJECT_ROOT=$(CURDIR) \
	RTL_FILES="$(abspath $(RTL_FILES))" ASAP7_USE_VT="$(ASAP7_USE_VT)" NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=$(FLOW_VARIANT)

$(STAMPS)/synth: FORCE
	$(call write_stamp,$(RTL_FILES) flow/config.mk,$(DONT_USE) $(ASAP7_USE_VT) $(RTL_FILES))

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	rm -f $(RESULTS)/1_* $(RESULTS)/mem*.json
	$(TIMER) $(ORFS) $(abspath $@) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -B1 -A1 "Chip area" $(REPORTS)/synth_stat.txt

synth: $(RESULTS)/1_2_yosys.v

# openroad stages
# stage NAME, DATABASE, PREVIOUS STAMP, PREVIOUS OUTPUT, OTHER INPUTS
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
TIMER = /usr/bin/time -a -o $(LOGS)/times.txt -f "$@ %e s"
PHYSICAL := flow/libraries.tcl flow/settings.tcl
TIMED := $(PHYSICAL) constraints/flow.sdc constraints/func.sdc

define stage
$(STAMPS)/$(1): $(STAMPS)/$(3) $(4) FORCE
	$$(call write_stamp,$(STAMPS)/$(3) flow/$(1).tcl $(5),)

$(2): $(STAMPS)/$(1)
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) $$(TIMER) $(OPENROAD) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
		|| { tail -20 $(LOGS)/$(1).log; exit 1; }

$(1): $(2)
endef

# A grade places its pins from the table of 1.1's abstract, which then counts as an input.
PIN_TABLE := $(if $(filter base,$(FLOW_VARIANT)),,runs/lef_pins_1_1.txt)

$(eval $(call stage,floorplan,$(RESULTS)/2_1_floorplan.odb,synth,$(RESULTS)/1_2_yosys.v,$(PHYSICAL) flow/pins.tcl $(PIN_TABLE)))
$(eval $(call stage,scan_insert,$(RESULTS)/2_2_scan.odb,floorplan,$(RESULTS)/2_1_floorplan.odb,$(PHYSICAL)))
$(eval $(call stage,tapcell,$(RESULTS)/2_3_tapcell.odb,scan_insert,$(RESULTS)/2_2_scan.odb,$(PHYSICAL)))
$(eval $(call stage,pdn,$(RESULTS)/2_4_pdn.odb,tapcell,$(RESULTS)/2_3_tapcell.odb,$(PHYSICAL) flow/bumps.tcl))
$(eval $(call stage,global_place,$(RESULTS)/3_1_global_place.odb,pdn,$(RESULTS)/2_4_pdn.odb,$(TIMED) flow/pins.tcl flow/port_buffers.tcl $(PIN_TABLE)))
$(eval $(call stage,scan_stitch,$(RESULTS)/3_2_scan_stitch.odb,global_place,$(RESULTS)/3_1_global_place.odb,$(TIMED) flow/port_buffers.tcl))
$(eval $(call stage,resize,$(RESULTS)/3_3_resize.odb,scan_stitch,$(RESULTS)/3_2_scan_stitch.odb,$(TIMED)))
$(eval $(call stage,detail_place,$(RESULTS)/3_4_detail_place.odb,resize,$(RESULTS)/3_3_resize.odb,$(PHYSICAL)))
$(eval $(call stage,report,$(REPORTS)/placed_summary.txt,detail_place,$(RESULTS)/3_4_detail_place.odb,$(TIMED)))

# clock tree and routing, timed and repaired at SS and FF
CORNERED := flow/corners.tcl flow/settings.tcl constraints/flow.sdc constraints/func.sdc flow/stage_report.tcl

$(eval $(call stage,cts,$(RESULTS)/4_1_cts.odb,detail_place,$(RESULTS)/3_4_detail_place.odb,$(CORNERED) flow/scan_order.tcl))
$(eval $(call stage,global_route,$(RESULTS)/5_1_grt.odb,cts,$(RESULTS)/4_1_cts.odb,$(CORNERED)))
$(eval $(call stage,detail_route,$(RESULTS)/5_2_route.odb,global_route,$(RESULTS)/5_1_grt.odb,$(PHYSICAL)))

# what is left after routing, repaired on the routed database
$(eval $(call stage,eco,$(RESULTS)/5_3_eco.odb,detail_route,$(RESULTS)/5_2_route.odb,$(CORNERED) flow/eco_extract.tcl flow/eco_hold.tcl flow/port_buffers.tcl scripts/own_corner.tcl))

$(eval $(call stage,finish,$(RESULTS)/6_final.odb,eco,$(RESULTS)/5_3_eco.odb,$(PHYSICAL)))

# The stream-out is the stock flow's. The fakerams ship no GDS, so their cells stay empty.
$(STAMPS)/gds: $(STAMPS)/finish FORCE
	$(call write_stamp,$(STAMPS)/finish flow/config.mk,$(ASAP7_USE_VT))

$(RESULTS)/6_final.gds: $(STAMPS)/gds $(RESULTS)/6_final.odb
	$(TIMER) $(ORFS) GDS_ALLOW_EMPTY='fakeram.*' do-gds > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

# IR-drop sources from the bump array, committed in signoff/
sources: $(RESULTS)/2_4_pdn.odb scripts/bump_sources.tcl flow/bumps.tcl
	SOURCES_DB=$< openroad -no_init -exit scripts/bump_sources.tcl

# hand-off views: LEF abstract, SDC, and a Liberty model for each corner, one session each
# views RESULTS LOGS
define views
$(1)/6_final_func.sdc $(1)/6_final_shift.sdc: $(1)/6_final_%.sdc: $(1)/6_final.odb flow/views.tcl constraints/%.sdc
	RESULTS_DIR=$(1) VIEW_MODE=$$* $$(OPENROAD) flow/views.tcl > $(2)/views_$$*.log 2>&1 \
		|| { tail -20 $(2)/views_$$*.log; exit 1; }

# raw model and port figures of one corner
$(1)/$(CELL)_ff_raw.lib $(1)/$(CELL)_ff_block.txt &: $(1)/6_final.odb flow/views.tcl constraints/func.sdc
	RESULTS_DIR=$(1) VIEW_CORNER=ff $$(OPENROAD) flow/views.tcl > $(2)/views_ff.log 2>&1 \
		|| { tail -20 $(2)/views_ff.log; exit 1; }

$(1)/$(CELL)_tt_raw.lib $(1)/$(CELL)_tt_block.txt &: $(1)/6_final.odb flow/views.tcl constraints/func.sdc
	RESULTS_DIR=$(1) VIEW_CORNER=tt $$(OPENROAD) flow/views.tcl > $(2)/views_tt.log 2>&1 \
		|| { tail -20 $(2)/views_tt.log; exit 1; }

$(1)/$(CELL)_ss_raw.lib $(1)/$(CELL)_ss_block.txt $(1)/$(CELL).lef &: $(1)/6_final.odb flow/views.tcl constraints/func.sdc
	RESULTS_DIR=$(1) VIEW_CORNER=ss $$(OPENROAD) flow/views.tcl > $(2)/views_ss.log 2>&1 \
		|| { tail -20 $(2)/views_ss.log; exit 1; }

# the model handed off, completed from the raw model and the port figures
$(1)/$(CELL)_ss.lib $(1)/$(CELL)_tt.lib $(1)/$(CELL)_ff.lib: $(1)/$(CELL)_%.lib: $(1)/$(CELL)_%_raw.lib $(1)/$(CELL)_%_block.txt flow/complete_model.py
	python3 flow/complete_model.py $(1)/$(CELL)_$$*_raw.lib $(1)/$(CELL)_$$*_block.txt $$@ \
		> $(2)/complete_model_$$*.log 2>&1 || { cat $(2)/complete_model_$$*.log; exit 1; }
endef

VIEW_FILES := $(CELL).lef 6_final_func.sdc 6_final_shift.sdc $(CELL)_ss.lib $(CELL)_tt.lib $(CELL)_ff.lib
VIEWS := $(addprefix $(RESULTS)/,$(VIEW_FILES))
$(eval $(call views,$(RESULTS),$(LOGS)))

views: $(VIEWS) $(RESULTS)/6_final.gds $(RESULTS)/6_final.odb

# An ECO on the final database, in a flow variant of its own: ECO 1 on the 1.0 database, and in
# a grade the slew ECO (flow/eco_slew.tcl), which splits nets over the slew limit on the
# extracted wires (run clean-4 left 12 such pins at FF).
ifeq ($(FLOW_VARIANT),base)
ECO_NAME := eco1
ECO_VARIANT := eco1
ECO_SCRIPT := eco/eco1.tcl
ECO_INPUTS := eco/eco1.tcl eco/eco1_edits.tcl eco/eco1_plan.tcl scripts/own_corner.tcl scripts/neighbour_clocks.tcl \
	$(PHYSICAL) constraints/func.sdc
else
ECO_NAME := slew
ECO_VARIANT := $(FLOW_VARIANT)_slew
ECO_SCRIPT := flow/eco_slew.tcl
ECO_INPUTS := flow/eco_slew.tcl $(CORNERED)
endif
ECO_RESULTS := $(BUILD)/results/asap7/sse_engine/$(ECO_VARIANT)
ECO_REPORTS := $(BUILD)/reports/asap7/sse_engine/$(ECO_VARIANT)
ECO_LOGS := $(BUILD)/logs/asap7/sse_engine/$(ECO_VARIANT)
ECO_VIEWS := $(addprefix $(ECO_RESULTS)/,$(VIEW_FILES))

$(STAMPS)/$(ECO_NAME): $(STAMPS)/finish FORCE
	$(call write_stamp,$(STAMPS)/finish $(ECO_INPUTS),)

$(ECO_RESULTS)/5_3_eco.odb: $(STAMPS)/$(ECO_NAME) $(RESULTS)/6_final.odb
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	RESULTS_DIR=$(RESULTS) ECO_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) $(TIMER) $(OPENROAD) $(ECO_SCRIPT) \
		> $(ECO_LOGS)/$(ECO_NAME).log 2>&1 || { tail -20 $(ECO_LOGS)/$(ECO_NAME).log; exit 1; }

$(STAMPS)/$(ECO_NAME)_finish: $(STAMPS)/$(ECO_NAME) FORCE
	$(call write_stamp,$(STAMPS)/$(ECO_NAME) flow/finish.tcl $(PHYSICAL),)

$(ECO_RESULTS)/6_final.odb: $(STAMPS)/$(ECO_NAME)_finish $(ECO_RESULTS)/5_3_eco.odb
	RESULTS_DIR=$(ECO_RESULTS) $(TIMER) $(OPENROAD) flow/finish.tcl > $(ECO_LOGS)/finish.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/finish.log; exit 1; }

$(STAMPS)/$(ECO_NAME)_gds: $(STAMPS)/$(ECO_NAME)_finish FORCE
	$(call write_stamp,$(STAMPS)/$(ECO_NAME)_finish flow/config.mk,$(ASAP7_USE_VT))

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/$(ECO_NAME)_gds $(ECO_RESULTS)/6_final.odb
	$(TIMER) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) GDS_ALLOW_EMPTY='fakeram.*' do-gds > $(ECO_LOGS)/gds.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/gds.log; exit 1; }

$(eval $(call views,$(ECO_RESULTS),$(ECO_LOGS)))

eco1 eco-final: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.odb
eco1-views eco-views: $(ECO_VIEWS) eco-final

# The own scripts and the views check judge the ECO's database: ECO 1's in the 800 MHz build,
# and the slew ECO's in a grade's tree. The derivative repairs everything in its ECO stage, so
# they judge its own final database.
CHECKED := $(if $(filter dual,$(FLOW_VARIANT)),$(RESULTS),$(ECO_RESULTS))
CHECKED_LOGS := $(if $(filter dual,$(FLOW_VARIANT)),$(LOGS),$(ECO_LOGS))
CHECKED_VIEWS := $(addprefix $(CHECKED)/,$(VIEW_FILES))

# the views against their routed block, with a last line that says PASS or FAIL
views-check: $(CHECKED_VIEWS)
	RESULTS_DIR=$(CHECKED) CHECK_OUT=$(BUILD)/views_check CHECK_THREADS=4 openroad -no_init -exit \
		scripts/check_views.tcl > $(CHECKED_LOGS)/views_check.log 2>&1 \
		|| { grep -E '^(MISS|ERROR)' $(CHECKED_LOGS)/views_check.log; tail -1 $(CHECKED_LOGS)/views_check.log; exit 1; }
	@tail -1 $(CHECKED_LOGS)/views_check.log

# The raw models lack the derates and the early arcs, so they must fail the views check on
# their model rows and nowhere else.
views-check-bad: $(CHECKED_VIEWS)
	-RESULTS_DIR=$(CHECKED) CHECK_OUT=$(BUILD)/views_check_raw CHECK_THREADS=4 \
		CHECK_MODEL_SS=$(CHECKED)/$(CELL)_ss_raw.lib CHECK_MODEL_TT=$(CHECKED)/$(CELL)_tt_raw.lib \
		CHECK_MODEL_FF=$(CHECKED)/$(CELL)_ff_raw.lib openroad -no_init -exit scripts/check_views.tcl \
		> $(CHECKED_LOGS)/views_check_raw.log 2>&1
	tail -1 $(CHECKED_LOGS)/views_check_raw.log | grep '^FAIL  hand-off views'
	! grep -E '^MISS  .*(could not run|session failed|no record|no figure)' $(CHECKED_LOGS)/views_check_raw.log
	grep -q '^MISS  ss grad_tdata\[0\] clock to output, min, block at' $(CHECKED_LOGS)/views_check_raw.log
	grep -q '^MISS  ss query_tdata\[0\] setup, block at' $(CHECKED_LOGS)/views_check_raw.log

floorplan: pdn
place: detail_place
route: detail_route
gds: $(RESULTS)/6_final.gds

# picture of the placed layout
$(BUILD)/placed.png: $(STAMPS)/detail_place flow/image_dump.tcl flow/image.py
	IMAGE_DB=$(RESULTS)/3_4_detail_place.odb IMAGE_BOXES=$(BUILD)/placed.boxes \
		openroad -no_init -exit flow/image_dump.tcl > $(LOGS)/image.log 2>&1
	$(PYTHON_EXE) flow/image.py $(BUILD)/placed.boxes $@

# clock tree and hold buffers after the tree
$(BUILD)/cts.png: $(STAMPS)/cts flow/image_dump.tcl flow/image.py
	IMAGE_DB=$(RESULTS)/4_1_cts.odb IMAGE_BOXES=$(BUILD)/cts.boxes \
		openroad -no_init -exit flow/image_dump.tcl > $(LOGS)/image_cts.log 2>&1
	$(PYTHON_EXE) flow/image.py $(BUILD)/cts.boxes $@

# routed layout from the final GDS
$(BUILD)/routed.png: $(RESULTS)/6_final.gds flow/routed_image.py
	$(PYTHON_EXE) flow/routed_image.py $< $@

# floorplan, cells coloured by unit, from the routed database
$(BUILD)/floorplan.png: $(STAMPS)/finish flow/image_dump.tcl flow/image.py
	IMAGE_DB=$(RESULTS)/6_final.odb IMAGE_BOXES=$(BUILD)/floorplan.boxes \
		openroad -no_init -exit flow/image_dump.tcl > $(LOGS)/image_floorplan.log 2>&1
	$(PYTHON_EXE) flow/image.py --units --title "$(CELL) floorplan" $(BUILD)/floorplan.boxes $@

image: $(BUILD)/placed.png $(BUILD)/routed.png $(BUILD)/floorplan.png

# floorplan and scan targets on the placed design
check: $(RESULTS)/3_4_detail_place.odb
	CHECK_DB=$< openroad -no_init -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)

# own sign-off scripts on the routed design
# Each writes a log with a last line that says PASS or FAIL; a miss does not stop the others.
OWN := build/own
OWN_STA := clock_insertion:ss clock_insertion:ff merge_loop:ss merge_loop:ff cell_share:ss
OWN_DB := STA_DB=$(CHECKED)/6_final.odb STA_SPEF=$(CHECKED)/6_final.spef SCAN_CHAINS=$(REPORTS)/scan_chains_cts.txt \
	PLACED_DB=$(RESULTS)/3_4_detail_place.odb

own: $(CHECKED)/6_final.odb
	@mkdir -p $(OWN)
	@rm -f $(OWN)/summary.txt
	@for item in $(OWN_STA); do \
		script=$${item%%:*}; corner=$${item##*:}; \
		$(OWN_DB) STA_CORNER=$$corner STA_OUT=$(OWN) openroad -no_init -threads 4 -exit scripts/$$script.tcl \
			> $(OWN)/$${script}_$$corner.log 2>&1; \
		echo "$$script $$corner: exit $$? | $$(tail -1 $(OWN)/$${script}_$$corner.log)" >> $(OWN)/summary.txt; \
	done
	@$(OWN_DB) openroad -no_init -exit scripts/port_drive.tcl > $(OWN)/port_drive.log 2>&1; \
		echo "port_drive: exit $$? | $$(tail -1 $(OWN)/port_drive.log)" >> $(OWN)/summary.txt
	@CHECK_DB=$(CHECKED)/6_final.odb CHECK_FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb openroad -no_init -exit scripts/check_floorplan.tcl > $(OWN)/check_floorplan.log 2>&1; \
		echo "check_floorplan: exit $$? | $$(tail -1 $(OWN)/check_floorplan.log)" >> $(OWN)/summary.txt
	@HOLD_DB=$(CHECKED)/6_final.odb HOLD_OUT=$(OWN)/hold_buffers.txt openroad -no_init -threads 4 -exit \
		scripts/hold_buffers.tcl > $(OWN)/hold_buffers.log 2>&1; \
		echo "hold_buffers: exit $$? | $$(tail -1 $(OWN)/hold_buffers.log)" >> $(OWN)/summary.txt
	@for script in scan_shift reset_x; do \
		$(OWN_DB) SIM_NETLIST=$(CHECKED)/6_final.v python3 scripts/$$script.py --out $(OWN)/$$script > $(OWN)/$$script.log 2>&1; \
		echo "$$script: exit $$? | $$(tail -1 $(OWN)/$$script.log)" >> $(OWN)/summary.txt; \
	done
	@cat $(OWN)/summary.txt
	@! grep -v ': exit 0 |' $(OWN)/summary.txt > /dev/null

# worst setup paths at SS by class, with WORST_PERIOD_PS=1111 to project 1.1's onto the grade
worst-paths: $(CHECKED)/6_final.odb
	@mkdir -p $(BUILD)/worst_paths
	$(OWN_DB) STA_CORNER=ss WORST_OUT=$(BUILD)/worst_paths openroad -no_init -threads 4 -exit scripts/worst_paths.tcl \
		> $(BUILD)/worst_paths/worst_paths.log 2>&1 || { tail -5 $(BUILD)/worst_paths/worst_paths.log; exit 1; }
	@tail -1 $(BUILD)/worst_paths/worst_paths.log

# the own scripts on broken inputs, where each must fail
# The broken input of the port drive check is the 1.0 database, where four output buffers also
# drive logic, and in a grade a copy of its own where grad_tvalid's buffer does.
ifeq ($(FLOW_VARIANT),base)
PORT_DRIVE_BAD := $(RESULTS)/6_final.odb
PORT_DRIVE_SHARED := grad_tlast grad_tvalid query_tready refill_tready
else
PORT_DRIVE_BAD := $(OWN)/bad/shared.odb
PORT_DRIVE_SHARED := grad_tvalid
endif

$(OWN)/bad/shared.odb: $(CHECKED)/6_final.odb scripts/bad_case_edit.tcl
	@mkdir -p $(OWN)/bad
	BAD_CASE=shared BAD_DB=$@ STA_DB=$< openroad -no_init -exit scripts/bad_case_edit.tcl > $(OWN)/bad/edit_shared.log 2>&1 \
		|| { tail -5 $(OWN)/bad/edit_shared.log; exit 1; }

own-bad: $(CHECKED)/6_final.odb $(PORT_DRIVE_BAD)
	$(OWN_DB) scripts/bad_cases.sh
	@mkdir -p $(OWN)/bad
	STA_DB=$(PORT_DRIVE_BAD) openroad -no_init -exit scripts/port_drive.tcl > $(OWN)/bad/port_drive.log 2>&1; \
		status=$$?; grep MISS $(OWN)/bad/port_drive.log; test $$status -ne 0 \
		&& grep -qx 'MISS  output buffers that drive only their port: .*, also driving logic: $(PORT_DRIVE_SHARED)' \
			$(OWN)/bad/port_drive.log \
		&& test "$$(grep -c '^MISS' $(OWN)/bad/port_drive.log)" -eq 1
	$(OWN_DB) python3 scripts/break_netlist.py --netlist $(CHECKED)/6_final.v --swap-si 3 --output $(OWN)/bad/swap_si.v
	! $(OWN_DB) python3 scripts/scan_shift.py --netlist $(OWN)/bad/swap_si.v --out $(OWN)/bad/scan_shift
	python3 scripts/break_netlist.py --netlist $(CHECKED)/6_final.v --drop-reset u_query_in.query_tready --output $(OWN)/bad/drop_reset.v
	! python3 scripts/reset_x.py --netlist $(OWN)/bad/drop_reset.v --out $(OWN)/bad/reset_x

# The whole sign-off: the own scripts, their broken inputs and the views checks, then the
# command on 1.0 and on the ECO side by side. Each step runs even when an earlier one failed,
# and the recipe fails if any of them failed. RECORD=--record renews the ECO's rows of
# runs/signoff.csv, RECORD_BASE=--record those of 1.0.
SIGNOFF_ECO := signoff run signoff/sse_engine_eco1.toml

signoff: $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)
	@status=0; \
	$(MAKE) --no-print-directory -k -j 4 own own-bad views-check views-check-bad || status=1; \
	mkdir -p $(BUILD)/signoff_logs; \
	$(SIGNOFF) -j 7 $(RECORD_BASE) > $(BUILD)/signoff_logs/sse_engine.log 2>&1 & base=$$!; \
	$(SIGNOFF_ECO) -j 7 $(RECORD) > $(BUILD)/signoff_logs/sse_engine_eco1.log 2>&1; eco=$$?; \
	wait $$base; base=$$?; \
	for name in sse_engine sse_engine_eco1; do echo "== $$name"; tail -40 $(BUILD)/signoff_logs/$$name.log; done; \
	echo "own, bad cases and views check: $$status; sign-off 1.0: exit $$base; sign-off ECO 1: exit $$eco"; \
	test $$status -eq 0 && test $$base -eq 0 && test $$eco -eq 0

# continuous integration
# The function checks and the flow run side by side (4 and 8 threads).
SIGNOFF := signoff run signoff/sse_engine.toml
CI := build/ci

ci:
	$(MAKE) -j 3 ci-function ci-layout ci-dual

ci-function:
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	python3 scripts/grade_files.py --check
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 4 --out $(CI)/function

# The checks of the placed design run side by side once placement is done.
ci-layout: $(RESULTS)/3_4_detail_place.odb
	$(MAKE) --no-print-directory -j 4 ci-place-func ci-place-flow ci-floorplan ci-early

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so the
# shift-mode registers are checked here with the flow's constraints, which leave scan_en free.
ci-place-func ci-place-flow: ci-place-%:
	CHECK_DB=$(RESULTS)/3_4_detail_place.odb CHECK_SDC=constraints/$*.sdc openroad -no_init -threads 2 -exit \
		flow/place_checks.tcl > $(LOGS)/place_checks_$*.log 2>&1 || { tail -20 $(LOGS)/place_checks_$*.log; exit 1; }

ci-floorplan:
	CHECK_DB=$(RESULTS)/3_4_detail_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

ci-early:
	$(SIGNOFF) --early $(RESULTS)/3_4_detail_place.odb -j 8 --out $(CI)/early

# The derivative's sources and bench, and its constraints once the scan chains are stitched:
# on the synthesized netlist the scan ports drive nothing, so their bounds match no path.
# Detailed placement and the rest are left to make signoff-dual.
ci-dual:
	python3 scripts/dual_files.py --check
	$(SIGNOFF_DUAL) --only lock,design,bench -j 2 --out $(CI)/dual
	$(MAKE) --no-print-directory dual-scan_stitch
	$(SIGNOFF_DUAL) --early build/dual/flow/results/asap7/sse_engine/dual/3_2_scan_stitch.odb -j 4 --out $(CI)/dual_early

# The 900 MHz grade
# It builds in a tree of its own, build/g900/root, of links to the committed files with those of
# g900/ in their place. The flow's scripts then run unchanged on the grade's constraints and
# settings, and every result lands in build/g900.
G900_TREE := build/g900/root

g900-tree: FORCE
	scripts/grade_tree.sh g900 $(G900_TREE)

G900_MAKE := $(MAKE) --no-print-directory -C $(G900_TREE) FLOW_VARIANT=g900

g900-%: g900-tree
	$(G900_MAKE) $*

# The grade keeps 1.1's outline and pins, supply straps included, so its abstract must equal
# the pin table of 1.1's (run clean-3).
lef-check: $(CHECKED)/$(CELL).lef
	python3 scripts/lef_pins.py compare $< runs/lef_pins_1_1.txt

# The locked bench ties fabric_clk to 2.0037 core periods, so sign-off's runs never have both
# clocks at the grade's func periods. This own run holds the locked bench in a top that sets
# fabric_clk to 2.5 ns while core_clk runs at 1.111 ns; the broken input is the bench's own
# fabric period at 1.111 ns, which must miss on the period alone in every run.
grade-clocks:
	python3 scripts/grade_clocks.py --out build/g900/grade_clocks

grade-clocks-bad: grade-clocks
	! python3 scripts/grade_clocks.py --out build/g900/grade_clocks --reuse --fabric-ns 2.2261 \
		> build/g900/grade_clocks/bad.log 2>&1
	test "$$(grep -c '^MISS  test=[a-z_]*: fabric_clk ran at 2.226. ns, not 2.5000$$' build/g900/grade_clocks/bad.log)" -eq 10
	test "$$(grep -c '^MISS' build/g900/grade_clocks/bad.log)" -eq 10

# The grade's whole sign-off, from a clean checkout: the build and views, the own scripts with
# their broken inputs, both views checks and the pin check in the tree, then the command.
SIGNOFF_900 := signoff run signoff/sse_engine_900.toml

signoff-900: g900-tree
	python3 scripts/grade_files.py --check
	$(G900_MAKE) eco-final eco-views
	@status=0; \
	$(G900_MAKE) -k -j 4 own own-bad views-check views-check-bad lef-check || status=1; \
	$(MAKE) --no-print-directory grade-clocks-bad || status=1; \
	mkdir -p build/g900/signoff_logs; \
	$(SIGNOFF_900) -j 7 $(RECORD) > build/g900/signoff_logs/sse_engine_900.log 2>&1; result=$$?; \
	tail -40 build/g900/signoff_logs/sse_engine_900.log; \
	echo "own, bad cases, views, pin and clock checks: $$status; sign-off of the grade: exit $$result"; \
	test $$status -eq 0 && test $$result -eq 0

# The dual-stream derivative
# It builds like the grade, in build/dual/root, with the files of dual/ in place of the committed
# ones: the two-stream top, its bench shell, its outline and pins, and its flow settings.
DUAL_TREE := build/dual/root

dual-tree: FORCE
	python3 scripts/dual_files.py --check
	scripts/grade_tree.sh dual $(DUAL_TREE)

DUAL_MAKE := $(MAKE) --no-print-directory -C $(DUAL_TREE) FLOW_VARIANT=dual

dual-%: dual-tree
	$(DUAL_MAKE) $*

# IR-drop sources of the derivative's outline, from its power grid
dual-sources: dual-pdn
	SOURCES_DB=build/dual/flow/results/asap7/sse_engine/dual/2_4_pdn.odb SOURCES_OUT=signoff/sse_engine_dual_power_sources.toml \
		openroad -no_init -exit scripts/bump_sources.tcl

# The derivative's pins keep 1.1's sides, layers and order on its own outline. The broken input
# is its abstract with two west pins swapped.
pin-order: $(CHECKED)/$(CELL).lef
	python3 scripts/pin_order.py $< runs/lef_pins_1_1.txt --cell $(CELL)

pin-order-bad: $(CHECKED)/$(CELL).lef
	@mkdir -p $(OWN)/bad
	sed -e 's/query_tdata\[0\]/swapped_pin/g' -e 's/query_tdata\[1\]/query_tdata[0]/g' -e 's/swapped_pin/query_tdata[1]/g' \
		$< > $(OWN)/bad/swapped_pins.lef
	! python3 scripts/pin_order.py $(OWN)/bad/swapped_pins.lef runs/lef_pins_1_1.txt --cell $(CELL) > $(OWN)/bad/pin_order.log
	grep -q '^MISS  side W: order differs' $(OWN)/bad/pin_order.log
	test "$$(grep -c '^MISS' $(OWN)/bad/pin_order.log)" -eq 1

# The derivative's whole sign-off, from a clean checkout: the build and views, the own scripts
# with their broken inputs, both views checks and the pin check in the tree, then the command.
SIGNOFF_DUAL := signoff run signoff/sse_engine_dual.toml

signoff-dual: dual-tree
	$(DUAL_MAKE) gds views
	@status=0; \
	$(DUAL_MAKE) -k -j 4 own own-bad views-check views-check-bad pin-order pin-order-bad || status=1; \
	mkdir -p build/dual/signoff_logs; \
	$(SIGNOFF_DUAL) -j 7 $(RECORD) > build/dual/signoff_logs/sse_engine_dual.log 2>&1; result=$$?; \
	tail -40 build/dual/signoff_logs/sse_engine_dual.log; \
	echo "own, bad cases, views and pin checks: $$status; sign-off of the derivative: exit $$result"; \
	test $$status -eq 0 && test $$result -eq 0
