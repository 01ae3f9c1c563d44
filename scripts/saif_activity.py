#!/usr/bin/env python3
# ==============================================================================
# saif_activity.py
# Toggle table of the design from a SAIF
# ==============================================================================

import re
import sys

saif_path, log_path, scope, table_path = sys.argv[1:5]

# Window start
with open(log_path) as log:
    match = re.search(r"^ACTIVITY from ([0-9.]+) ns", log.read(), re.M)
if not match:
    sys.exit(f"no window start in {log_path}")
start_ps = round(float(match.group(1)) * 1000)

with open(saif_path) as saif:
    text = saif.read()
duration_ps = int(re.search(r"\(DURATION (\d+)\)", text).group(1))
window_ps = duration_ps - start_ps
tokens = re.findall(r"\(|\)|[^\s()]+", text)

# Instances and nets
path = []
depth_of_instance = []
depth = 0
rows = []
position = 0
prefix = scope.split("/")
while position < len(tokens):
    token = tokens[position]
    if token == "(":
        depth += 1
        word = tokens[position + 1]
        if word == "INSTANCE":
            path.append(tokens[position + 2].replace("\\", ""))
            depth_of_instance.append(depth)
            position += 3
            continue
        if word in ("T0", "T1", "TZ", "TX", "TB", "TC", "NET", "SAIFILE", "SAIFVERSION",
                    "DIRECTION", "PROGRAM_NAME", "DIVIDER", "TIMESCALE", "DURATION", "DESIGN",
                    "DATE", "VENDOR", "VERSION", "PORT"):
            position += 1
            continue
        # One net: (name (T0 a) (T1 b) ... (TC c))
        name = word.replace("\\", "")
        close = tokens.index(")", tokens.index("TC", position)) + 1
        fields = tokens[position + 2:close]
        values = {fields[i + 1]: int(fields[i + 2]) for i in range(len(fields) - 2) if fields[i] == "("}
        if path[:len(prefix)] == prefix:
            rows.append((".".join(path[len(prefix):] + [name]), values["T1"], values["TC"]))
        position = close
        continue
    if token == ")":
        if depth_of_instance and depth_of_instance[-1] == depth:
            depth_of_instance.pop()
            path.pop()
        depth -= 1
    position += 1

if not rows:
    sys.exit(f"no nets under {scope} in {saif_path}")

with open(table_path, "w") as table:
    table.write(f"window_ns {window_ps / 1000:.3f}\n")
    for name, high_ps, toggles in rows:
        table.write(f"{name} {high_ps / window_ps:.6f} {toggles / (window_ps / 1000):.6g}\n")
print(f"{len(rows)} nets under {scope}, window {window_ps / 1000:.3f} ns")
