# Sweetpea-SCE build
# The tools are named in tools/tools.mk. Results go under build/.

TOP := sweetpea
THREADS ?= 4

# sources from design.json, else every file in rtl/
RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := $(wildcard rtl/*.v)
endif
# the base grade's constraints; the fast grade's (sweetpea_fast_*) stand beside them
SDC := $(filter-out constraints/sweetpea_fast_%,$(wildcard constraints/*.sdc))
FAST_SDC := $(wildcard constraints/sweetpea_fast_*.sdc)
SIM_MODELS := tb/fakeram_256x64.v

# netlist for the equivalence check, e.g. EQUIV_NETLIST=build/pnr/4_placed.v for the placed one
EQUIV_NETLIST ?= build/synth/$(TOP).v
EQUIV_NAME ?= $(subst /,-,$(patsubst build/%,%,$(basename $(EQUIV_NETLIST))))

include tools/tools.mk

# own checks write under CHECK_DIR: build for release 1.1, build/eco for the ECO
CHECK_DIR ?= build
# The functional constraints that the skew and power checks time with. They
# reach the scripts as SDC_FILE in those recipes alone, since a variable given
# on make's command line is exported to every recipe, a stage's too.
CHECK_SDC ?= constraints/sweetpea_func.sdc

# Release 1.2 ECO: the patched copy of the sources, its synthesis and its
# layout stages, all under build/eco
PNR_DIR := build/pnr
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF = signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_ARGS)
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_SYNTH := $(ECO_DIR)/synth/$(TOP).v
ECO_PNR := $(ECO_DIR)/pnr
ECO_ENV := ECO_RESULTS_DIR=$(ECO_PNR) SYNTH_NETLIST=$(ECO_SYNTH) RELEASE_DIR=$(PNR_DIR)

# Release 1.3: spare cells in release 1.2's final layout, under build/spares
SPARE_DIR := build/spares
SPARE_PNR := $(SPARE_DIR)/pnr
SPARE_SIGNOFF = signoff run signoff/$(TOP)_spares.toml $(SIGNOFF_ARGS)
SPARE_ENV := SPARE_RESULTS_DIR=$(SPARE_PNR) SYNTH_NETLIST=$(ECO_SYNTH) RELEASE_DIR=$(ECO_PNR)

# Release 1.4: a metal-only ECO on release 1.3's final layout, under
# build/metal. Its sources are the release 1.2 copy with the patches of
# eco/metal applied after release 1.2's.
METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_SIGNOFF = signoff run signoff/$(TOP)_metal.toml $(SIGNOFF_ARGS)
METAL_RTL := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL))
METAL_SYNTH := $(METAL_DIR)/synth/$(TOP).v
METAL_PNR := $(METAL_DIR)/pnr

# Release 1.6: the RTL repair, applied after the patches of either grade
FIX_PATCHES := $(sort $(wildcard eco/fix/*.patch))

# Stages rerun when the content of an input changes, not its date, and when the
# set of its inputs changes. Each input stands behind a checksum file, which is
# rewritten only when the sum differs. A new checksum file is dated 1970, so that
# results built before it stand. The names of a stage's inputs stand in a list
# file of the stage's own, written when make reads this file and rewritten only
# when the set differs, so that an input added to a stage or taken from it makes
# the list newer than the stage's results. $(call inputs,STAGE,FILES) gives both.
STAMPS := build/stamps
sums = $(patsubst %,$(STAMPS)/%.sum,$(1))
inputs = $(call sums,$(2)) $(call input_list,$(1),$(2))
input_list = $(shell list='$(STAMPS)/inputs/$(strip $(1)).list'; new="$$list.$$$$.new"; mkdir -p "$${list%/*}" \
	&& printf '%s\n' $(sort $(2)) > "$$new" \
	&& { if cmp -s "$$new" "$$list"; then rm "$$new"; else mv "$$new" "$$list"; fi; } \
	&& echo "$$list")

# Each writer takes a scratch file of its own, since two makes side by side
# (as in make ci) can check the same input at once.
$(STAMPS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $< > $$new; \
	if test ! -f $@; then mv $$new $@; touch -d @0 $@; \
	elif cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: FORCE
FORCE:

.PHONY: eco-handoff spares-handoff metal-handoff worst-paths timer-gap eco-frozen eco-views eco-views-commit eco-src eco-bench eco-synth eco-equiv eco-cones eco-patch eco-place eco-route eco-repair eco-final eco-gds signoff drop-map idle-power power-breakdown synth equiv equiv-placed lint sim scan-sim scan-capture reset-sim reset-sim-gates bumps clock-skew vt-share views views-ss views-ff views-commit handoff floorplan pdn scan global stitch place cts grt route eco recover final gds picture check-floorplan bench latency-faults early ci bad-inputs clean

# synthesis
synth: build/synth/$(TOP).v

build/synth/$(TOP).v: $(call inputs,build/synth/$(TOP).v,$(RTL) $(SDC) constraints/ungated_registers.txt tools/synth.tcl)
	@mkdir -p build/synth
	$(SYNTHESIZE)
	@cat $(SYNTH_DIR)/cells.txt

# equivalence of a netlist with the RTL
equiv: $(EQUIV_NETLIST)
	$(EQUIV)

# RTL checks
lint:
	$(LINT)

sim:
	$(SIMULATE)

# layout stages, scripts in flow/; each stage reads the database of the one before
PNR_COMMON := flow/settings.tcl $(SDC)

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
scan: $(PNR_DIR)/3_scan.odb
global: $(PNR_DIR)/4_1_global.odb
stitch: $(PNR_DIR)/4_2_stitched.odb
place: $(PNR_DIR)/4_placed.odb
cts: $(PNR_DIR)/5_cts.odb
grt: $(PNR_DIR)/5_1_grt.odb
route: $(PNR_DIR)/5_2_route.odb
eco: $(PNR_DIR)/5_3_eco.odb
recover: $(PNR_DIR)/5_4_recover.odb
final: $(PNR_DIR)/6_final.odb

$(PNR_DIR)/1_floorplan.odb: $(call inputs,$(PNR_DIR)/1_floorplan.odb,build/synth/$(TOP).v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(PNR_COMMON))
	@mkdir -p $(PNR_DIR)
	$(PNR) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl

$(PNR_DIR)/2_pdn.odb: $(call inputs,$(PNR_DIR)/2_pdn.odb,$(PNR_DIR)/1_floorplan.odb flow/pdn.tcl $(PNR_COMMON))
	$(PNR) -log $(PNR_DIR)/2_pdn.log flow/pdn.tcl

$(PNR_DIR)/3_scan.odb: $(call inputs,$(PNR_DIR)/3_scan.odb,$(PNR_DIR)/2_pdn.odb flow/scan.tcl $(PNR_COMMON))
	$(PNR) -log $(PNR_DIR)/3_scan.log flow/scan.tcl

$(PNR_DIR)/4_1_global.odb: $(call inputs,$(PNR_DIR)/4_1_global.odb,$(PNR_DIR)/3_scan.odb flow/place.tcl $(PNR_COMMON))
	$(PNR) -log $(PNR_DIR)/4_1_global.log flow/place.tcl

$(PNR_DIR)/4_2_stitched.odb $(PNR_DIR)/scan_chains.tsv &: $(call inputs,$(PNR_DIR)/4_2_stitched.odb,$(PNR_DIR)/4_1_global.odb flow/stitch.tcl $(PNR_COMMON))
	$(PNR) -log $(PNR_DIR)/4_2_stitched.log flow/stitch.tcl

$(PNR_DIR)/4_placed.odb $(PNR_DIR)/4_placed.v &: $(call inputs,$(PNR_DIR)/4_placed.odb,$(PNR_DIR)/4_2_stitched.odb flow/detail.tcl $(PNR_COMMON))
	$(PNR) -log $(PNR_DIR)/4_placed.log flow/detail.tcl

$(PNR_DIR)/5_cts.odb $(PNR_DIR)/scan_chains_cts.tsv &: $(call inputs,$(PNR_DIR)/5_cts.odb,$(PNR_DIR)/4_placed.odb flow/cts.tcl flow/scan_links.tcl $(PNR_COMMON))
	$(PNR) -log $(PNR_DIR)/5_cts.log flow/cts.tcl

$(PNR_DIR)/5_1_grt.odb: $(call inputs,$(PNR_DIR)/5_1_grt.odb,$(PNR_DIR)/5_cts.odb flow/route.tcl $(PNR_COMMON))
	$(PNR) -log $(PNR_DIR)/5_1_grt.log flow/route.tcl

$(PNR_DIR)/5_2_route.odb: $(call inputs,$(PNR_DIR)/5_2_route.odb,$(PNR_DIR)/5_1_grt.odb flow/detail_route.tcl $(PNR_COMMON))
	$(PNR) -log $(PNR_DIR)/5_2_route.log flow/detail_route.tcl

$(PNR_DIR)/5_3_eco.odb: $(call inputs,$(PNR_DIR)/5_3_eco.odb,$(PNR_DIR)/5_2_route.odb flow/eco.tcl flow/scan_links.tcl $(PNR_COMMON))
	$(PNR) -log $(PNR_DIR)/5_3_eco.log flow/eco.tcl

$(PNR_DIR)/5_4_recover.odb: $(call inputs,$(PNR_DIR)/5_4_recover.odb,$(PNR_DIR)/5_3_eco.odb flow/recover.tcl $(PNR_COMMON))
	$(PNR) -log $(PNR_DIR)/5_4_recover.log flow/recover.tcl

$(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v &: $(call inputs,$(PNR_DIR)/6_final.odb,$(PNR_DIR)/5_4_recover.odb flow/final.tcl $(PNR_COMMON))
	$(PNR) -log $(PNR_DIR)/6_final.log flow/final.tcl

# GDS: the routed DEF with the kit's cell layouts merged in (KLayout)
ASAP7_VTS := L R SL
GDS_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(ASAP7_VTS),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7)/lef/fakeram_256x64.lef
GDS_CELLS := $(foreach vt,$(ASAP7_VTS),$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(PNR_DIR)/6_final.gds

$(PNR_DIR)/6_final.gds: $(call inputs,$(PNR_DIR)/6_final.gds,$(PNR_DIR)/6_final.def flow/gds.py)
	klayout -zz -r flow/gds.py -rd def_file=$(PNR_DIR)/6_final.def -rd out=$@ -rd lyt=$(ASAP7)/KLayout/asap7.lyt \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd empty='fakeram_.*'

# placement picture (power straps hidden)
picture: $(PNR_DIR)/placed.png

$(PNR_DIR)/placed.png: $(call inputs,$(PNR_DIR)/placed.png,$(PNR_DIR)/4_placed.odb flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

# routed layout, supply straps hidden
$(PNR_DIR)/routed.png: $(call inputs,$(PNR_DIR)/routed.png,$(PNR_DIR)/6_final.def flow/picture.tcl)
	DEF_FILE=$(PNR_DIR)/6_final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl

# ImageMagick writes the time of writing into a PNG (a tIME chunk and date
# texts); the committed pictures leave them out, so that a picture made again
# from the same layout is the same file byte for byte
PNG_STABLE := -define png:exclude-chunks=date,time

# the README's copies, scaled down (ImageMagick)
doc/placed.png: $(call inputs,doc/placed.png,$(PNR_DIR)/placed.png)
	convert $(PNR_DIR)/placed.png -resize 800x -colors 64 $(PNG_STABLE) $@

doc/routed.png: $(call inputs,doc/routed.png,$(PNR_DIR)/routed.png)
	convert $(PNR_DIR)/routed.png -resize 800x -colors 64 $(PNG_STABLE) $@


# floorplan and scan targets held against the placed layout and the settings
FLOORPLAN_ARGS ?=

check-floorplan: $(PNR_DIR)/4_placed.odb
	python3 scripts/check_floorplan.py $(FLOORPLAN_ARGS)

# the specification's table of the SRAMs' places, from a routed DEF
.PHONY: macro-table
MACRO_DEF ?= $(PNR_DIR)/6_final.def

macro-table:
	@python3 scripts/macro_table.py --def $(MACRO_DEF) --lef $(ASAP7)/lef/fakeram_256x64.lef

# sign-off: sources, bench, coverage and mutants
# SIGNOFF_ARGS takes --release or --record for both configurations.
SIGNOFF_ARGS ?=
SIGNOFF := signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS)
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Latency figures of the bench, run in the simulator on copies of the sources.
# The sources as they stand must give figures within the goals, and one more
# register on either path a figure over its goal with every result still right.
# Slot 4 on an earlier position's decision, and weakened stimulus, must fail.
LATENCY_DIR := build/latency
LATENCY_GOAL = $(shell python3 -c 'import tomllib; goals = tomllib.load(open("signoff/$(TOP).limits.toml", "rb"))["goal"]; \
	print(*[int(goal["max"]) for goal in goals if goal["figure"] == "bench_$(1)"])')

define latency_figure
echo "=== $(1): test=$(2), $(3) $(4) $(call LATENCY_GOAL,$(3))"; \
$(SIMULATE) --copy $(LATENCY_DIR)/$(1) --only test=$(2); passed=$$?; \
value=$$(sed -n 's/^FIGURE $(3) //p' $(LATENCY_DIR)/$(1)/sim/test=$(2)*/run.log); \
echo "$(3) $${value:-missing}"; \
test $$passed -eq 0 && test -n "$$value" && test "$$value" $(4) "$(call LATENCY_GOAL,$(3))" \
	|| { echo "=== $(1) failed"; status=1; };
endef

define latency_refused
echo "=== $(1): test=$(2) must fail with \"$(3)\""; \
! $(SIMULATE) --copy $(LATENCY_DIR)/$(1) --only test=$(2) \
	&& grep -q "$(3)" $(LATENCY_DIR)/$(1)/sim/test=$(2)*/run.log \
	|| { echo "=== $(1) failed"; status=1; };
endef

latency-faults:
	@rm -rf $(LATENCY_DIR)/clean && mkdir -p $(LATENCY_DIR)/clean
	@for path in steer best stale stimulus; do \
	    python3 tests/cases/make_latency_register.py $$path $(LATENCY_DIR)/$$path || exit 1; \
	done
	@status=0; \
	$(call latency_figure,clean,demosaic,steer_latency_cycles,-le) \
	$(call latency_figure,clean,workload,best_update_cycles,-le) \
	$(call latency_figure,steer,demosaic,steer_latency_cycles,-gt) \
	$(call latency_figure,best,workload,best_update_cycles,-gt) \
	$(call latency_refused,stale,demosaic,result beat) \
	$(call latency_refused,stimulus,demosaic,steering changes direction only) \
	grep -q "is not a whole number of cycles" $(LATENCY_DIR)/stimulus/sim/test=demosaic*/run.log \
	    || { echo "=== stimulus: the demosaic run did not refuse the result count"; status=1; }; \
	$(call latency_refused,stimulus,workload,not the last position) \
	exit $$status

# sign-off: constraints and taps on the placed layout, every mode and corner
early: $(PNR_DIR)/4_placed.odb
	$(SIGNOFF) --early $(PNR_DIR)/4_placed.def

# scan shift through every chain, and the block's outputs known after reset
# These name no netlist as a prerequisite, so that they never start the flow;
# a missing input fails the script instead.
NETLIST ?= $(PNR_DIR)/4_placed.v
CHAINS ?= $(PNR_DIR)/scan_chains.tsv
SCAN_SIM_DIR ?= $(CHECK_DIR)/sim-scan/$(basename $(notdir $(NETLIST)))$(if \
	$(filter-out $(PNR_DIR)/scan_chains.tsv,$(CHAINS)),-$(basename $(notdir $(CHAINS))))
RESET_RTL_DIR ?= rtl
RESET_NETLIST ?= build/synth/$(TOP).v

# The interface leaves result_data undefined while result_valid is low, and its
# skid register has no reset.
RESET_UNDEFINED := --undefined-data result_data

scan-sim:
	python3 scripts/scan_shift.py --simulator '$(SIM_GATE)' --netlist $(NETLIST) --chains $(CHAINS) \
		--models "$(SIM_MODELS)" --out $(SCAN_SIM_DIR)

# Load, one capture edge with scan_en low and test_mode high, unload: every
# clock gate must pass a capture edge, the always-open one in every pattern.
SCAN_CAPTURE_DIR ?= $(CHECK_DIR)/sim-scan/capture-$(basename $(notdir $(NETLIST)))

scan-capture:
	python3 scripts/scan_shift.py --capture --simulator '$(SIM_GATE)' --netlist $(NETLIST) --chains $(CHAINS) \
		--models "$(SIM_MODELS)" --out $(SCAN_CAPTURE_DIR)

reset-sim:
	python3 scripts/reset_x.py --simulator '$(SIM_RTL)' --rtl $(patsubst rtl/%,$(RESET_RTL_DIR)/%,$(RTL)) \
		--models "$(SIM_MODELS)" --out $(CHECK_DIR)/sim-reset/$(notdir $(RESET_RTL_DIR)) $(RESET_UNDEFINED)

reset-sim-gates:
	python3 scripts/reset_x.py --simulator '$(SIM_GATE)' --netlist $(RESET_NETLIST) \
		--models "$(SIM_MODELS)" --out $(CHECK_DIR)/sim-reset/$(subst /,-,$(patsubst build/%,%,$(basename $(RESET_NETLIST)))) \
		$(RESET_UNDEFINED)

# bump map and sign-off feed points from the grid's DEF
BUMP_DEF ?= $(PNR_DIR)/2_pdn.def

bumps:
	python3 scripts/bump_map.py --def $(BUMP_DEF) --map doc/bump_map.csv --sources signoff/bumps.toml \
		--picture doc/bump_map.png

# targets that sign-off does not measure: core clock skew at both corners, each
# in a session of its own, and the threshold flavours of the final netlist
FINAL_DB ?= $(PNR_DIR)/6_final.odb
FINAL_NETLIST ?= $(PNR_DIR)/6_final.v
SKEW_DB ?= $(FINAL_DB)
SKEW_SPEF_SS ?= $(wildcard $(basename $(SKEW_DB)).spef)
SKEW_SPEF_FF ?= $(SKEW_SPEF_SS)

define skew_corner
DB_FILE=$(SKEW_DB) SPEF_FILE=$(SKEW_SPEF_$(1)) CORNER=$(1) SKEW_DIR=$(CHECK_DIR)/skew SDC_FILE=$(CHECK_SDC) \
	$(PNR) -log $(CHECK_DIR)/skew/clock_skew_$(1).log scripts/clock_skew.tcl || status=1;
endef

clock-skew:
	@mkdir -p $(CHECK_DIR)/skew
	@status=0; \
	$(call skew_corner,SS) \
	$(call skew_corner,FF) \
	exit $$status

VT_NETLIST ?= $(FINAL_NETLIST)

vt-share:
	@mkdir -p $(CHECK_DIR)/vt
	@python3 scripts/vt_share.py $(VT_NETLIST) > $(CHECK_DIR)/vt/vt_share.txt; status=$$?; \
	cat $(CHECK_DIR)/vt/vt_share.txt; exit $$status

# What the timer does at the clock gates and on the test inputs: each mode read
# as the flow reads it and as sign-off does, the functional constraints with the
# always-open gate's pins held, and shift with that gate's enable held low as it
# was before the enable took in test_mode. This is an analysis for the run
# records rather than a check, and it fails only on a missing database or SDC.
.PHONY: gate-timing
GATE_DB ?= $(FINAL_DB)
GATE_SPEF ?= $(wildcard $(basename $(GATE_DB)).spef)
GATE_DIR ?= build/trial-gates/gate_timing/$(basename $(notdir $(GATE_DB)))
GATE_MODES := func shift mbist
GATE_HOLDS := ENA=1 SE=1 ENA=0,SE=1 ENA=0,SE=0
comma := ,

define gate_case
GATE_DB=$(GATE_DB) GATE_SPEF=$(GATE_SPEF) GATE_MODE=$(1) GATE_FREE=$(2) GATE_HOLD='$(3)' \
	GATE_REPORT=$(GATE_DIR)/$(4).rpt $(PNR) -log $(GATE_DIR)/$(4).log scripts/gate_timing.tcl > /dev/null || exit 1; \
	grep -h '^gate_timing: ' $(GATE_DIR)/$(4).log | grep -v ' report in ' >> $(GATE_DIR)/summary.txt;
endef

gate-timing:
	@test -f $(GATE_DB) || { echo "gate-timing: $(GATE_DB) is missing"; exit 1; }
	@mkdir -p $(GATE_DIR)
	@rm -f $(GATE_DIR)/summary.txt
	@$(foreach mode,$(GATE_MODES),$(foreach free,1 0,\
	    $(call gate_case,$(mode),$(free),,$(mode)-$(if $(filter 1,$(free)),free,held))))
	@$(foreach hold,$(GATE_HOLDS),\
	    $(call gate_case,func,1,$(hold),func-free-$(subst =,,$(subst $(comma),-,$(hold)))))
	@$(call gate_case,shift,0,ENA=0,shift-held-ENA0)
	@cat $(GATE_DIR)/summary.txt

# hand-off views, one corner a session; the slow session also writes the LEF,
# the netlists and the constraints by mode
VIEWS_DB ?= $(FINAL_DB)
VIEWS_PARASITICS ?= extract

views: views-ss views-ff

views-ss:
	@mkdir -p build/views
	DB_FILE=$(VIEWS_DB) CORNER=SS PARASITICS=$(VIEWS_PARASITICS) VIEWS_DIR=build/views \
		$(PNR) -log build/views/views_SS.log flow/views.tcl

views-ff: views-ss
	DB_FILE=$(VIEWS_DB) CORNER=FF PARASITICS=$(VIEWS_PARASITICS) VIEWS_DIR=build/views \
		$(PNR) -log build/views/views_FF.log flow/views.tcl

# committed copies of the LEF, Liberty and SDC, which sign-off's rebuilt check
# holds against build/views
COMMITTED_VIEWS := sweetpea.lef sweetpea_ss.lib sweetpea_ff.lib sweetpea_func.sdc sweetpea_shift.sdc \
	sweetpea_mbist.sdc

views-commit:
	@mkdir -p views
	@for view in $(COMMITTED_VIEWS); do \
	    test -s build/views/$$view || { echo "views-commit: build/views/$$view is missing or empty"; exit 1; }; \
	    head -1 build/views/$$view | grep -q "Generated by flow/views.tcl" \
	        || { echo "views-commit: build/views/$$view has no generated mark; run make views"; exit 1; }; \
	done
	cp $(addprefix build/views/,$(COMMITTED_VIEWS)) views/

# Hand-off package of the final layout, gathered after make signoff from the
# layout, the sign-off run, the views and the own checks' reports. Only the
# drop map is drawn here, from the pin voltages of the packaged sign-off run.
# RUN names the run in the manifest (make handoff RUN=release-1.0), and
# HANDOFF_RELEASE selects the targets that the manifest names as makers.
RUN ?= $(shell git describe --always --dirty 2>/dev/null)
HANDOFF_RELEASE ?= 1.1
HANDOFF_OUT ?= build/handoff
HANDOFF_PNR ?= $(PNR_DIR)
HANDOFF_SIGNOFF ?= build/signoff/$(TOP)
HANDOFF_VIEWS ?= build/views
HANDOFF_IDLE ?= $(CHECK_DIR)/idle
HANDOFF_POWER ?= $(CHECK_DIR)/power
HANDOFF_SKEW ?= $(CHECK_DIR)/skew
HANDOFF_DROP ?= $(CHECK_DIR)/drop

HANDOFF_SYNTH ?= build/synth/$(TOP).v
HANDOFF_CHAINS ?= $(HANDOFF_PNR)/scan_chains_cts.tsv
HANDOFF_ARGS ?=

handoff:
	$(DRY_RUN) $(MAKE) --no-print-directory drop-map DROP_SIGNOFF=$(HANDOFF_SIGNOFF) DROP_MAP=$(HANDOFF_DROP)/drop_map.png \
		DROP_RECORD=$(HANDOFF_DROP)/drop_map.json DROP_LABEL="release $(HANDOFF_RELEASE)"
	python3 scripts/handoff.py --release $(HANDOFF_RELEASE) --run "$(RUN)" --pnr $(HANDOFF_PNR) \
		--signoff $(HANDOFF_SIGNOFF) --views $(HANDOFF_VIEWS) --idle $(HANDOFF_IDLE) --power $(HANDOFF_POWER) \
		--skew $(HANDOFF_SKEW) --drop $(HANDOFF_DROP) --synth $(HANDOFF_SYNTH) --chains $(HANDOFF_CHAINS) \
		--out $(HANDOFF_OUT) $(HANDOFF_ARGS)

# the package of release 1.2, from the ECO's layout, sign-off and own checks
ECO_HANDOFF_SIGNOFF ?= build/signoff/$(TOP)_eco

eco-handoff:
	$(DRY_RUN) $(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.2 HANDOFF_PNR=$(ECO_PNR) \
		HANDOFF_SIGNOFF=$(ECO_HANDOFF_SIGNOFF) HANDOFF_VIEWS=$(ECO_DIR)/views CHECK_DIR=$(ECO_DIR) \
		HANDOFF_SYNTH=$(ECO_SYNTH) HANDOFF_OUT=$(ECO_DIR)/handoff

# the package of release 1.3, from the spare layout, its sign-off and own checks
SPARES_HANDOFF_SIGNOFF ?= build/signoff/$(TOP)_spares

spares-handoff:
	$(DRY_RUN) $(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.3 HANDOFF_PNR=$(SPARE_DIR)/pnr \
		HANDOFF_SIGNOFF=$(SPARES_HANDOFF_SIGNOFF) HANDOFF_VIEWS=$(SPARE_DIR)/views CHECK_DIR=$(SPARE_DIR) \
		HANDOFF_SYNTH=$(ECO_SYNTH) HANDOFF_OUT=$(SPARE_DIR)/handoff

# Map of the static drop from a sign-off run's pin voltages. By default it
# redraws the committed picture from release 1.1's run. DROP_RECORD keeps the
# hashes of the voltages it was drawn from, which the hand-off checks.
DROP_SIGNOFF ?= build/signoff/$(TOP)
DROP_MAP ?= doc/drop_map.png
DROP_RECORD ?=
DROP_LABEL ?=

drop-map:
	python3 scripts/drop_map.py --ir $(DROP_SIGNOFF)/ir --out $(DROP_MAP) $(if $(DROP_RECORD),--record $(DROP_RECORD)) \
		$(if $(DROP_LABEL),--label "$(DROP_LABEL)")

# worst setup and hold endpoint of every mode and corner of a sign-off run, as
# an RST table for the run records
WORST_SIGNOFF ?= build/signoff/$(TOP)

worst-paths:
	@python3 scripts/worst_paths.py --signoff $(WORST_SIGNOFF)

# sign-off's power figure in parts, beside the idle check's peak window
POWER_REPORT ?= build/signoff/$(TOP)
POWER_IDLE ?= $(CHECK_DIR)/idle/idle_power.json
POWER_ARGS ?=

power-breakdown:
	@mkdir -p $(CHECK_DIR)/power
	python3 scripts/power_breakdown.py --report $(POWER_REPORT)/report.json \
		--instances $(POWER_REPORT)/power/instances.tsv --limits signoff/$(TOP).limits.toml \
		--idle $(POWER_IDLE) --out $(CHECK_DIR)/power/breakdown $(POWER_ARGS)

# idle against peak standard-cell power, from the workload run on a netlist
# Extracted parasitics are used where a SPEF lies beside the netlist, otherwise
# the wires are estimated from the database of the same name.
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_SPEF ?= $(wildcard $(basename $(POWER_NETLIST)).spef)
POWER_DATABASE ?= $(basename $(POWER_NETLIST)).odb
IDLE_OUT ?= $(CHECK_DIR)/idle
IDLE_ARGS ?=
DESIGN ?= design.json

idle-power:
	@mkdir -p $(IDLE_OUT)
	SDC_FILE=$(CHECK_SDC) $(IDLE_POWER) --netlist $(POWER_NETLIST) --design $(DESIGN) --out $(IDLE_OUT) \
		$(if $(strip $(POWER_SPEF)),--spef $(POWER_SPEF),--database $(POWER_DATABASE)) $(IDLE_ARGS)

# Full sign-off: every stage from the sources to the GDS, the sign-off command,
# then the project's own checks on the final layout. Every check runs even
# after a failure, and the target fails if any of them failed.
OWN_CHECKS := check-floorplan vt-share clock-skew idle-power power-breakdown scan-sim scan-capture reset-sim reset-sim-gates

# make -n still runs a recipe line that names $(MAKE), so in such lines each
# command stands behind $(DRY_RUN), which under -n makes it an echo.
DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),echo)

ECO_FLOORPLAN_ARGS = --mode final --layout $(ECO_PNR)/6_final.def --chains $(ECO_PNR)/scan_chains_cts.tsv

# The same checks on the release 1.2 ECO: its own sign-off configuration, and
# the own checks on its final layout, patched bench and patched RTL, with
# their results under build/eco.
ECO_CHECK_VARS = CHECK_DIR=$(ECO_DIR) FINAL_DB=$(ECO_PNR)/6_final.odb FINAL_NETLIST=$(ECO_PNR)/6_final.v \
	NETLIST=$(ECO_PNR)/6_final.v RESET_NETLIST=$(ECO_PNR)/6_final.v CHAINS=$(ECO_PNR)/scan_chains_cts.tsv \
	POWER_REPORT=build/signoff/$(TOP)_eco RESET_RTL_DIR=$(ECO_SRC)/rtl DESIGN=$(ECO_SRC)/design.json \
	FLOORPLAN_ARGS="$(ECO_FLOORPLAN_ARGS)"

# Each release's sign-off and own checks, as a target of its own so that they
# run side by side, two at a time: three whole sign-off runs at once took
# more than the machine's 47 GB, and one was killed. Every check runs even
# after a failure, and the target fails if any of them failed.
define release_signoff
@status=0; \
$(DRY_RUN) $(1) -j $(SIGNOFF_CORES) || status=1; \
for check in $(2); do \
    echo "=== $(4) $$check"; \
    $(DRY_RUN) $(MAKE) --no-print-directory $$check $(3) \
        || { status=1; echo "=== $(4) $$check failed"; }; \
done; \
exit $$status
endef

SIGNOFF_CORES ?= 7
SPARE_FLOORPLAN_ARGS = --mode final --layout $(SPARE_PNR)/6_final.def --chains $(SPARE_PNR)/scan_chains_cts.tsv
SPARE_CHECK_VARS = CHECK_DIR=$(SPARE_DIR) FINAL_DB=$(SPARE_PNR)/6_final.odb FINAL_NETLIST=$(SPARE_PNR)/6_final.v \
	NETLIST=$(SPARE_PNR)/6_final.v RESET_NETLIST=$(SPARE_PNR)/6_final.v CHAINS=$(SPARE_PNR)/scan_chains_cts.tsv \
	POWER_REPORT=build/signoff/$(TOP)_spares RESET_RTL_DIR=$(ECO_SRC)/rtl DESIGN=$(ECO_SRC)/design.json \
	FLOORPLAN_ARGS="$(SPARE_FLOORPLAN_ARGS)"
SPARE_OWN_CHECKS := $(OWN_CHECKS) spare-check

METAL_FLOORPLAN_ARGS = --mode final --layout $(METAL_PNR)/6_final.def --chains $(METAL_PNR)/scan_chains_cts.tsv
METAL_CHECK_VARS = CHECK_DIR=$(METAL_DIR) FINAL_DB=$(METAL_PNR)/6_final.odb FINAL_NETLIST=$(METAL_PNR)/6_final.v \
	NETLIST=$(METAL_PNR)/6_final.v RESET_NETLIST=$(METAL_PNR)/6_final.v CHAINS=$(METAL_PNR)/scan_chains_cts.tsv \
	POWER_REPORT=build/signoff/$(TOP)_metal RESET_RTL_DIR=$(METAL_SRC)/rtl DESIGN=$(METAL_SRC)/design.json \
	FLOORPLAN_ARGS="$(METAL_FLOORPLAN_ARGS)"
METAL_OWN_CHECKS := $(OWN_CHECKS) metal-spare-check metal-gds-layers metal-verify

.PHONY: signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4

signoff-1.1:
	$(call release_signoff,$(SIGNOFF),$(OWN_CHECKS),NETLIST=$(FINAL_NETLIST) RESET_NETLIST=$(FINAL_NETLIST) \
		CHAINS=$(PNR_DIR)/scan_chains_cts.tsv,1.1)

signoff-1.2:
	$(call release_signoff,$(ECO_SIGNOFF),$(OWN_CHECKS),$(ECO_CHECK_VARS),1.2)

signoff-1.3:
	$(call release_signoff,$(SPARE_SIGNOFF),$(SPARE_OWN_CHECKS),$(SPARE_CHECK_VARS),1.3)

signoff-1.4:
	$(call release_signoff,$(METAL_SIGNOFF),$(METAL_OWN_CHECKS),$(METAL_CHECK_VARS),1.4)

# The two grades' layouts are built side by side, each in a make of its own
# with one job, since the views name no database as a prerequisite. The fast
# grade's sign-off holds its pins and outline to the base grade's final DEF.
BASE_LAYOUTS = $(BASE_SPARE_PNR)/6_final.gds base-views
FAST_LAYOUTS = $(FAST_SPARE_PNR)/6_final.gds fast-views

.PHONY: layouts-base layouts-fast

layouts-base:
	$(DRY_RUN) $(MAKE) --no-print-directory -j 1 $(BASE_LAYOUTS)

layouts-fast:
	$(DRY_RUN) $(MAKE) --no-print-directory -j 1 $(FAST_LAYOUTS)

signoff:
	@$(MAKE) --no-print-directory -j 2 --output-sync=target layouts-base layouts-fast || exit 1
	@$(MAKE) --no-print-directory -k -j 2 --output-sync=target signoff-base signoff-fast; \
	status=$$?; \
	echo "sign-off reports: build/signoff/$(TOP)_base/report.json, build/signoff/$(TOP)_fast/report.json"; \
	echo "own checks: build/base and build/fast (skew, vt, idle, power, sim-scan, sim-reset, spares)"; \
	echo "layouts: $(BASE_SPARE_PNR)/6_final.gds, $(FAST_SPARE_PNR)/6_final.gds"; \
	exit $$status

# Continuous integration in three lanes side by side. The base grade's: its
# bench, release 1.4's hand mutants and the latency figures, its flow through
# placement, the placed netlist against its RTL, early sign-off, the floorplan
# targets and the scan and reset simulations. The fast grade's: its bench and
# the grade field on the base grade's RTL, its flow through placement, the
# placed netlist against its RTL, early sign-off and the floorplan check. The
# third runs the fast grade's bench on the hand mutants of its RTL and of the
# repair, and the repair's cases on both grades without it. A lane stops at
# its first failure.
CI_STEPS := base-bench metal-mutant-benches latency-faults base-place base-equiv-placed base-early \
	base-check-floorplan scan-sim scan-capture reset-sim
CI_BASE_VARS = NETLIST=$(BASE_PNR)/4_placed.v CHAINS=$(BASE_PNR)/scan_chains.tsv CHECK_DIR=$(BASE_DIR) \
	RESET_RTL_DIR=$(BASE_SRC)/rtl METAL_MUTANT_SOURCE=$(BASE_SRC)
CI_FAST_STEPS := fast-bench fast-grade-base fast-place fast-equiv-placed fast-early fast-check-floorplan
CI_MUTANT_STEPS := ci-mutant-source fast-mutant-benches fault-benches fix-mutant-benches
# the mutant lane's own copy of the fast grade's sources, so that the two fast
# lanes never write the same folder
CI_MUTANT_SOURCE := build/ci-mutants/src

define ci_lane
@passed=0; failed=0; \
for step in $(2); do \
    echo "=== $(1) $$step"; \
    if $(DRY_RUN) $(MAKE) --no-print-directory -j 1 $$step $(3); then passed=$$((passed + 1)); \
    else failed=$$((failed + 1)); echo "=== $(1) $$step failed"; break; fi; \
done; \
echo "$(1): $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

.PHONY: ci-base ci-fast ci-mutants ci-mutant-source

ci:
	@$(MAKE) --no-print-directory -k -j 3 --output-sync=target ci-base ci-fast ci-mutants

ci-base:
	$(call ci_lane,base,$(CI_STEPS),$(CI_BASE_VARS))

ci-fast:
	$(call ci_lane,fast,$(CI_FAST_STEPS))

ci-mutants:
	$(call ci_lane,mutants,$(CI_MUTANT_STEPS),FAST_MUTANT_SOURCE=$(CI_MUTANT_SOURCE) \
		FAST_MUTANT_DIR=build/ci-mutants FIX_MUTANT_SOURCE=$(CI_MUTANT_SOURCE) FIX_MUTANT_DIR=build/ci-fix-mutants)

ci-mutant-source:
	python3 scripts/eco_source.py --out $(CI_MUTANT_SOURCE) $(FAST_SOURCE_PATCHES)

equiv-placed: $(PNR_DIR)/4_placed.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PNR_DIR)/4_placed.v

# The router's slack at every endpoint of the final layout against sign-off's
# tables: each mode and corner in a session of its own, once on the router's
# extraction and once on sign-off's SPEF of that corner. Results and the spread
# of the differences go to build/timer-gap.
GAP_DB ?= $(FINAL_DB)
GAP_SPEF ?= $(basename $(GAP_DB)).spef
GAP_SIGNOFF ?= build/signoff/$(TOP)
GAP_DIR ?= build/timer-gap
GAP_MODES ?= func shift mbist
GAP_CORNERS ?= SS FF
GAP_ONE_SIDED ?= 10

gap_spef = $(if $(filter router,$(2)),$(GAP_SPEF),$(GAP_SIGNOFF)/parasitics/$(1).spef)

define gap_session
GAP_DB=$(GAP_DB) GAP_SPEF=$(call gap_spef,$(2),$(3)) GAP_MODE=$(1) GAP_CORNER=$(2) \
	GAP_TABLE=$(GAP_DIR)/router/$(1)_$(2)_$(3).tsv \
	$(PNR) -log $(GAP_DIR)/router/$(1)_$(2)_$(3).log scripts/timer_gap.tcl > /dev/null \
	|| { grep -h "timer_gap: FAIL" $(GAP_DIR)/router/$(1)_$(2)_$(3).log; exit 1; }; \
	grep -h "^timer_gap: m[ai][xn]: " $(GAP_DIR)/router/$(1)_$(2)_$(3).log | sed "s/^/$(1) $(2) $(3) /";
endef

timer-gap:
	@rm -rf $(GAP_DIR)/router && mkdir -p $(GAP_DIR)/router
	@$(foreach mode,$(GAP_MODES),$(foreach corner,$(GAP_CORNERS),$(foreach wires,router signoff,\
	    $(call gap_session,$(mode),$(corner),$(wires)))))
	python3 scripts/timer_gap.py --router $(GAP_DIR)/router --signoff $(GAP_SIGNOFF) --out $(GAP_DIR) \
		--modes $(GAP_MODES) --corners $(GAP_CORNERS) --one-sided $(GAP_ONE_SIDED)

# Release 1.2 ECO
# The change stands as patches in eco/, which apply to a copy of the frozen
# sources under build/eco/src. The frozen sources still build release 1.1.

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(call inputs,$(ECO_SRC)/design.json,$(ECO_PATCHES) $(RTL) design.json $(wildcard tb/*.v tb/*.sv) \
		model/sweetpea_model.sv scripts/eco_source.py)
	python3 scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES)

eco-bench: $(ECO_SRC)/design.json
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/eco-bench

# the patched RTL, synthesized with the frozen script and settings

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): SYNTH_DIR = $(ECO_DIR)/synth
$(ECO_SYNTH): RTL = $(ECO_RTL)
$(ECO_SYNTH): $(ECO_SRC)/design.json $(call inputs,$(ECO_SYNTH),$(ECO_PATCHES) $(RTL) $(SDC) constraints/ungated_registers.txt \
		tools/synth.tcl)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)
	@cat $(SYNTH_DIR)/cells.txt

# ECO stages on release 1.1's final database, in a folder of their own
ECO_COMMON := flow/eco_common.tcl $(PNR_COMMON)
CELL_LEFS := $(foreach vt,$(ASAP7_VTS),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7)/lef/fakeram_256x64.lef

eco-cones: $(ECO_PNR)/eco_edits.tcl
eco-patch: $(ECO_PNR)/eco_1_patch.odb
eco-place: $(ECO_PNR)/eco_2_place.odb
eco-route: $(ECO_PNR)/eco_3_route.odb
eco-repair: $(ECO_PNR)/eco_4_repair.odb
eco-final: $(ECO_PNR)/6_final.odb
eco-gds: $(ECO_PNR)/6_final.gds

$(ECO_PNR)/eco_edits.tcl: $(call inputs,$(ECO_PNR)/eco_edits.tcl,$(ECO_SYNTH) build/synth/$(TOP).v $(PNR_DIR)/6_final.v scripts/eco_cones.py)
	@mkdir -p $(ECO_PNR)
	python3 scripts/eco_cones.py --patched $(ECO_SYNTH) --frozen build/synth/$(TOP).v --final $(PNR_DIR)/6_final.v \
		$(addprefix --lef ,$(CELL_LEFS)) --tcl $@ --report $(ECO_PNR)/eco_cones.json

$(ECO_PNR)/eco_1_patch.odb: $(call inputs,$(ECO_PNR)/eco_1_patch.odb,$(ECO_PNR)/eco_edits.tcl $(PNR_DIR)/6_final.odb flow/eco_patch.tcl $(ECO_COMMON))
	$(ECO_ENV) $(PNR) -log $(ECO_PNR)/eco_1_patch.log flow/eco_patch.tcl

$(ECO_PNR)/eco_2_place.odb: $(call inputs,$(ECO_PNR)/eco_2_place.odb,$(ECO_PNR)/eco_1_patch.odb flow/eco_place.tcl $(ECO_COMMON))
	$(ECO_ENV) $(PNR) -log $(ECO_PNR)/eco_2_place.log flow/eco_place.tcl

$(ECO_PNR)/eco_3_route.odb: $(call inputs,$(ECO_PNR)/eco_3_route.odb,$(ECO_PNR)/eco_2_place.odb flow/eco_route.tcl $(ECO_COMMON))
	$(ECO_ENV) $(PNR) -log $(ECO_PNR)/eco_3_route.log flow/eco_route.tcl

$(ECO_PNR)/eco_4_repair.odb: $(call inputs,$(ECO_PNR)/eco_4_repair.odb,$(ECO_PNR)/eco_3_route.odb flow/eco_repair.tcl flow/scan_links.tcl \
		$(ECO_COMMON))
	$(ECO_ENV) $(PNR) -log $(ECO_PNR)/eco_4_repair.log flow/eco_repair.tcl

$(ECO_PNR)/6_final.odb $(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.v $(ECO_PNR)/scan_chains_cts.tsv &: \
		$(call inputs,$(ECO_PNR)/6_final.odb,$(ECO_PNR)/eco_4_repair.odb flow/eco_final.tcl $(PNR_DIR)/scan_chains_cts.tsv $(ECO_COMMON))
	$(ECO_ENV) $(PNR) -log $(ECO_PNR)/6_final.log flow/eco_final.tcl

$(ECO_PNR)/6_final.gds: $(call inputs,$(ECO_PNR)/6_final.gds,$(ECO_PNR)/6_final.def flow/gds.py)
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_PNR)/6_final.def -rd out=$@ -rd lyt=$(ASAP7)/KLayout/asap7.lyt \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd empty='fakeram_.*'

# the ECO configuration's [frozen] table, from the ECO's lists
eco-frozen: $(ECO_PNR)/6_final.odb
	python3 scripts/eco_frozen.py --pnr $(ECO_PNR) --start $(PNR_DIR)/6_final.def --out signoff/$(TOP)_eco_frozen.toml

# hand-off views of the ECO, one corner a session
eco-views:
	@mkdir -p $(ECO_DIR)/views
	DB_FILE=$(ECO_PNR)/6_final.odb CORNER=SS PARASITICS=extract VIEWS_DIR=$(ECO_DIR)/views SYNTH_NETLIST=$(ECO_SYNTH) \
		$(PNR) -log $(ECO_DIR)/views/views_SS.log flow/views.tcl
	DB_FILE=$(ECO_PNR)/6_final.odb CORNER=FF PARASITICS=extract VIEWS_DIR=$(ECO_DIR)/views SYNTH_NETLIST=$(ECO_SYNTH) \
		$(PNR) -log $(ECO_DIR)/views/views_FF.log flow/views.tcl

eco-views-commit:
	@mkdir -p views/eco
	@for view in $(COMMITTED_VIEWS); do \
	    test -s $(ECO_DIR)/views/$$view || { echo "eco-views-commit: $(ECO_DIR)/views/$$view is missing or empty"; exit 1; }; \
	    head -1 $(ECO_DIR)/views/$$view | grep -q "Generated by flow/views.tcl" \
	        || { echo "eco-views-commit: $(ECO_DIR)/views/$$view has no generated mark"; exit 1; }; \
	done
	cp $(addprefix $(ECO_DIR)/views/,$(COMMITTED_VIEWS)) views/eco/

# the ECO's routed layout without wires, its new cells drawn in red
$(ECO_PNR)/routed_eco.png: $(call inputs,$(ECO_PNR)/routed_eco.png,$(ECO_PNR)/6_final.def flow/eco_picture.tcl)
	RESULTS_DIR=$(ECO_PNR) SYNTH_NETLIST=$(ECO_SYNTH) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/eco_picture.tcl
	convert $(ECO_PNR)/routed.png -fill red -stroke red -strokewidth 2 \
		-draw "$$(tr '\n' ' ' < $(ECO_PNR)/eco_boxes.txt)" $@

# the copies made afresh, since a committed copy is newer than a new
# checksum file and would otherwise stand; doc/routed.png is release 1.2's
# with its ECO cells, doc/routed_spares.png release 1.3's with its spares,
# doc/routed_metal.png release 1.4's with the spares that its edits use
.PHONY: pictures
pictures: $(PNR_DIR)/placed.png $(ECO_PNR)/routed_eco.png $(SPARE_PNR)/routed_spares.png $(METAL_PNR)/routed_metal.png
	convert $(PNR_DIR)/placed.png -resize 800x -colors 64 $(PNG_STABLE) doc/placed.png
	convert $(ECO_PNR)/routed_eco.png -resize 800x -colors 64 $(PNG_STABLE) doc/routed.png
	convert $(SPARE_PNR)/routed_spares.png -resize 800x -colors 64 $(PNG_STABLE) doc/routed_spares.png
	convert $(METAL_PNR)/routed_metal.png -resize 800x -colors 64 $(PNG_STABLE) doc/routed_metal.png

eco-equiv: $(ECO_SYNTH)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_SYNTH) RTL="$(ECO_RTL)" SYNTH_DIR=$(ECO_DIR)/synth

# Hand mutants of the second-best cost that no bench input tells apart from
# the design. The compare mutant is proved equal to the patched RTL both ways
# by the equivalence checker: its netlist against the patched RTL, and the
# patched netlist against its RTL. The mask mutant differs from the design
# only in states that no reset reaches, and the checker gives no answer on it
# with or without a reset. The formal tool proves by induction on the post
# unit that no record is offered from such a state, and it must refuse the
# leak mutant, which breaks that. Only a proof, or the expected refusal, passes.
MUTANT_DIR := build/mutants
EQUIV_MUTANTS := compare
RTL_NAMES := $(notdir $(RTL))
MUTANT_FILES := $(foreach mutant,compare mask leak,$(MUTANT_DIR)/$(mutant)/src/sweetpea_post.v \
	$(MUTANT_DIR)/$(mutant)/synth/$(TOP).v)

.PHONY: mutant-proofs

mutant-proofs:
	@status=0; \
	for mutant in $(EQUIV_MUTANTS); do \
	    for side in netlist rtl; do \
	        echo "=== $$mutant, $$side"; \
	        $(DRY_RUN) $(MAKE) --no-print-directory mutant-$$mutant-$$side \
	            || { status=1; echo "=== $$mutant, $$side failed"; }; \
	    done; \
	done; \
	echo "=== mask, induction"; \
	$(DRY_RUN) $(MAKE) --no-print-directory mutant-mask-induction || { status=1; echo "=== mask, induction failed"; }; \
	echo "=== leak, induction must fail"; \
	$(DRY_RUN) $(MAKE) --no-print-directory mutant-leak-induction; \
	$(DRY_RUN) grep -q "DONE (FAIL, rc=2)" $(MUTANT_DIR)/formal/leak/sby.log \
	    && $(DRY_RUN) grep -q "Assert failed in second_record" $(MUTANT_DIR)/formal/leak/sby.log \
	    || { status=1; echo "=== leak was not refused by its assertion"; }; \
	exit $$status

# kept after the proofs, since make would remove them as intermediate files
.SECONDARY: $(MUTANT_FILES)

$(MUTANT_DIR)/%/src/sweetpea_post.v: $(ECO_SRC)/design.json $(call sums,tests/cases/make_second_mutants.py)
	python3 tests/cases/make_second_mutants.py $* $(@D)

# the mutant synthesized with the frozen script and settings, as make eco-synth does
$(MUTANT_DIR)/%/synth/$(TOP).v: SYNTH_DIR = $(MUTANT_DIR)/$*/synth
$(MUTANT_DIR)/%/synth/$(TOP).v: RTL = $(addprefix $(MUTANT_DIR)/$*/src/,$(RTL_NAMES))
$(MUTANT_DIR)/%/synth/$(TOP).v: $(MUTANT_DIR)/%/src/sweetpea_post.v \
		$(call sums,$(SDC) constraints/ungated_registers.txt tools/synth.tcl)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)

mutant-%-netlist: EQUIV_NAME = mutant-$*-netlist
mutant-%-netlist: EQUIV_NETLIST = $(MUTANT_DIR)/$*/synth/$(TOP).v
mutant-%-netlist: EQUIV_HINTS = $(MUTANT_DIR)/$*/synth/hints
mutant-%-netlist: RTL = $(ECO_RTL)
mutant-%-netlist: $(MUTANT_DIR)/%/synth/$(TOP).v
	$(EQUIV)

mutant-%-rtl: EQUIV_NAME = mutant-$*-rtl
mutant-%-rtl: EQUIV_NETLIST = $(ECO_SYNTH)
mutant-%-rtl: EQUIV_HINTS = $(ECO_DIR)/synth/hints
mutant-%-rtl: RTL = $(addprefix $(MUTANT_DIR)/$*/src/,$(RTL_NAMES))
mutant-%-rtl: $(ECO_SYNTH) $(MUTANT_DIR)/%/src/sweetpea_post.v
	$(EQUIV)

mutant-%-induction: $(MUTANT_DIR)/%/src/sweetpea_post.v
	@rm -rf $(MUTANT_DIR)/formal/$* && mkdir -p $(MUTANT_DIR)/formal/$*
	@cp $< tests/formal/second_record.sv tests/formal/second_record.sby $(MUTANT_DIR)/formal/$*/
	@cd $(MUTANT_DIR)/formal/$* && sby -f second_record.sby > sby.log 2>&1; status=$$?; \
	grep -E "summary: .*(returned|failed assertion|successful)|DONE" sby.log; exit $$status

# The patched bench on each hand mutant's copy. The compare and mask mutants
# must pass every run, and the leak mutant must fail test=second_best alone,
# with the bench's own verdict.
# The bench runner reads design.json from its working folder, so it runs in
# the copy beside the patched description and is called by its full path.
MUTANT_SIMULATE = $(subst tools/sim.py,$(CURDIR)/tools/sim.py,$(SIMULATE))

define mutant_bench
echo "=== $(1): $(if $(2),test=$(2) must fail,every run must pass)"; \
rm -rf $(MUTANT_DIR)/$(1)/src/sim; \
cp $(ECO_SRC)/design.json $(MUTANT_DIR)/$(1)/src/design.json; \
(cd $(MUTANT_DIR)/$(1)/src && $(MUTANT_SIMULATE) --copy .) > $(MUTANT_DIR)/$(1)/bench.log 2>&1; code=$$?; \
cat $(MUTANT_DIR)/$(1)/bench.log; \
ran=$$(grep -cE "^(pass|FAIL)  " $(MUTANT_DIR)/$(1)/bench.log); \
failed=$$(sed -n "s/^FAIL  test=\([^ ,]*\).*/\1/p" $(MUTANT_DIR)/$(1)/bench.log | tr "\n" " " | sed "s/ $$//"); \
if test "$$ran" != "$$runs"; then echo "=== $(1): $$ran of $$runs runs reported"; status=1; \
elif test "$$failed" != "$(2)"; then echo "=== $(1): runs failed: $${failed:-none}, expected: $(or $(2),none)"; status=1; \
$(if $(2),\
elif test $$code -ne 0 && grep -q "^BENCH FAIL" $(MUTANT_DIR)/$(1)/src/sim/test=$(2)*/run.log; then \
    echo "=== $(1) killed by test=$(2) with $$((ran - 1)) of $$runs runs passing"; \
    grep -h -m 1 "^ERROR " $(MUTANT_DIR)/$(1)/src/sim/test=$(2)*/run.log; \
    grep -h "^BENCH FAIL" $(MUTANT_DIR)/$(1)/src/sim/test=$(2)*/run.log; \
else echo "=== $(1): test=$(2) failed without the bench's verdict"; status=1; fi;,\
elif test $$code -eq 0; then echo "=== $(1) survives, $$ran of $$runs runs pass"; \
else echo "=== $(1): the runner failed (exit $$code)"; status=1; fi;)
endef

.PHONY: mutant-benches

mutant-benches: SIM_MODELS := $(abspath $(SIM_MODELS))
mutant-benches: $(foreach mutant,compare mask leak,$(MUTANT_DIR)/$(mutant)/src/sweetpea_post.v)
	@status=0; \
	runs=$$(python3 -c 'import json; print(len(json.load(open("$(ECO_SRC)/design.json"))["bench"]["plusargs"]))'); \
	$(call mutant_bench,compare,) \
	$(call mutant_bench,mask,) \
	$(call mutant_bench,leak,second_best) \
	exit $$status

# scan chains traced in a netlist against a chain table, without simulating
.PHONY: scan-chains

scan-chains:
	python3 scripts/scan_chains.py check --netlist $(NETLIST) --chains $(CHAINS)

# Spare groups of release 1.3 on release 1.2's final layout: their ties, the
# clock nets, the distance from every logic cell to each spare type, and
# release 1.2 unchanged around them
.PHONY: spare-check
SPARE_NETLIST ?= build/spares/pnr/6_final.v
SPARE_DEF ?= build/spares/pnr/6_final.def
SPARE_TABLE ?= build/spares/pnr/spare_table.tsv
SPARE_RELEASE_DEF ?= $(ECO_PNR)/6_final.def

spare-check:
	python3 scripts/spare_check.py --netlist $(SPARE_NETLIST) --def $(SPARE_DEF) --release-def $(SPARE_RELEASE_DEF) \
		--table $(SPARE_TABLE)

# Release 1.4's metal-only ECO against release 1.3: the edit table's pins and
# nets, release 1.3's cells in place, the spares left and their ties, and the
# GDS changed in the top cell's wiring only
.PHONY: metal-spare-check metal-gds-layers
METAL_RELEASE_PNR ?= build/spares/pnr
METAL_CHECK_PNR ?= build/metal/pnr
METAL_GDS_REPORT ?= $(METAL_CHECK_PNR)/gds_layers.json
# set empty to leave the nets of the changed wires unchecked
METAL_GDS_EDITS ?= $(METAL_CHECK_PNR)/metal_edits.tsv

metal-spare-check:
	python3 scripts/spare_check.py --edits $(METAL_CHECK_PNR)/metal_edits.tsv --netlist $(METAL_CHECK_PNR)/6_final.v \
		--def $(METAL_CHECK_PNR)/6_final.def --release-def $(METAL_RELEASE_PNR)/6_final.def \
		--table $(METAL_RELEASE_PNR)/spare_table.tsv

metal-gds-layers:
	python3 scripts/gds_layers.py --before $(METAL_RELEASE_PNR)/6_final.gds --after $(METAL_CHECK_PNR)/6_final.gds \
		$(if $(METAL_GDS_EDITS),--edits $(METAL_GDS_EDITS)) --report $(METAL_GDS_REPORT)

# every bad input of tests/cases against its check, in build/cases
bad-inputs:
	python3 tests/run_cases.py --router '$(PNR)' --threads $(THREADS)

clean:
	rm -rf build/stamps build/synth build/equiv build/sim build/pnr build/pnr-bad build/signoff build/ci build/latency build/views build/idle build/power build/skew build/vt build/sim-scan build/sim-reset build/trial-gates build/handoff build/drop build/cases build/eco build/spares build/timer-gap \
		build/metal build/metal-mutants build/fast build/fast-base build/fast-mutants build/ci-mutants \
		build/base build/fault-benches build/fix-mutants build/ci-fix-mutants

# Release 1.3: spare cell groups in release 1.2's final layout, under
# build/spares. The plan takes filler gaps only; the stages place the groups,
# route their tie nets and check the result against release 1.2.
SPARE_COMMON := flow/spare_common.tcl $(ECO_COMMON)

.PHONY: spares-plan spares-place spares-route spares-final spares-gds spares-views spares-views-commit view-changes

spares-plan: $(SPARE_PNR)/spare_plan.tsv
spares-place: $(SPARE_PNR)/spare_1_place.odb
spares-route: $(SPARE_PNR)/spare_2_route.odb
spares-final: $(SPARE_PNR)/6_final.odb
spares-gds: $(SPARE_PNR)/6_final.gds

$(SPARE_PNR)/spare_plan.tsv $(SPARE_PNR)/spare_fillers.txt &: $(call inputs,$(SPARE_PNR)/spare_plan.tsv,$(ECO_PNR)/6_final.def scripts/spare_plan.py)
	@mkdir -p $(SPARE_PNR)
	python3 scripts/spare_plan.py --def $(ECO_PNR)/6_final.def $(addprefix --lef ,$(CELL_LEFS)) \
		--plan $(SPARE_PNR)/spare_plan.tsv --fillers $(SPARE_PNR)/spare_fillers.txt --report $(SPARE_PNR)/spare_plan.json

$(SPARE_PNR)/spare_1_place.odb: $(call inputs,$(SPARE_PNR)/spare_1_place.odb,$(SPARE_PNR)/spare_plan.tsv $(SPARE_PNR)/spare_fillers.txt \
		$(ECO_PNR)/6_final.odb flow/spare_place.tcl $(SPARE_COMMON))
	$(SPARE_ENV) $(PNR) -log $(SPARE_PNR)/spare_1_place.log flow/spare_place.tcl

$(SPARE_PNR)/spare_2_route.odb: $(call inputs,$(SPARE_PNR)/spare_2_route.odb,$(SPARE_PNR)/spare_1_place.odb flow/spare_route.tcl $(SPARE_COMMON))
	$(SPARE_ENV) $(PNR) -log $(SPARE_PNR)/spare_2_route.log flow/spare_route.tcl

$(SPARE_PNR)/6_final.odb $(SPARE_PNR)/6_final.def $(SPARE_PNR)/6_final.v $(SPARE_PNR)/scan_chains_cts.tsv \
		$(SPARE_PNR)/spare_table.tsv &: \
		$(call inputs,$(SPARE_PNR)/6_final.odb,$(SPARE_PNR)/spare_2_route.odb flow/spare_final.tcl $(ECO_PNR)/scan_chains_cts.tsv $(SPARE_COMMON))
	$(SPARE_ENV) $(PNR) -log $(SPARE_PNR)/6_final.log flow/spare_final.tcl
	@# the stage copies release 1.2's chain table with its old date, which would make this rule run every time
	@touch $(SPARE_PNR)/scan_chains_cts.tsv

$(SPARE_PNR)/6_final.gds: $(call inputs,$(SPARE_PNR)/6_final.gds,$(SPARE_PNR)/6_final.def flow/gds.py)
	klayout -zz -r flow/gds.py -rd def_file=$(SPARE_PNR)/6_final.def -rd out=$@ -rd lyt=$(ASAP7)/KLayout/asap7.lyt \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd empty='fakeram_.*'

# hand-off views of release 1.3, one corner a session
spares-views:
	@mkdir -p $(SPARE_DIR)/views
	DB_FILE=$(SPARE_PNR)/6_final.odb CORNER=SS PARASITICS=extract VIEWS_DIR=$(SPARE_DIR)/views SYNTH_NETLIST=$(ECO_SYNTH) \
		$(PNR) -log $(SPARE_DIR)/views/views_SS.log flow/views.tcl
	DB_FILE=$(SPARE_PNR)/6_final.odb CORNER=FF PARASITICS=extract VIEWS_DIR=$(SPARE_DIR)/views SYNTH_NETLIST=$(ECO_SYNTH) \
		$(PNR) -log $(SPARE_DIR)/views/views_FF.log flow/views.tcl

spares-views-commit:
	@mkdir -p views/spares
	@for view in $(COMMITTED_VIEWS); do \
	    test -s $(SPARE_DIR)/views/$$view || { echo "spares-views-commit: $(SPARE_DIR)/views/$$view is missing or empty"; exit 1; }; \
	    head -1 $(SPARE_DIR)/views/$$view | grep -q "Generated by flow/views.tcl" \
	        || { echo "spares-views-commit: $(SPARE_DIR)/views/$$view has no generated mark"; exit 1; }; \
	done
	cp $(addprefix $(SPARE_DIR)/views/,$(COMMITTED_VIEWS)) views/spares/

# release 1.3's routed layout without wires, its spare and tie cells drawn in red
$(SPARE_PNR)/routed_spares.png: $(call inputs,$(SPARE_PNR)/routed_spares.png,$(SPARE_PNR)/6_final.def $(SPARE_PNR)/spare_table.tsv flow/spare_picture.tcl)
	SPARE_RESULTS_DIR=$(SPARE_PNR) SYNTH_NETLIST=$(ECO_SYNTH) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/spare_picture.tcl
	convert $(SPARE_PNR)/routed.png -fill red -stroke red -strokewidth 3 \
		-draw "$$(tr '\n' ' ' < $(SPARE_PNR)/spare_boxes.txt)" $@

# Liberty of release 1.3 against release 1.2's, table by table
view-changes:
	python3 scripts/view_changes.py --before views/eco --after views/spares

# Release 1.4: metal-only ECO on release 1.3's final layout, under build/metal
.PHONY: metal-src metal-bench metal-synth metal-equiv

metal-src: $(METAL_SRC)/design.json

$(METAL_SRC)/design.json: $(call inputs,$(METAL_SRC)/design.json,$(ECO_PATCHES) $(METAL_PATCHES) $(RTL) design.json $(wildcard tb/*.v tb/*.sv) \
		model/sweetpea_model.sv scripts/eco_source.py)
	python3 scripts/eco_source.py --out $(METAL_SRC) $(ECO_PATCHES) $(METAL_PATCHES)

metal-bench: $(METAL_SRC)/design.json
	$(METAL_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/metal-bench

# the twice-patched RTL, synthesized with the frozen script and settings
metal-synth: $(METAL_SYNTH)

$(METAL_SYNTH): SYNTH_DIR = $(METAL_DIR)/synth
$(METAL_SYNTH): RTL = $(METAL_RTL)
$(METAL_SYNTH): $(METAL_SRC)/design.json $(call inputs,$(METAL_SYNTH),$(ECO_PATCHES) $(METAL_PATCHES) $(RTL) $(SDC) \
		constraints/ungated_registers.txt tools/synth.tcl)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)
	@cat $(SYNTH_DIR)/cells.txt

metal-equiv: $(METAL_SYNTH)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(METAL_SYNTH) RTL="$(METAL_RTL)" SYNTH_DIR=$(METAL_DIR)/synth

# Metal-only ECO stages on release 1.3's final layout. The changed registers
# come from a comparison of next-state functions, the edits are mapped onto
# spares, and the changed nets are routed with every other wire held.
METAL_COMMON := flow/metal_common.tcl $(ECO_COMMON)
METAL_ENV := METAL_RESULTS_DIR=$(METAL_PNR) SYNTH_NETLIST=$(METAL_SYNTH) RELEASE_DIR=$(SPARE_PNR)

.PHONY: metal-diff metal-map metal-edit metal-route metal-final metal-gds

metal-diff: $(METAL_PNR)/metal_diff.json
metal-map: $(METAL_PNR)/metal_edits.tsv
metal-edit: $(METAL_PNR)/metal_1_edit.odb
metal-route: $(METAL_PNR)/metal_3_routed.odb
metal-final: $(METAL_PNR)/6_final.odb
metal-gds: $(METAL_PNR)/6_final.gds

$(METAL_PNR)/metal_diff.json: $(call inputs,$(METAL_PNR)/metal_diff.json,$(METAL_SYNTH) $(SPARE_PNR)/6_final.v scripts/metal_diff.py scripts/logic_sim.py)
	@mkdir -p $(METAL_PNR)
	python3 scripts/metal_diff.py --before $(SPARE_PNR)/6_final.v --after $(METAL_SYNTH) --report $@

$(METAL_PNR)/metal_edits.tsv $(METAL_PNR)/metal_edits.tcl &: $(call inputs,$(METAL_PNR)/metal_edits.tsv,$(METAL_PNR)/metal_diff.json \
		$(SPARE_PNR)/6_final.def $(SPARE_PNR)/6_final.v $(SPARE_PNR)/spare_table.tsv scripts/metal_map.py \
		scripts/logic_sim.py)
	python3 scripts/metal_map.py --def $(SPARE_PNR)/6_final.def --netlist $(SPARE_PNR)/6_final.v \
		--spare-table $(SPARE_PNR)/spare_table.tsv --diff $(METAL_PNR)/metal_diff.json $(addprefix --lef ,$(CELL_LEFS)) \
		--table $(METAL_PNR)/metal_edits.tsv --tcl $(METAL_PNR)/metal_edits.tcl --report $(METAL_PNR)/metal_map.json

$(METAL_PNR)/metal_1_edit.odb $(METAL_PNR)/metal_1_edit.def $(METAL_PNR)/metal_nets.txt &: \
		$(call inputs,$(METAL_PNR)/metal_1_edit.odb,$(METAL_PNR)/metal_edits.tcl $(SPARE_PNR)/6_final.odb flow/metal_edit.tcl $(METAL_COMMON))
	$(METAL_ENV) $(PNR) -log $(METAL_PNR)/metal_1_edit.log flow/metal_edit.tcl

$(METAL_PNR)/metal_2_scratch.def: $(call inputs,$(METAL_PNR)/metal_2_scratch.def,$(METAL_PNR)/metal_1_edit.def $(METAL_PNR)/metal_nets.txt \
		flow/metal_route.tcl $(METAL_COMMON))
	$(METAL_ENV) $(PNR) -log $(METAL_PNR)/metal_2_route.log flow/metal_route.tcl

$(METAL_PNR)/metal_3_routed.def: $(call inputs,$(METAL_PNR)/metal_3_routed.def,$(METAL_PNR)/metal_2_scratch.def $(SPARE_PNR)/6_final.def \
		scripts/def_splice.py)
	python3 scripts/def_splice.py splice --edit $(METAL_PNR)/metal_1_edit.def --scratch $(METAL_PNR)/metal_2_scratch.def \
		--nets $(METAL_PNR)/metal_nets.txt --out $@
	python3 scripts/def_splice.py compare --release $(SPARE_PNR)/6_final.def --routed $@ \
		--nets $(METAL_PNR)/metal_nets.txt || { rm -f $@; exit 1; }

$(METAL_PNR)/metal_3_routed.odb: $(call inputs,$(METAL_PNR)/metal_3_routed.odb,$(METAL_PNR)/metal_3_routed.def flow/metal_check.tcl $(METAL_COMMON))
	$(METAL_ENV) $(PNR) -log $(METAL_PNR)/metal_3_check.log flow/metal_check.tcl

$(METAL_PNR)/6_final.odb $(METAL_PNR)/6_final.def $(METAL_PNR)/6_final.v &: \
		$(call inputs,$(METAL_PNR)/6_final.odb,$(METAL_PNR)/metal_3_routed.odb flow/metal_final.tcl $(METAL_COMMON))
	$(METAL_ENV) $(PNR) -log $(METAL_PNR)/6_final.log flow/metal_final.tcl
	python3 scripts/def_splice.py compare --release $(SPARE_PNR)/6_final.def --routed $(METAL_PNR)/6_final.def \
		--nets $(METAL_PNR)/metal_nets.txt || { rm -f $(METAL_PNR)/6_final.odb; exit 1; }

# the chain table, traced in the final netlist, since the flag joins a chain
$(METAL_PNR)/scan_chains_cts.tsv: $(call inputs,$(METAL_PNR)/scan_chains_cts.tsv,$(METAL_PNR)/6_final.v scripts/scan_chains.py)
	python3 scripts/scan_chains.py write --netlist $(METAL_PNR)/6_final.v --chains $@

$(METAL_PNR)/6_final.gds: $(call inputs,$(METAL_PNR)/6_final.gds,$(METAL_PNR)/6_final.def flow/gds.py)
	klayout -zz -r flow/gds.py -rd def_file=$(METAL_PNR)/6_final.def -rd out=$@ -rd lyt=$(ASAP7)/KLayout/asap7.lyt \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd empty='fakeram_.*'

# hand-off views of release 1.4, one corner a session
.PHONY: metal-views metal-views-commit
metal-views:
	@mkdir -p $(METAL_DIR)/views
	DB_FILE=$(METAL_PNR)/6_final.odb CORNER=SS PARASITICS=extract VIEWS_DIR=$(METAL_DIR)/views SYNTH_NETLIST=$(METAL_SYNTH) \
		$(PNR) -log $(METAL_DIR)/views/views_SS.log flow/views.tcl
	DB_FILE=$(METAL_PNR)/6_final.odb CORNER=FF PARASITICS=extract VIEWS_DIR=$(METAL_DIR)/views SYNTH_NETLIST=$(METAL_SYNTH) \
		$(PNR) -log $(METAL_DIR)/views/views_FF.log flow/views.tcl

metal-views-commit:
	@mkdir -p views/metal
	@for view in $(COMMITTED_VIEWS); do \
	    test -s $(METAL_DIR)/views/$$view || { echo "metal-views-commit: $(METAL_DIR)/views/$$view is missing or empty"; exit 1; }; \
	    head -1 $(METAL_DIR)/views/$$view | grep -q "Generated by flow/views.tcl" \
	        || { echo "metal-views-commit: $(METAL_DIR)/views/$$view has no generated mark"; exit 1; }; \
	done
	cp $(addprefix $(METAL_DIR)/views/,$(COMMITTED_VIEWS)) views/metal/

# the final netlist of release 1.4 against the patched synthesis, register by
# register, with the used spare flop taken as the stall flag
.PHONY: metal-verify
METAL_VERIFY_NETLIST ?= $(METAL_PNR)/6_final.v
METAL_VERIFY_REPORT ?= $(METAL_PNR)/metal_verify.json

metal-verify:
	python3 scripts/metal_diff.py --before $(METAL_VERIFY_NETLIST) --after $(METAL_SYNTH) --fail-on-change \
		--same-from $(METAL_PNR)/metal_map.json --report $(METAL_VERIFY_REPORT)

METAL_HANDOFF_SIGNOFF ?= build/signoff/$(TOP)_metal

metal-handoff:
	$(DRY_RUN) $(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.4 HANDOFF_PNR=$(METAL_PNR) \
		HANDOFF_SIGNOFF=$(METAL_HANDOFF_SIGNOFF) HANDOFF_VIEWS=$(METAL_DIR)/views CHECK_DIR=$(METAL_DIR) \
		HANDOFF_SYNTH=$(METAL_SYNTH) HANDOFF_OUT=$(METAL_DIR)/handoff

# release 1.4's routed layout without wires, the spares that the edits use
# ringed in red
$(METAL_PNR)/routed_metal.png: $(call inputs,$(METAL_PNR)/routed_metal.png,$(METAL_PNR)/6_final.def $(METAL_PNR)/metal_edits.tsv flow/metal_picture.tcl \
		$(METAL_COMMON))
	METAL_RESULTS_DIR=$(METAL_PNR) SYNTH_NETLIST=$(METAL_SYNTH) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/metal_picture.tcl
	convert $(METAL_PNR)/routed.png -fill none -stroke red -strokewidth 3 \
		-draw "$$(tr '\n' ' ' < $(METAL_PNR)/routed_boxes.txt)" $@

# The release 1.4 bench on hand mutants of its register changes: each must
# fail some run with the bench's own verdict
METAL_MUTANT_DIR := build/metal-mutants
METAL_MUTANT_SOURCE ?= $(METAL_SRC)
METAL_MUTANTS := clear_wins no_reset clear_any_read clear_on_write read_after_edge stall_on_transfer old_id

.PHONY: metal-mutant-benches

metal-mutant-benches: SIM_MODELS := $(abspath $(SIM_MODELS))
metal-mutant-benches: $(METAL_MUTANT_SOURCE)/design.json
	@status=0; \
	for mutant in $(METAL_MUTANTS); do \
	    folder=$(METAL_MUTANT_DIR)/$$mutant/src; \
	    python3 tests/cases/make_metal_mutants.py --source $(METAL_MUTANT_SOURCE) $$mutant $$folder > /dev/null \
	        || { status=1; continue; }; \
	    cp $(METAL_MUTANT_SOURCE)/design.json $$folder/design.json; \
	    (cd $$folder && $(MUTANT_SIMULATE) --copy .) > $(METAL_MUTANT_DIR)/$$mutant/bench.log 2>&1; \
	    failed=$$(sed -n "s/^FAIL  test=\([^ ]*\)  .*/\1/p" $(METAL_MUTANT_DIR)/$$mutant/bench.log | tr "\n" " "); \
	    if grep -q "^BENCH FAIL" $$folder/sim/*/run.log 2>/dev/null; then \
	        echo "=== $$mutant killed by $$failed"; \
	        grep -h -m 1 "^ERROR " $$folder/sim/*/run.log | head -1; \
	    else echo "=== $$mutant survives the bench, or the bench did not run"; status=1; fi; \
	done; \
	exit $$status

# Release 1.6: both grades laid out afresh with the RTL repair of eco/fix,
# which applies after release 1.4's patches in the base grade and after the
# fast grade's in the fast grade. Each grade's stages come from one template,
# with its sources, constraints and results folder: build/base at 943 ps and
# build/fast at 855 ps.
PIN_PLACES_TABLE := flow/pin_places.tsv

# Stages of a grade, from the patched copy of the sources to its views: $(1)
# is the grade's name in targets and folders, $(2) the prefix of its
# variables (_DIR, _SOURCE_PATCHES, _SDC_FUNC, _SDC_INPUTS, _VIEWS_PREFIX). The
# stage scripts are release 1.1's, with the sources, the constraints (and so
# the period) and the results folder given as parameters, and the pins from
# the committed table of release 1.4's places (make pin-places). Release
# 1.3's spare stages then place the spare groups in the final layout.
define grade_stages
$(2)_SRC := $$($(2)_DIR)/src
$(2)_SIGNOFF = signoff run signoff/$$(TOP)_$(1).toml $$(SIGNOFF_ARGS)
$(2)_RTL := $$(patsubst rtl/%,$$($(2)_SRC)/rtl/%,$$(RTL))
$(2)_SYNTH := $$($(2)_DIR)/synth/$$(TOP).v
$(2)_PNR := $$($(2)_DIR)/pnr
$(2)_SPARE_PNR := $$($(2)_DIR)/spares
$(2)_COMMON := flow/settings.tcl $$($(2)_SDC_INPUTS)
$(2)_ENV := RESULTS_DIR=$$($(2)_PNR) SYNTH_NETLIST=$$($(2)_SYNTH) SDC_FILE=$$($(2)_SDC_FUNC)
$(2)_SPARE_COMMON := flow/spare_common.tcl flow/eco_common.tcl $$($(2)_COMMON)
$(2)_SPARE_ENV := SPARE_RESULTS_DIR=$$($(2)_SPARE_PNR) SYNTH_NETLIST=$$($(2)_SYNTH) RELEASE_DIR=$$($(2)_PNR) \
	SDC_FILE=$$($(2)_SDC_FUNC)

.PHONY: $(1)-src $(1)-bench $(1)-synth $(1)-equiv $(1)-equiv-placed $(1)-floorplan $(1)-place $(1)-cts $(1)-grt \
	$(1)-route $(1)-final $(1)-early $(1)-check-floorplan $(1)-spares $(1)-gds $(1)-views $(1)-views-commit

$(1)-src: $$($(2)_SRC)/design.json

$$($(2)_SRC)/design.json: $$(call inputs,$$($(2)_SRC)/design.json,$$($(2)_SOURCE_PATCHES) $$(RTL) design.json \
		$$(wildcard tb/*.v tb/*.sv) model/sweetpea_model.sv scripts/eco_source.py)
	python3 scripts/eco_source.py --out $$($(2)_SRC) $$($(2)_SOURCE_PATCHES)

$(1)-bench: $$($(2)_SRC)/design.json
	$$($(2)_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/$(1)-bench

$(1)-synth: $$($(2)_SYNTH)

$$($(2)_SYNTH): SYNTH_DIR = $$($(2)_DIR)/synth
$$($(2)_SYNTH): RTL = $$($(2)_RTL)
$$($(2)_SYNTH): SYNTH_SDC = $$($(2)_SDC_FUNC)
$$($(2)_SYNTH): $$($(2)_SRC)/design.json $$(call inputs,$$($(2)_SYNTH),$$($(2)_SOURCE_PATCHES) $$(RTL) $$(SDC) \
		$$($(2)_SDC_INPUTS) constraints/ungated_registers.txt tools/synth.tcl)
	@mkdir -p $$(SYNTH_DIR)
	$$(SYNTHESIZE)
	@cat $$(SYNTH_DIR)/cells.txt

$(1)-equiv: $$($(2)_SYNTH)
	$$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$$($(2)_SYNTH) RTL="$$($(2)_RTL)" SYNTH_DIR=$$($(2)_DIR)/synth

$(1)-equiv-placed: $$($(2)_PNR)/4_placed.v
	$$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$$($(2)_PNR)/4_placed.v RTL="$$($(2)_RTL)" \
		SYNTH_DIR=$$($(2)_DIR)/synth

$(1)-floorplan: $$($(2)_PNR)/1_floorplan.odb
$(1)-place: $$($(2)_PNR)/4_placed.odb
$(1)-cts: $$($(2)_PNR)/5_cts.odb
$(1)-grt: $$($(2)_PNR)/5_1_grt.odb
$(1)-route: $$($(2)_PNR)/5_2_route.odb
$(1)-final: $$($(2)_PNR)/6_final.odb

$$($(2)_PNR)/1_floorplan.odb: $$(call inputs,$$($(2)_PNR)/1_floorplan.odb,$$($(2)_SYNTH) flow/floorplan.tcl \
		flow/macros.tcl flow/pin_places.tcl $$(PIN_PLACES_TABLE) $$($(2)_COMMON))
	@mkdir -p $$($(2)_PNR)
	$$($(2)_ENV) PIN_PLACES=$$(PIN_PLACES_TABLE) $$(PNR) -log $$($(2)_PNR)/1_floorplan.log flow/floorplan.tcl

$$($(2)_PNR)/2_pdn.odb: $$(call inputs,$$($(2)_PNR)/2_pdn.odb,$$($(2)_PNR)/1_floorplan.odb flow/pdn.tcl $$($(2)_COMMON))
	$$($(2)_ENV) $$(PNR) -log $$($(2)_PNR)/2_pdn.log flow/pdn.tcl

$$($(2)_PNR)/3_scan.odb: $$(call inputs,$$($(2)_PNR)/3_scan.odb,$$($(2)_PNR)/2_pdn.odb flow/scan.tcl $$($(2)_COMMON))
	$$($(2)_ENV) $$(PNR) -log $$($(2)_PNR)/3_scan.log flow/scan.tcl

$$($(2)_PNR)/4_1_global.odb: $$(call inputs,$$($(2)_PNR)/4_1_global.odb,$$($(2)_PNR)/3_scan.odb flow/place.tcl \
		$$($(2)_COMMON))
	$$($(2)_ENV) $$(PNR) -log $$($(2)_PNR)/4_1_global.log flow/place.tcl

$$($(2)_PNR)/4_2_stitched.odb $$($(2)_PNR)/scan_chains.tsv &: $$(call inputs,$$($(2)_PNR)/4_2_stitched.odb, \
		$$($(2)_PNR)/4_1_global.odb flow/stitch.tcl $$($(2)_COMMON))
	$$($(2)_ENV) $$(PNR) -log $$($(2)_PNR)/4_2_stitched.log flow/stitch.tcl

$$($(2)_PNR)/4_placed.odb $$($(2)_PNR)/4_placed.v &: $$(call inputs,$$($(2)_PNR)/4_placed.odb, \
		$$($(2)_PNR)/4_2_stitched.odb flow/detail.tcl $$($(2)_COMMON))
	$$($(2)_ENV) $$(PNR) -log $$($(2)_PNR)/4_placed.log flow/detail.tcl

$$($(2)_PNR)/5_cts.odb $$($(2)_PNR)/scan_chains_cts.tsv &: $$(call inputs,$$($(2)_PNR)/5_cts.odb, \
		$$($(2)_PNR)/4_placed.odb flow/cts.tcl flow/scan_links.tcl $$($(2)_COMMON))
	$$($(2)_ENV) $$(PNR) -log $$($(2)_PNR)/5_cts.log flow/cts.tcl

$$($(2)_PNR)/5_1_grt.odb: $$(call inputs,$$($(2)_PNR)/5_1_grt.odb,$$($(2)_PNR)/5_cts.odb flow/route.tcl $$($(2)_COMMON))
	$$($(2)_ENV) $$(PNR) -log $$($(2)_PNR)/5_1_grt.log flow/route.tcl

$$($(2)_PNR)/5_2_route.odb: $$(call inputs,$$($(2)_PNR)/5_2_route.odb,$$($(2)_PNR)/5_1_grt.odb \
		flow/detail_route.tcl $$($(2)_COMMON))
	$$($(2)_ENV) $$(PNR) -log $$($(2)_PNR)/5_2_route.log flow/detail_route.tcl

$$($(2)_PNR)/5_3_eco.odb: $$(call inputs,$$($(2)_PNR)/5_3_eco.odb,$$($(2)_PNR)/5_2_route.odb flow/eco.tcl \
		flow/scan_links.tcl $$($(2)_COMMON))
	$$($(2)_ENV) $$(PNR) -log $$($(2)_PNR)/5_3_eco.log flow/eco.tcl

$$($(2)_PNR)/5_4_recover.odb: $$(call inputs,$$($(2)_PNR)/5_4_recover.odb,$$($(2)_PNR)/5_3_eco.odb flow/recover.tcl \
		$$($(2)_COMMON))
	$$($(2)_ENV) $$(PNR) -log $$($(2)_PNR)/5_4_recover.log flow/recover.tcl

$$($(2)_PNR)/6_final.odb $$($(2)_PNR)/6_final.def $$($(2)_PNR)/6_final.v &: $$(call inputs,$$($(2)_PNR)/6_final.odb, \
		$$($(2)_PNR)/5_4_recover.odb flow/final.tcl $$($(2)_COMMON))
	$$($(2)_ENV) $$(PNR) -log $$($(2)_PNR)/6_final.log flow/final.tcl

$(1)-early: $$($(2)_PNR)/4_placed.odb
	$$($(2)_SIGNOFF) --early $$($(2)_PNR)/4_placed.def

$(1)-check-floorplan: $$($(2)_PNR)/4_placed.odb
	python3 scripts/check_floorplan.py --placed $$($(2)_PNR)/4_placed.def --floorplan $$($(2)_PNR)/1_floorplan.def \
		--chains $$($(2)_PNR)/scan_chains.tsv

$(1)-spares: $$($(2)_SPARE_PNR)/6_final.odb
$(1)-gds: $$($(2)_SPARE_PNR)/6_final.gds

$$($(2)_SPARE_PNR)/spare_plan.tsv $$($(2)_SPARE_PNR)/spare_fillers.txt &: $$(call inputs, \
		$$($(2)_SPARE_PNR)/spare_plan.tsv,$$($(2)_PNR)/6_final.def scripts/spare_plan.py)
	@mkdir -p $$($(2)_SPARE_PNR)
	python3 scripts/spare_plan.py --def $$($(2)_PNR)/6_final.def $$(addprefix --lef ,$$(CELL_LEFS)) \
		--plan $$($(2)_SPARE_PNR)/spare_plan.tsv --fillers $$($(2)_SPARE_PNR)/spare_fillers.txt \
		--report $$($(2)_SPARE_PNR)/spare_plan.json

$$($(2)_SPARE_PNR)/spare_1_place.odb: $$(call inputs,$$($(2)_SPARE_PNR)/spare_1_place.odb, \
		$$($(2)_SPARE_PNR)/spare_plan.tsv $$($(2)_SPARE_PNR)/spare_fillers.txt $$($(2)_PNR)/6_final.odb \
		flow/spare_place.tcl $$($(2)_SPARE_COMMON))
	$$($(2)_SPARE_ENV) $$(PNR) -log $$($(2)_SPARE_PNR)/spare_1_place.log flow/spare_place.tcl

$$($(2)_SPARE_PNR)/spare_2_route.odb: $$(call inputs,$$($(2)_SPARE_PNR)/spare_2_route.odb, \
		$$($(2)_SPARE_PNR)/spare_1_place.odb flow/spare_route.tcl $$($(2)_SPARE_COMMON))
	$$($(2)_SPARE_ENV) $$(PNR) -log $$($(2)_SPARE_PNR)/spare_2_route.log flow/spare_route.tcl

$$($(2)_SPARE_PNR)/6_final.odb $$($(2)_SPARE_PNR)/6_final.def $$($(2)_SPARE_PNR)/6_final.v \
		$$($(2)_SPARE_PNR)/scan_chains_cts.tsv $$($(2)_SPARE_PNR)/spare_table.tsv &: \
		$$(call inputs,$$($(2)_SPARE_PNR)/6_final.odb,$$($(2)_SPARE_PNR)/spare_2_route.odb flow/spare_final.tcl \
		$$($(2)_PNR)/scan_chains_cts.tsv $$($(2)_SPARE_COMMON))
	$$($(2)_SPARE_ENV) $$(PNR) -log $$($(2)_SPARE_PNR)/6_final.log flow/spare_final.tcl
	@# the stage copies the chain table with its old date, which would make this rule run every time
	@touch $$($(2)_SPARE_PNR)/scan_chains_cts.tsv

$$($(2)_SPARE_PNR)/6_final.gds: $$(call inputs,$$($(2)_SPARE_PNR)/6_final.gds,$$($(2)_SPARE_PNR)/6_final.def flow/gds.py)
	klayout -zz -r flow/gds.py -rd def_file=$$($(2)_SPARE_PNR)/6_final.def -rd out=$$@ \
		-rd lyt=$$(ASAP7)/KLayout/asap7.lyt -rd lefs="$$(GDS_LEFS)" -rd gds="$$(GDS_CELLS)" -rd empty='fakeram_.*'

# hand-off views, one corner a session
$(1)-views:
	@mkdir -p $$($(2)_DIR)/views
	DB_FILE=$$($(2)_SPARE_PNR)/6_final.odb CORNER=SS PARASITICS=extract VIEWS_DIR=$$($(2)_DIR)/views \
		SYNTH_NETLIST=$$($(2)_SYNTH) SDC_FILE=$$($(2)_SDC_FUNC) CONSTRAINTS_PREFIX=$$($(2)_VIEWS_PREFIX) \
		$$(PNR) -log $$($(2)_DIR)/views/views_SS.log flow/views.tcl
	DB_FILE=$$($(2)_SPARE_PNR)/6_final.odb CORNER=FF PARASITICS=extract VIEWS_DIR=$$($(2)_DIR)/views \
		SYNTH_NETLIST=$$($(2)_SYNTH) SDC_FILE=$$($(2)_SDC_FUNC) CONSTRAINTS_PREFIX=$$($(2)_VIEWS_PREFIX) \
		$$(PNR) -log $$($(2)_DIR)/views/views_FF.log flow/views.tcl

$(1)-views-commit:
	@mkdir -p views/$(1)
	@for view in $$(COMMITTED_VIEWS); do \
	    test -s $$($(2)_DIR)/views/$$$$view \
	        || { echo "$(1)-views-commit: $$($(2)_DIR)/views/$$$$view is missing or empty"; exit 1; }; \
	    head -1 $$($(2)_DIR)/views/$$$$view | grep -q "Generated by flow/views.tcl" \
	        || { echo "$(1)-views-commit: $$($(2)_DIR)/views/$$$$view has no generated mark"; exit 1; }; \
	done
	cp $$(addprefix $$($(2)_DIR)/views/,$$(COMMITTED_VIEWS)) views/$(1)/

# the routed layout without wires, its spare and tie cells drawn in red, and
# the README's copy
.PHONY: $(1)-picture
$$($(2)_SPARE_PNR)/routed_$(1).png: $$(call inputs,$$($(2)_SPARE_PNR)/routed_$(1).png,$$($(2)_SPARE_PNR)/6_final.def \
		$$($(2)_SPARE_PNR)/spare_table.tsv flow/spare_picture.tcl)
	SPARE_RESULTS_DIR=$$($(2)_SPARE_PNR) SYNTH_NETLIST=$$($(2)_SYNTH) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/spare_picture.tcl
	convert $$($(2)_SPARE_PNR)/routed.png -fill red -stroke red -strokewidth 3 \
		-draw "$$$$(tr '\n' ' ' < $$($(2)_SPARE_PNR)/spare_boxes.txt)" $$@

$(1)-picture: $$($(2)_SPARE_PNR)/routed_$(1).png
	convert $$($(2)_SPARE_PNR)/routed_$(1).png -resize 800x -colors 64 $(PNG_STABLE) doc/routed_$(1).png
endef

BASE_DIR := build/base
BASE_SOURCE_PATCHES := $(ECO_PATCHES) $(METAL_PATCHES) $(FIX_PATCHES)
BASE_SDC_FUNC := constraints/sweetpea_func.sdc
BASE_SDC_INPUTS := $(SDC)
BASE_VIEWS_PREFIX := sweetpea_
$(eval $(call grade_stages,base,BASE))

# own checks on the final layout, against release 1.1's power targets
BASE_FLOORPLAN_ARGS = --mode final --layout $(BASE_SPARE_PNR)/6_final.def --chains $(BASE_SPARE_PNR)/scan_chains_cts.tsv
BASE_CHECK_VARS = CHECK_DIR=$(BASE_DIR) FINAL_DB=$(BASE_SPARE_PNR)/6_final.odb FINAL_NETLIST=$(BASE_SPARE_PNR)/6_final.v \
	NETLIST=$(BASE_SPARE_PNR)/6_final.v RESET_NETLIST=$(BASE_SPARE_PNR)/6_final.v \
	CHAINS=$(BASE_SPARE_PNR)/scan_chains_cts.tsv POWER_REPORT=build/signoff/$(TOP)_base RESET_RTL_DIR=$(BASE_SRC)/rtl \
	DESIGN=$(BASE_SRC)/design.json FLOORPLAN_ARGS="$(BASE_FLOORPLAN_ARGS)" \
	SPARE_NETLIST=$(BASE_SPARE_PNR)/6_final.v SPARE_DEF=$(BASE_SPARE_PNR)/6_final.def \
	SPARE_RELEASE_DEF=$(BASE_PNR)/6_final.def SPARE_TABLE=$(BASE_SPARE_PNR)/spare_table.tsv
BASE_OWN_CHECKS := $(OWN_CHECKS) spare-check

signoff-base:
	$(call release_signoff,$(BASE_SIGNOFF),$(BASE_OWN_CHECKS),$(BASE_CHECK_VARS),1.6 base)

BASE_HANDOFF_SIGNOFF ?= build/signoff/$(TOP)_base

base-handoff:
	$(DRY_RUN) $(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.6 HANDOFF_PNR=$(BASE_SPARE_PNR) \
		HANDOFF_SIGNOFF=$(BASE_HANDOFF_SIGNOFF) HANDOFF_VIEWS=$(BASE_DIR)/views CHECK_DIR=$(BASE_DIR) \
		HANDOFF_SYNTH=$(BASE_SYNTH) HANDOFF_OUT=$(BASE_DIR)/handoff

# Fast grade: the base grade's function at 1.17 GHz (855 ps), with the
# patches of eco/fast applied before the repair.
FAST_DIR := build/fast
FAST_PATCHES := $(sort $(wildcard eco/fast/*.patch))
FAST_SOURCE_PATCHES := $(ECO_PATCHES) $(METAL_PATCHES) $(FAST_PATCHES) $(FIX_PATCHES)
FAST_SDC_FUNC := constraints/sweetpea_fast_func.sdc
FAST_SDC_INPUTS := $(FAST_SDC)
FAST_VIEWS_PREFIX := sweetpea_fast_
$(eval $(call grade_stages,fast,FAST))

# The table of release 1.4's pin places, written again from its final DEF.
# Sign-off's frozen check holds the fast grade's pins to that DEF.
.PHONY: pin-places
pin-places: $(METAL_PNR)/6_final.def
	python3 scripts/pin_places.py --def $(METAL_PNR)/6_final.def --out $(PIN_PLACES_TABLE) \
		--source "release 1.4's final DEF ($(METAL_PNR)/6_final.def)"

# Own checks on the fast grade's final layout. Idle power is measured at
# 855 ps and again at 943 ps, since a preview may run the fast grade at the
# base clock; the figures against which power is held are the fast grade's,
# derived in the specification (section "Fast grade power").
FAST_CELLS_TARGET_MW := 26.97
FAST_IDLE_TARGET_MW := 2.65
FAST_IDLE_TARGET_943_MW := 2.47
FAST_FLOORPLAN_ARGS = --mode final --layout $(FAST_SPARE_PNR)/6_final.def --chains $(FAST_SPARE_PNR)/scan_chains_cts.tsv
FAST_CHECK_VARS = CHECK_DIR=$(FAST_DIR) FINAL_DB=$(FAST_SPARE_PNR)/6_final.odb FINAL_NETLIST=$(FAST_SPARE_PNR)/6_final.v \
	NETLIST=$(FAST_SPARE_PNR)/6_final.v RESET_NETLIST=$(FAST_SPARE_PNR)/6_final.v \
	CHAINS=$(FAST_SPARE_PNR)/scan_chains_cts.tsv POWER_REPORT=build/signoff/$(TOP)_fast RESET_RTL_DIR=$(FAST_SRC)/rtl \
	DESIGN=$(FAST_SRC)/design.json FLOORPLAN_ARGS="$(FAST_FLOORPLAN_ARGS)" CHECK_SDC=$(FAST_SDC_FUNC) \
	IDLE_ARGS="--idle-target-mw $(FAST_IDLE_TARGET_MW)" POWER_ARGS="--cells-target-mw $(FAST_CELLS_TARGET_MW)" \
	SPARE_NETLIST=$(FAST_SPARE_PNR)/6_final.v SPARE_DEF=$(FAST_SPARE_PNR)/6_final.def \
	SPARE_RELEASE_DEF=$(FAST_PNR)/6_final.def SPARE_TABLE=$(FAST_SPARE_PNR)/spare_table.tsv
FAST_OWN_CHECKS := $(OWN_CHECKS) idle-power-base-clock spare-check

# idle and peak power of the fast grade's layout at the base grade's 943 ps
.PHONY: idle-power-base-clock
idle-power-base-clock:
	$(MAKE) --no-print-directory idle-power IDLE_OUT=$(CHECK_DIR)/idle-943 CHECK_SDC=constraints/sweetpea_func.sdc \
		IDLE_ARGS="--period-ns 0.943 --idle-target-mw $(FAST_IDLE_TARGET_943_MW)"

signoff-fast:
	$(call release_signoff,$(FAST_SIGNOFF),$(FAST_OWN_CHECKS),$(FAST_CHECK_VARS),1.6 fast)

FAST_HANDOFF_SIGNOFF ?= build/signoff/$(TOP)_fast

fast-handoff:
	$(DRY_RUN) $(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.6-fast HANDOFF_PNR=$(FAST_SPARE_PNR) \
		HANDOFF_SIGNOFF=$(FAST_HANDOFF_SIGNOFF) HANDOFF_VIEWS=$(FAST_DIR)/views CHECK_DIR=$(FAST_DIR) \
		HANDOFF_SYNTH=$(FAST_SYNTH) HANDOFF_OUT=$(FAST_DIR)/handoff \
		HANDOFF_ARGS="--idle-base-clock $(FAST_DIR)/idle-943"

# The fast grade's bench case of GRADE on the base grade's RTL: the bench and
# model patches of eco/fast between release 1.4's patches and the repair,
# without the fast grade's RTL and clock. The case's run expects grade 0
# there, and it runs alone at the base grade's period.
FAST_BASE_DIR ?= build/fast-base
FAST_BASE_SRC = $(abspath $(FAST_BASE_DIR))/src
FAST_BENCH_PATCHES := $(wildcard eco/fast/bench.patch eco/fast/model.patch)
FAST_GRADE_RUN := +then=grade +grade=1

.PHONY: fast-grade-base fast-mutant-benches

fast-grade-base: SIM_MODELS := $(abspath $(SIM_MODELS))
fast-grade-base:
	python3 scripts/eco_source.py --out $(FAST_BASE_SRC) $(ECO_PATCHES) $(METAL_PATCHES) $(FAST_BENCH_PATCHES) \
		$(FIX_PATCHES)
	@grep -q -- '$(FAST_GRADE_RUN)"' $(FAST_BASE_SRC)/design.json \
	    || { echo "fast-grade-base: no run with $(FAST_GRADE_RUN) in $(FAST_BASE_SRC)/design.json"; exit 1; }
	@sed -i 's/$(FAST_GRADE_RUN)"/$(subst grade=1,grade=0,$(FAST_GRADE_RUN))"/' $(FAST_BASE_SRC)/design.json
	@cd $(FAST_BASE_SRC) && { $(MUTANT_SIMULATE) --copy . --only then=grade; status=$$?; \
	    grep -h -E "^(grade: |ERROR |BENCH )" sim/*then=grade*/run.log; exit $$status; }

# The fast grade's bench on hand mutants of its RTL changes, each on a copy
# of the whole fast copy with one fault: each must fail some run with the
# bench's own verdict. FAST_MUTANT_SOURCE names a patched copy made elsewhere.
FAST_MUTANT_DIR ?= build/fast-mutants
FAST_MUTANT_SOURCE ?= $(FAST_SRC)
FAST_MUTANTS := grade_zero grade_two grade_high_bits grade_address grade_alias grade_written grade_busy \
	id_revision head_takes_push write_always read_stuck push_ignores_head push_always count_no_pop valid_drops \
	last_not_loaded last_from_push gate_no_valid

# The bench of a patched copy on each of its hand mutants: $(1) the mutant
# script, $(2) the patched copy, $(3) the results folder, $(4) the mutants.
# Each must fail some run with the bench's own verdict, and each run must
# report.
define mutant_benches
@status=0; \
runs=$$(python3 -c 'import json; print(len(json.load(open("$(2)/design.json"))["bench"]["plusargs"]))'); \
for mutant in $(4); do \
    folder=$(3)/$$mutant/src; \
    python3 $(1) --source $(2) $$mutant $$folder > /dev/null || { status=1; continue; }; \
    cp $(2)/design.json $$folder/design.json; \
    (cd $$folder && $(MUTANT_SIMULATE) --copy .) > $(3)/$$mutant/bench.log 2>&1; \
    ran=$$(grep -cE "^(pass|FAIL)  " $(3)/$$mutant/bench.log); \
    killed=$$(grep -l "^BENCH FAIL" $$folder/sim/*/run.log 2>/dev/null | sed "s|^$$folder/sim/||; s|/run.log$$||" \
        | tr "\n" " " | sed "s/ $$//"); \
    if test "$$ran" != "$$runs"; then echo "=== $$mutant: $$ran of $$runs runs reported"; status=1; \
    elif test -n "$$killed"; then \
        echo "=== $$mutant killed by $$killed"; \
        grep -h -m 1 -E "^(ERROR|BENCH FAIL) " "$$folder/sim/$${killed%% *}/run.log"; \
    else echo "=== $$mutant survives the bench, or the bench did not run"; status=1; fi; \
done; \
exit $$status
endef

fast-mutant-benches: SIM_MODELS := $(abspath $(SIM_MODELS))
fast-mutant-benches: $(FAST_MUTANT_SOURCE)/design.json
	$(call mutant_benches,tests/cases/make_fast_mutants.py,$(FAST_MUTANT_SOURCE),$(FAST_MUTANT_DIR),$(FAST_MUTANTS))

# The repair's bench cases on each grade's copy without the RTL repair. Every
# run that hosts a case (+also=) must fail with the bench's own verdict, and
# every other run must pass; with the repair, base-bench and fast-bench run
# them all.
FAULT_DIR ?= build/fault-benches
FAULT_GRADES := base fast
# the patch left out of each copy; another name makes the check's bad input
FAULT_LEFT_OUT ?= eco/fix/rtl.patch

.PHONY: fault-benches

fault-benches: SIM_MODELS := $(abspath $(SIM_MODELS))
fault-benches:
	@status=0; \
	for grade in $(FAULT_GRADES); do \
	    folder=$(abspath $(FAULT_DIR))/$$grade/src; \
	    if test $$grade = base; then patches="$(filter-out $(FAULT_LEFT_OUT),$(BASE_SOURCE_PATCHES))"; \
	    else patches="$(filter-out $(FAULT_LEFT_OUT),$(FAST_SOURCE_PATCHES))"; fi; \
	    python3 scripts/eco_source.py --out $$folder $$patches > /dev/null || { status=1; continue; }; \
	    (cd $$folder && $(MUTANT_SIMULATE) --copy .) > $(FAULT_DIR)/$$grade/bench.log 2>&1; \
	    runs=$$(python3 -c 'import json; print(len(json.load(open("'$$folder'/design.json"))["bench"]["plusargs"]))'); \
	    hosts=$$(grep -cE "^(pass|FAIL)  test=[^ ]*also=" $(FAULT_DIR)/$$grade/bench.log); \
	    failed=$$(grep -cE "^FAIL  test=[^ ]*also=" $(FAULT_DIR)/$$grade/bench.log); \
	    others=$$(grep -E "^pass  test=" $(FAULT_DIR)/$$grade/bench.log | grep -vc "also="); \
	    verdicts=$$(grep -l "^BENCH FAIL" $$folder/sim/*also=*/run.log 2>/dev/null | wc -l); \
	    echo "=== $$grade without $(FAULT_LEFT_OUT): $$failed of $$hosts runs with the cases failed" \
	        "($$verdicts with the bench's verdict), $$others of $$((runs - hosts)) others passed"; \
	    grep -h -m 1 "^BENCH FAIL" $$folder/sim/*also=*/run.log 2>/dev/null | sed "s/^/    /"; \
	    if test "$$hosts" -eq 0 || test "$$failed" -ne "$$hosts" || test "$$verdicts" -ne "$$hosts" \
	        || test "$$others" -ne "$$((runs - hosts))"; then status=1; echo "=== $$grade failed"; fi; \
	done; \
	exit $$status

# The fast grade's bench on hand mutants of the RTL repair, each a copy of
# the fast copy with one fault. Every mutant must fail some run with the
# bench's own verdict. FIX_MUTANT_SOURCE names a patched copy made elsewhere.
FIX_MUTANT_DIR ?= build/fix-mutants
FIX_MUTANT_SOURCE ?= $(FAST_SRC)
FIX_MUTANTS := tile_ready_raw result_open_set cancel_in_tile wait_forever wait_skips_one beat_keeps_full \
	first_held_segment tag_chain_live count_live kind_live span_live up_count_live up_column_live busy_no_tiles

.PHONY: fix-mutant-benches

fix-mutant-benches: SIM_MODELS := $(abspath $(SIM_MODELS))
fix-mutant-benches: $(FIX_MUTANT_SOURCE)/design.json
	$(call mutant_benches,tests/cases/make_fix_mutants.py,$(FIX_MUTANT_SOURCE),$(FIX_MUTANT_DIR),$(FIX_MUTANTS))
