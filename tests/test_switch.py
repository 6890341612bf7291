# ==========================================================================
# test_switch.py  Slot-accurate switching and page swap
# ==========================================================================

import random

import pytest

from model import FULL, Connection, CrossConnect, Engine, Geometry, PendingError, egress_cycle, ingress_cycle

REDUCED = Geometry(lanes=4, middles=4, slots=6)


# ==========================================================================
# Tagged traffic
# ==========================================================================

def tag(frame, lane, slot):
    return (frame + 1) << 16 | lane << 8 | slot


def tagged_frame(geometry, frame):
    return [[tag(frame, lane, slot) for slot in range(geometry.slots)] for lane in range(geometry.lanes)]


def check_frame(geometry, egress_map, frame, lanes):
    expected = [[0] * geometry.slots for _ in range(geometry.lanes)]
    for (out_lane, out_slot), (in_lane, in_slot) in egress_map.items():
        expected[out_lane][out_slot] = tag(frame, in_lane, in_slot)

    for out_lane in range(geometry.lanes):
        for out_slot in range(geometry.slots):
            assert lanes[out_lane][out_slot] == expected[out_lane][out_slot], \
                f"frame {frame}, egress ({out_lane}, {out_slot})"

    # Unicast maps deliver each ingress word at most once
    words = [word for lane in lanes for word in lane if word]
    assert len(words) == len(set(words))


def random_connects(engine, rng, count):
    geometry = engine.page.geometry
    held = engine.page.egress_map()
    free_ingress = sorted({(a, s) for a in range(geometry.lanes) for s in range(geometry.slots)} - set(held.values()))
    free_egress = sorted({(b, t) for b in range(geometry.lanes) for t in range(geometry.slots)} - set(held))
    rng.shuffle(free_ingress)
    rng.shuffle(free_egress)
    for source, target in list(zip(free_ingress, free_egress))[:count]:
        assert engine.connect(*source, *target).valid


def random_disconnects(engine, rng, count):
    held = sorted(engine.page.egress_map())
    for target in rng.sample(held, min(count, len(held))):
        assert engine.disconnect(*target)


# ==========================================================================
# Data path
# ==========================================================================

def test_frame_latency():
    assert egress_cycle(FULL, 0, 0) - ingress_cycle(FULL, 0, 0) == 69
    assert egress_cycle(FULL, 3, 2) - ingress_cycle(FULL, 3, 40) == 69 + 2 - 40
    assert egress_cycle(FULL, 3, 61) - ingress_cycle(FULL, 3, 2) == 69 + 61 - 2


def test_connections_each_way_round_the_period():
    switch = CrossConnect(FULL)
    engine = Engine(switch.standby_page)
    engine.connect(3, 40, 7, 2)
    engine.connect(5, 2, 9, 61)
    engine.connect(0, 63, 0, 0)
    engine.connect(15, 0, 15, 63)
    egress_map = switch.standby_page.egress_map()
    switch.commit()

    egress = switch.run([tagged_frame(FULL, frame) for frame in range(5)])
    assert sorted(egress) == [0, 1, 2, 3]
    for frame, lanes in egress.items():
        check_frame(FULL, egress_map, frame, lanes)


def test_banks_alternate_by_frame():
    switch = CrossConnect(FULL)
    page = switch.standby_page
    for middle in range(16):
        page.words[0].in_sel[middle] = 15 - middle
    switch.commit()

    switch.run([tagged_frame(FULL, frame) for frame in range(4)])
    for frame in (2, 3):
        for middle in range(16):
            assert switch.banks[middle][frame % 2][0] == tag(frame, 15 - middle, 0)


def test_idle_codes_give_zero():
    switch = CrossConnect(FULL)
    page = switch.standby_page
    page.place(Connection(6, 9, 3, 5, 4))
    for lane, code in enumerate([16, 31, 20]):
        page.words[5].out_sel[lane] = code
    page.words[5].rd_addr = [9] * 16
    switch.commit()

    egress = switch.run([tagged_frame(FULL, frame) for frame in range(3)])
    for lanes in egress.values():
        assert [lanes[lane][5] for lane in range(3)] == [0, 0, 0]
    check_frame(FULL, {(3, 5): (6, 9)}, 1, egress[1])


def test_raw_page_switches_as_written():
    # Two lanes naming one middle both get its word, since raw writes are not checked
    switch = CrossConnect(FULL)
    page = switch.standby_page
    page.place(Connection(2, 30, 4, 12, 7))
    page.words[12].out_sel[11] = 7
    switch.commit()

    lanes = switch.run([tagged_frame(FULL, frame) for frame in range(2)])[0]
    assert lanes[4][12] == lanes[11][12] == tag(0, 2, 30)


# ==========================================================================
# Swap
# ==========================================================================

def test_standby_closed_while_pending():
    switch = CrossConnect(REDUCED, periods=4)
    switch.run([tagged_frame(REDUCED, frame) for frame in range(2)])
    switch.commit()
    assert switch.swap_period == 4
    with pytest.raises(PendingError):
        switch.standby_page
    with pytest.raises(PendingError):
        switch.commit()

    # Decision in period 4, overlap and copy in period 5
    switch.run([tagged_frame(REDUCED, frame) for frame in range(2, 5)])
    assert switch.pending
    switch.run([tagged_frame(REDUCED, 5)])
    assert not switch.pending
    assert switch.standby_page == switch.active_page
    assert switch.last_swap == 1


def test_commit_to_passed_multiframe():
    switch = CrossConnect(REDUCED, periods=4)
    switch.run([tagged_frame(REDUCED, frame) for frame in range(5)])
    with pytest.raises(ValueError):
        switch.commit(multiframe=1)


def test_swap_moves_connections(figures):
    rng = random.Random(21)
    switch = CrossConnect(FULL)

    # Old map, active from multiframe 0
    random_connects(Engine(switch.standby_page), rng, 1000)
    old = switch.standby_page.connections()
    switch.commit()
    egress = switch.run([tagged_frame(FULL, frame) for frame in range(2)])
    check_frame(FULL, switch.active_page.egress_map(), 0, egress[0])
    assert switch.standby_page == switch.active_page

    # New map with rearranged survivors
    engine = Engine(switch.standby_page)
    random_disconnects(engine, rng, 60)
    random_connects(engine, rng, 84)
    new = switch.standby_page.connections()
    old_middles = {c.egress: c for c in old}
    moved = [c for c in new if c.egress in old_middles and old_middles[c.egress].ingress == c.ingress
             and old_middles[c.egress].middle != c.middle]
    figures["connections moved across the full-size swap"] = len(moved)
    assert len(moved) >= 10

    switch.commit(multiframe=1)
    switch.advance(254)
    egress = switch.run([tagged_frame(FULL, frame) for frame in range(254, 259)])
    assert sorted(egress) == [254, 255, 256, 257]
    for frame in (254, 255):
        check_frame(FULL, {c.egress: c.ingress for c in old}, frame, egress[frame])
    for frame in (256, 257):
        check_frame(FULL, {c.egress: c.ingress for c in new}, frame, egress[frame])
    assert switch.standby_page == switch.active_page


@pytest.mark.parametrize("seed", range(60))
def test_random_swaps_reduced(seed):
    rng = random.Random(seed)
    switch = CrossConnect(REDUCED, periods=4)
    maps = [(0, {})]

    for frame in range(40):
        if not switch.pending and rng.random() < 0.5:
            engine = Engine(switch.standby_page)
            random_disconnects(engine, rng, rng.randrange(4))
            random_connects(engine, rng, rng.randrange(6))
            if rng.random() < 0.6:
                staged = switch.standby_page.egress_map()
                switch.commit()
                maps.append((switch.swap_period, staged))

        copying = switch.copy_period == frame
        for done, lanes in switch.run([tagged_frame(REDUCED, frame)]).items():
            in_force = [egress_map for start, egress_map in maps if start <= done][-1]
            check_frame(REDUCED, in_force, done, lanes)
        if copying:
            assert switch.standby_page == switch.active_page
