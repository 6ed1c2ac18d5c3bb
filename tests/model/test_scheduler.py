# =====================================================================
# test_scheduler.py
# Admission wait, turns, slot eviction and hold length of the scheduler model
# =====================================================================

import pytest

from cse_model import scheduler


def record(end_index, hypothesis, metric):
    return metric | (end_index << 16) | (hypothesis << 28)


def first_admission(distance, hold=8):
    """(sample, end) of the first admission of two peaks of sequences 1 and 2."""
    model = scheduler.Scheduler(scheduler.Settings(threshold=100, burst_period=0, peak_hold=hold))
    end = 300
    for _ in range(end + abs(distance) + 600):
        model.samples(1)
        if model.newest_index == end:
            model.peak(record(end, 7, 3000))
        if model.newest_index == end + distance:
            model.peak(record(end + distance, 10, 2000))
        candidate = model.try_admit()
        if candidate is not None:
            waiting = [entry.end_index for entry in model.queue if entry is not None]
            return model.newest_index, candidate.end_index, waiting
    return None


# ---------------------------------------------------------------------
# Admission wait
# ---------------------------------------------------------------------

@pytest.mark.parametrize("hold, limit", [(8, 12), (107, 111), (150, 69), (219, 0)])
def test_two_sequences_meet_within_the_limit(hold, limit):
    # The two candidates meet in the choice when their ends are at most
    # min(PEAK_HOLD + 4, 219 - PEAK_HOLD) samples apart
    for distance in (limit, -limit):
        sample, end, waiting = first_admission(distance, hold)
        assert end == 300 and waiting == [300 + distance]
    sample, end, waiting = first_admission(limit + 1, hold)
    assert end == 300 and waiting == []


def test_wait_ends_at_the_wait_limit():
    sample, end, waiting = first_admission(70, 150)
    assert sample - end == scheduler.WAIT_LIMIT and waiting == []


def test_stronger_first_then_alternate():
    model = scheduler.Scheduler(scheduler.Settings(threshold=1352, burst_period=1458, peak_hold=8))
    served = []
    for end in (425, 1882, 3342):
        while model.newest_index != end:
            model.samples(1)
        model.peak(record(end, 7, 3359))
        for _ in range(5):
            model.samples(1)
            assert model.try_admit() is None
        model.peak(record(end + 5, 10, 2478))
        while model.chain is None:
            model.samples(1)
            model.try_admit()
        served.append(model.chain["candidate"].hypothesis)
        for _ in range(300):
            model.samples(1)
        model.chain_done()
    assert served == [7, 10, 7]


# ---------------------------------------------------------------------
# Turn list
# ---------------------------------------------------------------------

BURST = 1948
# The chain ends this many samples after the admitted candidate's end sample
CHAIN_SAMPLES = 1100
FIRST_END = 424
CELLS = {400: 7, 599: 12}
OTHER = {400: 599, 599: 400}
DISTANCES = (18, 21, 34, 60, 97, 150, 203, 256, 300, 351, 398)


def serve_bursts(schedule, period=BURST, hold=8, chain=CHAIN_SAMPLES):
    """Hypotheses admitted and dropped as late in each burst.

    schedule holds, for each burst, the (offset, hypothesis, metric) of its
    blocks, the offset being the end sample's position in the burst. With
    period 0 the bursts are BURST samples apart.
    """
    model = scheduler.Scheduler(scheduler.Settings(threshold=1628, burst_period=period,
                                                   peak_hold=hold))
    spacing = period or BURST
    peaks = {}
    for burst, blocks in enumerate(schedule):
        for offset, hypothesis, metric in blocks:
            peaks.setdefault(spacing * burst + offset, []).append((hypothesis, metric))
    served = [[] for _ in schedule]
    late = [[] for _ in schedule]
    chain_end = None
    reports = 0
    for sample in range(spacing * len(schedule)):
        model.samples(1)
        for hypothesis, metric in peaks.get(sample, []):
            model.peak(record(sample & 0xFFF, hypothesis, metric))
        if sample == chain_end:
            model.chain_done()
            chain_end = None
        candidate = model.try_admit()
        if candidate is not None:
            served[sample // spacing].append(candidate.hypothesis)
            end = sample - scheduler.sample_age(model.newest_index, candidate.end_index)
            chain_end = end + chain
        for word in model.reports[reports:]:
            if word >> 60 == scheduler.REPORT_DROP and (word >> 26) & 3 == scheduler.DROP_LATE:
                late[sample // spacing].append((word >> 44) & 0xF)
        reports = len(model.reports)
    return served, late


def two_cells(earlier, distance, stronger, bursts):
    later = OTHER[earlier]
    metrics = {stronger: 3133, OTHER[stronger]: 2350}
    blocks = [(FIRST_END, CELLS[earlier], metrics[earlier]),
              (FIRST_END + distance, CELLS[later], metrics[later])]
    return [blocks] * bursts, CELLS[earlier], CELLS[later]


@pytest.mark.parametrize("stronger", ["earlier", "later"])
@pytest.mark.parametrize("earlier", [599, 400])
@pytest.mark.parametrize("distance", DISTANCES)
def test_far_apart_blocks_alternate(distance, earlier, stronger):
    # The later candidate is refused while the earlier one's chain runs,
    # and the earlier one yields to it in the next burst
    stronger_cell = earlier if stronger == "earlier" else OTHER[earlier]
    schedule, first, second = two_cells(earlier, distance, stronger_cell, 6)
    served, late = serve_bursts(schedule)
    assert served == [[first], [second]] * 3, "served by burst %s" % served
    assert late == [[second], [first]] * 3, "dropped as late by burst %s" % late


@pytest.mark.parametrize("distance", DISTANCES)
def test_earlier_candidate_served_in_first_burst(distance):
    for earlier in (599, 400):
        schedule, first, second = two_cells(earlier, distance, OTHER[earlier], 1)
        served, late = serve_bursts(schedule)
        assert served == [[first]] and late == [[second]]


@pytest.mark.parametrize("distance", (34, 398))
def test_refused_timing_not_seen_again(distance):
    # The listed timing lasts one or two burst ends, so the earlier
    # candidate yields in at most two bursts and is then served again
    schedule, first, second = two_cells(599, distance, 599, 1)
    schedule += [[schedule[0][0]]] * 5
    served, late = serve_bursts(schedule)
    assert served[0] == [first] and late[0] == [second]
    assert served[1] == [] and late[1] == [first]
    assert served[2] in ([], [first])
    assert served[3:] == [[first]] * 3, "served by burst %s" % served


def test_no_yield_without_burst_period():
    schedule, first, second = two_cells(599, 34, 400, 6)
    served, late = serve_bursts(schedule, period=0)
    assert served == [[first]] * 6
    assert late == [[second]] * 6


@pytest.mark.parametrize("earlier", [400, 599])
def test_five_samples_apart_stronger_first(earlier):
    # Cells 400 and 599 meet in the choice, so the turn list takes no part
    schedule, first, second = two_cells(earlier, 5, 400, 6)
    stronger, weaker = CELLS[400], CELLS[599]
    served, late = serve_bursts(schedule)
    assert served == [[stronger], [weaker]] * 3, "served by burst %s" % served


# Both blocks move by a few samples from burst to burst
SHIFTS = (0, -1, 1, 0, -2, 2)


@pytest.mark.parametrize("stronger", ["earlier", "later"])
@pytest.mark.parametrize("earlier", [599, 400])
@pytest.mark.parametrize("distance", (16, 34, 150, 398, 598, 651, 656, 661))
def test_moving_blocks_alternate(distance, earlier, stronger):
    stronger_cell = earlier if stronger == "earlier" else OTHER[earlier]
    (blocks,), first, second = two_cells(earlier, distance, stronger_cell, 1)
    schedule = [[(offset + shift, hypothesis, metric) for offset, hypothesis, metric in blocks]
                for shift in SHIFTS]
    served, late = serve_bursts(schedule, chain=CHAIN_END)
    assert served == [[first], [second]] * 3, "served by burst %s" % served
    assert late == [[second], [first]] * 3, "dropped as late by burst %s" % late


# The chain's latest end after the admitted end sample at 7.68 Msps
CHAIN_END = 918
EARLIER_BURST = 2166


@pytest.mark.parametrize("shifts", [(0, 0, 0, 0), (0, 1, -1, 0)])
def test_earlier_cell_keeps_its_bursts(shifts):
    # Cell 867 ends 700 samples before the pair 599 and 400, 5 samples
    # apart. Its chain refuses neither, so it never yields to the pair.
    blocks = [(424, 2, 2000), (1124, 12, 2350), (1129, 7, 3133)]
    schedule = [[(offset + shift, hypothesis, metric) for offset, hypothesis, metric in blocks]
                for shift in shifts]
    served, late = serve_bursts(schedule, period=EARLIER_BURST, chain=CHAIN_END)
    assert served == [[2, 7], [2, 12], [2, 7], [2, 12]], "served by burst %s" % served
    assert late == [[12], [7], [12], [7]], "dropped as late by burst %s" % late


@pytest.mark.parametrize("chain", (901, 910, 918))
@pytest.mark.parametrize("distance", range(645, 662))
def test_blocks_within_the_chain_never_lose_two_bursts(distance, chain):
    # Whether a chain of this length refuses the later block or not, each
    # cell is served at least once in any two bursts running
    for earlier in (599, 400):
        (blocks,), first, second = two_cells(earlier, distance, 599, 1)
        schedule = [[(offset + shift, hypothesis, metric) for offset, hypothesis, metric in blocks]
                    for shift in (0, 1, 2, 2, 1, 0)]
        served, late = serve_bursts(schedule, chain=chain)
        for cell in (first, second):
            missed = [cell not in admitted for admitted in served]
            assert not any(a and b for a, b in zip(missed, missed[1:])), "served by burst %s" % served


@pytest.mark.parametrize("distance", (662, 700, 1000))
def test_blocks_beyond_the_chain_both_served(distance):
    # The earlier chain ends before the later admission limit
    schedule, first, second = two_cells(599, distance, 400, 4)
    served, late = serve_bursts(schedule, chain=CHAIN_END)
    assert served == [[first, second]] * 4, "served by burst %s" % served
    assert late == [[]] * 4


def test_three_overlapping_timings_each_served():
    blocks = [(FIRST_END, 2, 2800), (FIRST_END + 34, 7, 3133), (FIRST_END + 176, 12, 2350)]
    served, late = serve_bursts([blocks] * 8)
    assert all(len(admitted) == 1 for admitted in served), "served by burst %s" % served
    counts = {hypothesis: sum(admitted.count(hypothesis) for admitted in served)
              for hypothesis in (2, 7, 12)}
    assert min(counts.values()) >= 2, "served by burst %s" % served


# ---------------------------------------------------------------------
# Slots
# ---------------------------------------------------------------------

def place(model, cell_id, block_index, burst=0, known=0):
    model.chain = {"candidate": scheduler.Candidate(0, 0, 1000, 0), "burst": burst,
                   "cell": (cell_id, 1000, 0)}
    model.chain["block"] = (block_index, 1, 1, None, "none", known, 0)
    model._place_block()


def test_fifth_cell_closes_only_the_oldest_slot():
    model = scheduler.Scheduler(scheduler.Settings(burst_period=7310))
    for cell_id in (581, 753, 529, 676, 83):
        place(model, cell_id, 0)
    assert model.sends == [0]
    assert [slot.state for slot in model.slots] == ["sending", "filling", "filling", "filling"]
    model.send_done()
    place(model, 753, 1)
    assert model.combines[-1]["slot"] == 1 and model.combines[-1]["first"] == 0


def test_no_eviction_while_a_slot_is_on_its_way_out():
    model = scheduler.Scheduler(scheduler.Settings(burst_period=1200, combine_period=2))
    for cell_id, known in ((581, 1), (753, 1), (529, 0), (676, 0)):
        place(model, cell_id, 0, known=known)
    model._burst_end()
    assert [slot.state for slot in model.slots] == ["filling", "filling", "sending", "closed"]
    place(model, 83, 0, burst=1)
    assert [slot.state for slot in model.slots] == ["filling", "filling", "sending", "closed"]
    assert model.waiting_block
    model.send_done()
    assert model.combines[-1]["slot"] == 2 and not model.waiting_block


# ---------------------------------------------------------------------
# Hold length
# ---------------------------------------------------------------------

def test_held_threshold_lasts_peak_hold_windows():
    model = scheduler.Scheduler(scheduler.Settings(threshold=1000, peak_hold=12))
    while model.newest_index != 631:
        model.samples(1)
    model.peak(record(631, 7, 3000))
    assert model.peak_thresholds(631 + 12)[1] == 3000
    assert model.peak_thresholds(631 + 13)[1] == 1000
    assert model.peak_threshold_word() >> 16 & 0xFFFF == 3000
