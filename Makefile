# REVISION=ecc chooses the revision with ECC allowance for the flow, the
# sign-off configuration and the own scripts on its layout
REVISION ?= base
ifeq ($(REVISION),base)
CONFIG := signoff/derbylite_ra.toml
REVISION_JSON := design.json
FOUR_STATE_DIR := build/four_state
else
CONFIG := signoff/derbylite_ra_$(REVISION).toml
REVISION_JSON := build/$(REVISION)/design.json
FOUR_STATE_DIR := build/$(REVISION)/four_state
endif
JOBS ?= 8

.PHONY: all test bench mutants coverage four-state four-state-bad scan-shift scan-shift-bad scan-enable-bad early picture signoff signoff-revision signoff-base signoff-views-ecc signoff-ecc

all: place

# The test command, in two lanes side by side: the command's lock, design,
# bench, mutants and coverage checks with the four-state runs, and the flow
# through detailed placement with the floorplan checks, the scan runs and the
# early sign-off on the placed database. Each step's output goes to
# build/test/STEP.log and is printed when both lanes have ended.
TEST_LANE_RTL := bench mutants coverage four-state four-state-bad transfer transfer-bad
TEST_LANE_FLOW := check-floorplan check-floorplan-bad check-places-bad check-spare-bad scan-shift scan-shift-bad scan-enable-bad early
TEST_STEPS := $(TEST_LANE_RTL) $(TEST_LANE_FLOW)

test:
	@rm -rf build/test; mkdir -p build/test; \
	lane() { for step in "$$@"; do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > build/test/$$step.log 2>&1; then result=passed; else result=failed; fi; \
		echo "$$result $$(( $$(date +%s) - start ))" > build/test/$$step.result; \
		echo "step $$step $$result"; \
	done; }; \
	lane $(TEST_LANE_RTL) & lane $(TEST_LANE_FLOW) & wait; \
	passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
		echo "==== $$step"; cat build/test/$$step.log; \
		if [ -f build/test/$$step.result ]; then read result seconds < build/test/$$step.result; else result=failed; seconds=0; fi; \
		echo "==== $$step $$result in $$seconds s"; \
		if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(JOBS) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

# no output unknown after reset in a four-state simulation, and the same run
# without the resets, which must fail
FOUR_STATE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVISION_JSON)"))["files"]))') \
	sram/fakeram_256x64.v sram/fakeram7_64x256.v sram/fakeram7_256x32.v sram/fakeram7_256x34.v \
	tb/models/ICGx1_ASAP7_75t_R.v tb/reset_x_tb.sv

$(FOUR_STATE_DIR)/reset_x.vvp: $(FOUR_STATE_FILES)
	mkdir -p $(@D)
	iverilog -g2012 -o $@ -s reset_x_tb $(FOUR_STATE_FILES)

four-state: $(FOUR_STATE_DIR)/reset_x.vvp
	vvp -n $< | tee $(FOUR_STATE_DIR)/reset_x.log
	grep -q "four-state: [0-9]* passed, 0 failed" $(FOUR_STATE_DIR)/reset_x.log

four-state-bad: $(FOUR_STATE_DIR)/reset_x.vvp
	vvp -n $< +skip_reset | tee $(FOUR_STATE_DIR)/reset_x_bad.log
	if grep -q "four-state: [0-9]* passed, 0 failed" $(FOUR_STATE_DIR)/reset_x_bad.log; then \
		echo "the four-state check passed a run without resets"; exit 1; \
	else \
		echo "the four-state check failed the run without resets, as it must"; \
	fi

# Transfer between clk and axi_clk in mid-traffic, with axi_clk rising on
# each of the two clk phases after the core reset, and the same runs with
# CTRL.ENABLE and SPARES reaching the ingress one clk edge late, which must
# fail in both phases (SPARES in phase 0, CTRL.ENABLE in phase 1)
# REVISION=metal1 runs the bench and the late case on metal revision 1's
# patched sources (make metal1-src).
ifeq ($(REVISION),base)
TRANSFER_DIR ?= build/transfer
TRANSFER_SRC :=
else
TRANSFER_DIR ?= build/$(REVISION)/transfer
TRANSFER_SRC := build/$(REVISION)/src/
endif
TRANSFER_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVISION_JSON)"))["files"]))')
TRANSFER_TB := $(TRANSFER_SRC)tb/transfer_tb.sv
TRANSFER_INGRESS := $(TRANSFER_SRC)rtl/ra_ingress.sv
TRANSFER_MODELS = sram/fakeram_256x64.v sram/fakeram7_64x256.v sram/fakeram7_256x32.v sram/fakeram7_256x34.v \
	tb/models/ICGx1_ASAP7_75t_R.v

.PHONY: transfer transfer-bad

$(TRANSFER_DIR)/transfer.vvp: $(REVISION_JSON) $(TRANSFER_RTL) $(TRANSFER_MODELS) $(TRANSFER_TB)
	mkdir -p $(@D)
	iverilog -g2012 -o $@ -s transfer_tb $(TRANSFER_RTL) $(TRANSFER_MODELS) $(TRANSFER_TB)

$(TRANSFER_DIR)/bad/ra_ingress.sv: $(TRANSFER_INGRESS) tests/cases/transfer_late_config.sed
	mkdir -p $(@D)
	sed -f tests/cases/transfer_late_config.sed $(TRANSFER_INGRESS) > $@
	test $$(diff $(TRANSFER_INGRESS) $@ | grep -c '^>.*_late') -eq 9

$(TRANSFER_DIR)/bad/transfer.vvp: $(TRANSFER_DIR)/bad/ra_ingress.sv $(TRANSFER_RTL) $(TRANSFER_MODELS) $(TRANSFER_TB)
	iverilog -g2012 -o $@ -s transfer_tb $(patsubst $(TRANSFER_INGRESS),$(TRANSFER_DIR)/bad/ra_ingress.sv,$(TRANSFER_RTL)) \
		$(TRANSFER_MODELS) $(TRANSFER_TB)

transfer: $(TRANSFER_DIR)/transfer.vvp
	for phase in 0 1; do vvp -n $< +phase=$$phase | tee $(TRANSFER_DIR)/phase$$phase.log; done
	grep -q "transfer: [0-9]* passed, 0 failed (phase 0)" $(TRANSFER_DIR)/phase0.log
	grep -q "transfer: [0-9]* passed, 0 failed (phase 1)" $(TRANSFER_DIR)/phase1.log

transfer-bad: $(TRANSFER_DIR)/bad/transfer.vvp
	status=0; \
	for phase in 0 1; do \
		vvp -n $< +phase=$$phase | tee $(TRANSFER_DIR)/bad/phase$$phase.log; \
		if grep -q "transfer: [0-9]* passed, [1-9][0-9]* failed (phase $$phase)" $(TRANSFER_DIR)/bad/phase$$phase.log; then \
			echo "the transfer check failed phase $$phase with the configuration one edge late, as it must"; \
		else \
			echo "the transfer check did not fail phase $$phase with the configuration one edge late"; status=1; \
		fi; \
	done; \
	exit $$status

# A shift of every scan chain in the placed netlist (or, from make signoff, the
# final one), with cell models made from the kit's Liberty at run time, and the
# same run with scan_en low, which must fail. Instance names that equal a net
# name get a prefix, which Verilator needs.
SCAN_ODB ?= build/flow/3_place.odb
SCAN_DIR ?= build/scan
SCAN_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,\
	asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
SCAN_MODELS = tb/models/ICGx1_ASAP7_75t_R.v tb/models/ICGx4_ASAP7_75t_R.v \
	sram/fakeram_256x64.v sram/fakeram7_64x256.v sram/fakeram7_256x32.v sram/fakeram7_256x34.v

$(SCAN_DIR)/cells.v: $(SCAN_LIBS)
	mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

$(SCAN_DIR)/netlist.v: $(SCAN_ODB) scripts/scan_netlist.tcl
	mkdir -p $(@D)
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_DIR)/layout.v openroad -no_init -exit scripts/scan_netlist.tcl
	sed -E 's/^(\s+[A-Za-z0-9_]+ )(fanout_[0-9_]+) \(/\1i_\2 (/' $(SCAN_DIR)/layout.v > $@

$(SCAN_DIR)/obj/scan: $(SCAN_DIR)/cells.v $(SCAN_DIR)/netlist.v $(SCAN_MODELS) tb/scan_shift_tb.sv
	verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
		--Mdir $(SCAN_DIR)/obj --top-module scan_shift_tb -o scan $(SCAN_DIR)/cells.v $(SCAN_MODELS) \
		$(SCAN_DIR)/netlist.v tb/scan_shift_tb.sv > $(SCAN_DIR)/build.log 2>&1 || { tail -20 $(SCAN_DIR)/build.log; exit 1; }

scan-shift: $(SCAN_DIR)/obj/scan
	$(SCAN_DIR)/obj/scan | tee $(SCAN_DIR)/shift.log
	grep -q "scan shift: 8 passed, 0 failed" $(SCAN_DIR)/shift.log
	grep -q "scan enable: [1-9][0-9]* changes, 0 within" $(SCAN_DIR)/shift.log

# scan_en changed 1 ns ahead of a running clock edge must fail the protocol
# check that the flow's multicycle path on scan_en rests on
scan-enable-bad: $(SCAN_DIR)/obj/scan
	$(SCAN_DIR)/obj/scan +scan_en_running | tee $(SCAN_DIR)/enable_bad.log
	if grep -q "scan enable: [0-9]* changes, 0 within" $(SCAN_DIR)/enable_bad.log; then \
		echo "the scan enable check passed scan_en changing next to a clock edge"; exit 1; \
	else \
		echo "the scan enable check failed scan_en changing next to a clock edge, as it must"; \
	fi

scan-shift-bad: $(SCAN_DIR)/obj/scan
	$(SCAN_DIR)/obj/scan +scan_en_low | tee $(SCAN_DIR)/shift_bad.log
	if grep -q "scan shift: 8 passed, 0 failed" $(SCAN_DIR)/shift_bad.log; then \
		echo "the scan shift run passed with scan_en low"; exit 1; \
	else \
		echo "the scan shift run failed with scan_en low, as it must"; \
	fi

early: build/flow/3_place.odb
	signoff run $(CONFIG) -j $(JOBS) --early build/flow/3_place.odb --out build/signoff/early

# The whole sign-off: the flows of both revisions to GDS and their hand-off
# views, side by side, and for each revision the command and the project's
# own scripts on the final layout (scan shift through the final netlist,
# routed utilization, SLVT share and chains, four-state run). The base is
# judged while the revision's flow still runs, and the revision after both,
# since its frozen outline, pins and macro places are compared with the
# base's final layout and the places that the base's check writes. A
# revision whose flow fails is still judged, and fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
signoff:
	status=0; \
	$(MAKE) --no-print-directory ecc-src || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-base signoff-views-ecc || status=1; \
	$(MAKE) --no-print-directory signoff-ecc || status=1; \
	exit $$status

signoff-base:
	$(MAKE) --no-print-directory signoff-revision REVISION=base

signoff-views-ecc:
	$(MAKE) --no-print-directory views REVISION=ecc

signoff-ecc:
	$(MAKE) --no-print-directory signoff-revision REVISION=ecc

signoff-revision: views
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory scan-shift scan-shift-bad scan-enable-bad SCAN_ODB=$(FLOW_DIR)/6_final.odb SCAN_DIR=build/scan_final_$(REVISION) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final four-state four-state-bad || status=1; \
	$(MAKE) --no-print-directory clock-report clock-report-bad || status=1; \
	$(MAKE) --no-print-directory crossing-slack crossing-slack-bad || status=1; \
	$(MAKE) --no-print-directory metal-only metal-only-bad spare-leakage || status=1; \
	$(if $(FLOW_METAL),$(MAKE) --no-print-directory metal-paths || status=1;) \
	exit $$status

include flow/flow.mk

# clock report of the final layout against flow/clock_targets.tcl, and the
# same layout with three delay cells on one register's clock pin, which must
# fail
CLOCK_BAD_DIR ?= build/clock_bad
.PHONY: clock-report clock-report-bad

clock-report: $(FLOW_DIR)/6_final.odb
	mkdir -p $(FLOW_DIR)/reports
	$(FLOW_ENV) CLOCK_ODB=$(FLOW_DIR)/6_final.odb CLOCK_SPEF=$(FLOW_DIR)/6_final.spef CLOCK_REVISION=$(REVISION) \
		CLOCK_REPORT=$(FLOW_DIR)/reports/clock_report.txt $(OPENROAD) -no_init -exit -threads 4 scripts/clock_report.tcl

clock-report-bad: $(FLOW_DIR)/6_final.odb
	mkdir -p $(CLOCK_BAD_DIR)
	GOOD_ODB=$(FLOW_DIR)/6_final.odb BAD_ODB=$(CLOCK_BAD_DIR)/$(REVISION).odb $(OPENROAD) -no_init -exit tests/cases/clock_report_bad.tcl
	if $(FLOW_ENV) CLOCK_ODB=$(CLOCK_BAD_DIR)/$(REVISION).odb CLOCK_SPEF=$(FLOW_DIR)/6_final.spef CLOCK_REVISION=$(REVISION) \
		CLOCK_REPORT=$(CLOCK_BAD_DIR)/$(REVISION)_report.txt $(OPENROAD) -no_init -exit -threads 4 scripts/clock_report.tcl; then \
		echo "the clock report passed a layout with a delayed register clock"; exit 1; \
	else \
		echo "the clock report failed the layout with a delayed register clock, as it must"; \
	fi

# worst setup and hold slack between clk and axi_clk at each corner of the
# final layout, one session a corner, and the window of axi_clk against clk
# at the pins that they allow; crossing-slack-bad gives the window a corner
# file without its hold line from axi_clk to clk, which must fail
CROSSING_CORNERS := slow fast typical
.PHONY: crossing-slack crossing-slack-bad

crossing-slack: $(FLOW_DIR)/6_final.odb
	mkdir -p $(FLOW_DIR)/reports
	for corner in $(CROSSING_CORNERS); do \
		$(FLOW_ENV) CROSSING_ODB=$(FLOW_DIR)/6_final.odb CROSSING_SPEF=$(FLOW_DIR)/6_final.spef CROSSING_CORNER=$$corner \
			CROSSING_REPORT=$(FLOW_DIR)/reports/crossing_$$corner.txt $(OPENROAD) -no_init -exit -threads 4 \
			scripts/crossing_slack.tcl || exit 1; \
	done
	tclsh scripts/crossing_window.tcl $(FLOW_DIR)/reports/crossing_window.txt \
		$(foreach corner,$(CROSSING_CORNERS),$(FLOW_DIR)/reports/crossing_$(corner).txt)

crossing-slack-bad: crossing-slack
	mkdir -p build/crossing_bad_$(REVISION)
	grep -v '^fast axi_clk clk hold ' $(FLOW_DIR)/reports/crossing_fast.txt > build/crossing_bad_$(REVISION)/crossing_fast.txt
	if tclsh scripts/crossing_window.tcl build/crossing_bad_$(REVISION)/window.txt $(FLOW_DIR)/reports/crossing_slow.txt \
		build/crossing_bad_$(REVISION)/crossing_fast.txt; then \
		echo "the window passed a corner without its hold line"; exit 1; \
	else \
		echo "the window failed a corner without its hold line, as it must"; \
	fi

# metal-only check of a final layout (B) against the one it was changed from
# (A): base layers by GDS XOR, and a report of the nets and spare cells that
# the change rewired; metal-only-bad gives it five copies of the base GDS
# that a metal-only change could not give, and each must fail on its own layer
# A metal revision (REVISION=metal1 or ecc_metal1) is compared with the
# final layout of the revision it was changed from; a release 1.2 revision
# with itself.
ifeq ($(FLOW_METAL),)
METAL_A_ODB ?= $(FLOW_DIR)/6_final.odb
METAL_A_GDS ?= $(FLOW_DIR)/6_final.gds
METAL_B_ODB ?= $(METAL_A_ODB)
METAL_B_GDS ?= $(METAL_A_GDS)
else
METAL_A_ODB ?= $(FLOW_METAL_FROM_DIR)/6_final.odb
METAL_A_GDS ?= $(FLOW_METAL_FROM_DIR)/6_final.gds
METAL_B_ODB ?= $(FLOW_DIR)/6_final.odb
METAL_B_GDS ?= $(FLOW_DIR)/6_final.gds
endif
METAL_SPARE_PREFIX ?= spare_
METAL_DIR ?= build/metal_only_$(REVISION)
PYTHON_EXE ?= python3
METAL_CHECK = $(PYTHON_EXE) scripts/metal_only_check.py --spare-prefix $(METAL_SPARE_PREFIX) --threads 4
METAL_BAD_CASES := moved:100/0 master:98/0 base_shape:18/0 no_v0:18/0 m1_shape:19/0
.PHONY: metal-only metal-only-bad

metal-only:
	$(METAL_CHECK) --a-odb $(METAL_A_ODB) --a-gds $(METAL_A_GDS) --b-odb $(METAL_B_ODB) --b-gds $(METAL_B_GDS) --work $(METAL_DIR)

metal-only-bad:
	mkdir -p $(METAL_DIR)/bad
	$(PYTHON_EXE) tests/cases/metal_only_bad.py $(METAL_A_GDS) $(METAL_DIR)/bad
	status=0; \
	for case in $(METAL_BAD_CASES); do \
		name=$${case%%:*}; layer=$${case#*:}; \
		$(METAL_CHECK) --a-odb $(METAL_A_ODB) --a-gds $(METAL_A_GDS) --b-odb $(METAL_A_ODB) \
			--b-gds $(METAL_DIR)/bad/$$name.gds --work $(METAL_DIR)/bad/$$name > $(METAL_DIR)/bad/$$name.log; \
		verdict=$$(tail -1 $(METAL_DIR)/bad/$$name.log); \
		count=$$(awk -v layer=$$layer '$$1 == layer {print substr($$0, 44, 9) + 0}' $(METAL_DIR)/bad/$$name.log); \
		if echo "$$verdict" | grep -Eq '^metal-only: FAIL \([1-9][0-9]* base-layer XOR shapes' && \
			test "$${count:-0}" -gt 0; then \
			echo "$$name.gds: $$verdict, $$count on $$layer, as it must"; \
		else \
			echo "$$name.gds: $$verdict, not on $$layer"; status=1; \
		fi; \
	done; \
	test $$(tail -1 $(METAL_DIR)/bad/no_v0.log | grep -c 'missing 18/0') -eq 1 || status=1; \
	exit $$status

# the paths of a metal revision's change: each spare cell's worst setup and
# hold path, its delay and the wire after it (REVISION=metal1 or ecc_metal1)
.PHONY: metal-paths
metal-paths: $(FLOW_DIR)/6_final.odb
	PROJECT_ROOT=$(CURDIR) $(FLOW_ENV) METAL_ODB=$(FLOW_DIR)/6_final.odb METAL_SPEF=$(FLOW_DIR)/6_final.spef \
		METAL_SPARES=$(FLOW_DIR)/reports/metal_spares.txt METAL_PATHS=$(FLOW_DIR)/reports/metal_paths.rpt \
		$(OPENROAD) -no_init -exit -threads 4 scripts/metal_paths.tcl > $(FLOW_DIR)/logs/metal_paths.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/metal_paths.log; exit 1; }
	python3 scripts/metal_paths.py $(FLOW_DIR)/reports/metal_paths.rpt | tee $(FLOW_DIR)/reports/metal_paths.txt

# stage figures of a build (scripts/stage_figures.py), and their comparison
# with figures that an earlier build printed (STAGE_REFERENCE, such as a run
# record's); stage-compare-bad compares the build with a copy of its own
# figures that has one place sum changed, and must fail
STAGE_REFERENCE ?= runs/stages-$(REVISION).txt
.PHONY: stage-figures stage-compare stage-compare-bad
stage-figures:
	python3 scripts/stage_figures.py $(FLOW_DIR) > $(FLOW_DIR)/reports/stage_figures.txt
	cat $(FLOW_DIR)/reports/stage_figures.txt

stage-compare:
	python3 scripts/stage_figures.py $(FLOW_DIR) --compare $(STAGE_REFERENCE)

stage-compare-bad:
	python3 scripts/stage_figures.py $(FLOW_DIR) > $(FLOW_DIR)/reports/stage_figures_bad.txt
	sed -i '/^3_place /s/ [0-9a-f]\{32\} / 00000000000000000000000000000000 /' $(FLOW_DIR)/reports/stage_figures_bad.txt
	if python3 scripts/stage_figures.py $(FLOW_DIR) --compare $(FLOW_DIR)/reports/stage_figures_bad.txt; then \
		echo "the stage comparison passed a reference with a changed place sum"; exit 1; \
	else \
		echo "the stage comparison found the changed place sum, as it must"; \
	fi

# layout picture for the README and the run records, of the placed database
# or, with PICTURE_STAGE=6_final, the final one (REVISION=ecc for the revision;
# for a metal revision, the spare cells that its change uses in red)
PICTURE_STAGE ?= 3_place
picture: $(FLOW_DIR)/$(PICTURE_STAGE).odb
	PICTURE_ODB=$(FLOW_DIR)/$(PICTURE_STAGE).odb PICTURE_TXT=$(FLOW_DIR)/reports/$(PICTURE_STAGE)_boxes.txt \
		PICTURE_MARK=$(if $(FLOW_METAL),$(FLOW_DIR)/reports/metal_spares.txt) openroad -no_init -exit scripts/layout_dump.tcl
	python3 scripts/layout_picture.py $(FLOW_DIR)/reports/$(PICTURE_STAGE)_boxes.txt $(FLOW_DIR)/reports/$(PICTURE_STAGE).png

# picture of the clock distribution down to the branch roots and the SRAM
# clock pins, of the database that the clock tree stage writes before repair
CLOCK_PICTURE_STAGE ?= 4_cts_tree
.PHONY: clock-picture
clock-picture: $(FLOW_DIR)/$(CLOCK_PICTURE_STAGE).odb
	mkdir -p $(FLOW_DIR)/reports
	PICTURE_ODB=$(FLOW_DIR)/$(CLOCK_PICTURE_STAGE).odb PICTURE_TXT=$(FLOW_DIR)/reports/$(CLOCK_PICTURE_STAGE)_clock.txt openroad -no_init -exit -threads 1 scripts/clock_dump.tcl
	python3 scripts/clock_picture.py $(FLOW_DIR)/reports/$(CLOCK_PICTURE_STAGE)_clock.txt $(FLOW_DIR)/reports/$(CLOCK_PICTURE_STAGE)_clock.png

# Revision with ECC allowance. Its sources are the base's rtl/, model/ and tb/
# with the patches of eco/ecc applied to a copy in build/ecc/src, rtl.patch
# first and then the rest in name order. Each patch is a diff -ruN of the
# repository's own paths (a/rtl/..., b/rtl/...), applied with patch -p1, and
# one that does not apply exactly fails the target. eco/ecc/plusargs.txt, one
# bench run a line, replaces the base's runs when it exists.
ECC_DIR := build/ecc
ECC_CONFIG := signoff/derbylite_ra_ecc.toml
ECC_PATCHES := eco/ecc/rtl.patch $(sort $(filter-out eco/ecc/rtl.patch,$(wildcard eco/ecc/*.patch)))
ECC_PLUSARGS := $(wildcard eco/ecc/plusargs.txt)
ECC_BASE_SOURCES := $(wildcard rtl/*.sv model/* tb/*.sv tb/*/*.sv tb/*/*.v)

.PHONY: ecc-src ecc-bench

ecc-src: $(ECC_DIR)/design.json

$(ECC_DIR)/src/applied: $(ECC_BASE_SOURCES) $(ECC_PATCHES)
	rm -rf $(ECC_DIR)/src
	mkdir -p $(ECC_DIR)/src
	cp -r rtl model tb $(ECC_DIR)/src/
	for patch in $(ECC_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECC_DIR)/src < $$patch || exit 1; \
	done
	touch $@

$(ECC_DIR)/design.json: design.json $(ECC_DIR)/src/applied scripts/ecc_design.py $(ECC_PLUSARGS)
	python3 scripts/ecc_design.py design.json $(ECC_DIR)/src $@ $(ECC_PLUSARGS)

ecc-bench: $(ECC_DIR)/design.json
	signoff run $(ECC_CONFIG) -j 4 --only lock,design,bench --out build/signoff/ecc_bench

# Metal revision 1 of release 1.2's layouts (REVISION=metal1 and
# ecc_metal1), made on spare cells by the metal stage of flow.mk from the
# patches of eco/metal1. Its change is in rtl/ and tb/ since release 1.4, so
# these targets and the metal stage build only at commit b4a7511, and neither
# the test nor the sign-off runs them.
METAL1_PATCHES := eco/metal1/rtl.patch $(sort $(filter-out eco/metal1/rtl.patch,$(wildcard eco/metal1/*.patch)))

.PHONY: metal1-src metal1-bench metal1-bench-ecc

metal1-src: build/metal1/design.json build/ecc_metal1/design.json

# $(1) folder, $(2) source folder
define metal1_apply
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r $(2)rtl $(2)model $(2)tb $(1)/src/
	for patch in $(METAL1_PATCHES); do \
		echo "applying $$patch to $(1)/src"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1)/src < $$patch || exit 1; \
	done
	touch $(1)/src/applied
endef

build/metal1/src/applied: $(ECC_BASE_SOURCES) $(METAL1_PATCHES)
	$(call metal1_apply,build/metal1,)

build/ecc_metal1/src/applied: $(ECC_DIR)/src/applied $(METAL1_PATCHES)
	$(call metal1_apply,build/ecc_metal1,$(ECC_DIR)/src/)

build/metal1/design.json: design.json build/metal1/src/applied scripts/ecc_design.py
	python3 scripts/ecc_design.py design.json build/metal1/src $@

build/ecc_metal1/design.json: design.json build/ecc_metal1/src/applied scripts/ecc_design.py $(ECC_PLUSARGS)
	python3 scripts/ecc_design.py design.json build/ecc_metal1/src $@ $(ECC_PLUSARGS)

.PHONY: transfer-metal1 transfer-bad-metal1
transfer-metal1:
	$(MAKE) --no-print-directory transfer REVISION=metal1

transfer-bad-metal1:
	$(MAKE) --no-print-directory transfer-bad REVISION=metal1

metal1-bench: build/metal1/design.json
	signoff run signoff/derbylite_ra_metal1.toml -j $(JOBS) --only lock,design,bench --out build/signoff/metal1_bench

metal1-bench-ecc: build/ecc_metal1/design.json
	signoff run signoff/derbylite_ra_ecc_metal1.toml -j $(JOBS) --only lock,design,bench --out build/signoff/ecc_metal1_bench
