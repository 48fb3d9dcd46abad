#!/usr/bin/env python3
"""SRAM Liberty without its placeholder power."""

import argparse
import re
import sys


def strip(text):
    """Return the text without internal_power groups and with zero leakage, and the number of groups removed."""
    removed = 0
    out = []
    index = 0
    pattern = re.compile(r"^[ \t]*internal_power\s*\(\s*\)\s*\{", re.M)
    while True:
        match = pattern.search(text, index)
        if not match:
            out.append(text[index:])
            break
        out.append(text[index:match.start()])
        depth = 0
        position = match.end() - 1
        while True:
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
            if position >= len(text):
                raise ValueError("internal_power group is not closed")
        index = text.index("\n", position) + 1 if "\n" in text[position:] else position + 1
        removed += 1
    stripped, leakages = re.subn(r"(cell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0", "".join(out))
    return stripped, removed, leakages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    with open(arguments.source) as source:
        text = source.read()
    stripped, removed, leakages = strip(text)
    if removed == 0 or leakages == 0 or "internal_power" in stripped:
        print(f"strip_macro_power: FAIL, {arguments.source} has {removed} power groups and {leakages} leakage values")
        return 1
    with open(arguments.target, "w") as target:
        target.write(stripped)
    print(f"strip_macro_power: {arguments.target}, {removed} power groups and {leakages} leakage values removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
