#!/usr/bin/env python3
# ============================================================================
# eco_def.py    DEF wiring steps of a metal-only change
# ============================================================================

import argparse
import re
import sys


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

ROUTING = ["li1", "met1", "met2", "met3", "met4", "met5"]


def order_via(layers):
    """Bottom, cut and top layer of a via, whatever the LEF's order"""
    metals = sorted((layer for layer in layers if layer in ROUTING), key=ROUTING.index)
    cuts = [layer for layer in layers if layer not in ROUTING]
    if len(metals) != 2 or len(cuts) != 1:
        raise SystemExit("eco_def: via layers %s not understood" % " ".join(layers))
    return [metals[0], cuts[0], metals[1]]


def read_technology(tech_lef, def_text):
    widths = {}
    via_layers = {}
    layer = None
    via = None
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer is not None and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            via_layers[via] = []
        elif via is not None and words[0] == "LAYER":
            via_layers[via].append(words[1].rstrip(";"))
            if len(via_layers[via]) == 3:
                via_layers[via] = order_via(via_layers[via])
        elif via is not None and words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if vias:
        for name, layers in re.findall(r"-\s+(\S+)\s.*?\+ LAYERS (\S+ \S+ \S+)", vias.group(1)):
            via_layers[name] = order_via(layers.split())
    return widths, via_layers


# ----------------------------------------------------------------------------
# DEF nets
# ----------------------------------------------------------------------------

def split_section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit("eco_def: no %s section" % name)
    return match


def net_blocks(section):
    """Each net's text, from its '- name' line to its closing semicolon"""
    blocks = []
    current = []
    for line in section.splitlines(keepends=True):
        if not current and not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            blocks.append("".join(current))
            current = []
    if current:
        raise SystemExit("eco_def: unterminated net in NETS")
    return blocks


def block_name(block):
    return block.split()[1]


WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")


def parse_wiring(block):
    """Header text, wire type and statements of one net"""
    match = WIRING.search(block)
    if not match:
        return block.rstrip().rstrip(";").rstrip(), None, []
    header = block[:match.start()].rstrip()
    tail = block[match.end():].rstrip()
    if not tail.endswith(";"):
        raise SystemExit("eco_def: wiring of %s does not end" % block_name(block))
    tail = tail[:-1]
    # Options after the wiring (+ SOURCE and the like) stay in the header.
    rest = ""
    option = re.search(r"\s\+ (?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]", tail)
    if option:
        rest = tail[option.start():]
        tail = tail[:option.start()]
    statements = []
    for text in re.split(r"\bNEW\b", tail):
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        if tokens:
            statements.append(parse_statement(tokens, block_name(block)))
    return header + rest, match.group(1), statements


def parse_statement(tokens, net):
    layer = tokens[0]
    items = []
    index = 1
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            items.append(("point", x, y, ext))
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            values = tokens[index + 2:index + 6]
            items.append(("rect",) + tuple(int(value) for value in values))
            index += 7
        elif token in ("TAPER",):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            raise SystemExit("eco_def: %s on net %s is not handled" % (token, net))
        else:
            items.append(("via", token))
            index += 1
    return layer, items


# ----------------------------------------------------------------------------
# Trimming
# ----------------------------------------------------------------------------

def shapes(statement, via_layers):
    """Layer, kind and points of each element of a statement"""
    layer, items = statement
    elements = []
    previous = None
    for item in items:
        if item[0] == "point":
            point = item[1:3]
            if previous is not None and previous[1] == "point" and previous[2] != point:
                elements.append(("wire", layer, previous[2], point))
            previous = (layer, "point", point)
        elif item[0] == "via":
            bottom, _, top = via_layers[item[1]]
            point = previous[2]
            elements.append(("via", (bottom, top), point, point))
            layer = top if layer == bottom else bottom
            previous = (layer, "point", point)
        elif item[0] == "rect":
            elements.append(("rect", layer, previous[2], previous[2]))
    return elements


def on_segment(point, start, end):
    (x, y), (x1, y1), (x2, y2) = point, start, end
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and \
        (x1 == x2 == x or y1 == y2 == y)


def covers(element, layer, point):
    kind, layers, start, end = element
    if kind == "via":
        return layer in layers and point == start
    if kind == "rect":
        return layer == layers and point == start
    return layer == layers and on_segment(point, start, end)


def contacts(first, second):
    """Points on a common layer where two elements meet"""
    points = set()
    for layer, point in element_ends(first):
        if covers(second, layer, point):
            points.add((layer, point))
    for layer, point in element_ends(second):
        if covers(first, layer, point):
            points.add((layer, point))
    return points


def element_ends(element):
    kind, layers, start, end = element
    if kind == "via":
        return [(layer, start) for layer in layers]
    if kind == "rect":
        return [(layers, start)]
    return [(layers, start), (layers, end)]


class PassOver(Exception):
    """Wiring that stays would pass over a lost pin"""


def held_wiring(statements, via_layers, held):
    for layer, items in statements:
        layers = {layer}
        for item in items:
            if item[0] == "via":
                layers |= set(via_layers[item[1]])
        if layers & set(held):
            return True
    return False


def trim_or_route(name, statements, boxes, via_layers, held):
    """Trimmed statements, or None where the net must be routed again"""
    try:
        return trim(statements, *boxes, via_layers=via_layers)
    except PassOver as fault:
        if held_wiring(statements, via_layers, held):
            raise SystemExit("eco_def: %s: %s, and its wiring holds held layers" % (name, fault))
        print("eco_def: %s: %s, so it is routed again" % (name, fault))
        return None, 0


def inside(point, boxes):
    return any(x1 <= point[0] <= x2 and y1 <= point[1] <= y2 for x1, y1, x2, y2 in boxes)


def trim(statements, lost_boxes, kept_boxes, via_layers):
    """Statements left once the branches to the lost pins are cut away"""
    flat = []
    for index, statement in enumerate(statements):
        for element in shapes(statement, via_layers):
            flat.append((index, element))
    touching = [[] for _ in flat]
    for first in range(len(flat)):
        for second in range(first + 1, len(flat)):
            for place in contacts(flat[first][1], flat[second][1]):
                touching[first].append((second, place))
                touching[second].append((first, place))

    # Open ends that meet no other element: on a pin that stays, on a lost
    # pin, or the loose end of a stub.
    anchors = [set() for _ in flat]
    seeds = set()
    for position, (index, element) in enumerate(flat):
        for place in element_ends(element):
            if any(other_place == place for other, other_place in touching[position]):
                continue
            layer, point = place
            if inside(point, kept_boxes):
                anchors[position].add(place)
            elif inside(point, lost_boxes):
                seeds.add(position)

    # Cutting starts at the lost pins and spreads to every element that then
    # meets the rest of the net at one place at most and stands on no pin
    # that stays. A patch goes with the element it sits on.
    removed = set()
    changed = True
    while changed:
        changed = False
        for position in range(len(flat)):
            if position in removed or anchors[position]:
                continue
            if position not in seeds and not any(other in removed for other, place in touching[position]):
                continue
            alive = {place for other, place in touching[position]
                     if other not in removed and flat[other][1][0] != "rect"}
            if flat[position][1][0] == "rect":
                dead = not alive
            else:
                dead = len(alive) <= 1
            if dead:
                removed.add(position)
                changed = True

    # Wiring that stays may not pass over a lost pin, where the pin's new
    # net must land.
    for position, (index, element) in enumerate(flat):
        if position in removed:
            continue
        kind, layers, start, end = element
        for x1, y1, x2, y2 in lost_boxes:
            if max(min(start[0], end[0]), x1) <= min(max(start[0], end[0]), x2) and \
                    max(min(start[1], end[1]), y1) <= min(max(start[1], end[1]), y2):
                raise PassOver("wiring that stays passes over a lost pin at %d %d" % (x1, y1))

    flags = {}
    for position, (index, element) in enumerate(flat):
        flags.setdefault(index, []).append(position not in removed)
    kept = []
    for index, statement in enumerate(statements):
        statement_flags = flags.get(index, [True])
        if all(statement_flags):
            kept.append(statement)
        elif any(statement_flags):
            raise SystemExit("eco_def: a statement is cut part way")
    return kept, len(statements) - len(kept)


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def point_text(x, y, ext):
    return "( %d %d )" % (x, y) if ext is None else "( %d %d %d )" % (x, y, ext)


def regular_text(statement):
    layer, items = statement
    words = [layer]
    for item in items:
        if item[0] == "point":
            words.append(point_text(*item[1:]))
        elif item[0] == "via":
            words.append(item[1])
        else:
            words.append("RECT ( %d %d %d %d )" % item[1:])
    return " ".join(words)


def special_text(statement, widths, via_layers):
    """A regular statement as special wiring, ends extended as routed"""
    layer, items = statement
    points = [item for item in items if item[0] == "point"]
    vias = [item for item in items if item[0] == "via"]
    rects = []
    if vias or len(points) < 2:
        width = 0
    else:
        width = int(widths[layer] * 1000)
    words = [layer, str(width)]
    for item in items:
        if item[0] == "point":
            ext = item[3] if item[3] is not None else (width // 2 if width else None)
            words.append(point_text(item[1], item[2], ext))
        elif item[0] == "via":
            words.append(item[1])
        else:
            x, y = points[-1][1:3]
            rects.append("+ RECT %s ( %d %d ) ( %d %d )" %
                         (layer, x + item[1], y + item[2], x + item[3], y + item[4]))
    text = " ".join(words) if len(words) > 2 or not rects else None
    return text, rects


def statement_data(statement):
    layer, items = statement
    data = []
    for item in items:
        if item[0] == "point":
            data.append("{p %d %d %s}" % (item[1], item[2], "" if item[3] is None else item[3]))
        elif item[0] == "via":
            data.append("{v %s}" % item[1])
        else:
            data.append("{r %d %d %d %d}" % item[1:])
    return "{%s {%s}}" % (layer, " ".join(data))


def tcl_word(name):
    return "{%s}" % name


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

def read_nets_file(path):
    route, trims, vias = [], {}, {}
    for line in open(path):
        if not line.strip():
            continue
        words = tcl_list(line.strip())
        if words[0] == "route":
            route.append(words[1])
        elif words[0] == "trim":
            lost = []
            for pin in tcl_list(words[2]):
                inst, term, box = tcl_list(pin)
                lost.append(tuple(int(value) for value in tcl_list(box)))
            kept = [tuple(int(value) for value in tcl_list(box)) for box in tcl_list(words[3])]
            trims[words[1]] = (lost, kept)
        elif words[0] == "keep":
            name = words[1]
            x, y, x1, y1, x2, y2 = (int(value) for value in words[2:8])
            vias.setdefault(name, []).append(("li1", [("point", x, y, None), ("rect", x1, y1, x2, y2)]))
        else:
            raise SystemExit("eco_def: unread line in the net list: %s" % line)
    return route, trims, vias


def tcl_list(text):
    """Words of a Tcl list whose elements hold braces but no quotes"""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end].replace("\\\\", "\\"))
            index = end
    return words


def held_def(arguments):
    """The change's DEF with every net but those to route as special wiring"""
    text = open(arguments.def_in).read()
    widths, via_layers = read_technology(arguments.tech_lef, text)
    route, trims, kept_vias = read_nets_file(arguments.nets)
    nets = split_section(text, "NETS")
    special = split_section(text, "SPECIALNETS")
    kept_nets = []
    held = []
    rerouted = []
    trimmed = 0
    for block in net_blocks(nets.group(1)):
        name = block_name(block)
        if name in route:
            kept_nets.append(block)
            continue
        header, kind, statements = parse_wiring(block)
        if name in trims:
            statements, count = trim_or_route(name, statements, trims[name], via_layers,
                                              arguments.held)
            if statements is None:
                kept_nets.append(header + " ;\n")
                rerouted.append(name)
                continue
            trimmed += count
        # Special nets take no rule; their widths are written out instead.
        header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
        if not statements:
            held.append(header + " ;\n")
            continue
        lines = []
        rects = []
        for statement in statements:
            line, extra = special_text(statement, widths, via_layers)
            rects += extra
            if line:
                lines.append(line)
        wiring = "\n      + ROUTED " + "\n      NEW ".join(lines) if lines else ""
        held.append(header + wiring + "".join("\n      " + rect for rect in rects) + " ;\n")
    missing = set(route + rerouted) - {block_name(block) for block in kept_nets}
    if missing:
        raise SystemExit("eco_def: nets to route missing from the DEF: %s" % ", ".join(sorted(missing)))
    special_blocks = special.group(1)
    output = text[:special.start()]
    output += "SPECIALNETS %d ;\n%s%sEND SPECIALNETS\n" % (
        len(net_blocks(special_blocks)) + len(held), special_blocks, "".join(held))
    between = text[special.end():nets.start()]
    output += between
    output += "NETS %d ;\n%sEND NETS\n" % (len(kept_nets), "".join(kept_nets))
    output += text[nets.end():]
    open(arguments.def_out, "w").write(output)
    print("eco_def: %d nets held as special wiring, %d to route, %d statements trimmed"
          % (len(held), len(kept_nets), trimmed))


def wire_data(arguments):
    """Wiring of the routed nets and the trimmed nets, for the database"""
    routed = open(arguments.routed).read()
    edited = open(arguments.def_in).read()
    widths, via_layers = read_technology(arguments.tech_lef, edited)
    route, trims, kept_vias = read_nets_file(arguments.nets)
    output = open(arguments.out, "w")
    found = set()
    trimmed_data = {}
    for block in net_blocks(split_section(edited, "NETS").group(1)):
        name = block_name(block)
        if name not in trims:
            continue
        header, kind, statements = parse_wiring(block)
        kept, count = trim_or_route(name, statements, trims[name], via_layers, arguments.held)
        if kept is None:
            route.append(name)
            continue
        trimmed_data[name] = "trim %s %s {%s}\n" % (tcl_word(name), kind,
                                                   " ".join(statement_data(s) for s in kept))
        print("eco_def: %s trimmed by %d of %d statements" % (name, count, len(statements)))
    for block in net_blocks(split_section(routed, "NETS").group(1)):
        name = block_name(block)
        if name not in route or name in found:
            continue
        header, kind, statements = parse_wiring(block)
        if not statements:
            raise SystemExit("eco_def: net %s was not routed" % name)
        statements += kept_vias.get(name, [])
        output.write("route %s %s {%s}\n" % (tcl_word(name), kind,
                                            " ".join(statement_data(s) for s in statements)))
        found.add(name)
    for name, line in trimmed_data.items():
        output.write(line)
        found.add(name)
    missing = (set(route) | set(trims)) - found
    if missing:
        raise SystemExit("eco_def: nets missing: %s" % ", ".join(sorted(missing)))


def main():
    parser = argparse.ArgumentParser(description="DEF wiring steps of a metal-only change.")
    steps = parser.add_subparsers(dest="step", required=True)
    held = steps.add_parser("held")
    held.add_argument("def_in")
    held.add_argument("nets")
    held.add_argument("def_out")
    held.add_argument("--tech-lef", required=True)
    held.add_argument("--held", nargs="+", default=["via3", "met4", "via4", "met5"])
    wires = steps.add_parser("wires")
    wires.add_argument("def_in")
    wires.add_argument("routed")
    wires.add_argument("nets")
    wires.add_argument("out")
    wires.add_argument("--tech-lef", required=True)
    wires.add_argument("--held", nargs="+", default=["via3", "met4", "via4", "met5"])
    arguments = parser.parse_args()
    if arguments.step == "held":
        held_def(arguments)
    else:
        wire_data(arguments)


if __name__ == "__main__":
    main()
