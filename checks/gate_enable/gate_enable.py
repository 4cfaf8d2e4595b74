#!/usr/bin/env python3
# =============================================================================
# gate_enable.py    Signals that reach only clock-gate enables
# =============================================================================

import argparse
import json
import sys

TOP  = "fdc_engine"
GATE = "fdc_clock_gate"

# Busy and activity flags whose only loads should be the enables of the
# engine's clock gates
SIGNALS = ("datapath_busy", "control_active")


def fail(message):
    print(f"FAIL  gate enables: {message}")
    print("GATE_ENABLE FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.json) as handle:
            module = json.load(handle)["modules"][TOP]
        cells = module["cells"]
        netnames = module["netnames"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {TOP} from {arguments.json}: {error}")

    # Loads of every bit
    loads = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} of type {cell['type']} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        loads.setdefault(bit, []).append((name, port))
    outputs = set()
    for port in module["ports"].values():
        if port["direction"] == "output":
            outputs.update(bit for bit in port["bits"] if isinstance(bit, int))

    offenders = 0
    for signal in SIGNALS:
        if signal not in netnames:
            fail(f"no net {signal} in {TOP}")
        stack = [bit for bit in netnames[signal]["bits"] if isinstance(bit, int)]
        seen = set()
        sinks = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in outputs:
                sinks.add(("output port", "-", "-"))
            for name, port in loads.get(bit, []):
                cell = cells[name]
                combinational = cell["type"].startswith("$") and cell["type"] not in (
                    "$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$aldff", "$dlatch")
                if combinational:
                    for out_port, out_bits in cell["connections"].items():
                        if cell["port_directions"].get(out_port) == "output":
                            stack.extend(b for b in out_bits if isinstance(b, int))
                else:
                    sinks.add((cell["type"], name, port))
        if not sinks:
            fail(f"{signal} drives nothing")
        for kind, name, port in sorted(sinks):
            good = kind == GATE and port == "enable"
            offenders += 0 if good else 1
            print(f"{signal:<16} {'gate' if good else 'other':<6} {kind:<16} {name} {port}")

    if offenders:
        fail(f"{offenders} loads other than a clock-gate enable")
    print("GATE_ENABLE PASS")


if __name__ == "__main__":
    main()
