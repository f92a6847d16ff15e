"""Capacitance of the nets on the upper layers by length and by vias.

usage: rc_breakdown.py UNITS LABEL WIRE_LENGTHS SPEF [LABEL WIRE_LENGTHS SPEF ...]

UNITS is a table of unit values as rc_units.tcl writes it. Each layout is
given by a label, its routed wire (wire_lengths.tcl) and its extraction.
Nets are judged as in rc_correlation.tcl. For each layout and each of M5 to
M7 the nets are binned by routed length and by the vias of the stack above
M4, with the median extracted capacitance per um and the median ratio of
the unit estimate to extraction. A least-squares fit of extracted
capacitance to wire length on each layer and vias on each cut layer then
splits every net's capacitance into a wire and a via part.
"""

import sys

import numpy

SIGNAL = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
UPPER = ["M5", "M6", "M7"]
LENGTH_BINS = [(5, 10), (10, 20), (20, 40), (40, 80), (80, 1e9)]
VIA_BINS = [(0, 2), (3, 4), (5, 8), (9, 1e9)]


def fail(message):
    print(f"rc_breakdown: FAIL {message}")
    sys.exit(1)


def read_units(path):
    units = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n") != "layer\tkind\tohms\tfemtofarads":
            fail(f"{path} is not a table of unit values")
        for line in handle:
            layer, kind, ohms, femtofarads = line.rstrip("\n").split("\t")
            units[layer] = float(femtofarads)
    for layer in SIGNAL:
        if layer not in units:
            fail(f"no unit value for {layer} in {path}")
    return units


def read_lengths(path):
    nets = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in SIGNAL + CUTS:
            if column not in header:
                fail(f"no column {column} in {path}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"line of {path} not read: {line.strip()}")
            entry = dict(zip(header, fields))
            if entry["kind"] != "signal" or entry["rule"] != "-":
                continue
            pins = int(entry["pins"])
            if pins < 2 or pins > 64:
                continue
            lengths = {layer: float(entry[layer]) for layer in SIGNAL}
            total = sum(lengths.values())
            if total < 5.0:
                continue
            vias = {cut: float(entry[cut]) for cut in CUTS}
            main = max(SIGNAL, key=lambda layer: lengths[layer])
            nets[entry["net"]] = (main, total, lengths, vias)
    if not nets:
        fail(f"no judged net in {path}")
    return nets


# total capacitance of every net in fF
def read_spef(path):
    totals = {}
    names = {}
    scale = None
    in_names = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_names = True
            elif in_names and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
                    continue
                in_names = False
            if line.startswith("*D_NET"):
                in_names = False
                _, key, value = line.split()[:3]
                totals[names.get(key, key).replace("\\", "")] = float(value)
    if scale is None or not totals:
        fail(f"no unit or no net in {path}")
    return {name: value * scale for name, value in totals.items()}


def median(values):
    return float(numpy.median(values)) if values else float("nan")


def main(argv):
    if len(argv) < 4 or (len(argv) - 1) % 3:
        fail("usage: rc_breakdown.py UNITS LABEL WIRE_LENGTHS SPEF [LABEL WIRE_LENGTHS SPEF ...]")
    units = read_units(argv[0])
    layouts = []
    for index in range(1, len(argv), 3):
        label, lengths_path, spef_path = argv[index:index + 3]
        nets = read_lengths(lengths_path)
        extracted = read_spef(spef_path)
        rows = []
        for name, (main_layer, total, lengths, vias) in nets.items():
            if name not in extracted or extracted[name] <= 0.0:
                continue
            estimate = sum(units[layer] * lengths[layer] for layer in SIGNAL)
            upper_vias = vias["V4"] + vias["V5"] + vias["V6"]
            rows.append((main_layer, total, lengths, vias, extracted[name], estimate, upper_vias))
        if len(rows) < 0.9 * len(nets):
            fail(f"{label}: only {len(rows)} of {len(nets)} judged nets have an extracted value")
        layouts.append((label, rows))

    print("rc_breakdown: capacitance by length bin, median fF/um extracted and ratio to the unit estimate")
    print(f"{'layout':<8} {'layer':<5} {'nets':>5} {'ratio':>6}  " +
          "  ".join(f"{'%g-%s um' % (low, 'up' if high > 1e8 else '%g' % high):>22}" for low, high in LENGTH_BINS))
    for label, rows in layouts:
        for layer in UPPER:
            on_layer = [row for row in rows if row[0] == layer]
            cells = []
            for low, high in LENGTH_BINS:
                binned = [row for row in on_layer if low <= row[1] < high]
                share = 100.0 * len(binned) / max(len(on_layer), 1)
                per_um = median([row[4] / row[1] for row in binned])
                ratio = median([row[5] / row[4] for row in binned])
                cells.append(f"{share:4.0f}% {per_um:6.3f} {ratio:6.3f}")
            overall = median([row[5] / row[4] for row in on_layer])
            print(f"{label:<8} {layer:<5} {len(on_layer):>5} {overall:6.3f}  " + "  ".join(f"{cell:>22}" for cell in cells))

    print("rc_breakdown: capacitance by vias on V4 to V6, share of nets, median fF/um extracted and ratio")
    print(f"{'layout':<8} {'layer':<5} " + "  ".join(f"{'%g-%s vias' % (low, 'up' if high > 1e8 else '%g' % high):>22}" for low, high in VIA_BINS))
    for label, rows in layouts:
        for layer in UPPER:
            on_layer = [row for row in rows if row[0] == layer]
            cells = []
            for low, high in VIA_BINS:
                binned = [row for row in on_layer if low <= row[6] <= high]
                share = 100.0 * len(binned) / max(len(on_layer), 1)
                per_um = median([row[4] / row[1] for row in binned])
                ratio = median([row[5] / row[4] for row in binned])
                cells.append(f"{share:4.0f}% {per_um:6.3f} {ratio:6.3f}")
            print(f"{label:<8} {layer:<5} " + "  ".join(f"{cell:>22}" for cell in cells))

    # wire and via parts, by least squares over every judged net of a layout
    print("rc_breakdown: least-squares split, fF/um a layer and fF a via")
    print(f"{'layout':<8} " + " ".join(f"{column:>7}" for column in SIGNAL + CUTS) +
          "  " + " ".join(f"{'via ' + layer:>8}" for layer in UPPER) + "   rms")
    for label, rows in layouts:
        matrix = numpy.array([[row[2][layer] for layer in SIGNAL] + [row[3][cut] for cut in CUTS] for row in rows])
        target = numpy.array([row[4] for row in rows])
        solution, _, _, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
        residual = matrix @ solution - target
        rms = float(numpy.sqrt(numpy.mean((residual / target) ** 2)))
        via_values = solution[len(SIGNAL):]
        shares = []
        for layer in UPPER:
            parts = []
            for row in rows:
                if row[0] != layer:
                    continue
                via_part = sum(value * row[3][cut] for value, cut in zip(via_values, CUTS))
                parts.append(via_part / row[4])
            shares.append(f"{100.0 * median(parts):7.1f}%")
        print(f"{label:<8} " + " ".join(f"{value:7.4f}" for value in solution) + "  " + " ".join(f"{share:>8}" for share in shares) +
              f"  {100.0 * rms:4.1f}%")
    print(f"rc_breakdown: REPORT {len(layouts)} layouts")


if __name__ == "__main__":
    main(sys.argv[1:])
