#!/usr/bin/env python3
import argparse
import os
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]


def fail(message):
    sys.exit(f"rc_fit: {message}")


def read_layer_table(path):
    """The kit's layer and via values as flow/load.tcl sets them, in kohm/um, fF/um and kohm."""
    resistance = {}
    capacitance = {}
    via = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "set_layer_rc":
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if "-layer" in options:
                resistance[options["-layer"]] = float(options["-resistance"])
                capacitance[options["-layer"]] = float(options["-capacitance"])
            elif "-via" in options:
                via[options["-via"]] = float(options["-resistance"])
    if any(layer not in resistance for layer in LAYERS) or any(name not in via for name in VIAS):
        fail(f"{path} lacks a layer or via")
    return resistance, capacitance, via


def read_spef(path):
    """Total capacitance (fF) and summed resistance (kohm) of every net."""
    scale_c = {"PF": 1e3, "FF": 1.0}
    scale_r = {"OHM": 1e-3, "KOHM": 1.0}
    names = {}
    nets = {}
    unit_c = unit_r = None
    net = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit_c = scale_c[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                unit_r = scale_r[line.split()[2]]
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                net = [float(words[2]) * unit_c, 0.0]
                nets[name] = net
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    net[1] += float(words[3]) * unit_r
            elif line.startswith("*") and not nets and len(line.split()) == 2:
                key, value = line.split()
                if key[1:].isdigit():
                    names[key] = value
    if unit_c is None or unit_r is None:
        fail(f"{path} has no units")
    if not nets:
        fail(f"{path} has no nets")
    return nets


def read_wires(path):
    """Length by layer (um) and via count of every net from report_wire_length."""
    wires = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().split()
        if header[:6] != ["tool", "net", "total_wl", "#pins", "#vias", "M1_wl"]:
            fail(f"{path} is not a wire length report")
        for line in handle:
            words = line.split()
            if len(words) != len(header):
                fail(f"{path}: unparsed line {line.strip()}")
            lengths = {layer: float(words[5 + index]) for index, layer in enumerate(LAYERS)}
            wires[words[1]] = (lengths, float(words[4]))
    if not wires:
        fail(f"{path} has no nets")
    return wires


def read_nets(path):
    kinds = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            name, kind, pins = line.split()
            kinds[name] = "clock" if kind == "CLOCK" else "signal"
    if not kinds:
        fail(f"{path} has no nets")
    return kinds


def solve(rows, targets, columns):
    """Least squares on relative error, with negative terms dropped and the rest fitted again."""
    active = list(range(columns))
    while True:
        size = len(active)
        matrix = [[0.0] * size for _ in range(size)]
        vector = [0.0] * size
        for row, target in zip(rows, targets):
            weight = 1.0 / (target * target)
            values = [row[column] for column in active]
            for i in range(size):
                vector[i] += weight * values[i] * target
                for j in range(size):
                    matrix[i][j] += weight * values[i] * values[j]
        for i in range(size):
            pivot = max(range(i, size), key=lambda k: abs(matrix[k][i]))
            if abs(matrix[pivot][i]) < 1e-30:
                fail("the fit is singular")
            matrix[i], matrix[pivot] = matrix[pivot], matrix[i]
            vector[i], vector[pivot] = vector[pivot], vector[i]
            for k in range(i + 1, size):
                factor = matrix[k][i] / matrix[i][i]
                for j in range(i, size):
                    matrix[k][j] -= factor * matrix[i][j]
                vector[k] -= factor * vector[i]
        result = [0.0] * size
        for i in reversed(range(size)):
            result[i] = (vector[i] - sum(matrix[i][j] * result[j] for j in range(i + 1, size))) / matrix[i][i]
        negative = [active[i] for i in range(size) if result[i] < 0]
        if not negative:
            solution = [0.0] * columns
            for i, column in enumerate(active):
                solution[column] = result[i]
            return solution
        active = [column for column in active if column not in negative]
        if not active:
            fail("no positive term left in the fit")


def expand(solution, used, before):
    """Values for every layer, the old value where a layer was not fitted, and any via term last."""
    values = [solution[used.index(layer)] if layer in used else before[layer] for layer in LAYERS]
    return values + solution[len(used):]


def spread(values):
    values = sorted(values)
    count = len(values)
    return {
        "count": count,
        "median": values[count // 2],
        "p10": values[int(0.1 * (count - 1))],
        "p90": values[int(0.9 * (count - 1))],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="rc_calibrate.tcl output prefix, global route")
    parser.add_argument("--extracted", required=True, help="rc_calibrate.tcl output prefix, routed")
    parser.add_argument("--spef", required=True, help="extracted SPEF of the routed database")
    parser.add_argument("--write", help="route_rc.tcl to write")
    parser.add_argument("--source", required=True, help="run and database named in the written file")
    parser.add_argument("--nets", choices=["signal", "clock", "all"], default="all", help="nets whose fit is written")
    arguments = parser.parse_args()
    before_r, before_c, before_via = read_layer_table(
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/setRC.tcl"))

    kinds = read_nets(arguments.estimate + ".nets")
    routed = read_wires(arguments.extracted + ".wires")
    estimate = read_spef(arguments.estimate + "_slow.spef")
    probes = {layer: read_spef(f"{arguments.estimate}.{layer}_slow.spef") for layer in LAYERS}
    probe_via = read_spef(arguments.estimate + ".via_slow.spef")
    extracted = read_spef(arguments.spef)

    # nets seen by both
    # a net without wire on either side has nothing to fit and is left out.
    samples = {"signal": [], "clock": []}
    for name, kind in kinds.items():
        if name not in routed or name not in estimate or name not in extracted or name not in probe_via:
            continue
        if any(name not in probes[layer] for layer in LAYERS):
            continue
        c_extracted, r_extracted = extracted[name]
        if c_extracted <= 0 or r_extracted <= 0 or estimate[name][0] <= 0:
            continue
        lengths = {layer: probes[layer][name][0] for layer in LAYERS}
        r_layers = sum(before_r[layer] * lengths[layer] for layer in LAYERS)
        r_via = estimate[name][1] - r_layers
        samples[kind].append({
            "name": name,
            "guide": lengths,
            "routed": routed[name][0],
            "routed_vias": routed[name][1],
            "estimate_vias": probe_via[name][1],
            "via_r": r_via,
            "c_estimate": estimate[name][0],
            "r_estimate": estimate[name][1],
            "c_extracted": c_extracted,
            "r_extracted": r_extracted,
        })
    for kind in list(samples):
        if not samples[kind]:
            fail(f"no {kind} net is in both the estimate and the extraction")
    samples["all"] = samples["signal"] + samples["clock"]

    results = {}
    for kind, nets in samples.items():
        model = [sum(before_c[layer] * net["guide"][layer] for layer in LAYERS) / net["c_estimate"] for net in nets]
        check = spread(model)
        if abs(check["p10"] - 1) > 0.01 or abs(check["p90"] - 1) > 0.01:
            fail(f"{kind}: the estimate does not follow the layer values (p10 {check['p10']:.3f},"
                 f" p90 {check['p90']:.3f} of the probed sum)")

        # extracted per unit length, from the routed lengths
        # layers without length on either side keep their old values
        used = [layer for layer in LAYERS
                if sum(net["guide"][layer] for net in nets) > 0 and sum(net["routed"][layer] for net in nets) > 0]
        c_routed = expand(solve([[net["routed"][layer] for layer in used] for net in nets],
                                [net["c_extracted"] for net in nets], len(used)), used, before_c)
        r_routed = expand(solve([[net["routed"][layer] for layer in used] + [net["routed_vias"]] for net in nets],
                                [net["r_extracted"] for net in nets], len(used) + 1), used, before_r)

        # calibrated, scaled by routed over estimated length on each layer
        # A direct fit on the estimate's lengths was tried first; M2 and M3 are nearly collinear
        # there and the fit drove M2 capacitance to a quarter of its extracted value.
        estimate_length = {layer: sum(net["guide"][layer] for net in nets) for layer in LAYERS}
        routed_length = {layer: sum(net["routed"][layer] for net in nets) for layer in LAYERS}
        c_calibrated = [c_routed[index] * routed_length[layer] / estimate_length[layer] if layer in used
                        else before_c[layer] for index, layer in enumerate(LAYERS)]
        r_calibrated = [r_routed[index] * routed_length[layer] / estimate_length[layer] if layer in used
                        else before_r[layer] for index, layer in enumerate(LAYERS)]
        via_scale = r_routed[-1] * sum(net["routed_vias"] for net in nets) / sum(net["via_r"] for net in nets)

        # the totals are then matched, because the fit on relative error leaves the long nets light
        c_total = sum(sum(c * net["guide"][layer] for c, layer in zip(c_calibrated, LAYERS)) for net in nets)
        c_scale = sum(net["c_extracted"] for net in nets) / c_total
        r_total = sum(sum(r * net["guide"][layer] for r, layer in zip(r_calibrated, LAYERS)) + via_scale * net["via_r"]
                      for net in nets)
        r_scale = sum(net["r_extracted"] for net in nets) / r_total
        c_calibrated = [c * c_scale if layer in used else c for c, layer in zip(c_calibrated, LAYERS)]
        r_calibrated = [r * r_scale if layer in used else r for r, layer in zip(r_calibrated, LAYERS)]
        via_scale *= r_scale
        results[kind] = (c_calibrated, r_calibrated, via_scale)

        estimate_total = sum(estimate_length.values())
        routed_total = sum(routed_length.values())
        print(f"\n{kind}: {len(nets)} nets, estimate {estimate_total:.0f} um, routed {routed_total:.0f} um,"
              f" vias estimate {sum(net['estimate_vias'] for net in nets):.0f},"
              f" routed {sum(net['routed_vias'] for net in nets):.0f}")
        print(f"  {'layer':<6}{'est %':>7}{'routed %':>9}"
              f"{'R before':>10}{'R extr':>9}{'R cal':>9}{'C before':>10}{'C extr':>9}{'C cal':>9}   (ohm/um, fF/um)")
        for index, layer in enumerate(LAYERS):
            print(f"  {layer:<6}{100 * estimate_length[layer] / estimate_total:7.1f}"
                  f"{100 * routed_length[layer] / routed_total:9.1f}"
                  f"{1e3 * before_r[layer]:10.1f}{1e3 * r_routed[index]:9.1f}{1e3 * r_calibrated[index]:9.1f}"
                  f"{before_c[layer]:10.3f}{c_routed[index]:9.3f}{c_calibrated[index]:9.3f}")
        print(f"  via: extracted {1e3 * r_routed[-1]:.1f} ohm, estimate's via resistance scaled by {via_scale:.3f}")
        print(f"  totals matched by scaling C by {c_scale:.3f} and R by {r_scale:.3f}")

        for label, c_values, r_values, scale in (
                ("before", [before_c[layer] for layer in LAYERS], [before_r[layer] for layer in LAYERS], 1.0),
                ("calibrated", c_calibrated, r_calibrated, via_scale)):
            c_ratio = [sum(c * net["guide"][layer] for c, layer in zip(c_values, LAYERS)) / net["c_extracted"]
                       for net in nets]
            r_ratio = [(sum(r * net["guide"][layer] for r, layer in zip(r_values, LAYERS)) + scale * net["via_r"])
                       / net["r_extracted"] for net in nets]
            c_sum = sum(ratio * net["c_extracted"] for ratio, net in zip(c_ratio, nets))
            r_sum = sum(ratio * net["r_extracted"] for ratio, net in zip(r_ratio, nets))
            c_spread = spread(c_ratio)
            r_spread = spread(r_ratio)
            print(f"  {label}: estimate over extracted, C total {c_sum / sum(n['c_extracted'] for n in nets):.3f}"
                  f" median {c_spread['median']:.3f} (p10 {c_spread['p10']:.3f}, p90 {c_spread['p90']:.3f}),"
                  f" R total {r_sum / sum(n['r_extracted'] for n in nets):.3f}"
                  f" median {r_spread['median']:.3f} (p10 {r_spread['p10']:.3f}, p90 {r_spread['p90']:.3f})")

    if arguments.write:
        c_calibrated, r_calibrated, via_scale = results[arguments.nets]
        with open(arguments.write, "w") as handle:
            handle.write(f"# written by scripts/rc_fit.py (make rc-calibration), fitted on {arguments.nets} nets\n")
            handle.write(f"# from {arguments.source}\n")
            for index, layer in enumerate(LAYERS):
                handle.write(f"set_layer_rc -layer {layer} -resistance {r_calibrated[index]:.5e}"
                             f" -capacitance {c_calibrated[index]:.5e}\n")
            for via in VIAS:
                handle.write(f"set_layer_rc -via {via} -resistance {via_scale * before_via[via]:.4e}\n")
        print(f"\nwrote {arguments.write}")


if __name__ == "__main__":
    main()
