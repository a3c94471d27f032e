import sys


def read(path):
    cells = {}
    for line in open(path):
        fields = line.split()
        cells[fields[0]] = fields[1:]
    return cells


start = read(sys.argv[1])
final = read(sys.argv[2])
removed = sorted(set(start) - set(final))
added = sorted(set(final) - set(start))
moved = sorted(name for name in set(start) & set(final) if start[name][1:3] + start[name][4:] != final[name][1:3] + final[name][4:])
print("# written by make eco-except from the start and final databases of the ECO")
print(f"# {len(added)} added, {len(removed)} removed, {len(moved)} moved or reclocked")
print("[frozen]")
print("except = [")
for name in added + removed + moved:
    print('    "' + name.replace("\\", "\\\\") + '",')
print("]")
