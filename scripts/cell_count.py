#!/usr/bin/env python3
# ============================================================================
# cell_count.py    Cells per unit and production-list check
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "assign", "parameter",
    "localparam", "supply0", "supply1", "tri", "defparam", "genvar",
}

SPARES = None

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|\S")


def fail(message):
    print(f"cell_count: {message}", file=sys.stderr)
    sys.exit(1)


def read_design():
    path = REPO / "design.json"
    try:
        design = json.loads(path.read_text())
        return design["top"], design["macros"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the top and macros of {path}: {error}")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Return {module: [(master, instance), ...]} of a structural netlist."""
    text = path.read_text()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    modules = {}
    position = 0
    current = None

    def skip_statement(start):
        depth = 0
        index = start
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token == ";" and depth == 0:
                return index + 1
            index += 1
        fail(f"{path}: unterminated statement")

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            current = strip_name(tokens[position + 1])
            modules[current] = []
            position = skip_statement(position)
        elif token == "endmodule":
            current = None
            position += 1
        elif current is None or token in DECLARATIONS:
            position = skip_statement(position)
        else:
            master = strip_name(token)
            index = position + 1
            if tokens[index] == "#":
                depth = 0
                index += 1
                while True:
                    if tokens[index] == "(":
                        depth += 1
                    elif tokens[index] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                index += 1
            modules[current].append((master, strip_name(tokens[index])))
            position = skip_statement(index)

    if not modules:
        fail(f"{path}: no module found")
    return modules


# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

def read_liberty(path):
    """Return {cell: (area, kind)} with kind logic, buffer, tie or other."""
    cells = {}
    text = path.read_text()
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)]
    for number, match in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        body = text[match.end():end]
        area = re.search(r"^\s*area\s*:\s*([0-9.eE+-]+)", body, re.M)
        pins = re.findall(r"^\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{(.*?)^\s*\}", body, re.M | re.S)
        inputs = [name for name, pin in pins if re.search(r"direction\s*:\s*\"?input", pin)]
        outputs = [pin for name, pin in pins if re.search(r"direction\s*:\s*\"?output", pin)]
        functions = [re.search(r"function\s*:\s*\"([^\"]*)\"", pin) for pin in outputs]
        functions = [found.group(1).strip("() ") for found in functions if found]
        if not inputs and not outputs:
            kind = "other"
        elif not inputs:
            kind = "tie"
        elif len(inputs) == 1 and len(functions) == 1 and functions[0] == inputs[0]:
            kind = "buffer"
        else:
            kind = "logic"
        cells[match.group(1)] = (float(area.group(1)) if area else 0.0, kind)
    if not cells:
        fail(f"{path}: no cell found")
    return cells


def read_list(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    lines = [line.strip() for line in path.read_text().splitlines()]
    return {line for line in lines if line and not line.startswith("#")}


# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

def leaves(modules, module, path, found):
    for master, instance in modules[module]:
        name = f"{path}/{instance}" if path else instance
        if master in modules:
            leaves(modules, master, name, found)
        else:
            found.append((name, master))


def first_level(modules, top, found):
    """First-level instances of the top in netlist order, from its modules
    or, in a flat netlist, from the hierarchical names of its cells."""
    # A clock-tree buffer named after a hierarchical net (clkbuf_0_NAME/...)
    # gets a row of its own.
    units = {instance: None for master, instance in modules[top] if master in modules}
    for name, master in found:
        if "/" in name:
            units.setdefault(name.split("/", 1)[0])
    return list(units)


def spare_prefix():
    """The design configuration's prefix of spare cells, or None."""
    result = subprocess.run(["tclsh", "flow/scripts/design_value.tcl", "spare_prefix"],
                            cwd=REPO, capture_output=True, text=True)
    prefix = result.stdout.strip()
    return prefix + "_" if result.returncode == 0 and prefix else None


def unit_of(name, units):
    if SPARES and name.startswith(SPARES):
        return "(spares)"
    if "/" in name:
        return name.split("/", 1)[0]
    for unit in units:
        if name.startswith(unit + "."):
            return unit
    return "(top level)"


def main():
    top, design_macros = read_design()
    parser = argparse.ArgumentParser(description="Count synthesized cells per unit and check them against the production list.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", default=top)
    parser.add_argument("--platform", type=Path, default=REPO / "build" / "platform")
    parser.add_argument("--macro", action="append", help="allowed macro (default: the macros of design.json)")
    parser.add_argument("--json", type=Path, help="write the figures here")
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        fail(f"{args.netlist}: no module {args.top}")
    production = read_list(args.platform / "cells_production.txt")
    library = read_liberty(args.platform / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib")
    macros = set(args.macro or design_macros)

    found = []
    leaves(modules, args.top, "", found)
    if not found:
        fail(f"{args.netlist}: {args.top} holds no cells")

    global SPARES
    SPARES = spare_prefix()
    units = first_level(modules, args.top, found)
    units_found = {unit_of(name, units) for name, master in found}
    order = units + ["(top level)", "(spares)"]

    rows = {unit: Counter() for unit in order}
    refused = defaultdict(list)
    for name, master in found:
        row = rows[unit_of(name, order)]
        if master in macros:
            row["macros"] += 1
            continue
        if master not in production:
            refused[master].append(name)
        area, kind = library.get(master, (0.0, "other"))
        row["cells"] += 1
        row[kind] += 1
        row["area"] += area

    total = Counter()
    for row in rows.values():
        total.update(row)
    design = total.copy()
    design.subtract(rows["(spares)"])

    # Report
    print(f"{'unit':<28} {'cells':>8} {'logic':>8} {'buffers':>8} {'ties':>6} {'other':>6} {'macros':>6} {'area (um2)':>12}")
    for unit in order + ["total", "without spares"]:
        row = {"total": total, "without spares": design}.get(unit) or rows[unit]
        note = "  (not in the netlist)" if unit in units and unit not in units_found else ""
        print(f"{unit:<28} {row['cells']:>8} {row['logic']:>8} {row['buffer']:>8} {row['tie']:>6} {row['other']:>6} "
              f"{row['macros']:>6} {row['area']:>12.0f}{note}")

    if args.json:
        figures = {unit: {key: round(value, 1) for key, value in row.items()} for unit, row in rows.items()}
        figures["total"] = {key: round(value, 1) for key, value in total.items()}
        figures["without spares"] = {key: round(value, 1) for key, value in design.items()}
        args.json.write_text(json.dumps(figures, indent=2) + "\n")

    if refused:
        print(f"\nFAIL: {sum(len(names) for names in refused.values())} instances of cells outside the production list")
        for master in sorted(refused):
            names = refused[master]
            print(f"  {master:<40} {len(names):>6}  e.g. {', '.join(names[:3])}")
        sys.exit(1)
    print(f"\nPASS: every cell is on the production list ({len(production)} cells)")


if __name__ == "__main__":
    main()
