"""Patch shapes of the detailed router for nets whose routes an ECO left unchanged.

    python3 flow/patches.py ROUTER.def ECO.def PATCHES.txt

The router's patches (RECT in a net's routing) are compared net by net. A net whose wires
and vias in ECO.def equal those in ROUTER.def, and which has lost its patches there, gets
one line a patch in PATCHES.txt: net, layer, x, y and the rectangle about that point. A net
that was routed again keeps only the patches at vias that its new route still has.
"""
import re
import sys
from collections import Counter

VIA = re.compile(r"^VIA(\d)(\d)")
RECT = re.compile(r"^(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$")


def elements(statements):
    """Wire segments and vias of a net's routing, whatever order the writer chose."""
    found = Counter()
    segments = []
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and (x, y) != point:
                    segments.append((layer,) + tuple(sorted([point, (x, y)])))
                point = (x, y)
                index = close + 1
            elif token == "MASK":
                index += 2
            else:
                match = VIA.match(token)
                if not match or point is None:
                    sys.exit(f"FAIL routing not understood at {token}: {statement}")
                found[("via", token) + point] += 1
                low, high = f"M{match.group(1)}", f"M{match.group(2)}"
                layer = high if layer == low else low
                index += 1

    # collinear pieces are merged, since a writer may split a wire where a branch joins it
    lines = {}
    for layer, (x1, y1), (x2, y2) in segments:
        if y1 == y2:
            lines.setdefault((layer, "y", y1), []).append((x1, x2))
        else:
            lines.setdefault((layer, "x", x1), []).append((y1, y2))
    for key, spans in lines.items():
        spans.sort()
        start, stop = spans[0]
        for low, high in spans[1:]:
            if low <= stop:
                stop = max(stop, high)
            else:
                found[key + (start, stop)] += 1
                start, stop = low, high
        found[key + (start, stop)] += 1
    return found


def nets(path):
    """Net name -> (wire and via elements, patch statements)."""
    routes = {}
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"FAIL no NETS section in {path}")
    for block in re.split(r"\n\s*- ", text[start.end():end]):
        block = block.strip()
        if not block:
            continue
        name = block.split(None, 1)[0]
        routed = block.find("+ ROUTED")
        if routed < 0:
            routes[name] = (Counter(), [])
            continue
        body = block[routed + len("+ ROUTED"):]
        body = re.split(r"\s\+ (?!ROUTED)", body, maxsplit=1)[0].rstrip(" ;\n")
        wires = []
        patches = []
        for statement in re.split(r"\s+NEW\s+", " " + body.strip()):
            statement = " ".join(statement.split())
            if not statement:
                continue
            if " RECT " in statement:
                patches.append(statement)
            else:
                wires.append(statement)
        routes[name] = (elements(wires), patches)
    return routes


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    router = nets(sys.argv[1])
    eco = nets(sys.argv[2])
    kept = 0
    changed = []
    lines = []
    for name, (wires, patches) in router.items():
        if not patches or name not in eco:
            continue
        eco_wires, eco_patches = eco[name]
        if eco_patches:
            kept += 1
            continue
        same = eco_wires == wires
        if not same:
            changed.append(name)
        vias = {key[2:] for key in eco_wires if key[0] == "via"}
        for statement in patches:
            match = RECT.match(statement)
            if not match:
                sys.exit(f"FAIL {name}: patch not understood: {statement}")
            if same or (int(match.group(2)), int(match.group(3))) in vias:
                lines.append(" ".join((name,) + match.groups()))
    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(lines) + ("\n" if lines else ""))
    print(f"patches: {len(lines)} restored, {kept} nets kept theirs, {len(changed)} nets routed again, "
          f"whose patches stand only at vias that they kept: {' '.join(changed[:10])}")


if __name__ == "__main__":
    main()
