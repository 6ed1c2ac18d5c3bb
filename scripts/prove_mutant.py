#!/usr/bin/env python3
# ============================================================================
# prove_mutant.py : unit-level equivalence proof of one RTL mutant
# ============================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

root = os.path.realpath(os.path.join(os.path.dirname(__file__), ".."))

parser = argparse.ArgumentParser()
parser.add_argument("patch")
parser.add_argument("work")
parser.add_argument("--seconds", type=int, default=900)
parser.add_argument("--engines", default="bmc,dprove,pdr,induction")
parser.add_argument("--bmc-seconds", type=int, default=120)
parser.add_argument("--induction-depth", type=int, default=40)
parser.add_argument("--start", choices=("shared", "separate"), default="shared")
parser.add_argument("--unit", help="with patch none, the unit compared with itself")
parser.add_argument("--may-differ", default="", help="registers left out of the correspondence")
parser.add_argument("--invariant", help="invariant module proved with the outputs")
parser.add_argument("--invariant-engine", default="smtbmc yices")
parser.add_argument("--held-reset", action="store_true", help="a reset lasts two cycles or more")
arguments = parser.parse_args()

work = os.path.realpath(arguments.work)
if arguments.patch == "none":
    patch_file = None
    name = "self_%s" % arguments.unit
else:
    patch_file = os.path.realpath(arguments.patch)
    name = os.path.basename(patch_file).split(".")[0]


def say(text):
    print("prove_mutant %s: %s" % (name, text), flush=True)


def tool(command, log, seconds):
    start = time.time()
    with open(log, "w") as stream:
        try:
            subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=work,
                           timeout=seconds, env=dict(os.environ, TMPDIR="/tmp"))
            finished = True
        except subprocess.TimeoutExpired:
            finished = False
    with open(log) as stream:
        text = stream.read()
    return text, time.time() - start, finished


# ============================================================================
# Copies
# ============================================================================
shutil.rmtree(work, ignore_errors=True)
for copy in ("gold", "gate"):
    shutil.copytree(os.path.join(root, "rtl"), os.path.join(work, copy, "rtl"))
if patch_file is None:
    unit = arguments.unit
else:
    with open(patch_file) as stream:
        applied = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", os.path.join(work, "gate")], stdin=stream)
    if applied.returncode != 0:
        say("the patch does not apply")
        sys.exit(2)
    targets = re.findall(r"^\+\+\+ b/(\S+)", open(patch_file).read(), re.M)
    unit = os.path.splitext(os.path.basename(targets[0]))[0]
say("unit %s, start values %s" % (unit, arguments.start))

# ============================================================================
# Miter
# ============================================================================
environment = dict(
    os.environ,
    TMPDIR="/tmp",
    MUTANT_UNIT=unit,
    MUTANT_CELLS=os.path.join(root, "scripts", "mutant_cells.v"),
    MUTANT_GOLD=" ".join(sorted(os.path.join(work, "gold", "rtl", f) for f in os.listdir(os.path.join(work, "gold", "rtl")))),
    MUTANT_GATE=" ".join(sorted(os.path.join(work, "gate", "rtl", f) for f in os.listdir(os.path.join(work, "gate", "rtl")))),
    MUTANT_OUTPUT=os.path.join(work, "miter"),
    MUTANT_START=arguments.start,
    MUTANT_MAY_DIFFER=arguments.may_differ,
    MUTANT_INVARIANT=os.path.realpath(arguments.invariant) if arguments.invariant else "",
    MUTANT_RESET_HELD="1" if arguments.held_reset else "",
)
built = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "miter.log"), "-y",
                        os.path.join(root, "scripts", "mutant_miter.py")],
                       env=environment, stdout=open(os.path.join(work, "miter.out"), "w"),
                       stderr=subprocess.STDOUT)
if not os.path.exists(os.path.join(work, "miter.aig")):
    say("no miter, see %s" % os.path.join(work, "miter.log"))
    sys.exit(2)

# ============================================================================
# Engines
# ============================================================================
# A difference is replayed in sby to name the outputs that differ first.
def show_trace(depth):
    with open(os.path.join(work, "trace.sby"), "w") as stream:
        stream.write("[options]\nmode bmc\ndepth %d\n\n[engines]\nsmtbmc yices\n\n"
                     "[script]\nread_rtlil miter.il\nprep -top miter\n\n"
                     "[files]\n%s\n" % (depth, os.path.join(work, "miter.il")))
    tool(["sby", "-f", "trace.sby"], os.path.join(work, "trace.log"), 600)
    vcd = os.path.join(work, "trace", "engine_0", "trace.vcd")
    if os.path.exists(vcd):
        subprocess.run([sys.executable, os.path.join(root, "scripts", "mutant_trace.py"), vcd])
    else:
        say("no trace from sby")


# Each engine ends the run with the first decided answer. Exit 0 proved,
# 1 difference, 2 undecided, 3 an invariant that fails from reset.
deepest = 0
for engine in arguments.engines.split(","):
    log = os.path.join(work, "%s.log" % engine)
    limit = arguments.seconds

    if engine == "bmc":
        limit = arguments.bmc_seconds
        text, seconds, _ = tool(["yosys-abc", "-c", "read_aiger miter.aig; strash; print_stats; bmc3 -T %d -v; write_cex -n bmc.cex" % limit],
                                log, limit + 60)
        failed = re.search(r"Output 0 of miter .* was asserted in frame (\d+)", text)
        if failed:
            say("DIFFERS: bmc3 finds the outputs different in frame %s (%.0f s)" % (failed.group(1), seconds))
            show_trace(int(failed.group(1)) + 1)
            sys.exit(1)
        frames = re.findall(r"No output asserted in (\d+) frames", text)
        if frames:
            deepest = max(deepest, int(frames[-1]))
        say("bmc3 clean to frame %d (%.0f s)" % (deepest, seconds))
        continue

    if engine == "equiv":
        script = []
        for copy in ("gold", "gate"):
            script += ["read_verilog -sv %s" % environment["MUTANT_CELLS"],
                       "read_verilog -sv %s" % os.path.join(work, copy, "rtl", unit + ".v"),
                       "hierarchy -check -top %s" % unit, "proc", "flatten", "opt_clean",
                       "rename -hide w:* x:* %d",
                       "rename %s %s" % (unit, copy), "design -stash %s" % copy]
        script += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
                   "equiv_make gold gate equiv", "hierarchy -top equiv", "equiv_simple",
                   "equiv_status -assert"]
        text, seconds, _ = tool(["yosys", "-p", "; ".join(script)], log, limit)
        if re.search(r"Equivalence successfully proven", text):
            say("PROVED: equiv_make, equiv_simple, equiv_status -assert (%.0f s)" % seconds)
            sys.exit(0)
        if re.search(r"unproven \$equiv cells", text):
            say("DIFFERS: equiv_status finds unproven cells (%.0f s)" % seconds)
            sys.exit(1)
        say("equiv undecided (%.0f s)" % seconds)
        continue

    if engine == "dprove":
        text, seconds, _ = tool(["yosys-abc", "-c", "read_aiger miter.aig; strash; dprove -v -T %d" % limit],
                                log, limit + 120)
        if re.search(r"Networks are equivalent|^UNSATISFIABLE", text, re.M):
            say("PROVED: dprove (%.0f s)" % seconds)
            sys.exit(0)
        if re.search(r"Networks are NOT EQUIVALENT|asserted in frame|^SATISFIABLE", text, re.M):
            say("DIFFERS: dprove (%.0f s)" % seconds)
            sys.exit(1)
        say("dprove undecided (%.0f s)" % seconds)
        continue

    if engine == "pdr":
        text, seconds, finished = tool(["yosys-abc", "-c", "read_aiger miter.aig; strash; pdr -v -T %d" % limit],
                                       log, limit + 60)
        if re.search(r"Property proved", text):
            say("PROVED: pdr (%.0f s)" % seconds)
            sys.exit(0)
        if re.search(r"was asserted in frame|asserted in frame", text):
            say("DIFFERS: pdr (%.0f s)" % seconds)
            sys.exit(1)
        frames = re.findall(r"^\s*(\d+)\s*:", text, re.M)
        say("pdr undecided at frame %s (%.0f s)" % (frames[-1] if frames else "0", seconds))
        continue

    if engine == "induction":
        depth = arguments.induction_depth
        with open(os.path.join(work, "induction.sby"), "w") as stream:
            stream.write("[options]\nmode prove\ndepth %d\n\n[engines]\nsmtbmc yices\n\n"
                         "[script]\nread_rtlil miter.il\nprep -top miter\n\n"
                         "[files]\n%s\n" % (depth, os.path.join(work, "miter.il")))
        text, seconds, finished = tool(["sby", "-f", "induction.sby"], log, limit)
        if re.search(r"DONE \(PASS", text):
            say("PROVED: k-induction, length %d (%.0f s)" % (depth, seconds))
            sys.exit(0)
        if re.search(r"DONE \(FAIL", text) and re.search(r"basecase.*Assert failed", text):
            say("DIFFERS: k-induction base case (%.0f s)" % seconds)
            sys.exit(1)
        say("k-induction undecided at length %d (%.0f s%s)" % (depth, seconds, "" if finished else ", time-out"))
        continue

    # The invariant's assertions and the output comparison are proved
    # together by k-induction. A base case that fails on the outputs is a
    # real difference, one that fails on an assertion of the invariant alone
    # shows the invariant false, and a failed step leaves the run undecided.
    if engine == "invariant":
        if not arguments.invariant:
            say("engine invariant needs --invariant")
            sys.exit(2)
        depth = arguments.induction_depth
        with open(os.path.join(work, "invariant.sby"), "w") as stream:
            stream.write("[options]\nmode prove\ndepth %d\ntimeout %d\n\n[engines]\n%s\n\n"
                         "[script]\nread_rtlil miter.il\nprep -top miter\n\n"
                         "[files]\n%s\n" % (depth, limit, arguments.invariant_engine,
                                               os.path.join(work, "miter.il")))
        text, seconds, finished = tool(["sby", "-f", "invariant.sby"], log, limit + 120)
        failed = {}
        for step, line in re.findall(r"(basecase|induction): .*Assert failed in miter: (\S+)", text):
            failed.setdefault(step, set()).add(line)
        for step in sorted(failed):
            for line in sorted(failed[step]):
                say("%s fails %s" % ("base case" if step == "basecase" else "induction step", line))
        if re.search(r"DONE \(PASS", text):
            say("PROVED: invariant %s with the outputs, k-induction length %d, %s (%.0f s)"
                % (os.path.basename(arguments.invariant), depth, arguments.invariant_engine, seconds))
            sys.exit(0)
        base = "basecase" in failed or re.search(r"returned FAIL for basecase", text)
        if base and any("mutant_outputs_equal" in line for line in failed.get("basecase", ())):
            say("DIFFERS: the base case fails on the outputs (%.0f s)" % seconds)
            vcd = os.path.join(work, "invariant", "engine_0", "trace.vcd")
            if os.path.exists(vcd):
                subprocess.run([sys.executable, os.path.join(root, "scripts", "mutant_trace.py"), vcd])
            sys.exit(1)
        if base:
            say("INVARIANT FALSE: the base case fails from reset (%.0f s)" % seconds)
            sys.exit(3)
        say("invariant not proved at length %d (%.0f s%s)" % (depth, seconds, "" if finished else ", time-out"))
        continue

    say("unknown engine %s" % engine)
    sys.exit(2)

say("UNDECIDED: bmc3 clean to frame %d" % deepest)
sys.exit(2)
