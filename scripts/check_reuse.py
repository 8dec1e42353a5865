#!/usr/bin/env python3
# ============================================================================
# check_reuse.py    Block names in the reusable flow files
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

REUSABLE_FILES   = ["Makefile", ".ci/run"]

# The configuration's own description, as the flow stages read it
DESIGN_JSON = os.environ.get("DESIGN_JSON") or "design.json"
REUSABLE_FOLDERS = ["flow/platform", "flow/scripts", "scripts"]

# Words that can stand before `name (` without making an instance
KEYWORDS = {
    "automatic", "static", "function", "task", "void", "logic", "bit", "byte",
    "int", "integer", "shortint", "longint", "real", "string", "reg", "wire",
    "signed", "unsigned", "input", "output", "inout", "ref", "const", "var",
    "if", "else", "case", "for", "foreach", "while", "repeat", "return",
    "assert", "assume", "cover", "property", "sequence", "posedge", "negedge",
    "begin", "end", "module", "typedef", "parameter", "localparam", "genvar",
}

IDENTIFIER = r"[A-Za-z_][A-Za-z0-9_$]*"


def fail(message):
    print(f"check_reuse: FAIL, {message}")
    sys.exit(1)


def read_text(path):
    try:
        return (REPO / path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def design_value(name):
    command = ["tclsh", "flow/scripts/design_value.tcl", name]
    try:
        result = subprocess.run(command, cwd=REPO, capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot run tclsh: {error.strerror}")
    if result.returncode != 0:
        fail(f"design_value.tcl {name}: {result.stderr.strip() or 'exit ' + str(result.returncode)}")
    return result.stdout.split()


# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def closing(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    return None


def drop_parameter_lists(text):
    while (match := re.search(r"#\s*\(", text)):
        end = closing(text, match.end() - 1)
        if end is None:
            return None
        text = text[:match.start()] + " " + text[end:]
    return text


def top_ports(text, top, path):
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b\s*(#\s*\()?", text)
    if not match:
        fail(f"{path}: no module {top}")
    position = closing(text, match.end() - 1) if match.group(1) else match.end()
    start = re.compile(r"\s*\(").match(text, position) if position else None
    end = closing(text, start.end() - 1) if start else None
    if end is None:
        fail(f"{path}: cannot read the port list of {top}")

    ports = []
    for entry in text[start.end():end - 1].split(","):
        entry = re.sub(r"\[[^\]]*\]|=.*", " ", entry, flags=re.S)
        names = re.findall(IDENTIFIER, entry)
        if names:
            ports.append(names[-1])
    return ports


# ----------------------------------------------------------------------------
# Names of the block
# ----------------------------------------------------------------------------

def block_names():
    try:
        design = json.loads(read_text(DESIGN_JSON))
        top = design["top"]
        rtl_files = design["files"]
        masters = design.get("macros", [])
    except (ValueError, KeyError) as error:
        fail(f"cannot read {DESIGN_JSON}: {error}")

    names = {"design": [top], "module": [], "instance": [], "port": [], "clock": []}
    top_file = None
    for path in rtl_files:
        text = strip_comments(read_text(path))
        modules = re.findall(rf"\bmodule\s+(?:automatic\s+|static\s+)?({IDENTIFIER})", text)
        names["module"] += modules
        if top in modules:
            top_file = path
            names["port"] = top_ports(text, top, path)

        flat = drop_parameter_lists(text)
        if flat is None:
            fail(f"{path}: unbalanced parameter list")
        for master, instance in re.findall(rf"\b({IDENTIFIER})\s+({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(", flat):
            if master not in KEYWORDS and instance not in KEYWORDS:
                names["instance"].append(instance)
    if top_file is None:
        fail(f"design.json top {top} is no module of its RTL files")

    sdc_files = design_value("mode_constraints")[1::2]
    for path in sdc_files:
        text = read_text(path).replace("\\\n", " ")
        for line in re.findall(r"^\s*create_clock\b.*$", text, re.M):
            names["clock"] += re.findall(r"-name\s+\{?([^\s{}\]]+)", line)
            for ports in re.findall(r"\[get_ports\s+\{?([^\]}]*)", line):
                names["clock"] += ports.split()

    names["master"] = masters
    names["supply"] = design_value("power_net") + design_value("ground_net")
    names["scan"] = [
        port
        for setting in ("scan_enable", "test_mode_port", "scan_in_port", "scan_out_port")
        for port in design_value(setting)
    ]

    for kind in ("design", "module", "port", "clock", "master", "supply"):
        if not names[kind]:
            fail(f"no {kind} name found")
    return {kind: sorted(set(found)) for kind, found in names.items()}


# ----------------------------------------------------------------------------
# Reusable files
# ----------------------------------------------------------------------------

def reusable_files():
    paths = [REPO / name for name in REUSABLE_FILES]
    for folder in REUSABLE_FOLDERS:
        if not (REPO / folder).is_dir():
            fail(f"no folder {folder}")
        paths += sorted(path for path in (REPO / folder).rglob("*") if path.is_file())

    texts = {}
    for path in paths:
        if "__pycache__" in path.parts:
            continue
        try:
            data = path.read_bytes()
        except OSError as error:
            fail(f"cannot read {path.relative_to(REPO)}: {error.strerror}")
        if b"\0" in data:
            continue
        try:
            texts[str(path.relative_to(REPO))] = data.decode()
        except UnicodeDecodeError:
            continue
    return texts


def main():
    parser = argparse.ArgumentParser(description="Fail when a reusable flow file names anything of the block.")
    parser.add_argument("-v", "--verbose", action="store_true", help="print the names found per kind")
    args = parser.parse_args()

    names = block_names()
    kinds = {}
    for kind, found in names.items():
        for name in found:
            kinds.setdefault(name, []).append(kind)
        if args.verbose:
            print(f"{kind:10s}{len(found):4d}  {' '.join(found)}")

    pattern = "|".join(re.escape(name) for name in sorted(kinds, key=len, reverse=True))
    match_name = re.compile(rf"(?<![A-Za-z0-9_])({pattern})(?![A-Za-z0-9_])")

    texts = reusable_files()
    hit_names = set()
    hit_files = set()
    for path, text in texts.items():
        for number, line in enumerate(text.splitlines(), 1):
            for name in sorted(set(match_name.findall(line))):
                print(f"{path}:{number}: {name} ({', '.join(kinds[name])})  {line.strip()}")
                hit_names.add(name)
                hit_files.add(path)

    if hit_names:
        print(f"check_reuse: FAIL, {len(hit_names)} names of the block in {len(hit_files)} reusable files")
        sys.exit(1)
    print(f"check_reuse: PASS, {len(kinds)} names checked in {len(texts)} reusable files")


if __name__ == "__main__":
    main()
