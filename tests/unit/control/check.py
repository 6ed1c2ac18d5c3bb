# ============================================================================
# check.py : compare control testbench logs with the model
# ============================================================================
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from cse_model import scheduler as model  # noqa: E402


def read_log(path):
    log = {"frames": [], "reports": [], "admits": [], "combines": [], "sends": [],
           "thresholds": [], "peaks": [], "drains": [], "other": []}
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind, rest = words[0], " ".join(words[1:])
            if kind == "frame":
                log["frames"].append(rest)
            elif kind == "report":
                log["reports"].append(rest)
            elif kind == "admit":
                log["admits"].append(rest)
            elif kind == "combine":
                log["combines"].append(rest)
            elif kind == "send":
                log["sends"].append(rest)
            elif kind == "threshold":
                log["thresholds"].append(rest)
            elif kind == "peak":
                log["peaks"].append(rest)
            elif kind == "drain":
                log["drains"].append(rest)
            elif kind == "end":
                ended = True
            else:
                log["other"].append(line.strip())
    if not ended:
        log["other"].append("log has no end line")
    return log


def compare_lists(name, got, expected, failures):
    for index in range(max(len(got), len(expected))):
        have = got[index] if index < len(got) else "(missing)"
        want = expected[index] if index < len(expected) else "(none expected)"
        if isinstance(want, list):
            if have not in want:
                failures.append("%s %d: got %s, expected one of %s" % (name, index, have, want))
                return
        elif have != want:
            failures.append("%s %d: got %s, expected %s" % (name, index, have, want))
            return


def admission_text(line):
    if line is None:
        return "none"
    end, hypothesis = line.split()
    return "end 0x%s hypothesis %d" % (end, int(hypothesis, 16))


def check_turns(admits, turns):
    """The admissions that the turn rule gives, each in its burst."""
    failures = []
    for number, (burst, want) in enumerate(turns):
        have = admits[number] if number < len(admits) else None
        if have != want:
            failures.append("admission %d, in burst %d: admitted %s, expected %s"
                            % (number + 1, burst, admission_text(have), admission_text(want)))
    if len(admits) > len(turns):
        failures.append("%d admissions, expected %d" % (len(admits), len(turns)))
    return failures


def check_scenario(log, expected):
    failures = list(log["other"])
    if expected.get("turns"):
        failures += check_turns(log["admits"], expected["turns"])
    for name in ("frames", "reports", "admits", "combines", "sends", "thresholds", "peaks", "drains"):
        if expected[name] is None:
            print("  %s not compared: %s" % (name, expected["unchecked"][name]))
            continue
        compare_lists(name, log[name], expected[name], failures)
    return failures


def check_measure(log, cases):
    """Each update and ring write is whole, in one of the two orders."""
    failures = list(log["other"])
    polls = [f for f in log["frames"] if f.endswith(" 02")]
    reports = [int(r, 16) for r in log["reports"] if r[0] == "2"]
    if len(polls) != len(cases) or len(reports) != len(cases):
        failures.append("expected %d polls and measurement reports, got %d and %d"
                        % (len(cases), len(polls), len(reports)))
        return failures
    old = 0
    orders = {"write first": 0, "update first": 0}
    for index, case in enumerate(cases):
        final = int("".join(polls[index].split()[4:12]), 16)
        report = reports[index] & ((1 << 52) - 1)
        written = case["value"] & ((1 << 52) - 1)
        write_first = model.measure_update(written, case["power"], case["quality"])
        update_first = model.measure_update(old, case["power"], case["quality"])
        if final == write_first and report == write_first:
            orders["write first"] += 1
        elif final == written and report == update_first:
            orders["update first"] += 1
        else:
            failures.append("case %d: entry %x, report %x, neither order" % (index, final, report))
        old = final
    print("measure orders seen: %s" % orders)
    if not failures and (orders["write first"] == 0 or orders["update first"] == 0):
        failures.append("the sweep did not reach both orders")
    return failures


def main():
    directory = sys.argv[1]
    names = sys.argv[2:]
    passed = 0
    failed = 0
    for name in names:
        # name:expected checks a log against another expectation, which
        # must then fail.
        log_name, _, expected_name = name.partition(":")
        must_fail = bool(expected_name)
        expected_name = expected_name or log_name
        log_path = os.path.join(directory, log_name + ".log")
        if not os.path.exists(log_path):
            failures = ["no log"]
        else:
            log = read_log(log_path)
            with open(os.path.join(directory, expected_name + ".json")) as handle:
                expected = json.load(handle)
            if log_name == "measure":
                failures = check_measure(log, expected["cases"])
            else:
                failures = check_scenario(log, expected)
        if must_fail:
            if failures:
                passed += 1
                print("PASS %s (fails as it must: %s)" % (name, failures[0]))
            else:
                failed += 1
                print("FAIL %s: the log also meets the wrong expectation" % name)
        elif failures:
            failed += 1
            print("FAIL %s" % name)
            for failure in failures[:10]:
                print("  " + failure)
        else:
            passed += 1
            print("PASS %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
