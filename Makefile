CONFIG := signoff/derbylite_ra.toml
JOBS ?= 8

.PHONY: all test ci bench mutants early check-floorplan signoff model clean

all: test

# lock, design and bench, then mutants, the placed flow and its checks
test ci: bench mutants ci-flow early check-floorplan

bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(JOBS) --only mutants --out build/signoff/mutants

early: build/flow/3_place.odb
	signoff run $(CONFIG) -j $(JOBS) --early build/flow/3_place.odb --out build/signoff/early

signoff:
	signoff run $(CONFIG) -j $(JOBS)

-include flow/flow.mk
