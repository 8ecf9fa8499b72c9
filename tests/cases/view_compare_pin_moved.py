import re
import shutil
import sys
from pathlib import Path

# A copy of a view folder whose abstract has one signal pin moved 0.144 um east, which scripts/view_compare.py
# must refuse. Prints the moved pin's name.
PIN = "rsp_valid[2]"
SHIFT = 0.144

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for path in source.glob("mf_partition*"):
    shutil.copy(path, target / path.name)

lines = (source / "mf_partition.lef").read_text().splitlines(keepends=True)
inside = False
moved = 0
for number, line in enumerate(lines):
    if line.strip() == f"PIN {PIN}":
        inside = True
    elif line.strip() == f"END {PIN}":
        inside = False
    elif inside and line.strip().startswith("RECT"):
        x0, y0, x1, y1 = (float(value) for value in re.findall(r"-?\d+\.\d+", line))
        indent = line[:len(line) - len(line.lstrip())]
        lines[number] = f"{indent}RECT {x0 + SHIFT:.3f} {y0:.3f} {x1 + SHIFT:.3f} {y1:.3f} ;\n"
        moved += 1
if not moved:
    sys.exit(f"no rectangle of pin {PIN} in {source / 'mf_partition.lef'}")

(target / "mf_partition.lef").write_text("".join(lines))
print(PIN)
