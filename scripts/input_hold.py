#!/usr/bin/env python3
"""Input hold and setup requirements of the block's timing models."""
import re
import sys


def requirements(path):
    text = open(path).read()
    found = {}
    for pin in re.finditer(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = pin.group(1), pin.group(2)
        if "direction : input;" not in body:
            continue
        for arc in re.finditer(r'related_pin : "([^"]+)";\s*timing_type : (hold|setup)_rising;(.*?)\n      \}', body, re.S):
            clock, kind, values = arc.group(1), arc.group(2), arc.group(3)
            figures = [float(v) for v in re.findall(r'values\("([-\d.]+)"\)', values)]
            if not figures:
                raise SystemExit(f"input_hold: FAIL no constraint value on {name} in {path}")
            worst = max(figures)
            # The scan inputs apart, since the chip drives them only in test
            group = "scan" if name.startswith("scan_") else "functional"
            for key in ((clock, kind, "all"), (clock, kind, group)):
                if key not in found or worst > found[key][0]:
                    found[key] = (worst, name)
    return found


def main(paths):
    if not paths:
        raise SystemExit("usage: input_hold.py VIEW.lib ...")
    for path in paths:
        found = requirements(path)
        if not found:
            raise SystemExit(f"input_hold: FAIL no input constraint in {path}")
        for (clock, kind, group), (worst, name) in sorted(found.items()):
            print(f"input_hold: {path}: {clock} largest {kind} constraint, {group} inputs, {worst:+.3f} ns ({name})")


if __name__ == "__main__":
    main(sys.argv[1:])
