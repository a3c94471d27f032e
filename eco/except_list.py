import re
import sys


def read(path):
    cells = {}
    for line in open(path):
        fields = line.split()
        cells[fields[0]] = fields[1:]
    return cells


# sign-off's frozen table leaves antenna diodes out, so they are not listed
start = {name: fields for name, fields in read(sys.argv[1]).items() if "__diode_" not in fields[0]}
final = {name: fields for name, fields in read(sys.argv[2]).items() if "__diode_" not in fields[0]}
removed = sorted(set(start) - set(final))
# sign-off's frozen placement counts removed and moved cells, and its clock tree the added sinks
added = sorted(name for name in set(final) - set(start) if len(final[name]) > 4)
# and the clock buffers and delay cells that the ECO added
leaves = sorted(name for name in set(final) - set(start)
                if re.fullmatch(r"clk_[a-z]+_(leaf|branch)_eco_[0-9]+|clock_delay_eco[0-9]*", name))
moved = sorted(name for name in set(start) & set(final) if start[name][1:3] + start[name][4:] != final[name][1:3] + final[name][4:])
print("# written by make eco-except from the start and final databases of the ECO")
print(f"# {len(added)} clock sinks and {len(leaves)} clock buffers added, {len(removed)} cells removed, "
      f"{len(moved)} moved or reclocked")
print("[frozen]")
print("except = [")
for name in added + leaves + removed + moved:
    print('    "' + name.replace("\\", "\\\\") + '",')
print("]")
