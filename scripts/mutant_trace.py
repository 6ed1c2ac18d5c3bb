#!/usr/bin/env python3
# ============================================================================
# mutant_trace.py : first differing outputs of a miter trace
# ============================================================================
import re
import sys

names = {}
values = {}
steps = []
time = None
with open(sys.argv[1]) as stream:
    scope = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and scope:
            names[words[3]] = ".".join(scope[1:] + [words[4]])
        elif words[0].startswith("#"):
            if time is not None:
                steps.append((time, dict(values)))
            time = int(words[0][1:])
        elif words[0][0] == "b" and len(words) == 2 and words[1] in names:
            values[names[words[1]]] = words[0][1:]
        elif words[0][0] in "01xz" and words[0][1:] in names:
            values[names[words[0][1:]]] = words[0][0]
    steps.append((time, dict(values)))

# Each step of the trace is ten time units, with the clock edge at five
# Outputs are compared from step 1 on
for time, state in steps:
    if time < 10:
        continue
    differing = []
    for name, value in sorted(state.items()):
        match = re.match(r"gold_(.*)", name)
        if match and not name.startswith("gold.") and ("gate_" + match.group(1)) in state:
            other = state["gate_" + match.group(1)]
            if int(value.replace("x", "0"), 2) != int(other.replace("x", "0"), 2):
                differing.append("%s gold %s gate %s" % (match.group(1), value, other))
    if differing:
        print("first difference in step %d (time %d)" % (time // 10, time))
        for line in differing:
            print("  " + line)
        break
else:
    print("no differing output pair found")
