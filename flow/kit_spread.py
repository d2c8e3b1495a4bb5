import gzip
import os
import re
import sys
from multiprocessing import Pool

LIB_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
FLAVOURS = ("RVT", "LVT", "SLVT", "SRAM")
TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*\(\s*"([^"]*(?:"\s*,\s*"[^"]*)*)"\s*\)\s*;'
                   r'|(\w+)\s*:\s*"?([^;"\n{}]*)"?\s*;?')
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def fail(reason):
    print(f"kit-spread: FAIL, {reason}")
    sys.exit(1)


def lib_files(flavour, corner):
    names = [name for name in sorted(os.listdir(LIB_DIR))
             if name.startswith("asap7sc7p5t_") and f"_{flavour}_{corner}_nldm_" in name
             and "FAKE" not in name and "250407" not in name]
    if len(names) != 5:
        fail(f"{len(names)} {flavour} {corner} libraries, not 5")
    return [os.path.join(LIB_DIR, name) for name in names]


# Every delay table of every timing arc, keyed by cell, pin, related pin, type, sense and condition.
def read_arcs(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", " ")
    arcs = {}
    groups = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            groups.append((match.group(1), match.group(2).strip().strip('"'), {}))
        elif match.group(0) == "}":
            if not groups:
                fail(f"unbalanced braces in {path}")
            kind, _, attributes = groups.pop()
            if kind in TABLES and groups:
                groups[-1][2].setdefault("tables", {})[kind] = attributes
            elif kind == "timing":
                cell = [name for group, name, _ in groups if group == "cell"]
                pin = [name for group, name, _ in groups if group == "pin"]
                if cell and pin:
                    key = (cell[0], pin[-1], attributes.get("related_pin", ""),
                           attributes.get("timing_type", "combinational"), attributes.get("timing_sense", ""),
                           attributes.get("when", ""))
                    arcs[key] = attributes.get("tables", {})
        elif match.group(3) and groups:
            groups[-1][2][match.group(3)] = [float(value) for value in
                                             re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", match.group(4))]
        elif match.group(5) and groups:
            groups[-1][2][match.group(5)] = match.group(6).strip()
    if groups:
        fail(f"unbalanced braces in {path}")
    return arcs


def read_corner(job):
    flavour, corner = job
    arcs = {}
    for path in lib_files(flavour, corner):
        arcs.update(read_arcs(path))
    return job, arcs


# Ratio of each flop's clock-to-output entry to its typical value, and the change of each hold entry in ps,
# where both tables share their indexes.
def ratios(typical, other):
    found = {"clock to output": [], "hold change ps": []}
    for key, tables in typical.items():
        if key not in other or key[3] not in ("rising_edge", "falling_edge", "hold_rising"):
            continue
        kind = "hold change ps" if key[3] == "hold_rising" else "clock to output"
        for name in TABLES:
            first, second = tables.get(name), other[key].get(name)
            if not first or not second:
                continue
            if first.get("index_1") != second.get("index_1") or first.get("index_2") != second.get("index_2"):
                continue
            pairs = list(zip(first.get("values", []), second.get("values", [])))
            if kind == "hold change ps" and pairs:
                found[kind].append([b - a for a, b in pairs])
            elif kind == "clock to output" and all(a > 1e-3 for a, _ in pairs) and pairs:
                found[kind].append([b / a for a, b in pairs])
    return found


def main():
    jobs = [(flavour, corner) for flavour in FLAVOURS for corner in ("TT", "SS", "FF")]
    with Pool(min(len(jobs), 6)) as pool:
        arcs = dict(pool.map(read_corner, jobs))
    print("flavour  corner  arcs   kind             first entry min/max  all entries min/max")
    widest = {"SS": 0.0, "FF": 10.0}
    for flavour in FLAVOURS:
        for corner in ("SS", "FF"):
            for kind, tables in ratios(arcs[(flavour, "TT")], arcs[(flavour, corner)]).items():
                if not tables:
                    fail(f"no {kind} arc common to {flavour} TT and {corner}")
                firsts = [table[0] for table in tables]
                entries = [value for table in tables for value in table]
                print(f"{flavour:<8} {corner:<7} {len(tables):>5}  {kind:<16} {min(firsts):>8.3f} {max(firsts):>6.3f}"
                      f"  {min(entries):>11.3f} {max(entries):>6.3f}")
                if kind != "clock to output":
                    continue
                if corner == "SS":
                    widest["SS"] = max(widest["SS"], max(entries))
                else:
                    widest["FF"] = min(widest["FF"], min(entries))
    print(f"kit-spread: flops' clock to output at SS up to {widest['SS']:.3f} and at FF down to "
          f"{widest['FF']:.3f} times typical")


if __name__ == "__main__":
    main()
