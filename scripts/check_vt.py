# ==========================================================================
# check_vt.py  Standard cells by threshold flavour, SLVT share
# ==========================================================================

import argparse
import os
import re
import sys

import odb

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MASTER = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_NAMES = {"FILLER": "fill", "DECAP": "decap", "TAPCELL": "tap"}

# ==========================================================================
# Inputs
# ==========================================================================


def read_limit(path):
    for line in open(path):
        match = re.match(r"^set\s+slvt_share_max\s+([\d.]+)\s*$", line)
        if match:
            return float(match.group(1))
    sys.exit(f"FAIL  no slvt_share_max in {path}")


def open_block(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL  no database {path}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"FAIL  cannot read {path}")
    return db, db.getChip().getBlock()


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ==========================================================================
# SLVT twins
# ==========================================================================


def swap_to_slvt(db, cells, share):
    # Cells are taken at an even stride through the name order, so the
    # swapped ones spread over the whole design. The database is not
    # written back.
    wanted = round(share * len(cells))
    candidates = []
    for inst in sorted(cells, key=lambda i: natural_key(i.getName())):
        match = MASTER.match(inst.getMaster().getName())
        if match is None or match.group(2) == "SL":
            continue
        twin = db.findMaster(f"{match.group(1)}_ASAP7_75t_SL")
        if twin is not None:
            candidates.append((inst, twin))
    if wanted > len(candidates):
        sys.exit(f"FAIL  only {len(candidates)} cells have an SLVT twin, {wanted} asked for")
    stride = len(candidates) / wanted if wanted else 1
    for index in range(wanted):
        inst, twin = candidates[int(index * stride)]
        if not inst.swapMaster(twin):
            sys.exit(f"FAIL  {inst.getName()} cannot take {twin.getName()}")
    print(f"Swapped {wanted} cells to their SLVT twins in memory ({100 * share:.1f} % of {len(cells)})")


# ==========================================================================
# Verdicts
# ==========================================================================

failures = []


def verdict(name, ok, detail, problems=()):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
    for line in list(problems)[:12]:
        print(f"      {line}")
    if not ok:
        failures.append(name)


# ==========================================================================
# Main
# ==========================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--swap-slvt", type=float, metavar="SHARE")
    args = parser.parse_args()
    if args.swap_slvt is not None and not 0 < args.swap_slvt <= 1:
        parser.error("--swap-slvt takes a share above 0 and at most 1")

    limit = read_limit(args.settings)
    db, block = open_block(args.db)

    cells = []
    left_out = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        physical = PHYSICAL.match(master.getName())
        if physical:
            left_out[physical.group(1)] = left_out.get(physical.group(1), 0) + 1
            continue
        cells.append(inst)

    if args.swap_slvt is not None:
        swap_to_slvt(db, cells, args.swap_slvt)

    counts = {flavour: 0 for flavour in FLAVOURS}
    unknown = []
    for inst in cells:
        match = MASTER.match(inst.getMaster().getName())
        if match:
            counts[match.group(2)] += 1
        else:
            unknown.append(f"{inst.getName()} is a {inst.getMaster().getName()}")

    total = len(cells)
    excluded = ", ".join(f"{left_out.get(kind, 0)} {name}" for kind, name in PHYSICAL_NAMES.items())
    print(f"Standard cells of {args.db}, fill, decap and tap cells left out ({excluded})")
    print(f"{'flavour':<10} {'cells':>8} {'share':>8}")
    for flavour, name in FLAVOURS.items():
        percent = 100 * counts[flavour] / total if total else 0.0
        print(f"{name:<10} {counts[flavour]:>8} {percent:>7.1f}%")
    print(f"{'total':<10} {total:>8}")

    verdict("flavours", total > 0 and not unknown,
            f"{total - len(unknown)} of {total} cells are LVT, RVT or SLVT", unknown)
    share = counts["SL"] / total if total else 1.0
    verdict("slvt_share", total > 0 and share <= limit,
            f"{100 * share:.1f} % SLVT, limit {100 * limit:.0f} %")

    if failures:
        print(f"check_vt: {len(failures)} failed: {' '.join(failures)}")
        sys.exit(1)
    print("check_vt: all passed")


main()
