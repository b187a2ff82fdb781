# Sweetpea-SCE build
# The tools are named in tools/tools.mk. Results go under build/.

TOP := sweetpea
THREADS ?= 4

# sources from design.json, else every file in rtl/
RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := $(wildcard rtl/*.v)
endif
SDC := $(wildcard constraints/*.sdc)
SIM_MODELS := tb/fakeram_256x64.v

# netlist for the equivalence check, e.g. EQUIV_NETLIST=build/pnr/4_placed.v for the placed one
EQUIV_NETLIST ?= build/synth/$(TOP).v
EQUIV_NAME ?= $(subst /,-,$(patsubst build/%,%,$(basename $(EQUIV_NETLIST))))

include tools/tools.mk

.PHONY: synth equiv equiv-placed lint sim floorplan pdn scan place picture check-floorplan bench early ci clean

# synthesis
synth: build/synth/$(TOP).v

build/synth/$(TOP).v: $(RTL) $(SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p build/synth
	$(SYNTHESIZE)
	@cat build/synth/cells.txt

# equivalence of a netlist with the RTL
equiv: $(EQUIV_NETLIST)
	$(EQUIV)

# RTL checks
lint:
	$(LINT)

sim:
	$(SIMULATE)

# layout stages, scripts in flow/; each stage reads the database of the one before
PNR_DIR := build/pnr
PNR_COMMON := flow/settings.tcl $(SDC)

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
scan: $(PNR_DIR)/3_scan.odb
place: $(PNR_DIR)/4_placed.odb

$(PNR_DIR)/1_floorplan.odb: build/synth/$(TOP).v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(PNR_COMMON)
	@mkdir -p $(PNR_DIR)
	$(PNR) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb flow/pdn.tcl $(PNR_COMMON)
	$(PNR) -log $(PNR_DIR)/2_pdn.log flow/pdn.tcl

$(PNR_DIR)/3_scan.odb: $(PNR_DIR)/2_pdn.odb flow/scan.tcl $(PNR_COMMON)
	$(PNR) -log $(PNR_DIR)/3_scan.log flow/scan.tcl

$(PNR_DIR)/4_placed.odb $(PNR_DIR)/4_placed.v &: $(PNR_DIR)/3_scan.odb flow/place.tcl $(PNR_COMMON)
	$(PNR) -log $(PNR_DIR)/4_placed.log flow/place.tcl

# placement picture (power straps hidden)
picture: $(PNR_DIR)/placed.png

$(PNR_DIR)/placed.png: $(PNR_DIR)/4_placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

# the README's copy, scaled down (ImageMagick)
doc/placed.png: $(PNR_DIR)/placed.png
	convert $< -resize 800x -colors 64 $@

# floorplan and scan targets held against the placed layout and the settings
check-floorplan: $(PNR_DIR)/4_placed.odb
	python3 scripts/check_floorplan.py

# sign-off: sources, bench, coverage and mutants
SIGNOFF := signoff run signoff/$(TOP).toml
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# sign-off: constraints and taps on the placed layout, every mode and corner
early: $(PNR_DIR)/4_placed.odb
	$(SIGNOFF) --early $(PNR_DIR)/4_placed.def

# continuous integration: sources and bench, the flow through placement, the
# placed netlist against the RTL, early sign-off and the floorplan targets
CI_STEPS := bench synth place equiv-placed early check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step failed"; break; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

equiv-placed: $(PNR_DIR)/4_placed.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PNR_DIR)/4_placed.v

clean:
	rm -rf build/synth build/equiv build/sim build/pnr build/signoff build/ci
