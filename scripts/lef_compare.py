import argparse
import re
import sys

# Two abstract LEF files of the block, compared part by part: the macro's header (class, size,
# origin, foreign), each pin (direction, use and shapes by layer) and the obstructions by layer.
# Every part that differs is named with its count of differing shapes, and the check fails on
# any difference, so a file that is equal only in part never passes.


def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"lef_compare: {error}")
    header, pins, obstructions = {}, {}, {}
    macro = None
    section = None  # ("pin", name), ("obs",) or None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        head = words[0]
        if macro is None:
            if head == "MACRO":
                macro = words[1]
            elif head in {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"}:
                header.setdefault("preamble", []).append(line)
            else:
                sys.exit(f"lef_compare: {path} line {number} cannot be read: '{line}'")
            continue
        if section is None:
            if head in {"FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"}:
                header[head] = line
            elif head == "PIN":
                section = ("pin", words[1])
                pins[words[1]] = {"attributes": [], "shapes": set()}
                layer = None
            elif head == "OBS":
                section = ("obs",)
                layer = None
            elif head == "END" and len(words) == 2 and words[1] == macro:
                macro = "done"
            elif macro == "done" and head == "END" and words[1:] == ["LIBRARY"]:
                continue
            else:
                sys.exit(f"lef_compare: {path} line {number} cannot be read: '{line}'")
            continue
        if section[0] == "pin":
            pin = pins[section[1]]
            if head == "END" and len(words) == 2 and words[1] == section[1]:
                section = None
            elif head in {"DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA"}:
                pin["attributes"].append(line)
            elif head == "PORT" or (head == "END" and len(words) == 1):
                continue
            elif head == "LAYER":
                layer = words[1]
            elif head == "RECT" and layer is not None:
                pin["shapes"].add((layer, tuple(words[1:])))
            else:
                sys.exit(f"lef_compare: {path} line {number} cannot be read: '{line}'")
            continue
        if head == "END" and len(words) == 1:
            section = None
        elif head == "LAYER":
            layer = words[1]
            obstructions.setdefault(layer, set())
        elif head == "RECT" and layer is not None:
            obstructions[layer].add(tuple(words[1:]))
        else:
            sys.exit(f"lef_compare: {path} line {number} cannot be read: '{line}'")
    if macro != "done":
        sys.exit(f"lef_compare: {path} has no complete MACRO")
    if not pins:
        sys.exit(f"lef_compare: {path} has no pin")
    return header, pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    ref_header, ref_pins, ref_obs = read_lef(args.reference)
    new_header, new_pins, new_obs = read_lef(args.candidate)
    differences = []

    for key in sorted(set(ref_header) | set(new_header)):
        if ref_header.get(key) != new_header.get(key):
            differences.append(f"header {key}: '{ref_header.get(key)}' against '{new_header.get(key)}'")

    only = sorted(set(ref_pins) ^ set(new_pins))
    if only:
        differences.append(f"{len(only)} pins in one file only, first {only[0]}")
    changed = [name for name in sorted(set(ref_pins) & set(new_pins)) if ref_pins[name] != new_pins[name]]
    if changed:
        differences.append(f"{len(changed)} pins differ in attributes or shapes, first {changed[0]}")
    print(f"lef_compare: pins {len(ref_pins)} and {len(new_pins)}, "
          f"{len(set(ref_pins) & set(new_pins)) - len(changed)} equal")

    for layer in sorted(set(ref_obs) | set(new_obs)):
        old, new = ref_obs.get(layer, set()), new_obs.get(layer, set())
        state = "equal" if old == new else f"differs: {len(old - new)} shapes only in the first, {len(new - old)} only in the second"
        print(f"lef_compare: obstructions on {layer}: {len(old)} and {len(new)} shapes, {state}")
        if old != new:
            differences.append(f"obstructions on {layer}")

    for difference in differences:
        print(f"FAIL {difference}")
    if differences:
        sys.exit(1)
    print("lef_compare: the files are equal in header, pins and obstructions")


if __name__ == "__main__":
    main()
