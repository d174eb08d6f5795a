import argparse
import re
import sys

# Two abstract LEF files of the block, compared part by part: the macro's header (class, size,
# origin, symmetry, site, foreign), each pin (direction, use and shapes by layer), the pin order
# and the obstructions by layer. Every part that differs is named with its count of differing
# shapes. The threshold implant layers follow the cells under them, so they are reported and
# never fail the comparison; a difference on any other layer, routing and cut layers above all,
# fails it.

IMPLANT_LAYERS = {"LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP"}


def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"lef_compare: {error}")
    header, pins, obstructions = {}, {}, {}
    order = []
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
                order.append(words[1])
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
    return header, pins, order, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    ref_header, ref_pins, ref_order, ref_obs = read_lef(args.reference)
    new_header, new_pins, new_order, new_obs = read_lef(args.candidate)
    differences = []
    implant_changes = []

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
    if ref_order != new_order:
        first = next((i for i, (a, b) in enumerate(zip(ref_order, new_order)) if a != b), min(len(ref_order), len(new_order)))
        differences.append(f"pin order differs from position {first}")
    else:
        print("lef_compare: pin order equal")

    for layer in sorted(set(ref_obs) | set(new_obs)):
        old, new = ref_obs.get(layer, set()), new_obs.get(layer, set())
        state = "equal" if old == new else f"differs: {len(old - new)} shapes only in the first, {len(new - old)} only in the second"
        kind = "implant, reported only" if layer in IMPLANT_LAYERS else "compared"
        print(f"lef_compare: obstructions on {layer} ({kind}): {len(old)} and {len(new)} shapes, {state}")
        if old != new:
            (implant_changes if layer in IMPLANT_LAYERS else differences).append(f"obstructions on {layer}")

    for difference in differences:
        print(f"FAIL {difference}")
    if differences:
        sys.exit(1)
    if implant_changes:
        print(f"lef_compare: implant layers differ ({', '.join(c.split()[-1] for c in implant_changes)}), not compared")
    print("lef_compare: the files are equal in header, pins, pin order and obstructions on every layer but the implants")


if __name__ == "__main__":
    main()
