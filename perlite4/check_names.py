import argparse
import os
import re
import sys

VIEWS = [".gds", ".lef", "_slow.lib", "_fast.lib", ".v", "_slow.spef", "_fast.spef", "_func.sdc", "_shift.sdc", ".def"]

IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"


class Unreadable(Exception):
    pass


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def read_head(path, size=1 << 16):
    with open(path, errors="replace") as handle:
        return handle.read(size)


def read_tail(path, size=4096):
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - size))
        return handle.read().decode(errors="replace")


def unquote(name):
    return name.strip().strip('"')


def gds_names(path):
    try:
        import klayout.db as db
    except ImportError:
        sys.exit("check_names: this Python has no klayout module, run it with $PYTHON_EXE")

    # structure and references only; the shapes are not needed for the names
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    options.layer_map = db.LayerMap()
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        print(f"check_names: {path}: {str(error).splitlines()[0]}")
        raise Unreadable("not a readable stream")
    if layout.cells() == 0:
        raise Unreadable("holds no cell")
    return {"top cell": sorted(cell.name for cell in layout.top_cells())}


def lef_names(path):
    text = read_text(path)
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if not macros:
        raise Unreadable("holds no MACRO")
    for macro in macros:
        if not re.search(rf"^\s*END\s+{re.escape(macro)}\s*$", text, re.M):
            raise Unreadable(f"MACRO {macro} has no END")
    if not re.search(r"^\s*END\s+LIBRARY\s*$", text, re.M):
        raise Unreadable("has no END LIBRARY")
    return {"macro": macros}


def liberty_names(path):
    text = read_text(path)
    libraries = re.findall(r"^\s*library\s*\(([^)]*)\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(([^)]*)\)", text, re.M)
    if len(libraries) != 1:
        raise Unreadable(f"holds {len(libraries)} library groups")
    if not cells:
        raise Unreadable("holds no cell group")
    if text.count("{") != text.count("}"):
        raise Unreadable("has unbalanced braces")
    return {"cell": [unquote(cell) for cell in cells], "library": [unquote(libraries[0])]}


def netlist_names(path):
    text = read_text(path)
    modules = re.findall(rf"^\s*module\s+{IDENTIFIER}", text, re.M)
    if not modules:
        raise Unreadable("holds no module")
    ends = len(re.findall(r"^\s*endmodule\b", text, re.M))
    if ends != len(modules):
        raise Unreadable(f"{len(modules)} modules and {ends} endmodule lines")

    # a top is a module that no other module instantiates
    tops = [name for name in modules
            if not re.search(rf"^\s*{re.escape(name)}\s+{IDENTIFIER}\s*\(", text, re.M)]
    return {"top module": tops}


def spef_names(path):
    head = read_head(path)
    if not head.startswith("*SPEF"):
        raise Unreadable("does not begin with *SPEF")
    header = re.split(r"^\*(NAME_MAP|PORTS|D_NET)\b", head, maxsplit=1, flags=re.M)[0]
    designs = re.findall(r"^\*DESIGN\s+(.+)$", header, re.M)
    if not designs:
        raise Unreadable("has no *DESIGN in its header")
    return {"design": [unquote(design) for design in designs]}


def def_names(path):
    head = read_head(path)
    header = re.split(r"^\s*(COMPONENTS|PINS|NETS)\b", head, maxsplit=1, flags=re.M)[0]
    designs = re.findall(r"^\s*DESIGN\s+(\S+)\s*;", header, re.M)
    if not designs:
        raise Unreadable("has no DESIGN statement in its header")
    if not re.search(r"^\s*END\s+DESIGN\s*$", read_tail(path), re.M):
        raise Unreadable("does not end with END DESIGN")
    return {"design": designs}


def sdc_names(path):
    designs = re.findall(r"^\s*current_design\s+(\S+)", read_text(path), re.M)
    if not designs:
        raise Unreadable("has no current_design")
    return {"current design": designs}


PLURALS = {"top cell": "top cells", "macro": "macros", "cell": "cells", "top module": "top modules",
           "design": "design names"}

READERS = {"gds": gds_names, "lef": lef_names, "lib": liberty_names, "v": netlist_names,
           "spef": spef_names, "def": def_names, "sdc": sdc_names}


# a view that is missing, empty or cannot be read fails as a wrong name does
def check_view(path, top):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        return [f"{path}: missing or empty"], []
    try:
        names = READERS[path.rsplit(".", 1)[1]](path)
    except Unreadable as reason:
        return [f"{path}: {reason}"], []
    failures, found = [], []
    for kind, values in names.items():
        if kind == "library":
            # the library is named after the part, its revision and its corner
            good = values[0].startswith(f"{top}_")
            wrong = f"{kind} {values[0]}, not named after {top}"
        elif kind == "current design":
            good = set(values) == {top}
            wrong = f"{kind} {', '.join(sorted(set(values)))}, not {top} alone"
        else:
            good = values == [top]
            wrong = (f"{kind} {values[0]}, not {top}" if len(values) == 1 else
                     f"{len(values)} {PLURALS[kind]} ({', '.join(values) or 'none'}), not {top} alone")
        if good:
            found.append(f"{kind} {values[0]}")
        else:
            failures.append(f"{path}: {wrong}")
    return failures, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="hand-off folders")
    parser.add_argument("--top", default="perlite4")
    args = parser.parse_args()

    failures = []
    checked = 0
    for folder in args.folders:
        if not os.path.isdir(folder):
            failures.append(f"{folder}: no such folder")
            continue
        for suffix in VIEWS:
            path = os.path.join(folder, args.top + suffix)
            view_failures, found = check_view(path, args.top)
            failures += view_failures
            checked += 1
            if not view_failures:
                print(f"check_names: {path}: {', '.join(found)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        noun = "failure" if len(failures) == 1 else "failures"
        print(f"check_names: {len(failures)} {noun} in {checked} views")
        sys.exit(1)
    folders = "1 folder" if len(args.folders) == 1 else f"{len(args.folders)} folders"
    print(f"check_names: {checked} views in {folders} name {args.top} alone")


if __name__ == "__main__":
    main()
