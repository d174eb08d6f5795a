import argparse
import re
import sys

GROUPS = [
    ("key inputs", r"key_(valid|data|tag)"),
    ("key_ready", r"key_ready"),
    ("rst_n", r"rst_n"),
    ("res_ready", r"res_ready"),
    ("result outputs", r"res_(valid|tag|hit|rule|prio)"),
    ("axi inputs", r"s_axi_(aresetn|awvalid|awaddr|awprot|wvalid|wdata|wstrb|bready|arvalid|araddr|arprot|rready)"),
    ("axi outputs", r"s_axi_(awready|wready|bvalid|bresp|arready|rvalid|rdata|rresp)"),
    ("scan_en", r"scan_en"),
    ("scan_in", r"scan_in"),
    ("scan_out", r"scan_out"),
]

# setup and hold are slacks, late and early are arrivals, so the worst is the least or the most
WORST = {"setup": min, "hold": min, "late": max, "early": min}

# the sign of a view's difference that flatters the top: more slack, an earlier late arrival or a
# later early arrival
FLATTERS = {"setup": 1, "hold": 1, "late": -1, "early": 1}


def read_table(path):
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"port_compare: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3 or fields[1] not in WORST:
            sys.exit(f"port_compare: {path} line {number} cannot be read: '{line}'")
        port, check, value = fields
        try:
            table[(port, check)] = None if value == "none" else float(value)
        except ValueError:
            sys.exit(f"port_compare: {path} line {number} has no number: '{line}'")
    if not table:
        sys.exit(f"port_compare: {path} is empty")
    return table


def group_of(port):
    name = re.sub(r"\[\d+\]$", "", port)
    for group, pattern in GROUPS:
        if re.fullmatch(pattern, name):
            return group
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="port timing of the netlist with its routed wires")
    parser.add_argument("view", help="port timing of the liberty view")
    parser.add_argument("--names", nargs=2, metavar=("FIRST", "SECOND"),
                        help="headings of two tables of one kind, such as two releases' views; each "
                             "check then gives the largest difference in both directions")
    args = parser.parse_args()
    first, second = args.names or ("netlist", "view")

    netlist = read_table(args.netlist)
    view = read_table(args.view)
    failures = []
    if netlist.keys() != view.keys():
        missing = sorted(set(netlist) ^ set(view))
        failures.append(f"{len(missing)} port checks are in one table only, first {missing[0]}")

    rows = {}
    for key in sorted(set(netlist) & set(view)):
        port, check = key
        group = group_of(port)
        if group is None:
            failures.append(f"{port} belongs to no port group")
            continue
        reference, modelled = netlist[key], view[key]
        if (reference is None) != (modelled is None):
            shown = ["no path" if value is None else f"{value:.1f} ps" for value in (reference, modelled)]
            failures.append(f"{port} {check}: {shown[0]} in the {first} against {shown[1]} in the {second}")
            continue
        if reference is None:
            continue
        rows.setdefault((group, check), []).append((port, reference, modelled))

    print(f"{'ports':16} {'check':6} {'count':>5} {first[:9]:>9} {second[:9]:>9} {'difference':>10}  {'largest at':18}")
    largest = 0.0
    for group, _ in GROUPS:
        for check in WORST:
            entries = rows.get((group, check))
            if not entries:
                continue
            pick = WORST[check]
            port, reference, modelled = max(entries, key=lambda entry: abs(entry[2] - entry[1]))
            difference = modelled - reference
            largest = max(largest, abs(difference))
            print(f"{group:16} {check:6} {len(entries):5d} {pick(e[1] for e in entries):9.1f} "
                  f"{pick(e[2] for e in entries):9.1f} {difference:+10.1f}  {port}")

    for check, sign in FLATTERS.items():
        entries = [entry for (group, name), group_entries in rows.items() if name == check for entry in group_entries]
        if entries:
            port, reference, modelled = max(entries, key=lambda entry: sign * (entry[2] - entry[1]))
            if args.names:
                print(f"{check}: {second} reads better than {first} by at most "
                      f"{max(0.0, sign * (modelled - reference)):.1f} ps ({port})")
                port, reference, modelled = min(entries, key=lambda entry: sign * (entry[2] - entry[1]))
                print(f"{check}: {second} reads worse than {first} by at most "
                      f"{max(0.0, -sign * (modelled - reference)):.1f} ps ({port})")
            else:
                print(f"{check}: the view is optimistic by at most {max(0.0, sign * (modelled - reference)):.1f} ps ({port})")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"port_compare: largest difference {largest:.1f} ps")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
