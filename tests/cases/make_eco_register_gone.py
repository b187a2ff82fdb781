#!/usr/bin/env python3
"""Patched netlist in which a register of the frozen netlist no longer stands under its name."""

import pathlib
import sys

if len(sys.argv) != 3:
    sys.exit("usage: make_eco_register_gone.py PATCHED_NETLIST OUT")
text = pathlib.Path(sys.argv[1]).read_text()
name = "\\u_result.record_cost[0]$_DFFE_PP_ "
if name not in text:
    sys.exit(f"register gone: {name.strip()} is not in {sys.argv[1]}")
pathlib.Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(sys.argv[2]).write_text(text.replace(name, "\\u_result.record_cost_renamed[0]$_DFFE_PP_ ", 1))
print(f"register gone: {sys.argv[2]}")
