CONFIG := signoff/derbylite_ra.toml
JOBS ?= 8

.PHONY: all test bench mutants coverage early picture signoff

all: place

# the test command: lock, design and bench, mutants, the placed flow with the
# floorplan check and its bad case, and the early sign-off on the placed database
TEST_STEPS := bench mutants check-floorplan check-floorplan-bad early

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

early: build/flow/3_place.odb
	signoff run $(CONFIG) -j $(JOBS) --early build/flow/3_place.odb --out build/signoff/early

# placement picture for the README and the run records
picture: build/flow/3_place.odb
	PICTURE_ODB=build/flow/3_place.odb PICTURE_TXT=build/flow/reports/3_place_boxes.txt openroad -no_init -exit scripts/layout_dump.tcl
	python3 scripts/layout_picture.py build/flow/reports/3_place_boxes.txt build/flow/reports/3_place.png

signoff:
	signoff run $(CONFIG) -j $(JOBS)

include flow/flow.mk
