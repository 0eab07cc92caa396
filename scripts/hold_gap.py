#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_gap.py: hold slack of repair stages against sign-off
# ----------------------------------------------------------------------------

import argparse
import math
import os
import sys

# The global route's repair sees both corners in one session. The routed
# layout's own extraction, which the post-route repair reads, is loaded a
# corner at a time, as sign-off is.
STAGES = ["global_route", "extracted"]
SINGLE_CORNER = {"extracted", "final"}
CORNERS = ["FF", "SS"]
MODES = ["func"]
CLASSES = ["input_port", "output_port", "scan_chain", "sram_pin", "cross_clock", "internal"]

# Repair-stage slack window, in ps, of the endpoints that set the margin
NEAR_LOW = -5.0
NEAR_HIGH = 15.0

LOWEST_COUNT = 20
PERCENTILES = [1, 5, 50]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Slack tables
# ----------------------------------------------------------------------------

def read_table(path, stage, mode, corners):
    """{corner: {endpoint: (slack, class)}} from one session's table."""
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["#", stage, mode]:
        raise InputError(f"{path}: first line is not '# {stage} {mode}'")

    table = {corner: {} for corner in corners}
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
        endpoint, corner, slack, kind, _ = fields
        if corner not in table:
            raise InputError(f"{path}:{number}: unexpected corner {corner}")
        if kind not in CLASSES:
            raise InputError(f"{path}:{number}: unknown class {kind}")
        try:
            value = float(slack)
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse slack '{slack}'") from None
        if not math.isfinite(value):
            raise InputError(f"{path}:{number}: slack {slack} is not a number")
        if endpoint in table[corner]:
            raise InputError(f"{path}:{number}: {endpoint} listed twice at {corner}")
        table[corner][endpoint] = (value, kind)

    for corner, rows in table.items():
        if not rows:
            raise InputError(f"{path}: no endpoints at {corner}")
    return table


def join(repair, signoff, where):
    """Endpoints of both tables, or an error naming those of one alone."""
    only_repair = sorted(set(repair) - set(signoff))
    only_signoff = sorted(set(signoff) - set(repair))
    if only_repair or only_signoff:
        names = [f"repair stage only: {name}" for name in only_repair[:5]]
        names += [f"sign-off only: {name}" for name in only_signoff[:5]]
        raise InputError(f"{where}: {len(only_repair)} endpoints of the repair stage and {len(only_signoff)} "
                         f"of sign-off are unmatched\n  " + "\n  ".join(names))
    rows = []
    for endpoint, (repair_slack, _) in repair.items():
        signoff_slack, kind = signoff[endpoint]
        rows.append((endpoint, kind, repair_slack, signoff_slack, signoff_slack - repair_slack))
    return rows


# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------

def percentile(ordered, share):
    """Nearest-rank percentile of a sorted list."""
    rank = max(1, math.ceil(share / 100 * len(ordered)))
    return ordered[rank - 1]


def spread(gaps):
    ordered = sorted(gaps)
    if not ordered:
        return [0] + [None] * (1 + len(PERCENTILES))
    return [len(ordered), ordered[0]] + [percentile(ordered, share) for share in PERCENTILES]


def near_zero(row):
    return NEAR_LOW <= row[2] <= NEAR_HIGH


def cells(values):
    count, *rest = values
    return [f"{count:7d}"] + [f"{value:7.1f}" if value is not None else f"{'-':>7}" for value in rest]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(folder, lines):
    signoff = {mode: {} for mode in MODES}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, f"final_{corner}_{mode}.txt")
            signoff[mode][corner] = read_table(path, "final", mode, [corner])[corner]

    joined = {}
    for stage in STAGES:
        for mode in MODES:
            if stage in SINGLE_CORNER:
                repair = {corner: read_table(os.path.join(folder, f"{stage}_{corner}_{mode}.txt"), stage, mode,
                                             [corner])[corner] for corner in CORNERS}
            else:
                repair = read_table(os.path.join(folder, f"{stage}_{mode}.txt"), stage, mode, CORNERS)
            for corner in CORNERS:
                joined[stage, corner, mode] = join(repair[corner], signoff[mode][corner], f"{stage} {corner} {mode}")

    header = ["Count", "Min", "1%", "5%", "50%"]
    lines.append(f"Gap in ps, sign-off slack minus repair-stage slack. Near zero: repair-stage slack from "
                 f"{NEAR_LOW:g} to {NEAR_HIGH:g} ps.")
    lines.append("")
    lines.append(f"{'':28s} {'All endpoints':>39s}   {'Near zero':>39s}")
    lines.append(f"{'Stage':14s} {'Corner':6s} {'Mode':6s} " + " ".join(f"{name:>7s}" for name in header)
                 + "   " + " ".join(f"{name:>7s}" for name in header))
    for (stage, corner, mode), rows in joined.items():
        everything = spread(row[4] for row in rows)
        near = spread(row[4] for row in rows if near_zero(row))
        lines.append(f"{stage:14s} {corner:6s} {mode:6s} " + " ".join(cells(everything)) + "   "
                     + " ".join(cells(near)))

    for (stage, corner, mode), rows in joined.items():
        lines.append("")
        lines.append("-" * 78)
        lines.append(f"{stage}, {corner}, {mode}")
        lines.append("-" * 78)
        lines.append("")
        lines.append(f"{'Class':14s} {'Set':10s} " + " ".join(f"{name:>7s}" for name in header))
        for kind in CLASSES:
            members = [row for row in rows if row[1] == kind]
            if not members:
                continue
            lines.append(f"{kind:14s} {'all':10s} " + " ".join(cells(spread(row[4] for row in members))))
            lines.append(f"{'':14s} {'near zero':10s} "
                         + " ".join(cells(spread(row[4] for row in members if near_zero(row)))))

        lowest = sorted((row for row in rows if near_zero(row)), key=lambda row: (row[4], row[0]))[:LOWEST_COUNT]
        lines.append("")
        lines.append(f"{'Endpoint':64s} {'Class':12s} {'Repair':>7s} {'Sign-off':>8s} {'Gap':>7s}")
        for endpoint, kind, repair_slack, signoff_slack, gap in lowest:
            lines.append(f"{endpoint:64s} {kind:12s} {repair_slack:7.1f} {signoff_slack:8.1f} {gap:7.1f}")

    # Worst endpoint at sign-off, over every corner and mode
    worst = min((slack, mode, corner, endpoint)
                for mode in MODES for corner in CORNERS
                for endpoint, (slack, _) in signoff[mode][corner].items())
    slack, mode, corner, endpoint = worst
    lines.append("")
    lines.append("-" * 78)
    lines.append(f"Worst sign-off hold endpoint: {endpoint}")
    lines.append(f"{slack:.1f} ps at {corner} in {mode}")
    lines.append("-" * 78)
    lines.append("")
    lines.append(f"{'Stage':14s} {'Corner':6s} {'Mode':6s} {'Repair':>7s} {'Sign-off':>8s} {'Gap':>7s}")
    for (stage, corner, mode), rows in joined.items():
        for row in rows:
            if row[0] == endpoint:
                lines.append(f"{stage:14s} {corner:6s} {mode:6s} {row[2]:7.1f} {row[3]:8.1f} {row[4]:7.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the per-endpoint slack tables")
    parser.add_argument("--output", help="file for the summary, besides standard output")
    options = parser.parse_args()

    lines = []
    try:
        report(options.folder, lines)
    except (InputError, OSError) as error:
        print(f"hold_gap: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
