# ============================================================================
# test_cases.py : committed cases and the case checks
# ============================================================================

from dataclasses import replace
from pathlib import Path

import pytest

from model import caseio, gen_cases

CASE_FOLDER = Path(__file__).resolve().parents[1] / "cases"


# ----------------------------------------------------------------------------
# Committed files
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_case_matches_generator(name):
    case = gen_cases.CASES[name]()
    result = gen_cases.build(case, check=False)
    assert not result["problems"]
    folder = CASE_FOLDER / name
    assert caseio.read_memh(folder / "samples.memh") == [int(word) for word in result["words"]]
    expected = [word for report in result["reports"] for word in report.words]
    assert caseio.read_memh(folder / "expect.memh") == expected
    assert caseio.read_memh(folder / "info.memh") == result["info"]


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_files_are_consistent(name):
    folder = CASE_FOLDER / name
    for file in ("samples.memh", "expect.memh", "info.memh"):
        assert (folder / file).read_text().splitlines()[0] == caseio.HEADER
    samples = caseio.read_memh(folder / "samples.memh")
    info = caseio.read_memh(folder / "info.memh")
    header, blinks, extra = caseio.split_info(info)
    reports = caseio.split_reports(caseio.read_memh(folder / "expect.memh"))
    assert header[0] == len(samples)
    assert header[1] == len(reports) == sum(flag for _, flag in blinks)
    assert all(word < 1 << 31 for word in samples)
    assert all(last < len(samples) for last, _ in blinks)
    assert len(extra) == 5 + len(blinks) + 2
    assert samples[0] >> 30 & 1


# Size budget of the committed cases
def test_case_folder_size():
    total = sum(path.stat().st_size for path in CASE_FOLDER.glob("*/*.memh"))
    assert total < 13 * 1024 * 1024


# ----------------------------------------------------------------------------
# The checks fail on bad input
# ----------------------------------------------------------------------------

def test_sweep_passes_on_the_carrier_case():
    result = gen_cases.build(gen_cases.carrier(), check=True)
    assert not result["problems"]


def test_sweep_rejects_a_second_blink_that_is_lost():
    case = gen_cases.workload()
    first, second = case.stream.blinks
    moved = replace(second, preamble_symbols=48)
    stream = replace(case.stream, blinks=[first, moved],
                     words=gen_cases.stream_words([first, moved]))
    result = gen_cases.build(replace(case, stream=stream), check=True)
    assert any("reports belong to blinks" in problem for problem in result["problems"])


def test_report_comparison_catches_each_field():
    folder = CASE_FOLDER / "workload"
    info = caseio.read_memh(folder / "info.memh")
    time = info[caseio.INFO_TIME_TOL]
    percent = info[caseio.INFO_AMPLITUDE]
    reports = caseio.split_reports(caseio.read_memh(folder / "expect.memh"))
    good = reports[0]
    assert caseio.compare_report(good, list(good), time, percent) == []

    later = list(good)
    later[1] = (later[1] + time) & 0xFFFFFFFF
    assert caseio.compare_report(good, later, time, percent) == []
    later[1] = (later[1] + 1) & 0xFFFFFFFF
    assert caseio.compare_report(good, later, time, percent)

    status = list(good)
    status[0] ^= 1 << 16
    assert caseio.compare_report(good, status, time, percent)

    weak = list(good)
    peak = weak[3] & 0xFFFF
    weak[3] = (weak[3] & 0xFFFF0000) | (peak * (100 - percent - 1)) // 100
    assert caseio.compare_report(good, weak, time, percent)

    payload = list(good)
    payload[5] ^= 0x100
    assert caseio.compare_report(good, payload, time, percent)


def test_alignment_check_rejects_a_drifting_pair(monkeypatch):
    monkeypatch.setattr(gen_cases.receiver, "ALIGNMENT_TOLERANCE", 10)
    result = gen_cases.build(gen_cases.tag_drift(), check=False)
    assert any("two alignments differ" in problem for problem in result["problems"])


def test_waived_case_still_fails_on_a_lost_blink():
    case = gen_cases.tag_drift()
    first, second = case.stream.blinks
    moved = replace(second, preamble_symbols=48)
    stream = replace(case.stream, blinks=[first, moved])
    result = gen_cases.build(replace(case, stream=stream), check=False)
    assert any("reports belong to blinks" in problem for problem in result["problems"])


def test_data_start_may_lie_on_either_of_two_equal_paths():
    blink = gen_cases.restart_late().stream.blinks[0]
    assert len(gen_cases.peak_paths(blink)) == 2
    blink = gen_cases.workload().stream.blinks[0]
    assert gen_cases.peak_paths(blink) == [blink.strongest_path()]


def test_sent_case_rejects_a_timestamp_off_the_first_path(monkeypatch):
    monkeypatch.setattr(gen_cases, "SENT_TIME_TOLERANCE", 64)
    result = gen_cases.build(gen_cases.restart_late(), check=False)
    assert any("timestamps beyond" in problem for problem in result["problems"])
