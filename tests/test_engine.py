# ==========================================================================
# test_engine.py  CONNECT, DISCONNECT and LOOKUP against the page
# ==========================================================================

import json
import random
from pathlib import Path

import pytest

from model import FULL, ChainError, Connection, Engine, Geometry, Page, Result, Status, lookup

CASE_FOLDER = Path(__file__).parent / "cases"
CASES = sorted(CASE_FOLDER.glob("r1_*.json"))
REDUCED = Geometry(lanes=4, middles=4, slots=6)
FILLS = 500
LONGEST = {}


def record_chain(figures, name, result):
    steps, exchanges = LONGEST.get(name, (0, 0))
    LONGEST[name] = (max(steps, result.input_steps), max(exchanges, result.exchanges))
    figures[name] = "{} input steps, {} words exchanged".format(*LONGEST[name])


def check_page(page, expected):
    connections = page.connections()
    assert page.violations(connections) == []
    assert page.egress_map(connections) == expected


# ==========================================================================
# Single commands
# ==========================================================================

def test_connect_from_lane_zero_after_reset():
    page = Page(FULL)
    result = Engine(page).connect(0, 0, 0, 0)
    assert (result.status, result.middle, result.moves) == (Status.OK, 0, 0)
    check_page(page, {(0, 0): (0, 0)})


def test_connect_from_lane_zero_beside_stale_in_sel():
    # Every idle middle holds in_sel 0, so only the busy set may refuse lane 0
    page = Page(FULL)
    engine = Engine(page)
    assert engine.connect(3, 9, 1, 4).status is Status.OK
    assert engine.connect(0, 9, 2, 4).status is Status.OK
    check_page(page, {(1, 4): (3, 9), (2, 4): (0, 9)})


def test_output_used():
    page = Page(FULL)
    engine = Engine(page)
    engine.connect(1, 2, 3, 4)
    before = page.copy()

    result = engine.connect(5, 6, 3, 4)
    assert result.status is Status.OUTPUT_USED
    assert not result.valid and result.register() == 0
    assert page == before


def test_input_used():
    page = Page(FULL)
    engine = Engine(page)
    engine.connect(1, 2, 3, 4)
    before = page.copy()

    result = engine.connect(1, 2, 7, 8)
    assert result.status is Status.INPUT_USED
    assert not result.valid and result.register() == 0
    assert page == before


def test_output_checked_before_input():
    page = Page(FULL)
    engine = Engine(page)
    engine.connect(1, 2, 3, 4)
    assert engine.connect(1, 2, 3, 4).status is Status.OUTPUT_USED


def test_reconnect_after_disconnect():
    page = Page(FULL)
    engine = Engine(page)
    engine.connect(0, 5, 1, 1)
    assert engine.disconnect(1, 1)
    assert not engine.disconnect(1, 1)
    assert not lookup(page, 1, 1).valid

    result = engine.connect(0, 5, 2, 2)
    assert result.status is Status.OK
    check_page(page, {(2, 2): (0, 5)})


def test_lowest_middle_free_at_both_slots():
    page = Page(FULL)
    engine = Engine(page)
    for lane in range(3):
        assert engine.connect(lane, 10, lane, 20).middle == lane
    assert engine.connect(3, 30, 3, 20).middle == 3
    assert engine.connect(4, 10, 4, 40).middle == 3
    assert engine.connect(5, 10, 5, 20).middle == 4


def test_lookup_fields_and_register():
    page = Page(FULL)
    Engine(page).connect(9, 33, 14, 62)
    result = lookup(page, 14, 62)
    assert (result.valid, result.in_lane, result.in_slot, result.middle) == (True, 9, 33, 0)
    assert result.register() == 9 | 33 << 4 | 1 << 31


def test_moves_saturate_in_register():
    result = Result(valid=True, middle=5, exchanges=200)
    assert result.moves == 127
    assert result.register() >> 24 == 0xFF


def test_engine_needs_as_many_middles_as_lanes():
    with pytest.raises(ValueError):
        Engine(Page(Geometry(lanes=4, middles=3, slots=6)))


# ==========================================================================
# Chains
# ==========================================================================

def test_chain_with_equal_input_and_output_slot():
    geometry = Geometry(lanes=2, middles=2, slots=4)
    page = Page(geometry)
    page.place(Connection(0, 1, 0, 2, 0))
    page.place(Connection(1, 2, 1, 3, 1))
    expected = page.egress_map()

    result = Engine(page).connect(0, 2, 1, 2)
    expected[(1, 2)] = (0, 2)
    assert (result.status, result.middle, result.chain) == (Status.OK, 0, [("output", 2), ("input", 1)])
    check_page(page, expected)


def test_word_met_twice_counts_twice():
    # Word 0 is exchanged on its output side and then on its input side, and
    # moves counts both exchanges.
    page = Page(Geometry(lanes=2, middles=2, slots=4))
    page.place(Connection(0, 0, 0, 0, 0))
    page.place(Connection(1, 1, 1, 2, 1))

    result = Engine(page).connect(0, 1, 1, 0)
    assert result.chain == [("output", 0), ("input", 0)]
    assert (result.middle, result.moves) == (0, 2)
    check_page(page, {(0, 0): (0, 0), (1, 2): (1, 1), (1, 0): (0, 1)})


def longest_chain_page():
    # Middles 0 and 1 carry one path through every input slot but 63, and
    # middles 2 to 15 hold output slot 0 and input slot 63, so the CONNECT
    # below must walk the whole path.
    page = Page(FULL)
    for k in range(63):
        page.place(Connection(0, k, 0, k, 0))
    for k in range(1, 63):
        page.place(Connection(1, k - 1, 1, k, 1))
    page.place(Connection(1, 63, 1, 63, 1))
    for middle in range(2, 16):
        page.place(Connection(middle, 63, middle, 0, middle))
    return page


def test_longest_chain(figures):
    page = longest_chain_page()
    expected = page.egress_map()
    assert page.violations() == []

    result = Engine(page).connect(0, 63, 1, 0)
    expected[(1, 0)] = (0, 63)
    assert (result.status, result.middle) == (Status.OK, 0)
    assert result.input_steps == 63
    assert result.exchanges == result.moves == 126
    check_page(page, expected)

    figures["longest chain built, word accesses"] = result.reads + result.writes


# ==========================================================================
# Review case R1
# ==========================================================================

def load_case(path):
    case = json.loads(path.read_text())
    geometry = Geometry(case["lanes"], case["middles"], case["slots"])
    page = Page(geometry)
    for item in case["connections"]:
        page.place(Connection(*item["in"], *item["out"], item["middle"]))
    return case, page


def connections_of(items):
    return sorted(Connection(*item["in"], *item["out"], item["middle"]) for item in items)


def test_r1_cases_present():
    assert CASES, "no R1 case files in tests/cases"


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_r1_case(path):
    case, page = load_case(path)
    expected = case["expected"]
    assert page.violations() == []

    result = Engine(page).connect(*case["connect"]["in"], *case["connect"]["out"])
    assert result.status.value == expected["status"]
    assert result.middle == expected["middle"]
    assert result.moves == expected["moves"]
    assert result.chain == [tuple(step) for step in expected["chain"]]
    assert sorted(page.connections()) == connections_of(expected["connections"])
    assert page.violations() == []


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_r1_case_search_after_exchange(path):
    case, page = load_case(path)
    hazard = case["search_after_exchange"]

    Engine(page, search_after_exchange=True).connect(*case["connect"]["in"], *case["connect"]["out"])
    assert page.egress_map()[tuple(hazard["egress"])] == tuple(hazard["carries"])

    lost = hazard["lost"]
    assert page.egress_map().get(tuple(lost["out"])) != tuple(lost["in"])
    assert page.violations() != []


# ==========================================================================
# Raw-written page
# ==========================================================================

def test_raw_multicast_page_chain_has_no_end():
    # The page breaks the one-connection-per-slot rule that bounds the chain,
    # and the engine walks output slot 0 and input slot 0 until its limit.
    case, page = load_case(CASE_FOLDER / "raw_multicast_chain.json")
    expected = case["expected"]
    assert page.violations() == expected["violations"]
    assert expected["chain_ends"] is False

    with pytest.raises(ChainError) as error:
        Engine(page).connect(*case["connect"]["in"], *case["connect"]["out"])
    repeat = [tuple(step) for step in expected["repeating_chain"]]
    assert error.value.chain[2:] == repeat * (len(error.value.chain[2:]) // 2)


# ==========================================================================
# Random fills
# ==========================================================================

def fill(geometry, seed, search_after_exchange=False):
    """Connects a random full map in random order and checks after each step.

    Returns the failing step's description, or None, and the results.
    """
    rng = random.Random(seed)
    page = Page(geometry)
    engine = Engine(page, search_after_exchange)
    ingress = [(a, s) for a in range(geometry.lanes) for s in range(geometry.slots)]
    egress = [(b, t) for b in range(geometry.lanes) for t in range(geometry.slots)]
    rng.shuffle(ingress)
    rng.shuffle(egress)

    expected = {}
    results = []
    for source, target in zip(ingress, egress):
        try:
            result = engine.connect(*source, *target)
        except ChainError as error:
            return f"{source} to {target}: {error}", results
        results.append(result)
        if result.status is not Status.OK:
            return f"{source} to {target}: {result.status.value}", results

        expected[target] = source
        connections = page.connections()
        if page.violations(connections) or page.egress_map(connections) != expected:
            return f"{source} to {target}: map broken", results
    return None, results


def test_random_fills_reduced(figures):
    failures = []
    for seed in range(FILLS):
        failure, results = fill(REDUCED, seed)
        if failure:
            failures.append((seed, failure))
        for result in results:
            assert result.input_steps <= REDUCED.slots - 1
            record_chain(figures, "longest chain, 4 x 4 x 6 fills", result)
    assert failures == []


def test_search_after_exchange_fails_random_fills(figures):
    failed = sum(1 for seed in range(FILLS) if fill(REDUCED, seed, search_after_exchange=True)[0])
    figures["search after exchange, 4 x 4 x 6 fills failed"] = f"{failed} of {FILLS}"
    assert failed >= FILLS * 2 // 5


@pytest.mark.parametrize("seed", range(3))
def test_random_fill_full_size(seed, figures):
    failure, results = fill(FULL, 100 + seed)
    assert failure is None
    assert len(results) == 1024
    for result in results:
        assert result.input_steps <= FULL.slots - 1
        record_chain(figures, "longest chain, full-size fills", result)


@pytest.mark.parametrize("geometry", [Geometry(4, 5, 6), Geometry(8, 8, 16), Geometry(16, 17, 64)],
                         ids=["4x5x6", "8x8x16", "16x17x64"])
def test_random_fill_other_sizes(geometry):
    for seed in range(20 if geometry.slots < 64 else 1):
        failure, _ = fill(geometry, seed)
        assert failure is None


# ==========================================================================
# Random churn
# ==========================================================================

@pytest.mark.parametrize("geometry, seed, operations", [(FULL, 1, 2500), (FULL, 2, 2500), (REDUCED, 3, 4000)],
                         ids=["full-1", "full-2", "reduced"])
def test_random_churn(geometry, seed, operations, figures):
    rng = random.Random(seed)
    page = Page(geometry)
    engine = Engine(page)
    ingress = {(a, s) for a in range(geometry.lanes) for s in range(geometry.slots)}
    egress = {(b, t) for b in range(geometry.lanes) for t in range(geometry.slots)}
    expected = {}

    for _ in range(operations):
        used_egress = sorted(expected)
        used_ingress = sorted(expected.values())
        free_ingress = sorted(ingress - set(used_ingress))
        free_egress = sorted(egress - set(used_egress))
        load = len(expected) / len(egress)
        roll = rng.random()

        # Remove, more often as the map fills
        if used_egress and (roll < load * 0.4 or not free_egress):
            target = rng.choice(used_egress)
            assert engine.disconnect(*target)
            assert not lookup(page, *target).valid
            del expected[target]

        # Refused connects leave the page alone
        elif used_egress and roll > 0.95:
            before = page.copy()
            result = engine.connect(*rng.choice(free_ingress), *rng.choice(used_egress))
            assert result.status is Status.OUTPUT_USED
            result = engine.connect(*rng.choice(used_ingress), *rng.choice(free_egress))
            assert result.status is Status.INPUT_USED
            assert page == before

        else:
            source, target = rng.choice(free_ingress), rng.choice(free_egress)
            result = engine.connect(*source, *target)
            assert result.status is Status.OK
            assert result.input_steps <= geometry.slots - 1
            found = lookup(page, *target)
            assert (found.in_lane, found.in_slot, found.middle) == (*source, result.middle)
            expected[target] = source
            record_chain(figures, f"longest chain, churn {geometry.lanes}x{geometry.middles}x{geometry.slots}",
                         result)

        check_page(page, expected)

    # Every held connection answers LOOKUP with its own middle
    for connection in page.connections():
        found = lookup(page, connection.out_lane, connection.out_slot)
        assert (found.in_lane, found.in_slot, found.middle) == (connection.in_lane, connection.in_slot,
                                                               connection.middle)
