#!/usr/bin/env python3
"""Rate mux cell pins of rwc_channel, as defines for the rate-switch testbench"""

import re
import sys

IDENT = r"(\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(r"^\s*module\s+" + IDENT, re.M)
INSTANCE = re.compile(r"^\s*" + IDENT + r"\s+(?:#\s*\(.*?\)\s*)?" + IDENT + r"\s*\(", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "logic", "always", "initial"}

CELLS = {
    "RATE_MUX_OR": (re.compile(r"^OR2x\w+_ASAP7_75t_\w+$"), re.compile(r"u_ratemux[./]u_merge[./]u_or$")),
    "RATE_MUX_TEST": (re.compile(r"^AO22x\w+_ASAP7_75t_\w+$"), re.compile(r"u_ratemux[./]u_test_mux[./]u_mux$")),
}

# Each define names a cell pin, since a define loses the space that must end
# an escaped instance name when it stands last.
PINS = {
    "RATE_MUX_FULL": ("RATE_MUX_OR", "A"),
    "RATE_MUX_HALF": ("RATE_MUX_OR", "B"),
    "RATE_MUX_OUT": ("RATE_MUX_OR", "Y"),
    "RATE_MUX_ROOT": ("RATE_MUX_TEST", "Y"),
}


def bare(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    # escaped identifiers keep their backslash and need a space after them
    return name + " " if name.startswith("\\") else name


def modules(text):
    starts = [(match.start(), bare(match.group(1))) for match in MODULE.finditer(text)]
    found = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        header = body.find(";")
        found[name] = [(bare(kind), inst) for kind, inst in INSTANCE.findall(body[header + 1:])
                       if kind not in KEYWORDS]
    return found


def walk(found, module, path, refs, hits):
    for kind, inst in found.get(module, []):
        here = path + [bare(inst)]
        ref = refs + [reference(inst)]
        for define, (cell, where) in CELLS.items():
            if cell.match(kind) and where.search(".".join(here)):
                hits.setdefault(define, []).append("dut." + ".".join(ref))
        if kind in found:
            walk(found, kind, here, ref, hits)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: find_mux.py OUTPUT.svh SOURCE...")
    text = "\n".join(open(path, encoding="utf-8", errors="replace").read() for path in sys.argv[2:])
    found = modules(text)
    if "rwc_channel" not in found:
        sys.exit("find_mux: no module rwc_channel in the sources")
    hits = {}
    walk(found, "rwc_channel", [], [], hits)
    for define in CELLS:
        paths = hits.get(define, [])
        if len(paths) != 1:
            sys.exit(f"find_mux: {len(paths)} candidates for {define} under rwc_channel")
    lines = []
    for define, (cell, pin) in PINS.items():
        lines.append(f"`define {define} {hits[cell][0]}.{pin}")
        print(f"find_mux: {define} = {hits[cell][0]}.{pin}")
    with open(sys.argv[1], "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
