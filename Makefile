CONFIG := signoff/derbylite_ra.toml
JOBS ?= 8

.PHONY: all test bench mutants coverage four-state four-state-bad early picture signoff

all: place

# the test command: lock, design and bench, mutants, the placed flow with the
# floorplan check and its bad case, and the early sign-off on the placed database
TEST_STEPS := bench mutants four-state four-state-bad check-floorplan check-floorplan-bad early

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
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
FOUR_STATE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	sram/fakeram_256x64.v sram/fakeram7_64x256.v sram/fakeram7_256x32.v sram/fakeram7_256x34.v \
	tb/models/ICGx1_ASAP7_75t_R.v tb/reset_x_tb.sv

build/four_state/reset_x.vvp: $(FOUR_STATE_FILES)
	mkdir -p $(@D)
	iverilog -g2012 -o $@ -s reset_x_tb $(FOUR_STATE_FILES)

four-state: build/four_state/reset_x.vvp
	vvp -n $< | tee build/four_state/reset_x.log
	grep -q "four-state: [0-9]* passed, 0 failed" build/four_state/reset_x.log

four-state-bad: build/four_state/reset_x.vvp
	vvp -n $< +skip_reset | tee build/four_state/reset_x_bad.log
	if grep -q "four-state: [0-9]* passed, 0 failed" build/four_state/reset_x_bad.log; then \
		echo "the four-state check passed a run without resets"; exit 1; \
	else \
		echo "the four-state check failed the run without resets, as it must"; \
	fi

early: build/flow/3_place.odb
	signoff run $(CONFIG) -j $(JOBS) --early build/flow/3_place.odb --out build/signoff/early

# placement picture for the README and the run records
picture: build/flow/3_place.odb
	PICTURE_ODB=build/flow/3_place.odb PICTURE_TXT=build/flow/reports/3_place_boxes.txt openroad -no_init -exit scripts/layout_dump.tcl
	python3 scripts/layout_picture.py build/flow/reports/3_place_boxes.txt build/flow/reports/3_place.png

signoff:
	signoff run $(CONFIG) -j $(JOBS)

include flow/flow.mk
