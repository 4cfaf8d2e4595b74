# =============================================================================
# pin_table.py    Pin order tables of both levels for the notes
# =============================================================================

import csv
import re
import sys

HEADER = ["Pin", "Direction", "Side", "Layer", "Position (um)", "Clock", "Budget (ns)"]

TITLES = {
    "fdc_engine": "The engine's pins are listed below, in data-flow order.",
    "fdc_top": "The macro's pins are listed below, in data-flow order.",
}


# Bits of one bus on one side and layer, with one clock and budget, are one
# row, and so are the pieces of one supply on one side and layer
def group(rows):
    groups = []
    supplies = {}
    for row in rows:
        match = re.fullmatch(r"(.+)\[(\d+)\]", row["pin"])
        base, bit = (match.group(1), int(match.group(2))) if match else (row["pin"], None)
        key = (base, row["direction"], row["side"], row["layer"], row["clock"], row["budget_ns"])
        along = float(row["y_um"] if row["side"] in ("west", "east") else row["x_um"])
        if row["direction"] == "inout":
            if key not in supplies:
                supplies[key] = {"key": key, "bits": [], "along": []}
                groups.append(supplies[key])
            supplies[key]["along"].append(along)
            continue
        if groups and groups[-1]["key"] == key and bit is not None and groups[-1]["bits"]:
            groups[-1]["bits"].append(bit)
            groups[-1]["along"].append(along)
            continue
        groups.append({"key": key, "bits": [bit] if bit is not None else [], "along": [along]})
    return groups


def cells(entry):
    base, direction, side, layer, clock, budget = entry["key"]
    bits = entry["bits"]
    if bits:
        pin = f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]"
    else:
        pin = base
    axis = "y" if side in ("west", "east") else "x"
    low, high = min(entry["along"]), max(entry["along"])
    pieces = len(entry["along"])
    if side == "strap":
        position = f"{pieces} straps across the die"
    elif pieces > 1 and not bits:
        position = f"{pieces} pins, {axis} = {low:,.3f} to {high:,.3f}"
    elif low == high:
        position = f"{axis} = {low:,.3f}"
    else:
        position = f"{axis} = {low:,.3f} to {high:,.3f}"
    return [pin, direction, side, layer, position, clock or "-", budget or "-"]


def table(lines):
    widths = [max(len(line[column]) for line in lines + [HEADER]) for column in range(len(HEADER))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(name.ljust(width) for name, width in zip(HEADER, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return text


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 2 != 0:
        sys.exit("usage: pin_table.py OUTPUT LEVEL CSV [LEVEL CSV]")
    output = ["..",
              "   Written by flow/lib/pin_table.py from the pin order files of make views",
              "   (flow/lib/pin_order.tcl). Run make pin-tables after make views.",
              ""]
    for level, path in zip(sys.argv[2::2], sys.argv[3::2]):
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
        if not rows or set(rows[0]) != {"pin", "direction", "side", "layer", "x_um", "y_um", "clock", "budget_ns"}:
            sys.exit(f"pin_table: {path} is empty or has other columns")
        output += [level, "-" * len(level), "", TITLES[level], ""]
        output += table([cells(entry) for entry in group(rows)])
        output.append("")
    with open(sys.argv[1], "w") as stream:
        stream.write("\n".join(output))


if __name__ == "__main__":
    main()
