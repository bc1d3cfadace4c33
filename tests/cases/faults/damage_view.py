#!/usr/bin/env python3
# Damage one property of a hand-off view

import re
import sys


def edit(text, pattern, replacement, flags=re.M):
    result, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"plant: nothing matches {pattern!r} in {path}")
    return result


def lef_outline(text, rows):
    # Shorten the macro by whole rows, as an abstract written from an older outline would be
    match = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M)
    if not match:
        sys.exit(f"plant: no SIZE in {path}")
    height = float(match.group(2)) - 0.27 * int(rows)
    return edit(text, r"^  SIZE (\S+) BY (\S+) ;$", f"  SIZE {match.group(1)} BY {height:.3f} ;")


def lef_direction(text, port):
    return edit(text, r"(^  PIN %s\n    DIRECTION )(INPUT|OUTPUT)" % re.escape(port),
                lambda match: match.group(1) + ("OUTPUT" if match.group(2) == "INPUT" else "INPUT"))


def lef_supply(text, net):
    return edit(text, r"(^  PIN %s\n    DIRECTION INOUT ;\n    USE )(POWER|GROUND)" % re.escape(net),
                lambda match: match.group(1) + ("GROUND" if match.group(2) == "POWER" else "POWER"))


def lef_obstructions(text, argument):
    # Drop the routing layers from the obstructions and keep the others
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not match:
        sys.exit(f"plant: no OBS in {path}")
    groups = re.split(r"(?m)^(?=    LAYER )", match.group(1))
    kept = [group for group in groups if not re.match(r"    LAYER M\d ;", group)]
    if len(kept) == len(groups):
        sys.exit(f"plant: no routing layer in the OBS of {path}")
    return text[:match.start(1)] + "".join(kept) + text[match.end(1):]


def lef_strap(text, net):
    # Move the first M7 shape of a supply pin east by one strap width and a half, as a strap moved with a macro would be
    match = re.search(r"^  PIN %s\n.*?^      LAYER M7 ;\n        RECT  (\S+) (\S+) (\S+) (\S+) ;$" % re.escape(net), text, re.M | re.S)
    if not match:
        sys.exit(f"plant: no M7 shape of {net} in {path}")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    shift = 1.5 * (x1 - x0)
    moved = f"        RECT  {x0 + shift:.3f} {y0:.3f} {x1 + shift:.3f} {y1:.3f} ;"
    return text[:match.start(1) - len("        RECT  ")] + moved + text[match.end(4) + len(" ;"):]


def liberty_direction(text, port):
    return edit(text, r'(^\s*pin\s*\(\s*"?%s"?\s*\)\s*\{\s*direction\s*:\s*)(input|output)' % re.escape(port),
                lambda match: match.group(1) + ("output" if match.group(2) == "input" else "input"))


def liberty_supply(text, net):
    return edit(text, r'^\s*pg_pin\s*\(\s*"?%s"?\s*\)\s*\{[^{}]*\}\n' % re.escape(net), "")


damages = {
    "outline": lef_outline,
    "direction": lef_direction,
    "supply": lef_supply,
    "obstructions": lef_obstructions,
    "strap": lef_strap,
    "model_direction": liberty_direction,
    "model_supply": liberty_supply,
}
if len(sys.argv) not in (3, 4) or sys.argv[2] not in damages:
    sys.exit(f"usage: damage_view.py FILE {{{','.join(damages)}}} [ARGUMENT]")
path, kind = sys.argv[1:3]
argument = sys.argv[3] if len(sys.argv) == 4 else ""
with open(path) as file:
    text = file.read()
text = damages[kind](text, argument)
with open(path, "w") as file:
    file.write(text)
print(f"fault: {kind} {argument} damaged in {path}".replace("  ", " "))
