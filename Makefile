# sse_engine implementation flow

ifndef FLOW_HOME
$(error FLOW_HOME must name the ORFS flow directory)
endif

BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
ASAP7_USE_VT ?= LVT RVT SLVT
NUM_CORES := 8

RESULTS := $(BUILD)/results/asap7/sse_engine/base
REPORTS := $(BUILD)/reports/asap7/sse_engine/base
LOGS := $(BUILD)/logs/asap7/sse_engine/base
STAMPS := $(BUILD)/stamps

.PHONY: ci ci-function ci-layout ci-place-func ci-place-flow ci-floorplan ci-early all synth floorplan scan_insert tapcell pdn global_place scan_stitch resize detail_place place \
        report cts global_route detail_route route eco finish gds image check own own-bad signoff sources views views-check clean FORCE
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
	DONT_USE_CELLS="$(DONT_USE)"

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

$(eval $(call stage,floorplan,$(RESULTS)/2_1_floorplan.odb,synth,$(RESULTS)/1_2_yosys.v,$(PHYSICAL) flow/pins.tcl))
$(eval $(call stage,scan_insert,$(RESULTS)/2_2_scan.odb,floorplan,$(RESULTS)/2_1_floorplan.odb,$(PHYSICAL)))
$(eval $(call stage,tapcell,$(RESULTS)/2_3_tapcell.odb,scan_insert,$(RESULTS)/2_2_scan.odb,$(PHYSICAL)))
$(eval $(call stage,pdn,$(RESULTS)/2_4_pdn.odb,tapcell,$(RESULTS)/2_3_tapcell.odb,$(PHYSICAL) flow/bumps.tcl))
$(eval $(call stage,global_place,$(RESULTS)/3_1_global_place.odb,pdn,$(RESULTS)/2_4_pdn.odb,$(TIMED) flow/pins.tcl flow/port_buffers.tcl))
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
VIEWS := $(RESULTS)/sse_engine.lef $(RESULTS)/6_final_func.sdc $(RESULTS)/6_final_shift.sdc \
	$(RESULTS)/sse_engine_ss.lib $(RESULTS)/sse_engine_tt.lib $(RESULTS)/sse_engine_ff.lib

$(RESULTS)/6_final_func.sdc $(RESULTS)/6_final_shift.sdc: $(RESULTS)/6_final_%.sdc: $(RESULTS)/6_final.odb flow/views.tcl constraints/%.sdc
	RESULTS_DIR=$(RESULTS) VIEW_MODE=$* $(OPENROAD) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 \
		|| { tail -20 $(LOGS)/views_$*.log; exit 1; }

$(RESULTS)/sse_engine_ff.lib: $(RESULTS)/6_final.odb flow/views.tcl constraints/func.sdc
	RESULTS_DIR=$(RESULTS) VIEW_CORNER=ff $(OPENROAD) flow/views.tcl > $(LOGS)/views_ff.log 2>&1 \
		|| { tail -20 $(LOGS)/views_ff.log; exit 1; }

$(RESULTS)/sse_engine_tt.lib: $(RESULTS)/6_final.odb flow/views.tcl constraints/func.sdc
	RESULTS_DIR=$(RESULTS) VIEW_CORNER=tt $(OPENROAD) flow/views.tcl > $(LOGS)/views_tt.log 2>&1 \
		|| { tail -20 $(LOGS)/views_tt.log; exit 1; }

$(RESULTS)/sse_engine_ss.lib $(RESULTS)/sse_engine.lef &: $(RESULTS)/6_final.odb flow/views.tcl constraints/func.sdc
	RESULTS_DIR=$(RESULTS) VIEW_CORNER=ss $(OPENROAD) flow/views.tcl > $(LOGS)/views_ss.log 2>&1 \
		|| { tail -20 $(LOGS)/views_ss.log; exit 1; }

views: $(VIEWS) $(RESULTS)/6_final.gds $(RESULTS)/6_final.odb

# the views against the routed block, with a last line that says PASS or FAIL
views-check: $(VIEWS)
	RESULTS_DIR=$(RESULTS) CHECK_OUT=$(BUILD)/views_check CHECK_THREADS=4 openroad -no_init -exit \
		scripts/check_views.tcl > $(LOGS)/views_check.log 2>&1 \
		|| { grep -E '^(MISS|ERROR)' $(LOGS)/views_check.log; tail -1 $(LOGS)/views_check.log; exit 1; }
	@tail -1 $(LOGS)/views_check.log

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
	$(PYTHON_EXE) flow/image.py --units --title "sse_engine floorplan" $(BUILD)/floorplan.boxes $@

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

own: $(STAMPS)/finish
	@mkdir -p $(OWN)
	@rm -f $(OWN)/summary.txt
	@for item in $(OWN_STA); do \
		script=$${item%%:*}; corner=$${item##*:}; \
		STA_CORNER=$$corner STA_OUT=$(OWN) openroad -no_init -threads 4 -exit scripts/$$script.tcl \
			> $(OWN)/$${script}_$$corner.log 2>&1; \
		echo "$$script $$corner: exit $$? | $$(tail -1 $(OWN)/$${script}_$$corner.log)" >> $(OWN)/summary.txt; \
	done
	@CHECK_DB=$(RESULTS)/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl > $(OWN)/check_floorplan.log 2>&1; \
		echo "check_floorplan: exit $$? | $$(tail -1 $(OWN)/check_floorplan.log)" >> $(OWN)/summary.txt
	@HOLD_DB=$(RESULTS)/6_final.odb HOLD_OUT=$(OWN)/hold_buffers.txt openroad -no_init -threads 4 -exit \
		scripts/hold_buffers.tcl > $(OWN)/hold_buffers.log 2>&1; \
		echo "hold_buffers: exit $$? | $$(tail -1 $(OWN)/hold_buffers.log)" >> $(OWN)/summary.txt
	@for script in scan_shift reset_x; do \
		python3 scripts/$$script.py --out $(OWN)/$$script > $(OWN)/$$script.log 2>&1; \
		echo "$$script: exit $$? | $$(tail -1 $(OWN)/$$script.log)" >> $(OWN)/summary.txt; \
	done
	@cat $(OWN)/summary.txt
	@! grep -v ': exit 0 |' $(OWN)/summary.txt > /dev/null

# the own scripts on broken inputs, where each must fail
own-bad: $(STAMPS)/finish
	scripts/bad_cases.sh
	@mkdir -p $(OWN)/bad
	python3 scripts/break_netlist.py --swap-si 3 --output $(OWN)/bad/swap_si.v
	! python3 scripts/scan_shift.py --netlist $(OWN)/bad/swap_si.v --out $(OWN)/bad/scan_shift
	python3 scripts/break_netlist.py --drop-reset u_query_in.query_tready --output $(OWN)/bad/drop_reset.v
	! python3 scripts/reset_x.py --netlist $(OWN)/bad/drop_reset.v --out $(OWN)/bad/reset_x

# the whole sign-off of the routed design, after the own scripts, their broken inputs and the
# views check; RECORD=--record renews
# runs/signoff.csv after a change that moves its figures
signoff: $(RESULTS)/6_final.gds $(VIEWS)
	-$(MAKE) --no-print-directory -k -j 3 own own-bad views-check
	$(SIGNOFF) -j 8 $(RECORD)

# continuous integration
# The function checks and the flow run side by side (4 and 8 threads).
SIGNOFF := signoff run signoff/sse_engine.toml
CI := build/ci

ci:
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	python3 model/test_model.py
	python3 model/gen_cases.py --check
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
