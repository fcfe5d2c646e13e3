import pathlib
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))
import pool_cycles as pc  # noqa: E402

CASES = REPOSITORY / "tests" / "cases"

# Figures printed by the bench on the frozen RTL with the packer's repaired
# spare buffer request ported to it. The model matched them to the cycle, and
# one cycle more in any latency moves the workload figure by about 0.02, so the
# tolerance is the bench's printed resolution.
BENCH = {"workload": 78.018, "alternating": 93.206, "random": 73.204}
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
    assert base == pytest.approx(68.524, abs=TOLERANCE)
    assert change < base


# SPARE BUFFERS

def test_idle_stream_holds_no_spare():
    # Stream 0 stops at word 510 of its fourth page, and class 1 runs on.
    setup = ["reg 014 100000", "reg 040 40", "reg 044 400", "reg 048 4000"]
    setup += ["reg %03x %x" % (0x080 + 8 * stream, (4 * stream) << 16 | 0x100 + stream) for stream in range(4)]
    units = ["unit %08x 00100000 %08x good" % (index, index) for index in range(31)]
    units += ["unit %08x 000fff00 %08x good" % (index, index) for index in range(31, 60)]
    result = pc.simulate("\n".join(setup + units + ["end"]) + "\n")
    assert sorted(result.buffers[0]) == [3]
