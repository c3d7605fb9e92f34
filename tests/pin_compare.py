#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_compare.py  Signal pin positions of two layouts compared
# ----------------------------------------------------------------------
"""Usage: pin_compare.py OLD.def NEW.def

Prints each signal pin that moved or changed layer, and a summary line.
Exits 1 when a pin is missing from either side or a DEF cannot be read.
"""
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+ .*\+ USE SIGNAL")
LAYER = re.compile(r"\+ LAYER (\S+)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_pins(path):
    pins = {}
    units = None
    name = None
    layer = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("PINS "):
                in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            if not in_pins:
                continue
            match = PIN.match(line)
            if match:
                name, layer = match.group(1), None
                continue
            if name is None:
                continue
            match = LAYER.search(line)
            if match and layer is None:
                layer = match.group(1)
            match = PLACE.search(line)
            if match:
                pins[name] = (int(match.group(1)), int(match.group(2)), layer)
                name = None
    if units is None or not pins:
        sys.exit(f"FAIL pin compare: no units or no signal pins in {path}")
    return pins, units


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old, units = read_pins(sys.argv[1])
    new, _ = read_pins(sys.argv[2])
    missing = sorted(set(old) ^ set(new))
    moved = []
    for pin in sorted(set(old) & set(new)):
        x0, y0, layer0 = old[pin]
        x1, y1, layer1 = new[pin]
        distance = (abs(x1 - x0) + abs(y1 - y0)) / units
        if distance or layer0 != layer1:
            moved.append((distance, pin, layer0, layer1))
    for distance, pin, layer0, layer1 in sorted(moved, reverse=True):
        print(f"{pin:24s} {distance:9.3f} um  {layer0} -> {layer1}")
    for pin in missing:
        print(f"{pin:24s} on one side only")
    largest = max((m[0] for m in moved), default=0.0)
    print(f"pins {len(old)} and {len(new)}, moved {len(moved)}, "
          f"largest move {largest:.3f} um, on one side only {len(missing)}")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
