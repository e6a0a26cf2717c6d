# checks run on every landing, from a clean checkout. The groups write to
# folders of their own and run side by side, and a failed group stops no other.
SYSTEM_PYTHON ?= /usr/bin/python3
SIGNOFF_JOBS ?= 6
CI_JOBS ?= 6
CI_OUT := build/signoff_runs

.PHONY: ci ci-model ci-function-top ci-function-tile ci-early-tile ci-early-top

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --keep-going --output-sync=target \
	  ci-model ci-function-top ci-function-tile ci-flow ci-early-tile ci-early-top

# model tests, and the committed cases equal to a fresh generation
ci-model:
	$(SYSTEM_PYTHON) -m pytest -q tests/model
	rm -rf build/ci_cases && mkdir -p build/ci_cases
	$(SYSTEM_PYTHON) model/generate_cases.py --out build/ci_cases
	diff -r -q tests/cases build/ci_cases --exclude=README.rst

ci-function-top:
	signoff run signoff/cancale_tex.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_tex_function

ci-function-tile:
	signoff run signoff/cancale_tile.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_tile_function

ci-early-tile: tile-global-place
	signoff run signoff/cancale_tile.toml --early $(TILE_RESULTS)/3_global_place.odb -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_tile_early

# the top's synthesis steps must not run side by side, hence a serial make
ci-early-top:
	$(MAKE) --no-print-directory -j1 top-synth
	signoff run signoff/cancale_tex.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_tex_early
