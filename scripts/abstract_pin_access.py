"""Clear the obstructions of an abstract LEF off its signal pins.

The router's abstract covers each pin's own wire inside the block as an
obstruction, and on pins that stand side by side at the edge those
obstructions merge into a strip that overlaps the inner part of every pin.
A wire of the parent that lands on the outer part then leaves a notch
against the strip, which the parent's router flags as spacing to another
net. Each obstruction on a pin's layer therefore gives up the pin's box
grown by that layer's minimum spacing. With --check the LEF is only read,
and any obstruction that still comes that close to a pin fails it.
"""
import argparse
import pathlib
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def layer_spacings(tech):
    """Minimum spacing of each routing layer: a plain SPACING, or the largest
    entry of its spacing table for widths under 1 um."""
    spacings = {}
    layer = None
    routing = False
    for line in tech.read_text().splitlines():
        words = line.replace(";", " ; ").split()
        if len(words) == 2 and words[0] == "LAYER":
            layer, routing = words[1], False
        elif words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
        elif layer and routing and len(words) == 3 and words[0] == "SPACING" and words[2] == ";":
            spacings[layer] = max(spacings.get(layer, 0.0), float(words[1]))
        elif layer and routing and words[:1] == ["WIDTH"] and len(words) > 3 and float(words[1]) < 1.0:
            values = [float(word) for word in words[2:] if word != ";"]
            spacings[layer] = max(spacings.get(layer, 0.0), *values)
    if not spacings:
        sys.exit(f"abstract_pin_access: no routing layer spacing in {tech}")
    return spacings


def read_lef(lines):
    """Signal pin boxes by layer, and the line numbers of the OBS block."""
    pins = {}
    pin = None
    use = None
    layer = None
    obs = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin, use, layer = words[1], "SIGNAL", None
        elif pin and words[:1] == ["USE"]:
            use = words[1]
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif words == ["OBS"]:
            obs = [number, None]
        elif obs and obs[1] is None and words == ["END"]:
            obs[1] = number
        elif pin and LAYER.match(line):
            layer = LAYER.match(line).group(1)
        elif pin and use == "SIGNAL" and RECT.match(line):
            box = tuple(float(value) for value in RECT.match(line).groups()[1:])
            pins.setdefault(layer, []).append((pin, box))
    if not pins or obs is None or obs[1] is None:
        sys.exit("abstract_pin_access: the LEF has no signal pins or no whole OBS block")
    return pins, obs


def subtract(box, hole):
    """box minus hole, as up to four boxes."""
    x0, y0, x1, y1 = box
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 - 1e-6 or hx1 <= x0 + 1e-6 or hy0 >= y1 - 1e-6 or hy1 <= y0 + 1e-6:
        return [box]
    parts = []
    if hy0 > y0:
        parts.append((x0, y0, x1, hy0))
    if hy1 < y1:
        parts.append((x0, hy1, x1, y1))
    middle0, middle1 = max(y0, hy0), min(y1, hy1)
    if hx0 > x0:
        parts.append((x0, middle0, hx0, middle1))
    if hx1 < x1:
        parts.append((hx1, middle0, x1, middle1))
    return [part for part in parts if part[2] - part[0] > 1e-6 and part[3] - part[1] > 1e-6]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=pathlib.Path, required=True)
    parser.add_argument("--tech", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path)
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    spacings = layer_spacings(arguments.tech)
    lines = arguments.lef.read_text().splitlines()
    pins, (start, end) = read_lef(lines)
    # Hole edges on the LEF's 1 nm grid, so that a trimmed edge is read back exactly
    holes = {layer: [(name, tuple(round(value, 3) for value in (x0 - spacings[layer], y0 - spacings[layer],
                                                                 x1 + spacings[layer], y1 + spacings[layer])))
                     for name, (x0, y0, x1, y1) in boxes] for layer, boxes in pins.items() if layer in spacings}

    output = lines[:start + 1]
    layer = None
    trimmed = 0
    close = []
    for line in lines[start + 1:end]:
        match = RECT.match(line)
        if LAYER.match(line):
            layer = LAYER.match(line).group(1)
        if not match or layer not in holes:
            output.append(line)
            continue
        indent = match.group(1)
        parts = [tuple(float(value) for value in match.groups()[1:])]
        for name, hole in holes[layer]:
            kept = []
            for part in parts:
                pieces = subtract(part, hole)
                if pieces != [part]:
                    close.append((name, layer))
                kept.extend(pieces)
            parts = kept
        if len(parts) != 1 or parts[0] != tuple(float(value) for value in match.groups()[1:]):
            trimmed += 1
        for x0, y0, x1, y1 in parts:
            output.append(f"{indent}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    output.extend(lines[end:])

    names = sorted({name for name, _ in close})
    if arguments.check:
        for name, layer in sorted(set(close))[:10]:
            print(f"abstract_pin_access: FAIL an obstruction on {layer} within spacing of pin {name}")
        print(f"abstract_pin_access: {len(names)} pins with an obstruction within spacing")
        sys.exit(1 if names else 0)
    if arguments.output is None:
        sys.exit("abstract_pin_access: --output is needed unless --check is given")
    arguments.output.write_text("\n".join(output) + "\n")
    print(f"abstract_pin_access: {trimmed} obstructions trimmed clear of {len(names)} pins")


if __name__ == "__main__":
    main()
