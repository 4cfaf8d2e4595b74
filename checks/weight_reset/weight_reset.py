#!/usr/bin/env python3
# =============================================================================
# weight_reset.py    Reset kinds of the weight bank's driving registers
# =============================================================================

import argparse
import json
import re
import sys

TOP    = "fdc_top"
MACRO  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BANK   = "u_sram_weight"

# Word-level storage cells of Yosys, and those among them that change
# without a clock edge
SEQUENTIAL = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$ff", "$dlatch",
              "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
              "$adlatch", "$dlatchsr", "$sr"}
ASYNC      = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
              "$adlatch", "$dlatchsr", "$sr"}
ASYNC_PINS = ("ARST", "AD", "ALOAD", "SET", "CLR")

# Memories are mapped before the netlist is written, so any left over mean
# that the netlist is not the one this check expects.
# The BIST controller's registers reach the macro through the BIST side of
# the wrapper's input multiplexer. Outside a BIST run the select register is
# low, so its clear does not move it and the other BIST registers are not
# passed to the macro; a BIST run overwrites the bank and clears LOADED, so
# no contents are kept through it. They are listed but not counted.
BIST_PREFIX = "u_mbist."

REFUSED = re.compile(r"^\$(mem|memrd|memwr|meminit)(_v2)?$|^\$_")


def fail(message):
    print(f"FAIL  weight bank reset: {message}")
    print("WEIGHT_RESET FAIL")
    sys.exit(1)


def register_name(cell_name):
    return cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else cell_name


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_module(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
        module = design["modules"][TOP]
        cells = module["cells"]
        netnames = module["netnames"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {TOP} from {path}: {error}")
    if not cells:
        fail(f"{TOP} in {path} holds no cells")
    return cells, netnames


def drivers(cells):
    driver = {}
    for name, cell in cells.items():
        if REFUSED.match(cell["type"]):
            fail(f"cell {name} of type {cell['type']} is left in the netlist")
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} of type {cell['type']} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name
    return driver


def net_names(netnames):
    names = {}
    for name, net in netnames.items():
        if name.startswith("$"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)
    return names


# -----------------------------------------------------------------------------
# Fan-in of each macro pin through combinational cells
# -----------------------------------------------------------------------------

def fan_in(cells, driver, start_bits):
    sources = set()
    seen = set()
    stack = [bit for bit in start_bits if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        name = driver.get(bit)
        if name is None:
            continue
        cell = cells[name]
        if cell["type"] in SEQUENTIAL or not cell["type"].startswith("$"):
            sources.add(name)
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                stack.extend(b for b in bits if isinstance(b, int))
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    cells, netnames = read_module(arguments.json)
    driver = drivers(cells)
    names = net_names(netnames)

    banks = [name for name, cell in cells.items()
             if cell["type"] == MACRO and re.search(rf"(^|\.){BANK}\.", name)]
    if len(banks) != 1:
        fail(f"expected one {MACRO} inside {BANK}, found {len(banks)}")
    bank = cells[banks[0]]
    inputs = [port for port, direction in bank["port_directions"].items() if direction == "input"]
    if not inputs:
        fail(f"{banks[0]} has no input pins")

    reached = {}
    for port in sorted(inputs):
        for source in fan_in(cells, driver, bank["connections"].get(port, [])):
            reached.setdefault(source, set()).add(port)

    # Report
    print(f"macro {banks[0]}: {len(inputs)} input pins, {len(reached)} driving registers or black boxes")
    print(f"{'kind':<6} {'cell':<10} {'register':<52} {'reset':<28} pins")
    offenders = 0
    for source in sorted(reached, key=register_name):
        cell = cells[source]
        pins = ", ".join(sorted(reached[source]))
        if cell["type"] in ASYNC and register_name(source).startswith(BIST_PREFIX):
            kind = "bist"
            reset = "asynchronous, not counted"
        elif cell["type"] in ASYNC:
            kind = "async"
            offenders += 1
            resets = [names.get(bit, str(bit)) for port in ASYNC_PINS
                      for bit in cell["connections"].get(port, []) if not isinstance(bit, str)]
            reset = ", ".join(sorted(set(resets))) or "constant"
        elif cell["type"] in SEQUENTIAL:
            kind = "sync"
            reset = "none or synchronous"
        else:
            kind = "box"
            reset = f"black box {cell['type']}"
        print(f"{kind:<6} {cell['type']:<10} {register_name(source):<52} {reset:<28} {pins}")

    if offenders:
        fail(f"{offenders} registers with an asynchronous clear or set reach {banks[0]} through logic alone")
    print("WEIGHT_RESET PASS")


if __name__ == "__main__":
    main()
