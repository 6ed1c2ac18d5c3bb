# =====================================================================
# test_engine.py
# Top-level model and the case generator
# =====================================================================

import pytest

from cse_model import channel, engine, replicas, scheduler
from cse_model.channel import Block, Cell, Scenario

import generate_cases


@pytest.fixture(scope="module")
def stream():
    cell = Cell(611, 300, 6.0e3, [Block(0, 3, 0, (1.0, 0.7j)), Block(1, 5, 0, (0.8, 0.9))],
                first_frame=20)
    scenario = Scenario([cell], 2 * 2000 + 40, 2000, 16.0, 12)
    _, words = channel.generate(scenario)
    return scenario, words, replicas.replica_words()


def test_vectorized_metrics_match_array_model(stream):
    scenario, words, replica_words = stream
    metrics, _ = engine.window_metrics(words, replica_words)
    end = scenario.end_index(scenario.cells[0], scenario.cells[0].blocks[0])
    for window in (255, 256, end - 1, end, 3001):
        assert list(metrics[:, window]) == engine.unit_window_metrics(words, replica_words, window)


def test_engine_reports_the_cell(stream):
    scenario, words, replica_words = stream
    settings = scheduler.Settings(threshold=1500, burst_period=2000, peak_hold=8)
    outcome = engine.Engine(words, replica_words, settings).run()
    cells = [r for r in outcome.reports if r["type"] == "cell"]
    cell = scenario.cells[0]
    assert [(r["cell_id"], r["block_index"], r["end"]) for r in cells] == [
        (611, 3, scenario.end_index(cell, cell.blocks[0])),
        (611, 5, scenario.end_index(cell, cell.blocks[1]))]
    # Hypothesis of N_ID2 = 2 at +0 kHz, fractional +6 kHz is 410 in the offset field
    assert all(r["hypothesis"] == 12 for r in cells)
    assert all(abs(r["offset"] - 410) < 60 for r in cells)
    assert len(outcome.sent_slots) == 2


def test_no_candidate_above_threshold(stream):
    _, words, replica_words = stream
    settings = scheduler.Settings(threshold=0xFFFF, burst_period=2000)
    outcome = engine.Engine(words, replica_words, settings).run()
    assert outcome.reports == [] and outcome.peaks == []


def test_report_decoding():
    word = scheduler.cell_report(611, 3, 773, 11, -137 & 0xFFF, 500, 2, 1)
    fields = engine.decode_report(word)
    assert (fields["cell_id"], fields["block_index"], fields["end"], fields["hypothesis"],
            fields["offset"], fields["metric"], fields["slot"], fields["combined"]) == (
        611, 3, 773, 11, -137, 500, 2, 1)
    fields = engine.decode_report(scheduler.drop_report(100, 4, 900, 2))
    assert (fields["end"], fields["hypothesis"], fields["metric"], fields["reason"]) == (
        100, 4, 900, 2)


def test_threshold_check_fails_on_a_weak_cell():
    case = generate_cases.redirect()
    case.scenario.cells[0].blocks[1].gains = (0.05, 0.05)
    _, words = channel.generate(case.scenario)
    metrics, _ = engine.window_metrics(words, replicas.replica_words())
    with pytest.raises(SystemExit):
        generate_cases.choose_threshold(case, metrics)


def test_truth_check_fails_on_a_wrong_cell(tmp_path):
    case = generate_cases.redirect()
    case.scenario.cells[0].cell_id = 612
    _, words = channel.generate(case.scenario)
    case.scenario.cells[0].cell_id = 613
    with pytest.raises(SystemExit):
        generate_cases.write_case_from_words(case, words, tmp_path)


def test_case_files(tmp_path):
    generate_cases.write_case(generate_cases.redirect(), tmp_path)
    folder = tmp_path / "redirect"
    samples = (folder / "samples.hex").read_text().splitlines()
    assert len(samples) == 3 * 720 + 20
    assert all(len(line) == 16 for line in samples)
    setup = (folder / "setup.txt").read_text().splitlines()
    assert setup[0] == generate_cases.HEADER
    writes = [line for line in setup if line.startswith("w ")]
    assert len(writes) == 256 + 7
    assert writes[-1] == "w 0001 0000000000000001"
    expected = (folder / "expected.txt").read_text().splitlines()
    assert expected[0] == generate_cases.HEADER
    keys = {line.split()[0] for line in expected if not line.startswith("#")}
    assert {"cell", "cells", "window", "codeword", "llr_agreement", "burst_period"} <= keys
    assert sum(line.startswith("window ") for line in expected) == 2 * 9 * 15


def test_cases_are_repeatable(tmp_path):
    generate_cases.write_case(generate_cases.admission(), tmp_path / "first")
    generate_cases.write_case(generate_cases.admission(), tmp_path / "second")
    for name in ("samples.hex", "setup.txt", "expected.txt"):
        first = (tmp_path / "first" / "admission" / name).read_bytes()
        assert first == (tmp_path / "second" / "admission" / name).read_bytes()


def test_timing_margin_check_fails_near_the_limit():
    # The second block ends 644 samples after the first, where the first
    # chain ends (c + 900) exactly when the second candidate's limit passes
    case = generate_cases.admission()
    case.settings.peak_hold = 8
    first = case.scenario.cells[0]
    second = Cell(201, first.timing + 644, -5.0e3, [Block(0, 5, 0, (0.7, 0.6))], first_frame=40)
    case.scenario.cells.append(second)
    case.scenario.length = 3000
    _, words = channel.generate(case.scenario)
    replica_words = replicas.replica_words()
    metrics, _ = engine.window_metrics(words, replica_words)
    case.settings.threshold = generate_cases.choose_threshold(case, metrics)[0]
    outcome = generate_cases.run_model(case, words, replica_words)
    assert not generate_cases.timing_margin(case, words, replica_words, outcome)


def test_committed_cases_are_current(tmp_path):
    # The cases must be written again (make cases) whenever a unit model changes
    committed = generate_cases.DEFAULT_OUTPUT
    for name, make in generate_cases.CASES.items():
        generate_cases.write_case(make(), tmp_path)
        for path in sorted((tmp_path / name).iterdir()):
            assert path.read_bytes() == (committed / name / path.name).read_bytes(), path.name
