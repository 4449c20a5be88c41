# The base revision builds in build/flow from design.json. The revision with
# ECC allowance (REVISION=ecc) builds in build/ecc/flow from the patched
# sources that ecc-src writes, on the same outline and floorplan scripts.
REVISION ?= base
ifeq ($(REVISION),base)
FLOW_DIR := build/flow
FLOW_DESIGN_JSON := design.json
FLOW_PLACES_REFERENCE :=
else
FLOW_DIR := build/$(REVISION)/flow
FLOW_DESIGN_JSON := build/$(REVISION)/design.json
FLOW_PLACES_REFERENCE := build/flow/reports/places.txt
endif
# Metal revisions (REVISION=metal1 of the base, ecc_metal1 of the revision
# with ECC allowance) are made from that revision's final layout by a
# metal-only change (eco/metal1/*.eco) on its spare cells; their synthesis
# of the patched RTL serves the equivalence check.
FLOW_METAL :=
ifeq ($(REVISION),metal1)
FLOW_METAL := metal1
FLOW_METAL_FROM := base
FLOW_METAL_FROM_DIR := build/flow
endif
ifeq ($(REVISION),ecc_metal1)
FLOW_METAL := metal1
FLOW_METAL_FROM := ecc
FLOW_METAL_FROM_DIR := build/ecc/flow
endif
FLOW_METAL_ECO := eco/$(FLOW_METAL)/$(FLOW_METAL_FROM).eco
# M6, M7 and their vias stay as the start layout has them
FLOW_METAL_LAYERS := M2-M5
FLOW_METAL_PASSES := 4
FLOW_ORFS := $(FLOW_DIR)/orfs
FLOW_ORFS_RESULTS := $(FLOW_ORFS)/results/asap7/derbylite_ra/base
FLOW_SCRIPTS := flow/scripts
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

# synthesis
# The platform sets DONT_USE_CELLS with '=', so the list goes on make's
# command line. DFFHQx4 has no scan twin.
FLOW_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN_JSON)"))["files"]))' 2>/dev/null)

# floorplan
# The outline was sized at the RTL freeze from the base's 51%, and the
# revision with ECC allowance was set at 52% on the same core, so these
# settings stay and the outline does not follow from them. The floorplan
# check holds each revision's utilization in that outline to the
# specification's figure since the counter change, 52% and 54%.
ifeq ($(if $(FLOW_METAL),$(FLOW_METAL_FROM),$(REVISION)),base)
FLOW_UTILIZATION := 51
FLOW_CHECK_UTILIZATION := 52
else
FLOW_UTILIZATION := 52
FLOW_CHECK_UTILIZATION := 54
endif
FLOW_ASPECT_RATIO := 5
# The outline is frozen at the RTL freeze (e9a09dd): core 70.47 x 352.08 um,
# die 74.79 x 356.40 um, as run 009 sized it from 51% utilization.
FLOW_CORE_SIZE := 70.47 352.08

# placement
FLOW_PLACE_DENSITY := 0.65

FLOW_ENV := FLOW_DIR=$(abspath $(FLOW_DIR)) PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	CORE_UTILIZATION=$(FLOW_UTILIZATION) CORE_ASPECT_RATIO=$(FLOW_ASPECT_RATIO) CORE_SIZE='$(FLOW_CORE_SIZE)' \
	PLACE_DENSITY=$(FLOW_PLACE_DENSITY)
FLOW_OPENROAD := $(FLOW_ENV) $(OPENROAD) -no_init -exit -threads 8
# Both revisions hold the spare cells of one plan, flow/spare_cells.txt,
# which the check writes from a layout as CHECK_SPARE_OUT (make spare-plan).
FLOW_SPARE_PLAN := flow/spare_cells.txt
FLOW_CHECK_ENV := CHECK_UTILIZATION=$(FLOW_CHECK_UTILIZATION) CHECK_SIZING=$(FLOW_UTILIZATION) CHECK_PLACES_OUT=$(FLOW_DIR)/reports/places.txt \
	CHECK_PLACES_REFERENCE=$(FLOW_PLACES_REFERENCE) CHECK_SPARE_PLAN=$(FLOW_SPARE_PLAN) CHECK_SPARE_OUT=$(FLOW_DIR)/reports/spare_cells.txt
ifneq ($(FLOW_METAL),)
FLOW_CHECK_ENV += CHECK_SPARE_USED=$(FLOW_DIR)/reports/metal_spares.txt
endif

FLOW_COMMON := $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/report.tcl flow/sdc/derbylite_ra.func.sdc flow/sdc/derbylite_ra.flow.sdc

.PHONY: synth floorplan place-global place cts route-global route eco final views ci-flow check-floorplan check-floorplan-final check-floorplan-bad check-places-bad check-spare-bad spare-plan spare-leakage flow-clean FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place-global: $(FLOW_DIR)/3_place_global.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route-global: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_5_eco.odb
final: $(FLOW_DIR)/6_final.gds

# Each stage reruns when the content of its inputs changes, not their dates:
# a stamp holds the md5 of its settings, its files and the stamp before it,
# and is rewritten only when that sum changes.
# $(1) stamp, $(2) settings, $(3) files, $(4) stamp of the stage before
define flow_stamp
$(FLOW_DIR)/$(1).md5: $(4) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(2)'; md5sum $(3) $(4); } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call flow_stamp,1_synth,$(FLOW_SYNTH_DONT_USE),$(FLOW_RTL) flow/config.mk $(FLOW_SCRIPTS)/synth_keep.tcl,))
$(eval $(call flow_stamp,2_floorplan,$(FLOW_UTILIZATION) $(FLOW_ASPECT_RATIO) $(FLOW_CORE_SIZE),$(FLOW_COMMON) $(addprefix $(FLOW_SCRIPTS)/,floorplan.tcl scan_swap.tcl macro_place.tcl pins.tcl taps.tcl sync_place.tcl spare_cells.tcl spare_plan.py pdn.tcl),$(FLOW_DIR)/1_synth.md5))
$(eval $(call flow_stamp,3_place_global,$(FLOW_PLACE_DENSITY),$(FLOW_COMMON) $(addprefix $(FLOW_SCRIPTS)/,global_place.tcl scan_stitch.tcl fanout_tree.tcl),$(FLOW_DIR)/2_floorplan.md5))
$(eval $(call flow_stamp,3_place,,$(FLOW_COMMON) $(FLOW_SCRIPTS)/detail_place.tcl,$(FLOW_DIR)/3_place_global.md5))
$(eval $(call flow_stamp,4_cts,,$(FLOW_COMMON) $(FLOW_SCRIPTS)/clock_tree.tcl $(FLOW_SCRIPTS)/clock_slew.tcl $(FLOW_SCRIPTS)/clock_split.tcl $(FLOW_SCRIPTS)/hold_mend.tcl,$(FLOW_DIR)/3_place.md5))
$(eval $(call flow_stamp,5_1_grt,,$(FLOW_COMMON) $(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SCRIPTS)/hold_mend.tcl $(FLOW_SCRIPTS)/clock_slew.tcl,$(FLOW_DIR)/4_cts.md5))
$(eval $(call flow_stamp,5_2_route,,$(FLOW_COMMON) $(FLOW_SCRIPTS)/detail_route.tcl,$(FLOW_DIR)/5_1_grt.md5))
$(eval $(call flow_stamp,5_3_eco,$(FLOW_ECO_ALL_WIRES),$(FLOW_COMMON) $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/hold_mend.tcl $(FLOW_SCRIPTS)/clock_slew.tcl $(FLOW_SCRIPTS)/clock_split.tcl,$(FLOW_DIR)/5_2_route.md5))
$(eval $(call flow_stamp,5_4_eco,$(FLOW_ECO_ALL_WIRES),$(FLOW_COMMON) $(FLOW_SCRIPTS)/eco_repair.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/useful_skew.tcl $(FLOW_SCRIPTS)/hold_mend.tcl $(FLOW_SCRIPTS)/clock_slew.tcl $(FLOW_SCRIPTS)/clock_split.tcl,$(FLOW_DIR)/5_3_eco.md5))
$(eval $(call flow_stamp,5_5_eco,$(FLOW_ECO_ALL_WIRES),$(FLOW_COMMON) $(FLOW_SCRIPTS)/eco_repair.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/useful_skew.tcl $(FLOW_SCRIPTS)/hold_mend.tcl $(FLOW_SCRIPTS)/clock_slew.tcl $(FLOW_SCRIPTS)/clock_split.tcl,$(FLOW_DIR)/5_4_eco.md5))
ifeq ($(FLOW_METAL),)
$(eval $(call flow_stamp,6_final,,$(FLOW_COMMON) $(FLOW_SCRIPTS)/final.tcl,$(FLOW_DIR)/5_5_eco.md5))
else
$(eval $(call flow_stamp,6_1_patch,$(FLOW_METAL_LAYERS),$(FLOW_COMMON) $(FLOW_METAL_ECO) $(FLOW_SCRIPTS)/metal_edit.tcl,$(FLOW_METAL_FROM_DIR)/6_final.md5))
$(eval $(call flow_stamp,6_final,$(FLOW_METAL_LAYERS) $(FLOW_METAL_PASSES),$(FLOW_COMMON) $(addprefix $(FLOW_SCRIPTS)/,metal_special.py metal_route.tcl metal_splice.py metal_final.tcl metal_check.tcl metal_drc.py metal_compare.py),$(FLOW_DIR)/6_1_patch.md5))
endif

# ORFS judges by file dates, so its results are cleared and it runs whole
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.md5
	rm -rf $(FLOW_ORFS)
	mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_ORFS)) DESIGN_JSON=$(abspath $(FLOW_DESIGN_JSON)) \
		NUM_CORES=8 DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' $(abspath $(FLOW_ORFS_RESULTS))/1_2_yosys.v \
		> $(FLOW_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1; }
	cp $(FLOW_ORFS)/reports/asap7/derbylite_ra/base/synth_stat.txt $(FLOW_DIR)/reports/1_synth_stat.txt
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.md5 $(FLOW_DIR)/1_synth.v
	$(call flow_run,floorplan,2_floorplan)

$(FLOW_DIR)/3_place_global.odb: $(FLOW_DIR)/3_place_global.md5 $(FLOW_DIR)/2_floorplan.odb
	$(call flow_run,global_place,3_place_global)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.md5 $(FLOW_DIR)/3_place_global.odb
	$(call flow_run,detail_place,3_place)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.md5 $(FLOW_DIR)/3_place.odb
	$(call flow_run,clock_tree,4_cts)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.md5 $(FLOW_DIR)/4_cts.odb
	$(call flow_run,global_route,5_1_grt)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.md5 $(FLOW_DIR)/5_1_grt.odb
	$(call flow_run,detail_route,5_2_route)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.md5 $(FLOW_DIR)/5_2_route.odb
	$(call eco_run,eco,5_3_eco)

$(FLOW_DIR)/5_4_eco.odb: $(FLOW_DIR)/5_4_eco.md5 $(FLOW_DIR)/5_3_eco.odb
	$(call eco_run,eco_repair,5_4_eco,ECO_INPUT=5_3_eco ECO_STAGE=5_4_eco)

$(FLOW_DIR)/5_5_eco.odb: $(FLOW_DIR)/5_5_eco.md5 $(FLOW_DIR)/5_4_eco.odb
	$(call eco_run,eco_repair,5_5_eco,ECO_INPUT=5_4_eco ECO_STAGE=5_5_eco)

ifeq ($(FLOW_METAL),)
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.md5 $(FLOW_DIR)/5_5_eco.odb
	$(call flow_run,final,6_final)
else
# metal-only change: the start layout is the other revision's final one,
# built by its own make; then the spare-cell edit, the routing of the
# changed nets with every other wire held, the splice, the final views and
# the comparison with the start layout (reports/metal_compare.txt)
.PHONY: metal
metal: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/1_synth.v

$(FLOW_METAL_FROM_DIR)/6_final.md5: FORCE
	$(if $(filter ecc,$(FLOW_METAL_FROM)),$(MAKE) --no-print-directory ecc-src)
	$(MAKE) --no-print-directory final REVISION=$(FLOW_METAL_FROM)

$(FLOW_DIR)/6_1_patch.odb: $(FLOW_DIR)/6_1_patch.md5 $(FLOW_METAL_FROM_DIR)/6_final.md5
	$(call flow_run,metal_edit,6_1_patch,METAL_BASE_ODB=$(abspath $(FLOW_METAL_FROM_DIR))/6_final.odb METAL_ECO_FILE=$(CURDIR)/$(FLOW_METAL_ECO))

# The changed nets are routed against every other wire held as special
# wiring, the wires spliced back and the final views written; then the
# router's rule check of the whole final layout is compared with that of the
# start layout, and each new fault of a changed net becomes a routing
# blockage for the next pass, up to FLOW_METAL_PASSES passes
# (reports/metal_drc_PASS.txt). A fault without a changed net, or faults
# left after the last pass, fail the stage.
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.md5 $(FLOW_DIR)/6_1_patch.odb
	rm -f $@ $(FLOW_DIR)/6_3_splice.odb $(FLOW_DIR)/6_2_blockages.txt $(FLOW_DIR)/reports/metal_drc_*.txt $(FLOW_DIR)/reports/metal_released.txt
	test ! -f $(FLOW_DIR)/reports/metal_edit_nets.txt || cp $(FLOW_DIR)/reports/metal_edit_nets.txt $(FLOW_DIR)/reports/metal_nets.txt
	python3 $(FLOW_SCRIPTS)/metal_special.py $(FLOW_DIR)/6_1_patch.def $(FLOW_DIR)/reports/metal_nets.txt $(FLOW_DIR)/6_2_route_in.def \
		> $(FLOW_DIR)/logs/6_2_special.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_2_special.log; exit 1; }
	METAL_CHECK_ODB=$(abspath $(FLOW_METAL_FROM_DIR))/6_final.odb METAL_CHECK_OUT=$(abspath $(FLOW_DIR))/reports/metal_check_start.rpt \
		$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/metal_check.tcl > $(FLOW_DIR)/logs/6_3_check_start.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_3_check_start.log; exit 1; }
	pass=1; while :; do \
		METAL_LAYERS=$(FLOW_METAL_LAYERS) $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/metal_route.tcl > $(FLOW_DIR)/logs/6_2_route_$$pass.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_2_route_$$pass.log; exit 1; }; \
		$(FLOW_ENV) $(OPENROAD) -python -no_init -exit $(FLOW_SCRIPTS)/metal_splice.py > $(FLOW_DIR)/logs/6_3_splice_$$pass.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_3_splice_$$pass.log; exit 1; }; \
		$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/metal_final.tcl > $(FLOW_DIR)/logs/6_final_$$pass.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_final_$$pass.log; exit 1; }; \
		METAL_CHECK_ODB=$(abspath $(FLOW_DIR))/6_final.odb METAL_CHECK_OUT=$(abspath $(FLOW_DIR))/reports/metal_check_$$pass.rpt \
			$(FLOW_OPENROAD) $(FLOW_SCRIPTS)/metal_check.tcl > $(FLOW_DIR)/logs/6_3_check_$$pass.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_3_check_$$pass.log; exit 1; }; \
		python3 $(FLOW_SCRIPTS)/metal_drc.py $(FLOW_DIR)/reports/metal_check_start.rpt $(FLOW_DIR)/reports/metal_check_$$pass.rpt \
			$(FLOW_DIR)/reports/metal_nets.txt $(FLOW_DIR)/6_2_blockages.txt > $(FLOW_DIR)/reports/metal_drc_$$pass.txt; status=$$?; \
		cat $(FLOW_DIR)/reports/metal_drc_$$pass.txt; \
		if [ $$status = 0 ]; then break; fi; \
		if [ $$status != 3 ] || [ $$pass -ge $(FLOW_METAL_PASSES) ]; then rm -f $@; echo "6_final: rule faults left after pass $$pass"; exit 1; fi; \
		pass=$$((pass + 1)); \
	done
	@test -f $@ || { echo "6_final: no $@ written"; exit 1; }
	python3 $(FLOW_SCRIPTS)/metal_compare.py $(FLOW_METAL_FROM_DIR)/6_final.def $(FLOW_DIR)/6_final.def \
		$(FLOW_DIR)/reports/metal_nets.txt $(FLOW_DIR)/reports/metal_compare.txt || { rm -f $@; exit 1; }

$(FLOW_DIR)/views/derbylite_ra_slow.lib: $(FLOW_DIR)/1_synth.v
endif

# gds
# KLayout streams the final DEF with the platform's LEFs and cell GDS, as the
# stock flow's final stage does. The technology file lists the LEFs relative
# to the DEF, so it is written beside it. The SRAMs have no layout and stay
# empty cells. Two warnings are expected: the empty SRAM cells, and the DEF's
# units of 1,000 a micron, which KLayout scales to the kit's 4,000.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_GDS_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach m,fakeram_256x64 fakeram7_64x256 fakeram7_256x32 fakeram7_256x34,$(FLOW_PLATFORM)/lef/$(m).lef)
FLOW_GDS_FILES := $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	rm -f $@
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
		--output $(FLOW_DIR)/6_final.lyt --lef-files $(FLOW_GDS_LEFS) --reference-dir $(FLOW_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=derbylite_ra -rd in_def=$(FLOW_DIR)/6_final.def \
		-rd in_files='$(FLOW_GDS_FILES)' -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(FLOW_DIR)/6_final.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_final_gds.log; exit 1; }
	@if grep -i 'warn\|error' $(FLOW_DIR)/logs/6_final_gds.log | grep -v 'Matches GDS_ALLOW_EMPTY\|DEF UNITS does not match reader DBU' | grep -q .; then \
		grep -i 'warn\|error' $(FLOW_DIR)/logs/6_final_gds.log | grep -v 'Matches GDS_ALLOW_EMPTY\|DEF UNITS does not match reader DBU' | head; exit 1; fi
	@test -f $@ || { echo "6_final: no $@ written"; exit 1; }

# hand-off views: GDS, LEF abstract, Liberty at both corners, netlist, SPEF
# and the SDC of each mode
views: $(FLOW_DIR)/views/derbylite_ra_slow.lib

$(FLOW_DIR)/views/derbylite_ra_slow.lib: $(FLOW_DIR)/6_final.gds $(FLOW_SCRIPTS)/views.tcl flow/sdc/derbylite_ra.func.sdc flow/sdc/derbylite_ra.shift.sdc
	mkdir -p $(FLOW_DIR)/views
	for corner in fast slow; do \
		VIEW_CORNER=$$corner $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/views.tcl > $(FLOW_DIR)/logs/views_$$corner.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/views_$$corner.log; exit 1; }; \
	done
	VIEW_CORNER=slow VIEW_MODE=shift $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/views.tcl > $(FLOW_DIR)/logs/views_shift.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/views_shift.log; exit 1; }
	@for view in derbylite_ra_fast.lib derbylite_ra_slow.lib derbylite_ra.lef derbylite_ra.func.sdc derbylite_ra.shift.sdc derbylite_ra_spare_cells.txt; do \
		test -s $(FLOW_DIR)/views/$$view || { echo "views: no $(FLOW_DIR)/views/$$view"; exit 1; }; done
	cp $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/views/

# $(1) script, $(2) stage, $(3) settings: a stage fails on any error and on
# SDC warnings
define flow_run
	mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	rm -f $@
	$(3) $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(2).log; exit 1; }
	@test -f $@ || { echo "$(2): no $@ written"; exit 1; }
endef

# $(1) script, $(2) stage, $(3) settings: an ECO round. Its detailed
# routing takes out the wires of every net but the supplies
# (FLOW_ECO_ALL_WIRES=1, ECO_ALL_WIRES in eco_route.tcl) and routes the
# whole block again within the round's global routes. In run 018 every
# round that took out only the changed nets' wires stopped with DRT-1231 (a
# pin without access point) on a scan enable pin of a flop that had not
# moved, 28 minutes in, and each try that also took out the named
# instance's wires stopped on a new pin; the revision's first round with
# every wire out passed pin access. With FLOW_ECO_ALL_WIRES=0 the round
# takes out only the changed nets' wires, and after a stop on DRT-1231 runs
# once more with the named instance's wires and every other wire taken out;
# the first try's log is kept as $(2).log.1.
FLOW_ECO_ALL_WIRES ?= 1
define eco_run
	mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	rm -f $@ $(FLOW_DIR)/$(2)_access.txt $(FLOW_DIR)/logs/$(2).log.*
	all=$(FLOW_ECO_ALL_WIRES); for try in 1 2; do \
		if $(3) ECO_ACCESS=$(abspath $(FLOW_DIR))/$(2)_access.txt ECO_ALL_WIRES=$$all $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1; then break; fi; \
		pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(FLOW_DIR)/logs/$(2).log | head -1); \
		if [ -z "$$pin" ] || [ $$all = 1 ] || [ $$try = 2 ]; then tail -20 $(FLOW_DIR)/logs/$(2).log; exit 1; fi; \
		cp $(FLOW_DIR)/logs/$(2).log $(FLOW_DIR)/logs/$(2).log.$$try; \
		printf '%s\n' "$${pin%/*}" >> $(FLOW_DIR)/$(2)_access.txt; \
		all=1; \
		echo "$(2): try $$try stopped with DRT-1231 on $$pin; running again with every wire taken out and the round's global routes kept"; \
	done
	@test -f $@ || { echo "$(2): no $@ written"; exit 1; }
endef

# ci: synthesis through global placement, then the floorplan and scan targets
ci-flow: $(FLOW_DIR)/3_place_global.odb
	$(FLOW_ENV) $(FLOW_CHECK_ENV) CHECK_ODB=$(FLOW_DIR)/3_place_global.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(FLOW_ENV) $(FLOW_CHECK_ENV) CHECK_ODB=$(FLOW_DIR)/3_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-final: $(FLOW_DIR)/6_final.odb
	$(FLOW_ENV) $(FLOW_CHECK_ENV) CHECK_ODB=$(FLOW_DIR)/6_final.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The bad case must fail: a west-column macro turned back to the drawn
# orientation, and fail_valid moved from the west edge to the north edge.
check-floorplan-bad: $(FLOW_DIR)/3_place_global.odb
	mkdir -p build/flow_bad
	GOOD_ODB=$(FLOW_DIR)/3_place_global.odb BAD_ODB=build/flow_bad/bad.odb $(OPENROAD) -no_init -exit tests/cases/floorplan_bad.tcl
	if $(FLOW_ENV) CHECK_SPARE_PLAN=$(FLOW_SPARE_PLAN) CHECK_ODB=build/flow_bad/bad.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
		echo "check_floorplan failed the bad floorplan, as it must"; \
	fi

# The places check must fail against a reference with one pin moved by a track.
check-places-bad: $(FLOW_DIR)/3_place.odb
	mkdir -p build/flow_bad
	$(FLOW_ENV) CHECK_SPARE_PLAN=$(FLOW_SPARE_PLAN) CHECK_PLACES_OUT=build/flow_bad/places.txt CHECK_ODB=$(FLOW_DIR)/3_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > build/flow_bad/places.log
	sed -f tests/cases/places_bad.sed build/flow_bad/places.txt > build/flow_bad/places_bad.txt
	if $(FLOW_ENV) CHECK_SPARE_PLAN=$(FLOW_SPARE_PLAN) CHECK_PLACES_REFERENCE=build/flow_bad/places_bad.txt CHECK_ODB=$(FLOW_DIR)/3_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl; then \
		echo "check_floorplan passed a layout against a reference with a moved pin"; exit 1; \
	else \
		echo "check_floorplan failed a layout against a reference with a moved pin, as it must"; \
	fi

# The spare cell checks must fail on the placed database with one group
# removed and one spare cell moved, on the reach and on the plan.
check-spare-bad: $(FLOW_DIR)/3_place.odb
	mkdir -p build/flow_bad
	GOOD_ODB=$(FLOW_DIR)/3_place.odb BAD_ODB=build/flow_bad/spare_bad.odb $(OPENROAD) -no_init -exit tests/cases/spare_bad.tcl
	if $(FLOW_ENV) $(FLOW_CHECK_ENV) CHECK_SPARE_OUT= CHECK_PLACES_OUT= CHECK_ODB=build/flow_bad/spare_bad.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > build/flow_bad/spare_bad.log; then \
		cat build/flow_bad/spare_bad.log; echo "check_floorplan passed a layout without a spare group and with a moved spare cell"; exit 1; \
	fi
	cat build/flow_bad/spare_bad.log
	grep -q "^FAIL .* cells beyond the spare reach" build/flow_bad/spare_bad.log
	grep -q "^FAIL .* spare cells differ from the plan" build/flow_bad/spare_bad.log
	@echo "check_floorplan failed the layout without a spare group and with a moved spare cell, as it must"

# the spare cells' leakage on the final layout at the typical corner
spare-leakage: $(FLOW_DIR)/6_final.odb
	mkdir -p $(FLOW_DIR)/reports
	SPARE_ODB=$(FLOW_DIR)/6_final.odb FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit scripts/spare_leakage.tcl > $(FLOW_DIR)/logs/spare_leakage.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/spare_leakage.log; exit 1; }
	grep "^spare_leakage:" $(FLOW_DIR)/logs/spare_leakage.log | tee $(FLOW_DIR)/reports/spare_leakage.txt

# flow/spare_cells.txt from the placed database, after a change of the plan
spare-plan: $(FLOW_DIR)/3_place.odb
	{ echo "# spare cells: instance, cell, place (dbu) and orientation"; \
	  echo "# generated by make spare-plan (scripts/check_floorplan.tcl) from the placed database"; } > $(FLOW_SPARE_PLAN)
	-$(FLOW_ENV) $(FLOW_CHECK_ENV) CHECK_SPARE_OUT=$(FLOW_DIR)/reports/spare_plan.txt CHECK_ODB=$(FLOW_DIR)/3_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > /dev/null
	cat $(FLOW_DIR)/reports/spare_plan.txt >> $(FLOW_SPARE_PLAN)

flow-clean:
	rm -rf $(FLOW_DIR)

FORCE:
