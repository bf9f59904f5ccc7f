#!/usr/bin/env python3
"""Judge one round of the ECO route and prepare the next one.

The held-wire route sees held wires as special wiring, and its checker
leaves out corner spacing between a routed wire and a held one (eco-06).
The whole-die check of the spliced database does see it. This script reads
that check against the check of the patched database and writes:

- the new markers: absent from the patched design, or naming a routed net
  or a cell;
- among them the ones between two nets or with a cell, which the next round
  mends. A marker of one net alone (same-net spacing, end-of-line keepout,
  minimum width) is listed but not mended: the checker gives 754 such
  markers on the patched design, which carries 1.0's wires, and 1.0 passed
  sign-off's routing check and DRC deck, so sign-off judges those;
- the nets that the next round routes again: every routed net in such a
  marker, and every other net in one that names no routed net;
- a guard for each new marker between a routed net and a held one: a
  rectangle of the held net, in the scratch session only, that fills the
  gap between the two tracks and reaches 20 nm (the corner spacing of M2
  and M3) beyond the marker along the tracks. The router keeps its spacing
  to guards, so the next route keeps away from that line end.
"""
import argparse
import re
import sys

MARKER = re.compile(
    r"^\s*violation type:\s*(.*)\n\s*srcs:\s*(.*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)"
    r" - \(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)\s*$", re.M)
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"#]+')
REACH = 20  # nm along the tracks beyond the marker: the corner spacing
INSET = 1   # nm kept off each track, so the guard touches neither wire


class RoundError(Exception):
    pass


def read_markers(path):
    with open(path) as file:
        text = file.read()
    markers = []
    for match in MARKER.finditer(text):
        kind, sources, x1, y1, x2, y2, layer = match.groups()
        box = tuple(round(float(value) * 1000) for value in (x1, y1, x2, y2))
        markers.append((kind.strip(), sources.split(), box, layer))
    count = len(re.findall(r"^\s*violation type:", text, re.M))
    if count != len(markers):
        raise RoundError(f"{path}: {count} markers, {len(markers)} of them could be read")
    return markers


def read_names(path):
    with open(path) as file:
        return {line.strip() for line in file if line.strip() and not line.startswith("#")}


def layer_directions(path):
    with open(path) as file:
        words = [word for word in LEF_TOKEN.findall(file.read()) if not word.startswith("#")]
    directions = {}
    index = 0
    while index < len(words):
        # A layer definition reads LAYER name TYPE; VIA and property
        # definitions name layers too.
        if words[index] == "LAYER" and index + 2 < len(words) and words[index + 2] == "TYPE":
            name = words[index + 1]
            index += 2
            while index + 1 < len(words) and not (words[index] == "END" and words[index + 1] == name):
                if words[index] == "DIRECTION":
                    directions[name] = words[index + 1]
                index += 1
        index += 1
    if not directions:
        raise RoundError(f"{path} gives no layer a direction")
    return directions


def key(marker):
    kind, sources, box, layer = marker
    return (kind, tuple(sorted(sources)), box, layer)


def guard(box, direction):
    x1, y1, x2, y2 = box
    if direction == "VERTICAL":
        # tracks run along y: fill the gap in x, reach along y
        if x2 - x1 > 2 * INSET + 1:
            x1, x2 = x1 + INSET, x2 - INSET
        return (x1, y1 - REACH, x2, y2 + REACH)
    if direction == "HORIZONTAL":
        if y2 - y1 > 2 * INSET + 1:
            y1, y2 = y1 + INSET, y2 - INSET
        return (x1 - REACH, y1, x2 + REACH, y2)
    raise RoundError(f"direction {direction} is neither HORIZONTAL nor VERTICAL")


def judge(before_path, after_path, listed_path, lef_path, guards_path, next_path, left_path=None):
    before = {key(marker) for marker in read_markers(before_path)}
    after = read_markers(after_path)
    listed = read_names(listed_path)
    if not listed:
        raise RoundError(f"{listed_path} lists no net")
    directions = layer_directions(lef_path)

    new = []
    for marker in after:
        kind, sources, box, layer = marker
        nets = [source[4:] for source in sources if source.startswith("net:")]
        touches = any(name in listed for name in nets)
        cell = any(source.startswith("inst:") for source in sources)
        if key(marker) in before and not touches and not cell:
            continue
        new.append(marker)

    mend = []
    for marker in new:
        kind, sources, box, layer = marker
        nets = {source[4:] for source in sources if source.startswith("net:")}
        cell = any(source.startswith("inst:") for source in sources)
        if len(nets) >= 2 or cell:
            mend.append(marker)

    again = set()
    guards = []
    for kind, sources, box, layer in mend:
        nets = [source[4:] for source in sources if source.startswith("net:")]
        routed = [name for name in nets if name in listed]
        held = [name for name in nets if name not in listed and name not in ("VDD", "VSS")]
        if routed:
            again.update(routed)
            if layer not in directions:
                raise RoundError(f"marker on {layer}, which the LEF gives no direction")
            for name in held:
                guards.append((name, layer, guard(box, directions[layer])))
        else:
            again.update(held)
        if not routed and not held:
            raise RoundError(f"new {kind} marker on {layer} at {box} names no signal net")

    guards = sorted(set(guards))
    with open(guards_path, "a") as file:
        for name, layer, (x1, y1, x2, y2) in guards:
            file.write(f"{name} {layer} {x1} {y1} {x2} {y2}\n")
    with open(next_path, "w") as file:
        for name in sorted(again):
            file.write(name + "\n")
    if left_path:
        with open(left_path, "w") as file:
            file.write(f"# {len(new)} new markers of the ECO route against the patched design; "
                       f"{len(mend)} between nets or with a cell\n")
            for kind, sources, box, layer in new:
                group = "between" if (kind, sources, box, layer) in mend else "one-net"
                file.write(f"{group} | {kind} | {layer} | {' '.join(str(v) for v in box)} | {' '.join(sources)}\n")

    def count(markers):
        kinds = {}
        for kind, sources, box, layer in markers:
            kinds[f"{kind} {layer}"] = kinds.get(f"{kind} {layer}", 0) + 1
        return ", ".join(f"{name} {number}" for name, number in sorted(kinds.items())) or "none"
    print(f"eco_route_round: {len(after)} markers, {len(new)} new ({count(new)}); "
          f"{len(mend)} to mend ({count(mend)}); "
          f"{len(again)} nets to route again, {len(guards)} guards added")
    return len(mend)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="check_drc report of the patched database")
    parser.add_argument("--after", required=True, help="check_drc report of the spliced database")
    parser.add_argument("--listed", required=True, help="every net routed by the ECO so far")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layer directions")
    parser.add_argument("--guards", required=True, help="guard file to append to")
    parser.add_argument("--next", required=True, help="nets of the next round, written")
    parser.add_argument("--left", help="list of the new markers, written")
    arguments = parser.parse_args()
    try:
        judge(arguments.before, arguments.after, arguments.listed, arguments.lef,
              arguments.guards, arguments.next, arguments.left)
    except (RoundError, OSError, ValueError) as error:
        sys.exit(f"eco_route_round: {error}")


if __name__ == "__main__":
    main()
