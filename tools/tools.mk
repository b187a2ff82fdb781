# Tool commands for the top-level Makefile
# Every call of the synthesis tool, the router, the simulator and the equivalence
# checker goes through the variables below.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ASAP7 := $(FLOW_HOME)/platforms/asap7

# synthesis (gatesyn)
SYNTH := gatesyn
SYNTH_SDC ?= constraints/sweetpea_func.sdc
SYNTH_DIR ?= build/synth
SYNTHESIZE = $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(TOP) $(SYNTH_SDC) $(THREADS) $(RTL) \
	> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	grep -h "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log

# place and route (laypnr, OpenROAD's command line)
PNR := laypnr -no_init -no_splash -threads $(THREADS) -exit

# simulation (poppy, four states)
# The kit's own models stand in for the cells that the RTL instantiates.
SIM := poppy sim --threads $(THREADS) --build-threads $(THREADS)
SIM_LIBRARIES := -v $(ASAP7)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIMULATE = python3 tools/sim.py --simulator "$(SIM) $(SIM_LIBRARIES)" --models "$(SIM_MODELS)"

# lint (gatesyn's rules for hand-written RTL)
# The kit's models are trusted, and the clock gate stays a box.
LINT = $(SYNTH) lint --rules chip --top $(TOP) --clock clk --reset rst_n \
	--ours $(ASAP7)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	--ours $(ASAP7)/verilog/fakeram_256x64.v \
	--gate ICGx2_ASAP7_75t_R $(RTL)

# equivalence (eqcheck): scan_en held at 0 and the scan outputs left out, so that a
# netlist with stitched chains compares in functional mode. A pass of the synthesized
# netlist takes under a minute, so the budget is a guard against a search that never ends.
EQUIV_BUDGET ?= 900
EQUIV_HINTS ?= $(SYNTH_DIR)/hints
# EQUIV_FROM_RESET=1 starts the proof from both resets held low for two ticks, with
# test_mode at 0 as in functional use. Without it every power-up state of the netlist
# must act as one of the RTL.
EQUIV_FROM_RESET ?=
EQUIV_RESET = $(if $(EQUIV_FROM_RESET),--reset rst_n=0 --reset ring_rst_n=0 --reset-cycles 2 --constant test_mode=0)
EQUIV = python3 tools/eqcheck.py --name $(EQUIV_NAME) --netlist $(EQUIV_NETLIST) \
	--stages $(EQUIV_HINTS) --top $(TOP) --clock clk --clock ring_clk \
	--constant scan_en=0 --remove-port scan_out $(EQUIV_RESET) \
	--drop-cell TAPCELL --drop-cell FILLER --drop-cell DECAP --threads $(THREADS) --budget $(EQUIV_BUDGET) $(RTL)

# gate-level and reset simulations (poppy, four states, from X)
# The scripts fill in {files}, {top} and {seed}. Netlists run on the kit's cell
# models with timing off. The netlists and the SRAM model set no timescale.
SIM_CELL_MODELS := $(foreach file,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
	SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101,-v $(ASAP7)/verilog/stdcell/asap7sc7p5t_$(file).v) \
	-v $(ASAP7)/verilog/stdcell/empty.v
SIM_RUN = --timescale 1ns/1ps -f {files} --top {top} --seed {seed}
SIM_GATE = $(SIM) $(SIM_CELL_MODELS) -nospecify $(SIM_RUN)
SIM_RTL = $(SIM) $(SIM_LIBRARIES) $(SIM_RUN)

# Gate-level power (scripts/idle_power.py), whose script fills the braces. The netlist runs
# without its specify blocks, so glitches are not simulated. A window run stops at the end of
# the window and writes SAIF of the design's top-level nets over it, in ticks of 1 ps.
SIM_POWER_RUN = $(SIM) -nospecify --timescale {timescale} {libraries} {sources} --top {top} --seed {seed} {plusargs}
SIM_POWER_LIBRARY := -v {model}
SIM_POWER_WINDOW := --activity {activity} --activity-scope {scope} --activity-from {begin_ps} -timeout {end_ps}
# The cells start at random levels from the seed, as at power-up, since the
# workload never loads some registers without reset and the timer reads an
# unknown net as held low.
SIM_POWER_START := -initreg random:{seed}
IDLE_POWER = python3 scripts/idle_power.py --simulator "$(SIM_POWER_RUN)" --library "$(SIM_POWER_LIBRARY)" \
	--window "$(SIM_POWER_WINDOW)" --start "$(SIM_POWER_START)" --router "$(PNR)"
