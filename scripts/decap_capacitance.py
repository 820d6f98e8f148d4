#!/usr/bin/env python3
# Decap cell capacitance by circuit simulation

import argparse
import csv
import glob
import gzip
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

CELLS = ("DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")
FREQUENCIES = (1e8, 1e9)
REPORTED_FREQUENCY = 1e9
EPSILON0 = 8.854e-12
OXIDE_RATIO_RANGE = (0.5, 3.0)
MINIMUM_RESISTANCE = 1e-3
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3, "meg": 1e6, "g": 1e9}
RESULT = re.compile(r"^RESULT (\w+) (\S+)\s*$")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class InputError(Exception):
    pass


def spice_number(text):
    match = re.fullmatch(r"([-+]?(?:\d+\.?\d*|\.\d+)(?:e[-+]?\d+)?)(meg|[fpnumkg])?[a-z]*", text.lower())
    if not match:
        raise InputError(f"cannot read number '{text}'")
    return float(match.group(1)) * SCALE.get(match.group(2), 1.0)


def require(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


def read_statements(path):
    """Lines of a SPICE file with continuations joined and comments dropped."""
    statements = []
    with open(require(path), errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("+"):
                if statements:
                    statements[-1] += " " + line[1:]
                continue
            if not line.strip() or line.lstrip().startswith("*"):
                continue
            statements.append(line)

    # drop the extractor's $X= $w= annotations
    return [re.sub(r"\s\$.*", "", statement).strip() for statement in statements]


def read_subcircuits(path):
    subcircuits = {}
    current = None
    for statement in read_statements(path):
        tokens = statement.split()
        keyword = tokens[0].lower()
        if keyword == ".subckt":
            current = tokens[1]
            subcircuits[current] = {"ports": tokens[2:], "body": []}
        elif keyword == ".ends":
            current = None
        elif current:
            subcircuits[current]["body"].append(tokens)
    if not subcircuits:
        raise InputError(f"{path}: no subcircuits")
    return subcircuits


def read_model_cards(path):
    cards = {}
    current = None
    for statement in read_statements(path):
        tokens = statement.split()
        if tokens[0].lower() == ".model":
            current = tokens[1]
            cards[current] = {}
            statement = " ".join(tokens[3:])
        if current:
            for name, value in re.findall(r"(\w+)\s*=\s*([-+0-9.eE]+)", statement):
                cards[current][name.lower()] = float(value)
    if not cards:
        raise InputError(f"{path}: no model cards")
    return cards


def cell_deck(subcircuits, cell, cards, card_name):
    """Subcircuit text of the cell and its parasitic blocks, and its transistors."""
    if cell not in subcircuits:
        raise InputError(f"cell {cell} not found in the netlist")
    lines, devices, done = [], [], set()

    def emit(name, top):
        done.add(name)
        body = []
        for tokens in subcircuits[name]["body"]:
            kind = tokens[0][0].lower()
            if kind == "x":
                called = tokens[-1]
                if called not in subcircuits:
                    raise InputError(f"{name} calls unknown subcircuit {called}")
                if called not in done:
                    emit(called, False)
                body.append(" ".join(tokens))
            elif kind == "m":
                if not top:
                    raise InputError(f"{cell}: transistor {tokens[0]} sits below the cell's top level")
                first_parameter = next(index for index, token in enumerate(tokens) if "=" in token)
                model = tokens[first_parameter - 1]
                nodes = tokens[1:first_parameter - 1]
                parameters = {}
                for token in tokens[first_parameter:]:
                    key, _, value = token.partition("=")
                    parameters[key.lower()] = value

                # The netlists name the model cards exactly as the kit's .pm files do
                # (nmos_rvt, pmos_lvt ...), so models are used as they are and an
                # unknown name stops the run instead of being mapped by guess.
                if model not in cards:
                    raise InputError(f"{cell}: model {model} of {tokens[0]} is not in {card_name}")

                # Rename M to N because ngspice binds OSDI models to N instances.
                # BSIM-CMG takes its width from nfin and rejects w, so w is dropped.
                kept = [f"{key}={value}" for key, value in parameters.items() if key != "w"]
                body.append(" ".join(["N" + tokens[0]] + nodes + [model] + kept))
                devices.append({"name": tokens[0], "nodes": nodes, "model": model,
                                "fins": spice_number(parameters.get("nfin", "1")),
                                "length": spice_number(parameters["l"])})
            elif kind == "r" and spice_number(tokens[3]) < MINIMUM_RESISTANCE:
                # The extractor writes shorts as 1e-5 ohm resistors, which stall the
                # DC solution, so they are raised to a value that is still negligible.
                body.append(" ".join(tokens[:3] + [f"{MINIMUM_RESISTANCE:g}"] + tokens[4:]))
            elif kind in "rc":
                body.append(" ".join(tokens))
            else:
                raise InputError(f"{name}: cannot handle '{' '.join(tokens)[:60]}'")
        lines.append(f".subckt {name} {' '.join(subcircuits[name]['ports'])}")
        lines.extend(body)
        lines.append(".ends")

    emit(cell, True)
    if not devices:
        raise InputError(f"{cell}: no transistors")
    return lines, subcircuits[cell]["ports"], devices


def read_corner(platform, threshold, corner):
    pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_SIMPLE_{threshold}_{corner}_nldm_*.lib*")
    paths = sorted(glob.glob(pattern))
    if not paths:
        raise InputError(f"missing file {pattern}")
    found = set()
    for path in paths:
        values = {}
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)", line)
                if match:
                    values[match.group(1)] = float(match.group(2))
                if len(values) == 2:
                    break
        if len(values) < 2:
            raise InputError(f"{path}: no nom_voltage or nom_temperature")
        found.add((values["voltage"], values["temperature"]))
    if len(found) != 1:
        raise InputError(f"{pattern}: libraries disagree on voltage and temperature {sorted(found)}")
    return found.pop()


def read_cell_size(path, cell):
    inside = False
    with open(require(path)) as handle:
        for line in handle:
            tokens = line.split()
            if tokens[:2] == ["MACRO", cell]:
                inside = True
            elif inside and tokens[:1] == ["SIZE"]:
                return float(tokens[1]), float(tokens[3])
            elif inside and tokens[:2] == ["END", cell]:
                break
    if not inside:
        raise InputError(f"{path}: no cell {cell}")
    raise InputError(f"{path}: no SIZE for {cell}")


def oxide_capacitance(devices, cards):
    """Gate-oxide capacitance of the channels, eps0 epsrox / eot over fins x (2 hfin + tfin) x (l + xl)."""
    total = 0.0
    for device in devices:
        card = cards[device["model"]]
        area = device["fins"] * (2 * card["hfin"] + card["tfin"]) * (device["length"] + card.get("xl", 0.0))
        total += EPSILON0 * card.get("epsrox", 3.9) / card["eot"] * area
    return total


def simulate(folder, osdi, model_path, cell_lines, cell, ports, devices, cards, voltage, temperature):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".spiceinit"), "w") as handle:
        handle.write(f"osdi {osdi}\n")

    # tie the rails to the supply
    rails = {"vdd": "vdd", "vss": "0"}
    if sorted(port.lower() for port in ports) != ["vdd", "vss"]:
        raise InputError(f"{cell}: ports {ports} are not VDD and VSS")
    connection = " ".join(rails[port.lower()] for port in ports)

    # The cross-coupled pair also has a weak state with both gates floating,
    # so the DC solution is steered to the on state and checked afterwards.
    nodesets, gates = [], []
    for device in devices:
        gate = device["nodes"][1]
        if gate.lower() in rails:
            continue
        high = cards[device["model"]]["type"] > 0
        nodesets.append(f"v(xdecap.{gate})={voltage if high else 0}")
        gates.append((gate, high))

    deck = [f"* {cell} at {voltage} V and {temperature} C",
            f'.include "{model_path}"',
            *cell_lines,
            f".temp {temperature}",
            f"Vsupply vdd 0 dc {voltage} ac 1",
            f"Xdecap {connection} {cell}"]
    if nodesets:
        deck.append(".nodeset " + " ".join(nodesets))
    deck += [".control", "op", "let leakage = -i(vsupply)", 'echo "RESULT leakage $&leakage"']
    for index, (gate, _) in enumerate(gates):
        deck += [f"let gate{index} = v(xdecap.{gate})", f'echo "RESULT gate{index} $&gate{index}"']
    for frequency in FREQUENCIES:
        deck += [f"ac lin 1 {frequency:g} {frequency:g}",
                 "let current = imag(-i(vsupply))",
                 f'echo "RESULT current{frequency:.0f} $&current"']
    deck += [".endc", ".end"]
    with open(os.path.join(folder, "deck.sp"), "w") as handle:
        handle.write("\n".join(deck) + "\n")

    # run ngspice in the deck's folder so it reads the .spiceinit
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    with open(os.path.join(folder, "ngspice.log"), "w") as log:
        process = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, stdout=log,
                                 stderr=subprocess.STDOUT, env=environment, timeout=120)
    results, ignored = {}, set()
    with open(os.path.join(folder, "ngspice.log"), errors="replace") as log:
        for line in log:
            ignored.update(re.findall(r"unrecognized parameter \((\w+)\)", line))
            match = RESULT.match(line)
            if match:
                try:
                    results[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise InputError(f"{folder}/ngspice.log: cannot read '{line.strip()}'")
                if not math.isfinite(results[match.group(1)]):
                    raise InputError(f"{folder}/ngspice.log: '{line.strip()}' is not a number")
    expected = ["leakage"] + [f"gate{index}" for index in range(len(gates))]
    expected += [f"current{frequency:.0f}" for frequency in FREQUENCIES]
    missing = [key for key in expected if key not in results]
    if process.returncode != 0 or missing:
        raise InputError(f"{folder}/ngspice.log: exit {process.returncode}, no result for {', '.join(missing) or '-'}")

    # check the pair settled in its on state
    for index, (gate, high) in enumerate(gates):
        level = results[f"gate{index}"] / voltage
        if (high and level < 0.9) or (not high and level > 0.1):
            raise InputError(f"{cell}: gate {gate} at {results[f'gate{index}']:.3f} V, decap not in its on state")

    capacitances = {frequency: results[f"current{frequency:.0f}"] / (2 * math.pi * frequency)
                    for frequency in FREQUENCIES}
    return capacitances, results["leakage"], ignored


def cell_names(requested, flavours):
    names = []
    for name in requested:
        if KIT_SUFFIX.search(name):
            names.append(name)
        else:
            names.extend(f"{name}_ASAP7_75t_{flavour}" for flavour in flavours)
    return names


def main():
    parser = argparse.ArgumentParser(description="Supply capacitance and leakage of the ASAP7 decap cells.")
    parser.add_argument("--cells", nargs="+", default=list(CELLS),
                        help="base names (DECAPx4) or full cell names (DECAPx4_ASAP7_75t_R)")
    parser.add_argument("--flavours", nargs="+", default=["R", "L"], choices=sorted(THRESHOLDS))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--netlist", default="pex", choices=("pex", "cdl"),
                        help="extracted netlist with parasitics (.sp) or schematic netlist (.cdl)")
    parser.add_argument("--tolerance", type=float, default=0.03,
                        help="largest relative difference between the two frequencies")
    parser.add_argument("--work", default=os.path.join(tempfile.gettempdir(), "decap_capacitance"))
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "doc", "decap_capacitance.csv"))
    arguments = parser.parse_args()

    # locate the kit
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    osdi = require(os.path.join(kit, "models", "osdi", "bsimcmg.osdi"))
    if not shutil.which("ngspice"):
        raise InputError("ngspice not found on PATH")
    cells = cell_names(arguments.cells, arguments.flavours)
    if not cells:
        raise InputError("no cells to simulate")
    print(f"decap_capacitance: {len(cells)} cells, corners {' '.join(arguments.corners)}, {arguments.netlist} netlist")

    # read the model cards and corner conditions
    cards, conditions = {}, {}
    for corner in arguments.corners:
        path = require(os.path.join(kit, "models", "ngspice", f"7nm_{corner}.pm"))
        cards[corner] = (path, read_model_cards(path))
        for flavour in sorted({KIT_SUFFIX.search(cell).group(1) for cell in cells}):
            conditions[flavour, corner] = read_corner(platform, THRESHOLDS[flavour], corner)
            voltage, temperature = conditions[flavour, corner]
            print(f"decap_capacitance: {THRESHOLDS[flavour]} {corner} at {voltage:.2f} V and {temperature:g} C")

    # simulate every cell at every corner
    netlists, rows, failures = {}, [], []
    ignored_parameters, used_models = set(), {corner: set() for corner in arguments.corners}
    for cell in cells:
        flavour = KIT_SUFFIX.search(cell).group(1)
        extension = "sp" if arguments.netlist == "pex" else "cdl"
        netlist = os.path.join(kit, "netlist", f"asap7sc7p5t_28_{flavour}.{extension}")
        if netlist not in netlists:
            print(f"decap_capacitance: reading {netlist}")
            netlists[netlist] = read_subcircuits(netlist)
        lefs = sorted(glob.glob(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_*.lef")))
        if len(lefs) != 1:
            raise InputError(f"expected one cell LEF for flavour {flavour}, found {len(lefs)}")
        width, height = read_cell_size(lefs[0], cell)
        area = width * height

        for corner in arguments.corners:
            model_path, corner_cards = cards[corner]
            voltage, temperature = conditions[flavour, corner]
            lines, ports, devices = cell_deck(netlists[netlist], cell, corner_cards, os.path.basename(model_path))
            folder = os.path.join(arguments.work, f"{cell}_{corner}")
            capacitances, leakage, ignored = simulate(folder, osdi, model_path, lines, cell, ports, devices,
                                                      corner_cards, voltage, temperature)
            ignored_parameters |= ignored
            used_models[corner] |= {device["model"] for device in devices}
            low, high = (capacitances[frequency] for frequency in FREQUENCIES)
            spread = abs(high - low) / max(abs(high), abs(low))
            capacitance = capacitances[REPORTED_FREQUENCY]
            oxide = oxide_capacitance(devices, corner_cards)
            ratio = capacitance / oxide
            print(f"decap_capacitance: {cell} {corner}: {1e15 * low:.4f} fF at 100 MHz, "
                  f"{1e15 * high:.4f} fF at 1 GHz, leakage {1e9 * leakage:.3g} nA")

            # judge frequency agreement and the oxide check
            if not capacitance > 0:
                failures.append(f"{cell} {corner} capacitance {capacitance:g} F")
            if spread > arguments.tolerance:
                failures.append(f"{cell} {corner} differs by {100 * spread:.2g}% between 100 MHz and 1 GHz")
            if not OXIDE_RATIO_RANGE[0] <= ratio <= OXIDE_RATIO_RANGE[1]:
                failures.append(f"{cell} {corner} is {ratio:.2f} times its gate-oxide capacitance")
            rows.append({"cell": cell, "corner": corner, "voltage": voltage, "temperature": temperature,
                         "capacitance": capacitance, "leakage": leakage, "area": area,
                         "spread": spread, "oxide": oxide, "ratio": ratio})

    if not rows:
        raise InputError("no results")

    # print the summary
    print(f"{'cell':22} {'corner':6} {'V':>5} {'T C':>5} {'C fF':>8} {'fF/um2':>7} {'leak nA':>9} "
          f"{'spread':>7} {'oxide fF':>9} {'C/oxide':>7}")
    for row in rows:
        print(f"{row['cell']:22} {row['corner']:6} {row['voltage']:5.2f} {row['temperature']:5g} "
              f"{1e15 * row['capacitance']:8.4f} {1e15 * row['capacitance'] / row['area']:7.3f} "
              f"{1e9 * row['leakage']:9.3g} {100 * row['spread']:6.2f}% {1e15 * row['oxide']:9.4f} "
              f"{row['ratio']:7.2f}")

    # show the oxide figures behind the check
    for corner in arguments.corners:
        path, corner_cards = cards[corner]
        figures = set()
        for model in sorted(used_models[corner]):
            card = corner_cards[model]
            figures.add((card["eot"], card.get("epsrox", 3.9), card["hfin"], card["tfin"], card.get("xl", 0.0)))
        for eot, epsrox, hfin, tfin, extension in sorted(figures):
            print(f"decap_capacitance: {os.path.basename(path)} {' '.join(sorted(used_models[corner]))}: "
                  f"eot {1e9 * eot:.2f} nm, epsrox {epsrox:g}, Cox {EPSILON0 * epsrox / eot * 1e3:.1f} fF/um2, "
                  f"hfin {1e9 * hfin:g} nm, tfin {1e9 * tfin:g} nm, xl {1e9 * extension:g} nm")
    if ignored_parameters:
        print(f"decap_capacitance: ngspice ignored model card parameters {' '.join(sorted(ignored_parameters))}")

    if failures:
        for failure in failures:
            print(f"decap_capacitance: {failure}")
        print(f"decap_capacitance: FAIL {len(failures)} failed checks, {arguments.out} not written")
        return 1

    # write the table, leakage to three digits because the DC solution
    # resolves the supply current only to about 0.2 pA
    output = os.path.abspath(arguments.out)
    shown = os.path.relpath(output, REPOSITORY) if output.startswith(REPOSITORY + os.sep) else arguments.out
    command = ["scripts/decap_capacitance.py", "--netlist", arguments.netlist, "--cells", *arguments.cells,
               "--flavours", *arguments.flavours, "--corners", *arguments.corners, "--out", shown]
    conditions_text = []
    for corner in arguments.corners:
        found = {key[0]: value for key, value in conditions.items() if key[1] == corner}
        if len(set(found.values())) == 1:
            found = {"": next(iter(found.values()))}
        conditions_text += [f"{THRESHOLDS.get(flavour, '')} {corner} {voltage:.2f} V {temperature:g} C".strip()
                            for flavour, (voltage, temperature) in sorted(found.items())]
    os.makedirs(os.path.dirname(output), exist_ok=True)
    with open(output, "w", newline="") as handle:
        handle.write(f"# generated by {' '.join(command)}\n")
        handle.write(f"# capacitance between VDD and VSS at {REPORTED_FREQUENCY / 1e9:g} GHz, supply and temperature "
                     f"from the liberty nom_voltage and nom_temperature ({', '.join(conditions_text)})\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["cell", "corner", "voltage_v", "capacitance_ff", "leakage_na", "area_um2",
                         "capacitance_ff_per_um2"])
        for row in rows:
            writer.writerow([row["cell"], row["corner"], f"{row['voltage']:.2f}",
                             f"{1e15 * row['capacitance']:.4f}", f"{1e9 * row['leakage']:.3g}",
                             f"{row['area']:.5f}", f"{1e15 * row['capacitance'] / row['area']:.3f}"])
    print(f"decap_capacitance: wrote {len(rows)} rows to {arguments.out}")
    print(f"decap_capacitance: PASS {len(rows)} cell corners, frequencies within {100 * arguments.tolerance:g}%, "
          f"C/oxide within {OXIDE_RATIO_RANGE[0]:g} to {OXIDE_RATIO_RANGE[1]:g}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, InputError, subprocess.SubprocessError) as error:
        print(f"decap_capacitance: FAIL {error}")
        sys.exit(1)
