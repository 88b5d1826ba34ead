# ----------------------------------------------------------------------
# abstract_compare.py
# Outline, pins and supply pins of two abstracts
# ----------------------------------------------------------------------

# Usage: abstract_compare.py BASE.lef NEW.lef [--edge-shapes] [--shift-pin NAME]
#
# SIZE and every PIN block (direction, use and shapes, supply pins too)
# must be equal. Obstructions may differ and are only counted by layer.
# --edge-shapes compares only the shapes of a signal pin that touch the
# outline, the pin plan that a top routes to; a new layout draws its own
# wire from the pin to the first via. --shift-pin moves one shape of a
# pin of the new abstract as a planted fault, which must fail.

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("new")
parser.add_argument("--edge-shapes", action="store_true")
parser.add_argument("--shift-pin")
arguments = parser.parse_args()


def read(path):
    size = None
    pins = {}
    obstructions = collections.Counter()
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif pin is not None:
                if words == ["END", pin]:
                    pin = None
                else:
                    pins[pin].append(" ".join(words))
            elif words[0] == "OBS":
                in_obstruction = True
            elif in_obstruction and words[0] == "LAYER":
                layer = words[1]
            elif in_obstruction and words[0] == "RECT":
                obstructions[layer] += 1
            elif in_obstruction and words[0] == "END":
                in_obstruction = False
    if size is None or not pins:
        sys.exit(f"abstract_compare.py: {path} has no SIZE or no PIN\nABSTRACT COMPARE FAIL")
    return size, pins, obstructions


base_size, base_pins, base_obstructions = read(arguments.base)
new_size, new_pins, new_obstructions = read(arguments.new)

if arguments.shift_pin:
    shapes = new_pins.get(arguments.shift_pin, [])
    index = next((i for i, text in enumerate(shapes) if text.startswith("RECT")), None)
    if index is None:
        sys.exit(f"abstract_compare.py: no shape of pin {arguments.shift_pin} to move")
    numbers = [float(value) for value in re.findall(r"-?[0-9.]+", shapes[index])]
    shapes[index] = "RECT " + " ".join(f"{value + 0.036:g}" for value in numbers) + " ;"



# The attributes of a signal pin and, by layer, its shapes on the outline
def edge_view(size, lines):
    if "USE POWER ;" in lines or "USE GROUND ;" in lines:
        return lines
    width, height = (float(value) for value in size.replace(";", "").split("BY"))
    kept = []
    layer = None
    for text in lines:
        words = text.split()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if min(x0, x1) <= 0 or max(x0, x1) >= width or min(y0, y1) <= 0 or max(y0, y1) >= height:
                kept.append(f"{layer} {text}")
        elif words[0] not in ("PORT", "END"):
            kept.append(text)
    return sorted(kept)


if arguments.edge_shapes:
    base_pins = {name: edge_view(base_size, lines) for name, lines in base_pins.items()}
    new_pins = {name: edge_view(new_size, lines) for name, lines in new_pins.items()}

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

failures = []
if base_size != new_size:
    failures.append(f"outline: SIZE {base_size} against {new_size}")
for name in sorted(set(base_pins) | set(new_pins)):
    if name not in new_pins or name not in base_pins:
        failures.append(f"pin {name}: only in {'the base' if name in base_pins else 'the new abstract'}")
    elif base_pins[name] != new_pins[name]:
        first = next(i for i, (a, b) in enumerate(zip(base_pins[name] + [""], new_pins[name] + [""])) if a != b)
        failures.append(f"pin {name}: differs at line {first + 1} of its block")

supply = [name for name, lines in base_pins.items() if "USE POWER ;" in lines or "USE GROUND ;" in lines]
shapes = sum(sum(line.startswith("RECT") for line in lines) for lines in base_pins.values())
print(f"outline: {base_size} and {new_size}")
print(f"pins: {len(base_pins)} and {len(new_pins)}, of them {len(supply)} supply pins; {shapes} pin shapes in the base")
for layer in sorted(set(base_obstructions) | set(new_obstructions)):
    print(f"obstructions {layer}: {base_obstructions[layer]} and {new_obstructions[layer]} rectangles")
for failure in failures[:20]:
    print(f"FAIL {failure}")
print("ABSTRACT COMPARE FAIL" if failures else "ABSTRACT COMPARE PASS")
sys.exit(1 if failures else 0)
