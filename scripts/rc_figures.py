#!/usr/bin/env python3
# ============================================================================
# rc_figures.py    Layer RC fit, RC correlation and stage drift
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

import numpy

CAP_UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
RES_UNITS = {"KOHM": 1.0, "OHM": 1e-3, "MOHM": 1e3}
CUTS = {"mcon", "via", "via2", "via3", "via4"}


def fail(message):
    print(f"rc_figures: FAIL: {message}")
    sys.exit(1)


def percentile(values, share):
    if len(values) == 0:
        return math.nan
    return float(numpy.percentile(values, share))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (pF) and summed resistance (kohm) of every net."""
    path = Path(path)
    if not path.is_file():
        fail(f"no SPEF {path}")
    cap_scale = res_scale = None
    names = {}
    nets = {}
    section = None
    current = None
    with path.open() as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(fields[1]) * RES_UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                section = "net"
                current = [fields[1], float(fields[2]), 0.0]
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                nets[current[0]] = current
                section = None
            elif section == "map" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "res":
                if len(fields) != 4:
                    fail(f"{path}: unparsed resistor line: {line.strip()}")
                current[2] += float(fields[3])
    if cap_scale is None or res_scale is None:
        fail(f"{path} has no *C_UNIT or *R_UNIT")
    if not nets:
        fail(f"{path} has no *D_NET section")
    result = {}
    for key, cap, res in nets.values():
        result[plain(names.get(key, key))] = (cap * cap_scale, res * res_scale)
    return result


def read_wires(path):
    """Routed length (um) per layer and via count per cut, by net."""
    path = Path(path)
    if not path.is_file():
        fail(f"no wire table {path}")
    rows = [line.split() for line in path.open() if line.strip() and not line.startswith("#")]
    if len(rows) < 2:
        fail(f"{path} lists no net")
    header = rows[0]
    if header[:2] != ["net", "type"]:
        fail(f"{path} does not start with a net type header")
    columns = header[2:]
    wires = {}
    for row in rows[1:]:
        if len(row) != len(header):
            fail(f"{path}: unparsed row: {' '.join(row)}")
        amounts = dict(zip(columns, map(float, row[2:])))
        wires[plain(row[0])] = (row[1], amounts)
    return columns, wires


def read_slack(path):
    """Setup slack, capture clock and budget by endpoint."""
    path = Path(path)
    if not path.is_file():
        fail(f"no slack table {path}")
    rows = [line.split() for line in path.open() if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != ["endpoint", "slack_ns", "clock", "budget_ns"]:
        fail(f"{path} has no endpoint header")
    table = {}
    for row in rows[1:]:
        if len(row) != 4:
            fail(f"{path}: unparsed row: {' '.join(row)}")
        table[row[0]] = (float(row[1]), row[2], float(row[3]))
    if not table:
        fail(f"{path} lists no endpoint")
    return table


def read_pins(path):
    """Pins (without diodes) and diode count by net."""
    path = Path(path)
    if not path.is_file():
        fail(f"no pin table {path}")
    rows = [line.rstrip("\n").split(" ") for line in path.open() if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != ["net", "type", "diodes", "pins"]:
        fail(f"{path} has no net header")
    table = {}
    for row in rows[1:]:
        if len(row) not in (3, 4):
            fail(f"{path}: unparsed row: {' '.join(row)}")
        table[plain(row[0])] = (row[3] if len(row) == 4 else "", int(row[2]))
    if not table:
        fail(f"{path} lists no net")
    return table


def pair_nets(nets, early, late):
    """Nets of the later stage by their state at the earlier one."""
    kinds = {"same": [], "diodes": [], "pins": [], "missing": []}
    for net in nets:
        if net not in early:
            kinds["missing"].append(net)
        elif early[net][0] != late[net][0]:
            kinds["pins"].append(net)
        elif early[net][1] != late[net][1]:
            kinds["diodes"].append(net)
        else:
            kinds["same"].append(net)
    return kinds


def report_pairs(kinds, total):
    print(f"  same pins {len(kinds['same'])}, diodes added or removed {len(kinds['diodes'])}, "
          f"other pins changed {len(kinds['pins'])}, not at the earlier stage {len(kinds['missing'])} "
          f"(of {total})")


def read_layer_table(path):
    """Current per-layer and per-cut values of the flow's layer RC table."""
    text = Path(path).read_text()
    layers = {}
    vias = {}
    for block, target, count in (("layer_rc", layers, 3), ("via_rc", vias, 2)):
        found = re.search(r"set " + block + r" \{(.*?)\}", text, re.S)
        if not found:
            fail(f"{path} sets no {block}")
        for line in found.group(1).splitlines():
            fields = line.split()
            if len(fields) == count:
                target[fields[0]] = [float(value) for value in fields[1:]]
    return layers, vias


def read_pin_wires(path):
    """Pin count and summed pin-to-gcell-centre length (um) by net."""
    path = Path(path)
    if not path.is_file():
        fail(f"no pin wire table {path}")
    rows = [line.split() for line in path.open() if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != ["net", "type", "pins", "length"]:
        fail(f"{path} has no net header")
    table = {}
    for row in rows[1:]:
        if len(row) != 4:
            fail(f"{path}: unparsed row: {' '.join(row)}")
        table[plain(row[0])] = (int(row[2]), float(row[3]))
    if not table:
        fail(f"{path} lists no net")
    return table


def wire_length(amounts):
    return sum(value for name, value in amounts.items() if name not in CUTS)


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def solve(matrix, target, objective="squares", free=(), tolerance=10.0):
    """Least squares on the relative error of each net, or the most nets
    within the tolerance. Columns listed in free may take any sign."""
    weights = 1.0 / target
    solution, *_ = numpy.linalg.lstsq(matrix * weights[:, None], numpy.ones_like(target), rcond=None)
    if objective == "count":
        solution = most_within(matrix, target, solution, tolerance / 100.0, free)
    relative = matrix @ solution / target - 1.0
    return solution, relative


def best_point(low, high, floor):
    """Value inside the most intervals [low, high], and that count."""
    keep = high > floor
    low = numpy.maximum(low[keep], floor)
    high = high[keep]
    if len(low) == 0:
        return None, 0
    events = numpy.concatenate([numpy.stack([low, numpy.ones_like(low)], 1),
                                numpy.stack([high, -numpy.ones_like(high)], 1)])
    events = events[numpy.lexsort((-events[:, 1], events[:, 0]))]
    depth = numpy.cumsum(events[:, 1])
    best = int(numpy.argmax(depth))
    end = events[best + 1, 0] if best + 1 < len(events) else events[best, 0]
    return 0.5 * (events[best, 0] + end), int(depth[best])


def most_within(matrix, target, start, tolerance, free=()):
    """Coordinate ascent on the count of nets within the tolerance. Each step
    moves one value, or all of them by a common factor, to the exact best
    point along that line, so the count never falls."""
    solution = numpy.array(start, dtype=float)

    def count(values):
        return int(numpy.sum(numpy.abs(matrix @ values / target - 1.0) <= tolerance))

    current = count(solution)
    for _ in range(100):
        previous = current
        model = matrix @ solution
        ratio = model / target
        scale, found = best_point((1.0 - tolerance) / ratio, (1.0 + tolerance) / ratio, 0.0)
        if scale is not None and found > current:
            solution *= scale
            current = found
        for column in range(matrix.shape[1]):
            slope = matrix[:, column]
            rest = matrix @ solution - slope * solution[column]
            moving = slope > 0
            fixed = int(numpy.sum(numpy.abs(rest[~moving] / target[~moving] - 1.0) <= tolerance))
            low = ((1.0 - tolerance) * target[moving] - rest[moving]) / slope[moving]
            high = ((1.0 + tolerance) * target[moving] - rest[moving]) / slope[moving]
            value, found = best_point(low, high, -numpy.inf if column in free else 0.0)
            if value is not None and fixed + found > current:
                solution[column] = value
                current = fixed + found
        if current == previous:
            break
    return solution


def spread(relative):
    values = 100.0 * relative
    within = numpy.mean(numpy.abs(values) <= 10.0) * 100.0
    return (f"model / extracted - 1: rms {numpy.sqrt(numpy.mean(values ** 2)):.1f}%, "
            f"p5 {percentile(values, 5):+.1f}%, median {percentile(values, 50):+.1f}%, "
            f"p95 {percentile(values, 95):+.1f}%, within 10% {within:.1f}% of nets")


def command_fit(arguments):
    columns, wires = read_wires(arguments.wires)
    spef = read_spef(arguments.spef)
    old_layers, old_vias = read_layer_table(arguments.table)
    routing = [name for name in columns if name not in CUTS]
    cuts = [name for name in columns if name in CUTS]

    nets = [name for name, (kind, amounts) in wires.items()
            if kind == "SIGNAL" and wire_length(amounts) > arguments.min_length]
    missing = [name for name in nets if name not in spef]
    if missing:
        fail(f"{len(missing)} routed nets have no extracted parasitics, first {missing[0]}")
    if len(nets) < arguments.min_nets:
        fail(f"{len(nets)} signal nets over {arguments.min_length} um, expected at least {arguments.min_nets}")

    # A layer is fitted only where it carries a real share of the wire.
    total = {name: sum(wires[net][1][name] for net in nets) for name in columns}
    all_wire = sum(total[name] for name in routing)
    fitted_layers = [name for name in routing if total[name] > arguments.min_share * all_wire]
    fitted_cuts = [name for name in cuts if total[name] > 0]

    print(f"rc_figures: fit over {len(nets)} signal nets with over {arguments.min_length:g} um of wire")
    print(f"{'layer':8s} {'length_um':>12s} {'share':>7s}")
    for name in routing:
        print(f"{name:8s} {total[name]:12.0f} {100.0 * total[name] / all_wire:6.2f}%")
    print(f"{'cut':8s} {'count':>12s}")
    for name in cuts:
        print(f"{name:8s} {total[name]:12.0f}")

    capacitance = numpy.array([spef[net][0] for net in nets])
    resistance = numpy.array([spef[net][1] for net in nets])
    if numpy.any(capacitance <= 0) or numpy.any(resistance <= 0):
        fail("a routed net has no extracted capacitance or resistance")

    length_matrix = numpy.array([[wires[net][1][name] for name in fitted_layers] for net in nets])
    via_matrix = numpy.array([[wires[net][1][name] for name in fitted_cuts] for net in nets])

    cap_solution, cap_relative = solve(length_matrix, capacitance, arguments.objective)
    res_solution, res_relative = solve(numpy.hstack([length_matrix, via_matrix]), resistance)
    for value, name in zip(list(cap_solution) + list(res_solution), fitted_layers + fitted_layers + fitted_cuts):
        if value <= 0:
            fail(f"the fit gives {name} a value of {value:.3e}, which has no physical meaning")

    # Each layer alone, as a check on the joint fit
    print("\nsingle-layer nets (over 90% of the wire on one layer)")
    print(f"{'layer':8s} {'nets':>6s} {'pF/um median':>13s}")
    for name in fitted_layers:
        ratios = [spef[net][0] / wire_length(wires[net][1]) for net in nets
                  if wires[net][1][name] > 0.9 * wire_length(wires[net][1])]
        print(f"{name:8s} {len(ratios):6d} {percentile(ratios, 50):13.3e}")

    capacitance_of = dict(zip(fitted_layers, cap_solution))
    resistance_of = dict(zip(fitted_layers + fitted_cuts, res_solution))

    print(f"\n# Fitted by scripts/rc_fit.tcl to {arguments.rules} extraction of {arguments.run} {arguments.stage}")
    if arguments.objective == "count":
        print("# Capacitance fitted for the most nets within 10%, not for least squares")
    print("# layer   resistance (kohm/um)   capacitance (pF/um)")
    print("set layer_rc {")
    for name in routing:
        old = old_layers.get(name, [math.nan, math.nan])
        print(f"  {name:7s} {resistance_of.get(name, old[0]):<22.3e} {capacitance_of.get(name, old[1]):.3e}")
    print("}")
    print("# cut     resistance (kohm/cut)")
    print("set via_rc {")
    for name in cuts:
        print(f"  {name:7s} {resistance_of.get(name, old_vias.get(name, [math.nan])[0]):.3e}")
    print("}")

    print("\nagainst the current table (layers without a share of the wire keep their values)")
    print(f"{'name':8s} {'R_fitted':>10s} {'R_current':>10s} {'ratio':>6s} {'C_fitted':>10s} {'C_current':>10s} {'ratio':>6s}")
    for name in routing + cuts:
        old_r, old_c = old_layers.get(name) or old_vias.get(name, [math.nan]) + [math.nan]
        new_r = resistance_of.get(name, math.nan)
        new_c = capacitance_of.get(name, math.nan)
        print(f"{name:8s} {new_r:10.3e} {old_r:10.3e} {new_r / old_r:6.2f} {new_c:10.3e} {old_c:10.3e} {new_c / old_c:6.2f}")

    print("\nfitted capacitance  " + spread(cap_relative))
    print("fitted resistance   " + spread(res_relative))

    # A constant per pin beside the length, for the vias and pin shapes that
    # no length carries
    late_pins = read_pins(arguments.pins) if arguments.pins else None
    pin_count = None
    if late_pins is not None:
        unknown = [net for net in nets if net not in late_pins]
        if unknown:
            fail(f"{len(unknown)} routed nets are not in {arguments.pins}, first {unknown[0]}")
        pin_count = numpy.array([len(late_pins[net][0].split(",")) for net in nets], dtype=float)
        pin_solution, pin_relative = solve(numpy.hstack([length_matrix, pin_count[:, None]]), capacitance,
                                           arguments.objective, free=(len(fitted_layers),))
        print(f"\ncapacitance with a term per pin: {1e3 * pin_solution[-1]:+.3f} fF a pin, "
              + ", ".join(f"{name} {value:.3e}" for name, value in zip(fitted_layers, pin_solution)))
        print("  " + spread(pin_relative))

    # The same with a term per cut, which extraction charges and neither
    # estimate can carry
    cut_solution, cut_relative = solve(numpy.hstack([length_matrix, via_matrix]), capacitance,
                                       arguments.objective,
                                       free=tuple(range(len(fitted_layers), len(fitted_layers) + len(fitted_cuts))))
    print("\ncapacitance with a term per cut: "
          + ", ".join(f"{name} {1e3 * value:+.3f} fF" for name, value in zip(fitted_cuts, cut_solution[len(fitted_layers):])))
    print("  " + spread(cut_relative))

    # The same capacitance fit on the guide lengths, which is what the
    # global-route estimate multiplies
    if arguments.guides:
        _, guides = read_wires(arguments.guides)
        if not (arguments.pins and arguments.guide_pins):
            fail("a fit to guide lengths needs the pin tables of both stages")
        kinds = pair_nets([net for net in nets if net in late_pins], read_pins(arguments.guide_pins), late_pins)
        print(f"\nnets of {arguments.guide_stage} against {arguments.stage}")
        report_pairs(kinds, len(nets))
        same = set(kinds["same"])
        both = [index for index, net in enumerate(nets) if net in same and net in guides]
        guide_matrix = numpy.array([[guides[nets[index]][1].get(name, 0.0) for name in fitted_layers] for index in both])
        guide_solution, guide_relative = solve(guide_matrix, capacitance[both], arguments.objective)
        print(f"\ncapacitance fitted to the guide lengths of {arguments.guide_stage}, {len(both)} nets with the same pins")
        print("set layer_rc {")
        for name in routing:
            old = old_layers.get(name, [math.nan, math.nan])
            value = dict(zip(fitted_layers, guide_solution)).get(name, old[1])
            print(f"  {name:7s} {resistance_of.get(name, old[0]):<22.3e} {value:.3e}")
        print("}")
        print("  " + spread(guide_relative))
        print("  routed-length table on guide lengths " +
              spread(guide_matrix @ cap_solution / capacitance[both] - 1.0))

        # The guides hold the wire from each pin to its gcell centre on the
        # first routing layer. Without it, what is left is the estimate
        # that a global route aware of pin access would give.
        if arguments.pin_wires:
            pin_wires = read_pin_wires(arguments.pin_wires)
            missing = [nets[index] for index in both if nets[index] not in pin_wires]
            if missing:
                fail(f"{len(missing)} of {len(both)} nets have no pin wire length, first {missing[0]}")
            stub = numpy.array([pin_wires[nets[index]][1] for index in both])
            stub_pins = numpy.array([pin_wires[nets[index]][0] for index in both])
            first = fitted_layers[0]
            trunks = guide_matrix.copy()
            trunks[:, 0] -= stub
            short = numpy.sum(trunks[:, 0] < -1.0)
            print(f"  pin wires: {stub.sum() / stub_pins.sum():.2f} um a pin on {first}, "
                  f"{100 * stub.sum() / guide_matrix[:, 0].sum():.1f}% of the {first} guide length; "
                  f"{short} nets with more pin wire than {first} guide")
            trunks[:, 0] = numpy.maximum(trunks[:, 0], 0.0)
            print("  routed-length table on guide lengths without the pin wires " +
                  spread(trunks @ cap_solution / capacitance[both] - 1.0))
            trunk_solution, trunk_relative = solve(trunks, capacitance[both], arguments.objective)
            print("  fitted to them " + ", ".join(f"{name} {value:.3e}" for name, value in zip(fitted_layers, trunk_solution)))
            print("    " + spread(trunk_relative))
            if pin_count is not None:
                counts = pin_count[both]
                pin_solution, pin_relative = solve(numpy.hstack([trunks, counts[:, None]]), capacitance[both],
                                                   arguments.objective, free=(trunks.shape[1],))
                print(f"  fitted with a term per pin: {1e3 * pin_solution[-1]:+.3f} fF a pin")
                print("    " + spread(pin_relative))

    # The Steiner lengths that the placement estimate multiplies by the
    # horizontal and vertical capacitance of set_wire_rc
    if arguments.steiner:
        if not (arguments.pins and arguments.steiner_pins and arguments.steiner_spef):
            fail("a fit to Steiner lengths needs the pin tables of both stages and the estimate's SPEF")
        directions, steiner = read_wires(arguments.steiner)
        if directions != ["horizontal", "vertical"]:
            fail(f"{arguments.steiner} has columns {' '.join(directions)}, expected horizontal vertical")
        estimate = read_spef(arguments.steiner_spef)
        kinds = pair_nets([net for net in nets if net in late_pins], read_pins(arguments.steiner_pins), late_pins)
        print(f"\nnets of {arguments.steiner_stage} against {arguments.stage}")
        report_pairs(kinds, len(nets))
        same = set(kinds["same"])
        both = [index for index, net in enumerate(nets) if net in same]
        missing = [nets[index] for index in both if nets[index] not in steiner or nets[index] not in estimate]
        if missing:
            fail(f"{len(missing)} of {len(both)} nets have no Steiner length or estimate, first {missing[0]}")
        tree = numpy.array([[steiner[nets[index]][1][name] for name in directions] for index in both])
        estimated = numpy.array([estimate[nets[index]][0] for index in both])
        target = capacitance[both]

        # The lengths must give back the estimate itself, or they are not
        # the trees that it used.
        current, *_ = numpy.linalg.lstsq(tree, estimated, rcond=None)
        mismatch = numpy.abs(tree @ current / estimated - 1.0)
        print(f"\nSteiner lengths of {arguments.steiner_stage}, {len(both)} nets with the same pins")
        print(f"  the estimate is set_wire_rc -h_capacitance {current[0]:.3e} -v_capacitance {current[1]:.3e} "
              f"on them, {numpy.mean(mismatch > 0.01) * 100:.2f}% of nets off by over 1%")
        if numpy.mean(mismatch > 0.01) > 0.01:
            fail("the Steiner lengths do not give back the estimate on over 1% of the nets")
        routed_length = numpy.array([wire_length(wires[nets[index]][1]) for index in both])
        ratio = 100.0 * (tree.sum(axis=1) / routed_length - 1.0)
        print(f"  Steiner / routed length - 1: p5 {percentile(ratio, 5):+.1f}%, median {percentile(ratio, 50):+.1f}%, "
              f"p95 {percentile(ratio, 95):+.1f}%, within 10% {numpy.mean(numpy.abs(ratio) <= 10.0) * 100:.1f}% of nets")
        print("  current estimate " + spread(estimated / target - 1.0))
        tree_solution, tree_relative = solve(tree, target, arguments.objective)
        print(f"  fitted: set_wire_rc -h_capacitance {tree_solution[0]:.3e} -v_capacitance {tree_solution[1]:.3e}")
        print("    " + spread(tree_relative))
        counts = pin_count[both]
        pin_solution, pin_relative = solve(numpy.hstack([tree, counts[:, None]]), target,
                                           arguments.objective, free=(2,))
        print(f"  fitted with a term per pin: {1e3 * pin_solution[2]:+.3f} fF a pin, "
              f"-h_capacitance {pin_solution[0]:.3e} -v_capacitance {pin_solution[1]:.3e}")
        print("    " + spread(pin_relative))

    # The current table on the same nets, for comparison
    old_cap = numpy.array([old_layers[name][1] for name in fitted_layers])
    old_res = numpy.array([old_layers[name][0] for name in fitted_layers] + [old_vias[name][0] for name in fitted_cuts])
    print("current capacitance " + spread(length_matrix @ old_cap / capacitance - 1.0))
    print("current resistance  " + spread(numpy.hstack([length_matrix, via_matrix]) @ old_res / resistance - 1.0))


# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------

def histogram(values, edges):
    counts = numpy.histogram(numpy.clip(values, edges[0], edges[-1]), bins=edges)[0]
    lines = []
    for low, high, count in zip(edges[:-1], edges[1:], counts):
        lines.append(f"  {low:+6.0f}% to {high:+4.0f}%  {count:7d}  {100.0 * count / len(values):5.1f}%")
    return "\n".join(lines)


def breakdown(nets, relative, tolerance, wires, pins):
    """Nets within the tolerance and the share of the misses, by group."""
    routing = [name for name in next(iter(wires.values()))[1] if name not in CUTS]
    used = [name for name in routing if any(wires[net][1][name] > 0 for net in nets)]
    lower = used[:2]
    length = numpy.array([wire_length(wires[net][1]) for net in nets])
    loads = numpy.array([len(pins[net][0].split(",")) - 1 for net in nets])
    low_share = numpy.array([sum(wires[net][1][name] for name in lower) for net in nets]) / length
    vias = numpy.array([sum(value for name, value in wires[net][1].items() if name in CUTS) for net in nets])
    inside = numpy.abs(relative) <= tolerance
    misses = max(int(numpy.sum(~inside)), 1)
    groups = (
        ("routed length (um)", length, [50, 100, 200, 500, math.inf]),
        ("loads", loads, [0, 1, 2, 4, 8, math.inf]),
        (f"share on {' and '.join(lower)}", low_share, [-0.01, 0.25, 0.5, 0.75, 1.0]),
        ("vias per 10 um", 10.0 * vias / length, [-0.01, 0.5, 1.0, 2.0, math.inf]),
    )
    print(f"  {'group':28s} {'nets':>6s} {'within':>7s} {'median':>7s} {'misses':>7s}")
    for title, values, edges in groups:
        print(f"  {title}")
        for low, high in zip(edges[:-1], edges[1:]):
            chosen = (values > low) & (values <= high)
            if not numpy.any(chosen):
                continue
            if math.isinf(high):
                label = f"over {low:g}"
            elif title == "loads":
                label = f"{high:g}" if high - low == 1 else f"{low + 1:g} to {high:g}"
            else:
                label = f"{max(low, 0):g} to {high:g}"
            print(f"    {label:26s} {int(numpy.sum(chosen)):6d} {100.0 * numpy.mean(inside[chosen]):6.1f}% "
                  f"{percentile(relative[chosen], 50):+6.1f}% {100.0 * numpy.sum(~inside[chosen]) / misses:6.1f}%")


def command_correlate(arguments):
    failures = []
    columns, wires = read_wires(arguments.wires)
    estimated = read_spef(arguments.estimated)
    extracted = read_spef(arguments.extracted)

    # (a) Capacitance per net, on the nets whose pins are the same at both
    # stages. The others are counted, and they fail the check once they are
    # too many for the rest to stand for the block.
    routed = [name for name, (kind, amounts) in wires.items()
              if kind == "SIGNAL" and wire_length(amounts) > arguments.min_length]
    late_pins = read_pins(arguments.late_pins)
    unknown = [name for name in routed if name not in late_pins]
    if unknown:
        fail(f"{len(unknown)} routed nets are not in {arguments.late_pins}, first {unknown[0]}")
    kinds = pair_nets(routed, read_pins(arguments.early_pins), late_pins)
    nets = kinds["same"]
    print(f"rc_figures: signal nets with over {arguments.min_length:g} um of routed wire, against the earlier stage")
    report_pairs(kinds, len(routed))
    if len(nets) < arguments.min_nets:
        fail(f"{len(nets)} signal nets over {arguments.min_length:g} um with the same pins, expected at least {arguments.min_nets}")
    if len(nets) < arguments.min_same / 100.0 * len(routed):
        failures.append(f"only {len(nets)} of {len(routed)} nets over {arguments.min_length:g} um have the same pins "
                        f"at both stages, limit {arguments.min_same:g}%")
    missing = [name for name in nets if name not in estimated or name not in extracted]
    if missing:
        fail(f"{len(missing)} of {len(nets)} nets lack estimated or extracted parasitics, first {missing[0]}")

    # The SPEF totals are wire capacitance, coupling included. The figure of
    # the requirement is the whole net's, the pins' capacitance (the same at
    # both stages) added to each side; the wire-only figure is given beside.
    relative = numpy.array([estimated[net][0] / extracted[net][0] - 1.0 for net in nets]) * 100.0
    wire_within = float(numpy.mean(numpy.abs(relative) <= arguments.cap_tolerance) * 100.0)
    pin_caps = {}
    with Path(arguments.pin_caps).open() as table:
        rows = [line.split() for line in table if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != ["net", "pin_cap_pf"]:
        fail(f"{arguments.pin_caps} has no net header")
    for row in rows[1:]:
        if len(row) != 2:
            fail(f"{arguments.pin_caps}: unparsed row: {' '.join(row)}")
        pin_caps[plain(row[0])] = float(row[1])
    missing = [net for net in nets if net not in pin_caps]
    if missing:
        fail(f"{len(missing)} of {len(nets)} nets have no pin capacitance, first {missing[0]}")
    whole = numpy.array([(estimated[net][0] + pin_caps[net]) / (extracted[net][0] + pin_caps[net]) - 1.0
                         for net in nets]) * 100.0
    within = float(numpy.mean(numpy.abs(whole) <= arguments.cap_tolerance) * 100.0)
    print(f"rc_figures: capacitance at global route against extracted, {len(nets)} signal nets "
          f"with over {arguments.min_length:g} um of routed wire and the same pins")
    print(f"  whole net, pins included: within {arguments.cap_tolerance:g}% on {within:.1f}% of nets "
          f"(limit {arguments.cap_share:g}%), median {percentile(whole, 50):+.1f}%")
    print(f"  wire only: within {arguments.cap_tolerance:g}% on {wire_within:.1f}% of nets; "
          f"the rest of this report is on the wire only")
    print(f"  estimate / extracted - 1: p5 {percentile(relative, 5):+.1f}%, median {percentile(relative, 50):+.1f}%, "
          f"p95 {percentile(relative, 95):+.1f}%, mean {numpy.mean(relative):+.1f}%")
    print(histogram(relative, [-50, -30, -20, -10, -5, 0, 5, 10, 20, 30, 50]))
    print(f"  by group: share within {arguments.cap_tolerance:g}%, median error, share of all misses")
    breakdown(nets, relative, arguments.cap_tolerance, wires, late_pins)

    for kind, label in (("diodes", "diodes added or removed"), ("pins", "other pins changed")):
        apart = [net for net in kinds[kind] if net in estimated and net in extracted and extracted[net][0] > 0]
        if apart:
            values = numpy.array([estimated[net][0] / extracted[net][0] - 1.0 for net in apart]) * 100.0
            print(f"  nets with {label} ({len(apart)}, outside the figure): within {arguments.cap_tolerance:g}% "
                  f"{numpy.mean(numpy.abs(values) <= arguments.cap_tolerance) * 100.0:.1f}%, median {percentile(values, 50):+.1f}%")

    # Wire length of the guides against the detailed route, over the same
    # nets, which separates length error from error per micron.
    if arguments.guides:
        _, guides = read_wires(arguments.guides)
        missing = [net for net in nets if net not in guides]
        if missing:
            fail(f"{len(missing)} of {len(nets)} nets have no guides, first {missing[0]}")
        print(f"  {'layer':8s} {'routed_um':>11s} {'global_um':>11s} {'ratio':>6s}")
        for name in columns:
            if name in CUTS:
                continue
            routed = sum(wires[net][1][name] for net in nets)
            global_length = sum(guides[net][1].get(name, 0.0) for net in nets)
            ratio = global_length / routed if routed else math.nan
            print(f"  {name:8s} {routed:11.0f} {global_length:11.0f} {ratio:6.3f}")
        ratios = [wire_length(guides[net][1]) / wire_length(wires[net][1]) - 1.0 for net in nets]
        print(f"  net length, global / routed - 1: p5 {100 * percentile(ratios, 5):+.1f}%, "
              f"median {100 * percentile(ratios, 50):+.1f}%, p95 {100 * percentile(ratios, 95):+.1f}%")

    # Shorter nets are outside the limit, but they carry most stages of a
    # datapath, so their error moves the slack.
    short = [name for name, (kind, amounts) in wires.items()
             if kind == "SIGNAL" and 0 < wire_length(amounts) <= arguments.min_length
             and name in estimated and name in extracted and extracted[name][0] > 0]
    short = pair_nets(short, read_pins(arguments.early_pins), late_pins)["same"]
    if short:
        short_relative = numpy.array([estimated[net][0] / extracted[net][0] - 1.0 for net in short]) * 100.0
        print(f"  nets of {arguments.min_length:g} um or less ({len(short)}, outside the limit): "
              f"within {arguments.cap_tolerance:g}% {numpy.mean(numpy.abs(short_relative) <= arguments.cap_tolerance) * 100.0:.1f}%, "
              f"p5 {percentile(short_relative, 5):+.1f}%, median {percentile(short_relative, 50):+.1f}%, "
              f"p95 {percentile(short_relative, 95):+.1f}%")

    if within < arguments.cap_share:
        failures.append(f"capacitance within {arguments.cap_tolerance:g}% on {within:.1f}% of nets, limit {arguments.cap_share:g}%")

    # (b) Slack of the worst endpoints
    early = read_slack(arguments.early_slack)
    late = read_slack(arguments.late_slack)
    worst = sorted(early, key=lambda pin: early[pin][0])[:arguments.endpoints]
    if len(worst) < arguments.endpoints:
        fail(f"{len(worst)} constrained endpoints at global route, expected {arguments.endpoints}")
    missing = [pin for pin in worst if pin not in late]
    if missing:
        fail(f"{len(missing)} of the worst endpoints have no sign-off slack, first {missing[0]}")

    print(f"\nrc_figures: slack of the {len(worst)} worst setup endpoints at global route against sign-off")
    print(f"{'clock':10s} {'budget_ns':>9s} {'limit_ns':>8s} {'count':>6s} {'within':>6s} "
          f"{'mean_ns':>8s} {'worst_ns':>8s}")
    outside = []
    worst_difference = (0.0, None)
    groups = {}
    for pin in worst:
        groups.setdefault((early[pin][1], early[pin][2]), []).append(pin)
    for (clock, budget), pins in sorted(groups.items()):
        limit = arguments.slack_share / 100.0 * budget
        differences = [late[pin][0] - early[pin][0] for pin in pins]
        inside = sum(abs(value) <= limit for value in differences)
        outside += [pin for pin, value in zip(pins, differences) if abs(value) > limit]
        largest = max(differences, key=abs)
        if abs(largest) > abs(worst_difference[0]):
            worst_difference = (largest, pins[differences.index(largest)])
        print(f"{clock:10s} {budget:9.3f} {limit:8.3f} {len(pins):6d} {inside:6d} "
              f"{numpy.mean(differences):+8.3f} {largest:+8.3f}")
    print(f"  within {arguments.slack_share:g}% of the budget: {len(worst) - len(outside)} of {len(worst)}")
    print(f"  worst difference (sign-off - global route): {worst_difference[0]:+.3f} ns at {worst_difference[1]}")
    print(f"  wns global route {early[worst[0]][0]:+.3f} ns, sign-off {min(value[0] for value in late.values()):+.3f} ns")
    if outside:
        failures.append(f"{len(outside)} of {len(worst)} endpoints beyond {arguments.slack_share:g}% of their budget, "
                        f"first {outside[0]}")

    for failure in failures:
        print(f"rc_figures: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("rc_figures: PASS")


# ----------------------------------------------------------------------------
# Drift
# ----------------------------------------------------------------------------

def command_drift(arguments):
    if len(arguments.stages) < 2:
        fail("drift needs at least two stages")
    tables = []
    for entry in arguments.stages:
        name, _, path = entry.partition("=")
        table = read_slack(path)
        if len(table) < arguments.endpoints:
            fail(f"{name} has {len(table)} constrained endpoints, fewer than {arguments.endpoints}")
        tables.append((name, table))

    print(f"{'stage':18s} {'endpoints':>9s} {'wns_ns':>8s} {'worst_{0}_mean'.format(arguments.endpoints):>14s}")
    for name, table in tables:
        slacks = sorted(value[0] for value in table.values())
        print(f"{name:18s} {len(slacks):9d} {slacks[0]:+8.3f} {numpy.mean(slacks[:arguments.endpoints]):+14.3f}")

    # Decrease of slack from the earlier stage to the later, once over the
    # worst endpoints of the later stage (the paths that end up critical)
    # and once over those of the earlier stage (the paths it repairs).
    pairs = [(tables[index], tables[index + 1]) for index in range(len(tables) - 1)]
    pairs += [(tables[index], tables[-1]) for index in range(len(tables) - 2)]
    for chosen in ("later", "earlier"):
        print(f"\nslack decrease in ns (earlier - later) on the {arguments.endpoints} worst endpoints of the {chosen} stage")
        print(f"{'from':18s} {'to':18s} {'matched':>7s} {'wns_drop':>8s} {'mean':>7s} {'p95':>7s} {'worst':>7s}")
        for (early_name, early), (late_name, late) in pairs:
            source, other = (late, early) if chosen == "later" else (early, late)
            worst = sorted(source, key=lambda pin: source[pin][0])[:arguments.endpoints]
            matched = [pin for pin in worst if pin in other]
            if len(matched) < 0.9 * len(worst):
                fail(f"only {len(matched)} of the {len(worst)} worst endpoints are timed at both {early_name} and {late_name}")
            drops = [early[pin][0] - late[pin][0] for pin in matched]
            wns_drop = min(value[0] for value in early.values()) - min(value[0] for value in late.values())
            print(f"{early_name:18s} {late_name:18s} {len(matched):7d} {wns_drop:+8.3f} {numpy.mean(drops):+7.3f} "
                  f"{percentile(drops, 95):+7.3f} {max(drops):+7.3f}")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Layer RC fit, RC correlation and stage drift")
    commands = parser.add_subparsers(dest="command", required=True)

    fit = commands.add_parser("fit")
    fit.add_argument("--wires", required=True)
    fit.add_argument("--spef", required=True)
    fit.add_argument("--table", required=True)
    fit.add_argument("--guides")
    fit.add_argument("--pins")
    fit.add_argument("--guide-pins")
    fit.add_argument("--guide-stage", default="global route")
    fit.add_argument("--stage", default="6_final")
    fit.add_argument("--run", default="this build")
    fit.add_argument("--rules", default="max")
    fit.add_argument("--min-length", type=float, default=50.0)
    fit.add_argument("--min-share", type=float, default=0.005)
    fit.add_argument("--min-nets", type=int, default=100)
    fit.add_argument("--objective", choices=("squares", "count"), default="squares")
    fit.add_argument("--pin-wires")
    fit.add_argument("--steiner")
    fit.add_argument("--steiner-pins")
    fit.add_argument("--steiner-spef")
    fit.add_argument("--steiner-stage", default="placement")

    correlate = commands.add_parser("correlate")
    correlate.add_argument("--wires", required=True)
    correlate.add_argument("--estimated", required=True)
    correlate.add_argument("--extracted", required=True)
    correlate.add_argument("--guides")
    correlate.add_argument("--pin-caps", required=True)
    correlate.add_argument("--early-pins", required=True)
    correlate.add_argument("--late-pins", required=True)
    correlate.add_argument("--min-same", type=float, default=90.0)
    correlate.add_argument("--early-slack", required=True)
    correlate.add_argument("--late-slack", required=True)
    correlate.add_argument("--min-length", type=float, default=50.0)
    correlate.add_argument("--min-nets", type=int, default=100)
    correlate.add_argument("--cap-tolerance", type=float, default=10.0)
    correlate.add_argument("--cap-share", type=float, default=90.0)
    correlate.add_argument("--endpoints", type=int, default=500)
    correlate.add_argument("--slack-share", type=float, default=5.0)

    drift = commands.add_parser("drift")
    drift.add_argument("stages", nargs="+", help="NAME=slack table, earliest first")
    drift.add_argument("--endpoints", type=int, default=500)

    arguments = parser.parse_args()
    {"fit": command_fit, "correlate": command_correlate, "drift": command_drift}[arguments.command](arguments)


if __name__ == "__main__":
    main()
