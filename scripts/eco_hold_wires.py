#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
import tempfile

TOKEN = re.compile(r'"[^"]*"|\S+')
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"#]+')
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SECTION_KEYWORDS = ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS")


class DefError(Exception):
    pass


def tokens_of(line):
    if '"' in line:
        return TOKEN.findall(line)
    return line.split()


# TECHNOLOGY LEF
class Technology:
    def __init__(self):
        self.routing_layers = set()
        self.layer_widths = {}  # microns
        self.via_layers = {}  # via name: layers of the via
        self.rule_widths = {}  # rule name: {layer: microns}

    def read_lef(self, path):
        with open(path) as file:
            words = [word for word in LEF_TOKEN.findall(file.read()) if not word.startswith("#")]
        index = 0
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                index = self._layer(words, index)
            elif word == "VIA":
                index = self._via(words, index)
            elif word == "NONDEFAULTRULE":
                index = self._rule(words, index)
            elif word in ("VIARULE", "MACRO", "SITE"):
                index = skip_block(words, index + 2, words[index + 1])
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
                index = skip_block(words, index + 1, "ENDEXT" if word == "BEGINEXT" else word)
            elif word == "END" and index + 1 < len(words) and words[index + 1] == "LIBRARY":
                break
            else:
                index = skip_statement(words, index)

    def _layer(self, words, index):
        name = words[index + 1]
        statements, index = block_statements(words, index + 2, name)
        for statement in statements:
            if statement[:2] == ["TYPE", "ROUTING"]:
                self.routing_layers.add(name)
            elif len(statement) == 2 and statement[0] == "WIDTH":
                self.layer_widths[name] = float(statement[1])
            elif statement[0] == "WIREEXTENSION":
                raise DefError(f"layer {name} has a WIREEXTENSION, which this conversion does not model")
        return index

    def _via(self, words, index):
        name = words[index + 1]
        index += 2
        if words[index].upper() == "DEFAULT":
            index += 1
        statements, index = block_statements(words, index, name)
        layers = []
        for statement in statements:
            if statement[0] == "LAYER":
                layers.append(statement[1])
            elif statement[0] == "LAYERS":
                layers.extend(statement[1:4])
        self.via_layers[name] = layers
        return index

    def _rule(self, words, index):
        name = words[index + 1]
        index += 2
        widths = {}
        while index < len(words):
            if words[index] == "END" and words[index + 1] == name:
                index += 2
                break
            if words[index] == "LAYER":
                layer = words[index + 1]
                statements, index = block_statements(words, index + 2, layer)
                for statement in statements:
                    if len(statement) == 2 and statement[0] == "WIDTH":
                        widths[layer] = float(statement[1])
            elif words[index] == "VIA":
                index = self._via(words, index)
            else:
                index = skip_statement(words, index)
        self.rule_widths[name] = widths
        return index


def skip_statement(words, index):
    while index < len(words) and words[index] != ";":
        index += 1
    return index + 1


def skip_block(words, index, name):
    while index + 1 < len(words):
        if words[index] == "END" and words[index + 1] == name:
            return index + 2
        index += 1
    return len(words)


def block_statements(words, index, name):
    statements = []
    statement = []
    while index < len(words):
        word = words[index]
        if not statement and word == "END" and index + 1 < len(words) and words[index + 1] == name:
            return statements, index + 2
        if word == ";":
            if statement:
                statements.append(statement)
            statement = []
        else:
            statement.append(word)
        index += 1
    raise DefError(f"LEF block {name} has no END")


# DEF SECTIONS
def entries(lines):
    entry = []
    for line in lines:
        for word in tokens_of(line):
            entry.append(word)
            if word == ";":
                yield entry
                entry = []
    if entry:
        raise DefError(f"unterminated entry {' '.join(entry[:3])}")


def read_vias(tokens, technology):
    name = tokens[1]
    layers = []
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] == "RECT":
            layer = tokens[index + 2]
            if layer not in layers:
                layers.append(layer)
            index += 3
        elif tokens[index] == "+" and tokens[index + 1] == "LAYERS":
            layers.extend(tokens[index + 2:index + 5])
            index += 5
        else:
            index += 1
    technology.via_layers[name] = layers


def read_rule(tokens, units, technology):
    name = tokens[1]
    widths = {}
    for index, word in enumerate(tokens):
        if word == "LAYER" and tokens[index + 2] == "WIDTH":
            widths[tokens[index + 1]] = int(tokens[index + 3]) / units
    technology.rule_widths[name] = widths


# NET CONVERSION
class Net:
    def __init__(self, tokens):
        if tokens[0] != "-":
            raise DefError(f"net entry starts with {tokens[0]}")
        self.name = tokens[1]
        self.connections = []  # token lists, parentheses included
        self.options = []  # token lists of '+' options other than wiring
        self.wiring = []  # (status, tokens)
        self.rule = None
        self.use = None
        index = 2
        end = len(tokens) - 1  # the closing ';'
        while index < end:
            word = tokens[index]
            if word == "(":
                close = tokens.index(")", index)
                self.connections.append(tokens[index:close + 1])
                index = close + 1
            elif word == "+":
                keyword = tokens[index + 1]
                stop = index + 2
                while stop < end and tokens[stop] != "+":
                    stop += 1
                if keyword in WIRE_STATUS:
                    self.wiring.append((keyword, tokens[index + 2:stop]))
                else:
                    if keyword in ("SHIELDNET", "VPIN", "SUBNET"):
                        raise DefError(f"net {self.name}: + {keyword} is not handled")
                    if keyword == "NONDEFAULTRULE":
                        self.rule = tokens[index + 2]
                    elif keyword == "USE":
                        self.use = tokens[index + 2]
                    self.options.append(tokens[index:stop])
                index = stop
            else:
                raise DefError(f"net {self.name}: unexpected {word}")


class Converter:
    def __init__(self, technology, units):
        self.technology = technology
        self.units = units
        self.shapes = 0

    def width(self, layer, rule):
        technology = self.technology
        microns = None
        if rule is not None:
            if rule not in technology.rule_widths:
                raise DefError(f"non-default rule {rule} is defined in neither the DEF nor the LEF")
            microns = technology.rule_widths[rule].get(layer)
        if microns is None:
            if layer not in technology.layer_widths:
                raise DefError(f"layer {layer} has no width in the LEF")
            microns = technology.layer_widths[layer]
        width = round(microns * self.units)
        # The DEF reader draws a special wire width // 2 to either side of
        # its centre line, so an odd width would come back narrower.
        if width % 2:
            raise DefError(f"layer {layer} width {width} is odd and cannot be held exactly")
        return width

    def other_layer(self, via, layer, net):
        layers = self.technology.via_layers.get(via)
        if layers is None:
            raise DefError(f"net {net}: via {via} is defined in neither the DEF nor the LEF")
        metals = [name for name in layers if name in self.technology.routing_layers]
        if len(metals) != 2 or layer not in metals:
            raise DefError(f"net {net}: via {via} does not connect layer {layer}")
        return metals[1] if metals[0] == layer else metals[0]

    def convert(self, net):
        lines = []
        rectangles = []
        for status, words in net.wiring:
            if status == "NOSHIELD":
                raise DefError(f"net {net.name}: NOSHIELD wiring is not handled")
            group = []
            for path in split_paths(words):
                group.extend(self.convert_path(path, net, rectangles))
            if group:
                group[0] = f"+ {status} {group[0]}"
                lines.extend(group)
        return lines, rectangles

    def convert_path(self, words, net, rectangles):
        out = []
        layer = words[0]
        rule = net.rule
        index = 1
        if index < len(words) and words[index] == "TAPER":
            rule = None
            index += 1
        elif index < len(words) and words[index] == "TAPERRULE":
            rule = words[index + 1]
            index += 2
        if index < len(words) and words[index] in ("STYLE", "VIRTUAL"):
            raise DefError(f"net {net.name}: {words[index]} in wiring is not handled")
        point = None  # (x, y, extension or None)
        width = self.width(layer, rule)
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    raise DefError(f"net {net.name}: bad point ( {' '.join(values)} )")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                if point is not None:
                    out.append(self.segment(layer, width, point, (x, y, extension), net.name))
                point = (x, y, extension)
                index = close + 1
            elif word == "RECT":
                if point is None or words[index + 1] != "(":
                    raise DefError(f"net {net.name}: RECT without a point")
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                if words[index + 6] != ")":
                    raise DefError(f"net {net.name}: bad RECT")
                rectangles.append(f"+ RECT {layer} ( {point[0] + dx1} {point[1] + dy1} ) "
                                  f"( {point[0] + dx2} {point[1] + dy2} )")
                self.shapes += 1
                index += 7
            elif word in ("MASK", "VIRTUAL"):
                raise DefError(f"net {net.name}: {word} in wiring is not handled")
            else:
                if point is None:
                    raise DefError(f"net {net.name}: via {word} without a point")
                if index + 1 < len(words) and words[index + 1] in ORIENTS:
                    raise DefError(f"net {net.name}: rotated via {word} is not handled")
                out.append(f"{layer} 0 ( {point[0]} {point[1]} ) {word}")
                self.shapes += 1
                layer = self.other_layer(word, layer, net.name)
                width = self.width(layer, rule)
                # A path that goes on past a via (write_def writes none)
                # starts there with the default extension.
                point = (point[0], point[1], None)
                index += 1
        return out

    def segment(self, layer, width, start, end, name):
        if start[0] != end[0] and start[1] != end[1]:
            raise DefError(f"net {name}: diagonal segment on {layer}")
        if start[:2] == end[:2]:
            raise DefError(f"net {name}: zero-length segment on {layer}")
        self.shapes += 1
        half = width // 2
        start_extension = half if start[2] is None else start[2]
        end_extension = half if end[2] is None else end[2]
        return (f"{layer} {width} ( {start[0]} {start[1]} {start_extension} ) "
                f"( {end[0]} {end[1]} {end_extension} )")


def split_paths(words):
    paths = []
    path = []
    for word in words:
        if word == "NEW":
            if path:
                paths.append(path)
            path = []
        else:
            path.append(word)
    if path:
        paths.append(path)
    return paths


def wrap(chunks, indent="      ", limit=100):
    lines = []
    line = []
    length = 0
    for chunk in chunks:
        if line and length + len(chunk) + 1 > limit:
            lines.append(" ".join(line))
            line = []
            length = 0
        line.append(chunk)
        length += len(chunk) + 1
    if line:
        lines.append(" ".join(line))
    return ("\n" + indent).join(lines)


def entry_head(net, options):
    chunks = ["- " + net.name]
    chunks.extend(" ".join(connection) for connection in net.connections)
    chunks.extend(" ".join(option) for option in options)
    return "    " + wrap(chunks)


def held_entry(net, lines, rectangles):
    options = [["+", "USE", net.use]] if net.use is not None else []
    text = entry_head(net, options)
    body = rectangles + lines
    if body:
        text += "\n      " + "\n      ".join(
            line if line.startswith("+") else "NEW " + line for line in body)
    return text + " ;\n"


def routed_entry(net):
    return entry_head(net, net.options) + " ;\n"


# MAIN
def read_guards(path):
    # One guard a line: held net, layer, and a rectangle in DEF units.
    guards = {}
    if path is None:
        return guards
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6:
                raise DefError(f"{path}:{number}: a guard is net, layer and four coordinates")
            name, layer = words[:2]
            x1, y1, x2, y2 = (int(value) for value in words[2:])
            if x1 >= x2 or y1 >= y2:
                raise DefError(f"{path}:{number}: empty guard rectangle")
            guards.setdefault(name, set()).add(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    return guards


def hold(def_path, net_list, lef_paths, out_path, guard_path=None):
    technology = Technology()
    for path in lef_paths:
        technology.read_lef(path)
    if not technology.routing_layers:
        raise DefError("the LEF defines no routing layer")

    with open(net_list) as file:
        routed = {line.strip() for line in file if line.strip() and not line.startswith("#")}
    if not routed:
        raise DefError(f"{net_list} lists no net")
    guards = read_guards(guard_path)
    guarded = set()
    # A guarded net that is routed in this round needs no guard: the router
    # sees it as a regular net.
    for name in routed & set(guards):
        del guards[name]

    folder = os.path.dirname(os.path.abspath(out_path))
    pieces = {key: tempfile.TemporaryFile("w+", dir=folder) for key in
              ("head", "special", "middle", "held", "nets", "tail")}
    units = None
    special_count = 0
    special_names = set()
    found = set()
    unrouted = []
    held_count = 0
    bare_count = 0
    converter = None
    seen_special = False
    seen_nets = False

    target = pieces["head"]
    section = None
    section_lines = []
    with open(def_path) as source:
        for line in source:
            if section is None:
                words = line.split()
                if not words:
                    target.write(line)
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                if words[0] in SECTION_KEYWORDS and len(words) >= 2 and words[-1] == ";":
                    section = words[0]
                    section_lines = []
                    if section == "SPECIALNETS":
                        seen_special = True
                        special_count = int(words[1])
                        target = pieces["special"]
                        continue
                    if section == "NETS":
                        if units is None:
                            raise DefError("NETS comes before UNITS")
                        seen_nets = True
                        converter = Converter(technology, units)
                        continue
                target.write(line)
                continue

            words = line.split()
            if words[:2] == ["END", section]:
                if section == "VIAS":
                    for tokens in entries(section_lines):
                        read_vias(tokens, technology)
                    target.write(line)
                elif section == "NONDEFAULTRULES":
                    for tokens in entries(section_lines):
                        read_rule(tokens, units, technology)
                    target.write(line)
                elif section == "SPECIALNETS":
                    target = pieces["middle"]
                elif section == "NETS":
                    target = pieces["tail"]
                section = None
                continue

            if section in ("VIAS", "NONDEFAULTRULES"):
                section_lines.append(line)
                target.write(line)
            elif section == "SPECIALNETS":
                if words and words[0] == "-":
                    special_names.add(words[1])
                target.write(line)
            else:
                section_lines.append(line)
                if words and words[-1] == ";":
                    for tokens in entries(section_lines):
                        net = Net(tokens)
                        if net.name in routed:
                            found.add(net.name)
                            pieces["nets"].write(routed_entry(net))
                            continue
                        # A special net can have regular connections too
                        # (power pins connected without the special flag).
                        # They join its special entry and need no wiring.
                        if not net.wiring and net.name not in special_names:
                            if len(net.connections) >= 2:
                                unrouted.append(net.name)
                            bare_count += 1
                        lines, rectangles = converter.convert(net)
                        if net.name in guards:
                            rectangles.extend(sorted(guards[net.name]))
                            guarded.add(net.name)
                        pieces["held"].write(held_entry(net, lines, rectangles))
                        held_count += 1
                    section_lines = []

    if section is not None:
        raise DefError(f"section {section} has no END")
    if not seen_nets:
        raise DefError("the DEF has no NETS section")
    if unrouted:
        shown = ", ".join(unrouted[:10])
        raise DefError(f"{len(unrouted)} unlisted nets have no wiring: {shown}")
    missing = sorted(routed - found)
    special = sorted(routed & special_names)
    if special:
        raise DefError(f"listed nets are special nets: {', '.join(special[:10])}")
    if missing:
        raise DefError(f"{len(missing)} listed nets are not in NETS: {', '.join(missing[:10])}")
    stray = sorted(set(guards) - guarded)
    if stray:
        raise DefError(f"{len(stray)} guarded nets are not held regular nets: {', '.join(stray[:10])}")

    # ASSEMBLY
    with open(out_path, "w") as out:
        def copy(key):
            pieces[key].seek(0)
            shutil.copyfileobj(pieces[key], out, 1 << 20)

        copy("head")
        if not seen_special:
            copy("middle")
        out.write(f"SPECIALNETS {special_count + held_count} ;\n")
        copy("special")
        copy("held")
        out.write("END SPECIALNETS\n")
        if seen_special:
            copy("middle")
        out.write(f"NETS {len(found)} ;\n")
        copy("nets")
        out.write("END NETS\n")
        copy("tail")
    for piece in pieces.values():
        piece.close()
    print(f"eco_hold_wires: {held_count} nets held as special wiring "
          f"({converter.shapes} shapes, {bare_count} without wiring and under two pins), "
          f"{len(found)} nets left to route, "
          f"{sum(len(guards[name]) for name in guarded)} guards on {len(guarded)} held nets")


def main():
    parser = argparse.ArgumentParser(
        description="Hold every unlisted net of a DEF as special wiring and leave the listed nets "
                    "in NETS without wiring, for a router to route them alone.")
    parser.add_argument("--def", dest="def_path", required=True, help="patched DEF from write_def")
    parser.add_argument("--nets", required=True, help="nets to route, one name a line as in the DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF (repeatable)")
    parser.add_argument("--out", required=True, help="held DEF to write")
    parser.add_argument("--guards", help="guard rectangles of held nets (scratch session only)")
    arguments = parser.parse_args()
    try:
        hold(arguments.def_path, arguments.nets, arguments.lef, arguments.out, arguments.guards)
    except (DefError, OSError, ValueError, IndexError) as error:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        sys.exit(f"eco_hold_wires: {error}")


if __name__ == "__main__":
    main()
