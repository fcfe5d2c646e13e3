import pathlib
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))
import pool_cycles as pc  # noqa: E402

CASES = REPOSITORY / "tests" / "cases"

# Figures printed by the bench on the frozen RTL. The model matched them to the
# cycle, and one cycle more in any latency moves the workload figure by about
# 0.02, so the tolerance is the bench's printed resolution.
BENCH = {"workload": 78.211, "alternating": 93.206, "random": 73.338}
TOLERANCE = 0.0005


def stimulus(name):
    return (CASES / (name + ".stim")).read_text()


@pytest.fixture(scope="module")
def workload():
    return stimulus("workload")


# CALIBRATION

@pytest.mark.parametrize("name", sorted(BENCH))
def test_bench_figure(name, workload):
    text = workload if name == "workload" else stimulus(name)
    figure = pc.simulate(text).cycles_per_unit()
    assert figure == pytest.approx(BENCH[name], abs=TOLERANCE)


def test_stalls_add_up(workload):
    result = pc.simulate(workload)
    words = len(result.work.units) * pc.UNIT_WORDS
    assert sum(result.stalls.values()) == result.span() - words


# TRAILING PAGES

def test_trailing_pages_never_overtake(workload):
    # The overtaking check is an assertion inside the model, at every write.
    for text in (workload, stimulus("alternating")):
        base = pc.simulate(text).cycles_per_unit()
        change = pc.simulate(text, streaming=True).cycles_per_unit()
        assert change <= base


def test_early_trailing_is_caught(workload):
    # A slot handed out before its read starts lets the new page run ahead.
    with pytest.raises(AssertionError, match="overtakes"):
        pc.simulate(workload, streaming=True, trail_from=-8)


def test_short_program_time(workload):
    base = pc.simulate(workload, program_cycles=100).cycles_per_unit()
    change = pc.simulate(workload, streaming=True, program_cycles=100).cycles_per_unit()
    assert base == pytest.approx(68.552, abs=TOLERANCE)
    assert change < base
