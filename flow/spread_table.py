import re
import sys
from pathlib import Path

CHECKS = {"SS": "setup", "FF": "hold"}
LABELS = ("all", "SRAM output", "SRAM input")


def fail(reason):
    print(f"sram-spread: FAIL, {reason}")
    sys.exit(1)


def read_report(path):
    if not path.is_file():
        fail(f"missing report {path}")
    rows = {}
    done = False
    header = False
    for line in path.read_text().splitlines():
        if line.startswith("SPREAD REPORT DONE"):
            done = True
        elif line.startswith("corner\tcheck\tview"):
            header = True
        elif header and not done and "\t" in line:
            fields = line.split("\t")
            if len(fields) != 7 or fields[2] not in ("typical", "scaled") or fields[3] not in LABELS:
                fail(f"unparsed line in {path}: {line}")
            if fields[4] == "none" and fields[3] != "all":
                slack = None
            else:
                try:
                    slack = float(fields[4])
                except ValueError:
                    fail(f"unparsed slack in {path}: {line}")
            rows[(fields[2], fields[3])] = (slack, fields[5], fields[6])
    if not done or len(rows) != 6:
        fail(f"{path} is incomplete ({len(rows)} of 6 rows)")
    return rows


def figure(slack):
    return "none" if slack is None else f"{slack:.1f}"


def signoff_worst(signoff_dir, mode, corner):
    report = signoff_dir / "timing" / mode / corner / f"{CHECKS[corner]}.rpt"
    if not report.is_file():
        fail(f"missing sign-off report {report}")
    slacks = [float(m.group(1)) for m in re.finditer(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)",
                                                      report.read_text(), re.M)]
    if not slacks:
        fail(f"no slack in {report}")
    return min(slacks) * 1000.0


def main():
    spread_dir, signoff_root, tolerance = Path(sys.argv[1]), Path(sys.argv[2]), float(sys.argv[3])
    layouts = [item.split(":") for item in sys.argv[4:]]
    if not layouts:
        fail("no layout given")
    print("layout  mode   corner  check  worst typical  sign-off  worst scaled  SRAM output typical/scaled  "
          "SRAM input typical/scaled")
    mismatches = []
    for layout, signoff_name in layouts:
        for mode in ("func", "shift"):
            for corner in ("SS", "FF"):
                rows = read_report(spread_dir / f"{layout}_{mode}_{corner}.txt")
                signoff = signoff_worst(signoff_root / signoff_name, mode, corner)
                typical = rows[("typical", "all")][0]
                if abs(typical - signoff) > tolerance:
                    mismatches.append(f"{layout} {mode} {corner}: {typical:.1f} ps against sign-off's {signoff:.1f}")
                output = f"{figure(rows[('typical', 'SRAM output')][0])}/{figure(rows[('scaled', 'SRAM output')][0])}"
                inputs = f"{figure(rows[('typical', 'SRAM input')][0])}/{figure(rows[('scaled', 'SRAM input')][0])}"
                print(f"{layout:<7} {mode:<6} {corner:<7} {CHECKS[corner]:<6} {typical:>13.1f}  {signoff:>8.1f}  "
                      f"{rows[('scaled', 'all')][0]:>12.1f}  {output:>26}  {inputs:>25}")
                scaled = rows[("scaled", "all")]
                print(f"        worst scaled path: {scaled[1]} to {scaled[2]}")
    if mismatches:
        fail("typical-view slack differs from sign-off's by more than "
             f"{tolerance} ps: " + "; ".join(mismatches))
    print("sram-spread: done, typical-view slack equals sign-off's in every layout, mode and corner")


main()
