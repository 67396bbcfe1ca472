# ================================================================
#  Makefile  Flow stages and checks of nefta_pcu
# ================================================================

SHELL      := bash
FLOW_BUILD ?= build/flow
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))
export FLOW_BUILD RTL_FILES
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -threads 8 -exit

# The clock tree: clones (the default) builds it with the cloned gates of
# the fourth skew attempt (runs/clock_tree.rst, section 6); TREE=gates
# builds release 1.1's tree. The setting is part of every stage's command,
# so no stage is shared between the two
TREE ?= clones
ifeq ($(TREE),clones)
OPENROAD := env NEFTA_TREE=clones $(OPENROAD)
else ifneq ($(TREE),gates)
$(error TREE must be gates or clones)
endif
YOSYS    := yosys -c
STAGE    := flow/lib/stage.sh $(FLOW_BUILD)
SIGNOFF  := signoff run signoff/nefta_pcu.toml

BLOCK    := flow/nefta_pcu/setup.tcl
COMMON   := flow/lib/common.tcl $(BLOCK)
SDC      := constraints/nefta_pcu_func.sdc constraints/nefta_pcu_shift.sdc
PLACED   := $(FLOW_BUILD)/5_detail_place.odb
STITCHED := $(FLOW_BUILD)/4_2_scan_stitch.odb

.PHONY: synth floorplan scan global-place stitch place clock global-route detail-route route-eco route-eco-size final gds
.PHONY: ci ci-flow check-floorplan check-floorplan-fault early signoff-ci clean-flow

# ----------------------------------------------------------------
#  Stages
# ----------------------------------------------------------------

synth:
	@$(STAGE) 1_synth "$(RTL_FILES) flow/lib/synth.tcl $(BLOCK)" \
	  $(YOSYS) flow/lib/synth.tcl

floorplan: synth
	@$(STAGE) 2_floorplan "$(FLOW_BUILD)/1_synth.hash flow/lib/floorplan.tcl flow/nefta_pcu/floorplan.tcl $(COMMON) $(SDC)" \
	  $(OPENROAD) flow/lib/floorplan.tcl

scan: floorplan
	@$(STAGE) 3_scan_swap "$(FLOW_BUILD)/2_floorplan.hash flow/lib/scan_swap.tcl $(COMMON)" \
	  $(OPENROAD) flow/lib/scan_swap.tcl

global-place: scan
	@$(STAGE) 4_1_global_place "$(FLOW_BUILD)/3_scan_swap.hash flow/lib/global_place.tcl $(COMMON) $(SDC)" \
	  $(OPENROAD) flow/lib/global_place.tcl

stitch: global-place
	@$(STAGE) 4_2_scan_stitch "$(FLOW_BUILD)/4_1_global_place.hash flow/lib/scan_stitch.tcl $(COMMON)" \
	  $(OPENROAD) flow/lib/scan_stitch.tcl

place: stitch
	@$(STAGE) 5_detail_place "$(FLOW_BUILD)/4_2_scan_stitch.hash flow/lib/detail_place.tcl flow/nefta_pcu/eco.tcl $(COMMON) $(SDC)" \
	  $(OPENROAD) flow/lib/detail_place.tcl

clock: place
	@$(STAGE) 6_clock_tree "$(FLOW_BUILD)/5_detail_place.hash flow/lib/clock_tree.tcl flow/nefta_pcu/clock.tcl flow/nefta_pcu/clock_clones.tcl $(COMMON) $(SDC)" \
	  $(OPENROAD) flow/lib/clock_tree.tcl

ROUTE := flow/nefta_pcu/route.tcl $(COMMON) $(SDC)

global-route: clock
	@$(STAGE) 7_global_route "$(FLOW_BUILD)/6_clock_tree.hash flow/lib/global_route.tcl $(ROUTE)" \
	  $(OPENROAD) flow/lib/global_route.tcl

detail-route: global-route
	@$(STAGE) 8_detail_route "$(FLOW_BUILD)/7_global_route.hash flow/lib/detail_route.tcl $(ROUTE)" \
	  $(OPENROAD) flow/lib/detail_route.tcl

route-eco: detail-route
	@$(STAGE) 8_1_eco "$(FLOW_BUILD)/8_detail_route.hash flow/lib/route_eco.tcl flow/lib/parasitics.tcl flow/lib/extract.tcl flow/lib/eco_place.tcl $(ROUTE)" \
	  $(OPENROAD) flow/lib/route_eco.tcl

route-eco-size: route-eco
	@$(STAGE) 8_2_eco "$(FLOW_BUILD)/8_1_eco.hash flow/lib/route_eco_size.tcl flow/lib/parasitics.tcl flow/lib/extract.tcl flow/lib/eco_sizing.tcl flow/lib/eco_place.tcl $(ROUTE)" \
	  $(OPENROAD) flow/lib/route_eco_size.tcl

final: route-eco-size
	@$(STAGE) 9_final "$(FLOW_BUILD)/8_2_eco.hash flow/lib/final.tcl flow/lib/parasitics.tcl flow/lib/extract.tcl $(ROUTE)" \
	  $(OPENROAD) flow/lib/final.tcl

FINAL := $(FLOW_BUILD)/9_final

# The DEF is written anew whenever the final stage runs, and the GDS follows it
gds: final
	@$(MAKE) --no-print-directory $(FINAL).gds

$(FINAL).gds: $(FINAL).def
	flow/lib/stream_gds.sh $(FINAL).def $(FINAL).gds

# ----------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------

# The flow through global placement, held to its constraints, macros and supplies
ci-flow: stitch
	CHECK_DB=$(STITCHED) CHECK_MODE=func  $(OPENROAD) flow/lib/check_ci.tcl
	CHECK_DB=$(STITCHED) CHECK_MODE=shift $(OPENROAD) flow/lib/check_ci.tcl

check-floorplan: stitch
	CHECK_DB=$(STITCHED) $(OPENROAD) scripts/check_floorplan.tcl

# A database with one SRAM moved into the channel and turned must fail the check
check-floorplan-fault: stitch
	$(OPENROAD) scripts/make_floorplan_fault.tcl
	! CHECK_DB=$(FLOW_BUILD)/fault/bad_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

early: stitch
	$(SIGNOFF) --early $(STITCHED) --out build/signoff/early

signoff-ci:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci

ci: model-check signoff-ci ci-flow check-floorplan check-floorplan-fault check-resets early

clean-flow:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.hash $(FLOW_BUILD)/1_synth.v

# ----------------------------------------------------------------
#  Hand-off views
# ----------------------------------------------------------------

.PHONY: views check-views check-views-fault

VIEWS       ?= build/views
VIEWS_FAULT ?= build/views_fault
VIEW_RULES  := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
VIEW_FROM   := VIEW_DB=$(FINAL).odb

# The views and their checks have their own OpenROAD command, because a
# change to OPENROAD changes every stage's stamp and reruns the flow
VIEW_OPENROAD ?= $(OPENROAD)
VIEW_WRITE    := $(VIEW_OPENROAD) flow/lib/views.tcl
VIEW_CHECK    := $(VIEW_OPENROAD) scripts/read_views.tcl

# Each corner is extracted and modelled in sessions of its own
views: final gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(FINAL).gds $(VIEWS)/nefta_pcu.gds
	VIEW_KIND=lef $(VIEW_FROM) VIEW_OUT=$(VIEWS)/nefta_pcu.lef $(VIEW_WRITE)
	VIEW_KIND=netlist $(VIEW_FROM) VIEW_OUT=$(VIEWS)/nefta_pcu.v $(VIEW_WRITE)
	VIEW_KIND=spef VIEW_CORNER=slow VIEW_RULES=$(VIEW_RULES) $(VIEW_FROM) VIEW_OUT=$(VIEWS)/nefta_pcu_slow.spef $(VIEW_WRITE)
	VIEW_KIND=spef VIEW_CORNER=fast VIEW_RULES=$(VIEW_RULES) $(VIEW_FROM) VIEW_OUT=$(VIEWS)/nefta_pcu_fast.spef $(VIEW_WRITE)
	VIEW_KIND=liberty VIEW_CORNER=slow VIEW_SPEF=$(VIEWS)/nefta_pcu_slow.spef $(VIEW_FROM) VIEW_OUT=$(VIEWS)/nefta_pcu_slow.lib $(VIEW_WRITE)
	VIEW_KIND=liberty VIEW_CORNER=fast VIEW_SPEF=$(VIEWS)/nefta_pcu_fast.spef $(VIEW_FROM) VIEW_OUT=$(VIEWS)/nefta_pcu_fast.lib $(VIEW_WRITE)
	cp constraints/nefta_pcu_func.sdc constraints/nefta_pcu_shift.sdc $(VIEWS)
	scripts/views_manifest.sh $(VIEWS) nefta_pcu.gds=$(FINAL).gds nefta_pcu.lef=$(FINAL).odb \
	  nefta_pcu.v=$(FINAL).odb nefta_pcu_power.v=$(FINAL).odb \
	  nefta_pcu_slow.spef=$(FINAL).odb,$(VIEW_RULES) nefta_pcu_fast.spef=$(FINAL).odb,$(VIEW_RULES) \
	  nefta_pcu_slow.lib=$(FINAL).odb,$(VIEWS)/nefta_pcu_slow.spef,constraints/nefta_pcu_func.sdc \
	  nefta_pcu_fast.lib=$(FINAL).odb,$(VIEWS)/nefta_pcu_fast.spef,constraints/nefta_pcu_func.sdc \
	  nefta_pcu_func.sdc=constraints/nefta_pcu_func.sdc nefta_pcu_shift.sdc=constraints/nefta_pcu_shift.sdc

check-views: views
	CHECK_VIEWS=$(VIEWS) $(VIEW_CHECK)
	CHECK_VIEWS=$(VIEWS) CHECK_CORNER=slow CHECK_MODE=func $(VIEW_CHECK)
	CHECK_VIEWS=$(VIEWS) CHECK_CORNER=slow CHECK_MODE=shift $(VIEW_CHECK)
	CHECK_VIEWS=$(VIEWS) CHECK_CORNER=fast CHECK_MODE=func $(VIEW_CHECK)
	CHECK_VIEWS=$(VIEWS) CHECK_CORNER=fast CHECK_MODE=shift $(VIEW_CHECK)
	CHECK_VIEWS=$(VIEWS) $(YOSYS) scripts/read_views_netlists.tcl

# A LEF without one pin, a slow SPEF without its first net, a functional
# SDC naming a port that does not exist and a power netlist with one cell
# off VDD must fail. The copies hold hard links, so each damaged file is
# removed before it is written anew.
check-views-fault: views
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)
	cp -al $(VIEWS) $(VIEWS_FAULT)/lef
	rm $(VIEWS_FAULT)/lef/nefta_pcu.lef
	sed '/^  PIN pix_out_valid$$/,/^  END pix_out_valid$$/d' $(VIEWS)/nefta_pcu.lef > $(VIEWS_FAULT)/lef/nefta_pcu.lef
	! CHECK_VIEWS=$(VIEWS_FAULT)/lef $(VIEW_CHECK) > $(VIEWS_FAULT)/lef.log 2>&1
	grep '^FAIL block: pin pix_out_valid is output in nefta_pcu_slow.lib and missing in nefta_pcu.lef$$' $(VIEWS_FAULT)/lef.log
	cp -al $(VIEWS) $(VIEWS_FAULT)/timing
	rm $(VIEWS_FAULT)/timing/nefta_pcu_slow.spef $(VIEWS_FAULT)/timing/nefta_pcu_func.sdc
	awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
	  $(VIEWS)/nefta_pcu_slow.spef > $(VIEWS_FAULT)/timing/nefta_pcu_slow.spef
	sed 's/pix_out_ready}/pix_out_rdy}/' $(VIEWS)/nefta_pcu_func.sdc > $(VIEWS_FAULT)/timing/nefta_pcu_func.sdc
	! CHECK_VIEWS=$(VIEWS_FAULT)/timing CHECK_CORNER=slow CHECK_MODE=func $(VIEW_CHECK) > $(VIEWS_FAULT)/timing.log 2>&1
	grep '^FAIL slow func: nefta_pcu_slow.spef leaves drivers with loads unannotated: 1, first' $(VIEWS_FAULT)/timing.log
	grep "^FAIL slow func: \[WARNING STA-0366\] port 'pix_out_rdy' not found" $(VIEWS_FAULT)/timing.log
	cp -al $(VIEWS) $(VIEWS_FAULT)/power
	rm $(VIEWS_FAULT)/power/nefta_pcu_power.v
	sed '0,/\.VDD(VDD)/s//.VDD()/' $(VIEWS)/nefta_pcu_power.v > $(VIEWS_FAULT)/power/nefta_pcu_power.v
	! CHECK_VIEWS=$(VIEWS_FAULT)/power $(YOSYS) scripts/read_views_netlists.tcl > $(VIEWS_FAULT)/power.log 2>&1
	grep '^ERROR: Assertion failed: selection is not empty: c:\* @powered %d' $(VIEWS_FAULT)/power.log

# ----------------------------------------------------------------
#  Model, bench and project checks
# ----------------------------------------------------------------

.PHONY: model-check bench check-resets check-resets-fault stage-table stage-table-fault picture picture-final picture-routed
.PHONY: zone-detour pin-table
.PHONY: scan-shift scan-shift-fault fourstate fourstate-fault check-topmetal2 check-topmetal2-fault

model-check:
	python3 model/selftest.py
	python3 model/sweeps.py

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

check-resets: stitch
	CHECK_DB=$(STITCHED) $(OPENROAD) scripts/check_reset_domains.tcl

# The write register's flops on hresetn must fail the check
check-resets-fault: stitch
	$(OPENROAD) scripts/make_reset_fault.tcl
	! CHECK_DB=$(FLOW_BUILD)/fault/bad_reset.odb $(OPENROAD) scripts/check_reset_domains.tcl

stage-table: place
	STAGE_DB=$(PLACED) STAGE_TABLE=$(FLOW_BUILD)/reports/stage_table.txt $(OPENROAD) scripts/stage_table.tcl

picture: place
	PICTURE_DB=$(PLACED) PICTURE_BOXES=$(FLOW_BUILD)/reports/placed_boxes.txt $(OPENROAD) scripts/dump_placement.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(FLOW_BUILD)/reports/placed_boxes.txt \
	  -rd png=$(FLOW_BUILD)/reports/placed.png

# Routed length of the zone unit's nets on the tree database
zone-detour: clock
	DETOUR_DB=$(FLOW_BUILD)/6_clock_tree.odb DETOUR_OUT=$(FLOW_BUILD)/reports/zone_detour $(OPENROAD) scripts/zone_detour.tcl

# The released block by unit, without wires or supply straps
picture-final: final
	PICTURE_DB=$(FINAL).odb PICTURE_BOXES=$(FLOW_BUILD)/reports/final_boxes.txt $(OPENROAD) scripts/dump_placement.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(FLOW_BUILD)/reports/final_boxes.txt \
	  -rd png=$(FLOW_BUILD)/reports/final.png -rd width=900

picture-routed: gds
	mkdir -p $(FLOW_BUILD)/reports
	klayout -zz -r scripts/gds_picture.py -rd gds=$(FINAL).gds -rd png=$(FLOW_BUILD)/reports/routed.png -rd width=900

# The pin table of the integration notes is pasted from this report
pin-table: final
	PIN_DB=$(FINAL).odb PIN_TABLE=$(FLOW_BUILD)/reports/pin_table.rst $(OPENROAD) scripts/pin_table.tcl

# ----------------------------------------------------------------
#  Scan shift and four-state simulations
# ----------------------------------------------------------------

SCAN_DB ?= $(STITCHED)

scan-shift: stitch
	tclsh scripts/scan_shift/scan_shift.tcl -db $(SCAN_DB) -out build/scan

# A copy whose chain 3 loops on its first flop must fail trace and shift
scan-shift-fault: scan-shift
	tclsh scripts/scan_shift/make_chain_fault.tcl -netlist build/scan/nefta_pcu_scan.v -kind loop -chain 3 \
	  -out build/scan/fault/nefta_pcu_loop.v
	! tclsh scripts/scan_shift/scan_shift.tcl -netlist build/scan/fault/nefta_pcu_loop.v -out build/scan/fault
	grep -q '^chain 3: .* wrong' build/scan/fault/shift.log

fourstate:
	tclsh scripts/fourstate/fourstate.tcl

# A copy of the beat pipe without the reset of its output valid must fail
fourstate-fault:
	tclsh scripts/fourstate/make_reset_fault.tcl -file rtl/nefta_beat_pipe.sv -register head_valid_q \
	  -out build/fourstate/fault/nefta_beat_pipe.sv
	! tclsh scripts/fourstate/fourstate.tcl -swap rtl/nefta_beat_pipe.sv=build/fourstate/fault/nefta_beat_pipe.sv \
	  -out build/fourstate/fault
	grep -q 'pix_out_valid is x' build/fourstate/fault/fourstate.log

# With the pixel period doubled every stage keeps far over 2.5 ns, which must fail
stage-table-fault: place
	sed 's/^set pixel_period  7.27/set pixel_period  14.54/' constraints/nefta_pcu_func.sdc > $(FLOW_BUILD)/fault/slow_clock.sdc
	! STAGE_SDC=$(FLOW_BUILD)/fault/slow_clock.sdc STAGE_DB=$(PLACED) STAGE_TABLE=$(FLOW_BUILD)/fault/stage_table.txt \
	  $(OPENROAD) scripts/stage_table.tcl

# ----------------------------------------------------------------
#  Layout checks
# ----------------------------------------------------------------

PYTHON_EXE ?= python3

check-topmetal2: gds
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FINAL).gds

# A copy with one TopMetal2 square in the top cell must fail the check
check-topmetal2-fault: gds
	mkdir -p $(FLOW_BUILD)/fault
	$(PYTHON_EXE) scripts/make_topmetal2_fault.py $(FINAL).gds $(FLOW_BUILD)/fault/topmetal2.gds
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FLOW_BUILD)/fault/topmetal2.gds > $(FLOW_BUILD)/fault/topmetal2.log; test $$? -eq 1
	grep '^  134/0 held by cell nefta_pcu: 1$$' $(FLOW_BUILD)/fault/topmetal2.log

# ----------------------------------------------------------------
#  Routed design
# ----------------------------------------------------------------

.PHONY: scan-shift-routed stage-table-routed clock-depth clock-report clock-report-fault outline ir-sources check-ir-sources check-ir-sources-fault signoff drc-extra

scan-shift-routed: final
	tclsh scripts/scan_shift/scan_shift.tcl -db $(FINAL).odb -renames $(FLOW_BUILD)/reports/9_final.renamed.txt \
	  -out build/scan/routed

stage-table-routed: final
	STAGE_DB=$(FINAL).odb STAGE_SPEF=$(FINAL).slow.spef STAGE_TABLE=$(FLOW_BUILD)/reports/stage_table_routed.txt \
	  $(OPENROAD) scripts/stage_table.tcl

CLOCK_FLAGS := CLOCK_DB=$(FINAL).odb CLOCK_SPEF_SLOW=$(FINAL).slow.spef CLOCK_SPEF_FAST=$(FINAL).fast.spef

clock-report: final
	$(CLOCK_FLAGS) CLOCK_REPORT=$(FLOW_BUILD)/reports/clock_report.txt $(OPENROAD) scripts/clock_report.tcl

# Depth, arrival, unit and gate of every pclk register, on the final
# database, or on the tree's with DEPTH_STAGE=6_clock_tree
DEPTH_STAGE ?= 9_final
clock-depth:
	DEPTH_DB=$(FLOW_BUILD)/$(DEPTH_STAGE).odb DEPTH_OUT=$(FLOW_BUILD)/reports/clock_depth_$(DEPTH_STAGE) \
	  $(if $(filter 9_final,$(DEPTH_STAGE)),DEPTH_SPEF=$(FINAL).slow.spef) $(OPENROAD) scripts/clock_tree_depth.tcl

# A clock-path slew limit of 10 ps must fail the report at the tree pins
clock-report-fault: final
	mkdir -p $(FLOW_BUILD)/fault
	{ cat constraints/nefta_pcu_func.sdc; echo 'set_max_transition 0.010 -clock_path [all_clocks]'; } \
	  > $(FLOW_BUILD)/fault/clock_slew.sdc
	! $(CLOCK_FLAGS) CLOCK_SDC_FUNC=$(FLOW_BUILD)/fault/clock_slew.sdc \
	  CLOCK_REPORT=$(FLOW_BUILD)/fault/clock_report.txt $(OPENROAD) scripts/clock_report.tcl
	grep -q "^FAIL func slow pclk: .* clock-path slew limit of 0.010 ns" $(FLOW_BUILD)/fault/clock_report.txt

outline: final
	OUTLINE_DB=$(FINAL).odb OUTLINE_REPORT=$(FLOW_BUILD)/reports/outline.txt $(OPENROAD) scripts/outline.tcl

# ----------------------------------------------------------------
#  Sign-off
# ----------------------------------------------------------------

OWN_CHECKS := check-ir-sources scan-shift-routed fourstate stage-table-routed clock-report outline check-topmetal2

# Every own check runs even when another fails. A failed check must stand
# in signoff/pending under its target's name, as must every miss of the
# sign-off command, whose verdict is then OPEN rather than FAIL.
signoff: gds
	@mkdir -p build/signoff/own
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > build/signoff/own/$$check.log 2>&1; then \
	    echo "own check $$check: pass"; \
	  else \
	    echo "own check $$check: FAIL, log in build/signoff/own/$$check.log"; failed="$$failed $$check"; \
	  fi; \
	done; \
	$(SIGNOFF) -j 8 --out build/signoff/full; verdict=$$?; \
	for check in $$failed; do \
	  grep -q "^$$check " signoff/pending 2>/dev/null || { echo "own check $$check failed and is not pending"; verdict=1; }; \
	done; \
	exit $$verdict

# The kit's extra DRC rules, left out of the sign-off configuration as at a
# release over 10,000 cells, run once on the release GDS
drc-extra: gds
	signoff run signoff/nefta_pcu_drc_extra.toml --only drc -j 8 --out build/signoff/drc_extra

# Feed points of the IR check, committed as signoff/nefta_pcu.power.toml
ir-sources: floorplan
	SOURCES_DB=$(FLOW_BUILD)/2_floorplan.odb SOURCES_TOML=signoff/nefta_pcu.power.toml \
	  $(OPENROAD) scripts/ir_sources.tcl

# The committed feed points must be those of the floorplan just built
check-ir-sources: floorplan
	SOURCES_DB=$(FLOW_BUILD)/2_floorplan.odb SOURCES_TOML=$(FLOW_BUILD)/reports/power_sources.toml \
	  $(OPENROAD) scripts/ir_sources.tcl
	cmp $(FLOW_BUILD)/reports/power_sources.toml signoff/nefta_pcu.power.toml

# A committed copy with one feed point moved must fail the comparison
check-ir-sources-fault: check-ir-sources
	mkdir -p $(FLOW_BUILD)/fault
	sed '0,/TopMetal1", [0-9.]*, 61.340/s//TopMetal1", 1.000, 61.340/' signoff/nefta_pcu.power.toml > $(FLOW_BUILD)/fault/power.toml
	! cmp -s $(FLOW_BUILD)/reports/power_sources.toml $(FLOW_BUILD)/fault/power.toml

# ----------------------------------------------------------------
#  Clone variant
# ----------------------------------------------------------------

.PHONY: variant-rtl stage-table-variant stage-table-tree stage-table-clones stage-table-clones-fault

VARIANT_PATCH := variant/clones_merged.patch
VARIANT_DIR   := build/variant
VARIANT_BUILD := build/flow_variant
VARIANT_FILES := $(patsubst rtl/%,$(VARIANT_DIR)/rtl/%,$(sort $(wildcard rtl/*.sv)))
VARIANT_STAGE ?= final

variant_db.place := 5_detail_place
variant_db.clock := 6_clock_tree
variant_db.final := 9_final
VARIANT_DB       := $(VARIANT_BUILD)/$(variant_db.$(VARIANT_STAGE))

# Fuzz 0, so that a hunk whose context moved fails instead of landing elsewhere
variant-rtl:
	rm -rf $(VARIANT_DIR)/rtl
	mkdir -p $(VARIANT_DIR)/rtl
	cp rtl/*.sv $(VARIANT_DIR)/rtl
	patch -d $(VARIANT_DIR) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -r - < $(VARIANT_PATCH)

# The placed database and the tree's are read with placement estimates,
# the routed one with its SPEF
stage-table-variant: variant-rtl
	@test -n "$(variant_db.$(VARIANT_STAGE))" || { echo "VARIANT_STAGE must be place, clock or final"; exit 1; }
	$(MAKE) --no-print-directory FLOW_BUILD=$(VARIANT_BUILD) RTL_FILES="$(VARIANT_FILES)" $(VARIANT_STAGE)
	mkdir -p $(VARIANT_BUILD)/reports
	FLOW_BUILD=$(VARIANT_BUILD) STAGE_DB=$(VARIANT_DB).odb STAGE_FLOW=$(variant_db.$(VARIANT_STAGE)) \
	  $(if $(filter final,$(VARIANT_STAGE)),STAGE_SPEF=$(VARIANT_DB).slow.spef) \
	  $(if $(filter clock,$(VARIANT_STAGE)),STAGE_TREE=1) \
	  STAGE_TABLE=$(VARIANT_BUILD)/reports/stage_table_routed.txt $(OPENROAD) scripts/stage_table.tcl

# The same stage table on the released flow's tree database
stage-table-tree: clock
	STAGE_DB=$(FLOW_BUILD)/6_clock_tree.odb STAGE_FLOW=6_clock_tree STAGE_TREE=1 \
	  STAGE_TABLE=$(FLOW_BUILD)/reports/stage_table_tree.txt $(OPENROAD) scripts/stage_table.tcl

CLONES_AFTER  ?= build/flow/reports/stage_table_routed.txt
CLONES_BEFORE ?= $(VARIANT_BUILD)/reports/stage_table_routed.txt
CLONES_TABLE  ?= $(VARIANT_BUILD)/reports/stage_table_clones.txt

stage-table-clones:
	python3 scripts/stage_table_clones.py $(CLONES_AFTER) $(CLONES_BEFORE) $(CLONES_TABLE)

# A before table that lost the row of lane 1's merged knee set must fail
stage-table-clones-fault:
	mkdir -p $(VARIANT_BUILD)/fault
	grep -v '^u_lane1\.knee_q ' $(CLONES_BEFORE) > $(VARIANT_BUILD)/fault/stage_table_routed.txt
	test $$(wc -l < $(VARIANT_BUILD)/fault/stage_table_routed.txt) -eq $$(( $$(wc -l < $(CLONES_BEFORE)) - 1 ))
	! python3 scripts/stage_table_clones.py $(CLONES_AFTER) $(VARIANT_BUILD)/fault/stage_table_routed.txt \
	  $(VARIANT_BUILD)/fault/stage_table_clones.txt 2> $(VARIANT_BUILD)/fault/stage_table_clones.log
	grep -q 'no merged register in place of u_lane1.u_gain_r.knee_q' $(VARIANT_BUILD)/fault/stage_table_clones.log
