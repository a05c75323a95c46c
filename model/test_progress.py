import functools
from dataclasses import replace

import pytest

from model.progress import CAPACITY, STRIPES, Deadlock, Model, Scenario, scenarios

REQUIRED_RATE = 737.3
CTUS_PER_STRIPE = 10
OPEN_PICTURES = 6
# a decoder's modulo-16 row compare tells a lead from a lag up to this many rows
ROW_COMPARE = 8


def named(name):
    return next(s for s in scenarios() if s.name == name)


def result_of(name, head_bound=None):
    return bound_result(name, named(name).head_bound if head_bound is None else head_bound)


@functools.lru_cache(maxsize=None)
def bound_result(name, head_bound):
    return Model(replace(named(name), head_bound=head_bound)).run()


def run(name):
    return named(name), result_of(name)


def check_occupancy(result):
    for name, peak in result["peaks"].items():
        assert peak <= CAPACITY[name], name


def test_8k_one_lane():
    _, result = run("8k")
    assert min(result["rates"]) >= REQUIRED_RATE
    check_occupancy(result)
    assert result["drift_first"][STRIPES - 1] <= 5 * CTUS_PER_STRIPE


def test_8k_two_lanes():
    _, result = run("8k_two_lanes")
    assert min(result["rates"]) >= 2 * REQUIRED_RATE
    check_occupancy(result)


def test_stream_2_late_at_start():
    _, result = run("8k_stream2_late")
    assert min(result["rates"]) >= REQUIRED_RATE
    check_occupancy(result)


def test_stream_3_stalled():
    scenario, result = run("8k_stream3_stalled")
    assert scenario.stalls[3][1] < scenario.watchdog
    check_occupancy(result)


def test_two_ctus():
    for name in ("two_ctus", "two_ctus_tall"):
        _, result = run(name)
        assert min(result["rates"]) >= REQUIRED_RATE, name
        check_occupancy(result)


def test_short_ring_deadlocks():
    scenario = Scenario("short_ring", pictures=1, capacities={"luma_ring": 33, "chroma_ring": 33})
    with pytest.raises(Deadlock):
        Model(scenario).run()


def test_short_halo_rings_deadlock():
    # rings of 31 and 32 bands are one band short at two CTUs a stripe
    scenario = Scenario("short_halo", ctus_per_stripe=2, height=1080, pictures=1,
                        capacities={"halo_west": 31, "halo_east": 32})
    with pytest.raises(Deadlock):
        Model(scenario).run()


def test_watchdog_sees_long_stall():
    scenario = Scenario("long_stall", pictures=1, stalls={3: (100, 6_000_000)})
    with pytest.raises(Deadlock):
        Model(scenario).run()


# head bound

HELD = ("one_row_s2_stream5_held", "one_row_s10_stream5_held", "one_row_s2_stream3_held", "one_row_s10_stream3_held")


@pytest.mark.parametrize("name", HELD)
def test_head_bound_six_pictures_with_a_stream_held(name):
    scenario, result = run(name)
    assert scenario.head_bound
    assert result["open_pictures"] <= OPEN_PICTURES
    check_occupancy(result)


def test_one_row_pictures_overrun_without_head_bound():
    result = result_of("one_row_s2_stream5_held", head_bound=False)
    assert result["open_pictures"] > OPEN_PICTURES


@pytest.mark.parametrize("name", HELD)
def test_head_bound_drift(name):
    # stripe k leads stripe k+1 by at most one CTU row and one CTU, stripe 0 leads stripe 5 by
    # less than five CTU rows
    scenario, result = run(name)
    assert max(result["lead_east"]) <= scenario.ctus_per_stripe + 1
    assert result["lead_first_last"] < 5 * scenario.ctus_per_stripe


def test_head_taken_two_ctus_ahead_of_work():
    # the head of CTU n+2 is taken while CTU n is filtered: it waits in the cfg_ registers for the
    # slot of CTU n, behind the slot of CTU n+1
    for name in ("8k", "two_ctus", "one_row_s2_stream5_held"):
        assert result_of(name, head_bound=True)["head_lead"] == 2, name


@pytest.mark.parametrize("name", HELD + ("8k_random_valid", "mixed_geometry", "short_last_rows"))
def test_head_bound_rows_within_compare(name):
    _, result = run(name)
    assert max(result["row_lead_west"], result["row_lead_east"]) < ROW_COMPARE


@pytest.mark.parametrize("name", ("8k_random_valid", "mixed_geometry", "short_last_rows"))
def test_head_bound_no_deadlock(name):
    scenario, result = run(name)
    assert scenario.head_bound
    assert result["open_pictures"] <= OPEN_PICTURES
    check_occupancy(result)


def test_head_bound_8k_rate():
    for name, lanes in (("8k", 1), ("8k_two_lanes", 2)):
        assert min(result_of(name, head_bound=True)["rates"]) >= lanes * REQUIRED_RATE, name


@pytest.mark.xfail(strict=True, reason="the drift bound costs 8K 2.0 luma per 1,000 cycles over two pictures (918.9 against 920.9), a listed miss")
def test_head_bound_8k_rate_unchanged():
    for name in ("8k", "8k_two_lanes"):
        bound = min(result_of(name, head_bound=True)["rates"])
        free = min(result_of(name, head_bound=False)["rates"])
        assert bound == pytest.approx(free, abs=0.05), name
