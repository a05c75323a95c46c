import pytest

from model.progress import CAPACITY, STRIPES, Deadlock, Model, Scenario, scenarios

REQUIRED_RATE = 737.3
CTUS_PER_STRIPE = 10


def run(name):
    scenario = next(s for s in scenarios() if s.name == name)
    return scenario, Model(scenario).run()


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
