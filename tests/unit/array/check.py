#!/usr/bin/env python3
# ============================================================================
# check.py : compare a core datapath simulation log with the model
# ============================================================================
"""Usage: check.py CASE_DIR

Reads case.json and sim.log from CASE_DIR and prints one line per failed
comparison, then a summary line. The exit code is 1 on any failure.
"""

import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from cse_model import array  # noqa: E402

# Core cycles from the rise of replica_request to the rise of replica_done:
# the access within 256 cycles, its capture, and the next quarter edge.
REPLICA_DONE_BOUND = 260


class Checker:
    def __init__(self, directory):
        with open(os.path.join(directory, "case.json")) as handle:
            case = json.load(handle)
        self.inputs = case["samples"]
        self.expect = case["expect"]
        self.replicas = {}
        self.samples = {}
        self.written = []
        self.failures = []
        self.counts = {"windows": 0, "peaks": 0, "partials": 0, "loads": 0,
                       "overwritten": 0, "replica": 0, "candidate": 0}
        with open(os.path.join(directory, "sim.log")) as handle:
            self.lines = [line.split() for line in handle if line.strip()]

    def fail(self, text):
        self.failures.append(text)

    # ------------------------------------------------------------------------
    # Log walk
    # ------------------------------------------------------------------------
    def run(self):
        try:
            self.walk()
        except ValueError as error:
            # An unknown (x or z) value in the log cannot be compared.
            self.fail("unreadable value in the log: %s" % error)

    def walk(self):
        refused_expect = list(self.expect["refused"])
        window = None
        expected_peaks = []
        candidates = {}
        memory = array.CandidateMemory()
        admission = None
        load = None
        newest = -1
        windows_seen = []
        ended = False
        for fields in self.lines:
            tag = fields[0]
            if tag == "W":
                index = int(fields[1])
                word = int(fields[2], 16)
                if index != (newest + 1) % array.INDEX_MODULUS:
                    self.fail("write index %d after %d" % (index, newest))
                newest = index
                self.samples[index] = word
                self.written.append(word)
            elif tag == "LAT":
                if int(fields[1]):
                    self.counts["on_time_peaks"] = self.counts.get("on_time_peaks", 0) + 1
                    self.counts["latency_max"] = max(self.counts.get("latency_max", 0), int(fields[2]))
                else:
                    self.counts["late_peaks"] = self.counts.get("late_peaks", 0) + 1
            elif tag == "T":
                drop, next_index, next_end = (int(value) for value in fields[1:4])
                if drop != int(array.drop_decision(next_index, next_end)):
                    self.fail("sample %d dropped %d with next end %d" % (next_index, drop, next_end))
                self.counts["taken"] = self.counts.get("taken", 0) + 1
            elif tag == "Q":
                write, address, data, refused, read, cycles = (int(value) if value not in "xz" else None
                                                               for value in fields[1:7])
                self.counts["replica"] += 1
                if cycles is not None:
                    self.counts["replica_cycles_max"] = max(self.counts.get("replica_cycles_max", 0), cycles)
                if cycles is None or cycles > REPLICA_DONE_BOUND:
                    self.fail("replica %s %s done after %s core cycles, bound %d"
                              % ("write" if write else "read", address, cycles, REPLICA_DONE_BOUND))
                if write:
                    expected = refused_expect.pop(0) if refused_expect else None
                    if expected is not None and refused != expected:
                        self.fail("replica write %d refused %s, expected %d" % (address, refused, expected))
                    if not refused:
                        self.replicas[address] = data
                elif self.replicas.get(address) != read:
                    self.fail("replica read %d gave %s, expected %s" % (address, read, self.replicas.get(address)))
            elif tag == "D":
                window = {"group": int(fields[1]), "end": int(fields[2]),
                          "threshold": int(fields[3]), "mask": int(fields[4]), "batches": {}}
            elif tag == "B":
                select = int(fields[3])
                window["batches"][select] = int(fields[4], 16)
                if select == 7:
                    self.check_window(window, expected_peaks, memory)
                    windows_seen.append(window["end"])
                    window = None
            elif tag == "P":
                record = int(fields[1])
                address = int(fields[2])
                self.counts["peaks"] += 1
                if not expected_peaks:
                    self.fail("peak %x at %d not expected" % (record, address))
                    continue
                expected_record, expected_address = expected_peaks.pop(0)
                if (record, address) != (expected_record, expected_address):
                    self.fail("peak %x at %d, expected %x at %d"
                              % (record, address, expected_record, expected_address))
                candidates[address] = record
            elif tag == "A":
                admission = (int(fields[1]), int(fields[2]))
            elif tag == "E":
                self.counts["partials"] += 1
                if admission is None:
                    self.fail("partials without an admission")
                    continue
                end, hypothesis = admission
                expected = array.pack_partials(array.partial_correlations(
                    self.samples, self.replica_list(), end, hypothesis))
                if int(fields[1], 16) != expected:
                    self.fail("partials of %d/%d differ" % (end, hypothesis))
            elif tag == "LS":
                load = {"first": int(fields[1]), "newest": int(fields[2]), "count": 0}
            elif tag == "L":
                position = int(fields[1])
                index = (load["first"] + position) % array.INDEX_MODULUS
                if position != load["count"]:
                    self.fail("load sample %d out of order" % position)
                if self.samples.get(index) != int(fields[2], 16):
                    self.fail("load sample %d (index %d) differs" % (position, index))
                if array.index_distance(newest, index) < 0:
                    self.fail("load sample %d sent before its write" % index)
                load["count"] += 1
                if load["count"] == array.SYMBOL_TAPS:
                    self.counts["loads"] += 1
                    if array.load_outcome(load["newest"], load["first"]) == "overwritten":
                        self.fail("load of %d sent, expected overwritten" % load["first"])
            elif tag == "LO":
                self.counts["overwritten"] += 1
                if array.load_outcome(newest, load["first"]) != "overwritten":
                    self.fail("load of %d overwritten with newest %d" % (load["first"], newest))
            elif tag == "K":
                address = int(fields[1])
                self.counts["candidate"] += 1
                if address in candidates and fields[2] != str(candidates[address]):
                    self.fail("candidate read %d gave %s, expected %d" % (address, fields[2], candidates[address]))
                if address not in candidates:
                    self.fail("candidate read %d of an unwritten word" % address)
            elif tag == "S":
                self.check_status(fields)
            elif tag == "RESET":
                # A core reset ends the run so far. Work in flight is lost,
                # memories keep their contents, and the commands start again.
                self.check_windows(windows_seen)
                windows_seen = []
                expected_peaks = []
                memory = array.CandidateMemory()
                candidates = {}
                window = None
                admission = None
                load = None
                newest = -1
                self.samples = {}
                self.written = []
                refused_expect = list(self.expect["refused"])
                self.counts["resets"] = self.counts.get("resets", 0) + 1
            elif tag == "END":
                ended = True
            elif tag == "X":
                self.fail(" ".join(fields))
        if not ended:
            self.fail("simulation did not reach its end")
        if expected_peaks:
            self.fail("%d expected peaks missing" % len(expected_peaks))
        if self.expect.get("all_on_time") and self.counts.get("late_peaks"):
            self.fail("%d peaks of windows that ended late" % self.counts["late_peaks"])
        self.check_windows(windows_seen)
        self.check_inputs()

    def replica_list(self):
        return [self.replicas.get(address, 0) for address in range(array.TAPS)]

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------
    def check_window(self, window, expected_peaks, memory):
        self.counts["windows"] += 1
        end = window["end"]
        if window["group"] != array.window_group(end):
            self.fail("window %d in group %d" % (end, window["group"]))
        if sorted(window["batches"]) != list(range(8)):
            self.fail("window %d drained batches %s" % (end, sorted(window["batches"])))
            return
        expected = array.window_results(self.samples, self.replica_list(), end)
        if self.counts["windows"] <= 4:
            if expected != array.window_results_by_tap(self.samples, self.replica_list(), end):
                self.fail("model window %d differs between its two forms" % end)
        for lane in range(array.GROUP_LANES):
            word = window["batches"][lane // 4] >> (48 * (lane % 4))
            value_i = array.wrap(word & 0xFFFFFF, 24)
            value_q = array.wrap((word >> 24) & 0xFFFFFF, 24)
            wanted = expected[lane] if lane < array.SEARCH_LANES else (0, 0)
            if (value_i, value_q) != wanted:
                self.fail("window %d lane %d gave %s, expected %s" % (end, lane, (value_i, value_q), wanted))
                return
        thresholds = array.unpack_thresholds(window["threshold"])
        found, value, hypothesis, saturated = array.peak_search(expected, window["mask"], thresholds)
        if found:
            group = array.window_group(end)
            record = array.candidate_record(value, end, hypothesis, saturated, group)
            expected_peaks.append((record, memory.write(group, record)))

    def check_windows(self, ends):
        first = self.expect.get("first_window")
        if first is not None and (not ends or ends[0] != first):
            self.fail("first window %s, expected %d" % (ends[:1], first))
        for previous, current in zip(ends, ends[1:]):
            step = array.index_distance(current, previous)
            if step < 1:
                self.fail("window %d after %d" % (current, previous))

    def check_status(self, fields):
        # The status outputs change at quarter edges, so a write in the last
        # quarter period may not be counted yet.
        drops, overrun, count, newest, presented = (int(value) for value in fields[1:6])
        written = len(self.written)
        if count not in (written % (1 << 24), (written - 1) % (1 << 24)):
            self.fail("sample_count %d, %d written" % (count, written))
        if newest != (count - 1) % array.INDEX_MODULUS:
            self.fail("newest_index %d with sample_count %d" % (newest, count))
        self.last_status = (drops, overrun, presented, count)

    def check_inputs(self):
        """Written samples are the inputs in order, less the dropped ones."""
        drops, overrun, presented, count = self.last_status
        if count != len(self.written):
            self.fail("final sample_count %d, %d written" % (count, len(self.written)))
        position = 0
        for word in self.written:
            while position < presented and self.inputs[position] != word:
                position += 1
            if position == presented:
                self.fail("written sample %x is not an input in order" % word)
                return
            position += 1
        if presented - len(self.written) != drops:
            self.fail("drop_count %d, %d inputs and %d written" % (drops, presented, len(self.written)))
        if self.expect.get("drops_seen") and (drops == 0 or not overrun):
            self.fail("no drop above the array's rate")
        wanted = self.expect.get("overrun_final")
        if wanted is not None and overrun != wanted:
            self.fail("overrun %d at the end, expected %d" % (overrun, wanted))
        self.counts["drops"] = drops


def main():
    checker = Checker(sys.argv[1])
    checker.last_status = (0, 0, 0, 0)
    checker.run()
    for text in checker.failures[:20]:
        print("FAIL", text)
    summary = " ".join("%s=%d" % item for item in sorted(checker.counts.items()))
    print("%s: %s, %d failures" % (os.path.basename(sys.argv[1].rstrip("/")), summary, len(checker.failures)))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
