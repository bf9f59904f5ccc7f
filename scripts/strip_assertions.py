#!/usr/bin/env python3
"""Copies SystemVerilog sources without their concurrent assertions.

Icarus Verilog 13 cannot parse a concurrent assertion with an implication
(|=> or |->), even with -gno-assertions, so the four-state reset run reads
copies of the RTL without them. A labelled or unlabelled 'assert property'
item is removed up to the semicolon that ends it, its else clause included.
The script fails if an assertion is left or a removed item is not closed.
"""
import argparse
import pathlib
import re
import sys

ITEM = re.compile(r"(?:\b\w+\s*:\s*)?\bassert\s+property\b")


def strip(text, name):
    out = []
    position = 0
    removed = 0
    for match in ITEM.finditer(text):
        if match.start() < position:
            continue
        end = text.find(";", match.end())
        if end < 0:
            sys.exit(f"strip_assertions: {name}: assertion at offset {match.start()} has no closing semicolon")
        out.append(text[position:match.start()])
        # Keep the line count, so that messages point at the original lines.
        out.append("\n" * text.count("\n", match.start(), end + 1))
        position = end + 1
        removed += 1
    out.append(text[position:])
    result = "".join(out)
    if re.search(r"\bassert\s+property\b", result):
        sys.exit(f"strip_assertions: {name}: an assertion is left after stripping")
    return result, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    total = 0
    for source in args.sources:
        path = pathlib.Path(source)
        text, removed = strip(path.read_text(), path.name)
        (folder / path.name).write_text(text)
        total += removed
    print(f"strip_assertions: {len(args.sources)} files, {total} concurrent assertions removed")


if __name__ == "__main__":
    main()
