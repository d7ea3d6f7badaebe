"""SLVT share of the standard cells at each level (openroad -python)."""
import argparse
import collections
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", nargs="+",
                    default=["build/menard_codec/3_place.odb", "build/menard_top/3_place.odb"])
parser.add_argument("--limit", type=float, default=25.0, help="percent of the level's cells")
args = parser.parse_args()

KIT_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                  "ENDCAP_BOTTOMRIGHT")

failures = []


def fail(message):
    print("FAIL  " + message)
    failures.append(message)


for path in args.odb:
    if not os.path.isfile(path):
        fail(f"missing {path}")
        continue
    database = odb.read_db(odb.dbDatabase.create(), path)
    block = database.getChip().getBlock() if database and database.getChip() else None
    if block is None:
        fail(f"no block in {path}")
        continue

    # Cells by threshold voltage; fill, taps, decaps and macros are left out
    by_flavour = collections.Counter()
    left_out = collections.Counter()
    unknown = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            left_out["macros"] += 1
        elif name.startswith(PHYSICAL_PREFIXES) or master.getType() in PHYSICAL_TYPES:
            kind = next((prefix for prefix in PHYSICAL_PREFIXES if name.startswith(prefix)), master.getType())
            left_out[kind.lower()] += 1
        elif name.endswith(KIT_SUFFIXES):
            by_flavour[name.rsplit("_", 1)[1]] += 1
        else:
            unknown[name] += 1

    level = block.getName()
    for name, count in unknown.items():
        fail(f"{level}: {count} cells of {name}, which is no kit standard cell")
    cells = sum(by_flavour.values())
    if cells == 0:
        fail(f"{level}: no standard cells in {path}")
        continue
    share = 100.0 * by_flavour["SL"] / cells
    ok = share <= args.limit
    print(f"{'pass' if ok else 'FAIL'}  {level}: {by_flavour['SL']} SLVT of {cells} cells, "
          f"{share:.2f}% against {args.limit:g}% (LVT {by_flavour['L']}, RVT {by_flavour['R']})")
    print("      left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
    if not ok:
        failures.append(f"{level} SLVT {share:.2f}%")

print("check_slvt: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
