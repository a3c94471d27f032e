"""Repairs and timing of each flow stage, from the logs and reports of one build."""
import os
import re
import sys

STAGES = [
    ("global placement", ["flow/place/global_place.log"], None),
    ("placement", ["flow/place/place.log"], "placement"),
    ("scan", ["backend/scan.log"], None),
    ("tree", ["backend/cts.log", "backend/shift_hold.log"], "tree"),
    ("global route", ["backend/route.log:global"], "global route"),
    ("detailed route", ["backend/route.log:detailed"], "detailed route"),
    ("ECO func", ["backend/eco_func.log"], "ECO func"),
    ("ECO shift", ["backend/eco_shift.log"], "ECO shift"),
]
COUNTS = [
    ("resized", r"RSZ-00(39|51)\] Resized (\d+) instances"),
    ("buffers", r"RSZ-00(38|40)\] Inserted (\d+) buffers"),
    ("hold", r"RSZ-00(32)\] Inserted (\d+) hold buffers"),
    ("removed", r"RSZ-00(26|59)\] Removed (\d+) buffers"),
    ("diodes", r"GRT-00(15)\] Inserted (\d+) diodes"),
    ("sized up", r"(drivers) sized up for slew and load: (\d+)"),
    ("repeaters", r"(repeaters) inserted: (\d+)"),
]
# the release 1.3 ECO on release 1.2's database, where it has been built
ECO_STAGES = [
    ("1.3 ECO apply", ["eco/backend/eco_apply.log"], None),
    ("1.3 ECO antenna", ["eco/backend/eco_antenna.log"], None),
    ("1.3 ECO func", ["eco/backend/eco_func.log"], "1.3 ECO func"),
    ("1.3 ECO shift", ["eco/backend/eco_shift.log"], "1.3 ECO shift"),
]
DOWN = re.compile(r"RSZ-0051\] Resized \d+ instances: \d+ up, \d+ up match, (\d+) down")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(2)


def read(build, name):
    path = os.path.join(build, name)
    if not os.path.exists(path):
        fail(f"no {path}")
    with open(path) as handle:
        return handle.read()


def log_text(build, name):
    if ":" not in name:
        return read(build, name)
    name, part = name.split(":")
    text = read(build, name)
    start = text.find("[INFO DRT-0194]")
    if start < 0:
        fail(f"{name} has no detailed route")
    return text[:start] if part == "global" else text[start:]


def slack_figures(text, section):
    """Last setup WNS and TNS, and the slew violators after them."""
    setup = re.findall(r"^worst slack max (\S+)", text, re.M)
    tns = re.findall(r"^tns max (\S+)", text, re.M)
    if not setup or not tns:
        fail(f"no setup slack in the {section} report")
    tail = text[text.rfind("\nworst slack max") + 1:]
    return float(setup[-1]), float(tns[-1]), slew_violators(tail)


def slew_violators(text):
    """Violating rows of the first max slew table of report_check_types in the text."""
    if "\nmax slew\n" not in "\n" + text:
        return 0
    rows = 0
    table = ("\n" + text).split("\nmax slew\n", 1)[1].lstrip("\n").split("\n")
    for line in table[2:]:
        if not line.strip():
            break
        if line.rstrip().endswith("(VIOLATED)"):
            rows += 1
        elif not line.rstrip().endswith("(MET)"):
            fail(f"unparsed slew row: {line}")
    return rows


def estimates(build):
    figures = {}
    summary = read(build, "flow/place/summary.rpt")
    match = re.search(r"placed, func mode at \S+: wns (\S+) ns, tns (\S+) ns", summary)
    if not match:
        fail("no placed line in summary.rpt")
    electrical = read(build, "flow/place/electrical.rpt")
    figures["placement"] = (float(match.group(1)), float(match.group(2)), slew_violators(electrical))
    figures["tree"] = slack_figures(read(build, "backend/cts_timing.rpt"), "tree")
    figures["global route"] = slack_figures(read(build, "backend/global_route_timing.rpt"), "global route")
    eco = read(build, "backend/eco_func.rpt")
    first = eco.split("worst slack max")
    if len(first) < 3:
        fail("eco_func.rpt has fewer than two rounds")
    figures["detailed route"] = slack_figures("worst slack max" + first[1], "detailed route")
    figures["ECO func"] = slack_figures(eco, "ECO func")
    figures["ECO shift"] = slack_figures(read(build, "backend/final.rpt"), "ECO shift")
    if os.path.exists(os.path.join(build, "eco/backend/final.rpt")):
        figures["1.3 ECO func"] = slack_figures(read(build, "eco/backend/eco_func.rpt"), "1.3 ECO func")
        figures["1.3 ECO shift"] = slack_figures(read(build, "eco/backend/final.rpt"), "1.3 ECO shift")
    return figures


def main():
    if len(sys.argv) != 2:
        fail("usage: stage_table.py BUILD_FOLDER")
    build = sys.argv[1]
    figures = estimates(build)
    header = ["stage", "resized", "down", "buffers", "hold", "removed", "diodes", "sized up", "repeaters",
              "WNS", "TNS", "slew"]
    rows = []
    stages = STAGES + (ECO_STAGES if "1.3 ECO func" in figures else [])
    for stage, logs, estimate in stages:
        text = "".join(log_text(build, name) for name in logs)
        row = [stage]
        for _, pattern in COUNTS[:1]:
            row.append(sum(int(m[1]) for m in re.findall(pattern, text)))
        row.append(sum(int(m) for m in DOWN.findall(text)))
        for _, pattern in COUNTS[1:]:
            row.append(sum(int(m[1]) for m in re.findall(pattern, text)))
        if estimate:
            wns, tns, slew = figures[estimate]
            row += [f"{wns:+.3f}", f"{tns:.3f}", slew]
        else:
            row += ["-", "-", "-"]
        rows.append(row)
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
