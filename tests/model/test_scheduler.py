# =====================================================================
# test_scheduler.py
# Admission wait, slot eviction and hold length of the scheduler model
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
