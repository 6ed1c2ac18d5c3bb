# =====================================================================
# engine.py
# Top-level model of the engine's reports for a case
# =====================================================================

from dataclasses import dataclass, field

import numpy as np

from . import array, estimator, ofdm, pbch, scheduler, sss, transform
from .channel import words_to_values

FIRST_WINDOW = array.TAPS - 1

# Chain timeline in samples after the candidate's end sample at 7.68 Msps
# (Chain Unit Specification, section 5): the secondary result comes near
# c + 662 and block_valid near c + 870, after the broadcast-channel unit's
# symbol 1 step and the symbol 3 transform.
SECONDARY_DONE = 662
SYMBOL3_DONE = 870

# Time from block_valid to the chain's end. The chain really ends by
# c + 924.5, and every case is generated to give the same admissions with
# the chain ending 50 samples earlier or later than here.
PBCH_TAIL = 30


# ---------------------------------------------------------------------
# Correlator array
# ---------------------------------------------------------------------


def _wrap24(values):
    return ((values + (1 << 23)) & 0xFFFFFF) - (1 << 23)


def window_metrics(words, replica_words):
    """Primary metric and saturation of every window and hypothesis.

    Returns two arrays of shape (15, length); column n is the window that
    ends on sample n, and columns below 255 are zero. The arithmetic is that
    of array.window_results and array.metric, vectorized over windows.
    """
    values = words_to_values(words) >> 1
    length = values.shape[1]
    metrics = np.zeros((array.HYPOTHESES, length), dtype=np.int64)
    saturated = np.zeros((array.HYPOTHESES, length), dtype=np.int64)
    taps = np.asarray(replica_words, dtype=np.int64)
    for hypothesis in range(array.HYPOTHESES):
        sign_i = 1 - 2 * ((taps >> (2 * hypothesis)) & 1)
        sign_q = 1 - 2 * ((taps >> (2 * hypothesis + 1)) & 1)
        total = np.zeros(length - FIRST_WINDOW, dtype=np.int64)
        for antenna in range(array.ANTENNAS):
            y_i = values[antenna, :, 0]
            y_q = values[antenna, :, 1]
            acc_i = np.correlate(y_i, sign_i, "valid") + np.correlate(y_q, sign_q, "valid")
            acc_q = np.correlate(y_q, sign_i, "valid") - np.correlate(y_i, sign_q, "valid")
            first = np.abs(_wrap24(acc_i))
            second = np.abs(_wrap24(acc_q))
            total += np.maximum(first, second) + (np.minimum(first, second) >> 1)
        shifted = total >> array.METRIC_SHIFT
        metrics[hypothesis, FIRST_WINDOW:] = np.minimum(shifted, array.METRIC_MAX)
        saturated[hypothesis, FIRST_WINDOW:] = shifted > array.METRIC_MAX
    return metrics, saturated


def buffer_view(words, newest):
    """The 4,096 sample words by index modulo 4096, as the buffer sees them at newest."""
    view = [0] * array.INDEX_MODULUS
    for index in range(max(0, newest - array.INDEX_MODULUS + 1), newest + 1):
        view[index % array.INDEX_MODULUS] = int(words[index])
    return view


def unit_window_metrics(words, replica_words, end):
    """Metrics of one window from the array unit model, for cross-checks."""
    results = array.window_results(buffer_view(words, end), replica_words, end)
    return [array.metric(results, hypothesis)[0] for hypothesis in range(array.HYPOTHESES)]


# ---------------------------------------------------------------------
# Chain of one candidate
# ---------------------------------------------------------------------


def _load(words, end, symbol):
    first = end - (ofdm.TRANSFORM_SIZE - 1) + ofdm.SYMBOL_LENGTH * symbol
    return [estimator.unpack_word(int(words[first + n])) for n in range(ofdm.TRANSFORM_SIZE)]


def _by_subcarrier(bins):
    return [tuple(value for antenna in bins[transform.subcarrier_bin(k)] for value in antenna)
            for k in range(240)]


def run_chain(words, replica_words, end, hypothesis):
    """Offset, secondary detection and broadcast-channel block of one candidate."""
    newest = end + SYMBOL3_DONE
    partials = array.partial_correlations(buffer_view(words, end), replica_words, end, hypothesis)
    offset = estimator.fractional_offset(partials, hypothesis)
    frequency = estimator.frequency_word(hypothesis, offset)

    bins = {}
    for symbol in estimator.SYMBOL_ORDER:
        if end + ofdm.SYMBOL_LENGTH * symbol > newest:
            raise ValueError("stream ends before symbol %d of window %d" % (symbol, end))
        derotated = estimator.derotate_symbol(_load(words, end, symbol), frequency, symbol)
        bins[symbol] = transform.transform(derotated)

    secondary = sss.detect(bins[0], bins[2], hypothesis // 5)
    block = pbch.process_block(secondary["cell_id"], _by_subcarrier(bins[1]),
                               _by_subcarrier(bins[2]), _by_subcarrier(bins[3]))
    groups = sorted(sss.correlations(secondary["kept"], hypothesis // 5), reverse=True)
    indices = sorted(block["metrics"], reverse=True)
    return {
        "end": end,
        "hypothesis": hypothesis,
        "partials": partials,
        "offset": offset,
        "cell_id": secondary["cell_id"],
        "secondary_metric": secondary["metric"],
        "block_index": block["block_index"],
        "power": block["power"],
        "quality": block["quality"],
        "llrs": block["llrs"],
        "secondary_margin": _ratio(groups[0], groups[1]),
        "index_margin": _ratio(indices[0], indices[1]),
    }


def _ratio(best, second):
    """How far the best decision metric stands above the next one."""
    if second <= 0:
        return float("inf") if best > 0 else 0.0
    return best / second


# ---------------------------------------------------------------------
# Whole engine
# ---------------------------------------------------------------------


@dataclass
class Outcome:
    """What the model says the engine does with one case."""
    reports: list = field(default_factory=list)
    sent_slots: list = field(default_factory=list)
    chains: list = field(default_factory=list)
    peaks: list = field(default_factory=list)
    metrics: object = None
    cell_list: list = field(default_factory=list)
    core_slots: object = None


def decode_report(word):
    kind = word >> 60
    if kind == scheduler.REPORT_CELL:
        offset = (word >> 19) & 0xFFF
        return {"type": "cell", "cell_id": (word >> 50) & 0x3FF, "block_index": (word >> 47) & 7,
                "end": (word >> 35) & 0xFFF, "hypothesis": (word >> 31) & 0xF,
                "offset": offset - 4096 if offset >= 2048 else offset,
                "metric": (word >> 3) & 0xFFFF, "slot": (word >> 1) & 3, "combined": word & 1}
    if kind == scheduler.REPORT_MEASURE:
        return {"type": "measure", "entry": (word >> 55) & 0x1F, "beam": (word >> 52) & 7,
                "count": (word >> 44) & 0xFF, "power": (word >> 22) & 0x3FFFFF,
                "quality": word & 0x3FFFFF}
    return {"type": "drop", "end": (word >> 48) & 0xFFF, "hypothesis": (word >> 44) & 0xF,
            "metric": (word >> 28) & 0xFFFF, "reason": (word >> 26) & 3}


class Engine:
    """Chains the unit models over a sample stream, one sample period at a time."""

    def __init__(self, words, replica_words, settings, cell_list=None, tail=PBCH_TAIL,
                 chain_cache=None):
        self.tail = tail
        self.chain_cache = {} if chain_cache is None else chain_cache
        self.words = np.asarray(words, dtype=np.uint64)
        self.replica_words = list(replica_words)
        self.settings = settings
        self.scheduler = scheduler.Scheduler(settings, cell_list)
        self.slots = [pbch.Slot() for _ in range(scheduler.SLOTS)]
        self.slot_ends = [[] for _ in range(scheduler.SLOTS)]
        self.events = {}
        self.chain = None
        self.outcome = Outcome()

    def _at(self, sample, action):
        self.events.setdefault(sample, []).append(action)

    def _admit(self, candidate, newest):
        end = newest - ((newest - candidate.end_index) & 0xFFF)
        key = (end, candidate.hypothesis)
        if key not in self.chain_cache:
            self.chain_cache[key] = run_chain(self.words, self.replica_words, end,
                                              candidate.hypothesis)
        result = self.chain_cache[key]
        self.outcome.chains.append(result)
        self.chain = result
        self._at(max(end + SECONDARY_DONE, newest + 1), self._secondary_done)
        self._at(max(end + SYMBOL3_DONE + self.tail, newest + 2), self._block_done)

    def _secondary_done(self):
        result = self.chain
        self.scheduler.cell(result["cell_id"], result["secondary_metric"],
                            result["offset"] & 0xFFF)

    def _block_done(self):
        self.scheduler.block(self.chain["block_index"], self.chain["power"], self.chain["quality"])
        self._apply_combines()
        self._chain_waits = True
        self._finish_chain()

    def _finish_chain(self):
        # The block waits for a free slot when all four are taken
        if self._chain_waits and not self.scheduler.waiting_block:
            self._chain_waits = False
            self.chain = None
            self.scheduler.chain_done()

    def _apply_combines(self):
        while len(self.scheduler.combines) > self._combined:
            command = self.scheduler.combines[self._combined]
            self._combined += 1
            cell_id = self.scheduler.chain["cell"][0]
            if command["first"]:
                self.slot_ends[command["slot"]] = []
            self.slot_ends[command["slot"]].append(self.chain["end"])
            self.slots[command["slot"]].take(cell_id, self.chain["llrs"], command["first"],
                                             command["correct"], command["known"],
                                             command["reference"], command["frame"])

    def _serve_sends(self):
        while self.scheduler.sending is not None:
            number = self.scheduler.sending
            slot = self.slots[number]
            self.outcome.sent_slots.append({"slot": number, "header": slot.header(number),
                                            "cell_id": slot.cell_id, "frame": slot.frame,
                                            "known": slot.known, "bursts": slot.bursts,
                                            "blocks": slot.blocks, "llrs": list(slot.llrs),
                                            "ends": self.slot_ends[number]})
            slot.free()
            self.scheduler.send_done()
            self._apply_combines()
            self._finish_chain()

    def run(self):
        self._combined = 0
        self._chain_waits = False
        metrics, saturated = window_metrics(self.words, self.replica_words)
        self.outcome.metrics = metrics
        for newest in range(len(self.words)):
            self.scheduler.samples(1)
            for action in self.events.pop(newest, []):
                action()
            self._serve_sends()

            if newest >= FIRST_WINDOW:
                values = [int(value) for value in metrics[:, newest]]
                hypothesis = array.peak_choice(values, self.settings.mask,
                                               self.scheduler.peak_thresholds())
                if hypothesis is not None:
                    record = array.candidate_record(values[hypothesis], newest, hypothesis,
                                                    int(saturated[hypothesis, newest]),
                                                    array.window_group(newest))
                    self.outcome.peaks.append((newest, hypothesis, values[hypothesis]))
                    self.scheduler.peak(record)

            candidate = self.scheduler.try_admit()
            if candidate is not None:
                self._admit(candidate, newest)
            self._serve_sends()

        self.outcome.reports = [decode_report(word) for word in self.scheduler.reports]
        self.outcome.cell_list = list(self.scheduler.cell_list)
        return self.outcome
