#!/usr/bin/env python3
# ============================================================================
# compare_lef.py : outline and pins of two abstract views
# ============================================================================
"""Compares the macro of two LEF views: its SIZE, ORIGIN and CLASS, and for
every pin its direction, use and shapes (layer and rectangle). Obstructions
are counted but may differ, since the cells below them do. Exit status 0
when outline and pins are equal, 1 when they differ, 2 when a view cannot
be read."""

import argparse
import sys
from pathlib import Path


def read_macro(path, name):
    """SIZE, ORIGIN, CLASS, pins {name: (direction, use, shapes)} and obstruction count."""
    found = {"size": None, "origin": None, "class": None, "pins": {}, "obstructions": 0}
    inside, pin, section, layer = False, None, None, None
    for raw in Path(path).read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", name]:
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ["END", name]:
            break
        if words[0] == "PIN" and len(words) > 1:
            pin, section = words[1], "pin"
            found["pins"][pin] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin, section = None, None
        elif words[0] == "END" and section == "obs":
            section = None
        elif words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
        elif words[0] == "RECT" and section == "pin":
            found["pins"][pin]["shapes"].append((layer, tuple(round(float(v), 3) for v in words[1:5])))
        elif words[0] == "RECT" and section == "obs":
            found["obstructions"] += 1
        elif words[0] == "DIRECTION" and section == "pin":
            found["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            found["pins"][pin]["use"] = words[1]
        elif words[0] == "SIZE" and pin is None:
            found["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and pin is None:
            found["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "CLASS" and pin is None and found["class"] is None:
            found["class"] = words[1]
    if not inside or found["size"] is None or not found["pins"]:
        raise SystemExit(f"compare_lef: no macro {name} with a size and pins in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    try:
        reference = read_macro(args.reference, args.top)
        candidate = read_macro(args.candidate, args.top)
    except (SystemExit, OSError, ValueError, IndexError) as error:
        print(f"compare_lef: {error}", file=sys.stderr)
        return 2

    differences = []
    for key in ("size", "origin", "class"):
        if reference[key] != candidate[key]:
            differences.append(f"{key}: {reference[key]} against {candidate[key]}")
    names = set(reference["pins"]) | set(candidate["pins"])
    for name in sorted(names):
        if name not in candidate["pins"]:
            differences.append(f"pin {name} missing from the candidate")
        elif name not in reference["pins"]:
            differences.append(f"pin {name} only in the candidate")
        else:
            left, right = reference["pins"][name], candidate["pins"][name]
            for key in ("direction", "use"):
                if left[key] != right[key]:
                    differences.append(f"pin {name} {key}: {left[key]} against {right[key]}")
            if sorted(left["shapes"]) != sorted(right["shapes"]):
                differences.append(f"pin {name} shapes: {sorted(left['shapes'])} against {sorted(right['shapes'])}")

    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    print(f"outline: SIZE {reference['size'][0]} x {reference['size'][1]} against "
          f"{candidate['size'][0]} x {candidate['size'][1]}, ORIGIN {reference['origin']} against {candidate['origin']}")
    print(f"pins: {len(reference['pins'])} against {len(candidate['pins'])}, {shapes} shapes in the reference")
    print(f"obstruction rectangles: {reference['obstructions']} against {candidate['obstructions']} (may differ)")
    for line in differences:
        print(f"differs: {line}")
    print("compare_lef: " + ("outline and pins equal" if not differences else f"{len(differences)} differences"))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
