#!/usr/bin/env python3
# ===========================================================================
# field_coupling.py : coupling of a partition wire to a TopMetal1 plane
# ===========================================================================
"""Writes the table of the corridor coupling bound.

For each routing layer below TopMetal1 and each wire width of the table,
the capacitance per um between one long wire of that layer and a
TopMetal1 plane over it is found by solving Laplace's equation on the
cross-section, with the substrate as the only other conductor and the
permittivities of the kit's interconnect stack (read from its ITF file).

The figure bounds the coupling of any wire of that width to any set of
TopMetal1 wires above it: the set lies inside the plane, and widening a
conductor can only raise its coupling to another, while every conductor
that the cross-section leaves out (the partition's other wires, cells,
straps) can only lower it, by the maximum principle.

The cross-section is solved on two grids (h and h/2) and the figure
written is the finer one plus their difference, which holds where the
error falls at least linearly with the step, as it does here (ratio
about 2.3 on Metal4).

Usage: field_coupling.py --itf KIT.itf --out TABLE [--jobs N]
"""

import argparse
import multiprocessing
import os
import sys
import time

import numpy as np

EPSILON_0 = 8.854e-3  # fF/um

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PLANE = "TopMetal1"
WIDTHS = [0.16, 0.20, 0.30, 0.40, 0.60, 1.00, 1.64, 2.00]
STEP = 0.02           # um, coarse grid; the fine grid halves it
END_LAYERS = ["Metal2", "Metal3", "Metal4"]
END_LENGTHS = (4.0, 8.0)   # um, wire segments of the end estimate
END_STEP = 0.05       # um, grid of the end estimate
HALF_WIDTH = 10.0     # um of cross-section on each side of the wire
TOLERANCE = 1e-9      # relative residual of the conjugate gradients
MOST_ITERATIONS = 40000


def fail(message):
    print(f"FAIL field coupling: {message}")
    sys.exit(1)


def read_stack(path):
    """Heights and permittivities from an ITF file, bottom up.

    The file lists its layers from the top down. A conductor stands at the
    bottom of the dielectric listed just above it, so its top lies that
    dielectric's thickness less its own below the next conductor up.
    """
    entries = []
    path = os.path.expandvars(path)
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        for line in stream:
            words = line.split("$")[0].replace("{", " ").replace("}", " ").split()
            if len(words) < 2 or words[0] not in ("DIELECTRIC", "CONDUCTOR"):
                continue
            fields = dict(word.split("=", 1) for word in words[2:] if "=" in word)
            if "THICKNESS" not in fields:
                fail(f"{path}: {words[1]} has no THICKNESS")
            entries.append((words[0], words[1], float(fields["THICKNESS"]),
                            float(fields["ER"]) if "ER" in fields else None))
    if not entries:
        fail(f"{path}: no DIELECTRIC or CONDUCTOR line")

    # Bottom up, each dielectric lies on the one before it, and each
    # conductor on the top of the dielectrics below it.
    dielectrics = []
    conductors = {}
    height = 0.0
    for kind, name, thickness, permittivity in reversed(entries):
        if kind == "DIELECTRIC":
            if permittivity is None:
                fail(f"{path}: dielectric {name} has no ER")
            dielectrics.append((height, height + thickness, permittivity))
            height += thickness
        else:
            conductors[name] = (height, thickness)
    for layer in LAYERS + [PLANE]:
        if layer not in conductors:
            fail(f"{path}: no conductor {layer}")
    return dielectrics, conductors


def permittivity_at(dielectrics, heights):
    values = np.full(heights.shape, np.nan)
    for bottom, top, permittivity in dielectrics:
        inside = (heights >= bottom) & (heights < top)
        values[inside] = permittivity
    if np.isnan(values).any():
        fail("the stack leaves a height without a dielectric")
    return values


def solve(dielectrics, plane_bottom, bottom, thickness, width, step):
    """Charge on the plane, fF per um, with the wire at 1 V and the plane
    and substrate at 0 V. The plane is the top edge of the cross-section
    and the substrate its bottom edge; the sides are far enough for their
    mirror condition to hold."""
    rows = int(round(plane_bottom / step)) + 1
    dz = plane_bottom / (rows - 1)
    columns = int(round(2 * HALF_WIDTH / step)) + 1
    dx = 2 * HALF_WIDTH / (columns - 1)
    x = -HALF_WIDTH + dx * np.arange(columns)
    z = dz * np.arange(rows)

    wire = ((np.abs(x)[:, None] <= width / 2 + 1e-9)
            & (z[None, :] >= bottom - 1e-9) & (z[None, :] <= bottom + thickness + 1e-9))
    if wire.sum() == 0:
        fail(f"a {width} um wire falls between the grid's nodes")
    fixed = wire.copy()
    fixed[:, 0] = True
    fixed[:, -1] = True
    free = ~fixed
    potential = wire.astype(float)

    across = permittivity_at(dielectrics, z) * dz / dx          # faces between columns
    upward = permittivity_at(dielectrics, z[:-1] + dz / 2) * dx / dz  # faces between rows

    def outflow(u):
        flow = np.zeros_like(u)
        step_x = (u[1:, :] - u[:-1, :]) * across[None, :]
        flow[:-1, :] -= step_x
        flow[1:, :] += step_x
        step_z = (u[:, 1:] - u[:, :-1]) * upward[None, :]
        flow[:, :-1] -= step_z
        flow[:, 1:] += step_z
        return flow

    def apply(u):
        flow = outflow(u * free)
        flow[fixed] = 0.0
        return flow

    diagonal = np.zeros_like(potential)
    diagonal[:-1, :] += across[None, :]
    diagonal[1:, :] += across[None, :]
    diagonal[:, :-1] += upward[None, :]
    diagonal[:, 1:] += upward[None, :]
    inverse = np.where(free, 1.0 / diagonal, 0.0)

    right = -outflow(potential)
    right[fixed] = 0.0
    solution = np.zeros_like(potential)
    residual = right.copy()
    direction = inverse * residual
    product = (residual * direction).sum()
    limit = TOLERANCE * TOLERANCE * (right * right).sum()
    for iteration in range(MOST_ITERATIONS):
        image = apply(direction)
        length = product / (direction * image).sum()
        solution += length * direction
        residual -= length * image
        if (residual * residual).sum() < limit:
            break
        preconditioned = inverse * residual
        next_product = (residual * preconditioned).sum()
        direction = preconditioned + (next_product / product) * direction
        product = next_product
    else:
        fail(f"no convergence in {MOST_ITERATIONS} iterations ({width} um wire at {bottom} um)")

    flow = outflow(potential + solution * free)
    plane = -flow[:, -1].sum() * EPSILON_0
    wire_charge = flow[wire].sum() * EPSILON_0
    return plane, wire_charge, iteration + 1


def solve_ends(dielectrics, plane_bottom, bottom, thickness, width, length, step):
    """Charge on the plane, fF, for a wire segment of the given length under
    it, in three dimensions on a coarse grid. Two lengths give the charge
    per um and, from what is left, the share of the segment's two ends."""
    rows = int(round(plane_bottom / step)) + 1
    dz = plane_bottom / (rows - 1)
    span_x = length + 8.0
    span_y = 6.0
    nx = int(round(span_x / step)) + 1
    ny = int(round(span_y / step)) + 1
    x = -span_x / 2 + step * np.arange(nx)
    y = -span_y / 2 + step * np.arange(ny)
    z = dz * np.arange(rows)
    wire = ((np.abs(x)[:, None, None] <= length / 2 + 1e-9) & (np.abs(y)[None, :, None] <= width / 2 + 1e-9)
            & (z[None, None, :] >= bottom - 1e-9) & (z[None, None, :] <= bottom + thickness + 1e-9))
    fixed = wire.copy()
    fixed[:, :, 0] = True
    fixed[:, :, -1] = True
    free = ~fixed
    potential = wire.astype(float)
    sideways = permittivity_at(dielectrics, z) * dz            # face area step*dz over step
    upward = permittivity_at(dielectrics, z[:-1] + dz / 2) * step * step / dz

    def outflow(u):
        flow = np.zeros_like(u)
        d = (u[1:] - u[:-1]) * sideways
        flow[:-1] -= d
        flow[1:] += d
        d = (u[:, 1:] - u[:, :-1]) * sideways
        flow[:, :-1] -= d
        flow[:, 1:] += d
        d = (u[:, :, 1:] - u[:, :, :-1]) * upward
        flow[:, :, :-1] -= d
        flow[:, :, 1:] += d
        return flow

    right = -outflow(potential)
    right[fixed] = 0.0
    solution = np.zeros_like(potential)
    residual = right.copy()
    direction = residual.copy()
    product = (residual * residual).sum()
    limit = 1e-16 * product
    for iteration in range(MOST_ITERATIONS):
        image = outflow(direction * free)
        image[fixed] = 0.0
        size = product / (direction * image).sum()
        solution += size * direction
        residual -= size * image
        next_product = (residual * residual).sum()
        if next_product < limit:
            break
        direction = residual + (next_product / product) * direction
        product = next_product
    else:
        fail(f"no convergence in three dimensions ({length} um wire at {bottom} um)")
    flow = outflow(potential + solution * free)
    return -flow[:, :, -1].sum() * EPSILON_0


def end_case(arguments):
    dielectrics, plane_bottom, layer, bottom, thickness = arguments
    short = solve_ends(dielectrics, plane_bottom, bottom, thickness, 0.2, END_LENGTHS[0], END_STEP)
    long = solve_ends(dielectrics, plane_bottom, bottom, thickness, 0.2, END_LENGTHS[1], END_STEP)
    per_um = (long - short) / (END_LENGTHS[1] - END_LENGTHS[0])
    ends = short - per_um * END_LENGTHS[0]
    if per_um <= 0.0 or ends <= 0.0:
        fail(f"{layer}: three-dimensional figures {short:.5f} and {long:.5f} fF give no end share")
    return layer, per_um, ends / 2 / per_um


def case(arguments):
    dielectrics, plane_bottom, layer, bottom, thickness, width = arguments
    started = time.time()
    coarse, _, coarse_steps = solve(dielectrics, plane_bottom, bottom, thickness, width, STEP)
    fine, total, fine_steps = solve(dielectrics, plane_bottom, bottom, thickness, width, STEP / 2)
    return layer, width, coarse, fine, total, coarse_steps + fine_steps, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--itf", required=True, help="the kit's interconnect stack (ITF)")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--jobs", type=int, default=8, help="processes, default 8")
    parser.add_argument("--widths", type=float, nargs="*", default=WIDTHS, help=argparse.SUPPRESS)
    options = parser.parse_args()

    dielectrics, conductors = read_stack(options.itf)
    plane_bottom = conductors[PLANE][0]
    cases = []
    for layer in LAYERS:
        bottom, thickness = conductors[layer]
        if bottom + thickness >= plane_bottom:
            fail(f"{layer} does not lie below {PLANE}")
        for width in options.widths:
            cases.append((dielectrics, plane_bottom, layer, bottom, thickness, width))

    end_cases = [(dielectrics, plane_bottom, layer) + conductors[layer] for layer in END_LAYERS]
    with multiprocessing.Pool(options.jobs) as pool:
        pending_ends = pool.map_async(end_case, end_cases)
        results = pool.map(case, cases)
        ends = pending_ends.get()

    rows = []
    for layer, width, coarse, fine, total, steps, seconds in results:
        bottom, thickness = conductors[layer]
        gap = plane_bottom - bottom - thickness
        plate = EPSILON_0 * 4.1 * width / gap
        # the plate term alone is a lower limit, the wire's whole charge an
        # upper one; a figure outside them is a broken solution
        if not (plate < fine <= total + 1e-9) or coarse <= 0.0:
            fail(f"{layer} {width} um: {fine:.5f} fF/um lies outside {plate:.5f} to {total:.5f}")
        figure = fine + abs(fine - coarse)
        rows.append((layer, width, gap, coarse, fine, figure, steps, seconds))
        print(f"{layer:7s} {width:5.2f} um: {coarse:.5f} / {fine:.5f} fF/um, bound {figure:.5f} "
              f"({steps} iterations, {seconds:.0f} s)")
        sys.stdout.flush()

    # a wider wire of a layer must couple at least as much
    for layer in LAYERS:
        figures = [row[5] for row in rows if row[0] == layer]
        if any(later < earlier for earlier, later in zip(figures, figures[1:])):
            fail(f"{layer}: the figures do not grow with the width")

    with open(options.out, "w") as table:
        table.write("# Corridor coupling bound: capacitance per um between one wire and a TopMetal1\n")
        table.write("# plane over it, with the substrate the only other conductor (fF/um, nominal).\n")
        table.write(f"# Generated by scripts/field_coupling.py from {options.itf};\n")
        table.write("# do not edit. Columns: layer, wire width (um), gap from the wire's top to\n")
        table.write(f"# the plane (um), figure on a {STEP} um grid, on a {STEP / 2} um grid, and the\n")
        table.write("# bound that the check takes (the finer figure plus their difference).\n")
        for layer, width, gap, coarse, fine, figure, steps, seconds in rows:
            table.write(f"{layer} {width:.2f} {gap:.2f} {coarse:.5f} {fine:.5f} {figure:.5f}\n")
        table.write(f"# Ends: a 0.20 um wire of {END_LENGTHS[0]} and {END_LENGTHS[1]} um under the plane, solved in three\n")
        table.write(f"# dimensions on a {END_STEP} um grid: layer, charge per um (fF/um), and the length of\n")
        table.write("# wire (um) that each end adds.\n")
        for layer, per_um, end in ends:
            table.write(f"end {layer} {per_um:.5f} {end:.3f}\n")
    for layer, per_um, end in ends:
        print(f"{layer:7s} ends: {per_um:.5f} fF/um in three dimensions, {end:.3f} um of wire at each end")
    print(f"field coupling: {len(rows)} figures and {len(ends)} end lengths written to {options.out}")


if __name__ == "__main__":
    main()
