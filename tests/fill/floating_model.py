# ===========================================================================
# floating_model.py : floating fill's bound on cases worked by hand
# ===========================================================================

import argparse
import os
import subprocess
import sys
import tempfile
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
PARASITICS = os.path.join(HERE, "..", "..", "scripts", "fill_parasitics.py")

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

# Two nets A and B and one floating shape F, in fF. With F in place:
# a, b (each net to ground), ab (A to B), af, bf (each net to F) and f
# (F to ground). Without F: a, b and ab. In "beside" F lies between the
# two wires. In "screened" it lies under an edge of A, which it screens
# from the substrate, and close to a wide B.
CASES = {
    "beside": {
        "filled": {"a": "1.00", "b": "1.00", "ab": "0.30", "af": "0.20", "bf": "0.60", "f": "0.20"},
        "unfilled": {"a": "1.00", "b": "1.00", "ab": "0.32"},
    },
    "screened": {
        "filled": {"a": "0.90", "b": "1.00", "ab": "0.20", "af": "0.20", "bf": "1.50", "f": "0.30"},
        "unfilled": {"a": "1.00", "b": "1.00", "ab": "0.20"},
    },
}

SWITCHING = {"held": 0, "same": 1, "opposite": -1}

# Worked by hand for a Miller factor of 2, in the order held, same,
# opposite, where the neighbour is held, switches the same way or
# switches the opposite way.
HAND = {
    ("beside", "A"): {
        "unfilled": ("1.32", "1.00", "1.64"), "floating": ("1.46", "1.04", "1.88"),
        "bound": ("1.70", "1.40", "2.00"), "rule": ("1.72", "1.40", "2.04"),
    },
    ("beside", "B"): {
        "unfilled": ("1.32", "1.00", "1.64"), "floating": ("1.54", "1.12", "1.96"),
        "bound": ("2.50", "2.20", "2.80"), "rule": ("2.52", "2.20", "2.84"),
    },
    ("screened", "A"): {
        "unfilled": ("1.20", "1.00", "1.40"), "floating": ("1.28", "0.93", "1.63"),
        "bound": ("1.50", "1.30", "1.70"), "rule": ("1.40", "1.20", "1.60"),
    },
    ("screened", "B"): {
        "unfilled": ("1.20", "1.00", "1.40"), "floating": ("1.575", "1.225", "1.925"),
        "bound": ("4.20", "4.00", "4.40"), "rule": ("4.20", "4.00", "4.40"),
    },
}

# The rule from two extractions cannot see what grounded fill screens, so
# it may fall short where the fill screens a net from the substrate. The
# one shortfall worked by hand, in fF.
SHORT = {("screened", "A", "opposite"): "0.03"}


def failed(message):
    print(f"FAIL floating model: {message}")
    sys.exit(2)


# ---------------------------------------------------------------------------
# Charge equations
# ---------------------------------------------------------------------------

def nets(case):
    filled = {key: Fraction(value) for key, value in CASES[case]["filled"].items()}
    unfilled = {key: Fraction(value) for key, value in CASES[case]["unfilled"].items()}
    # B's view is A's with the two nets swapped
    swapped = {"a": filled["b"], "b": filled["a"], "ab": filled["ab"],
               "af": filled["bf"], "bf": filled["af"], "f": filled["f"]}
    return {
        "A": (filled, unfilled["a"], unfilled["ab"]),
        "B": (swapped, unfilled["b"], unfilled["ab"]),
    }


def floating(caps, neighbour):
    # The net moves by 1 and its neighbour by `neighbour`. F holds its
    # charge, so af (1 - v) + bf (neighbour - v) - f v = 0 sets its
    # potential v, and the net's charge is its effective capacitance.
    potential = (caps["af"] + neighbour * caps["bf"]) / (caps["af"] + caps["bf"] + caps["f"])
    return caps["a"] + caps["ab"] * (1 - neighbour) + caps["af"] * (1 - potential)


def unfilled_view(ground, coupling, neighbour):
    return ground + coupling * (1 - neighbour)


def bound_capacitors(caps, miller):
    # other capacitors as extracted with the fill grounded, the capacitance
    # to the fill counted `miller` times
    return caps["a"] + miller * caps["af"], caps["ab"]


def rule_capacitors(caps, ground, coupling, miller):
    # fill_parasitics.py's rule on the two extractions
    grounded = caps["a"] + caps["af"]
    return (ground + miller * max(Fraction(0), grounded - ground),
            coupling + miller * max(Fraction(0), caps["ab"] - coupling))


def consistent(case):
    # In a layout, a grounded shape raises no capacitance between two other
    # conductors and a floating one raises the capacitance matrix.
    filled = {key: Fraction(value) for key, value in CASES[case]["filled"].items()}
    unfilled = {key: Fraction(value) for key, value in CASES[case]["unfilled"].items()}
    if any(filled[key] > unfilled[key] for key in ("a", "b", "ab")):
        return "a grounded shape raises a capacitance between two other conductors"
    if filled["a"] + filled["af"] < unfilled["a"] or filled["b"] + filled["bf"] < unfilled["b"]:
        return "grounded fill lowers a net's capacitance to ground"
    total = filled["af"] + filled["bf"] + filled["f"]
    coupling = filled["ab"] + filled["af"] * filled["bf"] / total
    first = filled["a"] + filled["af"] * filled["f"] / total + coupling - unfilled["a"] - unfilled["ab"]
    second = filled["b"] + filled["bf"] * filled["f"] / total + coupling - unfilled["b"] - unfilled["ab"]
    mixed = unfilled["ab"] - coupling
    if first < 0 or second < 0 or first * second < mixed * mixed:
        return "the floating shape lowers the capacitance matrix"
    return None


# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "floating_{case}"
*DATE "{variant}"
*VENDOR "tests"
*PROGRAM "floating_model.py"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""

NET = """*D_NET {net} {total}
*CONN
*I driver_{net}:Y O
*I load_{net}:A I
*CAP
1 {net}:1 {ground}
2 {net}:1 {other}:1 {coupling}
*RES
1 driver_{net}:Y {net}:1 {first}
2 {net}:1 load_{net}:A {second}
*END

"""

# Each extraction gives a few percent more resistance on one of the two
# resistors, and the bound keeps the larger.
RESISTORS = {"unfilled": ("10.0", "20.6"), "grounded": ("10.3", "20.0")}


def write_parasitics(folder, case):
    paths = {}
    filled = {key: Fraction(value) for key, value in CASES[case]["filled"].items()}
    unfilled = {key: Fraction(value) for key, value in CASES[case]["unfilled"].items()}
    for variant in ("unfilled", "grounded"):
        if variant == "unfilled":
            grounds = {"A": unfilled["a"], "B": unfilled["b"]}
            coupling = unfilled["ab"]
        else:
            grounds = {"A": filled["a"] + filled["af"], "B": filled["b"] + filled["bf"]}
            coupling = filled["ab"]
        text = HEADER.format(case=case, variant=variant)
        for net, other in (("A", "B"), ("B", "A")):
            first, second = RESISTORS[variant]
            text += NET.format(net=net, other=other, total=float(grounds[net] + coupling),
                               ground=float(grounds[net]), coupling=float(coupling),
                               first=first, second=second)
        paths[variant] = os.path.join(folder, f"{case}_{variant}.spef")
        with open(paths[variant], "w") as stream:
            stream.write(text)
    return paths


def read_bound(path):
    # net -> total, ground, coupling, resistors
    result = {}
    net = None
    part = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if line.startswith("*D_NET"):
                net = fields[1]
                result[net] = [float(fields[2]), 0.0, 0.0, []]
            elif line.startswith(("*CONN", "*CAP", "*RES")):
                part = line.strip()
            elif line.startswith("*END"):
                net = None
                part = None
            elif net is None or not fields:
                continue
            elif part == "*CAP" and len(fields) == 3:
                result[net][1] += float(fields[2])
            elif part == "*CAP" and len(fields) == 4:
                result[net][2] += float(fields[3])
            elif part == "*RES" and len(fields) == 4:
                result[net][3].append(fields[3])
            elif part != "*CONN":
                failed(f"{path}: unparsed '{line.strip()}'")
    if sorted(result) != ["A", "B"]:
        failed(f"{path} holds the nets {sorted(result)}, not A and B")
    return result


def run_parasitics(folder, case, miller):
    paths = write_parasitics(folder, case)
    output = os.path.join(folder, f"{case}_bound.spef")
    command = [sys.executable, PARASITICS, "--unfilled", paths["unfilled"], "--grounded", paths["grounded"],
               "--output", output, "--miller", f"{miller}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        failed(f"the bound of {case} did not run: {(result.stdout + result.stderr).strip()}")
    return read_bound(output)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def close(first, second):
    return abs(float(first) - float(second)) < 1e-6


def main():
    parser = argparse.ArgumentParser(description="Floating fill's bound on cases worked by hand.")
    parser.add_argument("--miller", type=Fraction, default=Fraction(2))
    parser.add_argument("--keep", help="folder for the parasitics, kept after the run")
    arguments = parser.parse_args()
    miller = arguments.miller
    folder = arguments.keep or tempfile.mkdtemp(prefix="floating_model_")
    os.makedirs(folder, exist_ok=True)

    # physical cases and hand figures
    if not os.path.isfile(PARASITICS):
        failed(f"{os.path.normpath(PARASITICS)} is missing")
    for case in CASES:
        problem = consistent(case)
        if problem:
            failed(f"case {case} is not one that a layout can give, {problem}")
    by_hand = miller == 2
    if not by_hand:
        print(f"note: the bound and the rule are not compared by hand at Miller factor {miller}")

    faults = []
    print(f"{'case':10} {'net':4} {'neighbour':10} {'unfilled':>9} {'floating':>9} {'bound':>9} {'rule':>9}")
    for case in CASES:
        bound_spef = run_parasitics(folder, case, float(miller))
        for net, (caps, ground, coupling) in nets(case).items():
            bound_ground, bound_coupling = bound_capacitors(caps, miller)
            rule_ground, rule_coupling = rule_capacitors(caps, ground, coupling, miller)

            # the script's capacitors and resistors against the rule
            total, script_ground, script_coupling, resistors = bound_spef[net]
            if not (close(script_ground, rule_ground) and close(script_coupling, rule_coupling)
                    and close(total, rule_ground + rule_coupling)):
                faults.append(f"{case} {net}: the script gives {script_ground:.4f} to ground and "
                              f"{script_coupling:.4f} coupling, the rule {float(rule_ground):.4f} and "
                              f"{float(rule_coupling):.4f}")
            largest = [max(pair, key=float) for pair in zip(*RESISTORS.values())]
            if [float(value) for value in resistors] != [float(value) for value in largest]:
                faults.append(f"{case} {net}: resistors {resistors}, not the larger {largest}")

            for index, (name, neighbour) in enumerate(SWITCHING.items()):
                figures = {
                    "unfilled": unfilled_view(ground, coupling, neighbour),
                    "floating": floating(caps, neighbour),
                    "bound": unfilled_view(bound_ground, bound_coupling, neighbour),
                    "rule": unfilled_view(Fraction(script_ground), Fraction(script_coupling), neighbour),
                }
                print(f"{case:10} {net:4} {name:10} " + " ".join(f"{float(value):9.3f}" for value in figures.values()))

                # hand figures
                for kind, value in figures.items():
                    if kind in ("bound", "rule") and not by_hand:
                        continue
                    hand = Fraction(HAND[(case, net)][kind][index])
                    if not close(value, hand):
                        faults.append(f"{case} {net}, neighbour {name}: {kind} {float(value):.4f} fF, "
                                      f"by hand {float(hand):.4f} fF")

                # setup
                exact = figures["floating"]
                if figures["bound"] < exact:
                    faults.append(f"{case} {net}, neighbour {name}: the bound {float(figures['bound']):.3f} fF "
                                  f"is under the floating {float(exact):.3f} fF at Miller factor {miller}")
                short = SHORT.get((case, net, name))
                if short is None and figures["rule"] < exact - Fraction(1, 10**6):
                    faults.append(f"{case} {net}, neighbour {name}: the rule {float(figures['rule']):.3f} fF "
                                  f"is under the floating {float(exact):.3f} fF at Miller factor {miller}")
                elif short is not None:
                    screened = ground - caps["a"]
                    missing = exact - figures["rule"]
                    if not close(missing, Fraction(short)) or missing > screened:
                        faults.append(f"{case} {net}, neighbour {name}: the rule falls {float(missing):.3f} fF "
                                      f"short, by hand {short} fF, at most the {float(screened):.3f} fF screened")
                    else:
                        print(f"note: {case} {net}, neighbour {name}: the rule falls {float(missing):.3f} fF short "
                              f"of the floating {float(exact):.3f} fF, within the {float(screened):.3f} fF "
                              f"that the fill screens")

                # hold, with the neighbour held as the timer takes it
                if neighbour == 0 and figures["unfilled"] > exact:
                    faults.append(f"{case} {net}: unfilled {float(figures['unfilled']):.3f} fF over the "
                                  f"floating {float(exact):.3f} fF with the neighbour held")
                elif neighbour == 1 and figures["unfilled"] > exact:
                    print(f"note: {case} {net}, neighbour same: the floating {float(exact):.3f} fF is under the "
                          f"unfilled {float(figures['unfilled']):.3f} fF, a case that the timer leaves out "
                          f"with or without fill, because it holds every neighbour")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"floating model: FAIL, {len(faults)} faults")
        return 1
    print(f"floating model: PASS, {len(CASES)} cases at Miller factor {miller}, "
          f"the rule short as worked by hand in {len(SHORT)} place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
