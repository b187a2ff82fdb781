#!/usr/bin/env python3
"""Every bad input of tests/cases run against its check, which must refuse it with its own message."""

import argparse
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--router", default="",
                    help="the router's command line, for the two cases that run a layout script")
parser.add_argument("--threads", default="4")
parser.add_argument("--out", default="build/cases")
parser.add_argument("--only", action="append", default=[], metavar="CASE", help="run only this case (repeatable)")
parser.add_argument("--skip-good", action="store_true", help="leave out the runs on the good inputs")
parser.add_argument("--good", action="append", default=[], metavar="NAME",
                    help="run only the good input of this name (repeatable), also with --only")
parser.add_argument("--timeout", type=int, default=3600, help="seconds a command")
args = parser.parse_args()

os.chdir(PROJECT)
OUT = args.out
PNR = "build/pnr"
# the chain order of the final netlist, which the clock-tree stage rewrites
FINAL_CHAINS = f"{PNR}/scan_chains_cts.tsv"
SIGNOFF = "build/signoff/sweetpea"


def command(*argv, **env):
    return [str(word) for word in argv], {name: str(value) for name, value in env.items()}


def make(target, **variables):
    return command("make", "--no-print-directory", target, f"THREADS={args.threads}",
                   *[f"{name}={value}" for name, value in variables.items()])


def router(script, log, **env):
    if not args.router:
        return None
    return command(*shlex.split(args.router), "-log", log, script, **env)


def copy(source, target):
    return command("cp", source, target)


class Case:
    def __init__(self, name, check, message, make, run, expect, produces=(), logs=(), clean=(),
                 self_driving=False):
        self.name = name
        self.check = check
        self.message = message
        self.make = make
        self.run = run
        self.expect = expect
        self.produces = produces
        self.logs = logs
        self.clean = clean
        self.self_driving = self_driving


def folder(name, *parts):
    return os.path.join(OUT, name, *parts)


def floorplan(*options):
    return command("python3", "scripts/check_floorplan.py", *options)


# Skew at both corners, as make clock-skew runs it, but in a folder of our own
# because the target writes to build/skew whatever database it is given.
def clock_skew(database, spef, out):
    steps = [command("mkdir", "-p", out)]
    for corner in ("SS", "FF"):
        steps.append(router("scripts/clock_skew.tcl", os.path.join(out, f"clock_skew_{corner}.log"),
                            DB_FILE=database, SPEF_FILE=spef, CORNER=corner, SKEW_DIR=out))
    return steps


def power_breakdown(instances, out, report=f"{SIGNOFF}/report.json"):
    return command("python3", "scripts/power_breakdown.py", "--report", report,
                   "--instances", instances, "--limits", "signoff/sweetpea.limits.toml",
                   "--idle", "build/idle/idle_power.json", "--out", out)


def bump_map(grid, out):
    return [command("mkdir", "-p", out),
            command("python3", "scripts/bump_map.py", "--def", grid, "--map", f"{out}/bump_map.csv",
                    "--sources", f"{out}/bumps.toml", "--picture", f"{out}/bump_map.png")]


def recover_case(name, factor, message, pattern):
    spef = folder(name, "5_3_eco.spef")
    return Case(name, "leakage recovery", message,
                [copy(f"{PNR}/5_3_eco.odb", folder(name, "5_3_eco.odb")),
                 command("python3", "tests/cases/make_vt_scaled_wires.py", f"{PNR}/5_3_eco.spef", spef, factor)],
                [router("flow/recover.tcl", folder(name, "5_4_recover.log"), RESULTS_DIR=os.path.abspath(folder(name)))],
                [pattern], produces=[spef])


# Cases
bad = {
    "bumps_bare_pad": folder("bumps_bare_pad", "2_pdn_bare_a1.def"),
    "chains_synchronizer": folder("chains_synchronizer", "scan_chains_synchronizer.tsv"),
    "final_loose_supply": folder("final_loose_supply", "5_4_recover.odb"),
    "floorplan_grown": folder("floorplan_grown", "1_floorplan_grown.def"),
    "pin_table_missing": folder("pin_table_missing", "pin_places_missing.tsv"),
    "floorplan_gate_far": folder("floorplan_gate_far", "4_placed_gate_far.def"),
    "floorplan_final_gate_far": folder("floorplan_final_gate_far", "6_final_gate_far.def"),
    "floorplan_r90": folder("floorplan_r90", "4_placed_r90.def"),
    "floorplan_wide": folder("floorplan_wide", "4_placed_wide.def"),
    "reset_mbist_done": folder("reset_mbist_done", "cases-reset_mbist_done"),
    "scan_free_gate_shut": folder("scan_free_gate_shut", "free_gate_shut.v"),
    "scan_si_swap": folder("scan_si_swap", "si_swap.v"),
    "scan_table_moved_row": folder("scan_table_moved_row", "moved_row.tsv"),
    "scan_table_swapped": folder("scan_table_swapped", "swapped.tsv"),
    "capture_stitch_table": folder("capture_stitch_table", "scan_chains.tsv"),
    "skew_late_leaf": folder("skew_late_leaf", "late_leaf.odb"),
    "vt_slvt_heavy": folder("vt_slvt_heavy", "slvt_heavy.v"),
    "power_breakdown_missing_macro": folder("power_breakdown_missing_macro", "instances.tsv"),
    "vt_sram_flavour": folder("vt_sram_flavour", "sram_flavour.v"),
    "capture_tied_inputs": folder("capture_tied_inputs", "tied_inputs.v"),
    "capture_shut_gate": folder("capture_shut_gate", "shut_gate.v"),
    "macro_table_missing": folder("macro_table_missing", "6_final_nine_macros.def"),
    "gap_cut_table": folder("gap_cut_table", "signoff"),
    "worst_paths_missing_report": folder("worst_paths_missing_report", "signoff"),
    "eco_unclocked_flop": folder("eco_unclocked_flop", "eco_edits.tcl"),
    "eco_moved_cell": folder("eco_moved_cell", "eco_release_places.txt"),
    "eco_broken_chain": folder("eco_broken_chain", "eco_4_repair.odb"),
    "eco_register_gone": folder("eco_register_gone", "patched.v"),
    "eco_place_loose_cell": folder("eco_place_loose_cell", "eco_1_patch.odb"),
    "eco_repair_loose_cell": folder("eco_repair_loose_cell", "eco_3_route.odb"),
    "spare_chained_flop": folder("spare_chained_flop", "chained_flop.v"),
    "spare_untied_input": folder("spare_untied_input", "untied_input.v"),
    "spare_on_clock": folder("spare_on_clock", "on_clock.v"),
    "spare_group_gone": folder("spare_group_gone", "6_final_group_gone.def"),
    "spare_moved_cell": folder("spare_moved_cell", "6_final_moved_cell.def"),
    "metal_gds_moved_cell": folder("metal_gds_moved_cell", "6_final.gds"),
    "metal_gds_front_end": folder("metal_gds_front_end", "6_final.gds"),
    "metal_gds_other_net": folder("metal_gds_other_net", "6_final.gds"),
    "metal_unlisted_net": folder("metal_unlisted_net", "metal_edits.tsv"),
    "metal_missing_spare": folder("metal_missing_spare", "metal_edits.tsv"),
    "metal_not_spare": folder("metal_not_spare", "metal_edits.tsv"),
    "metal_spare_used_twice": folder("metal_spare_used_twice", "metal_edits.tsv"),
    "metal_unrouted_scratch": folder("metal_unrouted_scratch", "metal_2_scratch.def"),
    "metal_moved_wire": folder("metal_moved_wire", "6_final.def"),
    "metal_stale_wire": folder("metal_stale_wire", "metal_3_routed.def"),
    "metal_undone_edit": folder("metal_undone_edit", "6_final.v"),
}

ECO_PNR = "build/eco/pnr"
ECO_LISTS = ("eco_added_cells.txt", "eco_swept_cells.txt", "eco_fillers.txt", "eco_release_places.txt")
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CELL_LEFS = [os.path.join(LEF_DIR, name) for name in
             ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
              "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")]
ECO_ENV = {"RELEASE_DIR": os.path.abspath(PNR), "SYNTH_NETLIST": os.path.abspath("build/eco/synth/sweetpea.v")}

# Release 1.3's spare groups on release 1.2's final layout
SPARE_PNR = "build/spares/pnr"
SPARE_TABLE = f"{SPARE_PNR}/spare_table.tsv"
SPARE_CHAINS = f"{SPARE_PNR}/scan_chains_cts.tsv"


def spare_check(**variables):
    return make("spare-check", SPARE_PNR=SPARE_PNR, **variables)


# Release 1.4's metal-only ECO, on stand-ins made from release 1.3's layout
def gds_layers(after, report, edits=""):
    return make("metal-gds-layers", METAL_RELEASE_PNR=SPARE_PNR, METAL_CHECK_PNR=after, METAL_GDS_REPORT=report,
                METAL_GDS_EDITS=edits)


def gds_edit(edit, out):
    return command("python3", "tests/cases/make_metal_gds_edit.py", f"{SPARE_PNR}/6_final.gds", out, edit)


def metal_layout(out, *bad):
    return command("python3", "tests/cases/make_metal_spare_edit.py", f"{SPARE_PNR}/6_final.def",
                   f"{SPARE_PNR}/6_final.v", SPARE_TABLE, out, *bad)


def metal_gds_case(name, edit, message, pattern, edits=""):
    return Case(name, "GDS layers", message, [gds_edit(edit, bad[name])],
                [gds_layers(folder(name), folder(name, "gds_layers.json"), edits)], [pattern], produces=[bad[name]])


METAL_PNR = "build/metal/pnr"
METAL_NETS = f"{METAL_PNR}/metal_nets.txt"


def splice(*options):
    return command("python3", "scripts/def_splice.py", *options)


def metal_spare_case(name, kind, message, pattern):
    return Case(name, "metal spare check", message, [metal_layout(folder(name), "--bad", kind)],
                [make("metal-spare-check", METAL_RELEASE_PNR=SPARE_PNR, METAL_CHECK_PNR=folder(name))], [pattern],
                produces=[bad[name]])

CASES = [
    # The ECO's own checks, each stage run in the case folder on copies of the
    # ECO's inputs
    Case("eco_unclocked_flop", "ECO clocks", "a new register left without a clock",
         [command("sh", "tests/cases/make_eco_unclocked_flop.sh", f"{ECO_PNR}/eco_edits.tcl",
                  folder("eco_unclocked_flop"))],
         [router("flow/eco_patch.tcl", folder("eco_unclocked_flop", "eco_1_patch.log"),
                 ECO_RESULTS_DIR=os.path.abspath(folder("eco_unclocked_flop")), **ECO_ENV)],
         [r"eco: new register \S+ has no clock from a gate"],
         produces=[bad["eco_unclocked_flop"]]),

    Case("eco_broken_chain", "ECO chain table", "a new flop's scan input cut from its chain",
         [router("tests/cases/make_eco_broken_chain.tcl", folder("eco_broken_chain", "make.log"),
                 BAD_DIR=os.path.abspath(folder("eco_broken_chain")))]
         + [copy(f"{ECO_PNR}/{name}", folder("eco_broken_chain", name)) for name in ECO_LISTS],
         [router("flow/eco_final.tcl", folder("eco_broken_chain", "6_final.log"),
                 ECO_RESULTS_DIR=os.path.abspath(folder("eco_broken_chain")), **ECO_ENV)],
         [r"eco final: \d+ flops in chains, \d+ scan flops"],
         produces=[bad["eco_broken_chain"]]),

    # Placement and repair on a database whose release 1.1 tap cell stands
    # SUGGESTED under a placement blockage, so that legalization moves it
    Case("eco_place_loose_cell", "ECO placement", "a cell of release 1.1 left movable",
         [router("tests/cases/make_eco_loose_cell.tcl", folder("eco_place_loose_cell", "make.log"),
                 ECO_STAGE="eco_1_patch", BAD_DIR=os.path.abspath(folder("eco_place_loose_cell")))],
         [router("flow/eco_place.tcl", folder("eco_place_loose_cell", "eco_2_place.log"),
                 ECO_RESULTS_DIR=os.path.abspath(folder("eco_place_loose_cell")), **ECO_ENV)],
         [r"eco place: 1 cells of release 1\.1 moved"],
         produces=[bad["eco_place_loose_cell"]]),

    Case("eco_repair_loose_cell", "ECO repair", "a cell of release 1.1 left movable",
         [router("tests/cases/make_eco_loose_cell.tcl", folder("eco_repair_loose_cell", "make.log"),
                 ECO_STAGE="eco_3_route", BAD_DIR=os.path.abspath(folder("eco_repair_loose_cell")))],
         [router("flow/eco_repair.tcl", folder("eco_repair_loose_cell", "eco_4_repair.log"),
                 ECO_RESULTS_DIR=os.path.abspath(folder("eco_repair_loose_cell")), **ECO_ENV)],
         [r"eco repair: 1 cells of release 1\.1 moved or resized"],
         produces=[bad["eco_repair_loose_cell"]]),

    Case("eco_register_gone", "ECO cones", "a register of release 1.1 missing from the patched netlist",
         [command("python3", "tests/cases/make_eco_register_gone.py", "build/eco/synth/sweetpea.v",
                  bad["eco_register_gone"])],
         [command("python3", "scripts/eco_cones.py", "--patched", bad["eco_register_gone"],
                  "--frozen", "build/synth/sweetpea.v", "--final", f"{PNR}/6_final.v",
                  *[word for lef in CELL_LEFS for word in ("--lef", lef)],
                  "--tcl", folder("eco_register_gone", "eco_edits.tcl"),
                  "--report", folder("eco_register_gone", "eco_cones.json"))],
         [r"eco_cones: 1 registers of the frozen netlist are gone, u_result\.record_cost\[0\]"],
         produces=[bad["eco_register_gone"]]),

    Case("eco_moved_cell", "ECO against release 1.1", "a flop of release 1.1 recorded elsewhere",
         [command("python3", "tests/cases/make_eco_moved_cell.py", ECO_PNR, folder("eco_moved_cell"))],
         [router("flow/eco_final.tcl", folder("eco_moved_cell", "6_final.log"),
                 ECO_RESULTS_DIR=os.path.abspath(folder("eco_moved_cell")), **ECO_ENV)],
         [r"eco final: 1 cells of release 1.1 changed, \S+ moved first"],
         produces=[bad["eco_moved_cell"]]),

    # Release 1.3: each bad copy of the spare layout refused by the check that
    # owns the rule, the other inputs left as they are
    Case("spare_chained_flop", "scan chain table", "a spare flop stitched into chain 2",
         [command("python3", "tests/cases/make_spare_chained_flop.py", f"{SPARE_PNR}/6_final.v", SPARE_CHAINS,
                  SPARE_TABLE, bad["spare_chained_flop"])],
         [make("scan-chains", NETLIST=bad["spare_chained_flop"], CHAINS=SPARE_CHAINS)],
         [r"(?m)^  chain 2 .*FAIL  1 flops on the netlist's chain are not in the table's, first \S+"],
         produces=[bad["spare_chained_flop"]]),

    Case("spare_untied_input", "spare ties", "a spare NAND2 with input B open",
         [command("python3", "tests/cases/make_spare_untied_input.py", f"{SPARE_PNR}/6_final.v", SPARE_TABLE,
                  bad["spare_untied_input"])],
         [spare_check(SPARE_NETLIST=bad["spare_untied_input"])],
         [r"(?m)^ties: FAIL: \S+ \(NAND2\w+\) has every output open, but B on nothing and no tie net"],
         produces=[bad["spare_untied_input"]]),

    Case("spare_on_clock", "spare clock", "a spare flop on a clock leaf",
         [command("python3", "tests/cases/make_spare_on_clock.py", f"{SPARE_PNR}/6_final.v", SPARE_CHAINS,
                  SPARE_TABLE, bad["spare_on_clock"])],
         [spare_check(SPARE_NETLIST=bad["spare_on_clock"])],
         [r"(?m)^clock: FAIL: cell with every output open \S+ \(SDFH\w+\) has CLK on clock net \S+"],
         produces=[bad["spare_on_clock"]]),

    Case("spare_group_gone", "spare distance", "a group of the table missing from the layout",
         [command("python3", "tests/cases/make_spare_group_gone.py", f"{SPARE_PNR}/6_final.def", SPARE_TABLE,
                  bad["spare_group_gone"])],
         [spare_check(SPARE_DEF=bad["spare_group_gone"])],
         [r"(?m)^distance: FAIL: group g\d+ of the spare table is not in the layout: \d+ of its \d+ cells are missing"],
         produces=[bad["spare_group_gone"]]),

    Case("spare_moved_cell", "spare layout unchanged", "a scan flop of release 1.2 one site to the left",
         [command("python3", "tests/cases/make_spare_moved_cell.py", f"{SPARE_PNR}/6_final.def", SPARE_TABLE,
                  bad["spare_moved_cell"])],
         [spare_check(SPARE_DEF=bad["spare_moved_cell"])],
         [r"(?m)^unchanged: FAIL: 1 components of release 1.2 changed master, place or orientation, first \S+: "
          r"SDFH\w+ at \([\d.]+, [\d.]+\) \w+ in release 1\.2, now SDFH\w+ at"],
         produces=[bad["spare_moved_cell"]]),

    # Release 1.4: bad copies of release 1.3's GDS, and of its DEF and netlist
    # with one spare NAND2 and one spare inverter wired and their edit table
    metal_gds_case("metal_gds_moved_cell", "moved-cell", "a logic cell one site to the left",
                   r"gds_layers: FAIL: 2 instances of sweetpea other than vias differ, "
                   r"first \w+ r0 [\d,]+ in before only"),
    metal_gds_case("metal_gds_front_end", "front-end", "a gate box added in the top cell",
                   r"gds_layers: FAIL: Gate drawing \(7/0\) changed in sweetpea and lies below M1"),
    metal_gds_case("metal_gds_other_net", "other-net", "an M3 box on a net the edit table leaves alone",
                   r"gds_layers: FAIL: wires of 1 nets outside the edit table changed, first \S+",
                   edits=folder("metal_gds_other_net", "metal_edits.tsv")),
    metal_spare_case("metal_unlisted_net", "unlisted-net", "a logic cell's input cut off without a row",
                     r"(?m)^nets: FAIL: 1 nets changed connections but are not in the edit table, first \S+"),
    metal_spare_case("metal_missing_spare", "missing-spare", "the spare inverter's row left out",
                     r"(?m)^nets: FAIL: a used spare missing from the edit table: spare_g30_inv0 A on metal_test"),
    metal_spare_case("metal_not_spare", "not-spare", "a row of kind spare on a logic cell",
                     r"(?m)^edits: FAIL: line 5, \S+ A: a gate on a cell that is not a spare"),
    metal_spare_case("metal_spare_used_twice", "used-twice", "the spare NAND2 under two edits",
                     r"(?m)^edits: FAIL: a spare used twice: spare_g30_nand0 under edits test, test2"),

    # Release 1.4's own layout: the splice, the comparison with release 1.3,
    # the routed DEF read back, and the final netlist against the patched
    # synthesis
    Case("metal_unrouted_scratch", "metal splice", "a new net left unrouted in the router's DEF",
         [command("python3", "tests/cases/make_metal_unrouted_scratch.py", f"{METAL_PNR}/metal_2_scratch.def",
                  "metal_flag_n", bad["metal_unrouted_scratch"])],
         [splice("splice", "--edit", f"{METAL_PNR}/metal_1_edit.def", "--scratch", bad["metal_unrouted_scratch"],
                 "--nets", METAL_NETS, "--out", folder("metal_unrouted_scratch", "metal_3_routed.def"))],
         [r"def_splice: .*metal_flag_n is not routed in the scratch DEF"], produces=[bad["metal_unrouted_scratch"]]),
    Case("metal_moved_wire", "metal comparison", "a wire of an unchanged net one track higher",
         [command("python3", "tests/cases/make_metal_moved_wire.py", f"{METAL_PNR}/6_final.def", METAL_NETS,
                  bad["metal_moved_wire"])],
         [splice("compare", "--release", f"{SPARE_PNR}/6_final.def", "--routed", bad["metal_moved_wire"],
                 "--nets", METAL_NETS)],
         [r"def_splice: differing nets are not the changed list: 1 not listed \(\S+\)"],
         produces=[bad["metal_moved_wire"]]),
    Case("metal_stale_wire", "metal read-back", "a tie net given back its release 1.3 wires",
         [command("python3", "tests/cases/make_metal_stale_wire.py", f"{METAL_PNR}/metal_3_routed.def",
                  f"{METAL_PNR}/metal_1_edit.def", "spare_g43_tie", bad["metal_stale_wire"])],
         [router("flow/metal_check.tcl", folder("metal_stale_wire", "metal_check.log"),
                 METAL_RESULTS_DIR=folder("metal_stale_wire"), METAL_ROUTED_DEF=bad["metal_stale_wire"],
                 METAL_NETS=METAL_NETS, METAL_ROUTED_DB=folder("metal_stale_wire", "metal_3_routed.odb"))],
         [r"metal check: spare_g43_tie touches spare_g43_\w+/\w+",
          r"metal check: the routed DEF has \d+ faults"], produces=[bad["metal_stale_wire"]]),
    Case("metal_undone_edit", "metal netlist comparison", "the first rewired pin back on its release 1.3 net",
         [command("python3", "tests/cases/make_metal_undone_edit.py", f"{METAL_PNR}/6_final.v",
                  f"{METAL_PNR}/metal_edits.tsv", bad["metal_undone_edit"])],
         [make("metal-verify", METAL_VERIFY_NETLIST=bad["metal_undone_edit"],
               METAL_VERIFY_REPORT=folder("metal_undone_edit", "metal_verify.json"))],
         [r"metal diff: changed u_regs\.rdata_q\[0\]\S* \(",
          r"metal diff: FAIL: 1 registers differ and 0 are added"], produces=[bad["metal_undone_edit"]]),

    Case("bumps_bare_pad", "bump map", "pads of A1 (VDD) cover no M9 strap",
         [command("sh", "tests/cases/make_bumps_bare_pad.sh", f"{PNR}/2_pdn.def", bad["bumps_bare_pad"])],
         bump_map(bad["bumps_bare_pad"], folder("bumps_bare_pad", "map")),
         [r"the pads of A1 \(VDD\)[^:]* cover no M9 strap of their own rail"],
         produces=[bad["bumps_bare_pad"]]),

    Case("chains_synchronizer", "floorplan and chains", "chain 3 holds the synchronizer stage",
         [command("sh", "tests/cases/make_chains_synchronizer.sh", f"{PNR}/scan_chains.tsv",
                  bad["chains_synchronizer"])],
         [floorplan("--chains", bad["chains_synchronizer"])],
         [r"FAIL: chain 3 holds the synchronizer stage u_regs\.u_req_sync\.meta_q"],
         produces=[bad["chains_synchronizer"]]),

    # The maker writes to build/pnr-bad, so its database is copied into the
    # case folder and the final stage runs there.
    Case("final_loose_supply", "final stage supply pins", "supply pins are on no net",
         [router("tests/cases/make_final_loose_supply.tcl", folder("final_loose_supply", "make.log"),
                 RESULTS_DIR=os.path.abspath(folder("final_loose_supply"))),
          copy("build/pnr-bad/5_4_recover.odb", bad["final_loose_supply"])],
         [router("flow/final.tcl", folder("final_loose_supply", "6_final.log"),
                 RESULTS_DIR=os.path.abspath(folder("final_loose_supply")))],
         [r"final: \d+ supply pins are on no net"],
         produces=["build/pnr-bad/5_4_recover.odb", bad["final_loose_supply"]]),

    Case("floorplan_grown", "floorplan and chains", "starting utilization above the freeze figure",
         [command("sh", "tests/cases/make_floorplan_grown.sh", f"{PNR}/1_floorplan.def", bad["floorplan_grown"])],
         [floorplan("--floorplan", bad["floorplan_grown"])],
         [r"FAIL: starting utilization [\d.]+% is above the freeze figure 53\.02%"],
         produces=[bad["floorplan_grown"]]),

    # The fast grade's floorplan stage on a pin table that leaves out a port
    Case("pin_table_missing", "fast grade floorplan pins", "a port left out of the pin table",
         [command("sh", "tests/cases/make_pin_table_missing.sh", "flow/pin_places.tsv", bad["pin_table_missing"])],
         [router("flow/floorplan.tcl", folder("pin_table_missing", "1_floorplan.log"),
                 RESULTS_DIR=os.path.abspath(folder("pin_table_missing")), SYNTH_NETLIST="build/fast/synth/sweetpea.v",
                 SDC_FILE="constraints/sweetpea_fast_func.sdc", PIN_PLACES=bad["pin_table_missing"])],
         [r"pins: 1 ports have no place in \S+, such as clk"],
         produces=[bad["pin_table_missing"]]),

    Case("floorplan_gate_far", "floorplan and chains", "inferred clock gate far from its flops",
         [command("sh", "tests/cases/make_floorplan_gate_far.sh", f"{PNR}/4_placed.def", bad["floorplan_gate_far"])],
         [floorplan("--placed", bad["floorplan_gate_far"])],
         [r"FAIL: 1 inferred clock gates lie more than 15 um from the mean place of their flops"],
         produces=[bad["floorplan_gate_far"]]),

    # The ECO's final layout, whose gates reach their flops through the clock tree
    Case("floorplan_final_gate_far", "floorplan and chains", "ECO clock gate far from its flops, final layout",
         [command("sh", "tests/cases/make_floorplan_final_gate_far.sh", "build/eco/pnr/6_final.def",
                  bad["floorplan_final_gate_far"], "eco_clockgate_0")],
         [floorplan("--layout", bad["floorplan_final_gate_far"], "--chains", "build/eco/pnr/scan_chains_cts.tsv")],
         [r"FAIL: 1 inferred clock gates lie more than 15 um from the mean place of their flops, "
          r"such as eco_clockgate_0 at [\d.]+ um", r"is a final layout"],
         produces=[bad["floorplan_final_gate_far"]]),

    Case("floorplan_r90", "floorplan and chains", "macro is in E, not R0, MY, MX, R180",
         [command("sh", "tests/cases/make_floorplan_r90.sh", f"{PNR}/4_placed.def", bad["floorplan_r90"])],
         [floorplan("--placed", bad["floorplan_r90"])],
         [r"FAIL: macro \S*u_line_banks\S* is in E, not one of R0, MY, MX, R180"],
         produces=[bad["floorplan_r90"]]),

    Case("floorplan_wide", "floorplan and chains", "die is not 4:3 within 1%",
         [command("sh", "tests/cases/make_floorplan_wide.sh", f"{PNR}/4_placed.def", bad["floorplan_wide"])],
         [floorplan("--placed", bad["floorplan_wide"])],
         [r"FAIL: die [\d.]+ x [\d.]+ um is [\d.]+, not 4:3 within 1%"],
         produces=[bad["floorplan_wide"]]),

    Case("idle_power_swapped", "idle power", "ratio and idle power FAIL; activity file missing",
         [],
         [command("sh", "tests/cases/make_idle_power_swapped.sh", f"{PNR}/6_final.v", folder("idle_power_swapped"),
                  THREADS=args.threads)],
         [r"(?m)^idle / peak standard-cell power: .*: FAIL",
          r"(?m)^idle standard-cell power: [\d.]+ mW \(at most 2\.02 mW\): FAIL",
          r"(?m)^idle power: FAIL: activity file missing"],
         self_driving=True),

    Case("idle_power_unknown", "idle power", "unknown share over 1%",
         [],
         [command("sh", "tests/cases/make_idle_power_unknown.sh", f"{PNR}/6_final.v", folder("idle_power_unknown"),
                  THREADS=args.threads)],
         [r"(?m)^idle power: FAIL: peak window: [\d.]+% of net time unknown, at most 1% allowed"],
         self_driving=True),

    # reset-sim names its folder after the copy's, under build/sim-reset
    Case("reset_mbist_done", "reset, RTL", "mbist_done FAIL, unknown",
         [command("sh", "tests/cases/make_reset_mbist_done.sh", bad["reset_mbist_done"])],
         [make("reset-sim", RESET_RTL_DIR=bad["reset_mbist_done"])],
         [r"(?m)^\s+mbist_done\s+FAIL, unknown"],
         produces=[os.path.join(bad["reset_mbist_done"], "sweetpea_mbist.v")],
         clean=["build/sim-reset/cases-reset_mbist_done"]),

    Case("scan_free_gate_shut", "scan capture", "u_gate_free gated off",
         [command("sh", "tests/cases/make_scan_free_gate_shut.sh", f"{PNR}/6_final.v", bad["scan_free_gate_shut"])],
         [make("scan-capture", NETLIST=bad["scan_free_gate_shut"], CHAINS=FINAL_CHAINS,
               SCAN_CAPTURE_DIR=folder("scan_free_gate_shut", "capture"))],
         [r"(?m)^FAIL  u_gate_free: .*gated off"],
         produces=[bad["scan_free_gate_shut"]]),

    # Nothing in the netlist gates on a stream input, so the case first puts
    # the writer gate's enable on tile_valid, then ties the inputs as the
    # capture bench once did.
    Case("capture_tied_inputs", "scan capture", "writer gate shut with the stream inputs tied",
         [command("python3", "tests/cases/make_capture_tied_inputs.py", f"{PNR}/6_final.v",
                  bad["capture_tied_inputs"], "--gate", "u_tile_in.u_gate_writer.u_icg")],
         [make("scan-capture", NETLIST=bad["capture_tied_inputs"], CHAINS=FINAL_CHAINS,
               SCAN_CAPTURE_DIR=folder("capture_tied_inputs", "capture"))],
         [r"(?m)^FAIL  u_tile_in\.u_gate_writer: (no load opens it|none of its \d+ flops changed)"],
         produces=[bad["capture_tied_inputs"]]),

    Case("capture_shut_gate", "scan capture", "inferred gate with its enable tied low",
         [command("python3", "tests/cases/make_capture_shut_gate.py", f"{PNR}/4_placed.v", bad["capture_shut_gate"])],
         [make("scan-capture", NETLIST=bad["capture_shut_gate"],
               SCAN_CAPTURE_DIR=folder("capture_shut_gate", "capture"))],
         [r"(?m)^FAIL  clockgate\$_97: no load opens it in capture"],
         produces=[bad["capture_shut_gate"]]),

    # The chain table check refuses these two before the shift, which is
    # still simulated and must refuse them on its own.
    Case("scan_si_swap", "scan shift", "chain 2 FAIL, in the table check too",
         [command("python3", "tests/cases/make_scan_si_swap.py", f"{PNR}/6_final.v", FINAL_CHAINS,
                  bad["scan_si_swap"])],
         [make("scan-sim", NETLIST=bad["scan_si_swap"], CHAINS=FINAL_CHAINS,
               SCAN_SIM_DIR=folder("scan_si_swap", "shift"))],
         [r"(?m)^chain 2 .*FAIL", r"(?m)^  chain 2 .*FAIL  1 flops of the table are not on the netlist's chain"],
         produces=[bad["scan_si_swap"]]),

    Case("scan_table_moved_row", "scan shift", "chains 0 and 1 FAIL, in the table check too",
         [command("sh", "tests/cases/make_scan_table_moved_row.sh", FINAL_CHAINS,
                  bad["scan_table_moved_row"])],
         [make("scan-sim", NETLIST=f"{PNR}/6_final.v", CHAINS=bad["scan_table_moved_row"],
               SCAN_SIM_DIR=folder("scan_table_moved_row", "shift"))],
         [r"(?m)^chain 0 .*FAIL", r"(?m)^chain 1 .*FAIL",
          r"(?m)^  chain 0 .*FAIL  1 flops on the netlist's chain are not in the table's"],
         produces=[bad["scan_table_moved_row"]]),

    # Two neighbours swapped keep every length and polarity, so the shift
    # passes and only the chain table check refuses the table.
    Case("scan_table_swapped", "scan chain table", "chain 3 order differs at 700",
         [command("sh", "tests/cases/make_scan_table_swapped.sh", FINAL_CHAINS, bad["scan_table_swapped"])],
         [make("scan-sim", NETLIST=f"{PNR}/6_final.v", CHAINS=bad["scan_table_swapped"],
               SCAN_SIM_DIR=folder("scan_table_swapped", "shift"))],
         [r"(?m)^  chain 3 .*FAIL  2 positions hold another flop, first 700 ",
          r"(?m)^8 passed, 0 failed, and swapped\.tsv differs from the netlist's chains$"],
         produces=[bad["scan_table_swapped"]]),

    # The stitching stage's table with the final netlist, whose chains the
    # clock-tree stage reordered. Capture stops before it solves any load.
    Case("capture_stitch_table", "scan chain table", "stitching table on the final netlist",
         [copy(f"{PNR}/scan_chains.tsv", bad["capture_stitch_table"])],
         [make("scan-capture", NETLIST=f"{PNR}/6_final.v", CHAINS=bad["capture_stitch_table"],
               SCAN_CAPTURE_DIR=folder("capture_stitch_table", "capture"))],
         [r"scan-capture: \S+/scan_chains\.tsv differs from the chains of \S+/6_final\.v, so no load can be placed",
          r"(?m)^  chain 0 .*FAIL  \d+ positions hold another flop"],
         produces=[bad["capture_stitch_table"]]),

    # Fill leaves no free site in the final database, so the delay cells cannot
    # be legalized there. They go into the routed one before fill.
    Case("skew_late_leaf", "clock skew", "clk skew over 80 ps",
         [router("tests/cases/make_skew_late_leaf.tcl", folder("skew_late_leaf", "make.log"),
                 DB_FILE=f"{PNR}/5_3_eco.odb", BAD_DB_FILE=os.path.abspath(bad["skew_late_leaf"]),
                 RESULTS_DIR=os.path.abspath(folder("skew_late_leaf")))],
         clock_skew(os.path.abspath(bad["skew_late_leaf"]), "", os.path.abspath(folder("skew_late_leaf", "skew"))),
         [r"clock_skew: FAIL: clk skew [\d.]+ ps at SS is over 80 ps"],
         produces=[bad["skew_late_leaf"]]),

    Case("vt_slvt_heavy", "SLVT share", "SLVT over 28%",
         [command("sh", "tests/cases/make_vt_slvt_heavy.sh", f"{PNR}/6_final.v", bad["vt_slvt_heavy"])],
         [command("python3", "scripts/vt_share.py", bad["vt_slvt_heavy"])],
         [r"vt_share: FAIL: SLVT is [\d.]+% of \d+ cells, over 28%"],
         produces=[bad["vt_slvt_heavy"]]),

    Case("vt_sram_flavour", "VT mix", "cells of no known flavour",
         [command("sh", "tests/cases/make_vt_sram_flavour.sh", f"{PNR}/6_final.v", bad["vt_sram_flavour"])],
         [command("python3", "scripts/vt_share.py", bad["vt_sram_flavour"])],
         [r"vt_share: FAIL: \d+ logic cells are of none of SLVT, LVT, RVT"],
         produces=[bad["vt_sram_flavour"]]),

    # The recovery stage on the ECO's database with its wires made lighter or
    # heavier than they are, in a results folder of the case's own.
    recover_case("recover_light_wires", "0.9", "targets missed on the stage's own extraction",
                 r"recover: \d+ paths miss their targets, such as \S+ at \S+ \((slow|fast)\)"),
    recover_case("recover_heavy_wires", "1.5", "setup target missed before any swap",
                 r"recover: the ECO's layout misses the setup target before any swap"),

    # One mode and corner keep the router's part to two sessions.
    Case("gap_cut_table", "timer gap", "sign-off's table cut short",
         [command("sh", "tests/cases/make_gap_cut_table.sh", SIGNOFF, bad["gap_cut_table"])],
         [make("timer-gap", GAP_SIGNOFF=bad["gap_cut_table"], GAP_DIR=folder("gap_cut_table", "gap"),
               GAP_MODES="func", GAP_CORNERS="FF")],
         [r"timer_gap: FAIL: \S+/timing/func/FF/sta\.tsv:\d+: unparsed line"],
         produces=[os.path.join(bad["gap_cut_table"], "timing", "func", "FF", "sta.tsv")]),

    Case("worst_paths_missing_report", "worst paths", "hold report of shift at FF missing",
         [command("sh", "tests/cases/make_worst_paths_missing_report.sh", SIGNOFF, bad["worst_paths_missing_report"])],
         [make("worst-paths", WORST_SIGNOFF=bad["worst_paths_missing_report"])],
         [r"worst_paths: FAIL: \S+/timing/shift/FF/hold\.rpt is missing"],
         produces=[os.path.join(bad["worst_paths_missing_report"], "report.json")]),

    Case("macro_table_missing", "macro table", "nine macros",
         [command("sh", "tests/cases/make_macro_table_missing.sh", f"{PNR}/6_final.def", bad["macro_table_missing"])],
         [make("macro-table", MACRO_DEF=bad["macro_table_missing"])],
         [r"holds 9 macros of fakeram_256x64, not 10"],
         produces=[bad["macro_table_missing"]]),

    Case("power_breakdown_missing_macro", "power breakdown", "macros do not add up",
         [command("sh", "tests/cases/make_power_breakdown_missing_macro.sh", f"{SIGNOFF}/power/instances.tsv",
                  bad["power_breakdown_missing_macro"])],
         [power_breakdown(bad["power_breakdown_missing_macro"], folder("power_breakdown_missing_macro", "breakdown"))],
         [r"power breakdown: macros against the library power and the added power: .* differ by more than 0\.5%"],
         produces=[bad["power_breakdown_missing_macro"]]),

    Case("power_over_target", "power breakdown", "standard cells over the target",
         [command("python3", "tests/cases/make_power_over_target.py", f"{SIGNOFF}/report.json",
                  f"{SIGNOFF}/power/instances.tsv", folder("power_over_target", "inputs"))],
         [power_breakdown(folder("power_over_target", "inputs", "instances.tsv"),
                          folder("power_over_target", "breakdown"),
                          report=folder("power_over_target", "inputs", "report.json"))],
         [r"standard cells against the target: [\d.]+ mW \(at most 24\.07 mW\): FAIL"],
         produces=[folder("power_over_target", "inputs", "report.json")]),

    Case("handoff_missing", "hand-off package", "twelve inputs refused",
         [],
         [command("sh", "tests/cases/make_handoff_missing.sh", folder("handoff_missing", "trial"), THREADS=args.threads)],
         [r"handoff: FAIL: .*sweetpea_ff\.lib is empty", r"handoff: FAIL: .*ir/VSS\.log is missing",
          r"handoff: FAIL: .*6_final\.def differs from the 6_final\.def that the sign-off in",
          r"handoff: FAIL: .*older than .*sweetpea\.lef",
          r"handoff: FAIL: .*sweetpea\.v is not the sweetpea\.v .*views_SS\.log",
          r"handoff: FAIL: .*sweetpea\.v differs from the judged layout",
          r"handoff: FAIL: .*sweetpea_ff\.spef: 1 nets connect other pins than in the judged DEF",
          r"handoff: FAIL: .*idle_power\.json was made from a netlist other than the 6_final\.v",
          r"handoff: FAIL: .*scan_chains_cts\.tsv differs from the chains traced in .*sweetpea\.v: .*FAIL",
          r"handoff: FAIL: .*views_FF\.log records no hash of the database it read",
          r"handoff: FAIL: .*breakdown\.txt was made from another report\.json",
          r"handoff: FAIL: .*drop_map\.png was drawn from other pin voltages than .*VDD\.voltage\.csv"],
         self_driving=True),

    Case("handoff_moved_bump", "hand-off bump map", "a bump and a feed point moved",
         [],
         [command("sh", "tests/cases/make_handoff_moved_bump.sh", folder("handoff_moved_bump", "trial"))],
         [r"handoff: FAIL: \S+/moved_bump/bump_map\.csv differs from the one derived from the judged DEF's M9 straps",
          r"handoff: FAIL: \S+/moved_feed_point/bumps\.toml differs from the one derived from the judged DEF's M9 "
          r"straps"],
         self_driving=True),

    Case("latency_register", "bench latency", "figures over goal; three runs refused",
         [],
         [make("latency-faults", LATENCY_DIR=folder("latency_register"))],
         [r"(?m)^steer_latency_cycles ([89]|\d\d+)$", r"(?m)^best_update_cycles ([2-9]|\d\d+)$",
          r"ERROR .*: result beat", r"ERROR .*: steering changes direction only",
          r"ERROR .*is not a whole number of cycles", r"ERROR .*not the last position"],
         logs=[folder("latency_register", "*", "sim", "*", "run.log")],
         self_driving=True),
]

# Good inputs, each through the same check
GOOD = [
    ("floorplan and chains", [floorplan()], r"check_floorplan: PASS"),
    ("fast grade floorplan pins", [command("mkdir", "-p", folder("good", "pin-table")),
                                   router("flow/floorplan.tcl", folder("good", "pin-table", "1_floorplan.log"),
                                          RESULTS_DIR=os.path.abspath(folder("good", "pin-table")),
                                          SYNTH_NETLIST="build/fast/synth/sweetpea.v",
                                          SDC_FILE="constraints/sweetpea_fast_func.sdc",
                                          PIN_PLACES="flow/pin_places.tsv")],
     r"pins: 314 placed from flow/pin_places.tsv"),
    ("bump map", bump_map(f"{PNR}/2_pdn.def", folder("good", "bumps")), r"(?m)^A1 +VDD"),
    # a copy of the sources, as RESET_RTL_DIR=rtl would write over build/sim-reset/rtl
    ("reset, RTL", [command("mkdir", "-p", folder("good", "cases-rtl")),
                    command("sh", "-c", f"cp rtl/*.v {folder('good', 'cases-rtl')}"),
                    make("reset-sim", RESET_RTL_DIR=folder("good", "cases-rtl"))], r"2 passed, 0 failed"),
    ("scan shift", [make("scan-sim", NETLIST=f"{PNR}/6_final.v", CHAINS=FINAL_CHAINS,
                         SCAN_SIM_DIR=folder("good", "scan-sim"))],
     r"8 passed, 0 failed"),
    ("scan capture", [make("scan-capture", NETLIST=f"{PNR}/6_final.v", CHAINS=FINAL_CHAINS,
                           SCAN_CAPTURE_DIR=folder("good", "scan-capture"))], r"scan-capture: pass"),
    ("clock skew, 5_3_eco, no SPEF",
     clock_skew(os.path.abspath(f"{PNR}/5_3_eco.odb"), "", os.path.abspath(folder("good", "skew-eco"))),
     r"clock_skew: PASS: clk skew .* at FF"),
    ("clock skew", clock_skew(os.path.abspath(f"{PNR}/6_final.odb"), os.path.abspath(f"{PNR}/6_final.spef"),
                              os.path.abspath(folder("good", "skew"))), r"clock_skew: PASS: clk skew .* at FF"),
    ("SLVT share", [command("python3", "scripts/vt_share.py", f"{PNR}/6_final.v")], r"vt_share: PASS"),
    ("power breakdown", [command("mkdir", "-p", folder("good", "power")),
                         power_breakdown(f"{SIGNOFF}/power/instances.tsv", folder("good", "power", "breakdown"))],
     r"sign-off total over the specification's count"),
    ("idle power", [make("idle-power", IDLE_OUT=folder("good", "idle-power"))],
     r"idle / peak standard-cell power: .*: pass"),
    ("timer gap, func at FF", [make("timer-gap", GAP_DIR=folder("good", "timer-gap"), GAP_MODES="func",
                                    GAP_CORNERS="FF")], r"timer_gap: PASS"),
    ("hand-off package", [make("handoff", RUN="cases-good", HANDOFF_OUT=folder("good", "handoff"))],
     r"handoff: \d+ files"),
    ("worst paths", [make("worst-paths")], r"worst_paths: 12 worst endpoints"),
    ("spare check", [spare_check()], r"(?m)^spare_check: PASS$"),
    ("scan chains, spares", [make("scan-chains", NETLIST=f"{SPARE_PNR}/6_final.v", CHAINS=SPARE_CHAINS)],
     r"scan chains: pass"),
    ("floorplan and chains, spares", [floorplan("--mode", "final", "--layout", f"{SPARE_PNR}/6_final.def",
                                                "--chains", SPARE_CHAINS)], r"check_floorplan: PASS"),
    ("GDS layers, release 1.3 against itself", [gds_layers(SPARE_PNR, folder("good", "gds_layers_same.json"))],
     r"gds_layers: PASS: no layer changed"),
    ("GDS layers, an M3 box added", [command("mkdir", "-p", folder("good", "gds-m3")),
                                     gds_edit("m3", folder("good", "gds-m3", "6_final.gds")),
                                     gds_layers(folder("good", "gds-m3"), folder("good", "gds-m3", "gds_layers.json"))],
     r"gds_layers: PASS: 1 layers changed in sweetpea \(M3 drawing\)"),
    ("metal spare check", [metal_layout(folder("good", "metal")),
                           make("metal-spare-check", METAL_RELEASE_PNR=SPARE_PNR,
                                METAL_CHECK_PNR=folder("good", "metal"))],
     r"(?m)^spare_check: PASS$"),
]


def execute(step, log):
    """Runs one command with its output appended to log; returns its exit code and output."""
    argv, env = step
    with open(log, "a") as handle:
        handle.write(f"$ {' '.join(f'{name}={shlex.quote(value)}' for name, value in env.items())} "
                     f"{shlex.join(argv)}\n")
        handle.flush()
        try:
            result = subprocess.run(argv, env=dict(os.environ, **env), stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, errors="replace", timeout=args.timeout)
        except subprocess.TimeoutExpired:
            handle.write(f"timed out after {args.timeout} s\n")
            return None, ""
        except OSError as error:
            handle.write(f"{error}\n")
            return None, ""
        handle.write(result.stdout)
        handle.write(f"exit {result.returncode}\n")
    return result.returncode, result.stdout


def first_line(text, pattern):
    match = re.search(pattern, text)
    if not match:
        return ""
    start = text.rfind("\n", 0, match.start()) + 1
    end = text.find("\n", match.end())
    return text[start:end if end >= 0 else len(text)].strip()


def run_case(case):
    """Returns (refused, seen line, reason)."""
    for path in [folder(case.name)] + list(case.clean):
        shutil.rmtree(path, ignore_errors=True)
    os.makedirs(folder(case.name), exist_ok=True)
    log = folder(case.name, "run.log")
    started = time.time()

    if None in case.make or None in case.run:
        return False, "", "needs the router's command (run through make bad-inputs)"

    # Bad input
    for step in case.make:
        code, _ = execute(step, log)
        if code != 0:
            return False, "", f"making the bad input failed (exit {code}), see {log}"
    for path in case.produces:
        if not os.path.exists(path) or os.path.getmtime(path) < started - 1:
            return False, "", f"the bad input {path} was not written"

    # Check
    codes = []
    text = ""
    for step in case.run:
        code, output = execute(step, log)
        codes.append(code)
        text += output
    for pattern in case.logs:
        for path in sorted(glob.glob(pattern)):
            with open(path, errors="replace") as handle:
                text += handle.read()
    missing = [pattern for pattern in case.expect if not re.search(pattern, text)]
    seen = first_line(text, case.expect[0])
    if None in codes:
        return False, seen, f"a check command did not finish, see {log}"
    if case.self_driving and any(codes):
        return False, seen, f"the case's own run failed (exit {max(codes)}), see {log}"
    if not case.self_driving and not any(codes):
        return False, seen, f"the check passed on the bad input, see {log}"
    if missing:
        return False, seen, f"no {missing[0]!r} in the output, see {log}"
    return True, seen, ""


def run_good(name, steps, pattern, index):
    log = folder("good", f"{index:02d}.log")
    text = ""
    for step in steps:
        if step is None:
            return False, "needs the router's command"
        code, output = execute(step, log)
        text += output
        if code != 0:
            return False, f"exit {code}, see {log}"
    if not re.search(pattern, text):
        return False, f"no {pattern!r} in the output, see {log}"
    return True, first_line(text, pattern)


cases = [case for case in CASES if case.name in args.only or not (args.only or args.good)]
unknown = set(args.only) - {case.name for case in CASES}
if unknown:
    sys.exit(f"run_cases: no case {', '.join(sorted(unknown))}")
unknown = set(args.good) - {name for name, _, _ in GOOD}
if unknown:
    sys.exit(f"run_cases: no good input {', '.join(sorted(unknown))}")
os.makedirs(OUT, exist_ok=True)
summary = open(os.path.join(OUT, "summary.txt"), "w")


def report(line):
    print(line, flush=True)
    summary.write(line + "\n")
    summary.flush()


begin = time.time()
refused = 0
for case in cases:
    start = time.time()
    ok, seen, reason = run_case(case)
    refused += ok
    report(f"{case.name:<30} {case.check:<24} expected \"{case.message}\"  seen: {'yes' if ok else 'no'}"
           f"  ({time.time() - start:.0f} s)")
    if seen:
        report(f"    {seen}")
    if reason:
        report(f"    {reason}")

good_failed = 0
good = [entry for entry in GOOD if not args.good or entry[0] in args.good]
if not args.skip_good and (not args.only or args.good):
    shutil.rmtree(folder("good"), ignore_errors=True)
    shutil.rmtree("build/sim-reset/cases-rtl", ignore_errors=True)
    os.makedirs(folder("good"), exist_ok=True)
    for index, (name, steps, pattern) in enumerate(GOOD, 1):
        if args.good and name not in args.good:
            continue
        start = time.time()
        ok, detail = run_good(name, steps, pattern, index)
        good_failed += not ok
        report(f"good input: {name:<30} passed: {'yes' if ok else 'no'}  ({time.time() - start:.0f} s)")
        report(f"    {detail}")

report(f"{refused} of {len(cases)} cases refused"
       + ("" if args.skip_good or (args.only and not args.good) else
          f", {len(good) - good_failed} of {len(good)} good inputs passed")
       + f", {time.time() - begin:.0f} s")
summary.close()
sys.exit(0 if refused == len(cases) and not good_failed else 1)
